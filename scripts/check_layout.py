#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?df")
SPARE_KINDS = {
    "NAND2": re.compile(r"_nand2_\d+$"),
    "NOR2": re.compile(r"_nor2_\d+$"),
    "MUX2": re.compile(r"_mux2_\d+$"),
    "INV": re.compile(r"_inv_\d+$"),
    "scan flop": re.compile(r"_sdf\w*_\d+$"),
    "tie": re.compile(r"_tie(lo|hi)$"),
}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    """Sites and macros of the LEF files: size in um and class."""
    sites, macros = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"(?ms)^SITE\s+(\S+)(.*?)^END\s+\1\b", text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                raise CheckError(f"{path}: site {name} has no SIZE")
            sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"(?ms)^MACRO\s+(\S+)(.*?)^END\s+\1\b", text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]*?)\s*;", body)
            if size is None or kind is None:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = {"size": (float(size[1]), float(size[2])), "class": kind[1].split()}
    if not macros:
        raise CheckError("no macro in the LEF files")
    return sites, macros


def role(master, macros):
    """What a master counts as: macro, cell, fill, decap, tap or other (pads and the like)."""
    if master not in macros:
        raise CheckError(f"master {master} is in no LEF given")
    kind = macros[master]["class"]
    if kind[0] == "BLOCK":
        return "macro"
    if kind[0] != "CORE":
        return "other"
    if "decap" in master:
        return "decap"
    if kind[1:] == ["SPACER"]:
        return "fill"
    if kind[1:] == ["WELLTAP"] or re.search(r"tap", master):
        return "tap"
    return "cell"


# DEF
def read_def(path):
    """Units, die, rows, components and placement blockages of a DEF. Every statement of these
    sections must parse, and the component count must match its header."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "blockages": []}
    section, declared, statement = None, 0, ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(points) != 4:
                        raise CheckError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design["die"] = points
                elif text.startswith("ROW "):
                    design["rows"].append(parse_row(path, number, text))
                elif re.match(r"(COMPONENTS|BLOCKAGES) \d+ ;", text):
                    section, declared = text.split()[0], int(text.split()[1])
                elif re.match(r"(VIAS|PINS|PINPROPERTIES|SPECIALNETS|NETS|GROUPS|REGIONS|FILLS|NONDEFAULTRULES|"
                              r"PROPERTYDEFINITIONS|SCANCHAINS|STYLES)\b", text):
                    section, declared = "skip " + text.split()[0], 0
                continue
            if section.startswith("skip "):
                if text == "END " + section[5:]:
                    section = None
                continue
            if text == "END " + section:
                if section == "COMPONENTS" and len(design["components"]) != declared:
                    raise CheckError(f"{path}: {len(design['components'])} components read, header says {declared}")
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "COMPONENTS":
                parse_component(path, number, statement, design)
            else:
                parse_blockage(path, number, statement, design)
            statement = ""
    if section is not None:
        raise CheckError(f"{path}: ends inside {section}")
    for key in ("units", "die"):
        if design[key] is None:
            raise CheckError(f"{path}: no {key}")
    if not design["rows"] or not design["components"]:
        raise CheckError(f"{path}: no rows or no components")
    return design


def parse_row(path, number, text):
    found = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;", text)
    if not found:
        raise CheckError(f"{path}:{number}: cannot read row: {text}")
    name, site, x, y, orient, count_x, count_y, step_x, step_y = found.groups()
    if count_y not in (None, "1"):
        raise CheckError(f"{path}:{number}: row {name} is not one site high")
    return {"name": name, "site": site, "x": int(x), "y": int(y), "count": int(count_x or 1),
            "step": int(step_x or 0)}


def parse_component(path, number, statement, design):
    found = re.match(r"\s*- (\S+) (\S+)", statement)
    if not found:
        raise CheckError(f"{path}:{number}: cannot read component: {statement.strip()}")
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if place and place[4] not in ORIENTS:
        raise CheckError(f"{path}:{number}: unknown orientation {place[4]}")
    name = found[1].replace("\\", "")
    design["components"][name] = {
        "master": found[2],
        "place": (int(place[2]), int(place[3]), place[4]) if place else None,
    }


def parse_blockage(path, number, statement, design):
    if not re.match(r"\s*- (PLACEMENT|LAYER)", statement):
        raise CheckError(f"{path}:{number}: cannot read blockage: {statement.strip()}")
    if re.match(r"\s*- PLACEMENT", statement) and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append([int(value) for value in box])


def box_of(component, macros, units):
    x, y, orient = component["place"]
    width, height = (round(value * units) for value in macros[component["master"]]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def area_um2(master, macros):
    width, height = macros[master]["size"]
    return width * height


def core_box(design):
    rows = design["rows"]
    return (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows), max(row["y"] for row in rows))


def row_height(design, sites):
    names = {row["site"] for row in design["rows"]}
    heights = {sites[name][1] for name in names}
    if len(heights) != 1:
        raise CheckError("rows of more than one height")
    return heights.pop()


def load(arguments):
    sites, macros = read_lef(arguments.lef)
    design = read_def(arguments.layout)
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"site {row['site']} of row {row['name']} is in no LEF given")
        if row["step"] == 0:
            row["step"] = round(sites[row["site"]][0] * design["units"])
    return sites, macros, design


# UTILIZATION
def utilization(arguments):
    sites, macros, design = load(arguments)
    units = design["units"]
    height = round(row_height(design, sites) * units)
    x0, y0, x1, y1 = core_box(design)
    y1 += height
    core = (x1 - x0) * (y1 - y0) / units ** 2
    totals = {"macro": 0.0, "cell": 0.0}
    for component in design["components"].values():
        kind = role(component["master"], macros)
        if kind in totals:
            totals[kind] += area_um2(component["master"], macros)
    used = 100.0 * (totals["macro"] + totals["cell"]) / core
    print(f"utilization {used:.2f}% = (macros {totals['macro']:.0f} + standard cells {totals['cell']:.0f} um2) "
          f"/ core {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um (target {arguments.target:g}%)")
    if arguments.limit:
        low, high = arguments.limit
        if not low <= used <= high:
            raise CheckError(f"utilization {used:.2f}% lies outside {low:g} to {high:g}%")


# SPARE CELLS
def used_spares(path, prefix):
    """Spare cells that an ECO has put to use: an output that drives a net, or an input other than the
    clock on a net that is not one of the groups' tie nets."""
    text = Path(path).read_text()
    tie = re.compile(rf"^{re.escape(prefix)}\d+_(low|high)_\d+_net$")
    used = set()
    for name, connections in re.findall(rf"^\s*sg13g2_\w+\s+\\?({re.escape(prefix)}\d+_\S+)\s*\((.*?)\);",
                                         text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*\\?([^()\s]*)\s*\)", connections):
            if not net or pin == "CLK" or tie.match(net):
                continue
            used.add(name)
    return used


