#!/usr/bin/env python3
"""Windows covered by the sign-off command's DRC draws on one layout

The sign-off command runs the DRC deck on a fifth of the die's 10 um windows, drawn by
--seed. Each draw leaves its clipped windows as drc/window*.gds in its output folder. This
script reads those clips back, finds the window that each one was cut around, and prints
for every folder its DRC status and windows, and for all of them together the windows
covered and those never checked. It judges nothing of the deck itself; it only tallies.

    scripts/drc_windows.py build/signoff/wrap build/signoff/drc_wrap_seed2 ...

It fails (exit 1) when it cannot account for a folder: no report.json, no drc check in it,
a DRC status other than pass, folders that judged different GDS files, a clip whose centre
lies off the window grid, or fewer clips than the report says that the deck ran on.
With --all it also fails while any window stays unchecked.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


# Via layers V1 to V8 and the die area layer (235) in the asap7 platform's GDS layer map
# (KLayout/asap7.lyp)
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
BOUNDARY_LAYER = 235


def clip_window(path, db):
    """Window that one clip was cut around

    Shapes that cross the window are kept whole: a strap spans the die on one axis, and a
    wide cell on the window's edge reaches well into the next window. Vias are small, so
    the union of the via layers' boxes is the window widened by a via at most, also over
    an SRAM, where the straps' vias remain. A box wider than 1.3 windows, or whose centre
    is not in the middle of a window, is not read."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    top = tops[0]
    boundary = [i for i in layout.layer_indexes() if layout.get_info(i).layer == BOUNDARY_LAYER]
    if len(boundary) != 1:
        fail(f"{path}: {len(boundary)} boundary layers")
    die = db.Region(top.begin_shapes_rec(boundary[0])).bbox().to_dtype(layout.dbu)
    if die.empty():
        fail(f"{path}: no die boundary")
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    box = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in VIA_LAYERS or info.datatype != 0:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        box = layer_box if box is None else box + layer_box
    if box is None:
        fail(f"{path}: no via in the clip")
    if box.width() > 1.3 * pitch_x or box.height() > 1.3 * pitch_y:
        fail(f"{path}: the vias span {box.width():.2f} x {box.height():.2f} um, over 1.3 windows")
    place_x = (box.center().x - die.left) / pitch_x
    place_y = (box.center().y - die.bottom) / pitch_y
    if not (0.3 < place_x % 1 < 0.7 and 0.3 < place_y % 1 < 0.7):
        fail(f"{path}: the vias' centre ({box.center().x:.3f}, {box.center().y:.3f}) lies off the grid")
    return die, columns, rows, (int(place_x), int(place_y))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folders", nargs="+", help="sign-off output folders with a drc/ folder")
    parser.add_argument("--all", action="store_true", help="fail while any window is unchecked")
    args = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is not importable (use $PYTHON_EXE)")

    covered = {}
    grid = None
    gds_hash = None
    for folder in args.folders:
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail(f"{report_path} not found")
        with open(report_path) as handle:
            report = json.load(handle)
        drc = report.get("checks", {}).get("drc")
        if not isinstance(drc, dict):
            fail(f"{report_path}: no drc check")
        if drc.get("status") != "pass":
            fail(f"{report_path}: drc status {drc.get('status')}")
        hashes = {k: v for k, v in report.get("inputs", {}).items() if k.endswith(".gds")}
        if len(hashes) != 1:
            fail(f"{report_path}: {len(hashes)} GDS inputs")
        if gds_hash is None:
            gds_hash = hashes
        elif hashes != gds_hash:
            fail(f"{folder} judged {hashes}, the first folder {gds_hash}")
        ran = total = None
        for note in drc.get("notes", []):
            match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
            if match:
                ran, total = int(match.group(1)), int(match.group(2))
        if ran is None:
            fail(f"{report_path}: no note of the windows that the deck ran on")
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if len(clips) != ran:
            fail(f"{folder}: {len(clips)} window clips, the report says {ran}")
        windows = set()
        for clip in clips:
            die, columns, rows, window = clip_window(clip, db)
            if columns * rows != total:
                fail(f"{clip}: {columns} x {rows} windows of {WINDOW_UM} um, the report says {total}")
            if grid is None:
                grid = (columns, rows, die.width() / columns, die.height() / rows, die)
            elif grid[:2] != (columns, rows):
                fail(f"{clip}: another die")
            if window in windows:
                fail(f"{clip}: window {window} twice in one draw")
            windows.add(window)
        new = windows - set(covered)
        for window in windows:
            covered.setdefault(window, folder)
        print(f"{folder}: drc pass, {drc['figures']['drc_violations']['value']} violations, "
              f"{len(windows)} windows, {len(new)} not in an earlier folder")

    columns, rows, pitch_x, pitch_y, die = grid
    print(f"layout: {list(gds_hash)[0]} sha256 {list(gds_hash.values())[0][:16]}")
    print(f"grid: {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um on the "
          f"{die.width():.2f} x {die.height():.2f} um die")
    unchecked = [(x, y) for y in range(rows) for x in range(columns) if (x, y) not in covered]
    print(f"covered: {len(covered)} of {columns * rows} windows")
    for y in reversed(range(rows)):
        print("  " + "".join("#" if (x, y) in covered else "." for x in range(columns)))
    if unchecked:
        print("unchecked (column, row from the south-west corner): "
              + " ".join(f"{x},{y}" for x, y in unchecked))
        if args.all:
            fail(f"{len(unchecked)} windows unchecked")
    print("DRC WINDOWS DONE")


if __name__ == "__main__":
    main()
