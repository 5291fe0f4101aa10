#!/usr/bin/env python3
# ============================================================================
# metal_check.py    A metal-only ECO against its start, by DEF
# ============================================================================

"""Compares the DEF of a metal-only ECO with the DEF of its start.

M-cells    every component of the start, fill included, with the same
           master, placement and orientation, and none added
M-held     every net that the stage does not list as changed has the same
           pins and the same wiring as in the start
M-listed   every listed net exists, and its pins or wiring changed
M-special  the special nets (power grid) are the same as in the start
M-layers   no changed net has wiring on a layer outside the signal layers

Exits 1 when any item fails or an input is missing or unparsed.
"""

import argparse
import re
import sys


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("%s: no %s section" % (path, name))
    return match.group(1)


def entries(body, path, name):
    """Entries of a DEF section by name, as their whitespace-normalised text"""
    found = {}
    for chunk in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        text = " ".join(chunk.split())
        if not text.endswith(";"):
            raise ValueError("%s: unparsed %s entry '%s'" % (path, name, text[:80]))
        key = text.split()[0]
        found[key] = text
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    return {
        "components": entries(section(text, "COMPONENTS", path), path, "COMPONENTS"),
        "nets": entries(section(text, "NETS", path), path, "NETS"),
        "special": section(text, "SPECIALNETS", path).split(),
    }


def layers_of(net_text):
    """Layers named in a net's wiring, after its first ROUTED"""
    wiring = net_text.split("+ ROUTED", 1)
    if len(wiring) < 2:
        return set()
    return set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", "ROUTED" + wiring[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--metal", required=True, help="DEF of the metal ECO")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, as the stage lists them")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7",
                        help="layers that changed nets may use (pin access on M1 included)")
    args = parser.parse_args()

    try:
        start = read_def(args.start)
        metal = read_def(args.metal)
        with open(args.nets) as handle:
            listed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except (OSError, ValueError) as error:
        print("metal check: %s" % error)
        return 1
    if not listed:
        print("metal check: no changed nets listed in %s" % args.nets)
        return 1

    # DEF escapes brackets in names; the stage's list does not
    def key(name):
        return re.sub(r"([\[\]])", r"\\\1", name) if name not in metal["nets"] else name

    listed_keys = {key(name) for name in listed}
    results = []

    added = sorted(set(metal["components"]) - set(start["components"]))
    removed = sorted(set(start["components"]) - set(metal["components"]))
    changed_cells = sorted(name for name in start["components"]
                           if name in metal["components"] and start["components"][name] != metal["components"][name])
    fill = sum(1 for text in start["components"].values() if " FILLER" in text or "FILLER" in text.split()[1])
    ok = not (added or removed or changed_cells)
    results.append(("M-cells", "%d components (%d fill), %d added, %d removed, %d moved or resized"
                    % (len(start["components"]), fill, len(added), len(removed), len(changed_cells)), ok))
    for name in (added + removed + changed_cells)[:10]:
        print("  cell %s" % name)

    differing = sorted(name for name in start["nets"]
                       if name not in listed_keys and metal["nets"].get(name) != start["nets"][name])
    new_unlisted = sorted(set(metal["nets"]) - set(start["nets"]) - listed_keys)
    results.append(("M-held", "%d unlisted nets, %d differ from the start, %d new nets unlisted"
                    % (len(start["nets"]) - len(listed_keys & set(start["nets"])), len(differing), len(new_unlisted)),
                    not differing and not new_unlisted))
    for name in (differing + new_unlisted)[:10]:
        print("  net %s" % name)

    missing = sorted(name for name in listed_keys if name not in metal["nets"])
    unchanged = sorted(name for name in listed_keys
                       if name in metal["nets"] and start["nets"].get(name) == metal["nets"][name])
    results.append(("M-listed", "%d nets listed, %d missing, %d unchanged" % (len(listed_keys), len(missing), len(unchanged)),
                    not missing and not unchanged))

    results.append(("M-special", "special wiring %s" % ("the same" if start["special"] == metal["special"] else "differs"),
                    start["special"] == metal["special"]))

    allowed = set(args.layers.split())
    outside = sorted((name, layer) for name in listed_keys if name in metal["nets"]
                     for layer in layers_of(metal["nets"][name]) if layer not in allowed)
    results.append(("M-layers", "%d wiring layers outside %s" % (len(outside), args.layers), not outside))
    for name, layer in outside[:10]:
        print("  %s on %s" % (name, layer))

    for item, text, ok in results:
        print("%-10s %-70s %s" % (item, text, "PASS" if ok else "FAIL"))
    print("nets_rerouted %d" % len(listed_keys))
    return 0 if all(ok for _, _, ok in results) else 1


if __name__ == "__main__":
    sys.exit(main())
