import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

try:
    from pyosys import libyosys as ys
except ImportError:
    ys = None

SOURCES = ["rtl/cwd_sync.sv", "rtl/cwd_top_reset.sv", "rtl/cwd_clock_gate.sv", "rtl/cwd_top_wall.sv",
           "rtl/cwd_top_decoder.sv"]
GATE_CELL = "\\ICGx1_ASAP7_75t_R"
GATE_BOX = """(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
"""

# the part of cwd_top that the flag depends on: the reset synchronizer, the south and east branch registers, the
# wall filter and the decoder, connected as in the top; every other input of the two is free
MODEL_TOP = "clip_model"
MODEL = """module clip_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_mode,
  input  logic        tst_scan_en,
  input  logic        fir_valid,
  input  logic        fir_first,
  input  logic [31:0] fir_i,
  input  logic [31:0] fir_q,
  input  logic [58:0] in_header,
  input  logic        in_cfg,
  input  logic        bist_active,
  input  logic        bist_begin,
  input  logic        active,
  input  logic        end_inject,
  input  logic        frame_error,
  input  logic        start_refused,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [39:0] fail_map,
  output logic [23:0] token_i
);

  logic        rst_dist_n;
  logic        rst_south_n;
  logic        rst_east_n;
  logic        clip_relay;
  logic [3:0]  ctrl_out_shift;
  logic [3:0]  ctrl_settle;
  logic [15:0] wall_a1;
  logic [15:0] wall_a2;

  cwd_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .tst_mode   (tst_mode),
    .rst_dist_n (rst_dist_n)
  );

  always_ff @(posedge clk) begin
    rst_south_n <= rst_dist_n;
    rst_east_n <= rst_dist_n;
  end

  cwd_top_wall u_wall (
    .clk         (clk),
    .rst_n       (rst_east_n),
    .tst_scan_en (tst_scan_en),
    .fir_valid   (fir_valid),
    .fir_first   (fir_first),
    .fir_i       (fir_i),
    .fir_q       (fir_q),
    .wall_a1     (wall_a1),
    .wall_a2     (wall_a2),
    .out_shift   (ctrl_out_shift),
    .settle      (ctrl_settle),
    .dop_write   (),
    .dop_i       (),
    .dop_q       (),
    .clip_relay  (clip_relay)
  );

  cwd_top_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_south_n),
    .tst_scan_en    (tst_scan_en),
    .in_header      (in_header),
    .in_cfg         (in_cfg),
    .bist_active    (bist_active),
    .bist_begin     (bist_begin),
    .active         (active),
    .end_inject     (end_inject),
    .frame_error    (frame_error),
    .start_refused  (start_refused),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .fail_map       (fail_map),
    .clip_relay     (clip_relay),
    .ctrl_beam      (),
    .ctrl_out_shift (ctrl_out_shift),
    .ctrl_settle    (ctrl_settle),
    .nco_inc        (),
    .wall_a1        (wall_a1),
    .wall_a2        (wall_a2),
    .loaded         (),
    .header_beat    (),
    .header_word    (),
    .header_select  (),
    .zero_data      (),
    .token_valid    (),
    .token_part     (),
    .token_refuse   (),
    .token_lost     (),
    .token_refused  (),
    .token_q        (),
    .token_i        (token_i),
    .clear_counts   ()
  );

endmodule
"""

# rising edges from the rst_n pin to the rst_n of the decoder and the wall filter: two in the synchronizer, the
# distribution register and the branch register
RESET_DEPTH = 4
HELD = {"tst_mode": 0, "tst_scan_en": 0}

RELAY_LOST_RESET = {
    "root": "u_wall.clip_relay", "cell": "$mux", "port": "S", "signal": "u_wall.rst_n", "value": 1,
    "text": "u_wall.clip_relay without its reset (the reset mux's select tied to 1, the else branch)",
}
CLEAR_IGNORED = {
    "root": "u_decoder.out_clip", "cell": "$not", "port": "A", "signal": "u_decoder.clear_packet", "value": 0,
    "text": "u_decoder.out_clip held through a CLEAR (clear_packet tied to 0 in the hold term)",
}

