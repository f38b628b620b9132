import json
import os
import re
import statistics
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_adc", "clk_ring")
POWER_CORNER = "slow_1p08V_125C"

# Units by instance name, first match wins. Clock-tree cells outside u_core are taken out before these.
UNITS = (
    ("capture", r"u_core\.(u_capture|u_adc_frontend|u_fifo)\."),
    ("sample rings", r"u_core\.u_ring_\d+\."),
    ("correlator lanes", r"u_core\.u_correlator\.lane\[\d+\]\."),
    ("replica", r"u_core\.u_correlator\.u_replica\."),
    ("results", r"u_core\.u_correlator\.(u_result_(up|dn)\.|bank_(up|dn)\[)"),
    ("correlator control", r"u_core\.u_correlator\."),
    ("peak", r"u_core\.u_peak_unit\."),
    ("phase", r"u_core\.u_phase_unit\."),
    ("register ring", r"u_core\.u_register_ring\."),
    ("BIST", r"u_core\.u_bist_\w+\."),
    ("reset", r"u_core\.u_reset_control\."),
    ("core glue", r"u_core\."),
    ("pads", r"u_pad_|IO_BOND_u_pad_"),
)
UNIT_NAMES = [name for name, _ in UNITS[:-1]] + ["clock tree", "pads", "other"]

# Cells without signal pins, which the Verilog netlist leaves out.
PHYSICAL_CELLS = r"sg13g2_(fill|decap)_\d+|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+"
SRAM_CELLS = r"RM_IHPSG13_\w+"
PAD_CELLS = r"sg13g2_IOPad\w+"


class ReportError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    return path


def unit_of(name, clock_cells):
    if name in clock_cells and not re.match(r"u_core\.|u_pad_", name):
        return "clock tree"
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def other_group(name):
    return re.sub(r"\d+", "*", name.split("_u_core")[0])


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    length = len(text)
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ReportError(f"unparsed Liberty text near: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word
        if position >= length:
            return


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(need(path).read_text(errors="replace")))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ReportError(f"{path}: unparsed Liberty, expected '{token}' and found '{found}'")
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attributes[name] = tokens[position]
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ReportError(f"{path}: unparsed Liberty statement at '{name}'")

    top = Group("file", [])
    try:
        body(top)
    except IndexError:
        raise ReportError(f"{path}: Liberty ends inside a group")
    if position != len(tokens):
        raise ReportError(f"{path}: unparsed Liberty text after the library")
    return top


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.pins = {}
        for pin in group.find("pin"):
            for name in pin.args:
                self.pins[name] = pin
        self.inputs = {name for name, pin in self.pins.items() if pin.attributes.get("direction") == "input"}
        self.outputs = {name for name, pin in self.pins.items() if pin.attributes.get("direction") == "output"}
        self.is_flop = bool(group.find("ff"))
        self.is_latch = bool(group.find("latch"))
        self.is_gate = "clock_gating_integrated_cell" in group.attributes
        self.clock_pins = {name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true"}
        self.gate_pins = {}
        for name, pin in self.pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin", "clock_gate_test_pin"):
                if pin.attributes.get(role) == "true":
                    self.gate_pins[role.split("_")[2]] = name
        functions = {name: self.pins[name].attributes.get("function", "").strip() for name in self.outputs}
        self.constant = None
        self.repeats = False
        if len(self.outputs) == 1 and not self.is_flop and not self.is_latch:
            function = functions[next(iter(self.outputs))]
            if function in ("1", "0"):
                self.constant = int(function)
            elif re.fullmatch(r"!?\(?\w+\)?'?", function) and len(self.inputs) == 1:
                self.repeats = True

    def clock_entries(self, slew):
        pin = next(iter(self.clock_pins))
        entries = []
        for power in self.pins[pin].find("internal_power"):
            energies = [table_value(table, slew) for side in ("rise_power", "fall_power") for table in power.find(side)]
            if energies:
                entries.append((power.attributes.get("when"), sum(energies) / len(energies)))
        return entries

    def clock_energy(self, slew, state):
        return sum(energy * (1.0 if when is None else probability(when, state))
                   for when, energy in self.clock_entries(slew))


def table_value(table, slew):
    values = [float(value) for row in table.attributes["values"] for value in row.split(",")]
    if "index_1" not in table.attributes:
        return values[0]
    index = [float(value) for value in table.attributes["index_1"][0].split(",")]
    values = values[:len(index)]
    if slew <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if slew <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (slew - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])


