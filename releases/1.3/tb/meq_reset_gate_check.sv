// Pulses of a compute-domain gated clock in the cycles of a compute reset.
module meq_reset_gate_check (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n_q,
  input  logic scan_en
);

  logic   reset_cycle;
  bit     pulsed = 0;
  longint edge_count;

  always @(posedge clk) begin
    reset_cycle <= (rst_n_q === 1'b0);
  end

  always @(posedge gated_clk) begin
    pulsed = 1;
  end

  // Only the reset edges are judged. Outside reset these gates follow their
  // stage's own valid, which the specification does not give edge by edge.
  always @(negedge clk) begin
    edge_count = meq_tb.cycle;
    if (meq_tb.check_from >= 0 && edge_count >= meq_tb.check_from - 2 && scan_en === 1'b0
        && reset_cycle && !pulsed) begin
      meq_tb.fail($sformatf("%m: gated clock closed at edge %0d with rst_n_q low, expected a pulse", edge_count));
    end
    pulsed = 0;
  end

endmodule

// LANES
// The combiner, column, detector and block-sum gates have their own checks.
bind meq_lane meq_reset_gate_check u_control_reset (.clk(clk), .gated_clk(control_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_lane meq_reset_gate_check u_record_reset (.clk(clk), .gated_clk(record_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_lane meq_reset_gate_check u_hold_reset (.clk(clk), .gated_clk(hold_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_lane meq_reset_gate_check u_queue_reset (.clk(clk), .gated_clk(queue_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_lane meq_reset_gate_check u_reread_reset (.clk(clk), .gated_clk(reread_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_lane meq_reset_gate_check u_adapt_reset (.clk(clk), .gated_clk(adapt_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));

// DEROTATOR
bind meq_derotator meq_reset_gate_check u_sample_reset (.clk(clk), .gated_clk(sample_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_derotator meq_reset_gate_check u_phase_reset (.clk(clk), .gated_clk(phase_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_derotator meq_reset_gate_check u_select_reset (.clk(clk), .gated_clk(select_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_derotator meq_reset_gate_check u_table_reset (.clk(clk), .gated_clk(table_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_derotator meq_reset_gate_check u_product_reset (.clk(clk), .gated_clk(product_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_derotator meq_reset_gate_check u_rounding_reset (.clk(clk), .gated_clk(rounding_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));

// SLICER
// The symbol-hold gates have their own check.
bind meq_slicer meq_reset_gate_check u_line_reset (.clk(clk), .gated_clk(line_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_sum_reset (.clk(clk), .gated_clk(sum_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_slice_reset (.clk(clk), .gated_clk(slice_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_error_reset (.clk(clk), .gated_clk(error_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_output_reset (.clk(clk), .gated_clk(output_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_square_reset (.clk(clk), .gated_clk(square_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_pair_reset (.clk(clk), .gated_clk(pair_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_accumulator_reset (.clk(clk), .gated_clk(accumulator_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
bind meq_slicer meq_reset_gate_check u_energy_reset (.clk(clk), .gated_clk(energy_clk), .rst_n_q(rst_n_q), .scan_en(scan_en));
