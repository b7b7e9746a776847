// Weight words in the lanes' macros against the reference model after each block.
module meq_weight_check;

  import meq_model_pkg::*;

  function automatic logic [127:0] stored_column(int bin, int antenna);
    case (antenna)
      0: return meq_tb.dut.g_lane[0].u_lane.u_weights.u_macro.memory[bin];
      1: return meq_tb.dut.g_lane[1].u_lane.u_weights.u_macro.memory[bin];
      2: return meq_tb.dut.g_lane[2].u_lane.u_weights.u_macro.memory[bin];
      default: return meq_tb.dut.g_lane[3].u_lane.u_weights.u_macro.memory[bin];
    endcase
  endfunction

  int block_ends = 0;
  int masked_words = 0;

  // Only columns whose value the model knows are judged. A masked row must
  // also still hold what it held before the read-out.
  function automatic void check_columns();
    logic [127:0] column;
    logic [31:0]  want;
    int           mismatches;
    mismatches = 0;
    for (int k = 0; k < BINS; k++) begin
      for (int a = 0; a < 4; a++) begin
        if (!meq_tb.model.column_known[k][a]) begin
          continue;
        end
        column = stored_column(k, a);
        for (int c = 0; c < 4; c++) begin
          want = {16'(meq_tb.model.weight_q[k][c][a]), 16'(meq_tb.model.weight_i[k][c][a])};
          if (column[32*c +: 32] !== want) begin
            mismatches++;
            if (mismatches <= 4) begin
              meq_tb.fail($sformatf("weight macro %0d bin %0d row %0d holds %h, model %h", a, k, c,
                                    column[32*c +: 32], want));
            end
          end
          if (meq_tb.readout_mask[c]) begin
            masked_words++;
            if (column[32*c +: 32] !== meq_tb.rows_before[k][c][a]) begin
              mismatches++;
              if (mismatches <= 4) begin
                meq_tb.fail($sformatf("weight macro %0d bin %0d masked row %0d holds %h, %h before the block",
                                      a, k, c, column[32*c +: 32], meq_tb.rows_before[k][c][a]));
              end
            end
          end
        end
      end
    end
    block_ends++;
  endfunction

  always @(meq_tb.weights_settled) begin
    if (meq_tb.weights_settled > 0) begin
      check_columns();
    end
  end

  final begin
    $display("weight macros compared at %0d block ends, %0d masked words", block_ends, masked_words);
  end

endmodule

bind meq_tb meq_weight_check u_weight_check ();
