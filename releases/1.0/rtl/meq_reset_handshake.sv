// In-reset flag of one clock domain and its acknowledgement of the far domain's flag.
module meq_reset_handshake (
  input  logic clk,
  input  logic rst_n_q,
  input  logic far_flag,
  input  logic far_seen,       // far domain's acknowledgement of our flag
  input  logic toggles_low,    // all our request and acknowledge toggles are 0
  output logic flag,
  output logic seen,           // our acknowledgement of the far flag
  output logic far_in_reset,
  output logic hold            // start no request and acknowledge none
);

  logic far_seen_sync;
  logic flag_wanted;
  logic flag_done;

  // SYNCHRONIZERS
  // These two are never reset. During our own reset we must still see the
  // far acknowledgement as it is, or a stale one could end our next flag early.
  meq_sync u_sync_far_flag (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (far_flag),
    .q     (far_in_reset)
  );

  meq_sync u_sync_far_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (far_seen),
    .q     (far_seen_sync)
  );

  // OWN FLAG
  // The flag is raised only while the far acknowledgement is low, so that a
  // reset arriving before the far side has lowered its last acknowledgement
  // waits for it. Our toggles keep their values until the flag is up.
  assign flag_done = flag & far_seen_sync & rst_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      flag_wanted <= 1'b1;
    end else if (flag_done) begin
      flag_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_done) begin
      flag <= 1'b0;
    end else if ((flag_wanted | ~rst_n_q) & ~far_seen_sync) begin
      flag <= 1'b1;
    end
  end

  // FAR FLAG ACKNOWLEDGEMENT
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      seen <= 1'b0;
    end else begin
      seen <= far_in_reset & toggles_low;
    end
  end

  assign hold = ~rst_n_q | flag_wanted | far_in_reset;

endmodule
