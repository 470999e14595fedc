#!/usr/bin/env python3
import argparse
import pathlib
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

# Units by the start of the instance name, the first match counts. Memories go by their LEF class,
# and what no unit claims (clock tree, repair buffers, port flops, ties) falls to the last entry.
UNITS = [
    ("memories", None, 0x252525),
    ("lanes", r"u_engine\.g_lane", 0xd62728),
    ("linear layers", r"u_engine\.g_internal", 0xff9896),
    ("state file", r"u_engine\.u_state", 0x9467bd),
    ("issue select", r"u_engine\.u_issue", 0xffdd00),
    ("engine control", r"u_engine\.", 0xc5b0d5),
    ("leaf sponge", r"u_leaf_sponge", 0x2ca02c),
    ("row tiles", r"u_row_tile", 0x98df8a),
    ("compression", r"u_compress_unit", 0x1f77b4),
    ("core node out", r"u_node_out", 0xaec7e8),
    ("row distributor", r"u_distributor", 0x17becf),
    ("tree merger", r"u_merger", 0x8c564b),
    ("register port", r"u_reg_port", 0xe377c2),
    ("spine stages", r"g_spine", 0xff7f0e),
    ("node merge", r"u_arbiter\.g_stage", 0x006d2c),
    ("node output", r"u_arbiter", 0xbcbd22),
    ("clock, buffers, ports", r"", 0xbdbdbd),
]
MEMORY = 0
BLACK = 0x000000

# a pixel whose cells cover less than this share of it stays white
COVERAGE = 0.15

