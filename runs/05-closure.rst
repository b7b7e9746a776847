Closure of the clock tree and hold repair
========================================

The closing run was made with ``make signoff SIGNOFF_FLAGS=--record`` at
commit 1d16c79. Synthesis was up to date, and every layout stage ran again
because the settings had changed. The run took 31 minutes, 20 of them in
the sign-off command. It gave **SIGNOFF PASS**, and every own check passed,
so the block is signed off at that commit.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 288 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1178 s
   SIGNOFF PASS meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SCAN CHECK PASS (16 chains, 8616 flops)
   XPROP CHECK PASS
   SLVT CHECK PASS (22.9% of cells, limit 28%)
   clk            221.7          259.9    300  38.3     47
   hclk           232.9          261.2    300  28.4    125
   CLOCK TREE CHECK PASS
   FIGURES CHECK PASS
   CHECK VIEWS PASS
   0 misses

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/04 (d06c87b)
     - This run (1d16c79)
   * - Clock spread with the SRAM pins, own check (ps)
     - 52.1 (miss)
     - 38.3
   * - Setup slack, func SS / TT / FF (ps)
     - +19.1 / +154.3 / +210.7
     - +26.1 / +156.2 / +218.3
   * - Setup slack, shift SS (ns)
     - +4.88
     - +4.71
   * - Hold slack, func SS / FF (ps)
     - +28.0 / +7.4
     - +27.4 / +2.4
   * - Hold slack, shift SS / FF (ps)
     - not recorded
     - +23.2 / +2.4
   * - Placed standard cells
     - 57,964
     - 52,100
   * - Hold repair cells
     - 6,189 (10.7%)
     - 1,036 (2.0%)
   * - SLVT share
     - 27.7%
     - 22.9%
   * - Cell area (um2), utilization
     - 8,566, 56.7%
     - 8,075, 55.0%
   * - Static IR drop, power (estimates)
     - 1.15%, 56.7 mW
     - 1.10%, 56.5 mW
   * - Wire length (um), DRC
     - 522,824, 0
     - 514,316, 0

The hold cells of runs/04 are counted with ``scripts/added_cells.py`` on the
stage DEFs of the repeat at 0f67603, which gave the same layout.

Hold repair
-----------

In runs/04 hold repair added 4,369 cells after the tree, 1,140 on the global
routes and 679 at the ECO. Counted by what each chain of hold cells ends at:

.. list-table::
   :header-rows: 1

   * - Ends at
     - runs/04
     - This run
   * - ``u_link`` registers, from the host's registers (shift mode)
     - 2,034
     - 0
   * - scan inputs (shift mode)
     - 1,822
     - 4
   * - SRAM inputs
     - 1,272
     - 398
   * - other register data pins and ports
     - 1,061
     - 634

We found four causes and mended each:

* The shift mode pulses both clock pins together, and the ``hclk`` tree came
  about 100 ps ahead of the ``clk`` tree, so every path from the host's
  holding registers into ``u_link`` needed 50 ps or more. Three BUFx4 at the
  ``hclk`` pin now bring the host's tree to within 4 ps of the datapath's mean
  arrival.
* The chains were ordered by position only. Neighbours often hung from
  leaves of branches that part near the root, and carried the full 5% derate
  of the tree with no common-path credit. The chains are now stitched again
  after the tree, along a walk of each tree (doc/floorplan.rst, Scan).
* The SRAM inputs need 50 ps of hold, and the smallest buffer that repair
  may use (BUFx2) gives about 11 ps at FF and a light load. Hold repair may
  now use the kit's delay cells: HB4xp67 gives about 29 ps, and HB1xp67 a
  BUFx2's delay in 80% of its area.
* Repair padded ends that already met the margin and aimed past it. In
  attempt 5 below, the repair on the global routes added 1,332 cells for 81
  ends under the 2 ps margin, the worst of them at -0.1 ps, and in attempt 6
  the ECO added 1,469. Every hold repair now pads only the ends that miss,
  up to the margin. The margin after the
  tree went from 5 ps to 0, because the global routes repair hold again.

The margin of 5 ps at the ECO stays. At the end of the ECO the router read
+4.99 ps of hold, and sign-off read +2.4 ps at FF on the same layout, so
the router's extraction is about 2.6 ps more hopeful than sign-off's there.

Cells added after synthesis, from ``scripts/added_cells.py build/layout``:

.. code-block:: text

   purpose               global_place  repair   cts  global_route  eco  in final
   port buffer                      0       0   288             0    0       288
   clock tree                       0       0   514             0    0       514
   lockup latch                     0       0     8             0    0        16
   hold repair                      0       1   445           403  187      1036
   setup and electrical repair   3123     606   735            55    0      3459
   synthesis cells in final: 46784
   placed standard cells, taps, end caps and fill left out: 52100

Eight lockup latches are made by the first stitching and 16 by the second,
under the same names, so the script counts only 8 at the tree. Every hold
repair logs the ends under its margin in each scene. Before the ECO, for
example, they were 1 scan input, 49 SRAM pins and 28 other ends in func FF,
and 2, 49 and 143 in shift FF, where the host's paths into ``u_link`` count
too. No end missed in either mode at SS.

The aims of the closure were met: hold cells 1.99% of the cells (1,036 of
52,100), SLVT 22.9% of a count that hold cells no longer pad, and setup and
hold met at every corner in both modes. The placed count is 4% over the
specification's 50,000. Most of the rest is timing repair at global
placement (3,123 cells), which we did not change.

Clock tree attempts
-------------------

