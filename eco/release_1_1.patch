diff --git a/rtl/meq.sv b/rtl/meq.sv
index b72b47c..7799761 100644
--- a/rtl/meq.sv
+++ b/rtl/meq.sv
@@ -54,7 +54,7 @@ module meq #(
   assign scan_out = 16'h0000;
 
   // COMPUTE CONFIGURATION
-  logic [88:0]  cfg;              // working copy, fields as in the holding copy
+  logic [92:0]  cfg;              // working copy, fields as in the holding copy
   logic         cfg_valid;
   logic [7:0]   cfg_qam;
   logic [4:0]   cfg_mu_shift;
@@ -63,14 +63,16 @@ module meq #(
   logic [4:0]   cfg_kp;
   logic [4:0]   cfg_ki;
   logic [63:0]  cfg_slope;
+  logic [3:0]   cfg_stream_mask;
 
-  assign cfg_qam      = cfg[7:0];
-  assign cfg_mu_shift = cfg[12:8];
-  assign cfg_adapt_en = cfg[13];
-  assign cfg_loop_en  = cfg[14];
-  assign cfg_kp       = cfg[19:15];
-  assign cfg_ki       = cfg[24:20];
-  assign cfg_slope    = cfg[88:25];
+  assign cfg_qam         = cfg[7:0];
+  assign cfg_mu_shift    = cfg[12:8];
+  assign cfg_adapt_en    = cfg[13];
+  assign cfg_loop_en     = cfg[14];
+  assign cfg_kp          = cfg[19:15];
+  assign cfg_ki          = cfg[24:20];
+  assign cfg_slope       = cfg[88:25];
+  assign cfg_stream_mask = cfg[92:89];
 
   // BIN BUFFER
   logic         slot_valid;
@@ -182,6 +184,7 @@ module meq #(
     .slot_last    (slot_last),
     .stream_sum   (lane_sum[4]),
     .qam          (cfg_qam),
+    .stream_mask  (cfg_stream_mask),
     .err_valid    (err_valid),
     .err_stream   (err_stream),
     .err_data     (err_data),
@@ -215,7 +218,7 @@ module meq #(
   logic         c_seen_h;
   logic         cfg_req;
   logic         cfg_ack;
-  logic [88:0]  cfg_hold;
+  logic [92:0]  cfg_hold;
   logic         wt_req;
   logic         wt_ack;
   logic [137:0] wt_hold;
