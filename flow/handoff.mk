# Hand-off views

HANDOFF := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_RUN_rxss_chain ?= build/signoff/rxss_chain_full
HANDOFF_RUN_rxss_top ?= build/signoff/rxss_top_full
HANDOFF_LEVELS := rxss_chain rxss_top
HANDOFF_MODES := func shift
HANDOFF_SPEF_CORNERS := slow:SS fast:FF typical:TT
HANDOFF_TIMING_CORNERS := slow:SS fast:FF

# Pin limits of the Liberty views: the specification's slew limit and the constraints' set_load
HANDOFF_MAX_TRANSITION_PS := 320
HANDOFF_MAX_CAPACITANCE_FF := 5
handoff_limits = python3 scripts/handoff_limits.py $(1) --max-transition-ps $(HANDOFF_MAX_TRANSITION_PS) --max-capacitance-ff $(HANDOFF_MAX_CAPACITANCE_FF)
handoff_limits_note = max_transition $(HANDOFF_MAX_TRANSITION_PS) ps on inputs and max_capacitance $(HANDOFF_MAX_CAPACITANCE_FF) fF on outputs added by scripts/handoff_limits.py

handoff_odb = $(call results,$(1))/6_final.odb
handoff_spef = $(HANDOFF_RUN_$(1))/parasitics/$(2).spef
handoff_views = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v $(level)_slow.lib $(level)_fast.lib \
  $(foreach pair,$(HANDOFF_SPEF_CORNERS),$(level)_$(word 1,$(subst :, ,$(pair))).spef) $(HANDOFF_MODES:%=$(level)_%.sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(HANDOFF_TIMING_CORNERS),$(level)_$(mode)_$(word 1,$(subst :, ,$(pair))).sdc)))
handoff_row = echo "$(1),$(2),$(3),$(4),$(5)" >> $(HANDOFF)/work/rows.csv

# Check that the databases exist and that the sign-off parasitics are newer than each
define handoff_inputs
	@test -s $(call handoff_odb,$(1)) || { echo "handoff: FAIL, no database $(call handoff_odb,$(1))"; exit 1; }
	@test -s $(call results,$(1))/6_final.gds || { echo "handoff: FAIL, no GDS $(call results,$(1))/6_final.gds"; exit 1; }
	@for tag in SS FF TT; do \
	  spef=$(HANDOFF_RUN_$(1))/parasitics/$$tag.spef; \
	  test -s $$spef || { echo "handoff: FAIL, no sign-off SPEF $$spef"; exit 1; }; \
	  test $$spef -nt $(call handoff_odb,$(1)) || { echo "handoff: FAIL, $$spef is older than $(call handoff_odb,$(1))"; exit 1; }; \
	done
	@echo "handoff: $(1) database, GDS and sign-off SPEF found"

endef

