import importlib.util
import json
import os
import tomllib

from pyosys import libyosys as ys

GATE_CELL = "\\ICGx1_ASAP7_75t_R"
MEMORY_CELL = "\\fakeram_256x128"
MEMORY_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$ge", "$gt",
    "$add", "$sub", "$mul",
    "$logic_not", "$logic_and", "$logic_or",
    "$mux", "$pmux", "$bmux", "$demux",
}


class ProofError(Exception):
    pass


def public_name(name):
    return ys.IdString("\\" + name)


def bare(name):
    return name.str()[1:] if name.str().startswith("\\") else name.str()


serial = 0


def fresh():
    global serial
    serial += 1
    return ys.IdString(f"$proof${serial}")


def bit_key(bit):
    if bit.wire is not None:
        return (bit.wire.name.str(), bit.offset)
    return ("", str(bit.data))


class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            key, self.parent[key] = self.parent[key], root
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # a constant stays the representative of its class
        if a[0] == "":
            self.parent[b] = a
        else:
            self.parent[a] = b

    def keys(self, sig):
        return tuple(self.find(bit_key(bit)) for bit in sig.to_sigbit_vector())


def cells_of(module, kind=None):
    cells = sorted(module.cells_.values(), key=lambda cell: cell.name.str())
    return [cell for cell in cells if kind is None or cell.type.str() == kind]


def port(cell, name):
    return cell.getPort(public_name(name))


def check_cells(module):
    for cell in cells_of(module):
        kind = cell.type.str()
        if kind in (GATE_CELL, MEMORY_CELL) or kind in COMBINATIONAL:
            continue
        if kind == "$dff" and cell.getParam(public_name("CLK_POLARITY")).as_int() == 1:
            continue
        raise ProofError(f"cell {cell.name.str()} of type {kind} has no place in the proof model")


# registers behind a gate load on the edge of clk at which the gate's latched enable is high
def ungate_clocks(module):
    aliases = Aliases(module)
    clock = signal_of(module, "clk")
    clock_keys = aliases.keys(clock)
    gates = {}
    for gate in cells_of(module, GATE_CELL):
        if aliases.keys(port(gate, "CLK")) != clock_keys:
            raise ProofError(f"gate {gate.name.str()} is not clocked by clk")
        gates[aliases.keys(port(gate, "GCLK"))] = gate

    gated = set(key for keys in gates for key in keys)
    for cell in cells_of(module, "$dff"):
        keys = aliases.keys(port(cell, "CLK"))
        if keys == clock_keys:
            continue
        if keys not in gates:
            raise ProofError(f"register {cell.name.str()} is clocked by neither clk nor a gate")
        gate = gates[keys]
        enable = module.Or(fresh(), port(gate, "ENA"), port(gate, "SE"))
        held = module.Mux(fresh(), port(cell, "Q"), port(cell, "D"), enable)
        cell.setPort(public_name("D"), held)
        cell.setPort(public_name("CLK"), clock)

    for gate in gates.values():
        module.remove(gate)

    # a memory is cut from the model with its read data free, so the gate on its clock pin takes no part
    for cell in cells_of(module):
        for name, sig in cell.connections().items():
            if cell.type.str() == MEMORY_CELL and name.str() == "\\clk":
                continue
            if cell.input(name) and any(key in gated for key in aliases.keys(sig)):
                raise ProofError(f"{cell.name.str()} still reads a gated clock on {name.str()}")
    return len(gates)


def signal_of(module, name):
    wire = module.wire(public_name(name))
    if wire is None:
        raise ProofError(f"no signal {name} in {module.name.str()}")
    return ys.SigSpec(wire)


def add_port(module, name, width, output):
    wire = module.addWire(public_name(name), width)
    if output:
        wire.port_output = True
    else:
        wire.port_input = True
    return wire


# the read data becomes an input and the pins become outputs, which the miter compares
def cut_memories(module):
    prefixes = []
    for cell in cells_of(module, MEMORY_CELL):
        prefix = bare(cell.name).replace(".", "_")
        for name in MEMORY_INPUTS:
            sig = port(cell, name)
            wire = add_port(module, f"{prefix}_{name}", sig.size(), True)
            module.connect(ys.SigSpec(wire), sig)
        read = port(cell, "rd_out")
        wire = add_port(module, f"{prefix}_rd_out", read.size(), False)
        module.connect(read, ys.SigSpec(wire))
        module.remove(cell)
        prefixes.append(prefix)
    module.fixup_ports()
    return prefixes


