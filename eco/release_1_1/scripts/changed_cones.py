#!/usr/bin/env python3
"""Lists the registers, macro inputs and ports whose logic cones differ between two flat netlists."""

import argparse
import fnmatch
import hashlib
import re
import sys

WIDTH = 256
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', stripped)
                if match and cell is not None and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', stripped):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match and pin["direction"] is None:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and pin["function"] is None:
                        pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the dict v."""
    expression = re.sub(r"\b1\b", "MASK", text)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: match.group(1) if match.group(1) == "MASK"
                        else f"v['{match.group(1)}']", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(f"({expression}) & MASK", text, "eval")


# NETLIST
def split_connection(text, wires):
    """The bits of a port connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += split_connection(part, wires)
        return bits
    match = re.fullmatch(r"(\d+)'b([01]+)", text)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    if text.startswith("\\"):
        return [text.split()[0] + " " if " " in text else text]
    match = re.fullmatch(r"([\w$.]+)\s*\[(\d+)\]", text)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    match = re.fullmatch(r"([\w$.]+)\s*\[(\d+):(\d+)\]", text)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    if text in wires:
        high, low = wires[text]
        step = -1 if high >= low else 1
        return [f"{text}[{index}]" for index in range(high, low + step, step)]
    return [text] if text else []


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def normalise(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path, cells):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    wires = {}
    ports = {"input": [], "output": []}
    for kind, high, low, names in re.findall(r"\b(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if high:
                wires[name] = (int(high), int(low))
            if kind in ports:
                ports[kind] += split_connection(name, wires)
    assigns = [(split_connection(left, wires), split_connection(right, wires))
               for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?);", body)]
    instances = []
    statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_connection(connection, wires)
        instances.append((master, normalise(name), pins))
    return ports, assigns, instances


# REGISTER NAMES
# A register keeps its RTL name with a suffix for its cell kind, which may change with the logic.
def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


def leaf_value(name):
    digest = hashlib.blake2b(name.encode(), digest_size=WIDTH // 8).digest()
    return int.from_bytes(digest, "little")


def simulate(path, cells, renames):
    ports, assigns, instances = read_netlist(path, cells)
    instances = [(master, renames.get(name, name), pins) for master, name, pins in instances]
    value = {"1'b0": 0, "1'b1": MASK}
    sinks = {}
    for net in ports["input"]:
        value[normalise(net)] = leaf_value("port " + normalise(net))

    # Leaves: outputs of registers, latches, clock gates and macros.
    logic = []
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None:
            raise SystemExit(f"CONES ERROR {path}: no Liberty cell {master} for {name}")
        leafy = cell["sequential"] or not any(pin["function"] for pin in cell["pins"].values())
        for pin, bits in pins.items():
            info = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
            if info is None:
                raise SystemExit(f"CONES ERROR {path}: {master} has no pin {pin}")
            for index, net in enumerate(reversed(bits)):
                key = f"{register_name(name)}/{pin}" + (f"[{index}]" if len(bits) > 1 else "")
                if info["direction"] == "output" and leafy:
                    value[normalise(net)] = leaf_value(key)
                elif info["direction"] == "input" and leafy:
                    sinks[key] = normalise(net)
        if not leafy:
            logic.append((master, name, pins))

    # Combinational cells in an order that their inputs allow.
    pending = logic
    connections = [(normalise(left), normalise(right)) for lefts, rights in assigns for left, right in zip(lefts, rights)]
    while pending or connections:
        waiting = []
        progress = False
        for left, right in connections:
            if right in value:
                value[left] = value[right]
                progress = True
            else:
                waiting.append((left, right))
        connections = waiting
        still = []
        for master, name, pins in pending:
            cell = cells[master]
            inputs = {pin: normalise(bits[0]) for pin, bits in pins.items()
                      if cell["pins"][pin]["direction"] == "input"}
            if not all(net in value for net in inputs.values()):
                still.append((master, name, pins))
                continue
            variables = {pin: value[net] for pin, net in inputs.items()}
            for pin, bits in pins.items():
                info = cell["pins"][pin]
                if info["direction"] == "output" and info["function"]:
                    value[normalise(bits[0])] = eval(info["code"], {"MASK": MASK}, {"v": variables})
            progress = True
        pending = still
        if not progress:
            names = ", ".join(name for _, name, _ in pending[:5])
            raise SystemExit(f"CONES ERROR {path}: {len(pending)} cells in a loop or without drivers: {names}")
    for net in ports["output"]:
        sinks["port " + normalise(net)] = normalise(net)
    result = {}
    for key, net in sinks.items():
        if net not in value:
            raise SystemExit(f"CONES ERROR {path}: {key} reads the undriven net {net}")
        result[key] = value[net]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="sink pins left out, such as CLK")
    parser.add_argument("--names", help="instance names of the second netlist to read as RTL register names, a pair a line")
    parser.add_argument("--allow", action="append", help="sinks that may differ (glob); with it, any other changed "
                        "or removed sink fails the run")
    parser.add_argument("--output", required=True)
    parser.add_argument("base")
    parser.add_argument("patched")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for cell in cells.values():
        for pin in cell["pins"].values():
            if pin["function"]:
                pin["code"] = compile_function(pin["function"])
    renames = {}
    if arguments.names:
        for line in open(arguments.names):
            if line.strip():
                instance, register = line.split()
                renames[normalise(instance)] = register
    base = simulate(arguments.base, cells, {})
    patched = simulate(arguments.patched, cells, renames)

    ignored = lambda key: any(key.split("/")[-1].split("[")[0] == pin for pin in arguments.ignore)
    changed = sorted(key for key in base.keys() & patched.keys() if base[key] != patched[key] and not ignored(key))
    added = sorted(key for key in patched.keys() - base.keys() if not ignored(key))
    removed = sorted(key for key in base.keys() - patched.keys() if not ignored(key))
    with open(arguments.output, "w") as report:
        for kind, keys in (("changed", changed), ("new", added), ("removed", removed)):
            for key in keys:
                report.write(f"{kind} {key}\n")
    print(f"CONES {len(base)} sinks compared, {len(changed)} changed, {len(added)} new, {len(removed)} removed")
    for kind, keys in (("changed", changed), ("new", added), ("removed", removed)):
        for key in keys:
            print(f"CONES {kind} {key}")
    if arguments.allow is not None:
        unexpected = [key for key in changed + removed
                      if not any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.allow)]
        if unexpected:
            print(f"CONES FAIL {len(unexpected)} sinks differ beyond those allowed, first {unexpected[0]}")
            return 1
        print("CONES PASS no sink differs beyond those allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
