#!/usr/bin/env python3
# ============================================================================
# spare_report.py    Spare-cell groups of a placed level
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mfg_rules import ParseError, Result, at_point, load_layout  # noqa: E402
from check_floorplan import (NOT_COUNTED, PARTITIONS, PARTITION_MASTER,  # noqa: E402
                             EDGE_TOLERANCE_UM, SCAN_FLOP, overlap_area, pin_edge,
                             read_settings)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_g(\d{2,})_(\w+)$")
NOT_LOGIC = re.compile(r"^(BUF|HB|INV|CKINV|TIE)")
TIE_LOW = re.compile(r"^TIELO")
TIE_HIGH = re.compile(r"^TIEHI")
FLOP_TIED_LOW = ("D", "SI", "SE", "CLK")
SHARE_LIMIT = 0.02
PIN_EDGE = {"N": "west", "FN": "east"}

SETTINGS = {
    "partition": ("spare_pitch", "spare_allowance", "spare_macro_halo", "spare_hold_strip",
                  "spare_cells"),
    "top": ("spare_pitch", "spare_allowance", "spare_macro_halo", "spare_hold_strip",
            "spare_cells", "spare_near_bound", "spare_near", "fence_between", "fence_inset"),
}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def tcl_words(text):
    """Words of a Tcl list, braced words kept whole without their braces."""
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ParseError(f"unbalanced braces in {text.strip()!r}")
            if depth:
                current += char
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise ParseError(f"unbalanced braces in {text.strip()!r}")
    if current:
        words.append(current)
    return words


def composition(value):
    """Member name within a group -> (role, master), from spare_cells."""
    members = {}
    for line in value.splitlines():
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or int(words[1]) < 1:
            raise ParseError(f"spare_cells line {line.strip()!r} is not ROLE COUNT MASTER")
        role, count, master = words[0], int(words[1]), words[2]
        names = [role] if count == 1 else [f"{role}{index}" for index in range(count)]
        for name in names:
            if name in members:
                raise ParseError(f"spare_cells gives the member name {name} twice")
            members[name] = (role, master)
    if not members:
        raise ParseError("spare_cells is empty")
    return members


def near_entries(value):
    words = tcl_words(value)
    if not words or len(words) % 2:
        raise ParseError("spare_near is not a list of label and glob pairs")
    return [(words[index], tcl_words(words[index + 1])) for index in range(0, len(words), 2)]


