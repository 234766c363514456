"""Bad input of the mask list: a copy of a GDS with one Activ shape moved."""

import sys

import klayout.db as db

ACTIV = (1, 0)


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    activ = layout.find_layer(*ACTIV)
    if activ is None:
        sys.exit(f"{source} holds no Activ")

    # A private copy of the first cell placed with Activ, so that only this
    # one instance changes
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.shapes(activ).is_empty():
            continue
        copy = layout.cell(layout.add_cell(cell.name + "_activ_moved"))
        copy.copy_tree(cell)
        shape = next(iter(copy.shapes(activ).each()))
        shape.transform(db.Trans(480, 0))
        instance.cell_index = copy.cell_index()
        layout.update()
        layout.write(target)
        print(f"moved an Activ shape of {cell.name} by 0.48 um in one instance at {instance.trans}")
        return
    sys.exit(f"no cell with Activ placed in the top of {source}")


if __name__ == "__main__":
    main()
