# Formal proofs

FORMAL_DIR := tests/formal
FORMAL_WORK ?= $(or $(TMPDIR),/tmp)/rxss_formal
FORMAL_ROOT := $(abspath $(FORMAL_WORK))
FORMAL_MUTANTS := $(FORMAL_ROOT)/mutants
FORMAL_JOBS ?= 3
FORMAL_SBY = cd $(FORMAL_DIR) && FORMAL_MUTANTS=$(FORMAL_MUTANTS) sby -f -j $(FORMAL_JOBS)

.PHONY: formal formal-mutants formal-deskew-skip

# Write the mutant copies that the proofs compare with the RTL. They live in
# the work folder only and are made again on every run.
formal-mutants:
	@mkdir -p $(FORMAL_MUTANTS)
	python3 $(FORMAL_DIR)/mutate.py rtl/deskew_buffer.sv $(FORMAL_MUTANTS)/deskew_buffer_104.sv \
	  --module deskew_buffer --suffix _mutant --after "end else if (held_valid & held_upper) begin" \
	  --line "held_upper <= 1'b0;" --to "held_upper <= 1'b1;"
	python3 $(FORMAL_DIR)/mutate.py rtl/deskew_buffer.sv $(FORMAL_MUTANTS)/deskew_buffer_broken.sv \
	  --module deskew_buffer --suffix _mutant --after "end else if (held_valid & held_upper) begin" \
	  --line "held_valid <= 1'b0;" --to "held_valid <= 1'b1;"

# Run every proof. sby exits non-zero on a failed, undecided or broken task,
# and on an expected failure that did not show, which stops the target.
formal: formal-mutants
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/config_crossing config_crossing.sby
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/deskew_held_upper deskew_held_upper.sby
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/chain_status_reset chain_status_reset.sby
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/bank_pipeline bank_pipeline.sby
	@echo "formal: every proof passed and every expected failure showed"

# Run the deskew skip proof. Its task hold is not decided yet, so it is kept
# out of formal, and this target fails until abc pdr proves it.
formal-deskew-skip:
	$(FORMAL_SBY) --prefix $(FORMAL_ROOT)/deskew_skip_overflow deskew_skip_overflow.sby
