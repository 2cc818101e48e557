Run 024: release 2.4
====================

The partition was synthesized, placed and routed anew with the
configuration window mended, and the top was placed and routed again on it.
``make signoff SIGNOFF_OPTIONS=--record`` then ran in the development build
with the sources of commit 9128637: it built release 2.2's top in its own
tree, signed off the 2.4 partition and top, wrote their figures into
``runs/signoff.csv`` and ran every own check, of which one failed (below).
The sign-off of both levels then ran again with the release bars on the same
build (``release_partition_24`` and ``release_top_24``), and ``make handoff
RUN_RECORD=runs/024-release-2.4.rst`` wrote the views from the recording
run. Release 2.4 replaces release 2.3.

The fault
---------

Release 2.3 closed a partition's configuration on
``bist_mode & bist_age[5]``: the synchronized level and its value five
cycles earlier. After a fall of ``tst_bist_en`` shorter than five cycles,
``bist_age[5]`` still held the first high period, so the partition closed
in the first cycle of the new high level, opened again when the fall reached
``bist_age[5]``, and closed for good in the sixth cycle. A READ_PART that
the top admitted at the edge after the fall reached the partition inside
that early closing and was answered with a zero field, and a WRITE_COEF sent
then had its header ignored and its data beats taken as headers (a tap beat
shaped as CLEAR cleared the partitions' status).

The mend
--------

Configuration closes once the synchronized level and its five earlier values
are all high (``bist_mode & (&bist_age)``), so each partition takes beats in
the first five cycles of every high period, whatever came before it. The
collars' select follows one cycle later as before. Every functional latency,
the memory test's end in cycle 5,195 and the start rule are unchanged.
``REVISION`` reads 0x000204; ``make revision-mutants`` has the register's 27
mutants, written for 0x000204.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
     - On the former RTL
   * - partition ``bist_rebound``
     - ``tst_bist_en`` high for 40 edges, low for 1 to 4 edges from F, high
       again from R; READ of word Y right after a read of word X, header
       sampled from F to R+7; Y's field from F+1 to R+5, no reply at F and
       from R+6
     - 10 of 38 reads without a reply (R+1 to R+5-j for a fall of j edges)
   * - top ``bist`` (``bist_rebound``)
     - high for 30 edges, low for 1 to 4, high again; READ_PART of Y after X
       in the same partition, header sampled from F to R+1 (answered from
       F+1 to R, refused at F and R+1, ``REFUSED`` read); a WRITE_COEF with
       tap beats shaped as headers sent at the same edges after a word whose
       delay is out of range in every partition, with field 9 of every
       partition, the named word and ``STATUS`` read afterwards
     - zero fields (0x2918 expected, 0x000000 read) and ``delay_range``
       cleared in all eight partitions; 20 errors
   * - top ``bist_pulse`` (``make bist-pulse``, outside CI and the sign-off)
     - a WRITE_COEF admitted at the edge that samples the rise, every data
       beat shaped as CLEAR, ``tst_bist_en`` high for 1 to 16 edges
     - a listed miss, also on the new RTL: fails for 6 to 12 edges, each
       length run alone

Layout
------

The partition's clock table was measured again on its sign-off (``make
partition-clock-table``): its port registers are clocked 231.74 ps after its
``clk`` pin at SS and 130.35 ps at FF with a sharp input (224.19 and 125.74
ps in release 2.3). The top's first clock stage then stopped: the tree
builder had put an inverter at the first level of the main tree, the south
strip's branch point fell below it, and the sample bus's input registers had
no rising clock arrival. The branch point now has to be a net of the clock's
polarity, and the main tree is built of buffers alone. With that, the tree
split the south strip's registers at the root, so the input branch hung
there with seven delay stages, and on the routed wires its corners came
apart (+10.3 ps at SS, -10.6 ps at FF by the flow). The branch now hangs at
the deepest net that feeds half or more of the south strip's registers (87
of 164, two stages), and the routed figures read +0.5 / -1.2 ps. One layout
run of those two changes went on beside the next and both wrote the same
folder; the stages from the clock tree on were built again alone, and the
result repeated the flow's figures exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (run 023)
     - Release 2.4
   * - partition setup SS / hold FF, sign-off (ps)
     - +53.5 / +9.7
     - +46.8 / +9.7
   * - top setup SS / hold FF, sign-off (ps)
     - +19.9 / +5.4
     - +20.7 / +6.0
   * - flat timing setup SS / hold FF (ps)
     - +22.4 / +5.4
     - +21.6 / +6.5
   * - boundary paths setup / hold, all modes (ps)
     - +173.3 / +19.3
     - +112.9 / +17.2
   * - boundary skew SS / FF, worst partition (ps)
     - 7.1 / 8.5
     - 5.9 / 13.4
   * - the same before routing (ps)
     - 6.7 / 9.7
     - 6.1 / 10.0
   * - input registers' mean SS / FF (ps)
     - -4.0 / +3.6
     - +0.6 / -0.8
   * - the same before routing, reported (ps)
     - -9.6 / +9.2
     - -0.9 / +5.5
   * - port-register skew SS / TT / FF, top (ps)
     - 26.7 / 16.6 / 11.3
     - 9.3 / 13.0 / 14.1
   * - SRAM clock pins ahead of the registers, SS / FF (ps)
     - 46.3 to 53.0 / 25.7 to 34.4
     - 37.8 to 62.5 / 21.6 to 36.0
   * - SRAM gate enable, setup at SS (ps)
     - 122.3
     - 82.5
   * - global route overflow, partition / top after extra iterations
     - 2 / 0
     - 1 / 0 (5 before them)
   * - routed wire, top (um)
     - 327,284
     - 324,744
   * - placed cells, partition / top
     - 17,918 / 40,718
     - 18,112 / 41,057
   * - cells at synthesis, partition / top
     - 15,040 / 25,513
     - 15,169 / 25,697
   * - power, partition on the workload at TT / top (mW)
     - 16.82 / 149.7
     - 16.81 / 149.5
   * - IR drop, partition / top (VSS)
     - 0.284% / 0.860%
     - 0.318% / 0.859%

