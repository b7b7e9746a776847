Floorplan
=========

The block is a flat rectangle of about 2:1 with the long side east-west, so
that the datapath runs from the bin pins on the west edge to the symbol pins on
the east edge. The bin buffer takes the west end, the derotator and host
interface follow, then the four lanes with their weight macros, and the slicer
sits at the east edge. The scripts are in ``flow/`` and every size below is
set in ``flow/settings.tcl``.

Outline
-------

The outline is sized for 53% starting utilization, counted as cell and macro
area over the core. The cell area is measured on the synthesized netlist with
every flip-flop counted at the size of its scan twin, since the swap follows
straight after the floorplan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells (8,616 flops as SDFH)
     - 7,620 um2
   * - Macros (6 x 8.36 x 42 and 4 x 16.72 x 84)
     - 7,725 um2
   * - Core area at 53%
     - 28,976 um2
   * - Core, height rounded up to 446 rows
     - 240.624 x 120.420 um
   * - Core margin
     - 2.16 um (8 rows, 45 M4 tracks)
   * - Die
     - 244.944 x 124.740 um (30,554 um2)

The margin is a common multiple of the row height and the M4 pitch, so macros
flush with the core edge have their pins on M4 tracks. Macro x positions are
rounded to 0.432 um for the same reason. The outline was derived from the
netlist until RTL freeze, and these figures come from the last netlist
before it. Since freeze ``core_width`` and ``core_height`` in the settings
hold the core fixed.

Regions
-------

Distances are from the west die edge.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - West
     - 2.16 to 45.24
     - bank A (south) and bank B (north), three ``fakeram7_256x32`` each,
       with a 6 um channel east of every macro. Input registers between the
       banks, beside the ``bin_`` pins
   * - Derotator and host
     - 45.24 to 70.24
     - derotator, sine tables and loop filters in the south part, host
       interface and crossings in the north part under the ``ahb_`` pins
   * - Lanes
     - 70.24 to 231.35
     - four strips of 40.28 um. Weight macro l (``fakeram_256x128``) is flush
       with the south edge, and lane l uses the strip east of it over the full
       height and the 35 um above the macro
   * - East
     - 231.35 to 242.35
     - slicer and output registers at the ``sym_`` pins

The west region is three macros and three channels, 3 x (8.36 + 6) = 43.08 um.
The lanes share what is left after the west, derotator (25 um) and east (11 um)
regions. With a halo of 1.08 um on both sides of a weight macro, a lane strip
is 40.28 - 16.72 - 2.16 = 21.4 um wide. The floorplan stops if a strip falls
under 14 um, because such rows cannot hold a tap.

Buffer macros are taken by master name and sorted by instance name. The first
three form bank A. A weight macro belongs to the lane under whose
``g_lane[l].u_lane`` it stands. All macro pins are on M4 on the west edge of
the macro's own view, so every macro is placed mirrored (MY, FN in DEF) with
its pins facing east into the logic.

Keep-outs and taps
------------------

* Every macro has a halo of 1.08 um in x and y in which no row is made, which
  keeps cells off the pin edges.
* Row pieces narrower than 14 um are dropped. This removes the rows in the
  6 um channels between buffer macros, which leaves them to routing.
* Taps (``TAPCELL_ASAP7_75t_L``) are 25 um apart and also close every row end,
  so every cell lies within the kit's 30 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``bin_valid``, ``bin_sob``, ``bin_data``
     - west
     - the gap between the banks, about 34 um at mid-height
   * - ``sym_valid``, ``sym_sob``, ``sym_data``
     - east
     - whole edge
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north
     - over the derotator and host region
   * - ``clk``, ``rst_n``
     - north
     - 4 um at the middle of the edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - between the macros

The top keeps release 1.0's floorplan, and the pin placer's result follows
the netlist: on release 1.2's first layout 270 pin shapes and 233 places in
the order moved. Every release's floorplan, release 1.0's own included,
therefore copies each signal pin's layer and shape from
``flow/pins_release_1_0.tsv``, which ``scripts/pin_table.py`` wrote from
release 1.0's signed-off final DEF (``make pin-table``). Sign-off's frozen
check holds the pins, their order and the outline of releases 1.2 and 1.3
to release 1.0's final DEF, and release 1.1's to the layout that its ECO
starts from.

Horizontal pins are on M4 and vertical ones on M5. Signals route on M2 to M7
and clocks on M4 to M7. M8 and M9 carry only the supply.

