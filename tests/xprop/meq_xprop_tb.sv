`timescale 1ns/1ps

module meq_xprop_tb;

  localparam int P = 1056;                 // block period in clk cycles
  localparam int MAX_REPORTS = 20;

  // CLOCKS
  // hclk starts 0.3 ns late, so no edge of the two clocks meets.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4705 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // DUT PORTS
  // Data inputs are unknown whenever their valid or select is low, so
  // that any control output that depends on them shows it.
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         bin_valid = 1'b0;
  logic         bin_sob = 1'bx;
  logic [95:0]  bin_data = 'x;
  logic         sym_valid;
  logic         sym_sob;
  logic [79:0]  sym_data;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  meq dut (.*);

  // UNKNOWN OUTPUT CHECKS
  // Each domain's outputs are sampled at its falling edge, once the
  // first reset has ended.
  bit checking = 0;
  int unknowns = 0;
  int clk_checked = 0;
  int hclk_checked = 0;
  int symbols = 0;
  int starts = 0;

  always @(negedge clk) begin
    if (checking) begin
      clk_checked++;
      if ($isunknown({sym_valid, sym_sob})) begin
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
          $display("XPROP unknown at %t: sym_valid %b sym_sob %b", $realtime, sym_valid, sym_sob);
        end
      end
      symbols += (sym_valid === 1'b1);
      starts += (sym_valid === 1'b1 && sym_sob === 1'b1);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
          $display("XPROP unknown at %t: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time, with the bus idle in between.
  int transfers = 0;
  int error_responses = 0;

  task automatic ahb(input logic write, input logic [7:0] address, input logic [31:0] data,
                     input logic [2:0] size = 3'd2);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    data_phase = 1'b1;

    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && hresetn === 1'b1) begin
      @(posedge hclk);
    end
    transfers++;
    error_responses += (ahb_hresp === 1'b1);
    @(negedge hclk);
    data_phase = 1'b0;
    ahb_hwdata = 'x;
  endtask

  task automatic host_traffic(input int rounds);
    for (int n = 0; n < rounds; n++) begin
      ahb(1'b0, 8'h14, '0);
      ahb(1'b0, 8'h40, '0);
      ahb(1'b0, 8'h4C, '0);
      ahb(1'b1, 8'h20, $urandom());
      ahb(1'b0, 8'h02, '0);              // misaligned, ERROR
      ahb(1'b0, 8'h7C, '0);              // not mapped, ERROR
      ahb(1'b1, 8'h00, 32'h0000_00E4, 3'd0);   // byte size, ERROR
      repeat (20) @(negedge hclk);
    end
  endtask

  // BIN STREAM
  // One bin every fourth cycle for 256 bins, then the 32-cycle gap.
  task automatic bin_blocks(input int count);
    for (int b = 0; b < count; b++) begin
      for (int k = 0; k < 256; k++) begin
        @(negedge clk);
        bin_valid = 1'b1;
        bin_sob = (k == 0);
        bin_data = {$urandom(), $urandom(), $urandom()};
        @(negedge clk);
        bin_valid = 1'b0;
        bin_sob = 1'bx;
        bin_data = 'x;
        repeat (2) @(negedge clk);
      end
      repeat (32) @(negedge clk);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // BOTH RESETS
    repeat (10) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    checking = 1;

    // IDLE
    repeat (200) @(negedge clk);

    // CONFIGURATION AND ONE WEIGHT COLUMN
    ahb(1'b1, 8'h00, 32'h0000_00E4);
    ahb(1'b1, 8'h04, 32'h0000_0000);
    ahb(1'b1, 8'h08, 32'h0040_0020);
    ahb(1'b1, 8'h0C, 32'h0010_0008);
    ahb(1'b1, 8'h10, 32'h0000_0001);
    for (int w = 0; w < 4; w++) begin
      ahb(1'b1, 8'h20 + 8'(4 * w), 32'h0100_0100);
    end
    ahb(1'b1, 8'h30, 32'h0000_0000);
    ahb(1'b1, 8'h18, 32'h0000_0001);
    repeat (100) @(negedge clk);

    // ACTIVE
    fork
      bin_blocks(3);
      host_traffic(12);
    join

    // COMPUTE RESET ALONE, MID-TRAFFIC
    fork
      bin_blocks(1);
      begin
        repeat (500) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // FABRIC RESET ALONE, MID-TRAFFIC
    fork
      host_traffic(4);
      begin
        repeat (60) @(negedge hclk);
        hresetn = 1'b0;
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (300) @(negedge clk);

    // RESULT
    $display("XPROP checked %0d clk and %0d hclk cycles, %0d symbols, %0d block starts, %0d transfers, %0d ERROR responses",
             clk_checked, hclk_checked, symbols, starts, transfers, error_responses);
    if (unknowns != 0) begin
      $error("XPROP FAIL (%0d unknown samples)", unknowns);
    end else if (symbols == 0 || error_responses == 0) begin
      $error("XPROP FAIL (no symbols or no ERROR response seen)");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
