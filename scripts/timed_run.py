#!/usr/bin/env python3
import argparse
import fnmatch
import math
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

EXEMPTIONS = ROOT / "tb" / "timed_exemptions.toml"
LIMITS = ROOT / "signoff" / "abaya_bf.limits.toml"
BENCHES = {
    "scan": ("scan_shift_tb", ROOT / "tb" / "scan_shift_tb.sv"),
    "bist": ("bist_netlist_tb", ROOT / "tb" / "bist_netlist_tb.sv"),
    "reset": ("reset_x_tb", ROOT / "tb" / "reset_x_tb.sv"),
    "workload": ("abaya_bf_tb", ROOT / "tb" / "abaya_bf_tb.sv"),
}
FUNCTIONAL = {"bist", "reset", "workload"}
GROUPS = {
    "synchronizer": "group 1, first stage of a synchronizer, functional run",
    "reset_synchronizer": "group 1, reset synchronizer, functional run",
    "reset_window": "group 2, own domain from a reset pin's fall to its release",
    "scan_after_lockup": "group 3, scan input after a lockup latch, functional run",
}
DATA_CHECKS = ("setup", "hold", "setuphold")
RELEASE_CHECKS = ("recovery", "removal", "recrem")
CLOCK_PINS = {"sg13g2_sdf": "CLK", "sg13g2_slgcp": "CLK", "sg13g2_dllrq": "GATE_N"}
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "p2c"}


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


def clock_pin(cell):
    for prefix, pin in CLOCK_PINS.items():
        if cell.startswith(prefix):
            return pin
    return None


