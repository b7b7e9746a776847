Release 1.2: power recovery on a new layout
===========================================

Release 1.2 lays release 1.1's function out anew at release 1.0's outline
and pins, with less logic power in the power window. The target is at most
27.17 mW of logic, 10% below release 1.1's 30.192 mW (runs/10). Every
figure below is sign-off's, at the typical corner in the power window
(``signoff run signoff/meq_power.toml --only power``), unless it says
otherwise. We judged each change first at placement and after routing with
the window's activity read into the router, then at sign-off.

A fresh layout, unchanged
-------------------------

Release 1.1's function through release 1.0's flow, with no change (commit
ab3c4c1), gave 30.574 mW of logic: 0.38 mW more than the ECO layout, all
of it in the lanes' logic (10.74 against 10.40 mW). A new layout by itself
gains nothing, so every saving below is counted against release 1.1.

Attempt 1: gates at the registers' own loads
--------------------------------------------

The baseline's flip-flops take 11.5 mW, almost all of it their clock pins.
The window's activity showed three groups clocked in 98% of cycles while
they load far less often (runs/10). We gave each a gate whose enable is its
load condition, forced open in reset, with ``scan_en`` as test enable:

* the lanes' updated column, one gate for each 32-bit field (field 0 loads
  with stream 0, field c with stream 0 and with stream c),
* the lanes' detector block sum (once a slot),
* the slicer's symbol hold, one gate for each stream.

No host write, APPLY or gap load reaches these registers. The specification
states each gate edge by edge, and the gate check inside the design holds
every new gate to it (doc/verification.rst). Commit 8422855, layout run
route1:

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.1
     - Fresh layout
     - Attempt 1
     - Attempt 2
   * - Logic
     - 30.192
     - 30.574
     - 29.815
     - 27.440
   * - Sequential
     - 11.515
     - 11.558
     - 11.049
     - 9.905
   * - Combinational
     - 15.154
     - 15.408
     - 15.392
     - 14.411
   * - Clock
     - 3.522
     - 3.609
     - 3.374
     - 3.124
   * - Internal (SRAMs included)
     - 44.917
     - 45.105
     - 44.414
     - 42.846
   * - Switching (all)
     - 14.838
     - 15.040
     - 14.979
     - 14.207
   * - Leakage (all)
     - 1.443
     - 1.448
     - 1.450
     - 1.399

By unit (``scripts/power_by_unit.py``):

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.1
     - Fresh layout
     - Attempt 1
     - Attempt 2
   * - Flip-flops and latches
     - 11.515
     - 11.558
     - 11.049
     - 9.905
   * - Lanes, logic
     - 10.399
     - 10.740
     - 10.935
     - 10.093
   * - Clock tree
     - 3.232
     - 3.295
     - 2.884
     - 2.651
   * - Lanes, setup repair buffers
     - 2.409
     - 2.328
     - 2.206
     - 2.057
   * - Derotator, logic
     - 1.175
     - 1.184
     - 1.186
     - 1.180
   * - Clock gates
     - 0.290
     - 0.313
     - 0.490
     - 0.474
   * - Hold cells
     - 0.196
     - 0.215
     - 0.173
     - 0.208

The three groups gave 0.5 mW of flip-flop power and 0.4 mW of clock tree,
and their 32 new gates cost 0.18 mW. Attempt 1 ended 1.3% below release
1.1.

Attempt 2: detector stages and recovery after routing
-----------------------------------------------------

Two causes were left in the reports:

* The detector's products, differences and term (768 flip-flops) were
  clocked in four cycles of each slot and loaded new data at 33 to 41% of
  edges, since p_l changes in every cycle of a read-out, while only the
  load from the complete p_l and the two stages after it are ever read.
  Each stage now has a gate that opens only in its one cycle (commit
  a3f5272). The multipliers' inputs are untouched.
* Combinational cells are sized for setup everywhere. On release 1.1's
  layout with the window's activity, the router's power recovery of slack
  above 20 ps took combinational power at the slow corner from 14.54 to
  13.53 mW. Run after placement, after the clock tree or on global routes
  (multi-scene sessions), every step was taken back; on sign-off's SPEF in
  the hold stage the finishing step landed 3 to 4 ps under its margin and
  was taken back too (``tools/README.rst``). After detailed routing, on the
  router's own extraction at a margin of 10 ps, it kept 3,771 resizings and
  took 15.14 to 13.28 mW at the slow corner in the router's estimate
  (commit ecf837e). A margin of 5 ps gave 0.02 mW more and was not kept.

At placement with ideal clocks the detector gates alone took the router's
estimate from 24.08 to 22.36 mW at the slow corner. Sign-off gave 27.440 mW
of logic, 9.1% below release 1.1 and 0.27 mW over the target.

Attempt 3: synthesis priced on switching
----------------------------------------

The lanes' logic (10.1 mW) is the largest part left, and its multipliers
work in every cycle. We synthesized with a price on switching power, from a
dump of the ports over the locked bench's workload, with the RTL's clock
gates only. Synthesis estimated 1.8% less power for 2,750 more cells
(50,929) and 1.7% more area. After layout the router's estimate of
combinational power at the slow corner was higher than attempt 2's before
recovery (14.36 against 13.87 mW), and recovery after routing resized
nothing. Sign-off gave 28.098 mW of logic (9.915 sequential, 14.969
combinational, 3.214 clock), 0.66 mW more than attempt 2. That synthesis
was not kept.

Final flow
----------

With release 1.0's pins copied (sign-off's frozen check had found 270 pin
shapes moved in attempt 2), the layout changed, and recovery at a margin of
10 ps resized nothing: its last step overshoots its margin by 2 to 5 ps and
the whole result is then taken back, and the worst end was already under
10 ps before the routed repair. Recovery now runs after the routed repair
to a margin of 0 (7,376 resizings, combinational 14.71 to 13.38 mW at the
slow corner by the router), and a second routed repair brings the ends
under 6 ps back (47 cells), commit aee1d75. Leaving the derotator's cones
out of the recovery stopped it from resizing anything, so that was dropped.
The release run of this flow is runs/12.

Worst paths
-----------

Sign-off's worst setup paths of the func mode at SS, attempt 2 against
release 1.1 (runs/09):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1
     - Release 1.2, attempt 2
   * - Worst of all
     - +26.1 ps, derotator ``cosine_magnitude`` to ``product_i_cos``
     - +11.6 ps, ``scan_in[14]`` to ``u_host.wt_hold[95]``
   * - Derotator product
     - +26.1 ps
     - +18.0 ps, ``cosine_magnitude[2]`` to ``product_i_cos[17]``
   * - Lanes
     - +28.2 ps, ``sample_history`` to ``detect_low_qi``
     - +15.7 ps, ``sample_history`` to ``detect_low_qi``

No operand isolation was added, as the review asked (P5). The derotator's
product paths read +17.6 ps by the router after detailed routing, before
any power change: the new placement and routing set them, not the savings.
A repair of their cones alone up to 32 ps, with every other cell and net
held, gained 1.4 ps and was not kept, and recovery now leaves those cones
alone (commit faf76dc). The derotator's product path does not keep release
1.1's +26.1 ps.
