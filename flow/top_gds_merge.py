#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(*arguments.settings)
    block = settings["MACRO_MASTER"]
    tags = [{"RVT": "R", "LVT": "L", "SLVT": "SL"}[vt] for vt in settings["ASAP7_USE_VT"].split()]
    lefs = [platform_file("lef", "asap7_tech_1x_201209.lef")]
    lefs += [platform_file("lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
    lefs.append(os.path.abspath(arguments.block_lef))
    layouts = [platform_file("gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]
    allowed = settings.get("GDS_ALLOW_EMPTY", "").split()

    technology = db.Technology()
    technology.load(platform_file("KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # every LEF by absolute path, none read from beside the DEF; standard cells take the kit's GDS, and the
    # partition stays a ghost until its own GDS is read in below
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    libraries = []
    for path in layouts:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"top_gds_merge: {arguments.def_file} gives {len(tops)} top cells")
    top = tops[0]
    if layout.cell(block) is None:
        raise SystemExit(f"top_gds_merge: {arguments.def_file} places no {block}")

    # the partition's GDS fills its cell; cells of the same name that the top already holds are the kit's own,
    # so the partition's copies of them are skipped rather than added twice
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(arguments.block_gds, block_options)
    partition = layout.cell(block)
    if partition.is_ghost_cell() or partition.is_empty():
        raise SystemExit(f"top_gds_merge: {arguments.block_gds} gave {block} no layout")

    # a master left without a layout is an error unless it is listed
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
                empty.append(cell.name)
            elif cell.is_ghost_cell():
                cell.ghost_cell = False
    if empty:
        raise SystemExit(f"top_gds_merge: no layout for {len(empty)} masters: {', '.join(sorted(empty)[:8])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"top_gds_merge: {arguments.out}, top cell {top.name}, {len(top.called_cells())} masters, dbu {layout.dbu}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
