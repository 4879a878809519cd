# IoU tile (hardened partition, eight instances at the top)
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The outline that 58% utilization gives at RTL freeze: 4,612 um2 of cells
# on a 7,951 um2 core, with the 1.08 um margins
[[goal]]
figure = "die_area_um2"
max = 8360
