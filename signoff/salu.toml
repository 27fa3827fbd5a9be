include = ["signoff/salu.limits.toml", "signoff/salu.bumps.toml"]
design = "design.json"
patience = 3

# the control clock is divided from the core clock's source outside the unit
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/salu/synth.v"
def = "build/salu/final.def"
gds = "build/salu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/salu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "salu_bank"
lef = "build/salu_bank/views/salu_bank.lef"
gds = "build/salu_bank/final.gds"
lib = { slow = "build/salu_bank/views/salu_bank_slow.lib", typical = "build/salu_bank/views/salu_bank_typical.lib", fast = "build/salu_bank/views/salu_bank_fast.lib" }

# the same abutting match logic receives the credit
[[timing.port]]
name = ["req_credit"]
modes = ["func"]
output_ns = [0, 0.300]

# scan ports take 30% of the shift period, and keep it in func, where their
# paths are false
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0, 3.0]
output_ns = [0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0, 3.0]
output_ns = [0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
