# Functional ECO of the routed top

# The ECO reads the release's routed top and partition views, the patch and the commit it applies to,
# and writes everything under ECO_OUT. Run it from the checkout's root: make -f Makefile -f eco/eco.mk eco-functional
ECO_OUT ?= build/eco
ECO_PATCH ?= eco/rtl.patch
ECO_COMMIT ?= HEAD
ECO_RELEASE ?= build/rxss_top/results/asap7/rxss_top/base
ECO_CHAIN_VIEWS ?= build/rxss_chain/views
ECO_CHAIN_GDS ?= build/rxss_chain/results/asap7/rxss_chain/base/6_final.gds
# A file of register instances, one a line, replaces the comparison of next-state cones
ECO_REGISTERS ?=
ECO_CORES ?= 4

eco_out := $(abspath $(ECO_OUT))
eco_copy := $(eco_out)/patched
eco_results := $(eco_out)/top/results/asap7/rxss_top/base
eco_logs := $(eco_out)/top/logs/asap7/rxss_top/base
eco_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_liberty := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(eco_lib_dir)/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib.gz))

# The flow sees the patched copy as the project and the release's partition as the hardened block.
eco_env = RXSS_ROOT=$(eco_copy) RXSS_FLOW=$(eco_copy)/flow RXSS_FLOW_SDC=1 \
  RXSS_CHAIN_VIEWS=$(abspath $(ECO_CHAIN_VIEWS)) RXSS_CHAIN_GDS=$(abspath $(ECO_CHAIN_GDS))
eco_orfs = env $(eco_env) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(eco_copy)/flow/rxss_top/config.mk WORK_HOME=$(eco_out)/top \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco-functional eco-patched eco-synth eco-cone eco-edit eco-gds eco-timing

eco-functional: eco-timing

# Apply the patch to a copy of the commit
eco-patched:
	@echo "eco-patched: $(ECO_PATCH) on $(ECO_COMMIT)"
	@rm -rf $(eco_copy) && mkdir -p $(eco_copy) $(eco_out)/logs
	@git archive $(ECO_COMMIT) | tar -x -C $(eco_copy)
	@cd $(eco_copy) && git apply --verbose $(abspath $(ECO_PATCH))

# Synthesize the patched top as the release did
eco-synth: eco-patched
	@echo "eco-synth: start"
	@cd $(eco_copy) && files="rtl/rxss_pkg.sv $$(ls rtl/*.sv | LC_ALL=C sort | grep -v -x -e rtl/rxss_pkg.sv $(WRAPPERS:%=-e rtl/%.sv))"; \
	  start=$$(date +%s); \
	  env $(eco_env) RXSS_TOP_RTL_FILES="$$(for file in $$files; do printf '%s ' $(eco_copy)/$$file; done)" \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(eco_copy)/flow/rxss_top/config.mk \
	    WORK_HOME=$(eco_out)/synth NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)" RXSS_NETLIST_ONLY=1 \
	    $(eco_out)/synth/results/asap7/rxss_top/base/1_2_yosys.v > $(eco_out)/logs/synth.log 2>&1 \
	    || { tail -20 $(eco_out)/logs/synth.log; exit 1; }; \
	  echo "eco-synth: done in $$(( $$(date +%s) - start )) s, $(eco_out)/synth/results/asap7/rxss_top/base/1_2_yosys.v"

