set block csu_engine
set build_dir build/csu_engine
set sdc_file constraints/csu_engine_func.sdc

# No hardened blocks inside the engine
set block_lefs {}
set block_libs [dict create SS {} TT {} FF {}]

# FLOORPLAN
set utilization 0.56
set aspect 0.95                   ;# core height over width
set core_margin 1.08              ;# die edge to core, four rows
set pin_halo 3.0                  ;# hold buffer room at each SRAM pin edge
set macro_gap 1.0                 ;# copy B to the norm table above it

# PLACEMENT
set place_density 0.65

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

source flow/common/setup.tcl
