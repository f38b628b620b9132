#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_data import (ClockTree, Netlist, ReportError, clock_pin_slew, default_liberty, holding_energy, need,
                        pin_activity, read_activity, read_cells, read_report, unit_of)

# An enable counts as always high from this duty, or this share of clock edges passed, on.
ALWAYS_HIGH = 0.999


def read_reasons(path):
    reasons = []
    for count, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise ReportError(f"{path}:{count}: a line needs a pattern and a reason: {line}")
        pattern = re.escape(fields[0]).replace(r"\*", ".*").replace(r"\?", ".")
        reasons.append((fields[0], re.compile(pattern), fields[1].strip()))
    if not reasons:
        raise ReportError(f"{path}: no reasons")
    return reasons


# Spare flops take the nearest clock net, gated or not, so the prefix is that of the largest top-level group.
def common_prefix(names):
    groups = defaultdict(list)
    for name in names:
        groups[name.split(".")[0]].append(name)
    if not groups:
        return "(none)"
    largest = max(groups.values(), key=len)
    prefix = os.path.commonprefix(largest)
    if len(largest) > 1 and "." in prefix:
        prefix = prefix[:prefix.rindex(".") + 1]
    others = len(names) - len(largest)
    return prefix + (f" and {others} more" if others else "")


def constant_level(netlist, cells, net):
    match = re.fullmatch(r"1'b([01])", net)
    if match:
        return int(match.group(1))
    for instance, pin in netlist.loads.get(net, ()):
        cell = cells.get(netlist.cells[instance])
        if cell is not None and pin in cell.outputs and cell.constant is not None:
            return cell.constant
    return None


