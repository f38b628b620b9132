#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SETTINGS = """
source flow/settings.tcl
foreach name {row_height core_utilization placement_growth ring_halo block_halo sram_masters scan_chains scan_balance scan_twins
              lockup_master scan_out_master top_signal_layer signal_layers cell_lef pad_lefs sram_lefs} {
    puts "$name\\t[join [set $name]]"
}
foreach side [array names pads] {
    puts "pads.$side\\t[join $pads($side)]"
}
"""


def settings():
    """The flow settings, each as a list of words."""
    text = subprocess.run(["tclsh"], input=SETTINGS, cwd=ROOT, capture_output=True, text=True, check=True).stdout
    return {name: value.split() for name, value in (line.split("\t", 1) for line in text.splitlines() if "\t" in line)}


def lef_masters(paths):
    """Size in um, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        for name, body in re.findall(r"(?ms)^MACRO (\S+)(.*?)^END \1\b", Path(path).read_text()):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = dict(re.findall(r"(?ms)^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body))
            masters[name] = {"size": (float(size[1]), float(size[2])), "class": kind[1], "pins": pins}
    return masters


def section(text, name):
    found = re.search(rf"(?ms)^{name} \d+ ;(.*?)^END {name}", text)
    return [item.strip() for item in found[1].split(";") if item.strip()] if found else []


def read_def(path, row_height):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, int(count_y) * row_height))
    components = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place[2]) / units, int(place[3]) / units, place[4]) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }
    pins = {}
    for item in section(text, "PINS"):
        words = item.split()
        net = re.search(r"\+ NET (\S+)", item)
        pins[words[1]] = {"net": net[1] if net else None, "layers": re.findall(r"\+ LAYER (\S+)", item),
                          "supply": re.search(r"\+ USE (POWER|GROUND)", item) is not None}
    nets = {}
    for item in section(text, "SPECIALNETS") + section(text, "NETS"):
        words = item.split()
        head, _, rest = item.partition("+")
        nets[words[1]] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), "layers": re.findall(r"(?:ROUTED|NEW) (\S+)", rest),
                          "supply": re.search(r"\+ USE (POWER|GROUND)", item) is not None}
    blockages = [tuple(int(value) / units for value in box)
                 for box in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(section(text, "BLOCKAGES")))]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Checker:
    def __init__(self, design, masters, config):
        self.design, self.masters, self.config, self.misses = design, masters, config, []

    def miss(self, text):
        self.misses.append(text)

    def core(self):
        rows = self.design["rows"]
        return min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows)

    def utilization(self):
        x0, y0, x1, y1 = self.core()
        if abs((x1 - x0) - (y1 - y0)) > float(self.config["row_height"][0]):
            self.miss(f"core is {x1 - x0:.2f} x {y1 - y0:.2f} um, not square within one row")
        macro_area = 0.0
        cell_area = 0.0
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                self.miss(f"{name}: master {component['master']} is in no LEF of the settings")
                continue
            size = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macro_area += size
            elif master["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", component["master"]):
                cell_area += size

        # Utilization is specified on the routed design. Placed, the cells still miss what spares, clock
        # trees and repair add (the flow allows for a growth of placement_growth), so the placed design
        # must lie below the target by no more than that growth.
        growth = float(self.config["placement_growth"][0])
        core_area = (x1 - x0) * (y1 - y0)
        used = (macro_area + cell_area) / core_area
        least = (macro_area + cell_area / (1.0 + growth)) / core_area
        target = float(self.config["core_utilization"][0])
        print(f"utilization {100 * used:.2f}% placed of a {x1 - x0:.2f} x {y1 - y0:.2f} um core "
              f"(target {100 * target:.0f}% routed, growth allowance {100 * growth:.0f}%)")
        if used > target:
            self.miss(f"utilization {100 * used:.2f}% placed already exceeds the routed target of {100 * target:.0f}%")
        if (macro_area + (1.0 + growth) * cell_area) / core_area < target - 0.02:
            self.miss(f"utilization {100 * used:.2f}% placed leaves the core too large for {100 * target:.0f}% after growth")

    def macros(self):
        components = self.design["components"]
        found = {}
        for name, component in components.items():
            if component["master"] not in self.config["sram_masters"]:
                continue
            ring = re.search(r"u_ring_(\d)[./]u_sram[./]u_macro$", name)
            other = re.search(r"u_(replica|result_up|result_dn)[./]u_sram[./]u_macro$", name)
            key = f"ring_{ring[1]}" if ring else other[1] if other else None
            if key is None or component["place"] is None:
                self.miss(f"{name}: SRAM is not a planned macro or is not placed")
                continue
            found[key] = (name, component)
        wanted = {f"ring_{index}": "N" if index < 4 else "FS" for index in range(8)} | {"replica": "N", "result_up": "N", "result_dn": "FS"}
        for key, orient in wanted.items():
            if key not in found:
                self.miss(f"{key}: no such SRAM in the layout")
                continue
            name, component = found[key]
            if component["place"][2] != orient:
                self.miss(f"{name}: orientation {component['place'][2]}, planned {orient} ({'R0' if orient == 'N' else 'MX'})")
            self.halo(name, component, self.config["ring_halo" if key.startswith("ring") else "block_halo"])
        if len(found) < len(wanted):
            return
        x0, y0, x1, y1 = self.core()
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        boxes = {key: box_of(component, self.masters) for key, (_, component) in found.items()}
        for row in (range(4), range(4, 8)):
            keys = [f"ring_{index}" for index in row]
            if [boxes[key][0] for key in keys] != sorted(boxes[key][0] for key in keys):
                self.miss(f"rings {row[0]} to {row[-1]} are not in order from west to east")
            for key in keys:
                north = boxes[key][1] > middle_y
                if north != (row[0] == 0):
                    self.miss(f"{key} is not on the {'north' if row[0] == 0 else 'south'} edge")
        for left, right in zip(range(3), range(1, 4)):
            for offset in (0, 4):
                gap = boxes[f"ring_{right + offset}"][0] - boxes[f"ring_{left + offset}"][2]
                if abs(gap - 20.0) > 0.5:
                    self.miss(f"rings {left + offset} and {right + offset} are {gap:.2f} um apart, planned 20 um")
        if not boxes["result_up"][1] > boxes["result_dn"][3]:
            self.miss("result_up does not lie above result_dn")
        if min(boxes["result_up"][0], boxes["result_dn"][0]) < middle_x:
            self.miss("the result SRAMs reach into the west half")
        if not boxes["replica"][1] > boxes["result_up"][3]:
            self.miss("the replica does not lie north of the result SRAMs")

    def halo(self, name, component, planned):
        left, bottom, right, top = map(float, planned)
        if component["place"][2] == "FS":
            bottom, top = top, bottom
        if component["halo"] is None:
            self.miss(f"{name}: no halo")
            return
        if any(abs(a - b) > 0.001 for a, b in zip(component["halo"], (left, bottom, right, top))):
            self.miss(f"{name}: halo {component['halo']}, planned {[left, bottom, right, top]}")
        x0, y0, x1, y1 = box_of(component, self.masters)
        wanted = (x0 - left, y0 - bottom, x1 + right, y1 + top)
        if not any(all(abs(a - b) < 0.001 for a, b in zip(box, wanted)) for box in self.design["blockages"]):
            self.miss(f"{name}: no placement blockage over its halo")

    def pads(self):
        components = self.design["components"]
        left, bottom, right, top = self.design["die"]
        middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
        listed = set()
        for side, names in (("west", "pads.west"), ("north_west", "pads.north_west"), ("north_east", "pads.north_east"),
                            ("east", "pads.east"), ("south", "pads.south")):
            centres = []
            for name in self.config[names]:
                listed.add(name)
                component = components.get(name)
                if component is None or component["place"] is None:
                    self.miss(f"{name}: pad missing or not placed")
                    continue
                x0, y0, x1, y1 = box_of(component, self.masters)
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                nearest = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]
                if nearest != side.split("_")[0]:
                    self.miss(f"{name}: on the {nearest} side, planned {side.replace('_', ' ')}")
                if side == "north_west" and x > middle_x or side == "north_east" and x < middle_x:
                    self.miss(f"{name}: not in the {side.split('_')[1]} half of the north side")
                centres.append(y if side in ("west", "east") else x)
                if name == "u_pad_clk_adc" and abs(y - middle_y) > 1.0:
                    self.miss(f"u_pad_clk_adc is centred {y - middle_y:+.2f} um off the middle of the west side")
            if centres != sorted(centres):
                self.miss(f"pads of the {side.replace('_', ' ')} side are not in the planned order")
        placed = {name for name, component in components.items() if component["master"].startswith("sg13g2_IOPad")}
        for name in sorted(placed - listed):
            self.miss(f"{name}: pad on no side of the settings")

    def chains(self):
        components, nets = self.design["components"], self.design["nets"]
        twins = self.config["scan_twins"]
        plain, scan = set(twins[0::2]), set(twins[1::2])
        pin_net = {}
        for net, data in nets.items():
            for instance, pin in data["pins"]:
                pin_net[instance, pin] = net
        for name, component in components.items():
            if component["master"] in plain:
                self.miss(f"{name}: flop without scan")

        def pad_of(port):
            net = self.design["pins"].get(port, {}).get("net")
            return next((instance for instance, pin in nets.get(net, {"pins": []})["pins"] if pin == "pad" and instance != "PIN"
                         and components[instance]["master"].startswith("sg13g2_IOPad")), None)

        outputs = {pad_of(f"scan_out[{chain}]") for chain in range(int(self.config["scan_chains"][0]))}

        def direction(instance, pin):
            return self.masters.get(components[instance]["master"], {"pins": {}})["pins"].get(pin)

        def chain_sinks(net, seen):
            """The scan inputs, lockup latch inputs and scan output pads that a net reaches through buffers and
            inverters, which repair puts in as it sees fit."""
            found = []
            for instance, pin in nets.get(net, {"pins": []})["pins"]:
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                master = components[instance]["master"]
                if master in scan and pin == "SCD" or master == self.config["lockup_master"][0] and pin == "D" \
                        or instance in outputs and pin == "c2p":
                    found.append((instance, pin))
                elif (re.match(r"sg13g2_(buf|dlygate|inv)_", master) or master == self.config["scan_out_master"][0] and pin == "A") \
                        and instance not in seen:
                    seen.add(instance)
                    output = next(p for p, way in self.masters[master]["pins"].items() if way == "OUTPUT")
                    if (instance, output) in pin_net:
                        found += chain_sinks(pin_net[instance, output], seen)
            return found

        on_chain, lengths = set(), []
        for chain in range(int(self.config["scan_chains"][0])):
            net = pin_net.get((pad_of(f"scan_in[{chain}]"), "p2c"))
            count, end = 0, None
            while net is not None:
                sinks = chain_sinks(net, set())
                if len(sinks) != 1:
                    self.miss(f"chain {chain}: after {count} flops the chain net {net} reaches {len(sinks)} scan inputs, not one")
                    break
                instance, pin = sinks[0]
                master = components[instance]["master"]
                if pin == "c2p":
                    end = instance
                    break
                if master in scan:
                    if instance in on_chain:
                        self.miss(f"chain {chain}: {instance} is on a chain twice")
                        break
                    on_chain.add(instance)
                    count += 1
                net = pin_net.get((instance, "Q"))
            if end != pad_of(f"scan_out[{chain}]"):
                self.miss(f"chain {chain}: ends at {end}, not at the pad of scan_out[{chain}]")
            lengths.append(count)
        flops = {name for name, component in components.items() if component["master"] in scan}
        for name in sorted(flops - on_chain)[:10]:
            self.miss(f"{name}: flop on no chain")
        if len(flops - on_chain) > 10:
            self.miss(f"{len(flops - on_chain) - 10} further flops on no chain")
        mean = sum(lengths) / len(lengths)
        print(f"scan chains {lengths} of {len(flops)} flops")
        spread = float(self.config["scan_balance"][0])
        for chain, length in enumerate(lengths):
            if mean and abs(length - mean) > spread * mean:
                self.miss(f"chain {chain} holds {length} flops, more than {100 * spread:.0f}% from the mean of {mean:.0f}")

    def layers(self):
        top = self.config["top_signal_layer"][0]
        highest = LAYERS.index(top)
        if top != "Metal5":
            self.miss(f"top_signal_layer is {top}, the plan allows signals up to Metal5")
        upper = self.config["signal_layers"][0].split("-")[-1]
        if upper not in LAYERS or LAYERS.index(upper) > LAYERS.index("Metal5"):
            self.miss(f"signal_layers {self.config['signal_layers'][0]} reach above Metal5")
        for name, pin in self.design["pins"].items():
            if not pin["supply"] and any(LAYERS.index(layer) > highest for layer in pin["layers"] if layer in LAYERS):
                self.miss(f"port {name} is drawn on {', '.join(pin['layers'])}, above {top}")
        for name, net in self.design["nets"].items():
            if net["supply"]:
                continue
            high = sorted({layer for layer in net["layers"] if layer in LAYERS and LAYERS.index(layer) > highest})
            if high:
                self.miss(f"net {name} is routed on {', '.join(high)}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.def")
    config = settings()
    masters = lef_masters(config["cell_lef"] + config["pad_lefs"] + config["sram_lefs"])
    checker = Checker(read_def(sys.argv[1], float(config["row_height"][0])), masters, config)
    for step in (checker.utilization, checker.macros, checker.pads, checker.chains, checker.layers):
        step()
    for text in checker.misses:
        print(f"MISS {text}")
    if checker.misses:
        sys.exit(f"floorplan check failed: {len(checker.misses)} misses in {sys.argv[1]}")
    print(f"floorplan check passed: {sys.argv[1]}")


if __name__ == "__main__":
    main()
