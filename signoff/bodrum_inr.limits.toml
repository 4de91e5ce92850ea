kind = "block"
kit = "asap7"
cells = 20000                      # twice the top level's own estimate of 10,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.610]           # the transmit side is across the die

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_eight_peer_beats_per_cycle"
min = 0.85

# OUTLINE
# Fixed at RTL freeze from the final cell areas at the utilization targets
# (slices 44%, slot controller 58%), with 10 um channels and the strips of
# the floorplan: about 571.7 x 228.7 um, plus grid rounding.
[[goal]]
figure = "die_area_um2"
max = 131500
