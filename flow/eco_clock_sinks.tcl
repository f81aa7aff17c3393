# CLOCK SINKS ON LONG TREE NETS (the ECO stage's last round, flow/flow.mk)
# The tree builder hangs some registers directly on a net of its last level,
# whose buffer the legalizer may have moved hundreds of um away from its loads
# (run r20: u_history.read_data[121] at 667 um, 161.8 ps of clock slew at
# typical against 150 ps). A sink whose clock slew at typical reaches
# ECO_CLOCK_SHARE of the limit on the eco layout's own extraction moves to the
# net of the nearest clock buffer on the same net that has fewer than eight
# sinks before it, so it joins the leaf level of its own branch. Only wires change apart
# from that pin. Registers only: the SRAM clock pins are driven by their own
# chains (flow/cts.tcl), which have no leaf buffer to move to.
#
# Two sessions: ECO_CLOCK_STEP=find (the typical corner alone, since the limit
# is judged there) writes the sinks to move, and ECO_CLOCK_STEP=apply moves
# them and writes eco_repaired.odb for flow/eco_route.tcl, or nothing when
# there is none.
set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
set eco_results $work/results/ihp-sg13g2/suining_tpi/eco
set eco_reports $work/reports/ihp-sg13g2/suining_tpi/eco
set moves_file $eco_reports/clock_sinks.txt
set limit 0.150
set share [expr {[info exists ::env(ECO_CLOCK_SHARE)] ? $::env(ECO_CLOCK_SHARE) : 0.9}]
set step $::env(ECO_CLOCK_STEP)

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

if {$step eq "find"} {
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
  if {![file exists $spef]} { error "eco clock: no $spef, run flow/eco_report.tcl first" }
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  set block [ord::get_db_block]
  set stream [open $moves_file w]
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew < $share * $limit} continue
      puts $stream "$name [$net getName] $slew"
      puts [format "eco clock: %s on %s, %.1f ps at typical" $name [$net getName] [expr {$slew * 1000}]]
      incr found
    }
  }
  close $stream
  puts "eco clock: $found sinks at [expr {round($share * 100)}]% of the clock slew limit or more"
  exit
}

# APPLY
read_db $eco_results/6_final.odb
set block [ord::get_db_block]
set stream [open $moves_file]
set lines [split [string trim [read $stream]] \n]
close $stream
file delete -force $eco_results/eco_repaired.odb
if {![llength [lsearch -all -inline -not $lines {}]]} {
  puts "eco clock: no sink to move, the layout stays as it is"
  exit
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set touched {}
foreach line $lines {
  if {$line eq ""} continue
  set pin [lindex [split $line " "] 0]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco clock: no cell for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  lassign [location $inst] sx sy
  set best ""
  set best_distance Inf
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set buffer [$load getInst]
    if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
    set output ""
    foreach candidate [$buffer getITerms] {
      if {[$candidate isOutputSignal]} { set output [$candidate getNet] }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK" || [sink_count $output] >= 8} continue
    lassign [location $buffer] bx by
    set distance [expr {abs($bx - $sx) + abs($by - $sy)}]
    if {$distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # Left as it is; sign-off's clock slew item still judges the pin.
    puts "eco clock: NOT MOVED $pin, no leaf buffer with room on [$net getName]"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "eco clock: %s moved from %s to %s, %.1f um away" $pin [$net getName] [$best getName] $best_distance]
  foreach changed [list $net $best] {
    if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
    lappend touched [$changed getName]
  }
}
if {![llength $touched]} {
  puts "eco clock: no sink could move, the layout stays as it is"
  exit
}
puts "eco clock: [llength [lsort -unique $touched]] nets touched, their wires removed"
global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco_clock.rpt
write_db $eco_results/eco_repaired.odb