# two samples are what a four-edge reset leaves if the synchronizer misses its first and last edges; the relay
# itself differs after a legal reset, and a mutant that the clip run catches differs at the flag
FLAG = "u_decoder.out_clip"
CASES = [
    {"name": "relay_reset4", "expect": "proved", "reset": 4, "change": RELAY_LOST_RESET, "compare": FLAG},
    {"name": "relay_reset2", "expect": "proved", "reset": 2, "change": RELAY_LOST_RESET, "compare": FLAG},
    {"name": "relay_reset1", "expect": "differs", "reset": 1, "change": RELAY_LOST_RESET, "compare": FLAG},
    {"name": "relay_itself", "expect": "differs", "reset": 4, "change": RELAY_LOST_RESET,
     "compare": "u_wall.clip_relay"},
    {"name": "clear_ignored", "expect": "differs", "reset": 4, "change": CLEAR_IGNORED, "compare": FLAG},
]

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq",
    "$ne", "$ge", "$gt", "$add", "$sub", "$mul", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux",
    "$bmux", "$demux",
}


class ModelError(Exception):
    pass


# model

serial = 0


def fresh():
    global serial
    serial += 1
    return ys.IdString(f"$clip_proof${serial}")


def name_of(text):
    return ys.IdString("\\" + text)


def const(value, width=1):
    return ys.SigSpec(ys.Const(value, width))


