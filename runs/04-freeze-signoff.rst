Whole sign-off at RTL freeze
============================

The layout was built with ``make views`` at commit d06c87b, which holds the
frozen RTL and outline, and the whole sign-off run was made on it with
``signoff run signoff/meq.toml --record``. It gave **SIGNOFF PASS**, 29
checks passed and four not applicable (no frozen start, no antenna rules in
the kit, no committed views to compare, no hardened sub-block). The run took
20 minutes.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks on the same layout (``make own-checks`` with the
final netlist and DEF) passed except the clock tree budget:

.. code-block:: text

   SCAN CHECK PASS (16 chains, 8616 flops)
   XPROP CHECK PASS
   SLVT CHECK PASS (27.7% of cells, limit 28%)
   clk            229.9          282.0    300  52.1     47  MISS skew
   FIGURES CHECK PASS
   floorplan check: 0 misses (slice plan worst 0.000 um)

The miss is between the earliest SRAM clock pin (a bin buffer macro of bank
B at 229.9 ps) and the latest register (282.0 ps). Sign-off's own skew
figure, which counts registers only, is 32.6 ps. It stays open in
``signoff/pending``, so the block is not signed off.

Between the first whole run and this one
----------------------------------------

Three more faults were mended on the way (runs/03 lists the first five):

* A second first stage of a synchronizer ended up in front of a lockup
  latch after the first fix of the stitcher, and the crossing check failed
  again. The stitcher now swaps with the nearest flop that is not a first
  stage (commit 56b3ced).
* The clock tree stage had buffered ``scan_in[0]``, and a later setup repair
  removed the buffer, so the electrical check failed again. Port buffers
  are kept from the clock tree on (commit 14cb94c), and the SLVT cap swap
  leaves them alone (commit 40902a3).
* The survivor that held the AHB read data phase at 1 is killed by a check
  of ``ahb_hrdata`` in every ``hclk`` cycle (commit 56b3ced).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/03 (c696f5f)
     - This run (d06c87b)
   * - Setup slack, func SS / TT / FF (ps)
     - +47.9 / +159.0 / +214.6
     - +19.1 / +154.3 / +210.7
   * - Setup slack, shift SS (ns)
     - +4.87
     - +4.88
   * - Hold slack, SS / FF (ps)
     - +12.9 / +6.6
     - +28.0 / +7.4
   * - Clock skew (registers), latency, slew at TT
     - 29.0 ps, 258.7 ps, 42.9 ps
     - 32.6 ps, 260.4 ps, 39.3 ps
   * - Static IR drop (estimate)
     - 1.19%
     - 1.15% (8.1 mV)
   * - Power on the workload (estimate)
     - 56.7 mW
     - 56.7 mW, 51.0 mW of it the SRAMs
   * - Logic cells, placed cells
     - 47,502, 57,410
     - 47,502, 57,964
   * - Utilization
     - 56.5%
     - 56.7%
   * - DRC, router violations
     - 199 (M7.W.2), 0
     - 0, 0
   * - Wire length
     - 522,890 um
     - 522,824 um

The SRAM timing views are typical only, so every path through a macro, the
power and the IR drop are estimates. The main figures are in
``runs/signoff.csv``, written by this run.

Clock skew attempts
-------------------

Two changes to how the clock tree stage taps the SRAM clock pins were tried
on this layout and not kept. The first aimed each macro at the middle of the
registers' arrival spread instead of their mean and added the leaf buffer's
output net as a candidate tap; the second aimed three quarters up the
spread. In both runs every macro chose the same tap as before, the routed
layout was the same, and the check still read 52.1 ps. The early pin is fed
one level above its leaf, and the next later tap lands further from the
target in the placement estimate than after routing. Moving it needs a
later tap or a slower macro clock buffer, which was not tried.

Repeat at the landed commit
---------------------------

The whole run was repeated with ``--record`` at commit 0f67603, after the
bench gained the one-cycle ``hresetn`` case and the router's own commands
moved into the tool hooks. The final DEF was byte for byte the same, the run
gave SIGNOFF PASS with the same 29 checks, and ``runs/signoff.csv`` did not
change. The own clock tree check still reads 52.1 ps.
