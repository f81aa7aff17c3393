# LATE CLK_SMP SINKS BEHIND A WINDOW DELAY (the ECO stage's skew round, flow/flow.mk)
# flow/cts.tcl delays the leaves that are early on placement estimates by a
# buffer each. Extraction can turn such a leaf into the latest of the tree:
# in run r24 clock_leaf_delay_0_45 drove 0.305 pF, and the pipe-1 gate clone
# behind it clocked u_pipe_1.access_wdata[44] at 3.031 ns against an earliest
# sink at 2.369 ns (func, slow). A clk_smp register whose arrival at slow on
# the eco layout's own extraction lies more than ECO_SKEW_WINDOW after the
# earliest sink has its clock pin, or the clock pin of the gate that clocks
# it, moved to the input net of the window delay ahead of it, which takes
# that delay out of its path. Sinks behind no window delay are listed and
# left. Only wires change apart from those pins.
#
# Two sessions: ECO_SKEW_STEP=find (func mode at slow, where the skew is
# widest) writes the pins to move, and ECO_SKEW_STEP=apply moves them and
# writes eco_repaired.odb for flow/eco_route.tcl, or nothing when there is
# none.
set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
set eco_results $work/results/ihp-sg13g2/suining_tpi/eco
set eco_reports $work/reports/ihp-sg13g2/suining_tpi/eco
set moves_file $eco_reports/clock_skew.txt
set window [expr {[info exists ::env(ECO_SKEW_WINDOW)] ? $::env(ECO_SKEW_WINDOW) : 0.50}]
set step $::env(ECO_SKEW_STEP)

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc is_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]}
}

if {$step eq "find"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  define_corners slow
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner slow $sram_libs/${macro}_slow_1p08V_125C.lib
  }
  read_db $eco_results/6_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set spef $eco_results/parasitics/after_slow.spef
  if {![file exists $spef]} { error "eco skew: no $spef, run flow/eco_report.tcl first" }
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  set block [ord::get_db_block]

  # CLK_SMP SINKS
  # Walk the tree from the clock mux's output through buffers and gates.
  set mux [expr {[info exists ::env(SHIFT_REFERENCE_MUX)] ? $::env(SHIFT_REFERENCE_MUX) : "u_clk_mux_smp.u_cell"}]
  set root [$block findInst $mux]
  if {$root eq "NULL"} { error "eco skew: no clock mux $mux" }
  set queue [list [output_net $root]]
  set seen {}
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$master isBlock] || [is_register $inst]} {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival ne ""} { lappend sinks [list $pin $arrival $inst] }
      } elseif {[is_gate $inst] || [string match sg13g2_buf* [$master getName]]} {
        lappend queue [output_net $inst]
      }
    }
  }
  if {![llength $sinks]} { error "eco skew: no sink found under $mux" }
  set earliest [lindex [lsort -real -index 1 $sinks] 0]
  set latest [lindex [lsort -real -decreasing -index 1 $sinks] 0]
  set bound [expr {[lindex $earliest 1] + $window}]
  puts [format "eco skew: %d clk_smp sinks, earliest %s at %.3f ns, latest %s at %.3f ns, window %.2f ns" \
    [llength $sinks] [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $window]

  # PINS TO MOVE
  set moves {}
  set left 0
  foreach sink $sinks {
    lassign $sink pin arrival inst
    if {$arrival <= $bound} continue
    set clock_iterm [[$block findInst [$inst getName]] findITerm [lindex [split $pin /] end]]
    set moved_iterm $clock_iterm
    set driver [driver_inst [$clock_iterm getNet]]
    if {$driver ne "NULL" && [is_gate $driver]} {
      set moved_iterm [$driver findITerm CLK]
      set driver [driver_inst [$moved_iterm getNet]]
    }
    if {$driver eq "NULL" || !([string match clock_leaf_delay_* [$driver getName]] || [string match clkbuf_leaf_* [$driver getName]])} {
      puts [format "eco skew: NOT MOVED %s at %.3f ns, no leaf buffer or window delay ahead of it" $pin $arrival]
      incr left
      continue
    }
    set target [[input_iterm $driver] getNet]
    set moved [[$moved_iterm getInst] getName]/[[$moved_iterm getMTerm] getName]
    if {![dict exists $moves $moved] || [lindex [dict get $moves $moved] 2] < $arrival} {
      dict set moves $moved [list [$target getName] [$driver getName] $arrival]
    }
    puts [format "eco skew: %s at %.3f ns, %s moves past %s" $pin $arrival $moved [$driver getName]]
  }

  # FANOUT
  # A buffer whose every load moves is removed, which frees its place on the
  # target net. The target nets keep the Liberty fanout limit of 8, so the
  # earliest moves are dropped until each one fits.
  while {1} {
    set loads {}
    set emptied {}
    dict for {moved entry} $moves {
      lassign $entry target_name driver_name
      dict incr loads $target_name
      dict incr emptied $driver_name
    }
    set over ""
    dict for {target_name count} $loads {
      set net [$block findNet $target_name]
      set total [expr {[sink_count $net] + $count}]
      dict for {driver_name taken} $emptied {
        set driver [$block findInst $driver_name]
        if {[[input_iterm $driver] getNet] eq $net && $taken == [sink_count [output_net $driver]]} { incr total -1 }
      }
      if {$total > 8} { set over $target_name }
    }
    if {$over eq ""} break
    set earliest_move ""
    dict for {moved entry} $moves {
      if {[lindex $entry 0] ne $over} continue
      if {$earliest_move eq "" || [lindex $entry 2] < [lindex [dict get $moves $earliest_move] 2]} { set earliest_move $moved }
    }
    puts [format "eco skew: NOT MOVED %s, %s would exceed a fanout of 8" $earliest_move $over]
    dict unset moves $earliest_move
    incr left
  }
  set stream [open $moves_file w]
  dict for {moved entry} $moves {
    puts $stream "$moved [lindex $entry 0] [lindex $entry 1]"
  }
  close $stream
  puts "eco skew: [dict size $moves] clock pins to move, $left late sinks left"
  exit
}

# APPLY
read_db $eco_results/6_final.odb
set block [ord::get_db_block]
set stream [open $moves_file]
set lines [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
close $stream
file delete -force $eco_results/eco_repaired.odb
if {![llength $lines]} {
  puts "eco skew: no clock pin to move, the layout stays as it is"
  exit
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set touched {}
foreach line $lines {
  lassign [split $line " "] pin target_name delay_name
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco skew: no cell for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set target [$block findNet $target_name]
  if {$target eq "NULL"} { error "eco skew: no net $target_name" }
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  puts "eco skew: $pin moved from [$net getName] to $target_name, past $delay_name"
  foreach changed [list $net $target] {
    if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
    lappend touched [$changed getName]
  }
}

# EMPTIED BUFFERS
foreach line $lines {
  set delay_name [lindex [split $line " "] 2]
  set buffer [$block findInst $delay_name]
  if {$buffer eq "NULL"} continue
  set output [output_net $buffer]
  if {$output ne "NULL" && [sink_count $output] == 0} {
    set input [[input_iterm $buffer] getNet]
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
    puts "eco skew: $delay_name removed with its net [$output getName], no load left"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
puts "eco skew: [llength [lsort -unique $touched]] nets touched, their wires removed"
global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco_skew.rpt
write_db $eco_results/eco_repaired.odb
