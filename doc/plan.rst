Boathook-CWD specification
==========================

Boathook-CWD is the receive beamformer for continuous-wave Doppler. It delays,
filters and sums 128 channels into one beam, mixes the beam to baseband and
decimates it to 24-bit I/Q at 122.07 kS/s. It is built in ASAP7 as eight
copies of one hardened partition, ``cwd_partition``, under the top level
``cwd_top``. Each partition serves one lane of 16 channels and holds five
256 x 128 SRAMs. The top holds no SRAM.

This document is the specification that the RTL, the reference model and the
testbenches are written from. The ports and registers, and what happens where
requests meet, are in the Boathook-CWD interface reference.

Clocking, reset and modes
-------------------------

There is one clock, ``clk``, at 1.0 GHz. The ADC sample clock is ``clk``/16,
so a frame is 16 cycles and each lane carries one channel in every cycle.
There are no other clocks and no clock-domain crossings. The only
asynchronous input is ``rst_n``, outside scan mode. ``tst_bist_en`` is a static test input but
is synchronized as well, because it starts the memory test.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - Held by case analysis
     - Timed paths
   * - ``func``
     - 1.0 ns
     - ``tst_mode`` = 0, ``tst_scan_en`` = 0, ``tst_bist_en`` = 0
     - functional and configuration
   * - ``shift``
     - 10.0 ns
     - ``tst_mode`` = 1, ``tst_bist_en`` = 0
     - scan shift, capture and the switch of ``tst_scan_en``, and ``rst_n``
       into the reset distribution register
   * - ``bist``
     - 1.0 ns
     - ``tst_mode`` = 0, ``tst_scan_en`` = 0, ``tst_bist_en`` = 1
     - BIST engines, collars, configuration reads

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Timing is
signed off at SS (0.63 V, 100 C) and FF with 5% on-chip variation. The SRAM
has a typical view only, which is used at SS and FF with a 10% derate on the
macro's delays. The derate scales its clock-to-output delay but leaves its
setup and hold checks at their typical values, so setup slack at SS and hold
slack at FF on the SRAM paths are estimates.

Reset
~~~~~

``rst_n`` is asynchronous and active low. In the west region it passes a
two-stage synchronizer (``cwd_sync``) and two distribution registers, and
reaches every region of the top and every partition's ``rst_n`` pin as a
synchronous, active-low reset. Each partition registers its ``rst_n`` once
more before use. In ``tst_mode`` the synchronizer is bypassed and ``rst_n``
drives the distribution registers directly, so in ``shift`` it is a
synchronous tester input with the test pins' budget and a hold check, while
in ``func`` and ``bist`` its path to the synchronizer has a maximum delay of
1 ns and no hold check.

.. list-table:: Reset distribution
   :header-rows: 1

   * - Register
     - Cycles after ``rst_n`` is sampled
   * - synchronizer, first and second stage
     - 1, 2
   * - distribution register, west region
     - 3
   * - region reset registers (south strip, spine, east, west) and the
       partition ``rst_n`` drivers
     - 4
   * - partition local reset register
     - 5

Control registers and every register with a recursive update are reset
synchronously. These are the state machines, counters, valid bits, sticky
bits, configuration registers, the NCO phase, the CIC integrators and combs,
the FIR history, the wall-filter state and the decimation counters. Pure
pipeline registers are not reset. Every clock gate is held open while its
local reset is asserted, so a register behind a closed gate is still reset.

The minimum reset is ``rst_n`` low at four consecutive rising edges of
``clk``. That covers one cycle of sampling uncertainty in the synchronizer,
one cycle in which the gates open and one in which every reset register
loads, with one cycle of margin. The pipeline depth does not add to it,
because each stage holds its own reset.

The sample bus and ``dop_ready`` are ignored while the logic behind them is
in reset. After the first edge at which ``rst_n`` is sampled high, the
beats sampled at the next seven edges are ignored, and the beat sampled at the
eighth is the first that is accepted. ``dop_valid`` is low from the fourth
edge after the first edge at which ``rst_n`` is sampled low, and every
buffered beat is discarded.

Test modes
~~~~~~~~~~

Every functional flip-flop is scanned. The spare flops (see Spare cells) are
on no chain. A partition has eight chains and the top four of its own. Chain
``k`` of ``u_partN`` and chain ``k`` of ``u_partN+4`` are joined across the
spine into top port chain ``8N + k`` (N = 0 to 3), trimmed
with spine registers of column N. The top's own registers form port chains
32 to 35. All 36 port chains, and the eight chains inside a partition, are
within 10% of each other in length. Scan inputs and outputs are gated with
``tst_mode`` at the top, so they are constant in ``func`` and ``bist``.

Clock gates are ASAP7 ICG cells behind the wrapper ``cwd_clock_gate``, whose
test enable is ``tst_scan_en``. Its enable is the functional enable ORed with
the local reset. The SRAM clock gates of the collars (see Clock) take
``tst_mode`` as their test enable instead, so every SRAM is clocked in every
cycle of scan shift and capture, as without the gate.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is 161.1 um wide and 107.5 um deep (3:2). Its pins are
all on the spine edge, which is the north edge in the unflipped orientation.
The five SRAMs (16.72 x 84 um each) stand upright along the south edge, the
coefficient SRAM in the middle and two delay SRAMs on each side. Each macro
has its pins on one long edge. The macros are mirrored so that the read-data
end of every pin edge is at the north end, facing the window select and the
filter, and every pin edge has a band of at least 15 um of free core in front
of it. Logic fills the rest of the core between the macros and the spine
edge. The lane, sequencer and partial-sum pins are in the middle of the spine
edge, ``clk`` at its centre, and the test pins towards the west end.

The pins are M5 stubs 0.024 um wide and 0.6 um deep, one track apart at
least. Along the spine edge a band 0.4 um deep is kept free of the
partition's own M6, and of its M4 in a 0.2 um window around each pin, so that
the partition's wires reach each pin from inside and the top's router finds
the outer part of the pin and the layers beside it clear. The abstract for
the top keeps the real shapes within 2 um of the edge and closes each used
layer further in.

The partition occupies M1 to M6 and leaves M7 to the top. Signal wires run on
M2 to M6, and M1 is used only to reach the cells' pins, because router wires
on M1 over a cell's pin break the rule that V0 has the width of its M1. The
power grid uses M1 and M2 rails, M5 straps at a pitch of 2.7 um and M6 straps
at 5.4 um, with the supply pins on M6. The M5 pitch keeps every rail within
1.35 um of a strap, also in the rows that start beside an SRAM's halo.

.. list-table:: Partition size
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard-cell area at the first synthesis
     - 2,307 um2
     - 14,800 cells with TAPS = 8
   * - macro area
     - 7,022 um2
     - 5 x 16.72 x 84 um
   * - core area at 54% utilization
     - 17,316 um2
     - (2,307 + 7,022) / 0.54, on the 3:2 shape and the placement grid
   * - core
     - 161.136 x 107.460 um
     - 3:2, snapped to the site width and row height
   * - macro row width
     - 161.1 um
     - 5 x 16.72 um plus five 15.5 um pin bands

The outline is set from the first synthesis: the core keeps the 3:2 shape and
is sized so that standard cells plus macros fill 54% of it.

Top
~~~

``u_part0`` to ``u_part3`` form the south row from west to east, and
``u_part4`` to ``u_part7`` the north row, mirrored about the x axis so that
all pins face the spine. ``u_partN+4`` sits above ``u_partN``. Lane ``n`` of
the sample bus feeds ``u_partN`` for N = n.

The back end is placed along its data path. Its only fast, wide input is the
beam sum, which the middle adder registers at the centre of the spine, and its
only output is one I/Q beat every 8,192 cycles. The NCO and mixer therefore
sit in the middle channel (between partition columns 1 and 2) just north of
the spine, and the CIC, FIR and wall filter follow in the order of the data
along the north strip to the east region, where the output buffer sits beside
the ``dop_*`` pins.

