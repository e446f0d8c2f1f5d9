# Area-recovered top level with the spine and eight banks
include = "signoff/lke_top_ar.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/lke_top_ar/synth.v"
def = "build/lke_top_ar/final.def"
gds = "build/lke_top_ar/final.gds"

# Bump feed points on the M9 straps, from the bump map that make lke_top_ar-ir writes
# Count the workload's power from the run's start, after the hold-off of the power-up reset that the
# bench waits out idle
[power]
from_ns = "run_start_ns"
sources.VDD = [["M9", 16.000, 15.300], ["M9", 16.000, 9.300], ["M9", 10.000, 15.300], ["M9", 10.000, 9.300], ["M9", 4.000, 15.300], ["M9", 4.000, 9.300], ["M9", 76.000, 15.300], ["M9", 76.000, 9.300], ["M9", 70.000, 15.300], ["M9", 70.000, 9.300], ["M9", 64.000, 15.300], ["M9", 64.000, 9.300], ["M9", 136.000, 15.300], ["M9", 136.000, 9.300], ["M9", 130.000, 15.300], ["M9", 130.000, 9.300], ["M9", 124.000, 15.300], ["M9", 124.000, 9.300], ["M9", 46.000, 45.300], ["M9", 46.000, 39.300], ["M9", 40.000, 45.300], ["M9", 40.000, 39.300], ["M9", 34.000, 45.300], ["M9", 34.000, 39.300], ["M9", 106.000, 45.300], ["M9", 106.000, 39.300], ["M9", 100.000, 45.300], ["M9", 100.000, 39.300], ["M9", 94.000, 45.300], ["M9", 94.000, 39.300], ["M9", 16.000, 75.300], ["M9", 16.000, 69.300], ["M9", 10.000, 75.300], ["M9", 10.000, 69.300], ["M9", 4.000, 75.300], ["M9", 4.000, 69.300], ["M9", 76.000, 75.300], ["M9", 76.000, 69.300], ["M9", 70.000, 75.300], ["M9", 70.000, 69.300], ["M9", 64.000, 75.300], ["M9", 64.000, 69.300], ["M9", 136.000, 75.300], ["M9", 136.000, 69.300], ["M9", 130.000, 75.300], ["M9", 130.000, 69.300], ["M9", 124.000, 75.300], ["M9", 124.000, 69.300], ["M9", 46.000, 105.300], ["M9", 46.000, 99.300], ["M9", 40.000, 105.300], ["M9", 40.000, 99.300], ["M9", 34.000, 105.300], ["M9", 34.000, 99.300], ["M9", 106.000, 105.300], ["M9", 106.000, 99.300], ["M9", 100.000, 105.300], ["M9", 100.000, 99.300], ["M9", 94.000, 105.300], ["M9", 94.000, 99.300], ["M9", 166.000, 105.300], ["M9", 166.000, 99.300], ["M9", 160.000, 105.300], ["M9", 160.000, 99.300], ["M9", 154.000, 105.300], ["M9", 154.000, 99.300], ["M9", 226.000, 105.300], ["M9", 226.000, 99.300], ["M9", 220.000, 105.300], ["M9", 220.000, 99.300], ["M9", 214.000, 105.300], ["M9", 214.000, 99.300], ["M9", 16.000, 135.300], ["M9", 16.000, 129.300], ["M9", 10.000, 135.300], ["M9", 10.000, 129.300], ["M9", 4.000, 135.300], ["M9", 4.000, 129.300], ["M9", 76.000, 135.300], ["M9", 76.000, 129.300], ["M9", 70.000, 135.300], ["M9", 70.000, 129.300], ["M9", 64.000, 135.300], ["M9", 64.000, 129.300], ["M9", 136.000, 135.300], ["M9", 136.000, 129.300], ["M9", 130.000, 135.300], ["M9", 130.000, 129.300], ["M9", 124.000, 135.300], ["M9", 124.000, 129.300], ["M9", 196.000, 135.300], ["M9", 196.000, 129.300], ["M9", 190.000, 135.300], ["M9", 190.000, 129.300], ["M9", 184.000, 135.300], ["M9", 184.000, 129.300], ["M9", 46.000, 165.300], ["M9", 46.000, 159.300], ["M9", 40.000, 165.300], ["M9", 40.000, 159.300], ["M9", 34.000, 165.300], ["M9", 34.000, 159.300], ["M9", 106.000, 165.300], ["M9", 106.000, 159.300], ["M9", 100.000, 165.300], ["M9", 100.000, 159.300], ["M9", 94.000, 165.300], ["M9", 94.000, 159.300], ["M9", 166.000, 165.300], ["M9", 166.000, 159.300], ["M9", 160.000, 165.300], ["M9", 160.000, 159.300], ["M9", 154.000, 165.300], ["M9", 154.000, 159.300], ["M9", 226.000, 165.300], ["M9", 226.000, 159.300], ["M9", 220.000, 165.300], ["M9", 220.000, 159.300], ["M9", 214.000, 165.300], ["M9", 214.000, 159.300], ["M9", 16.000, 195.300], ["M9", 16.000, 189.300], ["M9", 10.000, 195.300], ["M9", 10.000, 189.300], ["M9", 4.000, 195.300], ["M9", 4.000, 189.300], ["M9", 76.000, 195.300], ["M9", 76.000, 189.300], ["M9", 70.000, 195.300], ["M9", 70.000, 189.300], ["M9", 64.000, 195.300], ["M9", 64.000, 189.300], ["M9", 136.000, 195.300], ["M9", 136.000, 189.300], ["M9", 130.000, 195.300], ["M9", 130.000, 189.300], ["M9", 124.000, 195.300], ["M9", 124.000, 189.300], ["M9", 196.000, 195.300], ["M9", 196.000, 189.300], ["M9", 190.000, 195.300], ["M9", 190.000, 189.300], ["M9", 184.000, 195.300], ["M9", 184.000, 189.300]]
sources.VSS = [["M9", 43.000, 18.300], ["M9", 43.000, 12.300], ["M9", 43.000, 6.300], ["M9", 37.000, 18.300], ["M9", 37.000, 12.300], ["M9", 37.000, 6.300], ["M9", 103.000, 18.300], ["M9", 103.000, 12.300], ["M9", 103.000, 6.300], ["M9", 97.000, 18.300], ["M9", 97.000, 12.300], ["M9", 97.000, 6.300], ["M9", 13.000, 48.300], ["M9", 13.000, 42.300], ["M9", 13.000, 36.300], ["M9", 7.000, 48.300], ["M9", 7.000, 42.300], ["M9", 7.000, 36.300], ["M9", 73.000, 48.300], ["M9", 73.000, 42.300], ["M9", 73.000, 36.300], ["M9", 67.000, 48.300], ["M9", 67.000, 42.300], ["M9", 67.000, 36.300], ["M9", 133.000, 48.300], ["M9", 133.000, 42.300], ["M9", 133.000, 36.300], ["M9", 127.000, 48.300], ["M9", 127.000, 42.300], ["M9", 127.000, 36.300], ["M9", 43.000, 78.300], ["M9", 43.000, 72.300], ["M9", 43.000, 66.300], ["M9", 37.000, 78.300], ["M9", 37.000, 72.300], ["M9", 37.000, 66.300], ["M9", 103.000, 78.300], ["M9", 103.000, 72.300], ["M9", 103.000, 66.300], ["M9", 97.000, 78.300], ["M9", 97.000, 72.300], ["M9", 97.000, 66.300], ["M9", 13.000, 108.300], ["M9", 13.000, 102.300], ["M9", 13.000, 96.300], ["M9", 7.000, 108.300], ["M9", 7.000, 102.300], ["M9", 7.000, 96.300], ["M9", 73.000, 108.300], ["M9", 73.000, 102.300], ["M9", 73.000, 96.300], ["M9", 67.000, 108.300], ["M9", 67.000, 102.300], ["M9", 67.000, 96.300], ["M9", 133.000, 108.300], ["M9", 133.000, 102.300], ["M9", 133.000, 96.300], ["M9", 127.000, 108.300], ["M9", 127.000, 102.300], ["M9", 127.000, 96.300], ["M9", 193.000, 108.300], ["M9", 193.000, 102.300], ["M9", 193.000, 96.300], ["M9", 187.000, 108.300], ["M9", 187.000, 102.300], ["M9", 187.000, 96.300], ["M9", 43.000, 138.300], ["M9", 43.000, 132.300], ["M9", 43.000, 126.300], ["M9", 37.000, 138.300], ["M9", 37.000, 132.300], ["M9", 37.000, 126.300], ["M9", 103.000, 138.300], ["M9", 103.000, 132.300], ["M9", 103.000, 126.300], ["M9", 97.000, 138.300], ["M9", 97.000, 132.300], ["M9", 97.000, 126.300], ["M9", 163.000, 138.300], ["M9", 163.000, 132.300], ["M9", 163.000, 126.300], ["M9", 157.000, 138.300], ["M9", 157.000, 132.300], ["M9", 157.000, 126.300], ["M9", 223.000, 138.300], ["M9", 223.000, 132.300], ["M9", 223.000, 126.300], ["M9", 217.000, 138.300], ["M9", 217.000, 132.300], ["M9", 217.000, 126.300], ["M9", 13.000, 168.300], ["M9", 13.000, 162.300], ["M9", 13.000, 156.300], ["M9", 7.000, 168.300], ["M9", 7.000, 162.300], ["M9", 7.000, 156.300], ["M9", 73.000, 168.300], ["M9", 73.000, 162.300], ["M9", 73.000, 156.300], ["M9", 67.000, 168.300], ["M9", 67.000, 162.300], ["M9", 67.000, 156.300], ["M9", 133.000, 168.300], ["M9", 133.000, 162.300], ["M9", 133.000, 156.300], ["M9", 127.000, 168.300], ["M9", 127.000, 162.300], ["M9", 127.000, 156.300], ["M9", 193.000, 168.300], ["M9", 193.000, 162.300], ["M9", 193.000, 156.300], ["M9", 187.000, 168.300], ["M9", 187.000, 162.300], ["M9", 187.000, 156.300], ["M9", 43.000, 198.300], ["M9", 43.000, 192.300], ["M9", 43.000, 186.300], ["M9", 37.000, 198.300], ["M9", 37.000, 192.300], ["M9", 37.000, 186.300], ["M9", 103.000, 198.300], ["M9", 103.000, 192.300], ["M9", 103.000, 186.300], ["M9", 97.000, 198.300], ["M9", 97.000, 192.300], ["M9", 97.000, 186.300], ["M9", 163.000, 198.300], ["M9", 163.000, 192.300], ["M9", 163.000, 186.300], ["M9", 157.000, 198.300], ["M9", 157.000, 192.300], ["M9", 157.000, 186.300], ["M9", 223.000, 198.300], ["M9", 223.000, 192.300], ["M9", 223.000, 186.300], ["M9", 217.000, 198.300], ["M9", 217.000, 192.300], ["M9", 217.000, 186.300]]

