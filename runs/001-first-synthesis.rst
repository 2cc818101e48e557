First synthesis of both levels
==============================

Both levels were synthesized at full size from the first complete RTL
(partition at commit 4da35d0, top at fee71b8) with the ``func`` constraints,
SS Liberty of the RVT and LVT cells and the SRAM's typical view. The
partition's TAPS was then chosen from three runs that set it from a scratch
script; the committed flow never overrides it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - LVT share
   * - partition, TAPS 6
     - 12,986
     - 3,437
     - 143
     - 2,036
     - 7%
   * - partition, TAPS 7
     - 13,849
     - 3,605
     - 143
     - 2,168
     - 12%
   * - partition, TAPS 8
     - 14,800
     - 3,773
     - 143
     - 2,307
     - 11%
   * - top, own logic
     - 24,223
     - 5,993
     - 50
     - 3,654
     - 21%

No SLVT cell was needed. Every TAPS value lies far below the planned 28,000
cells per partition, so TAPS stays at 8, the value nearest the plan. The
partition is about half its estimate because the delay lines sit in the
SRAMs and the write assembly keeps 14 bits a sample; the top is half again
over its estimate of 16,000 because the CIC state (60 bits, eight stages on
two rails), the FIR history and the output buffer are held in flip-flops.
Neither level was padded or cut. The partition's outline was sized from the
TAPS 8 run and kept (Boathook-CWD specification, section Floorplan).
