#!/usr/bin/env python3
# Nets of a mapped netlist found by their function
#
# Synthesis flattens the decoders into the logic around them, so the signals that the
# patch must reach have no names in the netlist. Each target is a function of register
# outputs and input ports. Every register output and port gets random words, the netlist
# is evaluated bit-parallel with the Liberty functions, and a net whose words equal the
# target's (or its complement) computes that function. The check fails when a target
# matches no net.
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 2048


def fail(message):
    print(f"NET FINDER FAIL: {message}")
    sys.exit(1)


# Read the cells' functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                cursor = pin_start
                while depth and cursor < len(body):
                    if body[cursor] == "{":
                        depth += 1
                    elif body[cursor] == "}":
                        depth -= 1
                    cursor += 1
                pin_body = body[pin_start:cursor]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


# Turn a Liberty function into a Python expression on words
def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name != "MASK" and name not in inputs:
            return None
    arguments = ", ".join(inputs)
    return eval(f"lambda MASK, {arguments}: ({expression}) & MASK" if inputs else f"lambda MASK: ({expression}) & MASK")


# Read the structural netlist
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)
    ports = {}
    for kind, rest in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
        rest = rest.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if bus:
            high, low = int(bus.group(1)), int(bus.group(2))
            for name in bus.group(3).split(","):
                name = name.strip()
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
        else:
            for name in rest.split(","):
                ports[name.strip()] = kind
    assigns = re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]\.]+)\s*=\s*(\\\S+\s|[\w\[\]\.']+)\s*;", body)
    instances = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", body, re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        nets = [net.strip().lstrip("\\") for net in re.findall(r"\\\S+\s|[A-Za-z_][\w\[\]\.]*", connections)]
        instances.append((master, name.strip().lstrip("\\"), pins, nets))
    return ports, [(a.strip().lstrip("\\"), b.strip().lstrip("\\")) for a, b in assigns], instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="JSON: name -> Python expression")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macros", nargs="*", default=[], help="masters whose undriven nets are outputs")
    args = parser.parse_args()

    cells = read_liberty([Path(p) for p in args.liberty])
    ports, assigns, instances = read_netlist(args.netlist)
    print(f"net finder: {len(instances)} instances, {len(ports)} port bits, {len(cells)} Liberty cells")
    mask = (1 << WIDTH) - 1
    macros = set(args.macros)
    rng = random.Random(args.seed)

    # Give every source a random word
    value = {"1'b0": 0, "1'b1": mask}
    registers = {}
    driver = {}
    pending = []
    for name, kind in ports.items():
        if kind == "input":
            value[name] = rng.getrandbits(WIDTH)
    macro_nets = []
    for master, name, pins, nets in instances:
        if master in macros:
            macro_nets += nets
            continue
        if master not in cells:
            if not pins:
                continue
            fail(f"no Liberty cell {master} (instance {name})")
        sequential, cell_pins = cells[master]
        outputs = [pin for pin, (direction, _) in cell_pins.items() if direction == "output" and pin in pins]
        for pin in outputs:
            driver[pins[pin]] = (name, master, pin)
        function_of = {pin: cell_pins[pin][1] for pin in outputs}
        if sequential or any(function_of[pin] is None for pin in outputs) or not cell_pins:
            for pin in outputs:
                value[pins[pin]] = rng.getrandbits(WIDTH)
            if sequential:
                base = re.sub(r"\$.*$", "", name)
                registers[base] = (name, master, {pin: pins[pin] for pin in outputs}, pins.get("D"))
            continue
        pending.append((master, name, pins, outputs, function_of))

    # Give the macros' outputs random words
    # A net on a macro that no cell drives is one of its outputs.
    macro_outputs = 0
    for net in macro_nets:
        if net not in value and net not in driver and net not in ports:
            value[net] = rng.getrandbits(WIDTH)
            macro_outputs += 1
    print(f"net finder: {macro_outputs} macro output nets")

    # Evaluate the logic in sweeps
    # A cell is evaluated once all its inputs have words; the netlist's logic depth bounds
    # the number of sweeps.
    compiled = {}
    left = []
    for entry in pending:
        master = entry[0]
        inputs = [pin for pin, (direction, _) in cells[master][1].items() if direction == "input" and pin in entry[2]]
        left.append((entry, inputs))
    sweeps = 0
    while left:
        sweeps += 1
        progress = []
        for entry, inputs in left:
            master, name, pins, outputs, function_of = entry
            if all(pins[pin] in value for pin in inputs):
                for pin in outputs:
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(function_of[pin], inputs)
                        if compiled[key] is None:
                            fail(f"cannot read the function of {master}/{pin}: {function_of[pin]}")
                    value[pins[pin]] = compiled[key](mask, *[value[pins[p]] for p in inputs])
            else:
                progress.append((entry, inputs))
        for target, source in assigns:
            if source in value and target not in value:
                value[target] = value[source]
        if len(progress) == len(left):
            stuck = progress[0][0][1]
            fail(f"{len(progress)} cells never get their inputs (a loop or an undriven net), for example {stuck}")
        left = progress
    print(f"net finder: evaluated in {sweeps} sweeps")

    # Helpers for the target expressions
    def Q(name):
        if name not in registers:
            fail(f"no register {name}")
        _, master, outputs, _ = registers[name]
        if "QN" in outputs:
            return ~value[outputs["QN"]] & mask
        if "Q" in outputs:
            return value[outputs["Q"]]
        fail(f"register {name} ({master}) has no Q or QN")

    def P(name):
        if name not in value:
            fail(f"no port {name}")
        return value[name]

    def select(words, index_words):
        result = 0
        for position, word in enumerate(words):
            term = word
            for bit, index_word in enumerate(index_words):
                term &= index_word if (position >> bit) & 1 else ~index_word
            result |= term
        return result & mask

    # The word on a register's D pin
    def D(name):
        if name not in registers or registers[name][3] is None:
            fail(f"no register {name} with a D pin")
        net = registers[name][3]
        if net not in value:
            fail(f"the D net of {name} has no value")
        return value[net]

    environment = {"Q": Q, "P": P, "D": D, "select": select, "MASK": mask, "WIDTH": WIDTH}

    # Match the targets
    # A key __helpers__ holds Python definitions that the expressions may call, for functions
    # such as a decoder's compares that are long to write on words.
    targets = json.loads(Path(args.targets).read_text())
    if "__helpers__" in targets:
        exec(targets.pop("__helpers__"), environment)
    # Targets under __optional__ may match no net; the planner then takes another form.
    optional = set(targets.pop("__optional__", []))
    unknown = optional - set(targets)
    if unknown:
        fail(f"optional targets that are not defined: {', '.join(sorted(unknown))}")
    by_value = {}
    for net, word in value.items():
        if net.startswith("1'b"):
            continue
        by_value.setdefault(word, []).append(net)
    found = {}
    missing = []
    # A target is an expression, or an object with the expression and a care expression: a
    # net then matches where the care word is set, for a function known only in part (the
    # D net of a register with a synchronous reset, say, whose value outside the reset is
    # wanted).
    for target, expression in targets.items():
        care = mask
        if isinstance(expression, dict):
            care = eval(expression["care"], environment) & mask
            expression = expression["expr"]
            if care == 0:
                fail(f"target {target} has an empty care set")
        word = eval(expression, environment) & mask
        if care != mask:
            plain = [n for n, w in value.items() if not n.startswith("1'b") and not (w ^ word) & care]
            inverted = [n for n, w in value.items() if not n.startswith("1'b") and not (~w ^ word) & care]
            if (word & care) in (0, care):
                fail(f"target {target} is constant on its care set")
        if care != mask:
            pass
        elif word in (0, mask):
            fail(f"target {target} is constant under random inputs")
        else:
            plain = by_value.get(word, [])
            inverted = by_value.get(~word & mask, [])
        matches = [(net, 0) for net in plain] + [(net, 1) for net in inverted]
        matching = {net for net, _ in matches}

        # keep only the roots, whose driver reads no other match
        roots = []
        for net, polarity in matches:
            name, master, pin = driver.get(net, (None, None, None))
            if name is None:
                roots.append((net, polarity, "source"))
                continue
            pins = next(p for m, n, p, _ in instances if n == name)
            reads = [pins[p] for p, (direction, _) in cells[master][1].items() if direction == "input" and p in pins]
            if not any(r in matching for r in reads):
                roots.append((net, polarity, f"{master} {name}"))
        print(f"net finder: {target}: {len(plain)} nets, {len(inverted)} inverted, roots "
              + ", ".join(f"{'~' if p else ''}{n} ({d})" for n, p, d in roots))
        if not roots and target not in optional:
            missing.append(target)
        found[target] = {"nets": [[n, p] for n, p in matches], "roots": [[n, p] for n, p, _ in roots]}
    Path(args.out).write_text(json.dumps(found, indent=1) + "\n")
    if missing:
        fail(f"no net computes {', '.join(missing)}")
    print(f"NET FINDER PASS: {len(targets) - len(optional)} targets found, "
          f"{sum(1 for t in optional if found[t]['roots'])} of {len(optional)} optional ones")


if __name__ == "__main__":
    main()
