include = "signoff/shorebird_prach.limits.toml"
design = "designs/shorebird_prach.json"

[files]
synth = "build/shorebird_prach/synth.v"
def = "build/shorebird_prach/final.def"
gds = "build/shorebird_prach/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shorebird_prach.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shorebird_prach.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "prach_lane"
lef = "build/prach_lane/views/prach_lane.lef"
gds = "build/prach_lane/final.gds"
lib = { slow = "build/prach_lane/views/prach_lane_slow.lib", typical = "build/prach_lane/views/prach_lane_typ.lib", fast = "build/prach_lane/views/prach_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# The die is about 10 mm2; the extra rules run on one core for over an hour at that size.
[decks]
extra_rules = false
