# Formal proofs

FORMAL_DIR := tests/formal
FORMAL_WORK ?= $(or $(TMPDIR),/tmp)/rxss_formal
FORMAL_ROOT := $(abspath $(FORMAL_WORK))
FORMAL_MUTANTS := $(FORMAL_ROOT)/mutants
FORMAL_JOBS ?= 3
FORMAL_SBY = cd $(FORMAL_DIR) && FORMAL_MUTANTS=$(FORMAL_MUTANTS) sby -f -j $(FORMAL_JOBS)

.PHONY: formal formal-mutants formal-deskew-skip

# Write the mutant copies that the proofs compare with the RTL, and two
# earlier command crossings on which tasks of the crossing proof must fail:
# that of release 1.1 (released_*) and that of commit ceb0418, which sent a
# voided command again only after the core reset had ended (previous_*).
# They live in the work folder only and are made again on every run.
formal-mutants:
	@mkdir -p $(FORMAL_MUTANTS)
	git show bfd7e42:rtl/config_crossing.sv > $(FORMAL_MUTANTS)/config_crossing_released.sv
	git show ceb0418:rtl/config_crossing.sv > $(FORMAL_MUTANTS)/config_crossing_previous.sv
	python3 $(FORMAL_DIR)/mutate.py rtl/deskew_buffer.sv $(FORMAL_MUTANTS)/deskew_buffer_104.sv \
	  --module deskew_buffer --suffix _mutant --after "end else if (held_valid & held_upper) begin" \
	  --line "held_upper <= 1'b0;" --to "held_upper <= 1'b1;"
	python3 $(FORMAL_DIR)/mutate.py rtl/deskew_buffer.sv $(FORMAL_MUTANTS)/deskew_buffer_broken.sv \
	  --module deskew_buffer --suffix _mutant --after "end else if (held_valid & held_upper) begin" \
	  --line "held_valid <= 1'b0;" --to "held_valid <= 1'b1;"
	python3 $(FORMAL_DIR)/mutate.py rtl/deskew_buffer.sv $(FORMAL_MUTANTS)/deskew_buffer_27.sv \
	  --module deskew_buffer --suffix "" \
	  --line "assign overflow_event = write_request & full & arm & ~skip;" --to "assign overflow_event = write_request & full & arm & 1'b1;"
	python3 $(FORMAL_DIR)/mutate.py rtl/sweep_control.sv $(FORMAL_MUTANTS)/sweep_control_flush_counted.sv \
	  --module sweep_control --suffix "" \
	  --line "assign clear = ~armed[chain] | flush_in[chain] | skip_now[chain] | (guard[chain] != '0);" \
	  --to "assign clear = ~armed[chain] | skip_now[chain] | (guard[chain] != '0);"

# Run every proof. sby exits non-zero on a failed, undecided or broken task,
# and on an expected failure that did not show, which stops the target.
formal: formal-mutants formal-scan-flop
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/config_crossing config_crossing.sby
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/deskew_held_upper deskew_held_upper.sby
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/chain_status_reset chain_status_reset.sby
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/bank_pipeline bank_pipeline.sby
	@echo "formal: every proof passed and every expected failure showed"

# Show that a skip can still meet a write and that a write can still meet a
# full deskew buffer. Tasks hold and count are left out because abc pdr has
# not decided them. Task count_bounded checks the top's credit count against
# the buffer for 230 steps, and count_flush_counted must fail once a flush no
# longer clears the count. The simulation runs sweep_control and two
# partitions with a start taken in the cycle after the chains are disarmed,
# with the RTL and with mutant 27, and once more one cycle later. Every run
# must keep the top's count at or below the buffer.
DESKEW_RESTART_SOURCES = rtl/rxss_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv \
  rtl/reset_sync.sv rtl/lockup_latch.sv rtl/lane_capture.sv rtl/elastic_buffer.sv \
  rtl/chain_control.sv rtl/golay_correlator.sv rtl/energy_unit.sv rtl/rxss_chain.sv rtl/sweep_control.sv \
  $(FORMAL_DIR)/deskew_skip_overflow_restart.sv

formal-deskew-skip: formal-mutants
	iverilog -g2012 -s deskew_skip_overflow_restart -o $(FORMAL_ROOT)/deskew_restart.vvp \
	  $(DESKEW_RESTART_SOURCES) rtl/deskew_buffer.sv
	vvp -n $(FORMAL_ROOT)/deskew_restart.vvp
	vvp -n $(FORMAL_ROOT)/deskew_restart.vvp +take_after=2
	iverilog -g2012 -s deskew_skip_overflow_restart -o $(FORMAL_ROOT)/deskew_restart_27.vvp \
	  $(DESKEW_RESTART_SOURCES) $(FORMAL_MUTANTS)/deskew_buffer_27.sv
	vvp -n $(FORMAL_ROOT)/deskew_restart_27.vvp
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/deskew_skip_overflow deskew_skip_overflow.sby \
	  free_skip reach_overflow reach_skip_write count_bounded count_flush_counted

