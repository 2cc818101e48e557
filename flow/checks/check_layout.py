#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_settings import number, read_settings

# layout coordinates are compared to 1 nm
EPSILON = 0.001


class Facts:
    def __init__(self, path):
        self.lines = open(path, errors="replace").read().splitlines()
        self.values = {}
        self.sdc_messages = []
        inside_sdc = False
        self.unparsed = []
        for line in self.lines:
            if line.startswith("fact "):
                words = line.split()
                if len(words) < 2:
                    self.unparsed.append(line)
                    continue
                if words[1:] == ["sdc", "begin"]:
                    inside_sdc = True
                elif words[1:] == ["sdc", "end"]:
                    inside_sdc = False
                self.values.setdefault(words[1], []).append(words[2:])
            elif inside_sdc and ("WARNING" in line.upper() or "ERROR" in line.upper()):
                self.sdc_messages.append(line.strip())

    def one(self, key):
        rows = self.values.get(key)
        if not rows:
            raise KeyError(key)
        return rows[0]

    def all(self, key):
        return self.values.get(key, [])


class Report:
    # an earlier release's layout is judged by today's rules, and a rule that it is known to break is named as its
    # listed miss: those items print MISS, and the miss must still occur
    def __init__(self, listed=()):
        self.failed = 0
        self.listed = {name: 0 for name in listed}

    def result(self, name, passed, detail):
        if not passed and name in self.listed:
            print(f"MISS  {name:<14} {detail} (listed miss of this release)")
            self.listed[name] += 1
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failed += 1

    def close(self):
        for name, count in self.listed.items():
            if not count:
                self.result("listed miss", False, f"{name} is listed as missed, but every item of it passed")


def floats(words):
    return [float(word) for word in words]


def parse_macros(facts):
    macros = []
    for words in facts.all("macro"):
        # name master orient status x0 y0 x1 y1 pins px0 py0 px1 py1 read ry other oy
        if len(words) != 17 or words[8] != "pins" or words[13] != "read" or words[15] != "other":
            raise ValueError("macro: " + " ".join(words))
        macros.append({
            "name": words[0], "master": words[1], "orient": words[2], "status": words[3],
            "box": floats(words[4:8]), "pins": floats(words[9:13]),
            "read": None if words[14] == "none" else float(words[14]),
            "other": None if words[16] == "none" else float(words[16]),
        })
    return macros


# channels between partitions, the spine included, from outline to outline
CHANNEL_LIMIT = 12.0

# a macro's pins all lie within this depth of one edge (the partition's pins reach 0.6 um in)
PIN_EDGE_DEPTH = 1.0