# Copy the GDS, the sign-off SPEF and the constraints of one level
define handoff_copies
	@cp $(call results,$(1))/6_final.gds $(HANDOFF)/$(1).gds
	@$(call handoff_row,$(1).gds,$(1),GDS,,$(call results,$(1))/6_final.gds)
	@$(foreach pair,$(HANDOFF_SPEF_CORNERS),\
	  cp $(call handoff_spef,$(1),$(word 2,$(subst :, ,$(pair)))) $(HANDOFF)/$(1)_$(word 1,$(subst :, ,$(pair))).spef; \
	  $(call handoff_row,$(1)_$(word 1,$(subst :, ,$(pair))).spef,$(1),SPEF,$(word 2,$(subst :, ,$(pair))),$(call handoff_spef,$(1),$(word 2,$(subst :, ,$(pair))))); )
	@$(foreach mode,$(HANDOFF_MODES),\
	  cp constraints/$(1)_$(mode).sdc $(HANDOFF)/$(1)_$(mode).sdc; \
	  $(call handoff_row,$(1)_$(mode).sdc,$(1),SDC for sign-off,$(mode),constraints/$(1)_$(mode).sdc); )
	@grep -h "^[[:space:]]*source " $(HANDOFF_MODES:%=constraints/$(1)_%.sdc) | awk '{print $$2}' | sort -u | while read -r sourced; do \
	  case $$sourced in \
	    /*) echo "handoff: $(1) constraints source $$sourced from the installed sign-off, listed and not copied"; \
	        $(call handoff_row,$$sourced,$(1),SDC source,$(HANDOFF_MODES),installed file);; \
	    *) cp $$sourced $(HANDOFF)/$(1)_$$(basename $$sourced); \
	       $(call handoff_row,$(1)_$$(basename $$sourced),$(1),SDC source,$(HANDOFF_MODES),$$sourced);; \
	  esac; \
	done
	@echo "handoff: $(1) GDS, SPEF and SDC copied"

endef

# Run one OpenROAD session of the views and show its progress
handoff_session = $(NO_FLOW_SDC) $(1) openroad -no_init -exit -threads $(HANDOFF_THREADS) $(2) > $(HANDOFF)/logs/$(3).log 2>&1 \
  && grep -h "^handoff[_a-z]*:\|^views:" $(HANDOFF)/logs/$(3).log \
  || { tail -20 $(HANDOFF)/logs/$(3).log; echo "handoff: FAIL, see $(HANDOFF)/logs/$(3).log"; exit 1; }

# The partition's Liberty and abstract come from its own views script, which reads 6_final.odb and
# 6_final.spef from one folder, so each corner gets a folder with links to the database and the sign-off SPEF.
define handoff_partition_corner
	@mkdir -p $(HANDOFF)/work/rxss_chain_$(1)
	@ln -sfn $(abspath $(call handoff_odb,rxss_chain)) $(HANDOFF)/work/rxss_chain_$(1)/6_final.odb
	@ln -sfn $(abspath $(call handoff_spef,rxss_chain,$(2))) $(HANDOFF)/work/rxss_chain_$(1)/6_final.spef
	@$(call handoff_session,RXSS_CORNER=$(1) RXSS_RESULTS=$(HANDOFF)/work/rxss_chain_$(1) RXSS_OUT=$(HANDOFF),flow/rxss_chain/views.tcl,rxss_chain_$(1))
	@$(call handoff_limits,add) $(HANDOFF)/rxss_chain_$(1).lib
	@$(call handoff_row,rxss_chain_$(1).lib,rxss_chain,Liberty,$(2),flow/rxss_chain/views.tcl with $(call handoff_spef,rxss_chain,$(2)) and $(handoff_limits_note))

endef

define handoff_top_corner
	@$(call handoff_session,RXSS_LEVEL=rxss_top RXSS_CORNER=$(1) RXSS_ODB=$(call handoff_odb,rxss_top) RXSS_SPEF=$(call handoff_spef,rxss_top,$(2)) RXSS_OUT=$(HANDOFF),scripts/handoff_views.tcl,rxss_top_$(1))
	@$(call handoff_limits,add) $(HANDOFF)/rxss_top_$(1).lib
	@$(call handoff_row,rxss_top_$(1).lib,rxss_top,Liberty,$(2),scripts/handoff_views.tcl with $(call handoff_spef,rxss_top,$(2)) and $(handoff_limits_note))

endef

# Write the stand-alone constraints of one level, mode and corner (slow:SS), and keep the original's figures.
# Each reference pin and its mean arrival are checked against the sign-off run's own record of them.
define handoff_sdc
	@$(call handoff_session,RXSS_LEVEL=$(1) RXSS_MODE=$(2) RXSS_CORNER=$(word 1,$(subst :, ,$(3))) RXSS_ODB=$(call handoff_odb,$(1)) \
	  RXSS_SPEF=$(call handoff_spef,$(1),$(word 2,$(subst :, ,$(3)))) RXSS_OUT=$(HANDOFF) \
	  RXSS_SIGNOFF_FACTS=$(HANDOFF_RUN_$(1))/timing/$(2)/$(word 2,$(subst :, ,$(3)))/sta.tsv,scripts/handoff_sdc.tcl,sdc_$(1)_$(2)_$(word 1,$(subst :, ,$(3))))
	@$(call handoff_row,$(1)_$(2)_$(word 1,$(subst :, ,$(3))).sdc,$(1),SDC stand-alone,$(2) $(word 2,$(subst :, ,$(3))),scripts/handoff_sdc.tcl from constraints/$(1)_$(2).sdc with $(call handoff_spef,$(1),$(word 2,$(subst :, ,$(3)))))

endef

.PHONY: handoff handoff-views handoff-check

handoff: handoff-views
	$(handoff_check)

handoff-views:
	@echo "handoff: checking the inputs"
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level)))
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/work
	@echo "file,level,view,corner_or_mode,source" > $(HANDOFF)/work/rows.csv
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copies,$(level)))

	@echo "handoff: rxss_chain views"
	$(call handoff_partition_corner,slow,SS)
	$(call handoff_partition_corner,fast,FF)
	@$(call handoff_row,rxss_chain.lef,rxss_chain,LEF,,flow/rxss_chain/views.tcl)
	@$(call handoff_session,RXSS_LEVEL=rxss_chain RXSS_CORNER=slow RXSS_ODB=$(call handoff_odb,rxss_chain) RXSS_OUT=$(HANDOFF),scripts/handoff_views.tcl,rxss_chain_netlist)
	@$(call handoff_row,rxss_chain.v,rxss_chain,Verilog,,scripts/handoff_views.tcl)

	@echo "handoff: rxss_top views"
	$(call handoff_top_corner,slow,SS)
	$(call handoff_top_corner,fast,FF)
	@$(call handoff_row,rxss_top.lef,rxss_top,LEF,,scripts/handoff_views.tcl)
	@$(call handoff_row,rxss_top.v,rxss_top,Verilog,,scripts/handoff_views.tcl)

	@echo "handoff: stand-alone constraints"
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(HANDOFF_TIMING_CORNERS),$(call handoff_sdc,$(level),$(mode),$(pair)))))

	@echo "handoff: writing the manifest"
	@commit=$$(git describe --always --dirty); \
	{ echo "file,level,view,corner_or_mode,source,database,database_sha256,commit,sha256"; \
	  for level in $(HANDOFF_LEVELS); do \
	    odb=$(call results,$$level)/6_final.odb; \
	    echo "$$level $$odb $$(sha256sum $$odb | cut -d' ' -f1)"; \
	  done > $(HANDOFF)/work/databases; \
	  tail -n +2 $(HANDOFF)/work/rows.csv | while IFS=, read -r file level view corner source; do \
	    read -r odb odb_sha256 < <(grep "^$$level " $(HANDOFF)/work/databases | cut -d' ' -f2-); \
	    path=$$file; [[ $$file = /* ]] || path=$(HANDOFF)/$$file; \
	    echo "$$file,$$level,$$view,$$corner,$$source,$$odb,$$odb_sha256,$$commit,$$(sha256sum $$path | cut -d' ' -f1)"; \
	  done; } > $(HANDOFF)/MANIFEST.csv
	@echo "handoff: $(HANDOFF)/MANIFEST.csv, $$(tail -n +2 $(HANDOFF)/MANIFEST.csv | wc -l) views at $$(git describe --always --dirty)"

handoff-check:
	$(handoff_check)

# Read every view back: presence and checksum, then OpenROAD, OpenSTA, the Liberty pin limits,
# the stand-alone constraints against the original ones, and KLayout
define handoff_check
@echo "handoff-check: views and checksums"
@test -s $(HANDOFF)/MANIFEST.csv || { echo "handoff-check: FAIL, no $(HANDOFF)/MANIFEST.csv"; exit 1; }
@for view in $(handoff_views); do \
  test -s $(HANDOFF)/$$view || { echo "handoff-check: FAIL, missing view $(HANDOFF)/$$view"; exit 1; }; \
  grep -q "^$$view," $(HANDOFF)/MANIFEST.csv || { echo "handoff-check: FAIL, $$view not in the manifest"; exit 1; }; \
done
@tail -n +2 $(HANDOFF)/MANIFEST.csv | awk -F, '{print $$NF "  " ($$1 ~ /^\// ? "" : "$(HANDOFF)/") $$1}' | sha256sum --quiet -c \
  || { echo "handoff-check: FAIL, views differ from the manifest"; exit 1; }
@echo "handoff-check: $(words $(handoff_views)) views present and as listed"
@mkdir -p $(HANDOFF)/logs
@for tool in openroad sta; do \
  for level in $(HANDOFF_LEVELS); do \
    log=$(HANDOFF)/logs/check_$${tool}_$$level.log; \
    if [ $$tool = openroad ]; then command="openroad -no_init -exit -threads $(HANDOFF_THREADS)"; \
    else command="sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit"; fi; \
    $(NO_FLOW_SDC) RXSS_LEVEL=$$level RXSS_VIEWS=$(HANDOFF) $$command scripts/handoff_check.tcl > $$log 2>&1 || true; \
    grep -h "^handoff_check:" $$log || true; \
    if grep -E "^\[(WARNING|ERROR)|^(Warning|Error)" $$log; then echo "handoff-check: FAIL, $$tool read $$level with the messages above"; exit 1; fi; \
    tail -1 $$log | grep -q "^handoff_check: .*PASS$$" || { tail -5 $$log; echo "handoff-check: FAIL, $$tool on $$level, see $$log"; exit 1; }; \
  done; \
done
@$(call handoff_limits,check) $(foreach level,$(HANDOFF_LEVELS),$(foreach pair,$(HANDOFF_TIMING_CORNERS),$(HANDOFF)/$(level)_$(word 1,$(subst :, ,$(pair))).lib)) \
  || { echo "handoff-check: FAIL, a Liberty pin lacks its limit"; exit 1; }
@$(foreach level,$(HANDOFF_LEVELS),\
  for mode in $(HANDOFF_MODES); do \
    for pair in $(HANDOFF_TIMING_CORNERS); do \
      corner=$${pair%%:*}; log=$(HANDOFF)/logs/check_sdc_$(level)_$${mode}_$$corner.log; \
      $(NO_FLOW_SDC) RXSS_LEVEL=$(level) RXSS_MODE=$$mode RXSS_CORNER=$$corner RXSS_VIEWS=$(HANDOFF) \
        RXSS_ODB=$(call handoff_odb,$(level)) RXSS_SPEF=$(HANDOFF)/$(level)_$$corner.spef \
        openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc_check.tcl > $$log 2>&1 || true; \
      grep -h "^handoff_sdc_check:" $$log || true; \
      tail -1 $$log | grep -q "^handoff_sdc_check: .*PASS$$" \
        || { tail -5 $$log | grep -v "^handoff_sdc_check:"; echo "handoff-check: FAIL, stand-alone constraints of $(level) $$mode $$corner, see $$log"; exit 1; }; \
    done; \
  done;)
@$$PYTHON_EXE scripts/handoff_gds.py $(HANDOFF)/rxss_top.gds $(HANDOFF)/rxss_chain.gds
@echo "handoff-check: PASS"
endef
