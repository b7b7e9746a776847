Verification
============

We verify ``meq`` with one self-checking testbench, ``tb/meq_tb.sv``, and a
bit-exact reference model, ``tb/meq_model_pkg.sv``. Both were written from
:doc:`specification` and :doc:`interface` alone, by someone other than the
author of the RTL, and the bench sees the design only at its ports. The bench
drives the bin port and the AHB-Lite slave, predicts every output cycle from
the model, and compares ``sym_valid``, ``sym_sob`` and ``sym_data`` in every
``clk`` cycle after the first reset. ``tb/meq_tb.f`` lists the files for
simulation.

A run is chosen with ``+test=NAME`` and takes ``+seed=N`` (default 1) and
``+period_ns=T`` for ``clk``. It passes when its last line is ``BENCH PASS``.

Release 1.1's bench adds three checks that look inside the design. They are
bound from their own files in ``tb/`` and judge the reset handshakes, the
lanes' combiner clock gates and the weight macros (see Checks inside the
design below). The patched ``tb/meq_tb.f`` lists them, so ``make eco-sim``
and CI run them. Sign-off's bench also runs on netlists, where these names do
not exist, so ``eco/design.json`` gives it the port-level bench alone.

From release 1.2 on, ``tb/`` holds release 1.1's sign-off bench as the
locked copies (``tb/meq_tb.sv``, ``tb/meq_model_pkg.sv`` and the models),
with the checks inside the design beside it, and ``rtl/`` the newest RTL.
Release 1.2's bench is release 1.1's twelve runs (``design.json``), with
the checks inside the design in ``make power-sim`` and CI. Release 1.0 keeps
its own bench and RTL in ``releases/1.0/``, which its sign-off, planted
faults (``tests/faults/release_1_0/``) and ``make sim`` use, and release
1.1's sources are that tree with its patch applied.

Testbench
---------

The bench has these parts:

* ``clk`` takes its period from ``+period_ns``. ``hclk`` runs at 2.5 ns with a
  start offset from the seed, so the two clocks drift through every phase at
  the non-integer ratio. At power-up both resets are held low together for
  ten ``hclk`` cycles and released in an order that the seed picks.
* The bin port is driven from a schedule of port cycles. Stimulus comes from a
  channel model of the line-of-sight link: the four streams pass through
  H[a][c] = (-j)^(ac) / 2 scaled by 1.6, each antenna then gets its own phase,
  a phase slope across the bins and a few LSB of noise, and the result is
  rounded and saturated to 12 bits. The matching equalizer has
  W[c][a] = 20,480 j^(ac), which puts the streams on the constellation levels.
* The AHB-Lite master issues pipelined transfers and holds an address phase
  through a wait state. ``ahb_hready`` is the slave's ``ahb_hreadyout``, as
  from an interconnect with one slave, except that the bench can stall it for
  one cycle to stand for another slave's wait state.
* On the compute side the bench applies the framing rules of the
  specification to what is at the port in each cycle. It keeps the accepted
  blocks, the bins stored in each, the dropped bins and the refused starts.
* At the read-out start of every accepted block the model computes the whole
  block, and the bench files the expected symbols of bin k under port cycle
  s + 1,076 + 4k. Every other cycle must show ``sym_valid``, ``sym_sob`` and
  ``sym_data`` at zero.

After a ``rst_n`` edge the outputs are not judged for two cycles, the time
that the registered reset takes to reach them. Nothing is judged before the
first reset.

Reference model
---------------

The model is a class that holds the weight store, the loop state and the
sine table, which it computes from the formula of the specification. Its
``run_block`` takes the configuration in force and the stored bins of one
block and, for every valid bin in slot order, derotates the four antennas,
forms the four stream sums, slices them, forms the errors, sets the errors
of masked streams (CONFIG[23:20]) to zero, adds the error energy and the
detector terms and, with adaptation on, writes back the column updates. A
masked stream's symbols are formed as before. After the last slot it runs
the loop filters and loads the next start phases. Every rounding and
saturation point is the one named in the specification, and all sums are
kept in 64-bit integers.

The model can run block by block because a configuration is copied, and a
host column written, only in an idle cycle of the datapath. The bench
therefore has to know which block each host request lands in. For every APPLY or COMMIT it keeps the
earliest and latest cycle in which the compute side can serve it, from the
cycle in which the write completed, an arrival bound of 40 ``clk`` cycles
(150 for the automatic apply after a reset) and the busy windows of the
accepted blocks. The request is applied to the model before the first
read-out that starts after the latest cycle. A read-out start or a reset that
falls inside such a window fails the run as a fault of the test, so every run
keeps its commands clear of block boundaries. A STATUS read that shows the
pending bit clear ends the window early.

Only ``reset_after_handshake`` puts resets inside such windows on purpose.
There a column write that meets ``rst_n`` is resolved by STATUS bit 4. A
write that is not reported dropped must have landed. A write that is
reported dropped may still have landed, because the compute side can write
it in the cycle in which its reset begins. For such a write the bench runs
the model of the next block twice, once with the old and once with the
written column, and the symbols must follow one of the two predictions
throughout the block. The bench then keeps that model and its snapshot. A
write that meets ``hresetn`` leaves its column unknown until the bench
writes it again. An automatic apply that meets a reset needs no resolution,
because a compute reset clears the copy and after ``hresetn`` the next
automatic apply copies the same reset values.

Each column of the weight store is marked as written when a host write
lands. A read-out that would use a column that the bench never wrote, or one
that a compute reset may have left half adapted, fails the run. This keeps
the runs valid in gate-level simulation, where the memories start random.

The model gives one snapshot record per block end: the block count, the
error energy, the four start phases, and the drop counters sampled 64 cycles
before and after the block end. A status read latches SNAP_BLOCKS and reads
the other four words back to back. The five words must match one record
that can be visible at that time, with each counter inside its sampled
range, so a torn read fails.

