Top multipliers and test-port constraints at placement
======================================================

The top's wall-filter, mixer and FIR multipliers were split so that each
partial product is registered and the next stage adds them; the output
buffer's next state was moved onto registers so that ``dop_ready`` drives
only the final selects (commit 2192f0f). No port latency moved and the port
traces of the old and new RTL were equal, cycle by cycle, over 17 random
configurations with ``dop_ready`` stalls.

.. list-table::
   :header-rows: 1

   * - Top at SS, placed
     - Worst slack
     - TNS
     - Failing endpoints
   * - run 002
     - -151.3 ps
     - -12.18 ns
     - 181
   * - multipliers split, test ports free
     - -107.5 ps
     - -4.36 ns
     - 116
   * - multipliers split, ``tst_mode`` and ``tst_scan_en`` held at 0
     - +19.8 ps
     - 0
     - 0

With the test ports free during placement, repair timed the paths from
``tst_scan_en`` to the scan-enable pins at 1 ns and gave up on them (about
-180 to -260 ps), which took the remaining repair effort with it. Those paths
belong to ``shift`` at 10 ns. Holding ``tst_mode`` and ``tst_scan_en`` as the
``func`` mode does, and leaving ``tst_bist_en`` free so that the memory-test
paths are built at 1 ns too, closed the top. The shift paths are timed in
their own mode by sign-off. Deeper pipelining of the FIR and wall filter was
also tried and gave the same or worse placed slack (down to -167 ps), because
synthesis fills each stage to the period; it was dropped.
