#!/usr/bin/env python3
import argparse

import klayout.db as db

LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
DRAWN, PIN, FILL = 0, 2, 22


def core_of(def_path):
    units, rows = None, []
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif line.startswith("ROW "):
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or len(rows) < 2:
        raise SystemExit(f"FILL DENSITY ERROR no units or rows in {def_path}")
    heights = sorted({y for _, y, _ in rows})
    height = heights[1] - heights[0]
    return db.DBox(min(r[0] for r in rows) / units, heights[0] / units,
                   max(r[2] for r in rows) / units, (heights[-1] + height) / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.dbbox()
    core = core_of(args.def_path)
    core_region = db.Region(core.to_itype(dbu))

    def region(number, datatype, recursive):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index)) if recursive else db.Region(top.shapes(index))

    def percent(area, total):
        return 100.0 * area * dbu * dbu / total

    print(f"FILL DENSITY {args.gds}: die {die.width():.2f} x {die.height():.2f} um, "
          f"core {core.width():.2f} x {core.height():.2f} um")
    for name, number in LAYERS:
        fill = region(number, FILL, False)
        drawn = (region(number, DRAWN, True) + region(number, PIN, True)).merged()
        die_drawn = percent(drawn.area(), die.area())
        die_fill = percent(fill.area(), die.area())
        core_drawn = percent((drawn & core_region).area(), core.area())
        core_fill = percent((fill & core_region).area(), core.area())
        print(f"FILL DENSITY {name}: die drawn {die_drawn:.1f}% fill {die_fill:.1f}% "
              f"total {die_drawn + die_fill:.1f}%, core drawn {core_drawn:.1f}% fill {core_fill:.1f}%")


if __name__ == "__main__":
    main()
