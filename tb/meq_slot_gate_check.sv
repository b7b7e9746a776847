// Pulses of a gated clock that opens at fixed offsets from each slot's t0.
module meq_slot_gate_check #(
  parameter int FIRST_OFFSET  = 0,
  parameter int SECOND_OFFSET = -1       // -1 when the rule names one edge a slot
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n_q,
  input  logic scan_en
);

  import meq_model_pkg::*;

  logic   reset_cycle;
  bit     pulsed = 0;
  longint edge_count;
  bit     expected;

  // Bin k's t0 is 2 cycles after its read, and the read-out runs 256 slots
  // whether or not a bin was stored.
  function automatic bit slot_edge(longint edge_number, longint offset);
    longint from_first;
    if (offset < 0 || meq_tb.readout_cycle < 0 || edge_number > meq_tb.readout_cut) begin
      return 0;
    end
    from_first = edge_number - (meq_tb.readout_cycle + 2 + offset);
    return from_first >= 0 && from_first % SLOT == 0 && from_first / SLOT < BINS;
  endfunction

  always @(posedge clk) begin
    reset_cycle <= (rst_n_q === 1'b0);
  end

  always @(posedge gated_clk) begin
    pulsed = 1;
  end

  // Judged on the falling edge, after the bench has counted the rising one.
  // The judgement's variables stay at module level, so that %m names the
  // check's instance in both simulators.
  always @(negedge clk) begin
    edge_count = meq_tb.cycle;
    if (meq_tb.check_from >= 0 && edge_count >= meq_tb.check_from - 2 && scan_en === 1'b0) begin
      expected = reset_cycle || slot_edge(edge_count, FIRST_OFFSET) || slot_edge(edge_count, SECOND_OFFSET);
      if (pulsed && !expected) begin
        meq_tb.fail($sformatf("%m: gated clock pulsed at edge %0d, expected closed", edge_count));
      end else if (!pulsed && expected) begin
        meq_tb.fail($sformatf("%m: gated clock closed at edge %0d, expected a pulse", edge_count));
      end
    end
    pulsed = 0;
  end

endmodule
