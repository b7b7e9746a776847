`timescale 1ns/1ps

module meq_scan_tb;

  import meq_scan_chains_pkg::*;

  localparam real HALF_PERIOD_NS = 5.0;       // both clocks at 100 MHz in shift

  // CLOCKS
  // Both clocks toggle in one process, so they stay in phase as in the shift mode.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #(HALF_PERIOD_NS);
    clk = ~clk;
    hclk = ~hclk;
  end

  // DUT PORTS
  // The resets stay inactive. An asserted reset forces every clock enable
  // on, which would hide a clock gate whose test enable misses scan_en.
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         bin_valid = 1'b0;
  logic         bin_sob = 1'b0;
  logic [95:0]  bin_data = '0;
  logic         sym_valid;
  logic         sym_sob;
  logic [79:0]  sym_data;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  meq dut (.*);

  // SHIFT CYCLE
  // The output is sampled and the next input bit applied at the falling
  // edge, half a period away from every capture edge.
  task automatic shift(input logic [15:0] value, output logic [15:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = value;
  endtask

  int longest;
  int errors = 0;
  logic [15:0] seen;
  logic [15:0] level;
  int measured [CHAINS];
  int mismatches [CHAINS];
  logic pattern [CHAINS][$];
  logic [14:0] lfsr [CHAINS];

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (LENGTH[i] > longest) begin
        longest = LENGTH[i];
      end
      measured[i] = -1;
      mismatches[i] = 0;
    end

    // FLUSH
    // After more shifts than the longest chain holds, each output sits at the
    // parity of its chain's length, because every flop passes on its QN.
    for (int n = 0; n < longest + 8; n++) begin
      shift('0, seen);
    end
    shift('0, seen);
    level = seen;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(level[i])) begin
        $display("SCAN chain %0d unknown after flush", i);
      end
    end

    // MARKER
    // One bit against the flushed level gives the chain's length.
    shift('1, seen);
    for (int n = 1; n <= 2 * longest + 16; n++) begin
      shift('0, seen);
      for (int i = 0; i < CHAINS; i++) begin
        if (measured[i] < 0 && !$isunknown(level[i]) && seen[i] !== level[i]) begin
          measured[i] = n;
        end
      end
    end

    // PATTERN
    // A 15-bit LFSR per chain, seeded differently, for the longest length
    // plus 64 bits. Every bit must leave its chain after the recorded length.
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 15'h1 + 15'(i * 977);
      pattern[i] = {};
    end
    for (int n = 0; n < 2 * longest + 64; n++) begin
      logic [15:0] value;
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i].push_back(lfsr[i][0]);
        value[i] = lfsr[i][0];
        lfsr[i] = {lfsr[i][0] ^ lfsr[i][1], lfsr[i][14:1]};
      end
      shift(n < longest + 64 ? value : '0, seen);
      for (int i = 0; i < CHAINS; i++) begin
        int k;
        k = n - LENGTH[i];
        if (k >= 0 && k < longest + 64 && seen[i] !== (pattern[i][k] ^ LENGTH[i][0])) begin
          mismatches[i]++;
        end
      end
    end

    // RESULTS
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d length %0d expected %0d level %b mismatches %0d",
               i, measured[i], LENGTH[i], level[i], mismatches[i]);
      if (measured[i] != LENGTH[i] || level[i] !== LENGTH[i][0] || mismatches[i] != 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL (%0d chains)", errors);
    end
    $finish;
  end

endmodule
