include = ["signoff/cwd_top.limits.toml", "signoff/cwd_top_power.toml"]
design = "designs/cwd_top.json"

# the flat top with eight partitions takes about twice the tools' default time
patience = 2

# release 2.2: release 2.1's top on a floorplan with channels and spine of 12 um between the partitions' outlines
[files]
synth = "build/cwd_top/synth/netlist.v"
def = "build/cwd_top/layout/final.def"
gds = "build/cwd_top/layout/final.gds"

# Release 2.2 narrows the channels and the spine to 12 um between the partitions' outlines, so the die, the pins'
# places and every cell's place change, and only the ports and their order along each edge are held to release
# 2.1's routed top, rebuilt in release 2.1's own tree by make release-2.1.
[frozen]
start = "build/releases/work_22/cwd_top/layout/final.def"
keep = ["ports", "pin_order"]
reason = "release 2.3 is placed and routed again on the partition laid out anew; the ports and their order on each edge are those of release 2.2"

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

# in scan mode the tester drives rst_n in step with clk into the reset distribution register, with the test pins' budget
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 40]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, sampled by the two-stage reset synchronizer"

[[inserted]]
hold = { tst_scan_en = 0 }
ports = ["tst_scan_in[32]", "tst_scan_in[33]", "tst_scan_in[34]", "tst_scan_in[35]", "tst_scan_out*"]
stage = "layout"
reason = "the top's own scan chains are put in by the layout flow, and the RTL ties their outputs low; each joined port chain gets its trim registers behind the north partition, ahead of its output gate"

# the routed partition, with its own GDS and a timing view of each corner
[[macro]]
name = "cwd_partition"
lef = "build/cwd_partition_13/layout/cwd_partition.lef"
gds = "build/cwd_partition_13/layout/final.gds"
lib = { slow = "build/cwd_partition_13/layout/cwd_partition_ss.lib", typical = "build/cwd_partition_13/layout/cwd_partition_tt.lib", fast = "build/cwd_partition_13/layout/cwd_partition_ff.lib" }

# Each SRAM is taken as 2 mW at 1.0 GHz. The partition's own run of release 1.2 gave 16.91 mW on the workload before
# its IR floor, of which 9.34 mW are its five SRAMs by the SRAM's Liberty (one coefficient SRAM at 2.82 mW, four gated
# delay SRAMs at 1.58 to 1.69 mW), so a partition counts 16.91 - 9.34 + 5 x 2.0 = 17.58 mW, taken as 17.6 mW.
# The sources are the M9 strap points under a 16 um pad on each bump, VDD and VSS arrays at a 50 um pitch, written
# by flow/top_bumps.py from the routed DEF (make check-top-routed compares them).
[power]
macro_mw.cwd_partition = 17.6

[[coverage.exclude]]
module = "cwd_top_fir"
text = ["if (result_shifted > OUT_MAX) begin", "end else if (result_shifted < OUT_MIN) begin"]
reason = "the CIC output stays within 2^30 and the absolute values of the taps sum to 1.50, so the FIR output stays below 2^31 and sat_32 never limits it"
