#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
CLOCKS = ("clk_core", "clk_adc", "clk_ring")

# Interface groups by port name, in the order of the tables.
PORT_GROUPS = (
    ("ADC in", "input", r"adc_(data|chan)\[\d+\]|adc_valid|adc_ovr"),
    ("ADC out", "output", r"adc_gain_stb|adc_gain_ch\[\d+\]|adc_gain\[\d+\]"),
    ("ring in", "input", r"ring_sdi|ring_sfr"),
    ("ring out", "output", r"ring_sdo|ring_sfo|ring_irq"),
    ("scan in", "input", r"scan_in\[\d+\]"),
    ("scan out", "output", r"scan_out\[\d+\]"),
)

SETUP_ROLES = {"setup", "latch setup", "output setup"}
HOLD_ROLES = {"hold", "output hold"}
ASYNC_ROLES = {"recovery", "removal"}

FACT_KINDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "pad", "port", "register",
              "sdc", "sink", "slack", "width", "worst", "warning", "no_view", "unannotated", "derived", "reference",
              "origin", "nearest", "pin_latency", "included"}
AUDIT_KINDS = {"after-hold", "after-inside", "after-pair", "after-port", "before-hold", "before-inside", "before-pair",
               "before-port", "between", "covers", "data_pin", "end", "port_register", "sdc", "start", "timed",
               "unconstrained"}
