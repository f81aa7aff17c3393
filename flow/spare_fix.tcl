# METAL-ONLY FIX WITH SPARES (trial procedure, not part of the flow)
# Shows the procedure of the plan's section Spare cells ("A metal-only fix",
# "Spare flop clock") on a routed layout, with a fix that leaves the function
# as it is, so that equivalence still judges it:
#   - gates: one register output net gets two of a group's sg13g2_inv_4 in
#     series ahead of its loads (a double inversion);
#   - flop: the same group's sg13g2_sdfrbpq_1 gets its clock from a leaf net
#     of the free part of its domain's tree with fewer than eight sinks, its
#     reset from the group's tie-high, and its data from the group's mux2 as
#     a hold loop whose select stays on the tie-low. Its output reads nothing
#     else, so the fix adds a register that nothing observes.
# No repair, no fill change, no diode: the cells stay as they were and only
# wires change.
#
# Steps (SPARE_FIX_STEP):
#   find   the eco layout with its extraction (flow/eco_load.tcl), the three
#          corners: chooses the net, the group and the leaf, and writes them
#          to spare_fix.txt
#   apply  the database alone: clears the do-not-touch marks of the spares and
#          tie nets used, reconnects, sets the marks again, removes the wires
#          of the touched nets, routes them again and writes 6_1_fill.odb of
#          the variant eco for 'make do-6_report do-gds'
#   cells  writes every instance's name, master, place, orientation and
#          status of the eco layout to SPARE_FIX_CELLS (compared before and
#          after with cmp: the base layers stand unchanged only when equal)
#   wires  the routed length of every net that the fix touched
#   clock  the typical corner alone, as the clock slew limit is judged there:
#          slew and arrival at every sink of the chosen leaf on the eco
#          layout's own extraction (SPARE_FIX_PLAN names the plan when the
#          layout before the fix is read)
set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
set eco_results $work/results/ihp-sg13g2/suining_tpi/eco
set eco_reports $work/reports/ihp-sg13g2/suining_tpi/eco
set plan_file [expr {[info exists ::env(SPARE_FIX_PLAN)] ? $::env(SPARE_FIX_PLAN) : "$eco_reports/spare_fix.txt"}]
set step $::env(SPARE_FIX_STEP)

proc um {value} { expr {$value / 1000.0} }
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}
# Root and gating of a clock net: up through buffers, inverters and clock
# gates to the first other cell or a port.
proc tree_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list port:[$net getName] $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set gated 1
      set next [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set next [$inst findITerm A]
    } else {
      return [list [$inst getName] $gated]
    }
    set net [$next getNet]
    if {$net eq "NULL"} { return [list [$inst getName] $gated] }
  }
  error "spare fix: clock tree deeper than 64 at [$net getName]"
}

if {$step eq "cells"} {
  read_db $eco_results/6_final.odb
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  set stream [open $::env(SPARE_FIX_CELLS) w]
  puts $stream [join [lsort $lines] \n]
  close $stream
  puts "spare fix: [llength $lines] instances written to $::env(SPARE_FIX_CELLS)"
  exit
}

if {$step eq "wires"} {
  read_db $eco_results/6_final.odb
  set block [ord::get_db_block]
  set stream [open $plan_file]
  set plan [read $stream]
  close $stream
  foreach name [dict get $plan touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "spare fix: no net $name" }
    if {[$net getWire] eq "NULL"} { error "spare fix: net $name is not routed" }
    puts "spare fix: net $name, [llength [$net getITerms]] pins"
  }
  report_wire_length -net [dict get $plan touched] -detailed_route -verbose
  exit
}

if {$step eq "clock"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  define_corners typ
  read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner typ $sram_libs/${macro}_typ_1p20V_25C.lib
  }
  read_db $eco_results/6_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set spef $eco_results/parasitics/after_typ.spef
  if {![file exists $spef]} { error "spare fix: no $spef, run flow/eco_report.tcl first" }
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  set stream [open $plan_file]
  set plan [read $stream]
  close $stream
  set leaf [[ord::get_db_block] findNet [dict get $plan leaf]]
  if {$leaf eq "NULL"} { error "spare fix: no net [dict get $plan leaf]" }
  foreach iterm [$leaf getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "spare fix: typical, %s %s, slew %.1f ps, arrival %.3f ns" [expr {[$iterm isOutputSignal] ? "driver" : "sink"}] $pin \
      [expr {1000 * [get_property [get_pins $pin] slew_max]}] [get_property [get_pins $pin] arrival_max_rise]]
  }
  exit
}

