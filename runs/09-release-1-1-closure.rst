Release 1.1 closure
===================

Release 1.1 (runs/08) passed every check but equivalence, which left 72
registers of lane 0's four weight-update products undecided. Its views were
written on the router's extraction, and four test items were open. This
record covers the diagnosis of the equivalence, the views on sign-off's
extraction, the new bench checks and the release run that followed.

Equivalence of lane 0's update products
---------------------------------------

Before, from the sign-off run of runs/08:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 1197 s
           error registers: 72 of 8637 registers' next states are undecided:
           g_lane[0].u_lane.update_ii[10], ... and 67 more [open]

The reference is a synthesis of the patched RTL, built like the release's
synthesis from the release's record of operator choices. It followed 178 of
182 operators. The four that it did not are lane 0's update products. Their
lines in the record carry the same times, loads and forms as release 1.0's,
and differ only in the two fields that identify the operator (the record's
format is in ``tools/README.rst``). We synthesized variants of the patched
RTL and compared their records with the release's:

* With the slicer's error register as in 1.0 and the rest of the patch
  applied, all 182 identifiers equal the release's.
* The patch's if/else, the error ANDed with the keep term (as the edit builds
  it) and a mask bit of a fixed stream in place of the selected one all
  change the same four identifiers.
* In every build the error register stays a plain flip-flop. The if/else is
  not built as a synchronous clear, and the AND form gives a netlist that
  equals the if/else one byte for byte.

So any logic in front of the slicer's error register changes how lane 0's
products are identified. Lane 0 reads the error through a single delay
register (``err_data_delay[0]``), the other lanes through two to four, and
their products keep their identity.

Following the record is not enough, though. The products come out in one of
two forms, which the cells of the four cones show (release 1.0: 78 AO332
cells and 199 full adders in 1,133 cells). The equivalence check proves the
first form against the layout and leaves the second undecided.

.. list-table::
   :header-rows: 1

   * - Reference
     - Operators followed
     - Lane 0's four update cones (AO332, FA, cells)
     - Equivalence
   * - Built like the release (runs/08)
     - 178 of 182
     - 26, 226, 1,262
     - 72 undecided, lane 0
   * - Record carried over to the four new identifiers
     - 182 of 182
     - 17, 227, 1,289
     - 72 undecided, lane 0 (717 s)
   * - Slicer as in 1.0, rest of the patch (diagnosis only)
     - 182 of 182
     - 83, 192, 1,164
     - lane 0 proved. The 20 error registers differ, as they must (170 s)
   * - dont_touch on the error register's output nets
     - 156 of 182
     - 70, 203, 1,141
     - lane 0 proved. 186 undecided in lane 2's update and lane 3's
       combiner and projection products (762 s)
   * - The same with those records carried over too
     - 182 of 182
     - lane 0 as above
     - 186 undecided, lanes 2 and 3 (758 s)
   * - dont_touch on lane 0's own delay register nets, record carried over
     - 181 of 182
     - 15, 225, 1,313
     - 72 undecided, lane 0

The boundary on the error nets holds lane 0 in the release's form, but it
changes 44 other records, and lane 2's update products then take the second
form (33 AO332 cells and 228 full adders against 75 and 203). The form is
chosen after the operator plan, with the timing of the whole design, and no
setting held all four lanes to the release's forms at once. We did not sweep
further settings or seeds. The reference stays the synthesis built like the
release, and the miss stands in ``signoff/pending`` with these attempts.
``make eco-lane-cones`` still finds every lane register's cone equal to
release 1.0's, cell for cell.

Views on sign-off's extraction
------------------------------

Release 1.1's SPEF and its SS and FF timing models now come from sign-off's
own extraction of the final layout (``build/eco/final_rc``), and the
read-back checks them against sign-off's slack of the same layout to within
1 ps. Before, with the router's SPEF, the read-back of 1.1 gave func setup
+19.90 ps at SS against sign-off's +26.10 ps, and FF hold +6.95 ps against
+7.00 ps. After, from ``make eco-check-views`` on the same layout:

.. code-block:: text

   READ-BACK AGAINST SIGN-OFF (build/eco/so-slack/report.json, ps)
     mode   corner  check  read-back  sign-off  difference
     func   SS      setup      25.95     26.10       -0.15  met
     func   SS      hold       27.48     27.36       +0.12  met
     func   FF      setup     217.67    217.10       +0.57  met
     func   FF      hold        7.15      7.00       +0.15  met
     shift  SS      setup    4713.62   4713.67       -0.05  met
     shift  SS      hold       25.98     26.08       -0.10  met
     shift  FF      setup    4836.07   4836.02       +0.05  met
     shift  FF      hold        7.12      7.00       +0.12  met
   CHECK VIEWS PASS

Where the router's extraction differs from sign-off's is written in
``doc/floorplan.rst`` (Extraction). Of its 7.45% more capacitance, 2.18 pF
is how couplings under the threshold are counted and 2.87 pF is via and
cell metal that only the router counts. 1.76 pF, mostly on M2 and M3, was
not traced.

Bench
-----

Release 1.1's bench gained three checks inside the design (reset handshake
order, each lane's combiner clock gate, the weight macros at every block
end) and 11 ``hresetn`` points with traffic in ``reset_after_handshake``.
All twelve runs pass in both simulators with seeds 1 to 7. The acknowledgement
fault is kept as the eighth planted fault, and sign-off's faults check
passed 8 of 8 (226 s). Sign-off's bench runs on netlists too and may not
reach inside the design, so these checks run under ``make eco-sim`` and in
CI, and sign-off's mutant check still lists the clock gate mutant. The
details are in ``doc/verification.rst``.

Release run
-----------

One ``make signoff`` on a fresh clone of commit 9da81e3 with an empty build
folder rebuilt and signed off both releases in 70 minutes 22 seconds. A
first clone of commit 4725207 (the same sources and scripts) lay outside the
workspace, so its lock check had nothing to compare. It was stopped during
release 1.0's sign-off and the run was made again.

.. code-block:: text

   release 1.0
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  slack        36 of 36 items passed, 475 s
   PASS  faults       5 of 5 items passed, 111 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   release 1.1
   PASS  bench        16 of 16 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 352 s
   PASS  frozen       4 of 4 items passed, 430 s
   PASS  gatesim      24 of 24 items passed, 564 s
   OPEN  equiv        5 of 6 items passed, 1175 s
           error registers: 72 of 8637 registers' next states are undecided:
           g_lane[0].u_lane.update_ii[10], ... [open]
   PASS  rtl          7 of 7 items passed, 1225 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 184 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN meq_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels

Every own check passed on both releases (scan shift, four-state, SLVT,
clock tree, bench figures, views read-back, floorplan with 0 misses, and
for 1.1 the LEF pins, the lane cones and the read-back within 1 ps of the
run's own slack). Both final DEFs are byte-identical to those of runs/08,
so the layout figures of runs/08 stand: func setup +26.1 ps at SS in both
releases, FF hold +7.0 ps in both modes for 1.1 and +2.4 ps for 1.0.

Release 1.0 is signed off again. Release 1.1 is open on the equivalence of
lane 0's update products alone and is not signed off.

CI (``.ci/run``) passed on a clean clone of commit 4725207 with an empty
HOME, 12 passed and 0 failed, in 11 minutes 44 seconds. Its new step runs
release 1.1's bench with the checks inside the design (37 s). The commits
after 4725207 change only documents.
