# lke_top_l6 repair constraints

source constraints/lke_top.func.sdc

# Hold the top's side of each bank output to its budget
# Timing repair sees a bank only through its view, and with a whole cycle in hand it leaves weak
# drivers on the wire from a bank output to a trunk clock gate, whose enable setup then grows with
# the slow slew. The top's side of such a path took up to 364 ps of the bank's 300 ps output budget.
# Paths through the bank outputs are given 320 ps less than the period, so that repair leaves the
# top's side below the budget. Sign-off and the views read the functional constraints alone.
set_max_delay 513 -through [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]
