Run 015: the output clip flag as an ECO on release 1.0
======================================================

Release 1.1 adds ``STATUS`` bit 6, ``out_clip``, as a functional ECO on the
routed top of release 1.0. The frozen design was rebuilt from a clean
checkout of commit 1196196 with an empty build folder (``make gds-partition
views-partition gds-top``, 3.5 minutes), with the same DEF of both levels as
the working copy's build, on whose database the ECO stage ran. ``signoff run signoff/cwd_top_eco.toml
--record`` then gave SIGNOFF PASS at commit 8bd56b8, and the project's own
checks ran on the ECO layout (``make check-partition-routed eco-checks``).

::

  SIGNOFF PASS cwd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 8 changes
          note: clock_tree: frozen.except allows 2 changes
  PASS  goals        7 of 7 items passed
  figures: cells_added=173 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=341

Release 1.0 rebuilt
-------------------

The rebuilt DEF of both levels equals the released one byte for byte. The GDS
writer stamps the time of writing into the library header and into every
cell, so the rebuilt GDS files differed from the released ones in those 24
bytes of each of 158 (partition) and 202 (top) records and nowhere else. With
the release's write time put back, ``make release-1.0`` gives the SHA-256 of
the 1.0 manifest, and it fails on a copy with one changed byte
(``make release-1.0-broken``)::

  PASS cwd_partition: ... with the write time 2026-12-26T03:43:12 in 158 records has the released SHA-256 025ee715ac271ec3
  PASS cwd_top: ... with the write time 2026-12-26T03:45:42 in 202 records has the released SHA-256 fed2bf8c001cd478

The logical patch
-----------------

``eco/rtl.patch`` adds the relay ``u_wall.clip_relay`` and the flag
``u_decoder.out_clip``, both reset, and bit 6 of the status word. The patched
tree is synthesized as the top was (``make synth-top-eco``, 25,846 cells
against 25,655). ``eco/cones.py`` takes from that netlist the two new
registers and ``u_decoder.token_i[6]``, the one released register whose next
state reads a new one, and copies their next-state cones down to register
outputs, ports and gates that release 1.0 already has. A gate of the patched
netlist counts as present when release 1.0 has a gate of the same cell on the
same input nets. Only 28 of 166 gates matched, since synthesis builds the
wall filter's rounding differently once the range test shares it, so the
patch holds 138 gates: 108 of the range test and the load condition
(``eco_clip_set_*``), 8 of the flag's hold and clear (``eco_clip_hold_*``) and
22 of the new read path of bit 6 (``eco_status_read_*``).

The stage
---------

``eco/top_eco.tcl`` runs on ``build/cwd_top/layout/final.odb`` and finds every
object by name or by tracing:

- new cells are created with their names and connected, and
  ``token_i[6]/D`` takes the new read path; the old path's eight cells (four
  gates and four slew buffers) then drive nothing and are removed;
- each new cell goes to the mean of the pins that it connects;
- the two registers take the nearest of 218 clock leaf nets that reach
  ``clk`` through buffers alone (``clknet_leaf_117_clk`` for the relay,
  ``clknet_leaf_162_clk`` for the flag, 3.1 and 2.4 um away);
- the top's four chains are traced from ``tst_scan_in[32]`` to ``[35]``, and
  both registers join chain 33, the nearest, each ahead of the flop whose
  link passes closest and with that flop's scan enable; chain 33 grows from
  1,013 to 1,015 flops, and the 36 port chains stay 0.5% apart;
- the change's cells and the nets that they touch are repaired from those
  places while every other cell and net is held;
- each new cell takes the nearest run of fillers wide enough for it, those
  fillers are removed, and no cell of release 1.0 is moved (642 fillers
  removed, 84 placed again in the gaps);
- the 263 touched nets lose their wires and are routed again, with 0
  violations left after detailed routing; DEF, netlist, SPEF and the chain
  report are written, and ``make gds-top-eco`` merges the GDS.

The stage takes under a minute on 8 threads. The change's 173 cells are
127 of the patch's gates, the 2 registers, 21 slew buffers, 14 timing
buffers, 2 hold buffers and 7 gates that the repair remapped.

.. image:: images/015-eco-cells.png
   :width: 840
   :alt: the new cells between the wall filter and the decoder

