#!/usr/bin/env python3
"""Maps the revision register onto the spares of the routed top: finds the address decodes that the netlist already
has, picks spares by distance and drive, and writes the connections that the ECO stage makes."""
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import read_settings  # noqa: E402

CELL_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


def base(master):
    return CELL_SUFFIX.sub("", master)


def unescape(name):
    return name.replace("\\", "")


# liberty: functions, directions, pin and limit capacitances
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"direction": {}, "function": {}, "capacitance": {}, "max_capacitance": {}}
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                if not (cell and pin):
                    continue
                match = re.match(r"\s*(direction|function|capacitance|max_capacitance)\s*:\s*\"?([^\";]+)\"?", line)
                if match and pin not in cells[cell][match.group(1)]:
                    value = match.group(2).strip()
                    if match.group(1) in ("capacitance", "max_capacitance"):
                        value = float(value)
                    cells[cell][match.group(1)][pin] = value
    return cells


def read_def(path):
    """components as name -> (master, x, y in um); nets as name -> [(instance, pin)]"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end], re.M):
        components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                int(match.group(4)) / units, match.group(5))
    ports = {}
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    for block in text[start:end].split("\n    - ")[1:]:
        name = unescape(block.split()[0])
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        ports[name] = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (0.0, 0.0)
    nets = {}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in re.split(r"\n(?=\s+- )", text[start:end])[1:]:
        head = block.split("+", 1)[0]
        words = head.split()
        name = unescape(words[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, ports, nets


class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if self.port_direction(pin) == "input":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def port_direction(self, name):
        return "input" if name in self.input_ports else "output"

    input_ports = set()

    def master(self, inst):
        return self.components[inst][0]

    def library(self, inst):
        return self.cells.get(self.master(inst))

    def direction(self, inst, pin):
        library = self.library(inst)
        return library["direction"].get(pin) if library else None

    def position(self, inst, pin=None):
        if inst == "PIN":
            return self.ports[pin]
        return self.components[inst][1:3]

    def pins_of(self, net):
        return self.nets.get(net, [])


# logic values
def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression, {}, values))


def is_register(library):
    return any(function in ("IQ", "IQN") for function in library["function"].values())


class Cone:
    """values of the nets behind the address registers, with every other source drawn at random"""

    def __init__(self, netlist, sources, depth):
        self.netlist = netlist
        self.sources = sources
        self.members = set()
        front = set(sources)
        seen = set(front)
        for _ in range(depth):
            following = set()
            for net in front:
                for inst, pin in netlist.loads.get(net, []):
                    if inst == "PIN":
                        continue
                    library = netlist.library(inst)
                    if not library or is_register(library):
                        continue
                    for output, function in library["function"].items():
                        out_net = netlist.pin_net.get((inst, output))
                        if out_net and out_net not in seen and library["direction"].get(output) == "output":
                            following.add(out_net)
                            seen.add(out_net)
            front = following
        self.members = seen

    def value(self, net, address, drawn, memo):
        if net in memo:
            return memo[net]
        if net in self.sources:
            bit, inverted = self.sources[net]
            result = bool((address >> bit) & 1) != inverted
        elif net in self.netlist.driver and self.netlist.driver[net][0] != "PIN":
            inst, pin = self.netlist.driver[net]
            library = self.netlist.library(inst)
            function = library["function"].get(pin) if library else None
            if function is None or is_register(library):
                result = drawn.setdefault(net, random.random() < 0.5)
            else:
                values = {name: self.value(self.netlist.pin_net.get((inst, name), f"{inst}/{name}"), address,
                                           drawn, memo)
                          for name, direction in library["direction"].items() if direction == "input"}
                result = evaluate(function, values)
        else:
            result = drawn.setdefault(net, random.random() < 0.5)
        memo[net] = result
        return result

    def table(self, net, trials):
        """the net's value at each address, or None where another source changes it"""
        found = None
        for _ in range(trials):
            drawn = {}
            values = tuple(self.value(net, address, drawn, {}) for address in range(256))
            if found is None:
                found = values
            elif values != found:
                return None
        return found


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list of release 1.3's stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(*args.settings)
    random.seed(int(settings["REVISION_SEED"]))
    address = int(settings["REVISION_ADDRESS"], 0)
    value = int(settings["REVISION_VALUE"], 0)
    prefix = settings["REVISION_NET_PREFIX"]
    wire_cap = float(settings["REVISION_WIRE_CAP"])
    trials = int(settings["REVISION_TRIALS"])
    cells = read_liberty(args.liberty)
    components, ports, nets = read_def(args.def_path)
    with open(args.def_path) as handle:
        Netlist.input_ports = {unescape(match.group(1)) for match in
                               re.finditer(r"^\s+- (\S+) \+ NET \S+\s*\+ DIRECTION INPUT", handle.read(), re.M)}
    netlist = Netlist(components, ports, nets, cells)
    log = []

    def say(text):
        print(f"revision: {text}")
        log.append(text)

    # address registers and the polarity of their outputs, from the buffers between port and register
    sources = {}
    for bit, register in enumerate(settings["REVISION_ADDRESS_REGISTERS"].split()):
        if register not in components:
            raise SystemExit(f"revision plan: no register {register}")
        library = netlist.library(register)
        inverted = False
        net = netlist.pin_net.get((register, "D"))
        while net in netlist.driver and netlist.driver[net][0] != "PIN":
            inst, pin = netlist.driver[net]
            name = base(netlist.master(inst))
            if not re.match(r"(BUF|HB|INV)", name):
                raise SystemExit(f"revision plan: {register} D comes from {inst} ({name}), not a port")
            inverted ^= name.startswith("INV")
            net = netlist.pin_net.get((inst, "A"))
        if net not in netlist.driver:
            raise SystemExit(f"revision plan: no port behind {register} D")
        for pin, function in library["function"].items():
            out_net = netlist.pin_net.get((register, pin))
            if out_net and function in ("IQ", "IQN"):
                sources[out_net] = (bit, inverted != (function == "IQN"))
    cone = Cone(netlist, sources, int(settings["REVISION_CONE_DEPTH"]))

    # functions wanted: the high nibble differs, and each low bit differs
    def differs_high(table_address):
        return (table_address >> 4) != (address >> 4)

    wanted = {"high": tuple(differs_high(item) for item in range(256))}
    for bit in range(4):
        wanted[f"bit{bit}"] = tuple(((item >> bit) & 1) != ((address >> bit) & 1) for item in range(256))
    found = {name: [] for name in wanted}
    inverse = {name: [] for name in wanted}
    for net in sorted(cone.members):
        if netlist.driver.get(net, ("PIN",))[0] == "PIN":
            continue
        table = cone.table(net, trials)
        if table is None:
            continue
        for name, target in wanted.items():
            if table == target:
                found[name].append(net)
            elif table == tuple(not item for item in target):
                inverse[name].append(net)
    for name, candidates in found.items():
        if not candidates and not inverse[name]:
            raise SystemExit(f"revision plan: no net in the netlist gives '{name}'")
        say(f"{len(candidates)} existing nets give '{name}' and {len(inverse[name])} its complement")

    # read data registers and the inverter that drives each, whose input must be high at the new address
    targets = []
    for bit in range(24):
        if not (value >> bit) & 1:
            continue
        register = settings["REVISION_READ_REGISTER"] % bit
        if register not in components:
            raise SystemExit(f"revision plan: no register {register}")
        net = netlist.pin_net[(register, "D")]
        while True:
            inst, pin = netlist.driver[net]
            name = base(netlist.master(inst))
            if name.startswith("BUF"):
                net = netlist.pin_net[(inst, "A")]
                continue
            if not name.startswith("INV"):
                raise SystemExit(f"revision plan: {register} D comes from {inst} ({name}), not an inverter")
            break
        inverter = inst
        inverter_net = netlist.pin_net[(inverter, "Y")]
        source_net = netlist.pin_net[(inverter, "A")]
        cone_target = Cone(netlist, sources, 0)
        highs = set()
        for _ in range(trials * 4):
            highs.add(cone_target.value(source_net, address, {}, {}))
        if highs != {True}:
            raise SystemExit(f"revision plan: {source_net} ahead of {inverter} is not held high at the new address")
        targets.append({"bit": bit, "register": register, "inverter": inverter, "output": inverter_net,
                        "source": source_net})
        say(f"bit {bit}: {register} is driven through {inverter} ({base(netlist.master(inverter))}) from "
            f"{source_net}, high at 0x{address:02X}")

    # unused spares by function
    spares = []
    with open(args.spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["x"], row["y"] = float(row["x"]), float(row["y"])
            spares.append(row)
    free = {}
    for spare in spares:
        free.setdefault(base(spare["cell"]).split("x")[0], []).append(spare)
    used = []

    def take(function, points, loads=0.0, weights=None):
        """the free spare of a function nearest the given pins, whose drive holds its load"""
        best = None
        weights = weights or [1.0] * len(points)
        for spare in free.get(function, []):
            place = (spare["x"], spare["y"])
            length = sum(weight * manhattan(place, point) for point, weight in zip(points, weights))
            library = cells[spare["cell"]]
            output = next(pin for pin, direction in library["direction"].items() if direction == "output")
            load = loads + wire_cap * sum(manhattan(place, point) for point in points)
            if load > library["max_capacitance"].get(output, 1e9):
                continue
            if best is None or length < best[0]:
                best = (length, spare, load)
        if best is None:
            raise SystemExit(f"revision plan: no free {function} spare can drive the change")
        free[function].remove(best[1])
        used.append(best[1])
        return best[1]

    def input_cap(spare, pin):
        return cells[spare["cell"]]["capacitance"][pin]

    def place(spare):
        return (spare["x"], spare["y"])

    def net_points(net):
        return [netlist.position(inst, pin) for inst, pin in netlist.pins_of(net)]

    connections = []
    new_nets = []

    def connect(spare, pin, net):
        tied = cells[spare["cell"]]["direction"].get(pin) == "input"
        connections.append((spare["instance"], pin, spare["tie_net"] if tied else "", net))

    # each target's gate goes where the path from its source to its loads is shortest
    for target in targets:
        points = [netlist.position(*netlist.driver[target["source"]])]
        points += [netlist.position(inst, pin) for inst, pin in netlist.loads[target["output"]]]
        target["gate"] = take("OAI21", points)
    gates = [target["gate"] for target in targets]

    # the low nibble: two NOR2 of differing bits and a NAND2, between the taps and the target gates
    # the low nibble's gates: the group nearest both the taps and the target gates
    literals = ["high"] + [f"bit{bit}" for bit in range(4)]

    def nearest_pin(name, point):
        return min(manhattan(point, other) for net in found[name] + inverse[name] for other in net_points(net))

    def group_cost(group):
        point = group_place[group]
        return sum(nearest_pin(name, point) for name in literals) + sum(manhattan(point, place(gate))
                                                                       for gate in gates)

    group_place = {}
    for spare in spares:
        group_place.setdefault(spare["group"], (spare["x"], spare["y"]))
    able = [group for group in group_place
            if sum(spare["group"] == group for spare in free.get("NOR2", [])) >= 2
            and any(spare["group"] == group for spare in free.get("NAND2", []))]
    home = min(able, key=group_cost)
    anchor = group_place[home]
    low = take("NAND2", [anchor], sum(input_cap(gate, "A1") for gate in gates))
    pairs = [(take("NOR2", [anchor]), 3, 2), (take("NOR2", [anchor]), 1, 0)]
    say(f"low nibble in group {home}")

    # taps: each shared net feeds one spare buffer at the tap, or an inverter where the net has the other polarity
    reach = float(settings["REVISION_TAP_REACH"])
    consumers = {"high": [place(gate) for gate in gates]}
    for nor, first, second in pairs:
        consumers[f"bit{first}"] = consumers[f"bit{second}"] = [place(nor)]
    options = {}
    for name in literals:
        choices = []
        for kind, nets in (("BUF", found[name]), ("INV", inverse[name])):
            for net in nets:
                for point in net_points(net):
                    for spare in free.get(kind, []):
                        distance = manhattan(place(spare), point)
                        if distance > reach:
                            continue
                        cost = 4.0 * distance + sum(manhattan(place(spare), other) for other in consumers[name])
                        choices.append((cost, net, point, spare))
        choices.sort(key=lambda choice: (choice[0], choice[3]["instance"], choice[1]))
        if not choices:
            raise SystemExit(f"revision plan: no spare buffer within {reach} um of a net giving '{name}'")
        options[name] = choices[:16]
    best = [None, None]

    def assign(index, chosen, total):
        if best[0] is not None and total >= best[0]:
            return
        if index == len(literals):
            best[0], best[1] = total, list(chosen)
            return
        taken = {choice[3]["instance"] for choice in chosen}
        for choice in options[literals[index]]:
            if choice[3]["instance"] in taken:
                continue
            assign(index + 1, chosen + [choice], total + choice[0])

    assign(0, [], 0.0)
    if best[1] is None:
        raise SystemExit("revision plan: the taps need more spare buffers than lie within reach")
    chosen_taps = dict(zip(literals, best[1]))
    taps = {}

    def tap(name, consumers):
        cost, net, tap_point, buffer = chosen_taps[name]
        free[base(buffer["cell"]).split("x")[0]].remove(buffer)
        used.append(buffer)
        out = f"{prefix}{name}"
        new_nets.append(out)
        connect(buffer, "A", net)
        connect(buffer, "Y", out)
        taps[name] = (net, buffer, out)
        say(f"tap '{name}': {net} at {tap_point[0]:.2f} {tap_point[1]:.2f} through {buffer['instance']}, "
            f"{manhattan(place(buffer), tap_point):.1f} um away")
        return out

    high = tap("high", [place(gate) for gate in gates])
    for nor, first, second in pairs:
        out = f"{prefix}low_{first}{second}"
        new_nets.append(out)
        connect(nor, "A", tap(f"bit{first}", [place(nor)]))
        connect(nor, "B", tap(f"bit{second}", [place(nor)]))
        connect(nor, "Y", out)
    low_net = f"{prefix}low"
    new_nets.append(low_net)
    connect(low, "A", f"{prefix}low_32")
    connect(low, "B", f"{prefix}low_10")
    connect(low, "Y", low_net)

    # each target: OAI21 of the low and high mismatches with the inverter's source, in the inverter's place
    moved = []
    for target in targets:
        gate = target["gate"]
        connect(gate, "A1", low_net)
        connect(gate, "A2", high)
        connect(gate, "B", target["source"])
        connect(gate, "Y", target["output"])
        moved.append((target["inverter"], "Y", target["output"], ""))

    # the nets whose pins change
    changed = set(new_nets)
    for inst, pin, before, after in connections + moved:
        if before:
            changed.add(before)
        if after:
            changed.add(after)

    # loads of the new drivers
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "revision_spares.tsv"), "w") as handle:
        handle.write("instance\tcell\tx\ty\tgroup\tregion\ttie_net\tdrives\n")
        for spare in sorted(used, key=lambda item: item["instance"]):
            drives = next(after for inst, pin, before, after in connections
                          if inst == spare["instance"] and pin == "Y")
            handle.write(f"{spare['instance']}\t{spare['cell']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t"
                         f"{spare['group']}\t{spare['region']}\t{spare['tie_net']}\t{drives}\n")
    with open(os.path.join(args.out, "revision_pins.tsv"), "w") as handle:
        handle.write("instance\tpin\tbefore\tafter\n")
        for inst, pin, before, after in connections + moved:
            handle.write(f"{inst}\t{pin}\t{before or '-'}\t{after or '-'}\n")
    with open(os.path.join(args.out, "revision_nets.txt"), "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    with open(os.path.join(args.out, "revision_new_nets.txt"), "w") as handle:
        handle.write("\n".join(sorted(new_nets)) + "\n")

    for spare in sorted(used, key=lambda item: item["instance"]):
        say(f"uses {spare['instance']} ({base(spare['cell'])}) at {spare['x']:.3f} {spare['y']:.3f}")
    groups = sorted({spare["group"] for spare in used})
    say(f"{len(used)} spares of groups {' '.join(groups)}, {len(connections) + len(moved)} pins moved, "
        f"{len(changed)} nets changed ({len(new_nets)} new)")
    with open(os.path.join(args.out, "revision_plan.txt"), "w") as handle:
        handle.write("\n".join(log) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
