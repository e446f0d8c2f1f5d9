# Izumora-LKE lock bank partition, 1.2 GHz grade with its power recovered and its area recovered: the specification's limits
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

# 41.04 by 86.40 um, 7.3% below the 3,826 um2 outline of the power-recovered grade, from halos and boundary ring,
# with the same netlist still starting at no more than 54% of the core less the SRAMs and their halos
[[goal]]
figure = "die_area_um2"
max = 3546

# power on the sign-off workload, about 38% below the 41.9 mW of the 1.2 GHz grade as first built
[[goal]]
figure = "power_mw"
max = 26
