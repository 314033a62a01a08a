# Chain partition rxss_chain, hardened once and placed eight times.
# Limits taken from the RXSS requirements; port budgets are derived per partition in the specification.
kind = "block"
kit = "asap7"

# Planned 26,000 cells, doubled as a ceiling for synthesis settings
cells = 52000

[limits]
# Static IR is 3% per rail over both levels: 0.5% here, 2.5% at the top
ir_drop_pct = 0.5

[timing]
# Gray pointer buses, source flop to first synchronizer stage
max_delay_ns = 0.8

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
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at the RTL freeze: 58% starting utilization of the netlist that placement starts from,
# scan flops included (about 5,700 um2 of cells), in a square die of about 101.5 um
[[goal]]
figure = "die_area_um2"
max = 10400
