# A FURTHER ECO ROUND ON THE EXTRACTED ECO LAYOUT
# The detailed route of an ECO round reroutes nets that the round did not
# touch, so a pin can cross its limit after the round has judged it (r14:
# u_history.read_data[144]/Q at 312 fF against 300 fF). This round reads the
# eco variant with the parasitics extracted from it (figures "after", from
# flow/eco_report.tcl), buffers every pin at 90% of its slew or capacitance
# limit or more by the rules of the first round (flow/eco_buffers.tcl), and
# repairs only the setup and hold that the new buffers break. It writes
# eco_repaired.odb for flow/eco_route.tcl, or nothing when no pin is at that
# share; the make recipe then stops the rounds.
set ::env(FLOW_VARIANT) eco
source flow/eco_load.tcl
source flow/eco_buffers.tcl
set block [ord::get_db_block]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 2}]

set step_start [clock seconds]
proc step_done {name} {
  puts [format "eco round %s: %-30s %5d s" $::round $name [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

# STARTING POINT, as in flow/eco.tcl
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

# PINS AT THEIR LIMIT SHARE
# Every net is first estimated from placement and then given its extracted
# values, so that a net that an edit below changes is estimated again by the
# resizer while all others keep their extraction.
estimate_parasitics -placement
read_parasitics $spef_dir $figures [dict keys $corner_files]
set limit_pins [eco_limit_pins [dict keys $corner_files] $eco_limit_share $eco_reports/eco_limits_$round.rpt]
set at_macro [dict create]
set at_driver [dict create]
set left [eco_sort_pins $limit_pins at_macro at_driver]
foreach name $left { puts "eco round $round: left at its limit share: $name" }
puts "eco round $round: [dict size $limit_pins] pins at [expr {round($eco_limit_share * 100)}]% of a limit or more,\
  [dict size $at_macro] macro pins and [dict size $at_driver] drivers to buffer"
step_done "pins at their limit share"
if {[dict size $at_macro] + [dict size $at_driver] == 0} {
  puts "eco round $round: nothing to buffer, the layout stays as it is"
  exit
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# INCREMENTAL GLOBAL ROUTE, with the adjustments of flow/grt.tcl
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# BUFFERS
dict for {name pin} $at_macro { eco_buffer_macro_pin $name $pin }
dict for {name pin} $at_driver { eco_buffer_driver $name $pin }
remove_fillers
step_done "buffers"

# REPAIR OF WHAT THE BUFFERS BROKE
# Clock nets stay out. The hold margin is that of flow/eco_hold.tcl, since
# all but the new nets are timed on their own extraction here.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  lappend kept $net
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
puts [format "eco round %s: setup %.3f ns, hold %.3f ns before the buffers; %.3f ns and %.3f ns with them" $round \
  $setup_before $hold_before [sta::worst_slack -max] [sta::worst_slack -min]]
repair_timing -setup -setup_margin 0 -skip_buffer_removal -match_cell_footprint -verbose
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
puts "eco round $round: [expr {[llength [$block getInsts]] - $cells}] hold cells added"
foreach net $kept { $net setDoNotTouch 0 }
foreach corner [dict keys $corner_files] {
  puts [format "eco round %s: %-4s setup %.3f ns, hold %.3f ns after repair" $round $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
step_done "repair"

# LEGALIZATION, only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
step_done "legalization"

# TOUCHED NETS, as in flow/eco.tcl
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    if {![dict exists $before_cells [$inst getName]]} { set changed 1; break }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before_cells [$inst getName]] ne $now} { set changed 1 }
  }
  if {!$changed} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco round $round: [llength $touched] nets touched, their wires removed"
set stream [open $eco_reports/touched_nets_$round.txt w]
puts $stream [join $touched \n]
close $stream
global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco_$round.rpt
write_db $eco_results/eco_repaired.odb
step_done "global route closed"