.. list-table:: Top regions
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - spine
     - 11.88 um high
     - lane and sequencer pipeline registers, partial-sum registers, column
       adders; sequencer and middle adder at its centre
   * - channels in a row
     - 11.664 um wide
     - power; the clock trunk in the middle channel (x 347.328 to
       358.992 um), and the NCO and mixer in its north half (y 129.68 to
       239.14 um)
   * - north strip
     - 15.12 um high
     - CIC, FIR and wall filter, from above the middle channel to the east
       region (x 348.328 to 693.928 um)
   * - south strip
     - 11.34 um high
     - ``sb_*`` ports, input registers, configuration decoder
   * - west region
     - 13.392 um wide
     - ``rst_n`` and ``tst_*`` ports, reset synchronizer, BIST controller
   * - east region
     - 22.032 um wide
     - output buffer, ``dop_*`` ports

Every region is measured from the partitions' outlines. No channel may be
wider than 12 um, and the spine may be no higher. Each partition has a 1 um
placement margin around its outline, which lies inside the regions, so the
top's cells in a channel have 9.664 um of its width and those in the spine
9.88 um of its height. Wires of the top route over the margins. The flow's
settings give the edge regions beyond the margin (12 um west, 10 um south, 20
um east and 14 um north).

The partition pitch is the outline plus 12 um, rounded down to the 0.432 um
and 0.54 um grid: 161.136 + 12 = 173.136 gives 172.800 um, and 107.46 + 12 =
119.46 gives 119.340 um. The die's width is 12 (west region) + 2 x 1
(margins) + 4 x 161.136 + 3 x 12 (channels) + 20 (east region) = 714.544 um,
and its height 10 (south strip) + 2 x 1 + 2 x 107.46 + 12 (spine) + 14 (north
strip) = 252.92 um. On the grid the die is 714.960 x 253.260 um, or 181,071
um2 against a goal of at most 186,000 um2, and the regions of the table
follow. The partitions keep their places from the die's south-west corner,
so ``u_part0`` and ``u_part4`` stand where they stood in release 1.4. The
lanes run north from
the south strip on M7 over the south row to the spine. The top routes signals
on M2 to M7, with M1 for pin access only, and M8 and M9 carry power only.

.. list-table:: North strip height
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - CIC, FIR and wall filter, placed and routed
     - 2,930.6 um2
     - 1,100.8 + 922.4 + 907.4 um2 in release 1.4's top (``make
       unit-areas``)
   * - strip length
     - 345.6 um
     - from the middle channel to the east region
   * - height at the placement density of 0.6
     - 14.1 um
     - 2,930.6 / (0.6 x 345.6)
   * - spare groups over the back-end fences
     - 0.1 um
     - eight groups, about 17 um2
   * - north strip beyond the margin
     - 14 um
     - the sum, to the whole um

``make unit-areas`` gives the mixer 436.0 um2 and the output buffer 682.9 um2
in the same top, and their fences below hold them at less than the placement
density.

Each fence holds a unit's registers, found by name, and the gates whose every
load lies in the unit.

.. list-table:: Fences of the top
   :header-rows: 1

   * - Fence
     - Unit
     - Box (um)
   * - ``column_adder_0`` to ``column_adder_3``
     - result register of each column adder
     - the middle third of the spine's height, in front of its own column
   * - ``mixer``
     - NCO and mixer (``u_mixer``)
     - x 348.328 to 355.992, y 129.68 to 239.14
   * - ``cic``, ``fir``, ``wall``
     - CIC (``u_cic``), FIR (``u_fir``), wall filter (``u_wall``)
     - abutting from west to east in this order between x 348.328 and
       693.928, each as long as its share of their cell area at the regions
       stage; y 241.14 to 253.26
   * - ``output``
     - output buffer (``u_outbuf``) without its read-token stages
     - x 696.960 to 714.960, y 90.224 to 158.248

The column adders' registers leave the rows along both spine edges to the lane
and strobe registers. The output buffer's box is 18 um wide on the east edge
and extends 10 um beyond the ``dop_*`` pins at both ends. Its read-token stages
(cycles 3 and 4 after the header) are left out of it, so that they spread
along the way from the decoder.

A band of 2 um (``FENCE_FREE_BAND``) along each back-end fence is left free:
east of the mixer's fence in the middle channel, between the north row's
margin and the strip's fences, and west of the output box. A cell outside a
fence's group cannot be placed inside the fence, so the clock tree's buffers
and the repair buffers of the fenced units need room beside it. Without the
band they were placed outside the strip, in a channel and in the east region,
the strip's leaf nets ran far from the registers they clock, and the clock
arrivals of the top's registers spread far apart.

.. list-table:: Registers of the back end, release 2.0
   :header-rows: 1

   * - Unit
     - Region
     - Registers
   * - NCO and mixer
     - middle channel
     - 336
   * - CIC
     - north strip
     - 1,164
   * - FIR
     - north strip
     - 1,158
   * - wall filter
     - north strip
     - 790
   * - output buffer
     - east region
     - 1,128

The counts are taken from the layout flow's clock report of the 2.0 netlist.
The north strip's units hold 3,112 registers. The FIR's count is its clocked
flops under ``u_fir``, without its 16 clock gates.

Releases 1.0 to 1.4 have a 25 um east region and a 4 um north strip, on a die
of 725.76 x 245.16 um. Their plan put the NCO, mixer, CIC, FIR and wall filter
in the east region, which every connection and its clock branch could reach
only through the spine's 12 um east end, because the partitions take M1 to M6
and M7 runs north-south. Three attempts overflowed global routing by 1,057 to
1,173 tracks and spread the top's clock arrivals over 270 to 345 ps (run 012),
so those tops place the units unfenced along the spine's centre, the channels
and the north strip.

Clock
~~~~~

The clock enters at the middle of the south edge, and its trunk rises through
the middle channel past the spine to the mixer and the north strip. A balanced
main tree, built over the whole top, feeds the top's registers, the back end's
fences included. The clock of every level is compared as the midpoint of its
early and late arrival at each corner.

Each partition's ``clk`` pin is driven by a tap of its own, a buffer whose
input hangs on a net of the main tree. The top's boundary registers of that
partition hang below the same tap on a branch of their own. These are the 54
registers on the paths whose budgets use the 30 ps clock allowance (Boathook-CWD
port budgets, section Budgets): the lane and strobe registers that drive
``lane_*`` and ``seq_*``, the reset distribution's last stage on ``rst_n``, the
memory-test start on ``tst_bist_start``, and the spine adder's partial-sum
registers on ``psum_*``. A branch is a few stages of ``BUFx4f`` one stage
length (15 um) apart, a head, and a small tree of the main tree's RVT cells,
sized so that its delay equals the partition's own delay from its pin to its
port registers at SS and at FF. Pin and boundary registers then move together
whenever the tap moves.

The partition's delay from its pin to the mean of its 67 port registers is
measured once on the partition's sign-off netlist and parasitics, one corner a
session, against the slew at its root clock buffer, which is the slew that the
top's timing shows at the pin (``flow/partition_clock.tsv``, written by ``make
partition-clock-table``). The flow uses this table in place of the view's
``max_clock_tree_path``, which is the latest register's latency, late-derated,
at 0 ps slew.

