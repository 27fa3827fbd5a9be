include = ["signoff/salu.limits.toml", "signoff/salu.bumps.toml", "signoff/salu.common.toml"]
design = "designs/salu_eco.json"
patience = 3

# the control clock is divided from the core clock's source outside the unit
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/salu/synth.v"
def = "build/eco/salu/final.def"
gds = "build/eco/salu/final.gds"

[[macro]]
name = "salu_bank"
lef = "build/eco/salu_bank/views/salu_bank.lef"
gds = "build/eco/salu_bank/final.gds"
lib = { slow = "build/eco/salu_bank/views/salu_bank_slow.lib", typical = "build/eco/salu_bank/views/salu_bank_typical.lib", fast = "build/eco/salu_bank/views/salu_bank_fast.lib" }
report = "build/signoff/salu_bank_eco/report.json"

# the top of release 1.2 as make builds it, signed off again on the ECO bank
[frozen]
start = "build/salu/final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "ECO 1 changes only the banks' logic; the top's netlist, placement and wiring stay release 1.2's"
