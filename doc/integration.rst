Boathook-CWD integration notes
==============================

``cwd_top`` is the 128-channel continuous-wave Doppler receive beamformer of
Boathook-CWD, built in ASAP7 for a 1.0 GHz clock. It is placed in the chip as
one hard block that holds eight copies of the hardened partition
``cwd_partition`` and the top's own logic. Function, registers and latencies
are given in the Boathook-CWD specification and the Boathook-CWD interface
reference.

Release 1.1 (run 016) adds one register bit to release 1.0 (run 014) as an
ECO on the routed top. Release 1.2 (run 017) gates each SRAM clock of the
partition by its accesses and keeps the routed top of release 1.1. Release 1.3
(run 018) adds spare cells to the base layers of both routed levels of release
1.2 for later metal-only changes, and release 1.4 (run 019) makes the
``REVISION`` register on the top's spares in the metal and via layers alone.
Release 2.0 (run 020) is a derivative top on release 1.3's partition, placed
and routed anew on a floorplan that lays the back end along its data path.
Its top's boundary registers lay up to 32.1 ps from the partitions' mean clock
arrival at SS, against the 30 ps that the partition's port budgets assume, so
it was not shipped. Release 2.1 (run 021) is the same derivative with its clock
closed on the sign-off's timing: each partition's boundary registers lie
within 8.1 ps of that partition's port registers at SS and 7.8 ps at FF.
Release 2.2 (run 022) is release 2.1's top on a floorplan whose channels and
spine are at most 12 um wide between the partitions' outlines, with a smaller
die, and with ``rst_n`` timed as a tester input in scan mode. Release 2.3
(run 023) lays the partition out anew, with the SRAMs handed to the memory
test only once the accesses under way have completed, and the top again on
it. Release 2.4 (run 024) takes configuration beats in the first five cycles
of every high period of ``tst_bist_en``, and release 2.5 (run 025) counts a
write's beats while the partition's configuration is closed, so that no beat
of a packet is taken as a header. Release 2.5 is the release to integrate, in
place of release 2.4. The items that stay open
are listed in the README (Boathook-CWD, section Status), and none of them
changes the ports, the views or the test procedure.

The design's sources in ``rtl/``, ``model/``, ``tb/``, ``constraints/``,
``flow/`` and ``proofs/`` are those of the current release. An earlier
release's sources are written by ``make tree-1.0`` into ``build/releases``
from the reverse patches in ``releases/``, and ``make release-1.0`` to ``make
release-2.2`` rebuild its GDS and compare it with the released file; releases
2.3 and 2.4 are rebuilt so from the sources of commits 2579073 and 456e071.

Revision register
-----------------

The top register ``REVISION`` (0x0A, read-only) holds the release number,
the major number in bits 15:8 and the minor in bits 7:0. It reads 0x000205 in
release 2.5, 0x000204 in release 2.4, 0x000203 in release 2.3, 0x000202 in release 2.2, 0x000201 in release 2.1, 0x000200 in release 2.0 and 0x000104 in
release 1.4. Writes to it are ignored. Releases up to 1.3 read zero at 0x0A,
as at every unused address. Host software can therefore tell releases 1.4 to
2.5 apart and from the earlier ones by this register, but not the earlier ones
from each other
(Boathook-CWD interface reference, section Top registers).

Release 2.5
-----------

Once a partition has taken a write header, it counts the packet's beats
whether its configuration is open or closed, so no beat of a packet is taken
as a header, however long ``tst_bist_en`` stays high and wherever its rise and
fall land in the packet; a write that meets a closed cycle is dropped. A
WRITE_COEF whose header the top takes before the rise is dropped when
``tst_bist_en`` is sampled high for six edges or more and the rise comes two
edges or more before its last beat, and is completed otherwise (Boathook-CWD
interface reference, section Where requests meet). The host needs no rule on
the length of a high period of ``tst_bist_en`` under configuration traffic.
The memory test's time (cycle 5,195), the functional latencies, the registers
other than ``REVISION`` (0x000205) and the ports are those of release 2.4.

