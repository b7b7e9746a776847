# Release 1.0's final layout, with power and IR drop taken in the power
# window, for the integration notes (runs/11). Release 1.0's own bench gives
# the same window as the locked one: make power-window's probe prints the
# same two times on it.
include = ["signoff/meq.toml", "signoff/window.toml"]
name = "meq-window"
