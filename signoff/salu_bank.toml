include = ["signoff/salu_bank.limits.toml", "signoff/salu_bank.common.toml"]
design = "designs/salu_bank.json"

[files]
synth = "build/salu_bank/synth.v"
def = "build/salu_bank/final.def"
gds = "build/salu_bank/final.gds"