SDC_COMMANDS = {"create_clock", "create_generated_clock", "current_design", "set_case_analysis", "set_clock_uncertainty",
                "set_driving_cell", "set_false_path", "set_input_delay", "set_load", "set_max_delay", "set_min_delay",
                "set_output_delay", "set_propagated_clock", "set_timing_derate", "set_max_transition",
                "set_max_fanout", "set_max_capacitance", "set_clock_groups", "set_disable_timing",
                "set_multicycle_path", "set_input_transition", "set_clock_latency"}


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def need(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    return path


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# STA FACTS
def read_facts(path):
    facts = {"slacks": [], "sinks": {}, "clocks": {}, "worst": {}, "references": {}}
    ended = False
    for count, line in enumerate(need(path).read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if ended:
            raise ReportError(f"{where}: line after the end mark")
        if fields[0] not in FACT_KINDS:
            raise ReportError(f"{where}: unparsed line: {line[:120]}")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise ReportError(f"{where}: unparsed slack line: {line[:160]}")
            role = fields[2]
            if role not in SETUP_ROLES | HOLD_ROLES | ASYNC_ROLES:
                raise ReportError(f"{where}: unknown check '{role}'")
            facts["slacks"].append((fields[1], role, fields[3] == "1", number(fields[4], where), fields[5], fields[6]))
        elif fields[0] == "sink":
            if len(fields) != 4:
                raise ReportError(f"{where}: unparsed sink line: {line[:160]}")
            facts["sinks"][fields[2]] = fields[1]
        elif fields[0] == "clock":
            if len(fields) < 3:
                raise ReportError(f"{where}: unparsed clock line: {line[:160]}")
            facts["clocks"][fields[1]] = number(fields[2], where)
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise ReportError(f"{where}: unparsed reference line: {line[:160]}")
            facts["references"][fields[1], fields[2]] = number(fields[3], where)
        elif fields[0] == "worst":
            if len(fields) != 3:
                raise ReportError(f"{where}: unparsed worst line: {line[:160]}")
            facts["worst"][fields[1]] = number(fields[2], where)
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ReportError(f"{path}: no end mark, the report is cut short")
    for section in ("slacks", "sinks", "clocks"):
        if not facts[section]:
            raise ReportError(f"{path}: no {section} section")
    if set(facts["worst"]) != {"max", "min"}:
        raise ReportError(f"{path}: no worst setup and hold slack")
    return facts


# CAPTURE CLOCKS BY ENDPOINT
def read_audit(path):
    capture = {}
    ended = False
    for count, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in AUDIT_KINDS:
            raise ReportError(f"{path}:{count}: unparsed line: {line[:120]}")
        if fields[0] == "after-pair":
            if len(fields) < 4:
                raise ReportError(f"{path}:{count}: unparsed pair line: {line[:160]}")
            for pin in fields[3:]:
                if capture.get(pin, fields[2]) != fields[2]:
                    raise ReportError(f"{path}:{count}: {pin} is captured by {capture[pin]} and {fields[2]}")
                capture[pin] = fields[2]
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ReportError(f"{path}: no end mark, the report is cut short")
    if not capture:
        raise ReportError(f"{path}: no clock pair section")
    return capture


# CONSTRAINTS AS THE TIMER HELD THEM
def sdc_commands(path):
    text = need(path).read_text().replace("\\\n", " ")
    for count, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            raise ReportError(f"{path}:{count}: unparsed command: {line[:120]}")
        yield count, command, line


def objects(text, kind):
    names = []
    for group in re.findall(r"\[get_%s \{([^}]*)\}\]" % kind, text):
        names.extend(group.split())
    return names


def read_sdc(path):
    sdc = {"period": {}, "uncertainty": defaultdict(dict), "delay": defaultdict(dict), "bound": {},
           "hold_cut": set()}
    for count, command, line in sdc_commands(path):
        where = f"{path}:{count}"
        if command == "create_clock":
            found = re.search(r"-name (\S+) -period (\S+)", line)
            if not found:
                raise ReportError(f"{where}: unparsed clock: {line}")
            sdc["period"][found.group(1)] = number(found.group(2), where)
        elif command == "set_clock_uncertainty":
            found = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
            if not found:
                raise ReportError(f"{where}: unparsed uncertainty: {line}")
            sdc["uncertainty"][found.group(3)][found.group(1)] = number(found.group(2), where)
        elif command in ("set_input_delay", "set_output_delay"):
            found = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                                 r"-add_delay (?:-reference_pin \[get_pins \{(\S+)\}\] )?\[get_ports \{(\S+)\}\]",
                                 line)
            if not found:
                raise ReportError(f"{where}: unparsed port delay: {line}")
            direction, value, clock, side, reference, port = found.groups()
            sdc["delay"][port][side] = (clock, number(value, where), reference)
        elif command == "set_max_delay":
            found = re.search(r"\s(-?[\d.]+)$", line)
            if not found:
                raise ReportError(f"{where}: unparsed bound: {line}")
            for side in ("from", "to"):
                part = re.search(r"-%s (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])" % side, line)
                if part:
                    for port in objects(part.group(1), "ports"):
                        sdc["bound"][port] = number(found.group(1), where)
        elif command == "set_false_path" and " -hold" in line and " -setup" not in line:
            sdc["hold_cut"].update(objects(line, "ports"))
    for clock in CLOCKS:
        if clock not in sdc["period"] or set(sdc["uncertainty"][clock]) != {"setup", "hold"}:
            raise ReportError(f"{path}: no period or uncertainty for {clock}")
    return sdc


# PATH REPORTS
PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+){3,5})([\^v]) (\S+) \((\S+)\)$")
LABEL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                        r"clock network delay \((?:propagated|ideal)\)|input external delay|output external delay|"
                        r"clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|"
                        r"max_delay|min_delay|time borrowed from endpoint|time given to startpoint)$")
TOTAL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
BORROW_LINE = re.compile(r"^(\S+ nominal pulse width|clock latency difference|library setup time|max time borrow|"
                         r"actual time borrow)\s+(-?[\d.]+)$")
IGNORED_LINE = re.compile(r"^(|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|Time Borrowing Information|"
                          r"No paths found\.|\[WARNING STA-\d+\] .*)$")


