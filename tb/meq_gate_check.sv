// Pulses of a lane's gated clocks against the read-out and the compute reset.
module meq_gate_check #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       combiner_clk,
  input  logic [3:0] column_clk,
  input  logic       sum_clk,
  input  logic [2:0] detect_clk,
  input  logic       rst_n_q,
  input  logic       scan_en
);

  import meq_model_pkg::*;

  // Bin k's t0 is 2 cycles after its read, and its window is t0 + LANE + 5
  // to t0 + LANE + 9. The windows of a read-out's 256 slots join into one.
  localparam longint FIRST_EDGE = 2 + LANE + 5;
  localparam longint LAST_EDGE  = 2 + SLOT * (BINS - 1) + LANE + 9;

  logic reset_cycle;
  bit   pulsed = 0;

  always @(posedge clk) begin
    reset_cycle <= (rst_n_q === 1'b0);
  end

  always @(posedge combiner_clk) begin
    pulsed = 1;
  end

  // Judged on the falling edge, after the bench has counted the rising one.
  always @(negedge clk) begin
    longint edge_count;
    bit     expected;
    edge_count = meq_tb.cycle;
    if (meq_tb.check_from >= 0 && edge_count >= meq_tb.check_from - 2 && scan_en === 1'b0) begin
      expected = reset_cycle
               || (meq_tb.readout_cycle >= 0
                   && edge_count >= meq_tb.readout_cycle + FIRST_EDGE
                   && edge_count <= meq_tb.readout_cycle + LAST_EDGE
                   && edge_count <= meq_tb.readout_cut);
      if (pulsed && !expected) begin
        meq_tb.fail($sformatf("lane %0d combiner clock pulsed at edge %0d, expected closed", LANE, edge_count));
      end else if (!pulsed && expected) begin
        meq_tb.fail($sformatf("lane %0d combiner clock closed at edge %0d, expected a pulse", LANE, edge_count));
      end
    end
    pulsed = 0;
  end

  // UPDATED COLUMN FIELDS
  // Every field loads with stream 0, field 0 the new W[0][l] and the others
  // the re-read column, and field c from 1 to 3 again with stream c.
  for (genvar field = 0; field < 4; field++) begin : g_field
    meq_slot_gate_check #(
      .FIRST_OFFSET  (LANE + 17),
      .SECOND_OFFSET ((field == 0) ? -1 : LANE + 17 + field)
    ) u_field_check (
      .clk       (clk),
      .gated_clk (column_clk[field]),
      .rst_n_q   (rst_n_q),
      .scan_en   (scan_en)
    );
  end

  // DETECTOR BLOCK SUM
  meq_slot_gate_check #(
    .FIRST_OFFSET (LANE + 22)
  ) u_sum_check (
    .clk       (clk),
    .gated_clk (sum_clk),
    .rst_n_q   (rst_n_q),
    .scan_en   (scan_en)
  );

  // DETECTOR STAGES
  // Products, differences and term, one edge a slot each.
  for (genvar stage = 0; stage < 3; stage++) begin : g_detect
    meq_slot_gate_check #(
      .FIRST_OFFSET (LANE + 19 + stage)
    ) u_detect_check (
      .clk       (clk),
      .gated_clk (detect_clk[stage]),
      .rst_n_q   (rst_n_q),
      .scan_en   (scan_en)
    );
  end

endmodule

bind meq_lane meq_gate_check #(.LANE(LANE)) u_gate_check (
  .clk          (clk),
  .combiner_clk (combiner_clk),
  .column_clk   ({g_column[3].u_column_gate.gated_clk, g_column[2].u_column_gate.gated_clk,
                  g_column[1].u_column_gate.gated_clk, g_column[0].u_column_gate.gated_clk}),
  .sum_clk      (u_sum_gate.gated_clk),
  .detect_clk   ({g_detect[2].u_detect_gate.gated_clk, g_detect[1].u_detect_gate.gated_clk,
                  g_detect[0].u_detect_gate.gated_clk}),
  .rst_n_q      (rst_n_q),
  .scan_en      (scan_en)
);
