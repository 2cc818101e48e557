Run 014: release 1.0
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a fresh clone at commit
69f4dcb with an empty build folder, and ``make handoff
RUN_RECORD=runs/014-release-1.0.rst`` followed on the same build. Both levels
give SIGNOFF PASS with the release bars, every own check passed, and the
hand-off folder was written with its manifest. This commit is release 1.0.

::

  SIGNOFF PASS cwd_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  scan flush: 36 chains pass
  scan capture: 40 collars pass
  scan capture broken: every fault found in its collar
  make signoff: exit 0, 59.6 minutes; make handoff: 3.3 minutes

The clone has no locked limits beside it, so its lock check had nothing to
compare. ``signoff lock`` in the working copy, whose locked files are the
same, gave LOCK PASS (0 of 2 locked files missing or changed). A release run
of each level on the run 013 build in the working copy, made while the
hand-off scripts were written, also gave SIGNOFF PASS, with the lock compared.

Every figure equals run 013's, except the partition's mutant score, and
``make doc-pictures`` on this build drew the three layout pictures of the
README byte for byte as committed. At a
release the sign-off command counts the design's own bench only, so the two
``u_dly2`` collar mutants that the capture bench catches survive again, and
the score is 90.0% of all mutants (96.7% with the capture bench in run 013).
Its bar is 85%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, SS
     - +43.1 ps
     - +7.4 ps
   * - hold slack, FF
     - +9.2 ps
     - +3.0 ps
   * - flat timing, setup at SS / hold at FF, all modes
     -
     - +6.4 / +3.7 ps
   * - flat timing, paths across the partition boundary
     -
     - +169.6 / +41.6 ps
   * - static IR drop
     - 0.235%
     - 0.766%
   * - power (workload, TT)
     - 22.17 mW
     - 147.8 mW
   * - cells at synthesis / placed
     - 15,024 / 17,889
     - 25,655 / 38,911
   * - die area
     - 17,316 um2
     - 177,927 um2
   * - mutants caught (all, control)
     - 90.0%, 95%
     - 93.3%, 90%
   * - coverage (lines, branches)
     - 100%, 100%
     - 99.4%, 98.8%
   * - path latencies (strobe, partial sum)
     -
     - 2 cycles each, 0 apart

Hand-off
--------

The top now has views of its own. Its LEF abstract and its three timing
models have the 249 signal pins of its routed DEF and netlist with the same
directions, and the abstract's size is the die's. Each model was written
with its corner alone, and every clocked output (88 at the top, 44 in the
partition) has its clock to output ordered FF < TT < SS. Given the SS model
as the fast one, the check fails on all 88 outputs of the top.

Each level's constraints were resolved to numbers at SS, TT and FF. A
session per mode and corner read only the hand-off netlists, parasitics and
constraints (both levels flat for the top), and its worst setup, hold and
totals equal the same session with the project's constraints, and at SS and
FF the flat timing of this run. Inputs agree to the path. Outputs lose the
reconvergence credit that the timer gives a capture at the reference
register, at most 25.8 ps (top, ``shift``, TT), and at the top they keep
46.3 ps or more of setup slack and 46.4 ps or more of hold slack.
Constraints of FF given as SS fail the comparison.

::

  session               setup ref/hand-off   hold ref/hand-off   output setup, hold change
  PASS  partition_func_SS     43.0    43.0      23.1   23.1      -9.8   -9.8
  PASS  partition_func_FF    294.1   294.1       9.2    9.2      -4.8   -4.9
  PASS  top_func_SS            6.4     6.4      23.1   23.1     -17.6  -17.5
  PASS  top_func_FF          146.3   146.3       3.7    3.7     -10.1  -10.1
  PASS  top_shift_TT         809.1   809.1      15.0   15.0     -25.8  -12.9
  PASS  stand-alone constraints: 0 sessions differ
  FAIL  top_func_SS            6.4  -219.5      23.1 -230.8    -283.4  290.3  (FF constraints read as SS)

The manifest names commit 69f4dcb and this record, the two release verdicts,
and the SHA-256 of both GDS files as sign-off read them, which equal the
handed ones. Its 42 file hashes check with ``sha256sum -c``.

Not checked here: no chip-level session placed or timed the top from its
abstract and timing models alone, and the TT constraints have no sign-off
flat timing to compare with, only the session with the project's
constraints.
