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
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(*arguments.settings)
    tags = [{"RVT": "R", "LVT": "L", "SLVT": "SL"}[vt] for vt in settings["ASAP7_USE_VT"].split()]
    lefs = [platform_file("lef", "asap7_tech_1x_201209.lef")]
    lefs += [platform_file("lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
    lefs.append(platform_file("lef", settings["MACRO_MASTER"] + ".lef"))
    layouts = [platform_file("gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]
    allowed = settings.get("GDS_ALLOW_EMPTY", "").split()

    technology = db.Technology()
    technology.load(platform_file("KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # the LEFs are named here by absolute path; those beside the DEF, such as the partition's own abstract, are
    # never read, and every cell takes its layout from the kit's GDS in place of its LEF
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
        raise SystemExit(f"gds_merge: {arguments.def_file} gives {len(tops)} top cells")
    top = tops[0]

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
        raise SystemExit(f"gds_merge: no layout for {len(empty)} masters: {', '.join(sorted(empty)[:8])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"gds_merge: {arguments.out}, top cell {top.name}, {len(top.called_cells())} masters, dbu {layout.dbu}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
