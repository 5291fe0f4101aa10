#!/usr/bin/env python3
# ============================================================================
# start_check.py    Start database against its released level
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^FILLER")


class InputError(Exception):
    pass


def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        raise InputError(f"{path}: no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(text[start.end():end.start()]):
        place = PLACE.search(match.group(3))
        if not place:
            raise InputError(f"{path}: {match.group(1)} is not placed")
        cells[match.group(1)] = (match.group(2),) + place.group(2, 3, 4)
    if len(cells) != int(start.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {start.group(1)} but lists {len(cells)}")
    return cells


def main(argv=None):
    parser = argparse.ArgumentParser(description="Start of an ECO against its released level")
    parser.add_argument("--start", required=True, help="DEF of the start, before fill")
    parser.add_argument("--released", required=True, help="final DEF of the released level")
    args = parser.parse_args(argv)
    try:
        start = components(args.start)
        released = components(args.released)
    except InputError as error:
        print(f"START FAIL: {error}")
        return 1

    # Every cell of the released level but fill stands in the start, with
    # its master, place and orientation, and the start holds nothing else
    fill = {name for name, cell in released.items() if FILL.match(cell[0])}
    kept = {name: cell for name, cell in released.items() if name not in fill}
    missing = sorted(set(kept) - set(start))
    extra = sorted(set(start) - set(kept))
    changed = sorted(name for name in set(kept) & set(start) if kept[name] != start[name])
    start_fill = sorted(name for name, cell in start.items() if FILL.match(cell[0]))

    print(f"start     {args.start}: {len(start)} cells, {len(start_fill)} of them fill")
    print(f"released  {args.released}: {len(released)} cells, {len(fill)} of them fill")
    problems = []
    for label, names in (("missing from the start", missing), ("not in the released level", extra),
                         ("changed", changed), ("fill in the start", start_fill)):
        if names:
            problems.append(f"{len(names)} cells {label}, e.g. {names[0]}")
    if problems:
        print("START FAIL: " + "; ".join(problems))
        return 1
    print(f"START PASS: the start holds the {len(kept)} cells of the released level but its {len(fill)} fill cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
