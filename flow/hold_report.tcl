set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "4_cts"}]
set pending [expr {[info exists ::env(OWN_PENDING)] ? $::env(OWN_PENDING) : "signoff/pending"}]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results $work/results/ihp-sg13g2/suining_tpi/$variant
set share_limit 8.0

if {![file exists $results/$stage.odb]} {
  puts "hold_report: FAIL no database $results/$stage.odb"
  exit 1
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS
# repair_timing names the cells that it adds for hold hold<N>, behind the
# module's prefix. A chain of them is classed by the pins at its end and the
# port at its start.
proc is_hold {inst} { regexp {(^|/)hold[0-9]+$} [$inst getName] }

proc area_of {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

proc chain_ends {inst} {
  set ends {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      set output [$cell findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach port [$net getBTerms] { lappend ends "port:[$port getName]" }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend ends $iterm
        }
      }
    }
    set frontier $next
  }
  return $ends
}

proc chain_source {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} { return "" }
    set inst $driver
  }
}

set sync_pattern {(_sync[./]meta|u_rst_[a-z]+[./]stage)(\\?\[0\\?\])?\$|_sync[./]meta\\?\[[0-9]+\\?\]\$}
set classes {"macro pin" "sample port" "scan chain" "domain crossing" "other"}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set cell_area 0.0
set spare_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  # Fill cells are not standard-cell area in the sense of the target, and
  # spare cells are counted apart.
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [area_of $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {![is_hold $inst]} continue
  incr hold_count
  set class other
  set ends [chain_ends $inst]
  set source [chain_source $inst]
  foreach end $ends {
    if {[string match port:* $end]} {
      if {[string match port:scan_out* $end]} { set class "scan chain" }
      continue
    }
    set load [$end getInst]
    set pin [[$end getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set class "macro pin"
      break
    }
    if {[string match smp_* $source]} {
      set class "sample port"
    } elseif {$pin eq "SCD" || [string match scan_lockup_* [$load getName]] || [string match scan_out_buffer_* [$load getName]]} {
      set class "scan chain"
    } elseif {$pin eq "D" && [regexp $sync_pattern [$load getName]] && $class eq "other"} {
      set class "domain crossing"
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + [area_of $inst]}]
}

set total_area 0.0
set split {}
puts "HOLD BUFFERS, $stage"
puts [format "  %-16s %7s %10s %8s" class cells "area um2" "share %"]
foreach class $classes {
  set square [expr {$area($class) / $dbu / $dbu}]
  set total_area [expr {$total_area + $square}]
  puts [format "  %-16s %7d %10.0f %8.2f" $class $count($class) $square [expr {100.0 * $area($class) / $cell_area}]]
  lappend split [format "%s %.2f%%" $class [expr {100.0 * $area($class) / $cell_area}]]
}
set share [expr {100.0 * $total_area * $dbu * $dbu / $cell_area}]
puts [format "  %-16s %7d %10.0f %8.2f of %.0f um2 standard cells" total $hold_count $total_area $share \
  [expr {$cell_area / $dbu / $dbu}]]
puts [format "  spare cells, not counted: %.0f um2" [expr {$spare_area / $dbu / $dbu}]]

# VERDICT
if {$share < $share_limit} {
  puts "hold_buffer_area: met"
  puts "hold_report: PASS"
  exit 0
}
set miss [format "%d hold buffers take %.2f%% of %.0f um2 standard cells, at most %.0f%% (%s)" $hold_count $share \
  [expr {$cell_area / $dbu / $dbu}] $share_limit [join $split ", "]]
if {![file exists $pending]} {
  puts "hold_report: FAIL no pending list $pending"
  exit 1
}
set channel [open $pending]
set rows [split [read $channel] "\n"]
close $channel
if {[lsearch -exact [lmap row $rows {lindex [split [string trim $row]] 0}] hold_buffer_area] >= 0} {
  puts "hold_buffer_area: missed, pending: $miss"
  puts "hold_report: FAIL (pending: hold_buffer_area)"
  exit 0
}
puts "hold_buffer_area: missed: $miss"
puts "hold_report: FAIL hold_buffer_area $miss"
exit 1