The partition is synthesized, placed and routed anew from that RTL with
release 1.3's spare stage (208 spares in 13 groups) and release 1.0's
outline, pins, pin order and pin shapes; its port registers are clocked
266.7 ps after its ``clk`` pin at SS and 145.1 ps at FF (231.7 and 130.4 ps
in release 2.4). The top is placed and routed again on it with release 2.2's
floorplan, its clock branches sized to that table; the sample bus's input
branch hangs at the deepest net that feeds half or more of the south strip's
registers, or higher on that net's chain where the branch would be late at
SS. Every hand-off file of both levels is written again, and the scan
patterns are those of the 2.5 netlists (Boathook-CWD test access).

Release 2.4
-----------

Each partition now takes configuration beats in the first five cycles of
every high period of its synchronized ``tst_bist_en``, however short the low
level before it, so a READ_PART that the top admits after a fall of one to
four cycles is answered with its field and no beat of a WRITE_COEF sent then
is taken as a header (Boathook-CWD interface reference, section Where
requests meet). A WRITE_COEF whose header the top took before a rise was
still cut where ``tst_bist_en`` was then high for only 6 to 12 edges, which
release 2.5 mends. The memory test's time (cycle 5,195), the functional
latencies, the registers other than ``REVISION`` (0x000204) and the ports are
those of release 2.3.

The partition is synthesized, placed and routed anew from that RTL with
release 1.3's spare stage and release 1.0's outline, pins, pin order and pin
shapes; its port registers are clocked 231.7 ps after its ``clk`` pin at SS
(224.2 ps in release 2.3), and the top is placed and routed again on it with
release 2.2's floorplan, its clock branches sized to that table. The top's
main tree is built of buffers alone, and the sample bus's input branch hangs
at the deepest net that feeds half or more of the south strip's registers.
Every hand-off file of both levels is written again; the scan chains keep
their lengths, and the scan patterns are those of the 2.4 netlists
(Boathook-CWD test access).

Release 2.3
-----------

When ``tst_bist_en`` rises, each partition now completes every SRAM access
that its functional logic has started before its collars pass to the memory
test. The collars' select is a register of the partition, which rises in the
seventh cycle of the partition's synchronized level and falls one cycle after
it, and the partition takes configuration beats for five cycles after its
level rises, so every READ_PART that the top admits is answered with its
field. A frame that the partitions' synchronizers cut in some partitions only
gives no beam sum, so the last output before a memory test is either the
acquisition's or not produced (Boathook-CWD interface reference, section
Where requests meet). The memory test's time (cycle 5,195), the functional
latencies, the registers other than ``REVISION`` (0x000203) and the ports are
those of release 2.2. The path from the ``tst_bist_en`` pin to the SRAMs'
pins, which the controller's 64 cycles covered, is now a register-to-SRAM
path inside each partition and is timed in every mode.

The partition is synthesized, placed and routed anew from that RTL, with
release 1.3's spare stage (224 spares in 14 groups), and keeps release 1.0's
outline, pins, pin order and pin shapes, which the abstract comparison checks.
Its clock tree is built anew, and its port registers are clocked earlier
than release 1.3's. The top is placed and routed again on release 2.2's
floorplan, clock, regions and flow, its clock branches sized to the new
partition's measured delay from ``clk`` to its port registers, and its ports
keep their edges and order, which the sign-off holds against release 2.2's
routed top. Every hand-off file of both levels is written again. A block
integrated standing alone must sample ``tst_bist_start`` six edges or more
after the edge that first samples ``tst_bist_en`` high; the top gives 69
cycles. The scan chains are stitched again on both new placements, so the
scan patterns are those of the 2.3 netlists; the modes, the number of port
chains and the memory test are unchanged (Boathook-CWD test access).

Release 2.2
-----------

