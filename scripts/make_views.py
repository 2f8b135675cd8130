#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_views.py
# Run-time macro Liberty views without power tables
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

POWER_GROUPS = re.compile(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{")
LEAKAGE_ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:.*;\s*\n", re.M)


# Drop every group that the pattern opens, braces balanced
def strip_groups(text):
    pieces = []
    position = 0
    removed = 0
    for match in POWER_GROUPS.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        cursor = match.end()
        while depth:
            if cursor >= len(text):
                sys.exit("make_views.py: unbalanced braces in a power group")
            if text[cursor] == "{":
                depth += 1
            elif text[cursor] == "}":
                depth -= 1
            cursor += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        pieces.append(text[position:line_start])
        position = cursor
        if text.startswith("\n", position):
            position += 1
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output-dir", required=True)
    options = parser.parse_args()

    with open(options.liberty) as handle:
        text = handle.read()

    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library or not cell:
        sys.exit(f"make_views.py: no library or cell group in {options.liberty}")

    stripped, removed = strip_groups(text)
    stripped, leakage = LEAKAGE_ATTRIBUTE.subn("", stripped)
    if removed == 0 or leakage == 0:
        sys.exit(f"make_views.py: {options.liberty} has {removed} power groups and "
                 f"{leakage} leakage values; expected both")
    if POWER_GROUPS.search(stripped):
        sys.exit("make_views.py: a power group survived")

    # One copy per corner, each under its own library name
    os.makedirs(options.output_dir, exist_ok=True)
    for corner in options.corners:
        name = f"{cell.group(1)}_{corner}"
        view = stripped[:library.start(1)] + name + stripped[library.end(1):]
        path = os.path.join(options.output_dir, f"{name}.lib")
        with open(path, "w") as handle:
            handle.write(view)
        print(f"make_views.py: {path} ({removed} power groups and {leakage} leakage values removed)")


if __name__ == "__main__":
    main()
