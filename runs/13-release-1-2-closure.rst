Release 1.2 closure: scan inputs, clock skew and views
======================================================

The release run of runs/12 left three misses in release 1.2 besides its
listed power goal: setup at three scan inputs in sign-off, the clock skew
of the own check, and the views' read-back. This round fixes each at its
cause in release 1.2's flow. Releases 1.0 and 1.1 are built by the same
scripts, so every change is either in a stage that only release 1.2 runs
(the hold and settle stages, the corner views) or in a step that only runs
with the power window's activity, which only release 1.2 gives.

Setup at the scan inputs
------------------------

Sign-off read -10.1 ps in the release run at three scan inputs, all into
host flip-flops on ``SI``::

   fail setup/func/SS: -0.010145 ns (at least 0), scan_in[9] to u_host.snapshot[2]$_DFF_P_/SI; 3 of 18166 endpoints miss

In the functional mode a scan input is timed on ``clk`` with an input
delay of 470.5 ps from the reference register, and the path into an
``hclk`` register is a crossing bound to 941 ps without the clock trees.
The reference register's own latency (about 250 ps at SS) counts into the
arrival, so the wire from the pin on the south edge to the first flop of
the chain has about 190 ps. Every chain starts with its share of the
``hclk`` walk, so that flop is a host register in the north, 170 to 300 um
away.

``make power-scan-input-report`` (``scripts/report_scan_inputs.tcl``)
follows each scan input through its repeaters to that flop and times it on
sign-off's extraction of the routed layout. The same script was run on
release 1.0's and 1.1's final layouts with sign-off's extraction of each.
The worst ends:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst scan input
     - Wire (um)
     - Repeaters
     - Slack (ps)
   * - Release 1.0 and 1.1 (same cells)
     - ``scan_in[6]``
     - 281
     - BUFx3, 6 x INVx6/INVx8 SLVT
     - +48.4
   * - Release 1.2, d2ddd26, after power recovery
     - ``scan_in[9]``
     - 309
     - BUFx3, 6 x INVx2 (5 LVT)
     - -5.8
   * - Release 1.2, d2ddd26, final
     - ``scan_in[9]``
     - 314
     - BUFx3, 6 x INVx2, 2 x BUFx6f added
     - -1.3 (sign-off -0.58)
   * - Release 1.2, this round, final
     - ``scan_in[5]``
     - 283
     - BUFx6f, 4 x INVx2/INVx3 SLVT
     - +42.6