DEF_ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}
SKIPPED = re.compile(r"(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_macros(lef_list):
    """Size and class of every macro in the LEF files that the list names, in microns."""
    macros = {}
    for name in pathlib.Path(lef_list).read_text().split():
        macro = None
        for line in pathlib.Path(name).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": None}
            elif macro and words[0] == "CLASS":
                macros[macro]["class"] = words[1]
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return macros


def unit_of(name, macro):
    if macro["class"] == "BLOCK":
        return MEMORY
    return next(index for index, (_, prefix, _) in enumerate(UNITS) if prefix is not None and re.match(prefix, name))


def read_level(def_file, lef_list, blocks):
    """The die, the cells by unit and the instances of hardened blocks of one DEF, in nanometres.
    Fill and tap cells are left out."""
    macros = read_macros(lef_list)
    units, die, cells, instances = 1000, None, [], []
    statement, inside = "", False
    with open(def_file) as lines:
        for line in lines:
            if not inside:
                words = line.split()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif line.startswith("DIEAREA"):
                    die = db.Box(*[int(word) for word in words if word.lstrip("-").isdigit()][:4])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.search(statement)
            statement = ""
            if not match:
                raise SystemExit(f"{def_file}: unplaced or unread component: {line.strip()}")
            name, master, x, y, orientation = match.groups()
            if SKIPPED.match(master):
                continue
            x, y = int(x) * 1000 // units, int(y) * 1000 // units
            orientation = DEF_ORIENTATIONS[orientation]
            if master in blocks:
                corner = blocks[master]["die"].transformed(db.Trans(orientation, 0, 0)).p1
                instances.append((master, db.Trans(orientation, x - corner.x, y - corner.y)))
                continue
            macro = macros.get(master)
            if macro is None or macro["size"] is None:
                raise SystemExit(f"{def_file}: no LEF size for {master} ({name})")
            width, height = (round(size * 1000) for size in macro["size"])
            if orientation in (db.Trans.R90, db.Trans.R270, db.Trans.M45, db.Trans.M135):
                width, height = height, width
            cells.append((unit_of(name, macro), db.Box(x, y, x + width, y + height)))
    if die is None:
        raise SystemExit(f"{def_file}: no DIEAREA")
    die = die.transformed(db.ICplxTrans(1000 / units))
    return {"die": die, "cells": cells, "instances": instances}


def flatten(level, blocks):
    """The level's cells with those of every block instance, and the outlines of the instances."""
    cells, outlines = list(level["cells"]), []
    for master, trans in level["instances"]:
        cells += [(unit, box.transformed(trans)) for unit, box in blocks[master]["cells"]]
        outlines.append(blocks[master]["die"].transformed(trans))
    return cells, outlines


def pixels(cells, origin, pitch, regions):
    """Gives each pixel the colour of the unit with the most cell area in it; memories are drawn whole."""
    areas = {}
    for unit, box in cells:
        if unit == MEMORY:
            regions[MEMORY].insert(box)
            continue
        left, bottom = box.left - origin.x, box.bottom - origin.y
        right, top = box.right - origin.x, box.top - origin.y
        for column in range(left // pitch, (right - 1) // pitch + 1):
            width = min(right, (column + 1) * pitch) - max(left, column * pitch)
            for row in range(bottom // pitch, (top - 1) // pitch + 1):
                height = min(top, (row + 1) * pitch) - max(bottom, row * pitch)
                share = areas.setdefault((column, row), {})
                share[unit] = share.get(unit, 0) + width * height
    for (column, row), share in areas.items():
        if sum(share.values()) < COVERAGE * pitch * pitch:
            continue
        unit = max(share, key=share.get)
        x, y = origin.x + column * pitch, origin.y + row * pitch
        regions[unit].insert(db.Box(x, y, x + pitch, y + pitch))


def legend(units, die, pitch, columns, shapes):
    """Swatches and names of the units drawn, in rows below the die."""
    generator = db.TextGenerator.default_generator()
    text_height = 10 * pitch
    magnification = text_height / (generator.dheight() * 1000)
    column_width = die.width() // columns
    for place, unit in enumerate(units):
        row, column = divmod(place, columns)
        x = die.left + column * column_width
        y = die.bottom - (row + 1) * round(text_height * 1.6) - 4 * pitch
        shapes[unit].insert(db.Box(x, y, x + text_height, y + text_height))
        text = generator.text(UNITS[unit][0], 0.001, magnification)
        shapes["text"].insert(text.moved(x + round(text_height * 1.5), y))


def note(png, text):
    """Adds a tEXt chunk behind the header, which tells how the picture was made."""
    data = png.read_bytes()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    png.write_bytes(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="file that lists the LEF files, one a line")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=DEF,LEF_LIST of a hardened block, drawn inside each of its instances")
    parser.add_argument("--width", type=int, default=1000, help="in pixels")
    parser.add_argument("--columns", type=int, default=6, help="legend entries in a row")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", required=True, help="the command that regenerates the picture")
    args = parser.parse_args()

    blocks, sources = {}, [args.def_file]
    for block in args.block:
        name, files = block.split("=", 1)
        block_def, block_lefs = files.split(",")
        blocks[name] = read_level(block_def, block_lefs, {})
        sources.append(block_def)
    level = read_level(args.def_file, args.lef, blocks)
    cells, outlines = flatten(level, blocks)
    die = level["die"]

    # one pixel is one whole number of nanometres, so that the pixels and the image's grid agree
    margin = die.width() // 200
    pitch = -(-(die.width() + 2 * margin) // args.width)
    units = sorted({unit for unit, _ in cells})
    rows = -(-len(units) // args.columns)
    legend_height = rows * round(10 * pitch * 1.6) + 8 * pitch
    origin = db.Point(die.left - margin, die.bottom - margin - legend_height)
    height = -(-(die.top + margin - origin.y) // pitch)
    frame = db.Box(origin.x, origin.y, origin.x + args.width * pitch, origin.y + height * pitch)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(pathlib.Path(args.def_file).name.split(".")[0])
    regions = [db.Region() for _ in UNITS]
    pixels(cells, origin, pitch, regions)
    shapes = {unit: db.Region() for unit in units}
    shapes["text"] = db.Region()
    legend(units, die, pitch, args.columns, shapes)
    layers = {}
    for unit in units:
        layers[unit] = layout.layer(unit + 1, 0)
        top.shapes(layers[unit]).insert((regions[unit] + shapes[unit]).merged())
    layers["outline"] = layout.layer(100, 0)
    top.shapes(layers["outline"]).insert(die)
    for outline in outlines:
        top.shapes(layers["outline"]).insert(outline)
    layers["text"] = layout.layer(101, 0)
    top.shapes(layers["text"]).insert(shapes["text"])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # a layer later in the list is drawn over the ones before it
    for key in [unit for unit in reversed(units)] + ["outline", "text"]:
        info = layout.get_info(layers[key])
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = BLACK if key in ("outline", "text") else UNITS[key][2]
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 1 if key == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(frame.left / 1000, frame.bottom / 1000, frame.right / 1000, frame.top / 1000))
    out = pathlib.Path(args.out)
    view.save_image(str(out), args.width, height)
    names = " and ".join(pathlib.Path(source).name for source in sources)
    note(out, f"Generated by '{args.command}' from the placement in {names}; do not edit.")


if __name__ == "__main__":
    main()
