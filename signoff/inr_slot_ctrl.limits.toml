kind = "block"
kit = "asap7"
cells = 36000                      # twice the slot controller's estimate of 18,000

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift
uncertainty_ns = [0.008, 0.033]

# OUTLINE
# Fixed at RTL freeze: about 20.7 x 209.52 um, the core that 58%
# utilization gives for the final cell area, plus grid rounding.
[[goal]]
figure = "die_area_um2"
max = 4450
