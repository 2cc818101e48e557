Run 018: release 1.3
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a shallow clone (one
commit of history) of commit 4cc745a with an empty build folder
and the locked limits beside it, and ``make handoff
RUN_RECORD=runs/018-release-1.3.rst`` followed on the same build. The run
wrote the earlier releases' source trees from the reverse patches, rebuilt
releases 1.0, 1.1 and 1.2 and compared their GDS with the released files,
put the spare cells into both routed levels of release 1.2, signed off the
partition and the top with the release bars, and ran every own check. This
commit is release 1.3.

The partition's goal item reads ``power_without_ir_floor_mw`` 16.915 (at
most 18), with the spares' leakage in it, and ``power_mw`` 19.065. The lock
item passed at both levels (2 of 2 items), and the record item at both (17
and 19 items) against the figures committed before the run. The routed
layout checks passed at both levels (54 items for the partition, 93 for the
top), and the partition's check without the spare rule failed on the 28
unchained spare flops, as it must. The four-state reset runs passed at both
levels, the 80 forced-fault BIST runs of the top and the 10 of the partition
each named their macro, the latency paths measured 2 cycles for the strobe
and the partial sum on the RTL and on the routed top's netlist, the wall
filter's proof and its control passed, the targets passed, and the SRAM
clock arrivals are those of run 017 (gate enable slack 183.7 ps at SS).

::

  PASS cwd_partition: ... final.gds with the write time 2026-12-26T03:43:12 in 158 records has the released SHA-256 025ee715ac271ec3
  PASS cwd_top: ... final.gds with the write time 2026-12-26T03:45:42 in 202 records has the released SHA-256 fed2bf8c001cd478
  PASS cwd_top_eco: ... final.gds with the write time 2026-12-26T10:35:39 in 203 records has the released SHA-256 f622d4cd875dce77
  PASS cwd_partition: build/cwd_partition/layout/final.gds with the write time 2026-12-26T14:46:21 in 158 records has the released SHA-256 18554dbb646c3a79
  PASS cwd_top_12: build/cwd_top_12/layout/final.gds with the write time 2026-12-26T14:47:14 in 199 records has the released SHA-256 c972f75fa138d4ec
  spares: 14 groups of 16 cells, 224 spares, 1.26% of 17811 placed cells
  spares: 0 violations left by the router on the tie nets
  spares: compare 1050 removed filler, 86 added filler, 224 added spare, 14 added net; 246780 components and 19948 nets unchanged
  abstract eco: 0 nets of the top conflict with the new abstract
  spares: 35 groups of 16 cells, 560 spares, 1.43% of 39084 placed cells
  spares: 26 registers in the waived boxes beyond 25 um, the farthest 27.99 um (spare_waived.tsv)
  spares: compare 2487 removed filler, 136 added filler, 560 added spare, 35 added net; 1049928 components and 40892 nets unchanged
  SIGNOFF PASS cwd_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  frozen       8 of 8 items passed (both levels)
  PASS  goals        8 of 8 items passed (both levels)
  PASS  lvs          7 of 7 items passed (both levels)
  PASS  equiv        6 of 6 items passed (both levels)
  spare check: PASS
  spare check broken (partition): a spare input cut from its tie net fails the check, as it must
  spare check broken (top): a group removed, the only one within reach of some registers, fails the check, as it must
  spares: build/cwd_top_13/repeat/final.def equals build/cwd_top_13/layout/final.def, 8274eebf0e850667
  layout check broken: without the spare prefix the spare flops fail the chain rule, as they must
  scan flush: 36 chains pass
  scan capture: 40 collars pass
  sram gate check: 13 passed, 0 failed; 2908645 enabled cycles checked
  make signoff: exit 0 after 56 min; make handoff: exit 0 after 197 s

The fold
--------

