[tasks]
address
moving_address
energy
extra_pass

[options]
address: mode prove
moving_address: mode prove
moving_address: expect fail
energy: mode prove
extra_pass: mode prove
extra_pass: expect fail
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --single-unit --top bank_pipeline rxss_pkg.sv metric_ram.sv fakeram_256x64.sv bank_pipeline.sv
read -formal proof.sv
moving_address: chparam -set MOVING 1 bank_pipeline_proof
energy: chparam -set CHECK 1 bank_pipeline_proof
extra_pass: chparam -set CHECK 1 -set PASSES 17 bank_pipeline_proof
hierarchy -top bank_pipeline_proof
proc -noopt
flatten
cd bank_pipeline_proof
connect -set write_pending_probe \u_bank.write_pending
connect -set dump_pending_probe \u_bank.dump_pending
connect -set write_address_probe \u_bank.write_address
connect -set stored_valid_probe \u_bank.stored_valid
connect -set read_first_probe \u_bank.read_first
connect -set record_good_probe \u_bank.record_good
connect -set read_address_probe \u_bank.read_address
connect -set energy_overflow_probe \u_bank.energy_overflow
connect -set watched_probe \u_bank.u_ram.u_macro.watched
cd ..
prep -top bank_pipeline_proof
setundef -undriven -init -zero

[files]
../../rtl/rxss_pkg.sv
../../rtl/metric_ram.sv
model/fakeram_256x64.sv
../../rtl/bank_pipeline.sv
proof.sv bank_pipeline_proof.sv
