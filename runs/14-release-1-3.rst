Release 1.3: speed grade at 0.833 ns
====================================

Release 1.3 is release 1.1's function, cycle for cycle, with ``clk`` at
0.833 ns (1.2 GHz), laid out anew at release 1.0's outline and pins. Its
constraints are ``constraints/meq_fast_func.sdc`` (the port budgets stay
375 ps on ``bin_`` and 425 ps on ``sym_``), its sign-off
``signoff/meq_fast.toml`` and its build folder ``build/fast``.

The gap at 0.833 ns
-------------------

Release 1.2's RTL and flow were run unchanged at the new period (commit
e2b9d84, ``make fast-global-route``): synthesis from
``constraints/meq_fast_func.sdc``, placement, the clock tree with its
repair, and global routing with its repair. ``make fast-gap``
(``scripts/report_gap.tcl``, ``scripts/gap.py``) then times every endpoint
in the functional mode at SS with propagated clocks, once on the clock
tree stage with placement's wire estimate and once on the global routes,
and sorts the failing ones by unit and kind.

Synthesis met 833 ps on its own estimate with 10 ps to spare, with 51,280
cells and 28.2% SLVT. It builds each product as a tree with a carry
network that follows the clock, so the lanes' and the derotator's products,
which were expected to miss by about 90 ps from release 1.2's slack at
0.941 ns, came out shorter than at 0.941 ns. Placement with ideal clocks
read +45.2 ps.

After the tree only the scan inputs fail::

   == build/fast/gap/cts.tsv: stage cts, wires placement, scene func_ss, clocks propagated, period 833 ps
   endpoints under 833 ps: 16981; failing: 14; worst -60.1 ps; total negative -572.2 ps
   unit         kind                                             failing    worst     total
   host         input to scan input pin across clk to hclk            14    -60.1    -572.2

Every chain begins with its share of the ``hclk`` walk in the north, 170
to 300 um from its scan input on the south edge, and the crossing into
``hclk`` is bound to one ``clk`` period, so these paths shrink by the
whole 108 ps of the period. The next worst after the tree were the
derotator's phase accumulate with its slot select (+2.1 ps), a clock-gate
enable in the loop filter (+13.4 ps), the slicer's decision (+23.9 ps) and
the lanes' update products behind their stream select (+26.1 ps).

At global route, after its repair, 20 endpoints fail::

   == build/fast/gap/global_route.tsv: stage global_route, wires global_route, scene func_ss, clocks propagated, period 833 ps
   endpoints under 833 ps: 16981; failing: 20; worst -32.4 ps; total negative -309.8 ps
   unit         kind                                             failing    worst     total
   slicer       register to register                                   3    -32.4     -56.4
   host         input to scan input pin across clk to hclk            12    -28.3    -191.0
   lanes        register to register                                   1    -21.0     -21.0
   loop filter  register to register                                   4    -15.9     -41.4

.. list-table:: Slack of the endpoints under the period, baseline
   :header-rows: 1

   * - Slack (ps)
     - After the tree
     - Global route
   * - -80 to -60
     - 1
     - 0
   * - -60 to -40
     - 9
     - 0
   * - -40 to -20
     - 2
     - 5
   * - -20 to 0
     - 2
     - 15
   * - 0 to 20
     - 7
     - 70
   * - 20 to 40
     - 100
     - 295
   * - 40 to 60
     - 579
     - 561
   * - 60 and more
     - 16,281
     - 16,035

The global route stage held SLVT at the 28% cap (16,336 of 58,343 cells),
and the slicer's squares (``err_data`` to ``square_i``), the loop filter's
step sum and a lane's update total were its new worst paths. The SRAM
write-data ends, which are bound by hold, were not among the failing ones;
in the layout of the record run below they keep 109.1 ps of setup after
the tree and 101.9 ps at global route.

Attempts
--------

Each change was judged after the tree and at global route, as the
baseline was, before any detailed route. The figures are the router's, in
the functional mode at SS, from ``make fast-gap`` (worst, failing
endpoints, total negative slack) and from the stage logs.

