#!/usr/bin/env python3
"""Holds every net but the listed ones as special wiring for their route, and splices the routed nets back into
the patched DEF."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file  # noqa: E402
from spare_splice import Net, Technology, blocks, net_shapes, read_rules, section, special_statement  # noqa: E402


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def hold(arguments):
    technology = Technology(platform_file("lef", "asap7_tech_1x_201209.lef"))
    routed = {escaped(name) for name in read_names(arguments.nets)}
    with open(arguments.patched) as handle:
        text = handle.read()
    technology.read_def_vias(text)
    rules = read_rules(text)
    special_start, special_body, special_end, special_count = section(text, "SPECIALNETS")
    nets_start, nets_body, nets_end, nets_count = section(text, "NETS")
    kept = []
    held = []
    for name, block in blocks(text[nets_body:nets_end]).items():
        if name in routed:
            # the changed nets are routed afresh, without the wires that reached their old pins
            net = Net(block)
            options = "".join(f" + {key} {value}" for key, value in net.options)
            kept.append(f"    - {net.name}" + "".join(f" ( {' '.join(connection)} )" for connection in net.connections)
                        + options + " ;")
            continue
        net = Net(block)
        held.append(special_statement(net, net_shapes(net, technology, rules)))
    missing = routed - {Net(block).name for block in kept}
    if missing:
        raise SystemExit(f"revision hold: nets not in the patched DEF: {' '.join(sorted(missing))}")
    special = text[special_body:special_end].rstrip("\n") + "\n" + "\n".join(held) + "\n"
    out = (text[:special_start] + f"SPECIALNETS {special_count + len(held)} ;\n" + special
           + text[special_end:nets_start] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[nets_end:])
    with open(arguments.out, "w") as handle:
        handle.write(out)
    print(f"revision: {len(held)} nets held as special wiring, {len(kept)} changed nets left to route")


def splice(arguments):
    routed_names = {escaped(name) for name in read_names(arguments.nets)}
    with open(arguments.routed) as handle:
        routed = handle.read()
    with open(arguments.patched) as handle:
        text = handle.read()
    start, body, end, count = section(routed, "NETS")
    routed_nets = {name: block for name, block in blocks(routed[body:end]).items() if name in routed_names}
    nets_start, nets_body, nets_end, nets_count = section(text, "NETS")
    patched_nets = blocks(text[nets_body:nets_end])
    if sorted(routed_nets) != sorted(routed_names):
        raise SystemExit("revision splice: the routed nets differ from the listed ones")
    for name in sorted(routed_names):
        before, after = Net(patched_nets[name]), Net(routed_nets[name])
        if sorted(map(tuple, before.connections)) != sorted(map(tuple, after.connections)):
            raise SystemExit(f"revision splice: {name} has other pins after routing")
        if not after.wiring and len(after.connections) > 1:
            raise SystemExit(f"revision splice: {name} has no wiring after routing")
        patched_nets[name] = routed_nets[name]
    out = text[:nets_body] + "\n".join(patched_nets.values()) + "\n" + text[nets_end:]
    with open(arguments.out, "w") as handle:
        handle.write(out)
    print(f"revision: {len(routed_names)} routed nets spliced into {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--patched", required=True)
    held.add_argument("--nets", required=True)
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--patched", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    else:
        splice(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
