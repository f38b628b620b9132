import re
from pathlib import Path

# The simulator's words for SDF annotation and timing-check violations, read by scripts/timed_run.py.

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>\S+)\): cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched "
    r"\((?P<cells_missing>\d+) not found, (?P<celltype_mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect>\d+) \((?P<interconnect_applied>\d+) applied, (?P<interconnect_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<timingcheck>\d+) \((?P<timingcheck_applied>\d+) applied\); .*?"
    r"negative delays clamped (?P<clamped>\d+); skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+);"
    r".*?(?P<infeasible>\d+) infeasible(?:; coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully "
    r"annotated \((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default_rows>\d+) path rows at default\))?$", re.M)
NOT_APPLIED = re.compile(r"^poppy: warning: (\S+): (\d+) entries were not applied$", re.M)
CHECK_SUMMARY = re.compile(r"^\[tchk\] timing checks \(notifier x-injection (ON|OFF), unit 1ps\): (\d+) violation", re.M)
REPORT_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"


def annotation(text):
    """Counts of one run's SDF annotation, or None when the run printed none."""
    found = SUMMARY.search(text)
    if found is None:
        return None
    counts = {key: (int(value) if value and value.isdigit() else value) for key, value in found.groupdict().items()}
    counts["not_applied"] = sum(int(count) for _, count in NOT_APPLIED.findall(text))
    return counts


def unapplied(counts):
    """SDF entries that reached no cell, pin or check, by the counts or by the warning, whichever is larger."""
    missed = (counts["cells_missing"] + counts["celltype_mismatch"] + counts["iopath"] - counts["iopath_applied"]
              + counts["interconnect"] - counts["interconnect_applied"] + counts["timingcheck"]
              - counts["timingcheck_applied"] + counts["skipped"] + counts["parse_errors"])
    return max(missed, counts["not_applied"])


def at_default(counts):
    """Instances and model paths that no entry reached."""
    return (counts["bare"] or 0) + (counts["default_rows"] or 0)


def check_total(text):
    """Violations that the simulator counted, and whether the notifiers were active, or None."""
    found = CHECK_SUMMARY.search(text)
    if found is None:
        return None
    return int(found.group(2)), found.group(1) == "ON"


def violations(path, scope):
    """Rows of the violation report as (time in ps, instance below the scope, cell, check, limit in ps)."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != REPORT_HEADER:
        raise ValueError(f"{path}: not a violation report")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or not fields[1].startswith(scope + "."):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        rows.append((int(fields[0]), fields[1][len(scope) + 1:], fields[2], fields[3].lstrip("$"), int(fields[6])))
    return rows
