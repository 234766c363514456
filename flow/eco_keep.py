#!/usr/bin/env python3
"""Base wiring that still joins the pins of the nets that a metal-only ECO touched.

  eco_keep.py BASE.def EDIT.def NETS REPORT OUT.def LEF...
"""

import re
import sys

from def_splice import fail, net_entries, pins

UPPER_LAYERS = ("Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2")

# Wire this near a pin that left the net goes too, since it would now break
# the spacing to another net: the widest spacing of Metal1 to Metal4, in
# database units
LEFT_PIN_CLEARANCE = 210


def read_lefs(paths):
    """Layer widths, vias as shapes per layer, and cells as pin shapes."""
    widths, vias, cells = {}, {}, {}
    for path in paths:
        tokens = open(path).read().replace(";", " ; ").split()
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER" and tokens[index + 2] == "TYPE":
                name = tokens[index + 1]
                end = tokens.index("END", index)
                while tokens[end + 1] != name:
                    end = tokens.index("END", end + 1)
                body = tokens[index:end]
                if "WIDTH" in body:
                    widths[name] = round(float(body[body.index("WIDTH") + 1]) * 1000)
                index = end + 2
            elif word.upper() == "VIA" and tokens[index + 2] in ("DEFAULT", "LAYER", "RESISTANCE"):
                name = tokens[index + 1]
                end = index
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                vias[name] = shapes_of(tokens[index:end])
                index = end + 2
            elif word == "MACRO" and tokens[index + 2] != "STRING":
                name = tokens[index + 1]
                end = index
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                body = tokens[index:end]
                size = body.index("SIZE")
                cell = {"size": (round(float(body[size + 1]) * 1000), round(float(body[size + 3]) * 1000)), "pins": {}}
                at = 0
                while "PIN" in body[at:]:
                    start = body.index("PIN", at)
                    pin = body[start + 1]
                    stop = start
                    while not (body[stop] == "END" and body[stop + 1] == pin):
                        stop += 1
                    cell["pins"][pin] = shapes_of(body[start:stop])
                    at = stop + 2
                cells[name] = cell
                index = end + 2
            else:
                index += 1
    return widths, vias, cells


def shapes_of(tokens):
    """LAYER and RECT statements as (layer, x1, y1, x2, y2) in database units."""
    shapes, layer = [], None
    for index, word in enumerate(tokens):
        if word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT" and layer:
            values = [round(float(v) * 1000) for v in tokens[index + 1:index + 5]]
            shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3])))
        elif word == "POLYGON":
            fail("a pin or via drawn as a polygon is not read")
    return shapes


def place(shape, origin, orient, size):
    """A cell's shape in the design, for a cell placed at origin with orient."""
    layer, x1, y1, x2, y2 = shape
    x0, y0 = origin
    width, height = size
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in maps:
        fail(f"orientation {orient}")
    ax, ay = maps[orient](x1, y1)
    bx, by = maps[orient](x2, y2)
    return (layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))


def read_components(lines):
    """Master, place and orientation of each placed cell."""
    components = {}
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\S+\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, (int(x), int(y)), orient)
    return components


def wire_items(entry, name, widths, vias):
    """Each segment, via and patch of a net as (DEF text, shapes, nodes)."""
    text = " ".join(line.strip() for line in entry)
    if "+ ROUTED" not in text:
        return []
    body = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    if re.search(r"\+\s*\w|TAPER|STYLE|MASK|VIRTUAL|NONDEFAULTRULE", body):
        fail(f"net {name} has wiring that is not read: {body[:80]}")
    items = []
    for path in re.split(r"\s+NEW\s+", body.strip()):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        layer, index, last = tokens[0], 1, None
        while index < len(tokens):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) != 2:
                    fail(f"net {name}: point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    half = widths[layer] // 2
                    items.append((f"{layer} ( {last[0]} {last[1]} ) ( {x} {y} )",
                                  [(layer, min(last[0], x) - half, min(last[1], y) - half,
                                    max(last[0], x) + half, max(last[1], y) + half)],
                                  [(layer, last[0], last[1]), (layer, x, y)]))
                last = (x, y)
                index = end + 1
            elif tokens[index] == "RECT":
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:end])
                items.append((f"{layer} ( {last[0]} {last[1]} ) RECT ( {dx1} {dy1} {dx2} {dy2} )",
                              [(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)],
                              [(layer, last[0], last[1])]))
                index = end + 1
            elif tokens[index] in vias:
                via = tokens[index]
                layers = [s[0] for s in vias[via]]
                items.append((f"{layer} ( {last[0]} {last[1]} ) {via}",
                              [(s[0], s[1] + last[0], s[2] + last[1], s[3] + last[0], s[4] + last[1]) for s in vias[via]],
                              [(layers[0], last[0], last[1]), (layers[-1], last[0], last[1])]))
                layer = layers[-1] if layer == layers[0] else layers[0]
                index += 1
            else:
                fail(f"net {name}: '{tokens[index]}' in a wire")
    return items


