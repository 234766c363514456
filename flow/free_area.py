#!/usr/bin/env python3
"""Rectangles that cover a die but for some boxes and a clearance around them.

  free_area.py CLEARANCE X0 Y0 X1 Y1 BOXES OUT

BOXES and OUT hold one rectangle a line, as x0 y0 x1 y1 in database units.
"""

import sys

import klayout.db as db


def main(clearance, x0, y0, x1, y1, boxes_path, out_path):
    taken = db.Region()
    count = 0
    for line in open(boxes_path):
        values = [int(v) for v in line.split()]
        if len(values) != 4:
            sys.exit(f"free area: unreadable line: {line.strip()}")
        taken.insert(db.Box(*values))
        count += 1
    free = db.Region(db.Box(int(x0), int(y0), int(x1), int(y1))) - taken.sized(int(clearance))
    with open(out_path, "w") as out:
        for shape in free.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = shape.bbox()
            if not shape.is_box():
                sys.exit(f"free area: a piece that is not a rectangle: {shape}")
            out.write(f"{box.left} {box.bottom} {box.right} {box.top}\n")
    print(f"free area: {count} boxes kept clear")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        sys.exit("usage: free_area.py CLEARANCE X0 Y0 X1 Y1 BOXES OUT")
    main(*sys.argv[1:])
