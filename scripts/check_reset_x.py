#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "reset_x_tb.sv"
OUTPUTS = 7     # adc_gain_stb, adc_gain_ch, adc_gain, ring_sdo, ring_sfo, ring_irq, scan_out


def fail(text):
    sys.exit(f"reset check failed: {text}")


def main():
    parser = argparse.ArgumentParser(description="Four-state run through the resets: nothing watched may stay unknown.")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the sources are added")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--internal", action="store_true", help="the design is the RTL, so its internal signals are watched too")
    parser.add_argument("--scan-out-low", action="store_true", help="scan_out must also read 0, as test_mode is low")
    parser.add_argument("sources", nargs="+", help="design sources: the RTL or one netlist")
    arguments = parser.parse_args()

    for source in arguments.sources:
        if not Path(source).is_file():
            fail(f"no source {source}")
    command = shlex.split(arguments.simulator) + [str(TESTBENCH)] + arguments.sources
    if arguments.scan_out_low:
        command.append("+scan_out_low")
    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"the simulator does not start: {error}")
    text = Path(arguments.log).read_text()
    for line in text.splitlines():
        if line.startswith("RESET ERROR"):
            print(line)
    if status != 0:
        fail(f"the simulation ended with status {status}, see {arguments.log}")

    # A watch list that shrank, or a bind that found no clock gate, would pass on nothing.
    watched = re.search(r"^RESET watched (\d+) signals and (\d+) clock gates for (\d+) ns$", text, re.M)
    if watched is None:
        fail(f"no summary line in {arguments.log}")
    signals, gates, length = (int(value) for value in watched.groups())
    if signals <= OUTPUTS and arguments.internal or signals < OUTPUTS:
        fail(f"only {signals} signals watched")
    if gates == 0:
        fail("no clock gate watched")
    if not re.search(r"^RESET FRAME ring_sfr high for \d+ clk_ring cycles from [\d.]+ ns$", text, re.M):
        fail(f"no ring frame in {arguments.log}")
    if arguments.scan_out_low and not re.search(r"^RESET scan_out checked for 0000 with 0 errors$", text, re.M):
        fail(f"scan_out was not checked for 0000 or did not hold it, see {arguments.log}")
    if not re.search(r"^RESET PASS$", text, re.M):
        fail(f"no pass line in {arguments.log}")
    held = ", scan_out held at 0000" if arguments.scan_out_low else ""
    print(f"reset check passed: {signals} signals ({OUTPUTS} output groups) and {gates} clock gates known "
          f"for {length} ns after every reset's minimum length, with one ring frame{held}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