The top of release 2.2 is synthesized, floorplanned, placed and routed anew on
release 1.3's partition with release 2.1's clock, regions and flow. The
channels between partitions and the spine are 11.664 um and 11.88 um wide
between the partitions' outlines, with each partition's 1 um placement margin
inside them (13.82 and 13.50 um in releases 1.0 to 2.1), so the die is 714.960
x 253.260 um instead of 720.576 x 255.420 um (Boathook-CWD specification,
section Floorplan). The partitions keep their places from the die's
south-west corner, so ``u_part0`` and ``u_part4`` stand where they stood, and
the other partitions move west by 2.16 um for each channel they are from it
and the north row 1.62 um south. Pin places follow the new outline, and every
port keeps its edge and its order along it, which the sign-off holds against
release 2.1's routed top. The grid covers the new outline, and the bump
arrays stay centred on the die. Function, registers, latencies and output
interval are those of release 2.1, except that ``REVISION`` reads 0x000202.
The partition's hand-off files are release 1.3's, and every hand-off file of
the top is written again.

In ``shift`` the top's constraints time ``rst_n`` like the test pins, with a
hold check into the reset distribution register (section Clock and reset).
The chip's scan timing must give ``rst_n`` the same window as ``tst_*``. The
top's chains are stitched again on the new placement, so the scan patterns
are those of the 2.2 netlist; the modes, the number of port chains and the
memory test are unchanged (Boathook-CWD test access). No spare is used. The
timing, power and IR-drop figures of the 2.2 top are in the results table
(Boathook-CWD, section Results). The setup slack at SS and hold slack at FF
that it gives for the partition, the top and flat timing are estimates, like
the power and IR drop, because the SRAM paths rest on the macro's typical
view, whose 10% derate covers its delays but not its setup and hold checks
(Boathook-CWD specification, section Clocking, reset and modes).

Release 2.1
-----------

The top of release 2.1 is synthesized, placed and routed anew on release
2.0's floorplan and release 1.3's partition. Outline, regions and fences, pin
places and order, partition slots and spare groups are those of release 2.0,
which the sign-off holds against release 2.0's routed top. Function,
registers, latencies and output interval are those of release 2.0, except
that ``REVISION`` reads 0x000201. The partition's hand-off files are release
1.3's, and every hand-off file of the top is written again.

The clock enters at the middle of the south edge as before. Each partition's
``clk`` pin now has a tap of its own, and the top's registers on that
partition's budgeted boundary paths hang below the same tap, on a branch
sized to the partition's port-register mean at SS and FF (Boathook-CWD
specification, section Clock). The boundary paths keep +157.0 ps of setup at
SS and +24.8 ps of hold at FF in flat timing, every mode included (run 021).
The sample bus's input registers stand beside their pins in the south strip
on a branch of their own, within 15 ps of the top registers' mean at SS and
FF, and each ``sb_*`` path holds by delay cells of its own. The port budgets
of the chip, measured from the top registers' mean clock arrival, are
unchanged, and the port-register skew is 28.8 ps at SS (42.7 ps in release
2.0).

The top's chains are stitched again on the new placement, so the scan
patterns are those of the 2.1 netlist; the modes, the number of port chains
and the memory test are unchanged (Boathook-CWD test access). No spare is
used. The timing, power and IR-drop figures of the 2.1 top are in the record
of run 021, and its setup at SS and hold at FF are estimates for the same
reason as release 2.2's.

Release 2.0
-----------

The top of release 2.0 is placed and routed anew from the RTL on release
1.3's partition. The partition, its GDS, abstract, timing models and pins are
release 1.3's, and its hand-off files have the same SHA-256, which ``make
handoff`` checks. The top's function, registers, latencies and output
interval are those of release 1.4, except that ``REVISION`` reads 0x000200.
The ports, their directions and their order along each edge are those of
release 1.4, which the sign-off holds against release 1.4's routed top.

