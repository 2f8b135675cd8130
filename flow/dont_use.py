#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dont_use.py
# Lists the cells that the kit update bans
# -----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

COMPOUND_INVERTING = re.compile(r"^(AOI|OAI)\d+|^([AO]\d){2,}I")
SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")
SLVT_SUFFIX = "_SL"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Cell groups by brace depth
def cells(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position]


def input_count(body):
    count = 0
    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        tail = body[pin.end():pin.end() + 400]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
        if direction and direction.group(1) == "input":
            count += 1
    return count


def is_sequential(body):
    return any(SEQUENTIAL_GROUPS.search(line) for line in body.splitlines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    banned = {}
    seen = 0
    for path in options.liberty:
        for name, body in cells(read_text(path)):
            seen += 1
            base = name.split("_ASAP7")[0]
            if name.endswith(SLVT_SUFFIX) and is_sequential(body):
                banned[name] = "SLVT sequential"
            elif COMPOUND_INVERTING.match(base) and input_count(body) == 4:
                banned[name] = "four-input AOI/OAI"

    # An empty list means the Liberty files were not read as expected
    if seen == 0 or not banned:
        sys.exit(f"dont_use.py: {seen} cells read, {len(banned)} banned; refusing an empty list")

    with open(options.output, "w") as handle:
        for name in sorted(banned):
            handle.write(f"{name}\n")

    sequential = sum(1 for reason in banned.values() if reason == "SLVT sequential")
    print(f"dont_use.py: {seen} cells read, {len(banned)} banned "
          f"({sequential} SLVT sequential, {len(banned) - sequential} four-input AOI/OAI)")


if __name__ == "__main__":
    main()
