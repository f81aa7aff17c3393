SIGNOFF ?= signoff
CONFIG := signoff/suining_tpi.toml
THREADS ?= 8
MUTANT_THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci check bench mutants coverage early floorcheck floorcheck-bad model clean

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

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

floorcheck: place
	$(FLOORCHECK) $(PLACED_ODB)

floorcheck-bad: floorplan
	tests/cases/check_floorplan/run.sh

ci: check mutants early floorcheck floorcheck-bad

clean:
	rm -rf build/flow build/signoff
