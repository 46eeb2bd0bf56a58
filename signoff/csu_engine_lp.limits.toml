include = "signoff/csu_engine_compact.limits.toml"

# Release 1.2 recovers power: at most 80% of release 1.1's 42.85 mW at TT on the workload.
[[goal]]
figure = "power_mw"
max = 34.0
