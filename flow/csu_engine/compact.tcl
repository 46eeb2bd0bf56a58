# RELEASE 1.1: COMPACT OUTLINE
# Settings of the engine's compact outline over the flow's own. The core is
# fixed in sites and rows by the outline note (section "Release 1.1: compact
# outline"): 2,212 sites by 424 rows, 119.448 x 114.48 um.
set core_sites 2212
set core_rows 424

# Every row end beside an SRAM that the grid leaves more than a micron from
# its straps gets a pair of its own. The strong SRAM clock buffers stand at
# these ends, and the drop there rises with the density.
set row_end_straps 1

# CLOCK
# The drivers of the nets that feed the SRAM clock buffers are the strongest
# tree buffer, for 60 ps of slew at those inputs at SS as well as at TT.
set sram_feed_cell BUFx12f_ASAP7_75t_

# PLACEMENT
# The synthesized cells fill about 65% of the core outside the SRAMs, and
# repair adds about 5%.
set place_density 0.74
