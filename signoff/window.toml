# POWER WINDOW
# The steady part of the workload run, where input and read-out overlap:
# from the first output symbol of the first block to the last input bin of
# the last block. The fill block (input only) and the drain block (read-out
# only) are left out. The times are those of the clock edges that sample
# these beats in the locked bench's workload run, as `make power-window`
# prints them (scripts/power_window.sv, bound into the bench from outside):
#   WINDOW first_symbol_ns 32010.468 last_bin_ns 35932.556 symbols 1280 bins 1280
# 3922.088 ns, 4168 cycles of 0.941 ns, about four block periods of 1024.
[power]
from_ns = 32010.468
to_ns = 35932.556
