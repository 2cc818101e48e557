#!/usr/bin/env python3
"""Finds the logical patch of a functional ECO: the registers that the patched synthesis adds, the registers whose
next state now depends on them, and the gates of their next-state cones, and writes them as Tcl lists that the ECO
stage applies to the routed database.

Cones are copied from the patched netlist down to leaves that the routed database already has: register outputs,
ports and macro pins, found there by name. Gates are named by the register whose cone holds them."""
import argparse
import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    directions.setdefault(cell, {})
                    continue
                match = LIBERTY_PIN.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances as name -> (master, {pin: net}); ports as name -> direction."""
    instances = {}
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule", "assign"):
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"\s*\[(\d+):(\d+)\]", " ".join(words[1:]))
            names = " ".join(words[1:])
            if width:
                names = names[names.index("]") + 1:]
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(statement[match.end():])}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns, for pin directions")
    parser.add_argument("--role", action="append", required=True,
                        help="REGISTER=NAME: the cell name of a new register, or the stem of the gates in its cone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = sorted(set(path for pattern in args.liberty for path in glob.glob(pattern)))
    directions = read_directions(liberty)
    patched, ports = read_netlist(args.patched)
    released, _ = read_netlist(args.released)
    placed, _ = read_netlist(args.layout)
    roles = dict(role.split("=", 1) for role in args.role)

    def is_register(master):
        return master.startswith(("DFF", "SDF"))

    def outputs(name):
        master, pins = patched[name]
        return [pin for pin in pins if directions.get(master, {}).get(pin) == "output"]

    missing = sorted({master for master, _ in patched.values() if master not in directions})
    if missing:
        sys.exit(f"cones: no Liberty direction for {', '.join(missing)}")

    drivers = {}
    for name, (master, pins) in patched.items():
        for pin in outputs(name):
            drivers[pins[pin]] = (name, pin)

    # nets of the patched netlist that the released synthesis already has: register outputs, ports and macro pins
    # by name, then, from them upwards, every gate of the same cell on the same input nets whose instance the
    # released layout still holds; a copied cone stops at such a net
    released_drivers = {}
    released_gates = {}
    for name, (master, pins) in released.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                released_drivers[net] = (name, pin)
        if not master.startswith(("DFF", "SDF", "cwd_", "fakeram")):
            inputs = tuple(sorted((pin, net) for pin, net in pins.items()
                                  if directions.get(master, {}).get(pin) == "input"))
            released_gates[(master, inputs)] = name
    known = {}
    for name, (master, pins) in patched.items():
        if (master.startswith(("DFF", "SDF", "cwd_", "fakeram"))) and name in released and name in placed:
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "output" and pin in released[name][1]:
                    known[net] = released[name][1][pin]
    for port in ports:
        known[port] = port
    changed_any = True
    while changed_any:
        changed_any = False
        for name, (master, pins) in patched.items():
            if master.startswith(("DFF", "SDF", "cwd_", "fakeram")):
                continue
            outs = [pin for pin in pins if directions.get(master, {}).get(pin) == "output"]
            if all(pins[pin] in known for pin in outs):
                continue
            inputs = [(pin, net) for pin, net in pins.items() if directions.get(master, {}).get(pin) == "input"]
            if not all(net in known for _, net in inputs):
                continue
            match = released_gates.get((master, tuple(sorted((pin, known[net]) for pin, net in inputs))))
            if match and match in placed:
                for pin in outs:
                    known[pins[pin]] = released[match][1][pin]
                changed_any = True

    # new registers, and the released registers whose next state reads one of them
    registers = [name for name, (master, _) in patched.items() if is_register(master)]
    new = sorted(name for name in registers if name not in released)

    def cone(register):
        gates, leaves, stack, seen = [], set(), [patched[register][1]["D"]], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers or net in known:
                leaves.add(net)
                continue
            driver, pin = drivers[net]
            master, pins = patched[driver]
            if is_register(master) or master not in directions or master.startswith("cwd_"):
                leaves.add(net)
                continue
            gates.append(driver)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "input":
                    stack.append(input_net)
        return gates, leaves

    new_outputs = {patched[name][1]["QN"] for name in new}
    changed = sorted(name for name in registers if name not in new and cone(name)[1] & new_outputs)

    if set(roles) != set(new) | set(changed):
        sys.exit("cones: the patch touches " + ", ".join(new + changed) + "; roles were given for "
                 + ", ".join(sorted(roles)))

    # each gate goes to the first cone that reaches it, new registers first
    gate_names, cells, nets = {}, [], {}
    for register in new + changed:
        gates, _ = cone(register)
        for gate in gates:
            if gate not in gate_names:
                gate_names[gate] = f"{roles[register]}_{len([g for g in gate_names.values() if g.startswith(roles[register] + '_')])}"

    def reference(net):
        """A net of the patch: new, or a leaf that the routed database has under the same driver."""
        if net in ("1'b0", "1'b1"):
            return ["tie", net[-1]]
        if net in known and net not in new_outputs:
            driver, pin = released_drivers.get(known[net], (None, None))
            if driver is None:
                return ["port", known[net]]
            return ["pin", driver, pin]
        if net in drivers:
            driver, pin = drivers[net]
            if driver in gate_names:
                return ["new", f"{gate_names[driver]}_{pin.lower()}"]
            if driver in new:
                return ["new", f"{roles[driver]}_{pin.lower()}"]
            return ["pin", driver, pin]
        if net in ports:
            return ["port", net]
        sys.exit(f"cones: net {net} has no driver in the patched netlist")

    for gate, name in gate_names.items():
        master, pins = patched[gate]
        cells.append((name, master, [(pin, reference(net)) for pin, net in sorted(pins.items())]))
    registers_out = []
    for register in new:
        master, pins = patched[register]
        registers_out.append((register, roles[register], master, reference(pins["D"]),
                              reference(pins["QN"])))
    rewired = [(register, reference(patched[register][1]["D"])) for register in changed]

    def tcl(words):
        return "{" + " ".join(tcl(w) if isinstance(w, (list, tuple)) else "{" + str(w) + "}" for w in words) + "}"

    with open(args.out, "w") as out:
        out.write(f"# generated by eco/cones.py from {os.path.relpath(args.patched)}; do not edit\n")
        out.write("# new registers: synthesized name, cell name, cell, next state, output\n")
        out.write("set eco_registers " + tcl(registers_out) + "\n")
        out.write("# released registers whose next state is replaced\n")
        out.write("set eco_rewired " + tcl(rewired) + "\n")
        out.write("# gates: name, cell, pins\n")
        out.write("set eco_gates " + tcl(cells) + "\n")
    print(f"cones: {len(new)} new registers ({', '.join(new)}), {len(changed)} rewired ({', '.join(changed)}), "
          f"{len(cells)} gates")


if __name__ == "__main__":
    main()
