include = "signoff/rxss_chain.limits.toml"
design = "designs/rxss_chain.json"
patience = 2

[files]
synth = "build/rxss_chain/results/1_synth.v"
odb = "build/rxss_chain/results/6_final.odb"
gds = "build/rxss_chain/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxss_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxss_chain_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
