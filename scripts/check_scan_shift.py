#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
CHAINS = 4


def fail(text):
    sys.exit(f"scan shift check failed: {text}")


def read_chains(path):
    """Flop names of every chain in shift order, from the stitcher's record."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 5 and words[0] == "chain" and words[2] == "lockup":
            continue
        if len(words) != 5 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit():
            fail(f"{path}:{number}: cannot read: {line}")
        flops = chains.setdefault(int(words[1]), [])
        if int(words[2]) != len(flops) + 1:
            fail(f"{path}:{number}: flop {words[2]} of chain {words[1]} follows flop {len(flops)}")
        flops.append(words[3].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def netlist_flops(path, spare_prefix, listed):
    """Scan flop instances of the netlist, less the spare flops that sit on no chain. A spare flop that
    an ECO has put to use is on a chain of the record."""
    text = Path(path).read_text()
    names = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(", text, re.M)
    if not names:
        fail(f"no scan flop in {path}")
    return {name for name in names if not name.startswith(spare_prefix) or name in listed}


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the sources and plusargs are added")
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--pattern", choices=["random", "alternating"], default="random",
                        help="bits shifted into every chain: the chain's own LFSR stream, or 0101")
    parser.add_argument("--vcd", help="dump of the nets over the last shift cycles, for power")
    parser.add_argument("--vcd-cycles", type=int, default=200, help="shift cycles in the dump")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain record of the stitcher")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    listed = {name for names in chains.values() for name in names}
    flops = netlist_flops(arguments.netlist, arguments.spare_prefix, listed)
    for name in sorted(flops - listed)[:10]:
        print(f"MISS {name}: scan flop of the netlist on no chain of the record")
    for name in sorted(listed - flops)[:10]:
        print(f"MISS {name}: on a chain of the record, not a scan flop of the netlist")
    if flops != listed:
        fail(f"{len(flops - listed)} flops on no chain, {len(listed - flops)} chain entries not in the netlist")

    # SIMULATION
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    command = shlex.split(arguments.simulator) + [str(TESTBENCH), arguments.netlist]
    command += [f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)]
    if arguments.pattern != "random":
        command.append(f"+pattern={arguments.pattern}")
    if arguments.vcd:
        vcd = Path(arguments.vcd).resolve()
        vcd.parent.mkdir(parents=True, exist_ok=True)
        vcd.unlink(missing_ok=True)
        command += [f"+vcd={vcd}", f"+vcd_cycles={arguments.vcd_cycles}"]
    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"the simulator does not start: {error}")
    text = Path(arguments.log).read_text()
    for line in text.splitlines():
        if line.startswith("SCAN ERROR"):
            print(line)
    if status != 0:
        fail(f"the simulation ended with status {status}, see {arguments.log}")
    checked = dict(re.findall(r"^SCAN CHAIN (\d+ length \d+) checked (\d+) bits$", text, re.M))
    for chain, length in enumerate(lengths):
        bits = checked.get(f"{chain} length {length}")
        if bits is None or int(bits) < length:
            fail(f"chain {chain}: the simulation reports no full check of {length} flops, see {arguments.log}")
    if not re.search(r"^SCAN PASS$", text, re.M):
        fail(f"no pass line in {arguments.log}")
    print(f"scan shift passed: chains of {', '.join(map(str, lengths))} flops, each shifted through "
          f"with its own pattern and checked bit for bit at scan_out")

    # ACTIVITY DUMP
    if arguments.vcd:
        window = re.search(r"^SCAN VCD \S+ pattern (\w+) cycles (\d+) from ([\d.]+) ns to ([\d.]+) ns$", text, re.M)
        if not window or not vcd.is_file() or vcd.stat().st_size == 0:
            fail(f"the simulation wrote no dump {vcd}, see {arguments.log}")
        pattern, cycles, start, end = window.groups()
        if pattern != arguments.pattern or int(cycles) != arguments.vcd_cycles:
            fail(f"the dump holds {cycles} cycles of the {pattern} pattern, not {arguments.vcd_cycles} of {arguments.pattern}")
        print(f"scan shift dump: {vcd}, {pattern} pattern, {cycles} cycles from {start} to {end} ns")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
