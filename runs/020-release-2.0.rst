Run 020: release 2.0
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a shallow clone of commit
31fe63f with an empty build folder and the locked limits beside it, and
``make handoff RUN_RECORD=runs/020-release-2.0.rst`` followed on the same
build. The run wrote the earlier releases' source trees from the reverse
patches, rebuilt releases 1.0 to 1.4 and compared their GDS with the released
files, placed and routed the 2.0 top on release 1.3's partition, signed off
the partition (release 1.3's) and the new top with the release bars, and ran
every own check. This commit is release 2.0.

The sign-off gave SIGNOFF PASS for the partition (30 passed, release 1.3's,
its GDS with run 018's SHA-256 1fb9c9eb...) and for the 2.0 top (31 passed)
with the release bars. The lock item passed at both levels, and the record
item at both against the figures committed before the run, the top's from the
recording run of commit 4fa43a1 (19 of 19 items; a slack may move by 2% of the
period). The top's ``frozen`` item held its ports and their order along each
edge against release 1.4's routed top (2 of 2 items), and ``equiv`` proved the
routed 2.0 netlist, spares included, equal to the synthesized 2.0 RTL. Setup at
SS is +0.0 ps and hold at FF +4.9 ps, both on the sample bus's input registers
(release 1.4: +5.9 ps and +3.8 ps). The IR drop is 0.711% (VSS) and 0.640%
(VDD) with the supply sources that ``flow/top_bumps.py`` wrote from the routed
layout, the power 148.2 mW, and the port-register skew 42.7 ps at SS (limit
50 ps). Flat timing across both levels gives +4.8 ps setup at SS and +5.5 ps
hold at FF in every mode, and +191.5 ps and +38.4 ps on the boundary paths.

Every own check passed but one. The project's target on the top's boundary
registers failed at SS::

  insertion delay  func_ss, partition port registers         568.1 to 615.3 ps    -         PASS
  insertion delay  func_ss, top boundary registers           562.3 to 618.2 ps    -         PASS
  clock skew       func_ss, top registers to partition mean  32.1 ps              <= 30 ps  FAIL
  clock skew       func_ff, top registers to partition mean  23.0 ps              <= 30 ps  PASS

so ``make signoff`` ended with exit 1, and release 1.4 remains the shipped
top (``signoff/pending``, ``top-boundary-skew``). The other checks::

  PASS cwd_partition: ... with the write time 2026-12-26T03:43:12 in 158 records has the released SHA-256 025ee715ac271ec3
  PASS cwd_top: ... with the write time 2026-12-26T03:45:42 in 202 records has the released SHA-256 fed2bf8c001cd478
  PASS cwd_top_eco: ... with the write time 2026-12-26T10:35:39 in 203 records has the released SHA-256 f622d4cd875dce77
  PASS cwd_partition: ... with the write time 2026-12-26T14:46:21 in 158 records has the released SHA-256 18554dbb646c3a79
  PASS cwd_top_12: ... with the write time 2026-12-26T14:47:14 in 199 records has the released SHA-256 c972f75fa138d4ec
  PASS cwd_partition_13: ... with the write time 2026-12-26T20:26:53 in 160 records has the released SHA-256 1fb9c9ebf01c62a5
  PASS cwd_top_13: ... with the write time 2026-12-26T20:27:14 in 199 records has the released SHA-256 4674ff537553464a
  PASS cwd_top_14: ... with the write time 2026-12-26T23:58:15 in 199 records has the released SHA-256 70d47e2b508ab6d2
  SIGNOFF PASS cwd_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top: 31 passed; not applicable: antenna, rebuilt, faults
  check: final in build/cwd_top/layout (routed 2.0 top), passed: 93
  floorplan checks of 4_regions and of the routed top: 0 failed
  floorplan check broken: the boxes of fir and wall traded fail the strip order, as they must
  floorplan check broken: the places of dop_i[0] and dop_i[1] traded fail the pin order, as they must
  spare check: 6061 registers; the farthest from any group is u_fir...partial[18], 23.81 um from g014
  spare check broken (top 2.0): a group removed, the only one within reach of some registers, fails the check, as it must
  power sources: signoff/cwd_top_power.toml is what the routed layout gives
  scan flush: 36 chains pass (32, 34 and 35 inverting)
  scan capture: 40 collars pass
  cwd_top: 80 passed, 0 failed (forced-fault BIST runs)
  bist select: latest arrival at an SRAM pin 2024.1 ps, limit 64000.0 ps (64 cycles), 40 SRAMs PASS
  make signoff: exit 2 after 88 min, on check-targets alone; make handoff: exit 0 after 164 s, 44 files

The routed checks of releases 1.3 and 1.4 passed as in run 019, with their
broken copies (spare checks, the ``[frozen]`` lists, second runs of the spare
and revision stages, the GDS layer comparison). ``make revision-mutants``, run
on the development build, caught all 27 mutants of the register with the
``config`` run, and release 1.4's bench passed its 12 runs in the tree that
``releases/1.4.patch`` gives.

``make handoff`` wrote the 2.0 views from this run's sign-off folders: all 14
view checks passed, and a copy with the slow view as the fast one failed, as
it must; the 18 sessions timed from the hand-off folder alone equal flat
timing, and the stand-alone constraints give output paths up to 38.4 ps less
slack (hold at TT; 25.1 ps in run 019). The partition's 18 files equal release
1.3's manifest. The top's GDS has SHA-256 f52981d9...; no GDS table of release
2.0 is committed, since release 1.4 stays the shipped top.

The floorplan
-------------

The back end's only fast and wide input is the beam sum, made by the middle
adder at the spine's centre, and its only output is one I/Q beat in 8,192
cycles. Release 2.0 places it along that path: the NCO and mixer in the
middle channel's north half, where the beam sum leaves the middle adder
northwards, and the CIC, FIR and wall filter along the north strip from above
the middle channel to the east region, in the order of the data. The output
buffer keeps its box beside the ``dop_*`` pins, and the wall filter's output
runs east along the strip and down the east region to it. No connection of
the back end passes the spine's east end any more.

The strip's height comes from the units' placed and routed area in release
1.4's top (``make unit-areas``): the CIC, FIR and wall filter take 1,100.8,
922.4 and 907.4 um2, 2,930.6 um2 in all, which at the placement density of
0.6 over the 349.9 um from the middle channel to the east region needs
14.0 um. The east region narrows from 25 to 20 um, the output buffer's box
and its free band. With the partitions in release 1.4's slots the die is
720.576 x 255.420 um (184,050 um2 against the goal of 186,000 um2), and the
grid gives the strip 14.66 um above the north row's margin. The regions stage
(``flow/top_regions.tcl``) finds each unit by its registers' names with the
gates whose every load lies in the unit, fences it, and places 80 spare
groups before global placement.

.. list-table::
   :header-rows: 1

   * - Placed top of release 1.4 (release 1.0's placement)
     - Placed top of release 2.0
   * - .. image:: images/020-placed-1.4.png
          :width: 480
     - .. image:: images/020-placed-2.0.png
          :width: 480

Registers are coloured by unit (red south strip, green lanes and strobes,
blue spine adder and sequencer, orange mixer, purple CIC, cyan FIR, magenta
wall filter, olive output buffer). Gates have no unit name after synthesis
and are grey. The routed 2.0 top is the README's picture.

Attempts, judged at placement and global route
----------------------------------------------

Each attempt ran the 2.0 netlist through the regions stage, placement, the
clock tree and global route, and was judged against release 1.4's top, whose
placement and global route are those of release 1.0's base run.

Attempt 1 fenced every unit as the region table states, with the clock tree
of release 1.x (``CTS_MAX_SKEW`` 20 ps). Placement came to -96.7 ps on the
FIR-to-wall-filter paths, but global route gave::

  ss  setup worst   -176.5  tns   -15665.7
  ff  hold  worst      1.4  tns        0.0
  setup violations 293, hold violations 0
  top: 6061 registers, late clock arrival 705.1 to 1013.0 ps, mean 792.5 ps
  [INFO GRT-9011] Tightest area (554.0, 236.0) (556.3, 238.3) um: 113% of what detailed routing can fill
  [INFO GRT-0018] Total wirelength: 411818 um

The late registers were the CIC's and the wall filter's behind their clock
gates: an integrator's 60 registers spread over 94 um of the strip, and the
gated branches arrived 170 to 270 ps after their gates.

Attempt 2 changed only the tree: a skew limit of 100 ps (arrivals 638.5 to
856.0 ps, setup -254.7 ps), the tree builder's gate copies (no change), a
copy of each gate for every 16 or 32 of its registers ahead of the tree
(621.7 to 854.0 ps and 633.3 to 1141.4 ps), and a repair of the built tree
(no change). None reached the spread of release 1.4. The paths of the late
registers showed the cause: leaf buffers at x 536 um (the channel east of
``u_part6``) and x 700.4 um (the east region) drove registers up to 165 um
away in the strip, where ``clkbuf_leaf_144_clk`` took 126 ps at 18 fF.
Clock and repair buffers join no fence's group, and a cell outside a group
cannot be placed inside the fence, so the strip, fenced from end to end, had
no legal place for them.

Attempt 3 left a 2 um band free along each back-end fence: between the north
row's margin and the strip's fences, east of the mixer's fence in the
channel, and west of the output box, whose width went from 20 to 18 um. With
the stock tree the arrivals spread over 34.3 ps, and placement and global
route met timing. The table gives the figures of this run's build (``make
top-judge``); the global-route timing is after the repair at global route.

.. list-table:: Placement and global route, release 1.4 and release 2.0 (``make top-judge``)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Attempt 1
     - Release 2.0 (attempt 3)
   * - placed worst setup, ideal clocks
     - +0.5 ps
     - -96.7 ps
     - -32.0 ps (1 endpoint)
   * - global route, setup at SS
     - -6.9 ps
     - -176.5 ps (293 endpoints)
     - -0.9 ps
   * - global route, hold at FF
     - -8.3 ps
     - +1.4 ps
     - +1.1 ps
   * - global-route overflow
     - 2 tracks
     - 5 tracks
     - 0
   * - tightest area, of what detailed routing can fill
     - 109%
     - 113%
     - 100%
   * - wire length
     - 382,828 um
     - 411,818 um
     - 380,292 um
   * - top registers' clock arrival at the tree, SS
     - 729.0 to 765.9 ps
     - 705.1 to 1013.0 ps
     - 650.2 to 684.5 ps
   * - spread
     - 36.9 ps
     - 307.9 ps
     - 34.3 ps
   * - guides crossing the spine's east end on M2 / M4 / M6
     - 97 (18 / 45 / 34) of 737 tracks
     - 
     - 101 (35 / 39 / 27) of 737 tracks

The 2.0 top's back end no longer crosses the spine's east end, whose 101
crossings are the spine's own east-west wires and the output buffer's reads.
Global route has no overflow, its tightest area (100%) lies in the spine at x
397 um, and the wire is 0.7% shorter than release 1.4's.

Sign-off runs on the way
------------------------

A sign-off run of the routed top of attempt 3 failed only on hold at FF: the
sample bus's input register ``u_input.in_data[64]`` by 0.2 ps in ``func``
and ``bist``, and three scan inputs into ``u_part0`` by up to 2.3 ps in
``shift``. The hold margins went from 10 to 15 ps before routing and from 5
to 12 ps in the routed repair. The next run still found
``tst_scan_in[6]`` into ``u_part0`` 3.3 ps short in ``shift``: the routed
repair trims the partitions' clock-pin buffers at the functional constraints,
and the sign-off put ``u_part0/clk`` at 224.9 ps at FF where the flow's
extraction gave 204.3 ps. A general hold repair at the shift constraints after
the routed repair padded functional paths (setup -49.8 ps at SS), so the
shift-mode stage (``flow/top_shift_eco.tcl``) puts a delay cell only in front
of each partition scan input with less than 30 ps of hold at FF by the
flow's figures (4 cells, all at ``u_part0``). The recording run of commit
4fa43a1 then passed with +2.8 ps setup and +3.9 ps hold.

The sign-off's routing check reported first-pass markers on M3 at stacked
vias of one net 36 nm apart (``_26180_``, ``_24882_``, ``net322`` at x
358.93 um) while it checked its tiles, and passed once every tile was
checked (6 of 6 items).

Worst paths
-----------

The sign-off's worst paths at the top are the sample bus's inputs, whose
budget leaves them 650 ps of the cycle before the pin at the registers' mean
clock arrival, and a hold budget of 0 ps::

  setup  func SS   0.0 ps  sb_data[104] -> u_input.in_data[104]$_DFF_P_
  setup  func SS   0.2 ps  sb_data[99]  -> u_input.in_data[99]$_DFF_P_
  setup  func SS   1.5 ps  sb_data[43]  -> u_input.in_data[43]$_DFF_P_
  hold   func FF   4.9 ps  sb_data[11]  -> u_input.in_data[11]$_DFF_P_
  hold   func FF   5.9 ps  sb_data[59]  -> u_input.in_data[59]$_DFF_P_
  hold   func FF   5.9 ps  sb_data[62]  -> u_input.in_data[62]$_DFF_P_

The ten worst setup endpoints of the flow's own report of the routed top are
the same registers (+16.4 to +17.7 ps by the flow's extraction). The
derivative's tree is longer than release 1.4's (mean arrival 576.6 ps at SS),
the input registers' clock pins spread over 42.7 ps against that mean, and the
12 ps hold margin of the routed repair, without which hold at FF failed by
0.2 ps, pads the early ones; setup is therefore below release 1.4's +5.9 ps
and is named here. The worst boundary path in flat timing is the memory-test
fail flag of ``u_part0``'s coefficient collar into ``u_bist_link.spine_fail[4]``
(+191.5 ps at SS), and the worst boundary hold +38.4 ps at FF.

What failed or was left
-----------------------

- The boundary skew at SS, 32.1 ps against 30 ps, fails ``make
  check-targets`` and stays pending. Three attempts on the routed repair were
  judged by flat timing with the sign-off's parasitics. A clock buffer on each
  boundary register more than 12 ps ahead of the boundary registers' mean by
  the flow's extraction gave 34.1 ps, more than 4 ps ahead 34.4 ps (202
  buffers, the latest registers pushed to 635 ps), more than 8 ps ahead with
  the memory-test link's registers named as well, since they stayed earliest,
  35.0 ps, and the same with the partitions raised 51.0 ps. Raising
  ``u_part0`` and ``u_part4`` one level past their shared
  leaf buffer alone gave 32.1 ps and is kept. The flow's extraction puts the partitions'
  clock pins up to 20 ps earlier against the top's registers than the
  sign-off's (``u_part0/clk`` at 204.3 ps against 224.9 ps at FF), so every
  alignment made on the flow's figures lands off by about that much. Release
  1.4 remains the shipped top.
- Setup at the top is +0.0 ps at SS, below release 1.4's +5.9 ps, on the
  sample bus's input registers (above).
- The mixer's fence holds three spare groups, not the plan's two, since two
  groups 53.7 um apart in the 107.5 um channel leave its middle beyond 23 um of
  both; the north strip's fences hold their units at about 0.66 of their area
  because the free band takes 2 um of the 14.66 um strip.
- The shift-mode stage holds only the partitions' scan inputs to 30 ps of hold
  by the flow's figures (4 delay cells at ``u_part0``), and the sign-off's
  worst shift hold is again a sample-bus input at +4.9 ps.
- ``make signoff-1.4`` to ``make signoff-1.0`` were not run again; this run
  rebuilt their GDS and ran the routed checks of releases 1.3 and 1.4.