The slack in this table is the router's timer on sign-off's extraction,
which read within 0.8 ps of sign-off's own figure where both exist
(release 1.1's sign-off gave +48.3 ps at ``scan_in[6]``). One input,
``scan_in[9]``, in detail (arrival at ``SI`` including the input delay and
the reference register's latency):

.. list-table::
   :header-rows: 1

   * - Layout
     - First flop
     - Distance, wire (um)
     - Repeaters after the port buffer
     - Arrival, slack (ps)
   * - Release 1.0 and 1.1
     - ``u_host.slope23[29]``
     - 278, 293
     - 4 x INVx8, 2 x INVx6, all SLVT
     - 859.0, +59.6
   * - Release 1.2, d2ddd26
     - ``u_host.snapshot[2]``
     - 298, 314
     - 6 x INVx2 (1 SLVT), 2 x BUFx6f
     - 921.2, -1.3
   * - Release 1.2, this round
     - ``u_host.snapshot[2]``
     - 298, 308
     - 3 x INVx4, 2 x INVx3, 1 x INVx2, all SLVT
     - 867.6, +52.5

The wires and the chain order are those of release 1.0, whose scan inputs
kept 48 to 80 ps. The difference is the repeaters: the power recovery
after routing, which runs to a margin of 0 on the router's extraction,
took them down to INVx2 and from SLVT to LVT. The router read those long
wires more hopefully than sign-off, so the recovery's last ps became a
miss at sign-off. The in-place setup repair of the hold stage (runs/12)
could only add buffers beside the small inverters, and left -1.4 ps once
the hold cells were routed.

The fix keeps the chain order and gives the repeaters of every scan input
their sizes from before the recovery back, right after it (41 of 82 were
restored). We first held them out of the recovery with ``dont_touch``
instead, but that changed the course of the recovery: its last step fell
0.1 ps under its margin and it took its whole result back, so that run
kept none of its power saving. Restoring the sizes afterwards leaves the
recovery itself exactly as before.

A timing exception was not used. The functional mode could false-path the
scan inputs, but the cause was the sizing, not the constraint, and
sign-off's count of exceptions stays at 4. The chains are unchanged: 16
chains of 539 or 540 flops, one lockup latch where each passes from the
``hclk`` flops to the ``clk`` flops, and the scan shift simulation passes
on the final netlist (``make power-scan-sim``).

The check on sign-off's extraction
----------------------------------

The hold stage still repairs setup in place and pads hold on sign-off's
extraction of the routed layout. Routing its cells then moves paths, which
is how runs/12 went from +1.6 ps to -1.4 ps. The stage is now followed by a
check: sign-off extracts the routed hold stage, and
``flow/settle_check.tcl`` times each mode and corner on that extraction in
a session of its own. Ends under 2 ps of setup or 6.5 ps of hold are
repaired in place and routed by ``flow/settle.tcl`` (in the router, with
both modes and corners loaded), and the stage is extracted and checked
again, for at most three rounds. A last round that still finds misses
stops the flow and names them. The final layout's own extraction, the one
that the views are made on, is checked the same way without repair.

The check runs in OpenROAD, as the constraint views do. A first version
timed the check in the router's repair session with all four scenes
loaded. On the final layout of d2ddd26 it read +1.54 ps at
``u_host.snapshot[2]/SI``, where sign-off read -0.58 ps, because with
several corners loaded the port budgets count from another reference
register. The check of one mode and corner a session reads -0.58 ps there,
as sign-off does, names that end and stops the flow. On this round's
layout the first check found nothing under the floors, and the final
layout read the same (setup +9.69 ps, hold +7.31 ps at FF).

Clock skew
----------

The release run read 47.3 ps of skew on ``clk`` against the own budget of
47 ps, from a bin-buffer SRAM's clock pin (196.1 ps) to a weight SRAM's
(243.4 ps). The registers alone spread over 27 ps. The tree builder
balances each SRAM clock pin as a sink on its estimate, where
``u_bin_buffer.g_bank[1].g_macro[0]`` lay 3.7 ps ahead of the mean. On
routed wires it came out 27.7 ps ahead, the only sink that far out.

The hold stage, which times the routed layout on sign-off's extraction,
now puts a clock buffer at the clock pin of an SRAM that leads the mean of
its clock by more than 15 ps. The buffer's size is chosen to bring the pin
nearest to half that limit, so that its inputs need little new hold
padding: BUFx2 would have put it 43 ps behind the mean, BUFx12 5.3 ps
ahead. The hold stage then added 72 hold cells. The clock tree check
reads 35.9 ps (207.5 to 243.4 ps).

Views
-----

Release 1.2's constraint views were written once for each mode at SS, in a
router session, and read back in one session of both corners. Sign-off
times one corner a run, and its port budgets count from the register
nearest the mean clock arrival at that corner. Two causes gave the misses:

* The FF view named the register picked at SS. At FF that register sits
  about 3 ps later than the one sign-off picks, which moved every port
  path (func FF setup 200.21 against 203.40 ps on one layout).
* The router's procedure for the budgets counts only edge-triggered
  registers, while sign-off's also counts the 16 lockup latches on
  ``hclk``, which arrive 20 to 34 ps late. The picks differ, and on one
  layout the AHB input hold read 25.94 against sign-off's 27.28 ps.

Each constraint view is now written for one mode and one corner, in a
session of that corner alone, by OpenROAD, which times as sign-off does
(``flow/corner_sdc.tcl``). The read-back times each corner in a session of
its own. The two-corner session was ruled out as a cause: the old views
read back alone gave the same figures.

.. list-table:: Read-back against sign-off, ps
   :header-rows: 1

   * - Mode, corner, check
     - runs/12 (read-back, sign-off)
     - This round (read-back, sign-off)
   * - func SS setup
     - -6.85, -10.14
     - 9.41, 9.69
   * - func SS hold
     - 25.94, 27.17
     - 27.46, 27.42
   * - func FF setup
     - 201.70, 204.44
     - 227.31, 227.29
   * - func FF hold
     - 
     - 7.32, 7.31
   * - shift SS hold
     - 16.67, 13.48
     - 14.57, 14.55
   * - shift FF hold
     - 
     - 7.32, 7.31

Results
-------

Release 1.2 was built to GDS in the working tree with these changes and
signed off with ``signoff run signoff/meq_power.toml --record``, which
wrote the rows of ``runs/signoff.csv`` that a later run of the same layout
compares with. Its own checks then ran on its report (``make -k
power-own-checks``), and its whole-run variant as ``make signoff`` runs
it::

   PASS  slack        36 of 36 items passed, 422 s
   PASS  frozen       3 of 3 items passed, 510 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  ir           2 of 2 items passed, 1119 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 27.558 (at most 27.17) [open: ...]
   PASS  faults       9 of 9 items passed, 253 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN meq_power (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/12, release run
     - runs/13
   * - Setup, func SS (ps)
     - -10.1 (3 scan inputs)
     - +9.7
   * - Hold, FF, both modes (ps)
     - +7.3
     - +7.3
   * - Hold, SS, func and shift (ps)
     - +27.2, +13.5
     - +27.4, +14.6
   * - Clock skew of ``clk`` (ps)
     - 47.3
     - 35.9
   * - Views' read-back, worst difference (ps)
     - 3.3
     - 0.28
   * - Logic power in the window (mW)
     - 27.547
     - 27.558
   * - Sequential, combinational, clock (mW)
     - 9.751, 14.599, 3.197
     - 9.751, 14.603, 3.205
   * - Whole run (mW)
     - 56.251
     - 56.260
   * - IR drop in the window
     - 1.535%
     - 1.164%
   * - SLVT share
     - 15.3%
     - 15.4%
   * - Placed cells, cell area (um2)
     - 53,283, 8,130
     - 53,297, 8,132

The restored repeaters and the clock buffer cost 0.011 mW of logic power.
The own checks all pass: scan shift through 16 chains of 539 or 540
flops, four-state, SLVT, clock tree, bench figures, views' read-back,
LEF pins equal to release 1.0's (301) and floorplan. The IR drop fell from
1.535% to 1.164% with no change to the grid; the cause was not traced.

The change to ``flow/settings.tcl`` reaches every stage of every release,
so releases 1.0 and 1.1 were rebuilt in the working tree. Their final DEFs
are byte-identical to those before the change (sha256 3f4f84bf... for
release 1.0, 7c7e2c06... for release 1.1).

The record run's layout was built with the first version of the settle
check, in the router's repair session. The check then moved to one mode
and corner a session in OpenROAD (commit 430929e). The layout was built
again from the hold stage with it: the hold stage settled in round 1 and
its DEF came out byte-identical, so the final layout is the record run's
(final DEF sha256 dc3507fd...), and the final check found nothing. The
recorded rows therefore stand for the release commit, and the release
run below rebuilt the same layout from a clean checkout.

Release run
-----------

One ``make -j2 signoff`` on a fresh clone of commit 4284fe2 inside the
workspace, with an empty build folder, rebuilt all three releases to GDS,
signed each off and ran its own checks, without ``--record``. Its record
checks compared with the rows that runs/12 wrote for releases 1.0 and 1.1
and with the rows of the record run above for release 1.2. It took
2 h 22 min 59 s, from 01:46:16 to 04:09:15 by the machine's clock, while other layout runs shared the machine for its first 25 minutes.

.. code-block:: text

   SIGNOFF PASS meq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OPEN  equiv        5 of 6 items passed, 1216 s
           error registers: 72 of 8637 registers' next states are undecided: g_lane[0].u_lane.update_ii[10], ...
   SIGNOFF OPEN meq_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed, 502 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 27.558 (at most 27.17) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN meq_power (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

* Release 1.0: SIGNOFF PASS, record 17 of 17 equal, every own check passing.
* Release 1.1: SIGNOFF OPEN on its listed equivalence alone, record 17 of
  17 equal, every own check passing.
* Release 1.2: SIGNOFF OPEN on its listed logic-power goal alone (27.558 mW
  against 27.17 mW), record 18 of 18 equal, every own check passing
  (views' read-back within 0.28 ps, clock skew 35.9 ps). The hold stage
  settled in round 1 and the final check found nothing under its floors.
  The whole-run variant passed its goal at 56.260 mW, below release 1.1's 56.489 mW.
* The final DEFs of the run are byte-identical to the working tree's:
  sha256 3f4f84bf... (release 1.0), 7c7e2c06... (release 1.1) and
  dc3507fd... (release 1.2).

What was not run
----------------

* The layout of runs/12's release run was not kept, so its read-back
  misses were traced on two later layouts of the same flow, not on it.
* A chain order with each chain's first flop next to its scan input was
  not tried.
