# Izumora-LKE lock bank partition, 1.2 GHz grade with its power recovered: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the bank's corrected size of 6,000 cells, as for the 1.1 GHz grade
cells = 12000

[limits]
# the 3% static drop per rail is shared: 0.6% in the bank, 2.4% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# each SRAM counts as 3 mW at 1.1 GHz, scaled with the clock to 1.2 GHz
macro_mw.fakeregfile_128x64 = 3.28

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the outline of the 1.1 GHz grade, 44.28 by 86.40 um, so that either grade fits the same floorplan
[[goal]]
figure = "die_area_um2"
max = 3826

# power on the sign-off workload, about 38% below the 41.9 mW of the 1.2 GHz grade as first built
[[goal]]
figure = "power_mw"
max = 26
