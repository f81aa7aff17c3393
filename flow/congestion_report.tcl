set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow_cts"}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_1_grt"}]
set report [expr {[info exists ::env(CONGESTION_REPORT)] ? $::env(CONGESTION_REPORT) : \
  "$work/reports/ihp-sg13g2/suining_tpi/base/congestion.rpt"}]
set tile 200.0

read_db $work/results/ihp-sg13g2/suining_tpi/base/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Macro outlines in um, and the channels between two macros of the column.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set macros [lsort -real -index 2 $macros]
set column_west [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]

proc place_of {x y} {
  global macros column_west
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return "over $name" }
  }
  if {$x >= $column_west} {
    foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
      if {$y > [lindex $lower 4] && $y < [lindex $upper 2]} {
        return "between [lindex $lower 0] and [lindex $upper 0]"
      }
    }
    return "macro column, ends"
  }
  if {$x >= $column_west - 40.0} { return "west edge of the macro column" }
  return "logic"
}

# OVERFLOW BY DIRECTION AND PLACE
if {![file exists $report]} { error "congestion report: no $report" }
set total 0
set by_direction [dict create]
set by_place [dict create]
set by_tile [dict create]
set direction ""
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (\S+)} $line -> direction]} continue
  if {[regexp {overflow:([0-9]+)} $line -> overflow]} continue
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    incr total $overflow
    dict incr by_direction $direction $overflow
    dict incr by_place [place_of $x $y] $overflow
    dict incr by_tile [format "%4.0f-%4.0f x, %4.0f-%4.0f y" [expr {floor($x / $tile) * $tile}] \
      [expr {floor($x / $tile) * $tile + $tile}] [expr {floor($y / $tile) * $tile}] [expr {floor($y / $tile) * $tile + $tile}]] $overflow
  }
}
close $file

puts "CONGESTION, $stage, total overflow $total"
dict for {direction overflow} $by_direction { puts [format "  %-12s %6d" $direction $overflow] }
puts "  by place"
foreach {place overflow} [lsort -integer -decreasing -stride 2 -index 1 $by_place] {
  puts [format "    %-48s %6d" $place $overflow]
}
puts "  worst tiles of $tile um"
foreach {tile_name overflow} [lrange [lsort -integer -decreasing -stride 2 -index 1 $by_tile] 0 15] {
  puts [format "    %-36s %6d" $tile_name $overflow]
}
