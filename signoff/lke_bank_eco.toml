# Release 2.1 bank: release 2.0's routed bank with the longer expiry of lost ways made on its spare cells
include = "signoff/lke_bank.limits.toml"
design = "build/eco/lke_bank.json"

[files]
synth = "build/eco/lke_bank/synth.v"
def = "build/lke_bank_eco/final.def"
gds = "build/lke_bank_eco/final.gds"

# Release 2.0's routed bank, the database that the change starts from
[frozen]
start = "build/lke_bank/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_08_flop_0"]
reason = "the spare flop that holds the prescaler's new top bit becomes a sink of the clk tree, on the nearest leaf net"

# Size of the change, as the specification's plan of release 2.1 bounds it: no cell changes, and the nets
# whose pins change with at most two held nets that the router frees
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

[[mode]]
name = "func"
sdc = ["constraints/lke_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lke_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# Trunk budgets of the partition, from the top's trunk registers
[[timing.port]]
name = ["clk", "req_*", "rst_n", "inject_parity", "scan_in*", "scan_en", "rsp_*", "dfr_*", "inject_taken", "init_done", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
