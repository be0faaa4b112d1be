FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/ibecc/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/ibecc/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# Eight threads for every stage, never more. The platform overwrites
# DONT_USE_CELLS, so it is given on the command line; DFFHQx4 has no scan twin.
FLOW_THREADS = 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Fixed at RTL freeze; the specification derives it (Floorplan, Outline).
FLOORPLAN_WIDTH ?= 393.12

# The platform flow's targets depend on each other only through their order
# on the command line, so its make runs one job at a time, also under make -j.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_PYTHON = $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -python -exit

# STAGE HASHES
# A stage is redone when the content of its inputs changes. Each stamp is
# named by a hash of the stage's own inputs and of the stage before it.
stage_hash = $(shell { printf '%s\n' '$(1)'; cat $(sort $(2)) /dev/null; } | sha256sum | cut -c1-16)

RTL_SOURCES := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FAKERAM_FAST = $(FLOW_BUILD)/lib/fakeram7_64x256_fast.lib

SYNTH_SETTINGS := $(shell grep -E '^(export +)?(VERILOG_FILES|SYNTH_|ABC_|ADDER_|CORNER |ASAP7_USE_VT|SDC_FILE|ADDITIONAL_)' \
	$(FLOW_ROOT)/flow/config.mk)
SYNTH_HASH := $(call stage_hash,$(FLOW_DONT_USE) $(SYNTH_SETTINGS),$(RTL_SOURCES) $(FLOW_ROOT)/constraints/func.sdc \
	$(FLOW_ROOT)/flow/synth_canonicalize.tcl)
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH) $(FLOORPLAN_WIDTH),$(addprefix $(FLOW_ROOT)/, \
	flow/config.mk flow/floorplan.py floorplan/scheduler_pins.txt flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
	flow/scan_swap.tcl flow/parasitics.tcl))
PLACE_HASH := $(call stage_hash,$(FLOORPLAN_HASH),$(FLOW_ROOT)/flow/scan_stitch.tcl)
RESIZE_HOOKS = PRE_RESIZE_TCL=$(FLOW_ROOT)/flow/resize_pre.tcl
DETAIL_PLACE_HASH := $(call stage_hash,$(PLACE_HASH) $(RESIZE_HOOKS),$(addprefix $(FLOW_ROOT)/,flow/resize_pre.tcl \
	flow/resize_post.tcl flow/test_controls.tcl))
