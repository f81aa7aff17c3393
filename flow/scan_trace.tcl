set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "4_cts"}]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results $work/results/ihp-sg13g2/suining_tpi/$variant
set chain_count 8

read_db $results/$stage.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_tree_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_*lgcp* { set input CLK }
      sg13g2_mux2* { set input A0 }
      default { set input A }
    }
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return [$inst getName] }
    set net [$iterm getNet]
  }
}

# CHAINS
# Each chain is walked back from scan_out through buffers, lockup latches and
# the scan input of each flop until it reaches its scan_in port.
set sync_pattern {(_sync[./]meta|u_rst_[a-z]+[./]stage)(\\?\[0\\?\])?\$|_sync[./]meta\\?\[[0-9]+\\?\]\$}
set failures {}
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set latches {}
  set end ""
  while {$end eq ""} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      set end "scan_in\[$chain\]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set end "[$net getName], which nothing drives"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      lappend latches [list [llength $flops] $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set net [[$inst findITerm A] getNet]
    } else {
      set end "[$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} {
      set end "an open input of [$inst getName]"
      break
    }
  }
  if {$end ne "scan_in\[$chain\]"} {
    lappend failures "chain $chain runs back from scan_out\[$chain\] to $end"
    continue
  }
  if {![llength $flops]} {
    lappend failures "chain $chain holds no flop"
    continue
  }

  set last [lindex $flops 0]
  if {[regexp $sync_pattern [$last getName]]} {
    lappend failures "chain $chain ends on the synchronizer first stage [$last getName]"
  }

  # Flops are listed from scan_out back, so a latch after flop k sits between flops k and k-1.
  set changes {}
  for {set k [expr {[llength $flops] - 1}]} {$k > 0} {incr k -1} {
    set from [lindex $flops $k]
    set to [lindex $flops [expr {$k - 1}]]
    set from_tree [clock_tree_of [[$from findITerm CLK] getNet]]
    set to_tree [clock_tree_of [[$to findITerm CLK] getNet]]
    set latch [lsearch -inline -index 0 $latches $k]
    if {$from_tree ne $to_tree} {
      lappend changes "$from_tree>$to_tree"
      if {$latch eq ""} {
        lappend failures "chain $chain passes from $from_tree to $to_tree at [$to getName] without a lockup latch"
      } elseif {[clock_tree_of [[[lindex $latch 1] findITerm GATE_N] getNet]] ne $from_tree} {
        lappend failures "chain $chain: lockup latch [[lindex $latch 1] getName] is not clocked by $from_tree"
      }
    }
  }
  foreach flop $flops {
    if {[dict exists $seen [$flop getName]]} { lappend failures "[$flop getName] lies on two chains" }
    dict set seen [$flop getName] $chain
  }
  lappend lengths [llength $flops]
  puts [format "scan chain %d: %d flops, %d lockup latches, tree changes %s, last %s" $chain [llength $flops] \
    [llength $latches] [expr {[llength $changes] ? [join $changes " "] : "none"}] [$last getName]]
}

# Spare flops stand apart and on no chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    if {[dict exists $seen [$inst getName]]} { lappend failures "spare [$inst getName] lies on chain [dict get $seen [$inst getName]]" }
  } else {
    incr scan_flops
  }
}
if {[dict size $seen] != $scan_flops} {
  lappend failures "[dict size $seen] of $scan_flops scan flops lie on a chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "chain lengths $lengths are not balanced"
}
foreach failure $failures { puts "scan trace: $failure" }
if {[llength $failures]} {
  puts "scan_trace: FAIL [lindex $failures 0][expr {[llength $failures] > 1 ? " and [expr {[llength $failures] - 1}] more" : ""}]"
  exit 1
}
puts "scan trace: $scan_flops flops in $chain_count chains, $spare_flops spare flops on none"
puts "scan_trace: PASS"
