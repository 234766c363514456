#!/usr/bin/env python3
"""Wires of the rerouted nets into the edited design.

  def_splice.py EDIT.def ROUTE.def NETS OUT.def

OUT.def is EDIT.def with the NETS entry of each net named in NETS taken from
ROUTE.def. Each such net must have the same pins in both files and wires in
ROUTE.def; every other entry is copied unchanged.
"""

import re
import sys


def fail(message):
    print(f"def splice: {message}", file=sys.stderr)
    sys.exit(1)


def net_entries(lines, path):
    """Index of the NETS section's lines, and each entry's lines by net."""
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"NETS\s+\d+\s*;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        fail(f"no NETS section in {path}")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"\s*-\s+(\S+)", line)
        if current is None:
            if not match:
                fail(f"{path} line {index + 1}: expected a net: {line.rstrip()}")
            current = match.group(1)
            if current in entries:
                fail(f"{path}: net {current} twice")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: net {current} does not end")
    return start, end, order, entries


def pins(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def has_wires(entry):
    return any(re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", line) for line in entry)


def main(edit_path, route_path, nets_path, out_path):
    edit_lines = open(edit_path).readlines()
    route_lines = open(route_path).readlines()
    start, end, order, edit = net_entries(edit_lines, edit_path)
    _, _, _, route = net_entries(route_lines, route_path)

    wanted = [line.strip() for line in open(nets_path) if line.strip()]
    spliced = {}
    for name in wanted:
        # The net list holds database names; DEF escapes brackets only where
        # the name itself has them escaped, so both spellings are tried
        candidates = [name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)]
        found = next((c for c in candidates if c in edit), None)
        if found is None:
            fail(f"net {name} is not in {edit_path}")
        if found not in route:
            fail(f"net {name} is not in {route_path}")
        if pins(edit[found]) != pins(route[found]):
            fail(f"net {name} has other pins in {route_path}")
        if has_wires(edit[found]):
            fail(f"net {name} still has wires in {edit_path}")
        if not has_wires(route[found]):
            fail(f"net {name} has no wires in {route_path}")
        spliced[found] = route[found]

    with open(out_path, "w") as out:
        out.writelines(edit_lines[:start + 1])
        for name in order:
            out.writelines(spliced.get(name, edit[name]))
        out.writelines(edit_lines[end:])
    print(f"def splice: {len(spliced)} nets rerouted, {len(order) - len(spliced)} kept")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        fail("usage: def_splice.py EDIT.def ROUTE.def NETS OUT.def")
    main(*sys.argv[1:])
