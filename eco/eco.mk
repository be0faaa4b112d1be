# LEAKAGE RECOVERY ECO
# The ECO works on a copy of the closed final database. ECO_PARASITICS is
# extract (a fresh extraction of that copy, in a session of its own), spef
# (the flow's own 5_eco.spef) or placement (estimated, for a database that
# is not routed yet). ECO_CLOCKS is ideal for a database without a tree.
# ECO_SESSIONS timing sessions run at a time, one thread each. Each took
# about 1 GB on the placed block; with 4, one for each view, they stay open
# between rounds. With 2, every round loaded the database again in each
# session, and the ECO took 52 to 113 min in release runs. The count is
# not among the settings that redo the ECO: each session times one
# view on its own.
ECO_DIR ?= build/eco
ECO_START ?= $(FLOW_RESULTS)/6_final
ECO_PARASITICS ?= extract
ECO_FLOW_SPEF ?= $(FLOW_RESULTS)/5_eco.spef
ECO_CLOCKS ?= propagated
ECO_SETUP_MARGIN_PS ?= 10
ECO_HOLD_TARGET_PS ?= $(HOLD_TARGET)
ECO_SLEW_LIMIT_PS ?= 288
ECO_ROOM_PS ?= 8
ECO_BATCH ?= 4000
ECO_BATCHES ?= 12
ECO_SESSIONS ?= 4
ECO_GDS ?= 1
VT_MIX_DB ?= $(ECO_DIR)/ibecc_eco.odb
VT_MIX_OUT ?= $(ECO_DIR)/vt_mix

ECO_SELFTEST ?= $(CHECKS_WORK)/selftest/vt_mix
ECO_OPENROAD = openroad -no_init -no_splash -threads 1 -exit < /dev/null

.PHONY: eco eco-build eco-targets vt-mix eco-selftest

# INPUT HASH
# The ECO is redone when the content of its inputs or its settings change.
# The hash reads the whole database, so it is formed only when eco is made.
ECO_SETTINGS = $(ECO_START) $(ECO_PARASITICS) $(ECO_CLOCKS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_TARGET_PS) $(ECO_SLEW_LIMIT_PS) \
	$(ECO_ROOM_PS) $(ECO_BATCH) $(ECO_BATCHES) $(ECO_GDS)
