Integration notes
=================

These notes are for placing ``meq`` in the modem top. The ports and
registers are in :doc:`interface`, the floorplan in :doc:`floorplan`.

Releases
--------

Four releases share the outline, the pins and their order, so the top
keeps one floorplan for all of them. ``make eco-lef-pins``, ``make
power-lef-pins`` and ``make fast-lef-pins`` hold the LEF pins of releases
1.1 to 1.3 to those of release 1.0, shape for shape.

.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Signed off
     - Views
   * - 1.0
     - The first release, laid out again with the reset mends at its own
       pins (runs/16)
     - yes (runs/16)
     - ``make views``, ``build/layout/``
   * - 1.1
     - An ECO on 1.0's routed layout: stream mask, weight-write report,
       6 ps of hold at FF
     - no, equivalence open (``signoff/pending``)
     - ``make eco-views``, ``build/eco/layout/``
   * - 1.2
     - Release 1.1's function laid out anew with less logic power while
       streaming
     - no, logic power in the window over its target (``signoff/pending``)
     - ``make power-views``, ``build/power/layout/``
   * - 1.3
     - Release 1.1's function, cycle for cycle, as a speed grade with
       ``clk`` at 0.833 ns (1.2 GHz)
     - yes (runs/17)
     - ``make fast-views``, ``build/fast/layout/``

Every release serves a command in the first ``hclk`` cycle after a
one-cycle ``hresetn`` as :doc:`interface` gives. Every figure below is
from the record run of runs/16 (commit 730327c) unless it names another
run; release 1.2's and release 1.3's layouts and figures are from the
record run of runs/17 (commit 6d14cfa), where releases 1.0 and 1.1 were
rebuilt unchanged. The top takes
release 1.0's views at 1.0625 GHz, because release 1.0 is the only release
of that speed that is signed off. Releases 1.1 and 1.2 are not, and the top
should not take their views until one of them is. Their figures are given
below so that the top can plan for them. A top at 1.2 GHz takes release
1.3's views, which passed sign-off and every own check.

Release 1.1 changed three things for the top, and release 1.2 keeps them:

* CONFIG[23:20] is the stream mask (:doc:`interface`). With the mask at 0
  the block behaves as release 1.0.
* A COMMIT whose data phase meets the start of a compute reset is reported
  dropped in STATUS bit 4. Release 1.0 lost such a write without a report.
  A column written in the very cycle in which the compute reset begins can
  also be reported dropped, and the host then writes it again.
* Hold at FF is at least 6 ps inside the block in both modes (below).

