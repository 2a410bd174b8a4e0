#!/usr/bin/env python3
# ============================================================
# gds_merge.py : routed DEF to GDS with the cells' layouts
# ============================================================

import argparse
import mmap
import os
import re
import struct
import sys

import klayout.db as db

# Header time of the library and every structure, fixed so that one layout always gives the same file
FIXED_TIME = (2000, 1, 1, 0, 0, 0)

# GDS record types
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def stamp_time(path, stamp):
    words = struct.pack(">12h", *stamp, *stamp)
    with open(path, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
        position = 0
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, position)
            if length < 4 or position + length > len(data):
                raise ValueError(f"{path}: broken record at byte {position}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    raise ValueError(f"{path}: time record of {length} bytes at byte {position}")
                data[position + 4:position + 28] = words
            if kind == ENDLIB:
                return
            position += length
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # LEF files are named by absolute paths: relative ones count from the
    # DEF's folder, and a DEF read from elsewhere loses its vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    # Cells of the DEF that LEF macros gave, as opposed to its vias.
    macros = lef_macros(arguments.lef)
    placed = {cell.name for cell in layout.each_cell() if cell.name in macros}

    # The cells' own layouts replace what LEF gave them.
    found = set()
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        found |= cell_names(path)
        layout.read(path, overwrite)

    # The libraries' unused cells leave the file.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # A cell without a layout keeps its LEF pins, where it may.
    missing = sorted(placed - found)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    for name in missing:
        print(f"no layout for {name}{'' if name in refused else ', kept as its abstract'}")
    if refused:
        print(f"error: {len(refused)} cells have no layout", file=sys.stderr)
        return 1

    # KLayout writes the time of the run or zeros, never a given date, so
    # the zeros it writes are replaced afterwards.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    try:
        stamp_time(arguments.out, FIXED_TIME)
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        os.remove(arguments.out)
        return 1
    print(f"wrote {arguments.out}: top {top.name}, {len(placed)} cells placed, {len(found & placed)} from GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
