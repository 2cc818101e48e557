Boathook-CWD port budgets
=========================

``cwd_partition`` is hardened and timed on its own, so every one of its ports
carries a budget: the part of the clock period that the top uses outside the
pin. A budget counts from the mean clock arrival at the partition's registers.
The maximum is checked at the slow corner and the minimum at the fast one.

Each partition input is captured by the partition input register (P0), and
each output is driven from a register. The top drives the lane, strobe, reset
and BIST start pins from spine register B and takes the partial sum into the
spine partial-sum register, both in the spine in front of the partition. A
path across the spine edge therefore holds one register on each side, the
route of at most about 40 um between them, and a few buffers.

Cell delays
-----------

The estimates below use these ASAP7 RVT figures at a light load. Each sum of
them is raised by the 5% derate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS (ps)
     - FF (ps)
   * - clock to output, ``DFFHQNx1``
     - 65
     - 29
   * - one ``BUFx4`` stage on a short route
     - 40
     - 18
   * - setup of ``DFFHQNx1``
     - 28
     - 15
   * - hold of ``DFFHQNx1``
     - 13
     - 9

Sign-off holds the registers on port paths within 30 ps of their mean clock
arrival at each level. The derivations allow that 30 ps as the skew between
the top's spine registers and the partition's registers.

Inputs from spine register B
----------------------------

This covers ``lane_*``, ``seq_*``, ``rst_n`` and ``tst_bist_start``. The
partition's ``rst_n`` is a synchronous input like the others, because the
partition registers it once more before use.

Outside the pin, register B's clock to output (65 ps) and two buffer stages
(80 ps) take about 150 ps with derate, and the skew allowance brings this to
180 ps. Inside, one input buffer and the setup of the input register take
about 70 ps, and the setup uncertainty of 30 ps brings this to 100 ps. The
boundary is put at the middle of the period, 500 ps, which leaves 320 ps of
slack outside and 400 ps inside.

The earliest change at the pin is register B's fast clock to output and one
buffer (47 ps), less the 30 ps by which register B may be clocked ahead of the
partition's mean arrival. That is 17 ps, so a minimum of 0 ps is safe.

Outputs to the spine partial-sum register
-----------------------------------------

This covers ``psum_data``, ``psum_valid`` and ``psum_reply``. Inside, the
output register and one buffer take about 110 ps with derate. Outside, one
buffer stage and the setup of the spine register take about 70 ps, and the
skew allowance and the setup uncertainty bring this to 130 ps. The boundary
is again put at 500 ps, which leaves 390 ps of slack inside and 370 ps
outside.

The spine register needs its data held for 9 ps, plus 8 ps of hold
uncertainty, and it may be clocked up to 30 ps after the partition's mean
arrival. Less the one buffer (18 ps) that follows the pin, the partition must
hold each output for 29 ps after its mean clock arrival, so the minimum is
-30 ps. The output register and its buffer give 47 ps at FF, which meets this
with its own 8 ps of hold uncertainty and no repair.

Test pins
---------

``tst_mode``, ``tst_scan_en``, ``tst_scan_in``, ``tst_bist_en``,
``tst_scan_out``, ``tst_bist_done`` and ``tst_bist_fail`` have 40% of the
period on the outside, as the top's own test ports do. That is 400 ps in
``func`` and ``bist`` and 4 ns in ``shift``, where ``tst_scan_en`` is timed.

Budgets
-------

The spine budgets are the same in every mode. In ``shift`` they leave most of
the 10 ns period unused. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and
each output carries 10 fF, as at the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Minimum
     - Maximum
     - Other side
   * - ``lane_*``, ``seq_*``, ``rst_n``, ``tst_bist_start``
     - in
     - 0 ps
     - 500 ps
     - spine register B
   * - ``psum_*``
     - out
     - -30 ps
     - 500 ps
     - spine partial-sum register
   * - ``tst_mode``, ``tst_scan_en``, ``tst_scan_in``, ``tst_bist_en``
     - in
     - 0
     - 40% of the period
     - test ports of the top
   * - ``tst_scan_out``, ``tst_bist_done``, ``tst_bist_fail``
     - out
     - 0
     - 40% of the period
     - test ports and BIST controller of the top

The budgets hold only while the top clocks spine register B and the spine
partial-sum register of each partition within 30 ps of that partition's own
port-register mean, the midpoint of early and late arrival, at SS and at FF.
The registers that capture ``tst_bist_done`` and ``tst_bist_fail`` are held by
the test ports' 40% budget instead. The
top's own port budgets are fixed by the specification's limits, and its
``rst_n`` is asynchronous except in ``shift``, where it takes the test pins'
40%. Neither is derived here.

Pin order
---------

Every partition pin is on the spine edge, on M5. Positions are measured from
the west corner of the unflipped partition. The clock is at the centre, the
inputs that the spine's register B drives lie west of it and the partial sum
east of it, so that a column's lane and partial-sum registers in the spine sit
above the partition's own input and output registers. The strobes, which fan
out to the whole partition, take the places next to the clock. The test pins
start at the west end, each scan input beside its own output, so that the
join of chain ``k`` across the spine is short.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Count
     - From (um)
     - To (um)
   * - ``tst_mode``, ``tst_scan_en``, ``tst_bist_en``, ``tst_bist_start``,
       ``tst_bist_done``
     - 5
     - 4.00
     - 8.03
   * - ``tst_bist_fail[0:4]``
     - 5
     - 8.99
     - 12.83
   * - ``tst_scan_in[k]`` and ``tst_scan_out[k]`` in pairs, k = 0 to 7
     - 16
     - 13.79
     - 28.67
   * - ``rst_n``
     - 1
     - 29.63
     - 29.63
   * - ``lane_data[13:0]``
     - 14
     - 69.47
     - 75.76
   * - ``lane_cfg``, ``lane_valid``, ``seq_beam[3:0]``, ``seq_start``,
       ``seq_frame``
     - 8
     - 76.72
     - 80.08
   * - ``clk``
     - 1
     - 80.56
     - 80.56
   * - ``psum_valid``, ``psum_reply``, ``psum_data[0:27]``
     - 30
     - 81.04
     - 95.39

The north row of the top is mirrored about the x axis, which keeps this order
from west to east in every partition.

The exact place, layer and budget of every pin of both levels are in the pin
tables of the hand-off (Boathook-CWD integration notes, section Hand-over),
which ``flow/pin_table.py`` writes from each level's routed DEF and its
constraints. The table above gives the order, and the pin tables are the
reference for positions.
