Bytom-MEQ interface
===================

This note gives what is seen at the ports and registers of ``meq``. The
numbers and the datapath behaviour are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - compute clock, 0.941 ns
   * - ``rst_n``
     - in
     - 1
     - clk
     - north
     - compute reset, active low, synchronous
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - fabric reset, active low, synchronous
   * - ``bin_valid``
     - in
     - 1
     - clk
     - west
     - one bin in this cycle
   * - ``bin_sob``
     - in
     - 1
     - clk
     - west
     - the bin is bin 0 of a block (read with ``bin_valid``)
   * - ``bin_data``
     - in
     - 96
     - clk
     - west
     - antenna a at [24a+23:24a], Q above I, 12 bits each
   * - ``sym_valid``
     - out
     - 1
     - clk
     - east
     - four symbols of one valid bin
   * - ``sym_sob``
     - out
     - 1
     - clk
     - east
     - the symbols are those of bin 0; low when ``sym_valid`` is low
   * - ``sym_data``
     - out
     - 80
     - clk
     - east
     - stream c at [20c+19:20c], Q above I, 10 bits each; zero when
       ``sym_valid`` is low
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - hclk
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - north
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - north
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - north
     - transfer size, only 2 (word) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - north
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - north
     - the bus's ready, qualifies the address phase
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - north
     - read data in the data phase of a read that ends OKAY, zero in every
       other cycle, both cycles of an ERROR included
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - north
     - low only in the first cycle of an ERROR response
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - north
     - high in both cycles of an ERROR response
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - 
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - south
     - scan chain outputs, tied low in the RTL

Bin stream
----------

The FFT sends one bin per slot of 4 cycles for 256 bins, then a 32-cycle gap.
The stream cannot be stalled. ``bin_sob`` is ignored unless ``bin_valid`` is
high. The framing rules (refused starts, dropped bins, missing bins) are in
:doc:`specification`. Symbols of bin k of a block whose start was at the port
in cycle s appear in cycle s + 1,076 + 4k, whatever the pacing of the bins.

AHB-Lite slave
--------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. OKAY responses have no wait state: write data is stored at the end
of the data phase, and read data is driven during it. An ERROR response takes
two cycles, ``ahb_hreadyout`` low and ``ahb_hresp`` high in the first and
both high in the second. A transfer that ends in ERROR changes nothing.

A transfer ends in ERROR when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not zero;
* the address is not in the map below;
* it writes a read-only register;
* it writes APPLY or COMMIT while that request is pending (a command still in
  its data phase counts as pending), or while the compute domain is seen in
  reset.

Every ERROR is decided from the address phase and the state of the slave, so
an OKAY never needs a wait state.

The address phase is captured by registers that take ``hresetn`` straight
from the pin, so a transfer in the first cycle after ``hresetn`` rises is
served. While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp``
low, and no transfer is taken.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONFIG
     - RW
     - 0
     - [7:0] constellation of streams 0 to 3, two bits each (0 QPSK,
       1 16-QAM, 2 and 3 64-QAM); [12:8] mu shift m; [16] adapt enable;
       [17] loop enable; [23:20] stream mask, bit c for stream c
       (release 1.1; reads 0 in release 1.0)
   * - 0x04
     - LOOP
     - RW
     - 0
     - [4:0] kp; [12:8] ki
   * - 0x08
     - SLOPE01
     - RW
     - 0
     - [15:0] slope of antenna 0; [31:16] slope of antenna 1
   * - 0x0C
     - SLOPE23
     - RW
     - 0
     - [15:0] slope of antenna 2; [31:16] slope of antenna 3
   * - 0x10
     - APPLY
     - WO, reads 0
     - 
     - a write of any value applies the configuration
   * - 0x14
     - STATUS
     - RW1C
     - 0
     - [0] configuration request pending; [1] weight request pending;
       [2] compute domain seen in reset; [3] configuration request
       dropped (sticky); [4] weight request dropped (sticky)
   * - 0x18
     - COMMIT
     - WO, reads 0
     - 
     - a write of any value writes the staged weight column
   * - 0x20 to 0x2C
     - WSTAGE0 to 3
     - RW
     - 0
     - staging word c: [15:0] W[c] I, [31:16] W[c] Q
   * - 0x30
     - WADDR
     - RW
     - 0
     - [7:0] bin; [9:8] column (antenna)
   * - 0x40
     - SNAP_BLOCKS
     - RO
     - 0
     - blocks read out since the compute reset, wrapping; a read latches
       the whole snapshot for the next four words
   * - 0x44
     - SNAP_DROPS
     - RO
     - 0
     - [15:0] dropped bins and [31:16] refused starts since the compute
       reset; both saturate
   * - 0x48
     - SNAP_ENERGY
     - RO
     - 0
     - error energy E of the block
   * - 0x4C
     - SNAP_PHASE01
     - RO
     - 0
     - [15:0] theta0 of antenna 0; [31:16] theta0 of antenna 1, the start
       phases for the next block
   * - 0x50
     - SNAP_PHASE23
     - RO
     - 0
     - [15:0] theta0 of antenna 2; [31:16] theta0 of antenna 3