if {$step eq "find"} {
  set ::env(FLOW_VARIANT) eco
  source flow/eco_load.tcl
  read_parasitics $spef_dir after {slow typ fast}
  set block [ord::get_db_block]

  # Groups by name, with their centres (the middle of their cells).
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([^_]+)_} $name -> group]} continue
    dict lappend groups $group $inst
  }
  set centres [dict create]
  dict for {group insts} $groups {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [um [$box xMin]])}]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set x1 [expr {max($x1, [um [$box xMax]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }

  # The net: a register output with one to three loads on standard cells,
  # 1 ns of setup slack at slow or more, its driver 80 to 110 um from its
  # nearest group, so that the legs are of the length that the plan allows
  # for; the first such net by name.
  set chosen ""
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
    set loads [expr {[sinks $net]}]
    if {$loads < 1 || $loads > 3} continue
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {$macro || [$net getBTerms] ne ""} continue
    set place [centre $inst]
    set best ""; set best_distance Inf
    dict for {group centre} $centres {
      set d [distance $place $centre]
      if {$d < $best_distance} { set best $group; set best_distance $d }
    }
    if {$best_distance < 80 || $best_distance > 110} continue
    set pin [$inst getName]/Q
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack < 1.0} continue
    set chosen [list $net $inst $best $best_distance $slack]
    break
  }
  if {$chosen eq ""} { error "spare fix: no register output net fits" }
  lassign $chosen net driver group group_distance slack
  puts [format "spare fix: net %s from %s/Q, %d loads, setup slack %.3f ns at slow; group %s, %.1f um from the driver" \
    [$net getName] [$driver getName] [sinks $net] $slack $group $group_distance]

  # The leaf: a clock net of the free part of the driver's tree, driven by a
  # buffer, with fewer than eight sinks and an arrival at slow within 50 ps
  # of the driver's clock pin, the nearest to the spare flop.
  set flop [$block findInst spare_${group}_flop_0]
  if {$flop eq "NULL"} { error "spare fix: group $group has no flop" }
  set flop_place [centre $flop]
  set clock_net [[$driver findITerm CLK] getNet]
  lassign [tree_root $clock_net] root driver_gated
  set arrival [get_property [get_pins [$driver getName]/CLK] arrival_max_rise]
  puts [format "spare fix: driver clock %s from %s (gated %d), arrival %.3f ns at slow" [$clock_net getName] $root $driver_gated $arrival]
  set leaf ""; set leaf_distance Inf; set leaf_arrival ""
  set free 0
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK"} continue
    set source [driver_of $candidate]
    if {$source eq "NULL" || ![string match sg13g2_buf* [[[$source getInst] getMaster] getName]]} continue
    if {[sinks $candidate] >= 8} continue
    set registers 0
    foreach iterm [$candidate getITerms] {
      if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} continue
    lassign [tree_root $candidate] candidate_root gated
    if {$gated || $candidate_root ne $root} continue
    incr free
    set here [get_property [get_pins [[$source getInst] getName]/X] arrival_max_rise]
    if {abs($here - $arrival) > 0.050} continue
    set d [distance [centre [$source getInst]] $flop_place]
    if {$d < $leaf_distance} { set leaf $candidate; set leaf_distance $d; set leaf_arrival $here }
  }
  if {$leaf eq ""} { error "spare fix: no free leaf of $root within 50 ps" }
  puts [format "spare fix: %d free leaf nets of %s with fewer than eight sinks; leaf %s (%d sinks), buffer %.1f um from the spare flop, arrival %.3f ns" \
    $free $root [$leaf getName] [sinks $leaf] $leaf_distance $leaf_arrival]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "spare fix: leaf sink %s, clock slew %.1f ps, arrival %.3f ns (worst corner)" $pin \
      [expr {1000 * [get_property [get_pins $pin] slew_max]}] [get_property [get_pins $pin] arrival_max_rise]]
  }
  set stream [open $plan_file w]
  puts $stream [list net [$net getName] driver [$driver getName] group $group leaf [$leaf getName] \
    group_distance $group_distance leaf_distance $leaf_distance slack $slack]
  close $stream
  exit
}

