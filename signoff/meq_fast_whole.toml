# Release 1.3 over the whole workload run at 0.833 ns, as the other releases
# are measured. It has no power target.
include = ["signoff/meq_fast.limits.toml", "signoff/meq_fast.common.toml"]
name = "meq_fast-whole"
