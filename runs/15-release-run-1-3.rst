Release run of releases 1.0 to 1.3
===================================

Commit 0c33ccc is the release commit of release 1.3. This record gives the
one ``make signoff`` that rebuilt and signed off all four releases from a
clean clone of it, and compares its records with the rows that earlier
runs of the same layouts wrote.

What was run
------------

One ``make -j3 signoff`` on a fresh clone of commit 0c33ccc inside the
workspace, with ``build/`` a link to a new, empty folder. It ran without
``--record``, so each configuration's record check compared the run with
the rows in ``runs/signoff.csv`` and wrote none. Nothing else ran on the
machine while it did. It took **2 h 48 min 53 s** (10,133 s), from
14:07:37 to 16:56:30 by the machine's clock, and make exited with status 0.

Times from the files that the run wrote (machine clock):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - Release 1.0's synthesis
     - 14:07:50
   * - Final DEFs of releases 1.0, 1.1, 1.2 and 1.3
     - 14:16:01, 14:24:13, 14:44:35, 14:50:46
   * - Sign-off of release 1.0 (``signoff/meq.toml``)
     - 15:30:11
   * - Sign-off of release 1.1 (``signoff/meq_eco.toml``)
     - 15:52:59
   * - Sign-off of release 1.2 and its whole-run subset
     - 16:13:26, 16:22:10
   * - Sign-off of release 1.3 and its whole-run subset
     - 16:47:25, 16:56:27

Between 14:51 and the first whole sign-off, the settle stages of releases
1.2 and 1.3 ran sign-off's extraction on their layouts and checked them,
and the views and pictures were written. The four whole sign-offs ran one
after another, each followed by that release's own checks.

Results
-------

