# PLATFORM
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# THRESHOLD FLAVOURS
# The first flavour gives flops, ties, taps and clock buffers. RVT is read
# only for the driving cell that the constraints name.
set vt_list {LVT SLVT}
set vt_tag [dict create LVT L SLVT SL RVT R]

# CORNERS
set corners {SS TT FF}
set slow_corner SS
set fast_corner FF

proc kit_libs {corner vt} {
  set libs {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {$group ne "SEQ"} { append name .gz }
    lappend libs [file join $::lib_dir $name]
  }
  return $libs
}

proc corner_libs {corner} {
  set libs {}
  foreach vt $::vt_list { lappend libs {*}[kit_libs $corner $vt] }
  lappend libs [file join $::lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
  return $libs
}

set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
  set tag [dict get $vt_tag $vt]
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# MACROS
# Both SRAMs have a typical view only, which serves every corner.
set macro_masters {fakeram_256x64 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]

# CELLS
set primary_tag [dict get $vt_tag [lindex $vt_list 0]]
set tap_master TAPCELL_ASAP7_75t_$primary_tag
set tie_high [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_tag L]
set fill_masters {}
foreach vt $vt_list {
  set tag [dict get $vt_tag $vt]
  foreach stem {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${stem}_ASAP7_75t_$tag
  }
}

# Small cells crowd the pins, DFFHQx4 has no scan twin, falling-edge and
# asynchronous flops, latches and RVT cells are not used in logic.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* *_ASAP7_75t_R}
set dont_use_synth [concat $dont_use_common SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*]
set dont_use_layout [concat $dont_use_common ICG*]

# Scan twins of the plain flops, same drive.
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
