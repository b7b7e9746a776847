Bytom-MEQ specification
=======================

Bytom-MEQ is one equalizer slice of the E-band line-of-sight MIMO modem. It
takes a quarter of the 1,024 FFT bins, holds each block for one block period,
derotates the four antenna samples of each bin, applies the bin's 4x4 weight
matrix and slices four spatial streams. The decision errors adapt the weights
by block LMS and drive one phase loop per antenna.

The block is a flat ASAP7 macro clocked at 1.0625 GHz (0.941 ns) at the slow
corner (SS, 0.63 V, 100 C). It contains ten SRAM macros: six
``fakeram7_256x32`` for the bin buffer and four ``fakeram_256x128`` for the
weights. Ports, registers and the host-visible ordering rules are in
:doc:`interface`. The review of the plan and its covering tests are in
:doc:`design_review`.

Sizing
------

We build the block with L = 4 lanes, the planned value. The slot is
S = ceil(16/L) = 4 cycles, one bin per slot, and the block period is
P = 256 S + 32 = 1,056 cycles. The RTL carries L as a parameter of ``meq``,
but only L = 4 elaborates. The lane schedule for L = 3, 5 and 6 (the mux
network that moves products between lanes) is not written, so the cell counts
at L = 3 and 6 that the plan asks for at the first synthesis were not taken.
``runs/`` records the count at L = 4.

At L = 4 lane l handles antenna l for all four streams. Macro l of the weight
store holds column l of every bin's matrix.

Number formats
--------------

All values are two's complement unless marked unsigned. ``rnd(v, s)`` is
v / 2^s rounded to the nearest integer with ties away from zero, which for
s >= 1 equals ``(v + 2^(s-1) - (v < 0)) >>> s`` and for s = 0 equals v.
``satN(v)`` clamps v to [-2^(N-1), 2^(N-1) - 1]. Every sum inside the
datapath is exact; rounding and saturation happen only where this section
says.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Input sample x_a
     - 12-bit I and Q
     - ``bin_data[24a+11:24a]`` is I, ``bin_data[24a+23:24a+12]`` is Q
   * - Phase theta_a
     - 16-bit unsigned
     - one LSB is 2 pi / 65,536
   * - Sine table entry T[i]
     - 12-bit unsigned
     - ``T[i] = round(4095 sin(2 pi (i + 0.5) / 1024))``, i = 0 to 255
   * - Sine and cosine
     - 13-bit, range -4095 to 4095
     - from T and the quadrant
   * - Derotated sample x'_a
     - 13-bit I and Q
     - never saturates, largest magnitude 2,896
   * - Weight W[c][a]
     - 16-bit I and Q
     - stream c, antenna a
   * - Combiner weight w[c][a]
     - 12-bit I and Q
     - ``W >>> 4``, the upper 12 bits (truncation)
   * - Stream sum y_c
     - 27-bit I and Q
     - exact
   * - Symbol s_c and error e_c
     - 10-bit I and Q
     - rounded and saturated
   * - Back-projection p_a
     - 25-bit I and Q
     - exact
   * - Detector term per bin
     - 38-bit
     - exact
   * - Detector block sum D_a
     - 48-bit
     - exact, at most 2^44 in magnitude
   * - Loop state Phi_a and integrator I_a
     - 48-bit, 32 fraction bits
     - modulo 2^48, so the integer part wraps with the phase
   * - Error energy E
     - 32-bit unsigned
     - exact, at most 2^29

Derotator
---------

Each antenna has a 16-bit phase accumulator. At the start of a block the
accumulator of antenna a holds the start phase theta0_a from the loop filter,
and bin k of the block is rotated by

    theta_a(k) = (theta0_a + k slope_a) mod 2^16

where slope_a is the configured per-bin slope. The table index is
n = theta[15:6]. With q = n[9:8] and i = n[7:0]:

.. list-table::
   :header-rows: 1

   * - q
     - sin(n)
   * - 0
     - +T[i]
   * - 1
     - +T[255 - i]
   * - 2
     - -T[i]
   * - 3
     - -T[255 - i]

and cos(n) = sin((n + 256) mod 1024). The half-step sampling keeps every entry
below 4,096, so no entry needs the value 1.0. The rotation is
x' = x e^(-j theta):

    x'_I = rnd(x_I cos + x_Q sin, 12)

    x'_Q = rnd(x_Q cos - x_I sin, 12)

