include = ["signoff/salu_bank.limits.toml", "signoff/salu_bank.common.toml", "signoff/salu_bank_eco.except.toml"]
design = "designs/salu_bank_eco.json"

[files]
synth = "build/eco/salu_bank/synth.v"
def = "build/eco/salu_bank/final.def"
gds = "build/eco/salu_bank/final.gds"

# ECO 1 on release 1.2's routed bank, as make builds it
[frozen]
start = "build/salu_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 replaces the update logic whose registers the new operation changes, on release 1.2's routed bank; the cells under except were removed, or resized by the ECO's repair and moved to fit"

# Goals from the patch's size at synthesis, P = 930 gates of the patched
# netlist that the update brings in. Each may bring up to three more cells
# (buffers on the broadcast selects, repair buffers, hold buffers in place
# of those on the removed cone): 4 P added. The removed cone is no larger
# than the new one: P removed. Up to one in two of that many start cells
# may be sized up and shifted to fit: P / 2 moved. Each new gate may touch
# up to fifteen nets with its fan-in, fan-out and repair: 15 P rerouted.
[[goal]]
figure = "cells_added"
max = 3720

[[goal]]
figure = "cells_removed"
max = 930

[[goal]]
figure = "cells_moved"
max = 465

[[goal]]
figure = "nets_rerouted"
max = 13950