def touch(first, second):
    """Whether any two shapes of the lists overlap or abut on one layer."""
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def on_segment(node, ends):
    """Whether a node lies on the centre line between two ends on its layer."""
    layer, x, y = node
    (layer1, x1, y1), (layer2, x2, y2) = ends
    if layer != layer1 or layer != layer2:
        return False
    return (x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2)) or (y1 == y2 == y and min(x1, x2) <= x <= max(x1, x2))


def prune(alive, nodes, node_items, fixed):
    """Drops the items outside fixed that hang on the rest by one node or none."""
    alive = set(alive)
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            if i in fixed:
                continue
            attached = sum(1 for node in nodes[i] if any(j in alive for j in node_items[node] if j != i))
            if attached <= 1:
                alive.discard(i)
                changed = True
    return alive


def keep(items, kept_pins, left_pins):
    """The items that still join the kept pins."""
    everything = set(range(len(items)))
    patches = {i for i in everything if len(items[i][2]) == 1}

    # Nodes of each wire, with those of other items that lie on a segment
    nodes = {i: set(items[i][2]) for i in everything}
    all_nodes = set().union(*nodes.values())
    for i in everything - patches:
        nodes[i] |= {node for node in all_nodes if on_segment(node, items[i][2])}
    node_items = {}
    for i in everything - patches:
        for node in nodes[i]:
            node_items.setdefault(node, set()).add(i)

    # Wire on or beside a pin that left the net
    near = [(layer, x1 - LEFT_PIN_CLEARANCE, y1 - LEFT_PIN_CLEARANCE, x2 + LEFT_PIN_CLEARANCE, y2 + LEFT_PIN_CLEARANCE)
            for layer, x1, y1, x2, y2 in left_pins]
    alive = set(everything)
    for i in everything:
        if touch(items[i][1], near):
            alive.discard(i)

    # Branches that no longer end on a kept pin
    on_pin = {i for i in everything if touch(items[i][1], kept_pins)}
    live = prune(alive - patches, nodes, node_items, on_pin)
    live_nodes = {node for i in live for node in nodes[i]}
    live |= {i for i in patches & alive if items[i][2][0] in live_nodes}
    return sorted(live)


def main(base_path, edit_path, nets_path, report_path, out_path, *lef_paths):
    widths, vias, cells = read_lefs(lef_paths)
    base_lines = open(base_path).readlines()
    edit_lines = open(edit_path).readlines()
    _, _, _, base = net_entries(base_lines, base_path)
    start, end, order, edit = net_entries(edit_lines, edit_path)
    components = read_components(edit_lines)

    def pin_shapes(pin_list):
        shapes = []
        for component, pin in pin_list:
            if component == "PIN":
                fail(f"port {pin} on a touched net is not read")
            if component not in components:
                fail(f"component {component} is not placed in {edit_path}")
            master, origin, orient = components[component]
            cell = cells.get(master)
            if cell is None or pin not in cell["pins"]:
                fail(f"no LEF pin {master} {pin}")
            shapes += [place(s, origin, orient, cell["size"]) for s in cell["pins"][pin]]
        return shapes

    report = open(report_path, "w")
    totals = {"nets": 0, "kept": 0, "dropped": 0, "upper": 0, "upper_dropped": 0}
    wanted = [line.strip() for line in open(nets_path) if line.strip()]
    for name in wanted:
        found = next((c for c in (name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)) if c in edit), None)
        if found is None:
            fail(f"net {name} is not in {edit_path}")
        if found not in base:
            continue
        items = wire_items(base[found], found, widths, vias)
        if not items:
            continue
        now = set(pins(edit[found]))
        before = set(pins(base[found]))
        live = keep(items, pin_shapes(sorted(now & before)), pin_shapes(sorted(before - now)))
        text = "".join(edit[found]).rstrip()
        if not text.endswith(";") or "+ ROUTED" in text:
            fail(f"net {found} in {edit_path} does not end as expected")
        if live:
            wiring = "\n      NEW ".join(items[i][0] for i in live)
            edit[found] = [text[:-1].rstrip() + "\n      + ROUTED " + wiring + " ;\n"]
        upper = {i for i in range(len(items)) if any(shape[0] in UPPER_LAYERS for shape in items[i][1])}
        print(f"{found}: {len(live)} of {len(items)} wires kept, {len(upper & set(live))} of {len(upper)} on Metal5 and Via4; "
              f"pins {len(before - now)} left, {len(now - before)} joined", file=report)
        totals["nets"] += 1
        totals["kept"] += len(live)
        totals["dropped"] += len(items) - len(live)
        totals["upper"] += len(upper & set(live))
        totals["upper_dropped"] += len(upper - set(live))
    report.close()

    with open(out_path, "w") as out:
        out.writelines(edit_lines[:start + 1])
        for name in order:
            out.writelines(edit[name])
        out.writelines(edit_lines[end:])
    print(f"eco keep: {totals['nets']} touched nets keep {totals['kept']} wires of the base and drop {totals['dropped']}; "
          f"{totals['upper']} on Metal5 and Via4 kept, {totals['upper_dropped']} dropped")


if __name__ == "__main__":
    if len(sys.argv) < 7:
        fail("usage: eco_keep.py BASE.def EDIT.def NETS REPORT OUT.def LEF...")
    main(*sys.argv[1:])
