Run 021: release 2.1
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a shallow clone of commit
8c98eb8 with an empty build folder and the locked limits beside it, and
``make handoff RUN_RECORD=runs/021-release-2.1.rst`` followed on the same
build. The run wrote the earlier releases' source trees from the reverse
patches, rebuilt releases 1.0 to 2.0 and compared their GDS with the released
files, placed and routed the 2.1 top on release 1.3's partition, signed off
the partition (release 1.3's) and the 2.1 top with the release bars, and ran
every own check. Commit 8c98eb8 is release 2.1, and release 2.1 replaces
release 1.4 as the shipped top.

The sign-off gave SIGNOFF PASS for the partition (30 passed, release 1.3's,
its GDS with run 018's SHA-256 1fb9c9eb...) and for the 2.1 top (31 passed)
with the release bars. The lock and record items passed at both levels, the
top's against the figures that a recording run of the development build's
2.1 top wrote into ``runs/signoff.csv`` (committed at 8c98eb8; a slack may
move by 2% of the period). The top's ``frozen`` item held
its ports, pins, pin order, outline and the places of the eight partitions
and 80 spare groups against release 2.0's routed top, rebuilt in release
2.0's tree by this run (6 of 6 items), and ``equiv`` proved the routed 2.1
netlist equal to the synthesized 2.1 RTL. Setup at SS is +14.9 ps and hold
at FF +7.4 ps (release 1.4: +5.9 and +3.8 ps; release 2.0: +0.0 and +4.9 ps).
The IR drop is 0.798% (VDD) and 0.714% (VSS), the power 149.4 mW, and the
port-register skew 28.8 ps at SS, 15.3 ps at TT and 14.5 ps at FF (limit
50 ps). Flat timing across both levels gives +14.5 ps setup at SS and +7.4 ps
hold at FF in every mode, and +157.0 ps and +24.8 ps on the boundary paths.

Every own check passed, and ``make signoff`` ended with exit 0 after 97
minutes::

  PASS cwd_top_14: ... with the write time 2026-12-26T23:58:15 in 199 records has the released SHA-256 70d47e2b508ab6d2
  PASS cwd_top_20: ... with the write time 2026-12-27T06:46:27 in 191 records has the released SHA-256 f52981d9ae40639d
  SIGNOFF PASS cwd_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top: 31 passed; not applicable: antenna, rebuilt, faults
  boundary skew    func_ss, u_part0    8.1 ps (part_rst_n[0]$_DFF_P_ against 67 port registers at 609.7 ps)    <= 30 ps  PASS
  boundary skew    func_ff, u_part0    7.8 ps (gen_lane[0].u_lane.lane_data[12]$_DFF_P_ against 67 port registers at 331.8 ps)  <= 30 ps  PASS
  input registers  func_ff, 119 registers against the top registers' mean  -14.4 to +5.4 ps  within 15 ps  PASS
  targets broken: u_spine_adder.part_sum[0]$_DFF_P_ 35 ps late fails u_part0 alone, as it must
  clock correlation PASS: 0 of 32 differences over 3.0 ps
  clock correlation broken: a pin moved by 5 ps and a missing corner both fail, as they must
  check: final in build/cwd_top/layout (routed 2.1 top), passed: 93
  floorplan checks of 4_regions and of the routed top: 0 failed
  spare check: 6061 registers; the farthest from any group is u_fir...partial[29], 23.83 um from g014
  spare check broken (top 2.0): a group removed, the only one within reach of some registers, fails the check, as it must
  power sources: signoff/cwd_top_power.toml is what the routed layout gives
  scan flush: 36 chains pass (32, 34 and 35 inverting)
  scan capture: 40 collars pass
  cwd_top: 80 passed, 0 failed (forced-fault BIST runs)

Releases 1.0 to 2.0 were rebuilt to their released GDS, release 2.0's top in
its own tree from ``releases/2.0.patch``, and the routed checks of releases
1.3 and 1.4 passed with their broken copies. ``make revision-mutants``, run on
the development build at commit 14b7a4f, caught all 27 mutants of the
register with the ``config`` run at 0x000201.

``make handoff`` (exit 0 after 188 s, 44 files) wrote the 2.1 views from this
run's sign-off folders; the view checks passed and a copy with the slow view
as the fast one failed, as it must; the 18 sessions timed from the hand-off
folder alone equal flat timing, and the stand-alone constraints give output
paths up to 30.8 ps less slack (hold at FF in ``shift``; 38.4 ps in run 020).
The partition's 18 files equal release 1.3's manifest. The top's GDS has
SHA-256 de37adbc..., written at 2026-12-27T10:48:59, which
``releases/gds-2.1.txt`` now holds (``make release-2.1``).

The clock, one quantity
-----------------------

A partition's clock is compared as the midpoint of its early and late
arrival at each corner. The delay from a partition's ``clk`` pin to the mean
of its 67 port registers was measured once on release 1.3's sign-off netlist
and parasitics (run 020), one corner a session, against the slew at the
partition's root clock buffer (``make partition-clock-table``): 271.4 ps at SS
and 147.2 ps at FF for 35.5 ps of root slew. The view's ``max_clock_tree_path``
that the flow used before, 277.5 ps at SS taken at every corner, is the
latest register, late-derated, at 0 ps slew. With the table looked up by the
pin's own slew the flow's register means read about 3 ps late against flat
timing at SS, because the partition's wire from its pin to its root buffer
adds 5.5 ps of slew; the table's axis is therefore the root buffer's slew,
which is what the top's timing shows at the pin.

The second difference was the extraction. On release 2.0's routed top the
layout flow's own extraction gave the trunk's clock nets 7 to 12% less
capacitance than the sign-off's and put the partitions' pins 8.6 to 25.9 ps
early at SS. The flow now extracts the top in an OpenROAD session with the
kit's via resistances (``flow/extract.tcl``), which gives a SPEF equal to the
sign-off's, net for net. The figures below compare the flow's clock figures
(``make clock-figures``) with flat timing of the sign-off's netlists and
parasitics, per partition, flow minus flat, in ps.

.. list-table:: Correlation before any alignment: release 2.0's routed top
   against flat timing of run 020
   :header-rows: 1

   * - Partition
     - Pin SS, router's extraction
     - Pin SS, new extraction
     - Port registers SS, new
     - Pin FF, router's extraction
     - Pin FF, new extraction
     - Port registers FF, new
   * - u_part0
     - -25.9
     - -0.5
     - +1.5
     - -20.6
     - -0.9
     - +0.2
   * - u_part1
     - -18.3
     - -0.7
     - +0.9
     - -13.9
     - -1.0
     - -0.1
   * - u_part2
     - -16.3
     - -0.7
     - +1.0
     - -13.1
     - -1.1
     - 0.0
   * - u_part3
     - -8.6
     - -0.6
     - +0.9
     - -8.3
     - -1.1
     - 0.0
   * - u_part4
     - -25.9
     - -0.5
     - +1.6
     - -20.5
     - -0.9
     - +0.3
   * - u_part5
     - -18.4
     - -0.8
     - +1.0
     - -14.0
     - -1.2
     - -0.1
   * - u_part6
     - -16.4
     - -0.7
     - +1.0
     - -13.3
     - -1.2
     - -0.1
   * - u_part7
     - -8.7
     - -0.8
     - +1.0
     - -8.4
     - -1.2
     - -0.1

With the new extraction the boundary registers' means agree within 2.5 ps at
SS and 1.4 ps at FF, the input registers' mean within 0.5 ps and the top
registers' within 0.1 ps. On the routed 2.1 top of this run the pins agree
within 1.1 ps at SS and 1.5 ps at FF, the port-register means
within 1.0 ps and 0.3 ps (``make clock-correlation``, 0 of 32 over
3 ps). Every alignment below was made on these figures.

.. list-table:: Correlation after: the routed 2.1 top of this run, the flow's
   figures of its final stage against flat timing, flow minus flat, in ps
   :header-rows: 1

   * - Partition
     - Pin SS
     - Port registers SS
     - Boundary SS
     - Pin FF
     - Port registers FF
     - Boundary FF
   * - u_part0
     - -1.1
     - +0.9
     - +1.7
     - -1.5
     - -0.2
     - +1.0
   * - u_part1
     - -1.1
     - +0.9
     - +1.6
     - -1.5
     - -0.2
     - +0.9
   * - u_part2
     - -1.0
     - +0.9
     - +1.7
     - -1.5
     - -0.2
     - +0.9
   * - u_part3
     - -1.0
     - +1.0
     - +1.8
     - -1.4
     - -0.1
     - +1.0
   * - u_part4
     - -1.0
     - +0.9
     - +1.7
     - -1.5
     - -0.2
     - +0.9
   * - u_part5
     - -1.1
     - +0.9
     - +1.7
     - -1.5
     - -0.3
     - +1.0
   * - u_part6
     - -1.0
     - +0.9
     - +1.7
     - -1.5
     - -0.2
     - +0.9
   * - u_part7
     - -1.0
     - +0.9
     - +1.6
     - -1.4
     - -0.1
     - +0.9

The input registers' mean agrees to 0.0 ps and the top registers' to 0.1 ps at
both corners. The pins read about 1 ps early in the flow because flat timing
gives a partition's pin the arrival of its root clock buffer's input, past
the partition's own wire, and the port-register means agree within 1 ps
because the table is taken at that buffer's slew.

The tree
--------

The main tree is built over the whole top as before, with each partition's
``clk`` pin as a sink. Each pin then gets a tap of its own, a ``BUFx4f``
whose input hangs on a net of the main tree: the tap moves up the tree while
the partition's port registers are more than 5 ps late against the main
tree's mean at SS, and delay stages follow it where they are early. The top's
54 boundary registers of the partition (16 lane registers, 6 strobe registers,
the reset distribution's last stage, the memory-test start and 30 partial-sum
registers) hang below the same tap on a branch: a few stages one stage length
(15 um) apart, a head, and a small tree of the main tree's RVT cells. The
branch takes stages until its error at the worse corner no longer falls, and
its stages then take other sizes or flavours, since LVT scales from SS to FF
by about 0.55 where RVT scales by 0.52. On the routed database the repair
resizes the branches once more on extracted wires.

.. image:: images/021-clock-tree.png
   :width: 840
   :alt: the top's clock tree with each partition's tap and branch

The picture (``make clock-picture``) draws the main tree in grey, each tap as
a diamond with its partition's number, and each branch with its registers in
the partition's colour (0 red, 1 green, 2 blue, 3 orange, 4 purple, 5 teal,
6 magenta, 7 olive); the input branch and its registers are black. The lower
panel stretches the spine between the two rows of partitions.

.. list-table:: Taps and branches of the 2.1 top (this run's build; errors
   from the clock stage on placement estimates, and from the routed repair on
   extracted wires, branch mean against the partition's port-register mean)
   :header-rows: 1

   * - Partition
     - Tap
     - Branch stages
     - Head tree
     - Registers (x span)
     - Placed, SS / FF
     - Routed, SS / FF
   * - u_part0
     - (94.1, 120.0), raised 1 level
     - 1
     - 13 cells
     - 54 (21.6 to 360.6 um)
     - -7.5 / +9.8 ps
     - -3.5 / +4.9 ps
   * - u_part1
     - (269.1, 120.0), raised 1 level
     - 5
     - 11 cells
     - 54 (194.4 to 355.8 um)
     - +1.7 / -1.3 ps
     - +1.0 / -0.5 ps
   * - u_part2
     - (444.1, 120.0), raised 1 level
     - 5
     - 10 cells
     - 54 (369.1 to 459.4 um)
     - +2.6 / -3.2 ps
     - +2.4 / -3.2 ps
   * - u_part3
     - (619.1, 120.0), 1 delay stage
     - 4
     - 5 cells
     - 54 (514.9 to 632.9 um)
     - +2.6 / -3.7 ps
     - +5.0 / -5.1 ps
   * - u_part4
     - (94.0, 131.1), raised 1 level
     - 4
     - 14 cells
     - 54 (21.7 to 216.3 um)
     - -0.2 / +0.6 ps
     - -0.5 / -0.3 ps
   * - u_part5
     - (268.9, 131.1), raised 1 level
     - 5
     - 8 cells
     - 54 (194.8 to 285.1 um)
     - 0.0 / -1.1 ps
     - +0.7 / -1.1 ps
   * - u_part6
     - (443.9, 131.1), raised 1 level
     - 5
     - 9 cells
     - 54 (369.1 to 459.6 um)
     - +0.2 / 0.0 ps
     - -0.2 / -0.2 ps
   * - u_part7
     - (618.8, 131.1)
     - 4
     - 10 cells
     - 54 (504.2 to 631.6 um)
     - +1.0 / -1.5 ps
     - +1.5 / -2.7 ps
   * - input registers
     - ``clknet_1_0_0_clk``
     - 6
     - 24 cells
     - 119 (82.7 to 622.2 um)
     - -0.3 / +1.0 ps
     - -0.3 / -0.5 ps

The main tree has 634 buffers and 50 clock gates over 5,510 sinks. The
partitions' port registers lie within 13.2 ps of the main tree's mean at SS
and 8.4 ps at FF. The taps of ``u_part0`` and ``u_part4`` hang on one net, as
do those of ``u_part1``, ``u_part2``, ``u_part5`` and ``u_part6``, and of
``u_part3`` and ``u_part7``. The boundary registers of ``u_part0`` reach
from x 21.6 um to 360.6 um, where placement put 14 of its lane registers, so
its branch's tree is the widest and its error the largest at both corners.
583 delay cells hold the 119 ``sb_*`` paths after the routed repair took out
70 of the 653 that the clock stage put in.

The sample bus's 119 input registers stand beside their pins in the south
strip, placed there after global placement. They hang on a branch of their
own from the net where the south strip's own registers (``u_input`` and
``u_decoder``) branch off the main tree, balanced to the top registers' mean.
Each ``sb_*`` path gets its own ``BUFx2_ASAP7_75t_L`` delay cells in front of
its register until it holds by 12 ps at FF on the placement estimates; the
routed repair takes out the cells that the extracted wires no longer need,
down to 8 ps. The general hold margin of the top is back at release 1.x's
10 ps before routing and 5 ps after it.

Attempts, judged at placement and global route
----------------------------------------------

Attempt 1 built the taps and branches with the tree builder's own choice of
cells and fixed two ``BUFx2`` cells on each ``sb_*`` path. At the clock tree
the branches came within 15 ps of their partitions but the input registers
lay 5 ps early at SS and 18 ps late at FF, because the builder took LVT cells
for the input branch's tree, and the ``sb_*`` paths failed setup by 59 ps:
their registers lay up to 120 um from their pins, where placement had put
them, and the hold repair padded the long wires.

Attempt 2 built the branches' trees of the main tree's RVT cells and placed
the input registers beside their pins. The branches then met their
partitions within 4 ps at both corners (u_part0 within 10 ps) and the input
registers the top mean within 1 ps, but the setup repair took out the fixed
delay cells and the hold repair put its own back on the same paths (setup
-76.7 ps at SS). Attempt 3 fixed each path's delay cells and sized them per
path to 12 ps of hold at FF, in LVT, which gives the same hold for less setup:
setup +6.0 ps at SS and hold +10.0 ps at FF at the clock tree.

The routed top of attempt 3 put every branch 1 to 23 ps ahead of its
partition at SS in flat timing, the placement estimates being slower than
the extracted wires on the branches' short nets, and the sample bus held by
22.7 ps at FF where 8 ps was enough. Attempt 4, this release, resizes the
branches and trims the sample bus's delay cells in the routed repair on the
new extraction.

.. list-table:: Placement and global route of releases 1.4, 2.0 and 2.1
   (``make top-judge``; the clock figures from flat timing of the placed top)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
     - Release 2.1
   * - placed worst setup, ideal clocks
     - +0.5 ps
     - -32.0 ps
     - -16.6 ps
   * - clock tree, setup at SS / hold at FF
     - -1.7 / +6.9 ps
     - -42.2 / +15.0 ps
     - +6.0 / +10.0 ps
   * - global route, setup at SS / hold at FF
     - -6.9 / -8.3 ps
     - -0.9 / +1.1 ps
     - +0.1 / +10.7 ps
   * - global-route overflow, before / after the extra iterations
     - 2 / 0 tracks
     - 0 / 0 tracks
     - 1 / 0 tracks
   * - tightest area, of what detailed routing can fill
     - 109%
     - 100%
     - 107%
   * - wire length at global route
     - 382,828 um
     - 380,292 um
     - 393,444 um
   * - worst boundary register against its partition, placed, SS / FF
     - 
     - 17.9 / 19.6 ps
     - 9.0 / 11.8 ps
   * - input registers against the top mean, placed, SS
     - 
     - -8.8 to +4.6 ps
     - -1.1 to +1.2 ps
   * - input registers against the top mean, placed, FF
     - 
     - -7.5 to +10.4 ps
     - -9.5 to +4.0 ps
   * - port-register skew, placed, SS / FF
     - 
     - 8.8 / 10.4 ps
     - 22.1 / 20.6 ps
   * - top registers' arrival spread, placed, SS / FF
     - 
     - 32.3 / 26.9 ps
     - 54.3 / 37.2 ps

The placed branches' worst registers leave 21.0 ps of the 30 ps at SS and
18.2 ps at FF for what routing moves, and the routed repair brought them to
8.1 and 7.8 ps. The top registers spread wider than at 2.0 because each
branch follows its partition, whose port registers the taps leave within
13.2 ps of the main tree's mean, and the port-register skew before routing is
larger for the same reason; both are within their bounds after routing (port
registers 28.8 ps at SS, against 42.7 ps at release 2.0). The figures of the
placed tops come from ``make clock-figures STAGE=7_cts SPEF=``.

The 2.1 top's tightest area lies in the spine at x 434 um, beside the taps
of ``u_part2`` and ``u_part6``, and its wire grows by 3.5% because the input
registers left the spine for their pins. Detailed routing started with no
overflow and timing met at global route, and left no violation.

Boundary skew by both definitions
---------------------------------

The target is now judged per partition: each top register on a path whose
budget uses the 30 ps allowance against the mean of its own partition's port
registers. The pooled figure of releases 1.4 and 2.0, the earliest and latest
top register against one mean over all partitions, with the memory-test
link's result registers counted, is given beside it.

.. list-table:: Boundary skew by definition, flat timing with the sign-off's
   parasitics (release 1.4: run 019; release 2.0: run 020; release 2.1: this
   run)
   :header-rows: 1

   * - Release
     - Pooled, SS / FF
     - Per partition, worst at SS
     - Per partition, worst at FF
   * - 1.4
     - 25.7 / 10.2 ps
     - 33.0 ps, ``u_part2`` (``part_bist_start[2]``)
     - 11.1 ps, ``u_part4``
   * - 2.0
     - 32.1 / 23.0 ps
     - 30.2 ps, ``u_part0`` (``part_valid[0]``)
     - 23.1 ps, ``u_part5``
   * - 2.1
     - 12.6 / 11.0 ps
     - 8.1 ps, ``u_part0`` (``part_rst_n[0]``)
     - 7.8 ps, ``u_part0`` (``lane_data[12]``)

The pooled figures of 1.4 and 2.0 count the memory-test link's result
registers, as the old check did; the pooled figure of 2.1 leaves them out.

Release 1.4, the release shipped until now, fails the per-partition
definition at SS on ``u_part2`` and ``u_part6`` (33.0 and 32.6 ps), where the
pooled figure read 25.7 ps.

Worst paths
-----------

The sign-off's worst paths of the 2.1 top are the sample bus's control
inputs at SS, whose registers take a reset and an enable behind their delay
cells, and scan links between the CIC's rails at FF::

  setup  func SS  +14.9 ps  sb_cfg -> u_input.in_cfg$_SDFF_PP0_
  setup  func SS  +16.8 ps  sb_frame -> u_input.in_frame$_SDFF_PP0_
  setup  func SS  +27.7 ps  dop_ready -> u_outbuf.dop_i[9]$_SDFFE_PP0P_
  setup  func SS  +28.0 ps  u_spine_adder.part_sum[0]$_DFF_P_ -> u_spine_adder.column_sum[14]$_DFF_P_
  hold   func FF   +7.4 ps  u_cic.u_rail_i.result[18]$_DFFE_PP_ -> u_cic.u_rail_q.integrator[224]$_SDFF_PP0_ (SI)
  hold   func FF   +7.8 ps  u_cic.u_rail_i.result[23]$_DFFE_PP_ -> u_cic.u_rail_q.integrator[236]$_SDFF_PP0_ (SI)
  hold   func FF   +8.8 ps  u_outbuf.token_i_5[2]$_DFF_P_ -> u_outbuf.gen_reply[2].held[5]$_DFF_P_

The sample bus's data inputs hold by 16.0 ps at FF and meet setup by 14.5 ps
at SS in flat timing, and the worst hold in ``shift`` is the same CIC link at
+7.4 ps, so the scan links out of the input branch and the partitions' scan
inputs hold without padding of functional paths (the shift-mode stage put one
delay cell before ``u_part0/tst_scan_in[0]``). The boundary paths keep
+157.0 ps of setup at SS and +24.8 ps of hold at FF in flat timing, every
mode included.

What failed or was left
-----------------------

- The taps and branch stages stand in the spine beside the partitions'
  pins, where global route's tightest area rose from 100% to 107% of what
  detailed routing can fill, and the wire at global route grew by 3.5%.
  Detailed routing left no violation.
- The top registers' arrival spread at the clock tree is 54.3 ps at SS
  against release 2.0's 32.3 ps, and the port-register skew before routing
  22.1 ps against 8.8 ps, since each branch follows its partition; both
  bounds hold after routing.
- The input registers' 15 ps window holds with 0.6 ps to spare at FF
  (-14.4 ps), where the routed tree spread them wider than placement did
  (-9.5 ps).
- The port-register skew before routing is shown at SS and FF, the flow's two
  corners; TT is shown by the sign-off after routing (15.3 ps).
- The shift-mode stage still holds the partitions' scan inputs to 30 ps of
  hold by the flow's figures (one delay cell at ``u_part0/tst_scan_in[0]``), a
  margin set while the flow's extraction disagreed with the sign-off's; it was
  not lowered.
- The placed top's flat-timing summary reads FAIL, as the placement
  estimates leave 487 constant nets (tie cells and test controls under case
  analysis) without parasitics; ``make flat-timing-placed`` accepts exactly
  those and judges the boundary skew.
- Releases 1.4 and 2.0 keep their clocks, and fail the per-partition
  definition at SS (33.0 and 30.2 ps).
- ``make signoff-2.0`` to ``make signoff-1.0`` were not run again.
