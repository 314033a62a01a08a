[tasks]
hold
short_reset
reach

[options]
hold: mode prove
short_reset: mode prove
short_reset: expect fail
reach: mode prove
reach: expect fail
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --single-unit --top rxss_chain rxss_pkg.sv clock_gate.sv clock_mux.sv sync_cell.sv reset_sync.sv lockup_latch.sv lane_capture.sv elastic_buffer.sv deskew_buffer.sv chain_control.sv golay_correlator.sv energy_unit.sv rxss_chain.sv
read -formal proof.sv
short_reset: chparam -set RESET_CYCLES 4 chain_status_reset_proof
reach: chparam -set REACH 1 chain_status_reset_proof
hierarchy -top chain_status_reset_proof
proc -noopt
flatten
cd chain_status_reset_proof
connect -set core_reset_probe \u_chain.core_reset
connect -set elastic_overflow_probe \u_chain.elastic_overflow
cd ..
prep -top chain_status_reset_proof
setundef -undriven -init -zero

[files]
../../rtl/rxss_pkg.sv
../../rtl/clock_gate.sv
../../rtl/clock_mux.sv
../../rtl/sync_cell.sv
../../rtl/reset_sync.sv
../../rtl/lockup_latch.sv
../../rtl/lane_capture.sv
../../rtl/elastic_buffer.sv
../../rtl/deskew_buffer.sv
../../rtl/chain_control.sv
../../rtl/golay_correlator.sv
../../rtl/energy_unit.sv
../../rtl/rxss_chain.sv
proof.sv chain_status_reset_proof.sv
