include = "signoff/csu_engine.limits.toml"

# Release 1.1 recovers area: the die is at most 90% of release 1.0's 15,807 um2.
[[goal]]
figure = "die_area_um2"
max = 14226
