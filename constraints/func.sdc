source /opt/signoff/sdc.tcl

set max_crossing_delay 8.333

# CLOCKS
create_clock -name clk_smp -period 8.333 [get_ports clk_smp]
create_clock -name clk_sys -period 10.0 [get_ports clk_sys]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_sys]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_sys pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# flow.sdc sets test_inputs_free and leaves test_mode and scan_en open, so that
# repair in the flow also sees the shift paths.
if {![info exists test_inputs_free]} {
  # Functional mode: the clock muxes pass the functional clocks.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: every scan flop loads its functional input.
  set_case_analysis 0 [get_ports scan_en]
}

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

# SAMPLE PORT
# The deserializer launches each word on the clk_smp edge that it forwards, so
# these delays count from the clock at the pin and not from the tree.
set sample_inputs [get_ports {smp_valid smp_data*}]
set_input_delay -clock clk_smp -min 0.4 $sample_inputs
set_input_delay -clock clk_smp -max 3.8 $sample_inputs

# CANDIDATE AND QUALIFY PORTS
set sample_clock [at_mean_arrival clk_smp]
set_output_delay {*}$sample_clock -min 0.0 [get_ports cand_*]
set_output_delay {*}$sample_clock -max 4.2 [get_ports cand_*]
set_input_delay {*}$sample_clock -min 0.0 [get_ports qual_*]
set_input_delay {*}$sample_clock -max 3.3 [get_ports qual_*]

# RECORD PORT
set system_clock [at_mean_arrival clk_sys]
set_output_delay {*}$system_clock -min 0.0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$system_clock -max 5.0 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$system_clock -min 0.0 [get_ports rec_ready]
set_input_delay {*}$system_clock -max 4.0 [get_ports rec_ready]

# APB PORT
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs

# SCAN PORTS
if {![info exists test_inputs_free]} {
  # The scan inputs carry shift data only, which shift.sdc times against scan_clk.
  set_false_path -from [get_ports scan_in*]
  # The tester reads the scan outputs in shift mode only.
  set_false_path -to [get_ports scan_out*]
}

# RESETS
# rst_smp_n is asserted asynchronously and released through tpi_reset_sync, so
# bound its skew to one clk_smp period and drop the hold check.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_ports rst_smp_n]
# rst_smp_n is asynchronous to every clock, so it has no hold relation.
set_false_path -hold -from [get_ports rst_smp_n]
# rst_sys_n is asserted asynchronously and released through tpi_reset_sync.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_ports rst_sys_n]
# rst_sys_n is asynchronous to every clock, so it has no hold relation.
set_false_path -hold -from [get_ports rst_sys_n]
# presetn is asserted asynchronously and released through tpi_reset_sync.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_ports presetn]
# presetn is asynchronous to every clock, so it has no hold relation.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS BETWEEN CLK_SMP AND CLK_SYS
# The record FIFO write pointer crosses in Gray code through tpi_sync, and its
# rows are read only after the pointer says they are full. Bound the skew to one
# clk_smp period, so that the reader never sees two pointer bits change at once.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_sys]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_sys]
# The FIFO read pointer returns to clk_smp in Gray code under the same rule.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_smp]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_smp]

# CROSSINGS BETWEEN CLK_SMP AND PCLK
# The register bridge holds address, data and read data stable while its
# request and acknowledge pass tpi_sync, so one clk_smp period bounds them.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_smp]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_smp]
# Read data, the acknowledge and the clk_smp reset flag cross into pclk under
# the same handshake.
set_max_delay $max_crossing_delay -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks pclk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks pclk]
