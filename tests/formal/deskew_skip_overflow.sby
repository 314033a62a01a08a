[tasks]
hold
hold_one_clock: one
count: credit
count_one_clock: credit one
count_bounded: credit
count_flush_counted: credit
free_skip
reach_overflow
reach_skip_write

[options]
hold: mode prove
hold_one_clock: mode prove
count: mode prove
count_one_clock: mode prove
count_bounded: mode bmc
count_bounded: depth 230
count_flush_counted: mode bmc
count_flush_counted: depth 300
count_flush_counted: expect fail
free_skip: mode bmc
free_skip: depth 300
free_skip: expect fail
reach_overflow: mode bmc
reach_overflow: depth 300
reach_overflow: expect fail
reach_skip_write: mode bmc
reach_skip_write: depth 300
reach_skip_write: expect fail
~one: multiclock on
one: multiclock off
timeout 1800
free_skip: aigsmt none
reach_overflow: aigsmt none
reach_skip_write: aigsmt none
count_bounded: aigsmt none
count_flush_counted: aigsmt none

[engines]
hold: abc pdr
hold_one_clock: abc pdr
count: abc pdr
count_one_clock: abc pdr
count_bounded: abc bmc3
count_flush_counted: abc bmc3
free_skip: abc bmc3
reach_overflow: abc bmc3
reach_skip_write: abc bmc3

[script]
read_slang --single-unit --top rxss_chain rxss_pkg.sv clock_gate.sv clock_mux.sv sync_cell.sv reset_sync.sv lockup_latch.sv lane_capture.sv elastic_buffer.sv deskew_buffer.sv chain_control.sv golay_correlator.sv energy_unit.sv rxss_chain.sv
read_slang --single-unit --top sweep_control rxss_pkg.sv sweep_control.sv
read -formal proof.sv
free_skip: chparam -set FREE_SKIP 1 deskew_skip_overflow_proof
reach_overflow: chparam -set REACH_OVERFLOW 1 deskew_skip_overflow_proof
reach_skip_write: chparam -set REACH_SKIP_WRITE 1 deskew_skip_overflow_proof
credit: chparam -set COUNT_ONLY 1 deskew_skip_overflow_proof
one: chparam -set ONE_CLOCK 1 deskew_skip_overflow_proof
hierarchy -top deskew_skip_overflow_proof
proc -noopt
flatten
cd deskew_skip_overflow_proof
connect -set \u_chain.u_elastic.read_valid word_valid
connect -set \u_chain.u_elastic.read_start word_start
connect -set \u_chain.u_elastic.overflow word_overflow
connect -set skip_probe \u_chain.u_deskew.skip
connect -set arm_probe \u_chain.u_deskew.arm
connect -set write_request_probe \u_chain.u_deskew.write_request
connect -set full_probe \u_chain.u_deskew.full
connect -set in_field_probe \u_chain.u_control.in_field
connect -set top_count_down_probe \u_sweep.chain_credit[0].count_down
connect -set credit_in_probe \u_sweep.credit_in[0]
connect -set flush_in_probe \u_sweep.flush_in[0]
connect -set take_probe \u_sweep.chain_credit[0].take
connect -set clear_probe \u_sweep.chain_credit[0].clear
connect -set pop_probe \u_chain.pop
connect -set buffer_count_probe \u_chain.u_deskew.count
connect -set write_enable_probe \u_chain.u_deskew.write_enable
connect -set write_pointer_probe \u_chain.u_deskew.write_pointer
connect -set read_pointer_probe \u_chain.u_deskew.read_pointer
connect -set entry_marker_probe \u_chain.u_deskew.entry_marker
connect -set write_state_probe \u_chain.u_deskew.write_state
connect -set head_marker_probe \u_chain.u_deskew.head_marker
one: cutpoint \u_chain.u_deskew.head_marker
cd ..
prep -top deskew_skip_overflow_proof
# Map the credit, guard and stall arrays of sweep_control to flip-flops.
# Without this, yosys sim replays a trace with them stepping on both clock edges.
memory_map
setundef -undriven -init -zero

[files]
../../rtl/rxss_pkg.sv
../../rtl/clock_gate.sv
../../rtl/clock_mux.sv
../../rtl/sync_cell.sv
../../rtl/reset_sync.sv
../../rtl/lockup_latch.sv
../../rtl/lane_capture.sv
model/elastic_buffer.sv
../../rtl/deskew_buffer.sv
../../rtl/chain_control.sv
../../rtl/golay_correlator.sv
../../rtl/energy_unit.sv
../../rtl/rxss_chain.sv
~count_flush_counted: ../../rtl/sweep_control.sv
count_flush_counted: sweep_control.sv $FORMAL_MUTANTS/sweep_control_flush_counted.sv
proof.sv deskew_skip_overflow_proof.sv
