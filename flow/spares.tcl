set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)
set keepout $::env(SPARE_PIN_KEEPOUT)
set band $::env(MACRO_CHANNEL_BAND)

# GROUP MAKE-UP
set makeup [lmap entry $::env(SPARE_GROUP) { split $entry : }]
set row_width {0 0}
foreach entry $makeup {
  lassign $entry kind name count row
  set master [$db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 910 "spares: no master $name" }
  lset row_width $row [expr {[lindex $row_width $row] + $count * [$master getWidth]}]
}
set group_width [expr {max([lindex $row_width 0], [lindex $row_width 1])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_height [expr {2 * $row_height}]

# FREE ROWS
# Row pieces by their lower edge, after the rows under the macros are cut
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The clock pins' entry buffers and muxes are fixed beside them later.
set pin_keepouts {}
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach name $::env(SPARE_KEEPOUT_PINS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 912 "spares: no pin $name" }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend pin_keepouts [list [expr {[$box xMin] - $keepout_dbu}] [expr {[$box yMin] - $keepout_dbu}] \
      [expr {[$box xMax] + $keepout_dbu}] [expr {[$box yMax] + $keepout_dbu}]]
  }
}

# The pin-edge bands of the channels, on either side of each closed middle
set bands {}
set band_dbu [expr {round($band * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend bands [list [$box xMin] [expr {[$box yMin] - $band_dbu}] [$box xMax] [$box yMin]]
  lappend bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band_dbu}]]
}