ECO_INPUTS = $(ECO_START).odb $(ECO_START).sdc $(if $(filter spef,$(ECO_PARASITICS)),$(ECO_FLOW_SPEF)) \
	$(wildcard $(FLOW_ROOT)/eco/*.tcl) $(FLOW_ROOT)/eco/eco.mk $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc \
	$(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/config.mk \
	$(FLOW_ROOT)/scripts/vt_mix_report.tcl $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

# With the default start, the final stage comes first, so that a parallel
# make (make signoff) does not reach the ECO before the flow's final stage.
eco: $(if $(filter $(FLOW_RESULTS)/6_final,$(ECO_START)),final)
	@for file in $(ECO_START).odb $(ECO_START).sdc; do \
	  [ -f $$file ] || { echo "eco: no $$file; the flow's final stage makes it"; exit 1; }; done
	@$(MAKE) --no-print-directory eco-build ECO_STAMP=$(ECO_DIR)/stamps/eco-$(call stage_hash,$(ECO_SETTINGS),$(wildcard $(ECO_INPUTS)))

ifdef ECO_STAMP
eco-build: $(ECO_STAMP)

$(ECO_STAMP): | $(FAKERAM_FAST)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/start $(ECO_DIR)/stamps
	cp $(ECO_START).odb $(ECO_DIR)/start/ibecc.odb
	cp $(ECO_START).sdc $(ECO_DIR)/start/ibecc.sdc
	$(if $(filter extract,$(ECO_PARASITICS)),ECO_DB=$(ECO_DIR)/start/ibecc.odb ECO_SPEF=$(ECO_DIR)/start/ibecc.spef \
	  RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules $(ECO_OPENROAD) flow/eco_extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/extract.log; false; })
	$(if $(filter spef,$(ECO_PARASITICS)),cp $(ECO_FLOW_SPEF) $(ECO_DIR)/start/ibecc.spef)

# swaps
	ECO_WORK=$(ECO_DIR) ECO_DB=$(ECO_DIR)/start/ibecc.odb \
	  ECO_PARASITICS=$(if $(filter placement,$(ECO_PARASITICS)),placement,$(abspath $(ECO_DIR))/start/ibecc.spef) \
	  ECO_CLOCKS=$(ECO_CLOCKS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) ECO_SLEW_LIMIT_PS=$(ECO_SLEW_LIMIT_PS) \
	  ECO_ROOM_PS=$(ECO_ROOM_PS) ECO_BATCH=$(ECO_BATCH) ECO_BATCHES=$(ECO_BATCHES) ECO_SESSIONS=$(ECO_SESSIONS) \
	  ECO_FAST_SRAM_LIB=$(FAKERAM_FAST) FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_OPENROAD) eco/vt_recovery.tcl > $(ECO_DIR)/recovery.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/recovery.log; false; }

# database, DEF and netlist
	ECO_DB=$(ECO_DIR)/start/ibecc.odb ECO_SWAPS=$(ECO_DIR)/swaps.txt ECO_OUT=$(ECO_DIR)/ibecc_eco FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_OPENROAD) eco/vt_write.tcl > $(ECO_DIR)/write.log 2>&1 || { tail -n 20 $(ECO_DIR)/write.log; false; }
	cp $(ECO_DIR)/start/ibecc.sdc $(ECO_DIR)/ibecc_eco.sdc

# GDS
# The flow's own stream step, on a work folder of the ECO's, which gets the
# ECO's DEF as its final DEF.
	$(if $(filter 1,$(ECO_GDS)),mkdir -p $(ECO_DIR)/orfs/results/asap7/ibecc/base $(ECO_DIR)/orfs/logs/asap7/ibecc/base \
	  && cp $(ECO_DIR)/ibecc_eco.def $(ECO_DIR)/orfs/results/asap7/ibecc/base/6_final.def \
	  && $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	    WORK_HOME=$(abspath $(ECO_DIR))/orfs FLOORPLAN_DIR=$(FLOW_BUILD)/floorplan do-gds > $(ECO_DIR)/gds.log 2>&1 \
	  && cp $(ECO_DIR)/orfs/results/asap7/ibecc/base/6_final.gds $(ECO_DIR)/ibecc_eco.gds \
	  || { tail -n 20 $(ECO_DIR)/gds.log; false; })

# Vt mix before and after, from the same script; eco-targets judges them.
	-$(call vt_mix_run,$(ECO_DIR)/start/ibecc.odb,$(ECO_DIR)/vt_mix_start,)
	-$(call vt_mix_run,$(ECO_DIR)/ibecc_eco.odb,$(ECO_DIR)/vt_mix,$(ECO_DIR)/vt_mix_start.json)
	touch $@
endif

# ECO TARGETS
# SLVT and RVT shares on the ECO database, and its leakage at SS against the
# start's.
eco-targets: eco
	$(call vt_mix_run,$(ECO_DIR)/ibecc_eco.odb,$(ECO_DIR)/vt_mix,$(ECO_DIR)/vt_mix_start.json)

# VT MIX REPORT
vt_mix_run = VT_MIX_DB=$(1) VT_MIX_OUT=$(2) VT_MIX_BEFORE=$(3) FLOW_HOME=$(FLOW_HOME) \
	$(ECO_OPENROAD) scripts/vt_mix_report.tcl > $(2).log 2>&1; status=$$?; \
	sed -n '/^flavour/,$$p' $(2).log; exit $$status

vt-mix:
	mkdir -p $(dir $(VT_MIX_OUT))
	$(call vt_mix_run,$(VT_MIX_DB),$(VT_MIX_OUT),$(VT_MIX_BEFORE))

# SELF-TEST
# The report must fail on a database with an LVT cell and on a missing one.
eco-selftest:
	@mkdir -p $(ECO_SELFTEST); passed=0; failed=0; \
	for top in vt_good vt_lvt; do \
	  VT_CELLS_TOP=$$top VT_CELLS_DB=$(ECO_SELFTEST)/$$top.odb FLOW_HOME=$(FLOW_HOME) \
	    $(ECO_OPENROAD) eco/selftest/vt_cells_db.tcl > $(ECO_SELFTEST)/$$top.db.log 2>&1 \
	    || { echo "eco-selftest: cannot build $$top"; exit 1; }; \
	done; \
	expect() { \
	  local want=$$1 reason=$$2 db=$$3 output status=0; \
	  output=$$(VT_MIX_DB=$$db VT_MIX_OUT=$(ECO_SELFTEST)/$$(basename $$db .odb) FLOW_HOME=$(FLOW_HOME) \
	    $(ECO_OPENROAD) scripts/vt_mix_report.tcl 2>&1) || status=$$?; \
	  if [ "$$want" = fail ] && [ $$status -ne 0 ] && grep -q -- "$$reason" <<< "$$output"; then \
	    echo "PASS  fails as it should: vt_mix_report on $$db"; passed=$$((passed + 1)); \
	  elif [ "$$want" = pass ] && [ $$status -eq 0 ] && grep -q -- "$$reason" <<< "$$output"; then \
	    echo "PASS  passes as it should: vt_mix_report on $$db"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  expected to $$want with '$$reason': vt_mix_report on $$db"; tail -n 5 <<< "$$output"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect pass "PASS  slvt_share" $(ECO_SELFTEST)/vt_good.odb; \
	expect fail "FAIL  flavours           1 cells of neither RVT nor SLVT (LVT 1" $(ECO_SELFTEST)/vt_lvt.odb; \
	expect fail "no database" $(ECO_SELFTEST)/absent.odb; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
