First whole sign-off
====================

The first whole run of the sign-off command was made on the layout built at
commit c696f5f (clock tree, routing, ECO, fill and GDS by ``make views``).
It gave SIGNOFF FAIL with 25 checks passed and five failed.

.. code-block:: text

   ERROR mutants      with no mutant on, run test=workload of meq_tb does not
                      pass on the RTL as Yosys reads it ... streams 1 to 3 zero
   FAIL  crossings    stage 1 of 2 (u_host.u_handshake.u_sync_far_flag.stage1)
                      must feed one flip-flop of its own clock and nothing else,
                      and feeds scan_lockup_1
   FAIL  electrical   1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  drc          rule/M7.W.2: 199 of 'Max. horizontal width of M7 : 640nm'
   ERROR record       no runs/signoff.csv yet

Causes and fixes
----------------

* Mutants. The harness netlist, which the check builds from the RTL, failed
  in Verilator and passed in the four-state simulator. The write of one
  weight into the lane's 128-bit column used a variable part-select. It is
  read into a shift by a negative amount, and Verilator 5.046 returns such
  a select unshifted, so streams 1 to 3 of every updated column were zero.
  The lane now writes through constant part-selects (commit a77120b). The
  harness built from the new RTL passes all seven runs.
* Crossings. The far-flag synchronizer's first stage was the last hclk flop
  of chain 1, so it also fed the lockup latch. The stitcher now moves a
  first stage away from a change of domain (commit 7b8c049).
* Electrical. ``buffer_ports`` left ``scan_in[0]`` meeting a scan flop
  directly. The clock tree stage now checks every signal port and buffers a
  bare one (commit a77120b).
* DRC. The power grid's stacks from M9 down to the macros' M4 pins were as
  wide as the 1 um M9 strap, which left M7 pads over the 640 nm width rule
  along one strap over weight macro 2. They are now kept to four columns,
  like the stacks to the rails (commit a77120b).
* Record. The next whole run records ``runs/signoff.csv``.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +47.9 / +159.0 / +214.6 ps
   * - Hold slack, SS / FF
     - +12.9 / +6.6 ps
   * - Clock skew, latency at SS
     - 29.0 ps, 258.7 ps
   * - Static IR drop
     - 1.19% (8.3 mV), an estimate from the SRAM powers in the limits
   * - Power on the workload
     - 56.7 mW, of which 51.0 mW the macros (estimate)
   * - Placed cells, utilization
     - 57,410, 56.5%
   * - Die
     - 244.9 x 124.7 um (30,554 um2)
   * - Wire length
     - 522,890 um on M2 to M7

Not run in this record: the project's own checks on the final layout, which
followed with the next layout.
