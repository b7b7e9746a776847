Release 1.1
===========

The release run of 1.1 was made on a fresh clone of commit 4d8da9f, with an
empty build folder, by one ``make signoff``. It rebuilt release 1.0 from the
RTL (synthesis, the layout stages, the views and the pictures), then
release 1.1 (the patched sources and their synthesis, the edit, sign-off's
extraction, the hold stage, the final database, the views and the
pictures), and signed off both, each followed by its own checks and the
floorplan check. It took 70 minutes 25 seconds.

An earlier clean clone, of commit edff5ed, signed off release 1.0 and then
stopped in release 1.1's sign-off on missing files: ``make signoff`` built
the ECO's layout but not its patched sources and their synthesis, which
only the main tree had from earlier runs. Commit 4d8da9f adds the
synthesis to the target's prerequisites, and the run was made again from a
new clone.

Release 1.0
-----------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 371 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  faults       5 of 5 items passed, 107 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SCAN CHECK PASS (16 chains, 8616 flops)
   XPROP CHECK PASS
   SLVT CHECK PASS (22.9% of cells, limit 28%)
   CLOCK TREE CHECK PASS
   FIGURES CHECK PASS
   CHECK VIEWS PASS
   0 misses

Release 1.0 is signed off again. Its final DEF is byte-identical to that of
runs/05 and 06, and the record check found all 17 figures equal.

Release 1.1
-----------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 366 s
   PASS  slack        36 of 36 items passed, 464 s
   PASS  frozen       4 of 4 items passed, 514 s
   PASS  gatesim      24 of 24 items passed, 611 s
   OPEN  equiv        5 of 6 items passed, 1197 s
           error registers: 72 of 8637 registers' next states are undecided:
           g_lane[0].u_lane.update_ii[10], ... and 67 more [open]
   PASS  rtl          7 of 7 items passed, 1430 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 156 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8090.7 wire_length_um=5.1601e+05 power_mw=56.489
            setup_slack_ns=0.026099 hold_slack_ns=0.007
   SIGNOFF OPEN meq_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels
   SCAN CHECK PASS (16 chains, 8628 flops)
   XPROP CHECK PASS
   SLVT CHECK PASS (22.8% of cells, limit 28%)
   CLOCK TREE CHECK PASS
   FIGURES CHECK PASS
   CHECK VIEWS PASS
   PASS 301 pins equal in size, direction, use and shapes
   PASS 5331 cones equal cell for cell
   0 misses

Release 1.1 is open on one item, the equivalence of lane 0's update
products that ``signoff/pending`` lists, and so not signed off. Every other
check of the command and every own check passes, the goals among them
(182 cells added against at most 250, hold 7.0 ps against at least 6 ps).
Its final DEF is byte-identical to that of the runs of runs/07.

The goals of release 1.1 and its frozen table were judged against release
1.0's database before fill, ``build/layout/eco.def``, which the same run
had just rebuilt.

CI
--

``.ci/run`` passed on a clean clone of commit 4d8da9f with an empty HOME,
11 passed and 0 failed, in 12 minutes 15 seconds while the release run was
building. The release 1.1 bench, coverage and mutants in sign-off took 167 s of that.
