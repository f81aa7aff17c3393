source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the clock muxes pass scan_clk to every tree.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_smp clk_sys pclk scan_clk}]
set data_inputs [get_ports {rst_smp_n rst_sys_n presetn smp_* qual_* rec_ready psel penable pwrite paddr* pwdata* scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# TESTER PORTS
# The tester drives and strobes every port against scan_clk. The resets are
# plain tester inputs here, since test mode bypasses their synchronizers.
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {rst_smp_n rst_sys_n presetn smp_* qual_* rec_ready psel penable pwrite paddr* pwdata* scan_in*}]
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_input_delay {*}$tester_clock -max 10.0 $tester_inputs
set_output_delay {*}$tester_clock -min 0.0 [all_outputs]
set_output_delay {*}$tester_clock -max 10.0 [all_outputs]
