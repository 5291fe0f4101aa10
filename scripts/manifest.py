#!/usr/bin/env python3
# ============================================================================
# manifest.py    Manifest of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

NOTES = [
    "ASAP7 has one set of RC rules, which serves the slow and the fast corner.",
    "Each level therefore has one SPEF, named for the corners SS, TT and FF that it serves.",
    "The GDS holds mde_top with the four partitions merged in. The SRAMs",
    "(fakeram_256x128, fakeram7_256x32) are black boxes, with their LEF pins only.",
    "Each Liberty view was written in a session of its own corner, from the",
    "constraints without set_driving_cell. The SDC files are constraints/mde_top.sdc",
    "as the timer writes it on the routed top, clocks propagated.",
    "rules.json holds the reserved M7 tracks that scripts/mfg_rules.py checks.",
]


def git(*arguments):
    # No optional locks, so reading the status never rewrites the index.
    return subprocess.run(["git", "--no-optional-locks", *arguments], check=True,
                          capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True, help="release of the views")
    parser.add_argument("files", nargs="+", help="file names in the hand-off folder")
    arguments = parser.parse_args(argv)

    try:
        commit = git("rev-parse", "HEAD").strip()
        dirty = bool(git("status", "--porcelain").strip())
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: no commit to record: {error}")
        return 2
    state = " dirty" if dirty else ""

    missing = [name for name in arguments.files if not os.path.isfile(os.path.join(arguments.dir, name))]
    if missing:
        print(f"manifest: missing in {arguments.dir}: {' '.join(missing)}")
        return 2

    width = max(len(name) for name in arguments.files)
    lines = [
        f"# Johor-MDE hand-off views of mde_top, release {arguments.release}",
        f"# built from commit {commit}{state}",
        "#",
        *(f"# {note}" for note in NOTES),
        "#",
        f"# {'file':<{width - 2}}  {'bytes':>10}  {'sha256':<64}  commit",
    ]
    for name in arguments.files:
        path = os.path.join(arguments.dir, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>10}  {sha256(path)}  {commit[:12]}{state}")

    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
