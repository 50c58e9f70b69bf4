"""Clock gate enables off the pick"""
import argparse
import gzip
import re
import sys
from collections import Counter, deque

# Registers of the pick loop
# The pick reads these registers and writes them in the same cycle, so the pick's logic
# lies between their outputs and their inputs. Names follow the flat netlist, in which a
# flop is named after the net on its output: entry k+1 of a column staging tag therefore
# appears as shift_tag of entry k. Synthesis
# merges the column's registered pick into the per-port copies (sent_vc[2:1] into
# port_sent_lane, for example), so those copies belong to the loop too. The slices' own
# copies of the pick (pop_q, send_q) are left out on purpose, because the staging entry
# gates are meant to open from them.
LOOP_REGISTERS = [
    ("eligibility flags", r"u_alloc\.f_(valid|head|tail|drop|port|dateline|vc_ge[12]|port_ge[12]"
                          r"|idle|free|kept|reach_idle|reach_tail2?)\["),
    ("round-robin pointer", r"u_alloc\.sent_vc\["),
    ("registered pick", r"u_alloc\.(sent_(valid|head|tail|drop|port|dateline|release|wanted)"
                        r"|port_sent_(lane|head|tail|release|wanted)|send_port)[\[$]"),
    ("request slots", r"u_alloc\.xbar_req_(valid|port|vc)\["),
    ("staging counts", r"u_staging\.g_vc\[\d+\]\.count\["),
    ("staging tags", r"u_staging\.g_vc\[\d+\]\.(entry\[|g_entry\[\d+\]\.shift_tag\[)"),
]

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("liberty", nargs="*")
args = parser.parse_args()


def fail(text):
    print(f"GATE ENABLE FAIL: {text}")
    sys.exit(1)


def progress(text):
    print(f"check-gate-enables: {text}", flush=True)


