Run 019: release 1.4
====================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a shallow clone of commit
08aecdd with an empty build folder and the locked limits beside it, and
``make handoff RUN_RECORD=runs/019-release-1.4.rst`` followed on the same
build. The run wrote the earlier releases' source trees from the reverse
patches, rebuilt releases 1.0 to 1.3 and compared their GDS with the released
files, made the revision register on the spares of release 1.3's routed top,
signed off the partition (release 1.3's) and the new top with the release
bars, and ran every own check. This commit is release 1.4.

The lock item passed at both levels (2 of 2 items), and the record item at
both (17 and 19 items) against the figures committed before the run, the top's
from the recording run of commit 08aecdd. The top's ``frozen`` item held
ports, pins, pin order, outline, placement, base layers and clock tree against
release 1.3's routed top (7 of 7 items), and its goals allowed no added,
removed, moved or resized cell and 21 rerouted nets. ``equiv`` proved the
routed 1.4 netlist, spares included, equal to the synthesized 1.4 RTL, and
the gate-level bench passed on it. The routed layout checks passed at both
levels (54 items for the partition, 93 for the top with the stage's list of
used spares), the partition's check without the spare rule failed on the
unchained spare flops, and the top's check with ``spare_g025_sdfh_1`` listed as
used failed on that flop, as both must. The four-state reset runs passed at
both levels, the 80 forced-fault BIST runs of the top and the 10 of the
partition each named their macro, the latency paths measured 2 cycles for the
strobe and the partial sum on the RTL and on the routed netlist, the proofs
and their controls ended as expected, and the SRAM clock arrivals are those of
run 018 (gate enable slack 183.7 ps at SS). Flat timing across both levels
gives +6.8 ps setup at SS and +3.5 ps hold at FF in func and bist (+7.7 and
+3.2 ps in run 018), +141.4 ps and +39.5 ps on the boundary paths, and a
boundary skew of 25.7 and 10.2 ps, unchanged. ``make revision-mutants``, run
on this build after the run, caught all 27 mutants of the register with the
``config`` run (20 s).

::

  PASS cwd_partition: ... with the write time 2026-12-26T03:43:12 in 158 records has the released SHA-256 025ee715ac271ec3
  PASS cwd_top: ... with the write time 2026-12-26T03:45:42 in 202 records has the released SHA-256 fed2bf8c001cd478
  PASS cwd_top_eco: ... with the write time 2026-12-26T10:35:39 in 203 records has the released SHA-256 f622d4cd875dce77
  PASS cwd_partition: ... with the write time 2026-12-26T14:46:21 in 158 records has the released SHA-256 18554dbb646c3a79
  PASS cwd_top_12: ... with the write time 2026-12-26T14:47:14 in 199 records has the released SHA-256 c972f75fa138d4ec
  PASS cwd_partition_13: ... with the write time 2026-12-26T20:26:53 in 160 records has the released SHA-256 1fb9c9ebf01c62a5
  PASS cwd_top_13: ... with the write time 2026-12-26T20:27:14 in 199 records has the released SHA-256 4674ff537553464a
  revision: 10 spares of groups g020 g021 g025 g026, 29 pins moved, 21 nets changed (8 new)
  revision: 0 violations left by the router on the changed nets
  revision: check_drc found 0 markers on changed nets and 0 elsewhere
  revision: components, pins, special nets and 40914 other nets byte for byte those of release 1.3; 21 nets changed (8 new), 29 pins moved
  revision: bist FF hold on 43 endpoints behind 21 changed nets, worst predicted 21.8 ps at u_decoder.token_i[18]$_DFF_P_/D, 0 failing
  revision: bist SS setup on 43 endpoints behind 21 changed nets, worst predicted 49.8 ps at u_decoder.token_i[4]$_DFF_P_/D, 0 failing
  revision: func FF hold on 43 endpoints behind 21 changed nets, worst predicted 21.8 ps at u_decoder.token_i[18]$_DFF_P_/D, 0 failing
  revision: func SS setup on 43 endpoints behind 21 changed nets, worst predicted 49.8 ps at u_decoder.token_i[4]$_DFF_P_/D, 0 failing
  SIGNOFF PASS cwd_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cwd_top: 31 passed; not applicable: antenna, rebuilt, faults
  revision: the sign-off allows the stage's 21 changed nets
  revision: build/cwd_top_14/repeat/final.def equals build/cwd_top_14/layout/final.def, 24cde65edb46a398
  layers: 17 base layers equal; 13 metal layers differ: M1 drawing 19/0 (shapes +8), M2 drawing 20/0 (xor 117 polygons), V
    ...
  layout check broken (top 1.4): a spare flop listed as used fails the scan rules while off the chains, as it must
  PASS used: the 10 used spares drive their listed nets, every input off its tie net
  spare check broken (top 1.4): a used spare that drives no net fails the check, as it must
  gds layers broken: a spare moved by one site fails the comparison on the base layers, as it must
  scan flush: 36 chains pass
  scan capture: 40 collars pass
  sram gate check: 13 passed, 0 failed; 2908645 enabled cycles checked
  make signoff: exit 0 after 76 min; make handoff: exit 0 after 306 s, 46 files

``make handoff`` wrote the 1.4 views from this run's sign-off folders: all 14
view checks passed, and a copy with the slow view as the fast one failed, as
it must; the 18 sessions timed from the hand-off folder alone
equal flat timing, and the stand-alone constraints give output paths up to
25.1 ps less slack (24.3 ps in run 018). The hand-off adds
``cwd_top_used_spares.tsv`` and ``cwd_top_layers.txt`` (46 files). After the
run, the partition's 18 files were compared with release 1.3's manifest
(``releases/handoff-1.3-partition.txt``): all equal, the parasitics with run
018's extraction date. The top's GDS has SHA-256 70d47e2b... with the write
time 2026-12-26T23:58:15 (``releases/gds-1.4.txt``).

The insertion point
-------------------

The read path of ``REVISION`` can join the design at the decoder's register
read mux, where every other register's read data enters ``token_i``, or one
stage later in the output buffer from a registered decode of the reply's
address. The stage timed the first on the routed 1.3 top before any RTL was
written: ``token_i[2]`` and ``token_i[8]`` had 156.4 ps and 137.4 ps of setup
slack at SS in run 018, and the estimated change left every endpoint behind
the changed nets positive in ``func`` and ``bist`` at SS and FF. The RTL is
therefore one case of the read mux, and ``equiv`` and ``rtl`` compare like
registers. The later point would have needed a spare flop, its clock from a
leaf of the tree and a scan ECO.

The netlist of release 1.3 drives each of the two read data registers from an
inverter whose input is high at address 0x0A whatever the other registers
hold, since 0x0A read zero. Each inverter's output moves to a spare OAI21 that
takes the inverter's input on B and the two mismatch terms on A1 and A2, so the
register's D is the old value at every other address and one at 0x0A. The
high nibble's mismatch (``addr[7:4]`` not zero) is a net of the read mux
already; the low nibble's comes from two NOR2 of the differing bits and a
NAND2. The plan simulates every net behind the eight address registers over
all 256 addresses, with the other inputs drawn at random eight times, and
finds 2 nets giving the high nibble's mismatch and 6 to 11 giving each bit or
its complement. Each shared net is tapped through a spare buffer, or through
an inverter where the complement is at hand, within 12 um of one of its pins.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Group
     - Function in the change
     - Input nets
     - Drives
   * - ``spare_g020_buf_2``
     - g020
     - tap buffer
     - ``net10651``
     - ``revision_bit3``
   * - ``spare_g021_oai21_1``
     - g021
     - read data register D (bit 8)
     - ``revision_low``, ``revision_high``, ``_13098_``
     - ``_13099_``
   * - ``spare_g025_buf_1``
     - g025
     - tap buffer
     - ``_07006_``
     - ``revision_high``
   * - ``spare_g025_buf_2``
     - g025
     - tap buffer
     - ``net10724``
     - ``revision_bit2``
   * - ``spare_g025_inv_1``
     - g025
     - tap inverter
     - ``net10123``
     - ``revision_bit0``
   * - ``spare_g025_inv_2``
     - g025
     - tap inverter
     - ``net17666``
     - ``revision_bit1``
   * - ``spare_g025_nand2_1``
     - g025
     - low nibble differs
     - ``revision_low_32``, ``revision_low_10``
     - ``revision_low``
   * - ``spare_g025_nor2_1``
     - g025
     - both bits of a low pair match
     - ``revision_bit1``, ``revision_bit0``
     - ``revision_low_10``
   * - ``spare_g025_nor2_2``
     - g025
     - both bits of a low pair match
     - ``revision_bit3``, ``revision_bit2``
     - ``revision_low_32``
   * - ``spare_g026_oai21_1``
     - g026
     - read data register D (bit 2)
     - ``revision_low``, ``revision_high``, ``_13071_``
     - ``_13072_``

Timing before and after
-----------------------

Before routing, the stage loads the routed 1.3 top with the top's own
extraction, times the 43 endpoints behind the 21 changed nets, then estimates
every net's wire from the placement before and after the patch; the predicted
slack is the routed slack moved by the estimated change. After routing, the
sign-off gives the figures of the right-hand columns.

.. list-table:: Endpoints behind the changed nets, setup at SS (func)
   :header-rows: 1

   * - Endpoint
     - Run 018
     - Predicted
     - Run 019
   * - ``u_decoder.token_i[4]$_DFF_P_/D``
     - +77.5 ps
     - +49.8 ps
     - +78.0 ps
   * - ``u_decoder.token_i[7]$_DFF_P_/D``
     - +83.9 ps
     - +62.4 ps
     - +86.0 ps
   * - ``u_decoder.token_i[8]$_DFF_P_/D``
     - +137.4 ps
     - +59.9 ps
     - +99.6 ps
   * - ``u_decoder.token_i[10]$_DFF_P_/D``
     - +99.9 ps
     - +67.5 ps
     - +100.2 ps
   * - ``u_decoder.token_i[6]$_DFF_P_/D``
     - +125.9 ps
     - +125.4 ps
     - +101.7 ps
   * - ``u_decoder.token_i[2]$_DFF_P_/D``
     - +156.4 ps
     - +69.8 ps
     - +105.3 ps
   * - ``u_decoder.token_i[9]$_DFF_P_/D``
     - +105.6 ps
     - +83.1 ps
     - +106.3 ps
   * - ``u_decoder.token_i[11]$_DFF_P_/D``
     - +107.3 ps
     - +85.0 ps
     - +108.5 ps
   * - ``u_decoder.token_i[1]$_DFF_P_/D``
     - +117.3 ps
     - +85.4 ps
     - +117.8 ps
   * - ``u_decoder.u_nco_gate.u_icg/ENA``
     - +138.2 ps
     - +122.9 ps
     - +138.1 ps

.. list-table:: Endpoints behind the changed nets, hold at FF (func)
   :header-rows: 1

   * - Endpoint
     - Run 018
     - Run 019
   * - ``u_decoder.token_i[18]$_DFF_P_/D``
     - +20.9 ps
     - +20.9 ps
   * - ``u_decoder.token_i[17]$_DFF_P_/D``
     - +21.7 ps
     - +21.7 ps
   * - ``u_decoder.token_i[21]$_DFF_P_/D``
     - +21.8 ps
     - +21.8 ps
   * - ``u_decoder.token_i[22]$_DFF_P_/D``
     - +22.6 ps
     - +22.6 ps
   * - ``u_decoder.token_i[16]$_DFF_P_/D``
     - +23.8 ps
     - +23.8 ps
   * - ``u_decoder.token_i[19]$_DFF_P_/D``
     - +23.9 ps
     - +23.9 ps
   * - ``u_decoder.token_i[2]$_DFF_P_/D``
     - +79.7 ps
     - +101.6 ps
   * - ``u_decoder.token_i[8]$_DFF_P_/D``
     - +55.5 ps
     - +72.1 ps

The prediction was pessimistic by 35 to 40 ps on the two changed paths, and
the stage's extraction of release 1.3 (the top's views' parasitics) already
gives those paths 16 to 18 ps less than the sign-off's. It was optimistic on
one untouched path: ``token_i[6]`` lost 24.1 ps where 0.5 ps was predicted.
That path runs through ``net17666``, a copy of address bit 1 with ten loads
that the change taps through ``spare_g025_inv_2``. The router built the
whole net again, and its capacitance rose from 14.4 to 19.8 fF, where the
estimate added only the new branch; ``load_slew19584`` and the buffer behind it
take 27 ps longer. The endpoint keeps 101.8 ps. The ``bist`` figures equal the
``func`` ones for every endpoint listed. The top's worst paths are still the sample bus inputs against their
650 ps budget, as in run 018:

::

  setup at SS (func), worst paths of the top
      +5.9 ps  sb_data[109] (input port clocked by clk) -> u_input.in_data[109]$_DFF_P_
      +8.0 ps  sb_data[43] (input port clocked by clk) -> u_input.in_data[43]$_DFF_P_
      +8.2 ps  sb_data[103] (input port clocked by clk) -> u_input.in_data[103]$_DFF_P_
      +8.4 ps  sb_data[98] (input port clocked by clk) -> u_input.in_data[98]$_DFF_P_
  hold at FF (func)
      +3.8 ps  sb_data[5] (input port clocked by clk) -> u_input.in_data[5]$_DFF_P_
      +5.3 ps  sb_data[61] (input port clocked by clk) -> u_input.in_data[61]$_DFF_P_
      +5.4 ps  sb_data[70] (input port clocked by clk) -> u_input.in_data[70]$_DFF_P_

Layers and nets
---------------

``make gds-layers`` compares the top's GDS with release 1.3's (run 018's
SHA-256 after the write time is restored). Every base layer has the same
shapes; the layers that differ are metal and via layers from M1 to M7, where
the changed nets run. A copy of the 1.4 top with ``spare_g025_xor2_1`` moved
by one site fails on 14 base layers (``make gds-layers-broken``), and on the
development build the 1.2 and 1.3 tops compared the same way failed on 15,
since the spares replaced fillers.

::

  layer                   number  class    start shapes  final shapes  compared by              result
  M1 drawing                19/0  metal         8538789       8538797  xor in 70 windows        differs: shapes +8
  M2 drawing                20/0  metal         2558988       2559049  xor in 107 windows       differs: xor 117 polygons, 2.3750 um2, shapes +61
  V1 drawing                21/0  metal        12753115      12753123  xor in 70 windows        differs: xor 70 polygons, 0.0227 um2, shapes +8
  V2 drawing                25/0  metal         1169456       1169496  xor in 174 windows       differs: xor 174 polygons, 0.0564 um2, shapes +40
  M3 drawing                30/0  metal         2054421       2054561  xor in 126 windows       differs: xor 126 polygons, 1.8775 um2, shapes +140
  V3 drawing                35/0  metal          527152        527201  xor in 95 windows        differs: xor 95 polygons, 0.0410 um2, shapes +49
  M4 drawing                40/0  metal          936226        936346  xor in 75 windows        differs: xor 76 polygons, 7.8112 um2, shapes +120
  V4 drawing                45/0  metal          487171        487202  xor in 63 windows        differs: xor 63 polygons, 0.0363 um2, shapes +31
  M5 drawing                50/0  metal          558732        558769  xor in 33 windows        differs: xor 33 polygons, 1.7227 um2, shapes +37
  V5 drawing                55/0  metal          108907        108903  xor in 4 windows         differs: xor 4 polygons, 0.0031 um2, shapes -4
  M6 drawing                60/0  metal          135444        135429  xor in 5 windows         differs: xor 15 polygons, 2.6454 um2, shapes -15
  V6 drawing                65/0  metal          170782        170776  xor in 6 windows         differs: xor 6 polygons, 0.0061 um2, shapes -6
  M7 drawing                70/0  metal           15454         15445  xor in 3 windows         differs: xor 9 polygons, 0.2202 um2, shapes -9

  the 17 base layers (well to V0, SDT, LVT, BOUNDARY, REGIONS, DIEAREA): equal, compared as the same cells

The changed nets, with their pins and routed length before and after
(``revision_changes.txt``):

::

  net               kind              pins              routed length
  _07006_           changed           6 -> 7 pins       2.3 -> 11.7 um
  _13071_           changed           2 -> 3 pins       1.5 -> 37.5 um
  _13072_           changed           2 -> 2 pins       16.9 -> 19.6 um
  _13098_           changed           2 -> 3 pins       0.7 -> 22.9 um
  _13099_           changed           2 -> 2 pins       36.2 -> 23.6 um
  net10123          changed           7 -> 8 pins       31.2 -> 45.3 um
  net10651          changed           2 -> 3 pins       50.4 -> 58.1 um
  net10724          changed           7 -> 8 pins       20.0 -> 35.0 um
  net17666          changed           11 -> 12 pins     71.5 -> 82.3 um
  revision_bit0     new               0 -> 2 pins       0.0 -> 0.5 um
  revision_bit1     new               0 -> 2 pins       0.0 -> 3.4 um
  revision_bit2     new               0 -> 2 pins       0.0 -> 0.2 um
  revision_bit3     new               0 -> 2 pins       0.0 -> 28.3 um
  revision_high     new               0 -> 3 pins       0.0 -> 74.5 um
  revision_low      new               0 -> 3 pins       0.0 -> 75.3 um
  revision_low_10   new               0 -> 2 pins       0.0 -> 2.8 um
  revision_low_32   new               0 -> 2 pins       0.0 -> 2.5 um
  spare_g020_tie    changed           37 -> 36 pins     10.2 -> 10.2 um
  spare_g021_tie    changed           37 -> 34 pins     11.9 -> 11.6 um
  spare_g025_tie    changed           37 -> 27 pins     7.3 -> 5.8 um
  spare_g026_tie    changed           37 -> 34 pins     18.2 -> 17.4 um

.. image:: images/019-revision.png
   :width: 840
   :alt: crop of the spine between x 374 and 513 um with the used spares and the changed nets

The crop spans the spine between the partition rows (the grey bands above
and below) from x 374 to 513 um. The used spares are red, the two read data
registers black, the unused spares darker grey than the other cells, and the
changed nets' wires are drawn by layer (M2 blue, M3 green, M4 orange, M5
purple).