A full-scale sample at 45 degrees reaches 2,896, which is why x' has 13 bits.

Combiner
--------

For each stream c the combiner forms the exact sum

    y_c = sum over a of w[c][a] x'_a

with complex products (w_I x_I - w_Q x_Q) + j (w_I x_Q + w_Q x_I). Lane a
adds its product to the partial sum from lane a - 1, so the sum flows west to
east and leaves lane 3 complete.

Slicer and error
----------------

Each stream has a constellation field: QPSK, 16-QAM or 64-QAM. The symbol is
the sum scaled to the symbol LSB:

    s_c = sat10(rnd(y_c, 12))   (I and Q alike)

The decision d_c is taken from the exact sum, per component, as the nearest
level, with a sum exactly on a boundary going to the upper level:

.. list-table::
   :header-rows: 1

   * - Constellation
     - Levels (symbol LSB)
     - Decision per component
   * - QPSK (field 0)
     - +-256
     - 256 if y >= 0, else -256
   * - 16-QAM (field 1)
     - +-128, +-384
     - ``128 * clamp(2 floor(y / 2^20) + 1, -3, 3)``
   * - 64-QAM (fields 2 and 3)
     - +-64, +-192, +-320, +-448
     - ``64 * clamp(2 floor(y / 2^19) + 1, -7, 7)``

The error is formed from the exact sum, not from the symbol, so that a
saturated symbol still gives the full error:

    e_c = sat10(rnd(d_c 2^12 - y_c, 12))

Examples in 64-QAM: y / 2^12 = 700.3 gives s = 511, d = 448 and e = -252;
y / 2^12 = 63.5 gives s = 64, d = 64 and e = 1, both ties rounding away from
zero.

The four symbols of a bin leave together on ``sym_data``. The error energy of
a block is E = sum of e_I^2 + e_Q^2 over every stream of every valid bin.

Stream mask
~~~~~~~~~~~

In heavy rain the link falls back to fewer spatial streams, and the errors
of the unused streams are then noise. From release 1.1, CONFIG[23:20] masks
streams, bit c for stream c. A masked stream's error is taken as zero:

    e_c = 0 for every bin while bit c is set

This is applied once, where the slicer forms the error, so the masked stream
adds nothing to the weight update (its row W[c] is written back unchanged),
nothing to the detector terms p_a and nothing to E. Its symbol s_c is still
computed with its unchanged weights and leaves on ``sym_data``, so that the
modem can judge from it when the stream has recovered. Latency, throughput
and the phase loop's cycle count do not change.

The mask travels with the rest of CONFIG: an apply copies it into the
holding copy, it crosses with that copy, and the compute side loads it with
the constellation and mu, so each block uses one mask. With the mask at 0 the
datapath behaves exactly as in release 1.0.

Weight update
-------------

When adaptation is enabled, every valid bin's column a is written back once:

    W'[c][a] = sat16(W[c][a] + rnd(e_c conj(x'_a), m))   (I and Q alike)