Before the RTL existed we checked the model against the worked examples of
the specification (both slicer examples, the table entries T[0] = 13,
T[127] = 2,887, T[128] = 2,904 and T[255] = 4,095, and the full-scale sample
at 45 degrees, which gives -2,896), and against a second implementation
written separately in Python on three random blocks with adaptation and the
loop on. The symbols, energies, detector sums, start phases and final weights
agreed bit for bit. That script was a one-off check and is not kept.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Weights for all 256 bins, then five blocks back to back at full
       pacing, 64-QAM (fields 2 and 3), adaptation and the phase loops on, phase
       slopes and a slow phase drift on every antenna
     - Every symbol cycle; a snapshot after each block and an exact one at
       the end; the spacing of symbols within a block and the latency from a
       start to its first symbol
     - Throughput and latency, R3, activity for power
   * - ``host``
     - An apply and a column write with no traffic; all-ones and all-zeros to
       every writable register; every ERROR case; IDLE, BUSY, unselected and
       stalled transfers; then five short blocks with a new configuration and
       a column write in each block and a refused start between blocks
     - Apply and write complete within 60 ``hclk`` cycles when idle; unused
       bits read 0; every ERROR takes two cycles and changes nothing; pending
       bits; each block's symbols with the configuration and weights that
       landed before it; snapshots read continuously while the counters move
     - R6, R7, R11, R14, S4 and the ordering table of :doc:`interface`
   * - ``framing``
     - Stray bins before any start; a full block with two bins in the gap; a
       100-bin block with two late bins; a start 16 cycles early; a 300-bin
       block; a start 556 cycles early; a block at random pacing of 1 to 4
       cycles; random ``bin_sob`` and data while ``bin_valid`` is low
     - Symbols and idle slots of every block, six blocks read out, 561
       dropped bins and 2 refused starts in the snapshot
     - R9, S2 and the framing rules
   * - ``numerics``
     - 64 bins with weights of -2,048 on the diagonal (bins 0 to 31), the
       same with a unit imaginary part (32 to 47) and random weights (48 to
       63); inputs solved so that the derotated samples hit exact ties and
       decision boundaries; four blocks that rotate QPSK, 16-QAM and both
       64-QAM codes through the streams; two blocks of full-scale corner
       samples with phase slopes that cross 45, 135, 225 and 315 degrees;
       adaptation with m = 0 and then m = 31, and a last block that reads the
       adapted weights. 655 of the 768 targets are reached exactly, the rest
       by the nearest sample
     - Every symbol; the largest derotated component reaches 2,896
     - R4, R5, R15
   * - ``phase``
     - 64-bin blocks at 16-QAM with the loop on and adaptation off, and a
       phase step of about 10 to 13 degrees on each antenna in turn
     - Every symbol; each block's snapshot; the error energy rises at the
       step and falls in each of the next two blocks
     - R2
   * - ``reset_compute``
     - ``rst_n`` held low for 100 cycles during a read-out and incoming
       bins, with a column write pending; a start in the first cycle after
       ``rst_n`` rises; one-cycle ``rst_n`` pulses at four phases of ``hclk``
       after a completed and adapted write; a one-cycle pulse with an apply
       and a write pending; a one-cycle pulse ten cycles after the last slot
       of a block is read, while the loop filters run
     - STATUS during the reset (0x15) and after it; APPLY and COMMIT end in
       ERROR while the compute domain is in reset; the first start refused
       and its 16 bins counted; the dropped column not written; adapted
       values not replaced by a replayed write; both dropped bits set and
       cleared by writing 1; the loop-bound assertion stays quiet across the
       last pulse, and the next block runs from phase 0
     - R8, S1, S3, S5
   * - ``reset_host``
     - ``hresetn`` held low for about ten cycles during a read-out with a column
       write pending, a write while ``hresetn`` is low, a write in the first
       ``hclk`` cycle after it rises, an APPLY and a COMMIT right after
     - The write during reset is ignored and the first-cycle write is
       served; registers read their reset values; the snapshot reads zero;
       no dropped bit; the APPLY ends in ERROR and the COMMIT is queued and
       lands; the datapath finishes its block on the old configuration and
       takes the reset values from the next block; the pending column is not
       written. Then three one-cycle ``hresetn`` pulses, each with a transfer
       in the first ``hclk`` cycle after it: with a column write pending, a
       STATUS read shows the pending bit clear; with a column write pending,
       a COMMIT ends OKAY and is queued (STATUS 0x3) and writes the staging
       registers' reset values; with nothing pending, an APPLY ends in ERROR
       because the automatic apply is pending, and nothing changes
     - R8, S1, S3, S5
   * - ``reset_both``
     - Three times during a read-out and incoming bins, with a column write
       pending: both resets asserted within one ``hclk`` cycle and released
       together, with a write while both are low; ``hresetn`` then
       ``rst_n``, with ``hresetn`` released first; ``rst_n`` then
       ``hresetn``, with ``rst_n`` released first. A start in the first
       ``clk`` cycle after each ``rst_n`` release, an AHB write in the first
       ``hclk`` cycle after each ``hresetn`` release, and starts in the
       ``clk`` cycles around the later ``hresetn`` release
     - The first-cycle writes are served and the write during reset is
       ignored; registers read their reset values and the snapshot reads
       zero; STATUS shows the automatic apply pending and no dropped bit, and
       reads 0x05 while only the compute side is in reset and in the first
       ``hclk`` cycle after ``rst_n`` rises; APPLY and COMMIT end in ERROR in
       that window, a COMMIT in the second ``hclk`` cycle after ``rst_n``
       rises and in the third after ``hresetn`` rises last, and an APPLY
       while the automatic one is pending; the pending columns are not
       written; after each restart one block runs on the reset configuration
       with exact counters (16 dropped bins and 1 refused start, or 21 and 6),
       then a block on a written one
     - R8, S3, S5
   * - ``drop_saturation``
     - 75 blocks back to back, each with four stored bins, then up to 927
       refused starts or plain dropped bins that stay 65 cycles clear of
       every block end; 67,362 dropped bins and 66,462 refused starts in all
     - Every block's snapshot and SNAP_DROPS against the counts planned for
       it: both counters past 32,768, dropped bins at 65,534, then 65,535
       and held while refused starts reach 65,534 and 65,535, then both held
       at 65,535
     - Saturation of SNAP_DROPS
   * - ``mask_streams``
     - CONFIG written with each of the 16 mask values and random other bits;
       64-bin blocks with rows written off their ideal values, adaptation
       (m = 6) and the loops on, with stream 2, then streams 0, 1 and 3, then
       all four, then stream 3 masked; a last block with no mask and no
       adaptation
     - CONFIG reads 0 after reset and each written value back on its RW
       bits; every symbol, including those of masked streams; each block's
       snapshot (error energy and start phases); SNAP_ENERGY reads 0 for the
       block with all four masked. Rows of the weight store are judged
       through the blocks after, which use them, and in the weight macros
       at each block end
     - Stream mask
   * - ``mask_apply_reset``
     - 128-bin blocks back to back with the mask set, changed, cleared and
       set again by APPLY at 200, 480, 900 and 300 cycles into a read-out;
       ``hresetn`` alone for 8 cycles during a block with a mask in force;
       ``rst_n`` alone during a block, with a new mask written to CONFIG
       while it is low and a start in the first cycle after it;
       a 3-cycle ``rst_n`` with the registers unchanged
     - Every symbol and snapshot, each block on one mask; CONFIG and every
       register at reset values and STATUS 0x01 after ``hresetn``, the block
       in flight ending on its mask and the next on the reset values; STATUS
       0x05 during ``rst_n``, the first start refused (16 dropped bins, 1
       refused start) and the next block on the mask written during the
       reset; after the short ``rst_n`` the same mask with the loop state
       cleared
     - Stream mask, S1, S3
   * - ``reset_after_handshake``
     - ``hresetn`` for 9 cycles, then again for 1 or 4 cycles after 1 to 11
       cycles high, with WADDR and COMMIT written in the first cycles after
       the first release; ``rst_n`` for 30 cycles, then again for 1 or 5
       cycles after 1 to 25 cycles high, while COMMIT is retried until it is
       taken, each attempt followed at once by a STATUS read; ``rst_n`` for
       30 cycles, then again for one cycle after 2 to 17 cycles high, with
       STATUS read in every ``hclk`` cycle. The datapath is idle at each
       reset, and a 16-bin block follows each of the 52 points
     - After each point: STATUS clear within 4,000 polls, registers at reset
       values after ``hresetn``, a new column write (and after every other
       ``hresetn`` an APPLY) served within 60 ``hclk`` cycles, and the block
       on the automatic or written configuration with exact symbols and
       snapshot, and after ``rst_n`` exact counters. The write that met
       ``rst_n`` against STATUS bit 4: landed if not reported, either column
       value if reported, and reported and not landed if its COMMIT ended
       within three ``clk`` cycles of the reset or was followed by STATUS
       bit 2. In the last 16 points STATUS bit 2 must read clear and then set
       again after the second reset. 11 more ``hresetn`` points carry
       traffic across the second reset (see Second ``hresetn`` with
       traffic), 63 points in all
     - The second reset of the flag handshake, S1, the ordering table of
       :doc:`interface`

