# BUFFERS ON THE EXTRACTED VALUES
# Shared by the rounds of the ECO stage (flow/eco.tcl, flow/eco_margin.tcl).
# A pin is taken when its slew or load reaches a share of its limit at any
# corner on the extracted parasitics. The share leaves room for the detailed
# route of the round, which also reroutes nets that it did not touch: on r14
# the untouched net of u_history.read_data[144] gained jogs on Metal4 and
# Metal5 and grew from 282 to 306 fF of wire at slow, over the 300 fF of its
# flop.
set eco_limit_share 0.9
set eco_strong {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# Every pin that has a slew or capacitance limit is listed, worst first, and
# the list is read whole. A line that does not parse stops the session.
proc eco_limit_pins {corners share report} {
  set found [dict create]
  set stream [open $report w]
  foreach corner $corners {
    set text [eco_limit_report $corner]
    set section ""
    set pins 0
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance)$} $line -> section]} continue
      if {[string trim $line] eq "" || [regexp {^(Pin|-+)} $line]} continue
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)$} $line -> name limit value slack state]} {
        close $stream
        error "eco: unparsed line in the limit report at $corner: $line"
      }
      incr pins
      if {$limit <= 0 || $value < $share * $limit} continue
      puts $stream [format "%-5s %-12s %-50s %8.4f %8.4f %5.2f" $corner $section $name $limit $value [expr {$value / $limit}]]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        close $stream
        error "eco: no pin $name"
      }
      dict set found $name $pin
    }
    if {$pins == 0} {
      close $stream
      error "eco: the limit report at $corner lists no pin"
    }
  }
  close $stream
  return $found
}

proc eco_limit_report {corner} {
  set file [file tempfile path eco_limits]
  close $file
  report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4 -scenes $corner > $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  file delete $path
  return $text
}

# A macro pin gets a buffer just outside the macro. Any other pin stands for
# the driver of its net, which gets a sg13g2_buf_8 beside it unless it is
# already one of the strong cells. Clock nets are left to the tree.
proc eco_sort_pins {pins at_macro_name at_driver_name} {
  upvar $at_macro_name at_macro $at_driver_name at_driver
  set left {}
  dict for {name pin} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set at_macro $name $pin
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      lappend left "$name (clock net)"
      continue
    }
    set driver $pin
    if {[sta::pin_direction $pin] ne "output"} {
      set driver ""
      set pin_iterator [$net pin_iterator]
      while {[$pin_iterator has_next]} {
        set candidate [$pin_iterator next]
        if {[sta::pin_direction $candidate] eq "output"} { set driver $candidate }
      }
      $pin_iterator finish
      if {$driver eq "" || $driver eq "NULL"} {
        lappend left "$name (no driver)"
        continue
      }
    }
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set driver_name [sta::get_full_name $driver]
    if {[[$driver_inst getMaster] isBlock]} {
      dict set at_macro $driver_name $driver
    } elseif {[[$driver_inst getMaster] getName] in $::eco_strong} {
      lappend left "$name (driven by [[$driver_inst getMaster] getName])"
    } else {
      dict set at_driver $driver_name $driver
    }
  }
  return $left
}

proc eco_buffer_name {pin} { string cat eco_buffer_ [regsub -all {[^A-Za-z0-9_]} [sta::get_full_name $pin] _] }

proc eco_buffer_macro_pin {name pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro [sta::sta_to_db_inst [$pin instance]]
  set pin_box [[$macro findITerm [string range $name [string last / $name]+1 end]] getBBox]
  set box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] ? [$box yMin] / double($dbu) - 5 : [$box yMax] / double($dbu) + 5}]
  set buffer [eco_buffer_name $pin]
  if {[$block findInst $buffer] ne "NULL"} { set buffer ${buffer}_[llength [$block getInsts]] }
  if {[sta::pin_direction $pin] eq "output"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$pin net] -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
  }
}

proc eco_buffer_driver {name pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set buffer [eco_buffer_name $pin]
  if {[$block findInst $buffer] ne "NULL"} { set buffer ${buffer}_[llength [$block getInsts]] }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$pin net] -location $location -buffer_name $buffer -net_name ${buffer}_net
}
