#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "abaya_bf_tb.sv"
PROBES = ROOT / "tb" / "crossing_stability_probe.sv"
RUNS = ["ring", "workload", "peak", "bist", "gain", "resets", "restart", "irq"]
SCAN_PINS = {"SCD", "SCE"}
SUFFIX = "_stability"

# QUALIFIERS
# Each source of a qualified entry in the crossing table, with the clock of its destinations and the
# synchronized qualifier under which the source holds still, as a flop of the netlist and a signal of the RTL.
# RTL injection points are the destination side's view of the source: the port's register bus, the node's
# answer inputs, the FIFO read data and the front end's configuration input.
RING = "u_core.u_register_ring.gen_node"
SOURCES = {
    f"{RING}[*].u_node.command": "request",
    f"{RING}[*].u_node.data": "request",
    f"{RING}[*].u_port.ok": "answer",
    f"{RING}[*].u_port.rdata": "answer",
    "u_core.u_fifo.storage": "fifo",
    "u_core.u_capture.config_word": "configuration",
}
CROSSINGS = {
    "request": {"clock": "clk_core", "flop": RING + "[{node}].u_port.u_request_sync.stage2",
                "rtl": RING + "[{node}].u_port.request_sync"},
    "answer": {"clock": "clk_ring", "flop": RING + "[{node}].u_node.u_ack_sync.stage2",
               "rtl": RING + "[{node}].u_node.ack_sync"},
    "fifo": {"clock": "clk_core"},
    "configuration": {"clock": "clk_adc", "flop": "u_core.u_adc_frontend.u_request_sync.stage2",
                      "rtl": "u_core.u_adc_frontend.request"},
}
FIFO_READ = "u_core.u_fifo.rd_bin"
FIFO_WRITE_SEEN = "u_core.u_fifo.g_sync[{bit}].u_wr_gray_sync.stage2"
CLOCKS = ["clk_core", "clk_ring", "clk_adc"]

EVENT_LINE = re.compile(r"^STABILITY DIFFERS (\S+) (\S+) unknown ([0-9a-fA-F]+) changed ([0-9a-fA-F]+) at ([\d.]+) ns, "
                        r"qualifier (\S) then (\S)$", re.M)
DESTINATION_LINE = re.compile(r"^STABILITY DESTINATION (\S+) (\S+) width (\d+) low (\d+) unknown (\d+) events (\d+)$",
                              re.M)


class CheckError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Returns each cell's pin directions, clock pins and whether it holds state."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        for token in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", text):
            if token.group(1):
                kind, name = token.group(1), token.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "state": False})
                elif cell is not None and kind in ("ff", "latch", "statetable", "memory"):
                    cell["state"] = True
            elif token.group(0) == "}":
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
            elif cell is not None and stack:
                attribute, value = token.group(3), token.group(4).strip()
                kind, name = stack[-1]
                pin = re.sub(r"\[.*$", "", name)
                if attribute == "clock_gating_integrated_cell":
                    cell["state"] = True
                if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                    if attribute == "direction":
                        cell["pins"][pin] = value
                    elif attribute == "clock" and value == "true":
                        cell["clocks"].add(pin)
    if not cells:
        raise CheckError(f"no cells in {', '.join(paths)}")
    return cells


# NETLIST
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")


