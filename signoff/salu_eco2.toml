include = ["signoff/salu.limits.toml", "signoff/salu.bumps.toml", "signoff/salu.common.toml", "signoff/salu_eco2.except.toml"]
design = "designs/salu_eco2.json"
patience = 3

# the control clock is divided from the core clock's source outside the unit
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco2/salu/synth.v"
def = "build/eco2/salu/final.def"
gds = "build/eco2/salu/final.gds"

# release 1.3's bank, ECO 1
[[macro]]
name = "salu_bank"
lef = "build/eco/salu_bank/views/salu_bank.lef"
gds = "build/eco/salu_bank/final.gds"
lib = { slow = "build/eco/salu_bank/views/salu_bank_slow.lib", typical = "build/eco/salu_bank/views/salu_bank_typical.lib", fast = "build/eco/salu_bank/views/salu_bank_fast.lib" }
report = "build/signoff/salu_bank_eco/report.json"

# ECO 2 on release 1.3's routed top, as make builds it
[frozen]
start = "build/eco/salu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "ECO 2 replaces the control port logic whose registers the handshake test changes, on release 1.3's routed top; the cells under except were removed; signal routing stays on M1 to M7, so the power grid above it is unchanged"

# Goals from the patch's size at synthesis, P = 5 gates of the patched
# netlist that the update brings in, by the rules of ECO 1: each may bring
# up to three more cells (buffer groups on a broadcast enable, repair and
# hold buffers), 4 P added; the removed cone is no larger than the new
# one, P removed; up to one in two of that many start cells may be sized
# up and shifted to fit, P / 2 moved; each new gate may touch up to
# fifteen nets, 15 P rerouted.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 75
