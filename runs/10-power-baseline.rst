Power baseline of release 1.1
=============================

Release 1.2 must cut logic power while the block streams. Before any change
we measured release 1.1's final layout (build/eco/layout/final.def of
commit ab3c4c1, the same layout as runs/09) in the power window with the
variant configuration ``signoff/meq_eco_window.toml``::

   signoff run signoff/meq_eco_window.toml --only power,ir --out build/baseline/window

Power window
------------

The window is the steady part of the ``workload`` run, where input and
read-out overlap: from the first output symbol of the first block to the
last input bin of the last block. ``make power-window`` binds a probe into
the locked bench from outside and prints the clock edges that sample those
beats::

   WINDOW first_symbol_ns 32010.468 last_bin_ns 35932.556 symbols 1280 bins 1280

That is 3,922.088 ns, or 4,168 cycles, about four block periods of 1,024
cycles. The fill block (input only) and the drain block (read-out only) lie
outside it. ``signoff/window.toml`` holds the two times, and sign-off
confirms them::

   note: activity is counted from 32010.5 to 35932.6 ns of the run's 37212.8

Figures
-------

Both columns are sign-off's figures of the same layout at the typical
corner. The whole run is release 1.1's sign-off of runs/09.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Window
     - Whole run
   * - Total (``power_mw``)
     - 82.198
     - 56.489
   * - SRAMs (``macro_power_mw``)
     - 52.006
     - 51.044
   * - of them Liberty power of the ten macros
     - 31.006
     - 30.044
   * - of them the specification's added figures
     - 21.000
     - 21.000
   * - Logic (``power_mw - macro_power_mw``)
     - **30.192**
     - 5.445
   * - Clock
     - 3.522
     - 1.183
   * - Sequential
     - 11.515
     - 2.046
   * - Combinational
     - 15.154
     - 2.216
   * - Internal (all, SRAMs included)
     - 44.917
     - 31.527
   * - Switching (all)
     - 14.838
     - 2.458
   * - Leakage (all)
     - 1.443
     - 1.504
   * - Static IR drop
     - 1.103% (7.72 mV)
     - 1.103% (7.72 mV)

The specification's added figures are 3.0 mW for each of the four weight
macros and 1.5 mW for each of the six buffer banks, 21.0 mW in all. The
other 30 to 31 mW are the macros' own Liberty power, which changes little
between the window and the whole run because the fakeram views charge
mostly their clock pin. The integration notes had given all 51.0 mW as the
specification's figures, which was wrong.

The IR drop is the same in the window as over the whole run. The drop is
set by the current near the supply pins, which the SRAMs dominate, and the
logic's extra 24.7 mW in the window does not move the worst point.

Where the logic power goes
--------------------------

``scripts/power_by_unit.py`` splits sign-off's ``power/instances.tsv`` by
unit. Each unnamed cell goes to the unit of the registers that it drives,
found by walking the final netlist forward to the first registers::

   python3 scripts/power_by_unit.py build/eco/layout/final.v build/baseline/window/power/instances.tsv

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Flip-flops (8,628, almost all SDFHx1)
     - 11.515
   * - Lanes 0 to 3, combinational logic
     - 10.399
   * - Clock tree buffers and nets (511 buffers)
     - 3.232
   * - Lanes 0 to 3, setup repair buffers
     - 2.409
   * - Derotator, combinational logic
     - 1.175
   * - Other logic (ports, unattributed)
     - 0.469
   * - Clock gates (62)
     - 0.290
   * - Slicer, combinational logic
     - 0.247
   * - Hold cells (1,152)
     - 0.196
   * - Rest (repair buffers outside the lanes, bin buffer, loop filter, host, link)
     - 0.260
   * - Logic in all
     - 30.192

A flip-flop that is clocked in every cycle and holds its value costs about
1.33 uW (the clock pin's internal energy at 1.0625 GHz), and one that loads
new data in every cycle 2 to 3 uW. The window's activity shows which
groups are clocked far more often than they load:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flip-flops
     - Clocked in cycles
     - Output changes per edge
   * - Lanes' updated column
     - 512
     - 98%
     - 0.16
   * - Lanes' detector block sum
     - 188
     - 98%
     - 0.07
   * - Slicer's symbol hold
     - 80
     - 98%
     - 0.12
   * - Derotator phase
     - 64
     - 98%
     - 0.06
   * - Bin buffer input register
     - 96
     - 100%
     - 0.24

The lanes' product, sum and rounding registers are clocked in 98% of cycles
and change at 0.3 to 0.45 of edges: at L = 4 they work in every cycle.

The router reads the same window's activity (``make power-activity`` runs
the locked bench's workload on a netlist and writes SAIF for the window
alone). On release 1.1's final layout it gave 30.6 mW of logic with the
router's SPEF, 1.3% above sign-off.

A fresh layout of release 1.1's function, with the flow of release 1.0 and
no change, gave 30.574 mW of logic in the window (``signoff run
signoff/meq_power.toml -D layout=route0 --only power``): 0.4 mW more than
the ECO layout, all of it combinational (15.41 against 15.15 mW).

Target
------

Logic power in the window must be at least 10% below 30.192 mW, so at most
27.17 mW. That is the goal on ``power_mw - macro_power_mw`` in
``signoff/meq_power.toml``. The whole-run power must stay at or below
release 1.1's 56.4888 mW (``runs/signoff.csv``), the goal of
``signoff/meq_power_whole.toml``.
