// Slicer for four streams, with decision errors and the block error energy.
module meq_slicer (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  input  logic        slot_valid,
  input  logic        slot_present,
  input  logic        slot_first,
  input  logic        slot_last,
  input  logic [53:0] stream_sum,
  input  logic [7:0]  qam,
  input  logic [3:0]  stream_mask,
  output logic        err_valid,
  output logic [1:0]  err_stream,
  output logic [19:0] err_data,
  output logic        sym_valid,
  output logic        sym_sob,
  output logic [79:0] sym_data,
  output logic [31:0] energy
);

  // rnd(v, 12)
  function automatic logic [15:0] round_upper(input logic signed [27:0] value);
    logic signed [27:0] biased;
    biased      = value + 28'sd2047 + {27'd0, ~value[27]};
    round_upper = 16'(biased >>> 12);
  endfunction

  // sat10
  function automatic logic [9:0] saturate(input logic signed [15:0] rounded);
    if (rounded > 16'sd511) begin
      saturate = 10'h1ff;
    end else if (rounded < -16'sd512) begin
      saturate = 10'h200;
    end else begin
      saturate = rounded[9:0];
    end
  endfunction

  // rnd(v, 12) followed by sat10
  function automatic logic [9:0] round_saturate(input logic signed [27:0] value);
    round_saturate = saturate(round_upper(value));
  endfunction

  // Nearest level in symbol LSB, from sum bits 26 to 19
  function automatic logic [9:0] decision(input logic [7:0] upper, input logic [1:0] constellation);
    logic [2:0] level;
    level = '0;
    case (constellation)
      2'd0: begin
        decision = {upper[7], 1'b1, 8'd0};
      end
      2'd1: begin
        if (!upper[7] && upper[6:1] != 6'h00) begin
          level = 3'b001;
        end else if (upper[7] && upper[6:1] != 6'h3f) begin
          level = 3'b110;
        end else begin
          level = {upper[7], upper[7], upper[1]};
        end
        decision = {level[1:0], 1'b1, 7'd0};
      end
      default: begin
        if (!upper[7] && upper[6:2] != 5'h00) begin
          level = 3'b011;
        end else if (upper[7] && upper[6:2] != 5'h1f) begin
          level = 3'b100;
        end else begin
          level = upper[2:0];
        end
        decision = {level, 1'b1, 6'd0};
      end
    endcase
  endfunction

  // SLOT DELAY LINE
  logic        line_clk;
  logic [13:1] line_valid;        // slot_valid delayed by the index
  logic [10:1] line_present;
  logic [10:1] line_first;
  logic [10:1] line_last;

  meq_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (slot_valid | (|line_valid) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n_q) begin
      line_valid   <= '0;
      line_present <= '0;
      line_first   <= '0;
      line_last    <= '0;
    end else begin
      line_valid   <= {line_valid[12:1], slot_valid};
      line_present <= {line_present[9:1], slot_present};
      line_first   <= {line_first[9:1], slot_first};
      line_last    <= {line_last[9:1], slot_last};
    end
  end

  // VALID PIPELINE
  logic       arrive;
  logic [1:0] arrive_stream;
  logic       sum_valid;
  logic       slice_valid;
  logic       square_valid;
  logic       pair_valid;
  logic       sym_load;
  logic       energy_load;

  assign arrive        = |line_valid[13:10];
  assign arrive_stream = {line_valid[13] | line_valid[12], line_valid[13] | line_valid[11]};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sum_valid    <= 1'b0;
      slice_valid  <= 1'b0;
      err_valid    <= 1'b0;
      square_valid <= 1'b0;
      pair_valid   <= 1'b0;
    end else begin
      sum_valid    <= arrive;
      slice_valid  <= sum_valid;
      err_valid    <= slice_valid;
      square_valid <= err_valid;
      pair_valid   <= square_valid;
    end
  end

  // SUM STAGE
  // The symbol's rounding add and the decision are formed as the sum
  // arrives from the last lane, so that each stage of the slicer holds one
  // carry chain: the rounding add here, the symbol's saturation and the
  // difference in the slice stage, the error's rounding in the error stage.
  // The decision reads qam a cycle earlier than before, which is safe
  // because the configuration changes only while the datapath is idle.
  logic        sum_clk;
  logic [1:0]  arrive_constellation;
  logic [26:0] arrive_i;
  logic [26:0] arrive_q;
  logic [26:0] sum_i;
  logic [26:0] sum_q;
  logic [15:0] sum_rounded_i;
  logic [15:0] sum_rounded_q;
  logic [9:0]  decision_i;
  logic [9:0]  decision_q;
  logic [1:0]  sum_stream;
  logic        sum_present;
  logic        sum_first;
  logic        sum_last;

  assign arrive_i             = stream_sum[26:0];
  assign arrive_q             = stream_sum[53:27];
  assign arrive_constellation = qam[2*arrive_stream +: 2];

  meq_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (arrive | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i         <= arrive_i;
    sum_q         <= arrive_q;
    sum_rounded_i <= round_upper({arrive_i[26], arrive_i});
    sum_rounded_q <= round_upper({arrive_q[26], arrive_q});
    decision_i    <= decision(arrive_i[26:19], arrive_constellation);
    decision_q    <= decision(arrive_q[26:19], arrive_constellation);
  end

  // The slot flags are taken with stream 0 and held for streams 1 to 3.
  always_ff @(posedge sum_clk) begin
    if (!rst_n_q) begin
      sum_stream  <= '0;
      sum_present <= 1'b0;
      sum_first   <= 1'b0;
      sum_last    <= 1'b0;
    end else begin
      sum_stream <= arrive_stream;
      if (line_valid[10]) begin
        sum_present <= line_present[10];
        sum_first   <= line_first[10];
        sum_last    <= line_last[10];
      end
    end
  end

  // SYMBOL AND DIFFERENCE
  logic               slice_clk;
  logic [9:0]         symbol_i;
  logic [9:0]         symbol_q;
  logic signed [27:0] difference_i;
  logic signed [27:0] difference_q;
  logic [1:0]         slice_stream;
  logic               slice_present;
  logic               slice_first;
  logic               slice_last;

  meq_clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (sum_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    symbol_i     <= saturate(sum_rounded_i);
    symbol_q     <= saturate(sum_rounded_q);
    difference_i <= {{6{decision_i[9]}}, decision_i, 12'd0} - {sum_i[26], sum_i};
    difference_q <= {{6{decision_q[9]}}, decision_q, 12'd0} - {sum_q[26], sum_q};
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n_q) begin
      slice_stream  <= '0;
      slice_present <= 1'b0;
      slice_first   <= 1'b0;
      slice_last    <= 1'b0;
    end else begin
      slice_stream  <= sum_stream;
      slice_present <= sum_present;
      slice_first   <= sum_first;
      slice_last    <= sum_last;
    end
  end

  // ERROR AND SYMBOL HOLD
  logic        error_clk;
  logic [19:0] symbol_hold [0:3];
  logic        error_present;
  logic        error_first;
  logic        error_last;

  meq_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (slice_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // A masked stream's error is zero, so it adapts nothing and adds nothing
  // to the detectors or to E. Its symbols still leave. The squares read a
  // copy of the error, because err_data drives the long broadcast to the
  // lanes.
  logic [19:0] error_rounded;
  logic [19:0] error_copy;

  assign error_rounded = {round_saturate(difference_q), round_saturate(difference_i)};

  always_ff @(posedge error_clk) begin
    if (stream_mask[slice_stream]) begin
      err_data   <= '0;
      error_copy <= '0;
    end else begin
      err_data   <= error_rounded;
      error_copy <= error_rounded;
    end
  end

  // Each stream's entry of the symbol hold loads once in each slot, while
  // the error clock runs in every cycle of a read-out, so each entry has a
  // gate of its own that opens only where that stream is sliced. Each gate
  // is forced open in reset and opened by scan_en in test.
  for (genvar stream = 0; stream < 4; stream++) begin : g_hold
    logic        hold_clk;
    logic [19:0] symbol;

    meq_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      ((slice_valid & slice_stream == 2'(stream)) | ~rst_n_q),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (slice_stream == 2'(stream)) begin
        symbol <= {symbol_q, symbol_i};
      end
    end

    assign symbol_hold[stream] = symbol;
  end

  always_ff @(posedge error_clk) begin
    if (!rst_n_q) begin
      err_stream    <= '0;
      error_present <= 1'b0;
      error_first   <= 1'b0;
      error_last    <= 1'b0;
    end else begin
      err_stream    <= slice_stream;
      error_present <= slice_present;
      error_first   <= slice_first;
      error_last    <= slice_last;
    end
  end

  // SYMBOL OUTPUT
  logic output_clk;

  assign sym_load = err_valid && err_stream == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sym_valid <= 1'b0;
      sym_sob   <= 1'b0;
    end else begin
      sym_valid <= sym_load & error_present;
      sym_sob   <= sym_load & error_present & error_first;
    end
  end

  meq_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (sym_load | sym_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n_q) begin
      sym_data <= '0;
    end else if (sym_load && error_present) begin
      sym_data <= {symbol_hold[3], symbol_hold[2], symbol_hold[1], symbol_hold[0]};
    end else begin
      sym_data <= '0;
    end
  end

  // ERROR SQUARES
  logic               square_clk;
  logic signed [9:0]  error_i;
  logic signed [9:0]  error_q;
  logic        [18:0] square_i;
  logic        [18:0] square_q;
  logic               square_present;
  logic               square_start;
  logic               square_end;

  assign error_i = error_copy[9:0];
  assign error_q = error_copy[19:10];

  meq_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (err_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_i <= 19'(error_i * error_i);
    square_q <= 19'(error_q * error_q);
  end

  always_ff @(posedge square_clk) begin
    if (!rst_n_q) begin
      square_present <= 1'b0;
      square_start   <= 1'b0;
      square_end     <= 1'b0;
    end else begin
      square_present <= error_present;
      square_start   <= error_first && err_stream == 2'd0;
      square_end     <= error_last && err_stream == 2'd3;
    end
  end

  // SQUARE PAIR
  logic        pair_clk;
  logic [19:0] pair;
  logic        pair_start;
  logic        pair_end;

  meq_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (square_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= square_present ? 20'(square_i) + 20'(square_q) : 20'd0;
  end

  always_ff @(posedge pair_clk) begin
    if (!rst_n_q) begin
      pair_start <= 1'b0;
      pair_end   <= 1'b0;
    end else begin
      pair_start <= square_start;
      pair_end   <= square_end;
    end
  end

  // ENERGY ACCUMULATOR
  logic        accumulator_clk;
  logic [31:0] accumulator;

  meq_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (pair_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // The block start chooses after the add, so that its wide select stays
  // beside the adder.
  always_ff @(posedge accumulator_clk) begin
    if (pair_start) begin
      accumulator <= 32'(pair);
    end else begin
      accumulator <= accumulator + 32'(pair);
    end
  end

  // BLOCK ENERGY
  // The total is copied from the accumulator a cycle after the last add, so
  // that the add and the reset of the held value are not in one cycle.
  logic energy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      energy_load  <= 1'b0;
    end else begin
      energy_load  <= pair_valid & pair_end;
    end
  end

  meq_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (energy_load | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (!rst_n_q) begin
      energy <= '0;
    end else begin
      energy <= accumulator;
    end
  end

endmodule
