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
forms the four stream sums, slices them, forms the errors, adds the error
energy and the detector terms and, with adaptation on, writes back the
column updates. After the last slot it runs the loop filters and loads the
next start phases. Every rounding and saturation point is the one named in
the specification, and all sums are kept in 64-bit integers.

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
       and a write pending
     - STATUS during the reset (0x15) and after it; APPLY and COMMIT end in
       ERROR while the compute domain is in reset; the first start refused
       and its 16 bins counted; the dropped column not written; adapted
       values not replaced by a replayed write; both dropped bits set and
       cleared by writing 1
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
       written. Then a one-cycle ``hresetn`` with a column write pending: the
       STATUS read in the first cycle after it shows the pending bit clear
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

Assertions on the AHB-Lite slave are live in every run: ``ahb_hreadyout``
is high and ``ahb_hresp`` low while ``hresetn`` is low, ``ahb_hreadyout``
is low only with ``ahb_hresp`` high and only in a data phase, and a low
``ahb_hreadyout`` is followed by a cycle with both high.

Results
-------

Every run passes on the RTL in Verilator (``--binary --timing``) and in the
four-state simulator, with seeds 1 and 2 in both and seeds 1 to 7 in
Verilator. The times are wall-clock seconds for seed 1, without the build.
The nine runs together take about 3.5 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Symbols checked
     - Verilator (s)
     - Four-state (s)
   * - ``workload``
     - 39,546
     - 1,280
     - 0.43
     - 0.9
   * - ``host``
     - 13,959
     - 240
     - 0.17
     - 1.1
   * - ``framing``
     - 36,972
     - 1,265
     - 0.42
     - 1.5
   * - ``numerics``
     - 18,531
     - 576
     - 0.25
     - 1.2
   * - ``phase``
     - 22,195
     - 832
     - 0.26
     - 1.1
   * - ``reset_compute``
     - 25,890
     - 160
     - 0.28
     - 1.3
   * - ``reset_host``
     - 13,954
     - 112
     - 0.15
     - 0.8
   * - ``reset_both``
     - 23,826
     - 144
     - 0.28
     - 1.1
   * - ``drop_saturation``
     - 81,270
     - 300
     - 1.12
     - 1.4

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

The sign-off coverage check over the nine runs gives 100 % of lines (931)
and of branches (498). The mutant check catches 29 of 30 mutants over all
modules and 17 of 20 in control logic. Its four survivors are the clock
gate enable, the two ``hold`` terms and ``energy_load`` described below.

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
  power only, which no port shows.
* ``~rst_n_q`` held at 0 in the ``hold`` term of either reset handshake
  differs from the design only in the first cycle of a reset, because the
  reset also sets ``flag_wanted``.
* The reset value of the slicer's ``energy_load`` held at 1 loads the
  energy register once after reset, and that register is read only at the
  next block end, after it has been loaded again.
* ``reset`` held at 0 in the clear of ``weight_sent`` was not seen, because
  the flag handshake clears the pending bit a few cycles later anyway. The
  ``reset_host`` run now ends with a one-cycle ``hresetn`` while a column
  write is pending and reads STATUS in the first cycle after it. With the
  fault planted by hand that read shows the pending bit and the run fails.

Five planted faults (``tests/faults``) each make at least one run fail, and
the sign-off faults check holds that.

The sign-off gate-level check passes every run on the synthesized and the
final netlist, from three random start states and from all ones.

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
* SNAP_BLOCKS in a snapshot counts the block that has just ended, and
  SNAP_PHASE01 holds antenna 0 in bits [15:0].
* ``sym_sob`` is low in every cycle in which ``sym_valid`` is low.
* The automatic apply after a reset copies the registers as they are when it
  is sent. The bench writes no configuration register in that window.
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

What is not checked
-------------------

* A second reset that arrives within a few cycles of the end of an earlier
  flag handshake. A flag raised without waiting for the far acknowledgement
  to fall, planted by hand, passes every run.
* Snapshots skipped because the previous hand-over had not finished, which
  needs block ends closer than any accepted starts can give.
* The wrap of SNAP_BLOCKS and of the loop state modulo 2^48 over long runs.
* Scan shift, which has its own simulation.
