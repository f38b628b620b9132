#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "bist_netlist_tb.sv"
ENGINES = ["u_ring_0", "u_ring_1", "u_ring_2", "u_ring_3", "u_ring_4", "u_ring_5", "u_ring_6", "u_ring_7",
           "u_replica", "u_result_up", "u_result_dn"]
MARCH_READS = 5120      # March C- on both backgrounds, and as many writes
ALL_DONE = (1 << len(ENGINES)) - 1

# One case with every memory good, then one for each engine with a data bit of its macro stuck.
CASES = {"good": None}
CASES.update({name[2:]: engine for engine, name in enumerate(ENGINES)})

CASE_LINE = re.compile(r"^BIST CASE (none|\d+): (?:no bit stuck|(\S+) A_DOUT\[(\d+)\] stuck at ([01]))$", re.M)
STATUS_LINE = re.compile(r"^BIST STATUS ([0-9a-fxz]{8}) after (\d+) polls, ([\d.]+) us from the start$", re.M)
ENGINE_LINE = re.compile(r"^BIST ENGINE (\d+) (\S+) done ([01xz]) failed ([01xz]) enabled (\d+) cycles "
                         r"reads (\d+) writes (\d+) unknown (\d+)$", re.M)
IRQ_LINE = re.compile(r"^BIST IRQ ring_irq ([01xz]) after the run$", re.M)
DELAY_LINE = re.compile(r"^BIST DELAY ring_sdo ([\d.]+) ns after clk_ring at most, (\w+) models$", re.M)


class CaseError(Exception):
    pass


