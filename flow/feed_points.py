"""Supply feed points of the block for sign-off's drop analysis.

The chip's TopMetal2 straps run east to west every 200 um, VDD at odd and VSS
at even hundreds of um from the die's south edge. Each point is where one of
them crosses a TopMetal1 strap of the same net in the final DEF. Prints the
[power] table of the sign-off configuration.
"""

import re
import sys

PITCH = 200.0
FIRST = {"VDD": 100.0, "VSS": 200.0}
LAYER = "TopMetal1"


def main():
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    top = float(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)) / units

    points = {}
    for net in FIRST:
        block = re.search(r"\n\s*- %s\b(.*?);" % net, special, re.S)
        if not block:
            sys.exit(f"no special net {net} in {sys.argv[1]}")
        found = set()
        shape = r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % LAYER
        for width, x0, y0, x1, y1 in re.findall(shape, block.group(1)):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 != x1:
                continue
            low, high = sorted((y0 / units, y1 / units))
            half = int(width) / units / 2
            y = FIRST[net]
            while y < top:
                if low + half <= y <= high - half:
                    found.add((x0 / units, y))
                y += PITCH
        if not found:
            sys.exit(f"no crossing found on {net}")
        points[net] = sorted(found)

    print("[power]")
    for net, found in points.items():
        rows = ", ".join(f'["{LAYER}", {x:.2f}, {y:.1f}]' for x, y in found)
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
