Boathook-CWD design review
==========================

The plan was checked before design work by working concrete cases through
it with only the requirements and the plan at hand. Each
fault below was shown with a failing case and fixed in the plan. A second
reading of the plan added cases S1 to S5, and the review of the release 1.1
change, the output clip flag, added cases E1 to E5. The review of the
release 1.2 change, which gates each SRAM's clock by its accesses, added cases
P1 to P5, the review of the release 1.3 change added cases S1 to S5 of its
own table, the review of the release 1.4 change added cases M1 to M4, and the
review of the release 2.0 change added cases D1 to D5, the review of the
release 2.1 change added cases C1 to C5, and the review of the release 2.2
change added cases T1 to T4, and the release 2.3 change, which hands the
SRAMs to the memory test only once the accesses under way have completed,
added cases B1 to B5, and the release 2.4 change, which opens configuration
in the first five cycles of every high period of ``tst_bist_en``, added cases
B6 and B7, of which release 2.5 fixes B7. The last column names
the test or run that covers the case. Run names refer to the top testbench
(``cwd_top_tb``) unless another bench or flow step is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A synchronous reset misses flip-flops behind a closed clock gate, so a
       reset inside a packet leaves the decoder's beat counter out of step
       and a stalled output keeps ``dop_valid`` high.
     - high
     - Every gate is held open while its local reset is asserted
       (``cwd_clock_gate`` ORs the reset into the enable), and the minimum
       reset length counts the gate's cycle.
     - run ``reset`` (reset inside a packet and with the output stalled, at
       the minimum length); gate-level runs from random and all-ones starts;
       the four-state reset run
   * - R2
     - Recursive DSP state without a defined start gives unknown outputs,
       breaks bit-exact comparison and carries the last acquisition's
       clutter into the next.
     - high
     - NCO, CIC, FIR history, wall filter and decimation counters are reset
       and cleared at every start; the first ``CTRL.settle`` outputs are
       withheld.
     - runs ``backtoback`` and ``workload``, compared with the model from the
       first delivered output
   * - R3
     - Lanes had three register stages to the partition and the strobe five,
       so ``seq_frame`` arrived with channel 2.
     - medium
     - Both paths have five stages, tabulated in the specification.
     - model comparison of every Doppler output in ``workload``; the
       partition bench checks the 28-cycle partial-sum timing from channel 0;
       the top bench, run with its path probes on the RTL and the routed
       netlist, compares the strobe at the partition pins and the partial
       sums at the spine adder with their stage counts
   * - R4
     - A missing sample could restart all 128 channels or join two
       acquisitions, and a per-channel pointer could slip.
     - medium
     - The sequencer decides the start by a stated rule and sends
       ``seq_start``; a lost sample is written as zero, pointers move on and
       a sticky ``missing`` bit is set.
     - run ``dropout``
   * - R5
     - After BIST the coefficient memory decodes as a plausible beam set.
     - medium
     - Loaded flag per beam set, cleared by reset and BIST, set by COMMIT;
       the sequencer refuses unloaded sets.
     - run ``bist`` (start refused after the test, no output)
   * - R6
     - A stalled ``dop_ready`` lost beats without a sign at the port.
     - medium
     - Eight-entry buffer, lost-beat count, status beat, reads admitted only
       with a free entry.
     - run ``stall``; run ``reset`` (ready released in the first cycle after
       reset)
   * - R7
     - Scan chains balanced per level but not across levels shift twice as
       long as needed.
     - high
     - Partition chain ``k`` of a column is joined across the spine into one
       port chain and trimmed; all 36 port chains within 10%.
     - scan flush simulation through all 36 port chains of the routed top
       (1,004 to 1,007 flops, run 007) and the chain-length check of the
       routed-layout checks
   * - R8
     - The stated die could not hold the listed regions.
     - medium
     - The die is derived from the regions, 761 x 258 um.
     - floorplan check of regions and channel widths in CI
   * - R9
     - ``tst_scan_en`` and the capture paths were never timed.
     - medium
     - ``shift`` holds only ``tst_mode`` and ``tst_bist_en`` and times
       ``tst_scan_en`` as a port with the test budget.
     - sign-off timing in ``shift`` at SS and FF (partition +5.49 ns setup,
       +5.1 ps hold; flat timing of both levels +900 ps setup, +8.2 ps hold,
       run 007); the early run in CI checks the constraint
   * - note
     - The spine's worst cross-section was estimated at 80 to 90% of its M4
       and M6 tracks.
     - none
     - Column adders in front of each column and chain joins across the
       spine relieve it.
     - check-targets at the top's global route: 38% of M4 and 34% of M6
       tracks just west of the middle (run 007)
   * - S1
     - Nothing ended an acquisition, so a packet sent after the samples
       stopped could meet coefficient reads, and the partition and the
       sequencer could disagree on the end.
     - high
     - The first configuration beat ends the acquisition. The partition sees
       it on ``lane_cfg`` in the same cycle as the sequencer, because both
       paths have equal stage counts, and lost samples never end it.
     - runs ``dropout`` (packet during an acquisition) and ``config``
   * - S2
     - The clear at an acquisition start reached the back end before the
       previous acquisition's last partial sums, which then entered the
       cleared CIC as the first frame.
     - high
     - The start flag is delayed by the fixed latency to the beam sum, so
       the back end clears as it takes the first beam sum of the new
       acquisition.
     - run ``backtoback`` with a one-beat packet between acquisitions
   * - S3
     - BIST could start before the untimed collar selects had settled, so a
       first write was lost and a good SRAM reported faulty.
     - medium
     - ``tst_bist_en`` is synchronized, and the engines start 64 cycles after
       its rise.
     - run ``bist`` (measures the start and the total against 8,000 cycles);
       flat timing in ``bist`` frees ``tst_bist_en`` from case analysis and
       holds its latest arrival at any SRAM pin to 64 clock periods (runs 011 and 013)
   * - S4
     - A partly rewritten beam set still counted as loaded.
     - medium
     - WRITE_COEF clears its set's loaded flag, and only COMMIT sets it.
     - run ``config``
   * - S5
     - A read request could vanish without a reply or an error, and a
       Doppler sample could take the entry of an admitted read.
     - medium
     - An admitted read reserves an entry; a refused read is counted and
       announced by a status beat that carries the count.
     - run ``stall``
   * - E1
     - Outputs withheld while the filters settle would set the output clip
       flag at every acquisition start.
     - high
     - Only an output past the settle count sets the flag, by the condition
       that writes it into the output buffer.
     - run ``clip`` (start transient with ``CTRL`` at its reset value:
       withheld outputs 2 to 7 clip and a read after them finds the flag
       clear, and output 8, the first delivered, sets it)
   * - E2
     - The rounding register holds Q for 8,192 cycles and has no reset. A
       relay that sampled the range test in every cycle would set the flag
       again right after CLEAR and be unknown after reset, and a tap on
       ``dop_i`` equal to ``0x7fffff`` would flag the legal full-scale value
       at ``out_shift`` 0.
     - high
     - The range test is taken only in the cycles that load the output
       registers, into a relay register with reset, and the time at which a
       read sees the flag is counted from that load.
     - run ``clip`` (outputs exactly on the limits and one past them at
       ``out_shift`` 0 and 1, reads one edge before and at the edge that
       first shows the flag, a CLEAR and a read with no new clip while the
       rounding register holds a clipped Q, and a reset during an
       acquisition); the four-state reset runs (``make xcheck`` in the
       patched tree that ``make eco-tree`` writes), with the new registers
       known
   * - E3
     - The nearest clock leaf can be gated, so that a new register on it
       would miss the cycle of a clip.
     - medium
     - The new registers take the nearest clock leaf with no clock gate.
     - the ECO's equivalence items (``equiv``) and the run that clips on Q
       only (``clip``, output 2 with Q one past the limit at ``out_shift``
       0 and 1)
   * - E4
     - The routed top has no free site for the new cells.
     - medium
     - Fill cells are removed only where the new cells go, and the rows are
       filled again; the ``[frozen]`` table lists what may differ.
     - the ECO's ``frozen`` check and its goals on cells added, moved and
       removed
   * - E5
     - The clip of an acquisition's last output can land after a CLEAR sent
       at once, and the host takes the flag as clear.
     - low
     - The interface reference states when the flag of the last output is
       settled after the end of an acquisition.
     - run ``clip`` (a CLEAR as the first beat after an acquisition whose
       last output clips, and reads before and after the clip lands)
   * - P1
     - The SRAM model's schedule check counted consecutive enabled clock
       edges. With the clock gated by ``ce_in`` a delay SRAM sees only its
       enabled edges, so every bench run reported a schedule error although
       the schedule was that of release 1.0.
     - high
     - The model counts cycles of the free-running clock by the time between
       edges, in units of the shortest gap, which the open gate gives during
       reset. The cell and SRAM models are not locked with the benches.
     - every partition, capture and top bench run on the gated RTL;
       ``make sram-model-schedule``, in which the model behind a gate passes
       a legal schedule, reports four accesses in four cycles, and the model
       of release 1.1 reports the legal schedule
   * - P2
     - The locked capture bench samples the SRAM inputs on the SRAM's own
       clock. In a ``tst_mode`` capture cycle with ``ce`` low a gate enabled
       by ``mem_ce`` alone gives no edge, the probe keeps the last read's
       signature while the bypass loads the current one, and the bypass check
       fails.
     - high
     - ``tst_mode`` is the SRAM gate's test enable, so every SRAM is clocked
       in every cycle of shift and capture.
     - the partition's capture bench in its sign-off, with the gate checker
       bound in (``make sram-gate-check``); ``make scan-capture`` through all
       40 collars on the routed netlists
   * - P3
     - The wrapper's ICGx1 cannot drive an SRAM's clock pin (about 25 fF)
       within the clock slew limit at SS, and adds about 180 ps that the early
       tap must absorb.
     - high
     - The gate drives the pin buffer beside the SRAM, the wire from the tap
       feeds the gate, and the tap is chosen with the gate's delay included
       (within 10 ps of the target where a tap allows it).
     - the sign-off's slew items of both levels at every corner; the SRAM
       clock arrivals at SS and FF (``make sram-clock-arrival``, run 017)
   * - P4
     - The abstract is written with the real shapes near every edge, and a
       new routing changes wires near the 80 signal pins and over the SRAMs'
       clock pins, so a byte-for-byte comparison with release 1.0's abstract
       fails.
     - high
     - make compares pins, pin order, pin shapes and outline and leaves the
       obstructions out; the top is judged whole again with the new
       abstract.
     - ``make abstract-compare`` and ``make abstract-compare-broken`` (a
       moved pin must fail); the top's routing, DRC and LVS items with the
       new partition (run 017)
   * - P5
     - The sign-off command takes power and IR drop from one run and counts
       an added SRAM power in ``power_mw``, so raising the gated delay SRAMs
       to 2 mW for IR drop also raises the power figure over the goal.
     - medium
     - The addition (0.43 mW for each SRAM) is written once in the partition's
       configuration with its reason, and the goal is a formula on the same
       run, ``power_mw`` less five times the addition.
     - the partition's power, IR and goals items at release (run 017)

