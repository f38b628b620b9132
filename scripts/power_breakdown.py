#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

from power_data import (PAD_CELLS, PHYSICAL_CELLS, SRAM_CELLS, UNIT_NAMES, ClockTree, Netlist, ReportError,
                        clock_pin_slew, default_liberty, holding_energy, other_group, pin_activity, probability, read_activity,
                        read_cells, read_instances, read_report, unit_of)

KINDS = ("flop clock pins", "flop data", "clock tree", "logic", "SRAM", "pads", "fill and decap")
FILL_CELLS = PHYSICAL_CELLS + r"|sg13g2_antennanp"

# Sign-off rounds its figures to the microwatt in its own report.
TOLERANCE_MW = 0.001


class Run:
    def __init__(self, signoff, netlist_path, cells, slew):
        self.signoff = Path(signoff)
        self.figures = read_report(signoff)
        instances = read_instances(signoff)
        activity = read_activity(signoff)
        netlist = Netlist(netlist_path)
        tree = ClockTree(netlist, cells)

        # NETLIST AGAINST POWER TABLE
        absent = [name for name, row in instances.items()
                  if name not in netlist.cells and not re.fullmatch(PHYSICAL_CELLS, row[0])]
        if absent:
            raise ReportError(f"{len(absent)} instances of {self.signoff}/power/instances.tsv are not in "
                              f"{netlist_path}, e.g. {absent[0]}")
        unpowered = [name for name in netlist.cells if name not in instances]
        if unpowered:
            raise ReportError(f"{len(unpowered)} instances of {netlist_path} have no power in "
                              f"{self.signoff}/power/instances.tsv, e.g. {unpowered[0]}")
        self.physical = sum(1 for name in instances if name not in netlist.cells)

        # CLOCK PIN ENERGY
        self.slew = slew if slew is not None else clock_pin_slew(signoff, cells)
        flop_cells = sorted({row[0] for row in instances.values() if row[0] in cells and cells[row[0]].is_flop})
        self.energy = {cell: holding_energy(cells[cell], self.slew) for cell in flop_cells}
        entries = {cell: cells[cell].clock_entries(self.slew) for cell in flop_cells}
        self.clock_hz = 1e9 / self.figures["period_clk_core_ns"]

        # SUMS BY UNIT AND KIND
        self.unit = defaultdict(lambda: defaultdict(float))
        self.kind = defaultdict(lambda: defaultdict(float))
        self.other = defaultdict(lambda: defaultdict(float))
        measured = []
        estimated = []
        self.clamped = 0.0
        clock_cells = set(tree.buffers) | set(tree.gates)
        for name, (cell, internal, _, _, total) in instances.items():
            unit = unit_of(name, clock_cells)
            figures = self.unit[unit]
            figures["cells"] += 1
            figures["mw"] += total * 1e3
            if unit == "other":
                self.other[other_group(name)]["cells"] += 1
                self.other[other_group(name)]["mw"] += total * 1e3
            if cell in self.energy:
                toggles = pin_activity(activity, name, next(iter(cells[cell].clock_pins)))[0]
                energy = 0.0
                for when, entry in entries[cell]:
                    if when is not None:
                        state = {pin: pin_activity(activity, name, pin)[1]
                                 for pin in set(re.findall(r"[A-Za-z_]\w*", when))}
                        entry *= probability(when, state)
                    energy += entry
                # A flop's internal power bounds its clock pin share. The excess is kept to show in the notes.
                clock_mw = min(toggles * energy * 1e-12, internal) * 1e3
                self.clamped += toggles * energy * 1e-9 - clock_mw
                figures["flops"] += 1
                figures["per cycle"] += toggles / (2 * self.clock_hz)
                figures["clock pins"] += clock_mw
                self.add("flop clock pins", 1, clock_mw)
                self.add("flop data", 0, total * 1e3 - clock_mw)
                if toggles > 0 and pin_activity(activity, name, "Q")[0] == 0:
                    measured.append(internal / toggles * 1e15)
                    estimated.append(energy * 1e3)
                continue
            if re.fullmatch(SRAM_CELLS, cell):
                figures["sram"] += total * 1e3
                kind = "SRAM"
            elif re.fullmatch(PAD_CELLS, cell):
                kind = "pads"
            elif re.fullmatch(FILL_CELLS, cell):
                kind = "fill and decap"
            elif name in clock_cells:
                kind = "clock tree"
            else:
                kind = "logic"
            self.add(kind, 1, total * 1e3)
        self.measured = statistics.median(measured) if measured else None
        self.estimated = statistics.median(estimated) if estimated else None
        self.holding_flops = len(measured)
        self.buffers = len(tree.buffers) - sum(1 for name in tree.buffers if re.fullmatch(PAD_CELLS, netlist.cells[name]))
        self.gates = len(tree.gates)
        self.strays = sorted(name for name in tree.buffers
                             if not name.startswith("clkbuf_") and not re.fullmatch(PAD_CELLS, netlist.cells[name]))

        # TOTALS
        self.total = self.figures["power_mw"]
        self.core = self.figures["power_mw"] - self.figures["pad_power_mw"]
        for label, table in (("units", self.unit), ("kinds", self.kind)):
            summed = sum(figures["mw"] for figures in table.values())
            if abs(summed - self.total) > TOLERANCE_MW:
                raise ReportError(f"the {label} add up to {summed:.4f} mW and report.json's power_mw is "
                                  f"{self.total:.4f} mW")
        if abs(self.kind["pads"]["mw"] - self.figures["pad_power_mw"]) > TOLERANCE_MW:
            raise ReportError(f"the pads take {self.kind['pads']['mw']:.4f} mW and report.json's pad_power_mw is "
                              f"{self.figures['pad_power_mw']:.4f} mW")

    def add(self, kind, cells, mw):
        self.kind[kind]["cells"] += cells
        self.kind[kind]["mw"] += mw


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(text).rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def change(before, after):
    return f"{after - before:+.3f}"