def read_paths(lines, where):
    """Parses report_checks output (full_clock_expanded with slew, cap and fanout) into paths."""
    paths = []
    path = None
    waiting = None
    for count, line in lines:
        stripped = line.strip()
        if line.startswith("Startpoint: ") or line.startswith("Endpoint: "):
            key, rest = line.split(": ", 1)
            name, _, note = rest.partition(" ")
            if key == "Startpoint":
                path = {"start": name, "start_note": note.strip("()"), "lines": [], "arrival": None,
                        "required": None, "slack": None, "labels": [], "borrow": []}
                paths.append(path)
            elif path is None:
                raise ReportError(f"{where}:{count}: endpoint before a startpoint")
            else:
                path["end"] = name
                path["end_note"] = note.strip("()")
            waiting = key if not note else None
        elif waiting and stripped.startswith("(") and stripped.endswith(")"):
            path["start_note" if waiting == "Startpoint" else "end_note"] = stripped.strip("()")
            waiting = None
        elif line.startswith("Path Group: "):
            path["group"] = line.split(": ", 1)[1]
        elif line.startswith("Path Type: "):
            path["type"] = line.split(": ", 1)[1]
        elif PIN_LINE.match(line):
            numbers, edge, pin, cell = PIN_LINE.match(line).groups()
            values = [float(value) for value in numbers.split()]
            path["lines"].append({"fanout": int(values[0]) if len(values) == 5 else None,
                                  "cap": values[-4] if len(values) >= 4 else None, "slew": values[-3],
                                  "delay": values[-2], "time": values[-1], "edge": edge, "pin": pin, "cell": cell,
                                  "total": path["arrival"] is not None, "text": line})
        elif LABEL_LINE.match(line):
            delay, time, label = LABEL_LINE.match(line).groups()
            path["labels"].append((label, float(delay), float(time), path["arrival"] is not None))
            path["lines"].append({"label": label, "delay": float(delay), "time": float(time),
                                  "total": path["arrival"] is not None, "text": line})
        elif TOTAL_LINE.match(line):
            value, label = TOTAL_LINE.match(line).groups()
            key = "arrival" if label == "data arrival time" else "required"
            if path[key] is None:
                path[key] = float(value)
        elif SLACK_LINE.match(line):
            path["slack"] = float(SLACK_LINE.match(line).group(1))
        elif BORROW_LINE.match(stripped):
            path["borrow"].append(stripped)
        elif IGNORED_LINE.match(stripped):
            continue
        else:
            raise ReportError(f"{where}:{count}: unparsed line: {line[:160]}")
    for path in paths:
        for key in ("end", "group", "type", "arrival", "required", "slack"):
            if path.get(key) is None:
                raise ReportError(f"{where}: path from {path['start']} has no {key}")
    return paths


def read_report(path):
    lines = list(enumerate(need(path).read_text().splitlines(), 1))
    paths = read_paths(lines, path)
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