The die is 720.576 x 255.420 um (725.76 x 245.16 um in release 1.4). The
partitions keep their places from the die's south-west corner, so the
``sb_*`` and ``tst_*`` pins keep their places. The ``dop_*`` pins keep their
heights on the east edge, which now lies at x = 720.576 um instead of
725.76 um. The NCO and mixer sit in the middle channel north of the spine,
the CIC, FIR and wall filter along a 14.66 um north strip, and the output
buffer in the 20 um east region beside the ``dop_*`` pins (Boathook-CWD
specification, section Floorplan). The grid covers the new outline, and the
bump arrays stay centred on the die.

One clock tree feeds every register of the top, with its trunk from the
middle of the south edge up through the middle channel. The partition's port
budgets assume the top's registers on the boundary paths within 30 ps of the
partition's mean (Boathook-CWD port budgets, section Budgets); release 2.0
reaches 32.1 ps at SS and 23.0 ps at FF, and its boundary paths keep +191.5 ps
of setup and +38.4 ps of hold in flat timing (run 020). The top's chains are stitched again on the new placement, so the
scan patterns are those of the 2.0 netlist. The modes, the number of port
chains and the memory test are unchanged (Boathook-CWD test access).

The top holds 80 spare groups (1,280 cells) of the same 16 cells as release
1.3's, placed before global placement. Every register of the top lies within
25 um of a group's centre, the farthest at 23.81 um (``make
spare-check-top-20``). No spare is used, and
``cwd_top_spares.tsv`` gives each spare's cell, place, group and the part of
the die it serves. Every hand-off file of the top is written again, and the
files that release 1.4 added for its metal-only change
(``cwd_top_used_spares.tsv`` and ``cwd_top_layers.txt``) are not part of the
2.0 hand-off. The timing, power and IR-drop figures of the 2.0 top are in the
results table (Boathook-CWD, section Results).

Release 1.4
-----------

The top of release 1.4 is release 1.3's routed top with the ``REVISION``
register made on ten of its spares. The partition, its views and its GDS are
release 1.3's. Ports, pins, pin shapes, outline, placement, fill, clock tree,
scan chains and the memory test of the top are those of release 1.3, and its
base layers have the same shapes (Boathook-CWD specification, section
Metal-only changes). The change moves 29 pins, among them the outputs of the
two inverters that drove ``u_decoder.token_i[2]`` and ``[8]``, which are now
driven by spare OAI21 gates, and routes 21 nets again: eight new ones, the nine
whose loads or driver changed, and the tie nets of the four groups used. The
hand-off adds ``cwd_top_used_spares.tsv``, which gives each used spare's cell,
place, group and the net that it drives, and ``cwd_top_layers.txt``, the
layer-by-layer comparison of the top's GDS with release 1.3's. The 550 spares
left unused stay tied as before, and ``cwd_top_spares.tsv`` still lists all
560.

.. list-table:: Spares used in release 1.4
   :header-rows: 1

   * - Spare
     - Cell
     - Group
     - Drives
   * - ``spare_g020_buf_2``
     - ``BUFx2_ASAP7_75t_R``
     - g020
     - ``revision_bit3``
   * - ``spare_g021_oai21_1``
     - ``OAI21x1_ASAP7_75t_R``
     - g021
     - ``_13099_``
   * - ``spare_g025_buf_1``
     - ``BUFx2_ASAP7_75t_R``
     - g025
     - ``revision_high``
   * - ``spare_g025_buf_2``
     - ``BUFx2_ASAP7_75t_R``
     - g025
     - ``revision_bit2``
   * - ``spare_g025_inv_1``
     - ``INVx1_ASAP7_75t_R``
     - g025
     - ``revision_bit0``
   * - ``spare_g025_inv_2``
     - ``INVx1_ASAP7_75t_R``
     - g025
     - ``revision_bit1``
   * - ``spare_g025_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - g025
     - ``revision_low``
   * - ``spare_g025_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - g025
     - ``revision_low_10``
   * - ``spare_g025_nor2_2``
     - ``NOR2x1_ASAP7_75t_R``
     - g025
     - ``revision_low_32``
   * - ``spare_g026_oai21_1``
     - ``OAI21x1_ASAP7_75t_R``
     - g026
     - ``_13072_``