def load_settings(paths, level):
    unparsed = []
    settings = read_settings(paths, unparsed)
    if unparsed:
        raise ParseError(f"unparsed settings line {unparsed[0]}")
    missing = [name for name in SETTINGS[level] if name not in settings]
    if missing:
        raise ParseError(f"settings lack {', '.join(missing)}")
    values = {name: float(settings[name]) for name in
              ("spare_pitch", "spare_allowance", "spare_macro_halo", "spare_hold_strip")}
    values["members"] = composition(settings["spare_cells"])
    if level == "top":
        values["near_bound"] = float(settings["spare_near_bound"])
        values["near"] = near_entries(settings["spare_near"])
        values["fence_between"] = settings["fence_between"].split()
        values["fence_inset"] = float(settings["fence_inset"])
        if len(values["fence_between"]) != 2:
            raise ParseError("fence_between does not name two partitions")
    return values


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, outer):
    clipped = (max(box[0], outer[0]), max(box[1], outer[1]),
               min(box[2], outer[2]), min(box[3], outer[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


class Rows:
    """The core as the union of the ROW statements."""

    def __init__(self, design):
        self.height = None
        self.boxes = []
        spans = {}
        for row in design.rows:
            width, height = design.library.sites.get(row.site, (0, 0))
            if not width or not height:
                raise ParseError(f"row {row.name} has the unknown site {row.site}")
            self.height = self.height or height
            box = (row.x, row.y, row.x + max(1, row.count_x) * (row.step_x or width),
                   row.y + height)
            self.boxes.append(box)
            spans.setdefault(row.y, []).append((box[0], box[2]))
        self.spans = {}
        for y, pieces in spans.items():
            merged = []
            for low, high in sorted(pieces):
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            self.spans[y] = merged

    def holds(self, box):
        if not self.height or (box[3] - box[1]) % self.height:
            return False
        for y in range(box[1], box[3], self.height):
            if not any(low <= box[0] and box[2] <= high for low, high in self.spans.get(y, [])):
                return False
        return True

    def bounds(self):
        return (min(b[0] for b in self.boxes), min(b[1] for b in self.boxes),
                max(b[2] for b in self.boxes), max(b[3] for b in self.boxes))


def sram_areas(design, halo, strip, result):
    """Keep-out and hold-buffer strip of every SRAM: (kind, name, box)."""
    dbu = design.dbu
    halo = int(round(halo * dbu))
    strip = int(round(strip * dbu))
    areas = []
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if not macro.is_block or macro.name == PARTITION_MASTER or not component.placed:
            continue
        box = design.instance_box(component)
        areas.append(("SRAM keep-out", component.name,
                      (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        stated = PIN_EDGE.get(component.orient)
        shapes = []
        for pin in macro.signal_pins:
            shapes.extend(design.instance_shapes(component, pin_name=pin.name))
        found = None
        if shapes:
            pins = (min(s.x1 for s in shapes), min(s.y1 for s in shapes),
                    max(s.x2 for s in shapes), max(s.y2 for s in shapes))
            found = pin_edge(pins, box, int(EDGE_TOLERANCE_UM * dbu))
        if stated is None:
            result.unjudged.append(f"{component.name} stands at {component.orient}, whose pin "
                                   f"edge is not stated")
            continue
        if found != stated:
            result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} "
                          f"({component.orient}) has its pins on the {found or 'no single'} "
                          f"edge, the {stated} edge stated")
        if stated == "west":
            band = (box[0] - strip, box[1] - halo, box[0], box[3] + halo)
        else:
            band = (box[2], box[1] - halo, box[2] + strip, box[3] + halo)
        areas.append(("hold-buffer strip", component.name, band))
    return areas


class TopRegion:
    """The region of the top's own logic and the names of what lies around it."""

    def __init__(self, design, values, rows):
        dbu = design.dbu
        self.partitions = {}
        for name in PARTITIONS:
            component = design.components.get(name)
            if component is None or not component.placed:
                raise ParseError(f"{name} is missing or not placed")
            self.partitions[name] = design.instance_box(component)
        west, east = values["fence_between"]
        if west not in self.partitions or east not in self.partitions:
            raise ParseError(f"fence_between names {west} and {east}, not partitions")
        inset = int(round(values["fence_inset"] * dbu))
        core = rows.bounds()
        self.west = self.partitions[west]
        self.east = self.partitions[east]
        self.box = (self.west[2] + inset, core[1], self.east[0] - inset, self.west[3])
        if self.box[0] >= self.box[2]:
            raise ParseError("the fence insets leave no top region")
        self.ceiling = max(box[3] for box in self.partitions.values())
        self.floor = min(box[1] for box in self.partitions.values())
        self.west_name, self.east_name = west, east

    def place_name(self, point):
        x, y = point
        for name, box in self.partitions.items():
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return f"partition {name}"
        if y >= self.ceiling:
            return "north corridor"
        if self.box[0] <= x < self.box[2]:
            return "top region"
        if y < self.floor:
            return "south margin"
        boxes = sorted(self.partitions.items(), key=lambda item: item[1][0])
        for (west, first), (east, second) in zip(boxes, boxes[1:]):
            if first[2] <= x < second[0]:
                if (west, east) != (self.west_name, self.east_name):
                    return f"channel {west[-1]}-{east[-1]}"
                return f"channel beside {west if x < self.box[0] else east}"
        return "west margin" if x < boxes[0][1][0] else "east margin"


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

class Spares:
    def __init__(self, design, members):
        self.groups = {}
        self.unnamed = []
        for component in design.components.values():
            if not component.name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(component.name)
            if not match:
                self.unnamed.append(component)
                continue
            self.groups.setdefault(match.group(1), {})[match.group(2)] = component
        self.members = members
        self.cells = [c for group in self.groups.values() for c in group.values()] + self.unnamed
        self.names = {c.name for c in self.cells}
        self.centres = {}
        for number, group in self.groups.items():
            placed = [design.instance_box(c) for c in group.values() if c.placed]
            if placed:
                points = [centre(box) for box in placed]
                self.centres[number] = (sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points))

    def order(self):
        return sorted(self.groups, key=int)

    def nearest(self, point):
        best = None
        for number, (x, y) in self.centres.items():
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                best = (distance, number)
        return best


def logic_cells(design, spares):
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if (component.placed and not macro.is_block and not macro.is_physical_only
                and not macro.kind.startswith(NOT_COUNTED) and component.name not in spares.names
                and not NOT_LOGIC.search(component.master)):
            yield component


def check_groups(design, spares):
    result = Result("S-groups", "groups hold the stated cells")
    dbu = design.dbu
    for component in spares.unnamed:
        result.breach(f"{component.name} ({component.master}) is no member of a group")
    wanted = spares.members
    for number in spares.order():
        group = spares.groups[number]
        for name, component in sorted(group.items()):
            if name not in wanted:
                result.breach(f"{component.name} ({component.master}) is no stated member")
            elif component.master != wanted[name][1]:
                result.breach(f"{component.name} is a {component.master}, "
                              f"{wanted[name][1]} stated")
        absent = sorted(set(wanted) - set(group))
        if absent:
            result.breach(f"g{number} lacks {', '.join(absent)}")
        unplaced = sorted(name for name, c in group.items() if not c.placed)
        if unplaced:
            result.breach(f"g{number} has {', '.join(unplaced)} not placed")
    if not spares.groups:
        result.breach("the DEF holds no spare groups")
        return result
    order = spares.order()
    result.notes.append(f"{len(order)} groups, g{order[0]} to g{order[-1]}, "
                        f"{len(wanted)} cells stated in each")
    gaps = int(order[-1]) - int(order[0]) + 1 - len(order)
    if gaps:
        result.notes.append(f"{gaps} group numbers between g{order[0]} and g{order[-1]} unused")
    for number in spares.order():
        point = spares.centres.get(number)
        place = at_point(int(point[0]), int(point[1]), dbu) if point else "not placed"
        result.notes.append(f"g{number:<4} {len(spares.groups[number]):>3} cells  centre {place}")
    return result


def check_count(design, spares):
    result = Result("S-count", f"spares under {SHARE_LIMIT:.0%} of the cells")
    by_master = {}
    for component in spares.cells:
        by_master[component.master] = by_master.get(component.master, 0) + 1
    cells = 0
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if (component.placed and not macro.is_block and not macro.is_physical_only
                and not macro.kind.startswith(NOT_COUNTED) and component.name not in spares.names):
            cells += 1
    for master, count in sorted(by_master.items()):
        result.notes.append(f"{master:<24} {count:>6}")
    if not cells:
        result.unjudged.append("the DEF has no placed standard cells")
        return result
    share = len(spares.cells) / cells
    result.notes.append(f"{len(spares.cells)} spares over {cells} placed standard cells, {share:.2%}")
    if share >= SHARE_LIMIT:
        result.breach(f"{share:.2%} of the cells are spares, under {SHARE_LIMIT:.0%} stated")
    return result


def check_places(design, level, spares, values, rows, geometry):
    result = Result("S-place", "spares clear of forbidden areas")
    dbu = design.dbu
    areas = sram_areas(design, values["spare_macro_halo"], values["spare_hold_strip"], result)
    region = None
    if level == "top":
        region = TopRegion(design, values, rows)
        allowed = clip(region.box, rows.bounds())
        result.notes.append(f"top region {at_point(region.box[0], region.box[1], dbu)} to "
                            f"{at_point(region.box[2], region.box[3], dbu)}")
    else:
        allowed = rows.bounds()
        result.notes.append(f"core {at_point(allowed[0], allowed[1], dbu)} to "
                            f"{at_point(allowed[2], allowed[3], dbu)}, the union of "
                            f"{len(rows.boxes)} rows")
    row_area = free_area = 0
    for row in rows.boxes:
        piece = clip(row, allowed)
        if piece is None:
            continue
        row_area += (piece[2] - piece[0]) * (piece[3] - piece[1])
        hits = [c for c in (clip(box, piece) for _, _, box in areas) if c]
        free_area += (piece[2] - piece[0]) * (piece[3] - piece[1]) - union_area(hits)
    keepouts = sum(1 for kind, _, _ in areas if kind == "SRAM keep-out")
    result.notes.append(f"{keepouts} SRAM keep-outs and {len(areas) - keepouts} hold-buffer "
                        f"strips; rows {row_area / dbu ** 2:.1f} um2, of which "
                        f"{free_area / dbu ** 2:.1f} um2 allowed")
    if geometry:
        for kind, name, box in areas:
            result.notes.append(f"{kind:<18} {at_point(box[0], box[1], dbu)} to "
                                f"{at_point(box[2], box[3], dbu)}  {name}")

    judged = 0
    for component in spares.cells:
        if not component.placed:
            result.breach(f"{component.name} is not placed")
            continue
        judged += 1
        box = design.instance_box(component)
        where = []
        if region and not inside(box, region.box):
            name = region.place_name(centre(box))
            where.append(name if name != "top region" else "across the region edge")
        if not rows.holds(box):
            where.append("off the rows")
        for kind, name, area in areas:
            if overlap_area(box, area):
                where.append(f"{kind} of {name}")
        if where:
            result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} in the "
                          f"{', '.join(where)}")
    result.notes.append(f"{judged} placed spares judged")
    return result


def check_distance(design, spares, values):
    bound = values["spare_pitch"] + values["spare_allowance"]
    result = Result("S-distance", f"logic within {bound:g} um of a group")
    dbu = design.dbu
    if not spares.centres:
        result.unjudged.append("no placed group")
        return result
    worst = None
    count = 0
    limit = bound * dbu
    for component in logic_cells(design, spares):
        count += 1
        box = design.instance_box(component)
        point = centre(box)
        distance, number = spares.nearest(point)
        if worst is None or distance > worst[0]:
            worst = (distance, number, component, box)
        if distance > limit + 1e-6:
            result.breach(f"{at_point(box[0], box[1], dbu)} {component.name} "
                          f"({component.master}) {distance / dbu:.2f} um from g{number}")
    if worst is None:
        result.unjudged.append("the DEF has no logic cells")
        return result
    distance, number, component, box = worst
    result.notes.append(f"{count} logic cells; largest {distance / dbu:.2f} um, "
                        f"{component.name} ({component.master}) at "
                        f"{at_point(box[0], box[1], dbu)} to g{number}")
    return result


def check_near(design, spares, values):
    bound = values["near_bound"]
    result = Result("S-near", f"named logic within {bound:g} um")
    dbu = design.dbu
    plain = {}
    for component in design.components.values():
        macro = design.library.macros[component.master]
        if component.placed and not macro.is_block and not macro.is_physical_only \
                and component.name not in spares.names:
            plain[component.name.replace("\\", "")] = component
    for label, globs in values["near"]:
        matched = [c for name, c in plain.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in globs)]
        if not matched:
            result.breach(f"{label}: no cell matches {' '.join(globs)}")
            continue
        if not spares.centres:
            result.unjudged.append(f"{label}: no placed group")
            continue
        points = [centre(design.instance_box(c)) for c in matched]
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        distance, number = spares.nearest(point)
        place = at_point(int(point[0]), int(point[1]), dbu)
        result.notes.append(f"{label:<16} {len(matched):>4} cells, centre {place}, "
                            f"{distance / dbu:.2f} um to g{number}")
        if distance > bound * dbu + 1e-6:
            result.breach(f"{place} {label} is {distance / dbu:.2f} um from g{number}")
    return result


