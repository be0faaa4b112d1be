SHELL := /bin/bash
CONFIG := signoff/ibecc.toml
SIGNOFF_CORES ?= 8

.PHONY: ci ci-steps check-model units function mutants early xprop-rtl model signoff signoff-block signoff-own \
	signoff-eco views clean

# CI
# The checks run beside the flow. Mutants run in a sign-off session of their
# own on four jobs; at eight jobs a bench script was once started while
# another job still held it open for writing ("Text file busy"), and on one
# job they took longer than the rest of CI.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-steps

# The flow is named first so that synthesis and placement, the longest
# step, start at once.
ci-steps: flow-ci early function mutants units check-model xprop-rtl own-checks-selftest eco-selftest

check-model:
	python3 model/test_model.py

# UNIT BENCHES
units:
	python3 tests/unit/check_units.py
	tests/unit/read_units.sh
	tests/unit/control_units.sh

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j 4 --out build/signoff/function

mutants:
	signoff run $(CONFIG) --only mutants -j 4 --out build/signoff/mutants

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
include eco/eco.mk

# SIGN-OFF
# Once the final stage is done, three parts run side by side: the block's
# sign-off run (SIGNOFF_CORES jobs) and then the own checks, which read the
# write rate from that run's bench log; the four-state reset check and the
# scan shift; and the leakage-recovery ECO (two timing sessions), after
# which its sign-off run goes beside the hand-off views. SIGNOFF_FLAGS
# reaches both sign-off runs.
# The feed points in the configuration must be those of the floorplan built.
signoff:
	$(MAKE) --no-print-directory -j 4 -k --output-sync=target signoff-block signoff-own signoff-eco views

signoff-block: final
	tail -n +3 signoff/power_sources.toml | cmp - $(FLOW_BUILD)/floorplan/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from this floorplan's feed points: regenerate it"; false; }
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks OWN_BENCH_LOG=build/signoff/ibecc/bench/run.test=workload.log || status=1; \
	exit $$status

signoff-own: final
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(CHECKS_FINAL_NETLIST) XPROP_STITCHED=1
	$(MAKE) --no-print-directory scan-shift

signoff-eco: eco-targets
	signoff run signoff/ibecc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/flow build/signoff build/checks