def clock_domains(instances, clocks):
    """Clock pad of every flop, lockup latch and clock gate, traced back through the tree's buffers,
    inverters and gates. A gated clock belongs to its master."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    domains = {}
    for name, (cell, pins) in instances.items():
        pin = clock_pin(cell)
        if pin is None:
            continue
        net = pins[pin]
        for _ in range(100):
            if net in clocks:
                domains[name] = net
                break
            if net not in drivers:
                raise RunError(f"clock of {name} traced to {net}, which no cell drives")
            driver, _ = drivers[net]
            driver_cell, driver_pins = instances[driver]
            if driver_cell.startswith("sg13g2_IOPadIn"):
                net = driver_pins["pad"]
            elif re.match(r"sg13g2_(buf|inv|dlygate)", driver_cell):
                net = driver_pins["A"]
            elif driver_cell.startswith("sg13g2_slgcp"):
                net = driver_pins["CLK"]
            else:
                raise RunError(f"clock of {name} passes {driver} ({driver_cell}), which the trace cannot follow")
        else:
            raise RunError(f"clock of {name} does not reach a clock pad")
    return domains


# CHAIN RECORD
def read_chains(path):
    """The flop behind each lockup latch."""
    after_lockup = []
    pending = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace("\\", "").split()
        if len(words) != 5 or words[0] != "chain":
            raise RunError(f"{path}:{number}: cannot read: {line}")
        if words[2] == "lockup":
            pending = (words[1], words[3])
            continue
        if pending is not None:
            if pending[0] != words[1]:
                raise RunError(f"{path}:{number}: lockup latch {pending[1]} ends chain {pending[0]}")
            after_lockup.append(words[3])
            pending = None
    if pending is not None:
        raise RunError(f"{path}: lockup latch {pending[1]} ends its chain")
    return after_lockup


# SDF LIMITS
def check_limits(sdf, names):
    """Setup and hold limits in ps of the named instances, by kind of check and data pin."""
    wanted = {re.sub(r"([.\[\]$])", r"\\\1", name): name for name in names}
    limits = {name: {"setup": {}, "hold": {}} for name in names}
    current = None
    with open(sdf) as source:
        for line in source:
            found = re.match(r"\s*\(INSTANCE (\S+)\)", line)
            if found:
                current = wanted.get(found.group(1))
                continue
            if current is None or not re.match(r"\s*\((SETUP|HOLD|SETUPHOLD) ", line):
                continue
            check = re.match(r"\s*\((SETUP|HOLD|SETUPHOLD) \((?:posedge|negedge) (\w+)\) \(posedge \w+\)"
                             r" \((-?[\d.]+)::-?[\d.]+\)(?: \((-?[\d.]+)::-?[\d.]+\))?\)\s*$", line)
            if check is None:
                raise RunError(f"{sdf}: unparsed timing check of {current}: {line.strip()}")
            kind, pin, first, second = check.groups()
            values = [("setup", first), ("hold", second)] if kind == "SETUPHOLD" else [(kind.lower(), first)]
            # The simulator rounds a limit of 394.5 ps either way, so both whole picoseconds count.
            for key, value in values:
                picoseconds = abs(float(value) * 1000)
                limits[current][key].setdefault(pin, set()).update({math.floor(picoseconds), math.ceil(picoseconds)})
    missing = [name for name, table in limits.items() if not table["setup"]]
    if missing:
        raise RunError(f"{sdf}: no setup limits for {', '.join(missing)}")
    return limits


def limit_pins(table, check, limit):
    """Data pins whose limit for this kind of check equals the reported one."""
    kinds = ("setup", "hold") if check == "setuphold" else (check,)
    return {pin for kind in kinds for pin, values in table[kind].items() if abs(limit) in values}


# EXEMPTIONS
def exemptions(netlist, chains, sdf, functional):
    instances = read_netlist(netlist)
    loads = net_loads(instances)
    listed = tomllib.loads(EXEMPTIONS.read_text())
    crossings = tomllib.loads((ROOT / listed["crossings"]).read_text()).get("crossing", [])
    clocks = {reset["clock"] for reset in listed["reset"]}
    domains = clock_domains(instances, clocks)
    groups = {group: [] for group in GROUPS}

    # First synchronizer stage behind each source register, through buffers and delay cells only. In shift
    # the three pads take one clock, so these stages are held to every check there.
    if not functional:
        crossings = []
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
                        elif cell.startswith("sg13g2_sdf") and pin == "D" and domains[load] != domains[source]:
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

    # Cells of each reset's own domain, and the flop whose output ends its window.
    windows = {}
    releases = {}
    for reset in listed["reset"]:
        windows[reset["pin"]] = sorted(name for name, clock in domains.items() if clock == reset["clock"])
        if not windows[reset["pin"]]:
            raise RunError(f"no flop or gate on {reset['clock']}")
        found = matching(instances, reset["release"], "sg13g2_sdf")
        if len(found) != 1:
            raise RunError(f"{reset['release']} matches {len(found)} flops")
        releases[reset["pin"]] = found[0]

    # Scan input of the flop behind each lockup latch, told from its data input by the SDF's limits.
    lockup_limits = {}
    if functional:
        after_lockup = read_chains(chains)
        missing = [name for name in after_lockup if name not in instances]
        if missing:
            raise RunError(f"flops after lockup latches not in the netlist: {', '.join(missing)}")
        if not after_lockup:
            raise RunError(f"no lockup latch in {chains}")
        groups["scan_after_lockup"] = after_lockup
        lockup_limits = check_limits(sdf, after_lockup)
        pin = listed["lockup"]["pin"]
        for name, table in lockup_limits.items():
            for kind in ("setup", "hold"):
                if pin not in table[kind]:
                    raise RunError(f"{sdf}: no {kind} limit on {pin} of {name}")
                shared = table[kind][pin] & table[kind].get("D", set())
                if shared:
                    print(f"TIMED NOTE {name}: {pin} and D share the {kind} limit {min(shared)} ps, so a violation "
                          "with that limit is not exempt")
    groups = {group: sorted(set(names)) for group, names in groups.items()}
    return groups, windows, releases, lockup_limits, listed


def write_bind(path, top, groups, releases):
    """A module bound into the bench. It holds the notifiers of the synchronizer stages and of the flops
    behind lockup latches at 0, so that their violations are reported but make no X, and it logs each
    reset window. Inside a window the notifiers act."""
    def notifier(name):
        return f"dut.\\{name} .notifier"

    lines = ["`timescale 1ps / 1ps", "", "module timed_exemptions;", "",
             "    // SYNCHRONIZERS AND SCAN INPUTS", "    initial begin"]
    for group in ("synchronizer", "reset_synchronizer", "scan_after_lockup"):
        lines += [f"        force {notifier(name)} = 1'b0;" for name in groups[group]]
    lines += ["    end", ""]

    # In test mode the pins reach the flops directly, so the window closes with the pin.
    lines.append("    // RESET WINDOWS")
    for pin, release in releases.items():
        lines += [f"    bit {pin}_asserted;",
                  f"    wire {pin}_released = dut.test_mode ? dut.{pin} : dut.\\{release} .Q;",
                  "",
                  f"    always @(negedge dut.{pin})",
                  f"        if (!{pin}_asserted) begin",
                  f"            {pin}_asserted = 1'b1;",
                  f'            $display("TIMED WINDOW {pin} from %0d ps", $time);',
                  "        end",
                  "",
                  f"    always @(posedge {pin}_released)",
                  f"        if ({pin}_asserted) begin",
                  f"            {pin}_asserted = 1'b0;",
                  f'            $display("TIMED WINDOW {pin} to %0d ps", $time);',
                  "        end",
                  ""]
    lines += ["endmodule", "", f"bind {top} timed_exemptions u_timed_exemptions ();", ""]
    Path(path).write_text("\n".join(lines))


# JUDGEMENT
def window_spans(text, pin, end_ps):
    """Intervals of one reset window from the run's log; one left open lasts to the end of the run."""
    spans = []
    start = None
    for side, stamp in re.findall(rf"^TIMED WINDOW {pin} (from|to) (\d+) ps$", text, re.M):
        if side == "from":
            start = int(stamp)
        elif start is not None:
            spans.append((start, int(stamp)))
            start = None
    if start is not None:
        spans.append((start, end_ps))
    return spans