The crop (``make eco-picture``, drawn by ``eco/picture.py`` from the ECO's
DEF) runs from x 234 to 579 um and y -2 to 138 um. Release 1.0's cells are
grey, the registers black, the range test red (beside the wall filter, right),
the hold and clear blue and the read path green (beside the decoder in the
spine and in the channel at x 350 um, where the read mux's sources lie), the
repair's cells orange, and the removed cells are purple outlines.

Sign-off figures
----------------

The ``[frozen]`` table keeps ports, pins, pin order, outline, the placement of
every cell and the clock tree, and lists the eight removed cells and the two
new sinks under ``except``. The check leaves fillers out of the placement
item. Its goals were set from the patch's size: at most 210 cells added (140
of the patch and half as many again for repair), 8 removed, 0 moved and 420
nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 014)
     - ECO (this run)
     - Goal
   * - cells added / removed / moved
     -
     - 173 / 8 / 0
     - <= 210 / 8 / 0
   * - nets rerouted
     -
     - 341
     - <= 420
   * - setup slack at SS, all modes
     - +7.4 ps
     - +6.0 ps
     - >= 0
   * - hold slack at FF, all modes
     - +3.0 ps
     - +3.4 ps
     - >= 0
   * - flat timing, setup at SS / hold at FF
     - +6.4 / +3.7 ps
     - +6.5 / +3.4 ps
     - >= 0
   * - cell area
     - 5,442.0 um2
     - 5,459.0 um2
     -
   * - wire length
     - 322,269 um
     - 326,600 um
     -
   * - power (workload, TT)
     - 147.8 mW
     - 147.9 mW
     -
   * - static IR drop
     - 0.766%
     - 0.766%
     - <= 1.5%

The worst paths end where they did: setup at ``u_input.in_data[100]`` from
``sb_data[100]``, hold at ``u_input.in_data[5]`` from ``sb_data[5]``. The
clock arrival at the register that carries the port budgets' reference came
out 2.7 ps later with the two new sinks and the rerouted leaf nets, and the
capture edge at ``in_data[100]`` 1.2 ps later, which took 1.4 ps from the
setup slack of that input. The new paths have room: into the
relay +95.8 ps at SS and +71.4 ps hold at FF, into ``token_i[6]`` +130.2 ps
and into the flag +376.1 ps (the stage's own extracted timing).

Own checks
----------

``make eco-checks`` ran on the ECO's layout and netlist: the routed-layout
check (93 facts) and the bump points, flat timing in all three modes at SS
and FF, the scan flush through all 36 chains (chain 33 of 1,015 flops,
inverting), scan capture through the 40 collars and its broken-collar check,
the reset runs from unknown, all-ones and random states in the patched tree,
the 80 forced-fault BIST runs, the latency paths on the patched RTL and the
ECO netlist, the history and wall product proofs, the targets, the mutants of
the new logic (below) and the 1.0 GDS comparison's broken case.

The sign-off command's mutant draw took none of the new logic, so
``make eco-mutants`` tries every one: each operator, condition, constant bit
and register of the patch's lines, inverted or stuck, and each lost reset,
154 in all. The clip run catches 153. The relay without its reset changes
nothing after a reset of the specified length, and is answered by a proof in
the style of the history proofs: the reset synchronizer and its branches, the
wall filter and the decoder, every other input free and ``tst_mode`` =
``tst_scan_en`` = 0, every assertion of ``rst_n`` at least N edges long.

.. list-table::
   :header-rows: 1

   * - Case
     - Reset rule
     - Compared
     - Expected
     - Result
   * - ``relay_reset4``
     - >= 4 edges
     - ``out_clip``
     - proved
     - proved by ``pdr``
   * - ``relay_reset2``
     - >= 2 edges
     - ``out_clip``
     - proved
     - proved by ``pdr``
   * - ``relay_reset1`` (control)
     - >= 1 edge
     - ``out_clip``
     - differs
     - differs in cycle 14
   * - ``relay_itself`` (control)
     - >= 4 edges
     - ``clip_relay``
     - differs
     - differs in cycle 13
   * - ``clear_ignored`` (control)
     - >= 4 edges
     - ``out_clip``
     - differs
     - differs in cycle 19

What failed on the way
----------------------

- The first routed ECO had no repair and missed setup by 313.5 ps at SS on
  ``token_i[6]``: the copied read path drove 12 fF from x1 gates, and the
  released inverter of the address decode that it reads went from 2 to 13
  loads (250 ps slew), which also took ``token_i[4]`` and ``[7]`` to -87 ps.
  Repair of the change's cells and touched nets before legalizing, with the
  rest held, left the flow's own timing equal to release 1.0's.
- The first stitch put the flag ahead of ``u_bist.u_sync.q``, a
  synchronizer's flop. Synchronizer flops are now never a link's end.
- The first ``frozen`` run, before the ``except`` list, failed on the eight
  removed cells and the two new sinks.
- The first patch read ``output_count`` and ``clip_relay`` ahead of their
  declarations. Synthesis, the simulator and the sign-off command took it,
  and Yosys's SystemVerilog reader did not. The reordered patch synthesizes
  to the same netlist byte for byte. The added port also moved the wall
  filter's product from line 178 to 179, which ``eco/proof.patch`` gives to
  the wall product proof of the patched tree.
