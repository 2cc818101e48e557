Run 023: release 2.3
====================

The partition was synthesized, placed and routed anew with the memory-test
hand-over mended, and the top was placed and routed again on it. ``make
signoff SIGNOFF_OPTIONS=--record`` then ran in the development build with the
sources of commit 326b278: it wrote the earlier releases' source trees,
rebuilt releases 1.0 to 2.2 to their released GDS, the partition of releases
1.2 to 2.2 and release 2.2's top for the first time in release 2.2's tree,
signed off the 2.3 partition and top, wrote their figures into
``runs/signoff.csv`` and ran every own check, of which one failed and was
mended (below). The partition bench's last
change (a start beat while the test runs) came after the partition's
sign-off in that run, so the sign-off of both levels ran again with the
release bars on the same build (``release_partition_23`` and
``release_top_23``), and ``make handoff RUN_RECORD=runs/023-release-2.3.rst``
followed. Release 2.3 replaces release 2.2.

The fault
---------

When ``tst_bist_en`` rose, the SRAM collars switched their pins to the
memory-test engine on the pin itself, while the partition and the top's
decoder went on serving requests until their own two-stage synchronizers
rose. A coefficient read in P1 or a delay read in P4 and P5 that reached the
macro after the pin found the idle engine's chip enable at 0, so the macro
was not clocked and its output held the word read before. A READ_PART was
answered with the previous word's field (rise 4 to 6 edges after its
header), and a partial sum was presented with a wrong value (channel 15
sampled from 1 edge before to 5 edges after the rise). The top decides on a
READ_PART on its own synchronizer, and the header reaches the partition's P0
four edges later, where the partition's synchronizer of the same depth had
already closed configuration: the reply carried a zero field (rise 0 to 3
edges after the header).

The mend
--------

Each partition now decides, from its own synchronized level, which accesses
it serves, and completes them before its collars pass to the engine:

- The partition takes ``lane_cfg`` beats for five cycles after its
  synchronized level rises. A READ_PART admitted by the top reaches P0 at
  most four edges after the top's synchronizer takes the rise, and the
  partition's synchronizer may take it one edge earlier.
- The collars' select is the partition's register ``bist_select``, which
  rises in the cycle after configuration closes. By then the last access of
  a taken beat (P1) and of the last sample (P4) has completed. It falls one
  cycle after the synchronized level, before the first functional access.
- The engine's first access comes two cycles after ``tst_bist_start``, which
  must be sampled six edges or more after the partition's synchronizer first
  samples the rise. The top starts the engines 69 cycles after its own, so
  the memory test still ends in cycle 5,195.
- The spine adder forms a beam sum only from a frame that all eight
  partitions present. Partitions whose synchronizers take the rise one edge
  apart cut the last frame in some of them only, which had given output
  ``m`` a partial beam; that output is now not produced.

``REVISION`` reads 0x000203. ``make revision-mutants`` caught all 27 mutants
of the register with the ``config`` run.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
     - On the former RTL
   * - partition ``bist_read``
     - READ of word Y right after a read of word X, the rise from 7 edges
       before to 2 after its header; Y's field for t-5 and later, no reply
       before; the fall; the earliest start at six edges
     - no reply at t-4 to t-1, X's field at t to t+2 (0x343f for 0x00f7)
   * - partition ``bist_psum``
     - the rise 2 edges before to 6 after channel 15 of frame n; every
       partial sum against the model in value and cycle
     - wrong sums for k = -1 to +5 (frame 518: 0x00b8b26 for 0xffad3d6)
   * - top ``bist`` (``bist_read``, ``bist_output``)
     - READ_PART of Y after X in one partition, the rise 3 edges before to 6
       after its header; output 1 with the rise 17 to 25 edges after its last
       ``sb_frame`` beat
     - zero at d = 0 to 3, X's field at d = 4 to 6
   * - ``make latency-paths`` ``bist_skew``, RTL and routed netlist
     - one partition's synchronizer forced one edge early or late: a read at
       d = -1 to 1 in that partition, and the rise 16 to 25 edges after the
       last ``sb_frame`` beat with every partial sum and beam sum checked at
       the spine, output 1 delivered exactly when all eight present the frame
     - with ``bist_age[4]``: zero field at d = 0; with the OR spine: a beam
       sum and an output from a frame of seven partitions

The new checks were seen to fail in scratch copies: the start at five edges
sets the coefficient SRAM's fail bit, and flat timing's select check fails on
run 022's sign-off netlists in ``bist`` (``bist select: tst_bist_en reaches
an SRAM pin (arrival 2012.0 ps) FAIL``), where it had held the pin's arrival
to 64 cycles.

Layout
------

The partition's register tree now reaches its registers at 272.2 ps mean at
placement, against release 1.0's 305.1 ps, outside the 15 ps window that
releases 1.2 to 1.4 needed while their tops kept release 1.0's tree. The
flow reports the mean, and the top's branches are sized to the partition's
clock table measured again on this sign-off (``make partition-clock-table``,
now a release check):

