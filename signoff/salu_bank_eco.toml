include = ["signoff/salu_bank.limits.toml", "signoff/salu_bank.common.toml"]
design = "designs/salu_bank_eco.json"

[files]
synth = "build/eco/salu_bank/synth.v"
def = "build/eco/salu_bank/final.def"
gds = "build/eco/salu_bank/final.gds"

# ECO 1 on release 1.2's routed bank, as make builds it
[frozen]
start = "build/salu_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 replaces the update logic whose registers the new operation changes, on release 1.2's routed bank"