Release 1.3
-----------

Both levels hold groups of 16 spare cells in their base layers. Function,
registers, latencies, ports, pins, pin shapes, outline, clock trees, scan
chains and the memory test are those of release 1.2, and no functional cell or
wire of either level moved. The partition's abstract differs from release
1.2's only inside the partition, so no wire of the top conflicts with it.
Every hand-off file of both levels is written again, and the hand-off adds
``cwd_partition_spares.tsv`` and ``cwd_top_spares.tsv``, which give every
spare's cell, place, orientation, group and tie net.

A group holds two inverters, two buffers, two NAND2, two NOR2, one AOI22, one
OAI21, one XOR2, two more gates of the level's most used functions (OR2 and a
full adder in the partition, AO32 and AND2 in the top), two ``SDFHx1`` scan
flops and one ``TIELOx1``, in the drives that the Boathook-CWD specification
lists (section Spare cells). Every spare input is tied to the group's
``TIELOx1`` through the net ``spare_gNNN_tie``, every spare output is open,
and every spare carries ``dont_touch``. To use a spare, a metal-only change
cuts its inputs from the tie net and connects them and its output to the
logic. A spare flop must also be joined to the clock tree and, to be tested,
to a scan chain. The spares are not tested at release.

Each partition has 14 groups (224 cells) and the top 35 groups (560 cells).
Every register of the partition lies within 20 um of a group's centre and
every register of the top within 25 um, except 26 of the FIR's registers in
the top's north strip over ``u_part6``, which lie up to 27.99 um from one (run 018).
Centres are in um from the level's origin, in the level's own orientation.

.. list-table:: Spare groups of the partition
   :header-rows: 1

   * - Group
     - Region
     - Centre
     - Registers within 20 um
   * - ``spare_g001``
     - between
     - 36.423, 3.510
     - 333
   * - ``spare_g002``
     - between
     - 71.496, 3.510
     - 169
   * - ``spare_g003``
     - between
     - 116.694, 16.470
     - 34
   * - ``spare_g004``
     - between
     - 38.259, 27.270
     - 560
   * - ``spare_g005``
     - between
     - 71.955, 38.070
     - 485
   * - ``spare_g006``
     - between
     - 71.820, 44.550
     - 479
   * - ``spare_g007``
     - between
     - 120.690, 59.670
     - 214
   * - ``spare_g008``
     - between
     - 42.741, 65.070
     - 403
   * - ``spare_g009``
     - between
     - 75.546, 75.870
     - 585
   * - ``spare_g010``
     - above
     - 144.693, 87.750
     - 383
   * - ``spare_g011``
     - above
     - 40.986, 89.910
     - 303
   * - ``spare_g012``
     - above
     - 93.933, 93.150
     - 519
   * - ``spare_g013``
     - above
     - 122.067, 93.150
     - 629
   * - ``spare_g014``
     - above
     - 71.631, 97.470
     - 654

