[tasks]
safety proof
live proof
reach_done reach
reach_core_reset reach
reach_abandoned_taken reach
reach_abandoned_dropped reach
reach_resend reach
reach_done_unseen_reset reach
reach_retake_cfg_reset reach
reach_close_cfg_reset reach
released_ack_in_reset released earlier
released_ack_aborted released earlier
previous_owed_lost previous earlier

[options]
proof: mode prove
reach: mode bmc
reach: depth 300
reach: expect fail
earlier: mode bmc
earlier: depth 300
earlier: expect fail
multiclock on

[engines]
proof: abc pdr
reach: abc bmc3 -c
earlier: abc bmc3 -c

[script]
read -formal sync_cell.sv config_crossing.sv config_crossing_proof.sv
~proof: chparam -set LIVENESS 0 config_crossing_proof
safety: chparam -set LIVENESS 0 config_crossing_proof
reach_done: chparam -set REACH 1 config_crossing_proof
reach_core_reset: chparam -set REACH 2 config_crossing_proof
reach_abandoned_taken: chparam -set REACH 3 config_crossing_proof
reach_abandoned_dropped: chparam -set REACH 4 config_crossing_proof
reach_resend: chparam -set REACH 5 config_crossing_proof
reach_done_unseen_reset: chparam -set REACH 6 config_crossing_proof
reach_retake_cfg_reset: chparam -set REACH 7 config_crossing_proof
reach_close_cfg_reset: chparam -set CLAIM 4 -set RESET_GAP 0 config_crossing_proof
released_ack_in_reset: chparam -set CLAIM 1 config_crossing_proof
released_ack_aborted: chparam -set CLAIM 2 config_crossing_proof
previous_owed_lost: chparam -set CLAIM 4 config_crossing_proof
hierarchy -top config_crossing_proof
proc
flatten
cd config_crossing_proof
connect -set core_reset_seen_probe u_crossing.core_reset_seen
cd ..
prep -top config_crossing_proof

[files]
model/sync_cell.sv
~earlier: ../../rtl/config_crossing.sv
released: config_crossing.sv $FORMAL_MUTANTS/config_crossing_released.sv
previous: config_crossing.sv $FORMAL_MUTANTS/config_crossing_previous.sv
config_crossing_proof.sv
