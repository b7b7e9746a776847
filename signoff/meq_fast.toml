# RELEASE 1.3
# Release 1.1's function, cycle for cycle, as a speed grade: clk at 0.833 ns.
# Its design file names the sources (rtl/ with releases/1.3/rtl in place of
# the files of the same name) and clk's period, which sign-off gives every
# bench run as +period_ns. Power and IR drop are taken in the power window
# measured at that period (signoff/window_fast.toml).
include = ["signoff/meq_fast.limits.toml", "signoff/meq_fast.common.toml", "signoff/window_fast.toml"]

# TARGETS OF RELEASE 1.3
# The hold margin that release 1.1 promised the top, in both modes at FF.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
