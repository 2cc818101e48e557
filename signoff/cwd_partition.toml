include = ["signoff/cwd_partition.limits.toml", "signoff/cwd_partition_spares.toml"]
design = "designs/cwd_partition.json"

# release 1.3: the routed partition of release 1.2 with spare cells in its base layers
[files]
synth = "build/cwd_partition/synth/netlist.v"
def = "build/cwd_partition_13/layout/final.def"
gds = "build/cwd_partition_13/layout/final.gds"

# Ports, pins, outline, placement and clock tree stay those of release 1.2; the spare cells and tie nets that the
# spare stage adds, and the change figures they give, are listed in signoff/cwd_partition_spares.toml.
[frozen]
start = "build/cwd_partition/layout/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cwd_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwd_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cwd_partition_bist.sdc"]

# from spine register B in front of the partition
[[timing.port]]
name = ["lane_*", "seq_*", "rst_n", "tst_bist_start"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

# to the spine partial-sum register
[[timing.port]]
name = ["psum_*"]
output_ns = [-0.03, 0.5]
load_ff = 10

[[timing.port]]
name = ["tst_*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { tst_scan_en = 0 }
ports = ["tst_scan_in*", "tst_scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow, and the RTL ties the scan outputs low"

# scan capture through the five SRAM collars: partial sums and replies predicted from the
# compressed SRAM inputs in tst_mode, and, where the RTL hierarchy exists, the collars' bypass, rdata and
# the first registers behind the read ports checked in every capture cycle
[[extra_bench]]
top = "cwd_partition_capture_tb"
files = ["tb/cwd_partition_capture_tb.sv"]
plusargs = ["+test=capture +seed=1 +capture_share=50", "+test=capture +seed=2 +capture_share=15"]

# Static IR drop must take every SRAM at 2 mW or more, and the same run gives power and IR drop. The workload run of
# release 1.2 gives the gated delay SRAMs 1.58 to 1.68 mW and the coefficient SRAM 2.82 mW by the SRAM's Liberty, so
# each SRAM gets 0.43 mW more, which takes the least of them to 2.01 mW.
[power]
macro_mw.fakeram_256x128 = 0.43

# the partition's own power on the workload, without what the IR floor adds to its five SRAMs
[[goal]]
figure = "power_without_ir_floor_mw"
value = "power_mw - 5 * 0.43"
max = 18.0