Each attempt below changed the tree. The first four were judged on the
placement of runs/04 at the clock tree stage, the rest on whole runs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - the SRAM pins left on the clock net (first with a buffer of ours
       beside each pin, which the tree builder replaced)
     - macros from 12 ps before to 8 ps after the registers' mean, tree
       estimate
   * - 2
     - as 1, with the shift scenes first
     - the same tree: the builder does not balance ``hclk`` against ``clk``
       from the scene order
   * - 3
     - as 1, with the ``hclk`` trunk and the chains along the tree
     - 2,116 hold cells after the tree, against 4,370
   * - 4
     - as 3, with the delay cells for hold
     - 1,544 hold cells after the tree
   * - 5
     - whole run, no hold margin after the tree
     - spread 38.8 ps, 2,356 hold cells
   * - 6
     - only missed ends padded, after the tree and on the global routes
     - 2,240 hold cells, 1,469 of them at the ECO
   * - 7
     - only missed ends padded at the ECO too
     - spread 37.6 ps, 975 hold cells; in the whole sign-off run of
       7866e4b the crossing check failed, because
       chain 0 held only ``hclk`` flops and ended on one, which drove
       ``scan_out[0]`` (timed on ``clk``)
   * - 8
     - every chain takes a share of the ``hclk`` flops and then of the
       ``clk`` flops (3dd0c2b)
     - SIGNOFF PASS and every own check passed, spread 38.4 ps, 875 hold
       cells, setup +14.4 ps at SS, hold +2.7 ps at FF
   * - 9
     - our buffers beside the SRAM pins taken out (1d16c79)
     - this run

The buffers of attempt 1 were in the flow through attempt 8, but the tree
builder, which replaces the standing tree, took them out every time and put
a leaf buffer of its own in front of each macro. Attempt 9 removed them from
the script. Its tree is the same as in attempt 8, and the small changes in
the hold count come from the placement that the buffers had disturbed.

In runs/04 the latest registers were 17 control registers of
``u_loop_filter`` (``phase_load``, ``phase_valid``, ``shift_valid`` and
``sum_valid``). The clock tree stage of d06c87b, run again on the placement
of runs/04, shows why: they hang from an ungated branch six buffers deep
(root, two BUFx12, a BUFx8 leaf that drives a further BUFx4, and a BUFx4
leaf) with about 50 ps in each BUFx4 stage at SS. They were already 15 ps
after the mean at the tree's estimate (302.6 against 287.3 ps). With the
macros on the net the builder makes other branches, and in this run the
``u_loop_filter`` registers lie from 9 ps before to 4 ps after the mean
(arrivals read with the final SPEF, without derates).

Worst paths
-----------

From sign-off's reports of this run (``timing/func/SS/setup.rpt`` and
``timing/*/FF/hold.rpt``), in ns.

Setup, func at SS, +26.1 ps:

.. code-block:: text

   Startpoint: u_derotator.cosine_magnitude[3]$_DFF_P_
   Endpoint: u_derotator.product_i_cos[23]$_DFF_P_
     0.2034 ^ u_derotator.u_gate_table.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     0.2545 ^ clkbuf_leaf_3__009375_/Y (BUFx4_ASAP7_75t_L)
     0.2558 ^ u_derotator.cosine_magnitude[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3354 v u_derotator.cosine_magnitude[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.4412 v _055345_/Y (OR2x2_ASAP7_75t_SL)         fanout 20
     0.5616 v _070421_/CON (FAx1_ASAP7_75t_L)
     ...     eleven full adders and three MAJx2 in series
     1.1136 v u_derotator.product_i_cos[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.1647 ^ u_derotator.product_i_cos[23]$_DFF_P_/CLK  (capture, 0.2237 after the edge)
    -0.0280   clock uncertainty
     0.0200   clock reconvergence pessimism
    -0.0170   library setup time
     0.0261   slack (MET)

The derotator's product of the sample and the table's cosine takes 778 ps of
logic in one stage, mostly the carry chain of the full adders. The launch
register sits behind the table's clock gate and a BUFx4 leaf, 32 ps later
than the capture register, of which 20 ps come back as common path. A
faster final adder in the product, or a leaf buffer of the same size as the
capture side's, would be tried next. A pipeline stage would take one of the
phase loop's 4 spare cycles.

Hold, func and shift at FF, +2.4 ps (the same path in both modes):

.. code-block:: text

   Startpoint: g_lane[2].u_lane.updated_column[93]$_DFFE_PP_
   Endpoint: g_lane[2].u_lane.u_weights.u_macro
     0.1264 ^ g_lane[2].u_lane.updated_column[93]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.1614 ^ g_lane[2].u_lane.updated_column[93]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     0.1744 v _060778_/Y (INVx1_ASAP7_75t_L)
     0.2030 v _081454_/Y (AO32x1_ASAP7_75t_L)
     0.2089 v g_lane[2].u_lane.u_weights.u_macro/wd_in[93] (fakeram_256x128)
     0.1499 ^ clkbuf_leaf_39_clk/Y (BUFx8_ASAP7_75t_L)      fanout 1
     0.1524 ^ g_lane[2].u_lane.u_weights.u_macro/clk (fakeram_256x128)
     0.0080   clock uncertainty
    -0.0039   clock reconvergence pessimism
     0.0500   library hold time
     0.0024   slack (MET)

The write data of a weight macro leaves its register 82 ps before the
macro's hold window closes. The macro's 50 ps hold time binds, and its clock
arrives 26 ps after the launching register's, since the tree gives the
macro a leaf of its own one level deeper. The ECO's 5 ps margin left 2.4 ps
at sign-off. A larger hold margin at the SRAM inputs alone would be tried
next.

What was not checked
--------------------

* The GDS is checked by sign-off's DRC and LVS, and the read-back only
  checks that it exists.
* The SRAM timing views are typical only, so the worst hold path above and
  every path through a macro are estimates.
