set odb $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# LIBRARIES
# One corner a session, since with several corners loaded a fast model takes
# the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} { error "views: no corner $corner" }
foreach file [list $odb $spef constraints/$mode.sdc] {
  if {![file exists $file]} { error "views: no $file" }
}
lassign [dict get $corner_files $corner] cell_lib sram_suffix
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner $corner $sram_libs/${macro}_${sram_suffix}.lib
}
read_db $odb

# PARASITICS
# The extraction names nets with '|' as divider, so '/' in a net name stays a
# plain character while the file is read.
proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $spef

# CONSTRAINTS
# write_timing_model counts a clock port's driving cell into every arc, and the
# chip drives the clock pins with its own tree, so the clock ports get none
# while the model is written. The left-out drives are kept in
# ::clock_port_drives, so that the arrivals for the views' SDC are measured
# with them, as sign-off measures its own.
set ::clock_port_drives {}
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
  }
  set kept {}
  set left {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_sources} { lappend kept $port } else { lappend left $port }
  }
  if {[llength $kept]} { sdc_driving_cell {*}[lrange $args 0 end-1] $kept }
  if {[llength $left]} { lappend ::clock_port_drives [concat [lrange $args 0 end-1] [list $left]] }
}
# A model arc counts from the pin, whatever clock launches the data there. The
# SDC budgets scan_in against clk_smp in func mode, and its hold false paths
# between two clocks then leave flat timing no hold path to the first flops of
# chains on clk_sys or pclk, while the model keeps the arc. The flat timing of
# the views check (VIEWS_FLAT) therefore leaves out the hold false paths whose
# ends are all clocks; false paths on ports and pins stay.
set ::crossing_holds_left_out 0
if {[info exists ::env(VIEWS_FLAT)]} {
  rename set_false_path sdc_false_path
  proc set_false_path {args} {
    set from [lsearch -exact $args -from]
    set to [lsearch -exact $args -to]
    if {"-hold" in $args && "-setup" ni $args && $from >= 0 && $to >= 0 && [llength $args] == 5} {
      set ends [concat [lindex $args $from+1] [lindex $args $to+1]]
      if {[llength $ends] && [llength [lsearch -all -inline -not [lmap end $ends { expr {[sta::is_object $end] && [sta::object_type $end] eq "Clock"} }] 1]] == 0} {
        incr ::crossing_holds_left_out
        return
      }
    }
    sdc_false_path {*}$args
  }
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
if {[info exists ::env(VIEWS_FLAT)]} {
  rename set_false_path {}
  rename sdc_false_path set_false_path
  puts "views: $::crossing_holds_left_out hold false paths between clocks left out of flat timing"
}

foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set by the SDC is timed on stale reduced nets until the parasitics
# are read again.
read_parasitics $spef
