set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 1.0
set pin_width 0.3

# Bits of a port in index order, or the scalar port itself.
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 911 "Port $name is not in the design."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc group_bits {block names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $block $name]
  }
  return $bits
}

# Snap to a track grid that starts at the die origin.
proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# WEST EDGE
# North to south, centred on the edge.
set west_group [group_bits $block {
  rst_smp_n clk_smp smp_valid smp_data
  cand_valid cand_tag cand_lane cand_slope
  qual_valid qual_tag qual_lane qual_slope
  rec_valid rec_ready rec_data clk_sys rst_sys_n
}]
set pitch $::env(PIN_PITCH_WEST)
set top [on_track [expr {$die_height / 2 + ([llength $west_group] - 1) * $pitch / 2}] 0.42]
set index 0
foreach pin $west_group {
  place_pin -pin_name $pin -layer Metal3 -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$pin_length / 2}] [expr {$top - $index * $pitch}]]
  incr index
}

# scan_clk stands one pitch north of rst_smp_n, next to clk_smp, so that shift
# mode adds little insertion delay ahead of the clk_smp mux.
place_pin -pin_name scan_clk -layer Metal3 -pin_size [list $pin_length $pin_width] \
  -location [list [expr {$pin_length / 2}] [expr {$top + $pitch}]]

# NORTH AND SOUTH EDGES
# The APB and scan groups stand over the logic, west of the macro column.
set column_west [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set column_west [expr {min($column_west, [$core xMax] - [$master getWidth])}]
  }
}
set logic_centre [expr {([$core xMin] + $column_west) / 2.0 / $dbu}]

set north_group [group_bits $block {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}]
set pitch $::env(PIN_PITCH_NORTH)
set west [on_track [expr {$logic_centre - ([llength $north_group] - 1) * $pitch / 2}] 0.48]
set index 0
foreach pin $north_group {
  place_pin -pin_name $pin -layer Metal2 -pin_size [list $pin_width $pin_length] \
    -location [list [expr {$west + $index * $pitch}] [expr {$die_height - $pin_length / 2}]]
  incr index
}

set south_group [group_bits $block {scan_en test_mode scan_in scan_out}]
set pitch $::env(PIN_PITCH_SOUTH)
set west [on_track [expr {$logic_centre - ([llength $south_group] - 1) * $pitch / 2}] 0.48]
set index 0
foreach pin $south_group {
  place_pin -pin_name $pin -layer Metal2 -pin_size [list $pin_width $pin_length] \
    -location [list [expr {$west + $index * $pitch}] [expr {$pin_length / 2}]]
  incr index
}

# Every port must have found its place above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    utl::error FLW 912 "Port [$bterm getName] has no place on the edges."
  }
}
