ECO 1: stream mask and hold margin (release 1.1)
================================================

Release 1.1 is one ECO on release 1.0's routed database. It adds the stream
mask of CONFIG[23:20], reports a COMMIT that meets the start of a compute
reset as dropped, and raises FF hold to at least 6 ps in both modes. The
outline, the pins and the place of every cell of release 1.0 are kept, so
the top keeps its floorplan.

Method
------

Release 1.0's sources and scripts are untouched, so ``make`` still rebuilds
1.0 and its database. The RTL and bench change is ``eco/release_1_1.patch``,
which ``make`` applies to a copy under ``build/eco/src``. The layout change
is three stages on 1.0's database before fill (``build/layout/eco.odb``):

* ``eco/edit.tcl`` finds the registers, ports and port buffers by name and
  adds the logic of the change: 12 scan flip-flops (the mask in the host
  registers, in the holding copy and in the working copy) and 54 gates. The
  error register of the slicer loads zero for a masked stream through an AND
  gate at each of its 20 data inputs. Every cell of 1.0 is locked while the
  edit's cells are legalized and routed.
* Sign-off extracts the edited layout (``signoff run ... --only
  parasitics``), and ``eco/hold.tcl`` times it on those files, one a corner,
  and pads only the ends under 7 ps with delay cells, moving and resizing
  nothing.
* ``flow/final.tcl`` fills the layout again and connects the supplies, as in
  release 1.0.

The new flip-flops join the scan chains in their own clock's part, the hclk
ones ahead of the lockup latch and the clk ones never last. The eight chains
of 538 flip-flops each take one or two, the others at most one, at the
links that keep the new scan wires shortest (1.0 to 49.1 um of link each).
The chain file is written again as ``build/eco/layout/scan_chains.tsv``.
Each new flip-flop hangs on the clock net of a register of its group.

Synthesis of the patched RTL, which sign-off's equivalence check compares
with the final netlist, is built like release 1.0's: the release's synthesis
runs again and records how it built each operator, and the patched RTL is
built so (178 of 182 operators alike). A first sign-off of the ECO against a
plain synthesis of the patched RTL left 124 registers of the lanes' update
products undecided, because the two syntheses had built those multipliers
differently. The release synthesis run again gives 1.0's netlist byte for
byte, which the Makefile checks.

Targets
-------

* Hold at FF in both modes of at least 6 ps, as derived in
  :doc:`../doc/integration` (Hold margin for flat timing). The hold stage
  pads to 7 ps, 1 ps over the target for its own new wires.
* At most 250 cells added, half a percent of the 50,000 planned cells. The
  function needs 66, and the hold stage found 123 ends under 7 ps on
  sign-off's parasitics of the edited layout, each of which a delay cell or
  two can mend.
* Every other limit of release 1.0 holds: setup, the SLVT share, the clock
  tree budget, IR drop, and the outline and pins (``[frozen]``).

Both targets stand as goals in ``signoff/meq_eco.toml``, which includes the
same locked limits as release 1.0.

What the ECO did
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - What they are
   * - Edit
     - 66
     - 12 SDFHx1 (CONFIG[23:20], ``cfg_hold[92:89]``, ``cfg[92:89]``), 20
       AND2 error gates, the mask select (2 AO22x1, 2 AO22x2, 2 inverters),
       the host's write, read-back and reset logic and the working copy's
       reset (AND5, 2 AND2, 7 inverters, 4 AOI22, 8 NOR2, 4 AO21) and the
       weight-write report (NOR3, OR2)
   * - Hold
     - 116
     - 112 HB1xp67 and 4 HB2xp67 on the 123 ends that sign-off's parasitics
       put under 7 ps
   * - Total
     - 182
     - none of release 1.0's cells moved, resized or removed; 368 nets
       rerouted

The edit left hold at -7.2 ps at FF on sign-off's parasitics (the hold
stage's log before repair, and a report of the edited layout on the same
files):

