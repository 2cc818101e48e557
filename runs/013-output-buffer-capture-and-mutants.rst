Output buffer, scan capture, mutants and latencies
==================================================

``make signoff SIGNOFF_OPTIONS=--record`` at commit 55a4fcb gives SIGNOFF
PASS for ``cwd_partition`` (28 checks) and ``cwd_top`` (29 checks), with the
outline goals on die area, and every own check passes. Both levels were
rebuilt from synthesis, because the collars' bypass register changed. A
second ``make signoff`` from a clean clone with an empty build folder, at
commit e32c917 (documents changed only), gave the same verdicts and every
figure of both sign-off reports and of flat timing unchanged.

Outline goals
-------------

The locked limits now hold the outline as a goal on die area. The partition
is 17,316 um2 against 17,400 um2 and the top 177,927 um2 against 186,000 um2.

Output buffer beside its pins
-----------------------------

Run 011's worst routed top path ran from ``dop_ready`` to
``u_outbuf.dop_q[23]`` (+9.6 ps), because the placer had put the output buffer
in the middle channel, 300 um from the ``dop_*`` pins, and the placed top
missed by -97.9 ps on the sample-bus registers that it drew into the channel.
The output buffer is now fenced into a box 20 um wide along the east edge, 10
um beyond the pins at both ends. Its read-token stages of cycles 3 and 4 stay
free, so that they spread along the way from the decoder. A first rebuild
without the fence, with the new partition, missed sign-off by -22.4 ps on
``dop_ready`` to ``u_outbuf.filled[2]`` (17 endpoints), which the repair stage
could not close.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 011
     - Run 013
   * - placed, ideal clocks: WNS / TNS / failing endpoints
     - -97.9 ps / -0.18 ns / 11
     - +0.5 ps / 0 / 0
   * - global route: setup at SS / hold at FF
     - -39.7 / +0.9 ps
     - -6.9 / -8.3 ps
   * - global route: overflow, wire length
     - 3 tracks, 390,278 um
     - 2 tracks, 382,828 um
   * - sign-off: setup at SS / hold at FF
     - +9.6 / +10.5 ps
     - +7.4 / +3.0 ps
   * - worst setup path at sign-off
     - ``dop_ready`` to ``u_outbuf.dop_q[23]``
     - ``sb_data[100]`` to ``u_input.in_data[100]``

The routed slacks are below run 011's (+7.4 against +9.6 ps in setup, +3.0
against +10.5 ps in hold), but run 011's floorplan with the rebuilt partition
missed sign-off, and the placed and globally routed top gained by 98 and 33
ps. The worst paths of the top are now the sample-bus inputs, at their port
budget, in setup and hold. The hold margin fell from 10.5 to 3.0 ps, and the
flat hold slack is +3.7 ps. The units of the back end other than the output
buffer keep the placement of run 011 (run 012). The layout checks hold every
fence's cells inside their region.

Scan capture through the collars
--------------------------------

The specification now gives the bypass compression bit by bit, what loads the
bypass register in each kind of cycle, and which read-data bits the first
register behind each read port takes. Two checks cover it.

- An RTL capture bench of the partition, run by the sign-off command as an
  extra bench, holds ``tst_mode`` at 1 and toggles ``tst_scan_en`` (50% and
  15% capture cycles) through coefficient writes, reads and an acquisition of
  530 frames. It predicts every partial sum and reply from the compression of
  the SRAM pins, and inside the collars checks the bypass, ``rdata`` and the
  first registers behind the read ports in every capture cycle. It catches
  the two partition mutants of run 011 in ``u_dly2`` (the inverted
  ``~tst_scan_en`` of the capture gate and ``bypass[0]`` stuck at 1).
- ``make scan-capture`` runs the routed top with the routed partition in each
  slot. For each of the 40 collars and in 8 rounds it shifts a pattern in
  through the port chains, captures once and shifts out, and checks the
  captured signature of the SRAM's inputs and the loads of the first
  registers behind the read ports. The chain order comes from the netlists'
  connectivity, checked against the stitch reports. All 40 collars pass.
  ``make scan-capture-broken`` puts a partition with one broken collar into
  slot 3 and passes only when that collar alone fails: with
  ``u_dly2.bypass[0]`` tied to 1 it fails 5 of 8 captures, and with its
  capture gate's enable inverted 8 of 8.

