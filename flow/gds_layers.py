#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one level, where only metal and via layers may change."""
import argparse
import os
import sys
import time

import klayout.db as db

LAYER_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_layers.cfg")

# a cell with differences that is placed more often than this is compared by a full hierarchical xor
PLACEMENT_LIMIT = 1000


class CompareError(Exception):
    pass


class Side:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"cannot read {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CompareError(f"{path} has no cell {top_name}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.counts = placements(self.layout, self.top)
        self.transforms = {}

    def cell_transforms(self, name):
        cell = self.layout.cell(name)
        if cell is None:
            return []
        if cell.cell_index() == self.top.cell_index():
            return [db.ICplxTrans()]
        if name not in self.transforms:
            iterator = db.RecursiveInstanceIterator(self.layout, self.top)
            iterator.targets = [cell.cell_index()]
            found = []
            while not iterator.at_end():
                found.append(iterator.trans() * iterator.inst_trans())
                iterator.next()
            self.transforms[name] = found
        return self.transforms[name]

    def shape_count(self, layer):
        if layer is None:
            return 0
        return sum(self.layout.cell(index).shapes(layer).size() * count for index, count in self.counts.items())

    def has_texts(self, layer):
        if layer is None:
            return False
        return any(next(iter(self.layout.cell(index).shapes(layer).each(db.Shapes.STexts)), None) is not None
                   for index in self.counts)

    def iterator(self, layer, flags, windows=None):
        if layer is None:
            return None
        if windows is None:
            iterator = self.top.begin_shapes_rec(layer)
        else:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, layer, windows, False)
        iterator.shape_flags = flags
        return iterator


def read_layer_table(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 2)
            try:
                layer, datatype = (int(word) for word in words[1].split("/"))
            except (IndexError, ValueError):
                words = []
            if len(words) < 3 or words[0] not in ("base", "metal"):
                raise CompareError(f"{path}:{number}: cannot read '{line}'")
            if (layer, datatype) in table:
                raise CompareError(f"{path}:{number}: {layer}/{datatype} is listed twice")
            table[(layer, datatype)] = (words[0], words[2])
    return table


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.size()
    return counts


def base_cells(side, table):
    # a cell without any shape stands for a placed master, so it counts as base
    base_layers = [index for key, index in side.layers.items() if table.get(key, ("base",))[0] == "base"]
    base = {}
    for index in side.layout.each_cell_bottom_up():
        if index not in side.counts:
            continue
        cell = side.layout.cell(index)
        children = [side.layout.cell(child).name for child in cell.each_child_cell()]
        own = any(not cell.shapes(layer).is_empty() for layer in base_layers)
        shapeless = not children and all(cell.shapes(layer).is_empty() for layer in side.layers.values())
        base[cell.name] = own or shapeless or any(base.get(child) for child in children)
    return base


def cell_differences(start, final):
    diff = db.LayoutDiff()
    current = {}
    shapes = {}
    instances = []

    def begin_cell(start_cell, final_cell):
        current["cell"] = (start_cell or final_cell).name

    def begin_layer(info, start_layer, final_layer):
        current["key"] = (info.layer, info.datatype)

    # a label's box is a single point, which a region drops, so every window is one unit wider
    def shape(item, property_id):
        shapes.setdefault((current["key"], current["cell"]), []).append(item.bbox().enlarged(1, 1))

    def instance(side):
        return lambda item, property_id: instances.append((current["cell"], side, item.dup()))

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape)
        setattr(diff, f"on_{kind}_in_b_only", shape)
    diff.on_instance_in_a_only = instance(start)
    diff.on_instance_in_b_only = instance(final)
    diff.compare(start.top, final.top, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers, 0)
    return shapes, instances


