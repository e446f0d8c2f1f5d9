# Lock bank partition
include = "signoff/lke_bank_lp.limits.toml"
design = "designs/lke_bank.json"

[files]
synth = "build/lke_bank/synth.v"
def = "build/lke_bank/final.def"
gds = "build/lke_bank/final.gds"

# Count the workload's power from the run's start, after the hold-off of the power-up reset that the
# bench waits out idle
[power]
from_ns = "run_start_ns"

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
# The top's share is a register and wire, which do not scale with the clock, so the functional ports keep
# 300 ps (36% of clk) and the bank takes the shorter period. The scan ports keep what the top's chains
# need in shift mode.
[[timing.port]]
name = ["clk", "req_*", "rst_n", "inject_parity", "inject_generation", "scan_en", "rsp_*", "dfr_*", "inject_taken", "init_done"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Faults of the longer expiry, made by scripts/fault-patches from the fault list
# The patch of prescale_top_bit_unreset is left out: sign-off's bench simulates in two states, where the
# unreset bit starts at 0 or 1 and only moves the period's phase, so only make faults, in four states, catches it.
[[fault]]
patch = "tests/faults/expiry_period_of_1024.patch"
fails = "bench:run/test=expiry"
release = true

[[fault]]
patch = "tests/faults/expiry_period_short_in_one_half.patch"
fails = "bench:run/test=expiry"
release = true

[[fault]]
patch = "tests/faults/expiry_period_of_4096.patch"
fails = "bench:run/test=expiry"
release = true

# Bad inputs of the own checks of the bank
# A copy holds whatever the build folder holds, so each command must read the damaged file itself. The checks
# write to build/checks-fault, which no real run uses, and stage stamps are taken as made (make -o), because the
# copy would otherwise lay the bank out again. The SLVT and spare checks run on the bank alone, so that
# the top's layout is neither needed nor judged here.
[[fault]]
name = "slvt_bank"
build = "tests/faults/damage slvt build/lke_bank/final.v"
command = "make THREADS=3 check-slvt-bank"
says = "FAIL  lke_bank:"
needs = ["build/lke_bank/final.v"]

[[fault]]
name = "scan_shift_cut_bank"
build = "tests/faults/damage cut-scan-in build/lke_bank/final.v"
command = "make THREADS=3 CHECKS=build/checks-fault scan-shift-bank"
says = "the pattern does not arrive"
needs = ["build/lke_bank/final.v"]

[[fault]]
name = "floorplan_chain_cut_bank"
build = "tests/faults/damage cut-scan-out build/lke_bank/place.def 'scan_out[3]'"
command = "make THREADS=3 -o build/lke_bank/place.done lke_bank-check"
says = "FAIL  4 chains run from scan_in to scan_out"
needs = ["build/lke_bank/place.def"]

[[fault]]
name = "sram_gate_undersized_bank"
build = "tests/faults/damage rename-master build/lke_bank/final.v ICGx4_ASAP7_75t_R ICGx1_ASAP7_75t_R --count 1"
command = "make THREADS=3 check-sram-gates"
says = "SRAM clock pins without a clock gate of their own of x4 or more"
needs = ["build/lke_bank/final.v"]

[[fault]]
name = "spare_moved_bank"
build = "tests/faults/damage move-spare build/lke_bank/spares.csv spare_00_inv_0"
command = "make THREADS=3 check-spares-bank"
says = "FAIL  DEF: every spare and tie cell FIXED at its recorded place"
needs = ["build/lke_bank/final.def", "build/lke_bank/final.v", "build/lke_bank/spares.csv"]

[[fault]]
name = "clock_tree_parasitics_bank"
build = "tests/faults/damage drop-parasitics build/lke_bank/final.spef 'clknet_leaf_.*' --match"
command = "make THREADS=3 CHECKS=build/checks-fault check-clock-tree-bank"
says = "loaded drivers without parasitics"
needs = ["build/lke_bank/final.v", "build/lke_bank/final.spef"]
