Top routed and first whole sign-off
===================================

The top's post-placement stages were added: 36 port chains (32 joined chains
of 1,012 flops through both partitions of a column, with 68 to 70 of the
column's spine registers as trim, and four own chains of 1,014), a clock tree
balanced against the partitions' insertion delay, the M8 and M9 mesh fed from
the two bump arrays, routing on M1 to M7 and a GDS merged with the
partition's. The first whole sign-off run took 63 minutes and gave SIGNOFF
FAIL with 19 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - -46 ps (38 endpoints)
   * - hold slack, FF
     - -24 ps (21 endpoints, scan inputs)
   * - hold slack, shift at SS
     - -6.5 ps (``tst_scan_en`` to the synchronizer)
   * - router violations
     - 5,632
   * - static IR drop
     - 1.00% VSS, 0.82% VDD (limit 1.5%)
   * - power
     - 149.0 mW, of which 140.0 mW in the partitions

That layout was routed from a netlist and placement older than the committed
RTL and settings, so the ``rtl`` and ``equiv`` items failed as well. The
router's violations were at the east end of the spine and in the north strip
(x = 690 to 702 um), where the back end, spread along the spine, crowded into
the east region.

Two changes followed, judged at placement and global route:

- The column adders were fenced into the spine in front of their columns and
  the top synthesized for 75% of the period (run 004). The east-end crowding
  went away, and 1,196 violations remained, all at partition pins on M5 and
  M6, each a short between a top net and ``u_partN``.
- The partition's abstract blocked every used layer over its whole area, so a
  via or wire end at a spine-edge pin overlapped the blockage. The abstract is
  now written from the real shapes, grown to merge. 149 violations remain,
  still at partition pins.

.. list-table::
   :header-rows: 1

   * - Top route
     - Router violations
     - Setup, SS
     - Hold, FF
   * - first run
     - 5,632
     - -46 ps
     - -24 ps
   * - fence and 75% synthesis
     - 1,196
     - (not extracted)
     - (not extracted)
   * - abstract from real shapes
     - 149
     - +2.0 ps
     - +9.6 ps

The last two rows are the flow's own extraction. The remaining shorts sit at
the partition pins on M5 (pins 0.024 x 0.091 um on the spine edge) and need
longer pins or an abstract with a clear band in front of them.