def layer_windows(key, start, final, shapes, instances):
    """the places in the top cell where the layer can differ; None when a full xor is needed"""
    # outside the windows both files hold the same shapes, so the xor of the shapes that touch the windows
    # is the whole xor of the layer
    local = {}
    for (shape_key, name), boxes in shapes.items():
        if shape_key == key:
            local.setdefault(name, []).extend(boxes)
    for name, side, item in instances:
        layer = side.layers.get(key)
        if layer is not None:
            box = item.bbox_per_layer(side.layout, layer)
            if not box.empty():
                local.setdefault(name, []).append(box.enlarged(1, 1))

    windows = db.Region()
    for name, boxes in local.items():
        for side in (start, final):
            cell = side.layout.cell(name)
            if cell is None:
                continue
            if side.counts.get(cell.cell_index(), 0) > PLACEMENT_LIMIT:
                return None
            for trans in side.cell_transforms(name):
                for box in boxes:
                    windows.insert(box.transformed(trans))
    windows.merge()
    return windows


def compare_layer(start, final, layer_pair, windows, store):
    start_layer, final_layer = layer_pair

    def region(side, layer):
        iterator = side.iterator(layer, db.Shapes.SRegions, windows)
        if iterator is None:
            return db.Region()
        return db.Region(iterator, store) if store is not None else db.Region(iterator)

    xor = region(start, start_layer) ^ region(final, final_layer)
    polygons, area = xor.count(), xor.area()
    del xor

    # labels go apart from the polygons: a plain xor of their boxes would miss a renamed label, so the
    # string rides along as a property and only equal strings cancel
    labels = 0
    if start.has_texts(start_layer) or final.has_texts(final_layer):
        def marks(side, layer):
            iterator = side.iterator(layer, db.Shapes.STexts, windows)
            if iterator is None:
                return db.Region()
            texts = db.Texts(iterator, store) if store is not None else db.Texts(iterator)
            return texts.polygons(1, "text")

        start_marks, final_marks = marks(start, start_layer), marks(final, final_layer)
        same = db.PropertyConstraint.SamePropertiesConstraint
        labels = start_marks.not_(final_marks, same).count() + final_marks.not_(start_marks, same).count()
        del start_marks, final_marks
    return polygons, area, labels


def compare_cells(start, final, table):
    start_base, final_base = base_cells(start, table), base_cells(final, table)
    start_names = {start.layout.cell(index).name: count for index, count in start.counts.items()}
    final_names = {final.layout.cell(index).name: count for index, count in final.counts.items()}
    lines, failures = [], 0
    for name in sorted(set(start_names) | set(final_names)):
        base = start_base.get(name) or final_base.get(name)
        kind = "base" if base else "metal"
        before, after = start_names.get(name, 0), final_names.get(name, 0)
        if name not in final_names:
            lines.append(f"  {name:40} {kind:5}  only in start, {before} placements")
        elif name not in start_names:
            lines.append(f"  {name:40} {kind:5}  only in final, {after} placements")
        elif before != after:
            lines.append(f"  {name:40} {kind:5}  placements {before} -> {after}")
        else:
            continue
        failures += bool(base)
    return lines, failures


def compare(arguments):
    table = read_layer_table(arguments.layers)
    start = Side(arguments.start, arguments.top)
    final = Side(arguments.final, arguments.top)
    if start.layout.dbu != final.layout.dbu:
        raise CompareError(f"database units differ: {start.layout.dbu} and {final.layout.dbu}")

    # cells with other contents, then layer by layer
    shapes, instances = cell_differences(start, final)
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(set(start.layers) | set(final.layers)):
        kind, name = table.get(key, ("unknown", "not in the layer table"))
        layer_pair = (start.layers.get(key), final.layers.get(key))
        counts = (start.shape_count(layer_pair[0]), final.shape_count(layer_pair[1]))
        windows = layer_windows(key, start, final, shapes, instances)
        if windows is None:
            method = "hierarchical xor"
            polygons, area, labels = compare_layer(start, final, layer_pair, None, store)
        elif windows.is_empty():
            method = "same cells"
            polygons, area, labels = 0, 0, 0
        else:
            method = f"xor in {windows.count()} windows"
            polygons, area, labels = compare_layer(start, final, layer_pair, windows, None)
        differs = bool(polygons or labels or counts[0] != counts[1])
        rows.append({"key": key, "kind": kind, "name": name, "counts": counts, "differs": differs,
                     "polygons": polygons, "area": area * start.layout.dbu ** 2, "labels": labels,
                     "method": method})

    cell_lines, cell_failures = compare_cells(start, final, table)
    return rows, cell_lines, cell_failures