.. list-table::
   :header-rows: 1

   * - Port registers from ``clk``, root slew 0
     - Release 1.3 (runs 020 to 022)
     - Release 2.3
   * - SS (ps)
     - 260.35
     - 224.19
   * - FF (ps)
     - 138.64
     - 125.74

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 022)
     - Release 2.3
   * - partition setup SS / hold FF, sign-off (ps)
     - +64.2 / +10.5
     - +53.5 / +9.7
   * - top setup SS / hold FF, sign-off (ps)
     - +16.0 / +9.1
     - +19.9 / +5.4
   * - flat timing setup SS / hold FF (ps)
     - +18.6 / +9.1
     - +22.4 / +5.4
   * - boundary paths setup / hold, all modes (ps)
     - +90.7 / +31.6
     - +173.3 / +19.3
   * - boundary skew SS / FF, worst partition (ps)
     - 5.2 / 5.9
     - 7.1 / 8.5
   * - input registers' mean SS / FF (ps)
     - +4.1 / -3.4
     - -4.0 / +3.6
   * - port-register skew SS / TT / FF (ps)
     - 22.4 / 10.5 / 10.7
     - 26.7 / 16.6 / 11.3
   * - SRAM clock pins ahead of the registers, SS / FF (ps)
     - 60.1 to 71.3 / 36.3 to 41.7
     - 46.3 to 53.0 / 25.7 to 34.4
   * - SRAM gate enable, setup at SS (ps)
     - 183.7
     - 122.3
   * - global route overflow before / after extra iterations
     - 7 / 0
     - 7 / 0
   * - wire at global route / routed (um)
     - 382,151 / 324,518
     - 386,465 / 327,284
   * - placed cells, partition / top
     - 18,030 / 42,055
     - 17,918 / 40,718
   * - power, partition on the workload at TT / top (mW)
     - 16.92 / 149.2
     - 16.82 / 149.7
   * - IR drop, partition / top (VSS)
     - 0.183% / 0.860%
     - 0.284% / 0.860%

Setup at SS and hold at FF are estimates wherever an SRAM path counts. The
partition's spare stage placed 224 spares in 14 groups, every register
within 19.96 um of one. The partition's global route ends with 2 tracks of
overflow (release 1.2's: 1), and detailed routing left no violation at either
level. The top's tightest global-route area is 106%, in the north strip at x
560 um.

Results
-------

The release runs gave SIGNOFF PASS for the partition (30 passed) and the top
(31 passed), with the record figures that the recording run wrote. The
top's ``frozen`` item held its ports and their order on each edge against
release 2.2's routed top, rebuilt in release 2.2's tree, and ``equiv`` proved
the routed netlists of both levels equal to their synthesized RTL. The
recording run's own checks all passed once flat timing of the placed top
reported the input registers instead of judging them (commit d66be23; before
routing the branch stands at -9.6 ps at SS and +9.2 ps at FF)::

  PASS cwd_top: build/releases/work_22/cwd_top/layout/final.gds with the write time 2026-12-27T22:34:54 in 196 records has the released SHA-256 03b57e162c8890e7
  bist select: no path from tst_bist_en to the pins of 40 SRAMs PASS
  shift reset: rst_n to u_reset.rst_dist_n$_SDFF_PP1_/D, setup 5390.6, hold 324.7 PASS   (FF)
  boundary skew    func_ff, u_part4    8.5 ps (gen_lane[4].u_lane.lane_data[13]$_DFF_P_ against 67 port registers at 324.5 ps)   <= 30 ps  PASS
  input registers  func_ss, mean against the top registers' 556.8 ps   -4.0 ps   within 5 ps  PASS
  partition clock: flow/partition_clock.tsv is what the partition's sign-off gives
  clock correlation PASS: 0 of 32 differences over 3.0 ps
  pass netlist bist_skew
  scan flush: 36 chains pass
  cwd_top: 80 passed, 0 failed
  PASS stuck_waiting: proved by pdr, expected proved, 1097 s

``make revision-mutants`` caught all 27 mutants of the register. At a
release the sign-off counts the design's own benches only: the partition's
mutant score is 90.0% there (27 of 30, two of the survivors collar mutants
that the capture bench catches, one a clock gate's reset term) and 96.7% in
the recording run's draw; the top's is 93.3% with two mutants proved
equivalent.

``make handoff`` from the release runs passed in 210 s with 44 files: the
view checks passed (14 of 14), and the stand-alone constraints gave flat
timing's figures in all 18 sessions, output paths up to 24.1 ps short of
flat timing within the reconvergence credit (23.9 ps in run 022). The
partition's hand-off files are new, so the comparison with release 1.3's
manifest no longer runs. ``releases/gds-2.3.txt`` holds both GDS files as
judged, the partition's with SHA-256 670179ab... written at
2026-12-28T02:27:47 and the top's ab504157... at 2026-12-28T02:43:47, and
``make release-2.3`` compares a rebuild with them.

What failed or was left
-----------------------

- The first layout of the mend closed configuration four cycles after the
  partition's synchronizer; a read admitted at d = 0 then depended on the
  two synchronizers taking the rise in the same edge. Five cycles close it,
  and the partition and top were laid out again.
- The recording run's sign-off of both levels failed only its ``record``
  item before the figures were written (the partition's wire length 2.8%
  below release 2.2's, the top's cell area 2.9%).
- A WRITE_COEF whose header the top takes before the rise is dropped by the
  partitions when the rise comes two edges or more before its last beat; the
  test overwrites every coefficient word, and the interface reference says
  so.
- Flat timing of the placed top failed on the input registers (-9.6 ps at
  SS, +9.2 ps at FF before routing), which its option meant to report only;
  commit d66be23 makes it report them, and the routed targets judge them
  (-4.0 and +3.6 ps).
- The sign-off and own checks of releases 1.0 to 2.2 were not run again;
  their GDS was rebuilt to the released files. After this run the rebuilds,
  with the ECO stages of releases 1.1 to 1.4 and the broken comparison, moved
  from ``make signoff`` to ``make releases``, outside the release's build and
  CI.