# FIGURES OF ONE MODE AND CORNER
class Timing:
    def __init__(self, folder, mode, corner, capture_map, untimed=()):
        self.folder = folder
        self.untimed_groups = set(untimed)
        self.facts = read_facts(folder / "sta.tsv")
        self.capture_map = capture_map
        self.sdc = read_sdc(folder / "effective.sdc")
        self.setup_paths = read_report(folder / "setup.rpt")
        self.hold_paths = read_report(folder / "hold.rpt")
        self.instance_clock = {}
        for pin, clock in self.facts["sinks"].items():
            self.instance_clock[instance_of(pin)] = clock
        for pin, clock in self.capture_map.items():
            self.instance_clock.setdefault(instance_of(pin), clock)
        self.where = f"{mode}/{corner}"

    def port_clock(self, port, side):
        entry = self.sdc["delay"].get(port, {}).get(side)
        return entry[0] if entry else None

    def capture(self, end, is_port, side):
        if is_port:
            return self.port_clock(end, side)
        if end in self.capture_map:
            return self.capture_map[end]
        return self.instance_clock.get(instance_of(end))

    def launch(self, start, side):
        if "/" not in start:
            return self.port_clock(start, side)
        clock = self.instance_clock.get(instance_of(start))
        if clock is None:
            raise ReportError(f"{self.where}: no clock known for startpoint {start}")
        return clock

    def clock_rows(self):
        """Worst and total slack by capture clock; endpoints without a clock and reset checks apart."""
        worst_by_end = {}
        for side, role, is_port, slack, end, start in self.facts["slacks"]:
            kind = "async" if role in ASYNC_ROLES else ("setup" if side == "max" else "hold")
            clock = self.capture(end, is_port, side)
            if kind == "async":
                row = "recovery and removal"
            elif clock is None:
                if end not in self.sdc["bound"] and start not in self.sdc["bound"]:
                    raise ReportError(f"{self.where}: no capture clock for endpoint {end}")
                row = "max delay ports"
            else:
                row = clock
            key = (row, kind if kind != "async" else ("setup" if side == "max" else "hold"), end)
            worst_by_end[key] = min(slack, worst_by_end.get(key, slack))
        rows = defaultdict(lambda: {"setup": None, "tns": 0.0, "hold": None, "ends": 0})
        for (row, kind, end), slack in worst_by_end.items():
            entry = rows[row]
            entry["ends"] += 1
            entry[kind] = slack if entry[kind] is None else min(entry[kind], slack)
            if kind == "setup" and slack < 0:
                entry["tns"] += slack
        for clock in CLOCKS:
            if rows[clock]["setup"] is None or rows[clock]["hold"] is None:
                raise ReportError(f"{self.where}: no setup or hold check captured by {clock}")
        setup = min(entry["setup"] for entry in rows.values() if entry["setup"] is not None)
        hold = min(entry["hold"] for entry in rows.values() if entry["hold"] is not None)
        for label, mine, theirs in (("setup", setup, self.facts["worst"]["max"]),
                                    ("hold", hold, self.facts["worst"]["min"])):
            if abs(mine - theirs) > 1e-5:
                raise ReportError(f"{self.where}: worst {label} slack by clock is {mine}, the report's own {theirs}")
        return rows

    def port_rows(self):
        rows = []
        for name, direction, pattern in PORT_GROUPS:
            ports = [port for port in self.facts_ports() if re.fullmatch(pattern, port)]
            if name in self.untimed_groups:
                if ports:
                    raise ReportError(f"{self.where}: group {name} is given as held constant, but the SDC or "
                                      f"the timer names its ports {', '.join(ports)}")
                rows.append((name, direction, {"max": "untimed", "min": "untimed"}))
                continue
            if not ports:
                raise ReportError(f"{self.where}: no ports of group {name}")
            rows.append((name, direction, self.port_figures(name, direction, ports)))
        return rows

    def facts_ports(self):
        names = set(self.sdc["delay"]) | set(self.sdc["bound"])
        for side, role, is_port, slack, end, start in self.facts["slacks"]:
            if is_port:
                names.add(end)
            if "/" not in start:
                names.add(start)
        return sorted(names)

    def port_figures(self, name, direction, ports):
        figures = {}
        for side in ("max", "min"):
            roles = SETUP_ROLES if side == "max" else HOLD_ROLES
            worst = None
            for line_side, role, is_port, slack, end, start in self.facts["slacks"]:
                if line_side != side or role not in roles:
                    continue
                port = start if direction == "input" else end
                if port not in ports or (direction == "output" and not is_port):
                    continue
                if worst is None or slack < worst[0]:
                    worst = (slack, port)
            if worst is None:
                if all(port in self.sdc["hold_cut"] for port in ports) and side == "min":
                    figures[side] = None
                    continue
                raise ReportError(f"{self.where}: no {side} path at the {name} ports")
            slack, port = worst
            delay = self.sdc["delay"].get(port, {}).get(side)
            if delay is None:
                bound = self.sdc["bound"].get(port)
                if bound is None or side != "max":
                    raise ReportError(f"{self.where}: port {port} has neither a delay nor a bound")
                figures[side] = {"port": port, "clock": None, "budget": bound, "slack": slack,
                                 "used": bound - slack, "limit": bound}
                continue
            clock, value, reference = delay
            uncertainty = self.sdc["uncertainty"][clock]["setup" if side == "max" else "hold"]
            period = self.sdc["period"][clock]
            if reference is not None:
                figures[side] = self.from_path(port, side, slack, clock, value, direction,
                                               period - value - uncertainty if side == "max" else -value + uncertainty)
            elif direction == "input":
                at_pin = value + slack if side == "max" else value - slack
                figures[side] = {"port": port, "clock": clock, "budget": value, "slack": slack, "limit": at_pin,
                                 "used": value, "latency": 0.0}
            else:
                required = period - value - uncertainty if side == "max" else -value + uncertainty
                arrival = required - slack if side == "max" else required + slack
                figures[side] = {"port": port, "clock": clock, "budget": value, "slack": slack,
                                 "used": arrival, "limit": required, "latency": 0.0}
        self.check_against_paths(figures, direction)
        return figures

    def from_path(self, port, side, slack, clock, value, direction, required_from_edge):
        """A delay against a reference pin counts from the clock's arrival there, which only the path shows."""
        for path in self.setup_paths if side == "max" else self.hold_paths:
            if port in (path["start"], path["end"]) and abs(path["slack"] - slack) < 1e-4:
                break
        else:
            raise ReportError(f"{self.where}: the delay of {port} counts from a reference pin, and sign-off's "
                              f"path reports hold no {side} path of it to read the reference's arrival from")
        if direction == "input":
            start = next((line["time"] for line in path["lines"] if line.get("label") == "input external delay"), None)
            if start is None:
                raise ReportError(f"{self.where}: the path from {port} has no input external delay line")
            limit = start + slack if side == "max" else start - slack
            return {"port": port, "clock": clock, "budget": value, "slack": slack, "limit": limit, "used": start,
                    "latency": start - value}
        return {"port": port, "clock": clock, "budget": value, "slack": slack, "used": path["arrival"],
                "limit": path["required"], "latency": path["required"] - required_from_edge}

    def check_against_paths(self, figures, direction):
        """Where sign-off's path reports hold the port's worst path, its times must match the figures above."""
        for side, paths in (("max", self.setup_paths), ("min", self.hold_paths)):
            figure = figures.get(side)
            if figure is None or direction != "output" or figure["clock"] is None:
                continue
            for path in paths:
                if path["end"] == figure["port"] and abs(path["slack"] - figure["slack"]) < 1e-4:
                    if abs(path["arrival"] - figure["used"]) > 2e-4 or abs(path["required"] - figure["limit"]) > 2e-4:
                        raise ReportError(f"{self.where}: {figure['port']} reads arrival {path['arrival']} and "
                                          f"required {path['required']} in the path report, against "
                                          f"{figure['used']:.4f} and {figure['limit']:.4f} from the slacks")


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return f"{value:.3f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def write_tables(signoff, timings, report, output):
    verdict = report.get("verdict")
    out = [f"Figures read from the sign-off run in ``{signoff}`` (verdict {verdict}, sign-off {report.get('version')}).",
           "", heading("Timing of the final layout", "="), ]
    out.append("Slack is in ns. The slow corner is slow_1p08V_125C, typical typ_1p20V_25C and fast fast_1p32V_m40C. "
               "Every row of a clock counts all endpoints that the clock captures, bounded crossings into it "
               "included. TNS sums the worst negative slack of each such endpoint. Reset release checks "
               "(recovery and removal) and endpoints that no clock captures have rows of their own.\n")

    # SLACK BY CLOCK
    for mode in MODES:
        out.append(heading(f"Slack by clock, {mode}", "-"))
        rows = []
        for label, corner in CORNERS:
            figures = timings[mode, corner].clock_rows()
            for row in CLOCKS + ("max delay ports", "recovery and removal"):
                if row not in figures:
                    continue
                entry = figures[row]
                rows.append([row, label, "-" if entry["setup"] is None else ns(entry["setup"]),
                             "-" if entry["setup"] is None else ns(entry["tns"]),
                             "-" if entry["hold"] is None else ns(entry["hold"])])
        out.append(table(["Clock", "Corner", "WNS", "TNS", "Worst hold"], rows))
        out.append("")

    # PORT BUDGETS
    out.append(heading("Port budgets", "-"))
    out.append("The budget is the SDC's input or output delay at the port. For an input, the arrival at the pin "
               "is that delay, and the required time is the latest arrival that still meets setup, or the "
               "earliest change that still meets hold. For an output, the arrival is the worst one at the pin "
               "and the required time is the latest (setup) or earliest (hold) that the output delay allows. "
               "Times count from the clock edge at the clock pad. Where the SDC gives the delay against a "
               "reference pin, the budget counts from the clock's arrival there, which the reference column "
               "gives, and is 0 otherwise. Ports that the SDC bounds by set_max_delay "
               "alone show the bound as budget and required time, and the path delay as arrival; for an input "
               "that delay includes the setup time of the first flop.\n")
    for mode in MODES:
        rows = []
        for label, corner in CORNERS:
            for name, direction, figures in timings[mode, corner].port_rows():
                for side in ("max", "min"):
                    figure = figures.get(side)
                    check = "setup" if side == "max" else "hold"
                    if figure == "untimed":
                        rows.append([name, label, check, "-", "held constant", "-", "-", "-", "-"])
                        continue
                    if figure is None:
                        rows.append([name, label, check, "-", "no check", "-", "-", "-", "-"])
                        continue
                    reference = figure["clock"] or "max delay"
                    if figure["clock"] is None:
                        arrival, required = figure["used"], figure["budget"]
                    else:
                        arrival, required = figure["used"], figure["limit"]
                    latency = figure.get("latency")
                    rows.append([name, label, check, reference, ns(figure["budget"]),
                                 "-" if latency is None else ns(latency), ns(arrival), ns(required),
                                 ns(figure["slack"])])
        out.append(heading(f"Port budgets, {mode}", "~"))
        out.append(table(["Group", "Corner", "Check", "Clock", "Budget", "Reference", "Arrival at pin",
                          "Required at pin", "Margin"], rows))
        out.append("")
    out.append("Hold rows without a check are cut by set_false_path -hold in the SDC. Rows held constant belong "
               "to a group that the mode holds at a constant and leaves unconstrained (--untimed).\n")

    # ADC OUTPUT WINDOW
    out.append(heading("ADC output window", "-"))
    rows = []
    for label, corner in CORNERS:
        timing = timings["func", corner]
        figure = dict((name, figures) for name, _, figures in timing.port_rows())["ADC out"]["max"]
        clock = figure["clock"]
        window = timing.sdc["period"][clock] - figure["budget"]
        uncertainty = timing.sdc["uncertainty"][clock]["setup"]
        used = figure["used"] - figure["latency"]
        rows.append([label, figure["port"], ns(used), ns(window), ns(uncertainty), f"{100 * used / window:.1f}%",
                     f"{100 * (used + uncertainty) / window:.1f}%"])
    out.append("The window is the clk_adc period less the output delay of the ADC outputs, in the functional "
               "mode. The share counts the worst arrival at the pin, from the edge that the output delay counts "
               "from (the reference of the port budgets), and then the setup uncertainty on top.\n")
    out.append(table(["Corner", "Worst port", "Arrival", "Window", "Uncertainty", "Share", "With uncertainty"], rows))
    out.append("")
    output.write_text("\n".join(out))