Power grid
----------

The rails are on M1 and M2 along the rows. Above them there are straps on M8
and M9 only, and M3 to M7 see nothing of the grid but via stacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Connects to
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - M9 by stacks of at most 4 cut columns
   * - M8 straps, horizontal
     - 0.08 um
     - 21.6 um
     - M9
   * - M9 straps, vertical, block pins
     - 1.0 um
     - 7.56 um
     - rails, M8, macro M4 pins

* The M9 pitch is under the 8.36 um width of a buffer macro, so both nets
  cross every macro and stack straight down to its M4 supply pins. It is also
  well under the 25 um that the lanes allow.
* An M8 strap runs halfway between two rails. A wider strap over a rail cut
  that rail's stacks to M9 in a trial, and the grid generator could not repair
  the gap.
* Every stack has a cut pitch of 0.114 um. At the default pitch the V6 cuts
  break the spacing rule and the V8 cuts fail the wire check.

The static drop at the workload's power (3 mW per weight macro and 1.5 mW per
buffer macro on top of their Liberty power) is judged at sign-off, from
release 1.2 on in the power window, where input and read-out overlap. The grid generator's own drop analysis is
not run, because the platform gives M8 and M9 no resistance.

Scan
----

After the floorplan every ``DFFHQN`` flop is replaced by its ``SDFH`` twin of
the same drive, under its own name, and ``scan_en`` is joined to every SE pin.
The chains are stitched twice.

* After global placement the flops are cut by x into 16 bands of equal count.
  Chain i runs from ``scan_in[i]`` north through the west half of its band and
  back south through the east half to ``scan_out[i]``. This first order only
  serves placement and timing repair, and is written to
  ``build/layout/scan_chains.tsv``.
* Once the clock trees stand, the chains are stitched again in the order in
  which a walk of each tree meets the flops, taking the nearest branch first.
  Neighbours on a chain then hang from one leaf buffer or from two leaves of
  one branch, so their skew is small and mostly common path, which the timer
  credits. Each of the 16 chains takes its share of the ``hclk`` walk and
  then of the ``clk`` walk, 538 or 539 flops in all. This order is written
  to ``build/layout/cts_scan_chains.tsv`` and is the one in the final
  netlist.
* Every chain ends on a ``clk`` flop, because ``scan_out`` is timed on
  ``clk`` and an ``hclk`` flop there would make a crossing in the functional
  mode. A lockup latch (``DLLx1_ASAP7_75t_L``) clocked by the last ``hclk``
  flop's clock stands where the chain changes domain.
* A synchronizer's first stage must feed its second stage and nothing else
  in the functional mode. Where one would end a chain, or stand in front of
  the lockup latch, it trades places with the nearest flop before it that is
  not a first stage.
* The tie on each ``scan_out`` port is removed together with the port buffer
  that synthesis put behind it. The port buffers that the clock tree stage
  adds stay on the ports when the chains are stitched again.
* The SDFH cells have only QN, so the data inverts at every flop.
* Release 1.3 orders its chains otherwise, at both stitchings, because
  its scan inputs have half of 0.833 ns as input delay and their path into
  an ``hclk`` flop is bound to one ``clk`` period. Each chain starts at the
  ``clk`` flop nearest its scan input and ends at the one nearest its scan
  output, and its ``hclk`` share stands in the middle, with a lockup latch
  at each of the two changes of domain (``scan_lockup_i`` and
  ``scan_lockup_i_1``). No synchronizer first stage stands in front of
  either latch.

With the chains stitched by position alone, neighbours often hung from leaves
of branches that part near the root. Their paths then carried the full 5%
derate of the tree without common-path credit, and 1,822 hold cells sat on
scan inputs in the layout of runs/04. With the chains along the tree there
are 4 (runs/05).

Slice plan
----------

Every flip-flop under ``g_lane[l].u_lane`` is given a site before global
placement and held there as FIRM.

* Columns are as wide as the widest flop of the lane, 1.35 um for SDFHx1.
  Thirteen columns (17.55 um) fit in a strip beside its end cap.
* A register is folded into rows of at most 13 bits, bit 0 west in every row.
  Registers narrower than the free part of a row share it. Registers are taken
  in name order.
* Register rows are spread evenly over the strip's full height, with two or
  three rows of logic between them. A register row that would land on a tap
  moves up to the next free row.