The verdict lines of the run::

   SIGNOFF PASS meq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OPEN  equiv        5 of 6 items passed, 1128 s
           error registers: 72 of 8637 registers' next states are undecided: g_lane[0].u_lane.update_ii[10], ...
   SIGNOFF OPEN meq_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels
   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 27.558 (at most 27.17) [open: ...]
   SIGNOFF OPEN meq_power (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS meq_fast: 31 passed; not applicable: antenna, rebuilt, levels

* **Release 1.0**: SIGNOFF PASS, record 17 of 17 equal to the rows of
  runs/12. Setup +26.1 ps, hold +2.4 ps at FF, IR 1.103% (VDD) and
  0.617% (VSS), power 56.48 mW over the run. Own checks: four-state,
  bench figures (4 cycles a bin, 1,076 cycles), clock tree (skew 38.3 ps
  against 47.0), SLVT 22.9%, views read back, scan shift (16 chains,
  8,616 flops) and floorplan, each passing.
* **Release 1.1**: SIGNOFF OPEN on its listed equivalence alone (72 of
  8,637 registers of lane 0's update products undecided, as in
  ``signoff/pending``), record 17 of 17 equal. Hold +7.0 ps against its
  6 ps goal. Own checks: four-state, bench figures, clock tree (38.3 ps),
  SLVT 22.8%, views read back, LEF pins (301 equal), lane cones (5,331
  cones equal to release 1.0's cell for cell), scan shift (8,628 flops)
  and floorplan, each passing.
* **Release 1.2**: SIGNOFF OPEN on its listed logic-power goal alone
  (27.558 mW against 27.17 mW), record 18 of 18 equal to the rows of
  runs/13. Setup +9.7 ps, hold +7.3 ps, IR 1.164% and 0.991%. Its
  whole-run subset gave 56.26 mW and passed. Own checks: four-state,
  bench figures, clock tree (35.9 ps), SLVT 15.4%, views read back, LEF pins, scan
  shift (8,628 flops) and floorplan, each passing.
* **Release 1.3**: SIGNOFF PASS at 0.833 ns, 31 passed, record 17 of 17
  equal to the rows that the record run of runs/14 wrote (commit
  d7831bf). The 31st item against the record run's 30 is that record
  check itself, which had no rows to compare in the run that wrote them.
  Own checks passed as below.

Release 1.3 in the run
----------------------

.. code-block:: text

   slack  setup/func/SS  0.014994 ns, g_lane[3].u_lane.sample_history[3][14] to g_lane[3].u_lane.detect_low_qi[17]
   slack  hold/func/FF   0.006519 ns, hresetn to hresetn_q (the same in shift)
   ir     drop/VDD       1.3964 % (at most 3), 9.77 mV at clkbuf_leaf_68_clk (40.554, 122.31)
   ir     drop/VSS       0.82043 % (at most 3), 5.74 mV at _065857_ (88.641, 75.6)
   power  total          89.24 mW on the run test=workload, mode func, corner TT (window)
   power  period/clk     the workload runs clk at 0.833 ns, and the mode func signs it off at 0.833 ns
   goals  hold_slack_ns  0.006519 (at least 0.006)
   equiv  registers      8642 of 8642 registers' next states proved equal
   coverage lines        966 of 967; not releases/1.3/rtl/meq_lane.sv:582
   mutants all 27 of 30, control 17 of 20; faults 9 of 9 caught
   whole run (meq_fast_whole): 60.69 mW, bench 16 of 16

Own checks of release 1.3: four-state (pass), bench figures (4 cycles a
bin, 1,076 cycles), clock tree (``clk`` insertion 206.7 to 243.8 ps,
skew 37.1 ps against 41.7; ``hclk`` 18.1 ps), SLVT 27.9% (15,302 of
54,774 cells), LEF pins (301 equal to release 1.0's), floorplan (slice
plan 5,239 sites, worst 0.000 um) and scan shift (16 chains of 538 or 539
flops, two lockup latches each, no mismatch). The views read back within
0.16 ps of sign-off:

.. code-block:: text

   mode   corner  check  read-back  sign-off  difference
   func   SS      setup      14.87     14.99       -0.12  met
   func   FF      hold        6.54      6.52       +0.02  met
   shift  SS      setup    4716.61   4716.77       -0.16  met
   shift  FF      hold        6.54      6.52       +0.02  met

Port margins at 0.833 ns: ``bin_`` setup 216.2 ps against the 375 ps
budget, ``sym_`` clock to output 242.6 ps against 425 ps, hold 19.7 and
42.1 ps at FF.

Every figure equals the record run's in runs/14.

Byte identity
-------------

Final DEFs of the run (sha256):

* release 1.0: 3f4f84bf..., release 1.1: 7c7e2c06..., release 1.2:
  dc3507fd..., each equal to runs/13's builds and to runs/14's rebuilds;
* release 1.3: 430ec327.... The record run's layout was not kept, so this
  DEF was compared with it only through the recorded figures, which are
  equal row for row.
* The picture of release 1.3's layout, drawn from this run's
  ``final.png`` as ``make doc-images`` draws it, equals the committed
  ``doc/images/layout_1_3.png`` pixel for pixel (ImageMagick's
  ``compare -metric AE``: 0 pixels differ); the files differ only in the
  PNG's time stamps.

What this run does not show
---------------------------

* The views of every release are written one corner a session, from a copy
  of the constraints without ``set_driving_cell``; the run reads them back
  against its own sign-off but no top-level timing with them was run.
* Hold in the block is +6.5 ps at FF for release 1.3, of which the 6 ps
  goal is the margin for the top's flat timing; the top's own figure is
  not known here.
* The SRAM views are typical only, so paths through the macros, power and
  IR drop rest on estimates.

CI after the release run
------------------------

``bash .ci/run`` on another fresh clone of commit 0c33ccc, started after
the release run with an empty environment (``PATH`` alone) and an empty
``HOME``, gave 18 passed, 0 failed in 15 min 50 s (950 s), alone on the
machine. Its longest step was release 1.3's sign-off subset (884 s).
