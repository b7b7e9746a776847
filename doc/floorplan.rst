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
buffer macro) is judged at sign-off. The grid generator's own drop analysis is
not run, because the platform gives M8 and M9 no resistance.

Scan
----

After the floorplan every ``DFFHQN`` flop is replaced by its ``SDFH`` twin of
the same drive, under its own name, and ``scan_en`` is joined to every SE pin.
After global placement the flops are cut by x into 16 bands of equal count.
Chain i runs from ``scan_in[i]`` north through the west half of its band and
back south through the east half to ``scan_out[i]``.

* The ``hclk`` flops of a band lead its chain. A lockup latch
  (``DLLx1_ASAP7_75t_L``) clocked by the last ``hclk`` flop's clock follows
  them.
* A synchronizer's first stage must feed its second stage and nothing else
  in the functional mode. Where one would end a chain, or stand in front of
  the lockup latch, it trades places with the nearest flop before it that is
  not a first stage.
* The tie on each ``scan_out`` port is removed together with the port buffer
  that synthesis put behind it, and the port is driven by the last flop of
  its chain. At freeze the chains hold 538 or 539 flops, 8,616 in all.
* The SDFH cells have only QN, so the data inverts at every flop. The order of
  every chain is written to ``build/layout/scan_chains.tsv``.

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

* Clock wires are estimated with the resistance of M5 (19 ohm/um) rather than
  the platform's 51 ohm/um, because clock nets route on M4 to M7.
* Skew is bounded at 30 ps and the slew at register clock pins at 60 ps, both
  at the slow corner. The sign-off limit of 60 ps on clock slew applies at the
  typical corner, which is faster.
* The tree builder balances every gated branch against the free ones. A clock
  gate is therefore clocked over 100 ps ahead of its registers, and its
  enable path has that much less time.
* The clock pins of the ten SRAM macros are taken off the net before the tree
  is built. Left on, they would get a tree of their own, clocked well ahead of
  the registers they exchange data with.
* Afterwards each macro gets a BUFx12 beside its pin. The macro clock pin is
  a heavy load, so this buffer takes about twice the delay of a leaf buffer.
  It is fed from the net of the nearest ungated leaf buffer or from the net
  one level above, whichever brings the macro closer to the mean arrival at
  the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency (ps)
     - Skew (ps)
     - Wire (um)
   * - ``clk``
     - 7,840
     - 258.3 to 276.9
     - 18.6
     - 13,844
   * - ``hclk``
     - 784
     - 161.6 to 176.4
     - 14.7
     - 1,921

Latency and skew are the tree builder's own figures at the slow corner for
the layout of runs/04, before the macros are joined and before routing.
After routing, sign-off reads a register skew of 32.6 ps and a mean ``clk``
latency of 260 ps. With the SRAM clock pins counted the ``clk`` spread is
52.1 ps, over the 47 ps budget of ``scripts/check_clock_tree.py``.

Once the tree stands, the constraints are read again so that the port budgets
count from the mean clock arrival at the registers. From here on every stage
times both modes, each at the slow and the fast corner, with the single SRAM
view in both corners. Setup is repaired at the slow corner and hold at both.

* In scan shift both clock pins are pulsed together, and the ``hclk`` tree is
  about 80 ps shorter than the ``clk`` tree. Hold from ``hclk`` registers into
  ``clk`` registers is therefore repaired in the shift mode, although the
  functional mode leaves these crossings without a hold check.
* Every switching port meets a buffer alone. The buffers are added before the
  tree, a port that ``buffer_ports`` leaves bare gets one too, and all of
  them are kept from later repairs. ``scan_en`` is held constant in both
  modes and keeps the buffer tree that it gets at timing repair.

Routing
-------

Global routing takes 25% of the capacity off every signal layer. The stage
stops on overflow, so detailed routing only starts on a route that fits. Edges
that exceed the reduced capacity but still have free tracks are accepted. The
congestion picture is drawn from the global route DEF, which the viewer routes
again with the same layers and adjustment.

* Timing is repaired on the global routes within an incremental route, in
  the same modes and corners as after the tree, with a hold margin of 2 ps.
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