# Hold margins at the tree and after global routing, in ps (specification,
# Clocks, Hold margins). They are given here rather than in flow/config.mk so
# that a change restarts the flow at the stage that reads it.
CTS_SETTINGS = HOLD_SLACK_MARGIN=10
GRT_SETTINGS = GRT_HOLD_MARGIN=12
CTS_HASH := $(call stage_hash,$(DETAIL_PLACE_HASH) $(CTS_SETTINGS),$(addprefix $(FLOW_ROOT)/,flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/vt_swap.tcl flow/hold.tcl))
# Timing repair after global routing is left to the ECO stage, which works on
# the routed database with extracted parasitics.
ROUTE_SETTINGS = SKIP_INCREMENTAL_REPAIR=1
# Antenna repair after detailed routing is left out: the kit has no diode
# cell, global routing found no antenna violation, and each round would
# rerun the router. What remains is reported by the sign-off run.
DRT_END_ITERATION = 64
DRT_SETTINGS = $(ROUTE_SETTINGS) DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=1
# Detailed routing runs alone on the machine, on more threads than the other
# stages; its result depends on the count, which is therefore fixed here.
# It runs with jemalloc where the machine has it, which hands freed memory
# back between iterations; the allocator changes no result. On 12 threads it
# peaked at 41.8 GB of the machine's 47 and took 79 minutes.
DRT_THREADS = 12
DRT_MALLOC = $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
# The final stage runs the Vt swaps, the slew repair and the routed ECO in
# the fill step's hook, with the stock allocator: under jemalloc the ECO's
# detailed placement did not leave its grid set-up in 15 minutes. The hold
# target and the aim of the routed ECO are in ps (specification, Clocks,
# Hold margins). The flow's own drop analysis is left out: it feeds every
# top strap, while the sign-off run's ir check takes the feed points of the
# specification.
HOLD_TARGET = 6
HOLD_AIM = 9
FINAL_SETTINGS = $(ROUTE_SETTINGS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= HOLD_TARGET=$(HOLD_TARGET) HOLD_AIM=$(HOLD_AIM)
ECO_HOOK = POST_DENSITY_FILL_TCL=$(FLOW_ROOT)/flow/eco.tcl
GRT_HOOK = PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/grt_pre.tcl POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/grt_post.tcl
GRT_HASH := $(call stage_hash,$(CTS_HASH) $(ROUTE_SETTINGS) $(GRT_SETTINGS),$(FLOW_ROOT)/flow/grt_pre.tcl $(FLOW_ROOT)/flow/grt_post.tcl $(FLOW_ROOT)/flow/hold.tcl)
ROUTE_HASH := $(call stage_hash,$(GRT_HASH) $(DRT_SETTINGS) $(DRT_THREADS),)
FINAL_HASH := $(call stage_hash,$(ROUTE_HASH) $(FINAL_SETTINGS),$(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_extract.tcl vt_swap.tcl \
	slew_swap.tcl route_eco.tcl route_eco_scratch.tcl route_eco_check.tcl def_eco.py grt_pre.tcl))

define stage_done
	rm -f $(FLOW_STAMPS)/$(1)-*
	touch $(FLOW_STAMPS)/$(1)-$(2)
endef

.PHONY: synth floorplan place detail_place cts grt route final flow-ci flow-clean

synth: $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
place: $(FLOW_STAMPS)/place-$(PLACE_HASH)
detail_place: $(FLOW_STAMPS)/detail_place-$(DETAIL_PLACE_HASH)
cts: $(FLOW_STAMPS)/cts-$(CTS_HASH)
grt: $(FLOW_STAMPS)/grt-$(GRT_HASH)
route: $(FLOW_STAMPS)/route-$(ROUTE_HASH)
final: $(FLOW_STAMPS)/final-$(FINAL_HASH)

# RUN-TIME VIEWS
# Both corners read the macro's only Liberty view, which OpenSTA refuses to
# load twice under one library name.
$(FAKERAM_FAST): $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
	mkdir -p $(dir $@)
	sed 's/^library *( *fakeram7_64x256 *)/library(fakeram7_64x256_fast)/' $< > $@

# SYNTHESIS
$(FLOW_STAMPS)/synth-$(SYNTH_HASH): | $(FAKERAM_FAST)
	mkdir -p $(FLOW_STAMPS)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call stage_done,synth,$(SYNTH_HASH))

# FLOORPLAN
# FLOORPLAN_WIDTH= (empty) sizes the outline from the synthesized area, as
# was done once at RTL freeze.
$(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH): | $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
	python3 $(FLOW_ROOT)/flow/floorplan.py geometry --netlist $(FLOW_RESULTS)/1_2_yosys.v \
		$(if $(FLOORPLAN_WIDTH),--width $(FLOORPLAN_WIDTH),--stat $(FLOW_REPORTS)/synth_stat.txt \
		--macro-liberty $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib) \
		--scheduler-pins $(FLOW_ROOT)/floorplan/scheduler_pins.txt --out $(FLOW_BUILD)/floorplan
	$(ORFS) do-floorplan
	$(ORFS_PYTHON) $(FLOW_ROOT)/flow/floorplan.py sources --odb $(FLOW_RESULTS)/2_floorplan.odb \
		--out $(FLOW_BUILD)/floorplan/power_sources.toml
	$(call stage_done,floorplan,$(FLOORPLAN_HASH))

