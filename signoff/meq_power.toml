# RELEASE 1.2
# Release 1.1's function laid out anew, with less logic power while
# streaming, signed off on its own synthesis. Power and IR drop are taken in
# the power window (signoff/window.toml).
include = ["signoff/meq.limits.toml", "signoff/meq_power.common.toml", "signoff/window.toml"]

# TARGETS OF RELEASE 1.2
# Logic power in the window at least 10% below release 1.1's, measured in
# the same window on release 1.1's final layout by signoff/meq_eco_window.toml
# (runs/10): 82.198 - 52.006 = 30.192 mW, so at most 0.9 x 30.192 = 27.17.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.17

# The hold margin that release 1.1 promised the top, in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