with e conj(x') = (e_I x'_I + e_Q x'_Q) + j (e_Q x'_I - e_I x'_Q) and
mu = 2^-m, m from 0 to 31. W is the stored 16-bit weight, the same value that
the combiner used for this bin, and x'_a is the sample that the combiner used.
A missing bin, or any bin while adaptation is off, writes nothing.

Phase detector and loop filter
------------------------------

For every valid bin, lane a projects the errors back through the bin's
weights and forms the detector term:

    p_a = sum over c of conj(w[c][a]) e_c

    D_a += Im(conj(x'_a) p_a) = x'_I p_Q - x'_Q p_I

conj(w) e = (w_I e_I + w_Q e_Q) + j (w_I e_Q - w_Q e_I). The sum D_a starts
at zero with each block. A residual rotation of +delta on antenna a gives
D_a of about -delta |x'_a|^2 sum |w[c][a]|^2, summed over the streams that are
not masked, so D has the opposite sign to the phase that must be added. The
loop gain therefore falls when streams are masked. With every stream masked
D_a is 0, and with the loop enabled Phi_a then moves by I_a in each block,
so the loop carries on at its last frequency estimate.

After the last bin slot of a block, when the loop is enabled, each antenna's
PI filter runs once, modulo 2^48 with 32 fraction bits:

    I_a   <- I_a + (D_a << (32 - ki))

    Phi_a <- Phi_a - (D_a << (32 - kp)) - I_a      (the new I_a)

with kp and ki from 0 to 31. The next block's start phase is the one rounding
point of the loop:

    theta0_a = ((Phi_a + 2^31) >> 32) mod 2^16

With the loop disabled, I_a and Phi_a hold, and theta0_a is still loaded from
Phi_a at every block end. A compute reset clears Phi_a, I_a and the
accumulators.

Bin buffer and framing
----------------------

A bin is one cycle of ``bin_valid``. ``bin_sob`` is read only with
``bin_valid`` and marks bin 0 of a block. The buffer has two banks of three
``fakeram7_256x32``. Bin bits [31:0], [63:32] and [95:64] go to macros 0, 1
and 2 of a bank, at the bin index.

* A start of block is accepted when no start has been accepted in the P - 1
  cycles before it and the compute domain holds a valid configuration (see
  Resets). It takes the bank that the previous accepted block did not use.
* A refused start counts one dropped block, and every bin until the next
  accepted start is dropped.
* A bin is stored when it arrives at or after an accepted start, before the
  next start, at most P - 1 cycles after its own start, with an index of at
  most 255. The index is the count of bins since the start. Every other bin is
  dropped and counted.
* The read-out of a block starts at a fixed offset from its start, whatever
  arrives later, so the last block still comes out when the input stops. It
  always runs 256 slots. A slot whose bin was not stored gives ``sym_valid``
  low, no weight write, no detector term and no error energy.

Because accepted starts are at least P apart, a bank's read-out has ended
before the bank is written again, and two read-outs never overlap. An RTL
assertion checks both.

Outputs
-------

``sym_valid`` is high for one cycle per valid bin, ``sym_sob`` with bin 0.
``sym_data[20c+9:20c]`` is s_c I and ``sym_data[20c+19:20c+10]`` is s_c Q.
``sym_sob`` and ``sym_data`` are zero in every cycle in which ``sym_valid``
is low.

Timing
------

All counts are ``clk`` cycles at L = 4. Let s be the cycle in which an
accepted start is at the port. Bin k of that block is read from the buffer in
cycle r = s + P + 1 + 4k, and its symbols are at the port in cycle
r + 19 = s + P + 20 + 4k. The latency from a bin at the port to its symbols at
the port is therefore P + C with C = 20 for bins paced one per slot, and
symbols of one block are 4 cycles apart.

The pipeline, from the read cycle r of bin k. Lane l works on antenna l,
stream c takes one cycle each, and t0 = r + 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle in which the result is registered and valid
   * - buffer read issued
     - r
   * - bin register (four antennas)
     - t0
   * - phase select, table, products, rounding of antenna a
     - t0 + a + 1 to t0 + a + 4 (x'_a)
   * - combiner read of macro l issued
     - t0 + l + 3
   * - x'_l and column l in lane l
     - t0 + l + 5
   * - product of stream c in lane l
     - t0 + l + 6 + c
   * - partial sum of stream c out of lane l
     - t0 + l + 7 + c
   * - y_c at the slicer
     - t0 + 11 + c
   * - symbol and error of stream c
     - t0 + 13 + c
   * - ``sym_valid`` and ``sym_data`` at the port
     - t0 + 17
   * - re-read of macro l issued
     - t0 + l + 12
   * - e_c and the re-read column in lane l
     - t0 + l + 14 + c (e_c), t0 + l + 14 (column)
   * - new W[c][l]
     - by t0 + l + 18 + c
   * - write-back of column l issued
     - t0 + l + 21
   * - p_l complete
     - t0 + l + 19
   * - detector term, block sum of antenna l
     - by t0 + l + 22, t0 + l + 23
   * - start phase theta0_l loaded into the accumulator
     - t0 + l + 29 after the last bin

Each weight macro sees at most three accesses per slot, in fixed phases:
combiner read in phase (l + 3) mod 4, re-read in phase l and write-back in
phase (l + 1) mod 4, counted from t0. An RTL assertion checks that no macro
gets two accesses in one cycle.

The phase loop: the last bin of a block enters the derotator at t0 and the new
start phase of antenna 3 is in its accumulator at t0 + 32. The next block's
first bin enters at t0 + 36 at the earliest, and antenna 3 reads its phase at
t0 + 39. The requirement's bound of 36 cycles is met with 4 cycles to spare,
and an RTL assertion checks it.

The datapath is busy from the cycle after a read-out starts until 35 cycles
after its last slot's read. The compute side copies a configuration and
writes a host weight column only in a cycle in which the datapath is not
busy, which includes the first cycle of a read-out. Since accepted starts are
P apart, the datapath is idle for at least one cycle between blocks, so all
bins of a block use one configuration. Between two back-to-back blocks the
weight store is free for host writes in the cycles from 35 after the last read
of one block to the first read of the next.

Clocks and resets
-----------------

``clk`` (0.941 ns) runs the datapath. ``hclk`` (2.5 ns) runs the AHB-Lite
slave and is asynchronous to ``clk``. In the ``shift`` mode both clocks run at
10 ns with ``scan_en`` high.

``rst_n`` and ``hresetn`` are active low and synchronous to their own clocks.
The port capture registers (the ``bin_`` inputs and the AHB address phase)
take the reset straight from the pin. Each reset is also registered once, and
the rest of the domain takes that registered copy, so a transfer that is at
the port in the first cycle after a reset ends is captured and then handled
by logic that is out of reset.

Every crossing goes through a synchronizer wrapper of two flip-flops:

* A configuration apply or a weight write is a request toggle from ``hclk``
  with an acknowledge toggle back. The ``hclk`` side holds the request's data
  in a holding copy until the acknowledge.
* At each block end the compute side captures a status snapshot and hands it
  over with its own toggle pair. A snapshot that finds the previous hand-over
  unfinished is skipped.
* Each domain sends the other an in-reset flag. The flag is set by the
  domain's own reset and stays set after the reset ends until the far side
  returns a synchronized acknowledgement, which the far side raises only after
  it has cleared its toggles. While a domain's own flag is set, or it sees the
  far flag, it holds all its request and acknowledge toggles at 0 and drops
  any pending request. A reset of any length, even one ``clk`` cycle, is
  therefore seen by the other domain, and no toggle left at 1 from before the
  reset can be taken for a new request.

Crossing handshakes
~~~~~~~~~~~~~~~~~~~

Every control bit of the crossing leaves a register of its sender and passes
one synchronizer at its receiver. The wide buses are never synchronized. The
sender loads its copy on the same edge as it flips the request toggle and
leaves both alone until the acknowledge, and the receiver loads the copy into
its own register only in a cycle in which its synchronized toggle differs
from its own.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven in
     - Kind
     - Meaning
   * - ``cfg_req``, ``cfg_ack``
     - ``hclk``, ``clk``
     - toggle
     - configuration apply, with ``cfg_hold`` (93 bits; 89 in release 1.0)
   * - ``wt_req``, ``wt_ack``
     - ``hclk``, ``clk``
     - toggle
     - host weight write, with ``wt_hold`` (138 bits)
   * - ``snap_req``, ``snap_ack``
     - ``clk``, ``hclk``
     - toggle
     - status snapshot, with ``snap_data`` (160 bits)
   * - ``h_flag``, ``c_flag``
     - ``hclk``, ``clk``
     - level
     - the domain is in reset or its flag handshake is unfinished
   * - ``c_seen_h``, ``h_seen_c``
     - ``clk``, ``hclk``
     - level
     - the domain sees the far flag and its own toggles are all 0

In normal operation the requests run as follows:

* Apply. The ``hclk`` side loads ``cfg_hold`` from CONFIG, LOOP, SLOPE01 and
  SLOPE23 and flips ``cfg_req``. In the first cycle with ``datapath_busy``
  low, the compute side copies ``cfg_hold`` into ``cfg``, sets ``cfg_valid``
  and flips ``cfg_ack``. STATUS bit 0 clears when the synchronized ``cfg_ack``
  equals ``cfg_req``.
* Weight write. The ``hclk`` side loads ``wt_hold`` from WSTAGE0 to 3 and
  WADDR and flips ``wt_req``. The compute side captures ``wt_hold`` in its own
  register as soon as it sees the request. In the first cycle with
  ``datapath_busy`` low it drives ``host_write`` for the column, with
  ``host_bin`` and ``host_word``, and flips ``wt_ack``. ``host_write`` is
  decoded from ``datapath_busy`` without a register, because the write must
  land in the idle cycle itself.
* Snapshot. At ``block_done``, if ``snap_req`` equals the synchronized
  ``snap_ack``, the compute side loads ``snap_data`` and flips ``snap_req``.
  Otherwise that block's snapshot is skipped. The ``hclk`` side copies
  ``snap_data`` into its snapshot registers and flips ``snap_ack``. A block's
  snapshot counts every bin and start at the port up to cycle r + 32, where
  r is the cycle in which its last slot is read. Later ones count in the
  next block's snapshot.

The flag handshake is the same in both domains. We describe it for
``hresetn``. The compute side does the same after ``rst_n`` with the roles
swapped.

1. While ``hresetn_q`` is low the ``hclk`` side sets its flag request, and it
   raises ``h_flag`` in a cycle in which the synchronized ``c_seen_h`` is
   low. It neither sends nor serves anything from the start of the reset.
2. One cycle after ``h_flag`` is up, ``cfg_req``, ``wt_req`` and ``snap_ack``
   are forced to 0. Until then they keep their values, so the compute side
   sees the flag no later than the toggles change.
3. The compute side sees ``h_flag``. It drops a captured weight request and a
   configuration request that it has not served, forces ``cfg_ack``,
   ``wt_ack`` and ``snap_req`` to 0 and, with all three at 0, raises
   ``c_seen_h``.
4. Once ``hresetn_q`` is high and the synchronized ``c_seen_h`` is high, the
   ``hclk`` side lowers ``h_flag``.
5. The compute side sees ``h_flag`` low, lowers ``c_seen_h`` and serves
   requests again.
6. The ``hclk`` side sends the automatic apply that its reset queued, unless
   it sees ``c_flag``.

The hold-at-zero rule is:

* a domain forces its toggles to 0 while its own flag is up or it sees the far
  flag;
* a domain sends no request and serves none while its reset is asserted,
  while its flag handshake is unfinished, and while it sees the far flag.

A domain's acknowledgement rises only after its toggles are 0, and the
synchronizers keep the order of changes made on different edges. When a
domain sees the far acknowledgement it therefore already sees the far toggles
at 0, and any 1 that it sees later belongs to a new request. After a
``rst_n`` pulse of one cycle with every toggle at 1, for example, the
configuration copy and the weight write are not repeated.

A flag is raised only while the far acknowledgement reads low. A second reset
that comes before the far side has lowered its acknowledgement of the first
therefore waits for it, and a stale acknowledgement can never end the new
handshake. In that window the domain's toggles keep their values, so a
request that the far side already sees can still be served. When both
domains are reset together, each acknowledges the other after its own reset
ends, and the two handshakes complete independently.

The synchronizers of the far flag and of the far acknowledgement have no
reset, because a domain must see the far acknowledgement as it is during its
own reset. At power-up both resets must be held low together for at least
eight ``hclk`` cycles, so that every flag and toggle is known when the resets
end.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A ``rst_n`` pulse alone:

* clears the datapath (accumulators, loop state, counters, the pending
  read-out, the configuration copy) and leaves the weight memories as they
  are;
* marks the compute configuration invalid, so that every start of block is
  refused until a configuration has been copied;
* makes the ``hclk`` side drop a pending request and set its sticky dropped
  bit, answer ERROR to commands, and show the compute domain in reset in
  STATUS. When the flag handshake completes, the ``hclk`` side issues a
  configuration copy of its registers by itself.

An ``hresetn`` pulse alone:

* returns the registers to their reset values and drops pending requests
  without a report (the requester is gone);
* makes the compute side drop a request that it has seen but not yet served;
* leaves the datapath running on its copy until the flag handshake completes.
  The ``hclk`` side then issues a configuration copy by itself, so the reset
  values apply from the next idle cycle of the datapath, as the registers
  show.

Known risks
-----------

Three risks were known from the start. :doc:`floorplan` ends with how each
came out in the closing layout.

* Weight word against slice columns. The 512-bit word of a bin is the four
  weight macros at one address, and each lane's 128-bit column is read, read
  again and written back every slot. The lanes' registers run west to east in
  bit order, so the 256 data pins of each weight macro and the lane's slice
  columns contend for the same tracks in the strip beside the macro.
* Phase loop against pipelining. The loop closes through the derotator, the
  combiner, the slicer and the back-projection multiply, and the in-to-out
  latency is fixed at P + 20. A stage added anywhere in the loop takes one of
  its 4 spare cycles, so the stages cannot be stretched freely to meet the
  clock. The RTL assertion fixes the loop at 31 cycles from the last slot of a
  block to the load of antenna 3's start phase.
* Multipliers beside ten macros. The lanes' multiply-accumulate trees must
  meet 941 ps at SS with at most 28% SLVT cells, while the weight macros
  and the bin buffer take 27% of the core and force detours around them.

Test
----

Full scan in 16 balanced chains on ``scan_in[15:0]`` and ``scan_out[15:0]``
with ``scan_en``. The RTL has the ports, with ``scan_out`` tied low, and the
flow replaces the flip-flops and stitches the chains after global placement.
Clock gates are ICG cells behind a wrapper, with their test enable on
``scan_en``. Every clock enable is forced on while its domain's reset is
asserted, so that every gated register sees the synchronous reset.

Clock gating follows the pipeline: each stage's gate opens on that stage's
own delayed slot valid, because a lane is idle only 17 cycles in each gap.

The combiner of lane l (its four products and its partial sum) is the
largest gated group, and its gate is specified exactly. For a bin whose
cycle t0 is given in the pipeline table, the combiner's clock pulses at the
edges that end cycles t0 + l + 5 to t0 + l + 9, which register that bin's
products and partial sums in cycles t0 + l + 6 to t0 + l + 10. It also
pulses at every edge that ends a cycle in which the registered copy of
``rst_n`` is low, that is from the edge after the one that samples ``rst_n``
low up to and including the edge that samples it high. It pulses at no other edge
while ``scan_en`` is low. Within a block the windows of successive bins
overlap, so the gate stays open from the first bin's window to the last
bin's, and it is closed between blocks and while no block is read out.

Release 1.2 adds gates to four groups whose stage clock ran in every cycle
of a read-out while their registers load, or are read, in one or two cycles
of each slot.
Each is stated like the combiner's, for a bin whose cycle t0 is given in the
pipeline table, and each gate pulses at every slot of a read-out, masked
streams and missing bins included, since the pipeline runs for every slot:

* Field c (0 to 3) of lane l's updated column, the 32 bits that hold the
  new W[c][l]. The gate of field 0 pulses at the edge that ends cycle
  t0 + l + 17, which registers the new W[0][l] in cycle t0 + l + 18. The
  gate of field c from 1 to 3 pulses at that edge too, which copies the
  field from the re-read column, and at the edge that ends cycle
  t0 + l + 17 + c, which registers the new W[c][l] in cycle t0 + l + 18 + c.
* Lane l's block sum of the detector pulses at the edge that ends cycle
  t0 + l + 22, which registers the sum in cycle t0 + l + 23.
* Lane l's three detector stages, whose stage clock ran in each cycle from
  t0 + l + 19 to t0 + l + 22 although each result is read once a slot. The
  products' gate pulses at the edge that ends cycle t0 + l + 19, in which
  p_l is complete, the differences' gate at the edge that ends cycle
  t0 + l + 20, and the detector term's gate at the edge that ends cycle
  t0 + l + 21. The term is then valid in cycle t0 + l + 22, when the block
  sum reads it.
* Stream c's entry of the slicer's symbol hold pulses at the edge that ends
  cycle t0 + 12 + c, which registers the symbol of stream c in cycle
  t0 + 13 + c.

Each of these gates also pulses at every edge that ends a cycle in which the
registered copy of ``rst_n`` is low, as the combiner's does, and at no other
edge while ``scan_en`` is low. No host write, APPLY or load in the gap
reaches these registers, so no other term enters their enables.

Release 1.3 keeps every gate and every edge above, and its stages hold the
same slots in the same cycles. Inside a lane two stages hold other values:
the combiner registers each pair of products as one sum, and the
detector's second stage forms the whole term, which the third holds for the
block sum.
