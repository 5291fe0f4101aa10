#!/usr/bin/env python3
# ============================================================================
# eco_picture.py    Picture of the ECO's new cells on the top
# ============================================================================

import argparse
import re


def components(path):
    """Name, master, place and orientation of every placed component."""
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    return cells


def die_area(path):
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                return [int(value) for value in match.groups()]
    raise SystemExit(f"eco_picture: no DIEAREA in {path}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed start")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's result")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="SVG file")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--window", type=float, nargs=2, metavar=("WEST", "EAST"),
                        help="x range to draw, in microns")
    parser.add_argument("--new-name", default="new", help="legend word for the added cells")
    args = parser.parse_args()

    start = components(args.start)
    eco = components(args.eco)
    sizes = macro_sizes(args.lef)
    x0, y0, x1, y1 = die_area(args.eco)
    dbu = 1000.0
    if args.window:
        x0, x1 = int(args.window[0] * dbu), int(args.window[1] * dbu)
    scale = args.scale
    width = (x1 - x0) / dbu * scale
    height = (y1 - y0) / dbu * scale

    def box(master, x, y, orient):
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = (x - x0) / dbu * scale
        top = height - ((y - y0) / dbu + h) * scale
        return left, top, max(w * scale, 0.6), max(h * scale, 0.6)

    shapes = []
    legend = {"block": "#9aa5b1", "start": "#d9dde2", "new flop": "#1f5fbf",
              "new logic": "#d7263d", "repair": "#f29e4c"}
    names = {kind: kind.replace("new", args.new_name, 1) for kind in legend}
    for name, (master, x, y, orient) in eco.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master in ("mde_partition",) or master.startswith("fakeram"):
            kind = "block"
        elif name not in start:
            if master.startswith("SDF"):
                kind = "new flop"
            elif name.startswith("eco_repair") or name.startswith("eco_input"):
                kind = "repair"
            else:
                kind = "new logic"
        else:
            kind = "start"
        shapes.append((kind, box(master, x, y, orient)))

    order = ["block", "start", "repair", "new logic", "new flop"]
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}">',
             f'<rect x="0" y="0" width="{width:.0f}" height="{height + 40:.0f}" fill="white"/>',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black"/>']
    for kind in order:
        for shape_kind, (left, top, w, h) in shapes:
            if shape_kind == kind:
                lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w:.1f}" height="{h:.1f}" '
                             f'fill="{legend[kind]}"/>')
    counts = {kind: sum(1 for shape_kind, _ in shapes if shape_kind == kind) for kind in order}
    x = 10
    shown = [kind for kind in order if counts[kind]]
    step = min(150, (width - 10) / len(shown))
    for kind in shown:
        lines.append(f'<rect x="{x}" y="{height + 12:.0f}" width="14" height="14" fill="{legend[kind]}" '
                     f'stroke="black"/>')
        lines.append(f'<text x="{x + 20}" y="{height + 24:.0f}" font-size="13" font-family="DejaVu Sans">'
                     f'{names[kind]} ({counts[kind]})</text>')
        x += step
    lines.append("</svg>")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