* The sites are written to ``build/layout/slice_sites.tsv``. Every register
  must lie within 1 um of its site after the last legalization.

.. list-table::
   :header-rows: 1

   * - Lane
     - Register bits
     - Register rows
     - Row pitch
   * - 0
     - 1,296
     - 109
     - 4
   * - 1
     - 1,320
     - 112
     - 3
   * - 2
     - 1,344
     - 114
     - 3
   * - 3
     - 1,371
     - 117
     - 3

Clock tree
----------

``clk`` enters at the middle of the north edge and ``hclk`` over the host
region. Each clock gets its own tree of LVT buffers (BUFx4, BUFx8 and BUFx12,
with BUFx12 at the root) and no inverters. The ``hclk`` tree stays in the host
region, where its sinks are.

Skew budget
~~~~~~~~~~~

A port path at the top runs from a register of one block, across the top's
wires, to a register of the next. The port budgets leave the top 941 - 375 -
425 = 141 ps of each ``clk`` period. That remainder has to cover the top's own
wire and buffers and the spread of the port registers around the mean clock
arrival in the blocks at both ends, because each budget counts from that
mean. We give each of the three a third, so every clock arrival in the block,
registers and SRAM clock pins alike, must lie within 141 / 3 = 47 ps, 5% of
the period. The same 5% gives 125 ps for ``hclk``, whose AHB budgets take the
whole 2.5 ns period and whose paths are short. The insertion delay is held
under 300 ps, because the 5% derates cost a path whose clock branches part
near the root about 10% of it (30 ps, about the setup uncertainty).
``scripts/check_clock_tree.py`` holds the routed layout to both limits.

Release 1.3 keeps the port budgets at 375 and 425 ps while ``clk`` falls to
0.833 ns, so the top's remainder is 833 - 375 - 425 = 33 ps, and a third of
it (11 ps) is not a budget that a tree of 7,850 sinks can meet. That
remainder is now left to the top's own wire and buffers, and the block
takes the port registers' spread out of its own port margin: each budget
counts from the mean arrival, and the block's port paths keep about 200 ps
beyond their budgets (:doc:`integration`). What bounds the skew inside the
block is the register-to-register paths, where the spread between a
launching and a capturing register counts fully against setup when their
branches part near the root, and the hold repair pays for it on the short
paths. We keep the share of the period that releases 1.0 to 1.2 gave the
tree, 5%, which is 41.7 ps at 0.833 ns. In release 1.2 the registers alone
spread over 27 ps on routed wires (runs/13), which leaves about 15 ps for
the SRAM clock pins. ``scripts/check_clock_tree.py --clk-period 833`` holds
release 1.3 to it.

Construction
~~~~~~~~~~~~

* Clock wires are estimated with the resistance of M5 (19 ohm/um) rather than
  the platform's 51 ohm/um, because clock nets route on M4 to M7.
* Skew is bounded at 30 ps and the slew at register clock pins at 60 ps, both
  at the slow corner. The sign-off limit of 60 ps on clock slew applies at the
  typical corner, which is faster.
* The tree builder balances every gated branch against the free ones. A clock
  gate is therefore clocked over 100 ps ahead of its registers, and its
  enable path has that much less time.
* The SRAM clock pins (25 fF each) stay on the clock net while the tree is
  built. The tree builder takes each one as a sink behind a leaf buffer of
  its own and balances it with the registers. In runs/04 the pins were taken
  off before the tree and joined to it afterwards by buffers chosen on
  placement estimates, and after routing the earliest macro led the
  registers' mean by 30 ps.
* In the shift mode both clock pins are pulsed together, so the paths from
  the host's registers into ``u_link`` are timed between the two trees. Three
  BUFx4 at the ``hclk`` pin bring the host's tree to within 4 ps of the
  datapath's mean arrival. With the trees 100 ps apart these paths took 2,034
  hold cells in runs/04.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency (ps)
     - Skew (ps)
     - Wire (um)
   * - ``clk``
     - 7,840 registers and 10 macros
     - 251.0 to 271.6
     - 20.6
     - 14,135
   * - ``hclk``
     - 784
     - 189.6 to 203.9, before 3 trunk buffers
     - 14.3
     - 2,031

