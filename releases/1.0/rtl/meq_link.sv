// Compute side of the host crossings: configuration copy, host weight writes and status snapshots.
module meq_link (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  input  logic         h_flag,
  input  logic         h_seen_c,
  output logic         c_flag,
  output logic         c_seen_h,

  input  logic         cfg_req,
  input  logic [88:0]  cfg_hold,
  output logic         cfg_ack,
  input  logic         wt_req,
  input  logic [137:0] wt_hold,
  output logic         wt_ack,
  output logic         snap_req,
  output logic [159:0] snap_data,
  input  logic         snap_ack,

  input  logic         datapath_busy,
  output logic [88:0]  cfg,
  output logic         cfg_valid,
  output logic [3:0]   host_write,
  output logic [7:0]   host_bin,
  output logic [127:0] host_word,

  input  logic         block_done,
  input  logic [31:0]  blocks_read,
  input  logic [15:0]  bins_dropped,
  input  logic [15:0]  blocks_refused,
  input  logic [31:0]  energy,
  input  logic [63:0]  start_phase
);

  // RESET HANDSHAKE
  logic toggles_low;
  logic host_in_reset;
  logic hold;
  logic clear;

  assign toggles_low = ~cfg_ack & ~wt_ack & ~snap_req;

  meq_reset_handshake u_handshake (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .far_flag     (h_flag),
    .far_seen     (h_seen_c),
    .toggles_low  (toggles_low),
    .flag         (c_flag),
    .seen         (c_seen_h),
    .far_in_reset (host_in_reset),
    .hold         (hold)
  );

  // Toggles clear once our flag is up or the host flag is seen.
  assign clear = c_flag | host_in_reset;

  // TOGGLE SYNCHRONIZERS
  logic cfg_req_sync;
  logic wt_req_sync;
  logic snap_ack_sync;

  meq_sync u_sync_cfg_req (
    .clk   (clk),
    .rst_n (rst_n_q),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  meq_sync u_sync_wt_req (
    .clk   (clk),
    .rst_n (rst_n_q),
    .d     (wt_req),
    .q     (wt_req_sync)
  );

  meq_sync u_sync_snap_ack (
    .clk   (clk),
    .rst_n (rst_n_q),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  // CONFIGURATION COPY
  logic config_load;
  logic config_clk;

  assign config_load = (cfg_req_sync ^ cfg_ack) & ~datapath_busy & ~hold;

  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_ack <= 1'b0;
    end else if (config_load) begin
      cfg_ack <= ~cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_valid <= 1'b0;
    end else if (config_load) begin
      cfg_valid <= 1'b1;
    end
  end

  meq_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_load | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n_q) begin
      cfg <= '0;
    end else begin
      cfg <= cfg_hold;
    end
  end

  // HOST WEIGHT WRITE
  logic         weight_capture;
  logic         weight_captured;
  logic         weight_write;
  logic         weight_clk;
  logic [137:0] weight;            // column, bin and word of the captured request

  assign weight_capture = (wt_req_sync ^ wt_ack) & ~weight_captured & ~hold;
  assign weight_write   = weight_captured & ~datapath_busy & ~hold;

  always_ff @(posedge clk) begin
    if (hold) begin
      weight_captured <= 1'b0;
    end else if (weight_capture) begin
      weight_captured <= 1'b1;
    end else if (weight_write) begin
      weight_captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wt_ack <= 1'b0;
    end else if (weight_write) begin
      wt_ack <= ~wt_ack;
    end
  end

  // The captured request needs no reset, because it is read only while
  // weight_captured is set.
  meq_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (weight_capture),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= wt_hold;
  end

  // The write enable is not registered. The lanes must see it in the idle
  // cycle itself, which can be the first cycle of a read-out.
  assign host_write = weight_write ? (4'b0001 << weight[137:136]) : 4'b0000;
  assign host_bin   = weight[135:128];
  assign host_word  = weight[127:0];

  // STATUS SNAPSHOT
  logic snapshot_take;
  logic snapshot_clk;

  assign snapshot_take = block_done & (snap_req == snap_ack_sync) & ~hold;

  always_ff @(posedge clk) begin
    if (clear) begin
      snap_req <= 1'b0;
    end else if (snapshot_take) begin
      snap_req <= ~snap_req;
    end
  end

  meq_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_data <= {start_phase, energy, blocks_refused, bins_dropped, blocks_read};
  end

endmodule
