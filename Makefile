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

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

results = build/$(1)/results/asap7/$(1)/base

# Inputs of each stage, hashed by content with the settings on the flow's command line.
# The flow gets them as old files so that only the hashes decide a rerun.
SYNTH_INPUTS_rxss_chain := $(CHAIN_RTL_FILES) flow/asap7_wrappers.v flow/rxss_chain/config.mk constraints/rxss_chain_func.sdc
FLOORPLAN_INPUTS_rxss_chain := flow/scan.tcl flow/rxss_chain/floorplan.tcl flow/rxss_chain/pins.tcl flow/rxss_chain/pdn.tcl
PLACE_INPUTS_rxss_chain := flow/rxss_chain/place.tcl flow/supply_connect.tcl

SYNTH_INPUTS_rxss_top := $(RTL_FILES) flow/asap7_wrappers.v flow/rxss_top/config.mk flow/rxss_top/synth.tcl constraints/rxss_top_func.sdc
FLOORPLAN_INPUTS_rxss_top := flow/scan.tcl flow/rxss_top/floorplan.tcl flow/rxss_top/layout.tcl flow/rxss_top/pdn.tcl \
  build/rxss_chain/abstract/rxss_chain.lef build/rxss_chain/abstract/rxss_chain_slow.lib build/rxss_chain/abstract/rxss_chain_fast.lib
PLACE_INPUTS_rxss_top := flow/rxss_top/place.tcl flow/supply_connect.tcl

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" \
  $(foreach file,$(SYNTH_INPUTS_$(1)) $(FLOORPLAN_INPUTS_$(1)) $(PLACE_INPUTS_$(1)),--old-file=$(CURDIR)/$(file)) $(2)

# Rewrite a stage's stamp only when the hash of its inputs changes, and clear that stage of the flow then.
define stage_stamp
build/$(1)/stamps/$(2): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$($(3)_INPUTS_$(1)); echo "$(DONT_USE) $(FLOW_HOME)"; } > $$@.new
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

place-top: abstract-chain synth-top build/rxss_top/stamps/floorplan build/rxss_top/stamps/place
	@echo "place-top: start"
	@$(call flow_step,rxss_top,place) > /dev/null
	@echo "place-top: done, $(call results,rxss_top)/3_place.odb"
	@RXSS_LEVEL=rxss_top RXSS_ODB=$(call results,rxss_top)/3_place.odb \
	  openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl 2>&1 | tee build/rxss_top/check_floorplan.log | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: help clean-flow

help:
	@echo "Flow targets: synth-chain place-chain abstract-chain ci-place synth-top place-top clean-flow"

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
TOP_NETLIST ?= $(call results,rxss_top)/1_2_yosys.v
openroad_check = openroad -no_init -exit -threads 4 $(1) 2>&1 | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components"

.PHONY: own-checks check-reset check-reset-netlist check-gray check-clock-tree check-slvt check-scan check-channels

own-checks: check-reset check-reset-netlist check-gray check-clock-tree check-slvt check-scan check-channels

check-reset:
	scripts/reset_check --level rxss_chain
	scripts/reset_check --level rxss_top

check-reset-netlist:
	scripts/reset_check --level rxss_chain --netlist $(CHAIN_NETLIST)
	scripts/reset_check --level rxss_top --netlist $(TOP_NETLIST) --netlist $(CHAIN_NETLIST)

check-gray:
	RXSS_LEVEL=rxss_chain RXSS_ODB=$(CHAIN_ODB) $(call openroad_check,scripts/gray_buses.tcl)
	RXSS_LEVEL=rxss_top RXSS_ODB=$(TOP_ODB) $(call openroad_check,scripts/gray_buses.tcl)

check-clock-tree:
	RXSS_LEVEL=rxss_chain RXSS_ODB=$(CHAIN_ODB) $(call openroad_check,scripts/clock_tree.tcl)

check-slvt:
	RXSS_LEVEL=rxss_top RXSS_CHAIN=$(CHAIN_ODB) RXSS_TOP=$(TOP_ODB) $(call openroad_check,scripts/slvt_share.tcl)

check-scan:
	scripts/scan_shift --level rxss_chain --design $(CHAIN_ODB)

check-channels:
	RXSS_ODB=$(TOP_ODB) $(call openroad_check,scripts/channels.tcl)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci

ci:
	scripts/ci
