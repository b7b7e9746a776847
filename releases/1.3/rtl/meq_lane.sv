// Combiner lane for one antenna: weight column, block-LMS update and phase detector term.
module meq_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  input  logic         slot_valid,
  input  logic         slot_present,
  input  logic         slot_first,
  input  logic         slot_last,
  input  logic [7:0]   slot_index,

  input  logic         rot_valid,
  input  logic [1:0]   rot_antenna,
  input  logic [25:0]  rot_data,

  input  logic [53:0]  sum_in,
  output logic [53:0]  sum_out,

  input  logic         err_valid,
  input  logic [1:0]   err_stream,
  input  logic [19:0]  err_data,

  input  logic [4:0]   mu_shift,
  input  logic         adapt_en,

  input  logic         host_write,
  input  logic [7:0]   host_bin,
  input  logic [127:0] host_word,

  output logic         detector_valid,
  output logic [47:0]  detector_sum
);

  // SCHEDULE
  // Cycles are counted from the slot's own slot_valid. Slot record j holds a
  // slot's fields in cycles 4j+1 to 4j+4.
  localparam int READ_CYCLE        = LANE + 3;
  localparam int REREAD_CYCLE      = LANE + 12;
  localparam int WRITE_CYCLE       = LANE + 21;
  localparam int ACCUMULATE_CYCLE  = LANE + 22;
  localparam int READ_RECORD       = (READ_CYCLE - 1) / 4;
  localparam int REREAD_RECORD     = (REREAD_CYCLE - 1) / 4;
  localparam int WRITE_RECORD      = (WRITE_CYCLE - 1) / 4;
  localparam int ACCUMULATE_RECORD = (ACCUMULATE_CYCLE - 1) / 4;

  // CONTROL
  logic [ACCUMULATE_CYCLE:1] slot_delay;      // bit k is slot_valid delayed by k cycles
  logic [LANE:0]             err_valid_delay;
  logic [1:0]                err_stream_delay [0:LANE];
  logic [19:0]               err_data_delay [0:LANE];
  logic                      product_valid;
  logic                      total_valid;
  logic                      rounded_valid;
  logic                      control_active;
  logic                      control_clk;

  assign control_active = slot_valid
                        | (|slot_delay)
                        | err_valid
                        | (|err_valid_delay)
                        | product_valid
                        | total_valid
                        | rounded_valid
                        | detector_valid;

  meq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  logic [2:0] accumulate_flags;               // present, first, last
  logic       write_present;

  always_ff @(posedge control_clk) begin
    if (!rst_n_q) begin
      slot_delay      <= '0;
      err_valid_delay <= '0;
      product_valid   <= 1'b0;
      total_valid     <= 1'b0;
      rounded_valid   <= 1'b0;
      detector_valid  <= 1'b0;
    end else begin
      slot_delay         <= {slot_delay[ACCUMULATE_CYCLE-1:1], slot_valid};
      err_valid_delay[0] <= err_valid;
      for (int i = 1; i <= LANE; i++) begin
        err_valid_delay[i] <= err_valid_delay[i-1];
      end
      product_valid  <= err_valid_delay[LANE];
      total_valid    <= product_valid;
      rounded_valid  <= total_valid;
      detector_valid <= slot_delay[ACCUMULATE_CYCLE] & accumulate_flags[0];
    end
  end

  // Errors reach lane l one cycle later than lane l-1, which staggers the
  // access phases of the four weight macros.
  always_ff @(posedge control_clk) begin
    err_stream_delay[0] <= err_stream;
    err_data_delay[0]   <= err_data;
    for (int i = 1; i <= LANE; i++) begin
      err_stream_delay[i] <= err_stream_delay[i-1];
      err_data_delay[i]   <= err_data_delay[i-1];
    end
  end

  // SLOT RECORDS
  // The records shift on the slot grid. This relies on the slots of a
  // read-out being exactly four cycles apart and on read-outs being far
  // enough apart that no record of the previous one is still read.
  logic [7:0] record_index [0:WRITE_RECORD];
  logic [2:0] record_flags [0:ACCUMULATE_RECORD];
  logic       record_shift;
  logic       record_clk;

  always_comb begin
    record_shift = slot_valid;
    for (int j = 1; j <= ACCUMULATE_RECORD; j++) begin
      record_shift = record_shift | slot_delay[4*j];
    end
  end

  meq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_shift | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_index[0] <= slot_index;
    record_flags[0] <= {slot_present, slot_first, slot_last};
    for (int j = 1; j <= WRITE_RECORD; j++) begin
      record_index[j] <= record_index[j-1];
    end
    for (int j = 1; j <= ACCUMULATE_RECORD; j++) begin
      record_flags[j] <= record_flags[j-1];
    end
  end

  assign write_present    = record_flags[WRITE_RECORD][2];
  assign accumulate_flags = record_flags[ACCUMULATE_RECORD];

  // WEIGHT MACRO
  logic         combiner_read;
  logic         weight_reread;
  logic         weight_write;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;
  logic [127:0] updated_column;

  assign combiner_read = slot_delay[READ_CYCLE];
  assign weight_reread = slot_delay[REREAD_CYCLE];
  assign weight_write  = slot_delay[WRITE_CYCLE] & write_present & adapt_en;

  assign memory_enable = combiner_read | weight_reread | weight_write | host_write;
  assign memory_write  = weight_write | host_write;

  always_comb begin
    memory_address    = record_index[READ_RECORD];
    memory_write_data = updated_column;
    if (weight_reread) begin
      memory_address = record_index[REREAD_RECORD];
    end
    if (weight_write) begin
      memory_address = record_index[WRITE_RECORD];
    end
    if (host_write) begin
      memory_address    = host_bin;
      memory_write_data = host_word;
    end
  end

  meq_sram_256x128 u_weights (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // SAMPLE HISTORY AND COMBINER WEIGHTS
  // The history shifts on this lane's slot grid, so the last sample of a
  // block still moves on after rot_valid ends. The combiner weights are read
  // only in the four cycles after their load, and later shifts may fill them
  // with stale read data.
  logic        rot_capture;
  logic        hold_shift;
  logic [25:0] sample_history [0:3];          // x'_l, {Q, I}
  logic        hold_clk;

  assign rot_capture = rot_valid && rot_antenna == 2'(LANE);
  assign hold_shift  = rot_capture
                     | slot_delay[LANE+8]
                     | slot_delay[LANE+12]
                     | slot_delay[LANE+16]
                     | ~rst_n_q;

  meq_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_shift),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    sample_history[0] <= rot_data;
    for (int j = 1; j < 4; j++) begin
      sample_history[j] <= sample_history[j-1];
    end
  end

  // The four weights of the column load together after the combiner read
  // and then move down one place a cycle, so that the stream's weight is
  // always at the bottom and no select stands before the multipliers.
  logic [95:0] combiner_weight;               // w[c] at [24c+23:24c], {Q, I}, stream due first at the bottom
  logic        queue_clk;

  meq_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      ((|slot_delay[LANE+7:LANE+4]) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (slot_delay[LANE+4]) begin
      for (int c = 0; c < 4; c++) begin
        combiner_weight[24*c +: 24] <= {memory_read_data[32*c+20 +: 12], memory_read_data[32*c+4 +: 12]};
      end
    end else begin
      combiner_weight <= {24'd0, combiner_weight[95:24]};
    end
  end

  // COMBINER
  logic               combiner_clk;
  logic signed [11:0] combiner_weight_i;
  logic signed [11:0] combiner_weight_q;
  logic signed [12:0] combiner_sample_i;
  logic signed [12:0] combiner_sample_q;
  logic signed [25:0] combiner_term_i;        // W_I x'_I - W_Q x'_Q
  logic signed [25:0] combiner_term_q;        // W_I x'_Q + W_Q x'_I
  logic signed [26:0] partial_i;
  logic signed [26:0] partial_q;

  meq_clock_gate u_combiner_gate (
    .clk         (clk),
    .enable      ((|slot_delay[LANE+9:LANE+5]) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

  assign combiner_weight_i = combiner_weight[11:0];
  assign combiner_weight_q = combiner_weight[23:12];
  assign combiner_sample_i = sample_history[0][12:0];
  assign combiner_sample_q = sample_history[0][25:13];

  // Each pair of products is summed in the product stage, so that the
  // partial-sum stage, which also carries the wire from the lane before,
  // adds only two words.
  assign partial_i = $signed(sum_in[26:0]) + 27'(combiner_term_i);
  assign partial_q = $signed(sum_in[53:27]) + 27'(combiner_term_q);

  always_ff @(posedge combiner_clk) begin
    combiner_term_i <= combiner_weight_i * combiner_sample_i - combiner_weight_q * combiner_sample_q;
    combiner_term_q <= combiner_weight_i * combiner_sample_q + combiner_weight_q * combiner_sample_i;
    sum_out         <= {partial_q, partial_i};
  end

  // STORED COLUMN
  logic [127:0] stored_column;                // W of the slot being updated
  logic         reread_load;
  logic         reread_clk;

  assign reread_load = slot_delay[REREAD_CYCLE+1] | ~rst_n_q;

  meq_clock_gate u_reread_gate (
    .clk         (clk),
    .enable      (reread_load),
    .test_enable (scan_en),
    .gated_clk   (reread_clk)
  );

  always_ff @(posedge reread_clk) begin
    stored_column <= memory_read_data;
  end

  // OPERAND SELECT
  // An error's stream is known a cycle before the error reaches this lane,
  // so the stored weight and the sample that it meets are chosen then and
  // registered. Each choice reads what the stored column and the sample
  // history will hold in the error's own cycle.
  logic [1:0]   operand_stream;
  logic [127:0] column_next;
  logic [25:0]  sample_next;
  logic [23:0]  weight_operand;               // {W_Q, W_I} of the error's stream
  logic [25:0]  sample_operand;               // x'_l for the error's stream

  if (LANE == 0) begin : g_first_operand
    assign operand_stream = err_stream;
  end else begin : g_later_operand
    assign operand_stream = err_stream_delay[LANE-1];
  end

  assign column_next = reread_load ? memory_read_data : stored_column;

  // Stream 3 arrives one cycle after the sample has moved to the last entry.
  always_comb begin
    if (operand_stream == 2'd3) begin
      sample_next = hold_shift ? sample_history[2] : sample_history[3];
    end else begin
      sample_next = hold_shift ? sample_history[1] : sample_history[2];
    end
  end

  // The operands load on every edge of the control clock, which runs in the
  // cycle before each error reaches this lane.
  always_ff @(posedge control_clk) begin
    weight_operand <= {column_next[32*operand_stream+20 +: 12], column_next[32*operand_stream+4 +: 12]};
    sample_operand <= sample_next;
  end

  // UPDATE AND BACK-PROJECTION
  logic               adapt_clk;
  logic [1:0]         error_stream;
  logic signed [9:0]  error_i;
  logic signed [9:0]  error_q;
  logic signed [11:0] stored_weight_i;
  logic signed [11:0] stored_weight_q;
  logic signed [12:0] update_sample_i;
  logic signed [12:0] update_sample_q;

  meq_clock_gate u_adapt_gate (
    .clk         (clk),
    .enable      (err_valid_delay[LANE] | product_valid | total_valid | rounded_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (adapt_clk)
  );

  assign error_stream    = err_stream_delay[LANE];
  assign error_i         = err_data_delay[LANE][9:0];
  assign error_q         = err_data_delay[LANE][19:10];
  assign stored_weight_i = weight_operand[11:0];
  assign stored_weight_q = weight_operand[23:12];
  assign update_sample_i = sample_operand[12:0];
  assign update_sample_q = sample_operand[25:13];

  // products
  logic [1:0]         product_stream;
  logic signed [22:0] projection_term_i;      // W_I e_I + W_Q e_Q
  logic signed [22:0] projection_term_q;      // W_I e_Q - W_Q e_I
  logic signed [22:0] update_ii;
  logic signed [22:0] update_qq;
  logic signed [22:0] update_qi;
  logic signed [22:0] update_iq;

  always_ff @(posedge adapt_clk) begin
    product_stream    <= error_stream;
    projection_term_i <= stored_weight_i * error_i + stored_weight_q * error_q;
    projection_term_q <= stored_weight_i * error_q - stored_weight_q * error_i;
    update_ii         <= error_i * update_sample_i;
    update_qq         <= error_q * update_sample_q;
    update_qi         <= error_q * update_sample_i;
    update_iq         <= error_i * update_sample_q;
  end

  // back-projection sum
  // Stream 0 starts the sum by a choice after the add, so that the wide
  // select stays beside the adder.
  logic signed [24:0] projection_i;           // p_l, complete in the cycle after stream 3
  logic signed [24:0] projection_q;

  always_ff @(posedge adapt_clk) begin
    if (product_stream == 2'd0) begin
      projection_i <= 25'(projection_term_i);
      projection_q <= 25'(projection_term_q);
    end else begin
      projection_i <= projection_i + 25'(projection_term_i);
      projection_q <= projection_q + 25'(projection_term_q);
    end
  end

  // e conj(x')
  logic [1:0]         total_stream;
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;

  always_ff @(posedge adapt_clk) begin
    total_stream <= product_stream;
    total_i      <= update_ii + update_qq;
    total_q      <= update_qi - update_iq;
  end

  // rounding shift
  // Every shift above 25 gives zero for a 24-bit total, so the shift is
  // limited to 25 and the adder stays 26 bits wide.
  logic [4:0]         round_shift;
  logic signed [25:0] round_bias;             // 2^(m-1) - 1, ties away from zero through the carry
  logic signed [25:0] round_sum_i;
  logic signed [25:0] round_sum_q;
  logic signed [23:0] round_shifted_i;
  logic signed [23:0] round_shifted_q;
  logic [1:0]         rounded_stream;
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;

  // mu_shift comes from the configuration register across the die, so the
  // limited shift and its bias are registered in the lane. The configuration
  // changes only while the datapath is idle, and the control clock runs from
  // a slot's first cycle, well before its first rounding.
  logic [4:0] shift_limited;

  assign shift_limited = (mu_shift > 5'd25) ? 5'd25 : mu_shift;

  always_ff @(posedge control_clk) begin
    round_shift <= shift_limited;
    round_bias  <= 26'((((27'd1 << shift_limited) - 27'd1) >> 1));
  end

  assign round_sum_i = 26'(total_i) + round_bias + 26'(round_shift != 5'd0 && !total_i[23]);
  assign round_sum_q = 26'(total_q) + round_bias + 26'(round_shift != 5'd0 && !total_q[23]);
  assign round_shifted_i = 24'(round_sum_i >>> round_shift);
  assign round_shifted_q = 24'(round_sum_q >>> round_shift);

  always_ff @(posedge adapt_clk) begin
    rounded_stream <= total_stream;
    rounded_i      <= round_shifted_i;
    rounded_q      <= round_shifted_q;
  end

  // add and saturate
  logic [31:0]        old_weight;
  logic signed [24:0] new_sum_i;
  logic signed [24:0] new_sum_q;
  logic [15:0]        new_weight_i;
  logic [15:0]        new_weight_q;

  assign old_weight = (rounded_stream == 2'd0) ? stored_column[31:0] : updated_column[32*rounded_stream +: 32];
  assign new_sum_i  = 25'($signed(old_weight[15:0])) + 25'(rounded_i);
  assign new_sum_q  = 25'($signed(old_weight[31:16])) + 25'(rounded_q);

  always_comb begin
    new_weight_i = new_sum_i[15:0];
    if (new_sum_i > 25'sd32767) begin
      new_weight_i = 16'h7fff;
    end else if (new_sum_i < -25'sd32768) begin
      new_weight_i = 16'h8000;
    end
    new_weight_q = new_sum_q[15:0];
    if (new_sum_q > 25'sd32767) begin
      new_weight_q = 16'h7fff;
    end else if (new_sum_q < -25'sd32768) begin
      new_weight_q = 16'h8000;
    end
  end

  // Stream 0 takes the untouched streams from the stored column, so that
  // the next slot's re-read can replace the stored column in the meantime.
  // Each 32-bit field has a clock gate of its own, which opens only where
  // the field loads: field 0 with stream 0, field c (1 to 3) with stream 0,
  // which copies it from the stored column, and with stream c. The adapt
  // clock ran in every cycle of a read-out, while a field loads in one or two
  // of each slot's four. Each gate is forced open in reset and opened by
  // scan_en in test.
  logic [3:0] column_clk;

  for (genvar field = 0; field < 4; field++) begin : g_column
    logic [31:0] weight;

    meq_clock_gate u_column_gate (
      .clk         (clk),
      .enable      ((rounded_valid & (rounded_stream == 2'd0 || rounded_stream == 2'(field))) | ~rst_n_q),
      .test_enable (scan_en),
      .gated_clk   (column_clk[field])
    );

    always_ff @(posedge column_clk[field]) begin
      if (rounded_valid) begin
        if (rounded_stream == 2'd0) begin
          weight <= (field == 0) ? {new_weight_q, new_weight_i} : stored_column[32*field +: 32];
        end else if (rounded_stream == 2'(field)) begin
          weight <= {new_weight_q, new_weight_i};
        end
      end
    end

    assign updated_column[32*field +: 32] = weight;
  end

  // PHASE DETECTOR
  // The 13x25 product is split at bit 12 of p into two 13x13 products.
  logic signed [12:0] detect_sample_i;
  logic signed [12:0] detect_sample_q;
  logic signed [12:0] projection_high_i;
  logic signed [12:0] projection_high_q;
  logic signed [12:0] projection_low_i;
  logic signed [12:0] projection_low_q;
  logic signed [25:0] detect_high_iq;         // x'_I p_Q, upper part
  logic signed [25:0] detect_high_qi;         // x'_Q p_I, upper part
  logic signed [24:0] detect_low_iq;
  logic signed [24:0] detect_low_qi;
  logic signed [37:0] detect_sum;
  logic signed [37:0] detector_term;

  assign detect_sample_i   = sample_history[3][12:0];
  assign detect_sample_q   = sample_history[3][25:13];
  assign projection_high_i = projection_i[24:12];
  assign projection_high_q = projection_q[24:12];
  assign projection_low_i  = {1'b0, projection_i[11:0]};
  assign projection_low_q  = {1'b0, projection_q[11:0]};

  // p_l is complete in one cycle of each slot but changes in every cycle of
  // a read-out, and each stage's result is read only in the cycle after the
  // one in which it is loaded from a complete p_l. Each stage therefore has
  // a gate that opens only in that cycle: the products at t0 + l + 19, the
  // term at t0 + l + 20 and its copy for the block sum at t0 + l + 21. Each
  // gate is forced open in reset and opened by scan_en in test.
  logic [2:0] detect_stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_detect
    meq_clock_gate u_detect_gate (
      .clk         (clk),
      .enable      (slot_delay[LANE+19+stage] | ~rst_n_q),
      .test_enable (scan_en),
      .gated_clk   (detect_stage_clk[stage])
    );
  end

  always_ff @(posedge detect_stage_clk[0]) begin
    detect_high_iq <= detect_sample_i * projection_high_q;
    detect_high_qi <= detect_sample_q * projection_high_i;
    detect_low_iq  <= detect_sample_i * projection_low_q;
    detect_low_qi  <= detect_sample_q * projection_low_i;
  end

  // Both differences and the shifted add form one sum in the second stage,
  // and the third holds it for the block sum. Split into two narrow adds,
  // the stages were built as ripple chains that lost their margin in layout.
  // The upper difference is taken modulo 2^26, enough for a 38-bit term.
  always_ff @(posedge detect_stage_clk[1]) begin
    detect_sum <= $signed({26'(detect_high_iq - detect_high_qi), 12'd0}) + 38'(detect_low_iq - detect_low_qi);
  end

  always_ff @(posedge detect_stage_clk[2]) begin
    detector_term <= detect_sum;
  end

  // block sum
  // The first and present flags choose after the add, so that their wide
  // selects stay beside the adder.
  logic signed [47:0] detector_total;

  assign detector_total = $signed(detector_sum) + 48'(detector_term);

  // The block sum loads once in each slot, while the detector's clock runs
  // in every cycle of a read-out, so it has a gate of its own that opens only
  // in the cycle in which it loads. The gate is forced open in reset and
  // opened by scan_en in test.
  logic sum_clk;

  meq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (slot_delay[ACCUMULATE_CYCLE] | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (slot_delay[ACCUMULATE_CYCLE]) begin
      case (accumulate_flags[2:1])              // present, first
        2'b11:   detector_sum <= 48'(detector_term);
        2'b10:   detector_sum <= detector_total;
        2'b01:   detector_sum <= '0;
        default: detector_sum <= detector_sum;
      endcase
    end
  end

  // ASSERTIONS
  // The access check has no antecedent and counts an unknown request as a
  // failure, so it is tested in every cycle out of reset.
  single_access : assert property (@(posedge clk) disable iff (!rst_n_q)
    !$isunknown({combiner_read, weight_reread, weight_write, host_write})
    && $onehot0({combiner_read, weight_reread, weight_write, host_write}));

  sample_on_grid : assert property (@(posedge clk) disable iff (!rst_n_q)
    rot_capture |-> slot_delay[LANE+4]);

endmodule
