include = "signoff/balaton_csu_compact.limits.toml"

# Release 1.2 recovers power: at most 80% of release 1.1's 350.75 mW at TT on the workload.
[[goal]]
figure = "power_mw"
max = 280
