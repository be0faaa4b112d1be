CHECKS_RESULTS ?= build/flow/results/asap7/ibecc/base
CHECKS_WORK ?= build/checks
CHECKS_FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_FLOORPLAN_DB ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_FINAL_DB ?= $(CHECKS_RESULTS)/6_final.odb
OWN_BENCH_LOG ?=
XPROP_NETLIST ?=
XPROP_STITCHED ?=

.PHONY: xprop scan-shift block-figures own-checks own-checks-selftest

# FOUR-STATE IDLE
# RTL by default. XPROP_NETLIST names a netlist, and XPROP_STITCHED=1 marks
# one whose scan chains are stitched.
xprop:
	scripts/xprop_sim.sh --work $(CHECKS_WORK)/xprop \
	  $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST)) $(if $(XPROP_STITCHED),--stitched)

# SCAN SHIFT
scan-shift:
	python3 scripts/scan_shift_sim.py $(CHECKS_FINAL_NETLIST) --work $(CHECKS_WORK)/scan

# FIGURES AND TARGETS
# A stale figures file is removed first, so that a database that cannot be
# read leaves its figures missing, and own_checks fails them.
run_figures = rm -f $(CHECKS_WORK)/figures/$(2).json; \
	FIGURES_DB=$(1) FIGURES_OUT=$(CHECKS_WORK)/figures/$(2).json \
	  openroad -no_init -no_splash -exit scripts/block_figures.tcl > $(CHECKS_WORK)/figures/$(2).log 2>&1 \
	  || { tail -n 5 $(CHECKS_WORK)/figures/$(2).log; rm -f $(CHECKS_WORK)/figures/$(2).json; false; }

# Clock tree figures come from the final database with its extracted
# parasitics, in the functional mode.
run_clock_figures = rm -f $(CHECKS_WORK)/figures/clock.json; \
	CLOCK_DB=$(CHECKS_FINAL_DB) CLOCK_SPEF=$(CHECKS_RESULTS)/6_final.spef CLOCK_SDC=constraints/func.sdc \
	  CLOCK_OUT=$(CHECKS_WORK)/figures/clock.json FLOW_ROOT=$(CURDIR) \
	  openroad -no_init -no_splash -exit scripts/clock_figures.tcl > $(CHECKS_WORK)/figures/clock.log 2>&1 \
	  || { tail -n 5 $(CHECKS_WORK)/figures/clock.log; rm -f $(CHECKS_WORK)/figures/clock.json; false; }

block-figures:
	mkdir -p $(CHECKS_WORK)/figures
	$(call run_figures,$(CHECKS_FLOORPLAN_DB),floorplan)
	$(call run_figures,$(CHECKS_FINAL_DB),final)

own-checks:
	mkdir -p $(CHECKS_WORK)/figures
	-$(call run_figures,$(CHECKS_FLOORPLAN_DB),floorplan)
	-$(call run_figures,$(CHECKS_FINAL_DB),final)
	-$(run_clock_figures)
	python3 scripts/own_checks.py --floorplan $(CHECKS_WORK)/figures/floorplan.json \
	  --final $(CHECKS_WORK)/figures/final.json --clock $(CHECKS_WORK)/figures/clock.json $(if $(OWN_BENCH_LOG),--bench-log $(OWN_BENCH_LOG))

# SELF-TEST
# Each check must fail on its bad input, with the reason it was built to find.
own-checks-selftest:
	@passed=0; failed=0; \
	expect() { \
	  local want=$$1 reason=$$2; shift 2; \
	  local output status=0; \
	  output=$$("$$@" 2>&1) || status=$$?; \
	  if [ "$$want" = fail ] && [ $$status -ne 0 ] && grep -q -- "$$reason" <<< "$$output"; then \
	    echo "PASS  fails as it should: $$*"; passed=$$((passed + 1)); \
	  elif [ "$$want" = pass ] && [ $$status -eq 0 ] && grep -q -- "$$reason" <<< "$$output"; then \
	    echo "PASS  passes as it should: $$*"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  expected to $$want with '$$reason': $$*"; tail -n 5 <<< "$$output"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	work=$(CHECKS_WORK)/selftest; \
	expect fail "unknown axi_rvalid" \
	  scripts/xprop_sim.sh --sources tests/cases/xprop_unreset_valid.sv --work $$work/xprop; \
	expect pass "16 chains shift intact" \
	  python3 scripts/scan_shift_sim.py tests/cases/scan_chains_good.v --top scan_toy --work $$work/scan_good; \
	expect fail "chain 7 flop_7_1/SI is driven by stray_gate" \
	  python3 scripts/scan_shift_sim.py tests/cases/scan_chain_broken.v --top scan_toy --work $$work/scan_broken; \
	expect fail "chain 4 mixes clocks clk,ring_clk" \
	  python3 scripts/scan_shift_sim.py tests/cases/scan_chain_mixed_clock.v --top scan_toy --work $$work/scan_mixed; \
	expect fail "14 chains, fewer than 16" \
	  python3 scripts/scan_shift_sim.py tests/cases/scan_chains_fourteen.v --top scan_toy --work $$work/scan_fourteen; \
	expect fail "no database" \
	  env FIGURES_DB=tests/cases/absent.odb FIGURES_OUT=$$work/absent.json \
	  openroad -no_init -no_splash -exit scripts/block_figures.tcl; \
	expect fail "FAIL  slvt_share" \
	  python3 scripts/own_checks.py --final tests/cases/figures_slvt_over.json --only slvt_share; \
	expect fail "FAIL  placed_cells" \
	  python3 scripts/own_checks.py --final tests/cases/figures_no_vt.json --only placed_cells; \
	expect fail "cannot judge: rvt_pct is missing" \
	  python3 scripts/own_checks.py --final tests/cases/figures_no_vt.json --only rvt_share; \
	expect fail "FAIL  write_cycles_per_8_lines" \
	  python3 scripts/own_checks.py --bench-log tests/cases/bench_slow_writes.log --only write_cycles_per_8_lines; \
	expect fail "cannot judge: no FIGURE write_cycles_per_8_lines" \
	  python3 scripts/own_checks.py --bench-log tests/cases/figures_no_vt.json --only write_cycles_per_8_lines; \
	expect fail "FAIL  clock_tree_clk" \
	  python3 scripts/own_checks.py --clock tests/cases/clock_skew_over.json --only clock_tree_clk; \
	expect fail "no database" \
	  env CLOCK_DB=tests/cases/absent.odb CLOCK_SDC=constraints/func.sdc CLOCK_OUT=$$work/absent_clock.json \
	  openroad -no_init -no_splash -exit scripts/clock_figures.tcl; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
