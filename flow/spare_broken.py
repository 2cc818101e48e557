#!/usr/bin/env python3
"""Broken copies of a layout with spares, for the spare check to fail."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402
import spare_regions  # noqa: E402


class BrokenError(Exception):
    pass


def copy_def(source, target, drop_components=(), drop_net=None, cut=None):
    """copies source to target without the components and net named, and without the connection cut
    (net, instance, pin); returns what was left out, which the section counts assume to be all"""
    dropped = {"components": 0, "nets": 0, "cuts": 0}
    section = None
    skipping = False
    current = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            stripped = line.lstrip()
            words = stripped.split(None, 2)
            if skipping:
                if stripped.rstrip().endswith(";"):
                    skipping = False
                continue
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                fewer = len(drop_components) if section == "COMPONENTS" else int(drop_net is not None)
                out.write(f"{section} {int(words[1]) - fewer} ;\n")
                continue
            if words and words[0] == "END" and len(words) > 1 and words[1].split()[0] == section:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in drop_components:
                dropped["components"] += 1
                skipping = not stripped.rstrip().endswith(";")
                continue
            elif section == "NETS" and words[:1] == ["-"]:
                current = words[1]
                if current == drop_net:
                    dropped["nets"] += 1
                    skipping = not stripped.rstrip().endswith(";")
                    continue
            if section == "NETS" and cut and current == cut[0] and not dropped["cuts"]:
                pattern = re.compile(r"\(\s*" + re.escape(cut[1]) + r"\s+" + re.escape(cut[2]) + r"\s*\)\s?")
                line, count = pattern.subn("", line, count=1)
                dropped["cuts"] += count
            out.write(line)
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True, choices=spare_regions.LEVELS)
    parser.add_argument("--reach", type=float)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    # the group removed is one that alone reaches registers at the rule's reach, so waived boxes play no part
    parser.add_argument("--waived", nargs=5, type=float, action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    reach = arguments.reach if arguments.reach is not None else spare_check.DEFAULT_REACH[arguments.level]
    prefix = arguments.prefix

    try:
        cells = spare_check.read_cells(arguments.lef)
        layout = spare_check.read_layout(arguments.def_path, prefix, cells)
        groups, _ = spare_check.build_groups(layout, prefix)
        if not groups:
            raise BrokenError(f"no spare groups in {arguments.def_path}")
        os.makedirs(arguments.out, exist_ok=True)

        # one spare input cut from its tie net
        cut = None
        for group in groups:
            net = spare_check.tie_net(prefix, group.number)
            for instance, pin in layout.nets.get(net, []):
                if group.tie is None or instance != group.tie.name:
                    cut = (net, instance, pin)
                    break
            if cut:
                break
        if cut is None:
            raise BrokenError("no tie net holds a spare input")
        target = os.path.join(arguments.out, "cut.def")
        dropped = copy_def(arguments.def_path, target, cut=cut)
        if dropped["cuts"] != 1:
            raise BrokenError(f"{cut[1]} {cut[2]} not found on one line of {cut[0]}")
        with open(os.path.join(arguments.out, "cut.expected"), "w") as out:
            out.write(f": {cut[1]}/{cut[2]} is on no net\n")
        print(f"spare broken: {target} has {cut[1]}/{cut[2]} cut from {cut[0]}")

        # the group that alone reaches the most registers removed
        sole = spare_check.sole_cover(spare_check.distances(layout, groups), groups, reach)
        name = max(sorted(sole), key=lambda group: len(sole[group]))
        if not sole[name]:
            raise BrokenError(f"no group is the only one within {reach:g} um of a register")
        group = next(group for group in groups if group.name == name)
        members = {cell.name for cell in group.cells}
        net = spare_check.tie_net(prefix, group.number)
        target = os.path.join(arguments.out, "group.def")
        dropped = copy_def(arguments.def_path, target, drop_components=members, drop_net=net)
        if dropped["components"] != len(members) or dropped["nets"] != 1:
            raise BrokenError(f"{dropped['components']} of {len(members)} cells and {dropped['nets']} nets of group "
                              f"{name} removed")
        with open(os.path.join(arguments.out, "group.expected"), "w") as out:
            out.write("".join(f": {register} is \n" for register in sole[name]))
        print(f"spare broken: {target} lacks group {name} ({len(members)} cells and {net}), the only group within "
              f"{reach:g} um of {len(sole[name])} registers")
    except (BrokenError, spare_check.CheckError, spare_regions.FloorplanError, OSError, ValueError) as error:
        print(f"spare broken: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
