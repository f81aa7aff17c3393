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

ci: check mutants coverage xsim xsim-bad claims-bad early floorcheck floorcheck-bad sparecheck layerxor-bad

# SIGN-OFF
# The whole layout to GDS through the ECO stage, every check of the sign-off
# command in both modes at every corner, then the project's own measurements
# on the same database and the hand-off views with their check
# (flow/views.mk), which run beside the own checks. Every part runs, also
# after another has failed, and the target fails when any part fails.
# The database that sign-off reads: the ECO stage's repair of the routed
# base variant on its extracted parasitics (flow/flow.mk)
FINAL_VARIANT = eco
FINAL_ODB = $(FLOW_WORK)/results/ihp-sg13g2/suining_tpi/$(FINAL_VARIANT)/6_final.odb
SIGNOFF_OUT = build/signoff/suining_tpi

SIGNOFF_FLAGS ?=
signoff: eco
	@mkdir -p build
	@rm -f build/*.status
	-$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > build/signoff.status
	-( $(MAKE) --no-print-directory -j 1 views > build/views.log 2>&1; echo $$? > build/views.status ) & \
	  $(MAKE) --no-print-directory -j 1 own-checks; echo $$? > build/own_checks.status; \
	  $(MAKE) --no-print-directory -j 1 own-checks-bad; echo $$? > build/own_checks_bad.status; \
	  wait; echo "VIEWS (build/views.log)"; tail -n 14 build/views.log
	@failed=0; for part in signoff own_checks own_checks_bad views; do \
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
OWN_XSIM_ID ?= 54504922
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
