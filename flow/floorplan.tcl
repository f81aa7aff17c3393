eliminate_dead_logic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CELL AREA AFTER SCAN
# Count the cells as the floorplan stage will leave them: synthesis buffers
# removed, one tie cell for each tied pin, and every flop already swapped for
# its scan twin.
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
set macro_area 0.0
set macro_heights {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_heights [expr {double([$master getHeight]) / $dbu}]
    continue
  }
  if {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} {
    continue
  }
  if {$name in $tie_masters} {
    set net [[$inst getFirstOutput] getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set cell_area [expr {$cell_area + $loads * $area}]
    incr cell_count $loads
    continue
  }
  set twin [$db findMaster "sg13g2_s[string range $name 7 end]"]
  if {$twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# CORE AND DIE
# The core is a 2:3 rectangle, west edge long, holding cells and macros at the
# target utilization. Margins in the same ratio keep the die 2:3 as well.
# config.mk gives the frozen DIE_AREA and CORE_AREA, which are kept as given;
# the sizing runs only when both are empty.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
} else {
  set aspect $::env(CORE_ASPECT_HEIGHT)
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]
  set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {round($aspect * $core_width / $row_height) * $row_height}]
  set margin_x $::env(CORE_MARGIN_X)
  set margin_y $::env(CORE_MARGIN_Y)
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

set pairs [expr {[llength $macro_heights] / 2}]
set column_height [expr {[tcl::mathop::+ {*}$macro_heights] + $pairs * $::env(MACRO_CHANNEL) \
  + ($pairs - 1) * $::env(MACRO_GAP) + 2 * $::env(MACRO_END_MARGIN) + [llength $macro_heights] * $row_height}]
if {$column_height > $core_height} {
  utl::error FLW 901 [format "The macro column (%.1f um) is taller than the core (%.1f um) at %s%% utilization." \
    $column_height $core_height $::env(CORE_UTILIZATION_TARGET)]
}

puts [format "Floorplan: %d standard cells of %.0f um2 after scan, %d macros of %.0f um2" \
  $cell_count $cell_area [llength $macro_heights] $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "Floorplan: DIE_AREA = $::env(DIE_AREA)"
puts "Floorplan: CORE_AREA = $::env(CORE_AREA)"
