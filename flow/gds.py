"""Final DEF streamed to GDS with the cells' and macros' own layouts."""

import os
import re
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"FLOW FAIL: {name} is not set")
    return value


def main():
    def_file, gds_file = sys.argv[1:3]
    lefs = [setting("KIT_TECH_LEF"), setting("KIT_CELL_LEF")] + setting("KIT_MACRO_LEFS").split()
    libraries = setting("KIT_GDS").split()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = setting("KIT_LAYER_MAP")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_fills = True
    config.dbu = 0.001

    # Every cell and macro comes from its GDS, never from its LEF outline
    layouts = []
    for library in libraries:
        layout = db.Layout()
        layout.read(library)
        layouts.append(layout)
    config.macro_layouts = layouts
    config.macro_resolution_mode = 2

    top = db.Layout()
    top.read(def_file, options)
    cells = [cell for cell in top.each_cell() if cell.is_top()]
    if len(cells) != 1:
        sys.exit(f"FLOW FAIL: {len(cells)} top cells in the merged layout")

    # A cell that no library holds would come out empty
    names = set()
    for layout in layouts:
        names.update(cell.name for cell in layout.each_cell())
    text = open(def_file).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    missing = sorted(masters - names)
    if missing:
        sys.exit(f"FLOW FAIL: no layout for {', '.join(missing[:10])}")

    top.write(gds_file)
    print(f"{gds_file}: top cell {cells[0].name}, {sum(1 for _ in cells[0].each_inst())} instances")


if __name__ == "__main__":
    main()
