#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# A metal-only change may draw on these layers and on no other.
METAL_ONLY = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
SHOWN = 5  # differences listed per cell and kind


class Unreadable(Exception):
    pass


# LAYER NAMES
def kit_layers(path):
    """Layer names of the kit's layer properties, by (number, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        number, _, datatype = source.split("@")[0].strip().partition("/")
        if number.isdigit() and datatype.isdigit():
            names[(int(number), int(datatype))] = name.strip()
    if not names:
        raise Unreadable(f"layer properties {path}: no layer with a GDS source")
    return names


# LAYOUTS
def read(path, metal_numbers):
    """The layout without the metal-only layers, and the cells that still hold shapes."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        raise Unreadable(f"{path}: {len(layout.top_cells())} top cells")
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer in metal_numbers:
            layout.delete_layer(index)
    layout.update()
    kept = {cell.name: cell for cell in layout.each_cell() if not cell.bbox().empty()}
    return layout, kept


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return ("text", str(text.trans), text.string)
    if shape.is_box():
        return ("box", str(shape.box))
    polygon = shape.polygon
    if polygon is None:
        return ("other", str(shape))
    if polygon.is_box():
        return ("box", str(polygon.bbox()))
    return ("polygon", str(polygon))


def shape_counts(cell, index):
    if index is None:
        return Counter()
    return Counter(shape_key(shape) for shape in cell.shapes(index).each())


def instance_counts(cell, kept):
    counts = Counter()
    for inst in cell.each_inst():
        name = inst.cell.name
        if name not in kept:
            continue
        trans = str(inst.dcplx_trans) if inst.is_complex() else str(inst.dtrans)
        array = ""
        if inst.is_regular_array():
            array = f" array {inst.da} x {inst.na}, {inst.db} x {inst.nb}"
        counts[f"{name} {trans}{array}"] += 1
    return counts


def differences(counts_reference, counts_candidate):
    """Entries of either side that the other lacks, as (entry, side) in a stable order."""
    only = []
    for key in sorted(counts_reference - counts_candidate):
        only.append((key, "reference"))
    for key in sorted(counts_candidate - counts_reference):
        only.append((key, "candidate"))
    return only


def show(key, dbu):
    """A shape key in um."""
    kind = key[0]
    if kind == "box":
        return f"box {db.Box.from_s(key[1]).to_dtype(dbu)}"
    if kind == "polygon":
        return f"polygon {db.Polygon.from_s(key[1]).to_dtype(dbu)}"
    if kind == "text":
        return f"text {key[2]} at {db.Trans.from_s(key[1]).to_dtype(dbu)}"
    return " ".join(key)


# COMPARE
def compare(reference_path, candidate_path, names):
    metal_numbers = {number for (number, _), name in names.items() if name.split(".")[0] in METAL_ONLY}
    if len(metal_numbers) != len(METAL_ONLY):
        raise Unreadable(f"the layer properties name {len(metal_numbers)} of the {len(METAL_ONLY)} metal-only layers")
    reference, reference_cells = read(reference_path, metal_numbers)
    candidate, candidate_cells = read(candidate_path, metal_numbers)
    failures = []

    if reference.dbu != candidate.dbu:
        failures.append(f"BASE LAYERS FAIL database unit: {reference.dbu} in the reference, "
                        f"{candidate.dbu} in the candidate")
        return failures, {}
    if reference.top_cell().name != candidate.top_cell().name:
        failures.append(f"BASE LAYERS FAIL top cell: {reference.top_cell().name} in the reference, "
                        f"{candidate.top_cell().name} in the candidate")

    layers = sorted({(info.layer, info.datatype)
                     for layout in (reference, candidate)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    print("BASE LAYERS compared: " + ", ".join(f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}"
                                              for pair in layers))
    print("BASE LAYERS not compared: " + ", ".join(
        f"{name} {number}/*" for name, number in sorted(
            {(names[pair].split(".")[0], pair[0]) for pair in names if pair[0] in metal_numbers},
            key=lambda item: item[1])))

    for name in sorted(set(reference_cells) ^ set(candidate_cells)):
        side = "reference" if name in reference_cells else "candidate"
        failures.append(f"BASE LAYERS FAIL cells: {name} holds base-layer shapes in the {side} only")

    totals = Counter()
    for name in sorted(set(reference_cells) & set(candidate_cells)):
        cell_reference, cell_candidate = reference_cells[name], candidate_cells[name]
        for pair in layers:
            counts_reference = shape_counts(cell_reference, reference.find_layer(*pair))
            counts_candidate = shape_counts(cell_candidate, candidate.find_layer(*pair))
            totals["shapes"] += sum(counts_reference.values())
            only = differences(counts_reference, counts_candidate)
            layer_name = f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}"
            for key, side in only[:SHOWN]:
                failures.append(f"BASE LAYERS FAIL {layer_name}: cell {name} holds {show(key, reference.dbu)} "
                                f"in the {side} only")
            if len(only) > SHOWN:
                failures.append(f"BASE LAYERS FAIL {layer_name}: cell {name} has {len(only)} differing shapes")

        counts_reference = instance_counts(cell_reference, reference_cells)
        counts_candidate = instance_counts(cell_candidate, candidate_cells)
        totals["instances"] += sum(counts_reference.values())
        only = differences(counts_reference, counts_candidate)
        for key, side in only[:SHOWN]:
            failures.append(f"BASE LAYERS FAIL instances: cell {name} places {key} in the {side} only")
        if len(only) > SHOWN:
            failures.append(f"BASE LAYERS FAIL instances: cell {name} has {len(only)} differing instances")

    totals["cells"] = len(reference_cells)
    totals["layers"] = len(layers)
    if not totals["shapes"]:
        raise Unreadable(f"{reference_path} holds no shape on a base layer")
    return failures, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--layers", help="the kit's layer properties (default: the one under $PDK_ROOT)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        if args.layers is None and not os.environ.get("PDK_ROOT"):
            raise Unreadable("PDK_ROOT is not set and no --layers given")
        names = kit_layers(args.layers or os.path.join(os.environ["PDK_ROOT"],
                                                       "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
        failures, totals = compare(args.reference, args.candidate, names)
    except Unreadable as error:
        print(f"BASE LAYERS ERROR {error}")
        return 2

    seconds = time.monotonic() - start
    if failures:
        for line in failures:
            print(line)
        print(f"BASE LAYERS FAIL {args.candidate} against {args.reference}: {len(failures)} lines, {seconds:.1f} s")
        return 1
    print(f"BASE LAYERS PASS {args.candidate} against {args.reference}: {totals['layers']} layers, "
          f"{totals['cells']} cells, {totals['instances']} instances, {totals['shapes']} shapes equal, "
          f"{seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
