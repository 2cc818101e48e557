Run 017: release 1.2
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a fresh clone at commit
6f26926 with an empty build folder and the locked limits beside it, and
``make handoff RUN_RECORD=runs/017-release-1.2.rst`` followed on the same
build. The run rebuilt release 1.0 and the ECO of release 1.1 and compared
their GDS with the released files, built the partition of release 1.2 in the
patched tree, read the routed 1.1 top with the new abstract and routed its
conflicting nets again, signed off the partition and the top with the release
bars, and ran every own check. This commit is release 1.2.

The partition's goal item reads ``power_without_ir_floor_mw``, 16.914 (at
most 18), from ``power_mw`` 19.064, which counts 0.43 mW more for each SRAM so
that the least of them, ``u_dly2`` at 1.578 mW by Liberty, reaches 2 mW for the
IR-drop analysis. The lock item passed at both levels (3 of 3 and 2 of 2
items). The four-state reset runs (unknown, all ones, random) passed at both
levels in the patched tree, the 80 forced-fault BIST runs of the top and the
10 of the partition each named their macro, the latency paths measured 2
cycles for the strobe and the partial sum on the RTL and on the routed top's
netlist, with the read latency 26 and the output latency 161 cycles, the wall
filter's proof and its control passed, and the targets that the sign-off
command does not measure passed. The routed partition's own checks passed
(54 items).

The continuous-integration script ran on a clean clone of commit 6e86c01,
which differs from this commit in a prerequisite of the abstract comparison
that a clean checkout needs, with an empty home folder and beside this run on
the same machine, and passed in 14.7 minutes. The partition's mutant score
there, with the capture bench, is 96.7%, and the top's 93.3%. Alone on the
machine, the same script passed in 11.6 minutes on a clean clone of commit
9ca9cd8.

::

  PASS cwd_partition: ... final.gds with the write time 2026-12-26T03:43:12 in 158 records has the released SHA-256 025ee715ac271ec3
  PASS cwd_top: ... final.gds with the write time 2026-12-26T03:45:42 in 202 records has the released SHA-256 fed2bf8c001cd478
  PASS cwd_top_eco: ... final.gds with the write time 2026-12-26T10:35:39 in 203 records has the released SHA-256 f622d4cd875dce77
  abstract eco: 141 nets of the top conflict with the new abstract
  abstract eco: 0 markers against the new abstract after routing
  def changes: 0 in components, 0 in pins, 0 in specialnets, 156 in nets
  SIGNOFF PASS cwd_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top_12: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  frozen       28 of 28 items passed
  PASS  goals        7 of 7 items passed
  abstract compare: outline and 82 pins with 1796 shapes equal, in the same order
  abstract compare broken: a moved pin fails the comparison, as it must
  scan flush: 36 chains pass
  scan capture: 40 collars pass
  scan capture broken: every fault found in its collar
  proofs/history_gates.toml: 8 of 8 cases as expected
  proofs/frame_rule.toml: 3 of 3 cases as expected
  proofs/bist_waiting.toml: 7 of 7 cases as expected
  sram gate check: 13 passed, 0 failed; 2908645 enabled cycles checked
  sram gate broken: 0 failed
  sram model schedule: 0 failed
  release 1.0 broken: a changed GDS fails the comparison, as it must
  make signoff: exit 0, 57.8 minutes; make handoff: exit 0, 2.6 minutes

Where the power went
--------------------

The partition's sign-off power run of release 1.1 (run 016) gave 22.17 mW at
the typical corner on the workload. ``make power-groups`` splits the table of
instances of that run and of this one by group. Gates without a unit in their
name count with the unit of the first register or SRAM that they feed.

.. list-table:: Partition power by group, mW, workload at TT
   :header-rows: 1

   * - Group
     - Release 1.1 (run 016)
     - Release 1.2 (run 017)
   * - SRAM clock pins (five SRAMs)
     - 13.48
     - 8.28
   * - SRAM outputs
     - 0.42
     - 0.41
   * - SRAM leakage
     - 0.64
     - 0.64
   * - registers (3,789)
     - 3.41
     - 3.42
   * - clock tree and clock gates
     - 2.02
     - 1.94
   * - logic of the FIR filter (``u_filter``)
     - 0.74
     - 0.72
   * - logic of the window (``u_window``)
     - 0.63
     - 0.63
   * - logic of the history (``u_history``)
     - 0.43
     - 0.44
   * - logic of the five collars
     - 0.31
     - 0.32
   * - logic of the pipeline, configuration, BIST and ports
     - 0.10
     - 0.10
   * - total
     - 22.17
     - 16.91

The SRAM's Liberty charges 1.345 pJ on each edge of its clock pin whatever
``ce_in`` is, 2.70 mW for each SRAM clocked in every cycle. In release 1.2 the
four delay SRAMs are clocked in 52.3% of the workload's cycles (1.41 mW each)
and the coefficient SRAM in 98.1% (2.64 mW), which saves 5.20 mW. The five new
gates and their enable logic add less than the clock tree gives back from the
shorter SRAM branches.

