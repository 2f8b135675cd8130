#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rerouted_near_markers.py
# Where a route changed each rerouted net, and the nearest router marker
# -----------------------------------------------------------------------------
"""A diagnosis of an ECO route (not a check of the flow).

usage: rerouted_near_markers.py BEFORE.def AFTER.def DIFF.txt MARKERS.rpt

DIFF.txt is scripts/route_diff.py's report of BEFORE and AFTER; its lines
"rerouted net NAME" name the nets. For each of them the script prints the
bounding box of the wires and vias that differ between the two DEF files
(per layer and track, as route_diff.py compares them), and the nearest
marker of MARKERS.rpt (a detailed_route -output_drc report), with its
distance from that box in um (0 where the marker lies in the box). A net
that is missing, has no difference, or a report without markers stops the
script with exit code 2.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import route_diff  # noqa: E402

MARKER = re.compile(
    r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def markers(path):
    with open(path) as handle:
        text = handle.read()
    found = [(m.group(1), m.group(2), float(m.group(3)), float(m.group(4)),
              float(m.group(5)), float(m.group(6)), m.group(7))
             for m in MARKER.finditer(text)]
    if text.count("violation type:") != len(found):
        raise route_diff.ParseError(f"{path}: a marker entry could not be read")
    if not found:
        raise route_diff.ParseError(f"{path}: no markers")
    return found


def changed_box(before, after, name, dbu):
    wires_b, vias_b, rects_b = before
    wires_a, vias_a, rects_a = after
    wires_b, wires_a = dict(wires_b), dict(wires_a)
    points = []
    for key in set(wires_b) | set(wires_a):
        if wires_b.get(key) == wires_a.get(key):
            continue
        _, orientation, track = key
        for low, high in wires_b.get(key, ()) + wires_a.get(key, ()):
            if orientation == "h":
                points += [(low, track), (high, track)]
            else:
                points += [(track, low), (track, high)]
    points += [via[1] for via in vias_b ^ vias_a]
    points += [rect[1] for rect in rects_b ^ rects_a]
    if not points:
        raise route_diff.ParseError(f"net {name}: no difference between the two DEF files")
    xs = [p[0] / dbu for p in points]
    ys = [p[1] / dbu for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def distance(box, marker):
    x0, y0, x1, y1 = box
    mx0, my0, mx1, my1 = marker[2:6]
    dx = max(0.0, mx0 - x1, x0 - mx1)
    dy = max(0.0, my0 - y1, y0 - my1)
    return (dx * dx + dy * dy) ** 0.5


def dbu_of(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise route_diff.ParseError(f"{path}: no UNITS DISTANCE MICRONS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("diff")
    parser.add_argument("markers")
    args = parser.parse_args()
    try:
        dbu = dbu_of(args.before)
        before = route_diff.parse(args.before)
        after = route_diff.parse(args.after)
        with open(args.diff) as handle:
            names = [line.split()[2] for line in handle
                     if line.startswith("rerouted net ")]
        found = markers(args.markers)
        print("net  changed_x_um  changed_y_um  nearest_marker_um  marker")
        for name in names:
            if name not in before or name not in after or \
                    before[name][1] is None or after[name][1] is None:
                raise route_diff.ParseError(f"net {name}: missing or unrouted in a DEF file")
            box = changed_box(before[name][1], after[name][1], name, dbu)
            best = min(found, key=lambda m: distance(box, m))
            print(f"{name}  {box[0]:.2f}-{box[2]:.2f}  {box[1]:.2f}-{box[3]:.2f}  "
                  f"{distance(box, best):.2f}  {best[0]}: {best[1]} "
                  f"({best[2]:.3f}, {best[3]:.3f}) {best[6]}")
    except (route_diff.ParseError, OSError) as error:
        print(f"rerouted_near_markers: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
