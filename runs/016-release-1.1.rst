Run 016: release 1.1
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a fresh clone at commit
3f03f1d with an empty build folder and the locked limits beside it, and
``make handoff RUN_RECORD=runs/016-release-1.1.rst`` followed on the same
build. The run rebuilt release 1.0 and compared its GDS with the released
files, applied the ECO of release 1.1 to the routed top, signed off the
partition and the ECO top with the release bars, and ran every own check on
the ECO layout and in the patched tree. This commit is release 1.1.

::

  PASS cwd_partition: ... final.gds with the write time 2026-12-26T03:43:12 in 158 records has the released SHA-256 025ee715ac271ec3
  PASS cwd_top: ... final.gds with the write time 2026-12-26T03:45:42 in 202 records has the released SHA-256 fed2bf8c001cd478
  SIGNOFF PASS cwd_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  frozen       7 of 7 items passed
  PASS  goals        7 of 7 items passed
  scan flush: 36 chains pass
  scan capture: 40 collars pass
  scan capture broken: every fault found in its collar
  proofs/history_gates.toml: 8 of 8 cases as expected
  proofs/frame_rule.toml: 3 of 3 cases as expected
  proofs/bist_waiting.toml: 7 of 7 cases as expected
  clip relay proof: 5 of 5 cases as expected
  eco mutants: 154 tried, 153 caught, 1 answered by a proof, 0 survive, 0 errors; unmutated: 14 of 14 runs pass
  release 1.0 broken: a changed GDS fails the comparison, as it must
  make signoff: exit 0, 60.2 minutes; make handoff: exit 0, 2.5 minutes

The lock item passed at both levels (2 of 2 and 1 of 1 items). The
four-state reset runs (unknown, all ones, random) passed at both levels in
the patched tree, the 80 forced-fault BIST runs of the top and the 10 of the
partition each named their macro, the latency paths measured 2
cycles for the strobe and the partial sum on the patched RTL and on the ECO
netlist, with the read latency 26 and the output latency 161 cycles, and the
targets that the sign-off command does not measure passed. ``make
eco-picture`` on this build drew the ECO crop of run 015 byte for byte as
committed.

The continuous-integration script ran on a clean clone of the same commit
with an empty home folder, beside this run on the same machine, and passed in
36.6 minutes. An earlier release run at commit 856c5bd, before the two new
proofs were among the own checks, also passed with the same figures, in 42.5
minutes. A release run at commit 8c8bbe2 was cut off by the machine's
shutdown before its end; 3f03f1d differs from it in documents only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - ECO top
     - ECO top, run 015
   * - setup slack, SS, all modes
     - +43.1 ps
     - +6.0 ps
     - +6.0 ps
   * - hold slack, FF, all modes
     - +9.2 ps
     - +3.4 ps
     - +3.4 ps
   * - flat timing, setup at SS / hold at FF, all modes
     -
     - +6.5 / +3.4 ps
     - +6.5 / +3.4 ps
   * - flat timing, boundary paths in func, setup at SS / hold at FF
     -
     - +170.2 / +42.3 ps
     -
   * - port-register skew at SS, func and bist
     - 5.0 ps
     - 12.7 ps
     -
   * - port-register skew, all registers in shift (limit 500 ps)
     - 12.8 ps
     - 21.8 ps
     -
   * - ECO: cells added / removed / moved, nets rerouted
     -
     - 173 / 8 / 0, 341
     - 173 / 8 / 0, 341
   * - static IR drop
     - 0.235%
     - 0.766%
     - 0.766%
   * - power (workload, TT)
     - 22.17 mW
     - 147.9 mW
     - 147.9 mW
   * - cells at synthesis / placed
     - 15,024 / 17,889
     - 25,846 / 39,076
     -
   * - cell area
     - 2,897.6 um2
     - 5,459.0 um2
     - 5,459.0 um2
   * - mutants caught (all, control)
     - 90.0%, 95%
     - 93.3%, 90%
     -
   * - coverage (lines, branches)
     - 100%, 100%
     - 99.4%, 98.8%
     -