.. list-table:: Delay from a partition's ``clk`` pin to its port registers'
   mean, midpoint arrival, by the slew at its root clock buffer (release
   1.3's partition, sign-off run 020)
   :header-rows: 1

   * - Slew at the pin
     - Root slew, SS
     - Delay, SS
     - Root slew, FF
     - Delay, FF
   * - 20 ps
     - 25.5 ps
     - 267.6 ps
     - 25.8 ps
     - 144.6 ps
   * - 30 ps
     - 35.5 ps
     - 271.4 ps
     - 35.8 ps
     - 147.2 ps
   * - 40 ps
     - 45.5 ps
     - 275.0 ps
     - 45.8 ps
     - 149.4 ps

Every top register on a budgeted boundary path must lie within 30 ps of the
port-register mean of the partition that it drives or samples, at SS and at
FF, in flat timing with the sign-off's parasitics. The memory-test link's
registers that capture ``tst_bist_done`` and ``tst_bist_fail`` are held by the
test pins' 40% budget instead.

The clock stage builds the main tree, moves each tap up the tree while the
partition's port registers are more than 5 ps late against the main tree's
mean at SS, and adds delay stages after it. Each branch is then built and
given stages until its error at the worse corner no longer falls, and its
stages take other sizes or flavours for the last few ps. On the routed
database the repair resizes the branch's cells again on extracted wires. The
layout flow's extraction is made in the same way as the sign-off's, so its
clock figures agree with flat timing within 3 ps at both corners (``make
clock-correlation``).

The sample bus's input registers stand beside their pins in the south strip,
on a branch of their own taken at the deepest net of the main tree that
feeds half or more of the south strip's own registers (``u_input`` and
``u_decoder``), because the ``sb_*`` budget counts from the top registers'
mean arrival and paths that leave the branch share the tree above that point
with most of their loads. The branch spans the bus's pins, so where its
registers would be late at SS its head moves up that net's chain, one level
at a time, before delay stages are added. The main tree is built of buffers alone, so every
net of it has the clock's polarity. Their mean must lie
within 5 ps of the top registers' mean, and every input register within
15 ps of it, at SS and at FF. Hold on each ``sb_*`` path is met by its own
``BUFx2_ASAP7_75t_L`` delay cells in front of the register (about 9 ps each
at FF and 21 ps at SS), added at the clock stage until the path holds by 12 ps
at FF, and taken out again on the routed database while it still holds by
8 ps. The faster flavour gives the same hold at FF for less setup at SS than
RVT. No hold margin set for the whole top pads these paths.

Each partition builds its own tree. The SRAM clock pins are taken from a point
of the partition's tree about 50 ps earlier than the registers, because the
SRAM needs 50 ps of hold on every input, and the early clock also shortens the
read path.

From release 1.2 each SRAM's clock is gated by its accesses. The collar's
gate ``u_mem_gate`` is enabled by the SRAM's chip enable after the BIST select
(``mem_ce``), by the local reset like every other gate, and by ``tst_mode`` as
its test enable. The SRAM therefore sees an edge in exactly the cycles in
which ``ce_in`` is high in ``func`` and ``bist``, in every cycle of reset and
of the test modes, and no other. The macro holds ``rd_out`` through a cycle
without an edge, as it does through a cycle with ``ce_in`` low, so its
contents and outputs are those of an ungated macro in every mode. The
gate's latch takes ``mem_ce`` while ``clk`` is low, from the partition's port
decode (three gates behind registers) and the collar's select, a register of
the partition. Its clock pin is earlier again than the SRAM's, and the enable
has 130.0 ps of setup slack at SS (``make sram-clock-arrival``, run 025).

The gate sits beside the SRAM's pin buffer and drives it, and the wire from
the early tap feeds the gate's clock pin. The tap is chosen with the gate's
delay included, so each SRAM pin keeps its early arrival. Releases 1.2 to 1.4
kept release 1.0's routed top, so their partition's register tree was held
within 15 ps of release 1.0's mean arrival (305.1 ps at placement). The tops
of release 2.0 and later are laid out again on the partition's clock table,
so the tree of the 2.5 partition is only reported (347.8 ps at its clock-tree
stage).

.. list-table:: SRAM clock pins against the registers' mean arrival, late
   edge, release 2.5 (run 025)
   :header-rows: 1

   * - Corner
     - Registers' mean
     - ``u_coef``
     - ``u_dly0``
     - ``u_dly1``
     - ``u_dly2``
     - ``u_dly3``
   * - SS
     - 322.6 ps
     - 41.3
     - 45.6
     - 47.7
     - 73.5
     - 65.9
   * - FF
     - 169.4 ps
     - 25.9
     - 29.4
     - 30.1
     - 47.2
     - 42.7

Each figure is how many ps the SRAM's pin is clocked ahead of the mean, from
the partition's sign-off netlist and parasitics (``make sram-clock-arrival``).
Release 1.0 gave 52.8 to 75.7 ps at SS and 33.7 to 48.9 ps at FF,
releases 1.2 to 2.2 60.1 to 71.3 ps and 36.3 to 41.7 ps, release 2.3
46.3 to 53.0 ps and 25.7 to 34.4 ps, and release 2.4 37.8 to 62.5 ps and
21.6 to 36.0 ps. ``u_dly2`` stands furthest from the plan's 50 ps in release
2.5 and ``u_coef`` falls below it; their hold is met in the partition's
sign-off.

Power
~~~~~

The top grid is an M8 and M9 mesh that drops through M7 to the partitions' M6
supply pins and to M5 and M6 straps in the top's own regions. Mesh and straps
cover the whole core, the north strip included. The grid is fed from the
supply bumps, one VDD and one VSS array at a pitch of 50 um, each bump taken
as the strap points under a 16 um pad. The arrays are centred on the die, so
the sources move with its outline. ``flow/top_bumps.py`` writes them from the
routed DEF into ``signoff/cwd_top_power.toml``, which gives 390 VDD and 300
VSS points for the 2.0 top. ``make top-power-sources`` fails when that file
differs from what the routed layout gives, and the routed layout check
compares the bumps as well. Each SRAM is taken as 2 mW at 1.0 GHz. The 2%
static IR-drop limit is shared as 0.5% inside the partition and 1.5% in the
top.

The SRAM's Liberty charges 1.345 pJ on each edge of its clock pin, whether
``ce_in`` is high or not, which made its five SRAMs 14.5 mW of the partition's
22.2 mW at release 1.1. A delay SRAM is accessed in about 53% of the cycles
of an acquisition (one read pair in every four cycles and the word writes),
and the coefficient SRAM in every cycle, so the gates of release 1.2 save the
delay SRAMs' idle edges. The partition's power goal is at most 18.0 mW at
the typical corner on the workload. The IR-drop analysis must still take
every SRAM at 2 mW or more, and one run gives both figures, so the partition's
sign-off adds 0.43 mW to each SRAM (the least of them, a gated delay SRAM, then
reaches 2 mW) and the goal is taken without that addition. The top takes each
partition as 17.6 mW, its own run's power with every SRAM at 2 mW.

Spare cells
~~~~~~~~~~~

Both levels hold spare cells in their base layers, so that a later change of
function can be made in the metal and via layers alone. The spares serve no
function at release. They stay because a fix found after the base layers are
made would otherwise need every mask again.

A group has 16 cells. Each required function takes the drive and threshold
voltage that its level uses most among the cells the flow allows, and the two
logic functions that the level uses most beyond those complete the group
(``spare_mix.txt`` of the release 1.3 spare stage gives the counts). The 2.0
top keeps the top's group of release 1.3.

.. list-table:: Spare group of each level
   :header-rows: 1

   * - Function
     - Cells
     - Partition
     - Top
   * - inverter
     - 2
     - ``INVx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_R``
   * - buffer of the repair and port buffers' drive
     - 2
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - NAND2
     - 2
     - ``NAND2x1_ASAP7_75t_R``
     - ``NAND2x1_ASAP7_75t_R``
   * - NOR2
     - 2
     - ``NOR2x1_ASAP7_75t_R``
     - ``NOR2x1_ASAP7_75t_R``
   * - AOI22
     - 1
     - ``AOI22x1_ASAP7_75t_R`` (none in the netlist, the smallest allowed)
     - ``AOI22x1_ASAP7_75t_R``
   * - OAI21
     - 1
     - ``OAI21x1_ASAP7_75t_L``
     - ``OAI21x1_ASAP7_75t_R``
   * - XOR2
     - 1
     - ``XOR2x2_ASAP7_75t_R``
     - ``XOR2x1_ASAP7_75t_R``
   * - most used other function
     - 1
     - ``OR2x2_ASAP7_75t_R`` (OR2, 1,497 cells)
     - ``AO32x1_ASAP7_75t_R`` (AO32, 2,059 cells)
   * - second most used other function
     - 1
     - ``FAx1_ASAP7_75t_L`` (FA, 1,467 cells)
     - ``AND2x2_ASAP7_75t_R`` (AND2, 1,444 cells)
   * - scan flop of the scan stage
     - 2
     - ``SDFHx1_ASAP7_75t_R``
     - ``SDFHx1_ASAP7_75t_R``
   * - tie-low
     - 1
     - ``TIELOx1_ASAP7_75t_R``
     - ``TIELOx1_ASAP7_75t_R``

