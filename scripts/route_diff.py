#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_diff.py
# Nets whose routed geometry differs between two DEF files
# -----------------------------------------------------------------------------
"""Compare the routing of every net in two DEF files of one block.

usage: route_diff.py BEFORE.def AFTER.def --report FILE [--fail-clock]

Each net's wires are reduced to its geometry: per layer and track, the union
of its segment intervals, with the set of its vias and patch rectangles. So
a net that the router wrote again in another order, or split into other
segments, counts as kept. A net with wires in BEFORE and other geometry in
AFTER counts as rerouted; a net without wires in BEFORE, or new in AFTER,
as routed. Clock nets (USE CLOCK) are counted on their own.

With --fail-clock the script exits with 1 when a clock net that had wires in
BEFORE has other geometry in AFTER. A line of the NETS section that cannot be
parsed, or a missing section, stops the script with exit code 2.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\(\s*[^)]*\)|\S+")
SPLIT = re.compile(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)\s")
# Net attributes that may follow the routing, each with its argument count
ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1,
              "PROPERTY": 2, "PATTERN": 1, "ESTCAP": 1, "ORIGINAL": 1}


class ParseError(Exception):
    pass


def nets_section(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = text.find("END NETS", start.end() if start else 0)
    if not start or end < 0:
        raise ParseError(f"{path}: no NETS section")
    return text[start.end():end]


def parse_route(text, net):
    """Geometry of one net's routing text (from its first routing keyword)."""
    segments = defaultdict(list)
    vias = set()
    rects = set()
    for part in SPLIT.split(" " + text + " "):
        part = part.strip()
        if not part:
            continue
        tokens = TOKEN.findall(part)
        layer = tokens[0]
        if not re.fullmatch(r"[A-Za-z][\w]*", layer):
            raise ParseError(f"net {net}: layer expected, read {layer!r}")
        index = 1
        points = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) not in (2, 3):
                    raise ParseError(f"net {net}: point {token!r}")
                if last is None and "*" in values[:2]:
                    raise ParseError(f"net {net}: '*' without a point before")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                last = (x, y)
            elif token == "RECT":
                if index + 1 >= len(tokens) or last is None:
                    raise ParseError(f"net {net}: RECT without a point or box")
                rects.add((layer, last, " ".join(tokens[index + 1].strip("()").split())))
                index += 1
            elif token in ("TAPER", "VIRTUAL"):
                pass
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif token == "+":
                # an attribute after the routing ends this part
                break
            elif re.fullmatch(r"\d+", token) and index == 1:
                pass  # wire width
            elif re.fullmatch(r"[A-Za-z_][\w\-\[\]\.\$]*", token):
                if last is None:
                    raise ParseError(f"net {net}: via {token!r} without a point")
                vias.add((token, last))
            else:
                raise ParseError(f"net {net}: token {token!r}")
            index += 1
        for first, second in zip(points, points[1:]):
            if first[1] == second[1]:
                segments[(layer, "h", first[1])].append(tuple(sorted((first[0], second[0]))))
            elif first[0] == second[0]:
                segments[(layer, "v", first[0])].append(tuple(sorted((first[1], second[1]))))
            else:
                raise ParseError(f"net {net}: diagonal segment {first} {second}")
    merged = {}
    for key, intervals in segments.items():
        intervals.sort()
        union = []
        for low, high in intervals:
            if union and low <= union[-1][1]:
                union[-1][1] = max(union[-1][1], high)
            else:
                union.append([low, high])
        merged[key] = tuple(map(tuple, union))
    return frozenset(merged.items()), frozenset(vias), frozenset(rects)


def parse(path):
    """Net name -> (is_clock, geometry or None)."""
    nets = {}
    for block in nets_section(path).split(";"):
        block = block.strip()
        if not block:
            continue
        if not block.startswith("-"):
            raise ParseError(f"{path}: net entry expected, read {block[:60]!r}")
        name = block.split()[1]
        clock = bool(re.search(r"\+ USE CLOCK\b", block))
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", block)
        geometry = None
        if match:
            text = block[match.start():]
            # attributes after the routing
            text = re.split(r"\s\+ (?:" + "|".join(ATTRIBUTES) + r")\b", text)[0]
            geometry = parse_route(text, name)
            if not geometry[0] and not geometry[1] and not geometry[2]:
                geometry = None
        nets[name] = (clock, geometry)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fail-clock", action="store_true")
    args = parser.parse_args()
    try:
        before = parse(args.before)
        after = parse(args.after)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"route_diff: {error}", file=sys.stderr)
        return 2

    kept = rerouted = routed = 0
    clock_kept = clock_rerouted = clock_routed = 0
    rerouted_names = []
    clock_rerouted_names = []
    for name, (clock, geometry) in after.items():
        old = before.get(name)
        if old is None or old[1] is None:
            routed += 1
            clock_routed += clock
        elif old[1] == geometry:
            kept += 1
            clock_kept += clock
        else:
            rerouted += 1
            rerouted_names.append(name)
            if clock:
                clock_rerouted += 1
                clock_rerouted_names.append(name)
    removed = sorted(set(before) - set(after))

    lines = [
        f"{'nets_before':<24} {len(before)}",
        f"{'nets_after':<24} {len(after)}",
        f"{'kept':<24} {kept}",
        f"{'rerouted':<24} {rerouted}",
        f"{'routed_new_or_unrouted':<24} {routed}",
        f"{'removed':<24} {len(removed)}",
        f"{'clock_kept':<24} {clock_kept}",
        f"{'clock_rerouted':<24} {clock_rerouted}",
        f"{'clock_routed':<24} {clock_routed}",
    ]
    lines += [f"rerouted clock net {name}" for name in clock_rerouted_names]
    lines += [f"rerouted net {name}" for name in rerouted_names[:200]]
    if len(rerouted_names) > 200:
        lines.append(f"... {len(rerouted_names) - 200} more rerouted nets")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))
    if args.fail_clock and clock_rerouted:
        print(f"route_diff: {clock_rerouted} clock nets with wires before were rerouted",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
