import os

from pyosys import libyosys as ys

from miter import (ProofError, add_reset_rule, add_start_state, check_cells, constant, cut_memories, find_change,
                   fresh, hold_inputs, load_case, port, read_design, signal_of, ungate_clocks, write_model)


def main():
    root = os.environ["PROOF_ROOT"]
    folder = os.environ["PROOF_DIR"]
    table, case = load_case()
    design, module = read_design(root, table)

    check_cells(module)
    gates = ungate_clocks(module)
    memories = cut_memories(module)
    held = table["hold"]
    hold_inputs(module, held)
    started, registers = add_start_state(module)
    ys.run_pass("opt_expr", design)
    ys.run_pass("opt_clean", design)

    # a control may change the design itself
    changed = "none"
    if "root" in case:
        target = find_change(module, case)
        width = port(target, case["port"]).size()
        target.setPort(ys.IdString("\\" + case["port"]), constant(case["value"], width))
        changed = f"{target.name.str()}: {case['port']} = {case['value']}"

    reset = table["reset"]
    cycles = case.get("reset_cycles", reset["cycles"])
    checked, facts = add_reset_rule(module, started, reset, cycles)

    # frame without start during an acquisition only after the last channel
    rule = table["rule"]
    last = case.get("last", rule["last"])
    kept = ys.SigSpec()
    for fact in facts:
        kept.append(fact)
    for index in range(rule["partitions"]):
        instance = rule["instance"].format(index)

        def signal(name):
            return signal_of(module, f"{instance}.{name}")

        frame = module.And(fresh(), signal("seq_frame"), module.Not(fresh(), signal("seq_start")))
        frame = module.And(fresh(), frame, signal(rule["active"]))
        channel = signal(rule["channel"])
        at_last = module.Eq(fresh(), channel, constant(last, channel.size()))
        kept.append(module.Or(fresh(), module.Not(fresh(), frame), at_last))
    module.addAssert(fresh(), module.ReduceAnd(fresh(), kept), checked)

    for name in list(module.ports):
        module.wire(name).port_output = False
    module.fixup_ports()
    write_model(design, folder)

    with open(f"{folder}/model.txt", "w") as handle:
        handle.write(f"case {case['name']}\n")
        handle.write(f"changed cell {changed}\n")
        handle.write(f"clock gates taken as enables {gates}\n")
        handle.write(f"memories cut {len(memories)}\n")
        handle.write(f"registers with a free start value {registers}\n")
        handle.write(f"rule: {rule['active']} and seq_frame without seq_start only at {rule['channel']} = {last}, "
                     f"in {rule['partitions']} partitions\n")
        handle.write(f"reset rule: {reset['pin']} low for at least {cycles} cycles, "
                     f"checked from {reset['delay'] + 1} cycles after the first reset\n")
        handle.write(f"inputs held {' '.join(f'{name}={value}' for name, value in held.items())}\n")


try:
    main()
except ProofError as error:
    ys.log_error(f"proof model: {error}\n")
