// Order of a reset handshake's acknowledgement against the domain's own toggles.
module meq_handshake_check (
  input  logic clk,
  input  logic rst_n_q,
  input  logic toggles_low,
  input  logic seen
);

  // The far side takes a risen acknowledgement to mean that our toggles read
  // 0. Both cross through like synchronizers, so a port never shows an
  // acknowledgement raised on the edge that clears the toggles.
  acknowledge_after_clear : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    $rose(seen) |-> $past(toggles_low))
    else meq_tb.fail($sformatf("%m: acknowledgement rose on the edge that cleared a toggle"));

endmodule

bind meq_reset_handshake meq_handshake_check u_order_check (
  .clk         (clk),
  .rst_n_q     (rst_n_q),
  .toggles_low (toggles_low),
  .seen        (seen)
);