.. list-table::
   :header-rows: 1

   * - Run
     - After the tree
     - Global route
     - Routed, after the repair
   * - Baseline, release 1.2's RTL and flow (e2b9d84)
     - -60.1 ps, 14, -572 ps
     - -32.4 ps, 20, -310 ps
     - not judged
   * - Chain order from the scan pins (3ea9b26)
     - -7.5 ps, 4, -29 ps
     - -21.1 ps, 43, -268 ps
     - +10.5 ps
   * - Release 1.3's RTL and the chain order (e78c115)
     - +17.5 ps, 0
     - -31.5 ps, 11, -106 ps
     - -32.0 ps
   * - The same, synthesis pricing leakage at 0.10 (not kept)
     - +17.3 ps
     - -33.4 ps, TNS -1,098 ps (stage log)
     - not run
   * - The same, SLVT cap by slack (84ff001)
     - +17.5 ps, 0
     - -2.9 ps, 5, -4.5 ps
     - +10.6 ps

Chain order
~~~~~~~~~~~

Each chain now starts at the ``clk`` flip-flop nearest its scan input and
ends at the one nearest its scan output, and its 49 ``hclk`` flip-flops
stand in the middle between two lockup latches. The first flip-flops lie
31 to 60 um from their pins, where the host registers that began each
chain lay 170 to 300 um away. After the tree every scan input keeps at
least +218 ps, where the baseline missed by up to -60.1 ps, and the scan
outputs went from +69.9 to +214.4 ps. With release 1.2's RTL the chains
held 539 or 540 flops and two latches each, and the scan shift
simulation passed on the tree stage's netlist. With ``MEQ_RELEASE`` unset,
the scan stitch and tree stages of release 1.2 wrote byte-identical DEFs
and chain files (sha256
dda4c2c6... and c2307ddb... for ``scan_stitch.def`` and ``cts.def``), and
so did release 1.0's scan stitch stage.

Structure
~~~~~~~~~

Synthesis at 0.833 ns already built the products as trees, so the RTL
work went to the stages that the baseline left near the period, without a
cycle added or removed (``releases/1.3/rtl``):

* the derotator adds each antenna's own slope to its own phase, so that the
  antenna select leaves the accumulate (+2.1 to +4.7 ps after the tree),
* the loop filter's shift gate takes its enable from a register of its
  own (+13.4 to +231.9 ps) and its gains from a capture with the detector,
* the slicer forms its symbol and difference as the sum arrives and
  squares a local copy of the error (symbol +23.9 to +522.9 ps, squares
  +32.1 to +58.0 ps),
* the lanes choose their update and back-projection operands a cycle
  ahead, queue the combiner's weights, sum each pair of products in its
  product stage and form the detector term in one stage (partial-sum stage
  +30.8 to +47.0 ps).

The endpoints under 40 ps after the tree fell from 105 to 44. Synthesis
spends freed time on smaller logic, so the worst endpoint moves: runs that
differed only in unrelated logic moved a stage by about 30 ps either way.

Partial-product trees on the kit's full and half adders, with a
Kogge-Stone or Sklansky final adder, were built as a module and compared
with synthesis's own products. Alone between registers the hand-built
tree missed 480 ps by 36 to 43 ps at 12 x 13 bits, where synthesis met
it, and it was 25 to 40% larger. In the design, with the derotator's,
update and detector products as trees, the cells rose from 52,041 to
58,603 and the update products read -27.8 ps after the tree against
+31.9 ps. No hand-built tree is kept.

The bench passes unchanged at 0.833 ns in both simulators, and the placed
netlist is proved equal to release 1.3's RTL. Sign-off's mutant check
passes with six survivors, three of them new (a detector term bit in the
block sum's first load, the loop filter's capture term and a lane's
sample hold gate in reset); :doc:`../doc/verification` says what catches
each.

SLVT cap
~~~~~~~~

With release 1.3's RTL the global route stage and the routed repair ended
worse than they began. The routed repair had reached +10.9 ps with 62
swaps to SLVT::

   [INFO RCX-0911] Round 1 kept: setup slack 10.875, total 0.000, hold slack 5.016, pins at or over limits 0.
   SLVT: 15309 of 54676 cells, 28.0%
   worst slack max -31.95