def main():
    parser = argparse.ArgumentParser(description="Clock gates of a sign-off run and the flops left ungated")
    parser.add_argument("signoff", type=Path, help="sign-off run folder, e.g. build/signoff/abaya_bf")
    parser.add_argument("netlist", type=Path, help="final netlist of the same layout")
    parser.add_argument("--reasons", type=Path, required=True, help="patterns of ungated flops with their reasons")
    parser.add_argument("--liberty", type=Path, action="append", help="Liberty at the power corner (repeatable)")
    parser.add_argument("--output", type=Path, help="reStructuredText file to write")
    parser.add_argument("--clock-slew", type=float, help="slew in ns at which flop clock pins are read")
    args = parser.parse_args()
    failures = []
    try:
        reasons = read_reasons(args.reasons)
        cells = read_cells(args.liberty or default_liberty())
        figures = read_report(args.signoff)
        activity = read_activity(args.signoff)
        netlist = Netlist(args.netlist)
        tree = ClockTree(netlist, cells)
        slew = args.clock_slew if args.clock_slew is not None else clock_pin_slew(args.signoff, cells)
        energy = {}
        for instance, cell_name in netlist.cells.items():
            cell = cells.get(cell_name)
            if cell is not None and cell.is_flop and cell_name not in energy:
                energy[cell_name] = holding_energy(cell, slew)
        scan_duty = activity.get("scan_en", (None, None))[1]
        if scan_duty is None:
            raise ReportError("no activity for the port scan_en")
        if scan_duty > 1 - ALWAYS_HIGH:
            failures.append(f"GATING FAIL scan_en: high for {100 * scan_duty:.1f}% of the workload")

        # SINKS BY GATE
        flops = {name for name, cell in netlist.cells.items() if cell in energy}
        behind = defaultdict(list)
        others = defaultdict(int)
        nested = defaultdict(int)
        for sink, (pin, root, gates) in tree.sinks.items():
            for gate in gates:
                if sink in flops:
                    behind[gate].append(sink)
                else:
                    others[gate] += 1
        for gate, (root, gates) in tree.gates.items():
            for outer in gates:
                nested[outer] += 1

        # GATES
        gate_rows = []
        saved_total = 0.0
        for gate in sorted(tree.gates):
            cell = cells[netlist.cells[gate]]
            pins = netlist.pins[gate]
            root = tree.gates[gate][0]
            clock_rate = pin_activity(activity, gate, cell.gate_pins["clock"])[0]
            gated_rate = pin_activity(activity, gate, cell.gate_pins["out"])[0]
            enable_duty = pin_activity(activity, gate, cell.gate_pins["enable"])[1]
            test_duty = pin_activity(activity, gate, cell.gate_pins["test"])[1] if "test" in cell.gate_pins else 0.0
            passed = gated_rate / clock_rate if clock_rate else 0.0
            stopped = max(clock_rate - gated_rate, 0.0)
            saved = sum(energy[netlist.cells[flop]] for flop in behind[gate]) * stopped * 1e-12 * 1e6
            saved_total += saved
            gate_rows.append([gate, root, len(behind[gate]), others[gate] + nested[gate], common_prefix(behind[gate]),
                              f"{enable_duty:.3f}", f"{100 * passed:.1f}", f"{saved:.1f}"])
            if not behind[gate] and not others[gate] and not nested[gate]:
                failures.append(f"GATING FAIL {gate}: no sinks")
            enable_level = constant_level(netlist, cells, pins.get(cell.gate_pins["enable"], ""))
            if enable_level == 1:
                failures.append(f"GATING FAIL {gate}: enable always high (tied high in the netlist)")
            elif test_duty < 1 - ALWAYS_HIGH and (enable_duty >= ALWAYS_HIGH or passed >= ALWAYS_HIGH):
                failures.append(f"GATING FAIL {gate}: enable always high (duty {enable_duty:.4f}, "
                                f"{100 * passed:.2f}% of edges passed)")
            if "test" in cell.gate_pins:
                if constant_level(netlist, cells, pins.get(cell.gate_pins["test"], "")) == 1:
                    failures.append(f"GATING FAIL {gate}: test enable tied high")
                elif test_duty >= 1 - ALWAYS_HIGH:
                    failures.append(f"GATING FAIL {gate}: test enable high for {100 * test_duty:.1f}% of the workload")

        # UNGATED FLOPS
        ungated = defaultdict(lambda: [0, 0.0])
        unmatched = []
        used = set()
        clock_cells = set(tree.buffers) | set(tree.gates)
        for flop in sorted(flops):
            pin, root, gates = tree.sinks.get(flop, (None, "none", ()))
            if gates:
                continue
            for pattern, compiled, reason in reasons:
                if compiled.fullmatch(flop):
                    group = ungated[unit_of(flop, clock_cells), root, pattern]
                    group[0] += 1
                    group[1] += pin_activity(activity, flop, "CLK")[0] * energy[netlist.cells[flop]] * 1e-9
                    used.add(pattern)
                    break
            else:
                unmatched.append(flop)
        for flop in unmatched[:20]:
            failures.append(f"GATING FAIL {flop}: ungated flop matches no reason")
        if len(unmatched) > 20:
            failures.append(f"GATING FAIL {len(unmatched) - 20} more ungated flops match no reason")
    except ReportError as error:
        print(f"GATING ERROR {error}", file=sys.stderr)
        return 1

    # REPORT FILE
    reason_of = {pattern: reason for pattern, _, reason in reasons}
    ungated_rows = [[unit, root, pattern, count, f"{mw:.3f}", reason_of[pattern]]
                    for (unit, root, pattern), (count, mw) in sorted(ungated.items(), key=lambda item: -item[1][1])]
    if args.output:
        out = ["Clock gating\n============\n",
               f"Run: {args.signoff}, clk_core at {1e3 / figures['period_clk_core_ns']:.2f} MHz. A stopped edge "
               f"saves {min(energy.values()) * 1e3:.2f} to {max(energy.values()) * 1e3:.2f} fJ at each flop "
               f"behind the gate (a holding flop's clock pin at a slew of {slew * 1e3:.0f} ps). Gated clock "
               f"buffers save more, which is not counted here.\n",
               "Gates\n-----\n",
               table(["Gate", "Clock", "Flops", "Other sinks", "Register prefix", "Enable duty", "Edges passed (%)",
                      "Saved (uW)"], gate_rows),
               "Ungated flops\n-------------\n",
               table(["Unit", "Clock", "Pattern", "Flops", "Clock pins (mW)", "Reason"], ungated_rows)]
        if failures:
            out.append("Failures\n--------\n")
            out.extend(f"- {failure}" for failure in failures)
            out.append("")
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(out))

    # SUMMARY
    gated = sum(len(names) for gate, names in behind.items() if not tree.gates[gate][1])
    print(f"GATING gates {len(tree.gates)} flops_gated {gated} flops_ungated "
          f"{sum(count for count, _ in ungated.values()) + len(unmatched)} saved_mw {saved_total / 1e3:.3f}")
    for pattern, _, _ in reasons:
        if pattern not in used:
            print(f"GATING NOTE reason {pattern} matches no ungated flop")
    for failure in failures:
        print(failure)
    if args.output:
        print(f"GATING tables written to {args.output}")
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
