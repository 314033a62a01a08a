# RXSS receive sector-sweep engine

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The wrappers' RTL is for simulation; synthesis maps them from flow/asap7_wrappers.v.
WRAPPERS := clock_gate clock_mux sync_cell reset_sync lockup_latch
RTL_FILES := rtl/rxss_pkg.sv $(filter-out rtl/rxss_pkg.sv $(WRAPPERS:%=rtl/%.sv),$(sort $(wildcard rtl/*.sv)))
CHAIN_MODULES := lane_capture elastic_buffer deskew_buffer chain_control golay_correlator energy_unit rxss_chain
CHAIN_RTL_FILES := rtl/rxss_pkg.sv $(CHAIN_MODULES:%=rtl/%.sv)

# ---------------------------------------------------------------------------
# Physical flow (ORFS, one work folder per level under build/)
# ---------------------------------------------------------------------------

export RXSS_ROOT := $(CURDIR)
export RXSS_FLOW := $(CURDIR)/flow
export RXSS_CHAIN_RTL_FILES := $(abspath $(CHAIN_RTL_FILES))
export RXSS_TOP_RTL_FILES := $(abspath $(RTL_FILES))
export RXSS_FLOW_SDC := 1

# Sign-off and the own checks read the constraints as they stand, without the flow's free scan_en
NO_FLOW_SDC := env -u RXSS_FLOW_SDC
SIGNOFF := $(NO_FLOW_SDC) signoff

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

results = build/$(1)/results/asap7/$(1)/base

# Inputs of each stage, hashed by content with the settings on the flow's command line.
# The flow gets them as old files so that only the hashes decide a rerun.
SYNTH_INPUTS_rxss_chain := $(CHAIN_RTL_FILES) flow/asap7_wrappers.v flow/rxss_chain/config.mk constraints/rxss_chain_func.sdc
FLOORPLAN_INPUTS_rxss_chain := flow/scan.tcl flow/port_buffers.tcl flow/rxss_chain/floorplan.tcl flow/rxss_chain/pins.tcl flow/rxss_chain/pdn.tcl
PLACE_INPUTS_rxss_chain := flow/rxss_chain/place.tcl flow/supply_connect.tcl

# The top is built on the routed partition's views once they exist, else on the placed partition's abstract.
TOP_CHAIN_VIEWS := $(if $(wildcard build/rxss_chain/views/rxss_chain.lef),build/rxss_chain/views,build/rxss_chain/abstract)
export RXSS_CHAIN_VIEWS := $(CURDIR)/$(TOP_CHAIN_VIEWS)
export RXSS_CHAIN_GDS := $(CURDIR)/build/rxss_chain/results/asap7/rxss_chain/base/6_final.gds

# The partition's LEF counts among the synthesis inputs, because 1_synth.odb keeps the partition's master
# and the flow gets these files as old ones, so a new LEF alone would not rebuild it.
SYNTH_INPUTS_rxss_top := $(RTL_FILES) flow/asap7_wrappers.v flow/rxss_top/config.mk flow/rxss_top/synth.tcl constraints/rxss_top_func.sdc \
  $(TOP_CHAIN_VIEWS)/rxss_chain.lef
FLOORPLAN_INPUTS_rxss_top := flow/scan.tcl flow/port_buffers.tcl flow/rxss_top/floorplan.tcl flow/rxss_top/layout.tcl flow/rxss_top/pdn.tcl \
  $(TOP_CHAIN_VIEWS)/rxss_chain.lef $(TOP_CHAIN_VIEWS)/rxss_chain_slow.lib $(TOP_CHAIN_VIEWS)/rxss_chain_fast.lib
PLACE_INPUTS_rxss_top := flow/rxss_top/place.tcl flow/supply_connect.tcl

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" \
  $(foreach file,$(SYNTH_INPUTS_$(1)) $(FLOORPLAN_INPUTS_$(1)) $(PLACE_INPUTS_$(1)),--old-file=$(CURDIR)/$(file)) $(2)

# Rewrite a stage's stamp only when the hash of its inputs changes, and clear that stage of the flow then.
define stage_stamp
build/$(1)/stamps/$(2): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$($(3)_INPUTS_$(1)); echo "$(DONT_USE) $(FLOW_HOME)$$(if $$($(3)_SETTINGS_$(1)), $$($(3)_SETTINGS_$(1)))"; } > $$@.new
	@if ! cmp -s $$@.new $$@; then \
	  echo "$(1): $(2) inputs changed"; \
	  $$(call orfs,$(1),clean_$(2)) > /dev/null; \
	  mv $$@.new $$@; \
	else \
	  rm $$@.new; \
	fi
endef

$(foreach level,rxss_chain rxss_top,\
  $(eval $(call stage_stamp,$(level),synth,SYNTH))\
  $(eval $(call stage_stamp,$(level),floorplan,FLOORPLAN))\
  $(eval $(call stage_stamp,$(level),place,PLACE)))

.PHONY: FORCE
FORCE:

# Run one flow target of a level after its stamps are current
flow_step = $(call orfs,$(1),$(2)) 2>&1 | tee -a build/$(1)/flow.log

.PHONY: synth-chain place-chain abstract-chain ci-place synth-top place-top

synth-chain: build/rxss_chain/stamps/synth
	@echo "synth-chain: start"
	@$(call flow_step,rxss_chain,synth) > /dev/null
	@grep -A1 "Chip area for top module" build/rxss_chain/reports/asap7/rxss_chain/base/synth_stat.txt
	@echo "synth-chain: done"

place-chain: build/rxss_chain/stamps/synth build/rxss_chain/stamps/floorplan build/rxss_chain/stamps/place
	@echo "place-chain: start"
	@$(call flow_step,rxss_chain,place) > /dev/null
	@echo "place-chain: done, $(call results,rxss_chain)/3_place.odb"

# Partition views for the top, one corner a session
abstract-chain: place-chain
	@echo "abstract-chain: start"
	@mkdir -p build/rxss_chain/abstract
	@for corner in slow fast; do \
	  echo "abstract-chain: $$corner"; \
	  env -u RXSS_FLOW_SDC RXSS_CORNER=$$corner RXSS_ODB=$(call results,rxss_chain)/3_place.odb RXSS_OUT=build/rxss_chain/abstract \
	    openroad -no_init -exit -threads 4 flow/rxss_chain/abstract.tcl > build/rxss_chain/abstract/$$corner.log 2>&1 \
	    || { tail -20 build/rxss_chain/abstract/$$corner.log; exit 1; }; \
	done
	@echo "abstract-chain: done"

ci-place: place-chain
	@echo "ci-place: checking the placed partition"
	@RXSS_LEVEL=rxss_chain RXSS_ODB=$(call results,rxss_chain)/3_place.odb \
	  openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl 2>&1 | tee build/rxss_chain/check_floorplan.log | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

synth-top: build/rxss_top/stamps/synth
	@echo "synth-top: start"
	@$(call flow_step,rxss_top,$(CURDIR)/$(call results,rxss_top)/1_2_yosys.v RXSS_NETLIST_ONLY=1) > /dev/null
	@grep -A1 "Chip area for top module" build/rxss_top/reports/asap7/rxss_top/base/synth_stat.txt
	@echo "synth-top: done, $(call results,rxss_top)/1_2_yosys.v"

# Once the routed partition's views exist, the top no longer needs the placed partition's abstract.
place-top: $(if $(filter build/rxss_chain/abstract,$(TOP_CHAIN_VIEWS)),abstract-chain) synth-top build/rxss_top/stamps/floorplan build/rxss_top/stamps/place
	@echo "place-top: start"
	@$(call flow_step,rxss_top,place) > /dev/null
	@echo "place-top: done, $(call results,rxss_top)/3_place.odb"
	@RXSS_LEVEL=rxss_top RXSS_ODB=$(call results,rxss_top)/3_place.odb \
	  openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl 2>&1 | tee build/rxss_top/check_floorplan.log | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

# ---------------------------------------------------------------------------
# Top back end
# ---------------------------------------------------------------------------

CTS_INPUTS_rxss_top := flow/rxss_top/clock_trunk.tcl flow/rxss_top/clock_edit.tcl flow/rxss_top/cts_repair.tcl
ROUTE_INPUTS_rxss_top := flow/rxss_top/final_rc.tcl flow/rxss_top/global_route.tcl

# The partitions' abstract leaves M5 as drawn in the band along their spine edge, so the global router
# reaches their pins and the flow's repair at global route runs as stock (runs/033). The upper layers
# lose less capacity to the router's adjustment than the platform sets (flow/rxss_top/global_route.tcl), and
# the route may take 50 extra iterations instead of 30. Antenna repair is
# left out: the kit has no antenna rules and no diode cell, and the repair step drops the global routes.
# The repair at global route works to margins: in run 33 the ranker's paths, met there by 0.5 ps, missed
# by 54 ps once routed, and 68 nets left at the slew limit's estimate read up to 461 ps.
ROUTE_SETTINGS_rxss_top := GLOBAL_ROUTE_ARGS='-congestion_iterations 50 -congestion_report_iter_step 5 -verbose' DETAILED_ROUTE_END_ITERATION=20 SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
  PRE_GLOBAL_ROUTE_TCL=$(RXSS_FLOW)/rxss_top/global_route.tcl SETUP_SLACK_MARGIN=30 SLEW_MARGIN=20 CAP_MARGIN=20
$(eval $(call stage_stamp,rxss_top,cts,CTS))
$(eval $(call stage_stamp,rxss_top,route,ROUTE))

top_backend = $(call flow_step,rxss_top,NUM_CORES=8 $(foreach file,$(CTS_INPUTS_rxss_top) $(ROUTE_INPUTS_rxss_top),--old-file=$(CURDIR)/$(file)) $(1))

.PHONY: cts-top grt-top route-top gds-top signoff-top

cts-top: place-top build/rxss_top/stamps/cts
	@echo "cts-top: start"
	@$(call top_backend,cts) > /dev/null
	@echo "cts-top: done, $(call results,rxss_top)/4_cts.odb"

grt-top: cts-top build/rxss_top/stamps/route
	@echo "grt-top: start"
	@$(call top_backend,$(ROUTE_SETTINGS_rxss_top) grt) > /dev/null
	@echo "grt-top: done, $(call results,rxss_top)/5_1_grt.odb"

route-top: grt-top
	@echo "route-top: start"
	@$(call top_backend,$(ROUTE_SETTINGS_rxss_top) route) > /dev/null
	@grep -h "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -1
	@$(MAKE) --no-print-directory eco-top
	@echo "route-top: done, $(call results,rxss_top)/5_route.odb"

# Routed ECO of a level: repair on its own extraction, in func and shift, then route the changed nets.
# The repair at global route works on estimates, and routed wires moved slack, slew and shift hold past it (runs/033).
# A further round repairs what the last round's new nets missed once routed (their estimates read up to 23 ps
# short in run 34), up to three rounds and only while the last one reports misses on its new extraction and fewer
# than every round before it. Each round of the top routes every signal net again, which moves paths by tens of
# ps, so a round can leave more misses than its input (run 43: 28 misses after four rounds, on paths that an
# earlier round had met), and a round takes about an hour there. The output of the round with the fewest misses,
# the earliest of equals, replaces the database that the final stage reads, and the ECO runs again whenever the
# routed database, the scripts or the constraints change. Each round keeps a stamp of the ECO's inputs and of its own input database, so that a
# loop that was stopped goes on from the first round whose stamp or output no longer matches.
TOP_RESULTS := $(call results,rxss_top)
TOP_LOGS := build/rxss_top/logs/asap7/rxss_top/base
ECO_SCRIPTS := flow/route_eco.tcl flow/route_eco_extract.tcl flow/route_eco_rc.tcl scripts/spef_drop_nets.py
# The top's ECO also reads the partition's count and mean of its registers, written with its views.
ECO_VIEW_INPUTS_rxss_top = $(TOP_CHAIN_VIEWS)/rxss_chain_slow_clock.tcl
ECO_INPUTS = $(ECO_SCRIPTS) $(wildcard flow/$(1)/route_eco_*.tcl) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(ECO_VIEW_INPUTS_$(1)) \
  $(call results,$(1))/5_3_fillcell.odb
# The top's rounds run on 14 threads (fixed, so that a round repeats), which leaves one core free: most of a
# round is its detailed route, about 48 minutes on 8 threads here (run 44).
eco_run_rxss_top = $(call top_backend,$(ROUTE_SETTINGS_rxss_top) NUM_CORES=14 run $(1)) > /dev/null
eco_run_rxss_chain = $(call backend_step,$(DROUTE_SETTINGS_rxss_chain) run $(1))

define eco_level
.PHONY: eco-$(2)
eco-$(2):
	@mkdir -p build/$(1)/stamps
	@sha256sum $$(call ECO_INPUTS,$(1)) > build/$(1)/stamps/eco.new
	@if cmp -s build/$(1)/stamps/eco.new build/$(1)/stamps/eco && (cd $$(call results,$(1)) && sha256sum --status -c $$(CURDIR)/build/$(1)/stamps/eco.result); then \
	  rm build/$(1)/stamps/eco.new; \
	  echo "eco-$(2): up to date"; \
	else \
	  rm -f build/$(1)/stamps/eco build/$(1)/stamps/eco.result; \
	  results=$$(call results,$(1)); logs=build/$(1)/logs/asap7/$(1)/base; stamps=build/$(1)/stamps; \
	  input=5_3_fillcell.odb; best=; best_misses=; \
	  for round in 1 2 3; do \
	    output=5_$$$$((round + 3))_eco.odb; stem=$$$${output%.odb}; \
	    { cat $$$$stamps/eco.new; (cd $$$$results && sha256sum $$$$input); } > $$$$stamps/eco_round$$$$round.new; \
	    if cmp -s $$$$stamps/eco_round$$$$round.new $$$$stamps/eco_round$$$$round \
	      && (cd $$$$results && sha256sum --status -c $$(CURDIR)/$$$$stamps/eco_round$$$$round.result) \
	      && grep -q "^eco: done" $$$$logs/$$$$stem.log; then \
	      rm $$$$stamps/eco_round$$$$round.new; \
	      echo "eco-$(2): round $$$$round up to date"; \
	    else \
	      echo "eco-$(2): round $$$$round"; \
	      rm -f $$$$stamps/eco_round$$$$round $$$$stamps/eco_round$$$$round.result $$$$results/$$$$output; \
	      RXSS_ECO_INPUT=$$$$input RXSS_ECO_OUTPUT=$$$$output $$(NO_FLOW_SDC) $$(call eco_run_$(1),RUN_SCRIPT=$$(CURDIR)/flow/route_eco_extract.tcl RUN_LOG_NAME_STEM=$$$${stem}_extract); \
	      grep -q "^eco_extract: done" $$$$logs/$$$${stem}_extract.log || { tail -30 $$$$logs/$$$${stem}_extract.log; exit 1; }; \
	      RXSS_ECO_INPUT=$$$$input RXSS_ECO_OUTPUT=$$$$output $$(NO_FLOW_SDC) $$(call eco_run_$(1),RUN_SCRIPT=$$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=$$$$stem); \
	      grep -q "^eco: done" $$$$logs/$$$$stem.log && [ -f $$$$results/$$$$output ] \
	        || { tail -30 $$$$logs/$$$$stem.log; echo "eco-$(2): failed"; exit 1; }; \
	      (cd $$$$results && sha256sum $$$$output) > $$$$stamps/eco_round$$$$round.result; \
	      mv $$$$stamps/eco_round$$$$round.new $$$$stamps/eco_round$$$$round; \
	    fi; \
	    grep -h "^eco:" $$$$logs/$$$$stem.log | grep -v " s$$$$"; \
	    input=$$$$output; \
	    misses=$$$$(sed -n 's/^eco: \([0-9][0-9]*\) misses left$$$$/\1/p' $$$$logs/$$$$stem.log); \
	    [ -n "$$$$misses" ] || { echo "eco-$(2): no count of misses in $$$$stem.log"; exit 1; }; \
	    if [ -n "$$$$best" ] && [ "$$$$misses" -ge "$$$$best_misses" ]; then \
	      echo "eco-$(2): round $$$$round left $$$$misses misses, no fewer than $$$$best ($$$$best_misses), which goes on"; break; \
	    fi; \
	    best=$$$$output; best_misses=$$$$misses; \
	    if [ "$$$$misses" -eq 0 ]; then break; fi; \
	  done; \
	  cp $$$$results/$$$$best $$$$results/5_route.odb; \
	  (cd $$$$results && sha256sum 5_route.odb) > build/$(1)/stamps/eco.result; \
	  mv build/$(1)/stamps/eco.new build/$(1)/stamps/eco; \
	fi
endef
$(eval $(call eco_level,rxss_top,top))

# The GDS merge needs the routed partition's own GDS
gds-top: route-top
	@test -f $(RXSS_CHAIN_GDS) || { echo "gds-top: no partition GDS at $(RXSS_CHAIN_GDS)"; exit 1; }
	@echo "gds-top: start"
	@$(call top_backend,finish) > /dev/null
	@echo "gds-top: done, $(call results,rxss_top)/6_final.odb and 6_final.gds"

signoff-top: gds-top
	@echo "signoff-top: start"
	$(SIGNOFF) run signoff/rxss_top.toml -j 8 --out build/signoff/rxss_top_full

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: help clean-flow

help:
	@echo "Flow targets: synth-chain place-chain abstract-chain ci-place synth-top place-top cts-top grt-top route-top gds-top signoff-top handoff pictures clean-flow"

clean-flow:
	rm -rf build/rxss_chain build/rxss_top

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Newest database of each level
newest_odb = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(call results,$(1))/$(stage).odb)))
CHAIN_ODB ?= $(call newest_odb,rxss_chain)
TOP_ODB ?= $(call newest_odb,rxss_top)
CHAIN_NETLIST ?= $(call results,rxss_chain)/1_2_yosys.v
CHAIN_SIGNOFF_SPEF ?= build/signoff/rxss_chain_full/parasitics/SS.spef
TOP_NETLIST ?= $(call results,rxss_top)/1_2_yosys.v
openroad_check = $(NO_FLOW_SDC) openroad -no_init -exit -threads 4 $(1) 2>&1 | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

.PHONY: own-checks check-reset check-reset-netlist check-floorplan check-gray doc-gray check-clock-tree check-slvt check-scan check-channels check-flat check-flat-clocks

# Four checks at a time, the longest first, each check's output kept together
OWN_CHECKS = check-reset-netlist $(FLAT_SESSIONS:%=check-flat-%) check-flat-clocks check-gray check-scan check-reset \
  check-floorplan check-clock-tree check-slvt check-channels

own-checks:
	@$(MAKE) --no-print-directory -k -j 4 -O $(OWN_CHECKS)

# Floorplan, utilization, scan coverage and legality of the newest database of each level
check-floorplan:
	RXSS_LEVEL=rxss_chain RXSS_ODB=$(call results,rxss_chain)/3_place.odb $(call openroad_check,scripts/check_floorplan.tcl)
	RXSS_LEVEL=rxss_chain RXSS_ODB=$(CHAIN_ODB) $(call openroad_check,scripts/check_floorplan.tcl)
	RXSS_LEVEL=rxss_top RXSS_ODB=$(TOP_ODB) $(call openroad_check,scripts/check_floorplan.tcl)

check-reset:
	scripts/reset_check --level rxss_chain
	scripts/reset_check --level rxss_top

check-reset-netlist:
	scripts/reset_check --level rxss_chain --netlist $(CHAIN_NETLIST)
	scripts/reset_check --level rxss_top --netlist $(TOP_NETLIST) --netlist $(CHAIN_NETLIST)

# The report goes to build/flat, so that a run leaves the tree clean; doc-gray copies it into doc/
check-gray:
	@mkdir -p build/flat
	RXSS_REPORT=build/flat/gray_buses.rst $(call sta_check,scripts/gray_buses_flat.tcl) | tee build/flat/gray_buses.log

doc-gray:
	@test -f build/flat/gray_buses.rst || { echo "doc-gray: no report, run make check-gray first"; exit 1; }
	cp build/flat/gray_buses.rst doc/gray_buses.rst

check-clock-tree:
	RXSS_LEVEL=rxss_chain RXSS_ODB=$(CHAIN_ODB) RXSS_SPEF=$(CHAIN_SIGNOFF_SPEF) $(call openroad_check,scripts/clock_tree.tcl)

check-slvt:
	RXSS_LEVEL=rxss_top RXSS_CHAIN=$(CHAIN_ODB) RXSS_TOP=$(TOP_ODB) $(call openroad_check,scripts/slvt_share.tcl)

check-scan:
	scripts/scan_shift --level rxss_chain --design $(CHAIN_ODB)
	scripts/scan_shift --level rxss_top --design $(TOP_ODB) --partition $(CHAIN_ODB)

check-channels:
	RXSS_ODB=$(TOP_ODB) $(call openroad_check,scripts/channels.tcl)

# Flat timing of both levels from their sign-off runs, one mode and corner a session (check-flat-func_typical also works).
# OpenSTA reads it, because it joins the parasitics of the two levels at the partition pins.
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
sta_check = $(NO_FLOW_SDC) sta -no_init -no_splash -threads 4 -exit $(1) 2>&1

check-flat: $(FLAT_SESSIONS:%=check-flat-%) check-flat-clocks

check-flat-%:
	@mkdir -p build/flat
	RXSS_MODE=$(word 1,$(subst _, ,$*)) RXSS_CORNER=$(word 2,$(subst _, ,$*)) $(call sta_check,scripts/flat_timing.tcl) | tee build/flat/timing_$*.log

check-flat-clocks:
	@mkdir -p build/flat
	RXSS_LEVEL=rxss_top $(call sta_check,scripts/clock_tree.tcl) | tee build/flat/clock_tree.log

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci

ci:
	scripts/ci

# ---------------------------------------------------------------------------
# Partition back end
# ---------------------------------------------------------------------------

CHAIN_RESULTS := $(call results,rxss_chain)
CHAIN_LOGS := build/rxss_chain/logs/asap7/rxss_chain/base
CHAIN_VIEWS := build/rxss_chain/views

CTS_INPUTS_rxss_chain := flow/rxss_chain/backend.mk flow/rxss_chain/clock_branches.tcl \
  flow/rxss_chain/cts_tree.tcl flow/rxss_chain/cts_repair.tcl flow/rxss_chain/report_timing.tcl
ROUTE_INPUTS_rxss_chain := flow/rxss_chain/route_report.tcl
FINISH_INPUTS_rxss_chain := flow/rxss_chain/final_report.tcl

$(eval $(call stage_stamp,rxss_chain,cts,CTS))
$(eval $(call stage_stamp,rxss_chain,route,ROUTE))
$(eval $(call stage_stamp,rxss_chain,finish,FINISH))

# The detailed router stops after this many iterations and writes what it has, so that a few residual
# violations are left to the repair stage instead of costing a quarter of an hour an iteration.
DROUTE_SETTINGS_rxss_chain := DETAILED_ROUTE_END_ITERATION=10

# A change of the router's settings clears the detailed route and what follows, not the global route.
build/rxss_chain/stamps/droute: FORCE
	@mkdir -p $(@D)
	@echo "$(DROUTE_SETTINGS_rxss_chain)" > $@.new
	@if ! cmp -s $@.new $@; then \
	  echo "rxss_chain: detailed route settings changed"; \
	  rm -f $(CHAIN_RESULTS)/5_2_route.odb $(CHAIN_RESULTS)/5_3_fillcell.odb $(CHAIN_RESULTS)/5_route.odb $(CHAIN_RESULTS)/5_route.sdc; \
	  mv $@.new $@; \
	else \
	  rm $@.new; \
	fi

# Run one back-end target of the partition's flow on eight cores
backend_step = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rxss_chain/backend.mk WORK_HOME=$(CURDIR)/build/rxss_chain \
  NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" \
  $(foreach file,$(SYNTH_INPUTS_rxss_chain) $(FLOORPLAN_INPUTS_rxss_chain) $(PLACE_INPUTS_rxss_chain),--old-file=$(CURDIR)/$(file)) \
  $(1) >> build/rxss_chain/backend.log 2>&1 || { tail -30 build/rxss_chain/backend.log; exit 1; }

.PHONY: route-chain eco-chain views-chain signoff-chain

$(eval $(call eco_level,rxss_chain,chain))

route-chain: place-chain build/rxss_chain/stamps/cts build/rxss_chain/stamps/route build/rxss_chain/stamps/droute build/rxss_chain/stamps/finish
	@echo "route-chain: clock tree"
	@$(call backend_step,cts)
	@grep -h "^summary: cts" $(CHAIN_LOGS)/4_1_cts.log
	@echo "route-chain: global route"
	@$(call backend_step,grt)
	@grep -h "^summary: global_route\|overflow" $(CHAIN_LOGS)/5_1_grt.log | tail -4
	@echo "route-chain: detailed route and fill"
	@$(call backend_step,$(DROUTE_SETTINGS_rxss_chain) route)
	@grep -h "Number of violations\|Total wire length =" $(CHAIN_LOGS)/5_2_route.log | tail -2
	@echo "route-chain: ECO"
	@$(MAKE) --no-print-directory eco-chain
	@echo "route-chain: final report and GDS"
	@$(call backend_step,finish)
	@grep -h "^summary: final" $(CHAIN_LOGS)/6_report.log
	@echo "route-chain: done, $(CHAIN_RESULTS)/6_final.gds"

# Partition views for the top, one corner a session
views-chain: route-chain
	@mkdir -p $(CHAIN_VIEWS)
	@for corner in slow fast typical; do \
	  echo "views-chain: $$corner"; \
	  env -u RXSS_FLOW_SDC RXSS_CORNER=$$corner RXSS_RESULTS=$(CHAIN_RESULTS) RXSS_OUT=$(CHAIN_VIEWS) \
	    openroad -no_init -exit -threads 8 flow/rxss_chain/views.tcl > $(CHAIN_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(CHAIN_VIEWS)/$$corner.log; exit 1; }; \
	done
	@echo "views-chain: done, $(CHAIN_VIEWS)"

signoff-chain: route-chain
	$(SIGNOFF) validate signoff/rxss_chain.toml
	$(SIGNOFF) run signoff/rxss_chain.toml -j 8 --out build/signoff/rxss_chain_full

# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------

.PHONY: signoff

# Each level in a make of its own, so that the top is read with the views that the partition has just written
signoff:
	@status=0; \
	$(MAKE) views-chain || exit 1; \
	$(MAKE) signoff-chain || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
# ---------------------------------------------------------------------------
# Layout pictures
# ---------------------------------------------------------------------------

.PHONY: pictures

pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(call results,rxss_top)/6_final.odb $(call results,rxss_top)/6_final.gds \
	  doc/images/rxss_top.png --keepout-name "PLL keep-out" --title "rxss_top, routed" --height 1100
	$(PYTHON_EXE) scripts/layout_picture.py $(call results,rxss_chain)/6_final.odb $(call results,rxss_chain)/6_final.gds \
	  doc/images/rxss_chain_routed.png --routing M3,M4,M5,M6 --title "rxss_chain, routed" --width 1000 --height 1250

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

include flow/handoff.mk

# ---------------------------------------------------------------------------
# Formal proofs of the mutants that no legal input reaches
# ---------------------------------------------------------------------------

include tests/formal/formal.mk
