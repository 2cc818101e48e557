Both levels signed off
======================

``make signoff SIGNOFF_OPTIONS=--record`` at commit cd0804b rebuilt the top
with the slew repair of run 009 and ran the whole sign-off of both levels and
the project's own checks. Both levels pass::

  SIGNOFF PASS cwd_partition: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
  SIGNOFF PASS cwd_top: 29 passed; not applicable: frozen, antenna, rebuilt,
        faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, SS (worst path)
     - +54.2 ps (window to filter)
     - +12.6 ps (``sb_data[67]`` to ``u_input.in_data[67]``)
   * - hold slack, FF
     - +11.3 ps
     - +10.2 ps
   * - static IR drop, VDD / VSS (limit)
     - 0.189% / 0.205% (0.5%)
     - 0.604% / 0.768% (1.5%)
   * - power (workload, TT)
     - 21.96 mW
     - 147.7 mW
   * - port-register skew, SS
     - 4.2 ps
     - 25.1 ps
   * - router violations, DRC markers, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - cells at synthesis, placed
     - 14,796, 17,318
     - 25,655, 37,658
   * - line and branch coverage
     - 100%, 100%
     - 99.4%, 98.8%
   * - mutants caught (all, control)
     - 90%, 90%
     - 90%, 85%

The project's own checks that followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and bist at SS
     - setup +12.5 ps, hold +27.4 ps; boundary paths +137.5 ps setup
   * - flat timing, func and bist at FF
     - setup +150.4 ps, hold +10.2 ps; boundary hold +36.3 ps
   * - flat timing, shift at SS and FF
     - setup +827.7 ps, hold +10.2 ps; boundary hold +15.5 ps
   * - memory-test select, bist at SS and FF
     - latest arrival at an SRAM pin 2,277.5 ps and 1,390.3 ps, against
       64,000 ps
   * - scan flush, 36 port chains
     - pass, 1,004 to 1,007 flops
   * - four-state reset runs, both levels
     - pass
   * - forced-fault BIST, 80 top and 10 partition runs
     - pass, each names its macro
   * - routed-layout checks of both levels
     - pass
   * - targets: SLVT share, utilization, channels, spine tracks
     - pass (0%, 54.0%, 11.82 um, M4 41%, M6 30%)
   * - target: top registers to partition mean on boundary paths
     - fail at SS, 37.8 ps against 30 ps; 17.0 ps at FF

The select check was run once more on the same data with a limit of one
cycle (``FLAT_SELECT_CYCLES=1``), and it failed as it should: 2,277.5 ps
against 1,000 ps, exit status 1.

The boundary skew misses the 30 ps that the partition's port budgets assume.
The top's boundary registers arrive at 505 to 529 ps and the partitions'
port registers at 536 to 552 ps, and the partition clock alignment only adds
delay to partitions that are early. Flat timing shows that every boundary
path still meets, with the margins above. The item stays open in the pending
list.

Mutants that survived, each answered by no test yet:

- partition: the scan-enable inversion in ``u_dly2``'s capture gate; two
  clock-gate enables forced open (``~rst_n`` stuck); ``u_dly2.bypass[0]``
  stuck at 1; the coefficient SRAM enable forced by ``active | read_launch``
  stuck at 1;
- top: bit 4 of ``u_fir`` partial product register inverted; the BIST
  controller's ``waiting`` set on the wrong start edge, and ``waiting``
  stuck at 1; bit 5 of the wall filter's product addend stuck at 0; a delay
  SRAM enable and a history clock-gate enable forced by control stuck at 1.

Most change only an SRAM enable or a clock-gate enable while the outputs stay
equal; the others need stimulus that the short runs do not give.