def load(signoff, untimed=()):
    report_path = need(signoff / "report.json")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{report_path}: {error}")
    figures = report.get("figures", {})
    timings = {}
    for mode in MODES:
        # Sign-off audits the clock pairs once a mode, at the slow corner, since they do not depend on delays.
        capture_map = read_audit(signoff / "timing" / mode / CORNERS[0][1] / "audit.tsv")
        for _, corner in CORNERS:
            folder = signoff / "timing" / mode / corner
            if not folder.is_dir():
                raise ReportError(f"missing timing folder {folder}")
            timing = Timing(folder, mode, corner, capture_map, [group for held, group in untimed if held == mode])
            for side, key in (("max", "setup"), ("min", "hold")):
                figure = figures.get(f"{key}_slack_{mode}_{corner}_ns")
                if figure is None:
                    raise ReportError(f"{report_path}: no figure {key}_slack_{mode}_{corner}_ns")
                if abs(figure - timing.facts["worst"][side]) > 1e-5:
                    raise ReportError(f"{folder}: worst {key} slack {timing.facts['worst'][side]} differs from "
                                      f"report.json's {figure}")
            timings[mode, corner] = timing
    return report, timings


def main():
    parser = argparse.ArgumentParser(description="Timing tables of the final layout from a sign-off run")
    parser.add_argument("signoff", type=Path, help="sign-off run folder of the level, e.g. build/signoff/abaya_bf")
    parser.add_argument("output", type=Path, help="reStructuredText file to write")
    parser.add_argument("--untimed", action="append", default=[], metavar="MODE:GROUP",
                        help="a port group that the mode holds at a constant and leaves unconstrained")
    args = parser.parse_args()
    signoff = args.signoff.resolve()
    untimed = []
    for entry in args.untimed:
        mode, _, group = entry.partition(":")
        group = group.replace("_", " ")
        if mode not in MODES or group not in [name for name, _, _ in PORT_GROUPS]:
            parser.error(f"--untimed {entry}: no such mode or port group")
        untimed.append((mode, group))
    try:
        report, timings = load(signoff, untimed)
        write_tables(signoff, timings, report, args.output)
    except ReportError as error:
        print(f"TIMING TABLES ERROR {error}", file=sys.stderr)
        return 1
    print(f"TIMING TABLES written to {args.output} from {signoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
