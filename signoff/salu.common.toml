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

# every register of the control port is a whole 32-bit word
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 select a byte within a 32-bit word; every register is a whole word, byte lanes are chosen by wstrb, and the interface specification says these bits are ignored"

# both resets are asserted asynchronously at the ports and released through
# two flops without asynchronous clear each; in test mode test_mode bypasses
# those flops and the tester drives the resets with the clocks stopped
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.first_stage"]
modes = ["func"]
reason = "core reset: two-flop synchronizer on clk, then the equal-depth reset pipeline to the top and the banks"

# Past the synchronizer, the raw rst_n reaches the reset pipeline and the
# control port's core-side registers only through the test-mode bypass
# gate (test_mode ? rst_n : second stage), which test_mode = 0 closes in
# functional mode. The entry names exactly the registers behind that gate:
# the first stage of the top's reset pipeline and of each bank's, and the
# control port's registers that read the core-in-reset status.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_control.core_stage[0]", "u_reset_control.bank_stage[0]", "u_reset_control.bank_stage[1]",
  "u_reset_control.bank_stage[2]", "u_reset_control.bank_stage[3]", "u_control_port.state",
  "u_control_port.taken_in_reset", "u_control_port.s_axi_bvalid", "u_control_port.s_axi_bresp",
  "u_control_port.command_toggle", "u_control_port.command_program", "u_control_port.command_access",
  "u_control_port.command_access_write", "u_control_port.s_axi_rdata[0]", "u_control_port.s_axi_rdata[1]",
  "u_control_port.s_axi_rdata[2]"]
modes = ["func"]
reason = "reaches the reset pipeline and the control port only through the test-mode bypass gate of the core synchronizer, closed by test_mode = 0 in functional mode"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset_control.u_axi_sync.first_stage"]
modes = ["func"]
reason = "control reset: two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "with test_mode high the synchronizers are bypassed and the tester changes the resets only with the clocks stopped"
