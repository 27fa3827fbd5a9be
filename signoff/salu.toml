include = ["signoff/salu.limits.toml", "signoff/salu.bumps.toml", "signoff/salu.common.toml"]
design = "design.json"
patience = 3

# the control clock is divided from the core clock's source outside the unit
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/salu/synth.v"
def = "build/salu/final.def"
gds = "build/salu/final.gds"

[[macro]]
name = "salu_bank"
lef = "build/salu_bank/views/salu_bank.lef"
gds = "build/salu_bank/final.gds"
lib = { slow = "build/salu_bank/views/salu_bank_slow.lib", typical = "build/salu_bank/views/salu_bank_typical.lib", fast = "build/salu_bank/views/salu_bank_fast.lib" }
