// Output stage whose valid follows bin_sob without bin_valid, and whose response has no reset.
module meq #(
  parameter int L = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         bin_valid,
  input  logic         bin_sob,
  input  logic [95:0]  bin_data,
  output logic         sym_valid,
  output logic         sym_sob,
  output logic [79:0]  sym_data,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_sob <= 1'b0;
    end else begin
      sym_valid <= bin_sob;
      sym_sob <= bin_valid & bin_sob;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hsel && ahb_htrans[1]) begin
      ahb_hresp <= ahb_haddr[1];
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign sym_data = '0;
  assign scan_out = '0;

endmodule
