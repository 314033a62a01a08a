include = "signoff/rxss_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rxss_top/results/asap7/rxss_top/base/1_2_yosys.v"
odb = "build/rxss_top/results/asap7/rxss_top/base/6_final.odb"
gds = "build/rxss_top/results/asap7/rxss_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxss_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxss_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rxss_chain"
lef = "build/rxss_chain/views/rxss_chain.lef"
gds = "build/rxss_chain/results/6_final.gds"
lib = { slow = "build/rxss_chain/views/rxss_chain_slow.lib", fast = "build/rxss_chain/views/rxss_chain_fast.lib", typical = "build/rxss_chain/views/rxss_chain_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Scan ports in functional mode, where scan_en holds every flop on its data input
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