# Compare the released and patched netlists and extract the changed registers' cones
eco-cone: eco-synth
	@mkdir -p $(eco_out)/cone
	@for side in released patched; do \
	  netlist=$(abspath $(ECO_RELEASE))/1_2_yosys.v; \
	  if [ $$side = patched ]; then netlist=$(eco_out)/synth/results/asap7/rxss_top/base/1_2_yosys.v; fi; \
	  RXSS_ECO_NETLIST=$$netlist RXSS_ECO_DUMP=$(eco_out)/cone/$$side.dump RXSS_CHAIN_VIEWS=$(abspath $(ECO_CHAIN_VIEWS)) \
	    openroad -no_init -exit -threads $(ECO_CORES) eco/netlist_dump.tcl 2>&1 | grep "^netlist_dump" \
	    || { echo "eco-cone: netlist dump failed"; exit 1; }; \
	done
	@start=$$(date +%s); \
	python3 eco/cone.py --released $(eco_out)/cone/released.dump --patched $(eco_out)/cone/patched.dump \
	  $(if $(ECO_REGISTERS),--registers $(ECO_REGISTERS)) --liberty $(eco_liberty) --out $(eco_out)/cone \
	  | tee $(eco_out)/logs/cone.log | grep -v " round "; \
	echo "eco-cone: done in $$(( $$(date +%s) - start )) s"

# Edit a copy of the release's routed database
eco-edit: eco-cone
	@mkdir -p $(eco_results)
	@cp $(ECO_RELEASE)/5_route.odb $(eco_results)/5_release.odb
	@cp $(ECO_RELEASE)/5_route.sdc $(eco_results)/5_route.sdc
	@rm -f $(eco_results)/5_route.odb
	@echo "eco-edit: start"
	@RXSS_ECO_INPUT=5_release.odb RXSS_ECO_SDC=5_route.sdc RXSS_ECO_OUTPUT=5_route.odb \
	  RXSS_ECO_CONE=$(eco_out)/cone/cone.txt RXSS_ECO_OUT=$(eco_out) \
	  $(eco_orfs) DETAILED_ROUTE_END_ITERATION=20 run RUN_SCRIPT=$(CURDIR)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  | grep "^functional_eco:"
	@grep -q "^functional_eco: done" $(eco_logs)/5_eco.log && [ -f $(eco_results)/5_route.odb ] \
	  || { tail -30 $(eco_logs)/5_eco.log; echo "eco-edit: failed"; exit 1; }

# Final report and the merged GDS, as the flow's finish stage makes them
eco-gds: eco-edit
	@echo "eco-gds: start"
	@start=$$(date +%s); \
	$(eco_orfs) do-finish > $(eco_out)/logs/finish.log 2>&1 || { tail -30 $(eco_out)/logs/finish.log; exit 1; }; \
	echo "eco-gds: final report done in $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	$(eco_orfs) do-gds > $(eco_out)/logs/gds.log 2>&1 || { tail -30 $(eco_out)/logs/gds.log; exit 1; }; \
	echo "eco-gds: done in $$(( $$(date +%s) - start )) s, $(eco_results)/6_final.gds"

# Flat timing with the sign-off constraints, both corners and modes, on the final report's extraction
# The partition comes from the release's sign-off run. Each session runs the project's flat timing check,
# then the worst paths into the changed registers.
ECO_CHAIN_RUN ?= build/signoff/rxss_chain_full
ECO_TIMING_SESSIONS ?= func_slow func_fast shift_slow shift_fast
eco_timing_env = env -u RXSS_FLOW_SDC RXSS_CHAIN_RUN=$(abspath $(ECO_CHAIN_RUN)) \
  RXSS_TOP_NETLIST=$(eco_results)/6_final.v RXSS_TOP_SPEF=$(eco_results)/6_final.spef RXSS_ECO_REGISTERS=$(eco_out)/cone/registers.txt
eco-timing: eco-gds
	@status=0; \
	for session in $(ECO_TIMING_SESSIONS); do \
	  for script in scripts/flat_timing.tcl eco/eco_timing.tcl; do \
	    log=$(eco_out)/logs/$$(basename $$script .tcl)_$$session.log; \
	    $(eco_timing_env) RXSS_MODE=$${session%_*} RXSS_CORNER=$${session#*_} \
	      sta -no_init -no_splash -threads $(ECO_CORES) -exit $$script > $$log 2>&1 || status=1; \
	    grep -h "^\(flat_timing\|eco_timing\): \(PASS\|FAIL\|changed\|whole\)" $$log || { echo "eco-timing: no result in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