def difference(row):
    parts = []
    if row["polygons"]:
        parts.append(f"xor {row['polygons']} polygons, {row['area']:.4f} um2")
    if row["labels"]:
        parts.append(f"{row['labels']} labels")
    if row["counts"][0] != row["counts"][1]:
        parts.append(f"shapes {row['counts'][1] - row['counts'][0]:+d}")
    return ", ".join(parts)


def summarize(rows, cell_lines, cell_failures):
    def brief(row):
        if row["polygons"]:
            return f"xor {row['polygons']} polygons"
        if row["labels"]:
            return f"{row['labels']} labels"
        return f"shapes {row['counts'][1] - row['counts'][0]:+d}"

    def names(selected):
        return ", ".join(f"{row['name']} {row['key'][0]}/{row['key'][1]} ({brief(row)})" for row in selected)

    def select(kind, differs):
        return [row for row in rows if row["kind"] == kind and row["differs"] == differs]

    unknown = [row for row in rows if row["kind"] == "unknown"]
    base_differ, metal_differ = select("base", True), select("metal", True)
    parts = []
    if unknown:
        parts.append(f"{len(unknown)} unknown layers: " + ", ".join(f"{r['key'][0]}/{r['key'][1]}" for r in unknown))
    if base_differ:
        parts.append(f"{len(base_differ)} base layers differ: {names(base_differ)}")
    parts.append(f"{len(select('base', False))} base layers equal")
    if metal_differ:
        parts.append(f"{len(metal_differ)} metal layers differ: {names(metal_differ)}")
    parts.append(f"{len(select('metal', False))} metal layers equal")
    if cell_failures:
        parts.append(f"{cell_failures} base cells differ in placements")
    elif cell_lines:
        parts.append(f"{len(cell_lines)} via cells differ, base cells equal")
    else:
        parts.append("cells equal")
    failed = bool(unknown or base_differ or cell_failures)
    return "layers: " + "; ".join(parts), failed


def write_report(path, arguments, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"start  {arguments.start}\nfinal  {arguments.final}\ntop    {arguments.top}\n\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", default=LAYER_TABLE)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    began = time.time()

    try:
        rows, cell_lines, cell_failures = compare(arguments)
    except (CompareError, RuntimeError) as error:
        summary = f"layers: FAIL, {error}"
        write_report(arguments.out, arguments, [summary])
        print(summary)
        return 1
    summary, failed = summarize(rows, cell_lines, cell_failures)
    verdict = "FAIL" if failed else "PASS"
    seconds = time.time() - began

    lines = [f"{'layer':22} {'number':>7}  {'class':7} {'start shapes':>13} {'final shapes':>13}  "
             f"{'compared by':24} result"]
    for row in rows:
        number = f"{row['key'][0]}/{row['key'][1]}"
        result = f"differs: {difference(row)}" if row["differs"] else "equal"
        lines.append(f"{row['name']:22} {number:>7}  {row['kind']:7} {row['counts'][0]:13} {row['counts'][1]:13}  "
                     f"{row['method']:24} {result}")
    lines += ["", "cells with other placements (base fails, metal is allowed)"]
    lines += cell_lines or ["  none"]
    lines += ["", summary, f"{verdict} in {seconds:.0f} s"]
    write_report(arguments.out, arguments, lines)
    print(summary)
    print(f"gds_layers: {verdict} in {seconds:.0f} s, report {arguments.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
