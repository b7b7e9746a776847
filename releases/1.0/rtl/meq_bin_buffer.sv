// Ping-pong bin buffer with block framing, read-out sequencing and drop counters.
module meq_bin_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic        bin_sob,
  input  logic [95:0] bin_data,
  input  logic        cfg_valid,

  output logic        slot_valid,
  output logic        slot_present,
  output logic        slot_first,
  output logic        slot_last,
  output logic [7:0]  slot_index,
  output logic [95:0] slot_data,
  output logic        datapath_busy,
  output logic [31:0] blocks_read,
  output logic [15:0] bins_dropped,
  output logic [15:0] blocks_refused
);

  localparam int PERIOD    = 1056;            // block period P
  localparam int LAST_READ = 4 * 255;         // read of bin 255 after the first read
  localparam int BUSY_END  = LAST_READ + 35;  // last busy cycle after the first read

  // PORT CAPTURE
  // These registers take the pin reset, so a bin in the first cycle after
  // reset is captured and reaches framing logic that is already out of reset.
  logic        in_valid;
  logic        in_sob;
  logic [95:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sob   <= 1'b0;
    end else begin
      in_valid <= bin_valid;
      in_sob   <= bin_sob;
    end
  end

  // The data register has no reset, to keep the port bare. Its value is
  // used only together with in_valid.
  always_ff @(posedge clk) begin
    in_data <= bin_data;
  end

  // FRAMING
  logic        start_ready;   // no start accepted in the last P - 1 cycles
  logic        store_open;    // current block still takes bins
  logic        write_bank;    // bank of the last accepted block
  logic [10:0] block_age;     // cycles since the last accepted start
  logic [8:0]  block_count;   // bins stored in the current block
  logic        start;
  logic        accept;
  logic        store;
  logic        window_end;

  assign start      = in_valid & in_sob;
  assign accept     = start & start_ready & cfg_valid;
  assign store      = accept | (in_valid & ~in_sob & store_open & ~block_count[8]);
  assign window_end = (block_age == 11'(PERIOD - 1));

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      start_ready <= 1'b1;
      store_open  <= 1'b0;
      write_bank  <= 1'b1;
      block_age   <= '0;
      block_count <= '0;
    end else if (accept) begin
      start_ready <= 1'b0;
      store_open  <= 1'b1;
      write_bank  <= ~write_bank;
      block_age   <= 11'd1;
      block_count <= 9'd1;
    end else begin
      if (window_end) begin
        start_ready <= 1'b1;
      end
      if (start || window_end) begin
        store_open <= 1'b0;
      end
      if (!start_ready) begin
        block_age <= block_age + 11'd1;
      end
      if (store) begin
        block_count <= block_count + 9'd1;
      end
    end
  end

  // DROP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bins_dropped   <= '0;
      blocks_refused <= '0;
    end else begin
      if (in_valid && !store && bins_dropped != 16'hffff) begin
        bins_dropped <= bins_dropped + 16'd1;
      end
      if (start && !accept && blocks_refused != 16'hffff) begin
        blocks_refused <= blocks_refused + 16'd1;
      end
    end
  end

  // READ-OUT SEQUENCE
  // The first read follows the window end of its block by one cycle, which
  // puts it P + 1 cycles after the start was at the port.
  logic        read_bank;
  logic [10:0] read_position;   // cycles since the first read
  logic [8:0]  read_count;      // bins stored in the block being read
  logic        readout_running;
  logic        readout_start;    // read of bin 0 issued
  logic        read_issue;
  logic [7:0]  read_address;

  assign readout_running = readout_start | datapath_busy;
  assign read_issue      = readout_running & ~read_position[10] & (read_position[1:0] == 2'd0);
  assign read_address    = read_position[9:2];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      readout_start <= 1'b0;
      datapath_busy <= 1'b0;
      read_bank     <= 1'b0;
      read_position <= '0;
    end else begin
      readout_start <= window_end;
      datapath_busy <= readout_running & (read_position != 11'(BUSY_END));
      if (window_end) begin
        read_bank     <= write_bank;
        read_position <= '0;
      end else if (readout_running) begin
        read_position <= read_position + 11'd1;
      end
    end
  end

  // The count is final once the window has closed, and a start accepted in
  // this cycle changes it only at the end of the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_count  <= '0;
      blocks_read <= '0;
    end else if (readout_start) begin
      read_count  <= block_count;
      blocks_read <= blocks_read + 32'd1;
    end
  end

  // MEMORY BANKS
  // Writes leave straight from the capture registers. One more stage would
  // put the write of a bin at age P - 1 in the cycle of the first read.
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic        store_bank;
  logic [7:0]  write_address;
  logic [95:0] bank_data [0:1];

  assign store_bank    = write_bank ^ in_sob;
  assign bank_write[0] = store & ~store_bank;
  assign bank_write[1] = store & store_bank;
  assign bank_read[0]  = read_issue & ~read_bank;
  assign bank_read[1]  = read_issue & read_bank;
  assign write_address = block_count[7:0] & {8{~in_sob}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] address;

    assign address = bank_read[bank] ? read_address : write_address;

    for (genvar macro = 0; macro < 3; macro++) begin : g_macro
      meq_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (bank_write[bank] | bank_read[bank]),
        .write      (bank_write[bank]),
        .address    (address),
        .write_data (in_data[32*macro +: 32]),
        .read_data  (bank_data[bank][32*macro +: 32])
      );
    end
  end

  // SLOT OUTPUT
  // Macro outputs are unknown after a cycle without a read, so the slot
  // registers load only in the cycle after a read.
  logic read_valid;
  logic slot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
      slot_valid <= read_valid;
    end
  end

  meq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n_q) begin
      slot_data    <= '0;
      slot_index   <= '0;
      slot_first   <= 1'b0;
      slot_last    <= 1'b0;
      slot_present <= 1'b0;
    end else begin
      slot_data    <= bank_data[read_bank];
      slot_index   <= read_address;
      slot_first   <= (read_address == 8'd0);
      slot_last    <= (read_address == 8'd255);
      slot_present <= ({1'b0, read_address} < read_count);
    end
  end

  // ASSERTIONS
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    bank_single_access : assert property (@(posedge clk) disable iff (!rst_n || !rst_n_q)
      !(bank_write[bank] && bank_read[bank]));
  end

  readout_apart : assert property (@(posedge clk) disable iff (!rst_n || !rst_n_q)
    readout_start |-> !datapath_busy);

endmodule
