import klayout.db as db

SITE = 0.48  # um, one placement site of the standard-cell rows

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

# The lowest, then leftmost, instance of the cell is moved, so the same one is picked on every run.
placed = [inst for inst in top.each_inst() if inst.cell.name == cell]
if not placed:
    raise RuntimeError(f"the top cell {top.name} places no {cell}")
inst = min(placed, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = inst.dcplx_trans.disp
inst.transform(db.DTrans(SITE, 0.0))

layout.write(output)
print(f"MOVED {cell} from {before} by {SITE} um to {inst.dcplx_trans.disp} in {output}")