Assertions on the AHB-Lite slave are live in every run: ``ahb_hreadyout``
is high and ``ahb_hresp`` low while ``hresetn`` is low, ``ahb_hreadyout``
is low only with ``ahb_hresp`` high and only in a data phase, and a low
``ahb_hreadyout`` is followed by a cycle with both high.

Checks inside the design
------------------------

These run in every run of release 1.1 under ``make eco-sim``. Each reports
through the bench's own error count, so a failure ends the run in
``BENCH FAIL`` in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - File
     - Bound into
     - Check
   * - ``tb/meq_handshake_check.sv``
     - ``meq_reset_handshake`` (both domains)
     - The acknowledgement ``seen`` rises only on an edge at which
       ``toggles_low`` was already high, so that a far side that sees the
       acknowledgement also sees the toggles at 0
   * - ``tb/meq_gate_check.sv``
     - ``meq_lane`` (each lane)
     - ``combiner_clk`` pulses, with ``scan_en`` low, exactly at the edges
       that end cycles t0 + l + 5 to t0 + l + 9 of every slot read out, and
       at the edges that end cycles with ``rst_n_q`` low. A compute reset
       ends the read-out's window. Judged from the first reset on. Release
       1.2 adds the four field gates of the updated column, the gates of
       the detector's three stages and the gate of its block sum, each
       judged by the same rule at its own edges
       (``tb/meq_slot_gate_check.sv``)
   * - ``tb/meq_hold_check.sv``
     - ``meq_slicer``
     - Each of the four symbol-hold clocks pulses, with ``scan_en`` low,
       exactly at its stream's edge of every slot read out and at the edges
       that end cycles with ``rst_n_q`` low (release 1.2)
   * - ``tb/meq_weight_check.sv``
     - ``meq_tb``
     - At each block end that no compute reset cut, every column whose
       value the model knows is compared word for word with the lane's
       ``fakeram_256x128``, and every row that the block's mask covered with
       its value at the start of the read-out
   * - ``releases/1.3/tb/meq_detector_check.sv``
     - ``meq_lane`` (each lane, release 1.3)
     - After each slot's load the block sum equals the sum of the terms of
       the block's stored bins so far, and at a block end that no compute
       reset cut it equals the model's D_a
   * - ``releases/1.3/tb/meq_loop_gate_check.sv``
     - ``meq_loop_filter`` (release 1.3)
     - The clocks of the capture, shift, sum, phase and start stages pulse,
       with ``scan_en`` low, exactly at the edges that end cycles
       t0 + l + 23 + s of the last slot (stage s from 0 to 4, antenna l from
       0 to 3) of every read-out, and at the edges that end cycles with
       ``rst_n_q`` low
   * - ``releases/1.3/tb/meq_reset_gate_check.sv``
     - ``meq_lane``, ``meq_derotator``, ``meq_slicer`` (release 1.3)
     - Every gated clock that no other check judges pulses at every edge
       that ends a cycle with ``rst_n_q`` low

