#!/usr/bin/env python3
"""Corner-to-typical cell delay ratio of the ASAP7 NLDM libraries"""

import argparse
import gzip
import os
import re
import statistics
import sys

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)


def parse(text):
    """Nested groups as (kind, name, attributes, children)."""
    tokens = TOKEN.findall(text)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, ",".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2][token] = arguments
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            position += 1
    return root


def numbers(arguments):
    return [float(value) for item in arguments for value in item.split(",") if value.strip()]


def delay_tables(path):
    """(cell, pin, related pin, timing type, when, table kind) -> (index_1, index_2, values)."""
    tables = {}
    library = parse(read_text(path))[3][0]
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        for pin in cell[3]:
            if pin[0] != "pin":
                continue
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                attributes = timing[2]
                for table in timing[3]:
                    if table[0] not in ("cell_rise", "cell_fall"):
                        continue
                    key = (cell[1], pin[1], attributes.get("related_pin", ""),
                           attributes.get("timing_type", "combinational"), attributes.get("when", ""), table[0])
                    tables[key] = (tuple(numbers(table[2].get("index_1", []))),
                                   tuple(numbers(table[2].get("index_2", []))),
                                   numbers(table[2].get("values", [])))
    return tables


def library_file(directory, group, vt, corner):
    pattern = re.compile(rf"^asap7sc7p5t_{group}_{vt}_{corner}_nldm_\d+\.lib(\.gz)?$")
    names = sorted(name for name in os.listdir(directory) if pattern.match(name) and not os.path.islink(os.path.join(directory, name)))
    if not names:
        sys.exit(f"liberty_ratio: no {group} {vt} {corner} library in {directory}")
    return os.path.join(directory, names[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--vt", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--corner", choices=["FF", "SS"], default="FF")
    arguments = parser.parse_args()

    # Pair the corner's tables with TT's at equal index points
    for vt in arguments.vt:
        all_ratios, clock_ratios = [], []
        skipped = 0
        for group in GROUPS:
            fast_path = library_file(arguments.lib_dir, group, vt, arguments.corner)
            typical_path = library_file(arguments.lib_dir, group, vt, "TT")
            print(f"liberty_ratio: {vt} {group}: {os.path.basename(fast_path)} over {os.path.basename(typical_path)}")
            fast_tables = delay_tables(fast_path)
            typical_tables = delay_tables(typical_path)
            for key, (index_1, index_2, typical_values) in typical_tables.items():
                fast = fast_tables.get(key)
                if fast is None or fast[0] != index_1 or fast[1] != index_2 or len(fast[2]) != len(typical_values):
                    skipped += 1
                    continue
                ratios = [f / t for f, t in zip(fast[2], typical_values) if t > 0 and f > 0]
                all_ratios.extend(ratios)
                if group == "SEQ" and key[3] in ("rising_edge", "falling_edge") and re.match(r"(DFF|SDF)", key[0]):
                    clock_ratios.extend(ratios)

        # Report the ratios
        if not all_ratios or not clock_ratios:
            sys.exit(f"liberty_ratio: no matching tables for {vt}")
        print(f"liberty_ratio: {arguments.corner}/TT {vt} all cell_rise/cell_fall points: mean {statistics.mean(all_ratios):.4f}, "
              f"median {statistics.median(all_ratios):.4f}, min {min(all_ratios):.4f}, max {max(all_ratios):.4f}, "
              f"{len(all_ratios)} points, {skipped} tables unmatched")
        print(f"liberty_ratio: {arguments.corner}/TT {vt} flop clock-to-Q points: mean {statistics.mean(clock_ratios):.4f}, "
              f"median {statistics.median(clock_ratios):.4f}, min {min(clock_ratios):.4f}, max {max(clock_ratios):.4f}, "
              f"{len(clock_ratios)} points")


if __name__ == "__main__":
    main()
