#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from timing_tables import CLOCKS, ReportError, heading, need, read_facts, read_paths, read_report

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
SESSION = Path(__file__).resolve().parent / "worst_paths.tcl"

GROUPS = [("clock:" + clock, clock) for clock in CLOCKS] + [
    ("adc_in", "ADC in"), ("adc_out", "ADC out"), ("ring_in", "ring in"), ("ring_out", "ring out"),
    ("gate_enable", "clock gate enable")] + [
    (f"crossing:{launch}:{capture}", f"{launch} to {capture}")
    for launch in CLOCKS for capture in CLOCKS if launch != capture]


# SIGN-OFF'S OWN INPUTS
def session_inputs(script):
    """The libraries, layout, SPEF and SDC that sign-off's timing script of one mode and corner reads."""
    text = need(script).read_text()
    inputs = {}
    for key in ("odb", "spef", "root"):
        found = re.search(r'^set ::so::%s "([^"]+)"$' % key, text, re.M)
        if not found:
            raise ReportError(f"{script}: no {key} line")
        inputs[key] = found.group(1)
    for key in ("libs", "sdc"):
        found = re.search(r"^set ::so::%s \[list ((?:\"[^\"]+\"\s*)+)\]$" % key, text, re.M)
        if not found:
            raise ReportError(f"{script}: no {key} list")
        inputs[key] = re.findall(r'"([^"]+)"', found.group(1))
    if not inputs["sdc"]:
        raise ReportError(f"{script}: no SDC file")
    for key in ("odb", "spef"):
        need(Path(inputs[key]))
    for name in inputs["libs"] + inputs["sdc"]:
        need(Path(name))
    return inputs


def run_session(inputs, report, log, threads):
    environment = dict(os.environ, TIMING_LIBS=" ".join(inputs["libs"]), TIMING_ODB=inputs["odb"],
                       TIMING_SPEF=inputs["spef"], TIMING_SDC=" ".join(inputs["sdc"]), TIMING_ROOT=inputs["root"],
                       TIMING_REPORT=str(report))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(SESSION)]
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        raise ReportError(f"the timing session failed (exit {result.returncode}), see {log}")
    if not report.is_file() or not report.read_text().rstrip().endswith("END"):
        raise ReportError(f"the timing session left no complete report, see {log}")


def read_sections(path):
    sections = {}
    current = None
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("SECTION "):
            _, name, side = line.split()
            current = sections.setdefault((name, side), [])
        elif line == "END":
            current = None
        elif current is not None:
            current.append((count, line))
        elif line.strip():
            raise ReportError(f"{path}:{count}: line outside a section: {line[:120]}")
    for name, _ in GROUPS:
        for side in ("max", "min"):
            if (name, side) not in sections:
                raise ReportError(f"{path}: no section {name} {side}")
    return {key: read_paths(lines, path) for key, lines in sections.items()}


# CHOICE OF PATH
def is_async(path):
    return re.match(r"(recovery|removal) check", path["end_note"]) is not None


def touches_port(path):
    return path["start_note"].startswith("input port") or path["end_note"].startswith("output port")


def worst(name, paths):
    candidates = [path for path in paths if not is_async(path)]
    if name.startswith("clock:"):
        candidates = [path for path in candidates if not touches_port(path)]
        if not candidates and len(paths) >= 60:
            raise ReportError(f"{name}: the first 60 paths all start or end at ports; the session must list more")
    if not candidates:
        return None
    return min(candidates, key=lambda path: path["slack"])


def same_path(one, other):
    return one["start"] == other["start"] and one["end"] == other["end"] and abs(one["slack"] - other["slack"]) < 2e-4


# EXCERPT
def short(note):
    found = re.search(r"(flip-flop|latch|input port|output port|check against|clock gating-check end-point)"
                      r".*?(?:clocked by|clock) (\S+)$", note)
    if not found:
        raise ReportError(f"unparsed path note '{note}'")
    kind = found.group(1).replace("flip-flop", "flop").replace("clock gating-check end-point", "gate enable")
    return f"{kind}, {found.group(2)}"