The cap ranked the SLVT cells by their slack before any swap and took the
excess back to LVT all at once, so swaps on one path could add up. Release 1.3 now takes
them back one at a time and keeps a swap only where the cell's own paths
keep 12 ps of setup afterwards. At global route that took 960 cells back
above 12 ps (-2.9 ps against -31.5 ps), and the routed repair kept its
+10.6 ps. The hold and settle stages now hold the cap too, after their
repairs on sign-off's extraction. Releases 1.0 to 1.2 keep the one-shot
swap.

Pricing leakage higher in synthesis (0.10 against 0.04) took its SLVT
share from 28.2% to 18.4% at the same area, but the repair after the tree
filled the cap again and global route read -33.4 ps, so it was not kept.

SRAM clock pin
~~~~~~~~~~~~~~

Release 1.2's early SRAM clock pin was traced on its clock tree stage and
on its routed layout with sign-off's extraction. Along the path to
``u_bin_buffer.g_bank[1].g_macro[0]``'s clock pin:

.. list-table::
   :header-rows: 1

   * - Point
     - Estimate (ps)
     - Sign-off's extraction (ps)
   * - Root buffer output
     - 56.6
     - 48.9
   * - Last leaf buffer output
     - 215.6
     - 203.2
   * - SRAM clock pin
     - 240.0
     - 215.4
   * - Mean of the registers
     - 253.9
     - 243.0

The last net, 30 um from the leaf buffer to the 25 fF pin, took 24.4 ps on
the estimate (M5) and 12.2 ps routed on M6. Its buffer cannot stand
nearer, because the channel beside the pin holds no rows. Moving it to the
pin before the trees were balanced was tried (019301d, taken back in
3ea9b26): the detailed placer put it back on the same row, and the routed
lead stayed at 24.1 ps. The hold stage's clock buffer stays as the repair.

Record run
----------

The layout of the last attempt (flow of commit 84ff001) was taken to GDS
in the working tree and signed off at commit bdda5ef with ``signoff run
signoff/meq_fast.toml --record``, which wrote release 1.3's rows of
``runs/signoff.csv``. The hold stage's check on sign-off's extraction
found six ``hclk`` hold ends at FF between 5.59 and 5.89 ps in its first
round, the settle stage padded each with one hold cell, and the second
round found none. The hold stage's clock buffer went in front of
``u_bin_buffer.g_bank[1].g_macro[0]``, which led the mean by 23.1 ps
(BUFx16f, 6.9 ps after it)::

   PASS  slack        36 of 36 items passed, 723 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS meq_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The release run of commit 0c33ccc from a clean clone (runs/15) rebuilt
this layout and passed again, with its record equal to the rows that this
run wrote in all 17 figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 0.833 ns
     - Release 1.2, 0.941 ns (runs/13)
   * - Setup, func SS
     - +15.0 ps (``sample_history`` to ``detect_low_qi`` in lane 3)
     - +9.7 ps
   * - Hold, FF, both modes
     - +6.5 ps (``hresetn`` to ``hresetn_q``)
     - +7.3 ps
   * - Hold, SS, both modes
     - +22.7 ps
     - +27.4, +14.6 ps
   * - Clock skew of ``clk``, own check
     - 37.1 ps (206.7 to 243.8 ps), limit 41.7 ps
     - 35.9 ps, limit 47 ps
   * - Port margins in the views' read-back, SS
     - ``bin_`` 216.2 ps, ``sym_`` 242.6 ps
     - not compared here
   * - Views' read-back, worst difference from sign-off
     - 0.16 ps
     - 0.28 ps
   * - Power in the window, total and logic
     - 89.237 mW, 33.143 mW
     - 79.702 mW, 27.558 mW
   * - Sequential, combinational, clock
     - 11.562, 17.513, 4.068 mW
     - 9.751, 14.603, 3.205 mW
   * - Whole run
     - 60.69 mW
     - 56.260 mW
   * - IR drop in the window, VDD and VSS
     - 1.396%, 0.820%
     - 1.164%, 0.991%
   * - SLVT share
     - 27.9%
     - 15.4%
   * - Cells after synthesis, placed, cell area
     - 50,043, 54,774, 8,323 um2
     - 48,169, 53,297, 8,132 um2
   * - Hold cells
     - 1,330 (861 at SRAM inputs)
     - not compared here