After the SRAMs, the registers are the largest group. Their 3.09 mW of
internal power is clock-pin energy, mostly of the FIR filter's and the
window's pipeline registers (960 registers, 1.27 mW), which are clocked in
98.1% of the cycles and whose bits change in about 2% of them on this
workload. Their clocks are already gated stage by stage by the filter's valid
strobes, and each load is a new channel's product that the next stage uses,
so the low change rate comes from the workload's data and no load is
discarded. No cause of waste was shown there, and nothing else was changed.

The change
----------

Each collar's gate (``u_mem_gate``) drives the pin buffer beside its SRAM,
and the wire from the early tap feeds the gate. The clock-tree stage takes
the gate's clock pin off the tree before it is built and hangs it on the tap
that brings the SRAM's pin nearest to 50 ps ahead of the registers' mean,
with the gate's delay included; within 10 ps of that target the shorter wire
wins. The registers' tree is built with clusters of 30 sinks, whose mean
arrival at placement (308.5 ps) lies 3.4 ps from release 1.0's (305.1 ps), and
the stage stops if the two are more than 15 ps apart.

``make sram-clock-arrival`` gives, from the partition's sign-off netlist and
parasitics:

::

  SS registers: 3789, late arrival 289.7 to 310.8 ps, mean 302.4 ps
  SS u_coef.u_mem/clk: late arrival 237.8 ps, 64.7 ps ahead of the registers' mean
  SS u_dly0.u_mem/clk: late arrival 231.2 ps, 71.3 ps ahead of the registers' mean
  SS u_dly1.u_mem/clk: late arrival 241.3 ps, 61.1 ps ahead of the registers' mean
  SS u_dly2.u_mem/clk: late arrival 242.4 ps, 60.1 ps ahead of the registers' mean
  SS u_dly3.u_mem/clk: late arrival 232.8 ps, 69.7 ps ahead of the registers' mean
  SS u_dly0.u_mem_gate.u_icg/ENA: setup slack 183.9 ps, hold slack 358.6 ps
  FF registers: 3789, late arrival 148.4 to 166.2 ps, mean 158.0 ps
  FF u_dly1.u_mem/clk: late arrival 121.7 ps, 36.3 ps ahead of the registers' mean
  FF u_coef.u_mem_gate.u_icg/ENA: setup slack 643.6 ps, hold slack 154.2 ps

Release 1.0's partition gave 52.8 to 75.7 ps ahead at SS and 33.7 to 48.9 ps
at FF by the same script. The worst enable slack of the five gates is the one
shown at each corner.

The top is release 1.1's routed top. Read with the new abstract, 141 of its
nets break rules against the new partition's shapes near the partition edges
(401 markers of the router's checker, 0 with release 1.0's abstract).
``flow/top_abstract_eco.tcl`` takes those nets' wires off, routes them again
incrementally and checks that no marker is left; the router moved 15
neighbouring nets with them. ``flow/def_changes.py`` lists the 156 changed
nets against the 1.1 DEF, with no change of component, pin or supply wire,
and a second run of the stage gave the same DEF. The top's ``[frozen]`` table
names exactly these nets.

What failed on the way
----------------------

These runs were made on the development build before this run, and are not
recorded separately.

- With the gate in front of the SRAM, only the tree's root buffer was early
  enough for the target, and the tap's cost, which weighed 1 ps of arrival
  like 2 um of wire, took a nearer, later tap for ``u_dly0``: 14.9 ps ahead
  of the mean instead of 50. A miss beyond 10 ps now outweighs any wire.
- The partition's sign-off failed ``electrical`` (port_buffers:
  ``seq_frame`` met logic with no buffer). Placement repair had removed the
  only buffer behind the port, which ``buffer_ports`` had therefore left
  alone. The detailed-placement stage now buffers bare ports after repair.
- That change moved the placement, and the register tree came out with one
  more level: mean arrival 343.5 ps at the clock-tree stage against release
  1.0's 308.0 ps, which the frozen top's tree cannot follow. Trees built
  again in one session differed from fresh ones (232.2 ps where a fresh
  session gave 334.8 ps for the same settings), so the cluster size was
  chosen from fresh sessions (10: 295.2 ps, 20: 301.3 ps, 30: 308.5 ps) and
  fixed, with the check against release 1.0's mean.
- The first top configuration named the 1.1 DEF both as the start of its
  ``[frozen]`` table and as its final layout, which the sign-off command
  refuses. The top's DEF is now written again with the new abstract.
- The top's sign-off failed ``lvs`` with 7 shorts between top nets through
  the new partition's wires near its edges, which led to the ECO above.
- The proofs of mutants stopped on the release 1.2 tree (``u_coef.u_mem
  still reads a gated clock``). The proof model cuts each SRAM out with its
  read data free, so the gated clock pin is now left out with it.
