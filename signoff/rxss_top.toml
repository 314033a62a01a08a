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
gds = "build/rxss_chain/results/asap7/rxss_chain/base/6_final.gds"
lib = { slow = "build/rxss_chain/views/rxss_chain_slow.lib", fast = "build/rxss_chain/views/rxss_chain_fast.lib", typical = "build/rxss_chain/views/rxss_chain_typical.lib" }

# Supply bumps on the M9 straps, 40 um apart in both directions and stopped at the PLL keep-out,
# with one more point at the end of each strap that the keep-out cuts (written by scripts/bump_table.py)
[power]
sources.VDD = [
  ["M9", 9.28, 10], ["M9", 9.28, 50], ["M9", 9.28, 90], ["M9", 9.28, 130],
  ["M9", 9.28, 170], ["M9", 9.28, 210], ["M9", 9.28, 250], ["M9", 49.28, 10],
  ["M9", 49.28, 50], ["M9", 49.28, 90], ["M9", 49.28, 130], ["M9", 49.28, 170],
  ["M9", 49.28, 210], ["M9", 49.28, 250], ["M9", 89.28, 10], ["M9", 89.28, 50],
  ["M9", 89.28, 90], ["M9", 89.28, 130], ["M9", 89.28, 170], ["M9", 89.28, 210],
  ["M9", 89.28, 250], ["M9", 129.28, 10], ["M9", 129.28, 50], ["M9", 129.28, 90],
  ["M9", 129.28, 130], ["M9", 129.28, 170], ["M9", 129.28, 210], ["M9", 129.28, 250],
  ["M9", 169.28, 10], ["M9", 169.28, 50], ["M9", 169.28, 90], ["M9", 169.28, 130],
  ["M9", 169.28, 170], ["M9", 169.28, 210], ["M9", 169.28, 250], ["M9", 209.28, 10],
  ["M9", 209.28, 50], ["M9", 209.28, 90], ["M9", 209.28, 130], ["M9", 209.28, 170],
  ["M9", 209.28, 210], ["M9", 209.28, 250], ["M9", 249.28, 10], ["M9", 249.28, 50],
  ["M9", 249.28, 90], ["M9", 249.28, 130], ["M9", 249.28, 170], ["M9", 249.28, 210],
  ["M9", 249.28, 250], ["M9", 289.28, 10], ["M9", 289.28, 50], ["M9", 289.28, 90],
  ["M9", 289.28, 130], ["M9", 289.28, 170], ["M9", 289.28, 210], ["M9", 289.28, 250],
  ["M9", 329.28, 10], ["M9", 329.28, 50], ["M9", 329.28, 90], ["M9", 329.28, 130],
  ["M9", 329.28, 170], ["M9", 329.28, 210], ["M9", 329.28, 250], ["M9", 369.28, 10],
  ["M9", 369.28, 50], ["M9", 369.28, 90], ["M9", 369.28, 130], ["M9", 369.28, 170],
  ["M9", 369.28, 210], ["M9", 369.28, 250], ["M9", 409.28, 10], ["M9", 409.28, 50],
  ["M9", 409.28, 90], ["M9", 409.28, 130], ["M9", 409.28, 170], ["M9", 409.28, 210],
  ["M9", 409.28, 250], ["M9", 449.28, 10], ["M9", 449.28, 50], ["M9", 449.28, 90],
  ["M9", 449.28, 130], ["M9", 449.28, 160], ["M9", 489.28, 10], ["M9", 489.28, 50],
  ["M9", 489.28, 90], ["M9", 489.28, 130], ["M9", 489.28, 160],
]
sources.VSS = [
  ["M9", 6.08, 10], ["M9", 6.08, 50], ["M9", 6.08, 90], ["M9", 6.08, 130],
  ["M9", 6.08, 170], ["M9", 6.08, 210], ["M9", 6.08, 250], ["M9", 26.08, 10],
  ["M9", 26.08, 50], ["M9", 26.08, 90], ["M9", 26.08, 130], ["M9", 26.08, 170],
  ["M9", 26.08, 210], ["M9", 26.08, 250], ["M9", 66.08, 10], ["M9", 66.08, 50],
  ["M9", 66.08, 90], ["M9", 66.08, 130], ["M9", 66.08, 170], ["M9", 66.08, 210],
  ["M9", 66.08, 250], ["M9", 106.08, 10], ["M9", 106.08, 50], ["M9", 106.08, 90],
  ["M9", 106.08, 130], ["M9", 106.08, 170], ["M9", 106.08, 210], ["M9", 106.08, 250],
  ["M9", 146.08, 10], ["M9", 146.08, 50], ["M9", 146.08, 90], ["M9", 146.08, 130],
  ["M9", 146.08, 170], ["M9", 146.08, 210], ["M9", 146.08, 250], ["M9", 186.08, 10],
  ["M9", 186.08, 50], ["M9", 186.08, 90], ["M9", 186.08, 130], ["M9", 186.08, 170],
  ["M9", 186.08, 210], ["M9", 186.08, 250], ["M9", 226.08, 10], ["M9", 226.08, 50],
  ["M9", 226.08, 90], ["M9", 226.08, 130], ["M9", 226.08, 170], ["M9", 226.08, 210],
  ["M9", 226.08, 250], ["M9", 266.08, 10], ["M9", 266.08, 50], ["M9", 266.08, 90],
  ["M9", 266.08, 130], ["M9", 266.08, 170], ["M9", 266.08, 210], ["M9", 266.08, 250],
  ["M9", 306.08, 10], ["M9", 306.08, 50], ["M9", 306.08, 90], ["M9", 306.08, 130],
  ["M9", 306.08, 170], ["M9", 306.08, 210], ["M9", 306.08, 250], ["M9", 346.08, 10],
  ["M9", 346.08, 50], ["M9", 346.08, 90], ["M9", 346.08, 130], ["M9", 346.08, 170],
  ["M9", 346.08, 210], ["M9", 346.08, 250], ["M9", 386.08, 10], ["M9", 386.08, 50],
  ["M9", 386.08, 90], ["M9", 386.08, 130], ["M9", 386.08, 170], ["M9", 386.08, 210],
  ["M9", 386.08, 250], ["M9", 426.08, 10], ["M9", 426.08, 50], ["M9", 426.08, 90],
  ["M9", 426.08, 130], ["M9", 426.08, 170], ["M9", 426.08, 210], ["M9", 426.08, 250],
  ["M9", 466.08, 10], ["M9", 466.08, 50], ["M9", 466.08, 90], ["M9", 466.08, 130],
  ["M9", 466.08, 160], ["M9", 506.08, 10], ["M9", 506.08, 50], ["M9", 506.08, 90],
  ["M9", 506.08, 130], ["M9", 506.08, 160],
]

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

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_toggle", "u_crossing.answer_toggle", "u_crossing.answer_refused", "u_crossing.answer_aborted",
        "u_core_reset.stage2", "u_cfg_reset.stage2",
        "u_crossbar.record_order_error", "u_link.dump_leaving", "u_link.report_leaving",
        "u_sweep.chain_flags", "u_sweep.deskew_overflow_previous", "u_sweep.sweep_running"]