Every register of the partition must lie within 20 um of a group's centre
(the middle of the box around its cells), and every register of the top
within 25 um, since the top's units lie in strips and channels 10 to 15 um
wide.

The top's groups are placed at the regions stage (``flow/top_regions.tcl``),
after the fences are drawn and before global placement, so that placement,
the clock tree and repair are built around them. The die outside the
partitions is cut into pieces: the north strip, the spine, the south strip,
and in each row the west region, each channel and the east region. Each piece
gets the fewest groups, evenly spaced on its centre line, that bring every
point of it within 23 um of a group, the 25 um reach less a margin of 2 um.
Only the column adders' fences are kept free of groups, so a group of the
spine that would fall in one sits in the spine's lower third beside it. A
group fills two adjacent rows from its planned place eastwards, clear of the
cells already placed, and its cells are placed FIRM.

.. list-table:: Spare groups of the top, release 2.0
   :header-rows: 1

   * - Piece
     - Groups
   * - north strip
     - 17
   * - spine
     - 17
   * - south strip
     - 16
   * - each channel of each row
     - 3 (18 in six pieces)
   * - west region of each row
     - 3 (6)
   * - east region of each row
     - 3 (6)
   * - top
     - 80 (1,280 spares)

A channel of a row needs three groups, because two groups 53.7 um apart leave
its middle 27 um from both, so the mixer's fence holds three. Every one of
the 2.0 top's 6,061 registers lies within 25 um of a group's centre, the
farthest at 23.81 um (``make spare-check-top-20``). ``make
spare-check-broken-top-20`` removes a group that alone reaches some registers
(``g014``, 506 registers) and must fail on them.

The partition's spares were put into its routed database of release 1.2 by
one ECO stage (``flow/spare_eco.tcl``), so no functional cell, clock-tree cell
or wire moved, its register tree stayed that of release 1.2 and its starting
utilization stays 54%. The stage counts the free filler sites of each region
and covers the registers with as few groups as the rule allows. A group lies
in two adjacent rows over fillers alone, at most 12 um wide. No group lies
within 1 um of an SRAM, in the 2 um pin strip along the spine edge, or within
3 um of the partition's edges, which keeps the abstract's edge shapes. A site
is used only where every spare pin has a via from M1 to M2 on a free M2 track
with free M3 above, and where no routed M1 or M2 crosses the cell's own
shapes.

The tops of releases 1.3 and 1.4 got their 35 groups from the same stage on
release 1.2's routed top. Routed M2 covered every site of a 35 um box in the
north strip over ``u_part6``, so 26 registers of the FIR output there lay up
to 27.99 um from a group (run 018). The 2.0 top has no such waived box.

Every spare input, the flops' clock, scan enable and scan input included, is
tied to its group's tie-low cell by the group's net ``spare_gNNN_tie``, and no
spare output drives a net. Spares are named ``spare_gNNN_`` with the
function and a number, and carry ``dont_touch``. The spare flops therefore add
no clock load and no switching power, and are on no scan chain while unused.
They are not tested. The scan rules of the project's own checks (every flop
chained, every scan enable on ``tst_scan_en``, every register clocked) leave
out the ``spare_`` prefix for that reason.

The spares' area and leakage are counted in every later figure.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change made on the spares keeps the base layers of the routed level: every
layer of the kit below M1 (well, fin, gate, gate cut, active, the selects,
the local interconnect LIG and LISD, V0, SDT, the threshold-voltage layers and
the cell boundary), with the shapes of every placed cell, filler and spare.
Only M1 to M9 and V1 to V9 may change. The GDS comparison
(``flow/gds_layers.py``) classifies every layer of both files by the table
in ``flow/gds_layers.cfg`` and fails on a layer that the table lacks, on a
base layer whose shapes differ, and on a cell that is added, removed or placed
another number of times.

Release 1.4's change is one ECO stage on the routed 1.3 top
(``flow/revision_plan.py`` and ``flow/revision_eco.tcl``). It finds the nets
of the 1.3 netlist that already give the decodes it needs, by simulating every
net behind the address registers over all 256 addresses, and builds the rest
from spares chosen by distance and by drive. A shared net is tapped only
through a spare buffer, or an inverter where the net's complement is at hand,
within 12 um of a pin of that net. A used spare's inputs leave its tie net and
its output drives the changed net, and the spares left unused keep their ties.
Before routing, the stage times every endpoint behind every net whose pins
change, setup at SS and hold at FF in ``func`` and ``bist``, from placed
positions and estimated wires, and adds the change in estimated slack to the
routed slack of release 1.3; any endpoint below zero stops it. It then routes
the changed nets alone in a session where every other net is held as special
wiring, splices their wiring into the layout, and compares the result with
release 1.3's DEF. The stage writes the used spares (``revision_spares.tsv``),
the changed nets and every pin whose connection moved.

Only the spares that the stage lists as unused keep the scan exception above.
A used spare is a functional cell and is held to every rule of the layout
checks. A used spare flop would be clocked from the nearest ungated leaf and
stitched into one of the top's chains in metal. Release 1.4 uses no flop, so
the chains and the clock tree are release 1.3's.

Number formats
--------------

All values are two's complement. A shift right is arithmetic and rounds
towards minus infinity unless a rounding constant is added first.
``sat_N(x)`` limits ``x`` to the range of an N-bit signed number.

.. list-table:: Widths along the data path
   :header-rows: 1

   * - Signal
     - Bits
     - Format and rule
   * - lane sample
     - 14
     - signed integer, sign-extended to 16 bits in the delay lines
   * - tap
     - 14
     - signed, 13 fractional bits
   * - integer delay
     - 9
     - unsigned samples, legal range 8 to 504
   * - product
     - 30
     - sample x tap
   * - channel result
     - 24
     - ``sat_24((sum of TAPS products + 32) >> 6)``
   * - partial sum
     - 28
     - sum of 16 channel results, exact
   * - beam sum
     - 31
     - sum of 8 partial sums, exact
   * - NCO phase, increment
     - 32
     - unsigned, modulo 2^32
   * - sine and cosine
     - 16
     - signed, 15 fractional bits
   * - mixer output
     - 32
     - ``(s x cos + 2^14) >> 15`` and ``(-(s x sin) + 2^14) >> 15``
   * - CIC state
     - 60
     - modulo 2^60
   * - CIC output
     - 32
     - ``(c + 2^27) >> 28``, taken from the low 32 bits
   * - FIR tap
     - 18
     - signed, 17 fractional bits
   * - FIR output
     - 32
     - ``sat_32((acc + 2^16) >> 17)``
   * - wall-filter coefficient
     - 16
     - signed, 14 fractional bits
   * - wall-filter state
     - 40
     - saturated to 40 bits
   * - Doppler output
     - 24
     - ``sat_24((w + r) >> out_shift)``, ``r`` = 2^(out_shift-1), or 0 when
       ``out_shift`` is 0

Function
--------

Acquisitions
~~~~~~~~~~~~

An acquisition is a run of frames processed with one beam set. It starts and
ends by rules that the sequencer applies and that every partition sees in
the same cycle.

- Start: while no acquisition runs, a beat with ``sb_valid`` = 1,
  ``sb_cfg`` = 0, ``sb_frame`` = 1 and ``sb_chan`` = 0 is the first beat of a
  new acquisition, if the beam set in ``CTRL.beam`` is loaded. If it is not,
  the start is refused: ``STATUS.start_refused`` is set, no acquisition runs
  and the beat is dropped. Every later such beat is judged the same way.
  Outside an acquisition, sample beats other than a start beat are ignored.
- During an acquisition the sequencer counts the frame itself and issues
  ``seq_frame`` every 16 cycles. A beat with ``sb_valid`` = 1 whose
  ``sb_chan`` differs from the count, or whose ``sb_frame`` is not 1 exactly
  at count 0, sets ``STATUS.frame_error``. The count is not moved, and the
  beat's samples are taken as those of the counted channel.
- A cycle of an acquisition with ``sb_valid`` = 0 and ``sb_cfg`` = 0 is a
  lost sample in every lane. Zero is written in its place, all pointers move
  on, and each partition sets its ``missing`` status bit.