The patches of ``eco/`` (release 1.1: RTL, model, testbench, proof targets)
and ``rel12/`` (release 1.2: collar, SRAM model, flow) were applied to the
sources at commit 0a4c117, and each of the 14 folded files was compared byte
for byte with the copy that run 017's build had patched (``build/rel12/src``
of that run). All 131 source files of the tree equalled that copy, whose
SHA-256 list is committed as ``releases/sources-1.2.txt``, and the 1.1 and
1.0 trees of run 017 gave ``sources-1.1.txt`` and ``sources-1.0.txt``.
``make release-sources``, in CI and in this run, writes each earlier tree
from the current one through the reverse patches and holds it to its list;
checked against release 1.1's list, release 1.2's tree fails on its six
files. ``make release-1.2`` then built the partition and the top of release
1.2 from the folded tree to GDS with run 017's SHA-256, before any spare went
in, and does so again in this run.

Release 1.0's partition and top are built in release 1.0's tree and release
1.1's ECO is made there on that top, with release 1.1's tree beside it for the
synthesis of its top and its own checks. The design descriptions of the
earlier releases (``designs/*_10.json`` and the rest) name the tree's file
wherever it differs from the current one, and are checked in CI.

The spares
----------

``flow/spare_plan.py`` takes each level's placed netlist, picks the group's
cells (Boathook-CWD specification, section Spare cells), counts the free
filler sites of each region, and covers the registers with candidate groups
on a grid of spots, finer where registers are left out, dropping the groups
that others make redundant. A group's cells go on filler sites in two
adjacent rows within 12 um (partition) or 20 um (top). A site is taken only
where each pin has a via spot on a free M2 track with free M3 above, and
where no routed M1 or M2 comes nearer than the spacing to the cell's own
shapes, since the scan flop has its own M2 on five of its six tracks.
``flow/spare_eco.tcl`` removes the fillers under the groups, places the
spares and ties their inputs; ``flow/spare_splice.py`` writes a copy of the
layout in which every other net is special wiring, ``flow/spare_route.tcl``
routes the tie nets alone there (M2 to M4), and the splice puts their wiring
into the patched layout, which is filled again and checked for rule markers.
``flow/spare_compare.py`` holds every other component and net of the result
byte for byte to the start.

.. list-table:: Spares by region
   :header-rows: 1

   * - Level, region
     - Free filler sites (outside keep-outs)
     - Registers
     - Groups
     - Spares
   * - partition, between the SRAMs
     - 293,041 (248,676)
     - 2,281
     - 9
     - 144
   * - partition, above the SRAMs
     - 153,077 (119,653)
     - 1,508
     - 5
     - 80
   * - top, south strip
     - 502,414
     - 105
     - 3
     - 48
   * - top, spine
     - 434,601 (240,646)
     - 2,374
     - 16
     - 256
   * - top, channels
     - 368,270
     - 1,808
     - 9
     - 144
   * - top, north strip
     - 181,422
     - 858
     - 4
     - 64
   * - top, east region
     - 327,767 (289,548)
     - 916
     - 3
     - 48
   * - top, west region
     - 178,780
     - 0
     - 0
     - 0

A register counts in the region of its centre and a group in the region of
its own centre. The partition's farthest register is 19.92 um from a group
(``u_filter.high[1][19]``); in the top, 6,035 registers lie within 25.00 um
and 26 FIR registers in the north strip over ``u_part6`` up to 27.99 um. The
spares come to 1.26% of the partition's placed cells and 1.43% of the top's,
against the plan's expected 2% and 2 to 3%, because the cover needs no more
groups. The partition's abstract keeps release 1.0's pins, pin order, pin
shapes and outline (``make abstract-compare``), and the 1.2 top read with it
has no conflicting net, so the abstract ECO changed nothing.

.. image:: images/018-partition-spares.png
   :width: 600
   :alt: partition with its 14 spare groups and their 20 um reach

.. image:: images/018-top-spares.png
   :width: 840
   :alt: top with its 35 spare groups and their 25 um reach

Each red box is a group, drawn at least six pixels wide, each blue circle its
reach, and the dark grey marks are registers.

What failed on the way
----------------------

These runs were made on the development build before this run, and are not
recorded separately.

- The first routing of the tie nets left 42 M2 markers: the router does not
  keep clear of held special wiring over a spare's own M2 (the scan flop's,
  the full adder's and the XOR's inner wires), and only its final check
  reports them. The site test now also keeps existing M2 and M1 a spacing
  away from the cells' own shapes.
- In the top, 26 FIR registers in the north strip over ``u_part6`` had no
  group within 25 um. Groups over two rows, over four and over sixteen (the
  strip's height) found no site there with room for the two scan flops, since
  routed M2 covers the strip, so the spare check holds that box to 35 um and
  names each register beyond 25 um; the item is open in ``signoff/pending``.
- The partition's sign-off failed ``frozen`` (listed: 14 names that match no
  change). The sign-off command counts the spare cells as netlist and
  clock-tree changes but the new tie nets in ``nets_rerouted`` alone, so the
  generated ``except`` lists (``signoff/cwd_*_spares.toml``, written by
  ``flow/spare_frozen.py``) name the cells, and the goals allow as many added
  cells as spares and as many routed nets as tie nets. Fillers are in no
  item, so the removed fillers are listed by the stage's comparison instead.
- The routed partition's own check failed ``constrained`` on 28 unclocked
  register pins, the spare flops' tied clocks; the rule now names spare pins
  apart. The check could not read a configuration whose ``include`` is a list.
- ``make abstract-compare`` failed on pin order: the database read again from
  DEF lists the supply pins first, so the abstract's pins come in another
  order in the file. The comparison now takes the order of the pins along each
  edge, which the top sees, and still fails on two pins swapped.
- ``make sram-clock-arrival`` passed with a registers' mean of -inf, since the
  tied spare flops have no clock arrival. It now leaves them out by name,
  fails on any other register without an arrival, and fails on a non-finite
  figure.
- A first release run from a shallow clone of commit bb6f538, with
  ``--record`` beside ``--release`` to write the new top configuration's
  figures, stopped both sign-off runs at once ("CI and releases compare
  figures with the record; write it in a run of your own"), and its own
  checks then failed on the missing sign-off netlists (the latency paths).
  The top's figures were written by a recording run of their checks alone on
  the development build (commit 3a8be42).
- The release run from a fresh clone of 3a8be42 gave SIGNOFF PASS for the
  partition and failed the top on ``record`` alone: the recording run had
  left out the check that gives ``timed_endpoints``. That figure was recorded
  by a run of its own (commit 4cc745a), and this run started again from a
  fresh clone of that commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 017)
     - Release 1.3 (run 018)
   * - partition cells placed (registers, spares: gates, flops, tie cells)
     - 17,806 (3,789, none)
     - 18,030 (3,789; 182, 28, 14)
   * - top cells placed (registers, spares: gates, flops, tie cells)
     - 39,076 (6,061, none)
     - 39,636 (6,061; 455, 70, 35)
   * - cell area, partition / top
     - 2,885.8 / 5,459.0 um2
     - 2,914.8 / 5,528.9 um2 (spares 29.0 / 69.9 um2)
   * - utilization with macros, partition / top, sign-off
     - 57.82% / 81.09%
     - 57.99% / 81.13% (without spares 57.82% / 81.09%)
   * - partition utilization at the floorplan
     - 54.0%
     - 54.0%
   * - partition power, workload at TT, by the SRAM's Liberty
     - 16.914 mW
     - 16.915 mW (goal 18.0 mW)
   * - partition power in its sign-off run, with the IR floor
     - 19.064 mW
     - 19.065 mW
   * - leakage at TT, partition / top's own cells
     - 0.6522 / 0.0132 mW
     - 0.6523 / 0.0132 mW
   * - block power, each SRAM at 2 mW (partition taken as 17.6 mW)
     - 148.7 mW
     - 148.7 mW
   * - static IR drop, partition / top
     - 0.183% / 0.770%
     - 0.183% / 0.770%
   * - setup slack at SS, partition / top
     - +64.2 / +6.6 ps
     - +64.2 / +5.9 ps
   * - hold slack at FF, partition / top
     - +10.5 / +3.5 ps
     - +10.5 / +3.3 ps
   * - flat timing, setup at SS / hold at FF, all modes
     - +6.9 / +3.2 ps
     - +7.7 / +3.2 ps
   * - flat timing, boundary paths in func, setup at SS / hold at FF
     - +141.1 / +39.4 ps
     - +141.1 / +39.4 ps
   * - top registers to partition mean on boundary paths, SS / FF
     - 25.7 / 10.2 ps
     - 25.7 / 10.2 ps
   * - partition clock latency, sign-off, SS / FF
     - 278.3 / 146.1 ps
     - 278.3 / 146.1 ps
   * - SRAM pins ahead of the registers' mean, SS / FF
     - 60.1 to 71.3 / 36.3 to 41.7 ps
     - 60.1 to 71.3 / 36.3 to 41.7 ps
   * - wire capacitance, partition / top
     - 26.504 / 50.684 pF
     - 26.537 / 50.761 pF
   * - cells added / removed / moved, nets routed, partition
     - (new partition)
     - 224 / 0 / 0, 14 (spares and tie nets only)
   * - cells added / removed / moved, nets routed, top
     - 0 / 0 / 0, 156 (abstract ECO)
     - 560 / 0 / 0, 35 (spares and tie nets only)
   * - largest register-to-group distance, partition / top
     - 
     - 19.92 um / 25.00 um, and 27.99 um for 26 waived registers
   * - mutants caught at release (all, control), partition / top
     - 90.0%, 95% / 93.3%, 90%
     - 90.0%, 95% / 93.3%, 90%

The top's worst setup path is still the sample-bus input ``sb_data[109]``
into ``u_input.in_data[109]``, 0.7 ps shorter of slack than in run 017, and
its worst hold path lost 0.2 ps. Neither path's cells or wires changed; the
extraction now sees the tie wires and spare shapes near them (77 fF more wire
capacitance in the top, 34 fF in each partition). The partition's slack and
clock arrivals moved by less than 0.5 ps, and its tree and the top's
boundary skew are those of run 017.

Hand-off
--------

The hand-off folder has 44 files with their SHA-256 in ``MANIFEST.txt``,
which names commit 4cc745a, this record and the two release verdicts. Beside
the views of release 1.2 it holds ``cwd_partition_spares.tsv`` and
``cwd_top_spares.tsv``, every spare with its cell, place, orientation, group
and tie net. The views agree with the routed layouts and netlists in 14 of 14
checks, and the check fails when the SS model is given as the fast one. The
GDS files handed over are those that the sign-off command judged::

  1fb9c9ebf01c62a583b57110583835dc10c8c587431446dbad0a3ca0bb7fbf70  cwd_partition/cwd_partition.gds
  4674ff537553464aff03e007b96b7faacd8e7d80a1a50cf97bd79568b17e72a4  cwd_top/cwd_top.gds

The stand-alone constraints give, from the hand-off folder alone, the same
worst setup, hold and totals as the project's constraints in all 18
sessions, and the FF constraints read as SS fail the comparison. Output paths
lose at most 24.3 ps of the timer's reconvergence credit (top, ``shift``,
TT)::

  session               setup ref/hand-off   hold ref/hand-off   output setup, hold change
  PASS  partition_func_SS     63.9    63.9      26.9   26.9     -11.1  -11.1
  PASS  partition_func_FF    277.1   277.1      10.5   10.5     -15.1  -13.2
  PASS  top_func_SS            7.7     7.7      29.2   29.2     -17.6  -17.7
  PASS  top_func_FF          145.5   145.5       3.2    3.2     -10.1  -10.1
  PASS  top_shift_TT         809.1   809.1      14.6   14.6     -24.3  -12.9
  PASS  stand-alone constraints: 0 sessions differ

Not checked here, as in runs 014 to 017: no chip-level session placed or
timed the top from its abstract and timing models alone, and no metal-only
change has yet used a spare.
