# Top level rxss_top: spine logic, eight metric banks and eight rxss_chain partitions.
# Limits taken from the RXSS requirements.
kind = "block"
kit = "asap7"

# Planned 16,000 cells of the top's own, doubled as a ceiling for synthesis settings
cells = 32000

[limits]
# Static IR is 3% per rail over both levels: 2.5% here, 0.5% inside a partition
ir_drop_pct = 2.5

[power]
# Each metric bank is analyzed at 4 mW
macro_mw.fakeram_256x64 = 4.0

[timing]
# Crossings and asynchronous inputs at the top, one core_clk period
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lane_rclk*"
modes = ["func"]
period_ns = 2.272
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# Lane inputs, timed from the lane_rclk pin edge
[[timing.port]]
name = ["lane_valid", "lane_start", "lane_data"]
modes = ["func"]
input_ns = [0.06, 0.9]
against = "pin"

# Result link to the beam controller
[[timing.port]]
name = ["res_valid", "res_last", "res_data", "res_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Beam report: last field's end at the lane ports to the last report word
[[goal]]
figure = "bench_report_cycles"
max = 2200

# Aggregate lane samples per ns that the workload sustained with every record matching
[[goal]]
figure = "bench_sustained_gsps"
min = 14.08

# Records stay aligned for 32 samples of chain skew at a deskew depth of 16
[[goal]]
figure = "bench_deskew_tolerance"
min = 32

# Outline at the RTL freeze: two rows of four partitions of about 101.5 um with 10 um channels,
# the 61 um spine and the 72 um PLL keep-out, about 516 x 268 um
[[goal]]
figure = "die_area_um2"
max = 139500