.. list-table:: Spare groups of the top
   :header-rows: 1

   * - Group
     - Region
     - Centre
     - Registers within 25 um
   * - ``spare_g001``
     - south
     - 242.055, 0.270
     - 14
   * - ``spare_g002``
     - south
     - 423.954, 0.270
     - 28
   * - ``spare_g003``
     - south
     - 584.037, 0.270
     - 13
   * - ``spare_g004``
     - channel
     - 356.184, 16.470
     - 185
   * - ``spare_g005``
     - channel
     - 182.061, 52.110
     - 8
   * - ``spare_g006``
     - channel
     - 356.184, 61.830
     - 416
   * - ``spare_g007``
     - east
     - 723.762, 75.870
     - 182
   * - ``spare_g008``
     - channel
     - 529.875, 76.950
     - 87
   * - ``spare_g009``
     - channel
     - 355.671, 109.350
     - 504
   * - ``spare_g010``
     - east
     - 703.215, 114.750
     - 636
   * - ``spare_g011``
     - spine
     - 20.061, 121.230
     - 4
   * - ``spare_g012``
     - spine
     - 109.647, 121.230
     - 162
   * - ``spare_g013``
     - spine
     - 127.575, 121.230
     - 70
   * - ``spare_g014``
     - spine
     - 188.352, 121.230
     - 22
   * - ``spare_g015``
     - spine
     - 626.022, 121.230
     - 169
   * - ``spare_g016``
     - spine
     - 702.891, 121.230
     - 569
   * - ``spare_g017``
     - spine
     - 531.927, 125.550
     - 448
   * - ``spare_g018``
     - spine
     - 527.931, 126.630
     - 431
   * - ``spare_g019``
     - spine
     - 237.060, 127.845
     - 74
   * - ``spare_g020``
     - spine
     - 385.020, 127.845
     - 215
   * - ``spare_g021``
     - spine
     - 483.840, 127.845
     - 222
   * - ``spare_g022``
     - spine
     - 577.017, 127.845
     - 146
   * - ``spare_g023``
     - spine
     - 329.805, 129.600
     - 268
   * - ``spare_g024``
     - spine
     - 283.959, 129.870
     - 317
   * - ``spare_g025``
     - spine
     - 412.047, 129.870
     - 193
   * - ``spare_g026``
     - spine
     - 457.272, 129.870
     - 346
   * - ``spare_g027``
     - channel
     - 353.565, 142.830
     - 488
   * - ``spare_g028``
     - east
     - 702.972, 146.070
     - 542
   * - ``spare_g029``
     - channel
     - 354.051, 187.110
     - 219
   * - ``spare_g030``
     - channel
     - 530.901, 191.430
     - 262
   * - ``spare_g031``
     - channel
     - 358.074, 235.710
     - 320
   * - ``spare_g032``
     - north
     - 309.582, 241.110
     - 151
   * - ``spare_g033``
     - north
     - 370.440, 244.350
     - 326
   * - ``spare_g034``
     - north
     - 426.600, 244.890
     - 259
   * - ``spare_g035``
     - north
     - 462.213, 244.890
     - 248

Release 1.2
-----------

Each of the partition's five SRAMs has a clock gate in its collar that opens
in the cycles that access the SRAM, in every cycle of reset and in every cycle
of the scan modes. The function, the registers, the latencies, the scan
chains and the memory test are those of release 1.1, and the test patterns do
not change. The partition's pins, pin order, pin shapes and outline are
release 1.0's, which ``make abstract-compare`` checks. Its abstract has new
obstructions near the edges, where the new routing lies, so 141 nets of the
top that ran there were routed again by a scripted ECO, which moved 15
neighbouring nets with them. No cell of the top was added, removed or moved,
and its clock tree is unchanged. Every hand-off file of both levels is
written again.

The partition's register tree reaches its registers within 15 ps of release
1.0's mean arrival (278.3 ps at SS against 271.8 ps in the sign-off runs), so
the top's tree, which was balanced to it, still holds the boundary paths.

Release 1.1
-----------

``STATUS`` bit 6, ``out_clip``, is set when the output rounding saturates a
delivered Doppler sample on I or Q, and is cleared by CLEAR and by reset, like
bits 1 to 5. It tells the host that ``CTRL.out_shift`` is too small for the
echo level. The host reads and clears ``STATUS`` only from the 54th edge after
the one that samples the first beat of the packet that ends an acquisition,
because the last output's clip can arrive after that packet (Boathook-CWD
interface reference, section Where requests meet).

Ports, pins, outline and the partition are those of release 1.0, and every
cell of the 1.0 top keeps its place. The top's layout, netlist, parasitics,
abstract, timing models, constraints and pin table are written again. The
partition's hand-off files are those of release 1.0, with the same SHA-256,
which ``make handoff`` checks. The two new registers are scanned in top chain
33, which now holds 1,015 flops (1,013 at release 1.0).

