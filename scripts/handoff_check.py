#!/usr/bin/env python3
# ============================================================================
# handoff_check.py    Abstract and timing views checked before hand-off
# ============================================================================

import argparse
import bisect
import re
import statistics
import sys

# The rules script is imported from the source tree, which keeps no byte code
sys.dont_write_bytecode = True
from mfg_rules import Library, ParseError, Reserved, kit_tech_lef, load_rules, platform_dir


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def merged_spans(shapes):
    spans = []
    for x1, x2 in sorted((shape.x1, shape.x2) for shape in shapes):
        if spans and x1 <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], x2)
        else:
            spans.append([x1, x2])
    return spans


def openings(shapes, width, height):
    """Intervals across the outline that no full-height shape covers."""
    full = [shape for shape in shapes if shape.y1 <= 0 and shape.y2 >= height]
    edges = [0] + [edge for span in merged_spans(full) for edge in span] + [width]
    return [(west, east) for west, east in zip(edges[0::2], edges[1::2]) if east > west]


def check_abstract(arguments):
    rules = load_rules(arguments.rules)
    library = Library()
    library.read(kit_tech_lef(arguments.platform or platform_dir()))
    library.read(arguments.lef)
    macro = library.macros.get(arguments.name)
    if macro is None:
        raise ParseError(f"{arguments.lef} has no macro {arguments.name}")
    if rules["m7"]["direction"] != "VERTICAL":
        raise ParseError(f"{rules['m7']['layer']} is not vertical, and only vertical tracks are checked")

    dbu = library.dbu
    reserved_layer = rules["m7"]["layer"]
    metals = [layer for layer in library.routing_layers() if re.fullmatch(r"M\d+", layer)]
    faults = []

    # Every metal but the reserved layer is blocked over the whole outline
    for layer in metals:
        if layer == reserved_layer:
            continue
        gaps = openings([shape for shape in macro.obstructions if shape.layer == layer], macro.width, macro.height)
        if gaps:
            faults.append(f"{layer} obstruction leaves {len(gaps)} openings, first at "
                          f"{gaps[0][0] / dbu:.3f} um")

    # The reserved layer is open on the band of every reserved track and
    # nowhere else. Pin shapes on the layer count as block metal too.
    reserved = Reserved(rules, dbu, 0, macro.width)
    centres = [reserved.first + index * reserved.step for index in range(reserved.count())]
    metal = [shape for shape in macro.obstructions if shape.layer == reserved_layer]
    metal += [shape for pin in macro.pins.values() for shape in pin.shapes if shape.layer == reserved_layer]
    spans = merged_spans(metal)
    starts = [span[0] for span in spans]
    open_tracks = 0
    for centre in centres:
        west, east = centre - reserved.half, centre + reserved.half
        index = bisect.bisect_left(starts, east) - 1
        if index >= 0 and spans[index][1] > west:
            faults.append(f"reserved {reserved_layer} track at {centre / dbu:.3f} um is covered")
        else:
            open_tracks += 1
    gaps = openings([shape for shape in macro.obstructions if shape.layer == reserved_layer],
                    macro.width, macro.height)
    for west, east in gaps:
        index = bisect.bisect_left(centres, west)
        inside = [centre for centre in centres[index:index + 2] if centre < east]
        if len(inside) != 1 or west < inside[0] - reserved.half or east > inside[0] + reserved.half:
            faults.append(f"{reserved_layer} opening from {west / dbu:.3f} to {east / dbu:.3f} um is not "
                          f"the band of one reserved track")

    print(f"handoff: {arguments.name} {macro.width / dbu:.3f} x {macro.height / dbu:.3f} um, "
          f"obstructions on {metals[0]} to {metals[-1]}")
    print(f"handoff: {open_tracks} of {len(centres)} reserved {reserved_layer} tracks open in "
          f"{len(gaps)} openings; the rules script counts {reserved.count()} from "
          f"{reserved.first / dbu:.3f} um every {reserved.step / dbu:.3f} um")
    return faults


# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;', re.S)


