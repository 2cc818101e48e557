Boundary clock skew, SRAM access monitor, both levels signed off
================================================================

``make signoff SIGNOFF_OPTIONS=--record`` at commit d7a33c4 rebuilt the top
with two changes to the partitions' clock and ran the whole sign-off of both
levels and every check of the project's own. Everything passed::

  SIGNOFF PASS cwd_partition: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
  SIGNOFF PASS cwd_top: 29 passed; not applicable: frozen, antenna, rebuilt,
        faults, record
  clock skew  func_ss, top registers to partition mean  27.5 ps  <= 30 ps  PASS

Boundary clock
--------------

Run 010 missed the skew target between the top's boundary registers and the
partitions' port registers (37.8 ps at SS against the 30 ps of the port
budgets). The tree stage had given every partition one clock-pin buffer,
which on estimated wires overshot the spine beside it by up to 21 ps, and on
extracted wires the top's tree came out faster than its estimate while the
partitions' own insertion stayed. The tree stage now keeps a buffer only
where it brings the partition nearer the spine (u_part3 and u_part7 kept
none), and the repair on the routed database takes a partition's buffer out
again while the partition is later than the spine by more than half the
buffer's delay (u_part2 and u_part6).

.. list-table::
   :header-rows: 1

   * - Flat timing, SS
     - Run 010
     - Run 011
   * - top boundary registers
     - 505.1 to 528.6 ps
     - 504.5 to 530.4 ps
   * - partition port registers
     - 536.2 to 552.0 ps
     - 516.9 to 550.3 ps
   * - skew to the partitions' mean
     - 37.8 ps
     - 27.5 ps
   * - boundary paths, setup at SS / hold at FF
     - +137.5 / +36.3 ps
     - +152.3 / +40.2 ps

A further step that added clock buffers to early top boundary registers was
tried on a scratch copy and gained 2 ps, against 27 more clock buffers, and
was left out.

SRAM access monitor
-------------------

The SRAM model now checks the access pattern that the partition pipeline
gives: a delay SRAM is never enabled for more than three cycles in a row, and
the coefficient SRAM is never written straight after another access. It stands
aside during March C-, in the first 64 edges and in runs without a
``+test`` argument. It catches two mutants that survived run 010 (a delay SRAM
enable and the coefficient SRAM enable forced on).

Surviving mutants, and why no short run reaches them:

- partition, the scan-enable inversion in ``u_dly2``'s capture gate and
  ``u_dly2.bypass[0]`` stuck at 1: both show only in scan mode with the
  enable low, during an acquisition of over 512 frames through the collars'
  bypass registers, whose compression the specification does not fix;
- partition, two history clock gates held open in reset (``~rst_n`` stuck),
  and at the top a history gate enable forced by ``active`` stuck at 1: every
  history entry is written again before its word is used, so an extra load
  changes no output;
- top, the BIST controller's ``waiting`` set on the wrong start edge, and
  ``waiting`` stuck at 1: both only collect the partitions' results again
  while they are frozen and done;
- top, bit 4 of a FIR partial product and bit 5 of the wall filter's product
  addend: both lie 13 and 9 bits below the rounding point and change an output
  only when it falls within a fraction of a step of a rounding boundary.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, SS
     - +54.2 ps
     - +9.6 ps (``dop_ready`` to ``u_outbuf.dop_q[23]``)
   * - hold slack, FF
     - +11.3 ps
     - +10.5 ps
   * - flat timing, setup at SS / hold at FF, all modes
     - 
     - +9.5 / +10.5 ps
   * - memory-test select, latest arrival at an SRAM pin
     - 
     - 2,244.6 ps (SS), 1,373.9 ps (FF), against 64,000 ps
   * - static IR drop, VDD / VSS
     - 0.189% / 0.205%
     - 0.624% / 0.768%
   * - power (workload, TT)
     - 21.96 mW
     - 147.6 mW
   * - port-register skew, SS
     - 4.2 ps
     - 28.4 ps
   * - mutants caught (all, control)
     - 90%, 95%
     - 90%, 90%
   * - line and branch coverage
     - 100%, 100%
     - 99.4%, 98.8%
   * - cells at synthesis, placed
     - 14,796, 17,318
     - 25,655, 37,561

The scan flush (36 port chains, 1,004 to 1,007 flops), the four-state reset
runs, the 90 forced-fault BIST runs, the routed-layout checks and the other
targets passed as in run 010. Not judged by any check here: the top's placed
setup slack with ideal clocks (-97.9 ps, on three sample-bus bits whose
registers the placer draws towards the middle channel), which the later
repairs close.
