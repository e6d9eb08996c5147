include = "signoff/prach_lane.limits.toml"
design = "build/v31/prach_lane.json"

[files]
synth = "build/v31/build/prach_lane/synth.v"
def = "build/v31/build/prach_lane/final.def"
gds = "build/v31/build/prach_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's spectrum buffer, for the bench in which the lane is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Each lane port is registered at its pin; the top's flop and the spine wire take 60% of the
# period (constraints/prach_lane.sdc, port budgets).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the lane's reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# GOALS OF RELEASE 3.1
# Release 3.0's: each lane at most 80 mW in this check, on release 2.0's workload and corner
# (release 2.0: 77.5 mW). The die's goal is the top's.
[[goal]]
figure = "power_mw"
max = 80.0
