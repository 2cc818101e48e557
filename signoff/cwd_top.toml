include = "signoff/cwd_top.limits.toml"
design = "designs/cwd_top.json"

[files]
synth = "build/cwd_top/synth/netlist.v"
def = "build/cwd_top/layout/final.def"
gds = "build/cwd_top/layout/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cwd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwd_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cwd_top_bist.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, sampled by the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in tst_mode the synchronizer is bypassed and the tester drives rst_n in step with clk"

[[inserted]]
hold = { tst_scan_en = 0 }
ports = ["tst_scan_in[32]", "tst_scan_in[33]", "tst_scan_in[34]", "tst_scan_in[35]", "tst_scan_out[32]", "tst_scan_out[33]", "tst_scan_out[34]", "tst_scan_out[35]"]
stage = "layout"
reason = "the top's own scan chains are put in by the layout flow, and the RTL ties their outputs low"

# the hardened partition, as its placed abstract until the routed views exist
[[macro]]
name = "cwd_partition"
lef = "build/cwd_partition/layout/cwd_partition.lef"