def judge(log, report, scope, exempt_lists):
    """Annotation, exempt counts by group and by reset, and the violations left in one simulation."""
    groups, windows, _, lockup_limits, listed = exempt_lists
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

    members = {name: group for group in ("synchronizer", "reset_synchronizer", "scan_after_lockup")
               for name in groups[group]}
    domain_of = {name: pin for pin, names in windows.items() for name in names}
    last = max([row[0] for row in rows], default=0)
    spans = {pin: window_spans(text, pin, last) for pin in windows}
    scan_pin = listed["lockup"]["pin"]
    exempt = {group: 0 for group in GROUPS}
    by_reset = {pin: 0 for pin in windows}
    left = []
    for stamp, instance, cell, check, limit in rows:
        group = members.get(instance)
        if group == "reset_synchronizer" and check not in DATA_CHECKS + RELEASE_CHECKS:
            group = None
        elif group == "synchronizer" and check not in DATA_CHECKS:
            group = None
        elif group == "scan_after_lockup":
            if check not in DATA_CHECKS or limit_pins(lockup_limits[instance], check, limit) != {scan_pin}:
                group = None
        pin = domain_of.get(instance)
        if group is None and pin is not None and check in DATA_CHECKS:
            if any(start <= stamp <= end for start, end in spans[pin]):
                group = "reset_window"
                by_reset[pin] += 1
        if group is None:
            inside = [pin for pin, pin_spans in spans.items() if any(start <= stamp <= end for start, end in pin_spans)]
            left.append((stamp, instance, cell, check, inside))
        else:
            exempt[group] += 1
    if not any(spans.values()):
        raise RunError(f"{log}: no reset window logged")
    return counts, len(rows), exempt, by_reset, left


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


