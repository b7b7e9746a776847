// PI loop filters of the four antenna phases on one shared datapath.
module meq_loop_filter (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  input  logic [3:0]  detector_valid,
  input  logic [47:0] detector_sum [0:3],
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  input  logic        loop_en,
  output logic [3:0]  phase_load,
  output logic [63:0] start_phase,
  output logic        block_done
);

  // VALID PIPELINE
  // Each stage holds one antenna, marked by its one-hot valid.
  logic [3:0] capture_valid;
  logic       capture_any;          // any bit of capture_valid, for the shift gate
  logic [3:0] shift_valid;
  logic [3:0] sum_valid;
  logic [3:0] phase_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      capture_valid <= '0;
      capture_any   <= 1'b0;
      shift_valid   <= '0;
      sum_valid     <= '0;
      phase_valid   <= '0;
      phase_load    <= '0;
      block_done    <= 1'b0;
    end else begin
      capture_valid <= detector_valid;
      capture_any   <= |detector_valid;
      shift_valid   <= capture_valid;
      sum_valid     <= shift_valid;
      phase_valid   <= sum_valid;
      phase_load    <= phase_valid;
      block_done    <= phase_load[3];
    end
  end

  // DETECTOR CAPTURE
  // The gains and the loop enable come from the configuration register on
  // the far side of the host region, so they are captured here with the
  // detector. The configuration changes only while the datapath is idle.
  logic        capture_clk;
  logic [46:0] detector_selected;
  logic [46:0] detector;            // bit 47 always shifts out
  logic [4:0]  kp_shift;            // ~kp
  logic [4:0]  ki_shift;            // ~ki
  logic        loop_on;

  always_comb begin
    detector_selected = '0;
    for (int a = 0; a < 4; a++) begin
      detector_selected = detector_selected | (detector_sum[a][46:0] & {47{detector_valid[a]}});
    end
  end

  meq_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      ((|detector_valid) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    detector <= detector_selected;
    kp_shift <= ~kp;
    ki_shift <= ~ki;
    loop_on  <= loop_en;
  end

  // GAIN SHIFTS AND STATE READ
  // D << (32 - k) is taken as (D << 1) << ~k to keep a 5-bit shift. With the
  // loop off, the steps and the integrator read are zeroed here, so the phase
  // is written back unchanged and the integrator write is skipped.
  logic        shift_clk;
  logic [47:0] integral [0:3];
  logic [47:0] phase [0:3];
  logic [47:0] integral_selected;
  logic [47:0] phase_selected;
  logic [47:0] integral_step;
  logic [47:0] proportional_step;
  logic [47:0] integral_old;
  logic [47:0] phase_old;

  always_comb begin
    integral_selected = '0;
    phase_selected    = '0;
    for (int a = 0; a < 4; a++) begin
      integral_selected = integral_selected | (integral[a] & {48{capture_valid[a]}});
      phase_selected    = phase_selected | (phase[a] & {48{capture_valid[a]}});
    end
  end

  // The gate's enable comes from a register of its own, because
  // capture_valid drives the wide state selects and arrives too late for a
  // gate that the clock tree reaches early.
  meq_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (capture_any | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    integral_step     <= ({detector, 1'b0} << ki_shift) & {48{loop_on}};
    proportional_step <= ({detector, 1'b0} << kp_shift) & {48{loop_on}};
    integral_old      <= integral_selected & {48{loop_on}};
    phase_old         <= phase_selected;
  end

  // FIRST ADDS
  // The new phase is (Phi - I) - (Dp + Di), which splits its adds over this
  // stage and the next.
  logic        sum_clk;
  logic [47:0] integral_new;
  logic [47:0] phase_partial;
  logic [47:0] step_sum;

  meq_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      ((|shift_valid) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    integral_new  <= integral_old + integral_step;
    phase_partial <= phase_old - integral_old;
    step_sum      <= proportional_step + integral_step;
  end

  // SECOND ADD AND INTEGRATOR WRITE
  logic        phase_clk;
  logic [47:0] phase_new;

  meq_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      ((|sum_valid) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_new <= phase_partial - step_sum;
  end

  always_ff @(posedge phase_clk) begin
    for (int a = 0; a < 4; a++) begin
      if (!rst_n_q) begin
        integral[a] <= '0;
      end else if (sum_valid[a] && loop_en) begin
        integral[a] <= integral_new;
      end
    end
  end

  // PHASE WRITE AND START PHASE
  logic        start_clk;
  logic [15:0] start_rounded;

  assign start_rounded = phase_new[47:32] + {15'd0, phase_new[31]};

  meq_clock_gate u_gate_start (
    .clk         (clk),
    .enable      ((|phase_valid) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    for (int a = 0; a < 4; a++) begin
      if (!rst_n_q) begin
        phase[a]                <= '0;
        start_phase[16*a +: 16] <= '0;
      end else if (phase_valid[a]) begin
        phase[a]                <= phase_new;
        start_phase[16*a +: 16] <= start_rounded;
      end
    end
  end

endmodule
