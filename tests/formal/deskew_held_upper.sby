[tasks]
equal
broken

[options]
equal: mode prove
broken: mode bmc
broken: depth 16
broken: expect fail
multiclock on
timeout 1800

[engines]
equal: abc pdr
broken: smtbmc z3

[script]
read -formal rxss_pkg.sv clock_gate.sv deskew_buffer.sv proof.sv
equal: read -formal deskew_buffer_104.sv
broken: read -formal deskew_buffer_broken.sv
chparam -set BUFFER_DEPTH 4 deskew_held_upper_proof
prep -flatten -top deskew_held_upper_proof
setundef -undriven -init -zero

[files]
../../rtl/rxss_pkg.sv
../../rtl/clock_gate.sv
../../rtl/deskew_buffer.sv
proof.sv deskew_held_upper_proof.sv
equal: $FORMAL_MUTANTS/deskew_buffer_104.sv
broken: $FORMAL_MUTANTS/deskew_buffer_broken.sv
