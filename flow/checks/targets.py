#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from clock_blocks import PARTITIONS, match_line  # noqa: E402

SLVT_SHARE_MAX = 25.0
BOUNDARY_SKEW_MAX_PS = 30.0
INPUT_MEAN_WINDOW_PS = 5.0
INPUT_WINDOW_PS = 15.0
CUT_WEST_UM = 2.0
CHANNEL_LIMIT = 12.0
SPINE_LAYERS = ("M4", "M6")
EPSILON = 1e-3

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, where, value, limit, passed):
        self.rows.append((target, where, value, limit, "PASS" if passed else "FAIL"))

    def fail(self, target, where, reason):
        self.rows.append((target, where, reason, "-", "FAIL"))

    def print(self):
        header = ("target", "where", "value", "limit", "")
        widths = [max(len(str(row[i])) for row in self.rows + [header]) for i in range(5)]
        for row in [header] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        return all(row[4] == "PASS" for row in self.rows)


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0].strip()
            if "=" in line:
                name, value = line.split("=", 1)
                settings[name.strip()] = value.strip()
    return settings


def slvt_share(table, level, netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(netlist) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        table.fail("SLVT share", level, f"no kit cell found in {netlist}")
        return
    share = 100 * counts["SL"] / total
    table.add("SLVT share", level, f"{share:.1f}% of {total} cells", f"<= {SLVT_SHARE_MAX:.0f}%",
              share <= SLVT_SHARE_MAX + EPSILON)


def partition_utilization(table, check_report):
    for line in Path(check_report).read_text().splitlines():
        match = re.match(r"^(PASS|FAIL)\s+utilization\s+([\d.]+)% of the core, target (\d+) \+- (\d+)", line)
        if match:
            verdict, value, target, tolerance = match.groups()
            table.add("utilization", "cwd_partition, floorplan", f"{value}%", f"{target} +- {tolerance}%",
                      verdict == "PASS" and abs(float(value) - float(target)) <= float(tolerance) + EPSILON)
            return
    table.fail("utilization", "cwd_partition", f"no utilization line in {check_report}")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    blocks = {name: (float(x) / units, float(y) / units) for name, x, y in
              re.findall(r"^\s*- (u_part[0-7]) cwd_partition \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)}
    tracks = {layer: (float(start) / units, int(count), float(step) / units) for start, count, step, layer in
              re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (M\d+) ;", text, re.M)}
    return text, units, die, blocks, tracks


def channel_widths(table, blocks, size):
    if len(blocks) != 8:
        table.fail("channel", "cwd_top", f"{len(blocks)} of 8 partitions placed")
        return
    south = sorted(origin for name, origin in blocks.items() if int(name[-1]) < 4)
    north = sorted(origin for name, origin in blocks.items() if int(name[-1]) >= 4)
    for row, name in ((south, "south"), (north, "north")):
        for west, east in zip(row, row[1:]):
            gap = east[0] - west[0] - size[0]
            table.add("channel width", f"{name} row at x {west[0] + size[0]:.1f}", f"{gap:.2f} um",
                      f"<= {CHANNEL_LIMIT:g} um", gap <= CHANNEL_LIMIT + EPSILON)
    gap = min(y for _, y in north) - max(y for _, y in south) - size[1]
    table.add("channel width", "spine", f"{gap:.2f} um", f"<= {CHANNEL_LIMIT:g} um", gap <= CHANNEL_LIMIT + EPSILON)


def spine_cross_section(table, def_text, units, die, blocks, size, tracks, guide):
    south_top = max(y for name, (_, y) in blocks.items() if int(name[-1]) < 4) + size[1]
    north_bottom = min(y for name, (_, y) in blocks.items() if int(name[-1]) >= 4)
    cut = (die[0] + die[2]) / 2 - CUT_WEST_UM

    # supply straps on the layer take the tracks under them
    straps = {layer: [] for layer in SPINE_LAYERS}
    special = def_text[def_text.find("\nSPECIALNETS"):def_text.find("\nEND SPECIALNETS")]
    for layer, width, points in re.findall(r"(M\d+) (\d+) \+ SHAPE \w+ ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", special):
        if layer not in straps:
            continue
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        if len(coordinates) != 2 or coordinates[1][1] not in ("*", coordinates[0][1]):
            continue
        (x0, y0), (x1, _) = coordinates
        x1 = x0 if x1 == "*" else x1
        low, high = sorted((float(x0) / units, float(x1) / units))
        if low <= cut <= high:
            half = float(width) / units / 2
            straps[layer].append((float(y0) / units - half, float(y0) / units + half))

    used = {layer: set() for layer in SPINE_LAYERS}
    net = None
    with open(guide) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5 and fields[4] in used:
                x0, y0, x1, y1 = (float(value) / units for value in fields[:4])
                if x0 < cut < x1 and y0 < north_bottom and y1 > south_top:
                    used[fields[4]].add(net)

    for layer in SPINE_LAYERS:
        if layer not in tracks:
            table.fail("spine tracks", layer, "no tracks in the DEF")
            continue
        start, count, step = tracks[layer]
        positions = [start + i * step for i in range(count) if south_top <= start + i * step <= north_bottom]
        usable = [y for y in positions if not any(low <= y <= high for low, high in straps[layer])]
        if not usable:
            table.fail("spine tracks", layer, "no usable track in the spine")
            continue
        share = 100 * len(used[layer]) / len(usable)
        table.add("spine tracks", f"{layer} at x {cut:.1f}, global route",
                  f"{len(used[layer])} of {len(usable)} ({share:.0f}%)", "<= 100%", len(used[layer]) <= len(usable))


def read_clock_figures(report):
    lines = Path(report).read_text().splitlines()
    if "== clock figures" not in lines:
        return None, "no clock figures block"
    block = lines[lines.index("== clock figures") + 1:]
    corner = re.match(r"^clock figures corner (SS|TT|FF)$", block[0]) if block else None
    if not corner:
        return None, "no corner line under the clock figures heading"
    figures = {"corner": corner.group(1), "register": []}
    for line in block[1:]:
        if not line.strip():
            break
        matched = match_line(line)
        if not matched or "-" in matched[1]:
            return None, f"unparsed line '{line}'"
        kind, fields = matched
        if kind == "register":
            figures["register"].append((fields[0], fields[1], float(fields[2])))
            continue
        owner = fields[0] if kind in ("pin", "registers", "boundary") else "the top"
        values = [float(field) for field in (fields[1:] if kind in ("pin", "registers", "boundary") else fields)]
        if (kind, owner) in figures:
            return None, f"a second {kind} line for {owner}"
        else:
            figures[(kind, owner)] = values
    for kind, owner in [(kind, owner) for owner in PARTITIONS for kind in ("pin", "registers", "boundary")] + \
            [("input", "the top"), ("top", "the top")]:
        if (kind, owner) not in figures:
            return None, f"no {kind} line for {owner}"
    for partition in PARTITIONS:
        listed = sum(1 for _, owner, _ in figures["register"] if owner == partition)
        count = figures[("boundary", partition)][0]
        if listed != count:
            return None, f"{listed} boundary register lines for {partition}, whose count is {count:.0f}"
    return figures, None


# every top register at a partition's budgeted pins against the mean of that partition's own port registers, since
# the port budgets allow for the clock between those two alone
def boundary_clock(table, report, judge_inputs=True):
    name = Path(report).stem
    figures, problem = read_clock_figures(report)
    if problem:
        table.fail("boundary skew", name, f"{problem} in {report}")
        return
    if not name.lower().endswith(figures["corner"].lower()):
        table.fail("boundary skew", name, f"the clock figures are of corner {figures['corner']}")
        return
    for partition in PARTITIONS:
        mean = figures[("registers", partition)][1]
        difference, register = max((abs(arrival - mean), register) for register, owner, arrival in figures["register"]
                                   if owner == partition)
        table.add("boundary skew", f"{name}, {partition}",
                  f"{difference:.1f} ps ({register} against {figures[('registers', partition)][0]:.0f} port registers "
                  f"at {mean:.1f} ps)", f"<= {BOUNDARY_SKEW_MAX_PS:g} ps", difference <= BOUNDARY_SKEW_MAX_PS + EPSILON)

    # the sample bus's registers about the top registers' mean, from which the bus's budget counts; before routing
    # they are only reported, since the routed repair sizes their branch on extracted wires
    count, mean, earliest, latest = figures[("input", "the top")]
    top = figures[("top", "the top")][1]
    mean_limit = f"within {INPUT_MEAN_WINDOW_PS:g} ps" if judge_inputs else "reported"
    each_limit = f"within {INPUT_WINDOW_PS:g} ps" if judge_inputs else "reported"
    table.add("input registers", f"{name}, mean against the top registers' {top:.1f} ps", f"{mean - top:+.1f} ps",
              mean_limit, not judge_inputs or abs(mean - top) <= INPUT_MEAN_WINDOW_PS + EPSILON)
    table.add("input registers", f"{name}, {count:.0f} registers against the top registers' mean",
              f"{earliest - top:+.1f} to {latest - top:+.1f} ps", each_limit,
              not judge_inputs or max(abs(earliest - top), abs(latest - top)) <= INPUT_WINDOW_PS + EPSILON)

    # pooled as before: the earliest and latest top register against one mean over all partitions
    counts = [figures[("registers", partition)][0] for partition in PARTITIONS]
    pooled = sum(count * figures[("registers", partition)][1] for count, partition in zip(counts, PARTITIONS)) / sum(counts)
    arrivals = [arrival for _, _, arrival in figures["register"]]
    skew = max(abs(min(arrivals) - pooled), abs(max(arrivals) - pooled))
    table.add("boundary skew", f"{name}, all partitions pooled",
              f"{skew:.1f} ps ({min(arrivals):.1f} to {max(arrivals):.1f} ps against {pooled:.1f} ps)", "-", True)


def main():
    parser = argparse.ArgumentParser(description="targets that the sign-off command does not measure")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-check", help="the partition's floorplan check report")
    parser.add_argument("--top-def", help="the top's DEF at global route")
    parser.add_argument("--guide", help="the top's route guides")
    parser.add_argument("--block-lef")
    parser.add_argument("--settings", nargs="+")
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing reports with the clock figures")
    parser.add_argument("--flat-only", action="store_true", help="judge the boundary skew alone")
    args = parser.parse_args()
    layout = [args.top_netlist, args.partition_netlist, args.partition_check, args.top_def, args.guide, args.block_lef]
    if not args.flat_only and (None in layout or not args.settings):
        parser.error("the layout inputs are required without --flat-only")

    table = Table()
    for path in ([] if args.flat_only else layout + args.settings) + args.flat:
        if not Path(path).is_file():
            table.fail("input", path, "missing")
    if len(table.rows):
        table.print()
        sys.exit(1)

    if args.flat_only:
        for report in args.flat:
            boundary_clock(table, report, judge_inputs=False)
        sys.exit(0 if table.print() else 1)

    slvt_share(table, "cwd_top own cells", args.top_netlist)
    slvt_share(table, "cwd_partition", args.partition_netlist)
    partition_utilization(table, args.partition_check)

    settings = read_settings(args.settings)
    size = [float(value) for value in
            re.search(r"SIZE ([\d.]+) BY ([\d.]+)", Path(args.block_lef).read_text()).groups()]
    def_text, units, die, blocks, tracks = read_def(args.top_def)
    channel_widths(table, blocks, size)
    spine_cross_section(table, def_text, units, die, blocks, size, tracks, args.guide)
    for report in args.flat:
        boundary_clock(table, report)

    sys.exit(0 if table.print() else 1)


if __name__ == "__main__":
    main()
