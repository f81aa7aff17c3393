# DESIGN
export DESIGN_NAME     = suining_tpi
export DESIGN_NICKNAME = suining_tpi
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# The file list comes from design.json unless given on the command line.
DESIGN_JSON := $(PROJECT_ROOT)/design.json
design_key = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('$(1)') or []))")
ifeq ($(origin VERILOG_FILES),undefined)
  export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(call design_key,files))
endif
ifneq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(call design_key,inc))
endif

export SDC_FILE      = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

export NUM_CORES ?= 8

# SRAM MACROS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
# ABC's area script maps for delay, which IHP needs.
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8333

# FLOORPLAN
# The outline is fixed at RTL freeze (52% utilization of the frozen netlist):
# die 1660.32 x 2491.02 um, core inside margins of 10.08 and 15.12 um. Every
# build keeps it whatever its cell area; the utilization target and aspect
# only size a floorplan when both are left empty.
export DIE_AREA                = 0 0 1660.32 2491.02
export CORE_AREA               = 10.08 15.12 1650.24 2475.90
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT_HEIGHT      = 1.5
export CORE_MARGIN_X           = 10.08
export CORE_MARGIN_Y           = 15.12
export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/floorplan.tcl
export MAKE_TRACKS             = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_SCRIPTS)/fastroute.tcl
export REMOVE_ABC_BUFFERS      = 1
export MIN_ROUTING_LAYER       = Metal2
export MAX_ROUTING_LAYER       = Metal5

# SCAN
export SCAN_CHAIN_COUNT   = 8
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl

# PINS
export IO_CONSTRAINTS  = $(FLOW_SCRIPTS)/pins.tcl
# 20 Metal3 tracks west, 16 Metal2 tracks north
export PIN_PITCH_WEST  = 8.4
export PIN_PITCH_NORTH = 7.68
export PIN_PITCH_SOUTH = 19.2

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_CHANNEL       = 80
export MACRO_GAP           = 10
export MACRO_END_MARGIN    = 20
# Open band along each macro's pin edge inside a channel. It holds the macro's
# registers, the ties of its BIST pins and the hold delay on its inputs: the
# largest set, u_cal's, needs about 13,000 um2, and a 20 um band leaves only
# 11,800 um2 outside the keep-out.
export MACRO_CHANNEL_BAND  = 30
export MACRO_KEEPOUT_X     = 10
export MACRO_KEEPOUT_Y     = 5
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl

# SPARE CELLS
# Groups of spare gates and a flop for metal-only fixes, fixed on a lattice
# before the power grid (flow/spares.tcl). The clock pins keep room for their
# entry buffers and muxes.
export SPARE_TCL          = $(FLOW_SCRIPTS)/spares.tcl
# kind:cell:count:row of the group's two rows, the plan's make-up
export SPARE_GROUP        = flop:sg13g2_sdfrbpq_1:1:0 buf:sg13g2_buf_4:1:0 delay:sg13g2_dlygate4sd3_1:2:0 \
                            tielo:sg13g2_tielo:1:0 tiehi:sg13g2_tiehi:1:0 \
                            nand2:sg13g2_nand2_2:2:1 nor2:sg13g2_nor2_2:2:1 inv:sg13g2_inv_4:2:1 mux2:sg13g2_mux2_2:1:1 \
                            xor2:sg13g2_xor2_1:1:1 a21oi:sg13g2_a21oi_2:1:1 o21ai:sg13g2_o21ai_1:1:1
export SPARE_PITCH        = 150
export SPARE_CHANNEL_PITCH = 180
export SPARE_REACH        = 120
# No lattice or added group within this many um of a closed channel's ends:
# the macros' wires turn to the logic there (trial s2 overflowed at one).
export SPARE_MOUTH_KEEPOUT = 60
export SPARE_KEEPOUT_PINS = clk_smp clk_sys pclk scan_clk
export SPARE_PIN_KEEPOUT  = 40

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
# Wire model of placement, tree, repair and global route, fitted layer by
# layer to sign-off's extraction (flow/set_rc.tcl).
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/set_rc.tcl
export PLACE_DENSITY          = 0.60
# Timing-driven global placement stays off with scan flops on IHP.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/sram_registers.tcl
# Cells that the repair puts in a full macro band must be free to leave it
# through the channel, farther than the legalizer looks by default.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {1000 200}
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place.tcl
export HOLD_SLACK_MARGIN      = 0.05
# Routed nets came out up to 40% over their estimated load, so every repair of
# slew and capacitance keeps a fifth in reserve.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# SCAN STITCHING
export SCAN_STITCH_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_END_TREE    = clk_smp

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300
# Trees are built on the clock muxes' outputs only. A gate then drives its
# flops itself, and its clock pin leads them by its own delay rather than by
# two more buffer levels. cts.tcl builds the scan_clk legs.
# The tree builder takes the gate clones for macro sinks and clusters those in
# fours within a diameter of its own choosing, 1,569 um in r13, so that leaf
# nets of up to 0.43 pF reached the gates with slow edges. Gate clones are
# clustered as the flops are, eight within 50 um.
# Left to itself the tree builder made every buffer a sg13g2_buf_16, and its
# dummy loads took 3.3 mW (run t4). Leaves are sg13g2_buf_4, which drives
# eight flops within 50 um at under 100 ps.
export CTS_ARGS               = -clk_nets {smp_clock sys_clock apb_clock} -sink_clustering_enable \
                                -repair_clock_nets -distance_between_buffers 300 -sink_clustering_size 8 \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 50 \
                                -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                                -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CLOCK_ENTRY_TCL        = $(FLOW_SCRIPTS)/clock_entry.tcl
export CLOCK_ENTRY_BUFFER     = sg13g2_buf_8
export CLONE_GATES_TCL        = $(FLOW_SCRIPTS)/clone_gates.tcl
export CLOCK_GATE_CELLS       = sg13g2_slgcp_1 sg13g2_lgcp_1
# sg13g2_slgcp_1 drives like a unit buffer. Four flops within 30 um keep its
# output slew under 120 ps at typical and its delay near 0.2 ns at slow.
export CLOCK_GATE_GROUP       = 4
export CLOCK_GATE_SPAN        = 30
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
# Buffers that delay the ungated flops' subtree and early leaves. The clk_smp
# sinks are brought within CLOCK_WINDOW ns of the latest flop at the slow
# corner on placement estimates, which extraction widened by about 0.09 ns in
# r22.
export CLOCK_DELAY_BUFFER     = sg13g2_buf_4
export CLOCK_WINDOW           = 0.40
export SRAM_CLOCK             = clk_smp
export SRAM_CLOCK_PINS        = A_CLK B_CLK
# A lone chain buffer stands at its tap and drives the wire to the macro:
# sg13g2_buf_4 left u_pipe_0.u_phase_1 at 155 ps of clock slew in r21.
export SRAM_CLOCK_BUFFER      = sg13g2_buf_8
# The SRAM clock lead counts in the skew of the tree, beside the gate clones' delay, so
# it takes the lower end of the plan's 0.2 to 0.4 ns.
export SRAM_CLOCK_LEAD        = 0.2
export SCAN_CLOCK_BUFFER      = sg13g2_buf_8
export SHIFT_REFERENCE_MUX    = u_clk_mux_smp.u_cell
# Port delays count from a reference pin behind the clock muxes, whose select
# is free here, and report_checks from such a port does not end. The stage
# reports are skipped.
export SKIP_REPORT_METRICS    = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
# Diodes go in where the global route breaks an antenna rule, and again after
# detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Decap cells break Metal1 spacing here, so rows are filled with plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINISH
export USE_FILL = 0