- End: the first beat with ``sb_cfg`` = 1 ends the acquisition. That beat and
  the rest of its packet are then executed as configuration. Lost samples
  never end an acquisition. While ``tst_bist_en`` is high no acquisition
  runs, and a start beat is ignored without setting
  ``STATUS.start_refused``.

``seq_start`` is sent with the ``seq_frame`` of the first frame. The partition
ends its acquisition on the first ``lane_cfg`` beat, which reaches it in the
same cycle as the sequencer sees the end, because the lanes and the
sequencer's outputs have equal register counts. A partition also takes
``tst_bist_en`` through a two-stage synchronizer of its own. The synchronized
level ends any acquisition at once, and from the sixth cycle of each of its
high periods the partition ignores every ``lane_cfg`` beat, so no coefficient
word is written or read. Beats are still taken in the first five cycles of
every high period, however short the low level before it, because a
READ_PART that the top admits on its own synchronizer reaches the partition
up to four edges after that synchronizer takes the rise, the partition's may
take it one edge earlier, and every read that the top admits must be
answered. Once a partition has taken a write header, it counts the packet's
beats in every cycle with ``lane_cfg`` high, whether configuration is open
or closed, so no beat of the packet is taken as a header, wherever the rise
and the fall of the synchronized level land in it. A write that has a data
beat in a closed cycle takes no further beat and is dropped: with the level
first sampled high at edge ``R`` and high for ``L`` edges, a write whose
header reaches P0 from edge ``R - 3`` to edge ``R + 5`` is dropped when
``L`` is 6 or more, and is completed otherwise. At the top this drops a WRITE_COEF
whose header the decoder takes before the rise when ``tst_bist_en`` is
sampled high for six edges or more and the rise comes two edges or more
before the packet's last beat. A write header that reaches a partition while
configuration is closed is ignored, so the rest of that packet must reach it
as beats of zero, which it takes as empty headers; in the top the decoder
sends a WRITE_COEF that it drops during the test so. The rule is part of the
partition's own interface, because the partition is handed over as a block.

Frames are numbered from 0 at the acquisition start. Frame ``n`` of channel
``c`` is the sample that reaches the partition's input register in cycle ``c``
of frame ``n``.

Partition
~~~~~~~~~

Each partition writes its 16 channels into delay lines, reads back a window
of eight samples per channel at that channel's integer delay, filters it,
and sums the 16 channel results into a partial sum once per frame.

**Delay lines.** Channel ``c`` is kept in delay SRAM ``c mod 4`` (instances
``u_dly0`` to ``u_dly3``) as a ring of 64 words of eight 16-bit samples, at
word addresses ``{c / 4, w}`` (2 + 6 bits). Sample ``j`` of an acquisition is
in word ``(j / 8) mod 64`` at position ``j mod 8`` (bits ``16(j mod 8) + 15``
to ``16(j mod 8)``). Seven samples of each channel are collected in a 16 x 7
x 14-bit register file, and the eighth completes the word, which is
sign-extended to 16 bits a sample at the memory's write port and written two
cycles after that sample reaches the input register. The two extension bits
are never stored in registers, since they only repeat the sign. A lost
sample is stored as zero.

**Coefficients.** The coefficient SRAM ``u_coef`` holds 16 beam sets of 16
channels, one word at address ``{beam set, c}``. Bits ``14k + 13`` to
``14k`` hold tap ``k`` (k = 0 to 7), bits 120 to 112 the integer delay
``d``, and bits 127 to 121 are written as zero. Only taps 0 to TAPS - 1 are
used.

**Window.** For frame ``n`` and channel ``c`` with delay ``d``, the window is
``win_k = x_c[n - d - k]`` for k = 0 to 7, where ``x_c[j]`` is the sample of
frame ``j``. For frames 0 to 511 of an acquisition the window is forced to
zero, because the delay lines do not yet hold 512 samples of it. The window
is read as two adjacent words of the ring, the first at word ``A = (q / 8)
mod 64`` with ``q = n - d - 7``, the second at ``A + 1``, and the eight
samples start at position ``q mod 8``.

**Delay range.** The window is correct for 8 <= d <= 504. The second word
completes at frame ``8A + 15``, two cycles into that frame's slot, and is
read five cycles into the slot, so ``8A + 15 <= n`` gives d >= 8. The first
word is overwritten by word ``A + 64`` at frame ``8A + 519``, before its read
in that frame, so ``n <= 8A + 518`` gives d <= 504 at offset 7. A word written
with a delay outside this range is stored, and sets the partition's
``delay_range`` status bit. The window is then not specified.

**Filter.** The channel result is ``y = sat_24((sum_{k<TAPS} tap_k x win_k +
32) >> 6)``. TAPS is the partition's parameter (6 to 8) and is 8. The first
synthesis gave 14,800 cells at TAPS = 8, below the planned 28,000, so the
top of the range is the value nearest the plan. A smaller TAPS drops the
highest taps and changes no schedule or latency.

**Accumulation.** The partial sum of frame ``n`` is the exact sum of the 16
channel results ``y_c[n]``. It is presented on ``psum_data`` with
``psum_valid`` for one cycle per frame. A frame that the end of an acquisition
cuts short gives no partial sum.

Partition pipeline
~~~~~~~~~~~~~~~~~~

Stage ``Pk`` is the cycle in which a slot's values are held in the outputs of
the stage's registers, counted from the partition input register (P0).

.. list-table:: Partition stages of one slot
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - input register: ``lane_*`` and ``seq_*``; channel counter (0 on
       ``seq_frame``); beam set and frame number taken on ``seq_frame``
   * - P1
     - coefficient address ``{beam set, c}`` on the SRAM pins; sample written
       into the register file, or the completed word into the write register
   * - P2
     - delay-SRAM write of a completed word at ``{c / 4, n / 8 mod 64}``;
       coefficient read data registered
   * - P3
     - taps and delay held; ``q``, word address ``A`` and offset computed
   * - P4
     - delay-SRAM read of word ``A``
   * - P5
     - delay-SRAM read of word ``A + 1``; word ``A`` registered
   * - P6
     - word ``A + 1`` registered
   * - P7
     - window selected and registered (zero in frames 0 to 511)
   * - P8, P9
     - multipliers, two stages
   * - P10, P11
     - adder tree, rounding and saturation to 24 bits
   * - P12
     - accumulator; the partial sum is registered on channel 15
   * - P13
     - ``psum_data`` and ``psum_valid`` driven from the output register

Each delay SRAM is addressed for reads in two consecutive cycles of every
four (P4 and P5 of its channels) and for writes only in P2 of its channels,
which falls in one of the other two. Reads and writes never compete and need
no arbitration. The coefficient SRAM is read in P1 of every slot of an
acquisition, and written and read for configuration only outside one.

The partial sum of frame ``n`` is on ``psum_data`` in P13 of channel 15, 28
cycles after channel 0 of the frame was in P0.

Top
~~~

**Spine adder.** The two partial sums of each column are registered in the
spine and added at the column adder. The four column sums travel to the
middle through one register each, and the middle adder registers the 31-bit
beam sum ``s[n]`` once per frame. A frame gives a beam sum only when all
eight partitions present its partial sum. The partitions present them in the
same cycle, except that each ends an acquisition on its own synchronizer of
``tst_bist_en``, and a frame that only some of them complete gives none.

**NCO and mixer.** The phase for frame ``n`` is ``phi[n] = (n x inc) mod
2^32``, with ``inc`` from ``NCO_INC``, so frame 0 of an acquisition has phase
0. The table index is ``i = phi[31:22]``. A quarter-wave table holds
``T[k] = round(32767 sin(2 pi k / 1024))`` for k = 0 to 256, rounded half
away from zero, and ``sin[i]`` is ``T[i]``, ``T[512 - i]``, ``-T[i - 512]``
or ``-T[1024 - i]`` for ``i`` up to 256, 512, 768 and 1023.
``cos[i]`` is ``sin[i + 256]``, with the index taken modulo 1024. The mixer
gives ``I[n] = (s[n] cos + 2^14) >> 15`` and ``Q[n] =
(-(s[n] sin) + 2^14) >> 15``.

