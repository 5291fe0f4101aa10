#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py    Windows of the die judged by DRC draws
# ============================================================================

import argparse
import collections
import glob
import math
import os
import sys

import klayout.db

WINDOW_UM = 10.0
SMALL_UM = 2.0


def window_counts(path):
    """Die grid and the small shapes of one window's GDS in each grid square.

    A window's GDS holds every shape that touches the window and a small
    margin around it, each shape whole, and the nearest tap. The square
    that holds the most small shapes (vias, cell internals, pins) is
    normally the window itself, since its neighbours contribute only the
    margin.
    """
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    width, height = die.width() / columns, die.height() / rows

    counts = collections.Counter()
    for index in layout.layer_indexes():
        for shape in klayout.db.Region(top.begin_shapes_rec(index)).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if box.width() > SMALL_UM or box.height() > SMALL_UM:
                continue
            centre = box.center()
            column = min(columns - 1, max(0, int((centre.x - die.left) / width)))
            row = min(rows - 1, max(0, int((centre.y - die.bottom) / height)))
            counts[column, row] += 1
    return (columns, rows), counts


def folder_places(folder):
    """Grid and places of one draw, from its window GDS or its saved list."""
    saved = folder.rstrip("/") + ".places"
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files and os.path.exists(saved):
        with open(saved) as handle:
            columns, rows, count = map(int, handle.readline().split())
            places = {tuple(map(int, line.split())) for line in handle if line.strip()}
        return (columns, rows), count, places, None
    if not files:
        return None, 0, set(), f"no window GDS and no {saved}"
    grid, windows = None, []
    for path in files:
        die_grid, counts = window_counts(path)
        if grid not in (None, die_grid):
            return None, 0, set(), f"{path} is of another die"
        grid = die_grid
        if not counts:
            return None, 0, set(), f"cannot place {path}"
        windows.append(counts)

    # The windows of one draw are distinct squares. Each takes its fullest
    # square, the clearest first, and a window whose square is already taken
    # (a window of sparse shapes beside a dense one) takes its next.
    order = sorted(range(len(windows)), key=lambda index: -windows[index].most_common(1)[0][1])
    places = set()
    for index in order:
        for square, _ in windows[index].most_common():
            if square not in places:
                places.add(square)
                break
    return grid, len(files), places, None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Windows of the die judged by DRC draws of one level")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs of one level")
    parser.add_argument("--save", action="store_true", help="write FOLDER.places beside each folder")
    parser.add_argument("--missing", action="store_true", help="list the squares no draw judged")
    parser.add_argument("--markers", action="store_true", help="count the draws' markers by rule, each place once")
    arguments = parser.parse_args(argv)

    seen, grid, markers = set(), None, set()
    for folder in arguments.folders:
        folder_grid, count, places, error = folder_places(folder)
        if error:
            print(f"drc_coverage: {folder}: {error}")
            return 2
        if grid not in (None, folder_grid):
            print(f"drc_coverage: {folder} is of another die")
            return 2
        grid = folder_grid
        if len(places) != count:
            print(f"drc_coverage: {folder}: {count} windows fell on {len(places)} places")
            return 2
        if arguments.save:
            with open(folder.rstrip("/") + ".places", "w") as handle:
                handle.write(f"{grid[0]} {grid[1]} {count}\n")
                handle.writelines(f"{column} {row}\n" for column, row in sorted(places))
        seen |= places
        print(f"{folder}: {count} windows")
        if arguments.markers:
            report = os.path.join(folder, "violations.txt")
            if not os.path.exists(report):
                print(f"drc_coverage: {folder}: no violations.txt")
                return 2
            with open(report) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) != 5:
                        print(f"drc_coverage: {report}: cannot read '{line.strip()}'")
                        return 2
                    markers.add((fields[0], tuple(fields[1:])))

    total = grid[0] * grid[1]
    print(f"drc_coverage: {len(seen)} of {total} windows judged ({100.0 * len(seen) / total:.1f}%), "
          f"grid {grid[0]} x {grid[1]}")
    if arguments.markers:
        by_rule = collections.Counter(rule for rule, _ in markers)
        print("drc_coverage: markers by rule: "
              + " ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())))
    if arguments.missing:
        missing = sorted(set((column, row) for column in range(grid[0]) for row in range(grid[1])) - seen)
        print("drc_coverage: not judged (column row, from the south-west): "
              + " ".join(f"{column},{row}" for column, row in missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
