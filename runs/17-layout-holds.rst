Clock skew and power recovery that hold on a changed netlist
============================================================

The reset mends of runs/16 changed a few gates in the host, and releases
1.2 and 1.3, which take that host, were laid out again from synthesis. On
those layouts two figures came out worse than on the layouts before:
release 1.3's routed ``clk`` tree spread over 43.8 ps against its budget of
41.7 ps, and release 1.2's logic power in the window rose from 27.558 to
28.292 mW. This record gives the causes, the two flow mends, the runs that
chose them, and the layouts and sign-off of the round.

Starting point
--------------

A rebuild of releases 1.2 and 1.3 from commit ae2ebd1 into an empty build
folder gave the final DEFs of runs/16 byte for byte (release 1.3
cd825467..., release 1.2 2d8a21ac...), with the same figures: release 1.3's
own clock tree check 204.5 to 248.3 ps, 43.8 ps, FAIL; release 1.2's ECO
stage log "The repair is taken back (WNS -2.773, TNS -9.1, area -0.8%)".

Release 1.3: clock skew
-----------------------

**Cause.** The tree builder balances ``clk`` on its own estimate: at the
clock tree stage it reported 242.1 to 262.6 ps for the registers (20.5 ps,
32.6 ps by its own skew figure after its repair rounds). What routing adds
to that spread changes with the netlist, and nothing after the tree stage
looked at it again. A script of this round timed the routed layout as the
own check does (slow corner only, the router's extraction, no derates) and
listed the clock leaves by arrival. Each sink's min and max arrival differ
by 11 to 13 ps, and the check takes the earliest min against the latest
max. The latest leaves were all behind clock gates with one more buffer
level than the free branches: lane 1's combiner gate (six leaves, up to
248.3 ps), lane 2's combiner gate (up to 246.8 ps), the loop filter's
capture gate (up to 245.7 ps) and lane 0's re-read gate (243.0 ps). The
earliest were spread over many branches (the derotator's select, phase and
sample gates, the bin buffer's slot gate and free leaves, all from 204.5
to 206.6 ps), so the late tail was the one to move.

**Mend.** ``flow/clock_balance.tcl`` is a new stage of releases 1.2 and 1.3
between the ECO stage and sign-off's extraction for the hold stage. It
measures the spread as the own check reads it and, while the spread is
over 90% of the budget (5% of the period), sizes up one clock cell at a
time: the buffer or gate that drives the most late sinks and no sink within
5 ps of the earliest. A size that does not narrow the spread is taken back.
Only the sized cells may move, and their nets are routed again. The hold
stage then pads and checks on sign-off's extraction of that layout, so the
new clock arrivals are in its figures.

On release 1.3's layout of the mended RTL the stage sized three buffers::

   clock balance: clk from 204.5 to 248.3 ps, spread 43.8 ps, target 37.5 ps (budget 41.7)
   round 1: clkbuf_2_2__f_clk BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L (264 late sinks): spread 40.3 ps
   round 2: clkbuf_2_2__f_clk to BUFx12_ASAP7_75t_L kept back (spread 43.2 ps)
   round 3: clkbuf_leaf_6_clk BUFx12_ASAP7_75t_L to BUFx12f_ASAP7_75t_L (147 late sinks): spread 38.7 ps
   round 4: clkbuf_0__009403_ BUFx12_ASAP7_75t_L to BUFx12f_ASAP7_75t_L (42 late sinks): spread 36.1 ps
   clock balance: clk from 204.7 to 242.0 ps after routing, spread 37.3 ps (43.8 before)

The final layout's own check reads the same 204.7 to 242.0 ps, 37.3 ps
against 41.7 ps. Release 1.2's tree spreads over 40.9 ps against 47 ps,
under its target of 42.3 ps, and the stage sized nothing there. Releases
1.0 and 1.1 have no such stage; their trees read 44.9 ps against 47 ps.

Release 1.2: power recovery
---------------------------

