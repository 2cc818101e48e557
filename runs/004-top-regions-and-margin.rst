Top regions and synthesis margin
================================

Run 003 left the top at -168.6 ps once the placement stages of the partition
flow (port buffers, routability-driven placement) were shared with it. Two
lines of attack were tried at placement, on the RTL of commit 2192f0f.

Regions
-------

The back end was fenced into the east region, the reset block into the west
region and the sequencer into the spine centre, with gates joining the region
of the registers they feed. Two relay stages carried the beam sum and the
configuration values east, paid for by two steps of the output schedule. SLVT
was allowed and the full-adder cell barred at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - back end fenced, registers only
     - -1449.0
     - -228.7
     - 1318
   * - gates follow their registers
     - -379.7
     - -15.4
     - 224
   * - decoder and BIST controller free (best)
     - -78.6
     - -1.77
     - 85
   * - two relay stages, SLVT, full adder barred, centre regions
     - -319.9
     - -2.87
     - 58
   * - BIST controller fenced west
     - -2752.8
     - -23.2
     - 175

The fences moved the failures rather than removing them. With the BIST
controller fenced west, its fail-map reads to the decoder at the south strip
crossed the die; left free, it drifted to the middle and ``tst_bist_pass``
missed its 400 ps output budget by 320 ps. Results inside the 25 um east strip
moved by about 100 ps from run to run. None of these changes was kept, and
the regions of the top remain open.

Synthesis margin
----------------

The placed paths of run 003 were about 15% longer than the synthesis estimate,
which had built every stage to the full period. Building the top for a share
of the period, and letting placement repair aim 20 ps past zero, gave:

.. list-table::
   :header-rows: 1

   * - Top synthesized for
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 100% of the period (run 003 flow)
     - -168.6
     - -9.09
     - 147
   * - 85%
     - -72.3
     - -0.50
     - 22
   * - 80%, with SLVT
     - -193.8
     - -4.64
     - 66
   * - 75%
     - -69.4
     - -0.18
     - 8
   * - 75%, repair margin 20 ps (kept)
     - -69.9
     - -0.12
     - 6

The 75% build costs 6% more cells (25,752 against 24,223). The worst
endpoint is the column-0 adder of the spine::

  u_spine_adder.part_sum[113]  ->  u_spine_adder.column_sum[27]   -69.92
  u_spine_adder.part_sum[113]  ->  u_spine_adder.column_sum[26]   -25.51
  sb_data[8] (input)           ->  u_input.in_data[8]             -13.48

The placer puts column 0's adder register at x = 351 um, next to the middle
adder, 260 um from the partial-sum registers in front of column 0, so 300 ps
of the path is wire. Placing each column adder in the spine in front of its
column is the next step; the placed top is still 20 ps outside the -50 ps bar.

Column adder fence
------------------

Each column adder's result register, with the gates that feed only it, was
then fenced into the middle third of the spine's height in front of its own
column. A fence over the whole spine height pushed the strobe registers of
the same column out of the spine (-964.6 ps on ``u_strobe.part_frame``); the
middle third leaves the rows along both spine edges to the lane and strobe
registers. With the fence (commit 5c87f42), the placed top meets:

.. list-table::
   :header-rows: 1

   * - Top at SS, placed
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 75%, repair margin 20 ps
     - -69.9
     - -0.12
     - 6
   * - plus column adder fence
     - +27.9
     - 0
     - 0

The worst paths are now the registered partial products of the wall filter
and the mixer (+27.9 and +31.1 ps).