# Liberty 'when' expressions: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor.
# State values are probabilities of a high pin, taken as independent like sign-off does. Pins that the state
# leaves open are high half of the time.
def probability(expression, state):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    total = 0.0
    for bits in range(2 ** len(names)):
        values = {name: (bits >> position) & 1 for position, name in enumerate(names)}
        weight = 1.0
        for name, value in values.items():
            high = state.get(name, 0.5)
            weight *= high if value else 1 - high
        if weight and evaluate(expression, values):
            total += weight
    return total


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            result = not primary()
        elif token == "(":
            result = disjunction()
            position += 1
        elif token in ("0", "1"):
            result = token == "1"
        else:
            result = bool(values[token])
        while position < len(tokens) and tokens[position] == "'":
            result = not result
            position += 1
        return result

    def conjunction():
        nonlocal position
        result = primary()
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            result = primary() and result
        return result

    def disjunction():
        nonlocal position
        result = conjunction()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            right = conjunction()
            result = (result != right) if operator == "^" else (result or right)
        return result

    return disjunction()


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).find("library"):
            for group in library.find("cell"):
                cells[group.args[0]] = Cell(group)
    return cells


def default_liberty():
    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise ReportError("FLOW_HOME and PDK_ROOT must be set, or the Liberty files given with --liberty")
    return [Path(flow) / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{POWER_CORNER}.lib",
            Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]


# The clock pin of a flop that holds its state in the functional mode: scan enable low, out of reset, D equal to Q.
# Sign-off adds the unconditional entry to the conditional ones, so it is counted here in the same way.
def holding_energy(cell, slew):
    energies = []
    for value in (0, 1):
        state = {"D": value, "Q": value, "SCE": 0, "RESET_B": 1, "SET_B": 1, "SCD": value}
        energies.append(cell.clock_energy(slew, state))
    return sum(energies) / len(energies)


# NETLIST
NETLIST_TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|([(){},;.]))")


def constant_bits(text, path):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    try:
        number = int(value[1:].replace("_", ""), base)
    except ValueError:
        raise ReportError(f"{path}: constant {text} has unknown bits")
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = need(path)
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.loads = defaultdict(list)
        self.parse()

    def tokens(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", self.path.read_text(errors="replace"), flags=re.S)
        position = 0
        length = len(text)
        result = []
        while position < length:
            match = NETLIST_TOKEN.match(text, position)
            if not match or match.end() == position:
                if not text[position:].strip():
                    break
                raise ReportError(f"{self.path}: unparsed netlist text near: {text[position:position + 60]!r}")
            position = match.end()
            escaped, constant, word, select, punctuation = match.groups()
            if escaped is not None:
                result.append(("name", escaped[1:]))
            elif constant is not None:
                result.extend(("name", bit) for bit in constant_bits(constant, self.path))
            elif word is not None:
                result.append(("name", word))
            elif select is not None and result and result[-1][0] == "name" and not text[match.start()].isspace():
                result[-1] = ("name", result[-1][1] + select)
            elif select is not None:
                result.append(("range", select))
            else:
                result.append(("punctuation", punctuation))
        return result

    def parse(self):
        tokens = self.tokens()
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ("punctuation", ";"):
                statements.append(current)
                current = []
        if current != [("name", "endmodule")]:
            raise ReportError(f"{self.path}: unparsed text at the end: {' '.join(text for _, text in current[:8])}")
        modules = 0
        for statement in statements:
            head = statement[0][1]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise ReportError(f"{self.path}: more than one module, the netlist must be flat")
            elif head in ("input", "output", "inout"):
                self.declare_ports(statement)
            elif head == "wire":
                continue
            elif statement[0][0] == "name" and len(statement) > 3 and statement[1][0] == "name":
                self.instance(statement)
            else:
                raise ReportError(f"{self.path}: unparsed statement: {' '.join(text for _, text in statement[:8])}")

    def declare_ports(self, statement):
        direction = statement[0][1]
        bits = [""]
        for kind, text in statement[1:]:
            if kind == "range":
                high, low = (int(value) for value in text[1:-1].split(":"))
                bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            elif kind == "name":
                for bit in bits:
                    self.ports[text + bit] = direction

    def instance(self, statement):
        cell = statement[0][1]
        name = statement[1][1]
        if name in self.cells:
            raise ReportError(f"{self.path}: instance {name} is declared twice")
        self.cells[name] = cell
        pins = {}
        position = 3
        end = len(statement) - 2
        if statement[2] != ("punctuation", "(") or statement[-2:] != [("punctuation", ")"), ("punctuation", ";")]:
            raise ReportError(f"{self.path}: unparsed instance {name}")
        while position < end:
            if statement[position] == ("punctuation", ","):
                position += 1
                continue
            if statement[position] != ("punctuation", ".") or statement[position + 2] != ("punctuation", "("):
                raise ReportError(f"{self.path}: unparsed connection of {name}")
            pin = statement[position + 1][1]
            position += 3
            nets = []
            depth = 1
            while depth:
                kind, text = statement[position]
                if text == "(":
                    depth += 1
                elif text == ")":
                    depth -= 1
                elif kind == "name":
                    nets.append(text)
                position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.pins[name] = pins
        for pin, net in pins.items():
            self.loads[net].append((name, pin))


# CLOCK TREE
class ClockTree:
    def __init__(self, netlist, cells):
        self.buffers = {}
        self.gates = {}
        self.sinks = {}
        self.netlist = netlist
        for root in CLOCK_PORTS:
            if root not in netlist.ports:
                raise ReportError(f"{netlist.path}: no clock port {root}")
            self.trace(root, root, cells, ())

    def trace(self, net, root, cells, gates):
        pending = [(net, gates)]
        seen = set()
        while pending:
            net, gates = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, ()):
                cell = cells.get(self.netlist.cells[instance])
                if cell is None or pin not in cell.inputs:
                    if cell is not None and pin in cell.outputs:
                        continue
                    self.sinks.setdefault(instance, (pin, root, gates))
                    continue
                if cell.is_gate and pin == cell.gate_pins.get("clock"):
                    self.gates[instance] = (root, gates)
                    output = self.netlist.pins[instance].get(cell.gate_pins["out"])
                    if output:
                        pending.append((output, gates + (instance,)))
                elif cell.repeats:
                    self.buffers[instance] = (root, gates)
                    for output in cell.outputs:
                        if self.netlist.pins[instance].get(output):
                            pending.append((self.netlist.pins[instance][output], gates))
                else:
                    self.sinks.setdefault(instance, (pin, root, gates))