def bit_text(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


if not args.liberty:
    fail("no Liberty files given")


# Read the netlist
TOKEN = re.compile(r"""
    \s+ | /\*.*?\*/ | //[^\n]* | \(\*.*?\*\)
    | (?P<id>\\\S+|[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<symbol>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "id" and value.startswith("\\"):
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.assigns = []

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ValueError("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def number(self):
        kind, value = self.tokens[self.position]
        if kind != "number":
            raise ValueError(f"expected a number, found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.number())
        self.take(":")
        low = int(self.number())
        self.take("]")
        return high, low

    def bits_of(self, name, high, low):
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.tokens[self.position]
        if value == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.number())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.position += 1
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 32
            return [("'const", None)] * width
        if kind != "id":
            raise ValueError(f"unexpected '{value}' in a connection")
        self.position += 1
        if self.peek() == "[":
            self.take("[")
            high = int(self.number())
            if self.peek() == ":":
                self.take(":")
                low = int(self.number())
                self.take("]")
                return self.bits_of(value, high, low)
            self.take("]")
            return [(value, high)]
        declared = self.ranges.get(value)
        if declared is None:
            return [(value, None)]
        return self.bits_of(value, *declared)

    def declaration(self, keyword):
        declared = self.range()
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        for name in names:
            if declared is not None:
                self.ranges[name] = declared
            if keyword == "input":
                self.inputs.append(name)
            elif keyword == "output":
                self.outputs.append(name)

    def instance(self, cell_type):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise ValueError(f"instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells.append((name, cell_type, pins))

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                raise ValueError("more than one module; the check reads the flat netlist")
            self.top = self.take()
            self.skip_to(";")
            while self.peek() != "endmodule":
                keyword = self.take()
                if keyword in ("input", "output", "inout", "wire", "reg"):
                    self.declaration(keyword)
                elif keyword == "assign":
                    target = self.expression()
                    self.take("=")
                    source = self.expression()
                    self.take(";")
                    self.assigns.append((target, source))
                else:
                    self.instance(keyword)
            self.take("endmodule")
        if modules == 0:
            raise ValueError("no module")


progress(f"reading {args.netlist}")
try:
    with open(args.netlist) as handle:
        netlist = Netlist(tokenize(handle.read()))
    netlist.parse()
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read {args.netlist}: {error}")
progress(f"{netlist.top}: {len(netlist.cells)} cells, {len(netlist.assigns)} assigns")


# Read the pins of the cells in use
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{|([{}])|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*)')
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')


def read_cell(text, start):
    pins = {}
    sequential = False
    gating = False
    depth = 0
    pin = None
    for match in LIBERTY_ITEM.finditer(text, start):
        group, group_name, brace, attribute, value = match.groups()
        if group:
            depth += 1
            if depth == 2 and group in ("pin", "bus"):
                pin = {"direction": None, "function": False, "clock": False}
                pins[group_name] = pin
            elif depth == 2 and group in SEQUENTIAL_GROUPS:
                sequential = True
        elif brace == "{":
            depth += 1
        elif brace == "}":
            depth -= 1
            if depth == 1:
                pin = None
            if depth == 0:
                break
        elif depth == 1 and attribute == "clock_gating_integrated_cell":
            gating = True
        elif depth == 2 and pin is not None:
            value = value.strip().strip('"')
            if attribute == "direction":
                pin["direction"] = value
            elif attribute == "function":
                pin["function"] = True
            elif attribute == "clock" and value == "true":
                pin["clock"] = True
    outputs = {name for name, pin in pins.items() if pin["direction"] == "output"}
    inputs = {name for name, pin in pins.items() if pin["direction"] == "input"}
    clocks = {name for name, pin in pins.items() if pin["clock"]}
    combinational = not sequential and not gating and bool(outputs) \
        and all(pins[name]["function"] for name in outputs)
    return {"outputs": outputs, "inputs": inputs, "clocks": clocks,
            "combinational": combinational, "gating": gating}


wanted = {cell_type for _, cell_type, _ in netlist.cells}
library = {}
for path in args.liberty:
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in CELL_HEADER.finditer(text):
        if match.group(1) in wanted and match.group(1) not in library:
            library[match.group(1)] = read_cell(text, match.start())
missing = sorted(wanted - set(library))
if missing:
    fail(f"no Liberty for {len(missing)} cell types, for example {' '.join(missing[:5])}")
progress(f"{len(args.liberty)} Liberty files, {len(wanted)} cell types in use")


# Connect drivers and loads
# A driver is a cell output or an input port; each net bit has exactly one.
driver = {}
loads = {}
for port in netlist.inputs:
    declared = netlist.ranges.get(port)
    for bit in netlist.bits_of(port, *declared) if declared else [(port, None)]:
        driver[bit] = ("port", port, None)
cell_by_name = {}
for name, cell_type, pins in netlist.cells:
    cell = library[cell_type]
    cell_by_name[name] = (cell_type, pins)
    for pin, bits in pins.items():
        if pin in cell["outputs"]:
            for bit in bits:
                if bit[0] == "'const":
                    continue
                if bit in driver:
                    fail(f"net {bit_text(bit)} has two drivers")
                driver[bit] = ("cell", name, pin)
        elif pin in cell["inputs"]:
            for bit in bits:
                loads.setdefault(bit, []).append((name, pin))
        else:
            fail(f"{cell_type} has no pin {pin} in the Liberty ({name})")
for number, (target, source) in enumerate(netlist.assigns):
    if len(target) != len(source):
        fail(f"assign {number} joins {len(source)} bits to {len(target)}")
    name = f"assign {number}"
    cell_by_name[name] = ("assign", {"A": source, "Y": target})
    for bit in target:
        if bit in driver:
            fail(f"net {bit_text(bit)} has two drivers")
        driver[bit] = ("cell", name, "Y")
    for bit in source:
        loads.setdefault(bit, []).append((name, "A"))
library["assign"] = {"outputs": {"Y"}, "inputs": {"A"}, "clocks": set(),
                     "combinational": True, "gating": False}


def is_combinational(name):
    return library[cell_by_name[name][0]]["combinational"]


def input_bits(name, data_only=False):
    cell_type, pins = cell_by_name[name]
    cell = library[cell_type]
    for pin, bits in pins.items():
        if pin in cell["inputs"] and not (data_only and pin in cell["clocks"]):
            for bit in bits:
                yield bit


def output_bits(name):
    cell_type, pins = cell_by_name[name]
    for pin, bits in pins.items():
        if pin in library[cell_type]["outputs"]:
            for bit in bits:
                yield bit


def input_cone(start_bits):
    """Combinational cells behind the bits, their sources, and the way back to each source"""
    cells = set()
    sources = {}
    seen = set(start_bits)
    queue = deque((bit, None) for bit in start_bits)
    via = {}
    while queue:
        bit, after = queue.popleft()
        if bit[0] == "'const":
            continue
        source = driver.get(bit)
        if source is None:
            fail(f"net {bit_text(bit)} has no driver")
        kind, name, _ = source
        if kind == "port":
            sources.setdefault(f"port {name}", after)
            continue
        if not is_combinational(name):
            sources.setdefault(name, after)
            continue
        if name in cells:
            continue
        cells.add(name)
        via[name] = after
        for following in input_bits(name):
            if following not in seen:
                seen.add(following)
                queue.append((following, name))
    return cells, sources, via


def way_back(via, source_after):
    steps = []
    name = source_after
    while name is not None:
        steps.append(name)
        name = via.get(name)
    return steps


# Find the clock gates and the loop registers
gates = [name for name, cell_type, _ in netlist.cells if library[cell_type]["gating"]]
if not gates:
    fail(f"no clock gate in {args.netlist}")
gate_types = Counter(cell_by_name[name][0] for name in gates)
progress(f"{len(gates)} clock gates ({', '.join(f'{count} {kind}' for kind, count in gate_types.items())})")

registers = [name for name, cell_type, _ in netlist.cells
             if not library[cell_type]["combinational"] and not library[cell_type]["gating"]]
loop = {}
for label, pattern in LOOP_REGISTERS:
    matched = [name for name in registers if re.match(pattern, name)]
    if not matched:
        fail(f"the pattern of the {label} ({pattern}) matches no register")
    progress(f"{label}: {len(matched)} registers")
    for name in matched:
        loop[name] = label

# Collect the pick logic
# It is the logic between the loop registers: ahead of their data inputs and behind their outputs.
ahead, _, _ = input_cone([bit for name in loop for bit in input_bits(name, data_only=True)])
behind = set()
reached = Counter()
enables_hit = []
queue = deque(bit for name in loop for bit in output_bits(name))
seen = set(queue)
while queue:
    bit = queue.popleft()
    for name, pin in loads.get(bit, []):
        cell = library[cell_by_name[name][0]]
        if cell["gating"] and pin not in cell["clocks"]:
            enables_hit.append((name, pin))
        if not cell["combinational"]:
            reached[name] += 1
            continue
        if name in behind:
            continue
        behind.add(name)
        for following in output_bits(name):
            if following not in seen:
                seen.add(following)
                queue.append(following)
pick_logic = ahead & behind
progress(f"pick logic: {len(pick_logic)} cells; fan-out of the loop registers: {len(behind)} cells "
         f"to {len(reached)} registers and gates")

# Trace each gate's enables
problems = []
sizes = []
source_names = Counter()
with open(args.report, "w") as report:
    report.write("gate\tenable cone cells\tsources\tpick logic cells\tloop registers\n")
    for gate in sorted(gates):
        cell_type, pins = cell_by_name[gate]
        cell = library[cell_type]
        enable_bits = [bit for pin, bits in pins.items()
                       if pin in cell["inputs"] and pin not in cell["clocks"] for bit in bits]
        cells, sources, via = input_cone(enable_bits)
        in_loop = sorted(name for name in sources if name in loop)
        in_pick = cells & pick_logic
        sizes.append(len(cells))
        source_names.update({re.sub(r"\[\d+\]", "[*]", name.split("$")[0]) for name in sources})
        report.write(f"{gate}\t{len(cells)}\t{len(sources)}\t{len(in_pick)}\t{' '.join(in_loop)}\n")
        if in_loop:
            groups = Counter(loop[name] for name in in_loop)
            first = min(in_loop, key=lambda name: len(way_back(via, sources[name])))
            steps = way_back(via, sources[first])[::-1]
            shown = " <- ".join(steps[:6]) + (" <- ..." if len(steps) > 6 else "")
            problems.append(f"enable of {gate} depends on {len(in_loop)} pick-loop registers "
                            f"({', '.join(f'{label} {count}' for label, count in groups.items())}) "
                            f"and {len(in_pick)} cells of pick logic")
            problems.append(f"shortest way back: {gate} <- {shown} <- {first}")

sizes.sort()
progress(f"enable cones: {min(sizes)} to {max(sizes)} cells, median {sizes[len(sizes) // 2]}, "
         f"{sum(sizes)} in all; report in {args.report}")
for name, count in source_names.most_common(12):
    progress(f"  source {name}: {count} cones")
for name, pin in enables_hit:
    problems.append(f"fan-out of the loop registers reaches {name}/{pin}")

if problems:
    for problem in problems[:10]:
        print(f"GATE ENABLE FAIL: {problem}")
    if len(problems) > 10:
        print(f"GATE ENABLE FAIL: {len(problems)} findings in all")
    sys.exit(1)
print(f"GATE ENABLE PASS: {len(gates)} clock gates, no enable in the fan-out of {len(loop)} "
      f"pick-loop registers ({len(pick_logic)} cells of pick logic)")
