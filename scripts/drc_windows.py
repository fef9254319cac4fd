"""Count the distinct DRC windows that several sign-off draws checked.

The sign-off's drc check runs its deck on a sample of the die's windows and keeps each
window's layout as drc/windowN.gds in its output folder; --seed draws another sample. This
script reads the window layouts of every folder given and counts the windows that differ.
Two draws that sample the same window clip the same cells and wires, so a window is known by
the bounding box and shape count of each layer in its layout.

Usage: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT_DIR [SIGNOFF_OUT_DIR ...]

Each folder is a sign-off output folder (the one holding report.json). The script fails if a
folder has no window layouts, if its count differs from the report's note ("the deck ran on
N of the die's M windows"), if the drc check did not pass there, or if a layout can't be read.
"""

import glob
import json
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


def signature(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 - any read error fails the count
        fail(f"{path} can't be read: {error}")
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    parts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        parts.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top, region.count()))
    if not parts:
        fail(f"{path} holds no shapes")
    return tuple(sorted(parts))


def main(folders):
    if not folders:
        fail("no sign-off output folder given")
    seen = {}
    total_windows = None
    for folder in folders:
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail(f"{report_path} is missing")
        with open(report_path) as handle:
            report = json.load(handle)
        drc = report.get("checks", {}).get("drc")
        if not drc:
            fail(f"{report_path} has no drc check")
        if drc.get("status") != "pass":
            fail(f"drc did not pass in {folder} ({drc.get('status')})")
        note = None
        for text in drc.get("notes", []):
            match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", text)
            if match:
                note = (int(match.group(1)), int(match.group(2)))
        if note is None:
            fail(f"{report_path} does not say how many windows the deck ran on")
        if total_windows is not None and note[1] != total_windows:
            fail(f"{folder} counts {note[1]} windows on the die, another folder {total_windows}")
        total_windows = note[1]
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if len(paths) != note[0]:
            fail(f"{folder} holds {len(paths)} window layouts, its report says {note[0]}")
        new = 0
        for path in paths:
            key = signature(path)
            if key not in seen:
                seen[key] = path
                new += 1
        print(f"{folder}: {len(paths)} windows, {new} not in an earlier folder")
    print(f"DRC WINDOWS: {len(seen)} distinct windows of {total_windows} checked over {len(folders)} draws")


if __name__ == "__main__":
    main(sys.argv[1:])