**Cause.** The router's power recovery is all or nothing. In the ECO stage
its last step resized 8,275 cells at once and ended at -2.773 ps under its
margin of 0, and the router took the whole recovery back. Whether that last
step lands above its margin follows the netlist. Trials on the ECO stage's
database of this netlist, each from the same start:

.. list-table::
   :header-rows: 1

   * - Recovery setting
     - Last step
     - Result
   * - margin 0 (the flow's)
     - -2.773 ps
     - taken back
   * - margin 5 ps
     - +5.037 ps, 8,177 cells (1,966 smaller, 6,131 to another threshold)
     - kept
   * - margin 6 ps
     - +2.168 ps
     - taken back
   * - margin 10 ps
     - +9.953 ps
     - taken back
   * - margin 0 with few cells a step; margin 0 without the finish
     - no step kept
     - nothing recovered

No margin holds, so the mend does not rest on the recovery at all.

**Mend.** After the recovery and the repair that follows it, the ECO stage
swaps each SLVT cell to its LVT twin, the cell with the most setup slack
first, and keeps the swap only where the worst slack at the cell's outputs
stays at or above the ECO's margin of 10 ps on the router's extraction. A
swap that costs more is undone alone. The twins share footprint and pins,
so no wire changes. The scan input repeaters and the cells kept from
changes stay as they are. Only a release with the window's activity runs
the step, which is release 1.2 alone.

The same swap with a margin of 6 ps, on a copy, kept 12,356 of 14,502 SLVT
cells and left the router's worst slack at 5.76 ps; the flow takes the
ECO's margin of 10 ps, because the hold stage repairs setup to 10 ps on
sign-off's extraction and would take back swaps under it.

On release 1.2's layout the recovery was taken back as before, and the new
step swapped 12,089 of the 14,433 SLVT cells that had 10 ps of setup slack (SLVT 5.1% of 53,183 cells; the
router's worst setup slack 9.6 ps). The router's power at SS in the window
fell from 57.07 to 55.05 mW; sign-off's at the typical corner, where
leakage counts for less, from 28.292 to 27.516 mW of logic power.

Record run
----------

From the sources of commit 6d14cfa, into a build folder that held only
releases 1.2 and 1.3 of this round, one ``make -j3 signoff
SIGNOFF_FLAGS=--record`` built releases 1.0 and 1.1 again, signed off all
four releases, ran every own check and wrote the rows of
``runs/signoff.csv`` (06:54 to about 10:55; the session's own work shared
the machine). Releases 1.0 and 1.1 were rebuilt byte for byte equal to
runs/16 (bf05a5e6..., 791025dd...), because their stages do not run the
new steps. Final DEFs of releases 1.2 and 1.3: adca05ad... and 9e5e9403....

.. code-block:: text

   SIGNOFF PASS meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN meq_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record
   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 27.516 (at most 27.17) [open: ...]
   SIGNOFF OPEN meq_power (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS meq_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   clk            204.7          242.0    300  37.3   41.7
   CLOCK TREE CHECK PASS

Every own check of every release passed, release 1.3's clock tree check
among them, and make ended without an error.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 (0.833 ns)
   * - Setup, func SS (ps)
     - +10.9 (+38.5 in runs/16)
     - +16.8
   * - Hold at FF, both modes (ps)
     - +6.9
     - +6.9
   * - Placed cells
     - 53,263
     - 55,106
   * - SLVT share
     - 5.1% (27.8%)
     - 27.8%
   * - Power in the window, total and logic (mW)
     - 79.656; 27.516 (80.431; 28.292)
     - 88.964; 32.923
   * - Power over the whole run (mW)
     - 56.239 (at most release 1.1's 56.695)
     - 60.600
   * - IR drop, VDD and VSS
     - 1.089%; 0.809% (window)
     - 0.916%; 0.822% (window; 1.628%; 0.822% in runs/16)
   * - Clock skew, own check (ps)
     - 40.9 (47.0)
     - 37.3 (41.7), passes
   * - Insertion of ``clk``, SS and FF (ps)
     - 
     - 204.7 to 242.0; 118.7 to 144.4

Release 1.2's views read back within 0.15 ps of sign-off in all eight
figures. Release 1.2's setup slack fell from +38.5 to +10.9 ps, as the
threshold recovery spends slack down to its margin; the hold stage's
setup floor on sign-off's extraction is 10 ps.

Clean clone
-----------

A clean clone of commit c989320, whose changes after 6d14cfa are
documents and two comments of ``flow/clock_balance.tcl`` and
``flow/eco.tcl``, ran ``make -j3 signoff`` without ``--record`` into an
empty build folder (1 h 37 min, exit status 0). It rebuilt the four final
DEFs byte for byte (bf05a5e6..., 791025dd..., adca05ad..., 9e5e9403...),
and each release's record check found every figure equal to its row in
``runs/signoff.csv`` within the record's tolerance, with no figure missing
on either side:

.. code-block:: text

   SIGNOFF PASS meq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN meq_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels
           fail logic_power_mw: 27.516 (at most 27.17) [open: ...]
   SIGNOFF OPEN meq_power (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS meq_fast: 31 passed; not applicable: antenna, rebuilt, levels
   clk            204.7          242.0    300  37.3   41.7
   CLOCK TREE CHECK PASS

Every own check of every release passed again. Release 1.3's views, read
back in the same run, give its port paths these margins beyond their
budgets, and read back within 0.70 ps of sign-off in all eight figures:

.. code-block:: text

   SETUP AT SS (clk 833 ps, uncertainty 28 ps, L 208.5 ps at an ideal edge, outputs at 4 fF)
     bin_ setup                 375 ps     98      207.3  bin_data[47]     met
     sym_ clock to output       425 ps     82      201.1  sym_sob          met
   HOLD AT FF (clk 833 ps, uncertainty 8 ps, L 125.8 ps at an ideal edge, outputs at 4 fF)
     bin_ hold                    0 ps     98       21.2  bin_data[89]     met
     sym_ clock to output         0 ps     82       31.8  sym_data[0]      met

``bash .ci/run`` on a second clean clone of commit c989320, with an empty
environment and an empty HOME, gave 18 passed, 0 failed in 540 s while
the sign-off above shared the machine.

Release 1.3's IR drop
---------------------

Release 1.3's sign-off takes its power and IR drop in the window
(``signoff/window_fast.toml``). Its VDD drop fell from 1.628% (11.4 mV) on
the layout of runs/16 to 0.916% (6.41 mV) on this one. To find why, a
clone of commit ae2ebd1 rebuilt runs/16's final DEF of release 1.3
(cd825467..., as recorded there) and ran ``signoff run
signoff/meq_fast.toml --only power,ir`` on it: 1.6276%, 11.4 mV at
``clkbuf_leaf_60_clk`` (40.662, 122.31), the north edge's rail end beside
the bin buffer's upper bank. There the hold stage of runs/16 had put a
BUFx16f at the clock pin of bin-buffer SRAM ``g_bank[1].g_macro[0]``,
whose pin led the mean of ``clk`` by 15.8 ps against the stage's limit of
15 ps. After this round's clock balance the pin leads by 14.9 ps, the
hold stage adds no buffer, and that node reads 5.45 mV. The worst node is
now ``clkbuf_3_1__f_clk`` at (40.689, 121.77), 0.6 um away. The cells at
that rail end, not the window's power (88.973 against 88.964 mW), set the
figure.

What this round does not show
-----------------------------

* The power recovery is left in the flow as it was; only the new step
  after it holds release 1.2's figure. Its goal of 27.17 mW stays open.
* The bench and the RTL did not change this round; the cases of runs/16
  ran in sign-off's bench check of each release in the record run (in
  Verilator), and in CI's bench steps: ``bash .ci/run`` on a clean clone
  of commit 6d14cfa with an empty environment and an empty HOME gave 18
  passed, 0 failed in 1,062 s, while the session shared the machine.
