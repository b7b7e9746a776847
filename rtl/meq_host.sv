// AHB-Lite register slave and the hclk side of the host crossings.
module meq_host (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hresetn_q,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,     // bit 0 tells SEQ from NONSEQ, which is the same here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         h_flag,
  output logic         h_seen_c,
  input  logic         c_flag,
  input  logic         c_seen_h,

  output logic         cfg_req,
  output logic [92:0]  cfg_hold,
  input  logic         cfg_ack,
  output logic         wt_req,
  output logic [137:0] wt_hold,
  input  logic         wt_ack,
  input  logic         snap_req,
  input  logic [159:0] snap_data,
  output logic         snap_ack
);

  // REGISTER MAP
  // Register numbers are ahb_haddr[7:2].
  localparam int CONFIG       = 0;
  localparam int LOOP         = 1;
  localparam int SLOPE01      = 2;
  localparam int SLOPE23      = 3;
  localparam int APPLY        = 4;
  localparam int STATUS       = 5;
  localparam int COMMIT       = 6;
  localparam int WSTAGE0      = 8;
  localparam int WADDR        = 12;
  localparam int SNAP_BLOCKS  = 16;
  localparam int SNAP_DROPS   = 17;
  localparam int SNAP_ENERGY  = 18;
  localparam int SNAP_PHASE01 = 19;
  localparam int SNAP_PHASE23 = 20;

  localparam logic [20:0] MAPPED    = 21'h1F1F7F;
  localparam logic [20:0] READ_ONLY = 21'h1F0000;

  logic reset;

  assign reset = ~hresetn_q;

  // ADDRESS PHASE
  logic        transfer;
  logic [20:0] decoded;
  logic        address_error;
  logic        command_error;
  logic        apply_phase;    // data phase of an APPLY write
  logic        commit_phase;   // data phase of a COMMIT write
  logic        write_phase;
  logic        read_phase;
  logic [4:0]  data_index;     // register number of the transfer in its data phase
  logic        error_first;
  logic        error_second;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign decoded  = ahb_haddr[7] ? 21'd0 : (21'd1 << ahb_haddr[6:2]);

  assign address_error = (ahb_hsize != 3'd2)
                       | (ahb_haddr[1:0] != 2'd0)
                       | ~|(decoded & MAPPED)
                       | (ahb_hwrite & |(decoded & READ_ONLY))
                       | (ahb_hwrite & command_error);

  // These registers take the reset from the pin, so that a transfer in the
  // first cycle after hresetn rises is captured.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase  <= 1'b0;
      read_phase   <= 1'b0;
      apply_phase  <= 1'b0;
      commit_phase <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_phase  <= transfer & ahb_hwrite & ~address_error & ~decoded[APPLY] & ~decoded[COMMIT];
      read_phase   <= transfer & ~ahb_hwrite & ~address_error;
      apply_phase  <= transfer & ahb_hwrite & ~address_error & decoded[APPLY];
      commit_phase <= transfer & ahb_hwrite & ~address_error & decoded[COMMIT];
      error_first  <= transfer & address_error;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_index <= ahb_haddr[6:2];
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp     = error_first | error_second;

  // Write enables, at the end of the data phase
  logic write_config;
  logic write_loop;
  logic write_slope01;
  logic write_slope23;
  logic write_status;
  logic write_waddr;

  assign write_config  = write_phase & (data_index == 5'(CONFIG));
  assign write_loop    = write_phase & (data_index == 5'(LOOP));
  assign write_slope01 = write_phase & (data_index == 5'(SLOPE01));
  assign write_slope23 = write_phase & (data_index == 5'(SLOPE23));
  assign write_status  = write_phase & (data_index == 5'(STATUS));
  assign write_waddr   = write_phase & (data_index == 5'(WADDR));

  // RESET HANDSHAKE
  logic toggles_low;
  logic compute_in_reset;
  logic hold;
  logic clear;

  assign toggles_low = ~cfg_req & ~wt_req & ~snap_ack;

  meq_reset_handshake u_handshake (
    .clk          (hclk),
    .rst_n_q      (hresetn_q),
    .far_flag     (c_flag),
    .far_seen     (c_seen_h),
    .toggles_low  (toggles_low),
    .flag         (h_flag),
    .seen         (h_seen_c),
    .far_in_reset (compute_in_reset),
    .hold         (hold)
  );

  assign clear = h_flag | compute_in_reset;

  // TOGGLE SYNCHRONIZERS
  logic cfg_ack_sync;
  logic wt_ack_sync;
  logic snap_req_sync;

  meq_sync u_sync_cfg_ack (
    .clk   (hclk),
    .rst_n (hresetn_q),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  meq_sync u_sync_wt_ack (
    .clk   (hclk),
    .rst_n (hresetn_q),
    .d     (wt_ack),
    .q     (wt_ack_sync)
  );

  meq_sync u_sync_snap_req (
    .clk   (hclk),
    .rst_n (hresetn_q),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  // CONFIGURATION REGISTERS
  logic [7:0]  qam;
  logic [4:0]  mu_shift;
  logic        adapt_en;
  logic        loop_en;
  logic [3:0]  stream_mask;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [31:0] slope01;
  logic [31:0] slope23;
  logic        slope01_clk;
  logic        slope23_clk;

  always_ff @(posedge hclk) begin
    if (reset) begin
      qam         <= '0;
      mu_shift    <= '0;
      adapt_en    <= 1'b0;
      loop_en     <= 1'b0;
      stream_mask <= '0;
    end else if (write_config) begin
      qam         <= ahb_hwdata[7:0];
      mu_shift    <= ahb_hwdata[12:8];
      adapt_en    <= ahb_hwdata[16];
      loop_en     <= ahb_hwdata[17];
      stream_mask <= ahb_hwdata[23:20];
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      kp <= '0;
      ki <= '0;
    end else if (write_loop) begin
      kp <= ahb_hwdata[4:0];
      ki <= ahb_hwdata[12:8];
    end
  end

  meq_clock_gate u_gate_slope01 (
    .clk         (hclk),
    .enable      (write_slope01 | reset),
    .test_enable (scan_en),
    .gated_clk   (slope01_clk)
  );

  always_ff @(posedge slope01_clk) begin
    if (reset) begin
      slope01 <= '0;
    end else begin
      slope01 <= ahb_hwdata;
    end
  end

  meq_clock_gate u_gate_slope23 (
    .clk         (hclk),
    .enable      (write_slope23 | reset),
    .test_enable (scan_en),
    .gated_clk   (slope23_clk)
  );

  always_ff @(posedge slope23_clk) begin
    if (reset) begin
      slope23 <= '0;
    end else begin
      slope23 <= ahb_hwdata;
    end
  end

  // WEIGHT STAGING
  logic [7:0]  weight_bin;
  logic [1:0]  weight_column;

  for (genvar word = 0; word < 4; word++) begin : g_stage
    logic [31:0] value;
    logic        stage_clk;

    meq_clock_gate u_gate_stage (
      .clk         (hclk),
      .enable      ((write_phase & (data_index == 5'(WSTAGE0 + word))) | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      weight_bin    <= '0;
      weight_column <= '0;
    end else if (write_waddr) begin
      weight_bin    <= ahb_hwdata[7:0];
      weight_column <= ahb_hwdata[9:8];
    end
  end

  // COMMANDS
  // A write to APPLY or COMMIT is a command whatever its data, so that its
  // ERROR is decided in the address phase and OKAY needs no wait state. A
  // command in its data phase counts as pending for the next address phase.
  logic config_queued;
  logic config_sent;
  logic config_pending;
  logic config_send;
  logic config_dropped;
  logic weight_queued;
  logic weight_sent;
  logic weight_pending;
  logic weight_send;
  logic weight_dropped;
  logic command_apply;
  logic command_weight;

  assign config_pending = config_queued | config_sent;
  assign weight_pending = weight_queued | weight_sent;

  // The registered reset is still high in the first cycle after hresetn
  // rises: the automatic apply that it queues counts as pending in that
  // cycle already, and a weight request that it drops no longer does.
  assign command_error = (decoded[APPLY] & (compute_in_reset | reset | config_pending | apply_phase))
                       | (decoded[COMMIT] & (compute_in_reset | (weight_pending & ~reset) | commit_phase));

  assign command_apply  = apply_phase;
  assign command_weight = commit_phase;

  // Configuration apply. A reset of either domain queues one apply, which is
  // sent once the flag handshake has completed.
  assign config_send = command_apply | (config_queued & ~hold);

  always_ff @(posedge hclk) begin
    if (reset | compute_in_reset) begin
      config_queued <= 1'b1;
    end else begin
      config_queued <= config_queued & hold;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset | compute_in_reset) begin
      config_sent <= 1'b0;
    end else if (config_send) begin
      config_sent <= 1'b1;
    end else if (cfg_req == cfg_ack_sync) begin
      config_sent <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (clear) begin
      cfg_req <= 1'b0;
    end else if (config_send) begin
      cfg_req <= ~cfg_req;
    end
  end

  // Weight write. A command taken while our own flag handshake is still in
  // progress is queued and copies the staging registers when it is sent.
  assign weight_send = (weight_queued | command_weight) & ~hold;

  always_ff @(posedge hclk) begin
    if (reset | compute_in_reset) begin
      weight_queued <= 1'b0;
    end else begin
      weight_queued <= (weight_queued | command_weight) & hold;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset | compute_in_reset) begin
      weight_sent <= 1'b0;
    end else if (weight_send) begin
      weight_sent <= 1'b1;
    end else if (wt_req == wt_ack_sync) begin
      weight_sent <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (clear) begin
      wt_req <= 1'b0;
    end else if (weight_send) begin
      wt_req <= ~wt_req;
    end
  end

  // Dropped requests
  always_ff @(posedge hclk) begin
    if (reset) begin
      config_dropped <= 1'b0;
    end else if (compute_in_reset & config_sent) begin
      config_dropped <= 1'b1;
    end else if (write_status & ahb_hwdata[3]) begin
      config_dropped <= 1'b0;
    end
  end

  // A COMMIT in its data phase is a request already, so a compute reset seen
  // in that cycle drops it with a report as it does a queued or sent one.
  always_ff @(posedge hclk) begin
    if (reset) begin
      weight_dropped <= 1'b0;
    end else if (compute_in_reset & (weight_pending | command_weight)) begin
      weight_dropped <= 1'b1;
    end else if (write_status & ahb_hwdata[4]) begin
      weight_dropped <= 1'b0;
    end
  end

  // HOLDING COPIES
  // No reset here. A copy must stay as it is until the compute side has
  // acknowledged, and that can be after our own reset.
  logic config_hold_clk;
  logic weight_hold_clk;

  meq_clock_gate u_gate_config_hold (
    .clk         (hclk),
    .enable      (config_send),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    cfg_hold <= {stream_mask, slope23, slope01, ki, kp, loop_en, adapt_en, mu_shift, qam};
  end

  meq_clock_gate u_gate_weight_hold (
    .clk         (hclk),
    .enable      (weight_send),
    .test_enable (scan_en),
    .gated_clk   (weight_hold_clk)
  );

  always_ff @(posedge weight_hold_clk) begin
    wt_hold <= {weight_column, weight_bin, g_stage[3].value, g_stage[2].value, g_stage[1].value, g_stage[0].value};
  end

  // STATUS SNAPSHOT
  logic         snapshot_load;
  logic [159:0] snapshot;
  logic [127:0] snapshot_latch;   // SNAP_DROPS to SNAP_PHASE23 as of the last SNAP_BLOCKS read
  logic         snapshot_clk;
  logic         latch_clk;

  assign snapshot_load = (snap_req_sync ^ snap_ack) & ~hold;

  always_ff @(posedge hclk) begin
    if (clear) begin
      snap_ack <= 1'b0;
    end else if (snapshot_load) begin
      snap_ack <= ~snap_ack;
    end
  end

  meq_clock_gate u_gate_snapshot (
    .clk         (hclk),
    .enable      (snapshot_load | reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      snapshot <= '0;
    end else begin
      snapshot <= snap_data;
    end
  end

  meq_clock_gate u_gate_latch (
    .clk         (hclk),
    .enable      ((read_phase & (data_index == 5'(SNAP_BLOCKS))) | reset),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    if (reset) begin
      snapshot_latch <= '0;
    end else begin
      snapshot_latch <= snapshot[159:32];
    end
  end

  // READ DATA
  logic [31:0] status_word;

  assign status_word = {27'd0, weight_dropped, config_dropped, compute_in_reset, weight_pending, config_pending};

  always_comb begin
    ahb_hrdata = '0;
    if (read_phase) begin
      case (data_index)
        5'(CONFIG):       ahb_hrdata = {8'd0, stream_mask, 2'd0, loop_en, adapt_en, 3'd0, mu_shift, qam};
        5'(LOOP):         ahb_hrdata = {19'd0, ki, 3'd0, kp};
        5'(SLOPE01):      ahb_hrdata = slope01;
        5'(SLOPE23):      ahb_hrdata = slope23;
        5'(STATUS):       ahb_hrdata = status_word;
        5'(WSTAGE0):      ahb_hrdata = g_stage[0].value;
        5'(WSTAGE0 + 1):  ahb_hrdata = g_stage[1].value;
        5'(WSTAGE0 + 2):  ahb_hrdata = g_stage[2].value;
        5'(WSTAGE0 + 3):  ahb_hrdata = g_stage[3].value;
        5'(WADDR):        ahb_hrdata = {22'd0, weight_column, weight_bin};
        5'(SNAP_BLOCKS):  ahb_hrdata = snapshot[31:0];
        5'(SNAP_DROPS):   ahb_hrdata = snapshot_latch[31:0];
        5'(SNAP_ENERGY):  ahb_hrdata = snapshot_latch[63:32];
        5'(SNAP_PHASE01): ahb_hrdata = snapshot_latch[95:64];
        5'(SNAP_PHASE23): ahb_hrdata = snapshot_latch[127:96];
        default:          ahb_hrdata = '0;
      endcase
    end
  end

endmodule