The SPEF (``meq.spef``), both timing models and both constraint views of
releases 1.1 and 1.2 are made on sign-off's own extraction of the final
layout, so the top reads the slack that sign-off reports (see Read-back
against sign-off). Release 1.0's views are made on the router's
extraction.

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top cannot repair hold inside a hard macro, so the block keeps the
margin that flat timing takes from it. On this kit a block timed flat inside
a top has read hold 4 to 6 ps worse than the block timed alone, from the
extraction of the nets that cross its edge and from the top's clock tree
(sign-off command's notes, closing, section asap7 at 20,000 cells and more).
We take the worst of that, 6 ps, as the block's hold target at FF in both
modes. The ECO's hold stage pads to 7 ps, the extra 1 ps for the wires of
its own hold cells, whose parasitics it can only estimate before they are
routed. It chooses the ends on sign-off's own parasitics, because on
release 1.0 the router's extraction read hold 2.6 ps more hopeful than
sign-off on the same layout, since its extraction holds 7.4% more
capacitance (see Read-back against sign-off). Release 1.2's flow ends with
the same stage on sign-off's extraction of its own routed layout, padding
to 7 ps, with no correction of the router's extraction, which read hold
2.6 ps more hopefully than sign-off on release 1.0 and 0.2 ps more
cautiously on release 1.1. The worst hold ends are at the data inputs of
the weight SRAMs, whose timing view is typical only, so their slack is an
estimate.


``make views`` writes every view into ``build/layout/`` from a clean
checkout, and ``make check-views`` reads them back as the top will. The ten
SRAM macros are fakeram models with one typical Liberty view and an
abstract LEF, so any figure that rests on them is an estimate. The last
column of the table names those figures for each view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Resting on the SRAM views
   * - GDS
     - ``final.gds``
     - standard cells as instances of the kit's layouts
     - The macros are empty cells, because the platform has no layout for
       them. A DRC or LVS run on this GDS judges the block around them.
   * - Abstract
     - ``meq.lef``
     - CLASS BLOCK, 244.944 x 124.740 um, signal pins on M4 (west and east)
       and M5 (north and south), VDD and VSS on M9, every used layer
       blocked over the die
     - nothing
   * - Timing model, slow
     - ``meq_ss.lib``
     - functional mode at SS (0.63 V, 100 C), with the SPEF and the 5%
       derates
     - the minimum period of ``clk``, which counts the paths through the
       macros. No port arc passes a macro.
   * - Timing model, fast
     - ``meq_ff.lib``
     - functional mode at FF, as above
     - as above
   * - Netlist
     - ``final.v``
     - without taps and fill
     - nothing
   * - Parasitics
     - ``final.spef`` (1.0), ``meq.spef`` (1.1 to 1.3)
     - every routed net, extracted with the platform's rules by the router
       (1.0) or by sign-off's extraction (1.1)
     - nothing
   * - Constraints
     - ``meq_func.sdc``, ``meq_shift.sdc`` (1.0, 1.1);
       ``meq_func_ss.sdc``, ``meq_func_ff.sdc``, ``meq_shift_ss.sdc``,
       ``meq_shift_ff.sdc`` (1.2, 1.3)
     - each mode's constraints, written from the routed layout with
       propagated clocks, at SS (1.0, 1.1) or at the corner that the name
       gives (1.2, 1.3)
     - nothing

Both timing models carry the functional mode only, with ``scan_en`` held
at 0. They are written one corner a session, from a copy of the
functional constraints without ``set_driving_cell``, which would otherwise
count into every arc. The shift mode runs at 10 ns with several
nanoseconds of setup slack, so the top times it flat from the netlist, the
SPEF and ``meq_shift.sdc``. Two comments at the head of each model name
its mode and corner and the figures that are estimates.

The constraint views are plain SDC. Each is written from a session that
reads the parasitics before the mode's constraints, so the port budgets
count from one register that sits near the mean clock arrival on the
routed tree, and the file names that register. The top needs neither the
budget procedures nor the clock tree switch of ``constraints/`` to read
them. The clocks, the crossing exceptions, the case analysis of
``scan_en`` and the macro derates apply inside the block. The driving
cells, loads and port delays stand for the block's boundary, which the top
replaces with its own netlist when it times the block flat.

Release 1.2 hands over one constraint view for each mode and corner, and
the top reads the view of the corner that it times. Sign-off takes the
reference register at each corner in a run of its own, and a register near
the mean at SS can be a few picoseconds early or late at FF. Each view is
therefore written in a session that holds that corner alone, with the
final DEF, sign-off's extraction and sign-off's copies of the sequential
libraries, in which a clock gate with SE held at 1 passes the clock. The
session runs in OpenROAD, the timer of sign-off, because the router's
version of the budget procedure picked other registers (see Read-back
against sign-off). On the two layouts that were read back (A and B, in
that section) the views name these registers:

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - ``clk``
     - ``hclk``
   * - A
     - SS
     - ``u_bin_buffer.slot_data[22]``
     - ``u_host.cfg_hold[78]``
   * - A
     - FF
     - ``u_link.snap_data[25]``
     - ``u_host.wt_hold[124]``
   * - B
     - SS
     - ``u_loop_filter.phase[3][34]``
     - ``u_host.cfg_hold[89]``
   * - B
     - FF
     - ``g_lane[3].u_lane.projection_iq[17]``
     - ``u_host.g_stage[0].value[7]``

Both modes take the same registers at a corner, and every one of them
equals the register that sign-off's own run names.

Read-back
---------

``make check-views`` reads the views in a fresh session of the router, as
the top will: the platform's LEF and slow Liberty, ``meq.lef``, both
timing models, the netlist linked as ``meq``, the SPEF and both constraint
views. Each mode is then timed at SS and at FF. ``scripts/check_views.py``
holds the session's report to these rules and fails on any miss, on a
missing view or read, and on a report line or Liberty statement that it
cannot read:

* every view is present and every read succeeds (the GDS is only checked
  to exist),
* the ports of the netlist, the LEF and both models equal the Ports table
  of :doc:`interface`, bit for bit and with their direction,
* every LEF pin has a shape on the edge that the Ports table gives, on the
  pin layer that ``flow/settings.tcl`` sets for that edge,
* the ``bin_`` and ``sym_`` arcs of the SS model meet the port budgets,
  and those of the FF model the minimum port delays,
* for releases 1.1 and 1.2, the setup and hold slack of each mode at SS
  and FF lie within 1 ps of sign-off's figures for the same layout.

Release 1.2 is read back one corner a session (``make
power-check-views``), as sign-off times it. Each session reads the
platform's Liberty of its corner, that corner's model and the two
constraint views of that corner, and writes its own report
(``check_views_ss.rpt``, ``check_views_ff.rpt``). The check takes both
reports and fails as well when the report of a corner is missing, holds a
line of the other corner, or lacks a view, a read, a slack line or its end
line.

The budgets below, the output load and the clock uncertainties are read
from ``signoff/meq.limits.toml``. A top that balances its tree to the
model's clock tree delay L (the mean of its least and greatest) clocks its
own registers at the block's mean arrival, so the margins count from it:

.. list-table::
   :header-rows: 1

   * - Arc
     - Margin
   * - ``bin_`` setup, SS
     - period - setup uncertainty - input budget - (L + setup arc)
   * - ``sym_`` clock to output, SS
     - period - setup uncertainty - output budget - (delay - L)
   * - ``bin_`` hold, FF
     - L + minimum input delay - hold uncertainty - hold arc
   * - ``sym_`` clock to output, FF
     - (delay - L) - minimum output delay - hold uncertainty

Each margin is taken at every clock transition of the tables, with the
worst constraint over the data transitions and the delay at the output
load, and the worst of them is printed for each group. Sign-off counts
from its reference register instead of L, at the register's late arrival
for setup and its early arrival for hold, and with the transition of the
driving cell rather than the worst one in the tables. Its port slacks
therefore differ from these margins by up to a few tens of picoseconds,
either way.

Read-back against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's views of the release run (runs/12) missed sign-off by more
than 1 ps in four of eight figures, by up to 3.3 ps. They were written as
release 1.1's are, one view a mode at SS in the router, and read back with
both corners in one session. We ran the old and the new way on two layouts
of release 1.2, each against sign-off's slack report of the same DEF:
layout A, on which sign-off gave func SS setup +11.58 ps, and layout B, a
later build of the same flow, on which it gave -0.58 ps.
The layout of the release run itself was not kept, so its figures were not
read again.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - A, old views (ps)
     - A, per-corner views (ps)
     - A, sign-off (ps)
     - B, old views (ps)
     - B, per-corner views (ps)
     - B, sign-off (ps)
   * - func SS setup
     - +11.04
     - +11.65
     - +11.58
     - -1.31
     - -0.49
     - -0.58
   * - func SS hold
     - +23.53
     - +23.53
     - +23.53
     - +25.94
     - +27.32
     - +27.28
   * - func FF setup
     - +200.21
     - +203.35
     - +203.39
     - +198.92
     - +201.44
     - +201.48
   * - func FF hold
     - +6.73
     - +6.73
     - +6.55
     - +7.30
     - +7.30
     - +7.31
   * - shift SS setup
     - +4,672.42
     - +4,672.42
     - +4,672.46
     - +4,630.77
     - +4,630.77
     - +4,630.80
   * - shift SS hold
     - +17.28
     - +17.28
     - +17.24
     - +16.67
     - +17.45
     - +17.55
   * - shift FF setup
     - +4,824.08
     - +4,824.08
     - +4,824.05
     - +4,798.60
     - +4,798.60
     - +4,798.61
   * - shift FF hold
     - +6.73
     - +6.73
     - +6.55
     - +7.30
     - +7.30
     - +7.31

The per-corner views read back within 0.2 ps of sign-off in all sixteen
figures. The old views missed by 3.2 ps (A) and 2.6 ps (B) on func FF
setup and by 1.3 ps on B's func SS hold. Every miss lies on a port path,
and each comes from the reference register:

* At FF the old view names the register picked at SS. On A that is
  ``g_lane[3].u_lane.sum_out[7]``, whose late arrival at FF is 152.88 ps
  against 149.74 ps at sign-off's ``u_link.snap_data[25]``. The worst FF
  setup end runs from ``scan_in[14]`` to ``u_host.wt_hold[95]/SI``, and
  its slack moves by the 3.1 ps.
* At SS the router's version of ``at_mean_arrival`` picked another register
  than sign-off's. It counts only edge-triggered registers, while sign-off
  also counts the 16 lockup latches on ``hclk``, whose clock arrives 20 to
  34 ps after the mean. On B the router's mean of ``hclk`` was 0.58 ps
  under sign-off's and its pick ``u_host.g_stage[3].value[21]`` arrives
  early at 215.37 ps, against 219.77 ps at sign-off's
  ``u_host.cfg_hold[89]``. The hold of the AHB input into
  ``u_host.weight_dropped`` then read 25.98 ps instead of 30.39 ps and
  became the worst end.
* For ``clk`` the candidates near the mean lie within 0.01 ps of it while
  their arrivals differ by about 1 ps, so the two versions of the procedure
  already part on the small differences between the two timers. The
  router's per-corner views, written the same way as the new ones, named
  ``g_lane[0].u_lane.detect_high_iq[10]`` at FF on A and read func FF
  setup at +202.34 ps, 1.05 ps from sign-off.

A second session was run to separate the session from the view: B's old SS
views read back in a session of SS alone gave the same -1.31 and +25.94 ps
as the two-corner session, so the session layout did not cause B's misses.
The remaining differences of up to 0.18 ps are the router's timer against
OpenSTA on the same views.

On the layout of runs/13, with its whole sign-off, the per-corner views
read back within 0.28 ps (func SS setup +9.41 against +9.69 ps, func SS
hold +27.46 against +27.42 ps, func FF setup +227.31 against +227.29 ps,
hold at FF +7.32 against +7.31 ps in both modes, shift SS hold +14.57
against +14.55 ps).

Release 1.1's read-back gives sign-off's slack to within 0.6 ps in every
mode and corner. ``make eco-check-views`` compares each figure with sign-off's
for the same layout, which it takes from ``signoff run signoff/meq_eco.toml
--only slack`` (or from the whole run under ``make signoff``), and fails on
a difference over 1 ps. On the final layout of runs/08, which runs/09 rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Read-back (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - func
     - SS
     - setup
     - +25.95
     - +26.10
     - -0.15
   * - func
     - SS
     - hold
     - +27.48
     - +27.36
     - +0.12
   * - func
     - FF
     - setup
     - +217.67
     - +217.10
     - +0.57
   * - func
     - FF
     - hold
     - +7.15
     - +7.00
     - +0.15
   * - shift
     - SS
     - setup
     - +4,713.62
     - +4,713.67
     - -0.05
   * - shift
     - SS
     - hold
     - +25.98
     - +26.08
     - -0.10
   * - shift
     - FF
     - setup
     - +4,836.07
     - +4,836.02
     - +0.05
   * - shift
     - FF
     - hold
     - +7.12
     - +7.00
     - +0.12

No difference reaches 1 ps, so none was traced further. The worst func setup
path at SS is the one below, and the hold at FF is the padded 7 ps of the
ECO's hold stage.

Release 1.0's views stay as released, on the router's own extraction. The
two-corner read-back session, run by hand on release 1.0's built views,
gives hold at FF of +4.99 ps in both modes against sign-off's +2.36 ps
(runs/06), so its SPEF reads hold about 2.6 ps better than its sign-off. A top that still takes
release 1.0 should count on sign-off's figures. :doc:`floorplan` (Extraction)
breaks the router's extra capacitance down.

On release 1.0 (runs/06) the read-back gives func setup +19.9 ps at SS and
sign-off +26.1 ps. We measured the difference on the layout of commit
b6f67d1, with one ``signoff run signoff/meq.toml --only slack`` and read-back
sessions of the router on the same views. Both report the same worst path,
from ``u_derotator.cosine_magnitude[3]`` to ``u_derotator.product_i_cos[23]``,
register to register on ``clk``.

The parasitics make the difference. ``final.spef`` comes from the router's
own extractor, while sign-off extracts the layout again with OpenRCX and the
same rules file. Over the 58,564 nets the router's SPEF holds 7.4% more
capacitance (97.9 against 91.1 pF, 12% more on the median net) and 2% less
resistance. With sign-off's SPEF in place of ``final.spef`` the read-back
session gives the sign-off figure to within 0.15 ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Setup slack on the path (ps)
   * - Read-back (``scripts/check_views.tcl``)
     - ``final.spef``
     - +19.90
   * - Read-back
     - sign-off's SS extraction
     - +25.95
   * - Sign-off, func at SS
     - its own extraction
     - +26.10

Of the 6.05 ps, 5.2 ps is the data path, which sees 2 to 3% less load on
every stage, and 0.8 ps is clock skew (the capture clock arrives 1.0 ps later
and the launch clock 0.2 ps later). Reconvergence pessimism and setup time
add 0.1 ps. The last 0.15 ps lies in sign-off's own session and was not
traced further. We ruled out the other suspects:

* Via resistance. The routed database already holds the kit's cut
  resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7),
  and the router's extraction uses them. An extraction with them set again
  as sign-off sets them is byte for byte the same. In sign-off's extraction the vias cost 2.0 ps
  on this path (+27.95 ps without them), so both sides count them.
* Clock latency. With the same SPEF the launch and capture latencies of the
  path agree between the sessions.
* Port budgets. No port delay lies on the path. The reference registers do
  differ (``g_lane[2].u_lane.stored_column[83]`` in the view SDC,
  ``u_loop_filter.integral[2][20]`` in sign-off), which moves only port paths.
* Derates. The view SDC carries the 5% derates and the 10% on the macros,
  and both sessions apply them.

With its views on sign-off's extraction, release 1.1 no longer carries
this difference. Sign-off's +26.1 ps is the block's figure, and a top that
extracts the flat layout again with OpenRCX should see about that.

Pins and placement
------------------

* ``bin_`` pins sit at mid-height of the west edge, to face the FFT.
* ``sym_`` pins sit at mid-height of the east edge, to face the demapper.
* ``ahb_``, ``clk``, ``hclk``, ``rst_n`` and ``hresetn`` are on the north
  edge; ``clk`` and ``rst_n`` in the middle.
* ``scan_`` pins are on the south edge.
* Inside the block signals stay on M1 to M7, and M8 and M9 carry its
  power straps.

Clocks and budgets
------------------

``clk`` is 0.941 ns and ``hclk`` 2.5 ns, asynchronous. The port budgets
count from the mean clock arrival at the block's registers: ``bin_``
inputs arrive at most 375 ps after it, ``sym_`` outputs must be taken with
425 ps left, and ``ahb_`` ports have 1.25 ns each way on ``hclk``. Every
minimum port delay is 0. The top balances its own tree to the insertion
delays below, measured on release 1.0's routed layout of runs/16 with the
router's extraction and without derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest sink (ps)
     - FF, earliest to latest sink (ps)
   * - ``clk``
     - 227.6 to 272.5
     - 135.6 to 162.1
   * - ``hclk``
     - 255.7 to 275.6
     - 147.9 to 159.9

The ``clk`` figures count the SRAM clock pins. ``hclk`` has three buffers
at its pin that bring its tree to the arrival of the ``clk`` tree, because
the shift mode pulses both clock pins together. A tester that drives both
pins from one shift clock must deliver them with the same delay to within
a few picoseconds, or the paths from the host's registers into ``u_link``
lose hold margin.

Release 1.3 at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 runs ``clk`` at 0.833 ns and keeps every port budget in
picoseconds, as the specification gives them: ``bin_`` inputs 375 ps,
``sym_`` outputs 425 ps, ``ahb_`` ports 1.25 ns each way on ``hclk``, the
other ports half the period (416.5 ps), and 3 ns in the shift mode. Shares
of the shorter period would have loosened the ``bin_`` and ``sym_``
budgets by 42 and 48 ps, and a path that met them could fail in the modem.
The budgets therefore leave the top 833 - 375 - 425 = 33 ps of each
``clk`` period, where release 1.0 left 141 ps, for its own wire and
buffers between the blocks and for the spread of the port registers around
the mean arrival at both ends. The block's own port paths keep
207.3 ps (``bin_`` setup) and 201.1 ps (``sym_`` clock to output) beyond
their budgets at SS in the read-back of the views of runs/17's layout, and
21.2 and 31.8 ps of hold at FF. That margin is the block's, and the top cannot
count on it without a change of the specification's budgets. The insertion
delays of release 1.3's routed tree, measured as release 1.0's:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest sink (ps)
     - FF, earliest to latest sink (ps)
   * - ``clk``
     - 204.7 to 242.0
     - 118.7 to 144.4
   * - ``hclk``
     - 228.6 to 246.1
     - 131.1 to 143.0

The ``clk`` spread at SS, 37.3 ps, is within the block's own budget of
41.7 ps (:doc:`floorplan`), after the flow's clock balance sized three
buffers of the late gated branches on the routed layout.

Resets
------

Both resets are synchronous and active low, and each must be released
synchronously to its own clock. At power-up both must be held low together
for at least eight ``hclk`` cycles. After release the compute side refuses
every start of block until the host side has copied a configuration across,
which it does by itself once the reset handshake completes. STATUS shows
that copy pending, and a start before it is refused and counted.

Either reset may later be pulsed alone, for any length, and the block
returns to a known handshake state:

* ``rst_n`` alone clears the datapath and its counters, keeps the weight
  memories, and refuses starts until the host side's automatic
  configuration copy. AHB commands answer ERROR while the compute side is
  in reset.
* ``hresetn`` alone returns the registers to their reset values and drops
  pending requests. The datapath runs on until the automatic copy, from
  which the reset values apply.

Both resets together, or overlapping and released in either order, behave
as the sequence at power-up. A transfer at the port in the first cycle
after a reset ends is captured, and a start in the first ``clk`` cycle after
``rst_n`` is refused and counted. :doc:`specification` gives the full rules
and ``tb/meq_tb.sv`` tests them (``test=reset_compute``, ``reset_host`` and
``reset_both``).

Scan
----

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``, 538 or 539 flip-flops
each in release 1.0 and 539 or 540 in releases 1.1 and 1.2, with one lockup latch
where a chain passes from the ``hclk`` flops to the ``clk`` flops. ASAP7's
scan flip-flop has only an inverted output, so the value at ``scan_out[i]``
is inverted once for each flip-flop that it has passed. The latch does not
invert. ``build/layout/cts_scan_chains.tsv`` lists every chain in order
(``build/eco/layout/scan_chains.tsv`` for release 1.1,
``build/power/layout/cts_scan_chains.tsv`` for release 1.2), and ``make
scan-sim`` (``make eco-scan-sim``, ``make power-scan-sim``) shifts a
pattern through each chain of the final netlist. Release 1.2 keeps release
1.0's way of stitching: each chain starts with its share of the ``hclk``
flops, so its first flop is a host register in the north, 170 to 300 um
from its scan input on the south edge.

Release 1.3 stitches its chains in another order, because half of its
0.833 ns period as input delay leaves too little time for that wire. Each
chain starts at the ``clk`` flip-flop nearest its scan input and ends at the
one nearest its scan output. Its share of the ``hclk`` flops, 49 of them,
stands in the middle of the chain, with a lockup latch at each of the two
changes of domain. Every chain holds 538 or 539 flip-flops (8,620 in all)
and two latches.
``build/fast/layout/cts_scan_chains.tsv`` lists them, and ``make
fast-scan-sim`` shifts a pattern through them. After the clock tree, on
placement's wire estimate, the scan inputs kept at least 218 ps of setup
slack in the functional mode in runs/14, where release 1.2's order missed
by up to 60 ps at this period.

Both modes hold ``scan_en`` constant, so no timing check covers its tree of
200 buffers to 8,678 enable pins, the SE pins of the 8,616 scan flip-flops
and of the 62 clock gates. The lockup latches have none. ``make
scan-enable-report`` times the tree on the routed layout with
``scripts/report_scan_enable.tcl``, one corner a session. It lifts the case
analysis and times the port as a data input with an input delay of 0, driven
by the BUFx2 and derated as the functional constraints set, so the latest
arrival carries the late 5% and the earliest the early 5%. The script fails
when a file cannot be read or when it finds no enable pin, or one that
``scan_en`` does not reach.

The figures below come from the routed layouts of release 1.0 and of
release 1.1's ECO in runs/16, each with its ``final.spef``
(``make scan-enable-report`` and ``make eco-scan-enable-report``). Arrivals
count from the edge at the input of the driving BUFx2, so they include its
delay. The ECO adds the enable pins of its 12 flip-flops to existing
buffers of the tree.

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - Pins
     - Latest arrival (ps)
     - Earliest arrival (ps)
     - Worst transition (ps)
   * - 1.0
     - SS
     - 8,678
     - 821.8
     - 83.3
     - 116.8
   * - 1.0
     - FF
     - 8,678
     - 500.3
     - 51.2
     - 80.9
   * - 1.1
     - SS
     - 8,690
     - 822.2
     - 83.3
     - 116.8
   * - 1.1
     - FF
     - 8,690
     - 500.5
     - 51.2
     - 80.9

The latest arrival is at ``g_lane[3].u_lane.rounded_valid`` at both
corners. The tester must change ``scan_en`` at least the latest SS arrival,
plus the SE setup time, before the clock edge that is to see the new value.
The earliest FF arrival is shorter than the clock insertion delay at FF
(from 135.6 ps, above), so a change that comes with a clock edge can reach
some flip-flops before that edge does. A change must therefore also stay
clear of the edge before it, and the 10 ns shift period leaves room for
both.

Power
-----

VDD and VSS are M9 straps 1 um wide, each net at a pitch of 7.56 um, and
the abstract shows them as the block's power pins. The top's grid must land
on them from above, on M9 or through its own vias from a higher layer.

The block streams all the time in the modem, so power and IR drop are given
for the power window of the testbench's workload, from the first output
symbol of the first block to the last input bin of the last block (3.92 us,
``signoff/window.toml``), and for the whole run, which is mostly weight
loading with the datapath stopped. All figures are sign-off's at the
typical corner in runs/16 (releases 1.2 and 1.3 in runs/17), those of releases 1.0 and 1.1 in the window from
``signoff/meq_window.toml`` and ``signoff/meq_eco_window.toml``.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3 (0.833 ns)
   * - Window, total
     - 82.465
     - 82.484
     - 79.656
     - 88.964
   * - Window, logic
     - 30.447
     - 30.466
     - 27.516
     - 32.923
   * - Window, SRAMs
     - 52.018
     - 52.018
     - 52.139
     - 56.041
   * - Window, clock, sequential, combinational
     - 3.68, 11.46, 15.31
     - 3.68, 11.47, 15.32
     - 3.27, 9.76, 14.49
     - 3.96, 11.56, 17.40
   * - Whole run, total
     - 56.689
     - 56.695
     - 56.239
     - 60.600

Of the SRAMs' 52.0 mW in the window, 31.0 mW is the fakeram views' own
Liberty power and 21.0 mW the figures that the specification adds (3.0 mW
for each of the four weight macros, 1.5 mW for each of the six buffer
banks). Over the whole run the Liberty part is 30.0 mW.

The static drop inside the block, with ideal supplies at its pins, is taken
at the window's power:

.. list-table::
   :header-rows: 1

   * - Release
     - Drop in the window
     - Left to the top of 3%
   * - 1.0
     - 1.021%
     - 1.979%
   * - 1.1
     - 1.021%
     - 1.979%
   * - 1.2
     - 1.089%
     - 1.911%
   * - 1.3
     - 0.916%
     - 2.084%

The SRAMs' current sets the drop of releases 1.0 and 1.1, which is the same
in the window as over the whole run. In every release the worst VDD node
is a clock buffer at about (40.7, 121.8) um, at the north edge just east
of the bin buffer's upper bank. The top's own drop comes on
top of the block's and must stay within what the block leaves. Release
1.3's window is taken at 0.833 ns (``signoff/window_fast.toml``).

Open items
----------

* The SRAM macros have a typical timing view only, used at every corner with
  a 10% derate, and no layout. Paths through them, the power and the IR drop
  are estimates, and the GDS holds empty cells for them.
* Release 1.0 has 4.1 ps of hold slack at FF, on the data input of a
  weight macro. A top that times it flat should expect hold a few
  picoseconds worse than the block alone. Releases 1.1 to 1.3 keep 6 ps,
  and of them only release 1.3 is signed off.
* Release 1.2 is not signed off: its logic power in the window is
  27.516 mW against the target of 27.17 mW (``signoff/pending``). Its
  flow swaps SLVT cells to LVT by slack after the router's power recovery
  (SLVT 5.1%, setup +10.9 ps, runs/17).
  Every other check of sign-off and every own check passes. The target
  is 10% below release 1.1's logic power of runs/10 (30.192 mW); release
  1.1's layout of runs/16 gives 30.466 mW.
* Release 1.1 is not signed off: sign-off's equivalence check leaves 72
  registers of lane 0's weight-update products undecided
  (``signoff/pending``). Synthesis of the patched RTL maps those products in
  another form than release 1.0's, and no setting held all four lanes to
  1.0's forms at once (runs/09). The ECO does not touch the lanes, and an
  own check finds every lane register's cone equal to release 1.0's.
* Only L = 4 is built. The cell counts at L = 3 and 6 were not taken.
* Release 1.0 loses a COMMIT whose data phase meets the start of a compute
  reset, without a report (``test=reset_after_handshake``). Release 1.1
  reports it dropped.
* Sign-off's mutant check still finds three survivors in release 1.1, as
  :doc:`verification` explains: a clock gate enable held at 1 (power only),
  a redundant reset term and a reset value that only the first cycle after
  a reset shows. The clock gate mutant is caught by the gate check inside
  the design, which sign-off's port-level bench cannot carry.

