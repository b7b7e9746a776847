Runs
====

One row per run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the ``func`` mode, in ps. Runs before the clock tree
use ideal clocks and placement parasitics, later ones extracted parasitics.
Cells are standard cells and macros after synthesis and placement, and
placed cells with the tree, hold and port buffers once routed.

Release 1.0 is commit c4ed604. Release 1.1, an ECO on release 1.0's routed
layout, was first built at commit 4d8da9f, and its closure round was run at
commit 9da81e3. Release 1.2, release 1.1's function laid out anew with less
logic power, was built in runs/11 and released in runs/12. Release 1.3, the
speed grade at 0.833 ns, was built in runs/14; its rows time ``clk`` at
0.833 ns. The reset mends changed the RTL of all four, and each was laid
out and signed off again in runs/16 (commit 730327c).

RTL freeze is at commit 56b3ced, with the outline fixed at a core of
240.624 x 120.420 um and a die of 244.944 x 124.740 um (30,554 um2). Every
later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - :doc:`01-first-synthesis`
     - 503f8ba
     - synthesis
     - -57.5
     - -3,126
     - not run
     - 
     - 
     - 14,560
     - 47,660
   * - :doc:`02-trial-placement`
     - 503f8ba
     - timing repair
     - +32.1
     - 0
     - not run
     - 0.099 (placer), 126 tracks (router estimate)
     - not run
     - 15,779
     - 50,538
   * - :doc:`03-first-signoff`
     - c696f5f
     - GDS, whole sign-off (FAIL, 25 passed)
     - +47.9
     - 0
     - +6.6 (FF)
     - 0
     - 199 (M7.W.2)
     - 8,508
     - 57,410
   * - :doc:`04-freeze-signoff`
     - d06c87b, 0f67603
     - GDS, whole sign-off (PASS, 29 passed)
     - +19.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 8,566
     - 57,964
   * - :doc:`05-closure`, attempt 7
     - 7866e4b
     - GDS, whole sign-off (FAIL: crossings, 28 passed)
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - 51,911
   * - :doc:`05-closure`, attempt 8
     - 3dd0c2b
     - GDS, whole sign-off (PASS, 29 passed, own checks pass)
     - +14.4
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 8,050
     - 51,965
   * - :doc:`05-closure`
     - 1d16c79
     - GDS, whole sign-off (PASS, 29 passed, own checks pass)
     - +26.1
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 8,075
     - 52,100
   * - :doc:`06-release`
     - c4ed604
     - fresh clone to GDS, whole sign-off with the release bars (PASS, 30 passed, own checks pass)
     - +26.1
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 8,075
     - 52,100
   * - :doc:`07-eco`, first sign-off
     - before 4c3d093
     - ECO to GDS, whole sign-off of release 1.1 (FAIL: equiv 124 undecided, record; 28 passed)
     - +26.1
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 8,091
     - 52,282
   * - :doc:`07-eco`, record
     - e5b16e9
     - ECO to GDS, whole sign-off of release 1.1 with --record (FAIL: equiv 72 undecided; 29 passed)
     - +26.1
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 8,091
     - 52,282
   * - :doc:`08-release-1-1`
     - 4d8da9f
     - fresh clone to GDS, both releases: 1.0 PASS (30 passed), 1.1 OPEN (30 passed, equiv listed); own checks pass
     - +26.1 (1.1), +26.1 (1.0)
     - 0
     - +7.0 (1.1, FF), +2.4 (1.0, FF)
     - 0
     - 0
     - 8,091 (1.1), 8,075 (1.0)
     - 52,282 (1.1), 52,100 (1.0)
   * - :doc:`09-release-1-1-closure`
     - 9da81e3
     - fresh clone to GDS, both releases: 1.0 PASS (30 passed), 1.1 OPEN (30 passed, equiv listed); own checks pass
     - +26.1 (1.1), +26.1 (1.0)
     - 0
     - +7.0 (1.1, FF), +2.4 (1.0, FF)
     - 0
     - 0
     - 8,091 (1.1), 8,075 (1.0)
     - 52,282 (1.1), 52,100 (1.0)
   * - :doc:`10-power-baseline`
     - ab3c4c1
     - release 1.1's final layout, power and IR in the power window (logic 30.192 mW, IR 1.103%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`11-release-1-2`, attempt 2
     - ecf837e
     - release 1.2 to GDS, whole sign-off: FAIL on rtl, frozen, goals (logic 27.440 mW), record; 27 passed
     - +11.6
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 8,081
     - 52,581
   * - :doc:`12-release-1-2`
     - 3f13908
     - fresh clone to GDS, all three releases: 1.0 PASS (29 passed), 1.1 OPEN (equiv listed), 1.2 FAIL (setup -10.1 ps at 3 scan-input ends; power goal listed, 27.547 mW); recorded
     - +26.1 (1.0, 1.1), -10.1 (1.2)
     - -0.027 (1.2)
     - +2.4 (1.0), +7.0 (1.1), +7.3 (1.2, FF)
     - 0
     - 0
     - 8,075 (1.0), 8,091 (1.1), 8,130 (1.2)
     - 52,100 (1.0), 52,282 (1.1), 53,283 (1.2)
   * - :doc:`12-release-1-2`, setup repair
     - f3a7cd9
     - same clone, release 1.2 alone from its hold stage, whole sign-off: FAIL (setup -1.4 ps at one scan input; power goal listed, 27.615 mW); own checks not run
     - -1.4
     - -0.001
     - +7.3 (FF)
     - 0
     - 0
     - 8,147
     - 53,467

   * - :doc:`13-release-1-2-closure`, record run
     - a12c44d (working tree), rows committed in f7d4940
     - release 1.2 to GDS in the working tree, whole sign-off: OPEN (power goal listed, 27.558 mW), 29 passed, own checks pass; recorded
     - +9.7
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 8,132
     - 53,297
   * - :doc:`13-release-1-2-closure`, release run
     - 4284fe2
     - fresh clone to GDS, all three releases: 1.0 PASS (30 passed), 1.1 OPEN (equiv listed), 1.2 OPEN (power goal listed, 27.558 mW); records compared and equal; own checks pass
     - +26.1 (1.0, 1.1), +9.7 (1.2)
     - 0
     - +2.4 (1.0), +7.0 (1.1), +7.3 (1.2, FF)
     - 0
     - 0
     - 8,075 (1.0), 8,091 (1.1), 8,132 (1.2)
     - 52,100 (1.0), 52,282 (1.1), 53,297 (1.2)
   * - :doc:`14-release-1-3`, baseline
     - e2b9d84
     - release 1.2's RTL and flow at 0.833 ns to global route: 14 scan inputs fail after the tree, 20 endpoints at global route
     - -32.4
     - -310
     - not judged
     - 0
     - not run
     - 16,597 with the macros
     - 58,343
   * - :doc:`14-release-1-3`, chain order
     - 3ea9b26
     - chains from the scan pins, to the hold stage: 4 endpoints fail after the tree, 43 at global route; routed repair +10.5 ps
     - -21.1
     - -268
     - not judged
     - 0
     - not run
     - 
     - 
   * - :doc:`14-release-1-3`, structure
     - e78c115
     - release 1.3's RTL to the hold stage: 0 fail after the tree, 11 at global route; the one-shot SLVT cap left -32.0 ps after the routed repair
     - -31.5
     - -106
     - not judged
     - 0
     - not run
     - 
     - 
   * - :doc:`14-release-1-3`, record run
     - bdda5ef (working tree; flow of 84ff001)
     - release 1.3 to GDS in the working tree, whole sign-off at 0.833 ns: PASS (30 passed), own checks pass; recorded
     - +15.0
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 8,323
     - 54,774

   * - :doc:`15-release-run-1-3`, release run
     - 0c33ccc
     - fresh clone to GDS, all four releases, 2 h 48 min 53 s: 1.0 PASS (30 passed), 1.1 OPEN (equiv listed), 1.2 OPEN (power goal listed, 27.558 mW), 1.3 PASS at 0.833 ns (31 passed); records compared and equal; own checks pass
     - +26.1 (1.0, 1.1), +9.7 (1.2), +15.0 (1.3)
     - 0
     - +2.4 (1.0), +7.0 (1.1), +7.3 (1.2), +6.5 (1.3, FF)
     - 0
     - 0
     - 8,075 (1.0), 8,091 (1.1), 8,132 (1.2), 8,323 (1.3)
     - 52,100 (1.0), 52,282 (1.1), 53,297 (1.2), 54,774 (1.3)
   * - :doc:`16-reset-mends`, record run
     - 730327c
     - reset mends in all four releases, each laid out again, whole sign-off with --record: 1.0 PASS (29 passed), 1.1 OPEN (equiv listed), 1.2 OPEN (power goal listed, 28.292 mW, recovery taken back), 1.3 PASS at 0.833 ns (30 passed), own clock skew check of 1.3 missed (43.8 against 41.7 ps)
     - +26.6 (1.0, 1.1), +38.5 (1.2), +16.8 (1.3)
     - 0
     - +4.1 (1.0), +7.1 (1.1), +6.9 (1.2), +6.9 (1.3, FF)
     - 0
     - 0
     - 8,105 (1.0), 8,118 (1.1), 8,194 (1.2), 8,350 (1.3)
     - 52,209 (1.0), 52,337 (1.1), 53,262 (1.2), 55,105 (1.3)
   * - :doc:`16-reset-mends`, clean clone
     - 730327c (layouts), 3974492 (sign-off)
     - clean clone: four final DEFs byte-identical in 22 min 23 s, then one make -j3 signoff in 68 min 36 s: verdicts as in the record run, records 17/17, 17/17, 18/18 and 17/17 equal; own checks pass but release 1.3's clock tree check
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above
   * - :doc:`17-layout-holds`, record run
     - 6d14cfa
     - clock balance on the routed layout (1.2, 1.3) and threshold recovery by slack (1.2), whole sign-off with --record: 1.0 PASS (29 passed), 1.1 OPEN (equiv listed), 1.2 OPEN (power goal listed, 27.516 mW), 1.3 PASS at 0.833 ns (30 passed), own clock skew check of 1.3 passes (37.3 against 41.7 ps); 1.0 and 1.1 DEFs equal to runs/16
     - +26.6 (1.0, 1.1), +10.9 (1.2), +16.8 (1.3)
     - 0
     - +4.1 (1.0), +7.1 (1.1), +6.9 (1.2), +6.9 (1.3, FF)
     - 0
     - 0
     - 8,105 (1.0), 8,118 (1.1), 8,194 (1.2), 8,350 (1.3)
     - 52,209 (1.0), 52,337 (1.1), 53,263 (1.2), 55,106 (1.3)
   * - :doc:`17-layout-holds`, clean clone
     - c989320
     - clean clone, one make -j3 signoff in 1 h 37 min from an empty build folder: four final DEFs byte-identical to the record run's, verdicts as in the record run, every record item passed (17, 17, 18 and 17), every own check passes, release 1.3's clock tree check among them
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above
