// Pulses of the loop filter's stage clocks against each block end and the compute reset.
module meq_loop_gate_check (
  input  logic       clk,
  input  logic [4:0] stage_clk,          // capture, shift, sum, phase, start
  input  logic       rst_n_q,
  input  logic       scan_en
);

  import meq_model_pkg::*;

  // Lane l's block sum is complete in cycle t0 + l + 23 of the last slot,
  // and its start phase in cycle t0 + l + 29. The five stages between them
  // take one edge each, so stage s loads antenna l at the edge that ends
  // cycle t0 + l + 23 + s. The filter runs at every block end, with the
  // loop on or off.
  localparam longint LAST_T0 = 2 + SLOT * (BINS - 1);

  function automatic string stage_name(int stage);
    case (stage)
      0: return "capture";
      1: return "shift";
      2: return "sum";
      3: return "phase";
      default: return "start";
    endcase
  endfunction

  logic reset_cycle;

  always @(posedge clk) begin
    reset_cycle <= (rst_n_q === 1'b0);
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    bit     pulsed = 0;
    longint edge_count;
    longint from_first;
    bit     expected;

    always @(posedge stage_clk[stage]) begin
      pulsed = 1;
    end

    // Judged on the falling edge, after the bench has counted the rising one.
    always @(negedge clk) begin
      edge_count = meq_tb.cycle;
      if (meq_tb.check_from >= 0 && edge_count >= meq_tb.check_from - 2 && scan_en === 1'b0) begin
        from_first = edge_count - (meq_tb.readout_cycle + LAST_T0 + 23 + stage);
        expected = reset_cycle
                 || (meq_tb.readout_cycle >= 0 && edge_count <= meq_tb.readout_cut
                     && from_first >= 0 && from_first < 4);
        if (pulsed && !expected) begin
          meq_tb.fail($sformatf("loop filter %s clock pulsed at edge %0d, expected closed", stage_name(stage),
                                edge_count));
        end else if (!pulsed && expected) begin
          meq_tb.fail($sformatf("loop filter %s clock closed at edge %0d, expected a pulse", stage_name(stage),
                                edge_count));
        end
      end
      pulsed = 0;
    end
  end

endmodule

bind meq_loop_filter meq_loop_gate_check u_loop_gate_check (
  .clk       (clk),
  .stage_clk ({u_gate_start.gated_clk, u_gate_phase.gated_clk, u_gate_sum.gated_clk, u_gate_shift.gated_clk,
               u_gate_capture.gated_clk}),
  .rst_n_q   (rst_n_q),
  .scan_en   (scan_en)
);
