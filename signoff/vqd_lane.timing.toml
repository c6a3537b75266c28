[[mode]]
name = "func"
sdc = ["constraints/vqd_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqd_lane.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# partition port budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