def net_list(expression):
    """The nets of a pin's connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [re.sub(r"\s+", "", token) if not token.startswith("\\") else token
            for token in NET.findall(expression)]


def is_constant(net):
    return re.match(r"\d+'", net) is not None


def written(net):
    return net + " " if net.startswith("\\") else net


def derived(net):
    """Name of the destination side's copy of a net."""
    if net.startswith("\\"):
        return net + SUFFIX
    if "[" in net:
        return "\\" + net.replace(" ", "") + SUFFIX
    return net + SUFFIX


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.text = Path(path).read_text()
        self.library = cells
        self.module = re.search(r"^module\s+(\w+)", self.text, re.M)
        if self.module is None or len(re.findall(r"^module\s", self.text, re.M)) != 1:
            raise CheckError(f"{path} is not one flat module")
        if self.module.group(1) != "abaya_bf":
            raise CheckError(f"{path} holds module {self.module.group(1)}, not abaya_bf")
        self.instances = {}
        self.order = []
        rest = []
        cursor = 0
        for match in STATEMENT.finditer(self.text):
            master, name, body = match.groups()
            rest.append(self.text[cursor:match.start()])
            cursor = match.end()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                rest.append(match.group(0))
                continue
            if master not in cells:
                raise CheckError(f"{path}: cell {master} of {name} is in no Liberty file")
            pins = {pin: net_list(expression) for pin, expression in CONNECTION.findall(body)}
            self.instances[name] = {"master": master, "pins": pins, "span": match.span(), "new": False}
            self.order.append(name)
        rest.append(self.text[cursor:])
        if not self.instances:
            raise CheckError(f"no instances in {path}")

        # Every statement must be a declaration or an instance, so that no cell escapes the trace
        leftover = re.sub(r"//[^\n]*|/\*.*?\*/", "", "".join(rest), flags=re.S)
        leftover = re.sub(r"^\s*(module\s[^;]*|(input|output|inout|wire)\b[^;]*);|^\s*endmodule\b", "", leftover,
                          flags=re.M)
        if leftover.strip():
            raise CheckError(f"{path}: unparsed text {leftover.strip()[:80]!r}")
        self.index()

    def direction(self, name, pin):
        master = self.instances[name]["master"]
        direction = self.library[master]["pins"].get(pin)
        if direction is None:
            raise CheckError(f"pin {pin} of {master} ({name}) is in no Liberty file")
        return direction

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, instance in self.instances.items():
            for pin, nets in instance["pins"].items():
                direction = self.direction(name, pin)
                for position, net in enumerate(nets):
                    if is_constant(net):
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin, position)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin, position))

    def stateful(self, name):
        return self.library[self.instances[name]["master"]]["state"]


# CLOCK DOMAINS
def clock_root(netlist, net, seen=None):
    """The clock pad that drives a net through buffers, inverters and clock gates."""
    seen = seen if seen is not None else set()
    if net in seen:
        raise CheckError(f"clock path loops at {net}")
    seen.add(net)
    driver = netlist.drivers.get(net)
    if driver is None:
        return None
    name, pin, _ = driver
    instance = netlist.instances[name]
    master = netlist.library[instance["master"]]
    if "pad" in instance["pins"] and pin == "p2c":
        port = instance["pins"]["pad"][0]
        return port if port in CLOCKS else None
    if master["state"]:
        clocks = [clock for clock in master["clocks"] if clock in instance["pins"]]
        if len(clocks) != 1:
            return None
        return clock_root(netlist, instance["pins"][clocks[0]][0], seen)
    roots = set()
    for input_pin, nets in instance["pins"].items():
        if netlist.direction(name, input_pin) == "input":
            for source in nets:
                if not is_constant(source):
                    roots.add(clock_root(netlist, source, seen))
    roots.discard(None)
    if len(roots) > 1:
        raise CheckError(f"{name} mixes the clocks {', '.join(sorted(roots))}")
    return roots.pop() if roots else None


def domains(netlist, latches):
    """Clock of every instance that holds state; scan lockup latches are left out."""
    result = {}
    for name, instance in netlist.instances.items():
        if not netlist.stateful(name) or any(re.fullmatch(pattern, plain(name)) for pattern in latches):
            continue
        clocks = {clock_root(netlist, instance["pins"][pin][0])
                  for pin in netlist.library[instance["master"]]["clocks"] if pin in instance["pins"]}
        clocks.discard(None)
        if len(clocks) != 1:
            raise CheckError(f"{plain(name)} is clocked by {sorted(clocks) or 'no clock pad'}")
        result[name] = clocks.pop()
    return result


# SOURCES
def source_pattern(pattern):
    text = re.escape(pattern).replace(r"\[\*\]", r"\[(\d+)\]")
    return re.compile(r"^" + text + r"((?:\[\d+\])*)(?:\$.*)?$")


