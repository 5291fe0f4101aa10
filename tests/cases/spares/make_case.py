#!/usr/bin/env python3
# ============================================================================
# make_case.py    Faulty copies of a spare-cell layout
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from mfg_rules import Result, load_layout, um  # noqa: E402
from spare_report import (SCAN_FLOP, Rows, Spares, centre, load_settings,  # noqa: E402
                          logic_cells, sram_areas)


# ----------------------------------------------------------------------------
# DEF edits
# ----------------------------------------------------------------------------

def drop_components(text, names):
    kept = []
    dropped = 0
    section = False
    for line in text.split("\n"):
        if line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            section = False
        elif section:
            match = re.match(r"\s*- (\S+) ", line)
            if match and match.group(1) in names:
                dropped += 1
                continue
        kept.append(line)
    text = "\n".join(kept)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - dropped} ;", text, count=1, flags=re.M)


def drop_connections(text, names, pin=r"\S+"):
    pattern = r"\( (?:" + "|".join(re.escape(name) for name in names) + r") " + pin + r" \) ?"
    text, count = re.subn(pattern, "", text)
    return text, count


def move_component(text, name, x, y):
    pattern = r"(- " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+"
    text, count = re.subn(pattern, rf"\g<1>{x} {y}\g<2>N", text, count=1)
    if count != 1:
        raise SystemExit(f"make_case: {name} is not a placed component")
    return text


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Take out the group whose loss leaves some logic cell farthest from the
# groups that remain, since a group amid others on the stated pitch can go
# unnoticed by the distance measure.
def case_group(design, spares, text):
    loss = {number: 0.0 for number in spares.centres}
    for component in logic_cells(design, spares):
        point = centre(design.instance_box(component))
        ranked = sorted((abs(point[0] - x) + abs(point[1] - y), number)
                        for number, (x, y) in spares.centres.items())
        if len(ranked) > 1:
            loss[ranked[0][1]] = max(loss[ranked[0][1]], ranked[1][0])
    number = max(loss, key=loss.get)
    names = {c.name for c in spares.groups[number].values()}
    text = drop_components(text, names)
    text, count = drop_connections(text, names)
    return text, (f"took out g{number} ({len(names)} cells, {count} connections); its farthest "
                  f"logic cell is then {um(loss[number], design.dbu)} um from a group")


def case_move(design, spares, text, level, values):
    dbu = design.dbu
    rows = Rows(design)
    if level == "top":
        west = design.instance_box(design.components["u_partition_0"])
        east = design.instance_box(design.components["u_partition_1"])
        x = (west[2] + east[0]) // 2
        middle = (west[1] + west[3]) // 2
        where = "the channel between u_partition_0 and u_partition_1"
    else:
        areas = sram_areas(design, values["spare_macro_halo"], values["spare_hold_strip"],
                           Result("strip", ""))
        kind, sram, band = sorted(a for a in areas if a[0] == "hold-buffer strip")[0]
        box = design.instance_box(design.components[sram])
        # The outer half of the strip lies clear of the SRAM keep-out
        x = band[0] + dbu // 2 if band[2] == box[0] else band[2] - dbu // 2 - dbu // 4
        middle = (band[1] + band[3]) // 2
        where = f"the hold-buffer strip of {sram}"
    site = design.library.sites[design.rows[0].site][0]
    x -= (x - design.rows[0].x) % site
    y = min(rows.spans, key=lambda row: abs(row - middle))
    name = sorted(c.name for group in spares.groups.values() for c in group.values())[0]
    return move_component(text, name, x, y), f"moved {name} to ({um(x, dbu)}, {um(y, dbu)}) in {where}"


def case_scan_input(spares, text):
    flops = sorted(c.name for group in spares.groups.values() for c in group.values()
                   if SCAN_FLOP.search(c.master))
    if not flops:
        raise SystemExit("make_case: the layout holds no spare flop")
    text, count = drop_connections(text, [flops[0]], pin="SI")
    if count != 1:
        raise SystemExit(f"make_case: {flops[0]} SI is on no net")
    return text, f"took {flops[0]} SI off its tie net"


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a spare-cell layout")
    parser.add_argument("case", choices=("group", "move", "scan-input"))
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", required=True)
    arguments = parser.parse_args()

    values = load_settings(arguments.settings, arguments.level)
    design, _ = load_layout(arguments.def_file, arguments.lef)
    spares = Spares(design, values["members"])
    if not spares.groups:
        raise SystemExit(f"make_case: {arguments.def_file} holds no spare groups")
    with open(arguments.def_file) as handle:
        text = handle.read()

    if arguments.case == "group":
        text, change = case_group(design, spares, text)
    elif arguments.case == "move":
        text, change = case_move(design, spares, text, arguments.level, values)
    else:
        text, change = case_scan_input(spares, text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"make_case: {change}")


if __name__ == "__main__":
    main()
