// Pulses of the slicer's symbol-hold clocks against the read-out and the compute reset.
module meq_hold_check (
  input  logic       clk,
  input  logic [3:0] hold_clk,
  input  logic       rst_n_q,
  input  logic       scan_en
);

  // Stream c's entry loads with the symbol of stream c, at t0 + 12 + c.
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    meq_slot_gate_check #(
      .FIRST_OFFSET (12 + stream)
    ) u_stream_check (
      .clk       (clk),
      .gated_clk (hold_clk[stream]),
      .rst_n_q   (rst_n_q),
      .scan_en   (scan_en)
    );
  end

endmodule

bind meq_slicer meq_hold_check u_hold_check (
  .clk      (clk),
  .hold_clk ({g_hold[3].u_hold_gate.gated_clk, g_hold[2].u_hold_gate.gated_clk,
              g_hold[1].u_hold_gate.gated_clk, g_hold[0].u_hold_gate.gated_clk}),
  .rst_n_q  (rst_n_q),
  .scan_en  (scan_en)
);
