source flow/common/platform.tcl

# CORNERS
# The flow times the slow corner for setup and the fast one for hold. A
# timing view is written in a session of its own corner, since a session
# with several corners gives every view the slow clock-to-output.
if {[info exists view_corner]} {
  set flow_corners [list $view_corner]
} else {
  set flow_corners [list $slow_corner $fast_corner]
}
define_corners {*}$flow_corners

# LIBRARIES
foreach corner $flow_corners {
  foreach lib [concat [corner_libs $corner] $macro_libs [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] { read_lef $lef }
}

# Opens the netlist (stage synth) or an earlier stage's database, with the
# design's functional constraints or the ones given, and the platform's wire
# values.
proc open_stage {stage {sdc ""}} {
  if {$stage eq "synth"} {
    read_physical_libraries
    read_verilog $::build_dir/synth.v
    link_design $::block
  } else {
    read_db $::build_dir/$stage.odb
  }
  if {$sdc eq ""} { set sdc $::sdc_file }
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_layout
  leave_scan_enable_free
}

# The flow leaves scan_en free, so that the shift paths into SI are timed and
# get hold repair. Its own setup is not held to the functional period,
# because it only changes between shift and capture.
proc leave_scan_enable_free {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# The one macro instance at a path of the RTL, such as u_tmpl_a for the SRAM
# inside that wrapper, or u_engine3 for a hardened engine.
proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$name eq $path || [string match "$path.*" $name] || [string match "$path/*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro $path: [llength $found] macros match"
  }
  return [lindex $found 0]
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# EXTRACTED TIMING
# The kit has one set of extraction rules. The SPEF is read into every
# corner of the session, as sign-off times each corner on its own reading.
proc read_extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef_corners $spef
}

proc read_spef_corners {spef} {
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
}

# Reports of a finished layout in folder dir, after its extraction
proc report_final_timing {dir} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/final.electrical.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $dir/final.setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $dir/final.hold_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $dir/final.setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $dir/final.hold.rpt
}

proc report_slack_summary {} {
  report_tns
  report_wns
  report_tns -min
  report_wns -min
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# nothing can be repaired. The check still runs and stops the stage on any
# violation.
proc check_routed_antennas {report stage} {
  set nets [check_antennas -report_file $report]
  if {$nets != 0} { error "$stage: $nets nets break the antenna rules" }
}
