"""Boundary figures of the timing models"""
import re
import sys
from pathlib import Path

LOAD_FF = 10.0


def fail(text):
    print(f"MODEL FIGURES FAIL: {text}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip().strip('"')) if value]


def interpolate(index, values, point):
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= point <= high:
            return low_value + (high_value - low_value) * (point - low) / (high - low)
    fail(f"load {point} fF outside the table {index}")


# Read the arcs of one model
def read_model(path):
    text = Path(path).read_text()
    figures = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin_match.group(2), re.S):
            body = arc.group(1)
            clock = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+)", body)
            if not kind:
                fail(f"{path}: arc of {pin_match.group(1)} without a type")
            if kind.group(1) not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            if not clock:
                fail(f"{path}: {kind.group(1)} arc of {pin_match.group(1)} without a clock")
            key = (kind.group(1), clock.group(1))
            if kind.group(1) in ("setup_rising", "hold_rising"):
                values = [max(numbers(v)) for v in re.findall(r"_constraint\(scalar\)\s*\{\s*values\(([^)]*)\)", body)]
            elif kind.group(1) == "rising_edge":
                values = []
                for table in re.finditer(r"cell_(?:rise|fall)\(template_\d+\)\s*\{\s*index_1\(([^)]*)\);\s*values\(([^)]*)\)", body):
                    values.append(interpolate(numbers(table.group(1)), numbers(table.group(2)), LOAD_FF))
            if not values:
                fail(f"{path}: arc {key} of {pin_match.group(1)} has no values")
            figures.setdefault(key, []).extend(values)
    if not figures:
        fail(f"{path}: no arcs read")
    return figures


if len(sys.argv) < 2:
    fail("usage: model_figures.py VIEWS_FOLDER ...")
for folder in sys.argv[1:]:
    print(f"model figures: {folder}, outputs at {LOAD_FF:g} fF, in ps")
    for corner in ("SS", "TT", "FF"):
        path = Path(folder) / f"torus_ingress_{corner}.lib"
        if not path.exists():
            fail(f"{path} does not exist")
        figures = read_model(path)
        for clock in ("clk_core", "clk_axi"):
            setup = figures.get(("setup_rising", clock))
            hold = figures.get(("hold_rising", clock))
            output = figures.get(("rising_edge", clock))
            if not setup or not hold or not output:
                fail(f"{path}: {clock} lacks setup, hold or clock-to-output arcs")
            print(f"{corner} {clock}: largest setup {max(setup):.0f}, largest hold {max(hold):.0f}, "
                  f"clock-to-output {min(output):.0f} to {max(output):.0f}")
