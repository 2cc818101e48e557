import json
import os
import sys

from pyosys import libyosys as ys

# one bit of one pin of every adder in a line of the wall filter's product sum, proved constant for every
# register state and input, with the clock-gate cell as an empty box; PROOF_BIT is "line:port:bit:value", and a
# bit that can differ stops yosys with an error
source = "cwd_top_wall.sv"
line, port, bit, value = os.environ["PROOF_BIT"].split(":")

design = ys.Design()
with open("designs/cwd_top.json") as handle:
    files = [path for path in json.load(handle)["files"] if path.endswith(("_pkg.sv", "cwd_clock_gate.sv", source))]
ys.run_pass("read_verilog proofs/macros.v", design)
ys.run_pass(f"read_slang -j 1 {' '.join(files)} --top cwd_top_wall", design)
ys.run_pass("hierarchy -top cwd_top_wall", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
module = design.top_module()

adders = [cell for cell in sorted(module.cells_.values(), key=lambda cell: cell.name.str())
          if cell.type.str() == "$add" and f"{source}:{line}." in cell.get_src_attribute()]
if not adders:
    sys.exit(f"no adder of {source} line {line}")
for cell in adders:
    name = f"\\proof_{cell.name.str().strip(chr(36))}_{port}{bit}"
    wire = module.addWire(ys.IdString(name), 1)
    module.connect(ys.SigSpec(wire), cell.getPort(ys.IdString("\\" + port)).extract(int(bit), 1))
    print(f"proving: {cell.name.str()} ({cell.get_src_attribute()}) {port}[{bit}] is {value}", flush=True)
    ys.run_pass(f"sat -prove {name} {value} -ignore_unknown_cells -verify", design)
    print(f"proved: {cell.name.str()} {port}[{bit}] is {value}", flush=True)
print(f"proved for {len(adders)} adders")