The bench marks the point for the weight check at the block's busy end,
start + 2P. The last write-back lands 9 cycles before it, and a host write
can land no earlier than the cycle after it. Each check was seen to fail
once on a bad input in a copy of the RTL:

* the acknowledgement fault of the handshake table below (kept as
  ``tests/faults/seen_early.patch``);
* ``u_combiner_gate`` of lane 1 with its enable held at 1. Every run fails at
  the first judged edge after the power-up reset, "lane 1 combiner clock
  pulsed at edge 35, expected closed";
* bit 0 of the I part of W[2] inverted at every write-back in the lanes.
  ``workload`` fails at its first block end ("weight macro 0 bin 0 row 2
  holds ffec500d, model ffec500c"), and ``mask_streams``, whose block 0
  masks stream 2, also fails the masked-row comparison.

Release 1.2 gates
~~~~~~~~~~~~~~~~~

Release 1.2 gives the updated column, the detector's three stages, its block
sum and the slicer's symbol hold clock gates of their own
(``g_column[c].u_column_gate``, ``g_detect[s].u_detect_gate`` and
``u_sum_gate`` in each lane, ``g_hold[c].u_hold_gate`` in the slicer). The
detector's products, differences and term are checked at offsets l + 19,
l + 20 and l + 21 from t0 (``g_detect[s].u_detect_check``).
The Test section of :doc:`specification` gives each gate's edges from the
bin's t0 in the pipeline table, and we check every new gate at every ``clk``
edge from the first reset on. A gate that opens where the rule names no
edge, or stays closed where it names one, fails the run. The rule is applied
to all 256 slots of a read-out, masked streams and missing bins included,
and a compute reset ends the read-out's slots as it does for the combiner.

All twelve runs pass with these checks in Verilator and in the four-state
simulator (``make -j2 power-sim``), and again with seeds 2 to 7 in both, so
the RTL's enables agree with the specification at every judged edge. The
detector stage checks were added later and pass in the same runs
(``make -j1 power-sim``, then seeds 2 to 7 in both simulators). Each
new check was seen to fail in a copy of the RTL:

* field 2's column gate held open in every lane, kept as
  ``tests/faults/column_gate.patch``. ``make
  build/power/verilator/workload.passed`` fails at the first judged edge,
  "g_field[2].u_field_check: gated clock pulsed at edge 35, expected
  closed", and passes again once the patch is reverted. Release 1.2's
  sign-off lists it as a planted fault;
* the block-sum gate's enable tied high. ``workload`` fails at edge 35 in
  every lane's ``u_sum_check``;
* the block-sum gate opened only for stored bins. Eleven runs fail with
  "gated clock closed at edge N, expected a pulse" (``host`` first at edge
  8,726), and ``workload``, which stores every bin, passes;
* stream 1's hold gate held open. ``workload`` fails at edges 35 to 38 in
  ``g_stream[1].u_stream_check``;
* every hold gate opened only for an unmasked stream. ``mask_streams``,
  ``mask_apply_reset`` and ``reset_after_handshake`` fail ("g_stream[2]
  ... closed at edge 11164, expected a pulse" in ``mask_streams``), and the
  nine runs that mask no stream pass;
* the differences' gate (``g_detect[1]``) held open in every lane.
  ``workload`` fails at the first judged edge in both simulators,
  "g_detect[1].u_detect_check: gated clock pulsed at edge 35, expected
  closed". Without the checks, ``workload`` and ``phase`` pass in
  Verilator with this fault, because the products still load once a slot,
  so only the check finds the lost power;
* the products' gate opened one cycle late, on ``slot_delay[l + 20]``.
  ``workload`` fails in both simulators at the first slot of the first
  read-out, "g_detect[0].u_detect_check: gated clock closed at edge 34020,
  expected a pulse" and "pulsed at edge 34021, expected closed" in lane 0.
  Without the checks the bench fails too, because the differences then
  read the previous slot's products, taken a cycle after p_l was complete.
  In Verilator ``workload`` and ``phase`` report wrong symbols
  (``workload`` first at cycle 35,074), while ``numerics`` passes.

The hold gate faults were run in the four-state simulator only. None of the
last six faults is kept.
Scan shift, in which ``scan_en`` opens every gate, is not judged here.

Release 1.3 survivors
~~~~~~~~~~~~~~~~~~~~~

In release 1.3's record run (runs/14) the twelve runs at 0.833 ns covered
966 of 967 lines and 510 of 511 branches. The one left is the arm of the
lane's block sum that clears it when a block's first slot is not present
(``releases/1.3/rtl/meq_lane.sv``, ``2'b01``), which no run of the locked
bench reaches. The mutant check caught 27 of 30 mutants over all modules
and 17 of 20 in control logic. The record run of runs/16, with the reset
mends, gave the same figures.

Sign-off's mutant check on release 1.3 (``signoff/meq_fast.toml``) left six
survivors. Three are known from earlier releases: the combiner gate enable
held at 1, the reset value of the slicer's ``energy_load`` and the own
reset term of ``hold`` in the ``hclk`` side's handshake. The other three lie
in the new lane and loop filter, and no port can show them in the locked
bench's runs. Release 1.3's checks inside the design catch all three. They
stand in ``releases/1.3/tb/``, and the Makefile appends them to release
1.3's file list only, because they name gates that release 1.2's RTL does not
have and ``tb/meq_tb.f`` must keep running on that RTL.

* Bit 8 of the term inverted where the first slot's term starts lane 2's
  block sum. D_2 is then 256 off in every block whose bin 0 is stored. The
  ports see D only through the loop filter. Every block that the locked
  bench runs with the loop on has kp from 22 to 26 and ki from 26 to 31, so
  the error moves Phi by at most 2^18 and I by at most 2^14, against 2^32
  for one step of theta0. A run with the loop on and kp of 8 or less would
  show it in SNAP_PHASE23, but the bench is locked.
* ``capture_any`` held at 1 in the loop filter. The shift stage's gate then
  opens in every cycle, and its registers reload from the capture stage,
  which holds its value between block ends, so the sum stage reads the
  same values and only power changes.
* The reset term of lane 0's ``hold_shift`` held at 0. The sample history
  then does not shift in reset, and the operand select follows the same
  enable. The history has no reset and every entry is written by a capture
  before it is read, so no port shows it. It breaks the rule of the Test
  section of :doc:`specification` that every clock enable is forced on
  while the reset is asserted.

Each was planted by hand in a copy of release 1.3's sources and run on all
twelve runs in Verilator and in the four-state simulator. The combiner gate
fault was planted again, to confirm that release 1.1's gate check still
reaches release 1.3's lane.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Survivor
     - Runs that fail
     - First message (Verilator, ``workload``)
   * - Detector term bit 8 in lane 2's first-slot load
     - all twelve, in both simulators
     - "lane 2 detector sum after slot 0 is ffffffd299d8, its terms add to
       ffffffd298d8" at cycle 38,271
   * - Combiner gate enable held at 1 in lane 1
     - all twelve, in both simulators
     - "lane 1 combiner clock pulsed at edge 39, expected closed"
   * - ``capture_any`` held at 1
     - all twelve, in both simulators
     - "loop filter shift clock pulsed at edge 40, expected closed"
   * - Reset term of lane 0's ``hold_shift`` held at 0
     - all twelve, in both simulators
     - "meq_tb.dut.g_lane[0].u_lane.u_hold_reset: gated clock closed at
       edge 2 with rst_n_q low, expected a pulse" (edge 3 in the four-state
       simulator)

The four-state simulator reports the detector fault at the same slot and
cycle with other values (ffffffd58dd8 against ffffffd58cd8 in
``workload``). The comparison with the model at the block end also
catches a fault in the term itself, which the sum of terms cannot. With bit 8
of every lane 2 term inverted, ``workload``, ``phase`` and ``numerics`` fail
in Verilator at each block end, only in that check ("lane 2 detector sum at the block end
is fffff9554341, model fffff9552d41" in ``workload``), and the bench
reports no symbol or snapshot error. The model's sum is not used when a
column that the block read has become unknown or a second prediction is
still open. With seeds 1 to 7 neither was the case at any block end, so
every block end that no reset cut was compared, 206 in each lane over the
twelve runs with seed 1.

All twelve runs pass with the new checks in ``make -j2 fast-sim`` in both
simulators (about 55 s), and again with seeds 2 to 7 in both. None of the
planted faults is kept. Sign-off's mutant check runs the port-level bench,
so it will still list all six survivors.

Results
-------

All twelve runs pass on the RTL of release 1.1 in Verilator
(``--binary --timing``) and in the four-state simulator, with seeds 1 to 7 in
both, with the checks inside the design on. The nine runs of release 1.0 run
with the mask at 0 and needed no change beyond the read-back of
CONFIG[23:20]. The times are wall-clock seconds for seed 1, taken in runs/16
while layout runs shared the machine. The Verilator figures leave out its
build, and the four-state figures include that simulator's own compile. The
twelve runs together take about 3.3 s in Verilator. Every run of
``reset_after_handshake`` checks 1,008 symbols in 173,145 to 173,160 ``clk``
cycles over seeds 1 to 7.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Symbols checked
     - Verilator (s)
     - Four-state (s)
     - Result
   * - ``workload``
     - 39,546
     - 1,280
     - 0.34
     - 0.5
     - passes
   * - ``host``
     - 13,959
     - 240
     - 0.13
     - 0.5
     - passes
   * - ``framing``
     - 36,972
     - 1,265
     - 0.17
     - 0.5
     - passes
   * - ``numerics``
     - 18,531
     - 576
     - 0.10
     - 0.4
     - passes
   * - ``phase``
     - 22,195
     - 832
     - 0.18
     - 0.6
     - passes
   * - ``reset_compute``
     - 32,421
     - 200
     - 0.15
     - 0.4
     - passes
   * - ``reset_host``
     - 19,065
     - 160
     - 0.09
     - 0.4
     - passes
   * - ``reset_both``
     - 23,826
     - 144
     - 0.11
     - 0.5
     - passes
   * - ``drop_saturation``
     - 81,270
     - 300
     - 0.66
     - 0.8
     - passes
   * - ``mask_streams``
     - 16,597
     - 320
     - 0.08
     - 0.5
     - passes
   * - ``mask_apply_reset``
     - 47,184
     - 1,095
     - 0.25
     - 0.5
     - passes
   * - ``reset_after_handshake``
     - 173,154
     - 1,008
     - 1.04
     - 0.8
     - passes

The workload run measures the figures from the DUT's outputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specified
     - Measured
   * - ``bin_cycles``, cycles between symbols of one block
     - 4
     - 4
   * - ``latency_cycles``, start at the port to its first symbol
     - 1,076
     - 1,076

Most of the workload's cycles go to writing the 1,024 weight columns through
the AHB port, which the bench must do before it can rely on any weight.

The sign-off coverage check over the nine runs of release 1.0 gave 100 % of
lines (931) and of branches (498). The mutant check caught 29 of 30 mutants
over all modules and 17 of 20 in control logic. Its four survivors are the
clock gate enable, the two ``hold`` terms and ``energy_load`` described
below.

For release 1.1 the ECO's own sign-off (``signoff/meq_eco.toml``) runs the
twelve runs on the patched sources. Its run with ``--record`` of runs/07
(commit e5b16e9) gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 141 s
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed, 616 s
   PASS  mutants      2 of 2 items passed
   PASS  faults       7 of 7 items passed, 138 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lines covered
     - 100 % (931)
     - 100 % (937)
   * - Branches covered
     - 100 % (498)
     - 100 % (500)
   * - Mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20

The check set ten drawn mutants aside by its own rule (idle RAM pins,
unused reads, word order, scan mode) and drew others. Release 1.1 has three
of release 1.0's four survivors: the clock gate enable in lane 1, the own
reset term of ``hold`` in the ``hclk`` side's handshake, and the reset value
of ``energy_load``. The same term in the compute side's handshake is now
caught by ``reset_after_handshake`` and its three-cycle rule (see the list
below). The gate-level check passes every run on the synthesized and the
final netlist of the ECO.

The first sign-off mutant check stopped before its first mutant: with no
mutant on, five runs failed in Verilator on the netlist that the check builds
from the RTL, and passed on the same netlist in the four-state simulator. The
cause was a variable part-select in the lane's weight write, which that
netlist turns into a shift by a negative amount that Verilator 5.046
mis-evaluates. After the lane was rewritten with constant part-selects the
check passes. Its survivors, and what we did about them:

* The read data phase held at 1 in ``meq_host`` survived, because the bench
  did not look at ``ahb_hrdata`` outside a read. The specification now says
  that it is zero there, and the bench checks it in every ``hclk`` cycle.
  With the fault planted by hand the ``host`` run fails at once.
* A clock gate's enable held at 1 (``u_combiner_gate`` in a lane) changes
  power only, which no port shows. The gate check inside the design now
  fails every run at once with it planted by hand in lane 1. Sign-off's
  mutant check runs the port-level bench, so it will still list this
  survivor.
* ``~rst_n_q`` held at 0 in the ``hold`` term of either reset handshake
  differs from the design only in the first cycle of a reset, because the
  reset also sets ``flag_wanted``. On the compute side it lets a captured
  host write land in that cycle, one cycle after the last in which the
  specification allows it. ``reset_after_handshake`` now requires a write
  whose COMMIT ended three or fewer ``clk`` cycles before ``rst_n`` to be
  reported dropped and not to land, and with this mutant planted by hand it
  fails with seeds 1, 2, 4 and 7 in both simulators. On the ``hclk`` side
  nothing can be sent in that cycle, because the data phase registers are
  cleared by the pin and a queued request exists only while ``hold`` is
  high anyway. Only a snapshot hand-over is then acknowledged a cycle early,
  and the reset clears its data, so no port shows that mutant.
* The reset value of the slicer's ``energy_load`` held at 1 loads the
  energy register once after reset, and that register is read only at the
  next block end, after it has been loaded again.
* ``reset`` held at 0 in the clear of ``weight_sent`` was not seen, because
  the flag handshake clears the pending bit a few cycles later anyway. The
  ``reset_host`` run now ends with a one-cycle ``hresetn`` while a column
  write is pending and reads STATUS in the first cycle after it. With the
  fault planted by hand that read shows the pending bit and the run fails.

Eight planted faults (``tests/faults``) each make at least one run fail in
release 1.1, and the ECO's sign-off faults check holds that. The two
handshake faults added for release 1.1 fail ``reset_after_handshake``, with
seeds 1 to 7 when planted by hand. The third, ``seen_early.patch``, is seen
only by the handshake check inside the design, so its entry runs
``make build/eco/verilator/reset_host.passed`` and looks for that check's
message. Planted in a copy, it fails 5 of the 12 runs in both simulators
(listed in the handshake table below), and ``reset_host`` fails at
``clk`` cycle 5,749 in Verilator and 5,750 in the four-state simulator. The
sign-off faults check was not run with it. Release 1.0's faults check keeps
its five.

Release 1.3 replaces the lane, slicer, derotator and loop filter sources
with its own in ``releases/1.3/rtl/``, so the three faults that patch the
lane and the slicer are written again against those files
(``tests/faults/release_1_3/``), and release 1.3's sign-off names them.
Each was planted in a copy of release 1.3's sources and run at 0.833 ns:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs tried in Verilator
     - Runs that fail
     - Four-state simulator
   * - ``slicer_tie``
     - six (``workload``, ``numerics``, ``phase``, ``drop_saturation``,
       ``mask_streams``, ``framing``)
     - all but ``mask_streams``
     - ``numerics`` fails
   * - ``adapt_gate``
     - all twelve
     - ``reset_compute`` (a wrong weight word) and ``reset_both``
     - ``reset_compute`` fails
   * - ``column_gate``
     - the same six as ``slicer_tie``
     - all six, at edge 39 ("g_field[2].u_field_check: gated clock pulsed
       at edge 39, expected closed")
     - ``workload`` fails

The sign-off gate-level check passes every run on the synthesized and the
final netlist, from three random start states and from all ones.

Stream mask faults
------------------

Each of these faults was planted by hand in a copy of the RTL, and each made
both ``mask_streams`` and ``mask_apply_reset`` fail in the four-state
simulator. None of them is kept. A wrong error changes the weights and start
phases that the next block uses, so most faults first show in the symbols of
the block after the first block that they affect.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure in ``mask_streams``
   * - Mask ignored in the slicer
     - first symbol of block 1
   * - Masked stream's symbols forced to zero
     - first symbol of block 0
   * - Mask bits taken in reverse stream order
     - first symbol of block 1
   * - Only the I error of a masked stream zeroed
     - first symbol of block 1
   * - Mask not cleared by ``hresetn``
     - CONFIG read after power-up (unknown bits), and in
       ``mask_apply_reset`` the CONFIG read after ``hresetn``
   * - Mask left out of the holding copy
     - first symbol of block 1
   * - Mask loaded as soon as the request arrives, without waiting for an
       idle cycle
     - first symbol of block 1, after the APPLY arrived during the read-out
       of block 0

The weight check inside the design now reads the masked rows directly.
In ``mask_streams`` it compares 2,304 masked words over the five blocks, and
in ``mask_apply_reset`` 5,120 over its eight complete blocks, each against
its value at the start of the read-out. A masked row that changes in its
low four bits alone now fails at that block's end, where the outputs would
show it only after a later update reached the combiner's upper 12 bits.

Second reset after a flag handshake
-----------------------------------

``reset_after_handshake`` resets one domain, lets it run for a few cycles
and resets it again. For ``rst_n`` the compute flag falls two cycles after
the first release, and the second reset starts 0 to 24 cycles after that,
which covers the window in which the host side still shows its
acknowledgement of the first flag. For ``hresetn`` the second reset starts 0
to 10 ``hclk`` cycles after the host flag falls.

In its first version all eleven ``hresetn`` points recovered, and four of
the 25 ``rst_n`` points failed with seed 1 (four to seven with seeds 2 to 7)
in both simulators. Every failing point was one of two cases in the
accounting of a column write on the ``hclk`` side.

* A COMMIT was lost without a report. The host side took the address phase
  while it did not yet see the compute flag and ended it OKAY, and
  ``compute_in_reset`` rose in the data phase. That cleared
  ``weight_queued`` and ``weight_sent`` and blocked ``weight_send``, while
  ``weight_dropped`` was set only from ``weight_pending``, which leaves out
  a command in its data phase. With seed 1 the point with 9 cycles high and
  a one-cycle second reset showed it: the compute flag fell in ``clk`` cycle
  54,165, the second ``rst_n`` was sampled low in 54,172, and
  ``compute_in_reset`` rose in the data phase near 54,181.
* A served write was reported dropped. The compute side drove
  ``host_write`` in the cycle in which ``rst_n`` was first sampled low, and
  its acknowledge reached the host side in the same ``hclk`` cycle as the
  compute flag. With seed 1, at 19 cycles high, ``host_write`` of bin 7,
  column 3 was in ``clk`` cycle 81,389 and STATUS bit 4 was set at about
  81,399.

The first case is fixed in the RTL: ``weight_dropped`` is now also set from
``command_weight`` (in ``eco/release_1_1.patch``). The second cannot be fixed there.
The compute side forces its acknowledge toggle to 0 one cycle after its
flag rises, so with ``wt_req`` at 0 a forced acknowledge and a served one
look the same to the host side, and taking both as served would lose a write
without a report. The ordering table of :doc:`interface` now says that such
a write is written and may still be reported dropped.

The bench follows the new rows. A write that is not reported dropped must
have landed, and one that is reported dropped may hold either value, which
the next block decides (see the reference model above). Each COMMIT attempt
is now followed at once by a STATUS read. If that read shows bit 2, or the
COMMIT ended within three ``clk`` cycles before or after the reset began,
the write cannot have been served, and it must be reported dropped and leave
its column unchanged. A write needs four ``clk`` edges from the end of its
COMMIT to land (two synchronizer stages, the capture and the write), which
gives the three cycles. With seeds 1 to 7, 11 to 15 of the 25 ``rst_n``
points fall under that rule, 9 to 11 writes are served without a report, and
0 to 3 are reported dropped although they landed, all with the COMMIT four
cycles before the reset.

We also ran the run on the ``hclk`` side of release 1.0 (``meq_host.sv`` of
commit ``b6f67d1`` with the rest of the current RTL, and the run's mask set
to 0, since that host has no stream mask). It fails with every seed in both
simulators, 2 to 5 points each, always on the unreported COMMIT and on no
other check. With seed 1 the first failing point is the one with 2 cycles
high and a 5-cycle second reset:

.. code-block:: text

   rst_n low again after 2 clk cycles high, for 5
     COMMIT ended OKAY 15 clk cycles after the second reset began
     write that met the reset: too late to be served, not reported dropped
   ERROR cycle 35338: STATUS 00000008: COMMIT too late to be served before the compute reset, not reported dropped

The run ends with 16 more ``rst_n`` points: 30 cycles low, then one cycle
low after 2 to 17 cycles high, with STATUS read in every ``hclk`` cycle. The
compute flag has fallen before the second reset, and the host side lowers
its acknowledgement only after it has seen the flag low, so STATUS bit 2
must read clear and then set again. We planted three faults in
``meq_reset_handshake`` by hand and ran every run on each.

.. list-table::
   :header-rows: 1

   * - Fault
     - First version
     - Now
   * - Flag raised without waiting for the far acknowledgement to fall
     - passes every run
     - ``reset_after_handshake`` fails with seeds 1 to 7 (polled points,
       "the second rst_n never showed in STATUS bit 2")
   * - Far acknowledgement synchronizer reset by the own reset
     - passes every run
     - ``reset_after_handshake`` fails with seeds 1 to 7, as above
   * - Acknowledgement raised in the same cycle as the own toggles clear
     - passes every run
     - ``reset_compute``, ``reset_host``, ``reset_both``,
       ``mask_apply_reset`` and ``reset_after_handshake`` fail in both
       simulators (handshake check, "acknowledgement rose on the edge that
       cleared a toggle")

In the first two a stale acknowledgement of the first flag ends the second
handshake within two cycles of the release, and the host side does not see
the one- or two-cycle flag. The first two faults are kept as planted faults.
The third only moves the acknowledgement a cycle earlier. The acknowledgement
and the toggles cross identical two-flop synchronizers, so in simulation
without delays the far side still sees them change together, and no port
shows the fault. The handshake check of the bench (see Checks inside the
design) now catches it in both domains, whenever the far reset finds one of
the own toggles at 1. It is kept as the eighth planted fault. With the first
two faults planted in the ``hclk`` side's handshake alone, every run passes
too, because the compute side sees even a one-cycle host flag.

Second ``hresetn`` with traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first 11 ``hresetn`` points queue only a WADDR write and a COMMIT. The
run now has 11 more, placed between them and the ``rst_n`` points. Each
first writes a column and waits for it, so that the request and acknowledge
toggles of the weight write are both at 1 at every other point. Then
``hresetn`` is held low for 9 cycles and asserted again 0 to 10 ``hclk``
cycles after the host flag falls, for 1 or 3 cycles.

From the specification, the host flag falls on the second edge after the
release, since the compute side's acknowledgement is already synchronized.
The compute side sees the fall after two ``clk`` stages and lowers its
acknowledgement, which the host side sees about four ``hclk`` cycles after
the fall. A second reset up to then must wait to raise its flag, and the
toggles keep their values, so a write that the compute side already sees can
still land. Later points start a fresh handshake. The sweep covers both
sides of that boundary.

Thirteen transfers are queued at the first release: a STATUS read, an APPLY,
a CONFIG write of random bits, the four staging words and WADDR of another
column, a COMMIT and six STATUS reads. Whatever the second reset has not
reached is never issued, and a WADDR write is at the port in the first cycle
after the second release. The bench then requires:

* the STATUS read in the first cycle after the release to show the
  automatic apply pending, and no STATUS read between the resets to show
  bit 2, 3 or 4;
* the APPLY to end in ERROR, with the automatic apply pending;
* the first-cycle WADDR write to be served, STATUS to clear within 4,000
  polls and then read 0, and every register to read its reset value apart
  from WADDR;
* the next 16-bin block to run on the reset values, with exact symbols and
  snapshot, and every known weight column to hold the model's value. The
  committed column may or may not have landed, and is written again first.

With the command pending fault planted by hand, the APPLY ended OKAY at the
first point that reached it ("AHB write 0x10 size 2: response OKAY,
expected ERROR"). Two more faults planted by hand in a copy of the host
(Verilator, seed 1) make the run fail, but earlier points catch them first.
With the address phase registers reset by the registered ``hresetn`` in
place of the pin, an AHB assertion stops the run at the first point with
traffic. With a reset value of 1 in SLOPE01, the register check of the
first ``hresetn`` points fails and the run stops after 20 errors. The
STATUS and register rules of the new points were therefore not seen to fail
on their own.

.. list-table::
   :header-rows: 1

   * - ``reset_after_handshake``
     - First version (RTL before that fix)
     - Commit f512977
   * - Points
     - 36
     - 63
   * - ``clk`` cycles, seed 1
     - 100,415
     - 173,154
   * - Failing points, seed 1
     - 4
     - 0
   * - Seeds passing, each simulator
     - none
     - 1 to 7
   * - Handshake faults caught
     - 0 of 3
     - 3 of 3

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the following
reading:

* A refused start counts one refused start and its own bin as one dropped
  bin, like every bin after it until the next accepted start.
* Bins at the port while ``rst_n`` is low are not counted, because the port
  registers are held in reset.
* The derotator phase of bin k uses the slot index k, whether or not the
  earlier bins were present.
* SNAP_BLOCKS in a snapshot counts the block that has just ended.
* The automatic apply after a reset copies the registers as they are when it
  is sent. The bench writes no configuration register in that window, except
  before a second ``hresetn``, whose own automatic apply copies the reset
  values again.
* A lane's combiner clock pulses at the edges that end cycles with the
  registered ``rst_n`` low, that is up to and including the edge that
  samples ``rst_n`` high. The specification's restatement, "to the edge
  after the one that samples it high", is one edge later. The RTL does not
  pulse there, and a version of the gate check that expected that edge
  failed every run at the first edge after the power-up reset.
* After ``rst_n`` alone the host side keeps showing the last snapshot until
  the next block end.
* When both domains are in reset, the ``hclk`` side acknowledges the compute
  side's flag only after ``hresetn`` ends, and that flag must then fall and
  cross back through a synchronizer. A transfer up to the third ``hclk``
  cycle after ``hresetn`` rises, or in the first two after ``rst_n`` rises,
  therefore still sees the compute domain in reset. STATUS bit 2 is not
  judged in the first cycles after ``hresetn`` rises.
* A dropped bit set by ``rst_n`` is cleared by an ``hresetn`` that overlaps
  it, so STATUS shows no dropped bit after both resets.
* An automatic apply that is still in flight at a second ``rst_n`` may set
  STATUS bit 3. The bench accepts either value there, because the reset
  clears the copy in both cases.
* A host write lands no earlier than the fourth ``clk`` edge after the end
  of its COMMIT, from the crossing as the specification describes it. A
  COMMIT that ends three or fewer cycles before ``rst_n`` is sampled low, or
  up to three cycles after, is therefore still pending when the host side
  sees the reset.
* At the ports, rows of W show only through the outputs of later blocks, so
  a masked row that changed in its low four bits alone would show only
  after a later update carries into the combiner's upper 12 bits. The
  weight check reads the macros instead, and runs only in the make runs.
* The pipeline table has the block sum of antenna l in cycle t0 + l + 23
  and its start phase in the accumulator in cycle t0 + l + 29 after the
  last slot. We take the six edges between them as one each for the loop
  filter's capture, shift, sum, phase and start stages and the
  accumulator, and the filter to run at every block end with the loop on or
  off, since theta0 is loaded either way.
* The Test section forces every clock enable on while the reset is
  asserted. In the link the weight capture and snapshot gates, and in the
  host the two holding copies' gates, are not forced, because their
  registers have no reset and are read only once qualified. Release 1.3's
  checks judge the rule for every gate of the lanes, the derotator, the
  slicer and the loop filter, where it holds.

What is not checked
-------------------

* A second reset of the other domain within a few cycles of the end of a
  flag handshake. ``reset_after_handshake`` resets the same domain twice.
* The ``hclk`` side's own flag handshake at a second ``hresetn``. With the
  first two handshake faults planted in the ``hclk`` side alone,
  ``reset_host``, ``reset_both``, ``mask_apply_reset`` and
  ``reset_after_handshake`` still pass with seeds 1 to 3 in Verilator, the
  traffic points included, because the compute side sees even a one-cycle
  host flag.
* The checks inside the design in sign-off's bench, mutant and gate-level
  checks, which run the port-level bench. There the combiner clock gate
  enable stays a survivor, and the acknowledgement fault and the low bits of
  a masked row are not seen. In release 1.3 the same holds for the detector
  term bit, the loop filter's ``capture_any`` and the reset term of the
  sample history gate (see Release 1.3 survivors).
* Snapshots skipped because the previous hand-over had not finished, which
  needs block ends closer than any accepted starts can give.
* The wrap of SNAP_BLOCKS and of the loop state modulo 2^48 over long runs.
* Scan shift, which has its own simulation.