# The mouths of the closed channels, where the macros' wires turn to the
# logic: SPARE_MOUTH_KEEPOUT um out from either end of each closed middle,
# over the channel's full height between the macros, bands included. Only the
# channels' own groups stand in a channel, and no group stands in its mouth.
set mouths {}
set mouth_dbu [expr {round($::env(SPARE_MOUTH_KEEPOUT) * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set my0 [expr {[$box yMin] - $band_dbu}]
  set my1 [expr {[$box yMax] + $band_dbu}]
  lappend mouths [list [expr {[$box xMin] - $mouth_dbu}] $my0 [$box xMin] $my1]
  lappend mouths [list [$box xMax] $my0 [expr {[$box xMax] + $mouth_dbu}] $my1]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc in_row {y x0 x1} {
  if {![dict exists $::rows $y]} { return 0 }
  foreach piece [dict get $::rows $y] {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} { return 1 }
  }
  return 0
}

# A group fits with its lower left corner at (x, y) on a row edge when both of
# its rows are free over its width, it keeps clear of the bands and the clock
# pins and the channels' mouths, and it keeps the given spacing from every
# other group.
proc fits {x y spacing} {
  global group_width group_height row_height bands pin_keepouts mouths
  set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  if {![in_row $y $x [lindex $box 2]] || ![in_row [expr {$y + $row_height}] $x [lindex $box 2]]} { return 0 }
  foreach other [concat $bands $pin_keepouts $mouths] {
    if {[overlaps $box $other]} { return 0 }
  }
  set near [nearest_group [expr {$x + $group_width / 2.0}] [expr {$y + $row_height}]]
  expr {$near >= $spacing}
}

# Groups are kept in buckets of one pitch, and the reach is shorter than a
# pitch, so a search looks at the nine buckets around a point.
proc bucket {x y} {
  global core_box pitch_dbu
  list [expr {int(floor(($x - [lindex $core_box 0]) / double($pitch_dbu)))}] \
    [expr {int(floor(($y - [lindex $core_box 1]) / double($pitch_dbu)))}]
}

proc nearest_group {x y} {
  global buckets
  lassign [bucket $x $y] i j
  set nearest Inf
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key [expr {$i + $di}],[expr {$j + $dj}]
      if {![dict exists $buckets $key]} continue
      foreach centre [dict get $buckets $key] {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
    }
  }
  return $nearest
}

# The free place within the given radius of (x, y), as {x y} of the lower
# left corner, or {} where there is none. A lattice point takes the nearest
# one. A site out of reach takes the one farthest from the other groups, which
# covers the most of what is still out of reach.
proc free_place {x y radius spacing choice} {
  global group_width row_height site_width rows
  set best {}
  set best_score -Inf
  set step [expr {10 * $site_width}]
  foreach row_y [dict keys $rows] {
    set centre_y [expr {$row_y + $row_height}]
    set dy [expr {$centre_y - $y}]
    if {abs($dy) > $radius} continue
    foreach piece [dict get $rows $row_y] {
      lassign $piece x0 x1
      set first [expr {$x0 + max(0, int(($x - $group_width / 2.0 - $radius - $x0) / $step)) * $step}]
      for {set left $first} {$left + $group_width <= $x1 && $left <= $x + $radius} {incr left $step} {
        set centre_x [expr {$left + $group_width / 2.0}]
        set distance [expr {hypot($centre_x - $x, $dy)}]
        if {$distance > $radius} continue
        if {$choice eq "nearest"} {
          set score [expr {-$distance}]
        } else {
          set score [expr {min([nearest_group $centre_x $centre_y], 2.0 * $radius)}]
        }
        if {$score > $best_score && [fits $left $row_y $spacing]} {
          set best [list $left $row_y]
          set best_score $score
        }
      }
    }
  }
  return $best
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch_dbu [expr {round($pitch * $dbu)}]
set groups {}
set buckets {}

proc add_group {name place} {
  global groups buckets group_width row_height
  lassign $place x y
  set centre [list [expr {$x + $group_width / 2.0}] [expr {$y + $row_height}]]
  dict set groups $name [dict create place $place centre $centre]
  dict lappend buckets [join [bucket {*}$centre] ,] $centre
}

# CHANNELS
# The macro column's groups stand on the middle line of each closed channel,
# whose bands reach 65 um to either side of it. They are spread evenly along
# the channel, at most SPARE_CHANNEL_PITCH apart and half a spacing in from
# its ends, which keeps them out of the channel's mouth, where the macros'
# wires turn west to the logic.
set closed [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set channel 0
foreach box [lsort -integer -index 1 $closed] {
  lassign $box bx0 by0 bx1 by1
  set count [expr {int(ceil(double($bx1 - $bx0) / ($::env(SPARE_CHANNEL_PITCH) * $dbu)))}]
  set spacing [expr {double($bx1 - $bx0) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$bx0 + ($index + 0.5) * $spacing}]
    set place [free_place $x [expr {($by0 + $by1) / 2.0}] [expr {$spacing / 2}] [expr {$group_width + $row_height}] nearest]
    if {$place eq {}} {
      utl::error FLW 913 [format "spares: no free place in channel %d near x %.1f um" $channel [expr {$x / $dbu}]]
    }
    add_group [format "k%dn%d" $channel $index] $place
  }
  incr channel
}
set channel_groups [dict size $groups]

# LATTICE
# Each lattice point takes the free place nearest to it within half a pitch.
# A point moved off a macro keeps the reach from the other groups, so that it
# does not crowd a channel's groups.
lassign $core_box cx0 cy0 cx1 cy1
set columns [expr {int(ceil(double($cx1 - $cx0) / $pitch_dbu))}]
set lattice_rows [expr {int(ceil(double($cy1 - $cy0) / $pitch_dbu))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set lattice_row 0} {$lattice_row < $lattice_rows} {incr lattice_row} {
    set x [expr {$cx0 + ($column + 0.5) * $pitch_dbu}]
    set y [expr {$cy0 + ($lattice_row + 0.5) * $pitch_dbu}]
    set place [free_place $x $y [expr {$pitch_dbu / 2}] [expr {$reach * $dbu}] nearest]
    if {$place ne {}} {
      add_group [format "c%02dr%02d" $column $lattice_row] $place
    }
  }
}
set lattice_groups [expr {[dict size $groups] - $channel_groups}]

# COVERAGE
# Every row site outside the closed channel middles must lie within the reach
# of a group centre. A site out of reach gets a group at the free place nearest
# to it, until none is left. Sites are sampled every 5 um along the rows, so
# the samples are held to half a step less.
set sample_step [expr {round(5.0 * $dbu)}]
set reach_dbu [expr {$reach * $dbu - $sample_step / 2}]
set samples {}
foreach row_y [lsort -integer [dict keys $rows]] {
  foreach piece [dict get $rows $row_y] {
    lassign $piece x0 x1
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
      set point [list $x $row_y [expr {$x + 1}] [expr {$row_y + 1}]]
      set inside 0
      foreach box $closed {
        if {[overlaps $point $box]} { set inside 1; break }
      }
      if {!$inside} { lappend samples [list $x [expr {$row_y + $row_height / 2}]] }
    }
  }
}

proc out_of_reach {} {
  global samples reach_dbu
  foreach sample $samples {
    if {[nearest_group {*}$sample] > $reach_dbu} { return $sample }
  }
  return {}
}

set added 0
while {[set sample [out_of_reach]] ne {}} {
  lassign $sample sx sy
  set place [free_place $sx $sy $reach_dbu [expr {$group_width + $row_height}] spread]
  if {$place eq {} || [incr added] > 40} {
    utl::error FLW 911 [format "spares: no free place within %.0f um of the site at (%.1f, %.1f)" \
      $reach [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
  }
  set name [format "c%02dr%02d" {*}[bucket $sx $sy]]
  foreach suffix {b c d e f g h} {
    if {![dict exists $groups $name$suffix]} { set name $name$suffix; break }
  }
  add_group $name $place
}
set farthest 0.0
foreach sample $samples {
  set farthest [expr {max($farthest, [nearest_group {*}$sample])}]
}

# CHANNEL BLOCKAGES
# The legalizer takes no site under a placement blockage, fixed cells included,
# so each closed channel middle is split around the groups that stand in it.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  set inside {}
  foreach {name group} $groups {
    lassign [dict get $group place] x y
    set group_box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
    if {[overlaps $group_box [list $bx0 $by0 $bx1 $by1]]} { lappend inside $group_box }
  }
  if {![llength $inside]} continue
  odb::dbBlockage_destroy $blockage
  set left $bx0
  foreach group_box [lsort -integer -index 0 $inside] {
    lassign $group_box gx0 gy0 gx1 gy1
    if {$gx0 > $left} { odb::dbBlockage_create $block $left $by0 $gx0 $by1 }
    if {$gy0 > $by0} { odb::dbBlockage_create $block $gx0 $by0 $gx1 $gy0 }
    if {$gy1 < $by1} { odb::dbBlockage_create $block $gx0 $gy1 $gx1 $by1 }
    set left $gx1
  }
  if {$left < $bx1} { odb::dbBlockage_create $block $left $by0 $bx1 $by1 }
}

# INSTANCES
# Inputs on the group's tie-low, outputs open, everything fixed. The power
# grid marks them do-not-touch once their supply pins are connected.
foreach {name group} $groups {
  lassign [dict get $group place] x y
  set tie_net [odb::dbNet_create $block spare_${name}_lo]
  $tie_net setSigType SIGNAL
  set cursor [list $x $x]
  foreach entry $makeup {
    lassign $entry kind master_name count row
    set master [$db findMaster $master_name]
    set row_y [expr {$y + $row * $row_height}]
    set orient [[lindex [dict get $rows $row_y] 0 2] getOrient]
    for {set index 0} {$index < $count} {incr index} {
      set inst_name spare_${name}_$kind
      if {$kind ni {tielo tiehi}} { append inst_name _$index }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient $orient
      $inst setLocation [lindex $cursor $row] $row_y
      $inst setPlacementStatus FIRM
      lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tielo"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
    }
  }
}

set area 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
}
puts [format "Spares: %d groups (%d in channels, %d on the lattice, %d added for reach), %d cells of %.0f um2, farthest row site %.1f um from a group" \
  [dict size $groups] $channel_groups $lattice_groups $added $count $area [expr {$farthest / $dbu}]]
