#!/usr/bin/env python3
"""Copy of a GDS with one placed cell moved by one site, for the layer comparison to fail."""
import argparse
import re
import sys

import klayout.db as db

ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}
BOUNDARY = (100, 0)


class BrokenError(Exception):
    pass


def read_placement(path, instance):
    """design name, units per micron, site width and the instance's master, location and orientation"""
    design, units, site, statement = None, None, None, None
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW" and site is None and "STEP" in words:
                site = int(words[words.index("STEP") + 1])
            elif words[0] == "COMPONENTS":
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and statement is None and words[:2] == ["-", instance]:
                statement = line
            elif statement is not None:
                statement += line
            if statement is not None and statement.rstrip().endswith(";"):
                break
    if statement is None:
        raise BrokenError(f"{path} places no {instance}")
    if None in (design, units, site):
        raise BrokenError(f"{path} lacks its DESIGN, UNITS or ROW lines")
    match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if not match:
        raise BrokenError(f"{instance} in {path} has no placement")
    master = statement.split()[2]
    return design, units, site, master, (int(match.group(1)), int(match.group(2))), match.group(3)


def to_database(value, units, dbu):
    scaled = value / units / dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise BrokenError(f"{value} DEF units is off the database grid of {dbu} um")
    return round(scaled)


def find_instance(layout, top, master, origin, orientation):
    # the DEF location is the lower left corner of the placed outline, so the outline of the master is
    # taken from its boundary layer when it has one, since its labels may reach below the cell
    cell = layout.cell(master)
    if cell is None:
        raise BrokenError(f"the GDS has no cell {master}")
    boundary = layout.find_layer(*BOUNDARY)
    outline = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if outline.empty():
        outline = cell.bbox()
    rotation = ORIENTATIONS[orientation].rot

    found = []
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        if parent.parent_cell_index() != top.cell_index() or instance.trans.rot != rotation:
            continue
        if instance.is_regular_array():
            continue
        placed = outline.transformed(instance.cplx_trans)
        if (placed.left, placed.bottom) == origin:
            found.append(instance)
    if len(found) != 1:
        raise BrokenError(f"{len(found)} instances of {master} in {top.name} sit at {origin} {orientation}")
    return found[0]


def check_name(instance, name):
    # the DEF reader keeps the component name as property 1 of the instance, which confirms the match
    recorded = instance.property(1)
    if recorded is not None and recorded != name:
        raise BrokenError(f"the instance at the place of {name} is named {recorded} in the GDS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design, units, site, master, location, orientation = read_placement(arguments.def_path, arguments.instance)
        if orientation not in ORIENTATIONS:
            raise BrokenError(f"{arguments.instance} has the unknown orientation {orientation}")
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.cell(design)
        if top is None:
            raise BrokenError(f"{arguments.gds} has no cell {design}")
        origin = tuple(to_database(value, units, layout.dbu) for value in location)
        instance = find_instance(layout, top, master, origin, orientation)
        check_name(instance, arguments.instance)

        step = to_database(site, units, layout.dbu)
        top.transform(instance, db.Trans(db.Vector(step, 0)))
        layout.write(arguments.out)
    except (BrokenError, RuntimeError, OSError) as error:
        print(f"gds_layers_broken: {error}")
        return 1
    print(f"gds_layers_broken: {arguments.instance} ({master}, {orientation}) moved from "
          f"{location[0] / units:g},{location[1] / units:g} um by {site / units:g} um in x, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
