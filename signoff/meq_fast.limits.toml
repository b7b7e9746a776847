kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # speed grade: 1.2 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# THROUGHPUT AND LATENCY AT L = 4
[[goal]]
figure = "bench_bin_cycles"
max = 4

[[goal]]
figure = "bench_latency_cycles"
min = 1056
max = 1080

# OUTLINE, FIXED AT RTL FREEZE
# Die 244.944 x 124.740 um around a core of 240.624 x 120.420 um, 53% of
# cells and macros over the core, aspect 2.0.
[[goal]]
figure = "die_area_um2"
min = 30554
max = 30555
