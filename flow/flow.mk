FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK   = build/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/suining_tpi/base
FLOW_CORES ?= 8

# RTL from design.json, or FLOW_RTL="a.sv b.sv" on the command line
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

# The stages of one target run in order, also under make -j.
FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))"

.PHONY: power-sources synth floorplan global_place place cts grt route final gds check-floorplan flow-report clock-report congestion-report FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global_place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_STAMPS)/%.hash: FORCE
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL, give design.json or FLOW_RTL"; exit 1; }
	@python3 flow/stamp.py $* $@ $(FLOW_RTL)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	$(FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.hash
	$(FLOW_MAKE) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.hash
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Stages after placement take their stamps from stamp_route.py
$(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/grt.hash $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/final.hash: FORCE
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL, give design.json or FLOW_RTL"; exit 1; }
	@python3 flow/stamp_route.py $(basename $(notdir $@)) $@ $(FLOW_RTL)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.hash
	$(FLOW_MAKE) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.hash
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.hash
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.hash
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	FLOW_WORK=$(FLOW_WORK) openroad -exit -no_splash flow/rename_nets.tcl

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_MAKE) do-gds

# IR-drop feed points from the floorplan's TopMetal1 straps
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	openroad -python -exit flow/power_sources.py $< signoff/power_sources.toml
	git diff --exit-code signoff/power_sources.toml

# CI judges the legalized and repaired placement
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOORCHECK = openroad -python -exit flow/check_floorplan.py --config flow/config.mk \
	--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed

check-floorplan: $(PLACED_ODB)
	$(FLOORCHECK) $(PLACED_ODB)

flow-report: $(FLOW_RESULTS)/3_place.odb
	openroad -exit -threads $(FLOW_CORES) flow/report.tcl

# Clock trees in both modes, hold buffers, scan chains and SRAM paths, on the
# tree or a later stage. These reports build nothing, so FLOW_WORK may name a
# copy of a run; each one fails on a database that is not there.
FLOW_STAGE ?= 4_cts
CLOCK_CORNERS ?= slow typ fast
CLOCK_SPEF_DIR ?=
CLOCK_FIGURES ?= build/own_checks/clock
REPORT_VARIANT ?= base
REPORT_ODB = $(FLOW_WORK)/results/ihp-sg13g2/suining_tpi/$(REPORT_VARIANT)/$(FLOW_STAGE).odb
REPORT_ENV = FLOW_WORK=$(FLOW_WORK) FLOW_STAGE=$(FLOW_STAGE) FLOW_VARIANT=$(REPORT_VARIANT)

.PHONY: clock-power hold-report scan-trace sram-paths spare-report

# One session per mode and corner, each leaving its figures for the summary.
# A session that fails leaves none, and the summary fails on that.
clock-report:
	@test -f $(REPORT_ODB) || { echo "clock_report: FAIL no database $(REPORT_ODB)"; exit 1; }
	@rm -rf $(CLOCK_FIGURES)
	@for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  spef=""; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then spef=$$(ls $(CLOCK_SPEF_DIR)/$${corner}_*.spef) || continue; fi; \
	  $(REPORT_ENV) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_FIGURES=$(CLOCK_FIGURES) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/clock_report.tcl || echo "clock report: the $$mode $$corner session failed"; \
	done; done
	@CLOCK_SUMMARY=1 CLOCK_FIGURES=$(CLOCK_FIGURES) CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	  openroad -exit -no_splash flow/clock_report.tcl

# Clock power by part. The activity is the sign-off command's, written by its
# power check for this netlist (POWER_CHECK_OUT); with its typical SPEF the
# power is the extracted layout's, else the placement's estimate. Where the
# check also wrote each instance's power, the table sums the tool's figures.
POWER_CHECK_OUT ?= build/signoff/suining_tpi
CLOCK_POWER_OUT ?= build/clock_power
clock-power:
	@test -f $(REPORT_ODB) || { echo "clock_power: FAIL no database $(REPORT_ODB)"; exit 1; }
	@test -f $(POWER_CHECK_OUT)/activity/activity.tcl || { echo "clock_power: FAIL no activity in $(POWER_CHECK_OUT)"; exit 1; }
	@spef=$$(ls $(POWER_CHECK_OUT)/parasitics/typ_*.spef 2>/dev/null | head -n 1); \
	POWER_ODB=$(REPORT_ODB) POWER_ACTIVITY=$(POWER_CHECK_OUT)/activity/activity.tcl POWER_SPEF=$$spef \
	  POWER_OUT=$(CLOCK_POWER_OUT) openroad -exit -no_splash -threads $(FLOW_CORES) flow/clock_power.tcl
	openroad -python -exit flow/clock_wire.py $(REPORT_ODB) $(CLOCK_POWER_OUT)/nets.tsv
	@tool=$(POWER_CHECK_OUT)/power/instances.tsv; \
	python3 flow/power_table.py $(CLOCK_POWER_OUT) $$(test -f $$tool && echo "--instances $$tool --scale 1000") \
	  | tee $(CLOCK_POWER_OUT)/table.txt

hold-report:
	$(REPORT_ENV) openroad -exit -no_splash flow/hold_report.tcl

scan-trace:
	$(REPORT_ENV) openroad -exit -no_splash flow/scan_trace.tcl

spare-report:
	@test -f $(REPORT_ODB) || { echo "spare_report: FAIL no database $(REPORT_ODB)"; exit 1; }
	openroad -python -exit flow/spare_report.py --odb $(REPORT_ODB) --config flow/config.mk $(if $(SPARE_USED),--used $(SPARE_USED))

sram-paths:
	@spef=""; \
	if [ -n "$(CLOCK_SPEF_DIR)" ]; then spef=$$(ls $(CLOCK_SPEF_DIR)/slow_*.spef) || { echo "sram_paths: FAIL no slow parasitics in $(CLOCK_SPEF_DIR)"; exit 1; }; fi; \
	$(REPORT_ENV) SRAM_SPEF=$$spef openroad -exit -no_splash -threads $(FLOW_CORES) flow/sram_paths.tcl

# Overflow of the global route by direction and place
congestion-report: $(FLOW_RESULTS)/5_1_grt.odb
	FLOW_WORK=$(FLOW_WORK) openroad -exit flow/congestion_report.tcl

# ECO ON THE ROUTED DATABASE
# Repair on extracted parasitics, written as the variant eco. The log holds
# the figures before and after.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/suining_tpi/eco
ECO_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/suining_tpi/eco/eco.log
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)
ECO_RUN = bash -o pipefail -c
# Further rounds on the extracted eco layout (flow/eco_margin.tcl), each only
# while a pin stands at its limit share after the last route
ECO_MARGIN_ROUNDS = 2 3
# Last round (flow/eco_clock_sinks.tcl): register clock pins at 90% of the
# clock slew limit or more at typical move to the nearest leaf buffer's net,
# and the layout is routed and reported again only when one moved
ECO_CLOCK_ROUND = rm -f $(ECO_RESULTS)/eco_repaired.odb; \
	  FLOW_WORK=$(FLOW_WORK) ECO_CLOCK_STEP=find openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_clock_sinks.tcl; \
	  FLOW_WORK=$(FLOW_WORK) ECO_CLOCK_STEP=apply openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_clock_sinks.tcl; \
	  if test -e $(ECO_RESULTS)/eco_repaired.odb; then \
	  FLOW_WORK=$(FLOW_WORK) FILL_CELLS="$(ECO_FILL_CELLS)" openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_route.tcl; \
	  $(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash flow/rename_nets.tcl; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_report.tcl; \
	  fi

# Skew round (flow/eco_clock_skew.tcl): clk_smp registers later than
# ECO_SKEW_WINDOW after the earliest sink at slow lose the window delay ahead
# of them, and the layout is routed and reported again only when a pin moved
ECO_SKEW_ROUND = rm -f $(ECO_RESULTS)/eco_repaired.odb; \
	  FLOW_WORK=$(FLOW_WORK) ECO_SKEW_STEP=find openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_clock_skew.tcl; \
	  FLOW_WORK=$(FLOW_WORK) ECO_SKEW_STEP=apply openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_clock_skew.tcl; \
	  if test -e $(ECO_RESULTS)/eco_repaired.odb; then \
	  FLOW_WORK=$(FLOW_WORK) FILL_CELLS="$(ECO_FILL_CELLS)" openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_route.tcl; \
	  $(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash flow/rename_nets.tcl; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_report.tcl; \
	  fi

.PHONY: eco
eco: $(ECO_LOG)

$(FLOW_STAMPS)/eco.hash: FORCE
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL, give design.json or FLOW_RTL"; exit 1; }
	@python3 flow/stamp_route.py eco $@ $(FLOW_RTL)

$(ECO_LOG): $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco.hash
	@mkdir -p $(dir $@)
	$(ECO_RUN) 'time (FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=base \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_report.tcl) 2>&1 | tee $@.part'
	$(ECO_RUN) 'time (FLOW_WORK=$(FLOW_WORK) openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco.tcl) 2>&1 | tee -a $@.part'
	$(ECO_RUN) 'time (FLOW_WORK=$(FLOW_WORK) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_route.tcl) 2>&1 | tee -a $@.part'
	$(ECO_RUN) 'time ($(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds) 2>&1 | tee -a $@.part'
	$(ECO_RUN) 'time (FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash flow/rename_nets.tcl) 2>&1 | tee -a $@.part'
	$(ECO_RUN) 'time (FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_report.tcl) 2>&1 | tee -a $@.part'
	$(ECO_RUN) 'time (set -e; for round in $(ECO_MARGIN_ROUNDS); do \
	  rm -f $(ECO_RESULTS)/eco_repaired.odb; \
	  FLOW_WORK=$(FLOW_WORK) ECO_ROUND=$$round openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_margin.tcl; \
	  test -e $(ECO_RESULTS)/eco_repaired.odb || break; \
	  FLOW_WORK=$(FLOW_WORK) FILL_CELLS="$(ECO_FILL_CELLS)" openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_route.tcl; \
	  $(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash flow/rename_nets.tcl; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_report.tcl; \
	done) 2>&1 | tee -a $@.part'
	$(ECO_RUN) 'time (set -e; $(ECO_CLOCK_ROUND)) 2>&1 | tee -a $@.part'
	$(ECO_RUN) 'time (set -e; $(ECO_SKEW_ROUND)) 2>&1 | tee -a $@.part'
	mv $@.part $@

# The last round alone, on a build whose ECO stage has run
.PHONY: eco-clock-round
eco-clock-round:
	$(ECO_RUN) 'set -e; $(ECO_CLOCK_ROUND)'

# The skew round alone, on a build whose ECO stage has run
.PHONY: eco-skew-round
eco-skew-round:
	$(ECO_RUN) 'set -e; $(ECO_SKEW_ROUND)'

# METAL-ONLY FIX TRIAL (flow/spare_fix.tcl)
# On a copy of a build whose ECO stage has run, since it rewrites the eco
# variant: a functionally neutral fix with a group's spares, routed in metal
# alone, then the instance lists and the base layers of the GDS compared with
# the layout before it, and the routed lengths of the touched nets.
SPARE_FIX_OUT = $(FLOW_WORK)/spare_fix
.PHONY: spare-fix-trial
spare-fix-trial:
	@test "$(SPARE_FIX_COPY)" = 1 || { echo "spare fix: rewrites the eco variant, give SPARE_FIX_COPY=1 on a copy of a build"; exit 1; }
	@test -f $(ECO_RESULTS)/6_final.gds || { echo "spare fix: no eco layout in $(ECO_RESULTS)"; exit 1; }
	rm -rf $(SPARE_FIX_OUT) && mkdir -p $(SPARE_FIX_OUT)
	cp $(ECO_RESULTS)/6_final.gds $(SPARE_FIX_OUT)/before.gds
	$(ECO_RUN) 'set -e; \
	  FLOW_WORK=$(FLOW_WORK) SPARE_FIX_STEP=cells SPARE_FIX_CELLS=$(SPARE_FIX_OUT)/cells_before.txt openroad -exit -no_splash flow/spare_fix.tcl; \
	  FLOW_WORK=$(FLOW_WORK) SPARE_FIX_STEP=find openroad -exit -no_splash -threads $(FLOW_CORES) flow/spare_fix.tcl; \
	  FLOW_WORK=$(FLOW_WORK) SPARE_FIX_STEP=apply openroad -exit -no_splash -threads $(FLOW_CORES) flow/spare_fix.tcl; \
	  $(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash flow/rename_nets.tcl; \
	  FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco openroad -exit -no_splash -threads $(FLOW_CORES) flow/eco_report.tcl; \
	  FLOW_WORK=$(FLOW_WORK) SPARE_FIX_STEP=cells SPARE_FIX_CELLS=$(SPARE_FIX_OUT)/cells_after.txt openroad -exit -no_splash flow/spare_fix.tcl; \
	  FLOW_WORK=$(FLOW_WORK) SPARE_FIX_STEP=wires openroad -exit -no_splash flow/spare_fix.tcl; \
	  FLOW_WORK=$(FLOW_WORK) SPARE_FIX_STEP=clock openroad -exit -no_splash -threads $(FLOW_CORES) flow/spare_fix.tcl' 2>&1 | tee $(SPARE_FIX_OUT)/fix.log
	cmp $(SPARE_FIX_OUT)/cells_before.txt $(SPARE_FIX_OUT)/cells_after.txt && echo "spare fix: every instance kept its master, place, orientation and status"
	$(ECO_RUN) 'python3 flow/layer_xor.py --before $(SPARE_FIX_OUT)/before.gds --after $(ECO_RESULTS)/6_final.gds --top suining_tpi \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp | tee $(SPARE_FIX_OUT)/layer_xor.log'
