import os
import re
import time

import klayout.db as db

start = time.monotonic()
for path in (reference, input):
    if not os.path.isfile(path):
        raise RuntimeError(f"no such file: {path}")

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
um = int(round(1.0 / layout.dbu))

released = db.Layout()
released.read(reference)
released_top = released.top_cell()
if released.dbu != layout.dbu or released_top.name != top.name:
    raise RuntimeError(f"{reference} ({released_top.name}, dbu {released.dbu}) and {input} "
                       f"({top.name}, dbu {layout.dbu}) are not the same design")


def shapes(*pairs):
    found = db.Region()
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found += db.Region(top.begin_shapes_rec(index))
    return found


# SEAL RING
# The released GDS holds the seal ring's shapes in the top cell, so they are moved there here too.
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("sealring"):
        inst.flatten()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# RELEASED FILL
# Fill is every datatype-22 shape of the released top cell. The input must hold none of its own.
fill_layers = sorted((info.layer, info.datatype) for info in
                     (released.get_info(index) for index in released.layer_indexes())
                     if info.datatype == 22)
for number, datatype in fill_layers:
    index = layout.find_layer(number, datatype)
    if index is not None and not top.shapes(index).is_empty():
        raise RuntimeError(f"{input} already holds fill on {number}/{datatype}")
    top.shapes(layout.layer(number, datatype)).insert(released_top.shapes(released.find_layer(number, datatype)))

metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
if not any((number, 22) in fill_layers for _, number in metals):
    raise RuntimeError(f"{reference} holds no metal fill")

# KEEP-OUTS
# The same keep-outs as the release's fill, worked out on the input.
die = top.bbox()
frame = db.Region(die.enlarged(-int(float(seal_offset) * um) - 2 * um))
bond_pads = db.Region()
pad_ring = db.Region()
srams = db.Region()
cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    box = db.Region(inst.bbox())
    cells += box
    if name.startswith("bondpad"):
        bond_pads += box
    elif re.match(r"sg13g2_(IOPad|Corner|Filler\d)", name):
        pad_ring += box
    elif name.startswith("RM_IHPSG13_"):
        srams += box
cells.merge()
trans = shapes((26, 0))
no_metal_fill = shapes((160, 0))


# Passes as (width, height, gap) in um. They must stay those of flow/density_fill.py, because the
# window's fill meets the released fill at its edge.
def passes(along):
    strip = (1.0, 4.0) if along == "vertical" else (4.0, 1.0)
    return [(3.0, 3.0, 0.8), (*strip, 0.45), (1.0, 1.5, 0.45), (1.0, 1.0, 0.45)]


layer_fill = {
    "Metal1": (passes("horizontal"), cells),
    "Metal2": (passes("vertical"), bond_pads + srams),
    "Metal3": (passes("horizontal"), bond_pads + pad_ring + srams),
    "Metal4": (passes("vertical"), bond_pads + pad_ring + srams),
    "Metal5": (passes("horizontal"), bond_pads + pad_ring),
}

# Fill keeps one and a half gaps from drawn metal (1.2 um at the 0.8 um gap), so every fill shape that a
# changed wire can come too close to lies within 1.2 um of it. The other 3.8 um hold one 3 um square
# with its gap, so that the strip cleared beside a changed wire is filled again.
margin = 5.0


def changed_metal(number):
    """Where the drawn metal of the layer differs between the release and the input, tile by tile."""
    processor = db.TilingProcessor()
    processor.tile_size(250.0, 250.0)
    processor.threads = int(threads)
    sides = []
    for side, source, source_top in (("released", released, released_top), ("revised", layout, top)):
        names = []
        for datatype in (0, 2):
            index = source.find_layer(number, datatype)
            if index is not None:
                names.append(f"{side}_{datatype}")
                processor.input(names[-1], source, source_top.cell_index(), index)
        sides.append("(" + " + ".join(names) + ")" if names else "Region.new")
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue(f"_output(difference, {sides[0]} ^ {sides[1]})")
    processor.execute(f"metal {number} difference")
    return difference.merged()


def place(free, target, width, height, gap):
    """Boxes of the given size wherever they fit into the free area with half the gap around them,
    added to the top cell. Returns how many were placed."""
    pattern = layout.create_cell("eco_fill_pattern")
    pattern.shapes(target).insert(db.Box(0, 0, int(width * um), int(height * um)))
    holder = layout.create_cell("eco_fill_holder")
    half_gap = int(gap * um / 2)
    footprint = db.Box(-half_gap, -half_gap, int(width * um) + half_gap, int(height * um) + half_gap)
    holder.fill_region(free, pattern.cell_index(), footprint, None)
    count = 0
    for polygon in db.Region(holder.begin_shapes_rec(target)).each():
        top.shapes(target).insert(polygon.bbox())
        count += 1
    holder.delete()
    pattern.delete()
    return count


# METAL FILL
for name, number in metals:
    window = changed_metal(number).sized(int(margin * um))
    target = layout.layer(number, 22)
    fill = top.shapes(target)
    kept = fill.size()
    removed = 0
    added = 0

    # Released fill that touches the window goes, shape by shape.
    if not window.is_empty():
        doomed = {}
        for polygon in window.each():
            area = db.Region(polygon)
            for shape in fill.each_touching(polygon.bbox()):
                if not db.Region(shape.polygon).interacting(area).is_empty():
                    doomed[shape.to_s()] = shape
        for shape in doomed.values():
            fill.erase(shape)
        removed = len(doomed)
        kept -= removed

        # Refill the window against the input's metal and the kept fill, pass by pass.
        reach = window.sized(2 * um)
        layer_passes, blocked = layer_fill[name]
        blocked = blocked + trans.sized(int(1.0 * um)) + no_metal_fill + shapes((number, 23))
        blocked = (blocked & reach).merged()
        layers = [index for index in (layout.find_layer(number, datatype) for datatype in (0, 2, 22))
                  if index is not None]
        for width, height, gap in layer_passes:
            nearby = db.Region(db.RecursiveShapeIterator(layout, top, layers, reach, False))
            free = (window & frame) - nearby.sized(int(gap * um)) - blocked
            added += place(free, target, width, height, gap)

    area = (window & db.Region(die)).area() / (um * um)
    print(f"FILL {name}: windows {area:.1f} um2, {kept} kept, {removed} removed, {added} added")

# DEVICE FILL
# Activ and GatPoly fill, and any other fill below Metal1, stays exactly as released.
metal_numbers = [number for _, number in metals]
device_names = {1: "Activ", 5: "GatPoly"}
for number, datatype in fill_layers:
    if number not in metal_numbers:
        count = top.shapes(layout.find_layer(number, datatype)).size()
        print(f"FILL {device_names.get(number, f'{number}/{datatype}')}: {count} kept")

layout.write(output)
print(f"FILL {output} in {time.monotonic() - start:.1f} s")
