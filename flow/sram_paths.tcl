set work [expr {[info exists ::env(FLOW_WORK)] ? $::env(FLOW_WORK) : "build/flow"}]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set pending [expr {[info exists ::env(OWN_PENDING)] ? $::env(OWN_PENDING) : "signoff/pending"}]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results $work/results/ihp-sg13g2/suining_tpi/$variant
set band 100.0

proc fail_report {message} {
  puts "sram_paths: FAIL $message"
  exit 1
}

proc pending_row {file key} {
  if {![file exists $file]} { fail_report "no pending list $file" }
  set channel [open $file]
  set rows [split [read $channel] "\n"]
  close $channel
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq $key} { return 1 }
  }
  return 0
}

# DESIGN
# The slow corner alone, with the functional constraints.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_slow_1p08V_125C.lib
}
if {![file exists $results/$stage.odb]} { fail_report "no database $results/$stage.odb" }
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/set_rc.tcl
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  if {![file exists $::env(SRAM_SPEF)]} { fail_report "no parasitics $::env(SRAM_SPEF)" }
  read_spef $::env(SRAM_SPEF)
  set parasitics "extracted, [file tail $::env(SRAM_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# NETLIST
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] }
  }
  return 0
}

# Read data bits that the design leaves unused still have a net, with only an
# antenna diode on it.
proc has_load {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { return 1 }
  }
  return 0
}

proc is_register {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  foreach pin {CLK GATE GATE_N} {
    if {[$inst findITerm $pin] ne "NULL"} { return 1 }
  }
  return 0
}

# Buffers and the delay cells of hold repair
proc is_buffer {inst} {
  if {[[$inst getMaster] isBlock] || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} { return 0 }
  expr {[llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 1}
}

proc register_before {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_register $driver]} { return $driver }
    if {![is_buffer $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc registers_after {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The plan leaves a register at its logic where it takes a block input, or
# where its Q feeds more than the one macro.
proc takes_port {register} {
  set net [[$register findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc feeds_only {register macro} {
  set frontier [list [[$register findITerm Q] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]]} { return 0 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {$inst ne $macro && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
          return 0
        }
      }
    }
    set frontier $next
  }
  return 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $macros] != 10} { fail_report "[llength $macros] macros, ten expected" }

# PINS
# Each signal pin of a macro, tied pins and clocks aside, with its worst setup
# path and the registers that reach it, or that it reaches, through buffers alone.
set groups {"read capture" address enable "write data"}
set pins {}
set served [dict create]
set kept [dict create]
set slack_misses {}
foreach inst $macros {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_constant $net]} continue
    set pin [[$iterm getMTerm] getName]
    set sta_pin [sta::find_pin "$name/$pin"]
    if {[$iterm isOutputSignal]} {
      if {![has_load $net]} continue
      set group "read capture"
      set registers [registers_after $net]
      set path [lindex [find_timing_paths -through $sta_pin -path_delay max] 0]
      set far_end [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
    } else {
      switch -glob $pin {
        *CLK { continue }
        *ADDR* { set group address }
        *DIN* { set group "write data" }
        *EN { set group enable }
        default { fail_report "$name/$pin is neither address, data nor enable" }
      }
      set registers [register_before $net]
      set path [lindex [find_timing_paths -to $sta_pin -path_delay max] 0]
      set far_end "$name/$pin"
    }
    set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
    if {$slack eq ""} { lappend slack_misses "$name/$pin untimed" }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set placed {}
    foreach register $registers {
      lassign [centre [$register getBBox]] x y
      lappend placed [list [$register getName] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
      dict set served [$register getName] $name 1
      if {[takes_port $register] || ([$iterm isInputSignal] && ![feeds_only $register $inst])} {
        dict set kept [$register getName] 1
      }
    }
    lappend pins [list $name $group $pin $slack $far_end $placed]
  }
}

# A register that serves several macros, takes a block input or also feeds
# logic stays where the placer puts it.
set shared [concat [dict keys [dict filter $served script {register users} {expr {[dict size $users] > 1}}]] [dict keys $kept]]

puts "SRAM PATHS, $stage, slow corner, parasitics $parasitics, setup slack ns, register band $band um"
puts [format "  %-28s %-12s %4s %9s %7s %6s %8s %8s  %s" macro group pins registers outside kept farthest slack \
  "farthest register"]
set register_count 0
set outside_count 0
set outside_macros {}
set farthest {-1 "" ""}
foreach inst $macros {
  set name [$inst getName]
  foreach group $groups {
    set count 0
    set worst ""
    set distance [dict create]
    set shared_here {}
    foreach entry $pins {
      lassign $entry macro pin_group pin slack far_end placed
      if {$macro ne $name || $pin_group ne $group} continue
      incr count
      if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} { set worst [list $slack $far_end] }
      foreach register $placed {
        lassign $register register_name length
        if {$register_name in $shared} {
          lappend shared_here $register_name
        } elseif {![dict exists $distance $register_name] || $length < [dict get $distance $register_name]} {
          dict set distance $register_name $length
        }
      }
    }
    if {!$count} { fail_report "$name has no $group pin" }
    set outside 0
    set far {"" -1}
    dict for {register_name length} $distance {
      if {$length > $band} { incr outside }
      if {$length > [lindex $far 1]} { set far [list $register_name $length] }
    }
    set far_text [if {[lindex $far 1] < 0} { string cat - } else { format %.0f [lindex $far 1] }]
    set slack_text [if {$worst eq ""} { string cat - } else { format %.3f [lindex $worst 0] }]
    puts [format "  %-28s %-12s %4d %9d %7d %6d %8s %8s  %s" $name $group $count [dict size $distance] $outside \
      [llength [lsort -unique $shared_here]] $far_text $slack_text [lindex $far 0]]
    incr register_count [dict size $distance]
    incr outside_count $outside
    if {$outside} { dict set outside_macros $name 1 }
    if {[lindex $far 1] > [lindex $farthest 0]} { set farthest [list [lindex $far 1] [lindex $far 0] "$name $group"] }
    if {$worst ne "" && [lindex $worst 0] <= 0} {
      lappend slack_misses [format "%s %s %.3f ns at %s" $name $group {*}$worst]
    }
  }
}
if {![string match extracted* $parasitics]} { fail_report "parasitics estimated from placement, the targets need extracted ones" }
if {!$register_count} { fail_report "no register reaches a macro pin through buffers alone" }

set band_misses {}
if {$outside_count} {
  lassign $farthest length register where
  lappend band_misses [format "%d of %d registers at %d of 10 macros, farthest %.0f um (%s, %s)" $outside_count \
    $register_count [dict size $outside_macros] $length $register $where]
}

# VERDICT
set failed {}
set excused {}
foreach key {sram_registers sram_path_slack} misses [list $band_misses $slack_misses] limit {
  "outside 100 um" "at slow"
} {
  if {![llength $misses]} {
    puts "$key: met"
    continue
  }
  set shown [join [lrange $misses 0 3] ", "]
  if {[llength $misses] > 4} { append shown " and [expr {[llength $misses] - 4}] more" }
  if {[pending_row $pending $key]} {
    puts "$key: missed, pending: $shown $limit"
    lappend excused $key
  } else {
    puts "$key: missed: $shown $limit"
    lappend failed "$key $shown $limit"
  }
}
if {[llength $failed]} {
  set line "sram_paths: FAIL [join $failed {; }]"
  if {[llength $excused]} { append line " (pending: [join $excused {, }])" }
  puts $line
  exit 1
}
puts [expr {[llength $excused] ? "sram_paths: FAIL (pending: [join $excused {, }])" : "sram_paths: PASS"}]
