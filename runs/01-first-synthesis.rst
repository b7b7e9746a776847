First synthesis
===============

The first synthesis of the full RTL ran at commit 503f8ba with
``make synth``: slow-corner LVT and SLVT libraries, the ``func``
constraints, every register kept by name and polarity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 47,650 (plus 10 macros)
   * - Flip-flops
     - 8,616
   * - Clock gates
     - 62
   * - Full adders (FAx1)
     - 5,788
   * - Cell area, macros included
     - 14,560 um2
   * - SLVT share
     - 18.6%
   * - Worst slack, ideal clocks, no wires
     - -57.5 ps (TNS -3,126 ps)

The worst path runs from the mu field of the compute configuration
(``u_link.cfg[11]``) into the rounding register of lane 2's update. The lane
multipliers follow within 30 ps.

Lane count
----------

The plan asks for counts at L = 3, 4 and 6 at the first synthesis and keeps
the L whose placed count comes nearest 50,000. Only the L = 4 schedule is
written, so the other two counts were not taken. At L = 4 the placed count
is 50,538 (run 02), 1% from the target, and L stays at 4. This is recorded as
not done rather than decided by a count.

Adder mapping
-------------

The kit's full adders stay allowed, and synthesis uses them where they pay.
With FAx1, HAxp5 and MAJx2 barred, the same RTL gave 63,368 cells and
16,078 um2 against 47,963 cells and 14,554 um2, with no consistent gain in
slack. We did not try a resynthesis with multi-output cell mapping after
placement (see the article on OpenROAD resynthesis, section "Mapping
multi-output cells in OpenROAD with mockturtle").