Hand-over
---------

``make handoff`` is run after ``make signoff`` and writes ``build/handoff``
from the same build, one folder a level. Chip integration needs only this
folder, the kit's cell libraries and these notes. The hand-off of an earlier
release is written by ``make handoff-1.4`` to ``make handoff-1.0`` after the
release's sign-off (``make signoff-1.4`` and so on), into
``build/handoff_1.4`` and so on.

.. list-table::
   :header-rows: 1

   * - View
     - ``cwd_partition/``
     - ``cwd_top/``
   * - layout
     - ``cwd_partition.gds``
     - ``cwd_top.gds``, with the cells and the partitions merged in
   * - abstract
     - ``cwd_partition.lef``
     - ``cwd_top.lef``
   * - timing model at SS, TT and FF
     - ``cwd_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``cwd_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - routed netlist
     - ``cwd_partition.v``
     - ``cwd_top.v``
   * - parasitics
     - ``cwd_partition.spef``
     - ``cwd_top.spef``, and ``u_part0.spef`` to ``u_part7.spef``
   * - constraints of each mode and corner
     - ``cwd_partition_MODE_CORNER.sdc``
     - ``cwd_top_MODE_CORNER.sdc``
   * - pin table
     - ``cwd_partition_pins.csv``
     - ``cwd_top_pins.csv``
   * - spare cells (from release 1.3)
     - ``cwd_partition_spares.tsv``
     - ``cwd_top_spares.tsv``

Each timing model was written in a session with only its own corner loaded,
from constraints without a driving cell, so that no arc carries the slow
corner's clock to output or the port driver's delay. The models hold the test
controls free, so the scan and BIST arcs are present, and the top's model
gives ``rst_n`` a hold arc as well as a setup arc, for scan mode (from release
2.2). The extraction rules are
the same at every corner, so each level has one parasitics file. The
instance files ``u_partN.spef`` of the top are links to the partition's file
and are read with ``read_spef -path u_partN``.

The constraints stand alone. A port budget counts from the mean clock arrival
at the level's own registers, and in each file this arrival is resolved to a
number at that corner and added to every input delay and taken from every
output delay, so a file is valid only at its own corner (MODE is ``func``,
``shift`` or ``bist`` and CORNER is ``ss``, ``tt`` or ``ff``). The top's
files also carry the partitions' SRAM derate, which flat timing needs. Read
flat, with the hand-off netlists and parasitics only, they give the same worst
setup and hold slack as flat timing with the project's constraints in every
mode and corner, which at SS and FF is the sign-off flat timing, and the same
slack on every input path. An output path comes out up to 24.3 ps more
pessimistic (run 018), because the timer gives an output captured at a
reference register a reconvergence credit that a plain number cannot carry.
The comparison is part of ``make handoff`` and is shown to fail on the
constraints of the wrong corner. Timers other than OpenSTA must also drop the
conditions on the clock-gate arcs of the kit's sequential library, which
otherwise leave a gate with its enable held at 1 passing no clock edge.

The pin table lists every signal pin with its direction, layer, edge,
position in um from the lower left corner of the die, and the budget that the
functional constraints give it (and the scan budget where it differs).

``MANIFEST.txt`` names the commit and the run record, the sign-off verdict of
each level, the SHA-256 of the GDS that sign-off judged, and the SHA-256 and
size of every file. ``make handoff`` fails when a verdict is not SIGNOFF PASS,
when a handed GDS is not the one judged, or when the views disagree with the
routed layout, and the manifest is written last, so a folder without one is
incomplete. A received copy is checked with
``awk '/^[0-9a-f]{64} / && $2 != "link" {print $1 "  " $3}' MANIFEST.txt | sha256sum -c``.

Ports
-----