.. code-block:: text

   u_host.stream_mask[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  162.87  155.70   -7.17 (VIOLATED)
   u_host.stream_mask[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  162.75  157.36   -5.39 (VIOLATED)
   u_link.cfg[92]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)       164.21  163.09   -1.11 (VIOLATED)
   g_lane[2].u_lane.u_weights.u_macro/wd_in[93] (fakeram_256x128)  206.56  208.97    2.41 (MET)

The new ends are the mask registers' own hold loop through their next-state
gates, and two scan links between neighbouring flip-flops. The rest are
release 1.0's ends between 2.4 and 7 ps, most of them at the weight macros'
data inputs (62 macro pins, 8 scan inputs and 53 other ends at FF in the
shift mode). The hold stage padded them to 7 ps and the router reported no
overflow and no violation after the routed edit.

Sign-off of the ECO
-------------------

The first whole sign-off of ``signoff/meq_eco.toml`` was made from the
working tree before commit 4c3d093, with a plain synthesis of the patched
RTL as ``files.synth``. Every layout and timing check passed, and the
equivalence check failed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 500 s
   PASS  slack        36 of 36 items passed, 572 s
   ERROR equiv        5 of 6 items passed, 1292 s
           error registers: 124 of 8637 registers' next states are undecided:
           g_lane[0].u_lane.update_ii[10], ... and 119 more
   SIGNOFF FAIL meq_eco (not signed off): 28 passed; failed: equiv, record

The 124 registers are the four weight-update products (error times sample)
of every lane. The RTL of the lanes is unchanged, but a fresh synthesis of
the patched RTL built those products differently from release 1.0's, whose
cells the layout keeps, and the check's solver could not match the two
multipliers. We made two further attempts:

* Synthesis like the release's (commit 4c3d093). The release's synthesis
  runs again, gives 1.0's netlist byte for byte, and records how it built
  each operator, and the patched RTL is built the same way. 178 of 182
  operators followed the record. The four that did not are lane 0's update
  products, whose error operand is loaded straight from the slicer's error
  register, the register that the mask changes. Equivalence then left 72
  registers undecided, all in lane 0 (``--only equiv``, 740 s).
* The same with ``patience = 4``, which gave the solver 40 minutes in place
  of 10. It still left the same 72 undecided (2,515 s).

An equivalence run of our own tool on the ECO's netlist against the patched
RTL, guided by the stages of the ECO's synthesis, ran out of its 30-minute
budget without a verdict, so it decides nothing either.

The miss stands in ``signoff/pending``. What stands beside it is that the
layout of the lanes is release 1.0's: ``make eco-lane-cones`` holds the
fan-in cone of each of the 5,331 lane registers in the ECO's final netlist
to that in release 1.0's final netlist, cell for cell with buffers and
delay cells looked through, and all are equal. Release 1.0's sign-off
proved those cones against its synthesis, and the ECO's own ``rtl`` check
passes (its 1,377 multiplier points rest on 20,000 random cycles). This is
an argument across two runs, not one proof, so release 1.1 is not signed
off.

The run with ``--record`` (commit e5b16e9, before ``signoff/pending`` held
the row) wrote the ECO's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 138 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR equiv        5 of 6 items passed, 1230 s
           error registers: 72 of 8637 registers' next states are undecided
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8090.7 wire_length_um=5.1601e+05 power_mw=56.489
            setup_slack_ns=0.026099 hold_slack_ns=0.007
   SIGNOFF FAIL meq_eco (not signed off): 29 passed; failed: equiv

Before and after
----------------

Both columns come from sign-off in the clean-clone run of runs/08 (commit
4d8da9f), whose final DEFs are byte-identical to those of the runs above and
of runs/06.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func SS / FF
     - +26.1 / +218.3 ps
     - +26.1 / +217.1 ps
   * - Setup, shift SS
     - +4.71 ns
     - +4.71 ns
   * - Hold, func SS / FF
     - +27.4 / +2.4 ps
     - +27.4 / +7.0 ps
   * - Hold, shift SS / FF
     - +23.2 / +2.4 ps
     - +26.1 / +7.0 ps
   * - SLVT share
     - 22.9%
     - 22.8%
   * - Placed cells
     - 52,100
     - 52,282
   * - Cell area
     - 8,074.6 um2
     - 8,090.7 um2
   * - Wire length
     - 514,316 um
     - 516,010 um
   * - Power (typical, workload)
     - 56.48 mW
     - 56.49 mW
   * - Static IR drop
     - 1.10%
     - 1.10%
   * - Clock skew, own budget of 47 ps
     - 38.3 ps
     - 38.3 ps
   * - Router DRC, overflow
     - 0, 0
     - 0, 0

The ECO's own checks pass: scan shift through all 16 chains (8,628 flops),
the four-state check on the patched RTL, SLVT, the clock tree budget, the
bench figures, the read-back of the views (pins on their edges and layers,
bin_ setup margin 314.3 ps and sym_ 349.4 ps at SS, hold margins 26.0 and
28.8 ps at FF), the LEF pins against release 1.0 (301 pins equal), the lane
cones and the floorplan check. The read-back's func setup is +19.9 ps, as
for release 1.0, for the reason given in the integration notes.

.. image:: ../doc/images/eco.png
   :width: 900
   :alt: Release 1.1 over the macros: the edit's cells in green (host
         registers at the north, mask select and error gates near the
         slicer at the east), the hold cells in yellow beside the weight
         macros' pins

Not run or not settled
----------------------

* Equivalence of lane 0's update products, above.
* The hold cells' nets were routed after sign-off's extraction, so the
  7 ps target rested on estimates for them. Sign-off then measured 7.0 ps,
  so the 1 ps allowance was not needed.
* The scan enable tree gained 12 pins. Its figures for release 1.1 are in
  the integration notes; no timing check covers it, as for release 1.0.
