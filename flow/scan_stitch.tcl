proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The port that feeds a clock net, through buffers, clock gates and the
# functional input (A0) of the clock muxes.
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

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block $name]
    $iterm connect $net
  }
  return $net
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(SCAN_CHAIN_COUNT)
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

# SCAN FLOPS
# scan.tcl swapped them in after floorplan with SCD and SCE open.
# First stages of tpi_sync (meta) and tpi_reset_sync (stage[0]) must not end
# a chain, since the scan output would then read an unsynchronized flop.
set sync_pattern {(_sync[./]meta|u_rst_[a-z]+[./]stage)(\\?\[0\\?\])?\$|_sync[./]meta\\?\[[0-9]+\\?\]\$}
set flops {}
set tree_nets [dict create]
set sync_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $tree_nets $key]} { dict set tree_nets $key [clock_tree_of $clock_net] }
  set box [$inst getBBox]
  set sync [regexp $sync_pattern [$inst getName]]
  incr sync_count $sync
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [dict get $tree_nets $key] $sync]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "scan: $flop_count scan flops for $chain_count chains" }
if {$sync_count == 0} { error "scan: no synchronizer first stage found, the name pattern no longer matches" }
puts "scan: $flop_count flops, $sync_count synchronizer first stages, trees [lsort -unique [dict values $tree_nets]]"

# ORDER
# Bands of equal count from south to north. Within a band each tree is
# visited in turn, in rows whose height balances row length against the
# jumps between rows.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {($flop_count - $start) / ($chain_count - $chain)}]
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  # Each chain ends in the clk_smp tree, so that func mode times every scan
  # output against one clock.
  set trees [lsort -unique [lmap flop $band {lindex $flop 3}]]
  set last_tree [lsearch -exact $trees $::env(SCAN_END_TREE)]
  if {$last_tree < 0} { error "scan: chain $chain has no flop of $::env(SCAN_END_TREE)" }
  set trees [concat [lreplace $trees $last_tree $last_tree] [list $::env(SCAN_END_TREE)]]
  set order {}
  foreach tree $trees {
    set group [lsearch -all -inline -exact -index 3 $band $tree]
    set xs [lmap flop $group {lindex $flop 1}]
    set ys [lmap flop $group {lindex $flop 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
    set row_height [expr {max(10.0 * $dbu, sqrt(3.0 * $width * $height / [llength $group]))}]
    set y_base [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach flop $group {
      set row [expr {int(([lindex $flop 2] - $y_base) / $row_height)}]
      set along [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend keyed [list $row $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  # Move a synchronizer first stage away from the end of the chain.
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap >= 0 && [lindex $order $swap 4]} { incr swap -1 }
  if {$swap < 0} { error "scan: chain $chain holds only synchronizer first stages" }
  if {$swap != $last} {
    set tail [lindex $order $last]
    lset order $last [lindex $order $swap]
    lset order $swap $tail
  }
  lappend chains $order
}

# SCAN ENABLE
# The clock gates already take scan_en behind its input buffer, so the flops
# join them on that net.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [[[lindex $enable_loads 0] getInst] findITerm X] ne "NULL"} {
  set enable_net [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]
}
foreach flop $flops {
  [[lindex $flop 0] findITerm SCE] connect $enable_net
}

# STITCH
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]" }
  set in_box [$in_port getBBox]
  set in_x [expr {min(max([$in_box xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set in_y [expr {min(max([$in_box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  set in_buffer [new_cell $block $buffer_master "scan_in_buffer_$chain" $in_x $in_y]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [new_net $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm X] connect $previous

  set tree [lindex $order 0 3]
  set previous_inst ""
  set changes {}
  foreach flop $order {
    lassign $flop inst x y flop_tree
    if {$previous_inst ne "" && $flop_tree ne $tree} {
      # Lockup latch, open while the launching clock is low, so that the next
      # tree captures the bit half a period later whatever the skew between trees.
      set name "scan_lockup_${chain}_[llength $changes]"
      set box [$previous_inst getBBox]
      set latch [new_cell $block $latch_master $name [$box xMin] [$box yMin]]
      set tie [new_cell $block $tie_master "${name}_tie" [$box xMin] [$box yMin]]
      set tie_net [new_net $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [new_net $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lappend changes "$tree>$flop_tree"
      set tree $flop_tree
    }
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $block $inst Q "scan_chain_${chain}_[$inst getId]"]
    set previous_inst $inst
  }

  # The RTL ties scan_out low; the chain's last flop takes over the port.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set out_box [$out_port getBBox]
  set out_x [expr {min(max([$out_box xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set out_y [expr {min(max([$out_box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  set out_buffer [new_cell $block $buffer_master "scan_out_buffer_$chain" $out_x $out_y]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  set length 0.0
  set points [lmap flop $order {list [lindex $flop 1] [lindex $flop 2]}]
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  incr latch_total [llength $changes]
  puts [format "scan chain %d: %d flops, %.1f mm between flops, last %s, %d tree changes %s" $chain [llength $order] \
    [expr {$length / $dbu / 1000.0}] [[lindex $order end 0] getName] [llength $changes] [join $changes " "]]
}
puts "scan: $latch_total lockup latches"

# LEGALIZE AND BUFFER
# scan_en now reaches every flop, so it needs a buffer tree before the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
