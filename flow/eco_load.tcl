set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results $work/results/ihp-sg13g2/suining_tpi/$variant
set eco_results $work/results/ihp-sg13g2/suining_tpi/eco
set eco_logs $work/logs/ihp-sg13g2/suining_tpi/eco
set eco_reports $work/reports/ihp-sg13g2/suining_tpi/eco
set spef_dir $eco_results/parasitics
set figures [expr {$variant eq "eco" ? "after" : "before"}]
file mkdir $eco_results $eco_logs $eco_reports $spef_dir
set started [clock seconds]

# DESIGN
# The three corners share one session, as in the flow's repair. Sign-off
# scales the extracted capacitance by corner, so each corner keeps its factor.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C 1.12}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C 1}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C 0.88}
}
define_corners {*}[dict keys $corner_files]
dict for {corner files} $corner_files {
  lassign $files cell_lib sram_suffix
  read_liberty -corner $corner $platform/lib/$cell_lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $sram_libs/${macro}_${sram_suffix}.lib
  }
}
read_db $results/6_final.odb

# With three corners, the SDC's mean-arrival searches corrupt the Tcl
# interpreter when the timer runs on several threads, so the SDC is read on one.
set ::clock_tree_built 1
set threads [sta::thread_count]
sta::set_thread_count 1
read_sdc constraints/flow.sdc
sta::set_thread_count $threads
source flow/set_rc.tcl
puts [format "eco: %s loaded in %d s" $results/6_final.odb [expr {[clock seconds] - $started}]]

# Sign-off's SPEF names flat instances with a slash in them, so the divider
# is | while reading.
proc read_parasitics {spef_dir figures corners} {
  foreach corner $corners {
    set spef $spef_dir/${figures}_$corner.spef
    if {![file exists $spef]} { error "eco: no $spef, run flow/eco_report.tcl first" }
    sta::set_path_divider |
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
