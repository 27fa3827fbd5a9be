include = ["signoff/salu.limits.toml", "signoff/salu.bumps.toml", "signoff/salu.common.toml"]
design = "designs/salu_eco.json"
patience = 3

# the control clock is divided from the core clock's source outside the unit
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/salu/synth.v"
def = "build/salu/final.def"
gds = "build/eco/salu/final.gds"

[[macro]]
name = "salu_bank"
lef = "build/eco/salu_bank/views/salu_bank.lef"
gds = "build/eco/salu_bank/final.gds"
lib = { slow = "build/eco/salu_bank/views/salu_bank_slow.lib", typical = "build/eco/salu_bank/views/salu_bank_typical.lib", fast = "build/eco/salu_bank/views/salu_bank_fast.lib" }
report = "build/signoff/salu_bank_eco/report.json"
