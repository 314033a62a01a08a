[tasks]
hold
reach_full_write

[options]
hold: mode prove
hold: depth 5
reach_full_write: mode bmc
reach_full_write: depth 120
reach_full_write: expect fail
reach_full_write: aigsmt none
multiclock off
timeout 3600

[engines]
hold: smtbmc yices
reach_full_write: abc bmc3

[script]
read_slang --single-unit --top rxss_chain rxss_pkg.sv clock_gate.sv clock_mux.sv sync_cell.sv reset_sync.sv lockup_latch.sv lane_capture.sv elastic_buffer.sv deskew_buffer.sv chain_control.sv golay_correlator.sv energy_unit.sv rxss_chain.sv
read_slang --single-unit --top sweep_control rxss_pkg.sv sweep_control.sv
read -formal proof.sv
reach_full_write: chparam -set REACH_FULL_WRITE 1 deskew_skip_induction_proof
hierarchy -top deskew_skip_induction_proof
proc -noopt
flatten
# Map the arrays of sweep_control to flip-flops, so that their words can be probed.
memory_collect
memory_map
cd deskew_skip_induction_proof
connect -set \u_chain.u_elastic.read_valid word_valid
connect -set \u_chain.u_elastic.read_start word_start
# Keep the probes' readers. Without -nounset a probe that feeds only an assign loses it.
connect -nounset -set p_core_reset \u_chain.core_reset
connect -nounset -set p_lane_reset_previous \u_chain.lane_reset_previous
connect -nounset -set p_arm \u_chain.arm
connect -nounset -set p_skip \u_chain.skip
connect -nounset -set p_advance \u_chain.advance
connect -nounset -set p_slot_length \u_chain.slot_length
connect -nounset -set d_write_state \u_chain.u_deskew.write_state
connect -nounset -set d_entry_index \u_chain.u_deskew.entry_index
connect -nounset -set d_field_last \u_chain.u_deskew.field_last
connect -nounset -set d_discard_last \u_chain.u_deskew.discard_last
connect -nounset -set d_count \u_chain.u_deskew.count
connect -nounset -set d_write_pointer \u_chain.u_deskew.write_pointer
connect -nounset -set d_read_pointer \u_chain.u_deskew.read_pointer
connect -nounset -set d_entry_marker \u_chain.u_deskew.entry_marker
connect -nounset -set d_write_request \u_chain.u_deskew.write_request
connect -nounset -set d_write_enable \u_chain.u_deskew.write_enable
connect -nounset -set d_full \u_chain.u_deskew.full
connect -nounset -set d_head_marker \u_chain.u_deskew.head_marker
connect -nounset -set c_field_running \u_chain.u_control.field_running
connect -nounset -set c_aligned \u_chain.u_control.aligned
connect -nounset -set c_in_field \u_chain.u_control.in_field
connect -nounset -set c_step \u_chain.u_control.step
connect -nounset -set c_tap \u_chain.u_control.tap
connect -nounset -set c_slot \u_chain.u_control.slot
connect -nounset -set c_slot_last_tap \u_chain.u_control.slot_last_tap
connect -nounset -set t_count_down \u_sweep.chain_credit[0].count_down
connect -nounset -set t_clear \u_sweep.chain_credit[0].clear
connect -nounset -set t_take \u_sweep.chain_credit[0].take
connect -nounset -set t_credit_in \u_sweep.credit_in
connect -nounset -set t_flush_in \u_sweep.flush_in
connect -nounset -set t_aligned \u_sweep.aligned
connect -nounset -set t_skip_now \u_sweep.skip_now
connect -nounset -set t_start_go \u_sweep.start_go
connect -nounset -set t_sweep_armed \u_sweep.sweep_armed
connect -nounset -set t_sweep_running \u_sweep.sweep_running
connect -nounset -set t_window_open \u_sweep.window_open
connect -nounset -set t_close_now \u_sweep.close_now
connect -nounset -set t_field_running \u_sweep.field_running
connect -nounset -set t_remaining \u_sweep.remaining
connect -nounset -set t_enable_mask \u_sweep.enable_mask
connect -nounset -set chain_guard \u_sweep.guard[0]
connect -nounset -set t_counts[5:0] \u_sweep.count[0]
connect -nounset -set t_counts[11:6] \u_sweep.count[1]
connect -nounset -set t_counts[17:12] \u_sweep.count[2]
connect -nounset -set t_counts[23:18] \u_sweep.count[3]
connect -nounset -set t_counts[29:24] \u_sweep.count[4]
connect -nounset -set t_counts[35:30] \u_sweep.count[5]
connect -nounset -set t_counts[41:36] \u_sweep.count[6]
connect -nounset -set t_counts[47:42] \u_sweep.count[7]
connect -nounset -set t_guard[2:0] \u_sweep.guard[0]
connect -nounset -set t_guard[5:3] \u_sweep.guard[1]
connect -nounset -set t_guard[8:6] \u_sweep.guard[2]
connect -nounset -set t_guard[11:9] \u_sweep.guard[3]
connect -nounset -set t_guard[14:12] \u_sweep.guard[4]
connect -nounset -set t_guard[17:15] \u_sweep.guard[5]
connect -nounset -set t_guard[20:18] \u_sweep.guard[6]
connect -nounset -set t_guard[23:21] \u_sweep.guard[7]
connect -nounset -set t_advance_now \u_sweep.advance_now
connect -nounset -set t_blocking \u_sweep.blocking
connect -nounset -set t_overflow_in \u_sweep.deskew_overflow_in
connect -nounset -set t_overflow_previous \u_sweep.deskew_overflow_previous
connect -nounset -set t_stall[2:0] \u_sweep.stall[0]
connect -nounset -set t_stall[5:3] \u_sweep.stall[1]
connect -nounset -set t_stall[8:6] \u_sweep.stall[2]
connect -nounset -set t_stall[11:9] \u_sweep.stall[3]
connect -nounset -set t_stall[14:12] \u_sweep.stall[4]
connect -nounset -set t_stall[17:15] \u_sweep.stall[5]
connect -nounset -set t_stall[20:18] \u_sweep.stall[6]
connect -nounset -set t_stall[23:21] \u_sweep.stall[7]
cutpoint \u_chain.u_deskew.head_marker
cd ..
prep -top deskew_skip_induction_proof
opt_clean
setundef -undriven -init -zero
# Let an undefined value take any value, as the AIGER flow of abc bmc3 needs.
setundef -anyseq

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
../../rtl/sweep_control.sv
proof.sv deskew_skip_induction_proof.sv