Latency and skew are the tree builder's own figures at the slow corner for
the layout of runs/05, before the ``hclk`` trunk and before routing. At that
point the SRAM clock pins lie from 12 ps before to 8 ps after the registers'
mean. After routing the ``clk`` arrivals spread from 221.7 to 259.9 ps
(38.3 ps, SRAM pins included) and ``hclk`` from 232.9 to 261.2 ps (28.4 ps),
against the budgets of 47 and 125 ps. In runs/04, with the macros joined
after the tree, the spread was 52.1 ps. Sign-off holds the port registers
to the same 5% of the period, and read 14.4 ps for them.

Release 1.2's new layout came out of the same tree with one bin-buffer SRAM
(``u_bin_buffer.g_bank[1].g_macro[0]``) 28 ps ahead of the mean of ``clk``
on routed wires, while the tree builder's estimate had it 3.7 ps ahead.
That pin alone took the spread to 47.3 ps (runs/12). Release 1.2's hold
stage, which times the routed layout on sign-off's extraction, therefore
puts a clock buffer at the clock pin of any SRAM that leads the mean of its
clock by more than 15 ps. Of the sizes BUFx2 to BUFx16f it keeps the one
that brings the pin nearest to 7.5 ps ahead, because a later SRAM clock
needs more hold padding at the SRAM's inputs. BUFx12 put that pin 5.3 ps
ahead, and the spread was 207.5 to 243.4 ps (35.9 ps, runs/13).

The cause lies at the pin. ``g_macro[0]`` of bank 1 stands in the west
column of the bin buffer, and its clock pin faces the 6 um channel to the
next column, which holds no rows. Its leaf buffer therefore stands on the
first row east of the third column, 30 um away, and drives the 25 fF pin
over that wire alone, so the net's delay is mostly the wire's resistance
times the pin. Timed on release 1.2's clock tree stage with the estimate
(M5, 19 ohm/um) that net took 24.4 ps. The router laid it on M6
(12 ohm/um), and on sign-off's extraction it took 12.2 ps. The long nets
above it on the SRAM's own branch came out faster in the same way, 24.6 ps
in all against 10.9 ps for the registers' mean. For release 1.3 the leaf
buffer was moved next to the pin before the trees were balanced, but the
detailed placer put it back on the same row and the routed lead stayed at
24.1 ps (runs/14). The hold stage's clock buffer at the pin therefore stays
as the repair. On release 1.3's layout of runs/17 that pin leads the mean
by 14.9 ps, under the limit, and gets no buffer.