def spares(arguments):
    sites, macros, design = load(arguments)
    units = design["units"]
    prefix = re.compile(rf"^{re.escape(arguments.prefix)}(\d+)_")
    used = used_spares(arguments.netlist, arguments.prefix) if arguments.netlist else set()
    if arguments.netlist:
        print(f"spare cells in use, read from {arguments.netlist}: {len(used)}")
        for name in sorted(used):
            print(f"  in use: {name}")
    groups, cell_area, spare_area, flops = {}, 0.0, 0.0, []
    for name, component in design["components"].items():
        kind = role(component["master"], macros)
        if kind != "cell":
            continue
        area = area_um2(component["master"], macros)
        cell_area += area
        group = prefix.match(name)
        if group and name in used:
            if FLOP.match(component["master"]):
                flops.append((name, component))
            continue
        if group:
            if component["place"] is None:
                raise CheckError(f"spare cell {name} is not placed")
            groups.setdefault(int(group[1]), []).append((name, component))
            spare_area += area
        elif FLOP.match(component["master"]):
            if component["place"] is None:
                raise CheckError(f"flop {name} is not placed")
            flops.append((name, component))
    if not groups:
        raise CheckError(f"no spare cells named {arguments.prefix}N_* in {arguments.layout}")
    misses = []

    # Group contents and centres
    centres = {}
    for group, members in sorted(groups.items()):
        kinds = {kind for kind, pattern in SPARE_KINDS.items() for _, component in members
                 if pattern.search(component["master"])}
        for kind in SPARE_KINDS:
            if kind not in kinds and any(name.startswith(f"{arguments.prefix}{group}_") for name in used):
                print(f"note: spare group {group} has no free {kind} left")
            elif kind not in kinds:
                misses.append(f"spare group {group} has no {kind}")
        boxes = [box_of(component, macros, units) for _, component in members]
        centres[group] = (sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                          sum(box[1] + box[3] for box in boxes) / 2 / len(boxes))
    share = 100.0 * spare_area / cell_area
    print(f"spare cells: {len(groups)} groups, {spare_area:.0f} um2 = {share:.2f}% of {cell_area:.0f} um2 "
          f"standard cells (spares included, fill, decap and taps left out), least {arguments.share:g}%")
    if share < arguments.share:
        misses.append(f"spare area is {share:.2f}% of the standard-cell area, under {arguments.share:g}%")

    # Reach
    if not flops:
        raise CheckError("no flop in the layout")
    points = list(centres.values())
    distances = []
    for name, component in flops:
        x0, y0, x1, y1 = box_of(component, macros, units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances.append((min(abs(x - gx) + abs(y - gy) for gx, gy in points) / units, name))
    distances.sort(reverse=True)
    print(f"farthest of {len(flops)} flops: {distances[0][0]:.1f} um (Manhattan) from a group centre, "
          f"limit {arguments.reach:g} um: {distances[0][1]}")
    beyond = [(distance, name) for distance, name in distances if distance > arguments.reach]
    for distance, name in beyond[:10]:
        misses.append(f"flop {name} is {distance:.1f} um from the nearest spare group")
    if len(beyond) > 10:
        misses.append(f"{len(beyond) - 10} further flops beyond {arguments.reach:g} um")
    report(misses, "spare cell")


# DECAP AND FILL
def decap(arguments):
    sites, macros, design = load(arguments)
    units = design["units"]
    height = row_height(design, sites)
    row_area = sum(row["count"] * row["step"] for row in design["rows"]) / units * height
    decap_area = sum(area_um2(component["master"], macros) for component in design["components"].values()
                     if role(component["master"], macros) == "decap")
    share = 100.0 * decap_area / row_area
    print(f"decap {decap_area:.0f} um2 = {share:.2f}% of {row_area:.0f} um2 core rows, least {arguments.share:g}%")
    misses = []
    if share < arguments.share:
        misses.append(f"decap covers {share:.2f}% of the core rows, under {arguments.share:g}%")

    # Row gaps
    # Cells are filed under the row whose origin they share, since every cell of the kit is one row high.
    by_row = {}
    for row in design["rows"]:
        by_row.setdefault(row["y"], []).append(row)
    spans = {y: [] for y in by_row}
    stray = []
    for name, component in design["components"].items():
        if role(component["master"], macros) in ("macro", "other") or component["place"] is None:
            continue
        x0, y0, x1, _ = box_of(component, macros, units)
        if y0 not in spans:
            stray.append(f"cell {name} stands on no row (y {y0 / units:.3f} um)")
            continue
        spans[y0].append((x0, x1))
    misses += stray[:10] + ([f"{len(stray) - 10} further cells on no row"] if len(stray) > 10 else [])
    empty_sites, gaps = 0, []
    for y, rows in by_row.items():
        covered = merge(spans[y] + [(box[0], box[2]) for box in design["blockages"] if box[1] <= y < box[3]])
        for row in rows:
            start, end = row["x"], row["x"] + row["count"] * row["step"]
            position = start
            for left, right in covered + [(end, end)]:
                if right <= position:
                    continue
                if left > position:
                    gap_end = min(left, end)
                    empty_sites += (gap_end - position) // row["step"]
                    gaps.append((row["name"], position, gap_end))
                position = max(position, right)
                if position >= end:
                    break
    print(f"empty sites in rows: {empty_sites} in {len(gaps)} gaps")
    for name, left, right in gaps[:10]:
        misses.append(f"row {name}: empty from x {left / units:.2f} to {right / units:.2f} um")
    if len(gaps) > 10:
        misses.append(f"{len(gaps) - 10} further gaps")
    report(misses, "decap and fill")


def merge(spans):
    merged = []
    for left, right in sorted(spans):
        if merged and left <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], right))
        else:
            merged.append((left, right))
    return merged


