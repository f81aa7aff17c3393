SIGNOFF ?= signoff
CONFIG := signoff/suining_tpi.toml
THREADS ?= 8
MUTANT_THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci check bench mutants coverage early floorcheck floorcheck-bad sparecheck layerxor-bad model signoff own-checks own-checks-bad clean

all: ci

# FUNCTION
check:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/check

bench: check

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(MUTANT_THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

model:
	mkdir -p build/model
	$(PYTHON) model/phase_table.py build/model/phase_table.hex
	$(PYTHON) model/make_vectors.py build/model/record_vectors.hex
	cmp build/model/phase_table.hex tests/cases/phase_table.hex
	cmp build/model/record_vectors.hex tests/cases/record_vectors.hex
	$(PYTHON) model/tpi_model.py

# FLOW
include flow/flow.mk
include flow/views.mk
include flow/eco1.mk

# OWN SIMULATIONS
include verify/verify.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

floorcheck: place
	$(FLOORCHECK) $(PLACED_ODB)

floorcheck-bad: floorplan
	tests/cases/check_floorplan/run.sh

sparecheck: place
	$(MAKE) --no-print-directory spare-report FLOW_STAGE=3_place

# The base-layer XOR of a metal-only fix (flow/layer_xor.py) on generated
# layouts: passes a metal change, fails a moved cell
layerxor-bad:
	tests/cases/layer_xor/run.sh

ci: check mutants coverage xsim xsim-bad claims-bad early floorcheck floorcheck-bad sparecheck layerxor-bad eco1-check

# SIGN-OFF
# The whole layout to GDS through the ECO stage, every check of the sign-off command in both modes
# at every corner, and then the project's own measurements on the same
# database, and the hand-off views with their check (flow/views.mk), written
# beside the own checks. The command's verdict is kept so that the own checks
# and the views still run.
# The database that sign-off reads: the ECO stage's repair of the routed
# base variant on its extracted parasitics (flow/flow.mk)
FINAL_VARIANT = eco
FINAL_ODB = $(FLOW_WORK)/results/ihp-sg13g2/suining_tpi/$(FINAL_VARIANT)/6_final.odb
SIGNOFF_OUT = build/signoff/suining_tpi

# Revision 1 follows on the same build (flow/eco1.mk): its ECO on the base's
# database, its sign-off configuration, its own checks with the used spares
# listed, and its views, and the layer XOR of the two levels' GDS files. Every
# part runs, also after another has failed. Once the base's sign-off has
# written its figures, the revision's sign-off, the layer XOR and the base's
# views run beside the base's own checks, and then the revision's own checks
# beside its views; the two sign-off runs do not overlap, since each writes
# the record with --record.
SIGNOFF_FLAGS ?=
ECO1_CHECKS = FINAL_VARIANT=eco1 SIGNOFF_OUT=build/signoff/suining_tpi_eco1 SPARE_USED=eco/rev1_spares.txt
signoff: eco eco1-synth eco1
	@mkdir -p build
	@rm -f build/*.status
	-$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > build/signoff.status
	-( $(SIGNOFF) run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff_eco1.log 2>&1; \
	    echo $$? > build/signoff_eco1.status ) & \
	  ( $(MAKE) --no-print-directory -j 1 views > build/views.log 2>&1; echo $$? > build/views.status ) & \
	  ( python3 flow/layer_xor.py --before $(ECO_RESULTS)/6_final.gds --after $(ECO1_RESULTS)/6_final.gds --top suining_tpi \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --held $(ECO1_HELD_LAYERS) --threads 2 \
	    > build/layer_xor.log 2>&1; echo $$? > build/layer_xor.status ) & \
	  $(MAKE) --no-print-directory -j 1 own-checks; echo $$? > build/own_checks.status; \
	  $(MAKE) --no-print-directory -j 1 own-checks-bad; echo $$? > build/own_checks_bad.status; \
	  wait; echo "VIEWS (build/views.log)"; tail -n 14 build/views.log; \
	  echo "LAYER XOR (build/layer_xor.log)"; tail -n 1 build/layer_xor.log; \
	  echo "SIGN-OFF OF REVISION 1 (build/signoff_eco1.log)"; tail -n 60 build/signoff_eco1.log
	-( $(MAKE) --no-print-directory -j 1 views VIEWS_ODB=$(ECO1_ODB) VIEWS_OUT=build/views_eco1 \
	    SIGNOFF_OUT=build/signoff/suining_tpi_eco1 > build/views_eco1.log 2>&1; echo $$? > build/views_eco1.status ) & \
	  $(MAKE) --no-print-directory -j 1 own-checks $(ECO1_CHECKS) OWN_OUT=build/own_checks_eco1 \
	    OWN_XSIM_OVERRIDE=$(ECO1_SRC)/rtl OWN_XSIM_ID=54504912 OWN_SYNTH_NETLIST=$(ECO1_SYNTH); echo $$? > build/own_checks_eco1.status; \
	  $(MAKE) --no-print-directory -j 1 own-checks-bad $(ECO1_CHECKS) OWN_BAD=build/own_bad_eco1; \
	    echo $$? > build/own_checks_bad_eco1.status; \
	  wait; echo "VIEWS OF REVISION 1 (build/views_eco1.log)"; tail -n 14 build/views_eco1.log
	@failed=0; for part in signoff own_checks own_checks_bad views signoff_eco1 own_checks_eco1 own_checks_bad_eco1 views_eco1 layer_xor; do \
	  status=$$(cat build/$$part.status 2>/dev/null || echo none); \
	  test "$$status" = 0 || { echo "signoff: $$part exited $$status"; failed=1; }; \
	done; test $$failed = 0

# OWN CHECKS
# Every check runs, also after one has failed. Each leaves its log and exit
# status in OWN_OUT, and its verdict is its last line of the form "name: PASS"
# or "name: FAIL ...". A check without such a line is judged by its exit
# status. A miss that stands in signoff/pending prints "FAIL (pending: key)"
# and exits 0.
OWN_OUT ?= build/own_checks
OWN_CHECKS ?= clock_report hold_report scan_trace sram_paths spare_report floorplan scan_sim scan_sim_bad xsim xsim_gates
OWN_VERDICTS = clock_report hold_report scan_trace sram_paths spare_report
OWN_SPEF_DIR = $(or $(CLOCK_SPEF_DIR),$(SIGNOFF_OUT)/parasitics)
OWN_REPORT = $(MAKE) --no-print-directory FLOW_STAGE=6_final REPORT_VARIANT=$(FINAL_VARIANT) CLOCK_SPEF_DIR=$(OWN_SPEF_DIR)

own_clock_report = $(OWN_REPORT) clock-report CLOCK_FIGURES=$(OWN_OUT)/clock
own_hold_report = $(OWN_REPORT) hold-report
own_scan_trace = $(OWN_REPORT) scan-trace
own_sram_paths = $(OWN_REPORT) sram-paths
own_spare_report = $(OWN_REPORT) spare-report
own_floorplan = $(FLOORCHECK) $(FINAL_ODB)
own_scan_sim = $(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL_ODB)
own_scan_sim_bad = $(MAKE) --no-print-directory scan-sim-bad SCAN_ODB=$(FINAL_ODB)
OWN_XSIM_OVERRIDE ?=
OWN_XSIM_ID ?= 54504902
OWN_SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
own_xsim = XSIM_OVERRIDE=$(OWN_XSIM_OVERRIDE) XSIM_ID=$(OWN_XSIM_ID) $(MAKE) --no-print-directory xsim
own_xsim_gates = XSIM_ID=$(OWN_XSIM_ID) $(MAKE) --no-print-directory xsim-gates XSIM_SYNTH_NETLIST=$(OWN_SYNTH_NETLIST)

own-checks:
	@rm -rf $(OWN_OUT) && mkdir -p $(OWN_OUT)
	@$(foreach check,$(OWN_CHECKS),echo "OWN CHECK $(check)"; \
	  { $(own_$(check)); echo $$? > $(OWN_OUT)/$(check).status; } 2>&1 | tee $(OWN_OUT)/$(check).log;)
	@echo "OWN CHECKS, $(FINAL_ODB)"; failed=0; pending=0; \
	for check in $(OWN_CHECKS); do \
	  status=$$(cat $(OWN_OUT)/$$check.status 2>/dev/null || echo none); \
	  line=$$(grep -E "^$$check: (PASS|FAIL)" $(OWN_OUT)/$$check.log | tail -n 1); \
	  case " $(OWN_VERDICTS) " in *" $$check "*) test -n "$$line" || line="$$check: FAIL no verdict line";; esac; \
	  if [ -z "$$line" ]; then line="$$check: PASS"; fi; \
	  if [ "$$status" != 0 ]; then \
	    case "$$line" in *": PASS") line="$$check: FAIL exit status $$status";; esac; \
	    failed=$$((failed + 1)); \
	  else \
	    case "$$line" in *": FAIL (pending: "*) pending=$$((pending + 1));; *": FAIL"*) failed=$$((failed + 1));; esac; \
	  fi; \
	  echo "  $$line"; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed, $$pending failed on the pending list only"; \
	test $$failed = 0

# Each own check must fail on its broken copy of the final database.
own-checks-bad:
	tests/cases/own_checks/run.sh $(FINAL_ODB) $(OWN_SPEF_DIR)

clean:
	rm -rf build/flow build/signoff