On the layouts after the reset mends, the ``clk`` arrivals spread over
44.9 ps in releases 1.0 and 1.1 (227.6 to 272.5 ps, runs/16) and 40.9 ps
in release 1.2. Releases 1.2 and 1.3 run a clock balance on the routed
layout before their hold stage (``flow/clock_balance.tcl``): it times the
tree as the own check does and, while the spread is over 90% of the
budget, sizes up the clock buffer or gate that drives the most late sinks
and none near the earliest, keeping a size only where it narrows the
spread. In release 1.3 it sized three buffers above the late gated
branches (lane 1's and lane 2's combiners, the loop filter's capture,
lane 0's re-read), and the tree spreads over 37.3 ps (204.7 to 242.0 ps)
against 41.7 ps (runs/17); release 1.2 is under its target and is left
as it is.

Timing after the tree
~~~~~~~~~~~~~~~~~~~~~

Once the tree stands, the constraints are read again so that the port budgets
count from the mean clock arrival at the registers. From here on every stage
times both modes, each at the slow and the fast corner, with the single SRAM
view in both corners. Setup is repaired at the slow corner and hold at both.

* Every switching port meets a buffer alone. The buffers are added before the
  tree, a port that ``buffer_ports`` leaves bare gets one too, and all of
  them are kept from later repairs. ``scan_en`` is held constant in both
  modes and keeps the buffer tree that it gets at timing repair.
* Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
  bar on fractional-drive cells would otherwise catch. At FF and a light
  load HB4xp67 gives about 29 ps against 11 ps for BUFx2, and HB1xp67 a
  BUFx2's delay in 80% of its area, which suits the 50 ps hold time of the
  SRAM inputs and the hold of the input ports. Every other repair keeps them
  barred. They routed without a DRC miss in runs/05.
* Hold is repaired only at ends that miss the margin, and only up to it. The
  margin is 0 after the tree and 2 ps on the global routes, because each
  later stage repairs hold again on better parasitics, and 5 ps at the ECO,
  where the router's extraction meets sign-off's. Every hold repair logs the
  ends under its margin by scene and pin kind.
* Release 1.2's power recovery after routing leaves the repeaters on the
  scan inputs at their sizes. Each scan input drives a wire of 170 to
  310 um to the first flop of its chain, a host register in the north, and
  the functional mode gives that crossing about 190 ps after the input
  delay and the reference register's latency. Taken down to INVx2 on the
  router's extraction, those repeaters missed setup by 10.1 ps at sign-off
  (runs/12, runs/13).
* Release 1.2's last repair runs on sign-off's own extraction. After the
  hold stage's cells are routed, sign-off extracts the stage again and
  ``flow/settle_check.tcl`` times each mode and corner on it in a session
  of its own, as sign-off does. Ends under 2 ps of setup or 6.5 ps of hold
  are repaired in place and routed (``flow/settle.tcl``), for at most three
  rounds, and the flow stops with the ends named if the last round still
  finds any. The final layout's extraction is checked the same way. The
  check runs in OpenROAD, because the router's sessions count the port
  budgets from other reference registers (see the views in
  :doc:`integration`).

Routing
-------

Global routing takes 25% of the capacity off every signal layer. The stage
stops on overflow, so detailed routing only starts on a route that fits. Edges
that exceed the reduced capacity but still have free tracks are accepted. The
congestion picture is drawn from the global route DEF, which the viewer routes
again with the same layers and adjustment.

* Timing is repaired on the global routes within an incremental route, in
  the same modes and corners as after the tree.
* After every repair the SLVT cells beyond 28% of the cells go back to their
  LVT twins, those with the most setup slack first.
* The kit has no antenna rules, so ``check_antennas`` must find nothing after
  global and detailed routing. The stages stop otherwise.
* Detailed routing runs on 8 threads. Each routed database is written before
  parasitic extraction, which drops the router's patches.
* The ECO stage repairs the routed database on extracted parasitics, aiming at
  10 ps of setup and 5 ps of hold slack. Every round routes the touched nets
  again and is undone if it loses.

Final views
-----------

The rows are filled with ``FILLER`` and ``FILLERxp5`` cells of both flavors,
since SLVT rows take only SLVT fillers. The final stage then writes the DEF
for sign-off, the netlist without taps and fillers, and the SPEF.

* The GDS is merged in KLayout with the platform's layer map. Each standard
  cell keeps its layout from the kit as an instance. The SRAM macros have no
  layout in the platform and stay empty cells.
* The LEF files are named to the merge in full, because the platform's
  technology file counts its LEF path from the DEF's folder and the vias would
  otherwise be lost.
* The abstract LEF and one Liberty model per corner (SS and FF) are written,
  each corner in a session of its own. With both corners loaded, the fast
  model would take the slow clock-to-output. The models are timed from a copy
  of the constraints without ``set_driving_cell``, which would otherwise count
  into every arc.
* Each mode's constraints are written as plain SDC from a session that
  reads the SPEF before them, so the port budgets name a reference register
  of the routed tree.

Extraction
----------

The final stage extracts the layout with the router's extractor and the
platform's rules file. Sign-off extracts the DEF again with OpenRCX and the
same rules, at the kit's cut resistances. On release 1.1's final layout
(runs/08) the router's SPEF holds 7.45% more capacitance than sign-off's.
We compared the two files net by net over the 58,746 nets that both hold,
and extracted the layout again in both tools with one setting changed at a
time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extractor
     - Sign-off's extraction
   * - Capacitance, all nets
     - 98.24 pF
     - 91.43 pF
   * - Grounded
     - 63.42 pF
     - 37.70 pF
   * - Coupling, counted on both nets of a pair
     - 34.82 pF
     - 53.73 pF
   * - Coupling pairs kept
     - 55,232
     - 603,586
   * - Pairs grounded at the 0.1 fF threshold
     - 611,744, every pair under 0.1 fF
     - 262,293, while 546,706 pairs under 0.1 fF stay
   * - Resistance, all nets
     - 20.80 Mohm
     - 21.18 Mohm

The median net carries 13.5% more in the router's file. The excess falls
with the layer: sorted by the layer that carries most of their wire, nets on
M2 read 19.4% more, on M3 11.3%, M4 9.6%, M5 7.3%, M6 4.8% and M7 0.1%. Clock
nets read 10.8% more and the other nets 6.6% to 7.8%, whatever their fanout.

The 6.81 pF consist of three parts:

* 2.18 pF is counting. Both tools ground the couplings that their 0.1 fF
  threshold removes. The router's extractor puts each on both nets, so its
  total stays at 98.24 pF for every threshold from 0 to 1 fF. Sign-off's
  extraction puts each on one of the two nets only, and the other net loses
  it. With no threshold sign-off's total is 93.61 pF, and the 2.18 pF is
  exactly half of the 4.36 pF of coupling that its threshold removes.
* 2.87 pF is metal that only the router's extractor sees. With every
  signal via taken out of the DEF the router's total falls by 1.42 pF and
  sign-off's by 0.10 pF. With the standard cells also unplaced, so that their
  pin and obstruction shapes are gone, the router's falls by another 1.56 pF
  and sign-off's does not move.
* 1.76 pF is left with neither vias nor cells (95.27 against 93.51 pF).
  It lies mostly on M2 and M3, about 11% and 3% more per micron, while M7
  reads 6% less. We did not trace it further.

None of the settings that the two tools share explains the difference:

* Corner of the rules. The rules file holds one model, so there is no other
  corner or model index to choose, and the router refuses index 1.
* Context depth. Sign-off looks five layers deep, and the router's own
  depth gives the same total as five or ten layers. Ten layers add 0.34 pF
  to sign-off's total. Shallower context lowers both alike (one layer: 93.57
  and 85.55 pF).
