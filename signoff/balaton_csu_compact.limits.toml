include = "signoff/balaton_csu.limits.toml"

# Release 1.1 recovers area: the die is at most 90% of release 1.0's 151,111 um2.
[[goal]]
figure = "die_area_um2"
max = 136000
