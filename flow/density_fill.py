import re

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
um = int(round(1.0 / layout.dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes(*pairs):
    found = db.Region()
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found += db.Region(top.begin_shapes_rec(index))
    return found


# SEAL RING
# The kit's script places the seal ring as a cell of its own. Its shapes move into the top cell,
# where every shape that the database does not hold must lie.
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("sealring"):
        inst.flatten()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# KEEP-OUTS
# Fill stays inside the seal ring and off the bond pads. The pads and corner cells are dense on every
# metal but Metal2, and the SRAMs below Metal5, so both are left to their own layout there. Device
# layers stay off every cell.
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
bond_pads.merge()
pad_ring.merge()
srams.merge()
trans = shapes((26, 0))
no_metal_fill = shapes((160, 0))

# Each layer: its shapes, its passes and its keep-outs. A pass places rectangles of a width and
# height with a gap, which is also their distance to drawn metal and to the fill of earlier passes.
# Narrow strips along the layer's routing direction reach between routed wires where squares do not fit.
def passes(along):
    strip = (1.0, 4.0) if along == "vertical" else (4.0, 1.0)
    return [(3.0, 3.0, 0.8), (*strip, 0.45), (1.0, 1.5, 0.45), (1.0, 1.0, 0.45)]


metals = [
    ("Metal1", (8, 0), passes("horizontal"), cells),
    ("Metal2", (10, 0), passes("vertical"), bond_pads + srams),
    ("Metal3", (30, 0), passes("horizontal"), bond_pads + pad_ring + srams),
    ("Metal4", (50, 0), passes("vertical"), bond_pads + pad_ring + srams),
    ("Metal5", (67, 0), passes("horizontal"), bond_pads + pad_ring),
]


def free_area(pairs, distance, blocked):
    """The frame less the shapes on the given layers grown by the distance and less the blocked areas,
    worked out tile by tile."""
    processor = db.TilingProcessor()
    processor.tile_size(250.0, 250.0)
    processor.tile_border(distance + 1.0, distance + 1.0)
    processor.threads = int(threads)
    names = []
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            names.append(f"layer_{number}_{datatype}")
            processor.input(names[-1], layout, top.cell_index(), index)
    processor.input("blocked", blocked)
    processor.input("frame", frame)
    result = db.Region()
    processor.output("result", result)
    processor.var("distance", int(distance * um))
    drawn = " + ".join(names) if names else "Region.new"
    processor.queue(f"_output(result, (frame & _tile) - ({drawn}).sized(distance) - blocked)")
    processor.execute("free area")
    return result


def fill(free, target, width, height, gap):
    """Rectangles wherever their footprint, grown by half the gap, fits into the free area, placed as
    shapes of the top cell. Returns the rectangles."""
    shape = layout.create_cell("fill_shape")
    shape.shapes(target).insert(db.Box(0, 0, int(width * um), int(height * um)))
    shape_index = shape.cell_index()
    holder = layout.create_cell("fill_holder")
    margin = int(gap * um / 2)
    footprint = db.Box(-margin, -margin, int(width * um) + margin, int(height * um) + margin)
    holder.fill_region(free, shape_index, footprint, None)
    holder.flatten(True)
    placed = db.Region(holder.shapes(target))
    top.shapes(target).insert(placed)
    holder.delete()
    if layout.is_valid_cell_index(shape_index):
        layout.delete_cell(shape_index)
    return placed


# METAL FILL
for name, drawing, layer_passes, blocked in metals:
    target = layer(drawing[0], 22)
    nofill = shapes((drawing[0], 23))
    blocked = (blocked + trans.sized(int(1.0 * um)) + no_metal_fill + nofill).merged()
    count = 0
    for width, height, gap in layer_passes:
        free = free_area([drawing, (drawing[0], 2), (drawing[0], 22)], gap, blocked)
        count += fill(free, target, width, height, gap).count()
    print(f"FILL {name}: {count} shapes")

# ACTIV AND GATPOLY FILL
# Activ and GatPoly fill take alternate bands of the free area, so that no GatPoly square crosses an
# Activ square, which would draw a transistor.
device_blocked = (cells.sized(int(1.5 * um)) + trans.sized(int(1.1 * um))).merged()
device_layers = [(1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (14, 0), (7, 21), (28, 0), (46, 21)]
free = free_area(device_layers, 1.5, device_blocked)
band = 40 * um
bands = [db.Region(), db.Region()]
for index, y in enumerate(range(die.bottom, die.top, band)):
    bands[index % 2] += db.Region(db.Box(die.left, y, die.right, y + band - 2 * um))
activ = fill(free & bands[0], layer(1, 22), 3.4, 3.4, 1.6)
print(f"FILL Activ: {activ.count()} shapes")
gatpoly = fill(free & bands[1], layer(5, 22), 4.0, 4.0, 0.9)
print(f"FILL GatPoly: {gatpoly.count()} shapes")

layout.write(output)
print(f"FILL {output}")
