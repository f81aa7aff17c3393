# PORT HOLD AT THE FAST CORNER, ONE MODE AND ONE CORNER LOADED
# The repair session of flow/eco.tcl loads three corners and the flow's union
# of the modes, and reads the SDC before the parasitics. A port delay that
# counts from the mean clock arrival (at_mean_arrival) takes its reference pin
# when the SDC is read, so there it is chosen on arrivals without wire and for
# three corners at once. Sign-off reads one mode at one corner with its
# extraction. On the ECO of r13 the two pins differed by about 0.2 ns in
# shift mode at fast (u_pipe_0.access_wdata[33] against u_pipe_1.u_correct's
# assembly[25]), so the repair session saw +0.18 ns of hold at pwdata[5] where
# sign-off found -0.016 ns. This session loads the fast corner, reads the
# parasitics and only then the SDC of one sign-off mode (ECO_MODE), which gave
# sign-off's -0.02 ns there, and delays each data pin whose hold from an input
# port stays under the margin. It runs as a child of flow/eco.tcl on its
# eco_repaired.odb, once for each mode, and writes the database back. Delay
# cells go in at the endpoint's data pin only, so no other path changes, and
# only where the setup slack at fast leaves the reserve below.
set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
if {![info exists ::env(ECO_MODE)] || $::env(ECO_MODE) ni {func shift}} { error "eco hold: ECO_MODE must be func or shift" }
set mode $::env(ECO_MODE)
set eco_results $work/results/ihp-sg13g2/suining_tpi/eco
set eco_reports $work/reports/ihp-sg13g2/suining_tpi/eco
set database $eco_results/eco_repaired.odb
set spef $eco_results/parasitics/before_fast.spef
foreach file [list $database $spef constraints/$mode.sdc] {
  if {![file exists $file]} { error "eco hold: no $file" }
}
set started [clock seconds]

# DESIGN AT FAST
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners fast
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner fast $sram_libs/${macro}_fast_1p32V_m55C.lib
}
read_db $database
source flow/set_rc.tcl

# PARASITICS, THEN CONSTRAINTS
# Nets that the repair session made are estimated from placement; all others
# keep the base variant's extraction (divider | as in flow/eco_load.tcl). The
# SDC is read on one thread, as there.
proc read_parasitics {} {
  estimate_parasitics -placement
  sta::set_path_divider |
  read_spef -corner fast $::spef
  sta::set_path_divider /
}
read_parasitics
set ::clock_tree_built 1
set threads [sta::thread_count]
sta::set_thread_count 1
read_sdc constraints/$mode.sdc
sta::set_thread_count $threads
puts [format "eco hold: %s, %s at fast, loaded in %d s" $database constraints/$mode.sdc [expr {[clock seconds] - $started}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The paths here are timed on their own extraction, as in sign-off, so the
# margin covers only the SDC-read order and the placement estimate of the
# delay cell's nets. A delay cell adds about 0.35 ns at slow, which the
# reserve keeps off paths with little setup slack in this mode.
set margin 0.05
set setup_reserve 2.0
set delay_cell sg13g2_dlygate4sd3_1
# A sg13g2_dlygate4sd3_1 into one flop input gives about 0.23 ns at fast.
set cell_step 0.2

set step_start [clock seconds]
proc step_done {name} {
  puts [format "eco hold: %s %-30s %5d s" $::mode $name [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

# STARTING POINT
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# INCREMENTAL GLOBAL ROUTE, as in flow/eco.tcl
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

step_done "global route opened"

# ENDPOINTS
# Hold checks from input ports under the margin, at their data pins
proc port_hold_misses {margin} {
  set misses [dict create]
  foreach end [sta::find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $margin -corner fast] {
    if {![$end is_check]} continue
    set pin [$end pin]
    set name [sta::get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
      dict set misses $name [list $pin $slack]
    }
  }
  return $misses
}
proc setup_slack {pin} {
  set worst 1e9
  foreach end [sta::find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 -corner fast] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

set inserted 0
set skipped {}
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd min
  set misses [port_hold_misses $margin]
  puts "eco hold: round $round, [dict size $misses] port endpoints under $margin ns of hold at fast"
  if {![dict size $misses]} break
  set changed 0
  dict for {name entry} $misses {
    lassign $entry pin slack
    set setup [setup_slack $pin]
    if {$setup < $setup_reserve} {
      if {$name ni $skipped} { lappend skipped $name }
      puts [format "eco hold:   %s hold %+.3f ns left, setup %+.3f ns at fast under the reserve" $name $slack $setup]
      continue
    }
    set count [expr {int(ceil(($margin - $slack) / $cell_step))}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      set base [string cat eco_port_hold_ [regsub -all {[^A-Za-z0-9_]} $name _] _$round _$i]
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location -buffer_name $base -net_name ${base}_net
      incr inserted
    }
    puts [format "eco hold:   %s hold %+.3f ns, setup %+.3f ns at fast, %d delay cells" $name $slack $setup $count]
    incr changed
  }
  if {!$changed} break
  read_parasitics
}
sta::worst_slack_cmd min
set left [port_hold_misses 0.0]
puts "eco hold: $inserted delay cells inserted, [llength $skipped] endpoints left for their setup, [dict size $left] port endpoints under 0 ns at fast"
step_done "port hold"

# LEGALIZATION, unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before_cells [$inst getName]] ne $now} { set changed 1 }
  }
  if {!$changed} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco hold: [llength $touched] nets touched, their wires removed"
set stream [open $eco_reports/touched_nets.txt a]
if {[llength $touched]} { puts $stream [join $touched \n] }
close $stream
global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco_hold_$mode.rpt
write_db $database
step_done "global route closed"