def check_ties(design, spares):
    result = Result("S-ties", "inputs tied, outputs open")
    nets = design.nets
    pin_net = {}
    for net in nets.values():
        for connection in net.connections:
            pin_net[connection] = net.name
    checked = 0
    for number in spares.order():
        group = spares.groups[number]
        members = {c.name for c in group.values()}
        ties = {}
        for component in group.values():
            macro = design.library.macros[component.master]
            for tie, pattern in (("TIELO", TIE_LOW), ("TIEHI", TIE_HIGH)):
                if pattern.search(component.master):
                    outputs = [p.name for p in macro.signal_pins if p.direction == "OUTPUT"]
                    ties[tie] = pin_net.get((component.name, outputs[0])) if outputs else None
        if not ties.get("TIELO"):
            result.breach(f"g{number} has no connected TIELO cell")
        tie_nets = {net for net in ties.values() if net}
        for net in tie_nets:
            strangers = [owner for owner, _ in nets[net].connections if owner not in members]
            if strangers:
                result.breach(f"tie net {net} of g{number} reaches {strangers[0]}, "
                              f"outside the group")
        for component in sorted(group.values(), key=lambda c: c.name):
            if TIE_LOW.search(component.master) or TIE_HIGH.search(component.master):
                continue
            checked += 1
            macro = design.library.macros[component.master]
            flop = SCAN_FLOP.search(component.master)
            for pin in macro.signal_pins:
                net = pin_net.get((component.name, pin.name))
                if pin.direction == "OUTPUT":
                    if net and len(nets[net].connections) > 1:
                        result.breach(f"{component.name} {pin.name} drives {net}")
                    continue
                if net is None:
                    result.breach(f"{component.name} {pin.name} is open")
                elif flop and pin.name in FLOP_TIED_LOW and net != ties.get("TIELO"):
                    result.breach(f"{component.name} {pin.name} on {net}, not the TIELO net "
                                  f"of g{number}")
                elif net not in tie_nets:
                    result.breach(f"{component.name} {pin.name} on {net}, not a tie net "
                                  f"of g{number}")
    if not spares.groups:
        result.unjudged.append("no spare groups")
    result.notes.append(f"{checked} spare cells other than ties")
    return result


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Spare-cell groups of a placed level")
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="block abstracts")
    parser.add_argument("--settings", action="append", default=[],
                        help="spares.tcl, and at the top place.tcl for the fence")
    parser.add_argument("--geometry", action="store_true", help="list every forbidden box")
    parser.add_argument("--platform")
    arguments = parser.parse_args(argv)

    try:
        if not arguments.settings:
            raise ParseError("no settings file given")
        values = load_settings(arguments.settings, arguments.level)
        design, _ = load_layout(arguments.def_file, arguments.lef, arguments.platform)
        rows = Rows(design)
        if not rows.boxes:
            raise ParseError("the DEF has no rows")
        spares = Spares(design, values["members"])
        results = [check_groups(design, spares), check_count(design, spares),
                   check_places(design, arguments.level, spares, values, rows,
                                arguments.geometry),
                   check_distance(design, spares, values)]
        if arguments.level == "top":
            results.append(check_near(design, spares, values))
        results.append(check_ties(design, spares))
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"SPARES FAIL: cannot judge: {error}")
        return 1
    print(f"spares: {arguments.level} {design.name} from {arguments.def_file}")

    for result in results:
        result.report()
    failed = [r.rule for r in results if r.status() != "PASS"]
    groups = len(spares.groups)
    if failed:
        print(f"SPARES FAIL: {', '.join(failed)} ({groups} groups, {len(spares.cells)} spares)")
        return 1
    print(f"SPARES PASS: {groups} groups, {len(spares.cells)} spares, every item met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