def bit_key(bit):
    if bit.wire is None:
        return ("", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # a constant stays the name of its net
        if a[0] == "":
            self.parent[b] = a
        else:
            self.parent[a] = b

    def keys(self, sig):
        return tuple(self.find(bit_key(bit)) for bit in sig.to_sigbit_vector())


def cells(module, kind=None):
    found = sorted(module.cells_.values(), key=lambda cell: cell.name.str())
    return [cell for cell in found if kind is None or cell.type.str() == kind]


def pin(cell, name):
    return cell.getPort(name_of(name))


def signal(module, name):
    wire = module.wire(name_of(name))
    if wire is None:
        raise ModelError(f"no signal {name}")
    return ys.SigSpec(wire)


def add_input(module, name, width):
    wire = module.addWire(name_of(name), width)
    wire.port_input = True
    return ys.SigSpec(wire)


def hold(module):
    for name, value in HELD.items():
        wire = module.wire(name_of(name))
        wire.port_input = False
        module.connect(ys.SigSpec(wire), const(value, wire.width))
    module.fixup_ports()


# a register behind a clock gate loads on the edge of clk at which the gate's enable, latched while clk is low, is high
def ungate(module):
    nets = Nets(module)
    clock = signal(module, "clk")
    gates = {}
    for gate in cells(module, GATE_CELL):
        if nets.keys(pin(gate, "CLK")) != nets.keys(clock):
            raise ModelError(f"gate {gate.name.str()} is not on clk")
        gates[nets.keys(pin(gate, "GCLK"))] = gate

    for register in cells(module, "$dff"):
        keys = nets.keys(pin(register, "CLK"))
        if keys == nets.keys(clock):
            continue
        if keys not in gates:
            raise ModelError(f"register {register.name.str()} is on neither clk nor a gate")
        gate = gates[keys]
        enable = module.Or(fresh(), pin(gate, "ENA"), pin(gate, "SE"))
        register.setPort(name_of("D"), module.Mux(fresh(), pin(register, "Q"), pin(register, "D"), enable))
        register.setPort(name_of("CLK"), clock)
    for gate in gates.values():
        module.remove(gate)

    gated = {key for keys in gates for key in keys}
    for cell in cells(module):
        for port, sig in cell.connections().items():
            if cell.input(port) and gated.intersection(nets.keys(sig)):
                raise ModelError(f"{cell.name.str()} reads a gated clock")

    for cell in cells(module):
        kind = cell.type.str()
        rising = kind == "$dff" and cell.getParam(name_of("CLK_POLARITY")).as_int() == 1
        if not rising and kind not in COMBINATIONAL:
            raise ModelError(f"cell {cell.name.str()} of type {kind} has no place in the model")
    return len(gates)


# every register loads a free value at the first edge, so the model starts from any state
def free_start(module):
    started = ys.SigSpec(module.addWire(name_of("started"), 1))
    registers = cells(module, "$dff")
    module.addDff(fresh(), signal(module, "clk"), const(1), started)
    for index, register in enumerate(registers):
        start = add_input(module, f"start_{index}", pin(register, "Q").size())
        register.setPort(name_of("D"), module.Mux(fresh(), pin(register, "D"), start, module.Not(fresh(), started)))
    module.fixup_ports()
    return started, len(registers)


def drivers(module, nets):
    found = {}
    for cell in cells(module):
        for port, sig in cell.connections().items():
            if cell.output(port):
                for key in nets.keys(sig):
                    found[key] = cell
    return found


def readers(module, nets):
    found = {}
    for cell in cells(module):
        for port, sig in cell.connections().items():
            if cell.input(port):
                for key in nets.keys(sig):
                    found.setdefault(key, []).append(cell)
    return found


def outputs(cell, nets):
    keys = []
    for port, sig in cell.connections().items():
        if cell.output(port):
            keys.extend(nets.keys(sig))
    return keys


# the changed cell is the only one of its type in the next-state logic of the root register whose port carries
# the named signal
def find_change(module, change):
    nets = Nets(module)
    driven = drivers(module, nets)
    register = driven.get(nets.keys(signal(module, change["root"]))[0])
    if register is None or register.type.str() != "$dff":
        raise ModelError(f"{change['root']} is not a register")

    cone, pending, seen = {}, list(nets.keys(pin(register, "D"))), set()
    while pending:
        key = pending.pop()
        if key in seen:
            continue
        seen.add(key)
        cell = driven.get(key)
        if cell is None or cell.type.str() == "$dff":
            continue
        cone[cell.name.str()] = cell
        for port, sig in cell.connections().items():
            if cell.input(port):
                pending.extend(nets.keys(sig))

    wanted = nets.keys(signal(module, change["signal"]))
    matches = [cell for cell in cone.values() if cell.type.str() == change["cell"]
               and nets.keys(pin(cell, change["port"])) == wanted]
    if len(matches) != 1:
        raise ModelError(f"{len(matches)} cells match the change of {change['root']}")
    target = matches[0]

    outside = [cell for key in outputs(target, nets) for cell in readers(module, nets).get(key, [])
               if cell.name.str() not in cone]
    if outside:
        raise ModelError(f"{target.name.str()} also drives {outside[0].name.str()}")
    return target


# cells that the change cannot reach are the same in design and mutant, so only its fan-out is kept twice
def duplicate_fanout(module, target):
    nets = Nets(module)
    read = readers(module, nets)
    fanout, pending = {}, [target]
    while pending:
        cell = pending.pop()
        if cell.name.str() in fanout:
            continue
        fanout[cell.name.str()] = cell
        for key in outputs(cell, nets):
            pending.extend(read.get(key, []))

    mutant, copies = {}, {}
    for name, cell in sorted(fanout.items()):
        copy = module.addCell(fresh(), cell.type)
        for parameter, value in cell.parameters.items():
            copy.setParam(parameter, value)
        for port, sig in cell.connections().items():
            if cell.output(port):
                wire = ys.SigSpec(module.addWire(fresh(), sig.size()))
                copy.setPort(port, wire)
                for key, bit in zip(nets.keys(sig), wire.to_sigbit_vector()):
                    mutant[key] = bit
        copies[name] = copy

    def translate(sig):
        result = ys.SigSpec()
        for key, bit in zip(nets.keys(sig), sig.to_sigbit_vector()):
            result.append(ys.SigSpec(mutant.get(key, bit), 1))
        return result

    for name, cell in fanout.items():
        for port, sig in cell.connections().items():
            if cell.input(port):
                copies[name].setPort(port, translate(sig))
    return copies[target.name.str()], translate, len(fanout)


# every assertion of rst_n that ends has lasted at least the given number of edges; the comparison starts in the
# cycle after the first reset has reached the compared register
def reset_rule(module, started, edges):
    clock = signal(module, "clk")
    pin_level = signal(module, "rst_n")
    low = [module.And(fresh(), started, module.Not(fresh(), pin_level))]
    for stage in range(max(edges, RESET_DEPTH)):
        delayed = ys.SigSpec(module.addWire(name_of(f"reset_low_{stage + 1}"), 1))
        module.addDff(fresh(), clock, low[-1], delayed)
        low.append(delayed)

    run = ys.SigSpec()
    for stage in range(1, edges + 1):
        run.append(low[stage])
    short = module.And(fresh(), low[1], module.Not(fresh(), module.ReduceAnd(fresh(), run)))
    module.addAssume(fresh(), module.Not(fresh(), module.And(fresh(), pin_level, short)), started)

    armed = ys.SigSpec(module.addWire(name_of("compare_armed"), 1))
    module.addDff(fresh(), clock, module.Or(fresh(), armed, low[RESET_DEPTH]), armed)
    return module.And(fresh(), started, armed)


def build():
    folder = os.environ["CLIP_PROOF_DIR"]
    case = next(case for case in CASES if case["name"] == os.environ["CLIP_PROOF_CASE"])
    change = case["change"]
    with open(f"{folder}/gate_box.v", "w") as handle:
        handle.write(GATE_BOX)
    with open(f"{folder}/{MODEL_TOP}.sv", "w") as handle:
        handle.write(MODEL)

    os.chdir(os.environ["CLIP_PROOF_TREE"])
    design = ys.Design()
    ys.run_pass(f"read_verilog {folder}/gate_box.v", design)

    # the patch uses output_count and clip_relay ahead of their declarations, which slang refuses by default
    ys.run_pass(f"read_slang -j 1 --allow-use-before-declare {' '.join(SOURCES)} {folder}/{MODEL_TOP}.sv "
                f"--top {MODEL_TOP}", design)
    ys.run_pass(f"hierarchy -top {MODEL_TOP}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    module = design.top_module()

    hold(module)
    gates = ungate(module)
    started, registers = free_start(module)
    ys.run_pass("opt_expr", design)
    ys.run_pass("opt_clean", design)

    target = find_change(module, change)
    changed = target.name.str()
    mutant, translate, fanout = duplicate_fanout(module, target)
    mutant.setPort(name_of(change["port"]), const(change["value"], pin(mutant, change["port"]).size()))

    checked = reset_rule(module, started, case["reset"])
    compared = signal(module, case["compare"])
    module.addAssert(fresh(), module.Eq(fresh(), compared, translate(compared)), checked)
    for name in list(module.ports):
        module.wire(name).port_output = False
    module.fixup_ports()

    # the same passes to an AIGER model as the proofs of the partition and the top
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "proofs"))
    from miter import write_model
    write_model(design, folder, "model")

    with open(f"{folder}/model.txt", "w") as handle:
        handle.write(f"case {case['name']}\n")
        handle.write(f"mutant {change['text']}\n")
        handle.write(f"changed cell {changed}: {change['port']} = {change['value']}\n")
        handle.write(f"cells in its fan-out, kept twice {fanout}\n")
        handle.write(f"clock gates taken as enables {gates}\n")
        handle.write(f"registers with a free start value {registers}\n")
        handle.write(f"compared {case['compare']}, from {RESET_DEPTH + 1} edges after the first low rst_n\n")
        handle.write(f"rst_n low at {case['reset']} or more consecutive edges in every assertion\n")
        handle.write(f"inputs held {' '.join(f'{name}={value}' for name, value in HELD.items())}\n")


