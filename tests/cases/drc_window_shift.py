#!/usr/bin/env python3
"""Planted faults for scripts/drc_windows.py

Copies one sign-off output folder's report.json and DRC clips into OUT twice: in
OUT/shifted one clip is moved by half a window east, in OUT/missing one clip is left out.
scripts/drc_windows.py must fail on each.

    $PYTHON_EXE tests/cases/drc_window_shift.py build/signoff/wrap build/drc_windows_fault
"""
import glob
import os
import shutil
import sys

import klayout.db as db

source, out = sys.argv[1], sys.argv[2]
clips = sorted(glob.glob(os.path.join(source, "drc", "window*.gds")))
if not clips:
    sys.exit(f"no clips in {source}/drc")
for case in ("shifted", "missing"):
    folder = os.path.join(out, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "drc"))
    shutil.copy(os.path.join(source, "report.json"), folder)
    for clip in clips[1:]:
        os.symlink(os.path.abspath(clip), os.path.join(folder, "drc", os.path.basename(clip)))
first = os.path.join(out, "shifted", "drc", os.path.basename(clips[0]))
layout = db.Layout()
layout.read(clips[0])
top = layout.top_cell()
die = top.dbbox()
# Half a window east moves every shape but the outline
move = db.DCplxTrans(die.width() / 40 / 2, 0).to_itrans(layout.dbu)
outline = [i for i in layout.layer_indexes() if layout.get_info(i).layer == 235]
for index in layout.layer_indexes():
    if index not in outline:
        top.shapes(index).transform(move)
layout.write(first)
print(f"planted: {first} moved east by half a window; {out}/missing lacks {os.path.basename(clips[0])}")