.. image:: ../doc/images/layout_1_3.png
   :width: 600
   :alt: Release 1.3's routed layout: bin buffer banks on the west, four
         weight macros with their lanes

Logic power rose by 20% for 13% more frequency, because the layout spends
the SLVT cap and more buffers on the shorter period. The worst IR node is
again a leaf buffer of an SRAM clock pin at a row end beside bank 1 of the
bin buffer (``clkbuf_leaf_68_clk`` at (40.554, 122.31), 9.77 mV), the
case traced below. The own checks pass: scan shift through 16 chains of
538 or 539 flops (8,620 flops), four-state, SLVT, clock tree, bench
figures, views' read-back, LEF pins (301 equal to release 1.0's) and
floorplan (bit-slice sites within 0.000 um of their plan).

Releases 1.0 to 1.2 were then rebuilt in the working tree with this
round's scripts (release 1.0 on the way to the LEF that the pin check
reads, then ``make build/eco/layout/final.odb build/power/layout/final.odb``).
Their final DEFs are byte-identical to runs/13's builds: sha256
3f4f84bf... (1.0), 7c7e2c06... (1.1) and dc3507fd... (1.2). Release 1.2's
hold stage settled in its first round, so the new padding in
``flow/settle.tcl`` did not run there. A dry run of ``make signoff``, whose
recipe calls make again and so runs for real, then signed off release 1.0
on the rebuilt layout before it was stopped in release 1.1's sign-off:
release 1.0 SIGNOFF PASS, 30 passed, its record equal in 17 of 17 figures.
The output of release 1.0's own checks in that run was not kept, and
releases 1.1 and 1.2 were not signed off this round.

Release 1.2's IR drop, runs/12 against runs/13
----------------------------------------------

Release 1.2's IR drop in the window fell from 1.535% (runs/12, commit
3f13908) to 1.164% (runs/13, commit 4284fe2) with no change to the grid.
Before release 1.3's IR is judged, both layouts were run through
``signoff run signoff/meq_power.toml --only power,ir`` again and compared.

The M1 and M2 rails are fed only by the via stacks to M9, which stand
where a rail crosses an M9 strap of its own net, every 7.56 um. Sign-off
feeds each net over its 32 M9 straps, so the drop that it reports is that
of the rails and stacks alone (0.33 mV on average in both layouts). A row
that starts at a macro's halo is fed from one side only, and its end can lie
up to a strap pitch from the first stack.

Both layouts have their worst node at the same place. It is on VDD at
``clkbuf_leaf_19_clk`` (40.662, 121.77), the west end of the rail shared by
rows 442 and 443 at the top of the core, beside bank 1's ``g_macro[2]`` of
the bin buffer. The clock pins of bank 1's three SRAMs lie on their east
edges at y = 121.78, and there are no rows between those macros. The tree
builder gives each SRAM clock pin a leaf buffer of its own, and all three
are legalized onto the first sites of these rows, with fillers around them.
Each draws 17 to 21 uW in the window, about 13 to 15 uW of it for switching
the SRAM clock wire every cycle, where the mean cell draws 0.06 uW. The VDD
strap over ``g_macro[2]`` (x 37.84 to 38.84 um) crosses no rail, so the
first VDD stack on this rail is at x = 45.55 um, 5.43 um from the row end.
The whole current of the three buffers runs along that length of 18 nm rail.

The two layouts are the same through detailed routing (equal DEFs). In
4284fe2 the hold stage found the clock pin of bank 1's ``g_macro[0]``
ahead of the mean of ``clk`` and put a clock buffer in front of it::

   macro u_bin_buffer.g_bank\[1\].g_macro\[0\].u_sram.u_macro: clock pin 27.6 ps before the mean of clk
   macro u_bin_buffer.g_bank\[1\].g_macro\[0\].u_sram.u_macro: BUFx12_ASAP7_75t_L added at the clock pin, now 5.3 ps before the mean

