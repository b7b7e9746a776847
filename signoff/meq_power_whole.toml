# Release 1.2 over the whole workload run, as releases 1.0 and 1.1 were
# measured: its power must be no higher than release 1.1's, 56.4888 mW in
# release 1.1's sign-off of the whole run (runs/signoff.csv, runs/09).
include = ["signoff/meq.limits.toml", "signoff/meq_power.common.toml"]
name = "meq_power-whole"

[[goal]]
figure = "power_mw"
max = 56.4888