Setup at SS and hold at FF are estimates wherever an SRAM path counts. The
partition's spare stage placed 224 spares in 14 groups, every register
within 19.95 um of one (the top's within 23.22 um of its groups). Detailed
routing left no violation at either level. The top's tightest global-route
area is 104%, in the north strip at x 560 um.

Results
-------

The recording run gave SIGNOFF PASS for the partition (29 passed) and the
top (30 passed); its ``record`` item wrote the figures rather than comparing
them. The release runs then gave SIGNOFF PASS for the partition (30 passed)
and the top (31 passed), their ``record`` items holding the figures that the
recording run wrote. The top's ``frozen`` item held its ports and their order on each edge
against release 2.2's routed top, and ``equiv`` proved the routed netlists
of both levels equal to their synthesized RTL. The own checks::

  bist select: no path from tst_bist_en to the pins of 40 SRAMs PASS
  boundary skew    func_ff, u_part7   13.4 ps (u_bist_link.part_bist_start[7]$_SDFF_PP0_ against 67 port registers at 318.0 ps)   <= 30 ps  PASS
  input registers  func_ss, mean against the top registers' 550.4 ps   +0.6 ps   within 5 ps   PASS
  abstract compare: outline and 82 pins with 1796 shapes equal, and their 1836 shapes on the edges in the same order
  scan flush: 36 chains pass
  cwd_top: 80 passed, 0 failed
  clock correlation FAIL: 12 of 32 differences over 3.0 ps

Every own check passed except the clock correlation: the flow's arrival at
the partitions' ``clk`` pins is 2.9 to 3.3 ps earlier than flat timing's at
both corners (limit 3.0 ps; 1.3 ps in run 023), while the port registers
agree within 1.0 ps, the boundary registers within 1.8 ps and the top
registers within 0.1 ps. The new partition's tree has its root buffer 43 um
from the ``clk`` pin, so the pin's own net carries 6.2 fF of wire and
coupling (``clk`` capacitance 8.59 fF in the SS view, 5.77 fF in release
2.3's), which the view gives the top's flow as one lumped load. A layout with
the root moved beside the pin brought the view's pin to 2.41 fF but spread
the port registers' arrival over 23 ps, and one built from a buffer at the
pin with the tree below it broke the tree (42 levels); neither was taken
further, and the partition and top of release 2.4 are those of this run.

``make revision-mutants`` caught all 27 mutants of the register at
0x000204 (14 unmutated runs pass). At a release the sign-off counts the design's own
benches only: the partition's mutant score is 90.0% there (96.7% in the
recording run's draw) and the top's 93.3%, with two mutants proved
equivalent.

``make handoff`` from the recording run passed in 234 s with 44 files: the
view checks passed (14 of 14), and the stand-alone constraints gave flat
timing's figures in all 18 sessions. ``releases/gds-2.4.txt`` holds both GDS
files as judged, the partition's with SHA-256 dafc9709... written at
2026-12-28T06:21:47 and the top's b7b84339... at 2026-12-28T07:03:40, and
``make release-2.4`` compares a rebuild with them.

What failed or was left
-----------------------

- The clock correlation at the partitions' pins (above), a listed miss.
- ``make bist-pulse``: a WRITE_COEF admitted at the rise with
  ``tst_bist_en`` high for only 6 to 12 edges has its later beats taken as
  headers; review case B7, open.
- The sign-off and own checks of releases 1.0 to 2.3 were not run again.
  Release 2.3's rebuild, sign-off and hand-off run at commit 2579073.
