"""Masks that differ between the base and ECO revisions' GDS.

Both files come from the same merge, so we compare them by hierarchy first:
every cell that both hold must have the same shapes and instances, and the
top cells' own shapes and instances are matched one to one. Whatever does not
match marks an area, and only inside that area are the layers flattened and
compared shape by shape. Outside it the two layouts hold the same objects, so
the result is that of a full XOR in a fraction of the time.
"""

import collections
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

BACK_END = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
WATCHED = ("Metal5", "TopVia1", "TopMetal1")


def layer_names(properties):
    """(layer, datatype) -> name, from the kit's layer properties."""
    names = {}
    for node in tree.parse(properties).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"MASKS FAIL: no layers in {properties}")
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"MASKS FAIL: {path} has {len(tops)} top cells")
    return layout, tops[0]


def instance_key(layout, instance):
    array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
    return (layout.cell(instance.cell_index).name, str(instance.cplx_trans)) + array


def own_content(layout, cell, keys):
    """Shapes per layer and instances of one cell, as comparable values."""
    shapes = {}
    for key in keys:
        index = layout.find_layer(*key)
        if index is None or cell.shapes(index).is_empty():
            continue
        shapes[key] = sorted(str(shape) for shape in cell.shapes(index).each())
    instances = collections.Counter(instance_key(layout, instance) for instance in cell.each_inst())
    return shapes, instances


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mask_list.py BASE_GDS ECO_GDS LAYER_PROPERTIES LIST")
    base_path, eco_path, properties, list_path = sys.argv[1:5]
    started = time.time()
    names = layer_names(properties)

    base, base_top = load(base_path)
    eco, eco_top = load(eco_path)
    if abs(base.dbu - eco.dbu) > 1e-12:
        sys.exit(f"MASKS FAIL: database units {base.dbu} and {eco.dbu}")
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})

    # Cells of both files other than the tops must be the same
    changed_cells = []
    eco_cells = {cell.name: cell for cell in eco.each_cell()}
    for cell in base.each_cell():
        other = eco_cells.get(cell.name)
        if cell.cell_index() == base_top.cell_index() or other is None or other.cell_index() == eco_top.cell_index():
            continue
        if own_content(base, cell, keys) != own_content(eco, other, keys):
            changed_cells.append(cell.name)

    # The area to flatten: top instances and top shapes without a match, and
    # every placement of a changed cell
    area = db.Region()
    for layout, top, other_layout, other_top in ((base, base_top, eco, eco_top), (eco, eco_top, base, base_top)):
        other_keys = collections.Counter(instance_key(other_layout, instance) for instance in other_top.each_inst())
        for instance in top.each_inst():
            key = instance_key(layout, instance)
            if other_keys[key] > 0:
                other_keys[key] -= 1
            else:
                area.insert(instance.bbox())
        changed = [layout.cell(name).cell_index() for name in changed_cells if layout.cell(name)]
        if changed:
            found = db.RecursiveInstanceIterator(layout, top)
            found.targets = changed
            for item in found.each():
                area.insert(item.trans() * item.inst_cell().bbox())
    for key in keys:
        own = []
        labels = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(*key)
            shapes = top.shapes(index) if index is not None else db.Shapes()
            own.append(db.Region(shapes))
            labels.append({str(shape): shape.bbox() for shape in shapes.each() if shape.is_text()})
        for polygon in (own[0] ^ own[1]).each():
            area.insert(polygon.bbox())
        for text in labels[0].keys() ^ labels[1].keys():
            area.insert((labels[0].get(text) or labels[1].get(text)).enlarged(1))
    area.merge()

    # Flat comparison of each layer inside that area
    rows = []
    for key in keys:
        polygons = []
        labels = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(*key)
            if index is None or area.is_empty():
                polygons.append(db.Region())
                labels.append(collections.Counter())
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index, area, False)
            polygons.append(db.Region(shapes) & area)
            texts = db.RecursiveShapeIterator(layout, top, index, area, False)
            texts.shape_flags = db.Shapes.STexts
            labels.append(collections.Counter(str(item.shape().text.transformed(item.trans()))
                                              for item in texts.each()))
        difference = polygons[0] ^ polygons[1]
        text_count = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
        name = names.get(key, f"{key[0]}/{key[1]}")
        base_name = name.split(".")[0]
        if base_name in WATCHED:
            group = "watched"
        elif base_name in BACK_END:
            group = "metal"
        else:
            group = "front end"
        area_um2 = difference.area() * base.dbu ** 2
        rows.append((name, key, group, difference.is_empty() and text_count == 0,
                     area_um2, difference.count(), text_count, key in names))

    failures = [row for row in rows if row[2] == "front end" and not row[3]]
    watched = [row for row in rows if row[2] == "watched"]
    with open(list_path, "w") as sink:
        sink.write(f"# Generated by scripts/mask_list.py from {base_path} and {eco_path}\n")
        sink.write("# Layers below Metal1 must be equal. Metal5, TopVia1 and TopMetal1 are meant to stay equal.\n")
        for name in WATCHED:
            states = [row for row in watched if row[0].split(".")[0] == name]
            changed = [row for row in states if not row[3]]
            sink.write(f"# {name}: {'differs' if changed else 'equal'}"
                       f"{''.join(f', {row[0]} {row[4]:.3f} um2' for row in changed)}\n")
        sink.write("layer\tgds\tgroup\tstate\tarea_um2\tpolygons\ttexts\n")
        for name, key, group, equal, area_um2, count, text_count, known in rows:
            label = name if known else f"{name} (not in the kit's layer table)"
            sink.write(f"{label}\t{key[0]}/{key[1]}\t{group}\t{'equal' if equal else 'differs'}"
                       f"\t{area_um2:.3f}\t{count}\t{text_count}\n")

    for name, key, group, equal, area_um2, count, text_count, known in rows:
        if group == "watched" or not equal:
            print(f"MASKS {'ok' if equal else 'differs'}: {name} ({key[0]}/{key[1]}, {group})"
                  f"{'' if equal else f': {area_um2:.3f} um2 in {count} polygons, {text_count} texts'}")
    for name in changed_cells[:10]:
        print(f"MASKS cell {name} differs between the files")
    print(f"MASKS compared {len(rows)} layers, {len(rows) - sum(row[3] for row in rows)} differ, "
          f"flattened {area.area() * base.dbu ** 2:.1f} um2 in {area.count()} areas, {time.time() - started:.1f} s")
    print(f"MASKS list in {list_path}")
    if any(not row[3] for row in watched):
        print("MASKS WARNING: " + ", ".join(row[0] for row in watched if not row[3]) + " changed")
    if failures:
        for row in failures:
            print(f"MASKS FAIL: {row[0]} below Metal1 differs ({row[4]:.3f} um2, {row[5]} polygons, {row[6]} texts)")
        sys.exit(1)
    print("MASKS PASS")


if __name__ == "__main__":
    main()