The buffer was placed 2 um west of the pin, over the macro, and the
legalizer moved it to (40.23, 122.04) in row 444, whose VDD rail is at
y = 122.31. The 30 um wire to ``g_macro[0]`` went with it.
``clkbuf_leaf_19_clk`` now drives only the new buffer, and its power fell
from 20.70 to 7.59 uW. The new buffer draws 20.62 uW from the next VDD
rail. Among the cells within 10 um of the node, this buffer is the only
difference between the layouts.

The static solve is linear, so we checked the cause directly. Sign-off's
own VDD script for 3f13908, with only the power of ``clkbuf_leaf_19_clk``
set to its 4284fe2 value, gives 8.15 mV at the node (0.691854 V, the 4284fe2
figure). The 4284fe2 script with 3f13908's power on that buffer and none on
the new one gives 10.75 mV (0.689254 V, the 3f13908 figure). The node
therefore sees about 139 ohm to the straps (2.60 mV for 18.7 uA), and the
rest of the layout, the 0.011 mW of added logic power included, plays no
part in the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3f13908 (runs/12)
     - 4284fe2 (runs/13)
   * - VDD drop, sign-off
     - 1.535% (10.75 mV)
     - 1.164% (8.15 mV)
   * - Worst node
     - VDD at ``clkbuf_leaf_19_clk`` (40.662, 121.77)
     - the same
   * - Rail end to first VDD stack
     - 5.43 um
     - 5.43 um
   * - Drop along the rail, in the stack
     - 8.2 mV, 2.5 mV
     - 6.2 mV, 1.9 mV
   * - Cells on the rail end (window power)
     - ``clkbuf_leaf_19_clk`` BUFx12 20.70 uW, ``clkbuf_leaf_40_clk`` BUFx12
       19.99 uW, ``clkbuf_leaf_41_clk`` BUFx8 17.17 uW
     - the same, with ``clkbuf_leaf_19_clk`` at 7.59 uW
   * - Cell power on the rail end
     - 57.9 uW
     - 44.7 uW
   * - Load of ``clkbuf_leaf_19_clk``
     - clock pin of bank 1 ``g_macro[0]``, 30 um away
     - ``clkbuf_macro_delay_9722`` (BUFx12, 20.62 uW, row 444)
   * - VSS drop, sign-off
     - 0.991% (6.94 mV)
     - 0.991% (6.94 mV)
   * - Window power, total and logic
     - 79.690 mW, 27.547 mW
     - 79.702 mW, 27.558 mW

Sign-off's items, ``--only power,ir`` on each final layout::

   3f13908  drop/VDD  1.5351 % (at most 3), 10.7 mV at clkbuf_leaf_19_clk (40.662, 121.77)
   3f13908  drop/VSS  0.99129 % (at most 3), 6.94 mV at _093317_ (209.79, 85.86)
   4284fe2  drop/VDD  1.1637 % (at most 3), 8.15 mV at clkbuf_leaf_19_clk (40.662, 121.77)
   4284fe2  drop/VSS  0.99143 % (at most 3), 6.94 mV at _093317_ (209.79, 85.86)

VSS is the same case in another place and did not change. Its worst node
is the lane 3 weight SRAM's leaf buffer ``clkbuf_leaf_54_clk`` (BUFx8,
17.17 uW) at the west end of the row segment beside that macro. The VSS
strap there stops short of the row, so the first VSS stack is 6.5 um away.
The worst VDD node outside the bin buffer's corner is of the same kind too,
5.55 mV at ``clkbuf_leaf_22_clk`` at the east end of a row beside lane 2's
weight SRAM.

The IR figure is therefore set by which SRAM clock drivers the legalizer
puts on the first sites of a row beside a macro, and by how far that row
end lies from its first stack. Moving one buffer to the next rail took it
from 1.535% to 1.164%, both within the 3% limit. A stack at every row end
beside a macro, or SRAM clock buffers kept a strap pitch inside the rows,
would bound it. Neither was tried.

3f13908 was rebuilt from synthesis (``make power-route`` and the GDS). Its
synthesis and every DEF up to detailed routing are byte-identical to
4284fe2's, and its logic power (27.547 mW) is that of the release run of
runs/12, whose layout was not kept. 4284fe2 was judged on the release's
final DEF (sha256 dc3507fd...), and its VDD voltages equal those of the
record run. Only ``power`` and ``ir`` were run on these layouts.
