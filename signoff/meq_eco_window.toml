# Release 1.1's final layout, with power and IR drop taken in the power
# window: the baseline of release 1.2's power target (runs/10).
include = ["signoff/meq_eco.toml", "signoff/window.toml"]
name = "meq_eco-window"
