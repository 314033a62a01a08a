[tasks]
hold
free_skip
reach_overflow
reach_skip_write

[options]
hold: mode prove
free_skip: mode bmc
free_skip: depth 300
free_skip: expect fail
reach_overflow: mode bmc
reach_overflow: depth 300
reach_overflow: expect fail
reach_skip_write: mode bmc
reach_skip_write: depth 300
reach_skip_write: expect fail
multiclock on
timeout 1800
free_skip: aigsmt none
reach_overflow: aigsmt none
reach_skip_write: aigsmt none

[engines]
hold: abc pdr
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
cd ..
prep -top deskew_skip_overflow_proof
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
../../rtl/sweep_control.sv
proof.sv deskew_skip_overflow_proof.sv