The sign-off command's summary figure ``port_skew_ns`` is the worst over the
three modes. Version 1.6d, which this run used, also reports ``shift``, where
every scanned register is a port register under a 500 ps limit, so the
summary gives 12.8 ps for the partition and 21.8 ps for the top, against
5.0 ps and 12.7 ps in run 014. The ``func`` and ``bist`` items at SS, which
hold the 50 ps limit, give the same 5.0 ps and 12.7 ps as release 1.0.

The new proofs
--------------

``make proof-bist`` proves the memory-test controller's two surviving
mutants (``waiting`` set on the wrong start edge, and ``waiting`` stuck at 1)
equal to the design for every input after a reset of four cycles and of two,
and its controls differ after a reset of one cycle and for a mutant that the
bench catches. ``make proof-frame`` proves at the top the frame rule that the
history proofs assume, for all eight partitions, and its two controls break
it. The proofs' notes (Equivalence proofs of mutants, sections The frame rule
at the top and The memory-test controller) give the models and assumptions.

::

  PASS start_edge: proved by pdr, expected proved, 643 s
  PASS stuck_waiting: proved by pdr, expected proved, 603 s
  PASS start_edge_reset2: proved by pdr, expected proved, 529 s
  PASS stuck_waiting_reset2: proved by pdr, expected proved, 582 s
  PASS start_edge_reset1: fails (an output differs in cycle 76) by pdr, expected fails, 36 s
  PASS stuck_waiting_reset1: fails (an output differs in cycle 76) by pdr, expected fails, 34 s
  PASS caught_begin: fails (an output differs in cycle 9) by bmc3, expected fails, 41 s

The sign-off command still counts these two mutants, the wall filter's
addend bit 5 and a history clock gate among the top's survivors, since its
own check has no rule on the reset length or the frame strobe.

Hand-off
--------

The hand-off folder has 42 files with their SHA-256 in ``MANIFEST.txt``,
which names commit 3f03f1d, this record and the two release verdicts. The
views agree with the routed layouts and netlists in 14 of 14 checks (249 top
pins, 80 partition pins, abstract sizes equal to the dies, clock to output
ordered FF < TT < SS at every clocked output), and the check fails when the
SS model is given as the fast one. All 17 of the partition's files equal
release 1.0's, and a copy with one changed netlist fails that comparison.
The GDS files handed over are those that the sign-off command judged::

  025ee715ac271ec33c1010c491ce8ece60ae9b343c7e884453d0d4773acb4fd8  cwd_partition/cwd_partition.gds
  f622d4cd875dce77fe192283556955d5e9520b7aadaf9f5ac87442bd31dbc886  cwd_top/cwd_top.gds

The stand-alone constraints give, from the hand-off folder alone, the same
worst setup, hold and totals as the project's constraints in all 18 sessions
(two levels, three modes, three corners). Output paths lose the timer's
reconvergence credit at the reference register, at most 24.9 ps (top,
``shift``, FF; 25.8 ps in run 014), and the FF constraints read as SS fail
the comparison::

  session               setup ref/hand-off   hold ref/hand-off   output setup, hold change
  PASS  partition_func_SS     43.0    43.0      23.1   23.1      -9.8   -9.8
  PASS  partition_func_FF    294.1   294.1       9.2    9.2      -4.8   -4.9
  PASS  top_func_SS            6.5     6.5      23.1   23.1     -17.7  -17.7
  PASS  top_func_FF          145.3   145.3       3.4    3.4     -10.3  -10.2
  PASS  top_shift_FF         857.9   857.9       3.4    3.4     -24.9  -10.2
  PASS  stand-alone constraints: 0 sessions differ
  FAIL  top_func_SS            6.5  -219.7      23.1 -231.8    -285.6  289.5  (FF constraints read as SS)

Not checked here, as in run 014: no chip-level session placed or timed the
top from its abstract and timing models alone.
