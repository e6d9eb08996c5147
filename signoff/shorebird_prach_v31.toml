include = "signoff/shorebird_prach.limits.toml"
design = "build/v31/shorebird_prach.json"

[files]
synth = "build/v31/build/shorebird_prach/synth.v"
def = "build/v31/build/shorebird_prach/final.def"
gds = "build/v31/build/shorebird_prach/final.gds"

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
name = "RM_IHPSG13_2P_64x32_c2"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "prach_lane"
lef = "build/v31/build/prach_lane/views/prach_lane.lef"
gds = "build/v31/build/prach_lane/final.gds"
report = "build/signoff/prach_lane_v31/report.json"                 # the lane's whole run
lib = { slow = "build/v31/build/prach_lane/views_lef/prach_lane_slow.lib", typical = "build/v31/build/prach_lane/views_lef/prach_lane_typ.lib", fast = "build/v31/build/prach_lane/views_lef/prach_lane_fast.lib" }

# Each lane releases core_rst_n through its own reset synchronizer, which the lane's sign-off
# judges (prach_lane, check crossings); at the top the port runs straight to the lanes' pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane0.core_rst_n", "u_lane1.core_rst_n", "u_lane2.core_rst_n", "u_lane3.core_rst_n"]
modes = ["func"]
reason = "released by the reset synchronizer inside each lane, judged by the lane's own sign-off"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cdc.acknowledge", "u_link.u_cdc.need", "u_link.u_cdc.request", "u_link.u_status_cdc.acknowledge", "u_link.u_status_cdc.request"]
reason = "request, acknowledge and need bits of the two four-phase handshakes, each through a two-flop synchronizer (rtl/cfg_cdc.sv, rtl/cfg_status_cdc.sv)"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_ring.held"]
to = ["u_link.u_cdc.cfg_bytes"]
reason = "the ring holds the configuration word from request to acknowledge; the core loads it only under take, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_status_cdc.hold"]
to = ["u_link.u_status_cdc.status_ring"]
reason = "the core holds the status word from request to acknowledge; the ring loads it only under take, which follows the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch where a chain passes from core_clk flops to ring_clk flops; it passes data only while shifting"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# The extra rules run on one core for about an hour at this size: make drc-extra runs them in parts.
[decks]
extra_rules = false

# GOALS OF RELEASE 3.1
# Release 3.0's: the block at most 340 mW in this check (release 2.0: 332.2 mW), and the die from
# the smallest outlines that 66% gives for release 3.0's lane and spine (doc/plan.rst, section
# Release 3.0 derivative). The specification's 7 mm2 stays in the limits.
[[goal]]
figure = "power_mw"
max = 340.0

[[goal]]
figure = "die_area_um2"
max = 8500000

# Report latency and the hold of spec_ready, as in release 1.2 (doc/interface.rst, sections
# Report latency and Spectrum stream), since the function does not change.
[[goal]]
figure = "bench_paused_report_latency_4root_cycles"
max = 2636

[[goal]]
figure = "bench_paused_report_latency_8root_cycles"
max = 5086

[[goal]]
figure = "bench_paused_report_latency_4root_marker_cycles"
max = 4702

[[goal]]
figure = "bench_paused_report_latency_8root_marker_cycles"
max = 6110

[[goal]]
figure = "bench_short_occasion_hold_4root_cycles"
max = 1040

[[goal]]
figure = "bench_short_occasion_hold_8root_cycles"
max = 3088