* Coupling search range. 10 or 20 tracks give the router's own figure, and
  3 tracks 0.31 pF less. With no threshold in either tool, sign-off finds
  280,826 pairs that the router does not (1.23 pF), which raises sign-off's
  total rather than lowering it.
* Coupling threshold. In the router's file it only moves capacitance
  between grounded and coupling (at 0 fF it keeps 666,976 pairs).
* Via resistance changes resistance only, and so does taking wire
  resistance from the LEF.
* Without the supply wires both totals fall alike, by 1.82 and 2.08 pF.
* The router's older extraction engines give 97.26 pF.

On the same netlist and constraint views, release 1.1 reads func setup at
SS of +19.90 ps with the router's SPEF and +25.95 ps with sign-off's, and
hold at FF of +6.95 and +7.15 ps. On release 1.0 the router's SPEF reads
hold at FF 2.6 ps better than sign-off (+4.99 against +2.36 ps).

A fix belongs to the flow of a later layout, for example sign-off's
extraction after detailed routing, as release 1.1's hold stage and views
already use it. Release 1.0's scripts stay as they are, so that make
rebuilds its database and views unchanged. The figures come from
``signoff run signoff/meq_eco.toml --only parasitics`` on release 1.1's final
layout and from scratch extractions of the same database and DEF in both
tools, which are not kept in the project.

Check
-----

``scripts/check_floorplan.py`` reads the placed DEF, ``flow/settings.tcl`` and
the site record, and fails on any of these:

* utilization below 51% or above 62%, or an aspect ratio more than 10% off 2,
* a cell inside a macro halo,
* a port off its edge, or a pin above M7,
* a macro whose pins do not face east,
* a chain that does not reach from its ``scan_out`` to its ``scan_in``,
  chains that differ by more than one flop, or a flop in no chain,
* a routing layer setting or a signal wire above M7,
* a lane flop with no site, or more than 1 um from it.

``tests/cases/check_floorplan`` holds a small DEF that fails each of these.

How the known risks came out
----------------------------

The specification names three risks. In the closing layout (runs/05):

* Weight word against slice columns. The global route reported 60 gcell
  edges over the capacity that it was given (75% of the tracks), by 60
  tracks in all. Every one lies in the lane strips between x = 91 and
  212 um, where the weight macros' data pins meet the slice columns.
  Detailed routing ended with no violation and DRC with none.
* Phase loop against pipelining. The loop takes 31 cycles from the last slot
  of a block to the load of antenna 3's start phase, which the RTL assertion
  holds in every bench run, and leaves 4 of the 36 cycles spare. No stage in
  the loop was added for timing.
* Multipliers beside ten macros. The worst setup path at SS is the
  derotator's product of a sample and the table's cosine, at +26.1 ps, with
  22.9% SLVT cells against the cap of 28%. The worst hold path at FF is a
  weight macro's write data, at +2.4 ps, bound by the macro's 50 ps hold
  time.
