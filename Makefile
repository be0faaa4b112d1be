SHELL := /bin/bash
CONFIG := signoff/ibecc.toml
SIGNOFF_CORES ?= 8

.PHONY: ci check-model bench-fast function early floorplan-check model signoff views clean

# CI
ci: check-model function place early floorplan-check

check-model:
	python3 model/test_model.py

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACED_ODB)

# PROTOCOL MODELS
model:
	$(MAKE) -C model model

# FLOW
include flow/flow.mk

# SIGN-OFF
signoff: final views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff
