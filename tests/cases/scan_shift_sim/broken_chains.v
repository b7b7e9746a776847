module meq (
  input clk,
  input rst_n,
  input hclk,
  input hresetn,
  input bin_valid,
  input bin_sob,
  input [95:0] bin_data,
  output sym_valid,
  output sym_sob,
  output [79:0] sym_data,
  input ahb_hsel,
  input [7:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output [31:0] ahb_hrdata,
  output ahb_hreadyout,
  output ahb_hresp,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  wire zero;
  TIELOx1_ASAP7_75t_L tie (.L(zero));

  assign sym_valid = zero;
  assign sym_sob = zero;
  assign sym_data = {80{zero}};
  assign ahb_hrdata = {32{zero}};
  assign ahb_hreadyout = zero;
  assign ahb_hresp = zero;

  // PLAIN CHAINS
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : chain
      if (i != 1 && i != 5 && i != 9) begin : plain
        wire middle;
        SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[i]), .QN(middle));
        SDFHx1_ASAP7_75t_L last (.CLK(clk), .D(zero), .SE(scan_en), .SI(middle), .QN(scan_out[i]));
      end
    end
  endgenerate

  // CHAIN 1, hclk flop and lockup latch ahead of a clk flop
  wire c1_q0;
  wire c1_lockup;
  SDFHx1_ASAP7_75t_L c1_f0 (.CLK(hclk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
  DLLx1_ASAP7_75t_L c1_latch (.CLK(hclk), .D(c1_q0), .Q(c1_lockup));
  SDFHx1_ASAP7_75t_L c1_f1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c1_lockup), .QN(scan_out[1]));

  // CHAIN 5, broken: the second flop's scan input is tied low
  wire c5_q0;
  SDFHx1_ASAP7_75t_L c5_f0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(c5_q0));
  SDFHx1_ASAP7_75t_L c5_f1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(zero), .QN(scan_out[5]));

  // CHAIN 9, one flop more than the record holds
  wire c9_q0;
  wire c9_q1;
  SDFHx1_ASAP7_75t_L c9_f0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[9]), .QN(c9_q0));
  SDFHx1_ASAP7_75t_L c9_f1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c9_q0), .QN(c9_q1));
  SDFHx1_ASAP7_75t_L c9_f2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c9_q1), .QN(scan_out[9]));

endmodule