[[mode]]
name = "func"
sdc = ["constraints/lke_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lke_top.shift.sdc"]

[[macro]]
name = "lke_bank"
lef = "build/lke_bank_ar/views/lke_bank.lef"
gds = "build/lke_bank_ar/final.gds"
lib = { slow = "build/lke_bank_ar/views/lke_bank_SS.lib", fast = "build/lke_bank_ar/views/lke_bank_FF.lib", typical = "build/lke_bank_ar/views/lke_bank_TT.lib" }
report = "build/signoff/lke_bank_ar/report.json"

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
names = ["s_axi_wdata[2]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the slave reads write data bits 0 (arm), 1 (parity bit clear), 3 (counter clear) and 6 to 4 (bank), all in byte 0, and wstrb[0]; the other bits of a write are ignored, as the register map states"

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


# Faults of the counter clear and the engine ID, made by scripts/fault-patches from the fault lists
# The RTL is the same module as the five-column top's, so these are the same patches and bench runs.
[[fault]]
patch = "tests/faults/clear_clear_late.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_clear_early.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_no_clear.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_peak_not_cleared.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_peak_cleared_early.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_accept_count_kept.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_parity_bit_cleared.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_clear_seen_stuck.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_pulse_from_second_cycle.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_data_bit_ignored.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_strobe_ignored.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_address_ignored.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/clear_axi_reset_lost.patch"
fails = "bench:run/test=clear"
release = true

[[fault]]
patch = "tests/faults/axi_id_bit_0_old.patch"
fails = "bench:run/test=axi"
release = true

[[fault]]
patch = "tests/faults/axi_id_bit_1_old.patch"
fails = "bench:run/test=axi"
release = true

# Bad inputs of the own checks of the area-recovered top
# As for release 3.1's top, each command reads the damaged file itself, writes to build/checks-fault, remakes
# a target with a built output (make -B) and takes the stage stamps as made (make -o). TOP_BUILD points the
# checks at this top and BANK_BUILD at its own bank, and the top's spare plan is its own entry lke_top_ar.
[[fault]]
name = "slvt_top_ar"
build = "tests/faults/damage slvt build/lke_top_ar/final.v"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar check-slvt-top"
says = "FAIL  lke_top:"
needs = ["build/lke_top_ar/final.v"]

[[fault]]
name = "cells_no_bank_ar"
build = "tests/faults/damage rename-master build/lke_top_ar/final.v lke_bank lke_bank_unknown"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar check-cells"
says = "holds no instance of lke_bank"
needs = ["build/lke_top_ar/final.v", "build/lke_bank_ar/final.v"]

[[fault]]
name = "flat_unknown_cell_ar"
build = "tests/faults/damage rename-master build/lke_top_ar/final.v INVx1_ASAP7_75t_R INVx1_UNKNOWN --count 1"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar -B -o build/lke_top_ar/final.done -o build/lke_bank_ar/final.done flat-netlist"
says = "INVx1_UNKNOWN is neither defined"
needs = ["build/lke_top_ar/final.v", "build/lke_bank_ar/final.v"]

[[fault]]
name = "scan_chain_cut_top_ar"
build = "tests/faults/damage cut-scan-out build/lke_top_ar/final.def 'scan_out[3]'"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar check-scan-chains"
says = "FAIL  17 chains run from scan_in to scan_out"
needs = ["build/lke_top_ar/final.def", "build/lke_bank_ar/final.def", "build/lke_bank_ar/views/lke_bank.lef"]

[[fault]]
name = "floorplan_chain_cut_top_ar"
build = "tests/faults/damage cut-scan-out build/lke_top_ar/place.def 'scan_out[3]'"
command = "make THREADS=3 -o build/lke_top_ar/place.done lke_top_ar-floorplan-check"
says = "FAIL  17 chains run from scan_in to scan_out"
needs = ["build/lke_top_ar/place.def", "build/lke_bank_ar/place.def", "build/lke_bank_ar/views/lke_bank.lef"]

# The bank in c4 is planned MY, and the damage turns it to R0.
[[fault]]
name = "floorplan_bank_turned_ar"
build = "tests/faults/damage turn-block build/lke_top_ar/place.def u_bank7"
command = "make THREADS=3 -o build/lke_top_ar/place.done lke_top_ar-floorplan-check"
says = "FAIL  u_bank7 is placed N, planned FN"
needs = ["build/lke_top_ar/place.def", "build/lke_bank_ar/place.def", "build/lke_bank_ar/views/lke_bank.lef"]

[[fault]]
name = "spare_moved_top_ar"
build = "tests/faults/damage move-spare build/lke_top_ar/spares.csv spare_00_inv_0"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar check-spares-top"
says = "FAIL  DEF: every spare and tie cell FIXED at its recorded place"
needs = ["build/lke_top_ar/final.def", "build/lke_top_ar/final.v", "build/lke_top_ar/spares.csv"]

[[fault]]
name = "pins_overlap_ar"
build = "tests/faults/damage move-pin build/lke_top_ar/final.def 'scan_out[3]' 'scan_out[4]'"
command = "make THREADS=3 -B -o build/lke_top_ar/final.done -o build/lke_bank_ar/final.done HANDOFF_TOP=build/lke_top_ar HANDOFF_BANK=build/lke_bank_ar HANDOFF=build/checks-fault/handoff-5.0 PIN_ORDER_DOC=build/checks-fault/pin_order-5.0.rst pin-order"
says = "FAIL  no two pins of lke_top overlap"
needs = ["build/lke_top_ar/final.def", "build/lke_bank_ar/final.def"]

[[fault]]
name = "gds_bank_turned_ar"
build = "tests/faults/damage turn-block build/lke_top_ar/final.def u_bank7"
command = "make THREADS=3 check-gds-blocks-layout LAYOUT_TOP=build/lke_top_ar LAYOUT_BANK=build/lke_bank_ar"
says = "FAIL  u_bank7:"
needs = ["build/lke_top_ar/final.def", "build/lke_top_ar/final.gds", "build/lke_bank_ar/final.gds"]

# The other bank's layout in place of this top's bank: the top's wiring misses the pins of the bank's
# outline that the damage brings in
[[fault]]
name = "bank_abstract_other_bank_ar"
build = "tests/faults/damage copy build/lke_bank/final.def build/lke_bank_ar/final.def"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar check-bank-abstract"
says = "FAIL  u_bank0: 0 of 92 connections land on the bank's pins"
needs = ["build/lke_top_ar/final.def", "build/lke_bank_ar/final.def", "build/lke_bank_ar/views/lke_bank.lef", "build/lke_bank/final.def"]

# A changed cell in this top's synthesized netlist, which must stay release 3.1's
[[fault]]
name = "netlist_changed_ar"
build = "tests/faults/damage rename-master build/lke_top_ar/synth.v INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R --count 1"
command = "make THREADS=3 -o build/lke_bank/synth.done -o build/lke_bank_ar/synth.done -o build/lke_top/synth.done -o build/lke_top_ar/synth.done check-same-netlists"
says = "FAIL  lke_top_ar/synth.v differs from lke_top/synth.v"
needs = ["build/lke_bank/synth.v", "build/lke_bank_ar/synth.v", "build/lke_top/synth.v", "build/lke_top_ar/synth.v"]

[[fault]]
name = "xcheck_bvalid_unreset"
build = "tests/faults/damage unreset rtl/lke_axi_slave.sv bvalid_q"
command = "make THREADS=3 CHECKS=build/checks-fault xcheck"
says = "FAIL  s_axi_bvalid unknown"

[[fault]]
name = "spare_master_unknown"
build = "tests/faults/damage plan-master flow/common/spares.json NAND3x1_ASAP7_75t_R NAND3x9_ASAP7_75t_R"
command = "make THREADS=3 CHECKS=build/checks-fault spare-reach"
says = "no cell NAND3x9_ASAP7_75t_R in the SS libraries"

[[fault]]
name = "fault_patches_stale"
build = "tests/faults/damage expect-survivor tests/faults/release_2_1.toml period_of_1024"
command = "scripts/fault-patches tests/faults/counter_clear.toml --run clear --check && scripts/fault-patches tests/faults/release_2_1.toml --run expiry --check && scripts/fault-patches tests/faults/release_2_1_id.toml --run axi --check"
says = "STALE, no longer in the list"

# Longer checks, and the checks of the hand-off, which need make handoff to have built release 5.0's
# hand-off in build/handoff-5.0 beside release 3.1's in build/handoff
# Flat timing runs without the sign-off report, so that it reads no file that the run is still writing.
[[fault]]
name = "scan_shift_cut_top_ar"
build = "tests/faults/damage cut-scan-in build/lke_top_ar/final.v"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar CHECKS=build/checks-fault/lke_top_ar scan-shift-top"
says = "the pattern does not arrive"
needs = ["build/lke_top_ar/final.v", "build/lke_bank_ar/final.v"]
release = true

[[fault]]
name = "clock_tree_parasitics_top_ar"
build = "tests/faults/damage drop-parasitics build/lke_top_ar/final.spef 'clknet_leaf_.*' --match"
command = "make THREADS=3 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar CHECKS=build/checks-fault/lke_top_ar check-clock-tree"
says = "loaded drivers without parasitics"
needs = ["build/lke_top_ar/final.v", "build/lke_top_ar/final.spef", "build/lke_bank_ar/final.v", "build/lke_bank_ar/final.spef"]
release = true

[[fault]]
name = "flat_timing_bank_sdc_ar"
build = "tests/faults/damage copy constraints/lke_top.func.sdc constraints/lke_bank.func.sdc"
command = "make THREADS=3 CHECK_SESSIONS=1 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar CHECKS=build/checks-fault/lke_top_ar TOP_SIGNOFF_REPORT= -B -o build/lke_top_ar/final.done -o build/lke_bank_ar/final.done flat-timing"
says = "derates no library cell"
needs = ["build/lke_top_ar/final.v", "build/lke_top_ar/final.spef", "build/lke_bank_ar/final.v", "build/lke_bank_ar/final.spef"]
release = true

[[fault]]
name = "budgets_tightened_ar"
build = "tests/faults/damage tighten-budgets constraints/lke_bank.func.sdc --delay 50"
command = "make THREADS=3 CHECK_SESSIONS=1 TOP_BUILD=build/lke_top_ar BANK_BUILD=build/lke_bank_ar CHECKS=build/checks-fault/lke_top_ar -B -o build/lke_top_ar/final.done -o build/lke_bank_ar/final.done check-budgets"
says = "beyond 50 ps"
needs = ["build/lke_top_ar/final.v", "build/lke_top_ar/final.spef", "build/lke_bank_ar/final.v", "build/lke_bank_ar/final.spef"]
release = true

[[fault]]
name = "clear_list_wrong"
build = "tests/faults/damage expect-survivor tests/faults/counter_clear.toml no_clear"
command = "make THREADS=3 FAULTS=build/checks-fault/faults faults"
says = "failed: no_clear caught"
release = true

[[fault]]
name = "views_corner_swapped_ar"
build = "tests/faults/damage copy build/handoff-5.0/lke_top/lke_top_SS.lib build/handoff-5.0/lke_top/lke_top_FF.lib"
command = "make THREADS=3 HANDOFF=build/handoff-5.0 HANDOFF_TOP=build/lke_top_ar HANDOFF_BANK=build/lke_bank_ar HANDOFF_WORK=build/checks-fault/handoff-work-5.0 -o build/handoff-5.0/lke_top/lke_top_SS.lib -o build/handoff-5.0/lke_top/lke_top_TT.lib -o build/handoff-5.0/lke_top/lke_top_FF.lib -o build/lke_top_ar/final.done -o build/lke_bank_ar/final.done check-views"
says = "beyond 5 ps"
needs = ["build/handoff-5.0/lke_top/lke_top_SS.lib", "build/handoff-5.0/lke_top/lke_top_TT.lib", "build/handoff-5.0/lke_top/lke_top_FF.lib",
         "build/lke_top_ar/final.v", "build/lke_top_ar/final.spef", "build/lke_bank_ar/final.v", "build/lke_bank_ar/final.spef"]
release = true

[[fault]]
name = "release_view_cut_ar"
build = "tests/faults/damage truncate build/handoff-5.0/lke_top/lke_top_SS.lib"
command = "scripts/compare-releases --top lke_top --corner SS --corner TT --corner FF --old 3.1=build/handoff --new 5.0=build/handoff-5.0 --output build/checks-fault/changes-5.0.lke_top.txt"
says = "lke_top_SS.lib: cannot read line"
needs = ["build/handoff-5.0/lke_top/lke_top.lef", "build/handoff-5.0/lke_top/lke_top_pins.csv",
         "build/handoff-5.0/lke_top/lke_top_SS.lib", "build/handoff-5.0/lke_top/lke_top_TT.lib", "build/handoff-5.0/lke_top/lke_top_FF.lib",
         "build/handoff/lke_top/lke_top.lef", "build/handoff/lke_top/lke_top_pins.csv",
         "build/handoff/lke_top/lke_top_SS.lib", "build/handoff/lke_top/lke_top_TT.lib", "build/handoff/lke_top/lke_top_FF.lib"]
release = true
