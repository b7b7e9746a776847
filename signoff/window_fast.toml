# POWER WINDOW AT 0.833 NS
# The steady part of release 1.3's workload run at clk 0.833 ns, where input
# and read-out overlap: from the first output symbol of the first block to
# the last input bin of the last block, as for release 1.2's window. The
# times are those of the clock edges that sample these beats, as
# `make fast-window` prints them (scripts/power_window.sv, bound into the
# bench from outside, run with +period_ns=0.833):
#   WINDOW first_symbol_ns 31873.496 last_bin_ns 35345.440 symbols 1280 bins 1280
# 3471.944 ns, 4168 cycles of 0.833 ns, the same cycles as release 1.2's
# window at 0.941 ns.
[power]
from_ns = 31873.496
to_ns = 35345.440
