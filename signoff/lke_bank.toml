# Lock bank partition
include = "signoff/lke_bank.limits.toml"
design = "designs/lke_bank.json"

[files]
synth = "build/lke_bank/synth.v"
def = "build/lke_bank/final.def"
gds = "build/lke_bank/final.gds"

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