def units_in_order(*runs):
    names = [name for name in UNIT_NAMES if any(name in run.unit for run in runs)]
    return names


def single_tables(run):
    out = []
    rows = []
    for name in units_in_order(run):
        figures = run.unit[name]
        rows.append([name, int(figures["cells"]), int(figures["flops"]), f"{figures['per cycle']:.0f}",
                     mw(figures["clock pins"]), mw(figures["sram"]), mw(figures["mw"])])
    rows.append(["total", sum(int(run.unit[name]["cells"]) for name in run.unit),
                 sum(int(run.unit[name]["flops"]) for name in run.unit),
                 f"{sum(run.unit[name]['per cycle'] for name in run.unit):.0f}",
                 mw(run.kind["flop clock pins"]["mw"]), mw(run.kind["SRAM"]["mw"]), mw(run.total)])
    out.append("By unit\n-------\n")
    out.append(table(["Unit", "Cells", "Flops", "Flops clocked per cycle", "Flop clock pins (mW)", "SRAM (mW)",
                      "Total (mW)"], rows))
    out.append("By kind\n-------\n")
    rows = [[kind, int(run.kind[kind]["cells"]), mw(run.kind[kind]["mw"]), f"{100 * run.kind[kind]['mw'] / run.total:.1f}"]
            for kind in KINDS]
    rows.append(["total", sum(int(run.kind[kind]["cells"]) for kind in KINDS), mw(run.total), "100.0"])
    out.append(table(["Kind", "Cells", "Power (mW)", "Share (%)"], rows))
    out.append("Other cells\n-----------\n")
    rows = [[group, int(figures["cells"]), mw(figures["mw"])]
            for group, figures in sorted(run.other.items(), key=lambda item: -item[1]["mw"])]
    out.append(table(["Name", "Cells", "Power (mW)"], rows))
    return out


def compare_tables(before, after):
    out = []
    rows = []
    for name in units_in_order(before, after):
        old, new = before.unit[name], after.unit[name]
        rows.append([name, int(old["flops"]), int(new["flops"]), f"{old['per cycle']:.0f}", f"{new['per cycle']:.0f}",
                     mw(old["mw"]), mw(new["mw"]), change(old["mw"], new["mw"])])
    rows.append(["total", sum(int(before.unit[name]["flops"]) for name in before.unit),
                 sum(int(after.unit[name]["flops"]) for name in after.unit),
                 f"{sum(before.unit[name]['per cycle'] for name in before.unit):.0f}",
                 f"{sum(after.unit[name]['per cycle'] for name in after.unit):.0f}",
                 mw(before.total), mw(after.total), change(before.total, after.total)])
    out.append("By unit\n-------\n")
    out.append(table(["Unit", "Flops before", "Flops after", "Clocked per cycle before", "Clocked per cycle after",
                      "Before (mW)", "After (mW)", "Change (mW)"], rows))
    out.append("By kind\n-------\n")
    rows = [[kind, mw(before.kind[kind]["mw"]), mw(after.kind[kind]["mw"]),
             change(before.kind[kind]["mw"], after.kind[kind]["mw"])] for kind in KINDS]
    rows.append(["total", mw(before.total), mw(after.total), change(before.total, after.total)])
    rows.append(["core (total less pads)", mw(before.core), mw(after.core), change(before.core, after.core)])
    out.append(table(["Kind", "Before (mW)", "After (mW)", "Change (mW)"], rows))
    return out


