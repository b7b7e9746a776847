package meq_model_pkg;

  // SIZES AND TIMING
  localparam int BINS         = 256;
  localparam int SLOT         = 4;
  localparam int PERIOD       = 1056;     // block period P
  localparam int READ_OFFSET  = PERIOD + 1;
  localparam int LATENCY      = PERIOD + 20;
  localparam int BUSY_END     = 2 * PERIOD;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_CONFIG   = 8'h00;
  localparam logic [7:0] ADDR_LOOP     = 8'h04;
  localparam logic [7:0] ADDR_SLOPE01  = 8'h08;
  localparam logic [7:0] ADDR_SLOPE23  = 8'h0C;
  localparam logic [7:0] ADDR_APPLY    = 8'h10;
  localparam logic [7:0] ADDR_STATUS   = 8'h14;
  localparam logic [7:0] ADDR_COMMIT   = 8'h18;
  localparam logic [7:0] ADDR_WSTAGE   = 8'h20;
  localparam logic [7:0] ADDR_WADDR    = 8'h30;
  localparam logic [7:0] ADDR_BLOCKS   = 8'h40;
  localparam logic [7:0] ADDR_DROPS    = 8'h44;
  localparam logic [7:0] ADDR_ENERGY   = 8'h48;
  localparam logic [7:0] ADDR_PHASE01  = 8'h4C;
  localparam logic [7:0] ADDR_PHASE23  = 8'h50;

  // Register contents as the host wrote them, decoded by the model
  typedef struct packed {
    logic [31:0] config_word;
    logic [31:0] loop_word;
    logic [31:0] slope01;
    logic [31:0] slope23;
  } config_t;

  // ROUNDING AND SATURATION
  function automatic longint rnd(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1)) - ((value < 0) ? 1 : 0)) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint sext(longint value, int bits);
    longint sign;
    longint mask;
    sign = longint'(1) <<< (bits - 1);
    mask = (longint'(1) <<< bits) - 1;
    value = value & mask;
    return (value ^ sign) - sign;
  endfunction

  // SINE TABLE
  function automatic int table_entry(int index);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0;
    return $rtoi(4095.0 * $sin(angle) + 0.5);
  endfunction

  // SLICER DECISION
  function automatic longint decide(longint y, int constellation);
    longint level;
    if (constellation == 0) begin
      return (y >= 0) ? 256 : -256;
    end
    if (constellation == 1) begin
      level = 2 * (y >>> 20) + 1;
      if (level > 3) level = 3;
      if (level < -3) level = -3;
      return 128 * level;
    end
    level = 2 * (y >>> 19) + 1;
    if (level > 7) level = 7;
    if (level < -7) level = -7;
    return 64 * level;
  endfunction

  // FIELD ACCESS
  function automatic longint sample_i(logic [95:0] data, int antenna);
    return sext(longint'(data[24*antenna +: 12]), 12);
  endfunction

  function automatic longint sample_q(logic [95:0] data, int antenna);
    return sext(longint'(data[24*antenna+12 +: 12]), 12);
  endfunction

  function automatic logic [95:0] pack_sample(logic [95:0] data, int antenna, longint value_i, longint value_q);
    data[24*antenna +: 12]    = value_i[11:0];
    data[24*antenna+12 +: 12] = value_q[11:0];
    return data;
  endfunction

  // REFERENCE MODEL
  class meq_model;

    int sine_table [256];

    // Weight store, [bin][stream][antenna], and which columns hold a written value.
    longint weight_i [BINS][4][4];
    longint weight_q [BINS][4][4];
    bit     column_known [BINS][4];

    // Loop state, modulo 2^48.
    logic [47:0] phi [4];
    logic [47:0] integrator [4];
    logic [15:0] theta0 [4];

    // Block in and block out
    bit          block_present [BINS];
    logic [95:0] block_data [BINS];
    logic [79:0] block_symbols [BINS];
    longint      block_energy;
    longint      block_detector [4];
    bit          block_used_unknown;

    longint      largest_rotated;     // largest derotated component so far

    function new();
      for (int i = 0; i < 256; i++) begin
        sine_table[i] = table_entry(i);
      end
      for (int bin = 0; bin < BINS; bin++) begin
        for (int a = 0; a < 4; a++) begin
          column_known[bin][a] = 0;
          for (int c = 0; c < 4; c++) begin
            weight_i[bin][c][a] = 0;
            weight_q[bin][c][a] = 0;
          end
        end
      end
      largest_rotated = 0;
      compute_reset();
    endfunction

    function void compute_reset();
      for (int a = 0; a < 4; a++) begin
        phi[a]        = '0;
        integrator[a] = '0;
        theta0[a]     = '0;
      end
    endfunction

    function void write_column(int bin, int antenna, logic [31:0] stage [4]);
      for (int c = 0; c < 4; c++) begin
        weight_i[bin][c][antenna] = sext(longint'(stage[c][15:0]), 16);
        weight_q[bin][c][antenna] = sext(longint'(stage[c][31:16]), 16);
      end
      column_known[bin][antenna] = 1;
    endfunction

    function void forget_column(int bin, int antenna);
      column_known[bin][antenna] = 0;
    endfunction

    function int sine(int n);
      int quadrant;
      int index;
      quadrant = (n >> 8) & 3;
      index    = n & 255;
      case (quadrant)
        0: return sine_table[index];
        1: return sine_table[255 - index];
        2: return -sine_table[index];
        default: return -sine_table[255 - index];
      endcase
    endfunction

    function int cosine(int n);
      return sine((n + 256) & 1023);
    endfunction

    function void derotate(longint x_i, longint x_q, int theta, output longint r_i, output longint r_q);
      int n;
      longint s;
      longint c;
      n = (theta & 16'hFFFF) >> 6;
      s = sine(n);
      c = cosine(n);
      r_i = rnd(x_i * c + x_q * s, 12);
      r_q = rnd(x_q * c - x_i * s, 12);
    endfunction

    // One block read-out with the configuration in force at its first slot.
    function void run_block(config_t cfg);
      int     constellation [4];
      int     mu_shift;
      bit     adapt_en;
      bit     loop_en;
      int     kp;
      int     ki;
      int     slope [4];
      longint rot_i [4];
      longint rot_q [4];
      longint w_i [4][4];
      longint w_q [4][4];
      longint y_i;
      longint y_q;
      longint err_i [4];
      longint err_q [4];
      longint sym_i;
      longint sym_q;
      longint d_i;
      longint d_q;
      longint p_i;
      longint p_q;
      longint update_i;
      longint update_q;
      logic [63:0] step;

      for (int c = 0; c < 4; c++) begin
        constellation[c] = int'(cfg.config_word[2*c +: 2]);
      end
      mu_shift = int'(cfg.config_word[12:8]);
      adapt_en = cfg.config_word[16];
      loop_en  = cfg.config_word[17];
      kp       = int'(cfg.loop_word[4:0]);
      ki       = int'(cfg.loop_word[12:8]);
      slope[0] = int'(cfg.slope01[15:0]);
      slope[1] = int'(cfg.slope01[31:16]);
      slope[2] = int'(cfg.slope23[15:0]);
      slope[3] = int'(cfg.slope23[31:16]);

      block_energy = 0;
      block_used_unknown = 0;
      for (int a = 0; a < 4; a++) begin
        block_detector[a] = 0;
      end

      for (int k = 0; k < BINS; k++) begin
        block_symbols[k] = '0;
        if (!block_present[k]) begin
          continue;
        end
        for (int a = 0; a < 4; a++) begin
          if (!column_known[k][a]) begin
            block_used_unknown = 1;
          end
        end

        // derotate
        for (int a = 0; a < 4; a++) begin
          derotate(sample_i(block_data[k], a), sample_q(block_data[k], a),
                   (int'(theta0[a]) + k * slope[a]) & 16'hFFFF, rot_i[a], rot_q[a]);
          if (rot_i[a] > largest_rotated) largest_rotated = rot_i[a];
          if (-rot_i[a] > largest_rotated) largest_rotated = -rot_i[a];
          if (rot_q[a] > largest_rotated) largest_rotated = rot_q[a];
          if (-rot_q[a] > largest_rotated) largest_rotated = -rot_q[a];
        end

        // combine and slice
        for (int c = 0; c < 4; c++) begin
          y_i = 0;
          y_q = 0;
          for (int a = 0; a < 4; a++) begin
            w_i[c][a] = weight_i[k][c][a] >>> 4;
            w_q[c][a] = weight_q[k][c][a] >>> 4;
            y_i += w_i[c][a] * rot_i[a] - w_q[c][a] * rot_q[a];
            y_q += w_i[c][a] * rot_q[a] + w_q[c][a] * rot_i[a];
          end
          sym_i = sat(rnd(y_i, 12), 10);
          sym_q = sat(rnd(y_q, 12), 10);
          d_i = decide(y_i, constellation[c]);
          d_q = decide(y_q, constellation[c]);
          err_i[c] = sat(rnd(d_i * 4096 - y_i, 12), 10);
          err_q[c] = sat(rnd(d_q * 4096 - y_q, 12), 10);
          block_symbols[k][20*c +: 10]    = sym_i[9:0];
          block_symbols[k][20*c+10 +: 10] = sym_q[9:0];
          block_energy += err_i[c] * err_i[c] + err_q[c] * err_q[c];
        end

        // phase detector
        for (int a = 0; a < 4; a++) begin
          p_i = 0;
          p_q = 0;
          for (int c = 0; c < 4; c++) begin
            p_i += w_i[c][a] * err_i[c] + w_q[c][a] * err_q[c];
            p_q += w_i[c][a] * err_q[c] - w_q[c][a] * err_i[c];
          end
          block_detector[a] += rot_i[a] * p_q - rot_q[a] * p_i;
        end

        // weight update
        if (adapt_en) begin
          for (int a = 0; a < 4; a++) begin
            for (int c = 0; c < 4; c++) begin
              update_i = err_i[c] * rot_i[a] + err_q[c] * rot_q[a];
              update_q = err_q[c] * rot_i[a] - err_i[c] * rot_q[a];
              weight_i[k][c][a] = sat(weight_i[k][c][a] + rnd(update_i, mu_shift), 16);
              weight_q[k][c][a] = sat(weight_q[k][c][a] + rnd(update_q, mu_shift), 16);
            end
          end
        end
      end

      // loop filter
      for (int a = 0; a < 4; a++) begin
        if (loop_en) begin
          step = 64'(block_detector[a]) << (32 - ki);
          integrator[a] = integrator[a] + step[47:0];
          step = 64'(block_detector[a]) << (32 - kp);
          phi[a] = phi[a] - step[47:0] - integrator[a];
        end
        step = 64'(phi[a]) + 64'h8000_0000;
        theta0[a] = step[47:32];
      end
    endfunction

  endclass

endpackage
