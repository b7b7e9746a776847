Integration notes
=================

These notes are for placing ``meq`` in the modem top. The ports and
registers are in :doc:`interface`, the floorplan in :doc:`floorplan`.

Hand-off views
--------------

``make views`` writes every view into ``build/layout/`` from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``final.gds``
     - cells as instances; the SRAM macros are black boxes with no layout
       in the platform
   * - Abstract
     - ``meq.lef``
     - CLASS BLOCK, 244.944 x 124.740 um, signal pins on M4 and M5, VDD and
       VSS on M9
   * - Timing views
     - ``meq_ss.lib``, ``meq_ff.lib``
     - each written in a session with one corner loaded, from constraints
       without the port driving cell
   * - Netlist
     - ``final.v``
     - without taps and fill
   * - Parasitics
     - ``final.spef``
     - 
   * - Constraints
     - ``meq_abstract_ss.sdc``, ``meq_abstract_ff.sdc`` and
       ``constraints/meq_func.sdc``, ``constraints/meq_shift.sdc``
     - the block's own constraints by mode

Every figure that rests on the SRAM views is an estimate, because the
fakeram Liberty is typical only. The timing views carry that estimate into
the top.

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
425 ps left, and ``ahb_`` ports have 1.25 ns each way on ``hclk``. The mean
insertion delay of ``clk`` at the slow corner is about 260 ps, which the top
must allow for when it balances its own tree to the block's ports.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``, 538 or 539 flip-flops
each. ASAP7's scan flip-flop has only an inverted output, so the value at
``scan_out[i]`` is inverted once for each flip-flop that it has passed.

Resets
------

Both resets are synchronous and active low, and each must be released
synchronously to its own clock. At power-up both must be held low together
for at least eight ``hclk`` cycles. Either may later be pulsed alone, for any
length, and the block returns to a known handshake state. A transfer at the
port in the first cycle after a reset ends is captured.

Power
-----

VDD and VSS are M9 straps 1 um wide, each net at a pitch of 7.56 um. The top's grid
must land on them. On the workload of the testbench the block takes about
57 mW at the typical corner, 51 mW of it the SRAMs at the powers that the
specification gives. The static drop inside the block is 1.15% with ideal
supplies at its pins, so the top's own drop comes on top of that and must
stay within the rest of the 3% budget.