def board_timing():
    """Core clock period and the window after a clk_adc edge in which the gain pins may change, which
    is the ADC period less the port's output budget, from the specification's limits."""
    limits = tomllib.loads(LIMITS.read_text())["timing"]
    periods = {clock["name"]: clock["period_ns"] for clock in limits["clock"] if "func" in clock["modes"]}
    budgets = [port["output_ns"][1] for port in limits["port"]
               if "func" in port["modes"] and fnmatch.fnmatch("adc_gain", port["name"])]
    if "clk_core" not in periods or "clk_adc" not in periods or len(budgets) != 1:
        raise RunError(f"{LIMITS}: no func period of clk_core and clk_adc, or not one output budget of adc_gain")
    return periods["clk_core"], periods["clk_adc"] - budgets[0]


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
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one simulation")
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

    exempt_lists = exemptions(arguments.netlist, arguments.chains, arguments.sdf, arguments.run in FUNCTIONAL)
    groups, windows, releases = exempt_lists[:3]
    bind = output / "exemptions.sv"
    write_bind(bind, top, groups, releases)
    cells = [f"{group} {len(names)}" for group, names in groups.items() if group != "reset_window"]
    cells += [f"{pin} window {len(names)}" for pin, names in windows.items()]
    print(f"TIMED {label}: exempt cells: {', '.join(cells)}")

    simulator_command = (f"{arguments.simulator} {arguments.top_option.format(top=top)} "
                         f"{arguments.sdf_option.format(scope=scope, file=Path(arguments.sdf).resolve())} {bind}")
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
        period_ns, gain_window_ns = board_timing()
        log = output / "workload.log"
        command = shlex.split(f"{simulator_command} {report.format(file=output / 'workload.tchk')}")
        command += [str(bench), arguments.netlist, "+test=workload", f"+period_ns={period_ns}",
                    f"+gain_window_ns={gain_window_ns}", *arguments.check_flag]
        simulations = [(log, output / "workload.tchk")]
        print(f"TIMED {label}: adc_gain pins may change up to {gain_window_ns} ns after a clk_adc edge")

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
    by_reset = {pin: 0 for pin in windows}
    seen = 0
    annotated = 0
    unapplied = 0
    left = []
    for log, report_file in simulations:
        counts, rows, run_exempt, run_by_reset, run_left = judge(log, report_file, scope, exempt_lists)
        seen += rows
        annotated += counts["timingcheck_applied"]
        unapplied += simulator.unapplied(counts) + simulator.at_default(counts)
        for group, count in run_exempt.items():
            exempt[group] += count
        for pin, count in run_by_reset.items():
            by_reset[pin] += count
        left += [(log.stem, *row) for row in run_left]
        if simulator.unapplied(counts):
            print(f"TIMED ERROR {log.stem}: {simulator.unapplied(counts)} SDF entries not applied")
        if simulator.at_default(counts):
            print(f"TIMED ERROR {log.stem}: {simulator.at_default(counts)} instances or model paths left at their default")

    for name, stamp, instance, cell, check, inside in left[:30]:
        during = "".join(f", inside the {pin} window" for pin in inside)
        print(f"TIMED VIOLATION {name} {stamp / 1000:.3f} ns {check} {instance} ({cell}{during})")
    left_asserted = sum(1 for row in left if row[-1])
    passed = check_passed and unapplied == 0 and not left
    lines = [
        f"TIMED {label}: {len(simulations)} simulation(s), wall {wall:.0f} s",
        f"TIMED {label}: timing checks annotated {annotated}, violations seen {seen}, SDF entries not applied or paths left at default {unapplied}",
    ]
    for group in GROUPS:
        detail = ""
        if group == "reset_window":
            detail = ", " + ", ".join(f"{pin} {count}" for pin, count in by_reset.items())
        lines.append(f"TIMED {label}: exempt {group} {exempt[group]} ({GROUPS[group]}{detail})")
    lines += [f"TIMED {label}: violations left {len(left)} ({left_asserted} inside a reset window), "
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
