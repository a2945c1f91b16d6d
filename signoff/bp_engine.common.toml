[[mode]]
name = "func"
sdc = ["constraints/bp_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bp_engine.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.143]
output_ns = [0.0, 0.143]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan cells after the floorplan and stitched into four chains by location after global placement; the RTL ties the scan outputs low and leaves the scan inputs unread"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the clock multiplexers at the top only; the engine's clock gates take scan_en on their test enable"
