# DESIGN
# The routed base database, with the parasitics that flow/eco_report.tcl
# extracted from it
set ::env(FLOW_VARIANT) base
source flow/eco_load.tcl
set block [ord::get_db_block]

set step_start [clock seconds]
proc step_done {name} {
  puts [format "eco: %-34s %5d s" $name [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

# STARTING POINT
# Masters and places of every cell, and the pins of every signal net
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

# INCREMENTAL GLOBAL ROUTE
# Opened ahead of the first edit, so that every new or changed net gets a
# guide (nets made before it were left without one and stayed unrouted).
# The layer adjustments are those of flow/grt.tcl, so that the new guides
# leave Metal2 to pin access as the first route did.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# BUFFERS ON THE EXTRACTED TIMING
# Repair sees a changed net through a placement estimate, which fell short
# of the routed wire by up to 0.4 ns on the SRAM enable paths, so the worst
# stages are buffered here on the extracted values (flow/eco_buffers.tcl).
# A macro pin at 90% of its slew or capacitance limit or more, at any corner,
# gets a buffer just outside the macro. The weak driver of a net at that
# share, or of a long net (over 60 fF and 0.5 ns) on a failing setup path,
# gets a sg13g2_buf_8 beside it.
source flow/eco_buffers.tcl
read_parasitics $spef_dir $figures [dict keys $corner_files]
set at_macro [dict create]
set at_driver [dict create]
set limit_pins [eco_limit_pins [dict keys $corner_files] $eco_limit_share $eco_reports/eco_limits_1.rpt]
foreach name [eco_sort_pins $limit_pins at_macro at_driver] { puts "eco: left at its limit share: $name" }
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
  -fields {capacitance} -digits 4 > $eco_reports/eco_setup_paths.rpt
set stream [open $eco_reports/eco_setup_paths.rpt]
foreach line [split [read $stream] \n] {
  if {![regexp {^\s+(\S+)\s+(\S+)\s+\S+\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> cap delay name cell]} continue
  if {![string is double $cap] || $cap < 0.06 || $delay < 0.5 || $cell in $eco_strong} continue
  set pin [sta::find_pin $name]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  if {[[sta::sta_to_db_net [$pin net]] getSigType] ne "CLOCK"} { dict set at_driver $name $pin }
}
close $stream
dict for {name pin} $at_macro { eco_buffer_macro_pin $name $pin }
dict for {name pin} $at_driver { eco_buffer_driver $name $pin }
puts "eco: [dict size $at_macro] macro pins and [dict size $at_driver] drivers buffered on the extracted timing"
step_done "buffers on the extracted timing"

# CLOCK GATE LOADS
# A scan lockup latch on a gated clock makes the gate's ninth load. Loads
# beyond eight move to a copy of the gate beside it, lockup latches first.
set gate_limit 8
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set latch [string match sg13g2_dl* [[[$iterm getInst] getMaster] getName]]
    lappend loads [list [expr {!$latch}] [[$iterm getInst] getName] $iterm]
  }
  if {[llength $loads] <= $gate_limit} continue
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_eco"]
  $copy setLocation {*}[$gate getLocation]
  $copy setOrient [$gate getOrient]
  $copy setPlacementStatus PLACED
  foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set copy_net [odb::dbNet_create $block "[$output getName]_eco"]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  set moved [lrange [lsort -integer -index 0 [lsort -index 1 $loads]] 0 end-$gate_limit]
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "eco: [$gate getName] drove [llength $loads] loads, [llength $moved] moved to [$copy getName]"
}
step_done "clock gate loads"

# PARASITICS FOR REPAIR
# Repaired nets are estimated from placement, all others keep the extracted
# values. The estimate must follow the last edit, or repair stops (EST-0104).
remove_fillers
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  lappend kept $net
}
puts "eco: [llength $kept] clock nets kept out of repair"
estimate_parasitics -placement
read_parasitics $spef_dir $figures [dict keys $corner_files]
puts [format "eco: slow setup %.3f ns, hold %.3f ns on the extracted parasitics" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow]]
step_done "fill removed, parasitics"

# REPAIR
# Buffer removal merges nets, and the global router then stops (GRT-0703)
# on routes that it read back from the guides. Hold keeps 0.15 ns beyond
# the SDC's own uncertainty. New and changed nets are timed on placement
# estimates until they are routed, and on r11 a hold repaired to +0.05 ns
# came out at -0.106 ns once extracted, at an SRAM data pin whose hold time
# grows as its input slew falls.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
step_done "repair_design"
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -match_cell_footprint -verbose
step_done "repair_timing -setup"
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.15 -match_cell_footprint -verbose
set hold_cells [expr {[llength [$block getInsts]] - $cells}]
step_done "repair_timing -hold"
foreach net $kept { $net setDoNotTouch 0 }

# CHANGES
set added [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name cell} $before_cells {
  if {![string match sg13g2_fill_* [lindex $cell 0]] && [$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: cells added, by master"
dict for {master count} [lsort -stride 2 -index 0 $added] { puts [format "  %-24s %5d" $master $count] }
puts "eco: $hold_cells hold cells added, $resized cells resized, $removed removed"

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set unchanged [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    dict set unchanged $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $unchanged [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
step_done "legalization"

# TOUCHED NETS
# A net loses its wires where a pin came or went, or its cell moved or
# changed master.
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
  lappend touched [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets touched, their wires removed"

set stream [open $eco_reports/touched_nets.txt w]
puts $stream [join $touched \n]
close $stream
global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco.rpt
write_db $eco_results/eco_repaired.odb
step_done "global route closed"


# PORT HOLD AT THE FAST CORNER
# A session for each sign-off mode with the fast corner alone and the SDC read
# after the parasitics, so that port delays count from the reference pin that
# sign-off takes (flow/eco_hold.tcl). Each edits eco_repaired.odb in place,
# and a failure fails this session.
foreach mode {func shift} {
  set child [list openroad -exit -no_splash -threads [sta::thread_count] flow/eco_hold.tcl]
  puts "eco: ECO_MODE=$mode [join $child]"
  set ::env(ECO_MODE) $mode
  exec {*}$child >@ stdout 2>@ stderr
  step_done "port hold at fast, $mode"
}
