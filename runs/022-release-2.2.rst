Run 022: release 2.2
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a shallow clone of commit
8376e5b with an empty build folder and the locked limits beside it, and
``make handoff RUN_RECORD=runs/022-release-2.2.rst`` followed on the same
build. The run wrote the earlier releases' source trees from the reverse
patches, rebuilt releases 1.0 to 2.1 and compared their GDS with the released
files, release 2.1's top for the first time in a tree of its own, placed and
routed the 2.2 top on release 1.3's partition, signed off the partition and
the 2.2 top with the release bars, and ran every own check. Commit 8376e5b
is release 2.2, and release 2.2 replaces release 2.1 as the shipped top.

The sign-off gave SIGNOFF PASS for the partition (30 passed, release 1.3's,
its GDS with run 018's SHA-256 1fb9c9eb...) and for the 2.2 top (31 passed)
with the release bars. The lock and record items passed at both levels, the
top's against the figures that a recording run of the development build's
2.2 top wrote into ``runs/signoff.csv`` (committed at 8a6a122). The top's
``frozen`` item held its ports and their order on each edge against release
2.1's routed top, rebuilt in release 2.1's tree by this run, and ``equiv``
proved the routed 2.2 netlist equal to the synthesized 2.2 RTL. Setup at SS
is +16.0 ps and hold at FF +9.1 ps (release 2.1: +14.9 and +7.4 ps), both
estimates since the SRAM's view is typical only. The IR drop is 0.609% (VDD)
and 0.860% (VSS) from the bumps of the new die, the power 149.2 mW, and the
port-register skew 22.4 ps at SS, 10.5 ps at TT and 10.7 ps at FF (limit 50
ps). Flat timing across both levels gives +18.6 ps setup at SS and +9.1 ps
hold at FF in every mode, and +90.7 ps and +31.6 ps on the boundary paths.

Every own check passed, and ``make signoff`` ended with exit 0 after 92
minutes::

  PASS cwd_top_20: ... with the write time 2026-12-27T06:46:27 in 191 records has the released SHA-256 f52981d9ae40639
  PASS cwd_top_21: ... with the write time 2026-12-27T10:48:59 in 197 records has the released SHA-256 de37adbcb08f8cd
  SIGNOFF PASS cwd_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top: 31 passed; not applicable: antenna, rebuilt, faults
  boundary skew    func_ss, u_part7    5.2 ps (gen_lane[7].u_lane.lane_data[1]$_DFF_P_ against 67 port registers at 594.5 ps)   <= 30 ps  PASS
  boundary skew    func_ff, u_part7    5.9 ps (u_strobe.part_beam[28]$_SDFF_PP0_ against 67 port registers at 328.6 ps)  <= 30 ps  PASS
  input registers  func_ss, mean against the top registers' 570.7 ps   +4.1 ps   within 5 ps  PASS
  channel width    spine    11.88 um    <= 12 um    PASS
  MISS  channel        13.82 um between partition outlines at x 174.53 (listed miss of this release)
  shift reset: rst_n to u_reset.rst_dist_n$_SDFF_PP1_/D, setup 5445.6, hold 269.5 PASS
  targets broken: u_spine_adder.part_sum[0]$_DFF_P_ 35 ps late fails u_part0 alone, as it must
  scan flush: 36 chains pass
  scan capture: 40 collars pass
  cwd_top: 80 passed, 0 failed

Releases 1.0 to 2.1 were rebuilt to their released GDS, the tops of releases
2.0 and 2.1 in their own trees, and the routed checks of releases 1.3 and 1.4
passed with their broken copies, those of the tops with the channel rule as
their listed miss. ``make revision-mutants``, run on the development build
with the change of commit 9a77576, caught all 27 mutants of the register
with the ``config`` run at 0x000202.

``make handoff`` first failed its timing comparison in ``shift``, whose worst
setup at SS is now a scan output: the stand-alone constraints give it 3,058.6
ps against flat timing's 3,082.5 ps, the reconvergence credit that a number
cannot carry, which the comparison allowed for an output path but not for the
worst slack. Commit e30780e lets the worst slack follow its worst output path
within that credit where that path is the worst on both sides, and ``make
handoff`` ran again on the same build at that commit (exit 0 after 168 s, 44
files): the view checks passed (14 of 14), the stand-alone constraints gave
flat timing's figures in all 18 sessions, the partition's 18 files equal
release 1.3's manifest, and the top's GDS has SHA-256 03b57e16..., written at
2026-12-27T22:34:54, which ``releases/gds-2.2.txt`` holds.

Scan-mode reset
---------------

With ``tst_mode`` high, ``rst_n`` passes the port buffer and the bypass gates
(``tst_mode & rst_n``, then the OR with the synchronizer's arm) into the D pin
of ``u_reset.rst_dist_n``, a scanned register, and the tester drives it in
step with ``clk``. The top's common constraints had given it a 1 ns maximum
delay and a hold false path in every mode, for the synchronizer that takes the
pin in ``func`` and ``bist``, so in ``shift`` the path had neither an input
delay nor a hold check. ``shift`` now gives ``rst_n`` the test pins' budget
against the mean clock arrival (``-min 0``, ``-max`` 40% of the period); the
other two modes keep the maximum delay and the false path, and the sign-off
configuration names the port's budget in ``shift`` and keeps the
synchronizer's crossing for ``func`` and ``bist``.

``make reset-timing`` times the synthesized top at FF with the shift
constraints and fails where the path to the distribution register lacks a
setup or a hold check; its broken copy, the shift constraints with the former
hold false path, fails on the hold check alone::

  reset timing: setup checked from rst_n to u_reset.rst_dist_n$_SDFF_PP1_/D, slack 5926.4 ps on the synthesized netlist
  reset timing: hold checked from rst_n to u_reset.rst_dist_n$_SDFF_PP1_/D, slack 10.0 ps on the synthesized netlist
  reset timing broken: a hold false path on rst_n fails in scan mode, as it must

Flat timing of the routed design gives the same path in both shift sessions
and fails without either check::

  shift reset: rst_n to u_reset.rst_dist_n$_SDFF_PP1_/D, setup 5705.6, hold 127.6 PASS   (SS)
  shift reset: rst_n to u_reset.rst_dist_n$_SDFF_PP1_/D, setup 5445.6, hold 269.5 PASS   (FF)

The other exceptions of both levels' constraints and of the flow were read
for a reason that holds in some modes only. The partition's ``rst_n`` is a
synchronous input from the top's distribution stages in every mode, and the
stand-alone constraints are written from each mode's own file. The top's
timing views are written from the functional constraints with the test
controls freed for the chip's test modes, and so lost ``rst_n``'s hold arc
to the same false path; the view now keeps it (the FF view gives
``hold_rising`` beside ``setup_rising`` on ``rst_n``).

Channels between outlines
-------------------------

The floorplan had set the column pitch to the partition outline plus twice the
1 um margin plus the 12 um channel, and the checks subtracted both margins
from the measured gap. Between outlines the top had 13.82 um in each row and
13.50 um across the spine. The pitch is now the outline plus 12 um, rounded
down to the outline grid, with the margins inside the channels; the die
follows from the same regions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - partition pitch (um)
     - 174.960 x 120.960
     - 172.800 x 119.340
   * - channels, spine between outlines (um)
     - 13.82, 13.50
     - 11.66, 11.88
   * - placeable width of a channel, height of the spine (um)
     - 11.82, 11.50
     - 9.66, 9.88
   * - die (um)
     - 720.576 x 255.420
     - 714.960 x 253.260
   * - die area (um2)
     - 184,050
     - 181,071

The layout check, the floorplan check and the targets now hold each gap
between outlines to the requirement's 12 um, not to the setting. The
floorplan check's broken copy moves the partitions of the regions stage to
release 2.1's pitch and fails on all seven channels::

  FAIL  channel        13.82 um between partition outlines at x 174.53
  FAIL  channel        13.50 um of spine between the rows' outlines
  floorplan check broken: the partitions at release 2.1's pitch fail the channel limit, as they must

The routed checks of releases 1.3 and 1.4 run in this tree and now name the
channel rule as their listed miss: those items print MISS and must occur, and
on the 2.2 top the same option fails (``listed miss  channel is listed as
missed, but every item of it passed``).

The narrower spine was judged at placement and global route against release
2.1 (``make top-judge``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - placed worst setup, ideal clocks (ps)
     - -16.6
     - -45.3
   * - global route, SS setup / FF hold (ps)
     - +0.1 / +10.7
     - +1.7 / +4.5
   * - overflow before / after the extra iterations (tracks)
     - 1 / 0
     - 7 / 0
   * - tightest area (% of capacity)
     - 107
     - 106
   * - wire length at global route (um)
     - 393,444
     - 382,151
   * - spine's east end, guides crossing (tracks)
     - 44 of 737
     - 67 of 633
   * - boundary registers, worst at SS from their partition (ps)
     - 8.2
     - 5.5

The tightest area lies in the north strip at x 545 um, not in the spine, and
the spine carries 60% of its M4 and 55% of its M6 tracks at the middle
channel. The placed top's worst setup is an input register before its clock
branch is built.

Routed repair
-------------

The first routed layout left ``sb_cfg`` to ``u_input.in_cfg`` 0.2 ps short at
SS in sign-off, with 52 ps of hold at FF behind three hold buffers of global
route's repair. The routed repair had judged those buffers before it resized
the branches and routed, when the path had 26.8 ps of setup. It now takes a
second round on its own extracted wires, and two of the buffers go. The input
branch then stood at +5.1 ps from the top registers' mean at SS and -5.4 ps at
FF in flat timing, either side of the 5 ps window, and no single cell swap
narrowed both; the repair now tries pairs of swaps where one no longer helps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Release 2.2
   * - top setup at SS, sign-off (ps)
     - -0.2
     - +16.0
   * - input registers' mean, SS / FF, flat timing (ps)
     - +5.1 / -5.4
     - +4.1 / -3.4

The clock's taps and branches follow the partitions to their new places
(``make clock-picture CLOCK_PICTURE=runs/images/022-clock-tree.png``, from the
routed DEF); the sample bus's paths hold by 681 delay cells of their own.

.. image:: images/022-clock-tree.png
   :width: 900
   :alt: the 2.2 top's clock taps and branches

SRAM estimates
--------------

The SRAM's only Liberty view is typical. Its 10% derate scales its
clock-to-output delay but leaves its setup and hold checks at their typical
values at both corners, so the setup slack at SS and the hold slack at FF of
the partition, the top and flat timing are estimates. The README, the
specification and the integration notes mark them so; the sign-off notes the
same of every path through the macro.

What failed or was left
-----------------------

- The first routed layout missed setup by 0.2 ps at SS, and its input branch
  missed the 5 ps window at both corners; both are mended above.
- The input registers' mean is within its window by 0.9 ps at SS.
- The last output before a memory test has its acquisition's value only from
  25 edges before the rise of ``tst_bist_en``, though it is delivered from 18;
  no bench covers the window between.
- Releases 1.0 to 2.1 keep their 13.82 um channels and 13.50 um spine.
- ``make handoff`` at the release commit failed on the shift worst path, as
  told above, and passed at commit e30780e on the same build.
- ``make signoff-2.1`` to ``make signoff-1.0`` were not run again.