def excerpt(label, side, path, source):
    check = "setup" if side == "max" else "hold"
    lines = [f"{label} {check}: slack {path['slack']:.3f} ns ({source})",
             f"  from {path['start']} ({short(path['start_note'])})",
             f"  to   {path['end']} ({short(path['end_note'])})"]

    arrival_lines = [line for line in path["lines"] if not line["total"]]
    required_lines = [line for line in path["lines"] if line["total"]]
    start_pin = None
    for index, line in enumerate(arrival_lines):
        if "pin" in line and (line["pin"] == path["start"] or line["pin"].startswith(path["start"] + "/")):
            start_pin = index
            break
    if start_pin is None:
        raise ReportError(f"path {path['start']} to {path['end']}: the startpoint is not among its lines")
    edge = next((line["time"] for line in arrival_lines if line.get("label", "").startswith("clock ")), 0.0)
    launch = arrival_lines[start_pin]["time"] - edge
    external = next((line["delay"] for line in arrival_lines if line.get("label") == "input external delay"), None)
    data = [line for line in arrival_lines[start_pin + 1:] if "pin" in line]
    capture_pins = [line for line in required_lines if "pin" in line]
    capture_edge = next((line["time"] for line in required_lines if line.get("label", "").startswith("clock ")), None)

    timing = []
    bounded = any(line.get("label") in ("max_delay", "min_delay") for line in required_lines)
    if bounded:
        timing.append("clock latency ignored")
    elif external is not None:
        timing.append(f"input delay {external:.3f}")
    elif "pin" in arrival_lines[start_pin] and arrival_lines[start_pin]["cell"] not in ("in", "out"):
        timing.append(f"launch clock {launch:.3f}")
    if capture_pins and capture_edge is not None:
        timing.append(f"capture clock {capture_pins[-1]['time'] - capture_edge:.3f}")
    timing.append(f"arrival {path['arrival']:.3f}, required {path['required']:.3f}")
    lines.append("  " + ", ".join(timing))

    for label_name in ("max_delay", "min_delay", "output external delay", "library setup time", "library hold time",
                       "time borrowed from endpoint"):
        for line in required_lines:
            if line.get("label") == label_name:
                lines.append(f"  {label_name} {line['delay']:.3f}")

    # The data path's largest stages, in path order.
    if data:
        total = data[-1]["time"] - arrival_lines[start_pin]["time"]
        largest = sorted(sorted(data, key=lambda line: -line["delay"])[:3], key=lambda line: line["time"])
        lines.append(f"  data path {total:.3f} ns in {len(data)} stages; largest:")
        for line in largest:
            load = "" if line["cap"] is None else f", {line['cap']:.1f} fF"
            fanout = "" if line["fanout"] is None else f", fanout {line['fanout']}"
            lines.append(f"    {line['delay']:.3f} {line['edge']} {line['pin']} ({line['cell']}{fanout}{load})")
    return lines


def write_excerpts(signoff, work, output, threads):
    out = [f"Paths read from the sign-off run in ``{signoff}``, and from sessions of our own on its inputs.", "",
           heading("Worst paths of the final layout", "="),
           "For each clock, interface group, crossing and the clock gates' enables, the worst setup and hold path at the slow and fast "
           "corners. A path is copied from sign-off's setup.rpt or hold.rpt where those hold it, and otherwise "
           "taken from our own timing session (scripts/worst_paths.tcl), which reads the same libraries, "
           "layout, SPEF and SDC as sign-off's own script for that mode and corner, one corner a session. "
           "Each source is named beside the slack. A clock's own paths leave out its ports and its reset "
           "release checks. Times are in ns, the clock latencies count from the clock edge at the pad, and "
           "the largest stages are the data path's three longest cell and wire delays.", ""]
    checked = 0
    own_count = 0
    for mode in MODES:
        for label, corner in CORNERS:
            folder = signoff / "timing" / mode / corner
            inputs = session_inputs(folder / "sta.tcl")
            report = work / f"{mode}_{corner}.rpt"
            run_session(inputs, report, work / f"{mode}_{corner}.log", threads)
            own = read_sections(report)
            theirs = {"max": read_report(folder / "setup.rpt"), "min": read_report(folder / "hold.rpt")}
            facts = read_facts(folder / "sta.tsv")
            lookup = {}
            for side, role, is_port, slack, end, start in facts["slacks"]:
                key = (side, end.rsplit("/", 1)[0], start.rsplit("/", 1)[0])
                lookup.setdefault(key, []).append(slack)

            out.append(heading(f"{mode}, {label} ({corner})", "-"))
            for name, title in GROUPS:
                block = []
                for side in ("max", "min"):
                    path = worst(name, own[name, side])
                    check = "setup" if side == "max" else "hold"
                    if path is None:
                        block.append(f"{title} {check}: no path is timed")
                        continue
                    match = next((other for other in theirs[side] if same_path(path, other)), None)
                    source = f"sign-off {'setup' if side == 'max' else 'hold'}.rpt" if match else "own session"
                    slacks = lookup.get((side, path["end"], path["start"]), [])
                    own_count += source == "own session"
                    if slacks and source == "own session":
                        if min(abs(slack - path["slack"]) for slack in slacks) > 5e-4:
                            raise ReportError(f"{mode}/{corner} {title}: own slack {path['slack']} differs from "
                                              f"sign-off's {sorted(slacks)[:3]} for the same endpoint")
                        checked += 1
                    block.extend(excerpt(title, side, match or path, source))
                out.append("::\n")
                out.extend("  " + line for line in block)
                out.append("")
    out.append(f"Of the {own_count} paths taken from our own sessions, {checked} have a line of sign-off's own "
               "for the same endpoint and startpoint, and agree with it within 0.5 ps. For the others, sign-off "
               "lists another path of the same endpoint.")
    output.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst-path excerpts of the final layout from a sign-off run")
    parser.add_argument("signoff", type=Path, help="sign-off run folder of the level, e.g. build/signoff/abaya_bf")
    parser.add_argument("output", type=Path, help="reStructuredText file to write")
    parser.add_argument("--work", type=Path, required=True, help="folder for the timing sessions' reports and logs")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    signoff = args.signoff.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        write_excerpts(signoff, args.work.resolve(), args.output, args.threads)
    except (ReportError, subprocess.TimeoutExpired) as error:
        print(f"WORST PATHS ERROR {error}", file=sys.stderr)
        return 1
    print(f"WORST PATHS written to {args.output} from {signoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
