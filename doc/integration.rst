Boathook-CWD integration notes
==============================

``cwd_top`` is the 128-channel continuous-wave Doppler receive beamformer of
Boathook-CWD, built in ASAP7 for a 1.0 GHz clock. It is placed in the chip as
one hard block that holds eight copies of the hardened partition
``cwd_partition`` and the top's own logic. Function, registers and latencies
are given in the Boathook-CWD specification and the Boathook-CWD interface
reference.

Both levels are signed off (run 013, Boathook-CWD, section Status). The items
that stay open are listed there, and none of them changes the ports, the
views or the test procedure below.

Hand-over
---------

``make handoff`` copies the views of both levels into ``build/handoff``, one
folder a level, and writes ``MANIFEST.txt`` with the SHA-256, the size in
bytes and the name of every file. It depends on the layout targets that make
the views and fails if any view is missing or empty. The manifest is written
last, so a folder without one is incomplete. A received copy is checked with
``awk '{print $1 "  " $3}' MANIFEST.txt | sha256sum -c``.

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
     -
   * - timing model at SS, TT and FF
     - ``cwd_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``
     -
   * - routed netlist
     - ``cwd_partition.v``
     - ``cwd_top.v``
   * - parasitics
     - ``cwd_partition.spef``
     - ``cwd_top.spef``
   * - constraints
     - ``cwd_partition_func.sdc``, ``_shift.sdc``, ``_bist.sdc``, shared
       ``cwd_partition.sdc``
     - ``cwd_top_func.sdc``, ``_shift.sdc``, ``_bist.sdc``, shared
       ``cwd_top.sdc``

The top's netlist holds the partitions as eight instances of
``cwd_partition`` (``u_part0`` to ``u_part7``) and is timed with the
partition's netlist and parasitics or with its timing model. The top has no
abstract or timing model of its own. Each mode's constraints set the test
controls by case analysis and source the shared file beside them. The shared
files take the procedure ``at_mean_arrival`` from the sign-off installation,
so a timer outside the project needs an equivalent of it.

Ports
-----

Every port except ``rst_n`` is synchronous to the rising edge of ``clk``. A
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
     - asynchronous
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
(``cwd_sync``) in the west region, and its path to the synchronizer is bounded
by a maximum delay of 1 ns with no hold check. The minimum reset is ``rst_n``
low at four consecutive rising edges of ``clk``. After the first edge at
which ``rst_n`` is sampled high, the sample bus is ignored for seven edges
(Boathook-CWD specification, section Reset).

Power
-----

The block has one supply, ``VDD``, and ground ``VSS``. The top's grid is a
mesh of M8 and M9 over the whole die that drops through M7 to the
partitions' M6 supply pins. M8 and M9 carry power only, and signals are
routed on M2 to M7, with M1 for pin access only. The mesh is fed from one VDD
and one VSS bump array at a pitch of 50 um, each bump taken as the strap points under a 16 um pad
(Boathook-CWD specification, section Power). The VSS array sits half a pitch
off the VDD array in both directions.

Static IR drop is analysed with ``VDD`` at 0.63 V. Against limits of 0.5% in
the partition and 1.5% in the top, run 013 gave 0.235% and 0.766%, and 147.8
mW for the block at 1.0 GHz. Both are estimates, because each SRAM is taken
as 2 mW (Boathook-CWD, section Results).

Floorplan
---------

The die is 725.76 x 245.16 um. ``u_part0`` to ``u_part3`` form the south row
from west to east and ``u_part4`` to ``u_part7`` the north row, mirrored
about the x axis so that all partition pins face the 12 um spine between the
rows. Each partition core is 161.136 x 107.460 um (Boathook-CWD
specification, section Floorplan). The ports lie on the edges that the table
of ports gives, and the north edge has none.

Test access
-----------

The tester holds the test controls of a mode constant for the whole mode, as
its timing holds them by case analysis. Only ``tst_scan_en`` moves, in
``shift``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``tst_mode``
     - ``tst_scan_en``
     - ``tst_bist_en``
   * - ``func``
     - 1.0 ns
     - 0
     - 0
     - 0
   * - ``shift``
     - 10.0 ns
     - 1
     - shift and capture
     - 0
   * - ``bist``
     - 1.0 ns
     - 0
     - 0
     - 1

In ``tst_mode`` the reset synchronizer is bypassed, so in ``shift`` the
tester drives ``rst_n`` in step with ``clk``.

Scan
~~~~

Every flip-flop is scanned into 36 port chains from ``tst_scan_in[k]`` to
``tst_scan_out[k]``. Port chain ``8N + k`` (N = 0 to 3, k = 0 to 7) runs
through chain ``k`` of ``u_partN`` and then of ``u_partN+4``, and chains 32
to 35 hold the top's own registers. The port chains hold 1,010 to 1,013
flops, and the eight chains inside a partition 473 to 474 (run 013).
``tst_scan_en`` is also the test enable of every clock gate. The scan ports
are gated with ``tst_mode`` and are constant in ``func`` and ``bist``. In
``tst_mode`` each SRAM's read data come from a bypass register in its collar,
which captures an XOR compression of the SRAM's inputs in every capture cycle
(Boathook-CWD specification, section Scan bypass). ``make scan-capture``
checks all 40 collars through the port chains on the routed netlists (run
013).

Memory BIST
~~~~~~~~~~~

The test is started by raising ``tst_bist_en`` with ``tst_mode`` and
``tst_scan_en`` low, and ``tst_bist_en`` is held high until the result has
been taken. Its rise is synchronized in two stages. The controller then
clears the loaded flags and the fail map, ends any acquisition, waits 64
cycles for the collar selects to settle, and starts the eight engines
together. Each engine tests its five SRAMs with March C- over two
backgrounds.

When all engines are done, ``tst_bist_done`` rises, with ``tst_bist_pass``
high if no macro failed, and both stay until ``tst_bist_en`` falls. In run
010 ``tst_bist_done`` rose 5,194 cycles after ``tst_bist_en`` was sampled
high, against a limit of 8,000, and a partition's engine took 5,122 cycles
from its start.

The failing macros are read in band with READ_REG, which works in every
mode. Bit ``5p + m`` of the 40-bit fail map belongs to macro ``m`` of
partition ``p``, with ``m`` = 0 to 3 for ``u_dly0`` to ``u_dly3`` and 4 for
``u_coef``. The map and the STATUS bits stay readable until the next test or
reset. A reply carries data bits 23:0 in ``dop_i`` and bits 31:24 in
``dop_q[11:4]`` (Boathook-CWD specification, section Output).

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits
     - Content
   * - ``STATUS``
     - 0x04
     - 8, 9
     - ``bist_done``, ``bist_pass``
   * - ``FAIL_LO``
     - 0x08
     - 23:0
     - fail map bits 23:0
   * - ``FAIL_HI``
     - 0x09
     - 15:0
     - fail map bits 39:24

While ``tst_bist_en`` is high no acquisition starts, WRITE_COEF is dropped
and READ_PART is refused. After a test every loaded flag is clear and the
coefficient SRAM holds the checkerboard background, so each beam set is
written and committed again before the next acquisition.