Every port except ``rst_n`` is synchronous to the rising edge of ``clk``, and
``rst_n`` is too in ``shift``. A
budget is the part of the clock period used outside the pin, counted from the
mean clock arrival at the top's registers, and no port may change before that
arrival. Widths and the meaning of each bit are in the Boathook-CWD interface
reference, section Top ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget
   * - clock
     - ``clk``
     - south, middle
     -
   * - reset
     - ``rst_n``
     - west
     - asynchronous; 40% of the period in ``shift``
   * - sample bus and configuration
     - ``sb_data[111:0]``, ``sb_chan[3:0]``, ``sb_frame``, ``sb_valid``,
       ``sb_cfg``
     - south
     - 650 ps
   * - Doppler output and replies
     - ``dop_i[23:0]``, ``dop_q[23:0]``, ``dop_reply``, ``dop_valid`` (out),
       ``dop_ready`` (in)
     - east
     - 450 ps
   * - scan
     - ``tst_mode``, ``tst_scan_en``, ``tst_scan_in[35:0]`` (in),
       ``tst_scan_out[35:0]`` (out)
     - west
     - 40% of the period
   * - memory test
     - ``tst_bist_en`` (in), ``tst_bist_done``, ``tst_bist_pass`` (out)
     - west
     - 40% of the period

Clock and reset
---------------

``clk`` is the only clock, and there are no clock-domain crossings. Its
period is 1.0 ns in ``func`` and ``bist`` and 10.0 ns in ``shift``. Timing is
signed off at SS (0.63 V, 100 C) and FF with 5% on-chip variation
(Boathook-CWD specification, section Clocking, reset and modes).

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
(``cwd_sync``) in the west region. In ``func`` and ``bist`` its path to the
synchronizer is bounded by a maximum delay of 1 ns with no hold check. In
``shift`` (``tst_mode`` high) it bypasses the synchronizer into the reset
distribution register and is timed like the test pins, against the mean
clock arrival with an input delay of 0 to 40% of the 10 ns period, and its
hold is checked. The minimum reset is ``rst_n`` low at four consecutive
rising edges of ``clk``. After the first edge at
which ``rst_n`` is sampled high, the sample bus is ignored for seven edges
(Boathook-CWD specification, section Reset).

Power
-----

The block has one supply, ``VDD``, and ground ``VSS``. The top's grid is a
mesh of M8 and M9 over the whole die that drops through M7 to the
partitions' M6 supply pins. M8 and M9 carry power only, and signals are
routed on M2 to M7, with M1 for pin access only. The mesh is fed from one VDD
and one VSS bump array at a pitch of 50 um, centred on the die, each bump
taken as the strap points under a 16 um pad (Boathook-CWD specification,
section Power). The VSS array sits half a pitch off the VDD array in both
directions.

Static IR drop is analysed with ``VDD`` at 0.63 V, with every SRAM taken as
at least 2 mW at 1.0 GHz. Against limits of 0.5% in the partition and 1.5% in
the top, run 017 gave 0.183% and 0.770% for release 1.2, and 148.7 mW for the
block at 1.0 GHz with each SRAM at 2 mW. A partition draws 16.91 mW on the
workload at the typical corner by the SRAM's Liberty (22.17 mW at release
1.1), so the block draws about 143.2 mW at those figures. All are
estimates, because the SRAM has a typical view only. The figures of the 2.0
top are in the results table (Boathook-CWD, section Results).

Floorplan
---------

The die is 714.960 x 253.260 um (720.576 x 255.420 um in releases 2.0 and
2.1, 725.76 x 245.16 um in releases 1.0 to 1.4). ``u_part0`` to ``u_part3``
form the south row from west to east and ``u_part4`` to ``u_part7`` the north
row, mirrored about the x axis so that all partition pins face the spine,
11.88 um between the rows' outlines. Each partition core is 161.136 x
107.460 um (Boathook-CWD specification, section
Floorplan). The ports lie on the edges that the table
of ports gives, and the north edge has none.

Test access
-----------

The modes, the scan chains, the collars in capture, the memory test and the
reset before each are given in Boathook-CWD test access.
