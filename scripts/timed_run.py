#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import timed_simulator as simulator  # noqa: E402

CROSSINGS = ROOT / "signoff" / "abaya_bf.common.toml"
BENCHES = {
    "scan": ("scan_shift_tb", ROOT / "tb" / "scan_shift_tb.sv"),
    "bist": ("bist_netlist_tb", ROOT / "tb" / "bist_netlist_tb.sv"),
    "reset": ("reset_x_tb", ROOT / "tb" / "reset_x_tb.sv"),
    "workload": ("abaya_bf_tb", ROOT / "tb" / "abaya_bf_tb.sv"),
}
FUNCTIONAL = {"bist", "reset", "workload"}
# Our own benches hold the clocks until the resets, asserted from an unknown state, have reached every flop.
# The resets fall at 0.5 ns in the BIST bench and at 53.3 ns in the reset bench, and take up to 6.5 ns to
# reach the flops at the slow corner. The locked bench keeps its own sequence.
CLOCK_HOLD_NS = {"bist": 20.0, "reset": 80.0}
GROUPS = {
    "synchronizer": "R1 first stage of a synchronizer",
    "reset_synchronizer": "R1 reset synchronizer",
    "gate_in_reset": "R2 clock gate input while rst_core_n is asserted",
    "scan_after_lockup": "R2 scan input after a lockup latch, functional run",
}
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "p2c"}
RELEASE = "u_core.u_reset_control.u_{domain}_release.stage2"


class RunError(Exception):
    pass


# NETLIST
def read_netlist(path):
    """Instances by name, each with its cell and the net on every pin."""
    text = Path(path).read_text()
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise RunError(f"no instance read from {path}")
    return instances