What failed on the way
----------------------

These runs were made on the development build before this run, and are not
recorded separately.

- The first build of the change rebuilt release 1.1's ECO with the new
  decoder: release 1.2's reverse patch was applied to the current sources,
  which now hold release 1.4's RTL, so releases 1.2 to 1.0 lost their own.
  Release 1.3's patch (``releases/1.3.patch``) now comes first, written from
  the sources of commit 5ac9779 and held to ``releases/sources-1.3.txt``.
- The stage's comparison with release 1.3's DEF failed on the regions' groups,
  whose members the DEF writer lists in the order it read them; groups are now
  compared as sets.
- The top's layout check stopped on a database with no routing layers, as
  one read from DEF is; the stage's last step sets the layers and supply
  connections as release 1.3's stage did.
- The first recording run of the 1.4 top found no layout: a rerun of the stage
  had removed the DEF meanwhile. The figures were written by a second
  recording run (commit 08aecdd).
- In CI (commit 475162a) one of the four timing sessions of the stage, which
  run at once, stopped while reading the run-time library copy that another
  session was writing; each session now writes its own (commit 246c988), and
  CI passed at that commit in 24.1 minutes beside a recording run.
- The stage's table of changed nets first gave routed lengths in thousands of
  um, since it read the offsets of a patch rectangle as a point; it now skips
  them.
