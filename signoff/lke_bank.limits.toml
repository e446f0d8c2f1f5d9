# Izumora-LKE lock bank partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the planned 22,000 cells of one bank
cells = 44000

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
