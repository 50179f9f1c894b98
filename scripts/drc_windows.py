#!/usr/bin/env python3
# DRC window coverage over sign-off draws

import json
import math
import sys
from pathlib import Path

import klayout.db as db

# Die grid of the sign-off check
WINDOW_UM = 10.0

# Layer of the die outline, which every clip keeps whole
OUTLINE = (235, 0)


def weighted_median(values):
    values = sorted(values)
    half = sum(weight for _, weight in values) / 2.0
    running = 0
    for value, weight in values:
        running += weight
        if running >= half:
            return value
    raise SystemExit("no shapes to place")


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()

    # Take the centre of each layer's shapes, weighted by their number
    # Note that a clip keeps whole every shape that touches its window, so
    # long straps and cells on the window's edge reach beyond it.
    centers_x = []
    centers_y = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        center = region.bbox().to_dtype(layout.dbu).center()
        centers_x.append((center.x, region.count()))
        centers_y.append((center.y, region.count()))
    column = min(columns - 1, int(weighted_median(centers_x) / (width / columns)))
    row = min(rows - 1, int(weighted_median(centers_y) / (height / rows)))
    return column, row


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...], each the output folder of a run with drc")
    covered = set()
    total = None
    failed = []
    for folder in map(Path, sys.argv[1:]):
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"].get("drc")
        if check is None:
            raise SystemExit(f"{folder}: the run has no drc check")
        violations = check["figures"]["drc_violations"]["value"]
        if check["status"] != "pass":
            failed.append(str(folder))
        clips = sorted((folder / "drc").glob("window*.gds"))
        if not clips:
            raise SystemExit(f"{folder}: no window clips in drc/")

        # Read the die's size from the first clip's outline
        layout = db.Layout()
        layout.read(str(clips[0]))
        die = layout.top_cell().dbbox()
        columns = math.ceil(round(die.width() / WINDOW_UM, 3))
        rows = math.ceil(round(die.height() / WINDOW_UM, 3))
        if total is None:
            total = columns * rows
        elif total != columns * rows:
            raise SystemExit(f"{folder}: a die of another size")

        # Place every clip on the grid
        drawn = set()
        for clip in clips:
            drawn.add(window_of(clip, columns, rows, die.width(), die.height()))
        if len(drawn) != len(clips):
            raise SystemExit(f"{folder}: {len(clips)} clips fall on {len(drawn)} windows")
        new = len(drawn - covered)
        covered |= drawn
        print(f"{folder}: {check['status']}, {violations:.0f} violations, "
              f"{len(drawn)} windows, {new} not seen before, {len(covered)} of {total} so far")
    print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    if failed:
        raise SystemExit(f"drc did not pass in {', '.join(failed)}")


if __name__ == "__main__":
    main()
