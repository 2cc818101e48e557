include = ["signoff/cwd_top.limits.toml"]
design = "designs/cwd_top_14.json"

# the flat top with eight partitions takes about twice the tools' default time
patience = 2

# release 1.4: the routed top of release 1.3 with the revision register made on its spares in metal and via layers
[files]
synth = "build/releases/work_14/cwd_top/synth/netlist.v"
def = "build/cwd_top_14/layout/final.def"
gds = "build/cwd_top_14/layout/final.gds"

# Only connections of spare cells and the wires of the nets whose pins moved may change: every cell, filler and
# spare keeps its master and place, so the base layers stay those of release 1.3. The ECO stage lists the 21 nets
# that it routes (make revision-goals holds the goal below to that list).
[frozen]
start = "build/cwd_top_13/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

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
sources.VDD = [["M9", 14.0, 16.58], ["M9", 14.0, 22.58], ["M9", 14.0, 28.58], ["M9", 6.0, 16.58], ["M9", 6.0, 22.58], ["M9", 6.0, 28.58], ["M9", 70.0, 16.58], ["M9", 70.0, 22.58], ["M9", 70.0, 28.58], ["M9", 62.0, 16.58], ["M9", 62.0, 22.58], ["M9", 62.0, 28.58], ["M9", 118.0, 16.58], ["M9", 118.0, 22.58], ["M9", 118.0, 28.58], ["M9", 110.0, 16.58], ["M9", 110.0, 22.58], ["M9", 110.0, 28.58], ["M9", 166.0, 16.58], ["M9", 166.0, 22.58], ["M9", 166.0, 28.58], ["M9", 158.0, 16.58], ["M9", 158.0, 22.58], ["M9", 158.0, 28.58], ["M9", 214.0, 16.58], ["M9", 214.0, 22.58], ["M9", 214.0, 28.58], ["M9", 206.0, 16.58], ["M9", 206.0, 22.58], ["M9", 206.0, 28.58], ["M9", 270.0, 16.58], ["M9", 270.0, 22.58], ["M9", 270.0, 28.58], ["M9", 262.0, 16.58], ["M9", 262.0, 22.58], ["M9", 262.0, 28.58], ["M9", 318.0, 16.58], ["M9", 318.0, 22.58], ["M9", 318.0, 28.58], ["M9", 310.0, 16.58], ["M9", 310.0, 22.58], ["M9", 310.0, 28.58], ["M9", 366.0, 16.58], ["M9", 366.0, 22.58], ["M9", 366.0, 28.58], ["M9", 358.0, 16.58], ["M9", 358.0, 22.58], ["M9", 358.0, 28.58], ["M9", 414.0, 16.58], ["M9", 414.0, 22.58], ["M9", 414.0, 28.58], ["M9", 406.0, 16.58], ["M9", 406.0, 22.58], ["M9", 406.0, 28.58], ["M9", 470.0, 16.58], ["M9", 470.0, 22.58], ["M9", 470.0, 28.58], ["M9", 462.0, 16.58], ["M9", 462.0, 22.58], ["M9", 462.0, 28.58], ["M9", 518.0, 16.58], ["M9", 518.0, 22.58], ["M9", 518.0, 28.58], ["M9", 510.0, 16.58], ["M9", 510.0, 22.58], ["M9", 510.0, 28.58], ["M9", 566.0, 16.58], ["M9", 566.0, 22.58], ["M9", 566.0, 28.58], ["M9", 558.0, 16.58], ["M9", 558.0, 22.58], ["M9", 558.0, 28.58], ["M9", 614.0, 16.58], ["M9", 614.0, 22.58], ["M9", 614.0, 28.58], ["M9", 606.0, 16.58], ["M9", 606.0, 22.58], ["M9", 606.0, 28.58], ["M9", 670.0, 16.58], ["M9", 670.0, 22.58], ["M9", 670.0, 28.58], ["M9", 662.0, 16.58], ["M9", 662.0, 22.58], ["M9", 662.0, 28.58], ["M9", 718.0, 16.58], ["M9", 718.0, 22.58], ["M9", 718.0, 28.58], ["M9", 710.0, 16.58], ["M9", 710.0, 22.58], ["M9", 710.0, 28.58], ["M9", 14.0, 66.58], ["M9", 14.0, 72.58], ["M9", 14.0, 78.58], ["M9", 6.0, 66.58], ["M9", 6.0, 72.58], ["M9", 6.0, 78.58], ["M9", 70.0, 66.58], ["M9", 70.0, 72.58], ["M9", 70.0, 78.58], ["M9", 62.0, 66.58], ["M9", 62.0, 72.58], ["M9", 62.0, 78.58], ["M9", 118.0, 66.58], ["M9", 118.0, 72.58], ["M9", 118.0, 78.58], ["M9", 110.0, 66.58], ["M9", 110.0, 72.58], ["M9", 110.0, 78.58], ["M9", 166.0, 66.58], ["M9", 166.0, 72.58], ["M9", 166.0, 78.58], ["M9", 158.0, 66.58], ["M9", 158.0, 72.58], ["M9", 158.0, 78.58], ["M9", 214.0, 66.58], ["M9", 214.0, 72.58], ["M9", 214.0, 78.58], ["M9", 206.0, 66.58], ["M9", 206.0, 72.58], ["M9", 206.0, 78.58], ["M9", 270.0, 66.58], ["M9", 270.0, 72.58], ["M9", 270.0, 78.58], ["M9", 262.0, 66.58], ["M9", 262.0, 72.58], ["M9", 262.0, 78.58], ["M9", 318.0, 66.58], ["M9", 318.0, 72.58], ["M9", 318.0, 78.58], ["M9", 310.0, 66.58], ["M9", 310.0, 72.58], ["M9", 310.0, 78.58], ["M9", 366.0, 66.58], ["M9", 366.0, 72.58], ["M9", 366.0, 78.58], ["M9", 358.0, 66.58], ["M9", 358.0, 72.58], ["M9", 358.0, 78.58], ["M9", 414.0, 66.58], ["M9", 414.0, 72.58], ["M9", 414.0, 78.58], ["M9", 406.0, 66.58], ["M9", 406.0, 72.58], ["M9", 406.0, 78.58], ["M9", 470.0, 66.58], ["M9", 470.0, 72.58], ["M9", 470.0, 78.58], ["M9", 462.0, 66.58], ["M9", 462.0, 72.58], ["M9", 462.0, 78.58], ["M9", 518.0, 66.58], ["M9", 518.0, 72.58], ["M9", 518.0, 78.58], ["M9", 510.0, 66.58], ["M9", 510.0, 72.58], ["M9", 510.0, 78.58], ["M9", 566.0, 66.58], ["M9", 566.0, 72.58], ["M9", 566.0, 78.58], ["M9", 558.0, 66.58], ["M9", 558.0, 72.58], ["M9", 558.0, 78.58], ["M9", 614.0, 66.58], ["M9", 614.0, 72.58], ["M9", 614.0, 78.58], ["M9", 606.0, 66.58], ["M9", 606.0, 72.58], ["M9", 606.0, 78.58], ["M9", 670.0, 66.58], ["M9", 670.0, 72.58], ["M9", 670.0, 78.58], ["M9", 662.0, 66.58], ["M9", 662.0, 72.58], ["M9", 662.0, 78.58], ["M9", 718.0, 66.58], ["M9", 718.0, 72.58], ["M9", 718.0, 78.58], ["M9", 710.0, 66.58], ["M9", 710.0, 72.58], ["M9", 710.0, 78.58], ["M9", 14.0, 116.58], ["M9", 14.0, 122.58], ["M9", 14.0, 128.58], ["M9", 6.0, 116.58], ["M9", 6.0, 122.58], ["M9", 6.0, 128.58], ["M9", 70.0, 116.58], ["M9", 70.0, 122.58], ["M9", 70.0, 128.58], ["M9", 62.0, 116.58], ["M9", 62.0, 122.58], ["M9", 62.0, 128.58], ["M9", 118.0, 116.58], ["M9", 118.0, 122.58], ["M9", 118.0, 128.58], ["M9", 110.0, 116.58], ["M9", 110.0, 122.58], ["M9", 110.0, 128.58], ["M9", 166.0, 116.58], ["M9", 166.0, 122.58], ["M9", 166.0, 128.58], ["M9", 158.0, 116.58], ["M9", 158.0, 122.58], ["M9", 158.0, 128.58], ["M9", 214.0, 116.58], ["M9", 214.0, 122.58], ["M9", 214.0, 128.58], ["M9", 206.0, 116.58], ["M9", 206.0, 122.58], ["M9", 206.0, 128.58], ["M9", 270.0, 116.58], ["M9", 270.0, 122.58], ["M9", 270.0, 128.58], ["M9", 262.0, 116.58], ["M9", 262.0, 122.58], ["M9", 262.0, 128.58], ["M9", 318.0, 116.58], ["M9", 318.0, 122.58], ["M9", 318.0, 128.58], ["M9", 310.0, 116.58], ["M9", 310.0, 122.58], ["M9", 310.0, 128.58], ["M9", 366.0, 116.58], ["M9", 366.0, 122.58], ["M9", 366.0, 128.58], ["M9", 358.0, 116.58], ["M9", 358.0, 122.58], ["M9", 358.0, 128.58], ["M9", 414.0, 116.58], ["M9", 414.0, 122.58], ["M9", 414.0, 128.58], ["M9", 406.0, 116.58], ["M9", 406.0, 122.58], ["M9", 406.0, 128.58], ["M9", 470.0, 116.58], ["M9", 470.0, 122.58], ["M9", 470.0, 128.58], ["M9", 462.0, 116.58], ["M9", 462.0, 122.58], ["M9", 462.0, 128.58], ["M9", 518.0, 116.58], ["M9", 518.0, 122.58], ["M9", 518.0, 128.58], ["M9", 510.0, 116.58], ["M9", 510.0, 122.58], ["M9", 510.0, 128.58], ["M9", 566.0, 116.58], ["M9", 566.0, 122.58], ["M9", 566.0, 128.58], ["M9", 558.0, 116.58], ["M9", 558.0, 122.58], ["M9", 558.0, 128.58], ["M9", 614.0, 116.58], ["M9", 614.0, 122.58], ["M9", 614.0, 128.58], ["M9", 606.0, 116.58], ["M9", 606.0, 122.58], ["M9", 606.0, 128.58], ["M9", 670.0, 116.58], ["M9", 670.0, 122.58], ["M9", 670.0, 128.58], ["M9", 662.0, 116.58], ["M9", 662.0, 122.58], ["M9", 662.0, 128.58], ["M9", 718.0, 116.58], ["M9", 718.0, 122.58], ["M9", 718.0, 128.58], ["M9", 710.0, 116.58], ["M9", 710.0, 122.58], ["M9", 710.0, 128.58], ["M9", 14.0, 166.58], ["M9", 14.0, 172.58], ["M9", 14.0, 178.58], ["M9", 6.0, 166.58], ["M9", 6.0, 172.58], ["M9", 6.0, 178.58], ["M9", 70.0, 166.58], ["M9", 70.0, 172.58], ["M9", 70.0, 178.58], ["M9", 62.0, 166.58], ["M9", 62.0, 172.58], ["M9", 62.0, 178.58], ["M9", 118.0, 166.58], ["M9", 118.0, 172.58], ["M9", 118.0, 178.58], ["M9", 110.0, 166.58], ["M9", 110.0, 172.58], ["M9", 110.0, 178.58], ["M9", 166.0, 166.58], ["M9", 166.0, 172.58], ["M9", 166.0, 178.58], ["M9", 158.0, 166.58], ["M9", 158.0, 172.58], ["M9", 158.0, 178.58], ["M9", 214.0, 166.58], ["M9", 214.0, 172.58], ["M9", 214.0, 178.58], ["M9", 206.0, 166.58], ["M9", 206.0, 172.58], ["M9", 206.0, 178.58], ["M9", 270.0, 166.58], ["M9", 270.0, 172.58], ["M9", 270.0, 178.58], ["M9", 262.0, 166.58], ["M9", 262.0, 172.58], ["M9", 262.0, 178.58], ["M9", 318.0, 166.58], ["M9", 318.0, 172.58], ["M9", 318.0, 178.58], ["M9", 310.0, 166.58], ["M9", 310.0, 172.58], ["M9", 310.0, 178.58], ["M9", 366.0, 166.58], ["M9", 366.0, 172.58], ["M9", 366.0, 178.58], ["M9", 358.0, 166.58], ["M9", 358.0, 172.58], ["M9", 358.0, 178.58], ["M9", 414.0, 166.58], ["M9", 414.0, 172.58], ["M9", 414.0, 178.58], ["M9", 406.0, 166.58], ["M9", 406.0, 172.58], ["M9", 406.0, 178.58], ["M9", 470.0, 166.58], ["M9", 470.0, 172.58], ["M9", 470.0, 178.58], ["M9", 462.0, 166.58], ["M9", 462.0, 172.58], ["M9", 462.0, 178.58], ["M9", 518.0, 166.58], ["M9", 518.0, 172.58], ["M9", 518.0, 178.58], ["M9", 510.0, 166.58], ["M9", 510.0, 172.58], ["M9", 510.0, 178.58], ["M9", 566.0, 166.58], ["M9", 566.0, 172.58], ["M9", 566.0, 178.58], ["M9", 558.0, 166.58], ["M9", 558.0, 172.58], ["M9", 558.0, 178.58], ["M9", 614.0, 166.58], ["M9", 614.0, 172.58], ["M9", 614.0, 178.58], ["M9", 606.0, 166.58], ["M9", 606.0, 172.58], ["M9", 606.0, 178.58], ["M9", 670.0, 166.58], ["M9", 670.0, 172.58], ["M9", 670.0, 178.58], ["M9", 662.0, 166.58], ["M9", 662.0, 172.58], ["M9", 662.0, 178.58], ["M9", 718.0, 166.58], ["M9", 718.0, 172.58], ["M9", 718.0, 178.58], ["M9", 710.0, 166.58], ["M9", 710.0, 172.58], ["M9", 710.0, 178.58], ["M9", 14.0, 216.58], ["M9", 14.0, 222.58], ["M9", 14.0, 228.58], ["M9", 6.0, 216.58], ["M9", 6.0, 222.58], ["M9", 6.0, 228.58], ["M9", 70.0, 216.58], ["M9", 70.0, 222.58], ["M9", 70.0, 228.58], ["M9", 62.0, 216.58], ["M9", 62.0, 222.58], ["M9", 62.0, 228.58], ["M9", 118.0, 216.58], ["M9", 118.0, 222.58], ["M9", 118.0, 228.58], ["M9", 110.0, 216.58], ["M9", 110.0, 222.58], ["M9", 110.0, 228.58], ["M9", 166.0, 216.58], ["M9", 166.0, 222.58], ["M9", 166.0, 228.58], ["M9", 158.0, 216.58], ["M9", 158.0, 222.58], ["M9", 158.0, 228.58], ["M9", 214.0, 216.58], ["M9", 214.0, 222.58], ["M9", 214.0, 228.58], ["M9", 206.0, 216.58], ["M9", 206.0, 222.58], ["M9", 206.0, 228.58], ["M9", 270.0, 216.58], ["M9", 270.0, 222.58], ["M9", 270.0, 228.58], ["M9", 262.0, 216.58], ["M9", 262.0, 222.58], ["M9", 262.0, 228.58], ["M9", 318.0, 216.58], ["M9", 318.0, 222.58], ["M9", 318.0, 228.58], ["M9", 310.0, 216.58], ["M9", 310.0, 222.58], ["M9", 310.0, 228.58], ["M9", 366.0, 216.58], ["M9", 366.0, 222.58], ["M9", 366.0, 228.58], ["M9", 358.0, 216.58], ["M9", 358.0, 222.58], ["M9", 358.0, 228.58], ["M9", 414.0, 216.58], ["M9", 414.0, 222.58], ["M9", 414.0, 228.58], ["M9", 406.0, 216.58], ["M9", 406.0, 222.58], ["M9", 406.0, 228.58], ["M9", 470.0, 216.58], ["M9", 470.0, 222.58], ["M9", 470.0, 228.58], ["M9", 462.0, 216.58], ["M9", 462.0, 222.58], ["M9", 462.0, 228.58], ["M9", 518.0, 216.58], ["M9", 518.0, 222.58], ["M9", 518.0, 228.58], ["M9", 510.0, 216.58], ["M9", 510.0, 222.58], ["M9", 510.0, 228.58], ["M9", 566.0, 216.58], ["M9", 566.0, 222.58], ["M9", 566.0, 228.58], ["M9", 558.0, 216.58], ["M9", 558.0, 222.58], ["M9", 558.0, 228.58], ["M9", 614.0, 216.58], ["M9", 614.0, 222.58], ["M9", 614.0, 228.58], ["M9", 606.0, 216.58], ["M9", 606.0, 222.58], ["M9", 606.0, 228.58], ["M9", 670.0, 216.58], ["M9", 670.0, 222.58], ["M9", 670.0, 228.58], ["M9", 662.0, 216.58], ["M9", 662.0, 222.58], ["M9", 662.0, 228.58], ["M9", 718.0, 216.58], ["M9", 718.0, 222.58], ["M9", 718.0, 228.58], ["M9", 710.0, 216.58], ["M9", 710.0, 222.58], ["M9", 710.0, 228.58]]
sources.VSS = [["M9", 42.0, 41.58], ["M9", 42.0, 47.58], ["M9", 42.0, 53.58], ["M9", 34.0, 41.58], ["M9", 34.0, 47.58], ["M9", 34.0, 53.58], ["M9", 90.0, 41.58], ["M9", 90.0, 47.58], ["M9", 90.0, 53.58], ["M9", 82.0, 41.58], ["M9", 82.0, 47.58], ["M9", 82.0, 53.58], ["M9", 138.0, 41.58], ["M9", 138.0, 47.58], ["M9", 138.0, 53.58], ["M9", 194.0, 41.58], ["M9", 194.0, 47.58], ["M9", 194.0, 53.58], ["M9", 186.0, 41.58], ["M9", 186.0, 47.58], ["M9", 186.0, 53.58], ["M9", 242.0, 41.58], ["M9", 242.0, 47.58], ["M9", 242.0, 53.58], ["M9", 234.0, 41.58], ["M9", 234.0, 47.58], ["M9", 234.0, 53.58], ["M9", 290.0, 41.58], ["M9", 290.0, 47.58], ["M9", 290.0, 53.58], ["M9", 282.0, 41.58], ["M9", 282.0, 47.58], ["M9", 282.0, 53.58], ["M9", 338.0, 41.58], ["M9", 338.0, 47.58], ["M9", 338.0, 53.58], ["M9", 394.0, 41.58], ["M9", 394.0, 47.58], ["M9", 394.0, 53.58], ["M9", 386.0, 41.58], ["M9", 386.0, 47.58], ["M9", 386.0, 53.58], ["M9", 442.0, 41.58], ["M9", 442.0, 47.58], ["M9", 442.0, 53.58], ["M9", 434.0, 41.58], ["M9", 434.0, 47.58], ["M9", 434.0, 53.58], ["M9", 490.0, 41.58], ["M9", 490.0, 47.58], ["M9", 490.0, 53.58], ["M9", 482.0, 41.58], ["M9", 482.0, 47.58], ["M9", 482.0, 53.58], ["M9", 538.0, 41.58], ["M9", 538.0, 47.58], ["M9", 538.0, 53.58], ["M9", 594.0, 41.58], ["M9", 594.0, 47.58], ["M9", 594.0, 53.58], ["M9", 586.0, 41.58], ["M9", 586.0, 47.58], ["M9", 586.0, 53.58], ["M9", 642.0, 41.58], ["M9", 642.0, 47.58], ["M9", 642.0, 53.58], ["M9", 634.0, 41.58], ["M9", 634.0, 47.58], ["M9", 634.0, 53.58], ["M9", 690.0, 41.58], ["M9", 690.0, 47.58], ["M9", 690.0, 53.58], ["M9", 682.0, 41.58], ["M9", 682.0, 47.58], ["M9", 682.0, 53.58], ["M9", 42.0, 91.58], ["M9", 42.0, 97.58], ["M9", 42.0, 103.58], ["M9", 34.0, 91.58], ["M9", 34.0, 97.58], ["M9", 34.0, 103.58], ["M9", 90.0, 91.58], ["M9", 90.0, 97.58], ["M9", 90.0, 103.58], ["M9", 82.0, 91.58], ["M9", 82.0, 97.58], ["M9", 82.0, 103.58], ["M9", 138.0, 91.58], ["M9", 138.0, 97.58], ["M9", 138.0, 103.58], ["M9", 194.0, 91.58], ["M9", 194.0, 97.58], ["M9", 194.0, 103.58], ["M9", 186.0, 91.58], ["M9", 186.0, 97.58], ["M9", 186.0, 103.58], ["M9", 242.0, 91.58], ["M9", 242.0, 97.58], ["M9", 242.0, 103.58], ["M9", 234.0, 91.58], ["M9", 234.0, 97.58], ["M9", 234.0, 103.58], ["M9", 290.0, 91.58], ["M9", 290.0, 97.58], ["M9", 290.0, 103.58], ["M9", 282.0, 91.58], ["M9", 282.0, 97.58], ["M9", 282.0, 103.58], ["M9", 338.0, 91.58], ["M9", 338.0, 97.58], ["M9", 338.0, 103.58], ["M9", 394.0, 91.58], ["M9", 394.0, 97.58], ["M9", 394.0, 103.58], ["M9", 386.0, 91.58], ["M9", 386.0, 97.58], ["M9", 386.0, 103.58], ["M9", 442.0, 91.58], ["M9", 442.0, 97.58], ["M9", 442.0, 103.58], ["M9", 434.0, 91.58], ["M9", 434.0, 97.58], ["M9", 434.0, 103.58], ["M9", 490.0, 91.58], ["M9", 490.0, 97.58], ["M9", 490.0, 103.58], ["M9", 482.0, 91.58], ["M9", 482.0, 97.58], ["M9", 482.0, 103.58], ["M9", 538.0, 91.58], ["M9", 538.0, 97.58], ["M9", 538.0, 103.58], ["M9", 594.0, 91.58], ["M9", 594.0, 97.58], ["M9", 594.0, 103.58], ["M9", 586.0, 91.58], ["M9", 586.0, 97.58], ["M9", 586.0, 103.58], ["M9", 642.0, 91.58], ["M9", 642.0, 97.58], ["M9", 642.0, 103.58], ["M9", 634.0, 91.58], ["M9", 634.0, 97.58], ["M9", 634.0, 103.58], ["M9", 690.0, 91.58], ["M9", 690.0, 97.58], ["M9", 690.0, 103.58], ["M9", 682.0, 91.58], ["M9", 682.0, 97.58], ["M9", 682.0, 103.58], ["M9", 42.0, 141.58], ["M9", 42.0, 147.58], ["M9", 42.0, 153.58], ["M9", 34.0, 141.58], ["M9", 34.0, 147.58], ["M9", 34.0, 153.58], ["M9", 90.0, 141.58], ["M9", 90.0, 147.58], ["M9", 90.0, 153.58], ["M9", 82.0, 141.58], ["M9", 82.0, 147.58], ["M9", 82.0, 153.58], ["M9", 138.0, 141.58], ["M9", 138.0, 147.58], ["M9", 138.0, 153.58], ["M9", 194.0, 141.58], ["M9", 194.0, 147.58], ["M9", 194.0, 153.58], ["M9", 186.0, 141.58], ["M9", 186.0, 147.58], ["M9", 186.0, 153.58], ["M9", 242.0, 141.58], ["M9", 242.0, 147.58], ["M9", 242.0, 153.58], ["M9", 234.0, 141.58], ["M9", 234.0, 147.58], ["M9", 234.0, 153.58], ["M9", 290.0, 141.58], ["M9", 290.0, 147.58], ["M9", 290.0, 153.58], ["M9", 282.0, 141.58], ["M9", 282.0, 147.58], ["M9", 282.0, 153.58], ["M9", 338.0, 141.58], ["M9", 338.0, 147.58], ["M9", 338.0, 153.58], ["M9", 394.0, 141.58], ["M9", 394.0, 147.58], ["M9", 394.0, 153.58], ["M9", 386.0, 141.58], ["M9", 386.0, 147.58], ["M9", 386.0, 153.58], ["M9", 442.0, 141.58], ["M9", 442.0, 147.58], ["M9", 442.0, 153.58], ["M9", 434.0, 141.58], ["M9", 434.0, 147.58], ["M9", 434.0, 153.58], ["M9", 490.0, 141.58], ["M9", 490.0, 147.58], ["M9", 490.0, 153.58], ["M9", 482.0, 141.58], ["M9", 482.0, 147.58], ["M9", 482.0, 153.58], ["M9", 538.0, 141.58], ["M9", 538.0, 147.58], ["M9", 538.0, 153.58], ["M9", 594.0, 141.58], ["M9", 594.0, 147.58], ["M9", 594.0, 153.58], ["M9", 586.0, 141.58], ["M9", 586.0, 147.58], ["M9", 586.0, 153.58], ["M9", 642.0, 141.58], ["M9", 642.0, 147.58], ["M9", 642.0, 153.58], ["M9", 634.0, 141.58], ["M9", 634.0, 147.58], ["M9", 634.0, 153.58], ["M9", 690.0, 141.58], ["M9", 690.0, 147.58], ["M9", 690.0, 153.58], ["M9", 682.0, 141.58], ["M9", 682.0, 147.58], ["M9", 682.0, 153.58], ["M9", 42.0, 191.58], ["M9", 42.0, 197.58], ["M9", 42.0, 203.58], ["M9", 34.0, 191.58], ["M9", 34.0, 197.58], ["M9", 34.0, 203.58], ["M9", 90.0, 191.58], ["M9", 90.0, 197.58], ["M9", 90.0, 203.58], ["M9", 82.0, 191.58], ["M9", 82.0, 197.58], ["M9", 82.0, 203.58], ["M9", 138.0, 191.58], ["M9", 138.0, 197.58], ["M9", 138.0, 203.58], ["M9", 194.0, 191.58], ["M9", 194.0, 197.58], ["M9", 194.0, 203.58], ["M9", 186.0, 191.58], ["M9", 186.0, 197.58], ["M9", 186.0, 203.58], ["M9", 242.0, 191.58], ["M9", 242.0, 197.58], ["M9", 242.0, 203.58], ["M9", 234.0, 191.58], ["M9", 234.0, 197.58], ["M9", 234.0, 203.58], ["M9", 290.0, 191.58], ["M9", 290.0, 197.58], ["M9", 290.0, 203.58], ["M9", 282.0, 191.58], ["M9", 282.0, 197.58], ["M9", 282.0, 203.58], ["M9", 338.0, 191.58], ["M9", 338.0, 197.58], ["M9", 338.0, 203.58], ["M9", 394.0, 191.58], ["M9", 394.0, 197.58], ["M9", 394.0, 203.58], ["M9", 386.0, 191.58], ["M9", 386.0, 197.58], ["M9", 386.0, 203.58], ["M9", 442.0, 191.58], ["M9", 442.0, 197.58], ["M9", 442.0, 203.58], ["M9", 434.0, 191.58], ["M9", 434.0, 197.58], ["M9", 434.0, 203.58], ["M9", 490.0, 191.58], ["M9", 490.0, 197.58], ["M9", 490.0, 203.58], ["M9", 482.0, 191.58], ["M9", 482.0, 197.58], ["M9", 482.0, 203.58], ["M9", 538.0, 191.58], ["M9", 538.0, 197.58], ["M9", 538.0, 203.58], ["M9", 594.0, 191.58], ["M9", 594.0, 197.58], ["M9", 594.0, 203.58], ["M9", 586.0, 191.58], ["M9", 586.0, 197.58], ["M9", 586.0, 203.58], ["M9", 642.0, 191.58], ["M9", 642.0, 197.58], ["M9", 642.0, 203.58], ["M9", 634.0, 191.58], ["M9", 634.0, 197.58], ["M9", 634.0, 203.58], ["M9", 690.0, 191.58], ["M9", 690.0, 197.58], ["M9", 690.0, 203.58], ["M9", 682.0, 191.58], ["M9", 682.0, 197.58], ["M9", 682.0, 203.58]]

[[coverage.exclude]]
module = "cwd_top_fir"
text = ["if (result_shifted > OUT_MAX) begin", "end else if (result_shifted < OUT_MIN) begin"]
reason = "the CIC output stays within 2^30 and the absolute values of the taps sum to 1.50, so the FIR output stays below 2^31 and sat_32 never limits it"
