# RELEASE 1.1: COMPACT OUTLINE
# Settings of the engine's compact outline over the flow's own. The core is
# fixed in sites and rows by the outline note (section "Release 1.1: compact
# outline"): 2,212 sites by 424 rows, 119.448 x 114.48 um.
set core_sites 2212
set core_rows 424

# Every SRAM clock buffer gets a strap pair of its own, since the drop at
# these buffers rises with the density.
set sram_clock_straps 1

# PLACEMENT
# The synthesized cells fill about 65% of the core outside the SRAMs, and
# repair adds about 5%.
set place_density 0.74
