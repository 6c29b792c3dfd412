import os
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"gds: {message}")


def main():
    if len(sys.argv) != 4:
        fail("usage: gds.py DEF GDS TECHNOLOGY.lyt")
    def_path, gds_path, lyt_path = sys.argv[1:]
    lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
    gds_files = [os.path.abspath(path) for path in os.environ["GDS_FILES"].split()]
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "$^"))

    # the layer map of the kit's technology, with the LEF paths given here: the .lyt's own
    # count from the DEF's folder and would lose every via
    technology = db.Technology()
    technology.load(os.path.abspath(lyt_path))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gives {len(tops)} top cells")
    top = tops[0]

    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)

    # the kit's layouts replace the abstracts; cells that nothing places are dropped after
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_files:
        layout.read(path, merge)
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA") and not allow_empty.match(name))
    if missing:
        fail(f"no layout for {', '.join(missing)}")
    empty = sorted(name for name in placed if name not in drawn and allow_empty.match(name))
    for name in empty:
        layout.cell(name).clear()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(gds_path, save)
    print(f"gds: {gds_path}, {len(placed)} cell kinds placed, {len(empty)} left empty ({', '.join(empty)}), dbu {layout.dbu} um")


main()
