# Top level with the spine and eight banks
include = "signoff/lke_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/lke_top/synth.v"
def = "build/lke_top/final.def"
gds = "build/lke_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lke_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lke_top.shift.sdc"]

[[macro]]
name = "lke_bank"
lef = "build/lke_bank/views/lke_bank.lef"
gds = "build/lke_bank/final.gds"
lib = { slow = "build/lke_bank/views/lke_bank_SS.lib", fast = "build/lke_bank/views/lke_bank_FF.lib", typical = "build/lke_bank/views/lke_bank_TT.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

# Clocks, resets and scan at the west edge
[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shift mode keeps the functional budgets of the pipeline and AXI4-Lite ports
[[timing.port]]
name = ["acq*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rel*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
