# Six-column top level with the spine and eight banks
include = "signoff/lke_top_l6.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/lke_top_l6/synth.v"
def = "build/lke_top_l6/final.def"
gds = "build/lke_top_l6/final.gds"

# Bump feed points on the M9 straps, from the bump map that make lke_top_l6-ir writes
[power]
sources.VDD = [["M9", 22.000, 15.300], ["M9", 22.000, 9.300], ["M9", 16.000, 15.300], ["M9", 16.000, 9.300], ["M9", 10.000, 15.300], ["M9", 10.000, 9.300], ["M9", 82.000, 15.300], ["M9", 82.000, 9.300], ["M9", 76.000, 15.300], ["M9", 76.000, 9.300], ["M9", 70.000, 15.300], ["M9", 70.000, 9.300], ["M9", 52.000, 45.300], ["M9", 52.000, 39.300], ["M9", 46.000, 45.300], ["M9", 46.000, 39.300], ["M9", 40.000, 45.300], ["M9", 40.000, 39.300], ["M9", 22.000, 75.300], ["M9", 22.000, 69.300], ["M9", 16.000, 75.300], ["M9", 16.000, 69.300], ["M9", 10.000, 75.300], ["M9", 10.000, 69.300], ["M9", 82.000, 75.300], ["M9", 82.000, 69.300], ["M9", 76.000, 75.300], ["M9", 76.000, 69.300], ["M9", 70.000, 75.300], ["M9", 70.000, 69.300], ["M9", 52.000, 105.300], ["M9", 52.000, 99.300], ["M9", 46.000, 105.300], ["M9", 46.000, 99.300], ["M9", 40.000, 105.300], ["M9", 40.000, 99.300], ["M9", 112.000, 105.300], ["M9", 112.000, 99.300], ["M9", 106.000, 105.300], ["M9", 106.000, 99.300], ["M9", 100.000, 105.300], ["M9", 100.000, 99.300], ["M9", 172.000, 105.300], ["M9", 172.000, 99.300], ["M9", 166.000, 105.300], ["M9", 166.000, 99.300], ["M9", 160.000, 105.300], ["M9", 160.000, 99.300], ["M9", 232.000, 105.300], ["M9", 232.000, 99.300], ["M9", 226.000, 105.300], ["M9", 226.000, 99.300], ["M9", 220.000, 105.300], ["M9", 220.000, 99.300], ["M9", 292.000, 105.300], ["M9", 292.000, 99.300], ["M9", 286.000, 105.300], ["M9", 286.000, 99.300], ["M9", 280.000, 105.300], ["M9", 280.000, 99.300], ["M9", 22.000, 135.300], ["M9", 22.000, 129.300], ["M9", 16.000, 135.300], ["M9", 16.000, 129.300], ["M9", 10.000, 135.300], ["M9", 10.000, 129.300], ["M9", 82.000, 135.300], ["M9", 82.000, 129.300], ["M9", 76.000, 135.300], ["M9", 76.000, 129.300], ["M9", 70.000, 135.300], ["M9", 70.000, 129.300], ["M9", 142.000, 135.300], ["M9", 142.000, 129.300], ["M9", 136.000, 135.300], ["M9", 136.000, 129.300], ["M9", 130.000, 135.300], ["M9", 130.000, 129.300], ["M9", 202.000, 135.300], ["M9", 202.000, 129.300], ["M9", 196.000, 135.300], ["M9", 196.000, 129.300], ["M9", 190.000, 135.300], ["M9", 190.000, 129.300], ["M9", 262.000, 135.300], ["M9", 262.000, 129.300], ["M9", 256.000, 135.300], ["M9", 256.000, 129.300], ["M9", 250.000, 135.300], ["M9", 250.000, 129.300], ["M9", 52.000, 165.300], ["M9", 52.000, 159.300], ["M9", 46.000, 165.300], ["M9", 46.000, 159.300], ["M9", 40.000, 165.300], ["M9", 40.000, 159.300], ["M9", 112.000, 165.300], ["M9", 112.000, 159.300], ["M9", 106.000, 165.300], ["M9", 106.000, 159.300], ["M9", 100.000, 165.300], ["M9", 100.000, 159.300], ["M9", 172.000, 165.300], ["M9", 172.000, 159.300], ["M9", 166.000, 165.300], ["M9", 166.000, 159.300], ["M9", 160.000, 165.300], ["M9", 160.000, 159.300], ["M9", 232.000, 165.300], ["M9", 232.000, 159.300], ["M9", 226.000, 165.300], ["M9", 226.000, 159.300], ["M9", 220.000, 165.300], ["M9", 220.000, 159.300], ["M9", 292.000, 165.300], ["M9", 292.000, 159.300], ["M9", 286.000, 165.300], ["M9", 286.000, 159.300], ["M9", 280.000, 165.300], ["M9", 280.000, 159.300], ["M9", 22.000, 195.300], ["M9", 22.000, 189.300], ["M9", 16.000, 195.300], ["M9", 16.000, 189.300], ["M9", 10.000, 195.300], ["M9", 10.000, 189.300], ["M9", 82.000, 195.300], ["M9", 82.000, 189.300], ["M9", 76.000, 195.300], ["M9", 76.000, 189.300], ["M9", 70.000, 195.300], ["M9", 70.000, 189.300], ["M9", 142.000, 195.300], ["M9", 142.000, 189.300], ["M9", 136.000, 195.300], ["M9", 136.000, 189.300], ["M9", 130.000, 195.300], ["M9", 130.000, 189.300], ["M9", 202.000, 195.300], ["M9", 202.000, 189.300], ["M9", 196.000, 195.300], ["M9", 196.000, 189.300], ["M9", 190.000, 195.300], ["M9", 190.000, 189.300], ["M9", 262.000, 195.300], ["M9", 262.000, 189.300], ["M9", 256.000, 195.300], ["M9", 256.000, 189.300], ["M9", 250.000, 195.300], ["M9", 250.000, 189.300]]
sources.VSS = [["M9", 49.000, 18.300], ["M9", 49.000, 12.300], ["M9", 49.000, 6.300], ["M9", 43.000, 18.300], ["M9", 43.000, 12.300], ["M9", 43.000, 6.300], ["M9", 19.000, 48.300], ["M9", 19.000, 42.300], ["M9", 19.000, 36.300], ["M9", 13.000, 48.300], ["M9", 13.000, 42.300], ["M9", 13.000, 36.300], ["M9", 79.000, 48.300], ["M9", 79.000, 42.300], ["M9", 79.000, 36.300], ["M9", 73.000, 48.300], ["M9", 73.000, 42.300], ["M9", 73.000, 36.300], ["M9", 49.000, 78.300], ["M9", 49.000, 72.300], ["M9", 49.000, 66.300], ["M9", 43.000, 78.300], ["M9", 43.000, 72.300], ["M9", 43.000, 66.300], ["M9", 19.000, 108.300], ["M9", 19.000, 102.300], ["M9", 19.000, 96.300], ["M9", 13.000, 108.300], ["M9", 13.000, 102.300], ["M9", 13.000, 96.300], ["M9", 79.000, 108.300], ["M9", 79.000, 102.300], ["M9", 79.000, 96.300], ["M9", 73.000, 108.300], ["M9", 73.000, 102.300], ["M9", 73.000, 96.300], ["M9", 139.000, 108.300], ["M9", 139.000, 102.300], ["M9", 139.000, 96.300], ["M9", 133.000, 108.300], ["M9", 133.000, 102.300], ["M9", 133.000, 96.300], ["M9", 199.000, 108.300], ["M9", 199.000, 102.300], ["M9", 199.000, 96.300], ["M9", 193.000, 108.300], ["M9", 193.000, 102.300], ["M9", 193.000, 96.300], ["M9", 259.000, 108.300], ["M9", 259.000, 102.300], ["M9", 259.000, 96.300], ["M9", 253.000, 108.300], ["M9", 253.000, 102.300], ["M9", 253.000, 96.300], ["M9", 49.000, 138.300], ["M9", 49.000, 132.300], ["M9", 49.000, 126.300], ["M9", 43.000, 138.300], ["M9", 43.000, 132.300], ["M9", 43.000, 126.300], ["M9", 109.000, 138.300], ["M9", 109.000, 132.300], ["M9", 109.000, 126.300], ["M9", 103.000, 138.300], ["M9", 103.000, 132.300], ["M9", 103.000, 126.300], ["M9", 169.000, 138.300], ["M9", 169.000, 132.300], ["M9", 169.000, 126.300], ["M9", 163.000, 138.300], ["M9", 163.000, 132.300], ["M9", 163.000, 126.300], ["M9", 229.000, 138.300], ["M9", 229.000, 132.300], ["M9", 229.000, 126.300], ["M9", 223.000, 138.300], ["M9", 223.000, 132.300], ["M9", 223.000, 126.300], ["M9", 289.000, 138.300], ["M9", 289.000, 132.300], ["M9", 289.000, 126.300], ["M9", 283.000, 138.300], ["M9", 283.000, 132.300], ["M9", 283.000, 126.300], ["M9", 19.000, 168.300], ["M9", 19.000, 162.300], ["M9", 19.000, 156.300], ["M9", 13.000, 168.300], ["M9", 13.000, 162.300], ["M9", 13.000, 156.300], ["M9", 79.000, 168.300], ["M9", 79.000, 162.300], ["M9", 79.000, 156.300], ["M9", 73.000, 168.300], ["M9", 73.000, 162.300], ["M9", 73.000, 156.300], ["M9", 139.000, 168.300], ["M9", 139.000, 162.300], ["M9", 139.000, 156.300], ["M9", 133.000, 168.300], ["M9", 133.000, 162.300], ["M9", 133.000, 156.300], ["M9", 199.000, 168.300], ["M9", 199.000, 162.300], ["M9", 199.000, 156.300], ["M9", 193.000, 168.300], ["M9", 193.000, 162.300], ["M9", 193.000, 156.300], ["M9", 259.000, 168.300], ["M9", 259.000, 162.300], ["M9", 259.000, 156.300], ["M9", 253.000, 168.300], ["M9", 253.000, 162.300], ["M9", 253.000, 156.300], ["M9", 49.000, 198.300], ["M9", 49.000, 192.300], ["M9", 49.000, 186.300], ["M9", 43.000, 198.300], ["M9", 43.000, 192.300], ["M9", 43.000, 186.300], ["M9", 109.000, 198.300], ["M9", 109.000, 192.300], ["M9", 109.000, 186.300], ["M9", 103.000, 198.300], ["M9", 103.000, 192.300], ["M9", 103.000, 186.300], ["M9", 169.000, 198.300], ["M9", 169.000, 192.300], ["M9", 169.000, 186.300], ["M9", 163.000, 198.300], ["M9", 163.000, 192.300], ["M9", 163.000, 186.300], ["M9", 229.000, 198.300], ["M9", 229.000, 192.300], ["M9", 229.000, 186.300], ["M9", 223.000, 198.300], ["M9", 223.000, 192.300], ["M9", 223.000, 186.300], ["M9", 289.000, 198.300], ["M9", 289.000, 192.300], ["M9", 289.000, 186.300], ["M9", 283.000, 198.300], ["M9", 283.000, 192.300], ["M9", 283.000, 186.300]]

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
report = "build/signoff/lke_bank_lp/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow, which also chains the banks' scan inputs that the RTL ties low"

# The registers take only the bits that the register map defines
[[allow]]
what = "unread_input"
names = ["s_axi_wdata*", "s_axi_wstrb*"]
reason = "STATUS reads write data bit 1 and PARITY_INJECT bits 0 and 6 to 4, both in byte 0, so only wstrb[0] matters; the other bits of a write are ignored, as the register map states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

# Core scan chains in functional mode keep the 450 ps of the 1.1 GHz grade, 54% of clk, which leaves the
# top 383 ps from the west edge to each chain's first flop and from its last flop back
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

