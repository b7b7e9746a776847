Release 1.0
===========

The release run was made on a fresh clone of commit c4ed604, with its build
folder empty, by one ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt
every level from the RTL (synthesis, the layout stages, the hand-off views
and the pictures), ran the sign-off command with the release bars and then
the own checks and the floorplan check. It took 29 minutes 23 seconds, about
20 of them in the sign-off command.

A first attempt gave the command both ``--release`` and ``--record`` and
was refused after the build (``CI and releases compare figures with the
record; write it in a run of your own``). The clone and its build folder
were then deleted, and the run above started again from a new clone.

Summary
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 88 s
   PASS  crossings    6 of 6 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  lvs          7 of 7 items passed, 584 s
   PASS  clocks       16 of 16 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SCAN CHECK PASS (16 chains, 8616 flops)
   XPROP CHECK PASS
   SLVT CHECK PASS (22.9% of cells, limit 28%)
   CLOCK TREE CHECK PASS
   FIGURES CHECK PASS
   CHECK VIEWS PASS
   0 misses

The ``record`` check compared the run's figures with ``runs/signoff.csv``
from runs/05 and found all 17 equal. The final DEF of the clone is
byte-identical to that of runs/05 (commit 1d16c79), since the commits
between them change only documents, run records, pictures, the tool README
and ``signoff/pending``.

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - Line of the README's table
     - README (runs/05)
     - This run
   * - Setup at SS
     - +26.1 ps (func); shift +4.71 ns
     - +26.1 ps; +4.71 ns
   * - Hold at SS and FF
     - +2.4 ps (FF), +27.4 ps (SS), both modes
     - +2.4 ps (func and shift FF), +27.4 ps (func SS), +23.2 ps (shift SS)
   * - Latency
     - 1,076 cycles
     - 1,076 cycles
   * - Throughput
     - 4 cycles between symbols
     - 4 cycles
   * - Phase loop
     - 31 cycles (RTL assertion)
     - the assertion held in every bench run
   * - SLVT share
     - 22.9%
     - 22.9%
   * - Starting utilization, outline
     - 53.0%, 2.0:1 (runs/02)
     - not measured again; die 244.944 x 124.740 um, the frozen outline
   * - Static IR drop
     - 1.10%
     - 1.10%
   * - Placed cells
     - 47,502 logic; 52,100 placed; 1,036 hold cells
     - 47,502; 52,100; 1,036
   * - Slice plan
     - 5,331 registers, worst 0.000 um
     - 5,331, worst 0.000 um
   * - Scan
     - 16 chains of 538 or 539 flops, shift passes
     - the same
   * - Clock skew, own budget
     - 38.3 ps
     - 38.3 ps

The README's "Placed cells (about 50,000)" line reads 4% over the
specification. The SS hold line of the README gives the functional mode,
and the shift mode reads +23.2 ps there.

The commits after c4ed604 change documents, run records and two comments,
one of them in ``flow/settings.tcl``. That comment makes every layout stage
run again, and the rebuild through the final stage gave a byte-identical
final DEF.

Hand-off views read back
------------------------

``make check-views`` ran as an own check on the views of this run:

.. code-block:: text

   PINS (meq, BLOCK, 244.944 x 124.740 um)
     edge   layer  ports  on edge  on layer
     north  M5        86       86        86
     west   M4        98       98        98
     east   M4        82       82        82
     south  M5        33       33        33
     netlist 299, LEF 299, SS model 299, FF model 299, plan 299
   SETUP AT SS (clk 941 ps, uncertainty 28 ps, L 210.8 ps at an ideal edge, outputs at 4 fF)
     bin_ setup                 375 ps     98      314.3  bin_data[85]     met
     sym_ clock to output       425 ps     82      349.4  sym_data[9]      met
   HOLD AT FF (clk 941 ps, uncertainty 8 ps, L 126.0 ps at an ideal edge, outputs at 4 fF)
     bin_ hold                    0 ps     98       26.0  bin_data[16]     met
     sym_ clock to output         0 ps     82       28.8  sym_data[16]     met
   SLACK OF THE READ-BACK NETLIST, SPEF AND SDC AT SS (ps)
     func  setup     19.90  hold   27.42
     shift setup   4713.72  hold   23.67
   CHECK VIEWS PASS

The LEF, both Liberty models, the netlist, the SPEF and both mode SDCs were
read in one fresh session of the router. The GDS was only checked to
exist, and DRC and LVS of the sign-off command read it. Arcs and slacks that
pass through an SRAM rest on its typical-only view and are estimates. No
port arc passes a macro.

Open items
----------

``signoff/pending`` is empty. The open items that stay are listed in
doc/integration.rst: the SRAM views are typical only, only L = 4 is built,
a second reset close to the end of a flag handshake is untested, and four
mutants survive for the reasons in doc/verification.rst.
