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

# Partition port budgets, derived from the top's in the specification
[[timing.port]]
name = ["lane_valid", "lane_start", "lane_data"]
modes = ["func"]
input_ns = [0.06, 0.9]
against = "pin"

[[timing.port]]
name = ["rst_core_n", "ctl_*", "aln_*", "scan_en", "scan_in", "rec_*", "sts_*", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