- ``record`` failed until the new figures were written with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 016)
     - Release 1.2 (run 017)
   * - partition power, workload at TT, by the SRAM's Liberty
     - 22.17 mW
     - 16.91 mW (goal 18.0 mW)
   * - partition power in its sign-off run (1.2: with the IR floor)
     - 22.17 mW
     - 19.06 mW
   * - block power, each SRAM at 2 mW (partition taken as)
     - 147.9 mW (17.5 mW)
     - 148.7 mW (17.6 mW)
   * - block power by the SRAM's Liberty (top's own 7.9 mW, eight
       partitions)
     - 185.2 mW
     - 143.2 mW
   * - static IR drop, partition / top
     - 0.235% / 0.766%
     - 0.183% / 0.770%
   * - setup slack at SS, partition / top
     - +43.1 / +6.0 ps
     - +64.2 / +6.6 ps
   * - hold slack at FF, partition / top
     - +9.2 / +3.4 ps
     - +10.5 / +3.5 ps
   * - flat timing, setup at SS / hold at FF, all modes
     - +6.5 / +3.4 ps
     - +6.9 / +3.2 ps
   * - flat timing, boundary paths in func, setup at SS / hold at FF
     - +170.2 / +42.3 ps
     - +141.1 / +39.4 ps
   * - top registers to partition mean on boundary paths, SS / FF
     - 15.5 / 11.0 ps
     - 25.7 / 10.2 ps
   * - partition clock latency, sign-off, SS / FF
     - 271.8 / 148.9 ps
     - 278.3 / 146.1 ps
   * - SRAM pins ahead of the registers' mean, SS / FF
     - 52.8 to 75.7 / 33.7 to 48.9 ps
     - 60.1 to 71.3 / 36.3 to 41.7 ps
   * - port-register skew at SS, func and bist, partition / top
     - 5.0 / 12.7 ps
     - 7.9 / 13.1 ps
   * - partition cells at synthesis / placed, cell area
     - 15,024 / 17,889, 2,897.6 um2
     - 15,046 / 17,806, 2,885.8 um2
   * - top cells at synthesis / placed, cell area
     - 25,846 / 39,076, 5,459.0 um2
     - 25,846 / 39,076, 5,459.0 um2
   * - top: cells added / removed / moved, nets routed again
     - 173 / 8 / 0, 341 (ECO of 1.1)
     - 0 / 0 / 0, 156
   * - mutants caught (all, control), partition / top
     - 90.0%, 95% / 93.3%, 90%
     - 90.0%, 95% / 93.3%, 90%
   * - coverage (lines, branches), partition / top
     - 100%, 100% / 99.4%, 98.9%
     - 100%, 100% / 99.4%, 98.9%

The partition's register tree reaches its registers 6.5 ps later at SS than
release 1.0's in the sign-off runs, and the frozen top's tree cannot follow,
so the skew of the top's boundary registers to the partition's mean rose to
25.7 ps against the 30 ps limit, and the boundary paths lost 29.1 ps of setup
slack, with 141.1 ps left.

Hand-off
--------

The hand-off folder has 42 files with their SHA-256 in ``MANIFEST.txt``,
which names commit 6f26926, this record and the two release verdicts. The
views agree with the routed layouts and netlists in 14 of 14 checks, and the
check fails when the SS model is given as the fast one. Every file of both
levels is new, and the GDS files handed over are those that the sign-off
command judged::

  18554dbb646c3a796f1974ec191578943895647dc7bb1405e71c7bbda09f0303  cwd_partition/cwd_partition.gds
  c972f75fa138d4ec3763a18313278a126c927018fb9742ec86dd8fa14934f4c8  cwd_top/cwd_top.gds

The stand-alone constraints give, from the hand-off folder alone, the same
worst setup, hold and totals as the project's constraints in all 18
sessions. Output paths lose the timer's reconvergence credit at the reference
register, at most 24.9 ps (top, ``shift``, FF), and the FF constraints read as
SS fail the comparison::

  session               setup ref/hand-off   hold ref/hand-off   output setup, hold change
  PASS  partition_func_SS     63.9    63.9      28.4   28.4     -11.1  -11.1
  PASS  partition_func_FF    276.4   276.4      10.5   10.5      -4.9   -4.9
  PASS  top_func_SS            6.9     6.9      29.2   29.2     -17.6  -17.7
  PASS  top_func_FF          145.5   145.5       3.2    3.2     -10.2  -10.1
  PASS  top_shift_FF         857.9   857.9       3.2    3.2     -24.9  -10.1
  PASS  stand-alone constraints: 0 sessions differ
  FAIL  top_func_SS            6.9  -220.2      29.2 -232.0    -285.3  289.8  (FF constraints read as SS)

The first ``make handoff`` stopped at the manifest: the default path of the
partition's layout was absolute, and the manifest looks the judged GDS up by
the sign-off report's relative path. The hand-off above was written with the
relative path given on the command line, at the same commit and build, and a
later commit makes it the default.

Not checked here, as in runs 014 and 016: no chip-level session placed or
timed the top from its abstract and timing models alone.
