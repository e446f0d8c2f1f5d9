# Izumora-LKE lock bank partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the bank's corrected size of 6,000 cells, as synthesized at RTL freeze
cells = 12000

[limits]
# the 3% static drop per rail is shared: 0.8% in the bank, 2.2% at the top
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# each SRAM counts as 3 mW
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline of the bank at the 54% starting utilization, 44.28 by 86.40 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3826