def net_loads(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                loads.setdefault(net, []).append((name, pin))
    return loads


def matching(instances, pattern, cell_prefix):
    """Instances that synthesis named after an RTL register, where * stands for an index."""
    expression = re.compile(re.escape(pattern).replace(r"\*", r"\d+") + r"(\[\d+\])*\$")
    return sorted(name for name, (cell, _) in instances.items()
                  if cell.startswith(cell_prefix) and expression.match(name))


# CHAIN RECORD
def read_chains(path):
    """Clock domain of every chained flop, and the flop behind each lockup latch."""
    domains = {}
    after_lockup = []
    pending = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace("\\", "").split()
        if len(words) != 5 or words[0] != "chain":
            raise RunError(f"{path}:{number}: cannot read: {line}")
        if words[2] == "lockup":
            pending = (words[1], words[3])
            continue
        domains[words[3]] = words[4]
        if pending is not None:
            if pending[0] != words[1]:
                raise RunError(f"{path}:{number}: lockup latch {pending[1]} ends chain {pending[0]}")
            after_lockup.append(words[3])
            pending = None
    if pending is not None:
        raise RunError(f"{path}: lockup latch {pending[1]} ends its chain")
    return domains, after_lockup


# RTL CLOCK GATES
def rtl_modules():
    """Each RTL module's instances, and its clock gates whose enable holds the reset term."""
    modules = {}
    keywords = {"module", "always", "assign", "if", "else", "begin", "end", "case", "for", "wire", "reg",
                "localparam", "parameter", "input", "output", "generate", "endgenerate", "function", "return"}
    for path in sorted((ROOT / "rtl").glob("*.v")):
        text = re.sub(r"//.*", "", path.read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            instances = {}
            reset_gates = set()
            for found in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body, re.M):
                master, instance = found.groups()
                if master in keywords or instance in keywords:
                    continue
                instances[instance] = master
                if master == "clock_gate":
                    ports = body[found.end():body.index(");", found.end())]
                    enable = re.search(r"\.enable\s*\((.*?)\),?\s*\n", ports, re.S)
                    if enable and re.search(r"~\s*rst_n\b", enable.group(1)):
                        reset_gates.add(instance)
            modules[name] = (instances, reset_gates)
    return modules


def reset_gate_cells(instances, modules):
    """Gate cells of the netlist, clones included, whose RTL gate has the reset term in its enable."""
    cells = []
    for name, (cell, _) in instances.items():
        if cell != "sg13g2_slgcp_1":
            continue
        parts = re.sub(r"\.u_cell(_copy\d+)?$", "", name).split(".")
        module = "abaya_bf"
        for index, part in enumerate(parts):
            own, reset_gates = modules[module]
            bare = re.sub(r"\[\d+\]$", "", part)
            if index == len(parts) - 1:
                if own.get(bare) != "clock_gate":
                    raise RunError(f"gate cell {name}: {part} is no clock gate of {module}")
                if bare in reset_gates:
                    cells.append(name)
            elif bare in own:
                module = own[bare]
            elif part == bare:
                raise RunError(f"gate cell {name}: {part} is no instance of {module}")
    return sorted(cells)


# EXEMPTIONS
def exemptions(netlist, chains, functional):
    instances = read_netlist(netlist)
    domains, after_lockup = read_chains(chains)
    loads = net_loads(instances)
    crossings = tomllib.loads(CROSSINGS.read_text()).get("crossing", [])
    groups = {group: [] for group in GROUPS}

    # First synchronizer stage behind each source register, through buffers and delay cells only.
    for crossing in crossings:
        if crossing["scheme"] != "synchroniser":
            continue
        for pattern in crossing["from"]:
            sources = matching(instances, pattern, "sg13g2_sdf")
            if not sources:
                raise RunError(f"synchronizer source {pattern} matches no flop")
            for source in sources:
                stages = []
                nets = [instances[source][1]["Q"]]
                while nets:
                    for load, pin in loads.get(nets.pop(), []):
                        cell, pins = instances[load]
                        if re.match(r"sg13g2_(buf|dlygate)", cell):
                            nets.append(pins["X"])
                        elif cell.startswith("sg13g2_sdf") and pin == "D" and domains.get(load) != domains.get(source):
                            stages.append(load)
                if not stages:
                    raise RunError(f"synchronizer source {source} feeds no flop of another domain")
                groups["synchronizer"] += stages
    for crossing in crossings:
        if crossing["scheme"] != "reset":
            continue
        for pattern in crossing["to"]:
            found = matching(instances, pattern, "sg13g2_sdf")
            if len(found) != 1:
                raise RunError(f"reset synchronizer {pattern} matches {len(found)} flops")
            groups["reset_synchronizer"] += found

    groups["gate_in_reset"] = reset_gate_cells(instances, rtl_modules())
    if not groups["gate_in_reset"]:
        raise RunError("no clock gate with the reset term in its enable")
    if functional:
        missing = [name for name in after_lockup if name not in instances]
        if missing:
            raise RunError(f"flops after lockup latches not in the netlist: {', '.join(missing)}")
        groups["scan_after_lockup"] = after_lockup

    releases = {}
    for domain in ("core", "adc", "ring"):
        found = matching(instances, RELEASE.format(domain=domain), "sg13g2_sdf")
        if len(found) != 1:
            raise RunError(f"{RELEASE.format(domain=domain)} matches {len(found)} flops")
        releases[domain] = found[0]
    return {group: sorted(set(names)) for group, names in groups.items()}, releases


def write_bind(path, top, groups, releases):
    """A module bound into the bench that holds the notifiers of the exempt cells, so that an exempt violation
    is reported but makes no X."""
    def notifier(name):
        return f"dut.\\{name} .notifier"

    lines = ["`timescale 1ps / 1ps", "", "module timed_exemptions;", "", "    // SYNCHRONIZERS", "    initial begin"]
    for group in ("synchronizer", "reset_synchronizer", "scan_after_lockup"):
        lines += [f"        force {notifier(name)} = 1'b0;" for name in groups[group]]
    lines += ["    end", ""]

    # RESET WINDOWS
    # Each reset counts as asserted from the fall of its pin until its own synchronizer releases the domain;
    # in test mode the pin reaches the flops directly, so the window closes with the pin. The gate cells are
    # exempt only inside the core reset's window.
    lines.append("    // RESET WINDOWS")
    for domain in ("core", "adc", "ring"):
        pin = f"dut.rst_{domain}_n"
        lines += [f"    bit {domain}_in_reset;",
                  f"    wire {domain}_released = dut.test_mode ? {pin} : dut.\\{releases[domain]} .Q;",
                  "",
                  f"    always @(negedge {pin}) begin",
                  f"        if (!{domain}_in_reset) begin",
                  f"            {domain}_in_reset = 1'b1;",
                  f'            $display("TIMED WINDOW reset_{domain} from %0d ps", $time);']
        if domain == "core":
            lines += [f"            force {notifier(name)} = 1'b0;" for name in groups["gate_in_reset"]]
        lines += ["        end", "    end", "",
                  f"    always @(posedge {domain}_released) begin",
                  f"        if ({domain}_in_reset) begin",
                  f"            {domain}_in_reset = 1'b0;",
                  f'            $display("TIMED WINDOW reset_{domain} to %0d ps", $time);']
        if domain == "core":
            lines += [f"            release {notifier(name)};" for name in groups["gate_in_reset"]]
        lines += ["        end", "    end", ""]
    lines += ["endmodule", "", f"bind {top} timed_exemptions u_timed_exemptions ();", ""]
    Path(path).write_text("\n".join(lines))


# JUDGEMENT
def windows(text, name, end_ps):
    """Intervals of one reset window from the run's log; one left open lasts to the end of the run."""
    spans = []
    start = None
    for side, stamp in re.findall(rf"^TIMED WINDOW {name} (from|to) (\d+) ps$", text, re.M):
        if side == "from":
            start = int(stamp)
        elif start is not None:
            spans.append((start, int(stamp)))
            start = None
    if start is not None:
        spans.append((start, end_ps))
    return spans


def judge(log, report, scope, groups):
    """Annotation, exempt counts by group and the violations left in one simulation."""
    text = Path(log).read_text(errors="replace")
    counts = simulator.annotation(text)
    if counts is None:
        raise RunError(f"no SDF annotation summary in {log}")
    total = simulator.check_total(text)
    if total is None:
        raise RunError(f"no timing check summary in {log}, so the run did not end")
    if not total[1]:
        raise RunError(f"{log}: the notifiers were inactive")
    if not Path(report).is_file():
        raise RunError(f"no violation report {report}")
    rows = simulator.violations(report, scope)
    if len(rows) != total[0]:
        raise RunError(f"{report} holds {len(rows)} violations, the simulator counted {total[0]}")

    members = {name: group for group, names in groups.items() for name in names}
    last = max([row[0] for row in rows], default=0)
    spans = windows(text, "reset_core", last)
    resets = [span for domain in ("core", "adc", "ring") for span in windows(text, f"reset_{domain}", last)]
    exempt = {group: 0 for group in GROUPS}
    left = []
    for stamp, instance, cell, check in rows:
        group = members.get(instance)
        data_check = check in ("setup", "hold", "setuphold")
        release_check = check in ("recovery", "removal", "recrem")
        if group == "gate_in_reset":
            if not (data_check and any(start <= stamp <= end for start, end in spans)):
                group = None
        elif group == "reset_synchronizer" and not (data_check or release_check):
            group = None
        elif group in ("synchronizer", "scan_after_lockup") and not data_check:
            group = None
        if group is None:
            in_reset = any(start <= stamp <= end for start, end in resets)
            left.append((stamp, instance, cell, check, in_reset))
        else:
            exempt[group] += 1
    return counts, len(rows), exempt, left


def simulate(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RunError(f"no end within {timeout} s, see {log}")


def run_check(arguments, command, log, check_log):
    """Runs the bench, through its own check script where it has one, and tells whether that check passed."""
    if log is None:
        return simulate(command, check_log, arguments.timeout * 13) == 0
    status = simulate(command, log, arguments.timeout)
    verdicts = re.findall(r"^BENCH (PASS|FAIL).*$", log.read_text(errors="replace"), re.M)
    check_log.write_text(f"simulator status {status}, bench verdicts {verdicts}\n")
    return status == 0 and verdicts[-1:] == ["PASS"] and "FAIL" not in verdicts


def main():
    parser = argparse.ArgumentParser(description="Runs a netlist bench with SDF timing and judges the timing checks.")
    parser.add_argument("--run", required=True, choices=sorted(BENCHES))
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--simulator", required=True, help="simulator command with the timed cell and SRAM models")
    parser.add_argument("--top-option", required=True, help="option naming the bench's top, with {top}")
    parser.add_argument("--sdf-option", required=True, help="option that annotates the SDF, with {scope} and {file}")
    parser.add_argument("--report-option", required=True, help="option that names the violation report, with {file}")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the stitcher")
    parser.add_argument("--output", required=True, help="folder of the run")
    parser.add_argument("--parallel", type=int, default=1, help="BIST cases side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one simulation")
    parser.add_argument("--check-flag", action="append", default=[], help="more options for the run's own check")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    summary = output / "summary.txt"
    summary.unlink(missing_ok=True)
    label = f"{arguments.run} {arguments.corner}"
    top, bench = BENCHES[arguments.run]
    scope = f"{top}.dut"
    for path in (arguments.netlist, arguments.sdf, arguments.chains):
        if not Path(path).is_file():
            raise RunError(f"no file {path}")

    groups, releases = exemptions(arguments.netlist, arguments.chains, arguments.run in FUNCTIONAL)
    bind = output / "exemptions.sv"
    write_bind(bind, top, groups, releases)
    listed = ", ".join(f"{group} {len(names)}" for group, names in groups.items())
    print(f"TIMED {label}: exempt cells by group: {listed}")

    simulator_command = (f"{arguments.simulator} {arguments.top_option.format(top=top)} "
                         f"{arguments.sdf_option.format(scope=scope, file=Path(arguments.sdf).resolve())} {bind}")
    if arguments.run in CLOCK_HOLD_NS:
        simulator_command += f" +clock_hold_ns={CLOCK_HOLD_NS[arguments.run]}"
        print(f"TIMED {label}: clocks held for {CLOCK_HOLD_NS[arguments.run]} ns while the resets reach every flop")
    report = arguments.report_option
    started = time.monotonic()

    # RUN
    if arguments.run == "scan":
        log = output / "scan_shift.log"
        command = [sys.executable, str(ROOT / "scripts" / "check_scan_shift.py"), "--simulator",
                   f"{simulator_command} {report.format(file=output / 'scan_shift.tchk')}", "--log", str(log),
                   *arguments.check_flag, arguments.netlist, arguments.chains]
        simulations = [(log, output / "scan_shift.tchk")]
    elif arguments.run == "bist":
        command = [sys.executable, str(ROOT / "scripts" / "check_bist_netlist.py"), "--simulator", simulator_command,
                   "--case-option", report.replace("{file}", "{log}.tchk"), "--parallel", str(arguments.parallel),
                   "--timeout", str(arguments.timeout), "--timed", "--interrupt", "--log-dir", str(output),
                   *arguments.check_flag, arguments.netlist]
        simulations = None
    elif arguments.run == "reset":
        log = output / "reset_x.log"
        command = [sys.executable, str(ROOT / "scripts" / "check_reset_x.py"), "--simulator",
                   f"{simulator_command} {report.format(file=output / 'reset_x.tchk')} +define+NETLIST",
                   "--log", str(log), *arguments.check_flag, arguments.netlist]
        simulations = [(log, output / "reset_x.tchk")]
    else:
        log = output / "workload.log"
        command = shlex.split(f"{simulator_command} {report.format(file=output / 'workload.tchk')}")
        command += [str(bench), arguments.netlist, "+test=workload", "+period_ns=8.695", *arguments.check_flag]
        simulations = [(log, output / "workload.tchk")]

    check_log = output / "check.log"
    try:
        check_passed = run_check(arguments, command, log if arguments.run == "workload" else None, check_log)
    except RunError as error:
        summary.write_text(f"TIMED {label}: NOT RUN, {error}, wall {time.monotonic() - started:.0f} s\n")
        raise
    wall = time.monotonic() - started
    print(check_log.read_text(errors="replace"), end="")
    if simulations is None:
        simulations = [(path, path.with_suffix(".tchk")) for path in sorted(output.glob("*.log"))
                       if path.name != check_log.name]
        if len(simulations) != 12:
            raise RunError(f"{len(simulations)} case logs in {output}, not 12")

    # JUDGEMENT
    exempt = {group: 0 for group in GROUPS}
    seen = 0
    annotated = 0
    unapplied = 0
    left = []
    for log, report_file in simulations:
        counts, rows, run_exempt, run_left = judge(log, report_file, scope, groups)
        seen += rows
        annotated += counts["timingcheck_applied"]
        unapplied += simulator.unapplied(counts) + simulator.at_default(counts)
        for group, count in run_exempt.items():
            exempt[group] += count
        left += [(log.stem, *row) for row in run_left]
        if simulator.unapplied(counts):
            print(f"TIMED ERROR {log.stem}: {simulator.unapplied(counts)} SDF entries not applied")
        if simulator.at_default(counts):
            print(f"TIMED ERROR {log.stem}: {simulator.at_default(counts)} instances or model paths left at their default")

    for name, stamp, instance, cell, check, in_reset in left[:30]:
        during = ", a reset asserted" if in_reset else ""
        print(f"TIMED VIOLATION {name} {stamp / 1000:.3f} ns {check} {instance} ({cell}{during})")
    left_in_reset = sum(1 for row in left if row[-1])
    passed = check_passed and unapplied == 0 and not left
    hold = f", clocks held {CLOCK_HOLD_NS[arguments.run]} ns at the start" if arguments.run in CLOCK_HOLD_NS else ""
    lines = [
        f"TIMED {label}: {len(simulations)} simulation(s), wall {wall:.0f} s{hold}",
        f"TIMED {label}: timing checks annotated {annotated}, violations seen {seen}, SDF entries not applied or paths left at default {unapplied}",
    ]
    lines += [f"TIMED {label}: exempt {group} {exempt[group]} ({GROUPS[group]})" for group in GROUPS]
    lines += [f"TIMED {label}: violations left {len(left)} ({left_in_reset} while a reset was asserted), "
              f"own check {'passed' if check_passed else 'failed'}",
              f"TIMED {label}: {'PASS' if passed else 'FAIL'}"]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (RunError, OSError, ValueError) as error:
        sys.exit(f"TIMED ERROR {error}")