# Prove by k-induction that a skip never meets a write into a full deskew
# buffer, which is the only cycle where partition mutant 27 departs from the
# RTL, and show that such a write can be reached. The two tasks take about
# 30 minutes together, so they run apart from make formal.
.PHONY: formal-deskew-induction
formal-deskew-induction:
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/deskew_skip_induction deskew_skip_induction.sby

# Prove from the kit's Liberty function that a scan flop ignores D while SE is 1, for each Vt flavor,
# and show that the same proof fails with SE free. The shift constraints cut hold at the D pins of the
# crossings between the cfg and core registers on this ground.
SCAN_FLOP_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib
scan_flop_sat = yosys -q -p "read_liberty -ignore_miss_func $(call SCAN_FLOP_LIB,$(1)); \
  read_verilog -sv -DSCAN_FLOP=SDFHx1_ASAP7_75t_$(2) $(FORMAL_DIR)/scan_flop_shift_proof.sv; \
  chparam -set SHIFT $(3) scan_flop_shift_proof; hierarchy -top scan_flop_shift_proof; flatten; proc; opt_clean; \
  sat -tempinduct -prove same 1 -set-init-zero $(4) scan_flop_shift_proof"

.PHONY: formal-scan-flop
formal-scan-flop:
	@for flavor in LVT:L RVT:R SLVT:SL; do \
	  library=$${flavor%%:*}; suffix=$${flavor##*:}; \
	  $(call scan_flop_sat,$${library},$${suffix},1,-verify) > /dev/null \
	    || { echo "formal-scan-flop: FAIL, SDFHx1_ASAP7_75t_$$suffix takes D with SE at 1"; exit 1; }; \
	  $(call scan_flop_sat,$${library},$${suffix},0,-falsify) > /dev/null \
	    || { echo "formal-scan-flop: FAIL, the proof with SE free did not fail for SDFHx1_ASAP7_75t_$$suffix"; exit 1; }; \
	  echo "formal-scan-flop: SDFHx1_ASAP7_75t_$$suffix ignores D with SE at 1, and takes it with SE free"; \
	done

# Start a sweep in the first cycle after a core reset with single idle lane
# clocks inside every field, with the RTL and with partition mutant 97. The
# RTL must keep every count at or below its buffer, with the start in cycle 0
# and in cycle 1. The mutant's credits of the reset cycles reach the count,
# and its run must fail on an advance into an empty deskew buffer.
CREDIT_RESET_SOURCES = rtl/rxss_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv \
  rtl/reset_sync.sv rtl/lockup_latch.sv rtl/lane_capture.sv rtl/elastic_buffer.sv rtl/deskew_buffer.sv \
  rtl/chain_control.sv rtl/golay_correlator.sv rtl/energy_unit.sv rtl/config_crossing.sv rtl/sweep_control.sv \
  $(FORMAL_DIR)/credit_reset_start.sv
CREDIT_RESET_BUILD = verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module credit_reset_start
CREDIT_RESET_RTL = $(FORMAL_ROOT)/credit_reset/Vcredit_reset_start
CREDIT_RESET_97 = $(FORMAL_ROOT)/credit_reset_97/Vcredit_reset_start

.PHONY: formal-credit-reset
formal-credit-reset:
	@mkdir -p $(FORMAL_MUTANTS)
	python3 $(FORMAL_DIR)/mutate.py rtl/rxss_chain.sv $(FORMAL_MUTANTS)/rxss_chain_97.sv \
	  --module rxss_chain --suffix "" --line "aln_credit <= 1'b0;" --to "aln_credit <= 1'b1;"
	$(CREDIT_RESET_BUILD) -Mdir $(FORMAL_ROOT)/credit_reset $(CREDIT_RESET_SOURCES) rtl/rxss_chain.sv \
	  > $(FORMAL_ROOT)/credit_reset_build.log
	$(CREDIT_RESET_BUILD) -Mdir $(FORMAL_ROOT)/credit_reset_97 $(CREDIT_RESET_SOURCES) $(FORMAL_MUTANTS)/rxss_chain_97.sv \
	  > $(FORMAL_ROOT)/credit_reset_97_build.log
	$(CREDIT_RESET_RTL)
	$(CREDIT_RESET_RTL) +lane_phase=2200
	$(CREDIT_RESET_RTL) +send_after=4 +reset_length=64000 +take_expected=1
	@status=0; $(CREDIT_RESET_97) > $(FORMAL_ROOT)/credit_reset_97.log 2>&1 || status=$$?; \
	  cat $(FORMAL_ROOT)/credit_reset_97.log; \
	  if [ $$status -eq 0 ]; then echo "formal-credit-reset: FAIL, mutant 97 passed"; exit 1; fi
	@grep -q "FAIL, chain 0 was advanced" $(FORMAL_ROOT)/credit_reset_97.log \
	  || { echo "formal-credit-reset: FAIL, mutant 97 failed without an advance into an empty buffer"; exit 1; }
	@echo "formal-credit-reset: the RTL passed, and mutant 97 failed on an advance into an empty buffer"
