#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_picture.py
# Placement picture with the cells coloured by unit, and a legend
# -----------------------------------------------------------------------------
"""Draw a placement picture from scripts/unit_cells.tcl's list of cells.

usage: unit_picture.py CELLS.csv OUTPUT.png --title TEXT

Each cell is a rectangle in its unit's colour; macros are grey boxes with
their unit's name. The legend gives each unit's colour and cell count. The
picture is drawn by ImageMagick (convert) from a vector script written next
to the output.
"""

import argparse
import subprocess
import sys
from collections import Counter

# Sixteen colours that stay apart on a white ground
PALETTE = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
           "#f032e6", "#9a6324", "#808000", "#000075", "#469990", "#bfef45",
           "#800000", "#fabed4", "#ffd8b1", "#aaffc3"]
FIXED = {"clock tree": "#000000", "other": "#a9a9a9"}
WIDTH = 1600
LEGEND = 380
MARGIN = 10
# The font of the Debian package fonts-dejavu-core, by its ImageMagick name
FONT = "DejaVu-Sans"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.cells) as handle:
        lines = [line.rstrip("\n").split(",") for line in handle if line.strip()]
    if not lines or lines[0][0] != "die" or len(lines[0]) != 6:
        print("unit_picture: the first line must give the die", file=sys.stderr)
        return 2
    x0, y0, x1, y1, per_um = map(int, lines[0][1:])
    cells = []
    for fields in lines[1:]:
        if len(fields) != 5:
            print(f"unit_picture: malformed line {','.join(fields)!r}", file=sys.stderr)
            return 2
        cells.append((fields[0], *map(int, fields[1:])))
    if not cells:
        print("unit_picture: no cells", file=sys.stderr)
        return 2

    scale = WIDTH / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    counts = Counter(unit for unit, *_ in cells if not unit.startswith("macro"))
    units = sorted((u for u in counts if u not in FIXED), key=lambda u: -counts[u])
    colour = {unit: PALETTE[i % len(PALETTE)] for i, unit in enumerate(units)}
    colour.update(FIXED)

    def box(xl, yl, xh, yh):
        # the picture's y axis points down
        return (MARGIN + (xl - x0) * scale, MARGIN + (y1 - yh) * scale,
                MARGIN + (xh - x0) * scale, MARGIN + (y1 - yl) * scale)

    total_w = WIDTH + LEGEND + 3 * MARGIN
    total_h = max(height, 40 + 26 * (len(units) + 4)) + 2 * MARGIN + 30
    mvg = [f"viewbox 0 0 {total_w} {total_h}", f"font '{FONT}'", "fill white",
           f"rectangle 0 0 {total_w} {total_h}", "stroke none"]
    for unit, xl, yl, xh, yh in cells:
        if unit.startswith("macro"):
            continue
        a, b, c, d = box(xl, yl, xh, yh)
        mvg.append(f"fill {colour[unit]} rectangle {a:.1f} {b:.1f} {max(c, a + 0.6):.1f} {max(d, b + 0.6):.1f}")
    for unit, xl, yl, xh, yh in cells:
        if not unit.startswith("macro"):
            continue
        a, b, c, d = box(xl, yl, xh, yh)
        mvg.append(f"fill #d0d0d0 stroke #404040 stroke-width 1 rectangle {a:.1f} {b:.1f} {c:.1f} {d:.1f}")
        label = unit[6:].removeprefix("u_")
        mvg.append(f"stroke none fill #202020 font-size 11 text {a + 3:.1f} {b + 13:.1f} '{label}'")
    a, b, c, d = box(x0, y0, x1, y1)
    mvg.append(f"fill none stroke #000000 stroke-width 2 rectangle {a:.1f} {b:.1f} {c:.1f} {d:.1f}")

    left = WIDTH + 2 * MARGIN + 10
    mvg.append(f"stroke none fill #000000 font-size 18 text {left} 34 '{args.title}'")
    row = 70
    for unit in units + [u for u in FIXED if u in counts]:
        mvg.append(f"stroke #000000 stroke-width 1 fill {colour[unit]} rectangle {left} {row - 14} {left + 18} {row + 4}")
        mvg.append(f"stroke none fill #000000 font-size 16 text {left + 28} {row + 2} '{unit}  {counts[unit]:,}'")
        row += 26
    mvg.append(f"stroke #404040 stroke-width 1 fill #d0d0d0 rectangle {left} {row - 14} {left + 18} {row + 4}")
    mvg.append(f"stroke none fill #000000 font-size 16 text {left + 28} {row + 2} 'macro (unit named)'")
    row += 40
    width_um = (x1 - x0) / per_um
    height_um = (y1 - y0) / per_um
    mvg.append(f"stroke none fill #000000 font-size 14 text {left} {row} "
               f"'die {width_um:.2f} x {height_um:.2f} um, {len(cells):,} cells'")

    script = args.output.rsplit(".", 1)[0] + ".mvg"
    with open(script, "w") as handle:
        handle.write("\n".join(mvg) + "\n")
    result = subprocess.run(["convert", "-size", f"{total_w}x{total_h}", f"mvg:{script}",
                             "-colors", "64", args.output], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"unit_picture: convert failed: {result.stderr.strip()}", file=sys.stderr)
        return 1
    print(f"unit_picture: {args.output} ({len(cells)} cells, {len(units)} units)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
