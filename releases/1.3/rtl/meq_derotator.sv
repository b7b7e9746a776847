// Phase derotator, one rotator shared by the four antennas of a slot.
module meq_derotator (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  input  logic        slot_valid,
  input  logic [95:0] slot_data,
  input  logic [63:0] slope,
  input  logic [3:0]  phase_load,
  input  logic [63:0] start_phase,
  output logic        rot_valid,
  output logic [1:0]  rot_antenna,
  output logic [25:0] rot_data
);

  // ANTENNA SEQUENCE
  logic [3:1] slot_delay;
  logic [3:0] select;             // one-hot, antenna read in this cycle
  logic       select_any;
  logic [1:0] select_antenna;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[2:1], slot_valid};
    end
  end

  assign select         = {slot_delay, slot_valid};
  assign select_any     = |select;
  assign select_antenna = {slot_delay[3] | slot_delay[2], slot_delay[3] | slot_delay[1]};

  // SAMPLE CAPTURE
  // slot_data changes after the slot's first cycle, so antennas 1 to 3 are
  // held here until their turn.
  logic        sample_clk;
  logic [71:0] sample_hold;

  meq_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (slot_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_hold <= slot_data[95:24];
  end

  // PHASE AND SAMPLE SELECT
  // Antenna 0 is the default choice, so slot_valid stays off the table path
  // and only enables the writes.
  logic [15:0] phase [0:3];
  logic        later_antenna;
  logic [15:0] theta;
  logic [23:0] sample;

  assign later_antenna = |slot_delay;

  always_comb begin
    theta  = phase[0] & {16{!later_antenna}};
    sample = slot_data[23:0] & {24{!later_antenna}};
    for (int a = 1; a < 4; a++) begin
      theta  = theta | (phase[a] & {16{slot_delay[a]}});
      sample = sample | (sample_hold[24*(a-1) +: 24] & {24{slot_delay[a]}});
    end
  end

  // PHASE ACCUMULATORS
  // Each antenna adds its own slope to its own phase, so the select above
  // stays off the accumulate path. An antenna's phase is read by the select
  // only in its own cycle, which is also the cycle in which it steps.
  logic phase_clk;

  meq_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (select_any | (|phase_load) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int a = 0; a < 4; a++) begin
      if (!rst_n_q) begin
        phase[a] <= '0;
      end else if (phase_load[a]) begin
        phase[a] <= start_phase[16*a +: 16];
      end else if (select[a]) begin
        phase[a] <= phase[a] + slope[16*a +: 16];
      end
    end
  end

  // VALID PIPELINE
  logic       select_valid;
  logic       table_valid;
  logic       product_valid;
  logic [1:0] selected_antenna;
  logic [1:0] table_antenna;
  logic [1:0] product_antenna;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      select_valid         <= 1'b0;
      table_valid          <= 1'b0;
      product_valid        <= 1'b0;
      rot_valid            <= 1'b0;
      selected_antenna     <= '0;
      table_antenna        <= '0;
      product_antenna      <= '0;
      rot_antenna          <= '0;
    end else begin
      select_valid         <= select_any;
      table_valid          <= select_valid;
      product_valid        <= table_valid;
      rot_valid            <= product_valid;
      selected_antenna     <= select_antenna;
      table_antenna        <= selected_antenna;
      product_antenna      <= table_antenna;
      rot_antenna          <= product_antenna;
    end
  end

  // SELECT STAGE
  logic        select_clk;
  logic [9:0]  selected_step;          // table index n
  logic [23:0] selected_sample;

  meq_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_any | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_step   <= theta[15:6];
    selected_sample <= sample;
  end

  // TABLE STAGE
  // The quadrant signs are applied to the sample here, beside the table, so
  // that the products come out with their final signs.
  logic               table_clk;
  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic [7:0]         sine_index;
  logic [7:0]         cosine_index;
  logic [11:0]        sine_entry;
  logic [11:0]        cosine_entry;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;
  logic [11:0]        sine_magnitude;
  logic [11:0]        cosine_magnitude;
  logic signed [12:0] factor_i_cos;     // x_I with the sign of cos
  logic signed [12:0] factor_q_sin;     // x_Q with the sign of sin
  logic signed [12:0] factor_q_cos;     // x_Q with the sign of cos
  logic signed [12:0] factor_i_sin;     // x_I with the sign of -sin

  assign quadrant        = selected_step[9:8];
  assign offset          = selected_step[7:0];
  assign sine_index      = quadrant[0] ? ~offset : offset;
  assign cosine_index    = quadrant[0] ? offset : ~offset;
  assign sine_negative   = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sample_i        = 13'($signed(selected_sample[11:0]));
  assign sample_q        = 13'($signed(selected_sample[23:12]));

  meq_sine_table u_sine (
    .index (sine_index),
    .entry (sine_entry)
  );

  meq_sine_table u_cosine (
    .index (cosine_index),
    .entry (cosine_entry)
  );

  meq_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (select_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    sine_magnitude   <= sine_entry;
    cosine_magnitude <= cosine_entry;
    factor_i_cos     <= cosine_negative ? -sample_i : sample_i;
    factor_q_sin     <= sine_negative ? -sample_q : sample_q;
    factor_q_cos     <= cosine_negative ? -sample_q : sample_q;
    factor_i_sin     <= sine_negative ? sample_i : -sample_i;
  end

  // PRODUCT STAGE
  logic               product_clk;
  logic signed [12:0] sine_unsigned;
  logic signed [12:0] cosine_unsigned;
  logic signed [23:0] product_i_cos;
  logic signed [23:0] product_q_sin;
  logic signed [23:0] product_q_cos;
  logic signed [23:0] product_i_sin;

  assign sine_unsigned   = {1'b0, sine_magnitude};
  assign cosine_unsigned = {1'b0, cosine_magnitude};

  meq_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (table_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Factors are at most 2,048 and magnitudes at most 4,095, so every product
  // fits 24 bits.
  always_ff @(posedge product_clk) begin
    product_i_cos <= 24'(factor_i_cos * cosine_unsigned);
    product_q_sin <= 24'(factor_q_sin * sine_unsigned);
    product_q_cos <= 24'(factor_q_cos * cosine_unsigned);
    product_i_sin <= 24'(factor_i_sin * sine_unsigned);
  end

  // SUM AND ROUNDING
  // Rounding ties away from zero needs the sign of the exact sum, which comes
  // last out of the adder. Both v + 2048 and v + 2047 are formed instead, and
  // the second is taken for a tie whose v + 2047 is negative, since a tie has
  // the same sign in both.
  logic               rounding_clk;
  logic signed [24:0] half_up_i;
  logic signed [24:0] half_up_q;
  logic signed [12:0] half_down_i;
  logic signed [12:0] half_down_q;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;

  assign half_up_i   = 25'(product_i_cos) + 25'(product_q_sin) + 25'sd2048;
  assign half_up_q   = 25'(product_q_cos) + 25'(product_i_sin) + 25'sd2048;
  assign half_down_i = 13'($signed(25'(product_i_cos) + 25'(product_q_sin) + 25'sd2047) >>> 12);
  assign half_down_q = 13'($signed(25'(product_q_cos) + 25'(product_i_sin) + 25'sd2047) >>> 12);

  assign rotated_i = (half_up_i[11:0] == 12'd0 && half_down_i[12]) ? half_down_i : half_up_i[24:12];
  assign rotated_q = (half_up_q[11:0] == 12'd0 && half_down_q[12]) ? half_down_q : half_up_q[24:12];

  meq_clock_gate u_gate_rounding (
    .clk         (clk),
    .enable      (product_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (rounding_clk)
  );

  always_ff @(posedge rounding_clk) begin
    rot_data <= {rotated_q, rotated_i};
  end

endmodule
