SHELL := /bin/bash
CONFIG := signoff/ibecc.toml
SIGNOFF_CORES ?= 8

.PHONY: ci check-model function early xprop-rtl model signoff views clean

# CI
ci: check-model function xprop-rtl flow-ci early

check-model:
	python3 model/test_model.py

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

xprop-rtl:
	$(MAKE) --no-print-directory xprop

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

# PROTOCOL MODELS
model:
	$(MAKE) -C model model

# FLOW AND OWN CHECKS
include flow/flow.mk
include scripts/checks.mk

# SIGN-OFF
signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(CHECKS_FINAL_NETLIST) XPROP_STITCHED=1
	$(MAKE) --no-print-directory scan-shift own-checks

clean:
	rm -rf build/flow build/signoff build/checks