# SIGN-OFF RESULTS
def read_report(signoff):
    path = need(Path(signoff) / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise ReportError(f"{path}: {error}")
    # A run of the power check alone records no period, so the workload's clock comes from design.json.
    if "period_clk_core_ns" not in figures:
        design = need(Path("design.json"))
        clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(design.read_text())["clocks"]}
        figures["period_clk_core_ns"] = clocks.get("clk_core")
    for name in ("power_mw", "pad_power_mw", "period_clk_core_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f"{path}: no figure {name}")
    return figures


def read_instances(signoff):
    path = need(Path(signoff) / "power" / "instances.tsv")
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    rows = {}
    with path.open() as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise ReportError(f"{path}: missing column {', '.join(missing)}")
        where = [header.index(column) for column in columns]
        for count, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{count}: unparsed line: {line[:120]}")
            try:
                rows[fields[where[0]]] = (fields[where[1]], *(float(fields[index]) for index in where[2:]))
            except ValueError:
                raise ReportError(f"{path}:{count}: unparsed line: {line[:120]}")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(signoff):
    path = need(Path(signoff) / "activity" / "activity.tcl")
    activity = {}
    tail = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY_LINE.fullmatch(line)
        if match and not tail:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ReportError(f"{path}:{count}: unparsed line: {line[:120]}")
        elif line.startswith("foreach ") or tail:
            # The lines after the table apply it to the design.
            tail = True
        elif line.strip():
            raise ReportError(f"{path}:{count}: unparsed line: {line[:120]}")
    if not activity:
        raise ReportError(f"{path}: no activity lines")
    return activity


def pin_activity(activity, instance, pin):
    value = activity.get(f"{instance}.{pin}")
    if value is None:
        raise ReportError(f"no activity for pin {instance}.{pin}")
    return value


CLOCK_SLEW_LINE = re.compile(r"\s+(\d+\.\d+)\s+-?\d+\.\d+\s+-?\d+\.\d+ [\^v] (\S+)/(\w+) \((\S+)\)")


def clock_pin_slew(signoff, cells):
    path = need(Path(signoff) / "timing" / "func" / POWER_CORNER / "setup.rpt")
    slews = []
    for line in path.read_text().splitlines():
        match = CLOCK_SLEW_LINE.fullmatch(line)
        if match and match.group(4) in cells and cells[match.group(4)].is_flop \
                and match.group(3) in cells[match.group(4)].clock_pins:
            slews.append(float(match.group(1)))
    if not slews:
        raise ReportError(f"{path}: no flop clock pin on any path")
    return statistics.median(slews)