# every register loads a free value in the first cycle, so the state the proof starts from is arbitrary
def add_start_state(module):
    clock = signal_of(module, "clk")
    started = ys.SigSpec(module.addWire(public_name("proof_started"), 1))
    module.addDff(fresh(), clock, ys.SigSpec(ys.Const(1, 1)), started)
    first = module.Not(fresh(), started)
    registers = [cell for cell in cells_of(module, "$dff") if port(cell, "Q") != started]
    for index, cell in enumerate(registers):
        width = port(cell, "Q").size()
        start = ys.SigSpec(add_port(module, f"proof_start_{index}", width, False))
        cell.setPort(public_name("D"), module.Mux(fresh(), port(cell, "D"), start, first))
    module.fixup_ports()
    return started, len(registers)


def hold_inputs(module, held):
    for name, value in held.items():
        wire = module.wire(public_name(name))
        wire.port_input = False
        module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(value, wire.width)))
    module.fixup_ports()


def drivers_of(module, aliases):
    drivers = {}
    for cell in cells_of(module):
        for name, sig in cell.connections().items():
            if cell.output(name):
                for key in aliases.keys(sig):
                    drivers[key] = cell
    return drivers


def readers_of(module, aliases):
    readers = {}
    for cell in cells_of(module):
        for name, sig in cell.connections().items():
            if cell.input(name):
                for key in aliases.keys(sig):
                    readers.setdefault(key, []).append(cell)
    return readers


def outputs_of(cell, aliases):
    keys = []
    for name, sig in cell.connections().items():
        if cell.output(name):
            keys.extend(aliases.keys(sig))
    return keys


# a register named as the root stands for the logic of its next state
def next_state_keys(keys, drivers, aliases):
    result = []
    for key in keys:
        cell = drivers.get(key)
        if cell is not None and cell.type.str() == "$dff":
            index = aliases.keys(port(cell, "Q")).index(key)
            key = aliases.keys(port(cell, "D"))[index]
        result.append(key)
    return tuple(result)


def find_change(module, case):
    aliases = Aliases(module)
    drivers = drivers_of(module, aliases)
    root = next_state_keys(aliases.keys(signal_of(module, case["root"])), drivers, aliases)

    # combinational fan-in of the named signal
    cone = {}
    pending = list(root)
    seen = set()
    while pending:
        key = pending.pop()
        if key in seen:
            continue
        seen.add(key)
        cell = drivers.get(key)
        if cell is None or cell.type.str() == "$dff":
            continue
        cone[cell.name.str()] = cell
        for name, sig in cell.connections().items():
            if cell.input(name):
                pending.extend(aliases.keys(sig))

    matches = []
    for cell in cone.values():
        if cell.type.str() != case["cell"] or not cell.input(public_name(case["port"])):
            continue
        sig = port(cell, case["port"])
        if "signal" in case and aliases.keys(sig) != aliases.keys(signal_of(module, case["signal"])):
            continue
        matches.append(cell)
    if len(matches) != 1:
        raise ProofError(f"{len(matches)} cells match the change of case {case['name']}")
    target = matches[0]

    # the change must stay inside the named logic
    produced = set(outputs_of(target, aliases))
    if not produced.issubset(root):
        readers = readers_of(module, aliases)
        for key in produced:
            for cell in readers.get(key, []):
                if cell.name.str() not in cone:
                    raise ProofError(f"{target.name.str()} also drives {cell.name.str()}")
    return target


# registers that the changed cell cannot reach hold the same values in both, so one copy serves both
def duplicate_fanout(module, target):
    aliases = Aliases(module)
    readers = readers_of(module, aliases)
    fanout = {}
    pending = [target]
    while pending:
        cell = pending.pop()
        if cell.name.str() in fanout:
            continue
        fanout[cell.name.str()] = cell
        for key in outputs_of(cell, aliases):
            pending.extend(readers.get(key, []))

    copies = {}
    mutant = {}
    for name, cell in sorted(fanout.items()):
        copy = module.addCell(fresh(), cell.type)
        for parameter, value in cell.parameters.items():
            copy.setParam(parameter, value)
        for port_name, sig in cell.connections().items():
            if cell.output(port_name):
                wire = ys.SigSpec(module.addWire(fresh(), sig.size()))
                copy.setPort(port_name, wire)
                for key, bit in zip(aliases.keys(sig), wire.to_sigbit_vector()):
                    mutant[key] = bit
        copies[name] = copy

    def translate(sig):
        result = ys.SigSpec()
        for key, bit in zip(aliases.keys(sig), sig.to_sigbit_vector()):
            result.append(ys.SigSpec(mutant.get(key, bit), 1))
        return result

    for name, cell in fanout.items():
        for port_name, sig in cell.connections().items():
            if cell.input(port_name):
                copies[name].setPort(port_name, translate(sig))
    return copies[target.name.str()], translate, len(fanout)


