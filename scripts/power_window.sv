// Power window of the workload run: from the first output symbol of the first
// block to the last input bin of the last block, where input and read-out
// overlap. Bound into the bench from outside, so the bench itself stays as
// it is; each bound is the time of the clock edge that samples the first or
// last valid beat. Read by scripts/power_window.py.
module meq_window_probe (
  input logic clk,
  input logic bin_valid,
  input logic sym_valid
);
  realtime first_sym = -1.0;
  realtime last_bin = -1.0;
  int      sym_count = 0;
  int      bin_count = 0;

  always @(posedge clk) begin
    if (sym_valid) begin
      if (sym_count == 0) first_sym = $realtime;
      sym_count++;
    end
    if (bin_valid) begin
      last_bin = $realtime;
      bin_count++;
    end
  end

  final $display("WINDOW first_symbol_ns %0.3f last_bin_ns %0.3f symbols %0d bins %0d",
                 first_sym, last_bin, sym_count, bin_count);
endmodule

bind meq_tb meq_window_probe window_probe (.clk(clk), .bin_valid(bin_valid), .sym_valid(sym_valid));
