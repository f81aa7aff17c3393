# The functional constraints with test_mode and scan_en left open, so that
# placement and clock tree repair also see the shift paths and the scan ports.
set test_inputs_free 1
source constraints/func.sdc

# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# Each tpi_clock_mux passes scan_clk or its functional clock, never both.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_smp clk_sys pclk}]

# SCAN PORTS
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_input_delay {*}$tester_clock -max 10.0 $tester_inputs
set_output_delay {*}$tester_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$tester_clock -max 10.0 [get_ports scan_out*]
