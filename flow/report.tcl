set results build/flow/results/ihp-sg13g2/suining_tpi/base
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [glob $sram_libs/*_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
foreach lib [glob $sram_libs/*_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $lib
}
read_db $results/$stage.odb
read_sdc constraints/flow.sdc
source flow/set_rc.tcl
estimate_parasitics -placement

# TIMING
# Ideal clocks until the tree is built; derates and uncertainty come from the SDC.
puts "TIMING $stage"
foreach group {clk_smp clk_sys pclk scan_clk asynchronous {path delay}} {
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner -sort_by_slack]
    if {[llength $paths]} {
      puts [format "  %-13s %s %-5s %8.3f ns" $group [expr {$side eq "max" ? "setup" : "hold "}] $corner \
        [get_property [lindex $paths 0] slack]]
    }
  }
}
puts [format "  setup WNS %.3f ns, TNS %.3f ns at slow" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "  hold WNS %.3f ns at fast, %.3f ns at slow" [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3

# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $cell_area}]
  }
  incr cells
  set area [expr {$area + $cell_area}]
}
puts [format "SIZE %d cells, %.0f um2; without buffers %d cells, %.0f um2" \
  $cells $area [expr {$cells - $buffers}] [expr {$area - $buffer_area}]]