diff --git a/rtl/meq_host.sv b/rtl/meq_host.sv
index b4f2ba1..91bc1aa 100644
--- a/rtl/meq_host.sv
+++ b/rtl/meq_host.sv
@@ -24,7 +24,7 @@ module meq_host (
   input  logic         c_seen_h,
 
   output logic         cfg_req,
-  output logic [88:0]  cfg_hold,
+  output logic [92:0]  cfg_hold,
   input  logic         cfg_ack,
   output logic         wt_req,
   output logic [137:0] wt_hold,
@@ -177,6 +177,7 @@ module meq_host (
   logic [4:0]  mu_shift;
   logic        adapt_en;
   logic        loop_en;
+  logic [3:0]  stream_mask;
   logic [4:0]  kp;
   logic [4:0]  ki;
   logic [31:0] slope01;
@@ -186,15 +187,17 @@ module meq_host (
 
   always_ff @(posedge hclk) begin
     if (reset) begin
-      qam      <= '0;
-      mu_shift <= '0;
-      adapt_en <= 1'b0;
-      loop_en  <= 1'b0;
+      qam         <= '0;
+      mu_shift    <= '0;
+      adapt_en    <= 1'b0;
+      loop_en     <= 1'b0;
+      stream_mask <= '0;
     end else if (write_config) begin
-      qam      <= ahb_hwdata[7:0];
-      mu_shift <= ahb_hwdata[12:8];
-      adapt_en <= ahb_hwdata[16];
-      loop_en  <= ahb_hwdata[17];
+      qam         <= ahb_hwdata[7:0];
+      mu_shift    <= ahb_hwdata[12:8];
+      adapt_en    <= ahb_hwdata[16];
+      loop_en     <= ahb_hwdata[17];
+      stream_mask <= ahb_hwdata[23:20];
     end
   end
 
@@ -369,10 +372,12 @@ module meq_host (
     end
   end
 
+  // A COMMIT in its data phase is a request already, so a compute reset seen
+  // in that cycle drops it with a report as it does a queued or sent one.
   always_ff @(posedge hclk) begin
     if (reset) begin
       weight_dropped <= 1'b0;
-    end else if (compute_in_reset & weight_pending) begin
+    end else if (compute_in_reset & (weight_pending | command_weight)) begin
       weight_dropped <= 1'b1;
     end else if (write_status & ahb_hwdata[4]) begin
       weight_dropped <= 1'b0;
@@ -393,7 +398,7 @@ module meq_host (
   );
 
   always_ff @(posedge config_hold_clk) begin
-    cfg_hold <= {slope23, slope01, ki, kp, loop_en, adapt_en, mu_shift, qam};
+    cfg_hold <= {stream_mask, slope23, slope01, ki, kp, loop_en, adapt_en, mu_shift, qam};
   end
 
   meq_clock_gate u_gate_weight_hold (
@@ -463,7 +468,7 @@ module meq_host (
     ahb_hrdata = '0;
     if (read_phase) begin
       case (data_index)
-        5'(CONFIG):       ahb_hrdata = {14'd0, loop_en, adapt_en, 3'd0, mu_shift, qam};
+        5'(CONFIG):       ahb_hrdata = {8'd0, stream_mask, 2'd0, loop_en, adapt_en, 3'd0, mu_shift, qam};
         5'(LOOP):         ahb_hrdata = {19'd0, ki, 3'd0, kp};
         5'(SLOPE01):      ahb_hrdata = slope01;
         5'(SLOPE23):      ahb_hrdata = slope23;
diff --git a/rtl/meq_link.sv b/rtl/meq_link.sv
index e3864df..10182a9 100644
--- a/rtl/meq_link.sv
+++ b/rtl/meq_link.sv
@@ -10,7 +10,7 @@ module meq_link (
   output logic         c_seen_h,
 
   input  logic         cfg_req,
-  input  logic [88:0]  cfg_hold,
+  input  logic [92:0]  cfg_hold,
   output logic         cfg_ack,
   input  logic         wt_req,
   input  logic [137:0] wt_hold,
@@ -20,7 +20,7 @@ module meq_link (
   input  logic         snap_ack,
 
   input  logic         datapath_busy,
-  output logic [88:0]  cfg,
+  output logic [92:0]  cfg,
   output logic         cfg_valid,
   output logic [3:0]   host_write,
   output logic [7:0]   host_bin,
diff --git a/rtl/meq_slicer.sv b/rtl/meq_slicer.sv
index 473bf72..0a7bdbc 100644
--- a/rtl/meq_slicer.sv
+++ b/rtl/meq_slicer.sv
@@ -9,6 +9,7 @@ module meq_slicer (
   input  logic        slot_last,
   input  logic [53:0] stream_sum,
   input  logic [7:0]  qam,
+  input  logic [3:0]  stream_mask,
   output logic        err_valid,
   output logic [1:0]  err_stream,
   output logic [19:0] err_data,
@@ -219,8 +220,17 @@ module meq_slicer (
     .gated_clk   (error_clk)
   );
 
+  // A masked stream's error is zero, so it adapts nothing and adds nothing
+  // to the detectors or to E. Its symbols still leave.
+  always_ff @(posedge error_clk) begin
+    if (stream_mask[slice_stream]) begin
+      err_data <= '0;
+    end else begin
+      err_data <= {round_saturate(difference_q), round_saturate(difference_i)};
+    end
+  end
+
   always_ff @(posedge error_clk) begin
-    err_data                  <= {round_saturate(difference_q), round_saturate(difference_i)};
     symbol_hold[slice_stream] <= {symbol_q, symbol_i};
   end
 
diff --git a/tb/meq_model_pkg.sv b/tb/meq_model_pkg.sv
index 094a9ed..9bf7897 100644
--- a/tb/meq_model_pkg.sv
+++ b/tb/meq_model_pkg.sv
@@ -125,6 +125,7 @@ package meq_model_pkg;
     longint      block_energy;
     longint      block_detector [4];
     bit          block_used_unknown;
+    int          block_rows_changed [4];   // bins in which row W[c] changed
 
     longint      largest_rotated;     // largest derotated component so far
 
@@ -202,6 +203,7 @@ package meq_model_pkg;
       int     kp;
       int     ki;
       int     slope [4];
+      bit     masked [4];
       longint rot_i [4];
       longint rot_q [4];
       longint w_i [4][4];
@@ -222,6 +224,8 @@ package meq_model_pkg;
 
       for (int c = 0; c < 4; c++) begin
         constellation[c] = int'(cfg.config_word[2*c +: 2]);
+        masked[c] = cfg.config_word[20 + c];
+        block_rows_changed[c] = 0;
       end
       mu_shift = int'(cfg.config_word[12:8]);
       adapt_en = cfg.config_word[16];
@@ -276,6 +280,10 @@ package meq_model_pkg;
           d_q = decide(y_q, constellation[c]);
           err_i[c] = sat(rnd(d_i * 4096 - y_i, 12), 10);
           err_q[c] = sat(rnd(d_q * 4096 - y_q, 12), 10);
+          if (masked[c]) begin
+            err_i[c] = 0;
+            err_q[c] = 0;
+          end
           block_symbols[k][20*c +: 10]    = sym_i[9:0];
           block_symbols[k][20*c+10 +: 10] = sym_q[9:0];
           block_energy += err_i[c] * err_i[c] + err_q[c] * err_q[c];
@@ -294,12 +302,26 @@ package meq_model_pkg;
 
         // weight update
         if (adapt_en) begin
+          bit changed [4];
+          changed = '{default: 0};
           for (int a = 0; a < 4; a++) begin
             for (int c = 0; c < 4; c++) begin
+              longint old_i;
+              longint old_q;
+              old_i = weight_i[k][c][a];
+              old_q = weight_q[k][c][a];
               update_i = err_i[c] * rot_i[a] + err_q[c] * rot_q[a];
               update_q = err_q[c] * rot_i[a] - err_i[c] * rot_q[a];
               weight_i[k][c][a] = sat(weight_i[k][c][a] + rnd(update_i, mu_shift), 16);
               weight_q[k][c][a] = sat(weight_q[k][c][a] + rnd(update_q, mu_shift), 16);
+              if (weight_i[k][c][a] != old_i || weight_q[k][c][a] != old_q) begin
+                changed[c] = 1;
+              end
+            end
+          end
+          for (int c = 0; c < 4; c++) begin
+            if (changed[c]) begin
+              block_rows_changed[c]++;
             end
           end
         end
diff --git a/tb/meq_tb.sv b/tb/meq_tb.sv
index 76f4660..5699fe2 100644
--- a/tb/meq_tb.sv
+++ b/tb/meq_tb.sv
@@ -76,6 +76,7 @@ module meq_tb;
   longint    cycle = 0;          // clk edges so far
   longint    hcycle = 0;         // hclk edges so far
   logic [31:0] rng_state = 32'h1;
+  longint    watchdog_limit = 120000;
   meq_model  model;
 
   function automatic void fail(input string message);
@@ -152,7 +153,7 @@ module meq_tb;
 
   function automatic logic [31:0] register_mask(logic [7:0] address);
     case (address)
-      ADDR_CONFIG:  return 32'h0003_1FFF;
+      ADDR_CONFIG:  return 32'h00F3_1FFF;
       ADDR_LOOP:    return 32'h0000_1F1F;
       ADDR_WADDR:   return 32'h0000_03FF;
       default:      return 32'hFFFF_FFFF;
@@ -170,6 +171,7 @@ module meq_tb;
   bit          block_present [MAX_BLOCKS][BINS];
   logic [95:0] block_data [MAX_BLOCKS][BINS];
   longint      block_energy [MAX_BLOCKS];
+  int          block_rows [MAX_BLOCKS][4];   // bins in which the model changed each row
   int          next_readout = 0;
 
   // Framing
@@ -195,10 +197,21 @@ module meq_tb;
   } request_t;
 
   request_t    requests [$];
+  request_t    doubtful [$];        // weight writes that met a reset and may or may not have landed
+  bit          allow_doubtful = 0;
+  longint      last_compute_reset = -1;
   int          command_span = COMMAND_SPAN;
   int          weights_dropped = 0;
   int          configs_dropped = 0;
 
+  // A column that may hold its old value or the value of a write reported dropped
+  request_t    candidate;
+  bit          candidate_open = 0;
+  meq_model    alternative;               // the model with the written value
+  int          alternative_block = -1;
+  int          alternative_choice = 0;    // 0 not yet told apart, 1 old value, 2 written value
+  logic [80:0] expected_alternative [longint];
+
   // Snapshots that the host can see
   typedef struct packed {
     logic [31:0] blocks;
@@ -257,13 +270,20 @@ module meq_tb;
     requests.push_back(request);
   endfunction
 
-  function automatic void apply_request(request_t request);
+  function automatic void write_request(meq_model target, request_t request);
     logic [31:0] stage [4];
+    for (int c = 0; c < 4; c++) begin
+      stage[c] = request.stage[32*c +: 32];
+    end
+    target.write_column(int'(request.bin), int'(request.antenna), stage);
+  endfunction
+
+  function automatic void apply_request(request_t request);
     if (request.weight) begin
-      for (int c = 0; c < 4; c++) begin
-        stage[c] = request.stage[32*c +: 32];
+      if (candidate_open && request.bin == candidate.bin && request.antenna == candidate.antenna) begin
+        candidate_open = 0;
       end
-      model.write_column(int'(request.bin), int'(request.antenna), stage);
+      write_request(model, request);
     end else begin
       model_cfg = request.cfg;
       cfg_valid = 1;
@@ -298,6 +318,12 @@ module meq_tb;
         end else if (!requests[i].automatic_apply) begin
           configs_dropped++;
         end
+      end else if (allow_doubtful && requests[i].weight) begin
+        doubtful.push_back(requests[i]);
+      end else if (allow_doubtful && requests[i].automatic_apply) begin
+        // Either outcome leaves the same state: a compute reset clears the
+        // copy, and after hresetn the next automatic apply copies the same
+        // reset values.
       end else begin
         fail($sformatf("test fault: reset at %0d while a request is served between %0d and %0d",
                        t, requests[i].earliest, requests[i].latest));
@@ -330,6 +356,64 @@ module meq_tb;
     return 1;
   endfunction
 
+  // TWO VALUES OF ONE COLUMN
+  // A write reported dropped may still have landed, so the column can hold
+  // either value. The next read-out is predicted for both, and its symbols
+  // must follow one of them throughout. That one is kept.
+  function automatic void close_alternative();
+    alternative = null;
+    alternative_block = -1;
+    alternative_choice = 0;
+    expected_alternative.delete();
+  endfunction
+
+  // Called after the model has run the block, with a copy taken before.
+  function automatic void open_alternative(int id, config_t cfg, meq_model start_state);
+    bit differs;
+    alternative = start_state;
+    write_request(alternative, candidate);
+    candidate_open = 0;
+    alternative.run_block(cfg);
+    differs = 0;
+    for (int k = 0; k < BINS; k++) begin
+      if (block_present[id][k] && alternative.block_symbols[k] != model.block_symbols[k]) begin
+        differs = 1;
+      end
+    end
+    if (!differs) begin
+      if (alternative.block_energy != model.block_energy || alternative.theta0 != model.theta0) begin
+        fail("test fault: the two values of a column give the same symbols but not the same snapshot");
+      end
+      model.forget_column(int'(candidate.bin), int'(candidate.antenna));
+      alternative = null;
+      return;
+    end
+    alternative_block = id;
+    alternative_choice = 0;
+    for (int k = 0; k < BINS; k++) begin
+      if (block_present[id][k]) begin
+        expected_alternative[block_start[id] + LATENCY + SLOT * k] = {(k == 0), alternative.block_symbols[k]};
+      end
+    end
+  endfunction
+
+  // The written value matched, so its model and snapshot take over.
+  function automatic void take_alternative();
+    int id;
+    id = alternative_block;
+    model = alternative;
+    block_energy[id] = model.block_energy;
+    for (int c = 0; c < 4; c++) begin
+      block_rows[id][c] = model.block_rows_changed[c];
+    end
+    foreach (snapshots[i]) begin
+      if (snapshots[i].end_cycle == block_start[id] + BUSY_END) begin
+        snapshots[i].energy = 32'(model.block_energy);
+        snapshots[i].phases = {model.theta0[3], model.theta0[2], model.theta0[1], model.theta0[0]};
+      end
+    end
+  endfunction
+
   // COMPUTE DOMAIN
 
   function automatic logic [15:0] saturate16(int value);
@@ -339,6 +423,13 @@ module meq_tb;
   function automatic void compute_reset_edge(longint c);
     longint stale [$];
     settle_requests(c, 2);
+    last_compute_reset = c;
+    if (alternative_block >= 0) begin
+      if (alternative_choice == 0) begin
+        model.forget_column(int'(candidate.bin), int'(candidate.antenna));
+      end
+      close_alternative();
+    end
     for (int id = 0; id < block_count; id++) begin
       if (block_live[id] && block_start[id] + BUSY_END >= c) begin
         if (block_done[id] && block_adapt[id]) begin
@@ -429,6 +520,7 @@ module meq_tb;
 
   function automatic void start_readout(int id, longint c);
     snapshot_t record;
+    meq_model  start_state;
     resolve_requests(c);
     if (!cfg_valid) begin
       fail("model: read-out without a configuration");
@@ -437,10 +529,16 @@ module meq_tb;
       model.block_present[k] = block_present[id][k];
       model.block_data[k] = block_data[id][k];
     end
+    if (candidate_open) begin
+      start_state = new model;
+    end
     model.run_block(model_cfg);
     if (model.block_used_unknown) begin
       fail($sformatf("test fault: block %0d reads weights that the bench never wrote", id));
     end
+    if (candidate_open) begin
+      open_alternative(id, model_cfg, start_state);
+    end
     for (int k = 0; k < BINS; k++) begin
       if (block_present[id][k]) begin
         expected[block_start[id] + LATENCY + SLOT * k] = {(k == 0), model.block_symbols[k]};
@@ -449,6 +547,9 @@ module meq_tb;
     block_done[id] = 1;
     block_adapt[id] = model_cfg.config_word[16];
     block_energy[id] = model.block_energy;
+    for (int c = 0; c < 4; c++) begin
+      block_rows[id][c] = model.block_rows_changed[c];
+    end
     blocks_read++;
     record = '0;
     record.blocks = 32'(blocks_read);
@@ -458,18 +559,52 @@ module meq_tb;
     snapshots.push_back(record);
   endfunction
 
+  // Picks the prediction to judge this symbol by, once the symbols have
+  // told the two values of the column apart.
+  function automatic logic [80:0] follow_alternative(logic [80:0] old_value, logic [80:0] written_value);
+    bit old_match;
+    bit written_match;
+    old_match = (sym_valid === 1'b1 && {sym_sob, sym_data} === old_value);
+    written_match = (sym_valid === 1'b1 && {sym_sob, sym_data} === written_value);
+    if (alternative_choice == 0 && old_match != written_match) begin
+      alternative_choice = old_match ? 1 : 2;
+      if (old_match) begin
+        $display("  column of the write reported dropped: old value");
+      end else begin
+        $display("  column of the write reported dropped: written value");
+      end
+      if (written_match) begin
+        take_alternative();
+      end
+    end
+    return (alternative_choice == 2) ? written_value : old_value;
+  endfunction
+
   function automatic void check_outputs(longint c);
     logic [80:0] want;
     if (check_from < 0 || c < check_from || c <= skip_until) begin
       if (expected.exists(c)) begin
         expected.delete(c);
       end
+      if (expected_alternative.exists(c)) begin
+        expected_alternative.delete(c);
+      end
       return;
     end
     if (expected.exists(c)) begin
       want = expected[c];
       expected.delete(c);
       symbols_checked++;
+      if (expected_alternative.exists(c)) begin
+        want = follow_alternative(want, expected_alternative[c]);
+        expected_alternative.delete(c);
+        if (expected_alternative.size() == 0) begin
+          if (alternative_choice == 0) begin
+            model.forget_column(int'(candidate.bin), int'(candidate.antenna));
+          end
+          close_alternative();
+        end
+      end
       if (sym_valid !== 1'b1 || sym_sob !== want[80] || sym_data !== want[79:0]) begin
         fail($sformatf("symbols: valid %b sob %b data %h, expected valid 1 sob %b data %h",
                        sym_valid, sym_sob, sym_data, want[80], want[79:0]));
@@ -591,6 +726,7 @@ module meq_tb;
   bit           bus_complete [int];
   logic [31:0]  bus_rdata [int];
   bit           bus_resp [int];
+  bit           bus_cut [int];      // ended by hresetn rather than by the slave
   int           bus_waits [int];
   bit           bus_wait_resp [int];
   longint       bus_cycle [int];
@@ -603,6 +739,7 @@ module meq_tb;
     bus_complete[id] = 1;
     bus_rdata[id] = ahb_hrdata;
     bus_resp[id] = response;
+    bus_cut[id] = (hresetn !== 1'b1);
     bus_cycle[id] = cycle;
   endfunction
 
@@ -680,6 +817,7 @@ module meq_tb;
   // hresetn returns the host registers, and so the shadow, to zero.
   function automatic void host_reset_shadow(longint c);
     snapshot_t zero;
+    int        insert_at;
     shadow_config = '0;
     shadow_loop = '0;
     shadow_slope01 = '0;
@@ -693,7 +831,13 @@ module meq_tb;
     zero.end_cycle = c;
     zero.sampled_low = 1;
     zero.sampled_high = 1;
-    snapshots.push_back(zero);
+
+    // A block end still to come is newer than the cleared snapshot.
+    insert_at = snapshots.size();
+    while (insert_at > 0 && snapshots[insert_at - 1].end_cycle > c) begin
+      insert_at--;
+    end
+    snapshots.insert(insert_at, zero);
   endfunction
 
   function automatic void host_release(longint c);
@@ -791,11 +935,21 @@ module meq_tb;
     endfunction
 
     // Checks the response shape and keeps the register shadow of a completed transfer.
-    task bus_result(input int id, input bit expect_error, output logic [31:0] rdata);
+    // With either set, OKAY and ERROR are both accepted, and the caller reads bus_resp.
+    task bus_result(input int id, input bit expect_error, output logic [31:0] rdata, input bit either = 0);
       bus_request_t request;
       request = bus_table[id];
       bus_wait(id);
       rdata = bus_rdata[id];
+      if (bus_cut[id]) begin
+        if (!allow_doubtful) begin
+          fail($sformatf("test fault: AHB transfer to 0x%02h cut by hresetn", request.address));
+        end
+        return;
+      end
+      if (either) begin
+        expect_error = bus_resp[id];
+      end
       if (bus_resp[id] != expect_error) begin
         fail($sformatf("AHB %s 0x%02h size %0d: response %s, expected %s", request.write ? "write" : "read",
                        request.address, request.size, bus_resp[id] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
@@ -1198,8 +1352,8 @@ module meq_tb;
     endtask
 
     // TESTS
-    function logic [31:0] config_word(int q0, int q1, int q2, int q3, int mu, bit adapt, bit loop_on);
-      return {14'd0, loop_on, adapt, 3'd0, 5'(mu), 2'(q3), 2'(q2), 2'(q1), 2'(q0)};
+    function logic [31:0] config_word(int q0, int q1, int q2, int q3, int mu, bit adapt, bit loop_on, int mask = 0);
+      return {8'd0, 4'(mask), 2'd0, loop_on, adapt, 3'd0, 5'(mu), 2'(q3), 2'(q2), 2'(q1), 2'(q0)};
     endfunction
 
     function logic [31:0] loop_word(int kp, int ki);
@@ -2110,6 +2264,492 @@ module meq_tb;
       end
     endtask
 
+
+    // STREAM MASK
+    // Every row is written off its ideal value, so that every stream has an
+    // error to adapt on and to feed the detectors.
+    task write_spread_weights(input int count, input int spread);
+      logic [31:0] stage [4];
+      for (int a = 0; a < 4; a++) begin
+        for (int k = 0; k < count; k++) begin
+          random_stage(stage, a, spread);
+          write_column(k, a, stage);
+        end
+      end
+      wait_status_clear(32'h2);
+    endtask
+
+    // The model must adapt exactly the unmasked rows, or the run does not
+    // test what it claims. The design's rows are judged by the blocks after.
+    function void check_rows_exercised(int id, logic [3:0] mask, int count);
+      for (int c = 0; c < 4; c++) begin
+        if (mask[c] && block_rows[id][c] != 0) begin
+          fail($sformatf("model: masked row %0d changed in %0d bins of block %0d", c, block_rows[id][c], id));
+        end
+        if (!mask[c] && block_rows[id][c] < count / 2) begin
+          fail($sformatf("test fault: unmasked row %0d changed in only %0d bins of block %0d", c, block_rows[id][c], id));
+        end
+      end
+    endfunction
+
+    task expect_energy_zero();
+      logic [31:0] data;
+      ahb_read(ADDR_BLOCKS, data);
+      ahb_expect(ADDR_ENERGY, 32'h0);
+    endtask
+
+    task test_mask_streams();
+      longint      first;
+      int          base;
+      logic [31:0] word;
+      logic [3:0]  masks [5];
+      logic [31:0] config_words [5];
+      bring_up();
+
+      // mask field read-back
+      ahb_expect(ADDR_CONFIG, 32'h0);
+      for (int m = 0; m < 16; m++) begin
+        word = random_word();
+        word[23:20] = 4'(m);
+        ahb_write(ADDR_CONFIG, word);
+        ahb_expect(ADDR_CONFIG, word & register_mask(ADDR_CONFIG));
+      end
+      ahb_write(ADDR_CONFIG, 32'h0);
+      ahb_expect(ADDR_CONFIG, 32'h0);
+
+      // one, three and four streams masked, then none without adaptation
+      traffic_constellation = '{1, 2, 1, 3};
+      channel_noise = 3;
+      for (int a = 0; a < 4; a++) begin
+        channel_phase[a] = real'(random_range(-400, 400));
+        channel_slope[a] = real'(random_range(-20, 20));
+      end
+      masks = '{4'b0100, 4'b1011, 4'b1111, 4'b1000, 4'b0000};
+      for (int b = 0; b < 5; b++) begin
+        config_words[b] = config_word(1, 2, 1, 3, 6, b < 4, 1, int'(masks[b]));
+      end
+      apply_config(config_words[0], loop_word(22, 26),
+                   pair(int'(channel_slope[0]), int'(channel_slope[1])),
+                   pair(int'(channel_slope[2]), int'(channel_slope[3])));
+      write_spread_weights(64, 800);
+
+      first = cycle + 40;
+      base = block_count;
+      for (int b = 0; b < 5; b++) begin
+        schedule_block(start_of(first, b), 64, SLOT);
+      end
+      for (int b = 0; b < 5; b++) begin
+        wait_until(start_of(first, b) + READ_OFFSET + 150);
+        if (b > 0) begin
+          check_snapshot(1);
+          if (masks[b - 1] == 4'b1111) begin
+            expect_energy_zero();
+          end
+        end
+        if (b < 4) begin
+          apply_config(config_words[b + 1], shadow_loop, shadow_slope01, shadow_slope23, 0);
+        end
+      end
+      wait_drain();
+      check_snapshot(1);
+      expect_counters(5, 0, 0);
+
+      for (int b = 0; b < 4; b++) begin
+        check_rows_exercised(base + b, masks[b], 64);
+      end
+      if (block_energy[base + 2] != 0) begin
+        fail("model: error energy of the block with every stream masked is not zero");
+      end
+    endtask
+
+    // The mask changes by APPLY at several points of a read-out, and each
+    // reset alone meets a set mask.
+    task test_mask_apply_reset();
+      longint      first;
+      longint      start;
+      int          base;
+      int          offsets [4];
+      logic [3:0]  masks [6];
+      logic [31:0] config_words [6];
+      bring_up();
+      traffic_constellation = '{2, 1, 3, 1};
+      channel_noise = 3;
+      for (int a = 0; a < 4; a++) begin
+        channel_phase[a] = real'(random_range(-400, 400));
+        channel_slope[a] = real'(random_range(-20, 20));
+      end
+      masks = '{4'b0000, 4'b0110, 4'b1001, 4'b0000, 4'b0101, 4'b0101};
+      for (int b = 0; b < 6; b++) begin
+        config_words[b] = config_word(2, 1, 3, 1, 6, 1, 1, int'(masks[b]));
+      end
+      apply_config(config_words[0], loop_word(23, 27),
+                   pair(int'(channel_slope[0]), int'(channel_slope[1])),
+                   pair(int'(channel_slope[2]), int'(channel_slope[3])));
+      write_spread_weights(128, 700);
+
+      // mask set, changed, cleared and set again
+      offsets = '{200, 480, 900, 300};
+      first = cycle + 40;
+      base = block_count;
+      for (int b = 0; b < 6; b++) begin
+        schedule_block(start_of(first, b), 128, SLOT);
+      end
+      for (int b = 0; b < 4; b++) begin
+        wait_until(start_of(first, b) + READ_OFFSET + 150);
+        if (b > 0) begin
+          check_snapshot(1);
+        end
+        wait_until(start_of(first, b) + READ_OFFSET + offsets[b]);
+        apply_config(config_words[b + 1], shadow_loop, shadow_slope01, shadow_slope23, 0);
+      end
+      wait_until(start_of(first, 4) + READ_OFFSET + 150);
+      check_snapshot(1);
+
+      // hresetn alone during block 4
+      wait_until(start_of(first, 4) + READ_OFFSET + 400);
+      @(posedge hclk);
+      hresetn_target = 1'b0;
+      repeat (8) @(posedge hclk);
+      hresetn_target = 1'b1;
+      repeat (3) @(posedge hclk);
+      check_shadow_registers();
+      ahb_expect(ADDR_CONFIG, 32'h0);
+      ahb_expect(ADDR_STATUS, 32'h1, 32'h1F);
+      wait_until(start_of(first, 5) + READ_OFFSET + 150);
+      check_snapshot(1);
+      wait_drain();
+      check_snapshot(1);
+      for (int b = 0; b < 5; b++) begin
+        check_rows_exercised(base + b, masks[b], 128);
+      end
+      if (block_adapt[base + 5]) begin
+        fail("test fault: block 5 did not run on the reset configuration");
+      end
+
+      // rst_n alone with a new mask written during it
+      apply_config(config_word(2, 1, 3, 1, 6, 1, 1, 4'b1110), loop_word(23, 27),
+                   pair(int'(channel_slope[0]), int'(channel_slope[1])),
+                   pair(int'(channel_slope[2]), int'(channel_slope[3])));
+      start = cycle + 40;
+      schedule_block(start, 128, SLOT);
+      wait_until(start + READ_OFFSET + 300);
+      @(posedge clk);
+      rst_n_target = 1'b0;
+      wait_cycles(20);
+      ahb_write(ADDR_CONFIG, config_word(1, 3, 1, 2, 5, 1, 1, 4'b0011));
+      ahb_expect(ADDR_CONFIG, config_word(1, 3, 1, 2, 5, 1, 1, 4'b0011));
+      ahb_expect(ADDR_STATUS, 32'h5, 32'h1F);
+      wait_cycles(20);
+      @(negedge clk);
+      cut_stream(cycle + 2);
+      schedule_block(cycle + 2, 16, SLOT);
+      @(posedge clk);
+      rst_n_target = 1'b1;
+      wait_compute_ready();
+      rewrite_forgotten(128);
+      base = block_count;
+      start = cycle + 40;
+      schedule_block(start, 128, SLOT);
+      wait_until(start + BUSY_END + 200);
+      check_snapshot(1);
+      expect_counters(1, 16, 1);
+      check_rows_exercised(base, 4'b0011, 128);
+
+      // rst_n alone with the registers unchanged
+      wait_cycles(50);
+      pulse_compute_reset(3);
+      wait_compute_ready();
+      base = block_count;
+      start = cycle + 40;
+      schedule_block(start, 128, SLOT);
+      wait_until(start + BUSY_END + 200);
+      check_snapshot(1);
+      expect_counters(1, 0, 0);
+      check_rows_exercised(base, 4'b0011, 128);
+    endtask
+
+    // SECOND RESET AFTER A FLAG HANDSHAKE
+    // Checks that both sides have recovered after a sweep point: a column
+    // write and, when asked, an APPLY are each served within 60 hclk cycles,
+    // and a short block then runs on them. Without the APPLY the block runs
+    // on the automatic one.
+    task recover_and_check(input int bin, input int antenna, input bit apply, input logic [31:0] config_word_in,
+                           input int doubtful_bin, input int doubtful_antenna);
+      logic [31:0] stage [4];
+      longint      began;
+      longint      start;
+      random_stage(stage, antenna, 4000);
+      began = hcycle;
+      write_column(bin, antenna, stage, 1);
+      if (hcycle - began > 60) begin
+        fail($sformatf("column write after the second reset took %0d hclk cycles", hcycle - began));
+      end
+      rewrite_forgotten(16);
+      if (apply) begin
+        began = hcycle;
+        apply_config(config_word_in, loop_word(23, 27), pair(6, -9), pair(3, 0));
+        if (hcycle - began > 60) begin
+          fail($sformatf("APPLY after the second reset took %0d hclk cycles", hcycle - began));
+        end
+      end
+      start = cycle + 40;
+      schedule_block(start, 16, SLOT);
+      wait_until(start + BUSY_END + 150);
+      check_snapshot(1);
+
+      // A wrong column found here must not fail the points after it.
+      random_stage(stage, doubtful_antenna, 300);
+      write_column(doubtful_bin, doubtful_antenna, stage, 1);
+    endtask
+
+    // Moves the column writes issued up to the given cycle, or all of them
+    // for -1, to the doubtful list.
+    function void take_doubtful_writes(longint last_issue);
+      request_t kept [$];
+      foreach (requests[i]) begin
+        if (requests[i].weight && (last_issue < 0 || requests[i].earliest <= last_issue)) begin
+          doubtful.push_back(requests[i]);
+        end else begin
+          kept.push_back(requests[i]);
+        end
+      end
+      requests = kept;
+    endfunction
+
+    function string outcome(bit dropped);
+      return dropped ? "reported dropped" : "not reported dropped";
+    endfunction
+
+    // A write that met rst_n and is not reported dropped must have landed.
+    // One reported dropped may have landed too, if the compute side wrote it
+    // as its reset began, so either column value is accepted then. A COMMIT
+    // that ended too close to the reset, or right after which STATUS shows
+    // the compute domain in reset, came too late to be served. It must be
+    // reported dropped, and its column keeps the old value.
+    task resolve_dropped_write(input int drops_before, input bit commit_met_reset);
+      logic [31:0] status;
+      bit          dropped;
+      ahb_read(ADDR_STATUS, status);
+      dropped = status[4];
+      if (doubtful.size() > 1) begin
+        fail("test fault: more than one column write met the second reset");
+      end
+      if (commit_met_reset && doubtful.size() != 1) begin
+        fail("test fault: the COMMIT that met the reset is not among the doubtful writes");
+      end
+      if (doubtful.size() == 1) begin
+        if (weights_dropped != drops_before) begin
+          fail("test fault: a dropped write and a doubtful one at one reset");
+        end
+        if (commit_met_reset) begin
+          $display("  write that met the reset: too late to be served, %s", outcome(dropped));
+          if (!dropped) begin
+            fail($sformatf("STATUS %h: COMMIT too late to be served before the compute reset, not reported dropped",
+                           status));
+          end
+        end else if (dropped) begin
+          $display("  write that met the reset: %s", outcome(dropped));
+          candidate = doubtful[0];
+          candidate_open = 1;
+        end else begin
+          $display("  write that met the reset: %s", outcome(dropped));
+          apply_request(doubtful[0]);
+        end
+      end else if (dropped != (weights_dropped != drops_before)) begin
+        fail($sformatf("STATUS %h: dropped bit %0d, but the bench has %0d dropped writes",
+                       status, dropped, weights_dropped - drops_before));
+      end
+      doubtful.delete();
+      ahb_write(ADDR_STATUS, 32'h18);
+      ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
+    endtask
+
+    // The compute flag has fallen by the time the second reset begins, so
+    // the host side must show bit 2 clear and then set again. It cannot miss
+    // the gap, because it lowers its acknowledgement only after it has seen
+    // the flag low.
+    task poll_second_reset(input int high_cycles);
+      int          ids [$];
+      logic [31:0] status;
+      longint      first_release;
+      longint      second;
+      bit          seen_clear;
+      bit          seen_again;
+      pulse_compute_reset(30);
+      for (int i = 0; i < 48; i++) begin
+        ids.push_back(bus_submit(transfer(0, ADDR_STATUS, 32'h0, 3'd2)));
+      end
+      repeat (high_cycles) @(posedge clk);
+      pulse_compute_reset(1);
+      @(negedge clk);
+      first_release = rst_release_cycle;
+      second = last_compute_reset;
+      if (second - first_release < 2) begin
+        fail("test fault: second rst_n too close to the first for the compute flag to fall");
+      end
+      seen_clear = 0;
+      seen_again = 0;
+      foreach (ids[i]) begin
+        bus_result(ids[i], 0, status);
+        if (!status[2]) begin
+          seen_clear = 1;
+        end else if (seen_clear) begin
+          seen_again = 1;
+        end
+      end
+      if (bus_cycle[ids[ids.size() - 1]] < second + 40) begin
+        fail("test fault: STATUS polling ended too soon after the second reset");
+      end
+      if (!seen_again) begin
+        fail("the second rst_n never showed in STATUS bit 2");
+      end
+    endtask
+
+    task test_reset_after_handshake();
+      logic [31:0] stage [4];
+      logic [31:0] data;
+      logic [3:0]  mask;
+      int          ids [2];
+      int          bin;
+      int          antenna;
+      int          length;
+      int          drops_before;
+      int          errors_before;
+      bit          accepted;
+      bit          commit_met_reset;
+      logic [31:0] status;
+      mask = 4'b0110;
+      watchdog_limit = 400000;
+      bring_up();
+      traffic_constellation = '{1, 1, 1, 1};
+      channel_slope = '{6.0, -9.0, 3.0, 0.0};
+      write_ideal_weights(16, 300);
+      apply_config(config_word(1, 1, 1, 1, 6, 0, 1, int'(mask)), loop_word(23, 27), pair(6, -9), pair(3, 0));
+      allow_doubtful = 1;
+
+      // hresetn twice
+      for (int d = 0; d <= 10; d++) begin
+        length = (d % 2 == 0) ? 1 : 4;
+        bin = d % 16;
+        antenna = d % 4;
+        $display("hresetn low again after %0d hclk cycles high, for %0d", d + 1, length);
+        errors_before = errors;
+        @(posedge hclk);
+        hresetn_target = 1'b0;
+        repeat (8) @(posedge hclk);
+
+        // A column write queued behind the first handshake, which the second
+        // reset may catch before or after it is sent.
+        @(negedge hclk);
+        ids[0] = bus_submit(transfer(1, ADDR_WADDR, {22'd0, 2'(antenna), 8'(bin)}, 3'd2));
+        ids[1] = bus_submit(transfer(1, ADDR_COMMIT, 32'h0, 3'd2));
+        @(posedge hclk);
+        hresetn_target = 1'b1;
+        fork
+          begin
+            repeat (d + 1) @(posedge hclk);
+            hresetn_target = 1'b0;
+            repeat (length) @(posedge hclk);
+            hresetn_target = 1'b1;
+          end
+          begin
+            command_span = AUTO_SPAN;
+            bus_result(ids[0], 0, data);
+            bus_result(ids[1], 0, data);
+            command_span = COMMAND_SPAN;
+          end
+        join
+
+        // The write, cut or not, leaves its column or bin 0 column 0 unknown.
+        wait_status_clear(32'h7);
+        take_doubtful_writes(-1);
+        doubtful.delete();
+        model.forget_column(bin, antenna);
+        model.forget_column(0, 0);
+        check_shadow_registers();
+        ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
+        wait_until(rst_release_cycle + AUTO_SPAN + 8);
+
+        // Every other block runs on the reset values of the automatic apply.
+        recover_and_check(bin, antenna, d % 2 == 1, config_word(1, 1, 1, 1, 6, 0, 1, int'(mask)), bin, antenna);
+        $display("  %s", (errors == errors_before) ? "recovered" : "FAILED");
+      end
+
+      // rst_n twice, with a COMMIT retried until it is taken
+      for (int d = 0; d <= 24; d++) begin
+        length = (d % 2 == 0) ? 1 : 5;
+        bin = (d + 5) % 16;
+        antenna = (d + 1) % 4;
+        $display("rst_n low again after %0d clk cycles high, for %0d", d + 1, length);
+        errors_before = errors;
+        random_stage(stage, antenna, 4000);
+        for (int c = 0; c < 4; c++) begin
+          ahb_write(ADDR_WSTAGE + 8'(4 * c), stage[c]);
+        end
+        ahb_write(ADDR_WADDR, {22'd0, 2'(antenna), 8'(bin)});
+        drops_before = weights_dropped;
+        pulse_compute_reset(30);
+        fork
+          begin
+            repeat (d) @(posedge clk);
+            pulse_compute_reset(length);
+          end
+          // Each COMMIT is followed at once by a STATUS read, whose data
+          // phase is the cycle after the COMMIT's. Bit 2 set there means
+          // that the host side saw the compute reset before it could send
+          // the write.
+          begin
+            accepted = 0;
+            for (int attempt = 0; attempt < 100 && !accepted; attempt++) begin
+              ids[0] = bus_submit(transfer(1, ADDR_COMMIT, 32'h0, 3'd2));
+              ids[1] = bus_submit(transfer(0, ADDR_STATUS, 32'h0, 3'd2));
+              bus_result(ids[0], 0, data, 1);
+              bus_result(ids[1], 0, status);
+              accepted = !bus_resp[ids[0]];
+            end
+            if (!accepted) begin
+              fail("COMMIT never accepted after the second reset");
+            end
+            commit_met_reset = status[2];
+          end
+        join
+
+        // A write accepted near the second reset is judged by the dropped bit.
+        // The wait lets the reset edge reach the bench's own record first.
+        @(negedge clk);
+        $display("  COMMIT ended OKAY %0d clk cycles after the second reset began", bus_cycle[ids[0]] - last_compute_reset);
+
+        // A write needs four clk edges from the end of its COMMIT to land:
+        // two synchronizer stages, the capture and the write. One that ends
+        // up to three cycles after the reset begins is still pending when
+        // the host side sees the reset.
+        if (bus_cycle[ids[0]] - last_compute_reset >= -3 && bus_cycle[ids[0]] - last_compute_reset <= 3) begin
+          commit_met_reset = 1;
+        end
+        take_doubtful_writes(last_compute_reset + 60);
+        wait_compute_ready();
+        resolve_dropped_write(drops_before, commit_met_reset);
+        recover_and_check((bin + 8) % 16, antenna, 0, shadow_config, bin, antenna);
+        expect_counters(1, 0, 0);
+        $display("  %s", (errors == errors_before) ? "recovered" : "FAILED");
+      end
+
+      // rst_n twice, with STATUS read in every hclk cycle. However short the
+      // second reset, the host side must show it.
+      for (int d = 1; d <= 16; d++) begin
+        $display("rst_n low again after %0d clk cycles high, for 1, STATUS read in every cycle", d + 1);
+        errors_before = errors;
+        poll_second_reset(d);
+        wait_compute_ready();
+        ahb_write(ADDR_STATUS, 32'h18);
+        ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
+        recover_and_check(d % 16, d % 4, 0, shadow_config, d % 16, d % 4);
+        expect_counters(1, 0, 0);
+        $display("  %s", (errors == errors_before) ? "recovered" : "FAILED");
+      end
+      allow_doubtful = 0;
+    endtask
+
   endclass
 
   bench_host host;
@@ -2137,14 +2777,17 @@ module meq_tb;
       "reset_host":    host.test_reset_host();
       "reset_both":    host.test_reset_both();
       "drop_saturation": host.test_drop_saturation();
+      "mask_streams":  host.test_mask_streams();
+      "mask_apply_reset": host.test_mask_apply_reset();
+      "reset_after_handshake": host.test_reset_after_handshake();
       default: begin
         fail({"unknown test ", test_name});
       end
     endcase
 
     host.wait_drain();
+    $display("cycles %0d, symbols checked %0d", cycle, symbols_checked);
     if (errors == 0) begin
-      $display("cycles %0d, symbols checked %0d", cycle, symbols_checked);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL (%0d errors)", errors);
@@ -2154,10 +2797,8 @@ module meq_tb;
 
   // WATCHDOG
   initial begin
-    longint limit;
-    limit = 120000;
-    void'($value$plusargs("watchdog=%d", limit));
-    wait (cycle >= limit);
+    void'($value$plusargs("watchdog=%d", watchdog_limit));
+    wait (cycle >= watchdog_limit);
     $display("ERROR watchdog at cycle %0d", cycle);
     $display("BENCH FAIL");
     $finish;
