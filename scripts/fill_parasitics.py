import argparse
import re
import sys
from collections import defaultdict


def read_capacitance(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"FILL ERROR {path}:{number}: expected a layer and aF per um")
            table[words[0]] = float(words[1])
    if not table:
        sys.exit(f"FILL ERROR {path}: no layer")
    return table


def plain(name):
    return name.replace("\\", "")


# ROUTED LENGTH
# Only the NETS section counts. A point may give * for the coordinate that it keeps, and a
# RECT patch or a via adds no length.
def routed_lengths(path):
    lengths = defaultdict(lambda: defaultdict(float))
    units = None
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                net = plain(words[1])
                continue
            if words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                words = words[1:]
            if words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or len(words) < 2:
                continue
            layer = words[1]
            body = " ".join(words[2:])
            body = re.sub(r"RECT\s*\([^)]*\)", "", body)
            last = None
            for x, y in point.findall(body):
                if last is None:
                    last = (float(x), float(y))
                    continue
                here = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                lengths[net][layer] += abs(here[0] - last[0]) + abs(here[1] - last[1])
                last = here
    if units is None:
        sys.exit(f"FILL ERROR {path}: no UNITS line")
    if not lengths:
        sys.exit(f"FILL ERROR {path}: no routed net")
    return {net: {layer: length / units for layer, length in layers.items()} for net, layers in lengths.items()}


# SPEF REWRITE
# The added capacitance of a net is spread over its ground capacitors in proportion to their
# values, so that it sits where the wire is. It is written in the file's own C_UNIT, so the
# corner's scale applies to it as to the extracted capacitance.
def rewrite(source, target, added):
    names = {}
    counted = 0
    total = 0.0
    with open(source) as lines:
        text = lines.read().split("\n")
    output = []
    at = 0
    in_map = False
    while at < len(text):
        line = text[at]
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
            in_map = False
        if in_map and re.match(r"\*\d+ ", line):
            key, name = line.split(" ", 1)
            names[key] = plain(name.strip())
        if not line.startswith("*D_NET"):
            output.append(line)
            at += 1
            continue
        end = at
        while not text[end].startswith("*END"):
            end += 1
        block = text[at:end + 1]
        at = end + 1
        words = block[0].split()
        name = names.get(words[1], plain(words[1]))
        extra = added.get(name, 0.0)
        if extra == 0.0:
            output.extend(block)
            continue
        heads = [index for index, text_line in enumerate(block) if text_line.strip() == "*CAP"]
        if not heads:
            sys.exit(f"FILL ERROR {source}: net {name} has no *CAP section")
        start = heads[0] + 1
        stop = next(index for index in range(start, len(block)) if block[index].startswith("*") or not block[index].strip())
        grounds = [index for index in range(start, stop) if len(block[index].split()) == 3]
        # A net with coupling capacitors alone gets a ground capacitor at its first node.
        if not grounds:
            if stop == start:
                sys.exit(f"FILL ERROR {source}: net {name} has no capacitor")
            node = block[start].split()[1]
            block.insert(stop, f"{stop - start + 1} {node} 0")
            grounds = [stop]
        values = [float(block[index].split()[2]) for index in grounds]
        weight = sum(values)
        for index, value in zip(grounds, values):
            share = value / weight if weight > 0 else 1.0 / len(grounds)
            number, node, _ = block[index].split()
            block[index] = f"{number} {node} {value + extra * share:.6g}"
        block[0] = f"*D_NET {words[1]} {float(words[2]) + extra:.6g}"
        output.extend(block)
        counted += 1
        total += extra
    with open(target, "w") as out:
        out.write("\n".join(output))
    return counted, total


def main():
    parser = argparse.ArgumentParser(description="Add the metal fill's capacitance to a SPEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--capacitance", required=True, help="layer and added aF per um of wire, one a line")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    table = read_capacitance(arguments.capacitance)
    lengths = routed_lengths(arguments.def_file)
    unknown = sorted({layer for layers in lengths.values() for layer in layers} - set(table))
    if unknown:
        sys.exit(f"FILL ERROR no added capacitance for {' '.join(unknown)}")

    # aF to the SPEF's pF
    added = {net: sum(length * table[layer] for layer, length in layers.items()) * 1e-6 for net, layers in lengths.items()}
    per_layer = defaultdict(float)
    for layers in lengths.values():
        for layer, length in layers.items():
            per_layer[layer] += length
    for layer in sorted(per_layer):
        print(f"FILL WIRE {layer} {per_layer[layer]:.0f} um, {table[layer]:g} aF/um, {per_layer[layer] * table[layer] * 1e-6:.2f} pF")

    counted, total = rewrite(arguments.spef, arguments.output, added)
    missing = len([net for net, value in added.items() if value > 0]) - counted
    print(f"FILL SPEF {arguments.output}: {counted} nets, {total:.2f} pF added, {missing} routed nets not in the SPEF")
    if counted == 0:
        sys.exit("FILL ERROR no net of the SPEF was changed")


if __name__ == "__main__":
    main()
