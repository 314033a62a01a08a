[tasks]
safety proof
live proof
reach_done reach
reach_core_reset reach
reach_abandoned_taken reach
reach_abandoned_dropped reach

[options]
proof: mode prove
reach: mode bmc
reach: depth 300
reach: expect fail
multiclock on

[engines]
proof: abc pdr
reach: abc bmc3

[script]
read -formal sync_cell.sv config_crossing.sv config_crossing_proof.sv
safety: chparam -set LIVENESS 0 config_crossing_proof
reach: chparam -set LIVENESS 0 config_crossing_proof
reach_done: chparam -set REACH 1 config_crossing_proof
reach_core_reset: chparam -set REACH 2 config_crossing_proof
reach_abandoned_taken: chparam -set REACH 3 config_crossing_proof
reach_abandoned_dropped: chparam -set REACH 4 config_crossing_proof
prep -top config_crossing_proof

[files]
model/sync_cell.sv
../../rtl/config_crossing.sv
config_crossing_proof.sv