**CIC.** Order 4, decimation by 128, differential delay 1, on I and Q alike.
The integrators update once per frame, each taking the new value of the one
before it (``a1 += x``, ``a2 += a1``, ``a3 += a2``, ``a4 += a3``). After
frame ``128j + 127`` the value of ``a4`` passes four combs (``d_k = d_(k-1) -
previous d_(k-1)``), and the last comb gives ``c[j]``. The CIC output is
``x[j] = (c[j] + 2^27) >> 28``, taken as 32 bits.

**FIR.** 32 taps ``h[0..31]`` (CIC droop compensation and anti-alias low
pass, unity gain at DC), decimating by 4: ``acc[m] = sum_k h[k] x[4m + 3 -
k]`` with ``x[j] = 0`` for ``j < 0``, and ``f[m] = sat_32((acc[m] + 2^16) >>
17)``. The taps are generated by the model's table generator, which also
writes them into the RTL.

**Wall filter.** A second-order recursive high pass with two zeros at DC:
``w[m] = sat_40(f[m] - 2 f[m-1] + f[m-2] + ((a1 w[m-1] + a2 w[m-2] + 2^13) >>
14))``, with ``a1`` and ``a2`` from ``WALL_A1`` and ``WALL_A2`` and all
earlier values zero at the acquisition start.

**Output.** ``dop[m] = sat_24((w[m] + r) >> out_shift)`` for I and Q, with
``out_shift`` from ``CTRL``. Output ``m`` depends on frames up to ``512m +
511``. The first ``CTRL.settle`` outputs of an acquisition are withheld. The
others are written into the output buffer 160 cycles after the
``sb_frame`` beat of frame ``512m + 511`` is sampled at the pins.

**Acquisition-start clear.** NCO phase, CIC, FIR history, wall-filter state
and the decimation counters are cleared by reset and again at every
acquisition start. The clear travels with the data: the sequencer's start
flag is delayed by the fixed latency from the sequencer to the middle adder,
and the back end clears its state as it takes the first beam sum of the new
acquisition. Partial sums of the previous acquisition that are still in
flight are therefore taken into the old state, never into the new one.

Fixed latencies
~~~~~~~~~~~~~~~

Cycle ``k`` is counted from the rising edge at which a beat is sampled at the
``sb_*`` pins (cycle 1 is the first cycle in which the south-strip register
holds it).

.. list-table:: Register stages from the sample bus to the partition
   :header-rows: 1

   * - Cycle
     - Lane path (``lane_*``)
     - Strobe path (``seq_*``)
   * - 1
     - south-strip input register
     - south-strip input register (``sb_frame``, ``sb_chan``, ``sb_valid``,
       ``sb_cfg``)
   * - 2
     - south-strip lane register; the decoder writes partition headers here
     - sequencer output register
   * - 3
     - spine register A
     - spine register A
   * - 4
     - spine register B, in front of the partition
     - spine register B, in front of the partition
   * - 5
     - partition input register (P0)
     - partition input register (P0)

``seq_frame``, ``seq_start`` and ``seq_beam`` are therefore on the pins of all
eight partitions in cycle 4, two cycles after the sequencer's output register,
and are registered in every partition in the same cycle as channel 0's sample,
three cycles after it.

.. list-table:: Register stages from the partition to the beam sum
   :header-rows: 1

   * - Cycle after P13
     - Register
   * - 0
     - partition output register (``psum_data``)
   * - 1
     - spine partial-sum register
   * - 2
     - column adder register (first stage of the spine adder)
   * - 3
     - column transport register
   * - 4
     - middle adder register (beam sum)

For a frame whose channel 0 beat is sampled at the pins at cycle 0, the
partial sum is in the accumulator in cycle 32 and on ``psum_data`` in cycle
33, reaches the spine partial-sum register in cycle 34, two cycles after the
accumulator, in every partition alike, and the beam sum is registered in
cycle 37.

The top testbench, run with its path probes, compares these points in every
cycle and times each acquisition start through them, on the RTL and on the
routed netlist of the top. The requirement allows at most three cycles on each
path, with all eight partitions in the same cycle. The netlist has no
sequencer or spine adder instance to observe, so its runs time the partition
pins against the sample bus and take cycles 2 and 34 for those two registers.
The sign-off runs of the testbench leave the probes out, because a sign-off
bench observes only the top's ports.

.. list-table:: Path latencies measured by the top testbench (run 014)
   :header-rows: 1

   * - Path
     - Figure
     - Cycles
   * - sequencer output register to the pins of the partitions
     - ``strobe_latency_cycles``
     - 2
   * - spread of the strobe over the eight partitions
     - ``strobe_skew_cycles``
     - 0
   * - accumulator to the spine partial-sum register
     - ``psum_latency_cycles``
     - 2
   * - spread of the partial sums over the eight partitions
     - ``psum_skew_cycles``
     - 0

.. list-table:: Latencies seen at the ports
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - read header beat sampled at the pins
     - reply beat on ``dop_*``, buffer empty and ``dop_ready`` high
     - 26
   * - ``sb_frame`` beat of frame ``512m + 511`` sampled at the pins
     - output ``m`` on ``dop_*``, buffer empty and ``dop_ready`` high
     - 161
   * - ``tst_bist_en`` sampled high
     - ``tst_bist_start`` at every partition
     - 69 (2 synchronizer, 64 settling, 3 spine)

Configuration
-------------

Configuration arrives in packets on the sample bus between acquisitions. A
beat with ``sb_cfg`` = 1 is a configuration beat, whatever ``sb_valid`` is.
The beats of a packet come in consecutive cycles. The first beat is the
header.

