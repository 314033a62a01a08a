include = "signoff/rxss_chain.limits.toml"
design = "designs/rxss_chain.json"
patience = 2

[files]
synth = "build/rxss_chain/results/asap7/rxss_chain/base/1_2_yosys.v"
odb = "build/rxss_chain/results/asap7/rxss_chain/base/6_final.odb"
gds = "build/rxss_chain/results/asap7/rxss_chain/base/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray", "u_elastic.write_binary[3]", "u_elastic.read_gray", "u_elastic.read_binary[3]"]
reason = "Gray write and read pointers of the elastic buffer, one sync_cell for each bit; synthesis merged each pointer's top Gray bit with its top binary bit, which are equal"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_overflow"]
reason = "sticky overflow flag of the elastic buffer, held until a reset, into its own sync_cell as a status bit"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
to = ["u_lane_reset_sync.stage1", "u_lane_reset_sync.stage2", "u_lane_reset_core_sync.stage1", "u_lane_reset_core_sync.stage2"]
modes = ["func"]
reason = "lane reset, asserted asynchronously and released through a reset_sync in each of the lane and core domains"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_lane_reset_sync.stage1", "u_lane_reset_sync.stage2"]
modes = ["func"]
reason = "a core reset also flushes the lane side of the elastic buffer, so it asserts the lane reset_sync asynchronously and is released through it"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.storage"]
to = ["u_deskew.held_data", "u_deskew.held_start"]
reason = "elastic buffer words, read in the core domain only below the synchronized Gray write pointer, and not written again until the synchronized read pointer has passed them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitch puts where a chain passes between the lane and core clock trees"

[[allow]]
what = "constant_output"
names = ["rec_data[63]", "rec_data[62]", "rec_data[61]", "rec_data[60]", "rec_data[15]", "rec_data[14]", "rec_data[4]", "rec_data[3]"]
reason = "zero by the record format: the scaled window energy has 28 bits, the peak delay 6 bits, and bits 4:3 are reserved zero"

# The top's bench cannot see the partition's own ports, so a second bench
# drives rxss_chain alone and checks that every lane reset gives exactly one
# aln_flush pulse (the interface, Partition ports).
[[extra_bench]]
top = "chain_flush_tb"
files = ["tests/chain_flush_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
