# Izumora-LKE lock bank partition of the large-table derivative, 1.2 GHz grade with its power recovered: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the bank's size of about 6,000 cells, which the word selects of the second SRAM of each way
# add little to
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

# power on the sign-off workload: the grade's 26 mW with four more SRAMs, each counted at its fixed 3.28 mW
[[goal]]
figure = "power_mw"
max = 39.1