# APPLY
read_db $eco_results/6_final.odb
set block [ord::get_db_block]
set stream [open $plan_file]
set plan [string trim [read $stream]]
close $stream
set net [$block findNet [dict get $plan net]]
set group [dict get $plan group]
set leaf [$block findNet [dict get $plan leaf]]
set tie_lo [$block findNet spare_${group}_lo]
foreach {name object} [list net $net leaf $leaf tie_lo $tie_lo] {
  if {$object eq "NULL"} { error "spare fix: no $name in the database" }
}
foreach kind {inv_0 inv_1 mux2_0 flop_0 tiehi} {
  set cell($kind) [$block findInst spare_${group}_$kind]
  if {$cell($kind) eq "NULL"} { error "spare fix: no spare_${group}_$kind" }
}

# The marks stop any edit (plan, review row P5): shown once on the tie net.
set input [$cell(inv_0) findITerm A]
if {[catch {$input disconnect} message]} {
  puts "spare fix: the do-not-touch marks refused the edit as planned: $message"
} elseif {[$input getNet] eq "NULL"} {
  error "spare fix: a do-not-touch mark did not stop the edit"
} else {
  puts "spare fix: the marked pin kept its net without an error"
}
set marked [list $tie_lo]
foreach kind [array names cell] { lappend marked $cell($kind) }
foreach object $marked { $object setDoNotTouch 0 }

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "spare fix: net $name exists" }
  $net setSigType SIGNAL
  return $net
}
set touched [list $net $tie_lo $leaf]

# Gates: net -> inv_0 -> inv_1 -> the net's old loads
set middle [new_net spare_${group}_fix_mid]
set out [new_net spare_${group}_fix_out]
set loads {}
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
foreach iterm $loads { rewire $iterm $out }
rewire [$cell(inv_0) findITerm A] $net
rewire [$cell(inv_0) findITerm Y] $middle
rewire [$cell(inv_1) findITerm A] $middle
rewire [$cell(inv_1) findITerm Y] $out
lappend touched $middle $out

# Flop: clock from the leaf, reset from the tie-high, data from the mux2's
# hold loop (A0 = Q, A1 and S stay on the tie-low)
set high [new_net spare_${group}_hi]
set q [new_net spare_${group}_fix_q]
set d [new_net spare_${group}_fix_d]
rewire [output_of $cell(tiehi)] $high
rewire [$cell(flop_0) findITerm RESET_B] $high
rewire [$cell(flop_0) findITerm CLK] $leaf
rewire [$cell(flop_0) findITerm Q] $q
rewire [$cell(mux2_0) findITerm A0] $q
rewire [$cell(mux2_0) findITerm X] $d
rewire [$cell(flop_0) findITerm D] $d
$leaf setSigType CLOCK
lappend touched $high $q $d

foreach object $marked { $object setDoNotTouch 1 }
foreach changed $touched {
  if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
}
set names {}
foreach changed $touched { lappend names [$changed getName] }
puts "spare fix: [llength $names] nets touched, their wires removed: [join $names {, }]"
global_route -end_incremental -congestion_report_file $eco_reports/congestion_spare_fix.rpt

detailed_route -output_drc $eco_reports/spare_fix_drc.rpt -output_maze $eco_results/maze.log -verbose 1
# No diode may go in: antennas are reported, and a violation stays one.
set antennas [check_antennas -report_file $eco_reports/spare_fix_antennas.log]
puts "spare fix: antenna check returned $antennas"
check_placement -verbose
if {![design_is_routed]} { error "spare fix: the design has unrouted nets" }
write_db $eco_results/6_1_fill.odb
file copy -force $work/results/ihp-sg13g2/suining_tpi/base/6_final.sdc $eco_results/6_1_fill.sdc
set stream [open $plan_file a]
puts $stream [list touched $names]
close $stream
puts "spare fix: written $eco_results/6_1_fill.odb"