# TOPMETAL2 SPACING
def topmetal2(arguments):
    import klayout.db as db

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if arguments.layout.endswith(".def"):
        if not arguments.lef or not arguments.map:
            raise CheckError("a DEF needs the technology LEF (--lef) and the layer map (--map)")
        config = options.lefdef_config
        config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
        config.map_file = str(Path(arguments.map).resolve())
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
    layout.read(arguments.layout, options)
    top = layout.top_cells()
    if len(top) != 1:
        raise CheckError(f"{arguments.layout} has {len(top)} top cells")
    metal = db.Region()
    for layer, datatype in arguments.layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top[0].begin_shapes_rec(index))
    if metal.is_empty():
        raise CheckError(f"no TopMetal2 shape in {arguments.layout}")
    metal.merge()
    dbu = layout.dbu

    # A line is wide where an opening by half the width leaves some of it standing.
    half = round(arguments.width / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    spacing = round(arguments.spacing / dbu)
    run = round(arguments.run_length / dbu)
    search = round(max(arguments.search, arguments.spacing) / dbu)
    pairs = metal.space_check(search, False, db.Region.Projection, None, run + 1, None)
    closest, misses = None, []
    for pair in pairs.each():
        beside = [edge for edge in (pair.first, pair.second)
                  if (db.Edges([edge]) & wide_edges).length() > run]
        if not beside:
            continue
        distance = pair.distance() * dbu
        if closest is None or distance < closest[0]:
            closest = (distance, pair)
        if pair.distance() < spacing:
            box = pair.bbox()
            misses.append(f"{distance:.2f} um between TopMetal2 lines at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) "
                          f"to ({box.right * dbu:.1f}, {box.top * dbu:.1f}) um")
    print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} parts wider than {arguments.width:g} um")
    if closest is None:
        print(f"no parallel neighbour within {arguments.search:g} um of a wide line over more than {arguments.run_length:g} um")
    else:
        box = closest[1].bbox()
        print(f"closest parallel neighbour of a wide line over more than {arguments.run_length:g} um: {closest[0]:.2f} um "
              f"at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) um, least {arguments.spacing:g} um")
    report(misses[:20] + ([f"{len(misses) - 20} further violations"] if len(misses) > 20 else []), "TopMetal2 spacing")


