VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_OUT ?= build/views
VIEWS_BAD ?= build/views_bad
VIEWS_THREADS ?= 4
VIEWS_WORK = $(VIEWS_OUT)/work

# corner:extraction and mode:corner
VIEWS_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEWS_MODELS = func:slow func:typ func:fast shift:slow shift:fast

views_first = $(word 1,$(subst :, ,$(1)))
views_second = $(word 2,$(subst :, ,$(1)))
VIEWS_SESSION = FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) openroad -exit -no_splash -threads $(VIEWS_THREADS)

# One step with its log in VIEWS_WORK, whose tail is shown when it fails
views_step = start=$$(date +%s); ( $(2) ) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(1).log; \
  echo "$(or $(3),views: $(1) failed), see $(VIEWS_WORK)/$(1).log"; exit 1; }; echo "views: $(1), $$(( $$(date +%s) - start )) s";

.PHONY: views views-check views-check-bad views-sta

# VIEWS
# Every view is written afresh from the given database, so none can be older
# than the database it stands for.
views:
	@case "$(VIEWS_OUT)" in build/views*) ;; *) echo "views: VIEWS_OUT must lie under build/views"; exit 1;; esac
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(call views_second,$(corner)).spef); do \
	  test -f $$file || { echo "views: no $$file"; exit 1; }; done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS_OUT)/suining_tpi.gds
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_SPEF_DIR)/$(call views_second,$(corner)).spef \
	  $(VIEWS_OUT)/suining_tpi_$(call views_first,$(corner)).spef;)
	@$(call views_step,abstract,VIEWS_LEF=$(VIEWS_OUT)/suining_tpi.lef VIEWS_RAW_LEF=$(VIEWS_WORK)/abstract.lef \
	  $(VIEWS_SESSION) flow/views/abstract.tcl)
	@$(call views_step,netlist,VIEWS_VERILOG=$(VIEWS_OUT)/suining_tpi.v $(VIEWS_SESSION) flow/views/netlist.tcl)
	@$(foreach model,$(VIEWS_MODELS),$(call views_step,model_$(subst :,_,$(model)),VIEWS_MODE=$(call views_first,$(model)) \
	  VIEWS_CORNER=$(call views_second,$(model)) VIEWS_SPEF=$(VIEWS_OUT)/suining_tpi_$(call views_second,$(model)).spef \
	  VIEWS_LIB=$(VIEWS_OUT)/suining_tpi_$(subst :,_,$(model)).lib VIEWS_LATENCY=$(VIEWS_WORK)/arrival_$(subst :,_,$(model)).txt \
	  $(VIEWS_SESSION) flow/views/model.tcl))
	@$(foreach mode,func shift,$(call views_step,sdc_$(mode),python3 flow/views/sdc.py --mode $(mode) \
	  --sdc constraints/$(mode).sdc --arrivals $(VIEWS_WORK)/arrival_*.txt --database $(VIEWS_ODB) \
	  --output $(VIEWS_OUT)/suining_tpi_$(mode).sdc))
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory views-sta

# CHECK
# Flat timing of the database at slow in each mode, then the comparison.
views-check:
	@test -f $(VIEWS_ODB) || { echo "views check: FAIL no database $(VIEWS_ODB)"; exit 1; }
	@test -f $(VIEWS_OUT)/suining_tpi_slow.spef || { echo "views check: FAIL no views in $(VIEWS_OUT)"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@$(foreach mode,func shift,$(call views_step,flat_$(mode)_slow,VIEWS_MODE=$(mode) VIEWS_CORNER=slow \
	  VIEWS_SPEF=$(VIEWS_OUT)/suining_tpi_slow.spef VIEWS_FLAT=$(VIEWS_WORK)/flat_$(mode)_slow.tsv \
	  $(VIEWS_SESSION) flow/views/flat.tcl,views check: FAIL no flat timing of $(mode) at slow))
	python3 flow/views_check.py --views $(VIEWS_OUT) --flat $(VIEWS_WORK) --design design.json

# FLAT TIMING AT THE CHIP
# The netlist, each corner's SPEF and each mode's SDC read as they are into
# OpenSTA must give sign-off's worst setup and hold slack.
VIEWS_STA_CASES = func:slow func:typ func:fast shift:slow shift:typ shift:fast
views-sta:
	@test -f $(VIEWS_OUT)/suining_tpi.v || { echo "views sta: FAIL no views in $(VIEWS_OUT)"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@$(foreach case,$(VIEWS_STA_CASES),$(call views_step,sta_$(subst :,_,$(case)),VIEWS_OUT=$(VIEWS_OUT) \
	  VIEWS_MODE=$(call views_first,$(case)) VIEWS_CORNER=$(call views_second,$(case)) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_splash -exit flow/views/sta_flat.tcl,views sta: FAIL no flat timing of $(case)))
	python3 flow/views/sta_compare.py --logs $(VIEWS_WORK) --report $(SIGNOFF_OUT)/report.json

# The check must fail on a copy of the views whose abstract lacks a pin, and
# on one whose func SDC has ideal clocks.
views-check-bad:
	tests/cases/views/run.sh $(VIEWS_OUT) $(VIEWS_BAD)
	tests/cases/views/sta_bad.sh $(VIEWS_OUT) $(VIEWS_BAD)_sta $(SIGNOFF_OUT)/report.json
