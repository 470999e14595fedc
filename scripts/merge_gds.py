#!/usr/bin/env python3
import argparse
import os
import pathlib

import klayout.db as db

PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
TECHNOLOGY = PLATFORM / "KLayout" / "asap7.lyt"
CELL_LIBRARIES = [PLATFORM / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
METALS = [19, 20] + [10 * n for n in range(3, 10)]
DRAWING, PIN = 0, 251


def read_def(def_file, lef_files):
    technology = db.Technology()
    technology.load(str(TECHNOLOGY))
    options = technology.load_layout_options
    # The technology names its LEF relative to a flow's folder; the vias get lost without the full paths.
    options.lefdef_config.lef_files = [str(pathlib.Path(name).resolve()) for name in lef_files]
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def copy_block(layout, name, block_file):
    """Fills the placeholder of a hardened block with the top cell of its own GDS. The block's
    instances are tied to the cells of the same name that the layout holds already."""
    block = db.Layout()
    block.read(str(block_file))
    source = block.cell(name)
    target = layout.cell(name)
    for index in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        master = block.cell(instance.cell_index)
        if not layout.has_cell(master.name):
            layout.create_cell(master.name).copy_tree(master)
        placed = instance.cell_inst.dup()
        placed.cell_index = layout.cell(master.name).cell_index()
        target.insert(placed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="file that lists the LEF files, one a line")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = pathlib.Path(args.lef).read_text().split()
    layout = read_def(args.def_file, lef_files)
    top = layout.top_cell()

    # Cells hold only their LEF view so far. Every one is emptied and the kit's layouts are read
    # over them; the memories have none and stay empty, as black boxes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for library in CELL_LIBRARIES:
        layout.read(str(library))
    for item in args.block:
        name, block_file = item.split("=", 1)
        copy_block(layout, name, block_file)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Pin shapes are copied onto the drawing, so that a wire of the level above reaches drawn metal
    # wherever it meets the pin.
    for metal in METALS:
        pins = top.shapes(layout.layer(metal, PIN))
        if not pins.is_empty():
            top.shapes(layout.layer(metal, DRAWING)).insert(pins)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("VIA"))
    print("cells without layout:", " ".join(empty) or "none")
    layout.write(args.out)
    print("wrote", args.out)


if __name__ == "__main__":
    main()
