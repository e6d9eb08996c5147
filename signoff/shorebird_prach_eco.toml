include = "signoff/shorebird_prach.limits.toml"
design = "build/eco/shorebird_prach.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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
lib = { slow = "build/prach_lane/views_lef/prach_lane_slow.lib", typical = "build/prach_lane/views_lef/prach_lane_typ.lib", fast = "build/prach_lane/views_lef/prach_lane_fast.lib" }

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

# The die is about 10 mm2; the extra rules run on one core for over an hour at that size.
[decks]
extra_rules = false

# GOALS OF THE ECO
# The hold of spec_ready after an early marker, from the framing run, against the interface
# document's bound (section Spectrum stream): one spectrum's time and 16 cycles, and in 8-root
# mode the second pass still owed to the spectrum before the marker.
[[goal]]
figure = "bench_short_occasion_hold_4root_cycles"
max = 1040

[[goal]]
figure = "bench_short_occasion_hold_8root_cycles"
max = 3088

# The cells that the patch copies in (402 at the first ECO) and a margin for repair buffers.
[[goal]]
figure = "cells_added"
max = 500

# FROZEN LAYOUT
# A functional ECO on the released top's final layout (flow/lib/run_eco.tcl).
[frozen]
start = "build/shorebird_prach/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2"]
reason = "the ECO keeps the released top's ports, pins, outline, placement, clock tree and supply straps"
# ECO EXCEPTIONS: written by flow/lib/eco_except.py from build/eco/removed.txt and build/eco/cones.txt
except = [
  # registers that the patched RTL adds, each a new sink of the clock tree
  "u_ingress.cut_index[0]$_DFFE_PP0P_",
  "u_ingress.cut_index[1]$_DFFE_PP0P_",
  "u_ingress.cut_index[2]$_DFFE_PP0P_",
  "u_ingress.cut_index[3]$_DFFE_PP0P_",
  "u_ingress.cut_index[4]$_DFFE_PP0P_",
  "u_ingress.cutting$_DFFE_PP0P_",
  "u_ingress.occasion_cut$_DFF_PP0_",
  "u_pass.cut_final$_DFFE_PP0P_",
  "u_pass.desc_final[0]$_DFFE_PP0P_",
  "u_pass.desc_final[1]$_DFFE_PP0P_",
  "u_pass.desc_zero[0]$_DFFE_PP0P_",
  "u_pass.desc_zero[1]$_DFFE_PP0P_",
  "u_pass.g_desc[0].index[0]$_DFF_P_",
  "u_pass.g_desc[0].index[1]$_DFF_P_",
  "u_pass.g_desc[0].index[2]$_DFF_P_",
  "u_pass.g_desc[0].index[3]$_DFF_P_",
  "u_pass.g_desc[0].index[4]$_DFF_P_",
  "u_pass.g_desc[1].index[0]$_DFF_P_",
  "u_pass.g_desc[1].index[1]$_DFF_P_",
  "u_pass.g_desc[1].index[2]$_DFF_P_",
  "u_pass.g_desc[1].index[3]$_DFF_P_",
  "u_pass.g_desc[1].index[4]$_DFF_P_",
  "u_pass.occasion_final[0]$_DFFE_PP0P_",
  "u_pass.occasion_final[1]$_DFFE_PP0P_",
  "u_pass.occasion_final[2]$_DFFE_PP0P_",
  "u_pass.occasion_final[3]$_DFFE_PP0P_",
  "u_pass.occasion_final[4]$_DFFE_PP0P_",
  # cells whose loads the patch took away, removed with the dead logic
  "_16759_",
  "_16760_",
  "_16761_",
  "_16769_",
  "_16770_",
  "_16771_",
  "_16772_",
  "_18354_",
  "_23170_",
  "_23171_",
  "_23172_",
  "_23173_",
  "_23174_",
  "_23175_",
  "_23188_",
  "_23189_",
  "_23517_",
  "_23518_",
  "_23547_",
  "_23548_",
  "_23549_",
  "_23550_",
  "_23551_",
  "_23552_",
  "_23553_",
  "_23554_",
  "_23555_",
  "_23556_",
  "_23557_",
  "_23558_",
  "_23559_",
  "_23774_",
  "_23775_",
  "_23776_",
  "_24341_",
  "_24342_",
  "_24343_",
  "_24344_",
  "_24345_",
  "_24346_",
  "_24347_",
  "_24348_",
  "_24349_",
  "_24350_",
  "_24351_",
  "_24352_",
  "_24353_",
  "_24354_",
  "_24355_",
  "_24356_",
  "_24357_",
  "_24358_",
  "_24359_",
  "_24360_",
  "_24361_",
  "_24362_",
  "_24363_",
  "_24364_",
  "_24569_",
  "_24570_",
  "_24571_",
  "_24572_",
  "_24573_",
  "_24574_",
  "_24575_",
  "_24576_",
  "_24577_",
  "_24578_",
  "_24579_",
  "_24580_",
  "_24581_",
  "_24589_",
  "_24590_",
  "_24591_",
  "_24592_",
  "_24593_",
  "_24594_",
  "_24611_",
  "_24612_",
  "_24613_",
  "_24614_",
  "_24615_",
  "_24616_",
  "_26990_",
  "_26991_",
  "_26992_",
  "_27030_",
  "_27049_",
  "_27069_",
  "_27070_",
  "_27071_",
  "_27072_",
  "fanout7917",
  "rebuffer4242",
  "rebuffer4243",
  "rebuffer4244",
  "rebuffer4252",
  "rebuffer4543",
  "rebuffer7413",
  "rebuffer8771",
]
# END OF ECO EXCEPTIONS
