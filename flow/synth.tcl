source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# HIERARCHY
# Units above the threshold keep their own module, so that placement can find
# the cells of each pipe by instance name. Smaller wrappers are flattened.
synth -top $::env(DESIGN_NAME) -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine
synth -top $::env(DESIGN_NAME) -run fine:

# CLEAN-UP
chformal -remove
delete t:\$print
renames -wire
opt -purge

# MAPPING
# The clock gates and clock muxes in the RTL wrappers are kit cells, which stay
# black boxes here, so neither opt nor abc can dissolve them.
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_stat_unbuffered.txt \
  stat -top $::env(DESIGN_NAME) {*}$lib_args t:* t:sg13g2_buf_* %d
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
