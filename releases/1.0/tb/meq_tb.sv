`timescale 1ns/1ps

module meq_tb;

  import meq_model_pkg::*;

  localparam int MAX_BLOCKS   = 96;
  localparam int COMMAND_SPAN = 40;    // clk cycles from an APPLY or COMMIT write to its arrival, at most
  localparam int AUTO_SPAN    = 150;   // clk cycles from a reset release to the automatic apply, at most
  localparam int MAX_ERRORS   = 20;

  // CLOCKS AND RESETS
  real  clk_period_ns = 0.941;
  int   hclk_offset_ps = 0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n_target = 1'b0;
  logic hresetn_target = 1'b0;

  // DUT PORTS
  logic        bin_valid = 1'b0;
  logic        bin_sob = 1'b0;
  logic [95:0] bin_data = '0;
  logic        sym_valid;
  logic        sym_sob;
  logic [79:0] sym_data;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        foreign_wait = 1'b0;   // another slave holds the bus

  assign ahb_hready = ahb_hreadyout & !foreign_wait;

  meq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .bin_valid     (bin_valid),
    .bin_sob       (bin_sob),
    .bin_data      (bin_data),
    .sym_valid     (sym_valid),
    .sym_sob       (sym_sob),
    .sym_data      (sym_data),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string     test_name = "";
  int        seed = 1;
  int        errors = 0;
  longint    cycle = 0;          // clk edges so far
  longint    hcycle = 0;         // hclk edges so far
  logic [31:0] rng_state = 32'h1;
  meq_model  model;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // CLOCK GENERATION
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    hclk_offset_ps = (seed * 7919) % 2500;
    #(real'(hclk_offset_ps) / 1000.0);
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // Resets are driven from module scope on the falling edge. Verilator did not propagate a
  // change made inside a class method to the netlist logic that reads the pin.
  always @(negedge clk) begin
    rst_n <= rst_n_target;
  end

  always @(negedge hclk) begin
    hresetn <= hresetn_target;
  end

  // HOST REGISTER SHADOW
  logic [31:0] shadow_config = '0;
  logic [31:0] shadow_loop = '0;
  logic [31:0] shadow_slope01 = '0;
  logic [31:0] shadow_slope23 = '0;
  logic [31:0] shadow_stage [4] = '{default: '0};
  logic [31:0] shadow_waddr = '0;

  function automatic config_t shadow_registers();
    config_t value;
    value.config_word = shadow_config;
    value.loop_word   = shadow_loop;
    value.slope01     = shadow_slope01;
    value.slope23     = shadow_slope23;
    return value;
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDR_CONFIG:  return 32'h0003_1FFF;
      ADDR_LOOP:    return 32'h0000_1F1F;
      ADDR_WADDR:   return 32'h0000_03FF;
      default:      return 32'hFFFF_FFFF;
    endcase
  endfunction

  // COMPUTE SIDE MODEL STATE

  // Accepted blocks
  int          block_count = 0;
  longint      block_start [MAX_BLOCKS];
  bit          block_live [MAX_BLOCKS];
  bit          block_done [MAX_BLOCKS];
  bit          block_adapt [MAX_BLOCKS];
  bit          block_present [MAX_BLOCKS][BINS];
  logic [95:0] block_data [MAX_BLOCKS][BINS];
  longint      block_energy [MAX_BLOCKS];
  int          next_readout = 0;

  // Framing
  int          open_block = -1;     // block still taking bins
  int          open_count = 0;
  longint      last_accept = -1;
  int          bins_dropped = 0;
  int          starts_refused = 0;
  longint      blocks_read = 0;
  bit          cfg_valid = 0;
  config_t     model_cfg;

  // Host requests with the window in which the compute side serves them
  typedef struct packed {
    bit           weight;
    logic [7:0]   bin;
    logic [1:0]   antenna;
    logic [127:0] stage;
    config_t      cfg;
    longint       earliest;
    longint       latest;
    bit           automatic_apply;
  } request_t;

  request_t    requests [$];
  int          command_span = COMMAND_SPAN;
  int          weights_dropped = 0;
  int          configs_dropped = 0;

  // Snapshots that the host can see
  typedef struct packed {
    logic [31:0] blocks;
    logic [31:0] energy;
    logic [63:0] phases;
    logic [15:0] drops_low;
    logic [15:0] drops_high;
    logic [15:0] refused_low;
    logic [15:0] refused_high;
    longint      end_cycle;
    bit          sampled_low;
    bit          sampled_high;
  } snapshot_t;

  snapshot_t   snapshots [$];

  // Expected outputs, by port cycle
  logic [80:0] expected [longint];
  longint      check_from = -1;     // no output is judged before the first reset has acted
  longint      skip_until = -1;
  int          symbols_checked = 0;

  // Figures
  longint      sob_cycles [$];
  longint      last_symbol_cycle = -1;
  int          latency_seen = -1;
  int          bin_gap_max = 0;
  int          bin_gap_min = 1 << 30;
  bit          measure_figures = 0;

  // Bin port stimulus {valid, sob, data} by port cycle
  logic [97:0] stimulus [longint];
  bit          idle_noise = 0;

  // Reset tracking
  bit          rst_seen_low = 0;
  bit          rst_was_low = 0;
  longint      rst_release_cycle = -1;
  bit          hrst_was_low = 0;

  // REQUEST WINDOWS

  // First cycle at or after t in which the datapath is idle.
  function automatic longint service_time(longint t);
    for (int id = 0; id < block_count; id++) begin
      if (block_live[id] && t >= block_start[id] + READ_OFFSET + 1 && t <= block_start[id] + BUSY_END) begin
        t = block_start[id] + BUSY_END + 1;
      end
    end
    return t;
  endfunction

  function automatic void add_request(request_t request, longint issue, int span);
    request.earliest = service_time(request.automatic_apply ? issue + 4 : issue);
    request.latest   = service_time(issue + span);
    requests.push_back(request);
  endfunction

  function automatic void apply_request(request_t request);
    logic [31:0] stage [4];
    if (request.weight) begin
      for (int c = 0; c < 4; c++) begin
        stage[c] = request.stage[32*c +: 32];
      end
      model.write_column(int'(request.bin), int'(request.antenna), stage);
    end else begin
      model_cfg = request.cfg;
      cfg_valid = 1;
    end
  endfunction

  // Applies every request served by cycle t. A request that may or may not be served by then is a fault of the test.
  function automatic void resolve_requests(longint t);
    request_t kept [$];
    foreach (requests[i]) begin
      if (requests[i].latest <= t) begin
        apply_request(requests[i]);
      end else if (requests[i].earliest > t) begin
        kept.push_back(requests[i]);
      end else begin
        fail($sformatf("test fault: request served between %0d and %0d, read-out at %0d",
                       requests[i].earliest, requests[i].latest, t));
        kept.push_back(requests[i]);
      end
    end
    requests = kept;
  endfunction

  // At a reset, every request is either served already or dropped.
  function automatic void settle_requests(longint t, int margin);
    foreach (requests[i]) begin
      if (requests[i].latest + 2 <= t) begin
        apply_request(requests[i]);
      end else if (requests[i].earliest >= t + margin) begin
        if (requests[i].weight) begin
          weights_dropped++;
        end else if (!requests[i].automatic_apply) begin
          configs_dropped++;
        end
      end else begin
        fail($sformatf("test fault: reset at %0d while a request is served between %0d and %0d",
                       t, requests[i].earliest, requests[i].latest));
      end
    end
    requests.delete();
  endfunction

  function automatic bit config_known_valid(longint t);
    if (cfg_valid) begin
      return 1;
    end
    foreach (requests[i]) begin
      if (!requests[i].weight && requests[i].latest <= t) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit config_certain(longint t);
    if (config_known_valid(t)) begin
      return 1;
    end
    foreach (requests[i]) begin
      if (!requests[i].weight && requests[i].earliest <= t) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // COMPUTE DOMAIN

  function automatic logic [15:0] saturate16(int value);
    return (value > 65535) ? 16'hFFFF : 16'(value);
  endfunction

  function automatic void compute_reset_edge(longint c);
    longint stale [$];
    settle_requests(c, 2);
    for (int id = 0; id < block_count; id++) begin
      if (block_live[id] && block_start[id] + BUSY_END >= c) begin
        if (block_done[id] && block_adapt[id]) begin
          for (int k = 0; k < BINS; k++) begin
            if (block_present[id][k]) begin
              for (int a = 0; a < 4; a++) begin
                model.forget_column(k, a);
              end
            end
          end
        end
        block_live[id] = 0;
      end
    end
    next_readout = block_count;
    foreach (snapshots[i]) begin
      if (!snapshots[i].sampled_low) begin
        snapshots[i].drops_low = saturate16(bins_dropped);
        snapshots[i].refused_low = saturate16(starts_refused);
        snapshots[i].sampled_low = 1;
      end
      if (!snapshots[i].sampled_high) begin
        snapshots[i].drops_high = saturate16(bins_dropped);
        snapshots[i].refused_high = saturate16(starts_refused);
        snapshots[i].sampled_high = 1;
      end
    end
    while (snapshots.size() > 0 && snapshots[snapshots.size() - 1].end_cycle > c - 40) begin
      void'(snapshots.pop_back());
    end
    foreach (expected[key]) begin
      if (key > c) begin
        stale.push_back(key);
      end
    end
    foreach (stale[i]) begin
      expected.delete(stale[i]);
    end
    model.compute_reset();
    open_block = -1;
    open_count = 0;
    last_accept = -1;
    bins_dropped = 0;
    starts_refused = 0;
    blocks_read = 0;
    cfg_valid = 0;
    sob_cycles.delete();
    last_symbol_cycle = -1;
    skip_until = c + 2;
  endfunction

  function automatic void take_bin(longint c, logic sob, logic [95:0] data);
    if (sob) begin
      if (!config_certain(c)) begin
        fail("test fault: start of block while the configuration copy may be in flight");
      end
      if (config_known_valid(c) && (last_accept < 0 || c - last_accept >= PERIOD)) begin
        if (block_count >= MAX_BLOCKS) begin
          fail("test fault: too many blocks");
          return;
        end
        open_block = block_count;
        block_count++;
        block_start[open_block] = c;
        block_live[open_block] = 1;
        block_done[open_block] = 0;
        for (int k = 0; k < BINS; k++) begin
          block_present[open_block][k] = 0;
        end
        block_present[open_block][0] = 1;
        block_data[open_block][0] = data;
        open_count = 1;
        last_accept = c;
        sob_cycles.push_back(c);
      end else begin
        starts_refused++;
        bins_dropped++;
        open_block = -1;
      end
    end else if (open_block >= 0 && open_count <= BINS - 1 && c - block_start[open_block] <= PERIOD - 1) begin
      block_present[open_block][open_count] = 1;
      block_data[open_block][open_count] = data;
      open_count++;
    end else begin
      bins_dropped++;
    end
  endfunction

  function automatic void start_readout(int id, longint c);
    snapshot_t record;
    resolve_requests(c);
    if (!cfg_valid) begin
      fail("model: read-out without a configuration");
    end
    for (int k = 0; k < BINS; k++) begin
      model.block_present[k] = block_present[id][k];
      model.block_data[k] = block_data[id][k];
    end
    model.run_block(model_cfg);
    if (model.block_used_unknown) begin
      fail($sformatf("test fault: block %0d reads weights that the bench never wrote", id));
    end
    for (int k = 0; k < BINS; k++) begin
      if (block_present[id][k]) begin
        expected[block_start[id] + LATENCY + SLOT * k] = {(k == 0), model.block_symbols[k]};
      end
    end
    block_done[id] = 1;
    block_adapt[id] = model_cfg.config_word[16];
    block_energy[id] = model.block_energy;
    blocks_read++;
    record = '0;
    record.blocks = 32'(blocks_read);
    record.energy = 32'(model.block_energy);
    record.phases = {model.theta0[3], model.theta0[2], model.theta0[1], model.theta0[0]};
    record.end_cycle = block_start[id] + BUSY_END;
    snapshots.push_back(record);
  endfunction

  function automatic void check_outputs(longint c);
    logic [80:0] want;
    if (check_from < 0 || c < check_from || c <= skip_until) begin
      if (expected.exists(c)) begin
        expected.delete(c);
      end
      return;
    end
    if (expected.exists(c)) begin
      want = expected[c];
      expected.delete(c);
      symbols_checked++;
      if (sym_valid !== 1'b1 || sym_sob !== want[80] || sym_data !== want[79:0]) begin
        fail($sformatf("symbols: valid %b sob %b data %h, expected valid 1 sob %b data %h",
                       sym_valid, sym_sob, sym_data, want[80], want[79:0]));
      end
    end else if (sym_valid !== 1'b0 || sym_sob !== 1'b0 || sym_data !== '0) begin
      fail($sformatf("idle slot: valid %b sob %b data %h, expected all zero", sym_valid, sym_sob, sym_data));
    end
  endfunction

  function automatic void measure(longint c);
    if (sym_valid !== 1'b1) begin
      return;
    end
    if (sym_sob === 1'b1) begin
      while (sob_cycles.size() > 0 && c - sob_cycles[0] > BUSY_END) begin
        void'(sob_cycles.pop_front());
      end
      if (sob_cycles.size() > 0) begin
        latency_seen = int'(c - sob_cycles.pop_front());
      end
    end else if (last_symbol_cycle >= 0 && measure_figures) begin
      if (int'(c - last_symbol_cycle) > bin_gap_max) bin_gap_max = int'(c - last_symbol_cycle);
      if (int'(c - last_symbol_cycle) < bin_gap_min) bin_gap_min = int'(c - last_symbol_cycle);
    end
    last_symbol_cycle = c;
  endfunction

  always @(posedge clk) begin
    logic [97:0] next;
    cycle++;

    // reset
    if (rst_n !== 1'b1) begin
      if (!rst_was_low) begin
        compute_reset_edge(cycle);
        if (!rst_seen_low) begin
          check_from = cycle + 3;
        end
      end
      rst_seen_low = 1;
      rst_was_low = 1;
    end else if (rst_was_low) begin
      rst_was_low = 0;
      rst_release_cycle = cycle;
      if (hresetn === 1'b1) begin
        request_t auto_apply;
        auto_apply = '0;
        auto_apply.cfg = shadow_registers();
        auto_apply.automatic_apply = 1;
        add_request(auto_apply, cycle, AUTO_SPAN);
      end
    end

    // bin port
    if (rst_n === 1'b1 && rst_seen_low && bin_valid === 1'b1) begin
      take_bin(cycle, bin_sob, bin_data);
    end

    // read-out
    while (next_readout < block_count && !block_live[next_readout]) begin
      next_readout++;
    end
    if (next_readout < block_count && block_start[next_readout] + READ_OFFSET == cycle) begin
      start_readout(next_readout, cycle);
      next_readout++;
    end

    // counters around each block end
    foreach (snapshots[i]) begin
      if (!snapshots[i].sampled_low && cycle >= snapshots[i].end_cycle - 64) begin
        snapshots[i].drops_low = saturate16(bins_dropped);
        snapshots[i].refused_low = saturate16(starts_refused);
        snapshots[i].sampled_low = 1;
      end
      if (!snapshots[i].sampled_high && cycle >= snapshots[i].end_cycle + 64) begin
        snapshots[i].drops_high = saturate16(bins_dropped);
        snapshots[i].refused_high = saturate16(starts_refused);
        snapshots[i].sampled_high = 1;
      end
    end

    // outputs
    check_outputs(cycle);
    measure(cycle);

    // drive the next cycle
    if (stimulus.exists(cycle + 1)) begin
      next = stimulus[cycle + 1];
      stimulus.delete(cycle + 1);
      bin_valid <= next[97];
      bin_sob   <= next[96];
      bin_data  <= next[95:0];
    end else if (idle_noise) begin
      bin_valid <= 1'b0;
      bin_sob   <= random_word() % 5 == 0;
      bin_data  <= {random_word(), random_word(), random_word()};
    end else begin
      bin_valid <= 1'b0;
      bin_sob   <= 1'b0;
      bin_data  <= '0;
    end
  end

  // AHB-LITE MASTER
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic        foreign;
  } bus_request_t;

  bus_request_t bus_queue [$];
  bus_request_t bus_table [int];
  int           bus_submitted = 0;
  int           bus_launched = 0;
  bit           bus_complete [int];
  logic [31:0]  bus_rdata [int];
  bit           bus_resp [int];
  int           bus_waits [int];
  bit           bus_wait_resp [int];
  longint       bus_cycle [int];
  bit           address_active = 0;
  int           address_id = 0;
  bit           data_active = 0;
  int           data_id = 0;

  function automatic void bus_finish(int id, bit response);
    bus_complete[id] = 1;
    bus_rdata[id] = ahb_hrdata;
    bus_resp[id] = response;
    bus_cycle[id] = cycle;
  endfunction

  always @(posedge hclk) begin
    bus_request_t request;
    bit ready;
    hcycle++;
    ready = (ahb_hready === 1'b1);

    // read data is zero outside the data phase of a read
    if (hresetn === 1'b1 && !(data_active && !bus_table[data_id].write) && ahb_hrdata !== 32'h0) begin
      fail($sformatf("ahb_hrdata %h outside the data phase of a read", ahb_hrdata));
    end

    if (hresetn !== 1'b1) begin
      if (data_active) begin
        bus_finish(data_id, 1'b0);
        data_active = 0;
      end
      if (address_active) begin
        bus_finish(address_id, 1'b0);
        address_active = 0;
      end
    end

    if (address_active && bus_table[address_id].foreign) begin
      bus_finish(address_id, 1'b0);
      address_active = 0;
      foreign_wait <= 1'b0;
    end else if (ready) begin
      if (data_active) begin
        bus_finish(data_id, ahb_hresp === 1'b1);
        data_active = 0;
      end
      if (address_active) begin
        request = bus_table[address_id];
        if (request.sel && request.trans[1]) begin
          data_active = 1;
          data_id = address_id;
          bus_waits[data_id] = 0;
          bus_wait_resp[data_id] = 1;
          ahb_hwdata <= request.wdata;
        end else begin
          bus_finish(address_id, 1'b0);
        end
        address_active = 0;
      end
    end else if (data_active) begin
      bus_waits[data_id]++;
      bus_wait_resp[data_id] &= (ahb_hresp === 1'b1);
    end

    if (!address_active && (ready || hresetn !== 1'b1) && bus_queue.size() > 0) begin
      request = bus_queue.pop_front();
      address_id = bus_launched;
      bus_launched++;
      address_active = 1;
      ahb_hsel   <= request.sel;
      ahb_htrans <= request.trans;
      ahb_hwrite <= request.write;
      ahb_hsize  <= request.size;
      ahb_haddr  <= request.address;
      if (request.foreign) begin
        foreign_wait <= 1'b1;
      end
    end else if (!address_active) begin
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_haddr  <= '0;
    end
  end

  // RESETS
  // hresetn returns the host registers, and so the shadow, to zero.
  function automatic void host_reset_shadow(longint c);
    snapshot_t zero;
    int        insert_at;
    shadow_config = '0;
    shadow_loop = '0;
    shadow_slope01 = '0;
    shadow_slope23 = '0;
    shadow_waddr = '0;
    for (int i = 0; i < 4; i++) begin
      shadow_stage[i] = '0;
    end
    settle_requests(c, 16);
    zero = '0;
    zero.end_cycle = c;
    zero.sampled_low = 1;
    zero.sampled_high = 1;

    // A block end still to come is newer than the cleared snapshot.
    insert_at = snapshots.size();
    while (insert_at > 0 && snapshots[insert_at - 1].end_cycle > c) begin
      insert_at--;
    end
    snapshots.insert(insert_at, zero);
  endfunction

  function automatic void host_release(longint c);
    request_t auto_apply;
    if (rst_n === 1'b1) begin
      auto_apply = '0;
      auto_apply.cfg = shadow_registers();
      auto_apply.automatic_apply = 1;
      add_request(auto_apply, c, AUTO_SPAN);
      rst_release_cycle = c;
    end
  endfunction

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (!hrst_was_low) begin
        host_reset_shadow(cycle);
      end
      hrst_was_low = 1;
    end else if (hrst_was_low) begin
      hrst_was_low = 0;
      host_release(cycle);
    end
  end

  // AHB PROTOCOL ASSERTIONS
  // Checks start once hresetn has been low for two edges, so that the slave's outputs are known.
  bit   host_checks_on = 0;
  int   host_reset_edges = 0;
  logic in_data_phase = 1'b0;
  logic hresetn_past = 1'b1;

  always @(posedge hclk) begin
    hresetn_past <= hresetn;
    if (hresetn !== 1'b1) begin
      in_data_phase <= 1'b0;
      host_reset_edges++;
      if (host_reset_edges >= 2) begin
        host_checks_on <= 1;
      end
    end else if (ahb_hready === 1'b1) begin
      in_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  reset_outputs : assert property (@(posedge hclk) disable iff (!host_checks_on)
    (!hresetn && !hresetn_past) |-> (ahb_hreadyout && !ahb_hresp));

  wait_only_in_error : assert property (@(posedge hclk) disable iff (!host_checks_on || !hresetn)
    !ahb_hreadyout |-> ahb_hresp);

  error_second_cycle : assert property (@(posedge hclk) disable iff (!host_checks_on || !hresetn)
    !ahb_hreadyout |=> (ahb_hreadyout && ahb_hresp));

  error_first_cycle : assert property (@(posedge hclk) disable iff (!host_checks_on || !hresetn || !hresetn_past)
    (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout));

  response_in_data_phase : assert property (@(posedge hclk) disable iff (!host_checks_on || !hresetn || !hresetn_past)
    !in_data_phase |-> (ahb_hreadyout && !ahb_hresp));

  // HOST SIDE AND TESTS
  // Procedures live in a class so that each is compiled once rather than at every call.
  class bench_host;

    function int bus_submit(bus_request_t request);
      bus_table[bus_submitted] = request;
      bus_queue.push_back(request);
      bus_submitted++;
      return bus_submitted - 1;
    endfunction

    task bus_wait(input int id);
      int timeout = 0;
      while (!bus_complete.exists(id)) begin
        @(negedge hclk);
        timeout++;
        if (timeout > 200) begin
          fail($sformatf("AHB transfer %0d never completed", id));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    function bus_request_t transfer(bit write, logic [7:0] address, logic [31:0] data, logic [2:0] size);
      bus_request_t request;
      request.sel = 1;
      request.trans = 2'b10;
      request.write = write;
      request.size = size;
      request.address = address;
      request.wdata = data;
      request.foreign = 0;
      return request;
    endfunction

    // Checks the response shape and keeps the register shadow of a completed transfer.
    task bus_result(input int id, input bit expect_error, output logic [31:0] rdata);
      bus_request_t request;
      request = bus_table[id];
      bus_wait(id);
      rdata = bus_rdata[id];
      if (bus_resp[id] != expect_error) begin
        fail($sformatf("AHB %s 0x%02h size %0d: response %s, expected %s", request.write ? "write" : "read",
                       request.address, request.size, bus_resp[id] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      end else if (expect_error && (bus_waits[id] != 1 || !bus_wait_resp[id])) begin
        fail($sformatf("AHB ERROR to 0x%02h took %0d wait cycles", request.address, bus_waits[id]));
      end else if (!expect_error && bus_waits[id] != 0) begin
        fail($sformatf("AHB OKAY to 0x%02h took %0d wait cycles", request.address, bus_waits[id]));
      end
      if (bus_resp[id] || !request.write) begin
        return;
      end
      case (request.address)
        ADDR_CONFIG:  shadow_config  = request.wdata & register_mask(ADDR_CONFIG);
        ADDR_LOOP:    shadow_loop    = request.wdata & register_mask(ADDR_LOOP);
        ADDR_SLOPE01: shadow_slope01 = request.wdata;
        ADDR_SLOPE23: shadow_slope23 = request.wdata;
        ADDR_WADDR:   shadow_waddr   = request.wdata & register_mask(ADDR_WADDR);
        8'h20, 8'h24, 8'h28, 8'h2C: shadow_stage[(request.address - 8'h20) >> 2] = request.wdata;
        ADDR_APPLY: begin
          request_t command;
          command = '0;
          command.cfg = shadow_registers();
          add_request(command, bus_cycle[id], command_span);
        end
        ADDR_COMMIT: begin
          request_t command;
          command = '0;
          command.weight = 1;
          command.bin = shadow_waddr[7:0];
          command.antenna = shadow_waddr[9:8];
          command.stage = {shadow_stage[3], shadow_stage[2], shadow_stage[1], shadow_stage[0]};
          add_request(command, bus_cycle[id], command_span);
        end
        default: ;
      endcase
    endtask

    task ahb_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error = 0,
                             input logic [2:0] size = 3'd2);
      logic [31:0] unused;
      int id;
      id = bus_submit(transfer(1, address, data, size));
      bus_result(id, expect_error, unused);
    endtask

    task ahb_read(input logic [7:0] address, output logic [31:0] data, input bit expect_error = 0,
                            input logic [2:0] size = 3'd2);
      int id;
      id = bus_submit(transfer(0, address, 32'h0, size));
      bus_result(id, expect_error, data);
      if (address == ADDR_STATUS && !expect_error) begin
        note_status(data, bus_cycle[id]);
      end
    endtask

    // A clear pending bit bounds the service of every request issued before the read.
    function void note_status(logic [31:0] status, longint t);
      foreach (requests[i]) begin
        if (!requests[i].automatic_apply && (requests[i].weight ? !status[1] : !status[0])) begin
          if (requests[i].latest > t && requests[i].earliest <= t) begin
            requests[i].latest = t;
          end
        end
      end
    endfunction

    task ahb_expect(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) !== (want & mask)) begin
        fail($sformatf("register 0x%02h reads %h, expected %h (mask %h)", address, data, want, mask));
      end
    endtask

    task ahb_write_many(input logic [7:0] addresses [$], input logic [31:0] values [$]);
      int ids [$];
      logic [31:0] unused;
      foreach (addresses[i]) begin
        ids.push_back(bus_submit(transfer(1, addresses[i], values[i], 3'd2)));
      end
      foreach (ids[i]) begin
        bus_result(ids[i], 0, unused);
      end
    endtask

    task check_shadow_registers();
      ahb_expect(ADDR_CONFIG, shadow_config);
      ahb_expect(ADDR_LOOP, shadow_loop);
      ahb_expect(ADDR_SLOPE01, shadow_slope01);
      ahb_expect(ADDR_SLOPE23, shadow_slope23);
      for (int c = 0; c < 4; c++) begin
        ahb_expect(ADDR_WSTAGE + 8'(4 * c), shadow_stage[c]);
      end
      ahb_expect(ADDR_WADDR, shadow_waddr);
      ahb_expect(ADDR_APPLY, 32'h0);
      ahb_expect(ADDR_COMMIT, 32'h0);
    endtask

    // HOST PROCEDURES
    task wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_until(input longint target);
      while (cycle < target) @(negedge clk);
    endtask

    // Keep every command clear of a read-out start, so that the block it lands in is known.
    task wait_command_window();
      bit clash;
      do begin
        @(negedge hclk);
        clash = 0;
        for (int id = 0; id < block_count; id++) begin
          longint start;
          start = block_start[id] + READ_OFFSET;
          if (block_live[id] && start >= cycle && start <= cycle + COMMAND_SPAN + 16) begin
            clash = 1;
          end
        end
      end while (clash);
    endtask

    task wait_status_clear(input logic [31:0] mask, input int limit = 4000);
      logic [31:0] status;
      int polls = 0;
      do begin
        ahb_read(ADDR_STATUS, status);
        polls++;
        if (polls > limit) begin
          fail($sformatf("STATUS %h never cleared %h", status, mask));
          return;
        end
      end while ((status & mask) != 0);
    endtask

    task apply_config(input logic [31:0] config_word, input logic [31:0] loop_word,
                                input logic [31:0] slope01, input logic [31:0] slope23, input bit wait_done = 1);
      logic [7:0]  addresses [$];
      logic [31:0] values [$];
      addresses = '{ADDR_CONFIG, ADDR_LOOP, ADDR_SLOPE01, ADDR_SLOPE23};
      values = '{config_word, loop_word, slope01, slope23};
      wait_status_clear(32'h1);
      wait_command_window();
      addresses.push_back(ADDR_APPLY);
      values.push_back(random_word());
      ahb_write_many(addresses, values);
      if (wait_done) begin
        wait_status_clear(32'h1);
      end
    endtask

    task write_column(input int bin, input int antenna, input logic [31:0] stage [4], input bit wait_done = 0);
      logic [7:0]  addresses [$];
      logic [31:0] values [$];
      logic [31:0] waddr;
      for (int c = 0; c < 4; c++) begin
        if (stage[c] !== shadow_stage[c]) begin
          addresses.push_back(ADDR_WSTAGE + 8'(4 * c));
          values.push_back(stage[c]);
        end
      end
      waddr = {22'd0, 2'(antenna), 8'(bin)};
      if (waddr !== shadow_waddr) begin
        addresses.push_back(ADDR_WADDR);
        values.push_back(waddr);
      end
      if (addresses.size() > 0) begin
        ahb_write_many(addresses, values);
      end
      wait_status_clear(32'h2);
      wait_command_window();
      ahb_write(ADDR_COMMIT, random_word());
      if (wait_done) begin
        wait_status_clear(32'h2);
      end
    endtask

    task wait_compute_ready();
      wait_status_clear(32'h7);
      wait_until(rst_release_cycle + AUTO_SPAN + 8);
    endtask

    // Reads the five snapshot words and finds the block they belong to.
    // With exact set, the read must show the newest block end, which must be well in the past.
    task check_snapshot(input bit exact = 0);
      int ids [5];
      logic [31:0] words [5];
      longint t;
      int newest_certain;
      int newest_seen;
      bit found;
      for (int i = 0; i < 5; i++) begin
        ids[i] = bus_submit(transfer(0, ADDR_BLOCKS + 8'(4 * i), 32'h0, 3'd2));
      end
      for (int i = 0; i < 5; i++) begin
        bus_result(ids[i], 0, words[i]);
      end
      t = bus_cycle[ids[0]];
      newest_certain = 0;
      newest_seen = 0;
      foreach (snapshots[i]) begin
        if (snapshots[i].end_cycle + 100 <= t) begin
          newest_certain = i;
        end
        if (snapshots[i].end_cycle - 40 <= t) begin
          newest_seen = i;
        end
      end
      if (exact && newest_seen != newest_certain) begin
        fail("test fault: exact snapshot read too close to a block end");
      end
      found = 0;
      for (int i = newest_certain; i <= newest_seen; i++) begin
        if (!snapshots[i].sampled_high) begin
          snapshots[i].drops_high = saturate16(bins_dropped);
          snapshots[i].refused_high = saturate16(starts_refused);
        end
        if (snapshots[i].blocks == words[0]
            && snapshots[i].energy == words[2] && snapshots[i].phases == {words[4], words[3]}
            && words[1][15:0] >= snapshots[i].drops_low && words[1][15:0] <= snapshots[i].drops_high
            && words[1][31:16] >= snapshots[i].refused_low && words[1][31:16] <= snapshots[i].refused_high) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("snapshot blocks %0d drops %h energy %0d phases %h %h matches no block end",
                       words[0], words[1], words[2], words[4], words[3]));
        for (int i = newest_certain; i <= newest_seen && i < snapshots.size(); i++) begin
          $display("  model block end %0d at %0d: drops %0d..%0d refused %0d..%0d energy %0d phases %h",
                   snapshots[i].blocks, snapshots[i].end_cycle, snapshots[i].drops_low, snapshots[i].drops_high,
                   snapshots[i].refused_low, snapshots[i].refused_high, snapshots[i].energy, snapshots[i].phases);
        end
      end
    endtask

    // TRAFFIC
    real channel_gain = 1.6;
    real channel_phase [4] = '{default: 0.0};   // in phase LSB (2 pi / 65,536)
    real channel_slope [4] = '{default: 0.0};   // phase LSB per bin
    int  channel_noise = 2;
    int  traffic_constellation [4] = '{default: 2};

    function int random_level(int constellation);
      case (constellation)
        0: return (random_word() & 1) ? 256 : -256;
        1: return 128 * (2 * random_range(0, 3) - 3);
        default: return 64 * (2 * random_range(0, 7) - 7);
      endcase
    endfunction

    function longint clamp12(real value);
      longint rounded;
      rounded = (value >= 0.0) ? longint'($rtoi(value + 0.5)) : -longint'($rtoi(-value + 0.5));
      return sat(rounded, 12);
    endfunction

    // x_a = gain sum_c H[a][c] s_c, H[a][c] = (-j)^(ac) / 2, then the antenna's rotation and noise.
    function logic [95:0] channel_bin(int k);
      real s_i [4];
      real s_q [4];
      real x_i;
      real x_q;
      real angle;
      real r_i;
      real r_q;
      logic [95:0] data;
      data = '0;
      for (int c = 0; c < 4; c++) begin
        s_i[c] = real'(random_level(traffic_constellation[c]));
        s_q[c] = real'(random_level(traffic_constellation[c]));
      end
      for (int a = 0; a < 4; a++) begin
        x_i = 0.0;
        x_q = 0.0;
        for (int c = 0; c < 4; c++) begin
          case ((a * c) % 4)
            0: begin x_i += s_i[c];  x_q += s_q[c];  end
            1: begin x_i += s_q[c];  x_q -= s_i[c];  end
            2: begin x_i -= s_i[c];  x_q -= s_q[c];  end
            default: begin x_i -= s_q[c];  x_q += s_i[c];  end
          endcase
        end
        x_i *= channel_gain / 2.0;
        x_q *= channel_gain / 2.0;
        angle = (channel_phase[a] + channel_slope[a] * real'(k)) * 2.0 * 3.14159265358979 / 65536.0;
        r_i = x_i * $cos(angle) - x_q * $sin(angle) + real'(random_range(-channel_noise, channel_noise));
        r_q = x_i * $sin(angle) + x_q * $cos(angle) + real'(random_range(-channel_noise, channel_noise));
        data = pack_sample(data, a, clamp12(r_i), clamp12(r_q));
      end
      return data;
    endfunction

    // Column a of the equalizer for this channel, W[c][a] = 16 * 1,280 * j^(ac).
    function logic [31:0] ideal_weight(int stream, int antenna, int offset_i, int offset_q);
      int w_i;
      int w_q;
      case ((stream * antenna) % 4)
        0: begin w_i = 20480;  w_q = 0;      end
        1: begin w_i = 0;      w_q = 20480;  end
        2: begin w_i = -20480; w_q = 0;      end
        default: begin w_i = 0; w_q = -20480; end
      endcase
      w_i += offset_i;
      w_q += offset_q;
      return {16'(w_q), 16'(w_i)};
    endfunction

    task write_ideal_weights(input int count, input int spread);
      logic [31:0] stage [4];
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < count; k++) begin
          for (int c = 0; c < 4; c++) begin
            stage[c] = ideal_weight(c, a, 0, 0);
          end
          if (spread > 0) begin
            stage[k % 4] = ideal_weight(k % 4, a, random_range(-spread, spread), random_range(-spread, spread));
          end
          write_column(k, a, stage);
        end
      end
      wait_status_clear(32'h2);
    endtask

    // Spacing 0 draws each gap between bins from 1 to 4 cycles.
    function void schedule_block(longint start, int count, int spacing);
      longint c;
      c = start;
      for (int k = 0; k < count; k++) begin
        stimulus[c] = {1'b1, (k == 0), channel_bin(k)};
        c += (spacing > 0) ? spacing : random_range(1, 4);
      end
    endfunction

    function void schedule_stray(longint at, bit sob);
      stimulus[at] = {1'b1, sob, channel_bin(0)};
    endfunction

    function void cut_stream(longint from);
      longint stale [$];
      foreach (stimulus[key]) begin
        if (key >= from) begin
          stale.push_back(key);
        end
      end
      foreach (stale[i]) begin
        stimulus.delete(stale[i]);
      end
    endfunction

    function void drift_channel(real step [4]);
      for (int a = 0; a < 4; a++) begin
        channel_phase[a] += step[a];
      end
    endfunction

    task wait_drain();
      longint last;
      last = cycle;
      foreach (stimulus[key]) begin
        if (key > last) last = key;
      end
      for (int id = 0; id < block_count; id++) begin
        if (block_live[id] && block_start[id] + BUSY_END + 120 > last) begin
          last = block_start[id] + BUSY_END + 120;
        end
      end
      wait_until(last + 8);
      if (expected.size() != 0) begin
        fail($sformatf("%0d expected symbols never checked", expected.size()));
      end
    endtask

    // RESET SEQUENCES
    // A target set after a rising edge reaches the pin on the next falling edge.
    task pulse_compute_reset(input int length);
      @(posedge clk);
      rst_n_target = 1'b0;
      repeat (length) @(posedge clk);
      rst_n_target = 1'b1;
    endtask

    // Both resets at power-up, released in an order that the seed picks.
    task bring_up();
      rst_n_target = 1'b0;
      hresetn_target = 1'b0;
      repeat (10) @(negedge hclk);
      if (seed % 2 == 0) begin
        repeat (3) @(posedge clk);
        rst_n_target = 1'b1;
        repeat (2) @(posedge hclk);
        hresetn_target = 1'b1;
      end else begin
        @(posedge hclk);
        hresetn_target = 1'b1;
        repeat (5) @(posedge clk);
        rst_n_target = 1'b1;
      end
      wait_compute_ready();
    endtask

    // TESTS
    function logic [31:0] config_word(int q0, int q1, int q2, int q3, int mu, bit adapt, bit loop_on);
      return {14'd0, loop_on, adapt, 3'd0, 5'(mu), 2'(q3), 2'(q2), 2'(q1), 2'(q0)};
    endfunction

    function logic [31:0] loop_word(int kp, int ki);
      return {19'd0, 5'(ki), 3'd0, 5'(kp)};
    endfunction

    function logic [31:0] pair(int low, int high);
      return {16'(high), 16'(low)};
    endfunction

    function longint start_of(longint first, int index);
      return first + longint'(index) * PERIOD;
    endfunction

    task expect_counters(input int blocks, input int drops, input int refused);
      ahb_expect(ADDR_BLOCKS, 32'(blocks));
      ahb_expect(ADDR_DROPS, {16'(refused), 16'(drops)});
    endtask

    task rewrite_forgotten(input int count);
      logic [31:0] stage [4];
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < count; k++) begin
          if (!model.column_known[k][a]) begin
            for (int c = 0; c < 4; c++) begin
              stage[c] = ideal_weight(c, a, 0, 0);
            end
            write_column(k, a, stage);
          end
        end
      end
      wait_status_clear(32'h2);
    endtask

    function void random_stage(output logic [31:0] stage [4], input int antenna, input int spread);
      for (int c = 0; c < 4; c++) begin
        stage[c] = ideal_weight(c, antenna, random_range(-spread, spread), random_range(-spread, spread));
      end
    endfunction

    // WORKLOAD
    task test_workload();
      real    drift [4];
      longint first;
      int     blocks;
      blocks = 5;
      bring_up();
      traffic_constellation = '{2, 3, 2, 3};
      channel_gain = 1.6;
      channel_noise = 3;
      for (int a = 0; a < 4; a++) begin
        channel_phase[a] = real'(random_range(-300, 300));
        channel_slope[a] = real'(random_range(-40, 40));
        drift[a] = real'(random_range(-40, 40));
      end
      apply_config(config_word(2, 3, 2, 3, 7, 1, 1), loop_word(26, 30),
                   pair(int'(channel_slope[0]), int'(channel_slope[1])),
                   pair(int'(channel_slope[2]), int'(channel_slope[3])));
      write_ideal_weights(BINS, 600);

      measure_figures = 1;
      first = cycle + 24;
      for (int b = 0; b < blocks; b++) begin
        schedule_block(start_of(first, b), BINS, SLOT);
        drift_channel(drift);
      end

      // status after each block end
      for (int b = 0; b < blocks; b++) begin
        wait_until(start_of(first, b) + BUSY_END + 200);
        check_snapshot(1);
      end
      wait_drain();
      check_snapshot(1);
      expect_counters(blocks, 0, 0);

      $display("FIGURE bin_cycles %0d", bin_gap_max);
      $display("FIGURE latency_cycles %0d", latency_seen);
      if (bin_gap_max != SLOT || bin_gap_min != SLOT) begin
        fail($sformatf("symbols of one block %0d to %0d cycles apart, specified %0d", bin_gap_min, bin_gap_max, SLOT));
      end
      if (latency_seen != LATENCY) begin
        fail($sformatf("latency %0d cycles, specified %0d", latency_seen, LATENCY));
      end
    endtask

    // HOST INTERFACE
    task error_cases();
      logic [31:0] data;
      logic [7:0]  misaligned [$];
      logic [7:0]  unmapped [$];
      misaligned = '{8'h01, 8'h02, 8'h03, 8'h16, 8'h41};
      unmapped = '{8'h1C, 8'h34, 8'h38, 8'h3C, 8'h54, 8'h58, 8'h80, 8'hFC};

      // transfer size
      ahb_write(ADDR_CONFIG, 32'h0000_00FF, 1, 3'd0);
      ahb_write(ADDR_SLOPE01, 32'h1234_5678, 1, 3'd1);
      ahb_write(ADDR_LOOP, 32'h0000_0101, 1, 3'd3);
      ahb_read(ADDR_CONFIG, data, 1, 3'd0);
      ahb_read(ADDR_STATUS, data, 1, 3'd1);

      // alignment and map
      foreach (misaligned[i]) begin
        ahb_write(misaligned[i], 32'hFFFF_FFFF, 1);
        ahb_read(misaligned[i], data, 1);
      end
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'hFFFF_FFFF, 1);
        ahb_read(unmapped[i], data, 1);
      end

      // read-only registers
      for (int i = 0; i < 5; i++) begin
        ahb_write(ADDR_BLOCKS + 8'(4 * i), 32'hFFFF_FFFF, 1);
      end
    endtask

    task non_transfers();
      bus_request_t request;
      int id;
      logic [31:0] unused;

      // IDLE and BUSY with the slave selected, NONSEQ without it, NONSEQ while another slave stalls
      for (int kind = 0; kind < 4; kind++) begin
        request = transfer(1, ADDR_CONFIG, 32'h0003_1FFF, 3'd2);
        case (kind)
          0: request.trans = 2'b00;
          1: request.trans = 2'b01;
          2: request.sel = 1'b0;
          default: request.foreign = 1'b1;
        endcase
        id = bus_submit(request);
        bus_wait(id);
        id = bus_submit(transfer(1, ADDR_WSTAGE, 32'(kind), 3'd2));
        bus_result(id, 0, unused);
      end
      ahb_expect(ADDR_CONFIG, shadow_config);
    endtask

    task test_host();
      logic [31:0] stage [4];
      logic [31:0] data;
      longint      began;
      longint      first;
      int          ids [$];
      logic [7:0]  writable [$];
      logic [31:0] config_words [5];
      logic [31:0] loop_words [5];
      bring_up();
      traffic_constellation = '{1, 1, 1, 1};
      channel_noise = 2;

      // configuration and weights with no traffic
      began = hcycle;
      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(0, 0), pair(0, 0));
      if (hcycle - began > 60) begin
        fail($sformatf("apply with no traffic took %0d hclk cycles", hcycle - began));
      end
      random_stage(stage, 0, 300);
      began = hcycle;
      write_column(0, 0, stage, 1);
      if (hcycle - began > 60) begin
        fail($sformatf("weight write with no traffic took %0d hclk cycles", hcycle - began));
      end
      write_ideal_weights(48, 400);

      // register access and unused bits
      writable = '{ADDR_CONFIG, ADDR_LOOP, ADDR_SLOPE01, ADDR_SLOPE23, 8'h20, 8'h24, 8'h28, 8'h2C, ADDR_WADDR};
      foreach (writable[i]) begin
        ahb_write(writable[i], 32'hFFFF_FFFF);
      end
      check_shadow_registers();
      foreach (writable[i]) begin
        ahb_write(writable[i], 32'h0);
      end
      check_shadow_registers();
      ahb_expect(ADDR_STATUS, 32'h0);
      ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
      ahb_expect(ADDR_STATUS, 32'h0);

      // every ERROR case, and nothing changes
      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(0, 0), pair(0, 0));
      error_cases();
      non_transfers();

      // a second command in the data phase of the first is still pending
      ids.push_back(bus_submit(transfer(1, ADDR_APPLY, 32'h0, 3'd2)));
      ids.push_back(bus_submit(transfer(1, ADDR_APPLY, 32'h0, 3'd2)));
      ids.push_back(bus_submit(transfer(1, ADDR_COMMIT, 32'h0, 3'd2)));
      ids.push_back(bus_submit(transfer(1, ADDR_COMMIT, 32'h0, 3'd2)));
      bus_result(ids[0], 0, data);
      bus_result(ids[1], 1, data);
      bus_result(ids[2], 0, data);
      bus_result(ids[3], 1, data);
      ids.delete();
      wait_status_clear(32'h3);
      check_shadow_registers();
      ahb_expect(ADDR_STATUS, 32'h0);

      // an ERROR followed at once by a good transfer
      ids.push_back(bus_submit(transfer(1, 8'h1C, 32'h1, 3'd2)));
      ids.push_back(bus_submit(transfer(0, ADDR_CONFIG, 32'h0, 3'd2)));
      bus_result(ids[0], 1, data);
      bus_result(ids[1], 0, data);
      if (data !== shadow_config) begin
        fail($sformatf("CONFIG after an ERROR reads %h, expected %h", data, shadow_config));
      end

      // one configuration and one column write per block, with refused starts between blocks
      config_words[0] = config_word(1, 1, 1, 1, 6, 1, 1);
      config_words[1] = config_word(2, 3, 0, 1, 5, 1, 1);
      config_words[2] = config_word(0, 1, 2, 3, 9, 0, 1);
      config_words[3] = config_word(3, 2, 1, 0, 4, 1, 0);
      config_words[4] = config_word(1, 0, 1, 2, 8, 1, 1);
      loop_words[0] = loop_word(24, 28);
      loop_words[1] = loop_word(23, 27);
      loop_words[2] = loop_word(25, 31);
      loop_words[3] = loop_word(0, 0);
      loop_words[4] = loop_word(22, 26);
      first = cycle + 40;
      for (int b = 0; b < 5; b++) begin
        schedule_block(start_of(first, b), 48, SLOT);
        schedule_stray(start_of(first, b) + 600, 1);
      end
      for (int b = 0; b < 4; b++) begin
        wait_until(start_of(first, b) + READ_OFFSET + 60);
        random_stage(stage, b, 2000);
        write_column(7 * b + 3, b, stage);
        if (b == 0) begin
          ahb_expect(ADDR_STATUS, 32'h2, 32'h1F);
          ahb_write(ADDR_COMMIT, 32'h0, 1);
          ahb_expect(ADDR_STATUS, 32'h2, 32'h1F);
        end
        apply_config(config_words[b + 1], loop_words[b + 1], pair(11 * b, -7 * b), pair(3 * b, 100 - b), 0);
        if (b == 0) begin
          ahb_expect(ADDR_STATUS, 32'h3, 32'h1F);
          ahb_write(ADDR_APPLY, 32'h0, 1);
          ahb_write(ADDR_COMMIT, 32'h0, 1);
          ahb_expect(ADDR_STATUS, 32'h3, 32'h1F);
        end
        while (cycle < start_of(first, b + 1) + READ_OFFSET + 60) begin
          check_snapshot();
        end
      end
      wait_drain();
      check_snapshot(1);
      expect_counters(5, 5, 5);
    endtask

    // FRAMING
    task test_framing();
      longint s [9];
      bring_up();
      traffic_constellation = '{1, 1, 1, 1};
      apply_config(config_word(1, 1, 1, 1, 8, 1, 1), loop_word(26, 31), pair(0, 0), pair(0, 0));
      write_ideal_weights(BINS, 0);
      idle_noise = 1;

      s[0] = cycle + 80;
      for (int i = 0; i < 3; i++) begin
        schedule_stray(s[0] - 60 + 20 * i, 0);
      end

      // full block with two bins in the gap
      s[1] = s[0];
      schedule_block(s[1], BINS, SLOT);
      schedule_stray(s[1] + 1028, 0);
      schedule_stray(s[1] + 1040, 0);

      // short block, two more bins late in its period
      s[2] = s[1] + PERIOD;
      schedule_block(s[2], 100, SLOT);
      schedule_stray(s[2] + 1026, 0);
      schedule_stray(s[2] + 1034, 0);

      // start 16 cycles early, refused with all its bins
      s[3] = s[2] + PERIOD - 16;
      schedule_block(s[3], BINS, SLOT);

      // long block of 300 bins
      s[4] = s[3] + PERIOD;
      schedule_block(s[4], 300, SLOT);

      // block cut by a start about 500 cycles early
      s[5] = s[4] + 1200;
      schedule_block(s[5], BINS, SLOT);
      s[6] = s[5] + 556;
      cut_stream(s[6]);
      schedule_block(s[6], BINS, SLOT);

      // irregular pacing, then a plain block
      s[7] = s[6] + PERIOD;
      schedule_block(s[7], BINS, 0);
      s[8] = s[7] + PERIOD;
      schedule_block(s[8], BINS, SLOT);

      for (int i = 1; i <= 8; i++) begin
        if (i == 3 || i == 6) continue;
        wait_until(s[i] + BUSY_END + 200);
        check_snapshot();
      end
      wait_drain();
      idle_noise = 0;
      check_snapshot(1);
      expect_counters(6, 561, 2);
      if (bins_dropped != 561 || starts_refused != 2 || blocks_read != 6) begin
        fail($sformatf("framing model counted %0d drops, %0d refusals, %0d blocks", bins_dropped, starts_refused, blocks_read));
      end
    endtask

    // NUMERICS
    // Finds an input sample whose derotated value is exactly the target, or the nearest one.
    function logic [23:0] solve_sample(int theta, longint target_i, longint target_q);
      real    angle;
      longint guess_i;
      longint guess_q;
      longint r_i;
      longint r_q;
      longint best;
      longint distance;
      logic [23:0] result;
      angle = real'(theta) * 2.0 * 3.14159265358979 / 65536.0;
      guess_i = clamp12(real'(target_i) * $cos(angle) - real'(target_q) * $sin(angle));
      guess_q = clamp12(real'(target_i) * $sin(angle) + real'(target_q) * $cos(angle));
      best = -1;
      result = {guess_q[11:0], guess_i[11:0]};
      for (longint di = -4; di <= 4; di++) begin
        for (longint dq = -4; dq <= 4; dq++) begin
          if (guess_i + di < -2048 || guess_i + di > 2047 || guess_q + dq < -2048 || guess_q + dq > 2047) continue;
          model.derotate(guess_i + di, guess_q + dq, theta, r_i, r_q);
          distance = (r_i - target_i) * (r_i - target_i) + (r_q - target_q) * (r_q - target_q);
          if (best < 0 || distance < best) begin
            best = distance;
            result = {12'(guess_q + dq), 12'(guess_i + di)};
          end
        end
      end
      return result;
    endfunction

    task test_numerics();
      longint      targets [$];
      longint      first;
      logic [31:0] stage [4];
      logic [95:0] data;
      logic [23:0] sample;
      longint      corner_i [4];
      longint      corner_q [4];
      int          n;
      logic [31:0] config_words [9];
      logic [31:0] slopes01 [9];
      logic [31:0] slopes23 [9];
      bring_up();

      targets = '{0, 1, -1, 2, -2, 3, -3, 127, 128, 129, -128, 255, 256, 257, -255, -256, -257,
                  383, 384, 385, -384, 511, 512, 513, -511, -512, -513, 767, 768, 769, -767, -768, -769,
                  895, 896, -896, 1023, 1024, 1025, -1023, -1024, -1025, 1535, 1536, -1536, 2047, -2047, -2048};
      corner_i = '{-2048, 2047, -2048, 2047};
      corner_q = '{-2048, 2047, 2047, -2048};

      // Each configuration is assigned on its own line, because an assignment pattern of
      // calls in a class method keeps only its first element in Verilator 5.046.
      config_words[0] = config_word(0, 1, 2, 3, 0, 0, 0);
      config_words[1] = config_word(1, 2, 3, 0, 0, 0, 0);
      config_words[2] = config_word(2, 3, 0, 1, 0, 0, 0);
      config_words[3] = config_word(3, 0, 1, 2, 0, 0, 0);
      config_words[4] = config_word(2, 0, 1, 3, 0, 0, 0);
      config_words[5] = config_word(1, 3, 0, 2, 0, 0, 0);
      config_words[6] = config_word(2, 2, 1, 0, 0, 1, 0);
      config_words[7] = config_word(3, 1, 0, 2, 31, 1, 0);
      config_words[8] = config_word(0, 1, 2, 3, 0, 0, 0);
      for (int b = 0; b < 9; b++) begin
        slopes01[b] = (b < 4) ? 32'h0 : pair(1024, 1032);
        slopes23[b] = (b < 4) ? 32'h0 : pair(1016, 1088);
      end

      // weights of -2048 on the diagonal, with a unit imaginary part from bin 32 and random from bin 48
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < 64; k++) begin
          for (int c = 0; c < 4; c++) begin
            if (k >= 48) begin
              stage[c] = random_word();
            end else if (c == a) begin
              stage[c] = (k >= 32) ? 32'h0010_8000 : 32'h0000_8000;
            end else begin
              stage[c] = 32'h0;
            end
          end
          write_column(k, a, stage);
        end
      end
      wait_status_clear(32'h2);
      apply_config(config_words[0], loop_word(0, 0), slopes01[0], slopes23[0]);

      // ties and boundaries at phase 0 in blocks 0 to 3, full-scale corners in blocks 4 to 8
      first = cycle + 40;
      for (int b = 0; b < 9; b++) begin
        for (int k = 0; k < 64; k++) begin
          data = '0;
          for (int a = 0; a < 4; a++) begin
            if (b < 4 && k < 32) begin
              n = (k * 8 + a * 2 + b * 3) % targets.size();
              sample = solve_sample(0, targets[n], targets[(n + 1) % targets.size()]);
            end else if (b < 4 && k < 48) begin
              n = (k * 4 + a + b * 5) % targets.size();
              sample = solve_sample(0, targets[n], longint'((k + a) % 3) - 1);
            end else if (b < 4) begin
              sample = {12'(random_range(-2048, 2047)), 12'(random_range(-2048, 2047))};
            end else if ((k + a) % 5 == 4) begin
              sample = {12'(random_range(-2048, 2047)), 12'(random_range(-2048, 2047))};
            end else begin
              sample = {12'(corner_q[(k + a + b) % 4]), 12'(corner_i[(k + a + b) % 4])};
            end
            data[24*a +: 24] = sample;
          end
          stimulus[start_of(first, b) + SLOT * k] = {1'b1, (k == 0), data};
        end
      end
      for (int b = 1; b < 9; b++) begin
        wait_until(start_of(first, b - 1) + READ_OFFSET + 60);
        apply_config(config_words[b], loop_word(0, 0), slopes01[b], slopes23[b], 0);
      end
      wait_drain();
      if (model.largest_rotated != 2896) begin
        fail($sformatf("largest derotated component %0d, expected the full-scale 2896", model.largest_rotated));
      end
      check_snapshot(1);
    endtask

    // PHASE LOOP
    task test_phase();
      longint first;
      int     step [4];
      int     blocks;
      int     base;
      longint energy [$];
      blocks = 13;
      step = '{2000, -2200, 1800, -2400};
      bring_up();
      traffic_constellation = '{1, 1, 1, 1};
      channel_noise = 1;
      channel_slope = '{12.0, -20.0, 0.0, 33.0};
      apply_config(config_word(1, 1, 1, 1, 0, 0, 1), loop_word(23, 27), pair(12, -20), pair(0, 33));
      write_ideal_weights(64, 0);

      first = cycle + 40;
      base = block_count;
      for (int b = 0; b < blocks; b++) begin
        for (int a = 0; a < 4; a++) begin
          if (b == 1 + 3 * a) begin
            channel_phase[a] += real'(step[a]);
          end
        end
        schedule_block(start_of(first, b), 64, SLOT);
      end
      for (int b = 0; b < blocks; b++) begin
        wait_until(start_of(first, b) + BUSY_END + 250);
        check_snapshot(1);
        energy.push_back(block_energy[base + b]);
      end
      wait_drain();
      for (int a = 0; a < 4; a++) begin
        int b;
        b = 1 + 3 * a;
        $display("antenna %0d step %0d: energy %0d, %0d, %0d, %0d", a, step[a], energy[b - 1], energy[b], energy[b + 1], energy[b + 2]);
        if (!(energy[b] > energy[b - 1] && energy[b + 1] < energy[b] && energy[b + 2] < energy[b + 1])) begin
          fail($sformatf("error energy does not fall block by block after the step on antenna %0d", a));
        end
      end
    endtask

    // COMPUTE RESET
    task test_reset_compute();
      logic [31:0] stage [4];
      longint      first;
      longint      start;
      bring_up();
      traffic_constellation = '{1, 1, 1, 1};
      channel_slope = '{10.0, -10.0, 5.0, 0.0};
      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(10, -10), pair(5, 0));
      write_ideal_weights(24, 300);

      // reset held 100 cycles in mid-traffic, with a weight write pending
      first = cycle + 40;
      schedule_block(start_of(first, 0), 16, SLOT);
      schedule_block(start_of(first, 1), 16, SLOT);
      schedule_block(start_of(first, 2), 128, SLOT);
      wait_until(start_of(first, 1) + READ_OFFSET + 200);
      random_stage(stage, 2, 3000);
      write_column(20, 2, stage);
      ahb_expect(ADDR_STATUS, 32'h2, 32'h1F);
      wait_cycles(40);
      @(posedge clk);
      rst_n_target = 1'b0;
      wait_cycles(60);
      ahb_expect(ADDR_STATUS, 32'h15, 32'h1F);
      ahb_write(ADDR_APPLY, 32'h0, 1);
      ahb_write(ADDR_COMMIT, 32'h0, 1);
      ahb_expect(ADDR_STATUS, 32'h15, 32'h1F);
      wait_cycles(20);

      // a start in the first cycle after the reset is refused
      @(negedge clk);
      cut_stream(cycle + 2);
      schedule_block(cycle + 2, 16, SLOT);
      @(posedge clk);
      rst_n_target = 1'b1;
      wait_compute_ready();
      ahb_expect(ADDR_STATUS, 32'h10, 32'h1F);
      ahb_write(ADDR_STATUS, 32'h10);
      ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
      if (weights_dropped != 1) begin
        fail("the pending weight write was not dropped in the model");
      end
      rewrite_forgotten(16);
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + BUSY_END + 300);
      check_snapshot(1);
      expect_counters(1, 16, 1);

      // one-cycle resets at several phases of hclk after a completed write
      for (int p = 0; p < 4; p++) begin
        random_stage(stage, p, 1500);
        write_column(3, p, stage, 1);
        start = cycle + 40;
        schedule_block(start, 16, SLOT);
        wait_until(start + BUSY_END + 60);
        @(posedge hclk);
        #(0.2 + 0.6 * p);
        pulse_compute_reset(1);
        wait_compute_ready();
        ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
      end

      // one-cycle reset with an apply and a weight write pending
      start = cycle + 40;
      schedule_block(start, 16, SLOT);
      wait_until(start + READ_OFFSET + 200);
      random_stage(stage, 1, 3000);
      write_column(20, 1, stage);
      apply_config(config_word(2, 2, 1, 1, 7, 1, 1), loop_word(25, 29), pair(10, -10), pair(5, 0), 0);
      ahb_expect(ADDR_STATUS, 32'h3, 32'h1F);
      wait_cycles(30);
      pulse_compute_reset(1);
      wait_compute_ready();
      ahb_expect(ADDR_STATUS, 32'h18, 32'h1F);
      ahb_write(ADDR_STATUS, 32'h18);
      ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
      if (weights_dropped != 2 || configs_dropped != 1) begin
        fail("the pending requests were not dropped in the model");
      end
      rewrite_forgotten(16);
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + BUSY_END + 300);
      check_snapshot(1);
      expect_counters(1, 0, 0);

      // a one-cycle reset ten cycles after the last slot of a block is read,
      // while the loop filters run
      start = cycle + 40;
      schedule_block(start, 16, SLOT);
      wait_until(start + READ_OFFSET + SLOT * (BINS - 1) + 10);
      pulse_compute_reset(1);
      wait_compute_ready();
      ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
      rewrite_forgotten(16);
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + BUSY_END + 300);
      check_snapshot(1);
      expect_counters(1, 0, 0);
    endtask

    // HOST RESET
    task test_reset_host();
      logic [31:0] stage [4];
      logic [31:0] data;
      longint      first;
      longint      start;
      int          ids [2];
      bring_up();
      traffic_constellation = '{1, 1, 1, 1};
      channel_slope = '{-6.0, 14.0, 0.0, 9.0};
      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(-6, 14), pair(0, 9));
      write_ideal_weights(24, 300);

      first = cycle + 40;
      for (int b = 0; b < 4; b++) begin
        schedule_block(start_of(first, b), 16, SLOT);
      end
      wait_until(start_of(first, 1) + READ_OFFSET + 200);
      random_stage(stage, 3, 3000);
      write_column(20, 3, stage);
      ahb_write(ADDR_CONFIG, config_word(2, 2, 2, 2, 3, 1, 1));
      ahb_expect(ADDR_STATUS, 32'h2, 32'h1F);

      // hresetn alone, a write ignored while it is low, and one in the first cycle after
      @(posedge hclk);
      hresetn_target = 1'b0;
      repeat (3) @(negedge hclk);
      ids[0] = bus_submit(transfer(1, ADDR_SLOPE01, 32'hFFFF_FFFF, 3'd2));
      bus_wait(ids[0]);
      repeat (4) @(negedge hclk);
      ids[0] = bus_submit(transfer(1, ADDR_WADDR, 32'hFFFF_FFFF, 3'd2));
      ids[1] = bus_submit(transfer(0, ADDR_WADDR, 32'h0, 3'd2));
      @(posedge hclk);
      hresetn_target = 1'b1;
      bus_result(ids[0], 0, data);
      bus_result(ids[1], 0, data);
      if (data !== 32'h0000_03FF) begin
        fail($sformatf("WADDR written in the first cycle after hresetn reads %h", data));
      end
      check_shadow_registers();
      ahb_expect(ADDR_STATUS, 32'h1, 32'h1F);
      for (int i = 0; i < 5; i++) begin
        ahb_expect(ADDR_BLOCKS + 8'(4 * i), 32'h0);
      end

      // the automatic apply is pending, and a weight write is queued behind the handshake
      ahb_write(ADDR_APPLY, 32'h0, 1);
      random_stage(stage, 0, 3000);
      command_span = AUTO_SPAN;
      write_column(21, 0, stage);
      command_span = COMMAND_SPAN;
      ahb_expect(ADDR_STATUS, 32'h3, 32'h1F);
      if (weights_dropped != 1) begin
        fail("the pending weight write was not dropped in the model");
      end

      // the datapath carries on, then takes the reset values at the next block
      wait_status_clear(32'h7);
      wait_until(start_of(first, 3) + BUSY_END + 300);
      check_snapshot(1);

      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(-6, 14), pair(0, 9));
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + BUSY_END + 300);
      check_snapshot(1);
      ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);

      // a one-cycle hresetn with a column write pending, and STATUS read in
      // the first cycle after it: the pending bit must already be clear
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + READ_OFFSET + 200);
      random_stage(stage, 2, 3000);
      write_column(40, 2, stage);
      ahb_expect(ADDR_STATUS, 32'h2, 32'h1F);
      @(posedge hclk);
      hresetn_target = 1'b0;
      @(negedge hclk);
      ids[0] = bus_submit(transfer(0, ADDR_STATUS, 32'h0, 3'd2));
      @(posedge hclk);
      hresetn_target = 1'b1;
      bus_result(ids[0], 0, data);
      if (data[4:0] !== 5'h01) begin
        fail($sformatf("STATUS in the first cycle after a one-cycle hresetn reads %h", data));
      end
      if (weights_dropped != 2) begin
        fail("the column write pending at the short hresetn was not dropped in the model");
      end
      wait_status_clear(32'h7);
      wait_until(start + BUSY_END + 300);

      // a one-cycle hresetn with a column write pending, and a COMMIT in the
      // first cycle after it: the reset dropped that write, so the COMMIT is
      // queued and writes the staging registers' reset values
      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(-6, 14), pair(0, 9));
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + READ_OFFSET + 200);
      random_stage(stage, 1, 3000);
      write_column(41, 1, stage);
      ahb_expect(ADDR_STATUS, 32'h2, 32'h1F);
      @(posedge hclk);
      hresetn_target = 1'b0;
      @(negedge hclk);
      command_span = AUTO_SPAN;
      ids[0] = bus_submit(transfer(1, ADDR_COMMIT, random_word(), 3'd2));
      @(posedge hclk);
      hresetn_target = 1'b1;
      bus_result(ids[0], 0, data);
      command_span = COMMAND_SPAN;
      ahb_expect(ADDR_STATUS, 32'h3, 32'h1F);
      if (weights_dropped != 3) begin
        fail("the column write pending at the second short hresetn was not dropped in the model");
      end
      wait_status_clear(32'h7);
      wait_until(start + BUSY_END + 300);
      check_snapshot(1);

      // an APPLY in the first cycle after a one-cycle hresetn with nothing
      // pending ends in ERROR, because the automatic apply is pending
      @(posedge hclk);
      hresetn_target = 1'b0;
      @(negedge hclk);
      ids[0] = bus_submit(transfer(1, ADDR_APPLY, random_word(), 3'd2));
      @(posedge hclk);
      hresetn_target = 1'b1;
      bus_result(ids[0], 1, data);
      wait_status_clear(32'h7);
      check_shadow_registers();
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + BUSY_END + 300);
      check_snapshot(1);
    endtask

    // BOTH RESETS
    // Reads STATUS, the snapshot and the registers in the window in which the
    // host side is out of reset and the compute side is not.
    task expect_compute_in_reset();
      ahb_expect(ADDR_STATUS, 32'h5, 32'h1F);
      ahb_write(ADDR_APPLY, 32'h0, 1);
      ahb_write(ADDR_COMMIT, 32'h0, 1);
      ahb_expect(ADDR_STATUS, 32'h5, 32'h1F);
      for (int i = 0; i < 5; i++) begin
        ahb_expect(ADDR_BLOCKS + 8'(4 * i), 32'h0);
      end
      check_shadow_registers();
    endtask

    // Starts traffic and a column write, and returns once the write is pending
    // during a read-out while the next block's bins arrive.
    task traffic_with_pending_write(input int bin, input int antenna);
      logic [31:0] stage [4];
      longint      first;
      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(8, -12), pair(4, 0));
      first = cycle + 40;
      schedule_block(start_of(first, 0), 16, SLOT);
      schedule_block(start_of(first, 1), 128, SLOT);
      wait_until(start_of(first, 0) + READ_OFFSET + 200);
      random_stage(stage, antenna, 3000);
      write_column(bin, antenna, stage);
      ahb_expect(ADDR_STATUS, 32'h2, 32'h1F);
      wait_cycles(40);
    endtask

    // One block on the reset configuration after both resets, then the counters.
    task block_after_resets(input int drops, input int refused);
      longint start;
      wait_compute_ready();
      ahb_expect(ADDR_STATUS, 32'h0, 32'h1F);
      rewrite_forgotten(16);
      start = cycle + 40;
      schedule_block(start, 24, SLOT);
      wait_until(start + BUSY_END + 300);
      check_snapshot(1);
      expect_counters(1, drops, refused);
    endtask

    task test_reset_both();
      logic [31:0] data;
      longint      first;
      int          ids [5];
      bring_up();
      traffic_constellation = '{1, 1, 1, 1};
      channel_slope = '{8.0, -12.0, 4.0, 0.0};
      write_ideal_weights(24, 300);

      // both together in mid-traffic, a write ignored while they are low
      traffic_with_pending_write(20, 2);
      @(posedge hclk);
      hresetn_target = 1'b0;
      @(posedge clk);
      rst_n_target = 1'b0;
      repeat (3) @(negedge hclk);
      ids[0] = bus_submit(transfer(1, ADDR_SLOPE01, 32'hFFFF_FFFF, 3'd2));
      bus_wait(ids[0]);
      wait_cycles(90);

      // released together: a write in the first hclk cycle and a start in the
      // first clk cycle after, then an APPLY while the automatic one is pending
      @(negedge hclk);
      ids[0] = bus_submit(transfer(1, ADDR_WADDR, 32'h0000_03FF, 3'd2));
      ids[1] = bus_submit(transfer(0, ADDR_WADDR, 32'h0, 3'd2));
      ids[2] = bus_submit(transfer(0, ADDR_STATUS, 32'h0, 3'd2));
      ids[3] = bus_submit(transfer(1, ADDR_APPLY, 32'h0, 3'd2));
      @(posedge hclk);
      hresetn_target = 1'b1;
      @(negedge clk);
      cut_stream(cycle + 2);
      schedule_block(cycle + 2, 16, SLOT);
      @(posedge clk);
      rst_n_target = 1'b1;
      bus_result(ids[0], 0, data);
      bus_result(ids[1], 0, data);
      if (data !== 32'h0000_03FF) begin
        fail($sformatf("WADDR written in the first cycle after both resets reads %h", data));
      end
      bus_result(ids[2], 0, data);
      if ((data & 32'h1B) !== 32'h01) begin
        fail($sformatf("STATUS after both resets reads %h, expected the automatic apply pending and nothing dropped", data));
      end
      bus_result(ids[3], 1, data);
      check_shadow_registers();
      if (weights_dropped != 1) begin
        fail("the column write pending at both resets was not dropped in the model");
      end
      block_after_resets(16, 1);

      // hresetn, then rst_n, and hresetn released first
      traffic_with_pending_write(21, 1);
      @(posedge hclk);
      hresetn_target = 1'b0;
      wait_cycles(20);
      @(posedge clk);
      rst_n_target = 1'b0;
      wait_cycles(30);
      @(negedge hclk);
      ids[0] = bus_submit(transfer(1, ADDR_WADDR, 32'h0000_0155, 3'd2));
      ids[1] = bus_submit(transfer(0, ADDR_STATUS, 32'h0, 3'd2));
      @(posedge hclk);
      hresetn_target = 1'b1;
      bus_result(ids[0], 0, data);
      bus_result(ids[1], 0, data);
      if ((data & 32'h1B) !== 32'h01) begin
        fail($sformatf("STATUS in the first cycles after hresetn reads %h, expected the automatic apply pending", data));
      end
      expect_compute_in_reset();

      // rst_n released: a start in its first clk cycle, STATUS in its first
      // hclk cycle, and a COMMIT while the compute side is still seen in reset
      @(negedge hclk);
      ids[0] = bus_submit(transfer(0, ADDR_STATUS, 32'h0, 3'd2));
      ids[1] = bus_submit(transfer(1, ADDR_COMMIT, 32'h0, 3'd2));
      @(posedge hclk);
      @(negedge clk);
      cut_stream(cycle + 2);
      schedule_block(cycle + 2, 16, SLOT);
      @(posedge clk);
      rst_n_target = 1'b1;
      bus_result(ids[0], 0, data);
      if (data[4:0] !== 5'h05) begin
        fail($sformatf("STATUS in the first hclk cycle after rst_n reads %h, expected 05", data));
      end
      bus_result(ids[1], 1, data);
      if (weights_dropped != 2) begin
        fail("the column write pending at hresetn was not dropped in the model");
      end
      block_after_resets(16, 1);

      // rst_n, then hresetn, and rst_n released first
      traffic_with_pending_write(22, 3);
      @(posedge clk);
      rst_n_target = 1'b0;
      wait_cycles(20);
      @(posedge hclk);
      hresetn_target = 1'b0;
      wait_cycles(40);

      // starts are refused while the compute side has no configuration
      @(negedge clk);
      cut_stream(cycle + 2);
      schedule_block(cycle + 2, 16, SLOT);
      @(posedge clk);
      rst_n_target = 1'b1;
      wait_cycles(100);

      // hresetn released: a write in its first hclk cycle, and a start in each
      // clk cycle around its first clk cycle, all refused
      @(negedge hclk);
      for (int i = 2; i <= 6; i++) begin
        schedule_stray(cycle + i, 1);
      end
      ids[0] = bus_submit(transfer(1, ADDR_WADDR, 32'h0000_02AA, 3'd2));
      ids[1] = bus_submit(transfer(0, ADDR_STATUS, 32'h0, 3'd2));
      ids[2] = bus_submit(transfer(1, ADDR_COMMIT, 32'h0, 3'd2));
      ids[3] = bus_submit(transfer(1, ADDR_APPLY, 32'h0, 3'd2));
      ids[4] = bus_submit(transfer(0, ADDR_WADDR, 32'h0, 3'd2));
      @(posedge hclk);
      hresetn_target = 1'b1;
      bus_result(ids[0], 0, data);
      bus_result(ids[1], 0, data);
      if ((data & 32'h1B) !== 32'h01) begin
        fail($sformatf("STATUS in the first cycles after hresetn reads %h, expected the automatic apply pending", data));
      end
      bus_result(ids[2], 1, data);
      bus_result(ids[3], 1, data);
      bus_result(ids[4], 0, data);
      if (data !== 32'h0000_02AA) begin
        fail($sformatf("WADDR written in the first cycle after hresetn reads %h", data));
      end
      for (int i = 0; i < 5; i++) begin
        ahb_expect(ADDR_BLOCKS + 8'(4 * i), 32'h0);
      end
      check_shadow_registers();
      if (weights_dropped != 3) begin
        fail("the column write pending at rst_n was not dropped in the model");
      end
      block_after_resets(21, 6);

      // normal traffic on a written configuration
      apply_config(config_word(2, 2, 1, 1, 7, 1, 1), loop_word(25, 29), pair(8, -12), pair(4, 0));
      first = cycle + 40;
      schedule_block(first, 24, SLOT);
      wait_until(first + BUSY_END + 300);
      check_snapshot(1);
      expect_counters(2, 21, 6);
    endtask

    // DROP COUNTER SATURATION
    // Every period has an accepted start with four bins, then a run of refused
    // starts and plain drops that stays 65 cycles clear of each block end, so
    // that every snapshot shows exact counts.
    task test_drop_saturation();
      int     periods;
      int     quiet;
      int     span;
      int     refused [];
      int     plain [];
      longint first;
      longint start;
      int     drops;
      int     starts;
      bring_up();
      traffic_constellation = '{1, 1, 1, 1};
      apply_config(config_word(1, 1, 1, 1, 6, 1, 1), loop_word(24, 28), pair(0, 0), pair(0, 0));
      write_ideal_weights(4, 300);

      // dropped bins to 65,534 and then 65,535, with refused starts 900 behind;
      // refused starts to 65,534 and 65,535; then 927 more of both
      periods = 75;
      quiet = 65;
      span = PERIOD - 2 * quiet + 1;
      refused = new[periods];
      plain = new[periods];
      for (int p = 0; p < periods; p++) begin
        refused[p] = span;
        plain[p] = 0;
      end
      refused[0] = span - 900;
      plain[0] = 900;
      refused[70] = 644;
      refused[71] = 1;
      refused[72] = 899;
      refused[73] = 1;

      first = cycle + 40;
      for (int p = 0; p < periods; p++) begin
        start = start_of(first, p);
        schedule_block(start, 4, SLOT);
        for (int i = 0; i < refused[p] + plain[p]; i++) begin
          stimulus[start + quiet + i] = {1'b1, (i < refused[p]), random_word(), random_word(), random_word()};
        end
      end

      // the block end at the start of period q counts periods 0 to q - 1
      drops = refused[0] + plain[0];
      starts = refused[0];
      for (int q = 2; q <= periods + 1; q++) begin
        if (q - 1 < periods) begin
          drops += refused[q - 1] + plain[q - 1];
          starts += refused[q - 1];
        end
        wait_until(start_of(first, q) + 150);
        check_snapshot(1);
        expect_counters(q - 1, saturate16(drops), saturate16(starts));
      end
      $display("dropped bins %0d, refused starts %0d", drops, starts);
      if (bins_dropped != drops || starts_refused != starts) begin
        fail($sformatf("test fault: framing model counted %0d drops and %0d refusals", bins_dropped, starts_refused));
      end
    endtask

  endclass

  bench_host host;

  // RUN
  initial begin
    model = new();
    host = new();
    model_cfg = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 2654435761);
    if (rng_state == 0) rng_state = 32'h1;
    $display("test %s seed %0d clk %0.3f ns hclk offset %0d ps", test_name, seed, clk_period_ns, hclk_offset_ps);

    case (test_name)
      "workload":      host.test_workload();
      "host":          host.test_host();
      "framing":       host.test_framing();
      "numerics":      host.test_numerics();
      "phase":         host.test_phase();
      "reset_compute": host.test_reset_compute();
      "reset_host":    host.test_reset_host();
      "reset_both":    host.test_reset_both();
      "drop_saturation": host.test_drop_saturation();
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    host.wait_drain();
    if (errors == 0) begin
      $display("cycles %0d, symbols checked %0d", cycle, symbols_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    longint limit;
    limit = 120000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
