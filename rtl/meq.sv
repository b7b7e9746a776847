// Bytom-MEQ equalizer slice: bin buffer, derotator, four lanes, slicer, loop filters and host interface.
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

  // LANE COUNT
  // Only the schedule for four lanes is written; other counts stop elaboration.
  initial begin
    assert (L == 4);
  end

  // RESETS
  logic rst_n_q;
  logic hresetn_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  // SCAN PORTS
  // The flow replaces the flip-flops and stitches the chains.
  assign scan_out = 16'h0000;

  // COMPUTE CONFIGURATION
  logic [92:0]  cfg;              // working copy, fields as in the holding copy
  logic         cfg_valid;
  logic [7:0]   cfg_qam;
  logic [4:0]   cfg_mu_shift;
  logic         cfg_adapt_en;
  logic         cfg_loop_en;
  logic [4:0]   cfg_kp;
  logic [4:0]   cfg_ki;
  logic [63:0]  cfg_slope;
  logic [3:0]   cfg_stream_mask;

  assign cfg_qam         = cfg[7:0];
  assign cfg_mu_shift    = cfg[12:8];
  assign cfg_adapt_en    = cfg[13];
  assign cfg_loop_en     = cfg[14];
  assign cfg_kp          = cfg[19:15];
  assign cfg_ki          = cfg[24:20];
  assign cfg_slope       = cfg[88:25];
  assign cfg_stream_mask = cfg[92:89];

  // BIN BUFFER
  logic         slot_valid;
  logic         slot_present;
  logic         slot_first;
  logic         slot_last;
  logic [7:0]   slot_index;
  logic [95:0]  slot_data;
  logic         datapath_busy;
  logic [31:0]  blocks_read;
  logic [15:0]  bins_dropped;
  logic [15:0]  blocks_refused;

  meq_bin_buffer u_bin_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_q        (rst_n_q),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_sob        (bin_sob),
    .bin_data       (bin_data),
    .cfg_valid      (cfg_valid),
    .slot_valid     (slot_valid),
    .slot_present   (slot_present),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_index     (slot_index),
    .slot_data      (slot_data),
    .datapath_busy  (datapath_busy),
    .blocks_read    (blocks_read),
    .bins_dropped   (bins_dropped),
    .blocks_refused (blocks_refused)
  );

  // DEROTATOR
  logic         rot_valid;
  logic [1:0]   rot_antenna;
  logic [25:0]  rot_data;
  logic [3:0]   phase_load;
  logic [63:0]  start_phase;

  meq_derotator u_derotator (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot_data    (slot_data),
    .slope        (cfg_slope),
    .phase_load   (phase_load),
    .start_phase  (start_phase),
    .rot_valid    (rot_valid),
    .rot_antenna  (rot_antenna),
    .rot_data     (rot_data)
  );

  // LANES
  logic [53:0]  lane_sum [0:4];   // partial sums between lanes, {Q, I}
  logic         err_valid;
  logic [1:0]   err_stream;
  logic [19:0]  err_data;
  logic [3:0]   host_write;
  logic [7:0]   host_bin;
  logic [127:0] host_word;
  logic [3:0]   detector_valid;
  logic [47:0]  detector_sum [0:3];

  assign lane_sum[0] = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    meq_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n_q        (rst_n_q),
      .scan_en        (scan_en),
      .slot_valid     (slot_valid),
      .slot_present   (slot_present),
      .slot_first     (slot_first),
      .slot_last      (slot_last),
      .slot_index     (slot_index),
      .rot_valid      (rot_valid),
      .rot_antenna    (rot_antenna),
      .rot_data       (rot_data),
      .sum_in         (lane_sum[lane]),
      .sum_out        (lane_sum[lane+1]),
      .err_valid      (err_valid),
      .err_stream     (err_stream),
      .err_data       (err_data),
      .mu_shift       (cfg_mu_shift),
      .adapt_en       (cfg_adapt_en),
      .host_write     (host_write[lane]),
      .host_bin       (host_bin),
      .host_word      (host_word),
      .detector_valid (detector_valid[lane]),
      .detector_sum   (detector_sum[lane])
    );
  end

  // SLICER
  logic [31:0]  energy;

  meq_slicer u_slicer (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot_present (slot_present),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .stream_sum   (lane_sum[4]),
    .qam          (cfg_qam),
    .stream_mask  (cfg_stream_mask),
    .err_valid    (err_valid),
    .err_stream   (err_stream),
    .err_data     (err_data),
    .sym_valid    (sym_valid),
    .sym_sob      (sym_sob),
    .sym_data     (sym_data),
    .energy       (energy)
  );

  // LOOP FILTERS
  logic         block_done;

  meq_loop_filter u_loop_filter (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .scan_en        (scan_en),
    .detector_valid (detector_valid),
    .detector_sum   (detector_sum),
    .kp             (cfg_kp),
    .ki             (cfg_ki),
    .loop_en        (cfg_loop_en),
    .phase_load     (phase_load),
    .start_phase    (start_phase),
    .block_done     (block_done)
  );

  // CROSSINGS, COMPUTE SIDE
  logic         h_flag;
  logic         h_seen_c;
  logic         c_flag;
  logic         c_seen_h;
  logic         cfg_req;
  logic         cfg_ack;
  logic [92:0]  cfg_hold;
  logic         wt_req;
  logic         wt_ack;
  logic [137:0] wt_hold;
  logic         snap_req;
  logic         snap_ack;
  logic [159:0] snap_data;

  meq_link u_link (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .scan_en        (scan_en),
    .h_flag         (h_flag),
    .h_seen_c       (h_seen_c),
    .c_flag         (c_flag),
    .c_seen_h       (c_seen_h),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold),
    .cfg_ack        (cfg_ack),
    .wt_req         (wt_req),
    .wt_hold        (wt_hold),
    .wt_ack         (wt_ack),
    .snap_req       (snap_req),
    .snap_data      (snap_data),
    .snap_ack       (snap_ack),
    .datapath_busy  (datapath_busy),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .host_write     (host_write),
    .host_bin       (host_bin),
    .host_word      (host_word),
    .block_done     (block_done),
    .blocks_read    (blocks_read),
    .bins_dropped   (bins_dropped),
    .blocks_refused (blocks_refused),
    .energy         (energy),
    .start_phase    (start_phase)
  );

  // HOST INTERFACE
  meq_host u_host (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hresetn_q     (hresetn_q),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .h_flag        (h_flag),
    .h_seen_c      (h_seen_c),
    .c_flag        (c_flag),
    .c_seen_h      (c_seen_h),
    .cfg_req       (cfg_req),
    .cfg_hold      (cfg_hold),
    .cfg_ack       (cfg_ack),
    .wt_req        (wt_req),
    .wt_hold       (wt_hold),
    .wt_ack        (wt_ack),
    .snap_req      (snap_req),
    .snap_data     (snap_data),
    .snap_ack      (snap_ack)
  );

  // PHASE LOOP BOUND
  // Antenna 3's new start phase is loaded 31 cycles after the last bin of a
  // block enters the derotator, inside the bound of 36. A compute reset in
  // any of those cycles cancels the load, so the check takes only a last
  // bin with no reset after it.
  loop_bound : assert property (@(posedge clk) disable iff (!rst_n || !rst_n_q)
    $past(slot_valid && slot_last, 31)
    && $past(rst_n_q, 31) && $past(rst_n_q, 30) && $past(rst_n_q, 29) && $past(rst_n_q, 28) && $past(rst_n_q, 27)
    && $past(rst_n_q, 26) && $past(rst_n_q, 25) && $past(rst_n_q, 24) && $past(rst_n_q, 23) && $past(rst_n_q, 22)
    && $past(rst_n_q, 21) && $past(rst_n_q, 20) && $past(rst_n_q, 19) && $past(rst_n_q, 18) && $past(rst_n_q, 17)
    && $past(rst_n_q, 16) && $past(rst_n_q, 15) && $past(rst_n_q, 14) && $past(rst_n_q, 13) && $past(rst_n_q, 12)
    && $past(rst_n_q, 11) && $past(rst_n_q, 10) && $past(rst_n_q, 9) && $past(rst_n_q, 8) && $past(rst_n_q, 7)
    && $past(rst_n_q, 6) && $past(rst_n_q, 5) && $past(rst_n_q, 4) && $past(rst_n_q, 3) && $past(rst_n_q, 2)
    && $past(rst_n_q, 1)
    |-> phase_load[3]);

endmodule