.. list-table:: Header beat (``sb_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - opcode
   * - 6:4
     - partition ``p``
   * - 10:7
     - beam set ``b``
   * - 14:11
     - channel ``c``
   * - 18:15
     - field ``f``
   * - 26:19
     - top register address
   * - 58:27
     - top register write data
   * - 111:59
     - zero

Fields that an opcode does not use are ignored.

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
     - Beats
     - Action
   * - 0
     - NOP
     - 1
     - nothing (ends an acquisition like any packet)
   * - 1
     - WRITE_COEF
     - 10
     - writes word ``{b, c}`` in all eight partitions; beat 1 + k carries tap
       ``k`` of partition ``n`` in lane ``n``, beat 9 the delay in bits 8:0 of
       lane ``n`` (bits 13:9 are ignored); clears loaded flag ``b``
   * - 2
     - READ_PART
     - 1
     - reads field ``f`` of word ``{b, c}`` (or status) in partition ``p``
   * - 3
     - WRITE_REG
     - 1
     - writes a top register
   * - 4
     - READ_REG
     - 1
     - reads a top register
   * - 5
     - COMMIT
     - 1
     - sets loaded flag ``b``
   * - 6
     - CLEAR
     - 1
     - clears the sticky status bits and counters of the top and of every
       partition
   * - 7 to 15
     - reserved
     - 1
     - sets ``STATUS.bad_opcode``, otherwise as NOP

A packet that stops before its last beat (a cycle with ``sb_cfg`` = 0 inside
a WRITE_COEF) is dropped: no partition writes, the loaded flag keeps its
value, and ``STATUS.packet_cut`` is set. While ``tst_bist_en`` is high,
WRITE_COEF is dropped and ``STATUS.bist_access`` is set, and READ_PART is
refused like a read without buffer room. Top register reads and writes work
in every mode.

Each beat is forwarded on every lane with ``lane_cfg`` = 1. The decoder
replaces the header beat of each lane with a partition header (lane bits 13:12
partition opcode, 11:8 beam set, 7:4 channel, 3:0 field). Partition opcodes
are 0 none, 1 write (nine data beats follow), 2 read and 3 clear. READ_PART
sends opcode 2 to partition ``p`` and 0 to the others.

A partition that receives a write header takes the next nine ``lane_cfg``
beats as taps 0 to 7 and the delay, and writes the word in the cycle after
the ninth. A ``lane_cfg`` = 0 cycle before the ninth data beat drops the
write. A read takes field ``f`` of the word: 0 to 7 tap ``f``, 8 the delay,
9 the status bits (bit 0 ``missing``, bit 1 ``delay_range``); other fields
read zero. The reply is driven on ``psum_data`` with ``psum_reply`` in P13 of
the header's slot, 13 cycles after the header reached P0.

Loaded flags
~~~~~~~~~~~~

Each beam set has a loaded flag. Reset and the start of a memory test clear
all of them, WRITE_COEF clears its set's flag, and COMMIT sets it. The
sequencer refuses to start an acquisition on a set whose flag is clear. A
partly rewritten set therefore counts as not loaded until it is committed
again. Reset leaves the SRAM contents as they are, so a set committed again
after a reset runs on its old words.

Revision register
~~~~~~~~~~~~~~~~~

The read-only top register ``REVISION`` at address 0x0A holds the release
number, with the major number in bits 15:8 and the minor number in bits 7:0.
Release 2.5 reads 0x000205 (major 2, minor 5), so a READ_REG of it replies
0x000205 in ``dop_i``, with the latency and framing of every other register
reply. A WRITE_REG to it is ignored, and addresses 0x0B to 0xFF still read
zero. Releases 2.0 to 2.4 read 0x000200 to 0x000204, and
its value was the only change of the RTL from release 1.4 until release 2.3.
No register stage is added, and the fixed latencies and the output interval
are those of release 1.4.

Release 1.4, which made the register on the spares of its top (see Metal-only
changes), reads 0x000104. Releases up to 1.3 have no register at 0x0A and read
zero there, which tells them apart from release 1.4 and later.

Output
------

The output buffer holds eight beats, and an output register in front of the
port holds the beat that is presented. Doppler samples, read replies and
status beats leave on ``dop_*`` with ``dop_valid`` and ``dop_ready``. A beat
is presented with ``dop_valid`` = 1 and held unchanged until a cycle with
``dop_ready`` = 1 takes it. The oldest buffered beat moves into the output
register in a cycle in which the register is empty or its beat is taken, so
a beat written into an empty buffer is presented in the next cycle. With
``dop_valid`` = 0, ``dop_i``, ``dop_q`` and ``dop_reply`` are zero.

A read is admitted if the buffer has an entry that is neither filled nor
reserved. The admission is decided on the buffer as it stands in cycle 5
after the header is sampled, and the entry is reserved from cycle 6. The
reply fills it 25 cycles after the header is sampled. A read that is not
admitted is refused: it gets no reply, and the refused-read count is
incremented. An entry is freed when its beat moves into the output register,
and counts as free from the next cycle.

A Doppler sample is written into the buffer if it has an entry that is
neither filled nor reserved, and a read admitted in the same cycle takes its
entry first. Otherwise the sample is lost and the lost-beat count is
incremented. A reply and a Doppler sample that reach the buffer in the same
cycle are stored reply first.

Both counts are 16 bits, saturate, and are cleared by reset and CLEAR. Each
loss or refusal also makes a status beat pending. A pending status beat is
presented ahead of every buffered beat as soon as the port is not holding
another beat. It takes no buffer entry and carries the counts as they stand in
the cycle before it is presented. A loss or refusal at the edge that presents
it makes another status beat pending.

.. list-table:: Output beats
   :header-rows: 1

   * - Beat
     - ``dop_reply``
     - ``dop_q[23:20]``
     - Contents
   * - Doppler sample
     - 0
     - data
     - ``dop_i``, ``dop_q``: I and Q
   * - partition reply
     - 1
     - 1
     - ``dop_q[19:17]`` p, ``[16:13]`` b, ``[12:9]`` c, ``[8:5]`` f;
       ``dop_i`` the field, zero-extended
   * - register reply
     - 1
     - 2
     - ``dop_q[19:12]`` address, ``[11:4]`` data bits 31:24; ``dop_i`` data
       bits 23:0
   * - status beat
     - 1
     - 15
     - ``dop_i[15:0]`` lost-beat count; ``dop_q[15:0]`` refused-read count

Bits that the table does not list are zero.

Output clip flag
~~~~~~~~~~~~~~~~

Release 1.1 adds ``STATUS.out_clip`` (bit 6), a sticky flag that READ_REG
reads like bits 1 to 5 and that CLEAR and reset clear. It is set when the
output rounding saturates a Doppler output on I or on Q, that is when
``(w[m] + r) >> out_shift`` is above 2^23 - 1 or below -2^23. A value of
exactly 2^23 - 1 or -2^23 is not a clip. Only outputs past the settle count
(``m >= CTRL.settle`` of the acquisition, the condition that writes them into
the output buffer) set the flag, also when the buffer then loses the sample.
Withheld outputs, read replies and status beats never set it.

The wall filter tests the range of the rounded value only in the two cycles
in which it loads its I and Q output registers (steps 8 and 10 after the FIR
output), because the rounding register holds the last Q value for up to
8,192 cycles and has no reset. The test of a load cycle, together with the
settle condition, is registered in a relay register with reset,
``u_wall.clip_relay``. In the decoder the flag register, also reset, takes
``clip_relay | (out_clip & ~clear)``, so that a clip in the cycle of a CLEAR
is kept. The cycles at which a read sees the flag, and the time after the end
of an acquisition at which the flag of its last output is settled, are given
in the Boathook-CWD interface reference, section Where requests meet.

The change is made as a functional ECO on the routed top of release 1.0. The
two new registers take the nearest clock leaf that has no clock gate, since a
gated leaf would miss the cycle of a clip. Fill cells are removed only where
the new cells are placed, and the rows are filled again.

Memory BIST
-----------

Every SRAM sits in a ``cwd_sram_collar``. The collar has a mux in front of
every address, data and control pin, selected by the partition's register
``bist_select``, and a sticky comparator. Each partition has a BIST engine
that tests its five SRAMs in parallel with March C- over two backgrounds, solid (all zeros) and
checkerboard (``0x5555...`` at even addresses and ``0xAAAA...`` at odd ones),
one operation per cycle:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0)``

where 0 is the background and 1 its complement. That is 10 x 256 = 2,560
cycles a background and 5,120 for both. The comparator of each collar checks
the read data in the cycle after the read's address is applied, and sets the
macro's fail bit, one cycle later, on any difference. The engine starts on a
one-cycle ``tst_bist_start`` and clears its fail bits. ``tst_bist_done`` is
first high 5,123 cycles after the cycle in which ``tst_bist_start`` is high at
its pin (one cycle in the input register, 5,120 operations, the last compare,
and the cycle that loads ``tst_bist_done`` with the last fail bit). It is
loaded at the same edge as the last fail bit, so that it never comes before
the fail bits.
``tst_bist_fail[m]`` is set for ``u_dly0`` to ``u_dly3`` (m = 0 to 3) and
``u_coef`` (m = 4).

``bist_select`` rises in the cycle after the partition stops taking
configuration beats (the seventh cycle of a high period of the synchronized
level). By then
every SRAM access that a taken beat or sample has started is complete: the
coefficient access of a beat comes in P1, and the last delay-SRAM read of a
sample in P4. It falls in the cycle after the synchronized level falls,
before the first functional access that follows. The engine's first access
comes two cycles after ``tst_bist_start`` is sampled, so ``tst_bist_start``
must be sampled six edges or more after the edge at which the partition's
synchronizer first samples ``tst_bist_en`` high. The top starts the engines
69 cycles after its own synchronizer takes the rise.

The top's BIST controller synchronizes ``tst_bist_en``. On its rise it clears
the loaded flags and the fail map, ends any acquisition, waits 64 cycles, well
beyond the six that a partition needs before its collars pass to the engine,
and then starts all eight engines in the same cycle. When all are done it
collects the 40-bit fail map (bit ``5p + m`` for macro ``m`` of partition
``p``) and raises ``tst_bist_done``, with ``tst_bist_pass`` high if the map is
zero. Both pins stay until ``tst_bist_en`` falls. ``STATUS.bist_done`` and
``STATUS.bist_pass`` and the fail map stay readable until the next test or
reset. ``tst_bist_done`` is first high in cycle 5,195 after ``tst_bist_en``
is sampled high: 69 cycles to the partitions' ``tst_bist_start``, 5,123 in the
engines, one in the top's collection register and two through the spine.
That is within the limit of 8,000.