def find_sources(netlist, entries):
    """Source flops of each qualified entry, with their Q net and the qualifier they hold still under."""
    sources = []
    for pattern in entries:
        crossing = SOURCES.get(pattern)
        if crossing is None:
            raise CheckError(f"no qualifier is known for the crossing table's source {pattern}")
        matcher = source_pattern(pattern)
        found = 0
        for name in netlist.order:
            match = matcher.match(plain(name))
            if match is None or not netlist.stateful(name):
                continue
            q = netlist.instances[name]["pins"].get("Q")
            if not q or is_constant(q[0]):
                raise CheckError(f"source flop {plain(name)} has no Q net")
            node = match.group(1) if "[*]" in pattern else None
            if crossing == "fifo":
                entry = int(re.match(r"\[(\d+)\]", match.group(match.lastindex)).group(1))
                key = f"fifo_shown[{entry}]"
            elif crossing == "configuration":
                key = "configuration"
            else:
                key = f"{crossing}[{node}]"
            sources.append({"crossing": crossing, "instance": name, "name": plain(name), "net": q[0], "key": key})
            found += 1
        if found == 0:
            raise CheckError(f"no flop of {pattern} in {netlist.path}")
    return sources


def qualifier_nets(netlist, keys):
    """Netlist net of each qualifier key, and the FIFO's read pointer and synchronized write pointer."""
    flops = {re.sub(r"\$.*$", "", plain(name)): name for name in netlist.order if netlist.stateful(name)}

    def q_net(flop):
        name = flops.get(flop)
        if name is None:
            raise CheckError(f"no flop {flop} in {netlist.path}")
        return netlist.instances[name]["pins"]["Q"][0]

    nets = {}
    fifo = None
    for key in sorted(keys):
        crossing, node = re.match(r"(\w+)(?:\[(\d+)\])?$", key).groups()
        if crossing == "fifo_shown":
            if fifo is None:
                fifo = {"read": [q_net(f"{FIFO_READ}[{bit}]") for bit in range(3, -1, -1)],
                        "write": [q_net(FIFO_WRITE_SEEN.format(bit=bit)) for bit in range(3, -1, -1)]}
            nets[key] = f"stability_fifo_shown[{node}]"
        else:
            nets[key] = q_net(CROSSINGS[crossing]["flop"].format(node=node))
    return nets, fifo


def qualifier_rtl(key):
    crossing, node = re.match(r"(\w+)(?:\[(\d+)\])?$", key).groups()
    if crossing == "fifo_shown":
        return f"fifo_shown[{node}]"
    return CROSSINGS[crossing]["rtl"].format(node=node)