def notes(run, label):
    energies = ", ".join(f"{cell} {energy * 1e3:.2f} fJ" for cell, energy in run.energy.items())
    text = [f"{label}: {run.signoff}, clk_core at {run.clock_hz / 1e6:.2f} MHz.\n",
            f"- The clock tree is traced from the pads of {', '.join(('clk_core', 'clk_adc', 'clk_ring'))} through "
            f"buffers, inverters and clock gates to the clock pins. It holds {run.buffers} buffers and "
            f"{run.gates} gates. The gates stay in their own unit, and the buffers outside u_core form the clock "
            f"tree unit.",
            f"- A flop clock pin takes, per toggle, {energies} at a slew of {run.slew * 1e3:.0f} ps (the median at "
            f"flop clock pins in the slow corner setup report), in a holding state with the scan enable low. "
            f"Like sign-off, this adds the unconditional Liberty entry to the conditional ones.",
            f"- For the {run.holding_flops} flops whose Q never toggles, the median is {run.estimated:.2f} fJ per "
            f"clock toggle from the Liberty and {run.measured:.2f} fJ from sign-off (internal power over clock "
            f"toggle rate). Where the estimate exceeds a flop's internal power it is cut to it, which takes "
            f"{run.clamped:.3f} mW off the clock pins." if run.measured else
            "- No flop holds its output through the workload, so the energy is not checked against sign-off.",
            f"- {run.physical} fill, decap and bond pad cells have no netlist instance and are taken from the power "
            f"table alone."]
    if run.strays:
        text.append(f"- Clock nets also pass {len(run.strays)} buffers not named by the tree builder: "
                    f"{', '.join(run.strays[:6])}.")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by kind")
    parser.add_argument("signoff", type=Path, help="sign-off run folder, e.g. build/signoff/abaya_bf")
    parser.add_argument("netlist", type=Path, help="final netlist of the same layout")
    parser.add_argument("--liberty", type=Path, action="append", help="Liberty at the power corner (repeatable)")
    parser.add_argument("--output", type=Path, help="reStructuredText file to write")
    parser.add_argument("--compare", type=Path, nargs=2, metavar=("SIGNOFF", "NETLIST"),
                        help="earlier run to show beside this one")
    parser.add_argument("--clock-slew", type=float, help="slew in ns at which flop clock pins are read")
    args = parser.parse_args()
    try:
        cells = read_cells(args.liberty or default_liberty())
        after = Run(args.signoff, args.netlist, cells, args.clock_slew)
        before = Run(*args.compare, cells, args.clock_slew) if args.compare else None
    except ReportError as error:
        print(f"POWER ERROR {error}", file=sys.stderr)
        return 1

    # REPORT FILE
    if args.output:
        out = ["Power breakdown\n===============\n"]
        if before:
            out.append(notes(before, "Before"))
            out.append(notes(after, "After"))
            out.extend(compare_tables(before, after))
        else:
            out.append(notes(after, "Run"))
            out.extend(single_tables(after))
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(out))

    # SUMMARY
    if before:
        print(f"POWER before core_mw {before.core:.3f} total_mw {before.total:.3f}")
    for kind in KINDS:
        print(f"POWER kind {kind.replace(' ', '_')} {after.kind[kind]['mw']:.3f}")
    print(f"POWER clock_pin_fj holding liberty {after.estimated or 0:.2f} signoff {after.measured or 0:.2f} "
          f"slew_ns {after.slew:.3f} cut_mw {after.clamped:.3f}")
    print(f"POWER total_mw {after.total:.3f}")
    print(f"POWER pad_mw {after.figures['pad_power_mw']:.3f}")
    print(f"POWER core_mw {after.core:.3f}")
    if before:
        print(f"POWER core_change_pct {100 * (after.core - before.core) / before.core:+.1f}")
    if args.output:
        print(f"POWER tables written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
