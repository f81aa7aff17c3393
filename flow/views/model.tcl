source flow/views/session.tcl
set library $::env(VIEWS_LIB)

# MODEL
write_timing_model -library_name [file rootname [file tail $library]] -cell_name suining_tpi $library

# SUPPLY PINS
# write_timing_model takes VDD and VSS for signal inputs. They become the
# model's pg_pins, at the corner's voltage.
set handle [open $library]
set text [read $handle]
close $handle
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "views: no nom_voltage in $library" }
set voltage_map {}
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set supply "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[regsub "\n    pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text "\n$supply" text] != 1} { error "views: no pin $net in $library" }
  append voltage_map "\n  voltage_map ($net, $level);"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1$voltage_map" text
set handle [open $library w]
puts -nonewline $handle $text
close $handle

# MEAN CLOCK ARRIVAL
# At the registers, counted from the clock source, with the clock pins driven
# as in sign-off. The views' SDC keeps those drives and moves the port budgets
# to the pins with these arrivals, so that it times the ports as sign-off does.
if {![llength $::clock_port_drives]} { error "views: the constraints of $mode drive no clock pin" }
foreach drive $::clock_port_drives { set_driving_cell {*}$drive }
set figures [open $::env(VIEWS_LATENCY) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $figures [format "%s %s %s %.4f" $mode $corner $clock [mean_clock_arrival $clock]]
}
close $figures