def pin_side(macro):
    x0, y0, x1, y1 = macro["box"]
    px0, py0, px1, py1 = macro["pins"]
    sides = []
    if px1 <= x0 + PIN_EDGE_DEPTH:
        sides.append("W")
    if px0 >= x1 - PIN_EDGE_DEPTH:
        sides.append("E")
    if py1 <= y0 + PIN_EDGE_DEPTH:
        sides.append("S")
    if py0 >= y1 - PIN_EDGE_DEPTH:
        sides.append("N")
    return sides[0] if len(sides) == 1 else "?"


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def check_macros(report, level, settings, facts, macros, core):
    report.result("macro count", len(macros) > 0, f"{len(macros)} macros")
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        inside = x0 >= core[0] - EPSILON and y0 >= core[1] - EPSILON and x1 <= core[2] + EPSILON and y1 <= core[3] + EPSILON
        report.result("macro inside", inside, f"{macro['name']} at {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
        report.result("macro placed", macro["status"] in ("FIRM", "LOCKED", "COVER", "PLACED"),
                      f"{macro['name']} is {macro['status']}")
        side = pin_side(macro)
        if level == "partition":
            good = side in ("W", "E") and macro["read"] is not None and macro["read"] > macro["other"]
            report.result("macro orient", good, f"{macro['name']} {macro['orient']}: pins on the {side} edge, "
                          f"read data {'north' if good else 'not north'}")
            flush = y0 - core[1]
            report.result("macro flush", 0 <= flush <= number(settings, "MACRO_EDGE_TOLERANCE"),
                          f"{macro['name']} {flush:.3f} um above the core's south edge")
        else:
            south = (y0 + y1) / 2 < (core[1] + core[3]) / 2
            wanted = "N" if south else "S"
            report.result("macro orient", side == wanted, f"{macro['name']} {macro['orient']}: pins on the {side} edge, "
                          f"{'south' if south else 'north'} row wants {wanted}")
    clashes = [f"{first['name']} and {second['name']}" for index, first in enumerate(macros)
               for second in macros[index + 1:] if overlaps(first["box"], second["box"])]
    report.result("macro overlap", not clashes, "; ".join(clashes) if clashes else "no two macros overlap")


def check_bands(report, settings, facts, macros, core):
    band = number(settings, "MACRO_PIN_BAND")
    obstacles = [macro["box"] for macro in macros]
    obstacles += [floats(words[:4]) for words in facts.all("blockage") if words[4:5] == ["hard"]]
    for macro in macros:
        side = pin_side(macro)
        x0, y0, x1, y1 = macro["box"]
        py0, py1 = macro["pins"][1], macro["pins"][3]
        if side == "W":
            free = x0 - core[0]
            for other in obstacles:
                if other is not macro["box"] and other[2] <= x0 + EPSILON and other[1] < py1 and other[3] > py0:
                    free = min(free, x0 - other[2])
        elif side == "E":
            free = core[2] - x1
            for other in obstacles:
                if other is not macro["box"] and other[0] >= x1 - EPSILON and other[1] < py1 and other[3] > py0:
                    free = min(free, other[0] - x1)
        else:
            report.result("pin band", False, f"{macro['name']} has no pin edge on a long side")
            continue
        report.result("pin band", free >= band - EPSILON, f"{macro['name']} {free:.2f} um free in front of its pins")


def check_channels(report, settings, macros, die):
    middle = (die[1] + die[3]) / 2
    rows = [sorted((m["box"] for m in macros if ((m["box"][1] + m["box"][3]) / 2 < middle) == south), key=lambda b: b[0])
            for south in (True, False)]
    for row in rows:
        for west, east in zip(row, row[1:]):
            gap = east[0] - west[2]
            report.result("channel", gap <= CHANNEL_LIMIT + EPSILON,
                          f"{gap:.2f} um between partition outlines at x {west[2]:.2f}")
    if rows[0] and rows[1]:
        gap = min(box[1] for box in rows[1]) - max(box[3] for box in rows[0])
        report.result("channel", gap <= CHANNEL_LIMIT + EPSILON, f"{gap:.2f} um of spine between the rows' outlines")


def check_pins(report, settings, facts, die):
    edges = {name[len("PIN_EDGE_"):].lower(): settings[name].split() for name in settings if name.startswith("PIN_EDGE_")}
    layers = {settings["IO_PLACER_H"], settings["IO_PLACER_V"]}
    pins = facts.all("pin")
    report.result("pin count", len(pins) > 0, f"{len(pins)} signal pins")
    wrong = []
    for words in pins:
        name = words[0]
        if words[1:] == ["unplaced"]:
            wrong.append(f"{name} unplaced")
            continue
        layer = words[1]
        x0, y0, x1, y1 = floats(words[2:6])
        touches = {"north": abs(y1 - die[3]) < EPSILON, "south": abs(y0 - die[1]) < EPSILON,
                   "east": abs(x1 - die[2]) < EPSILON, "west": abs(x0 - die[0]) < EPSILON}
        wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            wrong.append(f"{name} has no edge in the settings")
        elif not touches[wanted[0]]:
            wrong.append(f"{name} not on the {wanted[0]} edge")
        elif layer not in layers:
            wrong.append(f"{name} on {layer}")
    report.result("pin edge", not wrong, "; ".join(wrong[:6]) if wrong else "every pin on its edge and layer")


def check_chains(report, settings, facts):
    bits = settings["SCAN_CHAIN_BITS"].split()
    chains = {words[0]: words[1:] for words in facts.all("chain")}
    lengths = []
    for bit in bits:
        if bit not in chains:
            report.result("scan chain", False, f"chain {bit} was not traced")
            continue
        length, end = int(chains[bit][0]), chains[bit][1]
        ends = f", {chains[bit][2]} to {chains[bit][3]}" if len(chains[bit]) == 4 else ""
        lengths.append(length)
        report.result("scan chain", end == "port" and length > 0, f"chain {bit}: {length} flops{ends}, ends at {end}")
    if lengths:
        limit = number(settings, "SCAN_BALANCE")
        if min(lengths) > 0:
            spread = 100 * (max(lengths) / min(lengths) - 1)
            report.result("scan balance", spread <= limit, f"{min(lengths)} to {max(lengths)} flops, {spread:.1f}% apart, "
                          f"at most {limit:.0f}%")
        else:
            report.result("scan balance", False, f"{lengths.count(0)} chains hold no flop")
    flops, _, enabled = facts.one("scan_flops")
    unchained = int(facts.one("scan_unchained")[0])
    report.result("scan chained", unchained == 0, f"{unchained} of {flops} scan flops in no chain")
    report.result("scan enable", flops == enabled, f"{enabled} of {flops} scan enables on {settings['SCAN_ENABLE_PORT']}")
    stages = facts.all("sync_stage")
    firsts = [words for words in stages if words[1] == "first"]
    report.result("synchronizer", bool(firsts) and all(words[2] == "alone" for words in firsts),
                  "; ".join(f"{words[0]} {'feeds its second stage alone' if words[2] == 'alone' else 'feeds more than its second stage'}"
                            for words in firsts) or f"no first stage matches {settings['SCAN_SYNC_PATTERN']}")


def check_fences(report, settings, facts):
    fences = {words[0]: (int(words[1]), int(words[2])) for words in facts.all("fence")}
    wanted = [f"column_adder_{column}" for column in range(int(number(settings, "PARTITION_COLUMNS")))]
    if "OUTPUT_UNIT" in settings:
        wanted.append("output")
    for name in wanted:
        members, outside = fences.get(name, (0, 0))
        report.result("fence", name in fences and members > 0 and outside == 0,
                      f"{name}: {members} cells, {outside} outside its region" if name in fences else f"{name}: missing")


def check_routed(report, facts):
    report.result("routed", facts.one("routed") == ["1"], "every net routed" if facts.one("routed") == ["1"] else "nets left open")
    markers = int(facts.one("router_markers")[0])
    report.result("router rules", markers == 0, f"{markers} markers of the router's checker")
    antennas = int(facts.one("antennas")[0])
    report.result("antennas", antennas == 0, f"{antennas} antenna violations")
    placement = facts.one("placement")
    report.result("placement", placement[0] == "pass", " ".join(placement))
    fillers, empty = int(facts.one("fill")[0]), float(facts.one("fill")[1])
    report.result("fill", fillers > 0 and empty < EPSILON, f"{fillers} filler cells, {empty:.3f} um2 of the rows left empty")


def signoff_routing(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "routing" in config:
        return config["routing"]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        try:
            return signoff_routing(name)
        except LookupError:
            continue
    raise LookupError(f"{path}: no [routing] table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--floorplan", action="store_true", help="also hold the netlist's utilization to its target")
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains")
    parser.add_argument("--routed", action="store_true", help="also judge wires, antennas and fill")
    parser.add_argument("--listed-miss", nargs="+", default=[], help="rules that an earlier release is known to miss")
    arguments = parser.parse_args()

    settings = read_settings(*arguments.settings)
    facts = Facts(arguments.facts)
    report = Report(arguments.listed_miss)
    try:
        top_layer = signoff_routing(arguments.signoff)["top_layer"]
    except LookupError as error:
        raise SystemExit(str(error))
    try:
        if facts.unparsed:
            raise ValueError(facts.unparsed[0])
        facts.one("end")
        die = floats(facts.one("die"))
        core = floats(facts.one("core"))
        macros = parse_macros(facts)
        cell_area, macro_area, _ = floats(facts.one("area"))
        routing = facts.one("routing")
        supply_open = int(facts.one("supply_unconnected")[0])
        grids = {words[0]: words[1:] for words in facts.all("grid")}
        supply_pins = {words[0]: words[1].split(",") for words in facts.all("supply_pin")}
    except (KeyError, ValueError, IndexError) as error:
        print(f"FAIL  facts          {arguments.facts} is incomplete or unreadable: {error}")
        return 1

    print(f"checks of {facts.one('stage')[0]} ({arguments.level})")
    if arguments.floorplan:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100 * (cell_area + macro_area) / core_area
        target = number(settings, "CORE_UTILIZATION")
        tolerance = number(settings, "UTILIZATION_TOLERANCE")
        report.result("utilization", abs(utilization - target) <= tolerance,
                      f"{utilization:.1f}% of the core, target {target:.0f} +- {tolerance:.0f}")

    # signal wires start on M2, and M1 serves only to reach the cells' pins
    wanted = ("M2", top_layer)
    configured = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.result("routing layers", configured == wanted and tuple(routing) == wanted,
                  f"settings {configured[0]}-{configured[1]}, database {routing[0]}-{routing[1]}, wanted {wanted[0]}-{wanted[1]}")

    check_macros(report, arguments.level, settings, facts, macros, core)
    if arguments.level == "partition":
        check_bands(report, settings, facts, macros, core)
    else:
        check_channels(report, settings, macros, die)
        if facts.one("stage")[0] not in ("1_floorplan", "2_grid", "3_pins", "4_scan"):
            check_fences(report, settings, facts)
    check_pins(report, settings, facts, die)

    if arguments.chains:
        try:
            check_chains(report, settings, facts)
        except (KeyError, ValueError, IndexError) as error:
            report.result("scan chain", False, f"chain facts are incomplete or unreadable: {error}")

    if arguments.routed:
        try:
            check_routed(report, facts)
        except (KeyError, ValueError, IndexError) as error:
            report.result("routed", False, f"routing facts are incomplete or unreadable: {error}")

    report.result("supply pins", supply_open == 0, f"{supply_open} instance supply pins off their net")
    for net in ("VDD", "VSS"):
        state = grids.get(net, ["missing"])
        report.result("supply grid", state[0] == "pass", f"{net}: {' '.join(state)}")
        layers = supply_pins.get(net, [])
        pin_layer = settings["PDN_PIN_LAYER"]
        report.result("supply grid", pin_layer in layers, f"{net} block pins on {','.join(layers) or 'nothing'}, wanted {pin_layer}")

    issues = [" ".join(words) for words in facts.all("setup_issue")]
    bounded = len(facts.all("setup_bounded"))
    notes = len(facts.all("setup_note"))
    spares = len(facts.all("setup_spare"))
    report.result("constrained", not issues, f"{len(issues)} set-up issues, first: {issues[0]}" if issues else
                  f"check_setup clean, {bounded} items bounded only by exceptions, "
                  f"{notes} notes on constants at timing models' pins"
                  + (f", {spares} clock pins of spare flops tied low" if spares else ""))
    report.result("constraints", not facts.sdc_messages,
                  facts.sdc_messages[0] if facts.sdc_messages else "the SDC read without warnings")

    report.close()
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