The gate-level run showed that synthesis had removed bits 14, 15, 30 and 31
of each delay collar's bypass, because no register behind the read port takes
them. Those bits compress the sign-extension pins of the delay SRAMs, which
were then not observable from the chains. The bypass register is now kept
whole (commit 53b12bb, the second change after the RTL freeze), and every
collar has 32 bypass flip-flops in the chains.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Survivor of run 011
     - Answer
   * - partition, ``u_dly2`` capture gate, inverted ``~tst_scan_en``
     - caught by the capture bench
   * - partition, ``u_dly2.bypass[0]`` stuck at 1
     - caught by the capture bench
   * - top, bit 4 of the FIR partial ``gen_rail[1].gen_slot[2]``
     - caught by the run ``rounding``, whose generated input puts the Q-rail
       FIR sum of output 2 exactly on its rounding tie
   * - top, bit 5 of the wall filter's product addend stuck at 0
     - ``make proof-wall``: the bit is 0 for every state and input in all
       three adders of the sum, so the mutant changes nothing (bit 8, the
       control, fails as it must)
   * - partition, two history clock gates with ``~rst_n`` stuck; top, a
       history gate enable with ``active`` stuck at 1
     - ``make proof-history``: sequential equivalence proved by ``pdr`` over
       unbounded time, with the frame rule and ``tst_mode`` =
       ``tst_scan_en`` = 0 assumed (described in the proofs' README); five
       controls differ as they must. The frame rule is asserted at every
       partition in ``make latency-paths``
   * - top, BIST controller ``waiting`` set on the wrong start edge, and
       ``waiting`` stuck at 1
     - open: a second memory test and a test cut short by
       ``tst_bist_en`` leave both unseen, and a scratch run showed them only
       after a reset of one edge, shorter than the specified minimum of four

The sign-off command still lists the proved mutants as survivors, since its
own proof ran out of time or has no input rule. Its figures at this run are
96.7% and 95% at the partition and 93.3% and 90% at the top.

Fixed latencies measured
------------------------

The sign-off command refuses a bench that reaches inside the design, so the
probes of the strobe and partial-sum paths are bound from a file of their
own, which ``make latency-paths`` compiles with the top bench. It runs the
``latency`` and ``backtoback`` runs on the RTL and on the routed top's netlist,
with the partitions as RTL. On the netlist the sequencer's output register and
the spine adder's input register have no instance, and the bench takes the
specification's cycles 2 and 34 for them, which it says in its output.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Netlist
     - Specification
   * - ``strobe_latency_cycles`` (sequencer register to partition pins)
     - 2
     - 2
     - at most 3
   * - ``strobe_skew_cycles`` (between the eight partitions)
     - 0
     - 0
     - 0
   * - ``psum_latency_cycles`` (accumulator to spine adder)
     - 2
     - 2
     - at most 3
   * - ``psum_skew_cycles``
     - 0
     - 0
     - 0

The runs fail when a figure differs from the specification or between the
partitions. They were seen to fail with a strobe stage count set one cycle
off, with a relay register added in front of one partition, and with the
frame rule moved to channel 14.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, SS
     - +43.1 ps
     - +7.4 ps
   * - hold slack, FF
     - +9.2 ps
     - +3.0 ps
   * - flat timing, setup at SS / hold at FF, all modes
     - 
     - +6.4 / +3.7 ps
   * - flat timing, paths across the partition boundary
     - 
     - +169.6 / +41.6 ps
   * - memory-test select, latest arrival at an SRAM pin
     - 
     - 2,170.4 ps (SS), 1,373.4 ps (FF), against 64,000 ps
   * - static IR drop, VDD / VSS
     - 0.213% / 0.235%
     - 0.632% / 0.766%
   * - power (workload, TT)
     - 22.17 mW
     - 147.8 mW
   * - cells at synthesis / placed
     - 15,024 / 17,889
     - 25,655 / 38,911
   * - port chains
     - 473 to 474 flops
     - 1,010 to 1,013 flops
   * - top registers to partition mean, SS / FF
     - 
     - 15.7 / 10.6 ps
   * - mutants caught (all, control)
     - 96.7%, 95%
     - 93.3%, 90%
   * - coverage (lines, branches)
     - 100%, 100%
     - 99.4%, 98.8%

Not checked here: the proofs of the history gates say nothing about the
``shift`` mode, and the frame rule is asserted in two bench runs, not proved
at the top.