# decision

SEARCH_FRAMES = 40
SEARCH_SECONDS = 60
SEARCH = "read_aiger {aig}; fold; strash; print_stats; bmc3 -F {frames} -T {seconds}; write_cex -n {cex}"
PROOF = "read_aiger {aig}; fold; strash; print_stats; pdr -T {seconds}; write_cex -n {cex}"
DIFFERENCE = re.compile(r"Output 0 of miter \S+ was asserted in frame (\d+)")
INVARIANT = re.compile(r"Verification of invariant with \d+ clauses was successful")


def run(command, log, seconds, environment=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            return process.wait(timeout=max(seconds, 1))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def text_of(log):
    with open(log) as handle:
        return handle.read()


def decide(case, tree, out, limit):
    folder = os.path.abspath(os.path.join(out, case["name"]))
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    started = time.monotonic()

    def remaining():
        return limit - (time.monotonic() - started)

    environment = dict(os.environ, CLIP_PROOF_DIR=folder, CLIP_PROOF_CASE=case["name"],
                       CLIP_PROOF_TREE=os.path.abspath(tree))
    status = run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-y", os.path.abspath(__file__)],
                 f"{folder}/yosys.out", remaining(), environment)

    verdict, detail, engine = "undecided", "", ""
    compared = case["compare"].split(".")[-1]
    aig = f"{folder}/model.aig"
    if status != 0 or not os.path.exists(aig):
        detail = "no model, see yosys.log"
    elif remaining() < SEARCH_SECONDS + 10:
        detail = "no time left after the model"
    else:
        script = SEARCH.format(aig=aig, frames=SEARCH_FRAMES, seconds=SEARCH_SECONDS, cex=f"{folder}/search.cex")
        status = run(["yosys-abc", "-c", script], f"{folder}/search.log", SEARCH_SECONDS + 10)
        found = DIFFERENCE.search(text_of(f"{folder}/search.log")) if status is not None else None
        if found:
            verdict, detail, engine = "differs", f"{compared} differs in cycle {found.group(1)}", "bmc3"
        elif remaining() < 10:
            detail = "no time left for pdr"
        else:
            script = PROOF.format(aig=aig, seconds=int(remaining()) - 5, cex=f"{folder}/proof.cex")
            status = run(["yosys-abc", "-c", script], f"{folder}/proof.log", remaining())
            text = text_of(f"{folder}/proof.log") if status is not None else ""
            found = DIFFERENCE.search(text)
            engine = "pdr"
            if status is None:
                detail = f"time-out after {limit} s"
            elif found and "Property proved." not in text:
                verdict, detail = "differs", f"{compared} differs in cycle {found.group(1)}"
            elif "Property proved." in text and INVARIANT.search(text) and not found:
                verdict = "proved"
            else:
                detail = "pdr ended undecided, see proof.log"
    seconds = time.monotonic() - started

    good = verdict == case["expect"]
    outcome = verdict + (f" ({detail})" if detail else "") + (f" by {engine}" if engine else "")
    line = f"{'PASS' if good else 'FAIL'} {case['name']}: {outcome}, expected {case['expect']}, {seconds:.0f} s"
    with open(f"{folder}/verdict.txt", "w") as handle:
        handle.write(f"{line}\n{case['change']['text']}, rst_n low at {case['reset']} or more edges, "
                     f"{case['compare']} compared\n")
    return good, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    chosen = [case for case in CASES if not options.case or case["name"] in options.case]
    missing = set(options.case) - {case["name"] for case in chosen}
    if not chosen or missing:
        print(f"no case {' '.join(sorted(missing))}")
        return 1

    os.makedirs(options.out, exist_ok=True)
    verdicts = os.path.join(options.out, "verdicts.txt")
    if os.path.exists(verdicts):
        os.remove(verdicts)
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda case: decide(case, options.tree, options.out, options.timeout), chosen))

    lines = [line for good, line in results]
    passed = sum(good for good, line in results)
    summary = f"clip relay proof: {passed} of {len(results)} cases as expected"
    with open(verdicts, "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines + [summary]))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    if ys is None:
        sys.exit(main())
    try:
        build()
    except ModelError as error:
        ys.log_error(f"clip proof model: {error}\n")
