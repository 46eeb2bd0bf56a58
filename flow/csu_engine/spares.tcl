source flow/csu_engine/setup.tcl
source flow/common/spares.tcl
open_stage pdn

# SPARE GROUPS
# Placed and fixed on the powered rows before any other cell is placed.
place_spare_groups $spare_kinds $spare_tie $spare_pitch $spare_main_boxes $spare_dense_boxes $spare_reach

save_stage pdn
