#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py    Windows of the die judged by DRC draws
# ============================================================================

import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db


def window_centre(path):
    """Die size and the middle of the shapes that one window's GDS holds."""
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    lefts, rights, bottoms, tops = [], [], [], []
    for index in layout.layer_indexes():
        region = klayout.db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)

        # Layers that run across the die (the outline, long straps) say
        # nothing of the window's place.
        if box.width() > 20 or box.height() > 20:
            continue
        lefts.append(box.left)
        rights.append(box.right)
        bottoms.append(box.bottom)
        tops.append(box.top)
    if not lefts:
        return die, None
    x = (statistics.median(lefts) + statistics.median(rights)) / 2
    y = (statistics.median(bottoms) + statistics.median(tops)) / 2
    return die, (x, y)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Windows of the die judged by DRC draws of one level")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs of one level")
    arguments = parser.parse_args(argv)

    seen = set()
    grid = None
    for folder in arguments.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc_coverage: no window GDS in {folder}")
            return 2
        keys = set()
        for path in files:
            die, centre = window_centre(path)
            columns = math.ceil(die.width() / 10 - 1e-6)
            rows = math.ceil(die.height() / 10 - 1e-6)
            if grid not in (None, (columns, rows)):
                print(f"drc_coverage: {folder} is of another die")
                return 2
            grid = (columns, rows)
            if centre is None:
                print(f"drc_coverage: cannot place {path}")
                return 2
            column = min(columns - 1, int(centre[0] / (die.width() / columns)))
            row = min(rows - 1, int(centre[1] / (die.height() / rows)))
            keys.add((column, row))
        seen |= keys
        print(f"{folder}: {len(files)} windows, {len(keys)} places")
    total = grid[0] * grid[1]
    print(f"drc_coverage: {len(seen)} of {total} windows judged ({100.0 * len(seen) / total:.1f}%), "
          f"grid {grid[0]} x {grid[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
