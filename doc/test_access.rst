Boathook-CWD test access
========================

``cwd_top``, the 128-channel continuous-wave Doppler receive beamformer, holds
eight copies of ``cwd_partition`` (``u_part0`` to ``u_part7``), each with five
256 x 128 SRAMs behind BIST collars. Every functional flip-flop is scanned.
Both levels also hold spare cells, whose flops are on no chain, with clock,
data, scan enable and scan input tied low. Unused spares serve no function
and are not tested. Release 2.2's top is placed anew, as those of releases
2.0 and 2.1 were, so its own chains are stitched again by placement and its
patterns are those of the 2.2 netlist;
the partition and its chains are release 1.3's. A spare flop used by a later
change becomes a functional flop, held to every scan rule and stitched into a
chain.

======================  ==========  ===================  ====================
Port                    Functional  Scan                 Memory test
======================  ==========  ===================  ====================
``clk`` period          1.0 ns      10.0 ns (100 MHz)    1.0 ns
``tst_mode``            0           1                    0
``tst_scan_en``         0           1 shift, 0 capture   0
``tst_scan_in[35:0]``   ignored     chain inputs         ignored
``tst_scan_out[35:0]``  0           chain outputs        0
``tst_bist_en``         0           0                    1, its rise starts
``tst_bist_done``       0           not valid            1 when finished
``tst_bist_pass``       0           not valid            1 if no macro failed
======================  ==========  ===================  ====================

The controls are held for the whole mode, and only ``tst_scan_en`` moves.
Functional mode and a memory test need a reset first, with ``rst_n`` low at
four or more consecutive rising edges of ``clk`` and ``tst_mode`` low. Scan
needs none, because the chains load every register. With ``tst_mode`` high,
``rst_n`` bypasses the reset synchronizer and is driven in step with ``clk``,
in the window of the other test inputs: it may change from the rising edge
(0 ns) and must be stable 40% of the period (4 ns) after it, both counted
from the mean clock arrival at the top's registers.

Scan
----

Port chain ``8N + k`` (N = 0 to 3) runs through chain ``k`` of ``u_partN``,
then of ``u_partN+4`` (474 flops each, 475 for k = 0, 2, 4 and 6), and through
62 or 64 spine registers, 1,012 flops in all (1,010 at releases 1.2 to 2.2).
The top's own chains 32, 34 and 35 hold 1,011 flops and chain 33 holds 1,012
at release 2.5 (1,009 and 1,010 at releases 2.3 and 2.4, 1,013 and 1,014 at
releases 2.0 to 2.2, and 1,013, 1,015, 1,012 and 1,013 in releases 1.1 to
1.4). The scan flip-flops have only an inverted output. The scan flush of
release 2.5 (run 025) confirmed these
lengths and found chains 32, 34 and 35 inverting, so on those the tester sees
the complement of the bit shifted in, and on the other 33 the bit itself (32,
33 and 35 in releases 1.0 to 1.4).

In scan mode the read data of a collar is its 32-bit bypass register, repeated
four times, so the SRAM is bypassed and the logic behind it reads a value
shifted in. A capture loads the bypass with an XOR compression of the SRAM pins
(``wdata`` folded to 32 bits, ``addr`` in bits 0 to 7, ``we`` in 8, ``ce`` in
9), so the unload observes the SRAM inputs. All 40 collars passed 8 capture
rounds (runs 014 and 017). Shift and capture cycles may write the SRAM.

From release 1.2 each SRAM's clock passes a clock gate in its collar. In scan
mode ``tst_mode`` holds every such gate open, so the SRAMs are clocked in each
shift and capture cycle exactly as at release 1.0, and the patterns of release
1.0 stay valid.

Memory test
-----------

After the reset ``tst_bist_en`` is raised and held. Its rise passes a two-stage
synchronizer, and the controller then clears the loaded flags and the fail map,
waits 64 cycles and starts the eight engines, which run March C-. Each
partition hands its SRAMs to its engine six cycles after its own synchronizer
takes the rise, once the functional accesses under way have completed. The tester waits for ``tst_bist_done`` and reads
``tst_bist_pass``. Counting the cycle after the edge that samples
``tst_bist_en`` high as cycle 1, ``tst_bist_done`` is first high in cycle
5,195, of which each engine takes 5,123 (Boathook-CWD specification, section
Memory BIST). Both stay until ``tst_bist_en`` falls. The SRAM
clock gates follow the engines' chip enables, so each SRAM is clocked in every
cycle of the march and not while the controller waits. During a reset the
gates are open.

The fail map is read in band by READ_REG from ``FAIL_LO`` (0x08, map bits 23:0)
and ``FAIL_HI`` (0x09, bits 39:24), with the data in ``dop_i``, and stays until
the next test or reset. Bit ``5p + m`` is SRAM ``m`` of ``u_partp``, 0 to 3 for
``u_dly0`` to ``u_dly3`` and 4 for ``u_coef``, whose macro is
``u_partp/u_dlym.u_mem`` or ``u_partp/u_coef.u_mem`` (bit 17 is
``u_part3/u_dly2.u_mem``). Beam sets must be loaded again after a test.