The collar's clock gate follows ``mem_ce``, which is the engine's ``bist_ce``
in this mode, so the SRAM is clocked in every cycle of the march and in none
outside it.

After a test the coefficient SRAM holds the checkerboard background, which
decodes as delays of 170 and 341 and taps near plus and minus 0.67. The
cleared loaded flags stop an acquisition from using it.

Scan bypass
~~~~~~~~~~~

In scan mode (``tst_mode`` = 1) the collar replaces the read data with a
32-bit bypass register, repeated four times across the word, and that
register captures an XOR compression of the SRAM's inputs in every capture
cycle. The SRAM outputs are then controllable and its inputs observable from
the chains. Neither the collar nor scan adds a register to a functional
memory path.

**Compression.** ``wdata``, ``addr``, ``we`` and ``ce`` are the SRAM's pins,
after the collar's BIST select. Bit ``i`` of the compression is:

.. list-table:: Bypass compression, bit by bit
   :header-rows: 1

   * - Bits ``i``
     - Value
   * - 0 to 7
     - ``wdata[i] ^ wdata[32+i] ^ wdata[64+i] ^ wdata[96+i] ^ addr[i]``
   * - 8
     - ``wdata[8] ^ wdata[40] ^ wdata[72] ^ wdata[104] ^ we``
   * - 9
     - ``wdata[9] ^ wdata[41] ^ wdata[73] ^ wdata[105] ^ ce``
   * - 10 to 31
     - ``wdata[i] ^ wdata[32+i] ^ wdata[64+i] ^ wdata[96+i]``

**Loading.** The bypass register is clocked through its own clock gate,
``u_capture_gate``, with enable ``tst_mode & ~tst_scan_en`` and test enable
``tst_scan_en``; like every gate it is also open while the local reset is
asserted.

.. list-table:: Bypass register by cycle
   :header-rows: 1

   * - Cycle at the edge
     - ``tst_mode``
     - ``tst_scan_en``
     - Bypass register after the edge
   * - capture
     - 1
     - 0
     - the compression of the SRAM's pins at that edge, the edge at which
       the SRAM itself samples them
   * - shift
     - 1
     - 1
     - the next bit of its scan chain (netlists); the compression, as in a
       capture cycle (RTL, which has no chains)
   * - ``func`` or ``bist``
     - 0
     - 0
     - unchanged, except under the local reset, when it loads the
       compression

**Read data.** While ``tst_mode`` = 1, ``rdata = {4{bypass}}``: bit ``j`` of
the read data is bypass bit ``j mod 32``, in every cycle and whatever the
SRAM does. While ``tst_mode`` = 0 the read data is the SRAM's. The SRAM's pins
still move in scan mode, so capture and shift cycles may write it.

**Registers behind the read ports.** The first register behind each read
port loads the read data at an edge at which its gate's enable is high. In
the netlists it shifts instead in shift cycles; in RTL every gate is then
open through its test enable, and it loads as well.

.. list-table:: First registers behind the read ports
   :header-rows: 1

   * - Read port
     - Register, gate enable, select
     - Read-data bits taken
     - Bypass bits seen
   * - ``u_dly0`` to ``u_dly3``
     - ``u_window.first_word`` (word ``A``, positions 0 to 7), enable
       ``sample_stage[4]``, collar ``channel_p4``
     - ``[16p +: 14]``, p = 0 to 7
     - 0 to 13 (p even), 16 to 29 (p odd)
   * - ``u_dly0`` to ``u_dly3``
     - ``u_window.second_word`` (word ``A + 1``, positions 0 to 6), enable
       ``sample_stage[5]``, collar ``channel_p5``
     - ``[16p +: 14]``, p = 0 to 6
     - 0 to 13, 16 to 29
   * - ``u_coef``
     - ``coefficient_word``, enable ``sample_stage[2] | reply_stage[2]``
     - ``[120:0]``
     - 0 to 31

Bits 14, 15, 30 and 31 of a delay collar's bypass reach no register
behind its read port. They compress only the sign-extension pins
``wdata[16k+14]`` and ``wdata[16k+15]`` (k = 0 to 7), which repeat bit
``16k+13``. The bypass register is kept whole in synthesis, so these bits,
and with them the extension pins, are observed through the chains like the
others. Every collar has 32 bypass flip-flops.

**Verification.** ``tb/cwd_partition_capture_tb.sv`` checks the RTL, as an
extra bench of the partition's sign-off. ``make scan-capture`` checks the
routed netlists of both levels through the port chains, for all 40 collars.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Layout
   * - 1.0
     - the design
     - both levels from the RTL
   * - 1.1
     - ``STATUS.out_clip`` (see Output clip flag)
     - a functional ECO on the routed top of release 1.0
   * - 1.2
     - each SRAM's clock gated by its accesses (see Clock and Power)
     - the partition from the RTL; release 1.1's routed top with the new
       abstract, its conflicting nets routed again
   * - 1.3
     - spare cells (see Spare cells)
     - an ECO on both routed levels of release 1.2
   * - 1.4
     - ``REVISION`` (see Revision register)
     - release 1.3's partition; a metal-only ECO on release 1.3's routed top
       (see Metal-only changes)
   * - 2.0
     - a derivative top with the back end along its data path (see
       Floorplan); ``REVISION`` reads 0x000200
     - release 1.3's partition; the top placed and routed anew from the RTL
       on a new floorplan
   * - 2.1
     - the derivative's clock closed on the sign-off's timing (see Clock);
       ``REVISION`` reads 0x000201
     - release 1.3's partition; the top synthesized, placed and routed anew
       on release 2.0's floorplan
   * - 2.2
     - channels and spine of at most 12 um between partition outlines (see
       Floorplan), ``rst_n`` timed in ``shift``; ``REVISION`` reads 0x000202
     - release 1.3's partition; the top synthesized, floorplanned, placed and
       routed anew with release 2.1's clock
   * - 2.3
     - the SRAMs passed to the memory test once the accesses under way have
       completed, a beam sum only from frames of all eight partitions (see
       Memory BIST, Acquisitions and Spine adder); ``REVISION`` reads
       0x000203
     - the partition synthesized, placed and routed anew with release 1.3's
       spare stage; the top synthesized, placed and routed anew on it with
       release 2.2's floorplan
   * - 2.4
     - configuration beats taken in the first five cycles of every high
       period of a partition's synchronized ``tst_bist_en`` (see
       Acquisitions); ``REVISION`` reads 0x000204
     - as release 2.3
   * - 2.5
     - a write's beats counted while a partition's configuration is closed,
       so that no beat of a packet is taken as a header (see Acquisitions);
       ``REVISION`` reads 0x000205
     - as release 2.3

The sources in ``rtl/``, ``model/``, ``tb/``, ``constraints/``, ``flow/``
and ``proofs/`` are those of the current release, 2.5. Both levels are built
from them, and the partition keeps release 1.0's outline, pins, pin order
and pin shapes. The sources of an earlier release are a copy of them with
the committed reverse patches of ``releases/`` applied, release 2.2's first,
then 2.1's, 2.0's, 1.4's, 1.3's, 1.2's, 1.1's and 1.0's, and each such tree must hold
exactly the
files, by SHA-256, that its release was built from. Releases 2.3 and 2.4 are
built from the sources of commits 2579073 and 456e071, which hold their two
levels' layout. A release is rebuilt
through the stages it was made by: release 1.0's run in its own tree, the ECO
of release 1.1 on that top, release 1.2's partition and its abstract ECO on
the 1.1 top, the spare ECO on both, release 1.4's metal-only ECO on the
rebuilt 1.3 top, and the tops of releases 2.0, 2.1 and 2.2 each in its own
tree on release 1.3's partition, which is built in release 2.2's tree. Every rebuilt GDS of an earlier release must equal the
released file once it takes the release's write time.

Sizes
-----

.. list-table:: Planned sizes
   :header-rows: 1

   * - Level
     - Cells
     - Instances
   * - ``cwd_partition``
     - about 28,000, 5 SRAMs
     - 8
   * - ``cwd_top`` own logic
     - about 16,000
     - 1
   * - total
     - about 240,000, 40 SRAMs
     -

The counts measured at synthesis, and the run that gave them, are in the
results table of the README.
