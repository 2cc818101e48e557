Runs
====

Each row is a run that decided something. WNS and TNS are setup figures at SS
(placed runs with ideal clocks, routed runs with extracted parasitics), hold
is the worst hold slack at FF, overflow is the global router's, DRC counts the
detailed router's markers, and area is the standard-cell area. The setup and
hold figures are estimates wherever a path through an SRAM counts, since the
SRAM has a typical view only and its 10% derate leaves its setup and hold
checks at their typical values. The records in
this folder give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - 4da35d0, fee71b8
     - partition, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,307, 3,654
   * - 002
     - 06b5e49
     - partition
     - placement
     - +22.1
     - 0
     - 
     - 
     - 
     - 2,774
   * - 002
     - 06b5e49
     - top
     - placement
     - -151.3
     - -12.18
     - 
     - 
     - 
     - 
   * - 003
     - 2192f0f
     - top
     - placement
     - -107.5
     - -4.36
     - 
     - 
     - 
     - 
   * - 004
     - a5d3bda
     - top
     - placement
     - -69.9
     - -0.12
     - 
     - 
     - 
     - 
   * - 004
     - 5c87f42
     - top
     - placement
     - +27.9
     - 0
     - 
     - 
     - 
     - 
   * - 005
     - e17a29c
     - partition
     - sign-off
     - +43.3
     - 0
     - +10.5
     - 0
     - 0
     - 2,865
   * - 006
     - e17a29c (stale netlist)
     - top
     - sign-off
     - -46
     - 
     - -24
     - 2 tracks
     - 5,632
     - 
   * - 006
     - da71996
     - top
     - routing
     - +2.0
     - 0
     - +9.6
     - 
     - 149
     - 
   * - 007
     - c663c37
     - partition
     - sign-off (PASS)
     - +54.9
     - 0
     - +5.1
     - 5 tracks
     - 0
     - 2,861
   * - 007
     - c663c37
     - top
     - sign-off (FAIL)
     - -3.0
     - -0.0085
     - +6.1
     - 2 tracks
     - 92
     - 5,230
   * - 008
     - efb18fc
     - partition
     - sign-off (FAIL)
     - +62.5
     - 0
     - +10.2
     - 
     - 0
     - 2,859
   * - 008
     - efb18fc
     - top
     - sign-off (FAIL)
     - -6.2
     - -0.058
     - +7.4
     - 
     - 1,162
     - 5,380
   * - 009
     - 1542405
     - top
     - sign-off (FAIL, electrical)
     - met
     - 0
     - met
     - 
     - 0
     - 
   * - 010
     - cd0804b
     - partition
     - sign-off (PASS)
     - +54.2
     - 0
     - +11.3
     - 7 tracks
     - 0
     - 2,841
   * - 010
     - cd0804b
     - top
     - sign-off (PASS)
     - +12.6
     - 0
     - +10.2
     - 10 tracks
     - 0
     - 5,335
   * - 011
     - d7a33c4
     - partition
     - sign-off (PASS)
     - +54.2
     - 0
     - +11.3
     - 7 tracks
     - 0
     - 2,841
   * - 011
     - d7a33c4
     - top
     - sign-off (PASS)
     - +9.6
     - 0
     - +10.5
     - 3 tracks
     - 0
     - 5,339
   * - 012
     - d064f29 (attempt 1, not kept)
     - top
     - placement
     - -1228.9
     - -46.5
     - 
     - 
     - 
     - 
   * - 012
     - d064f29 (attempt 2, not kept)
     - top
     - global route
     - -570.0
     - -294.8
     - -251.6
     - 1,057 tracks
     - 
     - 
   * - 012
     - d064f29 (attempt 3, not kept)
     - top
     - global route
     - -844.1
     - -261.8
     - -247.7
     - 1,173 tracks
     - 
     - 
   * - 013
     - 55a4fcb
     - partition
     - sign-off (PASS)
     - +43.1
     - 0
     - +9.2
     - 1 track
     - 0
     - 2,898
   * - 013
     - 55a4fcb
     - top
     - sign-off (PASS)
     - +7.4
     - 0
     - +3.0
     - 2 tracks
     - 0
     - 5,442
   * - 014
     - 69f4dcb
     - partition
     - release sign-off (PASS)
     - +43.1
     - 0
     - +9.2
     - 1 track
     - 0
     - 2,898
   * - 014
     - 69f4dcb
     - top
     - release sign-off (PASS), hand-off
     - +7.4
     - 0
     - +3.0
     - 2 tracks
     - 0
     - 5,442
   * - 015
     - 8bd56b8
     - top (ECO)
     - ECO, sign-off (PASS)
     - +6.0
     - 0
     - +3.4
     - 
     - 0
     - 5,459
   * - 016
     - 3f03f1d
     - partition
     - release sign-off (PASS)
     - +43.1
     - 0
     - +9.2
     - 
     - 0
     - 2,898
   * - 016
     - 3f03f1d
     - top (ECO)
     - release sign-off (PASS), hand-off
     - +6.0
     - 0
     - +3.4
     - 
     - 0
     - 5,459
   * - 017
     - 6f26926
     - partition (release 1.2)
     - release sign-off (PASS), hand-off
     - +64.2
     - 0
     - +10.5
     - 1 track
     - 0
     - 2,886
   * - 017
     - 6f26926
     - top (abstract ECO)
     - ECO, release sign-off (PASS), hand-off
     - +6.6
     - 0
     - +3.5
     - 
     - 0
     - 5,459
   * - 018
     - 4cc745a
     - partition (release 1.3, spares)
     - spare ECO, release sign-off (PASS), hand-off
     - +64.2
     - 0
     - +10.5
     - 
     - 0
     - 2,915
   * - 018
     - 4cc745a
     - top (spares)
     - spare ECO, release sign-off (PASS), hand-off
     - +5.9
     - 0
     - +3.3
     - 
     - 0
     - 5,529
   * - 019
     - 08aecdd
     - partition (release 1.3's, signed off again)
     - release sign-off (PASS), hand-off
     - +64.2
     - 0
     - +10.5
     - 
     - 0
     - 2,915
   * - 019
     - 08aecdd
     - top (release 1.4, metal-only ECO)
     - revision ECO, release sign-off (PASS), hand-off
     - +5.9
     - 0
     - +3.8
     - 
     - 0
     - 5,529
   * - 020
     - development builds before e761857
     - top (release 2.0, attempts 1 and 2)
     - global route
     - -176.5 to -254.7
     - -15.7 to -22.8
     - +1.4 to +4.2
     - 1 to 5 tracks
     - 
     - 
   * - 020
     - 31fe63f
     - partition (release 1.3's, signed off again)
     - release sign-off (PASS), hand-off
     - +64.2
     - 0
     - +10.5
     - 
     - 0
     - 2,915
   * - 020
     - 31fe63f
     - top (release 2.0, derivative floorplan)
     - release sign-off (PASS), own target on boundary skew missed, hand-off
     - +0.0
     - 0
     - +4.9
     - 0 tracks
     - 0
     - 5,537
   * - 021
     - 8c98eb8
     - top (release 2.1, clock closed on the sign-off's timing)
     - release sign-off (PASS), every own check, hand-off
     - +14.9
     - 0
     - +7.4
     - 0 tracks
     - 0
     - 5,719
   * - 022
     - 8376e5b
     - top (release 2.2, channels of 12 um between outlines)
     - release sign-off (PASS), every own check, hand-off
     - +16.0
     - 0
     - +9.1
     - 0 tracks
     - 0
     - 5,756
   * - 023
     - 326b278
     - partition (release 2.3, the memory-test hand-over)
     - release sign-off (PASS), every own check, hand-off
     - +53.5
     - 0
     - +9.7
     - 2 tracks
     - 0
     - 2,902
   * - 023
     - 326b278
     - top (release 2.3, on the new partition)
     - release sign-off (PASS), every own check, hand-off
     - +19.9
     - 0
     - +5.4
     - 0 tracks
     - 0
     - 5,642
   * - 024
     - 9128637
     - partition (release 2.4, the configuration window)
     - release sign-off (PASS), own checks (clock correlation missed), hand-off
     - +46.8
     - 0
     - +9.7
     - 1 track
     - 0
     - 2,912
   * - 024
     - 9128637
     - top (release 2.4, on the new partition)
     - release sign-off (PASS), own checks (clock correlation missed), hand-off
     - +20.7
     - 0
     - +6.0
     - 0 tracks
     - 0
     - 5,678
   * - 025
     - 75d626b
     - partition (release 2.5, beats counted while closed)
     - release sign-off (PASS), own checks (clock correlation missed), hand-off
     - +47.4
     - 0
     - +8.1
     - 1 track
     - 0
     - 2,884
   * - 025
     - 75d626b
     - top (release 2.5, on the new partition)
     - release sign-off (PASS), own checks (clock correlation missed), hand-off
     - +10.1
     - 0
     - +8.5
     - 0 tracks
     - 0
     - 5,777
