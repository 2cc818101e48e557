First placement of both levels
==============================

The partition and the top were floorplanned, swapped to scan flip-flops and
placed by the committed flow at commit 06b5e49, on the netlists of run 001.
Timing is at SS with ideal clocks, 5% derates and 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup slack
     - TNS
     - Failing endpoints
     - Utilization
   * - partition
     - +22.1 ps
     - 0
     - 0
     - 57% (53.9% at the floorplan)
   * - top
     - -151.3 ps
     - -12.18 ns
     - 181
     - 81% with the partitions

The partition's worst paths run from the window register (P7) into the first
multiplier stage (P8)::

  u_window.window[39]$_DFF_P_/QN  ->  u_filter.low[2][19]$_DFF_P_/D   22.10
  u_window.window[76]$_DFF_P_/QN  ->  u_filter.high[5][19]$_DFF_P_/D  26.79

All twenty worst paths of the top end in single-cycle product registers of
the wall filter, the mixer and the FIR::

  u_wall.issue_coefficient[9]  ->  u_wall.low_product[31]    -151.29
  u_mixer.trig_magnitude[1]    ->  u_mixer.low_product[23]   -146.36

Each is 800 to 1,000 ps of adder chains at SS. Run 003 splits these
multipliers. The placer also put the back end into the middle channel and the
spine rather than the east region, because nothing holds it there; the
regions of the top are not yet enforced.
