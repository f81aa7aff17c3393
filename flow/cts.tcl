# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the tree, so read the SDC again
# before timing repair. SDC_FILE is unset by this stage, hence FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM takes its clock from a chain of buffers that starts on an early net
# of the free (ungated) register tree and ends beside the macro. The number of
# buffers is set so that the macro leads the registers' mean at the slow
# corner by SRAM_CLOCK_LEAD.
proc clock_arrival_at {pin_name clock} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set key [list $clock slow rise]
  set found [::clock_arrival::edges $vertex rise max]
  if {![dict exists $found $key]} { error "cts: $clock does not reach $pin_name" }
  return [sta::time_sta_ui [dict get $found $key]]
}

proc build_chain {block master name tap x y length} {
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} { set tap_box [[$iterm getInst] getBBox] }
  }
  set net $tap
  set x0 [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
  set y0 [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
  # The first buffer stands at the tap, so the tree net sees one pin and no wire.
  for {set stage 1} {$stage <= $length} {incr stage} {
    set share [expr {$length == 1 ? 0.0 : double($stage - 1) / ($length - 1)}]
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
    $buffer setLocation [expr {round($x0 + ($x - $x0) * $share)}] [expr {round($y0 + ($y - $y0) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  return $net
}

proc remove_chain {block name length} {
  for {set stage 1} {$stage <= $length} {incr stage} {
    odb::dbInst_destroy [$block findInst "${name}_$stage"]
    odb::dbNet_destroy [$block findNet "${name}_$stage"]
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock $::env(SRAM_CLOCK)
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set registers_mean [mean_clock_arrival $clock slow]
set target [expr {$registers_mean - $::env(SRAM_CLOCK_LEAD)}]

# Tree nets 0.15 ns or more ahead of the target
set root [$block findNet [lindex $::sram_clock_pins 0 2]]
set taps {}
set frontier [list $root]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$inst findITerm A] ne $iterm || [$output getNet] eq "NULL"} continue
      lappend next [$output getNet]
      set arrival [clock_arrival_at "[$inst getName]/X" $clock]
      if {$arrival > $target - 0.15} continue
      set box [$inst getBBox]
      lappend taps [list [$output getNet] $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set frontier $next
}
puts [format "cts: registers' mean %s arrival %.3f ns at slow, SRAM target %.3f ns, %d tree nets to tap" \
  $clock $registers_mean $target [llength $taps]]

set macros [dict create]
foreach entry $::sram_clock_pins {
  dict lappend macros [lindex $entry 0] [lindex $entry 1]
}

set chains [dict create]
dict for {name pins} $macros {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMin] - 5 * $dbu}]
  # A chain stage is taken as 0.22 ns, with at most 300 um of wire.
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set shortest [expr {max(1, int(ceil($distance / 300.0)))}]
    set stages [expr {max($shortest, round(($target - $arrival) / 0.22))}]
    set score [expr {abs($arrival + 0.22 * $stages - $target) + 0.0001 * $distance}]
    if {$best eq "" || $score < [lindex $best 2]} { set best [list $net $stages $score] }
  }
  if {$best eq ""} { error "cts: no early tree net with a free load for $name" }
  lassign $best tap length
  set chain "sram_clock_[string map {/ _ . _} $name]"
  set last [build_chain $block $buffer_master $chain $tap $x $y $length]
  foreach pin $pins { [$inst findITerm $pin] connect $last }
  dict set chains $name [list $tap $x $y $length $chain]
}

# Three rounds add buffers where a macro is early and take them away where it
# is late. The fourth only measures.
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set registers_mean [mean_clock_arrival $clock slow]
  set target [expr {$registers_mean - $::env(SRAM_CLOCK_LEAD)}]
  set changed 0
  dict for {name chain} $chains {
    lassign $chain tap x y length chain_name
    set pins [dict get $macros $name]
    set arrival [clock_arrival_at "$name/[lindex $pins 0]" $clock]
    set error [expr {$arrival - $target}]
    set step [expr {round(-$error / 0.22)}]
    puts [format "cts: round %d %-28s %-11s from %-34s %d buffers, %.3f ns, %.3f ns ahead" $round $name \
      [join $pins ,] [$tap getName] $length $arrival [expr {$registers_mean - $arrival}]]
    if {$round == 3 || abs($error) <= 0.08 || $step == 0 || $length == 1 && $step < 0} continue
    set inst [$block findInst $name]
    foreach pin $pins { [$inst findITerm $pin] disconnect }
    remove_chain $block $chain_name $length
    set length [expr {max(1, $length + $step)}]
    set last [build_chain $block $buffer_master $chain_name $tap $x $y $length]
    foreach pin $pins { [$inst findITerm $pin] connect $last }
    dict set chains $name [list $tap $x $y $length $chain_name]
    set changed 1
  }
  if {!$changed} break
}

# TIMING REPAIR
# Setup and hold at both corners, with the hold margin of the config.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