# PLACEMENT
# place ends after global placement, where CI stops; detail_place goes on
# through repair and legalization.
$(FLOW_STAMPS)/place-$(PLACE_HASH): | $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_done,place,$(PLACE_HASH))

$(FLOW_STAMPS)/detail_place-$(DETAIL_PLACE_HASH): | $(FLOW_STAMPS)/place-$(PLACE_HASH)
	$(ORFS) $(RESIZE_HOOKS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_done,detail_place,$(DETAIL_PLACE_HASH))

# CLOCK TREE
$(FLOW_STAMPS)/cts-$(CTS_HASH): | $(FLOW_STAMPS)/detail_place-$(DETAIL_PLACE_HASH)
	$(ORFS) $(CTS_SETTINGS) do-4_1_cts do-4_cts
	$(call stage_done,cts,$(CTS_HASH))

# ROUTING
# Global routing has a stage of its own, because detailed routing of the
# whole block takes several hours and must be able to start from a saved
# global route.
$(FLOW_STAMPS)/grt-$(GRT_HASH): | $(FLOW_STAMPS)/cts-$(CTS_HASH)
	$(ORFS) $(ROUTE_SETTINGS) $(GRT_SETTINGS) $(GRT_HOOK) do-5_1_grt
	$(call stage_done,grt,$(GRT_HASH))

$(FLOW_STAMPS)/route-$(ROUTE_HASH): | $(FLOW_STAMPS)/grt-$(GRT_HASH)
	$(if $(DRT_MALLOC),LD_PRELOAD=$(DRT_MALLOC)) $(ORFS) $(DRT_SETTINGS) NUM_CORES=$(DRT_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_done,route,$(ROUTE_HASH))

$(FLOW_STAMPS)/final-$(FINAL_HASH): | $(FLOW_STAMPS)/route-$(ROUTE_HASH)
	ECO_DB=$(FLOW_RESULTS)/5_route.odb ECO_SPEF=$(FLOW_RESULTS)/5_eco.spef RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/eco_extract.tcl > $(FLOW_BUILD)/eco_extract.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/eco_extract.log; false; }
	$(ORFS) $(FINAL_SETTINGS) $(ECO_HOOK) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call stage_done,final,$(FINAL_HASH))

# HAND-OFF VIEWS
# GDS, abstract, timing models by corner, netlist, parasitics and the
# constraints of both modes, from the leakage ECO's database, each timing
# view from a session of its own. The ECO changes no wire, so the
# extraction of its start serves it; the kit's extraction rules have one
# corner, and that file serves both.
VIEWS_DIR = $(FLOW_ROOT)/build/views
views_session = VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_SDC=$(FLOW_ROOT)/constraints/$(2).sdc \
	VIEWS_DB=$(ECO_DIR)/ibecc_eco.odb VIEWS_SPEF=$(ECO_DIR)/start/ibecc.spef VIEWS_OUT=$(VIEWS_DIR) \
	VIEWS_FAST_SRAM_LIB=$(FAKERAM_FAST) \
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/views.tcl \
	> $(VIEWS_DIR)/views_$(1)_$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/views_$(1)_$(2).log; false; }

.PHONY: views
views: eco-targets
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(ECO_DIR)/ibecc_eco.gds $(VIEWS_DIR)/ibecc.gds
	cp $(ECO_DIR)/start/ibecc.spef $(VIEWS_DIR)/ibecc.spef
	cp $(ECO_DIR)/vt_mix.log $(VIEWS_DIR)/ibecc_vt_mix.txt
	$(call views_session,slow,func)
	$(call views_session,fast,func)
	$(call views_session,slow,shift)
	ls -l $(VIEWS_DIR)

# CI
flow-ci: place
	$(FLOW_ROOT)/scripts/flow_ci_check.sh $(PLACED_ODB)
	FLOW_BUILD=$(FLOW_BUILD) python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(PLACED_ODB)

flow-clean:
	rm -rf $(FLOW_BUILD)