Writing 1 to STATUS bit 3 or 4 clears it; the other bits ignore writes.
Unused bits read 0. A read of 0x40 returns the live SNAP_BLOCKS and copies all
five snapshot words into a read copy; 0x44 to 0x50 return that copy, so a
snapshot read as five words never tears.

Commands
--------

A write to APPLY copies CONFIG, LOOP, SLOPE01 and SLOPE23 into a holding copy
and requests their transfer to the datapath. A write to COMMIT copies WSTAGE0
to 3 and WADDR into a second holding copy and requests a write of that
column. The two
requests have separate pending bits and can be outstanding together. A pending
bit clears when the compute side acknowledges. The registers themselves can be
written at any time; a change reaches the datapath only with the next apply.
Except in the window below, a register write that completes after the
command is not in the copy.

In the first cycles after ``hresetn`` the ``hclk`` side's flag handshake is
still unfinished (see :doc:`specification`, Crossing handshakes). A weight
write accepted then is queued, shows pending, and loads its holding copy from
the staging registers when it is sent. An apply in that window ends in ERROR,
because the automatic apply of the reset is already pending.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Apply and a block in flight
     - The copy happens in the first cycle in which the datapath is idle,
       at the latest the first cycle of the next read-out. Every bin of a
       block uses one configuration. With no traffic the copy happens at once.
   * - Host weight write and adaptation of the same bin
     - The write happens only in an idle cycle of the datapath, so it can
       never be lost to, or mixed into, an update in flight. The next block
       reads the host's value.
   * - Apply or weight write while its request is pending
     - ERROR, nothing changes.
   * - Any command while the compute domain is seen in reset
     - ERROR, nothing changes.
   * - Status read and block end
     - The snapshot is updated once per block end, after its hand-over.
       Which block a read sees is free; the five words read through the
       0x40 copy always belong to one block.
   * - Register write and apply in one transfer sequence
     - A write that completes before the APPLY or COMMIT write is in the
       copy.
   * - Pending request and ``rst_n``
     - A request that was sent is dropped, its pending bit clears and its
       dropped bit sets. The column is not written, or the configuration is
       not copied. A queued weight write, and from release 1.1 a COMMIT in
       its data phase, is dropped and reported alike. An APPLY still in its
       data phase when the ``hclk`` side sees the reset is dropped without a
       report, because the automatic apply that follows copies the
       registers. STATUS bit 0 then shows the automatic apply pending, so it
       can stay set throughout.
   * - Weight write served as ``rst_n`` begins
     - A column that the compute side writes in the cycle in which its reset
       begins is written, and its dropped bit can still set. Its acknowledge
       reaches the ``hclk`` side together with the compute flag, where it
       cannot be told from the acknowledge that the reset forces to 0, so
       the write is reported as dropped to be safe. Writing the column again
       is harmless.
   * - Pending request and ``hresetn``
     - A request that the compute side has not served when it sees the
       ``hclk`` flag is dropped on both sides without a report. One sent in
       the last cycles before ``hresetn``, up to a command whose data phase
       ends on the first edge that samples ``hresetn`` low, may be served
       instead. If ``hresetn`` comes within a few cycles of the end of an
       earlier flag handshake, a request that the compute side already sees
       can still be served (see :doc:`specification`, Crossing handshakes).
   * - Start of block after a compute reset
     - Refused and counted until the automatic configuration copy is done.
       While ``rst_n`` is low the port takes nothing and counts nothing.
   * - A second start within P - 1 cycles
     - Refused and counted, with all its bins.

Reset of one domain
-------------------

The effects of ``rst_n`` or ``hresetn`` alone are listed in
:doc:`specification` under Clocks and resets. After either reset the
weight memories keep their contents, and the ``hclk`` side issues one
configuration apply by itself once both domains are out of reset. STATUS
bit 0 shows it pending like any other apply, from the start of the reset.
