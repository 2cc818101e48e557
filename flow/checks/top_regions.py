#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_layout import EPSILON, Facts, Report, check_channels, check_pins, floats, parse_macros
from layout_settings import number, read_settings
from pin_order import EDGES, order_by_edge, read_order


def die_goal(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for goal in config.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    raise LookupError(f"{path}: no goal on die_area_um2")


def within(box, area):
    return (box[0] >= area[0] - EPSILON and box[1] >= area[1] - EPSILON and box[2] <= area[2] + EPSILON
            and box[3] <= area[3] + EPSILON)


def coordinates(box):
    return " ".join(f"{value:.3f}" for value in box)


def areas(settings, macros, die):
    # the table's areas from the partitions' boxes, each row's partitions from west to east
    margin = number(settings, "PARTITION_MARGIN")
    columns = int(number(settings, "PARTITION_COLUMNS"))
    middle = (die[1] + die[3]) / 2
    south = sorted((macro["box"] for macro in macros if (macro["box"][1] + macro["box"][3]) / 2 < middle),
                   key=lambda box: box[0])
    north = sorted((macro["box"] for macro in macros if (macro["box"][1] + macro["box"][3]) / 2 >= middle),
                   key=lambda box: box[0])
    if len(south) != columns or len(north) != columns:
        raise ValueError(f"{len(south)} partitions in the south row and {len(north)} in the north row, "
                         f"{columns} wanted in each")
    spine = (die[0], max(box[3] for box in south) + margin, die[2], min(box[1] for box in north) - margin)
    strip = (die[0], max(box[3] for box in north) + margin, die[2], die[3])
    channel = (north[columns // 2 - 1][2] + margin, spine[3], north[columns // 2][0] - margin, strip[1])
    east = (max(south[-1][2], north[-1][2]) + margin, min(box[1] for box in south) - margin, die[2], strip[1])
    fronts = [(min(south[column][0], north[column][0]) - margin, spine[1],
               max(south[column][2], north[column][2]) + margin, spine[3]) for column in range(columns)]
    return {"spine": spine, "strip": strip, "channel": channel, "east": east, "fronts": fronts}


def check_pin_order(report, facts, die, released, path):
    pins = {}
    for words in facts.all("pin"):
        if words[1:] != ["unplaced"]:
            if len(words) != 6:
                raise ValueError("pin " + " ".join(words))
            pins[words[0]] = floats(words[2:])
    orders, stray = order_by_edge(pins, die)
    for edge in sorted(set(orders) | set(released), key=EDGES.index):
        now, then = orders.get(edge, []), released.get(edge, [])
        missing = [name for name in then if name not in now]
        extra = [name for name in now if name not in then]
        if missing or extra:
            detail = "; ".join(part for part in (f"missing {', '.join(missing[:4])}" if missing else "",
                                                 f"not in {path}: {', '.join(extra[:4])}" if extra else "") if part)
            report.result("pin order", False, f"{edge}: {detail}")
            continue
        moved = [name for name, old in zip(now, then) if name != old]
        report.result("pin order", not moved, f"{edge}: {', '.join(moved[:6])} out of the order of {path}" if moved else
                      f"{edge}: {len(now)} ports in the order of {path}")
    if stray:
        report.result("pin order", False, f"{len(stray)} pins on no single edge: {', '.join(stray[:6])}")


def check_fences(report, facts, names):
    members = {words[0]: int(words[1]) for words in facts.all("fence")}
    placed = {words[0]: (int(words[1]), int(words[2])) for words in facts.all("fence_placed")}
    for name in names:
        if name not in members or name not in placed:
            report.result("fence", False, f"{name}: missing")
            continue
        count, outside = placed[name]
        where = f"{count} placed, {outside} of them outside its region" if count else "none placed yet"
        report.result("fence", members[name] > 0 and outside == 0, f"{name}: {members[name]} cells, {where}")


def check_regions(report, settings, facts, die, area):
    boxes = {}
    for words in facts.all("region"):
        if len(words) != 5:
            raise ValueError("region " + " ".join(words))
        boxes.setdefault(words[0], []).append(floats(words[1:]))

    def box_of(name):
        found = boxes.get(name, [])
        if len(found) != 1:
            report.result("region", False, f"{name}: {len(found)} boxes, one wanted")
            return None
        return found[0]

    for column, front in enumerate(area["fronts"]):
        name = f"column_adder_{column}"
        box = box_of(name)
        if box:
            report.result("region", within(box, front), f"{name} {coordinates(box)} in the spine in front of "
                          f"column {column} ({coordinates(front)})")

    mixer = settings["MIXER_UNIT"].split()[0]
    box = box_of(mixer)
    if box:
        report.result("region", within(box, area["channel"]), f"{mixer} {coordinates(box)} in the middle channel's "
                      f"north half ({coordinates(area['channel'])})")

    # the strip's units abut from the middle channel to the east region in the order of the data
    strip_names = settings["STRIP_UNITS"].split()[::2]
    strip_boxes = [box_of(name) for name in strip_names]
    for name, box in zip(strip_names, strip_boxes):
        if box:
            report.result("region", within(box, area["strip"]), f"{name} {coordinates(box)} in the north strip "
                          f"({coordinates(area['strip'])})")
    if all(strip_boxes):
        starts = [area["channel"][0]] + [box[2] for box in strip_boxes]
        abutting = all(abs(box[0] - start) < EPSILON for box, start in zip(strip_boxes, starts))
        abutting = abutting and abs(strip_boxes[-1][2] - area["east"][0]) < EPSILON
        placed = sorted(zip(strip_boxes, strip_names))
        found = ", ".join(name for _, name in placed)
        spans = ", ".join(f"{box[0]:.3f}-{box[2]:.3f}" for box, _ in placed)
        wanted = f"{', '.join(strip_names)} abutting from x {area['channel'][0]:.3f} to {area['east'][0]:.3f}"
        report.result("strip order", abutting, f"{wanted}, in the order of the data" if abutting else
                      f"west to east {found} at x {spans}, wanted {wanted}")

    box = box_of("output")
    if box:
        report.result("region", within(box, area["east"]) and abs(box[2] - die[2]) < EPSILON,
                      f"output {coordinates(box)} on the east edge in the east region ({coordinates(area['east'])})")
        pattern = settings["OUTPUT_PINS"]
        spans = [floats(words[2:6]) for words in facts.all("pin")
                 if fnmatch.fnmatchcase(words[0], pattern) and words[1:] != ["unplaced"]]
        if spans:
            low, high = min(span[1] for span in spans), max(span[3] for span in spans)
            report.result("region", box[1] < high - EPSILON and box[3] > low + EPSILON,
                          f"output y {box[1]:.3f}-{box[3]:.3f} beside the {len(spans)} {pattern} pins at y "
                          f"{low:.3f}-{high:.3f}")
        else:
            report.result("region", False, f"output: no placed pin matches {pattern}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="locked limits with the goal on die area")
    parser.add_argument("--pins", required=True, help="pin order of the released top, as flow/pin_order.py writes it")
    parser.add_argument("--facts", required=True)
    arguments = parser.parse_args()

    settings = read_settings(*arguments.settings)
    report = Report()
    try:
        for name in ("MIXER_UNIT", "STRIP_UNITS", "OUTPUT_PINS"):
            if name not in settings:
                raise LookupError(f"setting {name} is missing")
        goal = die_goal(arguments.limits)
        released = read_order(arguments.pins)
        facts = Facts(arguments.facts)
        if facts.unparsed:
            raise ValueError(facts.unparsed[0])
        facts.one("end")
        stage = facts.one("stage")[0]
        die = floats(facts.one("die"))
        macros = parse_macros(facts)
        area = areas(settings, macros, die)
        for key in ("pin", "fence", "fence_placed", "region"):
            facts.one(key)
    except KeyError as error:
        print(f"FAIL  facts          {arguments.facts} has no {error.args[0]} fact")
        return 1
    except (OSError, LookupError, ValueError, IndexError) as error:
        print(f"FAIL  facts          cannot judge the floorplan: {error}")
        return 1

    print(f"floorplan checks of {stage}")
    size = (die[2] - die[0]) * (die[3] - die[1])
    report.result("die area", size <= goal, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {size:,.0f} um2, "
                  f"goal at most {goal:,.0f}")
    columns = int(number(settings, "PARTITION_COLUMNS"))
    fences = [f"column_adder_{column}" for column in range(columns)] + [settings["MIXER_UNIT"].split()[0]]
    fences += settings["STRIP_UNITS"].split()[::2] + ["output"]
    try:
        check_channels(report, settings, macros, die)
        check_pins(report, settings, facts, die)
        check_pin_order(report, facts, die, released, arguments.pins)
        check_fences(report, facts, fences)
        check_regions(report, settings, facts, die, area)
    except (LookupError, ValueError, IndexError) as error:
        report.result("facts", False, f"{arguments.facts} has an unreadable fact: {error}")

    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
