include = ["signoff/salu_bank.limits.toml", "signoff/salu_bank.common.toml"]
design = "designs/salu_bank_eco.json"

[files]
synth = "build/eco/salu_bank/synth.v"
def = "build/eco/salu_bank/final.def"
gds = "build/eco/salu_bank/final.gds"
