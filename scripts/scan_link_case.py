"""Writes the scan-link bad case of the timed scan run: one link made to race.

Takes the first scan link, in the SDF's order, whose two flops hang on the same clock buffer and whose
scan input the launching flop's Q drives directly. The launching flop's clock-to-Q paths and the link's
wire become 0, its clock wire 100 ps, and the capturing flop's clock wire 100 ps plus the middle of the
window that the capturing flop's scan-input setup and hold limits leave (rise and fall together), so the
shifted bit changes inside that window. Prints the capturing flop's name, which the refusal must give.
"""
import re
import sys

LINK = re.compile(r"\(INTERCONNECT (\S+)\.Q (\S+)\.SCD \(")
CLOCK = re.compile(r"\(INTERCONNECT (\S+) (\S+)\.CLK \(")
IOPATH = re.compile(r"\(IOPATH CLK Q \([^)]*\) \([^)]*\)\)")
LIMIT = re.compile(r"\((SETUP|HOLD) \((posedge|negedge) SCD\) \(posedge CLK\) \((-?[0-9.]+)::")


def main():
    source_path, output_path = sys.argv[1:3]
    lines = open(source_path).read().split("\n")
    clock_driver = {}
    clock_line = {}
    links = []
    for number, line in enumerate(lines):
        match = CLOCK.search(line)
        if match:
            clock_driver[match.group(2)] = match.group(1)
            clock_line[match.group(2)] = number
        match = LINK.search(line)
        if match:
            links.append((match.group(1), match.group(2), number))
    for launch, capture, number in links:
        if not (launch.endswith("$_DFF_P_") and capture.endswith("$_DFF_P_")):
            continue
        if launch in clock_driver and clock_driver.get(capture) == clock_driver[launch]:
            break
    else:
        sys.exit("SCAN LINK CASE ERROR: no scan link between two flops on one clock buffer")

    def delays(line, value):
        return re.sub(r"\([^()]*\) \([^()]*\)\)$", f"({value}::{value}) ({value}::{value}))", line.rstrip())

    def block(name):
        start = next((index for index, line in enumerate(lines) if line.strip() == f"(INSTANCE {name})"), None)
        if start is None:
            sys.exit(f"SCAN LINK CASE ERROR: no cell entry for {name}")
        end = next((index for index in range(start + 1, len(lines)) if "(INSTANCE " in lines[index]), len(lines))
        return start, end

    start, end = block(capture)
    limits = {}
    for line in lines[start:end]:
        match = LIMIT.search(line)
        if match:
            limits[(match.group(1), match.group(2))] = float(match.group(3))
    if len(limits) != 4:
        sys.exit(f"SCAN LINK CASE ERROR: {capture} has {len(limits)} of the 4 scan-input limits")
    # The data change d, counted from the capturing edge, violates a limit when -setup < d < hold.
    low = max(-limits[("SETUP", edge)] for edge in ("posedge", "negedge"))
    high = min(limits[("HOLD", edge)] for edge in ("posedge", "negedge"))
    if not low < high:
        sys.exit(f"SCAN LINK CASE ERROR: {capture}'s setup and hold windows do not overlap")
    change = (low + high) / 2

    lines[number] = delays(lines[number], "0.0000")
    lines[clock_line[launch]] = delays(lines[clock_line[launch]], "0.1000")
    lines[clock_line[capture]] = delays(lines[clock_line[capture]], f"{0.1 - change:.4f}")
    start, end = block(launch)
    zeroed = 0
    for index in range(start, end):
        if "(TIMINGCHECK" in lines[index]:
            break
        if IOPATH.search(lines[index]):
            lines[index] = IOPATH.sub("(IOPATH CLK Q (0.0000::0.0000) (0.0000::0.0000))", lines[index])
            zeroed += 1
    if not zeroed:
        sys.exit(f"SCAN LINK CASE ERROR: no clock-to-Q path for {launch}")
    open(output_path, "w").write("\n".join(lines))
    print(capture.replace("\\", ""))


if __name__ == "__main__":
    main()