# CONE AND SPLIT
def split(netlist, sources, clock_of):
    """Gives the destination side of every source its own net, driven by an injector.

    A combinational cell that reaches both clocks is copied, so that the source side keeps the real value.
    Returns the destination pins with the qualifier keys that reach each of them.
    """
    reach_memo = {}
    sys.setrecursionlimit(100000)

    def reach(net, active):
        if net in reach_memo:
            return reach_memo[net]
        if net in active:
            raise CheckError(f"combinational loop through {net}")
        active.add(net)
        result = set()
        for name, pin, _ in netlist.loads.get(net, []):
            if name in clock_of:
                if pin not in SCAN_PINS:
                    result.add(clock_of[name])
            elif not netlist.stateful(name):
                for output, nets in netlist.instances[name]["pins"].items():
                    if netlist.direction(name, output) == "output":
                        for out in nets:
                            result |= reach(out, active)
        active.discard(net)
        reach_memo[net] = frozenset(result)
        return reach_memo[net]

    # Destination pins and the sources that reach them, on the netlist as it stands
    destinations = {}
    stray = {}
    for source in sources:
        clock = CROSSINGS[source["crossing"]]["clock"]
        home = clock_of[source["instance"]]
        stack = [source["net"]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin, position in netlist.loads.get(net, []):
                if name in clock_of:
                    if pin in SCAN_PINS or clock_of[name] == home:
                        continue
                    if clock_of[name] != clock:
                        stray.setdefault((source["crossing"], clock_of[name]), plain(name))
                        continue
                    destinations.setdefault((name, pin, position), set()).add(source["key"])
                elif not netlist.stateful(name):
                    for output, nets in netlist.instances[name]["pins"].items():
                        if netlist.direction(name, output) == "output":
                            stack.extend(nets)
    if stray:
        (crossing, clock), name = next(iter(stray.items()))
        raise CheckError(f"the {crossing} crossing also reaches {clock} at {name}, which no entry lists")

    # One crossing at a time, since the copies of one are cells of the next
    injectors = []
    copies = 0
    for crossing in sorted({source["crossing"] for source in sources}):
        clock = CROSSINGS[crossing]["clock"]
        reach_memo.clear()
        members = [source for source in sources if source["crossing"] == crossing]
        source_nets = {source["net"] for source in members}
        cone = set()
        cells = []
        stack = list(source_nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            for name, _, _ in netlist.loads.get(net, []):
                if name not in clock_of and not netlist.stateful(name) and name not in cells:
                    cells.append(name)
                    for output, nets in netlist.instances[name]["pins"].items():
                        if netlist.direction(name, output) == "output":
                            stack.extend(nets)
        side = {}
        for net in cone:
            if clock not in reach(net, set()):
                continue
            if net in source_nets:
                side[net] = derived(net)
            elif reach(net, set()) == {clock}:
                side[net] = net
            else:
                side[net] = derived(net)

        moves = []
        for name in cells:
            instance = netlist.instances[name]
            outputs = [net for output, nets in instance["pins"].items()
                       if netlist.direction(name, output) == "output" for net in nets]
            reached = set().union(*(reach(net, set()) for net in outputs)) if outputs else set()
            if clock not in reached:
                continue
            if len(outputs) > 1:
                raise CheckError(f"{plain(name)} has several outputs, which the split does not handle")
            pins = {pin: [side.get(net, net) if netlist.direction(name, pin) == "input" else net for net in nets]
                    for pin, nets in instance["pins"].items()}
            if reached == {clock}:
                moves.append((name, pins))
            else:
                for pin, nets in pins.items():
                    if netlist.direction(name, pin) == "output":
                        pins[pin] = [side[net] for net in nets]
                copy = "\\" + plain(name) + SUFFIX
                netlist.instances[copy] = {"master": instance["master"], "pins": pins, "span": None, "new": True}
                netlist.order.append(copy)
                copies += 1
        for net in cone:
            for name, pin, position in netlist.loads.get(net, []):
                if name in clock_of and clock_of[name] == clock and pin not in SCAN_PINS:
                    moves.append((name, None))
        for name, pins in moves:
            instance = netlist.instances[name]
            if pins is None:
                pins = {pin: [side.get(net, net) if netlist.direction(name, pin) == "input" else net for net in nets]
                        for pin, nets in instance["pins"].items()}
            instance["pins"] = pins
            instance["new"] = True
        for source in members:
            if source["net"] in side:
                injectors.append((side[source["net"]], source["net"], source["key"]))
        netlist.index()
    return destinations, injectors, copies


# DESTINATION GROUPS
def group_destinations(netlist, destinations):
    """Destinations by register, memory pin or clock gate, each bit with the nets that show it."""
    groups = {}
    for (name, pin, position), keys in destinations.items():
        instance = netlist.instances[name]
        if "GCLK" in instance["pins"]:
            kind = "gate"
            group = plain(name) + "." + pin
            rtl_group = re.sub(r"\.u_cell_copy\d+$", ".u_cell", plain(name)) + "." + pin
            bit = None
            net = instance["pins"][pin][position]
        elif "Q" in instance["pins"] and not any(len(nets) > 1 for nets in instance["pins"].values()):
            kind = "register"
            base = re.sub(r"\$.*$", "", plain(name))
            found = re.match(r"^(.*?)\[(\d+)\]$", base)
            group, bit = (found.group(1), int(found.group(2))) if found else (base, None)
            rtl_group = group
            net = instance["pins"]["Q"][0]
        else:
            kind = "memory"
            width = len(instance["pins"][pin])
            group = plain(name) + "." + pin
            rtl_group = group
            bit = width - 1 - position if width > 1 else None
            net = instance["pins"][pin][position]
        entry = groups.setdefault(group, {"kind": kind, "rtl": rtl_group, "bits": {}, "keys": set()})
        entry["bits"][bit] = net
        entry["keys"] |= keys
    return groups


def bit_names(group, entry, mask):
    """The bits of a probe's mask, by their register or pin index."""
    order = sorted(entry["bits"], key=lambda bit: -1 if bit is None else bit, reverse=True)
    chosen = sorted(order[len(order) - 1 - position] for position in range(len(order)) if mask >> position & 1
                    and order[len(order) - 1 - position] is not None)
    if not chosen:
        return group
    if len(chosen) == len(order):
        return f"{group} (all {len(order)} bits)"
    return f"{group}[{','.join(str(bit) for bit in chosen)}]"


# GENERATED SOURCES
# The design under the bench takes the unknown source, and a second instance of it, the reference, sees the
# same pins without. A destination fails where the reference knows a bit that the design does not.
INPUTS = ["clk_core", "clk_adc", "clk_ring", "rst_core_n", "rst_adc_n", "rst_ring_n", "test_mode", "scan_en", "scan_in",
          "adc_data", "adc_chan", "adc_valid", "adc_ovr", "ring_sdi", "ring_sfr"]
INJECT = "STABILITY_INJECT"


def ordered_bits(entry):
    return sorted(entry["bits"], key=lambda bit: -1 if bit is None else bit, reverse=True)


def crossing_of(entry):
    crossings = sorted({re.match(r"\w+", key).group(0).replace("fifo_shown", "fifo") for key in entry["keys"]})
    return "+".join(crossings)


def clock_of_entry(entry):
    clocks = {CROSSINGS[crossing]["clock"] for crossing in crossing_of(entry).split("+")}
    if len(clocks) != 1:
        raise CheckError("a destination is reached from sources of several clocks")
    return clocks.pop()


def monitor_text(groups, qualifier, value, preamble, parameters):
    lines = ["`timescale 1ns / 1ps\n\n",
             "module crossing_stability_monitor (\n    input wire clk_core,\n    input wire clk_ring,\n"
             "    input wire clk_adc\n);\n\n", preamble]
    for index, (group, entry) in enumerate(sorted(groups.items())):
        bits = ordered_bits(entry)
        lines.append(f"    crossing_stability_probe #(.WIDTH({len(bits)}), .CROSSING(\"{crossing_of(entry)}\"), "
                     f".NAME(\"{group}\")) probe_{index} (\n"
                     f"        .clk       ({clock_of_entry(entry)}),\n"
                     f"        .qualifier ({' & '.join(qualifier(key) for key in sorted(entry['keys']))}),\n"
                     f"        .value     ({{{', '.join(value('dut', entry, bit) for bit in bits)}}}),\n"
                     f"        .reference ({{{', '.join(value('reference', entry, bit) for bit in bits)}}})\n    );\n")
    lines.append("\nendmodule\n\n")
    lines.append("bind abaya_bf_tb crossing_stability_monitor u_crossing_stability (.clk_core(clk_core), "
                 ".clk_ring(clk_ring), .clk_adc(clk_adc));\n")
    lines.append(f"bind abaya_bf_tb abaya_bf {parameters}reference (" +
                 ", ".join(f".{port}({port})" for port in INPUTS) + ");\n")
    return "".join(lines)


def write_netlist(netlist, groups, injectors, keys, output, monitor):
    nets, fifo = qualifier_nets(netlist, keys)
    pieces = []
    cursor = 0
    header = netlist.module.end()
    pieces.append(netlist.text[:header] + f" #(parameter {INJECT} = 1)")
    cursor = header
    for name in netlist.order:
        instance = netlist.instances[name]
        if not instance["new"] or instance["span"] is None:
            continue
        start, end = instance["span"]
        pieces.append(netlist.text[cursor:start])
        pieces.append(statement(name, instance))
        cursor = end
    tail = netlist.text[cursor:]
    at = tail.rfind("endmodule")
    pieces.append(tail[:at])

    # Copies, qualifiers and injectors
    added = ["\n // CROSSING STABILITY\n"]
    declared = set()
    for name in netlist.order:
        instance = netlist.instances[name]
        if instance["span"] is None:
            for pin, nets_of_pin in instance["pins"].items():
                if netlist.direction(name, pin) == "output":
                    for net in nets_of_pin:
                        if net not in declared:
                            added.append(f" wire {written(net)};\n")
                            declared.add(net)
    for target, _, _ in injectors:
        if target not in declared:
            added.append(f" wire {written(target)};\n")
            declared.add(target)
    for name in netlist.order:
        instance = netlist.instances[name]
        if instance["span"] is None:
            added.append(statement(name, instance) + "\n")
    if fifo is not None:
        added.append(" wire [7:0] stability_fifo_shown;\n")
        added.append(" crossing_stability_fifo_window stability_fifo_window (\n"
                     f"    .read_pointer ({{{', '.join(written(net) for net in fifo['read'])}}}),\n"
                     f"    .write_gray   ({{{', '.join(written(net) for net in fifo['write'])}}}),\n"
                     "    .shown        (stability_fifo_shown)\n );\n")
    for target, net, key in injectors:
        added.append(f" assign {written(target)} = ({INJECT} == 0 || {written(nets[key])}) ? {written(net)} : 1'bx;\n")
    pieces.append("".join(added))
    pieces.append(tail[at:])
    Path(output).write_text("".join(pieces))

    def qualifier(key):
        return f"dut.{written(nets[key])}"

    def value(scope, entry, bit):
        return f"{scope}.{written(entry['bits'][bit])}"

    Path(monitor).write_text(monitor_text(groups, qualifier, value, "", f"#(.{INJECT}(0)) "))


def statement(name, instance):
    connections = []
    for pin, nets in instance["pins"].items():
        if len(nets) == 1:
            connections.append(f".{pin}({written(nets[0])})")
        elif nets:
            connections.append(f".{pin}({{{', '.join(written(net) for net in nets)}}})")
        else:
            connections.append(f".{pin}()")
    return f" {instance['master']} {written(name)} (" + ",\n    ".join(connections) + ");"


def write_rtl_monitor(groups, keys, nodes, output):
    lines = []
    if any(key.startswith("fifo") for key in keys):
        lines.append("    wire [7:0] fifo_shown;\n\n"
                     "    crossing_stability_fifo_window fifo_window (\n"
                     "        .read_pointer (dut.u_core.u_fifo.rd_bin),\n"
                     "        .write_gray   (dut.u_core.u_fifo.wr_gray_seen),\n"
                     "        .shown        (fifo_shown)\n    );\n\n")
    lines.append("    initial begin\n")
    for crossing, node in sorted(nodes, key=str):
        if crossing == "request":
            port = f"dut.{RING}[{node}].u_port"
            for bus, output_bus, width in (("write", "reg_write", 1), ("address", "reg_addr", 6),
                                           ("wdata", "reg_wdata", 32)):
                lines.append(f"        force {port}.{output_bus} = {port}.request_sync ? {port}.{bus} : {width}'bx;\n")
        elif crossing == "answer":
            node_path = f"dut.{RING}[{node}].u_node"
            port = f"dut.{RING}[{node}].u_port"
            lines.append(f"        force {node_path}.ok = {node_path}.ack_sync ? {port}.ok : 1'bx;\n")
            lines.append(f"        force {node_path}.rdata = {node_path}.ack_sync ? {port}.rdata : 32'bx;\n")
        elif crossing == "fifo":
            lines.append("        force dut.u_core.u_fifo.rd_data = fifo_shown[dut.u_core.u_fifo.rd_bin[2:0]] ? "
                         "dut.u_core.u_fifo.storage[dut.u_core.u_fifo.rd_bin[2:0]] : 23'bx;\n")
        elif crossing == "configuration":
            # The front end's input and the capture unit's output may be one net in the simulator, so the
            # forced value is packed from the source register as the capture unit packs it.
            lines.append("        force dut.u_core.u_adc_frontend.config_data = dut.u_core.u_adc_frontend.request ? "
                         "{4'd0, dut.u_core.u_capture.config_word[24:17], 3'd0, "
                         "dut.u_core.u_capture.config_word[16:0]} : 32'bx;\n")
    lines.append("    end\n\n")

    def qualifier(key):
        name = qualifier_rtl(key)
        return name if name.startswith("fifo_shown") else f"dut.{name}"

    def value(scope, entry, bit):
        return f"{scope}.{entry['rtl']}" if bit is None else f"{scope}.{entry['rtl']}[{bit}]"

    Path(output).write_text(monitor_text(groups, qualifier, value, "".join(lines), ""))


# RUNS
def simulate(command, log, timeout):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator does not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"no end within {timeout} s, see {log}")
    return status, Path(log).read_text(errors="replace")


def judge(design, run, status, text, log, groups):
    """Errors of one run, and the low-qualifier samples of each destination."""
    errors = []
    for crossing, group, unknown, changed, at, before, after in EVENT_LINE.findall(text):
        entry = groups.get(group)
        for mask, what in ((int(unknown, 16), "unknown"), (int(changed, 16), "changed")):
            if mask:
                named = bit_names(group, entry, mask) if entry else group
                errors.append(f"{design} {run}: {crossing} destination {named} {what} at {at} ns, where the reference "
                              f"is known (qualifier {before} then {after})")
    counts = {}
    for crossing, group, width, low, unknown, events in DESTINATION_LINE.findall(text):
        if group in counts:
            errors.append(f"{design} {run}: two probes on {group}")
        counts[group] = int(low)
        if int(events):
            errors.append(f"{design} {run}: {crossing} destination {group} differs from the reference in {events} "
                          f"samples, {unknown} of them unknown")
    missing = sorted(set(groups) - set(counts))
    if missing:
        errors.append(f"{design} {run}: no probe line for {len(missing)} destinations, {missing[0]} first, see {log}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        errors.append(f"{design} {run}: the bench did not pass, see {log}")
    if status != 0:
        errors.append(f"{design} {run}: the simulator ended with status {status}, see {log}")
    return errors, counts


def main():
    parser = argparse.ArgumentParser(description="Destinations of the qualified crossings must hold, stay unwritten "
                                                 "or stay closed while their synchronized qualifier is low: the "
                                                 "source is made unknown there, in bench runs on the RTL and netlist.")
    parser.add_argument("--simulator", required=True, help="netlist simulator command, to which sources are added")
    parser.add_argument("--rtl-simulator", help="RTL simulator command; with --rtl")
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources, which run with forces at the same points")
    parser.add_argument("--crossings", default=str(ROOT / "signoff" / "abaya_bf.common.toml"))
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--work", required=True, help="folder for the edited netlist, monitors and logs")
    parser.add_argument("--runs", default=",".join(RUNS), help="bench runs, comma-separated")
    parser.add_argument("--parallel", type=int, default=2, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one simulation")
    parser.add_argument("netlist", help="final netlist, flat")
    arguments = parser.parse_args()

    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [arguments.netlist, arguments.crossings, *arguments.liberty, *arguments.rtl]:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    if arguments.rtl and not arguments.rtl_simulator:
        raise CheckError("--rtl needs --rtl-simulator")

    # Crossing table
    table = tomllib.loads(Path(arguments.crossings).read_text())
    entries = [pattern for crossing in table.get("crossing", []) if crossing.get("scheme") == "qualified"
               for pattern in crossing["from"]]
    if not entries:
        raise CheckError(f"no qualified crossing in {arguments.crossings}")
    latches = [re.escape(name).replace(r"\*", ".*") for allow in table.get("allow", []) if allow.get("what") == "latch"
               for name in allow["names"]]

    # Trace and split
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    clock_of = domains(netlist, latches)
    sources = find_sources(netlist, entries)
    destinations, injectors, copies = split(netlist, sources, clock_of)
    groups = group_destinations(netlist, destinations)
    keys = {source["key"] for source in sources}
    nodes = {(source["crossing"], re.search(r"\[(\d+)\]", source["key"]).group(1)
              if source["crossing"] in ("request", "answer") else None) for source in sources}
    edited = work / "netlist" / "abaya_bf_stability.v"
    edited.parent.mkdir(parents=True, exist_ok=True)
    netlist_monitor = work / "netlist" / "crossing_stability_monitor.sv"
    write_netlist(netlist, groups, injectors, keys, edited, netlist_monitor)
    monitor = work / "rtl" / "crossing_stability_monitor.sv"
    monitor.parent.mkdir(parents=True, exist_ok=True)
    rtl_groups = {}
    for group, entry in groups.items():
        merged = rtl_groups.setdefault(entry["rtl"], {**entry, "bits": {}, "keys": set()})
        merged["bits"].update(entry["bits"])
        merged["keys"] |= entry["keys"]
    write_rtl_monitor(rtl_groups, keys, nodes, monitor)

    by_crossing = {}
    for group, entry in groups.items():
        by_crossing.setdefault(crossing_of(entry), []).append(group)
    for crossing in sorted({source["crossing"] for source in sources}):
        flops = sum(1 for source in sources if source["crossing"] == crossing)
        print(f"STABILITY TRACE {crossing}: {flops} source flops, "
              f"{len(by_crossing.get(crossing, []))} destinations in {CROSSINGS[crossing]['clock']}")
    print(f"STABILITY TRACE {len(injectors)} injected nets, {copies} cells copied for both sides, "
          f"{sum(len(entry['bits']) for entry in groups.values())} destination bits in {len(groups)} groups")
    if not groups:
        raise CheckError("no destination found")

    # Bench runs
    runs = [run for run in arguments.runs.split(",") if run]
    if not runs:
        raise CheckError("no bench run named")
    designs = [("netlist", shlex.split(arguments.simulator) + [str(netlist_monitor), str(edited)], groups)]
    if arguments.rtl:
        designs.insert(0, ("rtl", shlex.split(arguments.rtl_simulator) + [str(monitor)] + arguments.rtl, rtl_groups))
    jobs = [(design, command, design_groups, run) for design, command, design_groups in designs for run in runs]
    (work / "logs").mkdir(exist_ok=True)

    def job(item):
        design, command, design_groups, run = item
        log = work / "logs" / f"{design}_{run}.log"
        begin = time.monotonic()
        try:
            status, text = simulate(command + [str(TESTBENCH), str(PROBES), f"+test={run}", "+period_ns=8.695"], log,
                                    arguments.timeout)
            errors, counts = judge(design, run, status, text, log, design_groups)
        except (CheckError, OSError) as error:
            errors, counts = [f"{design} {run}: {error}"], {}
        return design, run, errors, counts, time.monotonic() - begin

    with ThreadPoolExecutor(max_workers=max(1, arguments.parallel)) as pool:
        results = list(pool.map(job, jobs))

    # Report
    failures = []
    totals = {}
    for design, run, errors, counts, seconds in results:
        failures += errors
        low = sum(1 for count in counts.values() if count)
        print(f"STABILITY RUN {design} {run}: {len(errors)} errors, {low} of {len(counts)} destinations "
              f"seen with the qualifier low, {seconds:.0f} s")
        for group, count in counts.items():
            totals.setdefault(design, {}).setdefault(group, 0)
            totals[design][group] += count
    report = work / "destinations.txt"
    with open(report, "w") as table_file:
        table_file.write("crossing\tdestination\tkind\tbits\tqualifier\t" +
                         "\t".join(f"{design} low samples" for design, _, _ in designs) + "\n")
        for group, entry in sorted(groups.items(), key=lambda item: (crossing_of(item[1]), item[0])):
            counts = [str(totals.get(design, {}).get(group if design == "netlist" else entry["rtl"], 0))
                      for design, _, _ in designs]
            qualifier = " & ".join(qualifier_rtl(key) for key in sorted(entry["keys"]))
            table_file.write(f"{crossing_of(entry)}\t{group}\t{entry['kind']}\t{len(entry['bits'])}\t{qualifier}\t"
                             + "\t".join(counts) + "\n")
    for design, _, design_groups in designs:
        for crossing in sorted(by_crossing):
            names = {groups[group]["rtl"] if design == "rtl" else group for group in by_crossing[crossing]}
            idle = sorted(name for name in names if not totals.get(design, {}).get(name))
            seen = [totals.get(design, {}).get(name, 0) for name in names if totals.get(design, {}).get(name)]
            span = f", {min(seen)} to {max(seen)} samples each" if seen else ""
            print(f"STABILITY COVER {design} {crossing}: {len(names) - len(idle)} of {len(names)} destinations seen "
                  f"with the qualifier low{span}")
            for name in idle:
                print(f"STABILITY NOT EXERCISED {design} {crossing} {name}")
    for line in failures:
        print(f"STABILITY ERROR {line}")
    if failures:
        sys.exit(f"STABILITY ERROR {len(failures)} errors in {len(results)} runs, see {report}")
    print(f"STABILITY PASS: {len(groups)} destinations of {len(by_crossing)} crossings held through "
          f"{len(results)} runs ({', '.join(runs)} on {' and '.join(design for design, _, _ in designs)}), "
          f"{time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        sys.exit(f"STABILITY ERROR {error}")
