// Block sums of a lane's phase detector against their terms and the reference model.
module meq_detector_check #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [37:0] detector_term,
  input  logic [47:0] detector_sum
);

  import meq_model_pkg::*;

  // Slot k's term is valid in the cycle that ends at edge t0 + LANE + 22,
  // and that edge loads the block sum.
  localparam longint LOAD_OFFSET = 2 + LANE + 22;

  logic [47:0] expected_sum;
  longint      edge_count;
  int          slot;
  int          slots_compared = 0;
  int          blocks_compared = 0;

  function automatic int load_slot(longint edge_number);
    longint from_first;
    if (meq_tb.readout_cycle < 0 || edge_number > meq_tb.readout_cut) begin
      return -1;
    end
    from_first = edge_number - (meq_tb.readout_cycle + LOAD_OFFSET);
    if (from_first < 0 || from_first % SLOT != 0 || from_first / SLOT >= BINS) begin
      return -1;
    end
    return int'(from_first / SLOT);
  endfunction

  // The model's sum stands for the block only when no column that the block
  // read has become unknown and no second prediction is still open.
  function automatic bit model_settled();
    if (meq_tb.alternative_block >= 0) begin
      return 0;
    end
    for (int k = 0; k < BINS; k++) begin
      if (meq_tb.model.block_present[k]) begin
        for (int a = 0; a < 4; a++) begin
          if (!meq_tb.model.column_known[k][a]) begin
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  // Judged on the falling edge, after the bench has counted the rising one.
  always @(negedge clk) begin
    edge_count = meq_tb.cycle;
    if (meq_tb.check_from >= 0 && edge_count >= meq_tb.check_from) begin

      // term of the slot whose load edge comes next
      slot = load_slot(edge_count + 1);
      if (slot >= 0) begin
        if (slot == 0) begin
          expected_sum = '0;
        end
        if (meq_tb.model.block_present[slot]) begin
          expected_sum += 48'($signed(detector_term));
        end
      end

      // block sum after the load
      slot = load_slot(edge_count);
      if (slot >= 0) begin
        slots_compared++;
        if (detector_sum !== expected_sum) begin
          meq_tb.fail($sformatf("lane %0d detector sum after slot %0d is %h, its terms add to %h",
                                LANE, slot, detector_sum, expected_sum));
        end
        if (slot == BINS - 1 && model_settled()) begin
          blocks_compared++;
          if (detector_sum !== 48'(meq_tb.model.block_detector[LANE])) begin
            meq_tb.fail($sformatf("lane %0d detector sum at the block end is %h, model %h",
                                  LANE, detector_sum, 48'(meq_tb.model.block_detector[LANE])));
          end
        end
      end
    end
  end

  final begin
    $display("lane %0d detector sums compared after %0d slots, against the model at %0d block ends",
             LANE, slots_compared, blocks_compared);
  end

endmodule

bind meq_lane meq_detector_check #(.LANE(LANE)) u_detector_check (
  .clk           (clk),
  .detector_term (detector_term),
  .detector_sum  (detector_sum)
);