def simulate(simulator, testbench, netlist, name, log, timeout, case_option):
    """Runs one case and returns the simulator's status and the log text."""
    engine = CASES[name]
    stuck = "none" if engine is None else str(engine)
    command = shlex.split(simulator) + [str(testbench), netlist, f"+stuck={stuck}"]
    if case_option:
        command += shlex.split(case_option.format(log=Path(log).with_suffix("")))
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CaseError(f"the simulator does not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CaseError(f"no end within {timeout} s, see {log}")
    return status, Path(log).read_text(errors="replace")


def judge(name, status, text, log, interrupt, timed):
    """Checks one case's log and returns its summary."""
    engine = CASES[name]
    errors = [line for line in text.splitlines() if line.startswith("BIST ERROR")]

    case = CASE_LINE.search(text)
    if case is None:
        raise CaseError(f"no case line in {log} (simulator status {status})")
    if case.group(1) != ("none" if engine is None else str(engine)):
        raise CaseError(f"the run took case {case.group(1)}, see {log}")
    if engine is not None and case.group(2) != ENGINES[engine]:
        raise CaseError(f"the run stuck a bit of {case.group(2)}, not {ENGINES[engine]}")
    stuck = "" if engine is None else f" with A_DOUT[{case.group(3)}] stuck at {case.group(4)}"

    found = STATUS_LINE.search(text)
    if found is None:
        raise CaseError(f"no BIST_STATUS line in {log} (simulator status {status})")
    if re.search(r"[xz]", found.group(1)):
        raise CaseError(f"BIST_STATUS reads {found.group(1)}")
    value = int(found.group(1), 16)
    done = value & 0x7FF
    failed = (value >> 16) & 0x7FF
    expected = 0 if engine is None else 1 << engine
    if value >> 31:
        raise CaseError(f"BIST still busy (BIST_STATUS {found.group(1)})")
    if done != ALL_DONE:
        missing = [ENGINES[k] for k in range(len(ENGINES)) if not done >> k & 1]
        raise CaseError(f"{', '.join(missing)} not done (BIST_STATUS {found.group(1)})")
    if engine is not None and not failed >> engine & 1:
        raise CaseError(f"{ENGINES[engine]} reported no failure{stuck} (BIST_STATUS {found.group(1)})")
    if failed != expected:
        wrong = [ENGINES[k] for k in range(len(ENGINES)) if (failed ^ expected) >> k & 1 and k != engine]
        raise CaseError(f"{', '.join(wrong)} failed on a good memory (BIST_STATUS {found.group(1)})")

    # Each engine's line must agree with the status word and show the whole march at the macro pins.
    engines = {int(number): rest for number, *rest in ENGINE_LINE.findall(text)}
    if sorted(engines) != list(range(len(ENGINES))):
        raise CaseError(f"engine lines for {sorted(engines)} in {log}, not 0 to {len(ENGINES) - 1}")
    cycles = set()
    for number, (label, engine_done, engine_failed, enabled, reads, writes, unknown) in engines.items():
        if label != ENGINES[number]:
            raise CaseError(f"engine {number} is named {label} in {log}")
        if engine_done != "1" or engine_failed != str(expected >> number & 1):
            raise CaseError(f"engine {number} line disagrees with BIST_STATUS in {log}")
        if int(reads) != MARCH_READS or int(writes) != MARCH_READS or int(unknown) != 0:
            raise CaseError(f"{label} made {reads} reads, {writes} writes and {unknown} unknown accesses "
                            f"on its BIST port, expected {MARCH_READS} each")
        cycles.add(int(enabled))

    # Revision 2 raises ring_irq at the end of the run when IRQ_ENABLE bit 1 is set.
    if interrupt:
        irq = IRQ_LINE.search(text)
        if irq is None:
            raise CaseError(f"no ring_irq line in {log}")
        if irq.group(1) != "1":
            raise CaseError(f"ring_irq is {irq.group(1)} after the run with IRQ_ENABLE bit 1 set")

    delay = DELAY_LINE.search(text)
    if delay is None:
        raise CaseError(f"no delay line in {log}")
    if timed and (float(delay.group(1)) == 0.0 or delay.group(2) != "timed"):
        raise CaseError(f"not a timed run: ring_sdo {delay.group(1)} ns after clk_ring, {delay.group(2)} models")
    if not timed and (float(delay.group(1)) != 0.0 or delay.group(2) != "functional"):
        raise CaseError(f"not a zero-delay run: ring_sdo {delay.group(1)} ns after clk_ring, "
                        f"{delay.group(2)} models")
    if errors or status != 0 or not re.search(r"^BIST PASS$", text, re.M):
        raise CaseError(f"the bench reports {len(errors)} errors and the simulator status {status}, see {log}")

    span = "/".join(str(count) for count in sorted(cycles))
    if engine is None:
        outcome = f"all {len(ENGINES)} engines passed"
    else:
        outcome = f"{ENGINES[engine]} failed{stuck}, the other {len(ENGINES) - 1} passed"
    return (f"BIST_STATUS {found.group(1)}, {outcome}, {span} clk_core cycles on each BIST port, "
            f"busy clear {float(found.group(3)):.1f} us after the start" + (", ring_irq set" if interrupt else ""))


def run_case(arguments, name):
    """Returns the case's name, whether it passed, its summary and the bench's error lines."""
    log = Path(arguments.log_dir) / f"{name}.log"
    started = time.monotonic()
    text = ""
    try:
        status, text = simulate(arguments.simulator, arguments.testbench, arguments.netlist, name, log, arguments.timeout,
                                arguments.case_option)
        summary = judge(name, status, text, log, arguments.interrupt, arguments.timed)
        passed = True
        summary = f"{summary}, {time.monotonic() - started:.0f} s"
    except (CaseError, OSError) as error:
        passed = False
        summary = str(error)
    errors = [line for line in text.splitlines() if line.startswith("BIST ERROR")]
    return name, passed, summary, errors[:10]


def main():
    parser = argparse.ArgumentParser(description="Runs every BIST engine of a netlist over the register ring, "
                                                 "on good memories and with one SRAM data bit stuck per case.")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the sources and plusargs are added")
    parser.add_argument("--log-dir", required=True, help="folder for the simulation log of each case")
    parser.add_argument("--parallel", type=int, default=1, help="cases that run side by side")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one case")
    parser.add_argument("--testbench", default=str(TESTBENCH), help="bench, release 1.0's by default")
    parser.add_argument("--interrupt", action="store_true", help="every case must end with ring_irq set (revision 2)")
    parser.add_argument("--timed", action="store_true", help="the simulator annotates delays, so ring_sdo must lag clk_ring")
    parser.add_argument("--case-option", help="simulator option for each case, in which {log} stands for the case's log "
                                              "without its suffix")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        sys.exit(f"BIST ERROR no netlist {arguments.netlist}")
    Path(arguments.log_dir).mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, arguments.parallel)) as pool:
        results = list(pool.map(lambda name: run_case(arguments, name), CASES))

    failures = 0
    for name, passed, summary, errors in results:
        for line in errors:
            print(f"{name}: {line}")
        if passed:
            print(f"{name}: {summary}")
        else:
            failures += 1
            print(f"BIST ERROR {name}: {summary}")
    if len(results) != len(CASES):
        sys.exit(f"BIST ERROR {len(results)} results for {len(CASES)} cases")
    if failures:
        sys.exit(f"BIST ERROR {failures} of {len(CASES)} cases failed on {arguments.netlist}")
    models = "annotated delays with the kit's timed models" if arguments.timed else "zero delay with the kit's functional models"
    print(f"BIST PASS: {len(CASES)} cases on {arguments.netlist}, {models}, {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        sys.exit(f"BIST ERROR {error}")
