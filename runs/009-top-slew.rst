Scan-enable slew after the routed repair
========================================

``make signoff SIGNOFF_OPTIONS=--record`` at commit 1542405 rebuilt both
levels with the fixes of run 008. The partition gave SIGNOFF PASS, and the
top failed one check::

  FAIL  electrical   slew/func/SS: 37 pins over; worst
                     u_outbuf.gen_reply[7].held[5]$_DFF_P_/SE 0.3238 ns
                     (at most 0.32)
  SIGNOFF FAIL cwd_top (not signed off): 28 passed; failed: electrical

Setup, hold, routing, DRC, LVS and crossings passed at the top.

The scan enable is a constant under the functional constraints, which the
repair on the routed database reads, so that repair never saw the enable's
tree. The flow's own count under the shift constraints showed 105 pins over
the limit (worst 357 ps) on the routed database, more than sign-off found,
because the first trial with a 10% slew margin alone had moved the tree. The
repair stage now lifts the case analysis of ``tst_mode``, ``tst_scan_en`` and
``tst_bist_en`` for ``repair_design`` and sets it again before the next
step. In a trial, the flow's count fell to none, and the sign-off checks
electrical and slack passed on the trial database.

The run's console log was overwritten by the next run, so only the figures
above are kept; the figures recorded by ``--record`` were replaced by those
of run 010.