reason = "Command toggles, the other side's reset state and the status bits each enter the receiving clock through its own sync_cell in config_crossing"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.core_command_code", "u_registers.chain_enable", "u_registers.slot_length",
        "u_registers.window_length", "u_registers.window_start", "u_registers.sector_count",
        "u_registers.pass_count"]
reason = "The cfg side holds the command code and the configuration words static from before the request toggle changes until the answer returns, and the core takes them only behind the synchronized toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "Each reset port is asserted asynchronously and released through the reset_sync of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_lane_n"]
to = ["u_chain_*.rst_lane_n"]
reason = "Each lane reset port goes straight to its partition, which releases it through its own reset_sync on lane_rclk"

[[crossing]]
scheme = "other"
from = ["chain_reset_n[1]"]
to = ["u_chain_*.rst_core_n"]
reason = "The core reset pipeline's last stage reaches the partitions on core_clk, where the partition's Liberty times it. Inside the partition it also asserts the lane-side reset_sync, which releases on lane_rclk"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The scan stitch puts a DLLx1 lockup latch wherever a top chain passes between core_clk and cfg_clk registers, to hold the shifted bit across the skew between the two trees"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "zero by the register map: bits 31:24 are zero in every register but the block identifier, whose bits 24, 26, 27, 29 and 31 are zero"
