Pin access, port buffers and the routed-database repair
======================================================

``make signoff SIGNOFF_OPTIONS=--record`` at commit efb18fc took both levels
through the changes that run 007 called for: deeper partition pins behind a
keep-out band, an abstract with exact shapes near the edge, port buffers and
buffer trees on the test ports, a repair stage on the routed top database,
and the reset bypass kept as two gates. It failed at both levels, and each
failure had a new cause.

Partition::

  FAIL  ir     drop/VDD: 0.57871 % (at most 0.5), 4.05 mV at clkbuf_1_0__f_clk
               (66.42, 55.89)
  FAIL  drc    rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1
               along the direction perpendicular to the M1 length'

Top::

  PASS  crossings    6 of 6 items passed (the pending row was left over)
  OPEN  routing      rules/Lef58EolKeepOut/M5: 1162 ... _06060_ and inst:u_part4
                     at 28.128 132.911 um
  OPEN  slack        setup/func/SS: -0.006217 ns, dop_ready to
                     u_outbuf.dop_i[3]; 26 of 12381 endpoints miss
  OPEN  electrical   port_buffers: 9 ports meet logic with no buffer or pad
                     between: tst_scan_en, tst_scan_in[32] ...
  OPEN  drc          rule/V0.M1.AUX.3: 1 at (625.62, 125.95)

The reset bypass, now two gates, passed the crossings check, and LVS and the
slew of the scan-enable tree passed too.

Causes and fixes
----------------

The drop sat at a large clock buffer in a row that starts at an SRAM's halo.
The nearest M5 strap lay inside the halo, where the row has no rail, so the
buffer was fed over 4.3 um of M1 and M2 rail. The partition's M5 strap pitch
went from 5.4 to 2.7 um.

Every V0 marker lay under a router wire drawn on M1 across a cell's pin (net
``_05069_`` ran on M1 over pin A1 of ``_17413_`` between two VIA12). Signal
wires now start on M2 at both levels, as in the platform's own settings, and
M1 serves only to reach pins.

The sign-off routing check read the abstract differently from the router. With
shapes grown by one spacing, obstructions abutted the pins, and the block's
own wire along each pin came out as an obstruction over the pin. The abstract
is now written with exact shapes within 2 um of the edge, and
``flow/lef_pins.py`` takes out the obstructions that touch a signal pin on its
layer, keeping what runs on past the pin's end 0.1 um away from it.

The repair on the routed database had read the constraints before the
extracted parasitics, so the port budgets counted from a mean clock arrival up
to 15 ps early, and it read the ``dop_ready`` path 6.7 ps better than sign-off.
It now reads the constraints after the parasitics, takes out hold buffers of
single-load chains on paths short of a 20 ps setup margin while hold at FF
keeps 5 ps, and then repairs. The ports that port buffering left bare (those
under case analysis, and the own chains' scan inputs joined after placement)
get a buffer after stitching and after the repair.

Trial runs
----------

Each fix was tried in a scratch checkout before the next whole run, with only
the check that had failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 008
     - Trial
   * - partition static drop, VDD and VSS
     - 0.579%, 0.587%
     - 0.189%, 0.205%
   * - partition DRC, V0.M1.AUX.3
     - 3
     - 0
   * - top routing check
     - 1,162 markers
     - 0
   * - top setup at SS, the flow's own figure after the repair
     - +4.0 ps
     - +20.0 ps
   * - top hold at FF, the flow's own figure
     - +11.2 ps
     - +7.1 ps

The trials ran the drc and ir checks of the partition and the routing check
of the top alone; the rest waited for the whole run that follows.
