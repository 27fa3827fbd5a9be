[[mode]]
name = "func"
sdc = ["constraints/salu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salu_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the top's program table, met only in the testbench that holds the bank
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# bank port budgets: issue and commit inputs 40% of the period outside, returns 35%
[[timing.port]]
name = ["iss_*", "cmt_*", "rst_n"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["rtn_*"]
modes = ["func"]
output_pct = [0, 35]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "only the top's reset synchronizers are bypassed in test mode; the bank keeps the pin so that both levels share one test port list"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0, 3.0]
output_ns = [0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