Release 1.3
-----------

The review of the release 1.3 change, which folds the patches into the
sources and puts spare cells into both routed levels, added the cases below.
Their names restart at S1 within this table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The testbench, the SRAM model and the proof files never reach the
       layout, so a folded testbench that lost a hunk of release 1.1's
       patch still rebuilds release 1.2's GDS with its SHA-256.
     - high
     - Every folded file is compared byte for byte with the patched copy
       that run 017's build used, besides the GDS hashes, before any spare
       goes in; the earlier releases' trees are held to per-file SHA-256
       lists.
     - the fold comparison (all 14 folded files equal), ``make
       release-1.2`` (both GDS with run 017's SHA-256) and ``make
       release-sources`` with its broken copy, in CI and in run 018
   * - S2
     - Spare flops placed after stitching fail the project's checks "every
       flop chained" and "every scan enable on ``tst_scan_en``", and a
       self-test with both faults in one copy fails on the cut input alone.
     - high
     - Spares go in after stitching under the prefix ``spare_``, the scan
       and clock rules of the layout checks leave that prefix out with the
       reason beside the rule, and the spare check is tried on two broken
       copies with one fault each, the removed group being the only one
       within reach of the registers that the failure names.
     - the routed layout checks of both levels, and the same partition check
       without the prefix, which must fail (``make
       check-release-partition-broken``); ``make spare-check-broken-partition``
       and ``make spare-check-broken-top`` (run 018)
   * - S3
     - Routing the tie nets incrementally moves neighbouring functional and
       clock wires, and a check of the router's markers always passes.
     - high
     - Only the tie nets are routed, in a session from DEF in which every
       other net is held as special wiring, and their wiring is spliced into
       the layout; sites need free pin access on M1 to M3; the spare cells
       are listed under ``except`` with their reason, and the goals allow
       no more added cells than spares and no more routed nets than tie nets.
     - the ``[frozen]`` tables and goals of both levels, the stage's own
       comparison (every other component and net byte for byte equal, with
       its broken copy) and the timing of the sign-off runs (run 018)
   * - S4
     - Spares placed before the clock tree make the partition's register
       tree again, which can move the frozen top's boundary skew past its
       limit.
     - high
     - The partition's spares go into the routed 1.2 partition by the same
       ECO as the top's, so its tree, placement and wiring stay.
     - the partition's ``[frozen]`` clock-tree and placement items, and the
       top's boundary skew (run 018)
   * - S5
     - The top's registers lie in strips 10 to 12 um wide, so one group
       within 20 um covers little of a strip, and free sites near the
       crowded spine were not counted.
     - medium
     - The top's rule is 25 um, the amount follows from the rule region by
       region after the free filler sites are counted, and the plan gives
       only an expected share.
     - the spare check's distance figure at each level and the count by
       region in run 018; 26 registers of the top lie up to 27.99 um from a
       group (open item)

Release 1.4
-----------

The review of the release 1.4 change, the revision register made on the
top's spares in metal and via layers alone, added the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The top bench's ``config`` run reads 0x0A expecting zero, so it
       fails on the RTL and both netlists with the register in, and no run
       can be added, since the bench already has the twelve runs that the
       sign-off command allows.
     - high
     - The ``config`` run expects 0x000104 at 0x0A after a write to it, and
       reads every address from 0x04 to 0xFF, so 0x09 and 0x0B keep their
       expectations; release 1.3's bench comes back through its reverse
       patch.
     - the top's bench, coverage and mutant items, the gate-level bench on
       the routed 1.4 netlist (sign-off ``gatesim``), and ``make
       revision-mutants`` (every bit of the address and value inverted,
       the upper half set, the case at zero: 27 mutants, all caught by the
       ``config`` run on run 019's build)
   * - M2
     - With the new term joined at a later register stage of the output
       buffer while the RTL has it in the decoder's read mux, ``equiv`` and
       ``rtl`` fail register by register although the port latency is the
       same.
     - high
     - The ECO stage timed the read mux case on the routed 1.3 top first;
       it meets setup and hold in both functional modes, so the RTL and the
       spare logic both sit in the decoder's read mux, ahead of
       ``token_i[2]`` and ``token_i[8]``.
     - the top's ``equiv`` and ``rtl`` items at release 1.4 (run 019)
   * - M3
     - Timing the new path alone misses the paths that a tap slows: in
       release 1.1 a tapped decode inverter went from 2 to 13 loads and
       took untouched ``token_i`` bits to -87 ps, which a metal-only change
       cannot mend by resizing.
     - medium
     - Every shared net is tapped through a spare buffer (or an inverter
       where the net's complement is at hand) within 12 um of the tap, and
       the stage times every endpoint behind every changed net, setup at SS
       and hold at FF in ``func`` and ``bist``, before routing; a failing
       endpoint stops the stage.
     - the stage's timing tables (43 endpoints, worst predicted setup
       +49.8 ps on the untouched ``token_i[4]``, hold +21.8 ps), and the
       top's sign-off timing and flat timing at release 1.4 (run 019)
   * - M4
     - The layout checks skip the ``spare_`` prefix, so a spare flop put
       into the reply path with its scan input and enable still tied would
       pass the chain rule by its name, the scan flush and ``equiv``, and
       ship unscanned.
     - medium
     - Only the spares that the stage lists as unused keep the exception;
       a used spare is held to every scan and clock rule. The change uses
       no flop, so the chains and the clock tree stay release 1.3's.
     - the routed layout check of the 1.4 top with the stage's list, and
       the same check with a spare flop listed as used, which must fail on
       it (``make check-release-top-14-broken``) (run 019)

Release 2.0
-----------

The review of the release 2.0 change, a derivative top on release 1.3's
partition with the back end placed along its data path, added the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The back end's fences fill most of the north strip, and spares put in
       after routing keep out of every fence, so most of the strip would lie
       beyond the spares' 25 um reach.
     - high
     - The top's groups are placed at the regions stage, before global
       placement, on each piece's centre line and inside the back-end fences
       where they fall, and are fixed there; only the column adders' fences
       are kept free of groups.
     - ``make spare-check-top-20`` (every register within 25 um of a
       group) and ``make spare-check-broken-top-20`` (a copy without a group
       that alone reaches some registers must fail on them) (run 020)
   * - D2
     - The top bench's ``config`` run still expected 0x000104 at 0x0A, so it
       fails on the 2.0 RTL and netlist.
     - medium
     - The ``config`` run expects 0x000200, the model returns it, and the
       register's 27 mutants are written against the new value; release
       1.4's bench comes back through ``releases/1.4.patch``.
     - the top bench's ``config`` run and ``make revision-mutants`` at 2.0,
       and release 1.4's bench in the tree that ``releases/1.4.patch``
       gives (run 020)
   * - D3
     - Release 1.3's spare settings waive a 35 um box in the north strip
       over ``u_part6``; carried over, it would cover the new strip, where
       the FIR now lies, and registers beyond every group's reach would pass.
     - medium
     - The spare settings of the 2.0 top have no waived box.
     - ``make spare-check-top-20`` (farthest register 23.81 um) (run 020)
   * - D4
     - The back end's register count took in the output buffer, which lies
       in the east region, and overstated the north strip's registers.
     - low
     - The specification gives the registers by unit and region, from the
       clock report of the layout flow.
     - the table of the back end's registers in the specification, section
       Floorplan (north strip 3,112, output buffer 1,128) (run 020)
   * - D5
     - The sign-off's supply sources stayed at release 1.4's bump rows, which
       lie off the centre of the taller 2.0 die, so the IR-drop analysis fed
       the grid at the wrong points.
     - low
     - ``signoff/cwd_top_power.toml`` is written by ``flow/top_bumps.py``
       from the routed DEF.
     - ``make top-power-sources``, the bump comparison of the routed layout
       check, and the sign-off's ``ir`` item (run 020)

Release 2.1
-----------

The review of the release 2.1 change, the derivative's clock closed on the
sign-off's timing, added the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition's registers follow its ``clk`` pin by about 272 ps at
       SS and 147 ps at FF, so boundary registers one leaf below the tap that
       feeds the pin lie far ahead of them, and a branch of one cell type
       matched at SS lands early or late at FF.
     - high
     - Each pin is taken at a tap of its own, and the boundary registers
       hang below the same tap on a branch sized to the partition's
       port-register mean at SS and at FF, built of the main tree's cells
       with trim stages of both flavours. The routed repair resizes the
       branch again on extracted wires.
     - the branch figures of the clock stage, flat timing of the placed top
       (``make flat-timing-placed``: at most 9.0 ps at SS and 11.8 ps at FF)
       and of the routed top (``make check-targets``), and the clock tables
       of the 2.1 run record (run 021)
   * - C2
     - The boundary check pooled all eight partitions and counted the test
       pins' registers, so a partial-sum register 35 ps late for its
       partition passed and aligned partitions 30 ps apart failed.
     - high
     - Each top register on a path whose budget uses the 30 ps allowance is
       measured against its own partition's port-register mean, at SS and
       FF. The registers on ``tst_bist_done`` and ``tst_bist_fail`` are held
       by the test pins' 40% budget.
     - ``make check-targets`` and ``make check-targets-broken`` (a
       partial-sum register 35 ps late fails its partition alone), and the
       figures of releases 1.4 and 2.0 by both definitions in the run record
       (run 021)
   * - C3
     - A branch for the input registers from the trunk's entry shares no
       tree with their loads, so the derate on the unshared part breaks hold
       on the paths that leave it, and delay cells matched at SS land early
       at FF.
     - high
     - The input registers stand beside their pins on a branch taken where
       the south strip's own registers branch off, balanced within 5 ps of
       the top registers' mean and each within 15 ps of it. Hold on each
       ``sb_*`` path is met by its own delay cells, and no margin for the
       whole top pads them.
     - setup at SS and hold at FF on the ``sb_*`` paths, the input-register
       window of ``make check-targets``, hold in ``shift``, and the
       port-register skew item of the 2.1 top's sign-off (run 021)
   * - C4
     - The flow's model of a partition's registers (the pin's late arrival
       plus the view's ``max_clock_tree_path``) is another quantity than the
       check's, and the flow's extraction put the pins up to 26 ps early
       against the sign-off's.
     - high
     - One quantity, the midpoint arrival per corner. The delay from the pin
       to the port registers' mean is measured once on the partition's
       sign-off netlist and parasitics against the slew at its root buffer,
       and the top's extraction is made as the sign-off's is. The released
       views are not changed.
     - ``make partition-clock-table``, ``make clock-correlation`` and its
       broken copy, and the correlation tables before and after in the run
       record (run 021)
   * - C5
     - ``REVISION`` = 0x000201 changes the decoder's read mux, and the
       stages that built release 2.0's GDS are those that 2.1 edits, so 2.0
       rebuilt in the current tree would not match.
     - medium
     - The 2.1 top is synthesized and placed afresh on the 2.0 floorplan and
       judged against 2.0 at placement and global route. Release 2.0 is
       built in its own reverse-patched tree with its own build folder.
     - ``make release-2.0`` against ``releases/gds-2.0.txt``, ``make
       top-judge``, and the ``config`` run and ``make revision-mutants`` at
       0x000201 (run 021)

Release 2.2
-----------

The review of the release 2.2 change, the top's constraints and floorplan held
to the requirements as they read, added the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - In ``shift`` the tester drives ``rst_n`` in step with ``clk`` through
       the synchronizer's bypass into the reset distribution register, but
       the common constraints gave it a hold false path and only a maximum
       delay in every mode, so a capture that moves ``rst_n`` could miss
       hold unseen.
     - high
     - ``shift`` gives ``rst_n`` the test pins' input delay against the mean
       clock arrival (0 to 40% of the period) and keeps its hold check. The
       maximum delay and the hold false path stay for ``func`` and ``bist``,
       where only the synchronizer samples it.
     - ``make reset-timing`` and its broken copy with the former hold false
       path, and the reset line of flat timing in ``shift``
   * - T2
     - Channels and the spine were set and measured net of the two 1 um
       partition margins, so the top had 13.82 um between partition outlines
       in a row and 13.50 um across the spine against a limit of 12 um.
     - medium
     - The pitches are the outline plus 12 um, with the margins inside the
       channels, and the die follows. The layout check, the floorplan check
       and the targets measure from outline to outline against the
       requirement's 12 um.
     - ``make check-top-floorplan`` and its broken copy at release 2.1's
       pitch, the channel items of ``make check-top-routed`` and ``make
       check-targets``, and the routed checks of releases 1.3 and 1.4 with
       the channel rule as their listed miss
   * - T3
     - The SRAM has a typical view only, and its 10% derate scales its
       delays but not its setup and hold checks, yet the slacks at SS and FF
       were given as measured results.
     - low
     - Setup at SS and hold at FF of the partition, the top and flat timing
       are marked as estimates wherever they are given, and the
       specification states what the derate covers.
     - the specification (Clocking, reset and modes), the integration notes
       and the README's results
   * - T4
     - A new floorplan of the top moves every cell and the die, so release
       2.1 rebuilt in the current tree would not match its GDS.
     - medium
     - Release 2.1 is built in its own reverse-patched tree and build
       folder, and ``REVISION`` reads 0x000202 for release 2.2.
     - ``make release-2.1`` against ``releases/gds-2.1.txt``, ``make
       release-sources``, and the ``config`` run and ``make
       revision-mutants`` at 0x000202
   * - B1
     - The collars switched to the engine on the ``tst_bist_en`` pin while
       the partition still served the requests that it had started, so a
       READ_PART was answered with the field of the word read before and a
       partial sum was presented with a wrong value.
     - high
     - The collars' select is the partition's register ``bist_select``,
       which rises in the cycle after configuration closes, when the last
       access of a taken beat (P1) or sample (P4) has completed, and falls
       one cycle after the synchronized level.
     - partition runs ``bist_read`` and ``bist_psum``, top run ``bist``
       (READ_PART with the rise 0 to 6 edges after its header, and the rise
       18 to 24 edges after an output's last ``sb_frame`` beat with the
       partial sums checked at the spine); flat timing in ``bist`` finds no
       path from ``tst_bist_en`` to an SRAM pin
   * - B2
     - The top admitted a READ_PART on its own synchronized copy, and its
       header reached the partition after the partition's copy had risen, so
       the reply carried a zero field.
     - high
     - The partition takes configuration beats for five cycles after its
       synchronized level rises: an admitted header reaches P0 up to four
       edges after the top's synchronizer takes the rise, and the
       partition's may take it one edge earlier.
     - top run ``bist`` (rise 0 to 3 edges after the header); partition run
       ``bist_read``; ``make latency-paths`` run ``bist_skew`` (the partition
       read taking the rise one edge before the top, and one edge after)
   * - B3
     - An engine started before its collars pass to it would lose its first
       writes.
     - medium
     - ``tst_bist_start`` must be sampled six edges or more after the edge
       at which the partition's synchronizer first samples ``tst_bist_en``
       high; the top starts the engines 69 cycles after its synchronizer
       takes the rise.
     - partition run ``bist`` and the forced-fault runs (``make
       bist-faults``); top run ``bist`` (cycle 5,195)
   * - B4
     - The partition laid out again clocks its port registers earlier than
       release 1.3's (224.2 against 260.4 ps at SS), so a top balanced to the
       old table would skew the boundary paths.
     - medium
     - The clock table is measured again on the partition's sign-off, and
       the top is placed and routed on it.
     - ``make partition-clock-table`` in the release checks, boundary skew
       in flat timing
   * - B5
     - The spine adder took a frame's beam sum from any partition that
       presented its partial sum, so partitions whose synchronizers took the
       rise of ``tst_bist_en`` one edge apart would give output ``m`` a last
       frame of only some partitions.
     - medium
     - A frame gives a beam sum only when all eight partitions present its
       partial sum.
     - ``make latency-paths`` run ``bist_skew`` (one partition taking the
       rise one edge before or after the others, 16 to 25 edges after the
       last ``sb_frame`` beat of output 1; beam sums checked at the spine and
       output 1 delivered exactly when all eight present the frame), on the
       RTL and on the routed netlist
   * - B6
     - The partition closed configuration on its synchronized level and that
       level five cycles earlier, so after a fall of one to four cycles it
       closed in the first cycle of the new high period: a READ_PART that
       the top admitted after the fall was answered with a zero field, and a
       WRITE_COEF sent then had its data beats taken as headers.
     - high
     - Configuration closes once the synchronized level and its five
       earlier values are all high, so beats are taken in the first five
       cycles of every high period; the collars' select follows.
     - partition run ``bist_rebound`` (reads sampled from the fall to seven
       edges after the second rise, falls of 1 to 4 edges); top run
       ``bist`` (READ_PART after a read of another word in the same
       partition, and a WRITE_COEF with tap beats shaped as headers and the
       partitions' status read afterwards, headers from the fall to one edge
       after the second rise)
   * - B7
     - A WRITE_COEF whose header the top takes before the rise of
       ``tst_bist_en``, with the level high for only 6 to 12 edges from that
       header's edge: the partitions stopped taking the packet's beats in
       the sixth cycle, their beat count returned to zero, and they took
       the beats after the fall as headers (a beat shaped as CLEAR cleared
       their status).
     - medium
     - Each partition counts a write's beats while configuration is closed,
       and a write that meets a closed cycle takes no further beat and is
       dropped (release 2.5).
     - run ``bist_pulse``, inside the ``bist`` run (rise 0 to 9 edges after
       the header, 1 to 20 high edges, data beats shaped as CLEAR and as
       READ with a write-shaped delay beat; ``delay_range``, the named word
       and a later write read in every partition); partition run
       ``bist_rebound`` (header from R - 4 to R + 5, 1 to 20 high edges)
