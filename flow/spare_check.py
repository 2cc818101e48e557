#!/usr/bin/env python3
"""The spare-cell groups of a routed layout, checked against the conventions of the spare ECO."""
import argparse
import math
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_regions  # noqa: E402

DEFAULT_REACH = {"partition": 20.0, "top": 25.0}
FILLER = re.compile(r"(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"(ASYNC_)?(DFF|SDF)")
TIE_MASTER = re.compile(r"TIELO")
TIE_PIN = "L"
PRINT_LIMIT = 20


class CheckError(Exception):
    pass


class Cell:
    def __init__(self, name, master, x, y, orient, size):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.box = spare_regions.placed_box(x, y, orient, size)
        self.centre = ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


class Group:
    def __init__(self, number):
        self.number = number
        self.name = f"g{number}"
        self.cells = []
        self.tie = None
        self.box = None
        self.centre = None
        self.region = None


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.spares = {}
        self.unplaced = []
        self.registers = {}
        self.unknown = set()
        self.fillers = 0
        self.nets = {}
        self.pin_nets = {}


# cell library

def read_cells(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[macro]["pins"][pin]["use"] = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
    return cells


def signal_pins(cell, direction):
    return sorted(name for name, pin in cell["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and pin["direction"] in direction)


def inputs(cell):
    return signal_pins(cell, ("INPUT",))


def outputs(cell):
    return signal_pins(cell, ("OUTPUT", "INOUT"))


# layout reading

PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def connections(tokens, found):
    """adds the (instance, pin) pairs of a net's tokens to found; true while the list goes on"""
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            if i + 2 >= len(tokens):
                raise CheckError(f"a connection split over lines: {' '.join(tokens)}")
            found.append((tokens[i + 1], tokens[i + 2]))
            i = tokens.index(")", i) + 1 if ")" in tokens[i:] else len(tokens)
            continue
        if token in ("+", ";"):
            return False
        i += 1
    return True


def read_layout(path, prefix, cells):
    layout = Layout()
    flops = {name for name in cells if FLOP.match(name)}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.units = float(words[3])
            elif words[0] == "COMPONENTS":
                if layout.units is None:
                    raise CheckError("COMPONENTS before UNITS")
                for statement in spare_regions.statements(handle, "COMPONENTS"):
                    read_component(layout, statement, prefix, cells, flops)
            elif words[0] == "NETS":
                read_nets(layout, handle, prefix)
                break
    if layout.design is None or layout.units is None:
        raise CheckError(f"{path} has no DESIGN or UNITS line")
    return layout


def read_component(layout, statement, prefix, cells, flops):
    parts = statement.split()
    if len(parts) < 3 or parts[0] != "-":
        raise CheckError(f"cannot read component '{statement[:80]}'")
    name, master = parts[1], parts[2]
    if FILLER.match(master):
        layout.fillers += 1
        return
    if master not in cells:
        layout.unknown.add(master)
        return
    spare = name.startswith(prefix)
    if not spare and master not in flops:
        return
    match = PLACEMENT.search(statement)
    if not match:
        if spare:
            layout.unplaced.append(name)
            return
        raise CheckError(f"register {name} is not placed")
    if cells[master]["size"] is None:
        raise CheckError(f"{master} has no SIZE in the LEFs")
    cell = Cell(name, master, float(match.group(1)) / layout.units, float(match.group(2)) / layout.units,
                match.group(3), cells[master]["size"])
    if spare:
        layout.spares[name] = cell
    else:
        layout.registers[name] = cell


def read_nets(layout, handle, prefix):
    name = None
    found = []
    going = False
    for line in handle:
        stripped = line.lstrip()
        if stripped.startswith("END NETS"):
            keep_net(layout, name, found, prefix)
            return
        if stripped.startswith("- "):
            keep_net(layout, name, found, prefix)
            tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
            name, found = tokens[1], []
            going = connections(tokens[2:], found)
        elif going:
            going = connections(stripped.replace("(", " ( ").replace(")", " ) ").split(), found)
    raise CheckError("the NETS section has no END")


def keep_net(layout, name, found, prefix):
    if name is None:
        return
    if not name.startswith(prefix) and not any(instance in layout.spares for instance, _ in found):
        return
    layout.nets[name] = found
    for instance, pin in found:
        if instance in layout.spares:
            layout.pin_nets.setdefault((instance, pin), []).append(name)


# groups

def spare_name(prefix):
    return re.compile(re.escape(prefix) + r"g(\d{3,})_(\w+)$")


def build_groups(layout, prefix):
    pattern = spare_name(prefix)
    groups = {}
    misnamed = []
    for name, cell in sorted(layout.spares.items()):
        match = pattern.match(name)
        if not match:
            misnamed.append(name)
            continue
        group = groups.setdefault(match.group(1), Group(match.group(1)))
        group.cells.append(cell)
        if match.group(2) == "tielo":
            group.tie = cell
    for group in groups.values():
        boxes = [cell.box for cell in group.cells]
        group.box = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
                     max(box[3] for box in boxes))
        group.centre = ((group.box[0] + group.box[2]) / 2, (group.box[1] + group.box[3]) / 2)
    return [groups[number] for number in sorted(groups)], misnamed


def tie_net(prefix, number):
    return f"{prefix}g{number}_tie"


def distances(layout, groups):
    """for each register, its groups by distance from its centre"""
    ranked = {}
    for name, register in layout.registers.items():
        x, y = register.centre
        ranked[name] = sorted((math.hypot(x - group.centre[0], y - group.centre[1]), group.name) for group in groups)
    return ranked


def sole_cover(ranked, groups, reach):
    """the registers that only one group reaches, by group"""
    sole = {group.name: [] for group in groups}
    for name, near in ranked.items():
        within = [group for distance, group in near if distance <= reach]
        if len(within) == 1:
            sole[within[0]].append(name)
    return {group: sorted(names) for group, names in sole.items()}


# checks

class Verdict:
    def __init__(self):
        self.lines = []
        self.printed = []
        self.failed = False
        self.counts = {}
        self.listed = {}

    def info(self, text):
        self.lines.append(text)
        self.printed.append(text)

    def detail(self, text):
        self.lines.append(text)

    def fail(self, rule, text, always=False):
        self.failed = True
        line = f"FAIL {rule}: {text}"
        self.lines.append(line)
        self.counts[rule] = self.counts.get(rule, 0) + 1
        if always:
            self.printed.append(line)
            return
        self.listed[rule] = self.listed.get(rule, 0) + 1
        if self.listed[rule] <= PRINT_LIMIT:
            self.printed.append(line)

    def close(self):
        for rule, count in self.listed.items():
            if count > PRINT_LIMIT:
                self.printed.append(f"FAIL {rule}: {count - PRINT_LIMIT} more in report.txt")
        if self.failed:
            rules = ", ".join(f"{rule} {count}" for rule, count in self.counts.items())
            self.info(f"spare check: FAIL, by rule: {rules}")
        else:
            self.info("spare check: PASS")

    def passed(self, rule, text):
        line = f"PASS {rule}: {text}"
        self.lines.append(line)
        self.printed.append(line)


def check_used(layout, cells, used, verdict):
    """each used spare drives its listed net and has every input off its tie net"""
    count = verdict.counts.get("used", 0)
    for name, drives in sorted(used.items()):
        if name not in layout.spares:
            verdict.fail("used", f"{name} is listed as used but is not a spare of the layout")
            continue
        cell = layout.spares[name]
        for pin in outputs(cells[cell.master]):
            nets = layout.pin_nets.get((name, pin), [])
            if nets != [drives]:
                verdict.fail("used", f"{name}/{pin} is on {', '.join(nets) or 'no net'}, the list gives {drives}")
        for pin in inputs(cells[cell.master]):
            nets = layout.pin_nets.get((name, pin), [])
            if not nets:
                verdict.fail("used", f"{name}/{pin} is on no net")
            elif any(net.endswith("_tie") for net in nets):
                verdict.fail("used", f"{name}/{pin} is still on the tie net {', '.join(nets)}")
    if verdict.counts.get("used", 0) == count:
        verdict.passed("used", f"the {len(used)} used spares drive their listed nets, every input off its tie net")


def check_ties(layout, groups, cells, prefix, verdict, used=None):
    used = used or {}
    own = {cell.name: group for group in groups for cell in group.cells}
    tied = 0

    # tie cells
    count = verdict.counts.get("tie cells", 0)
    for group in groups:
        if group.tie is None:
            verdict.fail("tie cells", f"group {group.name} has no tie cell {prefix}g{group.number}_tielo")
        elif not TIE_MASTER.match(group.tie.master):
            verdict.fail("tie cells", f"{group.tie.name} is a {group.tie.master}, not a tie-low cell")
    if verdict.counts.get("tie cells", 0) == count:
        verdict.passed("tie cells", f"each of the {len(groups)} groups has its tie-low cell")

    # spare outputs
    count = verdict.counts.get("outputs", 0)
    for group in groups:
        net = tie_net(prefix, group.number)
        for cell in group.cells:
            if cell.name in used:
                continue
            for pin in outputs(cells[cell.master]):
                for name in layout.pin_nets.get((cell.name, pin), []):
                    if cell is group.tie and pin == TIE_PIN and name == net:
                        continue
                    verdict.fail("outputs", f"{cell.name}/{pin} drives net {name}")
    if verdict.counts.get("outputs", 0) == count:
        verdict.passed("outputs", "no unused spare output is on a net but the tie cells', each on its own group's "
                       "tie net")

    # spare inputs
    count = verdict.counts.get("untied", 0)
    for group in groups:
        net = tie_net(prefix, group.number)
        for cell in group.cells:
            if cell.name in used:
                continue
            for pin in inputs(cells[cell.master]):
                nets = layout.pin_nets.get((cell.name, pin), [])
                if not nets:
                    verdict.fail("untied", f"{cell.name}/{pin} is on no net, not on {net}")
                elif nets != [net]:
                    verdict.fail("untied", f"{cell.name}/{pin} is on {', '.join(nets)}, not on {net}")
                else:
                    tied += 1
    if verdict.counts.get("untied", 0) == count:
        verdict.passed("untied", f"all {tied} inputs of unused spares are on their group's tie net")

    # tie nets
    count = verdict.counts.get("tie nets", 0)
    numbers = {group.number for group in groups}
    for group in groups:
        net = tie_net(prefix, group.number)
        if net not in layout.nets:
            verdict.fail("tie nets", f"group {group.name} has no tie net {net}")
            continue
        driven = False
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                verdict.fail("tie nets", f"{net} touches the port {pin}, not a spare")
            elif instance not in layout.spares:
                verdict.fail("tie nets", f"{net} touches {instance}/{pin}, not a spare")
            elif own.get(instance) is not group:
                other = "another" if instance in own else "no"
                verdict.fail("tie nets", f"{net} touches {instance}/{pin} of {other} group")
            elif group.tie is not None and instance == group.tie.name and pin == TIE_PIN:
                driven = True
            elif pin not in inputs(cells[layout.spares[instance].master]):
                verdict.fail("tie nets", f"{net} touches {instance}/{pin}, not a spare input")
            elif instance in used:
                verdict.fail("tie nets", f"{net} touches {instance}/{pin} of a used spare")
        if not driven:
            verdict.fail("tie nets", f"{net} is not driven by its group's tie cell")
    tie_pattern = re.compile(re.escape(prefix) + r"g(\d{3,})_tie$")
    for net in sorted(layout.nets):
        match = tie_pattern.match(net)
        if match and match.group(1) not in numbers:
            verdict.fail("tie nets", f"{net} belongs to no group")
    if verdict.counts.get("tie nets", 0) == count:
        verdict.passed("tie nets", f"each of the {len(groups)} tie nets joins its tie cell and its group's inputs only")


def check_reach(layout, groups, reach, waived, verdict):
    ranked = distances(layout, groups)
    if ranked:
        distance, name, group = max((near[0][0], name, near[0][1]) for name, near in ranked.items())
        verdict.info(f"spare check: {len(ranked)} registers; the farthest from any group is {name}, "
                     f"{distance:.2f} um from {group}")

    # a register in a waived box is held to the box's own reach, and each one beyond the rule is named
    far = []
    excused = []
    for name, near in ranked.items():
        distance, group = near[0]
        x, y = layout.registers[name].centre
        boxes = [box for box in waived if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        limit = max([box[4] for box in boxes], default=reach)
        if distance > limit:
            far.append((distance, name, group, limit))
        elif distance > reach:
            excused.append((distance, name, group, limit))
    far.sort(reverse=True)
    excused.sort(reverse=True)
    if far:
        verdict.fail("reach", f"{len(far)} registers are farther than {reach:g} um from every group", always=True)
    for distance, name, group, limit in far:
        verdict.fail("reach", f"{name} is {distance:.2f} um from its nearest group {group} (reach {limit:g} um)")
    if excused:
        verdict.info(f"WAIVED reach: {len(excused)} registers in a waived box lie beyond {reach:g} um, the farthest "
                     f"{excused[0][0]:.2f} um (waived reach {excused[0][3]:g} um)")
    for distance, name, group, limit in excused:
        verdict.detail(f"WAIVED reach: {name} is {distance:.2f} um from its nearest group {group}")
    if not far:
        verdict.passed("reach", f"every register is within {reach:g} um of a group's centre"
                       + (f", but for the {len(excused)} waived" if excused else ""))
    return ranked


def unused_reach(layout, groups, used, reach, verdict):
    """the reach of the unused spares alone, each group taken at the centre of its unused cells"""
    centres = []
    for group in groups:
        left = [cell for cell in group.cells if cell.name not in used]
        if left:
            centres.append((group.name, sum(cell.centre[0] for cell in left) / len(left),
                            sum(cell.centre[1] for cell in left) / len(left)))
    far = []
    for name, register in layout.registers.items():
        x, y = register.centre
        distance, group = min((math.hypot(x - cx, y - cy), group) for group, cx, cy in centres)
        far.append((distance, name, group))
    far.sort(reverse=True)
    beyond = sum(1 for item in far if item[0] > reach)
    verdict.info(f"unused reach: the farthest register from the unused spares is {far[0][1]}, {far[0][0]:.2f} um "
                 f"from {far[0][2]}; {beyond} registers lie beyond {reach:g} um of them")


def spare_rows(layout, groups, floorplan):
    nets = {}
    for (instance, _), names in layout.pin_nets.items():
        nets.setdefault(instance, set()).update(names)
    rows = []
    for group in groups:
        for cell in group.cells:
            keepout = spare_regions.keepout(floorplan, cell.box) or "-"
            tie = ",".join(sorted(nets.get(cell.name, ()))) or "-"
            rows.append((cell.name, cell.master, f"{cell.x:.3f}", f"{cell.y:.3f}", group.name,
                         spare_regions.region(floorplan, *cell.centre), tie, keepout))
        group.region = spare_regions.region(floorplan, *group.centre)
    return rows


def run(arguments, verdict):
    cells = read_cells(arguments.lef)
    flops = sorted(name for name in cells if FLOP.match(name))
    if not flops:
        verdict.fail("parse", "no flip-flop cells in the LEFs given")
        return None
    layout = read_layout(arguments.def_path, arguments.prefix, cells)
    floorplan = spare_regions.read_floorplan(arguments.def_path, arguments.level, arguments.lef, arguments.settings)
    verdict.info(f"spare check: {layout.design} ({arguments.level}), {arguments.def_path}")
    verdict.detail(f"spare check: {len(flops)} flip-flop cells in the LEFs: {' '.join(flops)}")

    # what the layout holds
    verdict.info(f"spare check: {len(layout.registers)} registers, {len(layout.spares)} spares, "
                 f"{layout.fillers} fillers")
    if layout.unknown:
        verdict.fail("parse", f"masters missing from the LEFs: {' '.join(sorted(layout.unknown))}")
    if not layout.registers:
        verdict.fail("parse", "no registers in the layout")
    for name in layout.unplaced:
        verdict.fail("placement", f"spare {name} is not placed")
    if not layout.spares:
        verdict.fail("no spares", f"no instance named {arguments.prefix}* other than fillers; nothing to check")
        return None
    groups, misnamed = build_groups(layout, arguments.prefix)
    for name in misnamed:
        verdict.fail("names", f"{name} is not named {arguments.prefix}g<NNN>_<kind><k>")
    if not groups:
        verdict.fail("no spares", "no spare follows the naming of the groups")
        return None

    # spares by group and region
    rows = spare_rows(layout, groups, floorplan)
    regions = {}
    for row in rows:
        regions[row[5]] = regions.get(row[5], 0) + 1
    verdict.info(f"spare check: {len(rows)} spares in {len(groups)} groups; by region: "
                 + ", ".join(f"{name} {count}" for name, count in sorted(regions.items())))
    for group in groups:
        verdict.info(f"spare check: group {group.name}: {len(group.cells)} cells, centre "
                     f"{group.centre[0]:.2f} {group.centre[1]:.2f}, {group.region}")
    kept = [row for row in rows if row[7] != "-"]
    verdict.info(f"spare check: {len(kept)} spares in places kept free of spares")
    for row in kept:
        verdict.detail(f"spare check: {row[0]} at {row[2]} {row[3]}: {row[7]}")
    with open(os.path.join(arguments.out, "spares.tsv"), "w") as out:
        out.write("instance\tcell\tx\ty\tgroup\tregion\ttie_net\tkeepout\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

    # used and unused spares
    used = {}
    if arguments.used:
        with open(arguments.used) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                used[row["instance"]] = row["drives"]
        verdict.info(f"spare check: {len(used)} spares used, {len(rows) - len(used)} unused")
        for name in sorted(used):
            verdict.info(f"spare check: used {name} drives {used[name]}")

    # rules
    check_ties(layout, groups, cells, arguments.prefix, verdict, used)
    if arguments.used:
        check_used(layout, cells, used, verdict)
    ranked = check_reach(layout, groups, arguments.reach, arguments.waived, verdict)
    if arguments.used:
        unused_reach(layout, groups, used, arguments.reach, verdict)
    if arguments.sole_cover:
        sole = sole_cover(ranked, groups, arguments.reach)
        with open(os.path.join(arguments.out, "sole_cover.tsv"), "w") as out:
            for group, names in sole.items():
                for name in names:
                    out.write(f"{group}\t{name}\n")
        for group, names in sole.items():
            if names:
                verdict.info(f"sole cover {group}: {len(names)} registers")
        verdict.info(f"sole cover: {sum(1 for names in sole.values() if names)} of {len(groups)} groups are the only "
                     f"group within {arguments.reach:g} um of some register; the list is in sole_cover.tsv")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True, choices=spare_regions.LEVELS)
    parser.add_argument("--reach", type=float, help="um; 20 for the partition and 25 for the top unless given")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--settings", help="layout settings, for the macros' halo")
    parser.add_argument("--sole-cover", action="store_true", help="list the registers each group alone reaches")
    parser.add_argument("--waived", nargs=5, type=float, action="append", default=[],
                        metavar=("X1", "Y1", "X2", "Y2", "REACH"), help="a box whose registers may lie up to REACH")
    parser.add_argument("--used", help="the used spares, with the net that each drives")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.reach is None:
        arguments.reach = DEFAULT_REACH[arguments.level]

    os.makedirs(arguments.out, exist_ok=True)
    verdict = Verdict()
    try:
        run(arguments, verdict)
    except (CheckError, spare_regions.FloorplanError, OSError, ValueError, IndexError, KeyError) as error:
        verdict.fail("parse", f"{type(error).__name__}: {error}")
    except Exception as error:
        traceback.print_exc()
        verdict.fail("crash", f"{type(error).__name__}: {error}")
    verdict.close()
    with open(os.path.join(arguments.out, "report.txt"), "w") as out:
        out.write("\n".join(verdict.lines) + "\n")
    print("\n".join(verdict.printed))
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