def constant(value, width):
    return ys.SigSpec(ys.Const(value, width))


# every reset holds the pin low for at least the given number of samples; the returned signal rises in the cycle
# after the first reset has passed the given number of registers, so a check that it enables starts there
def add_reset_rule(module, started, rule, cycles):
    clock = signal_of(module, "clk")
    pin = signal_of(module, rule["pin"])
    low = module.And(fresh(), started, module.Not(fresh(), pin))

    # low samples of the last cycles, as a shift register that needs no counting
    seen = [low]
    for stage in range(max(cycles, rule["delay"]) + cycles):
        delayed = ys.SigSpec(module.addWire(public_name(f"proof_reset_seen_{stage + 1}"), 1))
        module.addDff(fresh(), clock, seen[-1], delayed)
        seen.append(delayed)

    def run(first, last):
        joined = ys.SigSpec()
        for stage in range(first, min(last, len(seen) - 1) + 1):
            joined.append(seen[stage])
        return module.ReduceAnd(fresh(), joined)

    short = module.And(fresh(), seen[1], module.Not(fresh(), run(1, cycles)))
    module.addAssume(fresh(), module.Not(fresh(), module.And(fresh(), pin, short)), started)

    armed = ys.SigSpec(module.addWire(public_name("proof_reset_armed"), 1))
    module.addDff(fresh(), clock, module.Or(fresh(), armed, seen[rule["delay"]]), armed)

    # every reset that the record shows whole was long enough; asserted with the proof, which lets it use them
    facts = []
    for stage in range(1, len(seen) - 1):
        began = module.And(fresh(), module.Not(fresh(), seen[stage]), seen[stage + 1])
        facts.append(module.Or(fresh(), module.Not(fresh(), began), run(stage + 1, stage + cycles)))
    return module.And(fresh(), started, armed), facts


# word-level operations on named signals, for the invariants that a table adds to its proof
class Logic:
    def __init__(self, module, translate):
        self.module = module
        self.translate = translate

    def signal(self, name, index=None, width=1):
        sig = signal_of(self.module, name)
        return sig if index is None else sig.extract(index, width)

    def mutant(self, name):
        return self.translate(signal_of(self.module, name))

    def constant(self, value, width):
        return constant(value, width)

    def all(self, *terms):
        joined = ys.SigSpec()
        for term in terms:
            joined.append(term)
        return self.module.ReduceAnd(fresh(), joined)

    def any(self, *terms):
        joined = ys.SigSpec()
        for term in terms:
            joined.append(term)
        return self.module.ReduceOr(fresh(), joined)

    def none(self, *terms):
        return self.module.Not(fresh(), self.any(*terms))

    def invert(self, term):
        return self.module.Not(fresh(), term)

    def implies(self, condition, consequence):
        return self.module.Or(fresh(), self.module.Not(fresh(), condition), consequence)

    def equal(self, left, right):
        return self.module.Eq(fresh(), left, right)

    def at_most(self, left, right):
        return self.module.Le(fresh(), left, right)

    def plus(self, term, value, width):
        return self.module.Add(fresh(), term, constant(value, width))


# the file's invariants() holds for the design; a case may add a function of the same file for its mutant
def load_invariants(path, relations, logic):
    spec = importlib.util.spec_from_file_location("invariants", path)
    invariants = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(invariants)
    terms = invariants.invariants(logic)
    if relations:
        terms += getattr(invariants, relations)(logic)
    return terms


def build_miter(module, outputs, memories, started, translate, assume, checked=None, invariants=None, facts=(),
                relations=None):
    def same(name):
        sig = signal_of(module, name)
        return module.Eq(fresh(), sig, translate(sig))

    terms = [same(name) for name in outputs]
    for prefix in memories:
        terms += [same(f"{prefix}_{name}") for name in ("ce_in", "we_in", "addr_in")]
        writing = module.And(fresh(), signal_of(module, f"{prefix}_ce_in"), signal_of(module, f"{prefix}_we_in"))
        terms.append(module.Or(fresh(), module.Not(fresh(), writing), same(f"{prefix}_wd_in")))
    terms += facts
    if invariants:
        terms += load_invariants(invariants, relations, Logic(module, translate))
    agreed = ys.SigSpec()
    for term in terms:
        agreed.append(term)
    module.addAssert(fresh(), module.ReduceAnd(fresh(), agreed), checked if checked is not None else started)

    # seq_frame during an acquisition only after channel 15
    if assume:
        frame = module.And(fresh(), signal_of(module, assume["active"]), signal_of(module, "seq_frame"))
        frame = module.And(fresh(), frame, module.Not(fresh(), signal_of(module, "seq_start")))
        last = module.Eq(fresh(), signal_of(module, assume["channel"]), ys.SigSpec(ys.Const(15, 4)))
        module.addAssume(fresh(), module.Or(fresh(), module.Not(fresh(), frame), last), started)

    for name in list(module.ports):
        module.wire(name).port_output = False
    module.fixup_ports()
    return len(terms)


