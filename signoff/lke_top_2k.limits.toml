# Izumora-LKE top level of the large-table derivative, 1.2 GHz grade with its power recovered: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the spine's corrected size of 10,600 cells, as for the 1.1 GHz grade
cells = 21000

[limits]
# the 3% static drop per rail is shared: 2.4% at the top, 0.6% in the bank
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# divided by two from clk and synchronous to it
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port delays as in the 1.1 GHz grade: the stages outside keep their delays at the faster clock

# acquire ports at the entry stages
[[timing.port]]
name = ["acq*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# release ports, whose stages lie beyond the notch
[[timing.port]]
name = ["rel*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite slave on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput on uniformly hashed flows
[[goal]]
figure = "bench_ops_per_cycle"
min = 2.8

# request to first response, uncontended, for the farthest bank
[[goal]]
figure = "bench_max_first_response_cycles"
max = 10

# the same latency for every bank
[[goal]]
figure = "bench_max_first_response_spread_cycles"
max = 0

# power of the engine with its eight banks on the sign-off workload: the grade's 220 mW with 32 more SRAMs,
# each counted at its fixed 3.28 mW
[[goal]]
figure = "power_mw"
max = 325
