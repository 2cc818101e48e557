#!/usr/bin/env python3
"""Power of a routed partition by group, from the sign-off power run's table of instances and the routed netlist.

Gates without a unit in their name are counted with the unit of the first register or macro that they feed."""
import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|cts|clone_clk)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """master and pins of each instance, and the loads of each net"""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"power groups: cannot read the statement '{statement[:80]}'")
        master, name, connections = match.groups()
        name = unescape(name)
        outputs = []
        for pin, nets in CONNECTION.findall(connections):
            for net in re.split(r"[{},]", nets):
                net = unescape(net.strip())
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    outputs.append(net)
                else:
                    loads[net].append(name)
        instances[name] = (master, outputs)
    return instances, loads


def unit_of(name):
    if "." in name:
        head = name.split(".")[0]
        return head if head.startswith("u_") else "pipeline"
    return None


def assign_units(instances, loads):
    """a unit for every instance: its own, or that of the first named instance downstream"""
    units = {}
    for name, (master, _) in instances.items():
        unit = unit_of(name)
        if unit is None and (REGISTER.match(master) or master.startswith("fakeram")):
            unit = "pipeline"
        if unit is not None:
            units[name] = unit
    for name in instances:
        if name in units:
            continue
        seen = {name}
        frontier = [name]
        found = None
        while frontier and found is None:
            following = []
            for current in frontier:
                for net in instances[current][1]:
                    for load in loads.get(net, []):
                        if load in units:
                            found = units[load]
                            break
                        if load not in seen and load in instances:
                            seen.add(load)
                            following.append(load)
                    if found:
                        break
                if found:
                    break
            frontier = following
        units[name] = found or "ports"
    return units


def register_groups(instances_path, activity_path):
    """registers by name without bit indices: power, clock edges and output changes per cycle of the clock"""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(activity_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    clock_rate = activity.get("clk")
    if not clock_rate:
        raise SystemExit("power groups: the activity file has no rate for clk")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not REGISTER.match(row["cell"]):
                continue
            name = row["instance"]
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
            if clock is None or output is None:
                raise SystemExit(f"power groups: no activity for the clock or output of {name}")
            stem = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            group = groups[stem]
            group[0] += 1
            group[1] += float(row["total_w"])
            group[2] += clock / clock_rate
            group[3] += output / clock_rate
    print()
    print("register groups: power, share of cycles clocked, output changes per cycle and bit")
    rare = [0, 0.0]
    for stem, (count, power, clocked, changes) in sorted(groups.items(), key=lambda item: -item[1][1]):
        clocked /= count
        changes /= 2 * count
        if clocked > 0.9 and changes <= 1 / 16:
            rare[0] += count
            rare[1] += power
        if power >= 0.02e-3:
            print(f"  {stem:<48} {count:>5}  {power * 1e3:6.3f} mW  {clocked:5.3f}  {changes:6.4f}")
    print(f"clocked in over 90% of cycles, changing at most once a frame: {rare[0]} registers, {rare[1] * 1e3:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run, for the register groups")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    instances, loads = read_netlist(arguments.netlist)
    units = assign_units(instances, loads)
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = collections.Counter()
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, master = row["instance"], row["cell"]
            internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            if master.startswith("FILLER") or master.startswith("TAP") or master.startswith("DECAP"):
                groups["fill and taps"][2] += leakage
                continue
            if master.startswith("fakeram"):
                groups["SRAM clock pins"][0] += internal
                groups["SRAM outputs"][1] += switching
                groups["SRAM leakage"][2] += leakage
                counts["SRAM clock pins"] += 1
                continue
            if name not in units:
                raise SystemExit(f"power groups: {name} is not in the netlist")
            if master.startswith("ICG") or CLOCK_CELL.match(name):
                group = "clock tree and gates"
            elif REGISTER.match(master):
                group = "registers"
            else:
                group = f"logic, {units[name]}"
            groups[group][0] += internal
            groups[group][1] += switching
            groups[group][2] += leakage
            counts[group] += 1

    total = sum(sum(values) for values in groups.values())
    order = sorted(groups, key=lambda group: (not group.startswith("SRAM"), -sum(groups[group])))
    width = max(len(group) for group in order)
    if arguments.title:
        print(arguments.title)
    print(f"{'group':<{width}}  {'cells':>6}  {'internal':>8}  {'switching':>9}  {'leakage':>7}  {'total':>7}  share")
    for group in order:
        internal, switching, leakage = (value * 1e3 for value in groups[group])
        share = 100.0 * sum(groups[group]) / total
        print(f"{group:<{width}}  {counts[group]:>6}  {internal:8.3f}  {switching:9.3f}  {leakage:7.3f}  "
              f"{internal + switching + leakage:7.3f}  {share:4.1f}%")
    print(f"{'total (mW)':<{width}}  {sum(counts.values()):>6}  {'':8}  {'':9}  {'':7}  {total * 1e3:7.3f}")
    if arguments.activity:
        register_groups(arguments.instances, arguments.activity)


if __name__ == "__main__":
    sys.exit(main())