def read_liberty(path):
    """Groups of a Liberty file as nested dicts: kind, name, attributes, groups."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", "")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in GROUP.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise ParseError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"].setdefault(match.group(5), match.group(6).strip())
    if len(stack) != 1:
        raise ParseError(f"{path}: unterminated group")
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def first_delay(timing):
    """Rise delay at the smallest slew and load."""
    for table in groups(timing, "cell_rise"):
        values = table["attributes"].get("values", "")
        found = re.search(r"-?\d+(\.\d+)?(e-?\d+)?", values)
        if found:
            return float(found.group(0))
    return None


def corner_figures(path, name):
    cells = [cell for library in groups(read_liberty(path), "library") for cell in groups(library, "cell")
             if cell["name"] == name]
    if not cells:
        raise ParseError(f"{path} has no cell {name}")
    insertion, clock_to_output = {}, []
    pins = groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus, "pin")]
    for pin in pins:
        for timing in groups(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "")
            delay = first_delay(timing)
            if kind == "max_clock_tree_path" and pin["attributes"].get("clock") == "true":
                insertion[pin["name"]] = delay
            elif kind in ("rising_edge", "falling_edge") and delay is not None:
                clock_to_output.append(delay)
    return insertion, clock_to_output


def check_timing(arguments):
    corners = {"SS": arguments.slow, "TT": arguments.typical, "FF": arguments.fast}
    figures = {corner: corner_figures(path, arguments.name) for corner, path in corners.items()}
    faults = []
    for corner, (insertion, clock_to_output) in figures.items():
        if not insertion:
            faults.append(f"{corner} view has no clock pin with an insertion delay")
        if not clock_to_output:
            faults.append(f"{corner} view has no clock-to-output arc")
    if faults:
        return faults

    median = {corner: statistics.median(figures[corner][1]) for corner in corners}
    for corner in corners:
        insertion = ", ".join(f"{pin} {delay:.1f}" for pin, delay in sorted(figures[corner][0].items()))
        print(f"handoff: {arguments.name} {corner}: clock-to-output median {median[corner]:.1f} ps over "
              f"{len(figures[corner][1])} arcs, insertion {insertion} ps")

    # A fast view written with the slow libraries loaded comes out within a
    # few percent of the slow one, where the cells differ by half.
    ratio = median["FF"] / median["SS"]
    print(f"handoff: {arguments.name} FF over SS clock-to-output {ratio:.2f}")
    if not median["FF"] < median["TT"] < median["SS"]:
        faults.append("clock-to-output is not in the order FF < TT < SS")
    if ratio > arguments.fast_ratio:
        faults.append(f"FF clock-to-output is {ratio:.2f} of SS, above {arguments.fast_ratio}")
    for pin, delay in figures["FF"][0].items():
        if not delay < figures["SS"][0].get(pin, 0):
            faults.append(f"FF insertion delay of {pin} is not below the SS one")
    return faults


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def check_layout(arguments):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.name)
    if top is None:
        raise ParseError(f"{arguments.gds} has no cell {arguments.name}")
    empty = re.compile(arguments.allow_empty)
    faults, black_boxes = [], set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty():
            if empty.fullmatch(cell.name):
                black_boxes.add(cell.name)
            else:
                faults.append(f"cell {cell.name} has no layout")
    for name in arguments.block:
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            faults.append(f"block {name} is not merged in")
    print(f"handoff: {arguments.name} GDS with {', '.join(arguments.block)} merged in, "
          f"black boxes {', '.join(sorted(black_boxes)) or 'none'}")
    return faults


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Abstract and timing views checked before hand-off")
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract", help="obstructions and reserved tracks of an abstract LEF")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--name", required=True)
    abstract.add_argument("--rules", required=True, help="rules.json of mfg_rules.py derive")
    abstract.add_argument("--platform")

    timing = commands.add_parser("timing", help="clock pins and corner order of the Liberty views")
    timing.add_argument("--name", required=True)
    timing.add_argument("--slow", required=True)
    timing.add_argument("--typical", required=True)
    timing.add_argument("--fast", required=True)
    timing.add_argument("--fast-ratio", type=float, default=0.9)

    layout = commands.add_parser("layout", help="merged blocks and black boxes of a GDS")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--name", required=True)
    layout.add_argument("--block", action="append", default=[], help="hardened block that must have layout")
    layout.add_argument("--allow-empty", default="", help="regular expression of cells that may be empty")

    arguments = parser.parse_args(argv)
    checks = {"abstract": check_abstract, "timing": check_timing, "layout": check_layout}
    try:
        faults = checks[arguments.command](arguments)
    except (ParseError, OSError, ValueError, KeyError, RuntimeError, ImportError) as error:
        print(f"handoff: cannot judge {arguments.name}: {error}")
        return 2
    for fault in faults[:20]:
        print(f"handoff: {fault}")
    if faults:
        print(f"handoff: FAIL, {len(faults)} faults in the {arguments.command} view of {arguments.name}")
        return 1
    print(f"handoff: PASS, {arguments.command} view of {arguments.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