def report(misses, name):
    for text in misses:
        print(f"MISS {text}")
    if misses:
        raise CheckError(f"{name} check failed with {len(misses)} misses")
    print(f"{name} check passed")


def percent_range(text):
    low, _, high = text.partition(":")
    return float(low), float(high)


def layer_pair(text):
    layer, _, datatype = text.partition("/")
    return int(layer), int(datatype or 0)


def main():
    parser = argparse.ArgumentParser(description="Layout checks that sign-off does not make.")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, once for each")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="macro and standard-cell area over core area")
    command.add_argument("--target", type=float, default=53.0, help="percent, reported")
    command.add_argument("--limit", type=percent_range, help="LOW:HIGH in percent; fail outside")
    command.set_defaults(check=utilization)

    command = commands.add_parser("spares", help="spare groups, their area and their reach")
    command.add_argument("--prefix", default="spare_", help="instance name prefix, followed by the group number")
    command.add_argument("--share", type=float, default=1.5, help="least spare area, percent of standard cells")
    command.add_argument("--reach", type=float, default=250.0, help="um, Manhattan, from every flop to a group")
    command.add_argument("--netlist", help="netlist of the layout; spares that it uses are not counted")
    command.set_defaults(check=spares)

    command = commands.add_parser("decap", help="decap share and empty sites in the rows")
    command.add_argument("--share", type=float, default=4.0, help="least decap area, percent of core row area")
    command.set_defaults(check=decap)

    command = commands.add_parser("tm2", help="spacing beside wide TopMetal2 lines (TM2.bR)")
    command.add_argument("--map", help="layer map for a DEF")
    command.add_argument("--layers", type=layer_pair, nargs="+", default=[(134, 0), (134, 22)],
                         help="GDS layer/datatype of TopMetal2 drawing and fill")
    command.add_argument("--width", type=float, default=5.0, help="um; wider lines are checked")
    command.add_argument("--spacing", type=float, default=5.0, help="um, least space beside a wide line")
    command.add_argument("--run", dest="run_length", type=float, default=50.0, help="um of parallel run above which the rule holds")
    command.add_argument("--search", type=float, default=20.0, help="um, how far the closest neighbour is sought")
    command.set_defaults(check=topmetal2)

    for command in commands.choices.values():
        command.add_argument("layout", help="DEF (or GDS for tm2)")

    arguments = parser.parse_args()
    try:
        arguments.check(arguments)
    except (CheckError, OSError) as error:
        sys.exit(f"{arguments.command} check failed: {error}")


if __name__ == "__main__":
    main()