def load_case():
    with open(os.environ["PROOF_CASES"], "rb") as handle:
        table = tomllib.load(handle)
    case = next((item for item in table["case"] if item["name"] == os.environ["PROOF_CASE"]), None)
    if case is None:
        raise ProofError(f"no case {os.environ['PROOF_CASE']}")
    return table, case


def read_design(root, table):
    with open(os.path.join(root, table["design"])) as handle:
        spec = json.load(handle)
    top = spec["top"]

    os.chdir(root)
    design = ys.Design()
    ys.run_pass(f"read_verilog {table['macros']}", design)
    ys.run_pass(f"read_slang -j 1 {' '.join(spec['files'])} --top {top}", design)
    ys.run_pass(f"hierarchy -top {top}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory", design)
    ys.run_pass("opt_clean", design)

    # a mutant of one branch must see that branch's logic, not the undefined value of a branch that proc left
    if table.get("merge_undefined", False):
        ys.run_pass("opt_expr -mux_undef", design)
        ys.run_pass("opt_clean", design)
    return design, design.module(public_name(top))


def write_model(design, folder, name="miter"):
    ys.run_pass("opt_clean", design)
    ys.run_pass("check -assert", design)
    ys.run_pass("techmap", design)
    ys.run_pass("opt -fast -nodffe -nosdff", design)
    ys.run_pass("aigmap", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass("setundef -init -zero", design)
    ys.run_pass("stat", design)
    ys.run_pass(f"write_aiger -zinit -symbols -map {folder}/{name}.aim {folder}/{name}.aig", design)


def main():
    root = os.environ["PROOF_ROOT"]
    folder = os.environ["PROOF_DIR"]
    table, case = load_case()
    design, module = read_design(root, table)

    outputs = [bare(name) for name in module.ports if module.wire(name).port_output]
    check_cells(module)
    gates = ungate_clocks(module)
    memories = cut_memories(module)
    held = table["hold"] if case.get("hold", True) else {}
    hold_inputs(module, held)
    started, registers = add_start_state(module)
    ys.run_pass("opt_expr", design)
    ys.run_pass("opt_clean", design)

    target = find_change(module, case)
    changed = target.name.str()
    mutant, translate, fanout = duplicate_fanout(module, target)
    if case.get("change", "tie") == "invert":
        mutant.setPort(public_name(case["port"]), module.Not(fresh(), port(mutant, case["port"])))
        change = f"{case['port']} inverted"
    else:
        width = port(mutant, case["port"]).size()
        mutant.setPort(public_name(case["port"]), ys.SigSpec(ys.Const(case["value"], width)))
        change = f"{case['port']} = {case['value']}"

    # a table that names the compared signals compares those alone, from the first reset on
    reset = table.get("reset")
    cycles = case.get("reset_cycles", reset["cycles"]) if reset else 0
    checked, facts = add_reset_rule(module, started, reset, cycles) if reset else (None, [])
    compared = memories
    if "compare" in table:
        outputs, compared = table["compare"], []
    assume = table["assume"] if case.get("assume", True) and "assume" in table else None
    invariants = table.get("invariants")
    terms = build_miter(module, outputs, compared, started, translate, assume, checked, invariants, facts,
                        case.get("relations"))
    write_model(design, folder)

    with open(f"{folder}/model.txt", "w") as handle:
        handle.write(f"case {case['name']}\n")
        handle.write(f"changed cell {changed}: {change}\n")
        handle.write(f"cells in its fan-out, kept twice {fanout}\n")
        handle.write(f"clock gates taken as enables {gates}\n")
        handle.write(f"memories cut {len(memories)}: {' '.join(memories)}\n")
        handle.write(f"registers with a free start value {registers}\n")
        handle.write(f"compared terms {terms}{', with the invariants of ' + invariants if invariants else ''}\n")
        handle.write(f"frame assumption {'on' if assume else 'off'}\n")
        if reset:
            handle.write(f"reset rule: {reset['pin']} low for at least {cycles} cycles, "
                         f"compared from {reset['delay'] + 1} cycles after the first reset\n")
        handle.write(f"inputs held {' '.join(f'{name}={value}' for name, value in held.items()) or 'none'}\n")


if __name__ == "__main__":
    try:
        main()
    except ProofError as error:
        ys.log_error(f"proof model: {error}\n")
