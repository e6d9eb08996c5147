include = "signoff/shorebird_prach.limits.toml"
design = "build/eco2/shorebird_prach.json"

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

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
# Report latency after an occasion's last beat when the source then pauses, from the gaps and
# eightroot runs, against the interface document's bounds (section Report latency), whose 4-root
# bound after a normal end is within the specification's 2,800 cycles.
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

# The hold of spec_ready after an early marker, from the framing run, against the interface
# document's bound (section Spectrum stream), unchanged from release 1.1.
[[goal]]
figure = "bench_short_occasion_hold_4root_cycles"
max = 1040

[[goal]]
figure = "bench_short_occasion_hold_8root_cycles"
max = 3088

# The cells that the patch copies in (919) and a margin for the repair of its cones and of
# the new scan paths (760 at this ECO's run, in two rounds).
[[goal]]
figure = "cells_added"
max = 1700

# FROZEN LAYOUT
# A functional ECO on release 1.1's final layout (flow/lib/run_eco.tcl with the scan step).
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2"]
reason = "the ECO keeps release 1.1's ports, pins, outline, placement, clock tree and supply straps"
# ECO EXCEPTIONS: written by flow/lib/eco_except.py from build/eco2/removed.txt and build/eco2/cones.txt
except = [
  # registers that the patched RTL adds, each a new sink of the clock tree
  "u_buffer.command_guard$_DFFE_PP0P_",
  "u_buffer.command_long$_DFFE_PP0P_",
  "u_buffer.guard$_DFFE_PP0P_",
  "u_buffer.long_wait$_DFFE_PP0P_",
  "u_buffer.stall_count[0]$_DFFE_PP0P_",
  "u_buffer.stall_count[1]$_DFFE_PP0P_",
  "u_buffer.stall_count[2]$_DFFE_PP0P_",
  "u_buffer.stall_count[3]$_DFFE_PP0P_",
  "u_buffer.stall_count[4]$_DFFE_PP0P_",
  "u_buffer.stall_count[5]$_DFFE_PP0P_",
  "u_buffer.stall_count[6]$_DFFE_PP0P_",
  "u_buffer.stall_count[7]$_DFFE_PP0P_",
  "u_buffer.stall_count[8]$_DFFE_PP0P_",
  "u_buffer.stall_count[9]$_DFFE_PP0P_",
  "u_pass.follow$_DFFE_PP0P_",
  "u_pass.last_tag[6]$_DFF_P_",
  "u_pass.record_skip[0]$_DFFE_PP0P_",
  "u_pass.record_skip[1]$_DFFE_PP0P_",
  "u_pass.record_skip[2]$_DFFE_PP0P_",
  "u_pass.repeat_pending$_DFFE_PP0P_",
  "u_pass.wait_count[0]$_DFFE_PP0P_",
  "u_pass.wait_count[1]$_DFFE_PP0P_",
  "u_pass.wait_count[2]$_DFFE_PP0P_",
  "u_pass.wait_count[3]$_DFFE_PP0P_",
  "u_pass.wait_count[4]$_DFFE_PP0P_",
  "u_pass.wait_count[5]$_DFFE_PP0P_",
  "u_pass.wait_count[6]$_DFFE_PP0P_",
  "u_pass.wait_count[7]$_DFFE_PP0P_",
  "u_pass.wait_count[8]$_DFFE_PP0P_",
  "u_picker.skipped$_DFFE_PP0P_",
  # flops of the start layout swapped for scan twins, stitched into a chain and moved
  "u_ingress.cut_index[0]$_DFFE_PP0P_",
  "u_ingress.cut_index[2]$_DFFE_PP0P_",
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
  "u_pass.occasion_final[1]$_DFFE_PP0P_",
  "u_pass.occasion_final[2]$_DFFE_PP0P_",
  "u_pass.occasion_final[4]$_DFFE_PP0P_",
  # clock leaf buffers that the new registers joined, sized up and legalised
  "clkbuf_leaf_127_clock_trunk",
  "clkbuf_leaf_135_clock_trunk",
  "clkbuf_leaf_136_clock_trunk",
  "clkbuf_leaf_198_clock_trunk",
  "clkbuf_leaf_29_clock_trunk",
  # cells whose loads the patch took away, removed with the dead logic
  "_15437_",
  "_16316_",
  "_16319_",
  "_16320_",
  "_16322_",
  "_16323_",
  "_16325_",
  "_16326_",
  "_16327_",
  "_16328_",
  "_16330_",
  "_16338_",
  "_16352_",
  "_16354_",
  "_16358_",
  "_16359_",
  "_16360_",
  "_16681_",
  "_16683_",
  "_16684_",
  "_16685_",
  "_16686_",
  "_16687_",
  "_16741_",
  "_16742_",
  "_16762_",
  "_16763_",
  "_16764_",
  "_16765_",
  "_16766_",
  "_16767_",
  "_16797_",
  "_16798_",
  "_16799_",
  "_18091_",
  "_18092_",
  "_18094_",
  "_18095_",
  "_18096_",
  "_18097_",
  "_18098_",
  "_18099_",
  "_18100_",
  "_18101_",
  "_18102_",
  "_18103_",
  "_18104_",
  "_18105_",
  "_18106_",
  "_18107_",
  "_20132_",
  "_20133_",
  "_21425_",
  "_21426_",
  "_21427_",
  "_21428_",
  "_21429_",
  "_21430_",
  "_21431_",
  "_22432_",
  "_22433_",
  "_22434_",
  "_22435_",
  "_22436_",
  "_22437_",
  "_22438_",
  "_22439_",
  "_22440_",
  "_22441_",
  "_22442_",
  "_22443_",
  "_22444_",
  "_22445_",
  "_22446_",
  "_22447_",
  "_22451_",
  "_22452_",
  "_22453_",
  "_22454_",
  "_22455_",
  "_22456_",
  "_22457_",
  "_22459_",
  "_22460_",
  "_22461_",
  "_22462_",
  "_22463_",
  "_22464_",
  "_22465_",
  "_22466_",
  "_22467_",
  "_22468_",
  "_22469_",
  "_22470_",
  "_22471_",
  "_23425_",
  "_23426_",
  "_23429_",
  "_23430_",
  "_23431_",
  "_23432_",
  "_23435_",
  "_23436_",
  "_23438_",
  "_23439_",
  "_23440_",
  "_23441_",
  "_23442_",
  "_23443_",
  "_23445_",
  "_23446_",
  "_23448_",
  "_23449_",
  "_23451_",
  "_23452_",
  "_23453_",
  "_23454_",
  "_23455_",
  "_23456_",
  "_23458_",
  "_23459_",
  "_23460_",
  "_23461_",
  "_23462_",
  "_23463_",
  "_23464_",
  "_23465_",
  "_23466_",
  "_23467_",
  "_23469_",
  "_23470_",
  "_23471_",
  "_23472_",
  "_23473_",
  "_23474_",
  "_23475_",
  "_23476_",
  "_23477_",
  "_23479_",
  "_23480_",
  "_23481_",
  "_23482_",
  "_23483_",
  "_23484_",
  "_23485_",
  "_23486_",
  "_23487_",
  "_23488_",
  "_23489_",
  "_23490_",
  "_23491_",
  "_23492_",
  "_23493_",
  "_23494_",
  "_23495_",
  "_23496_",
  "_23497_",
  "_23498_",
  "_23499_",
  "_23500_",
  "_23501_",
  "_23502_",
  "_23503_",
  "_23504_",
  "_23505_",
  "_23506_",
  "_23507_",
  "_23508_",
  "_23509_",
  "_23510_",
  "_23511_",
  "_23512_",
  "_23513_",
  "_23514_",
  "_23515_",
  "_23516_",
  "_23522_",
  "_23523_",
  "_23526_",
  "_23527_",
  "_23530_",
  "_23531_",
  "_23534_",
  "_23535_",
  "_23538_",
  "_23539_",
  "_23542_",
  "_23543_",
  "_23544_",
  "_23545_",
  "_23546_",
  "_23560_",
  "_23561_",
  "_23562_",
  "_23563_",
  "_23564_",
  "_23565_",
  "_23566_",
  "_23567_",
  "_23568_",
  "_23569_",
  "_23570_",
  "_23571_",
  "_23572_",
  "_23573_",
  "_23726_",
  "_23965_",
  "_23966_",
  "_23967_",
  "_23968_",
  "_23969_",
  "_23970_",
  "_23971_",
  "_23972_",
  "_23973_",
  "_23974_",
  "_23975_",
  "_24305_",
  "_24306_",
  "_24307_",
  "_24308_",
  "_24309_",
  "_24310_",
  "_24311_",
  "_24312_",
  "_24313_",
  "_24314_",
  "_24315_",
  "_24316_",
  "_24317_",
  "_24318_",
  "_24319_",
  "_24320_",
  "_24321_",
  "_24322_",
  "_24323_",
  "_24324_",
  "_24325_",
  "_24326_",
  "_24327_",
  "_24328_",
  "_24329_",
  "_24330_",
  "_24387_",
  "_24388_",
  "_24389_",
  "_24390_",
  "_24438_",
  "_24439_",
  "_24441_",
  "_24442_",
  "_24503_",
  "_24504_",
  "_24505_",
  "_24506_",
  "_24507_",
  "_24508_",
  "_24509_",
  "_24510_",
  "_24511_",
  "_24512_",
  "_24582_",
  "_24583_",
  "_24617_",
  "_24618_",
  "_24619_",
  "_24620_",
  "_24621_",
  "_24651_",
  "_24656_",
  "_24657_",
  "_24658_",
  "_24659_",
  "_24660_",
  "_24661_",
  "_24662_",
  "_24663_",
  "_24664_",
  "_24665_",
  "_24666_",
  "_24667_",
  "_24668_",
  "_24669_",
  "_24670_",
  "_24671_",
  "_24672_",
  "_24673_",
  "_24674_",
  "_24675_",
  "_24676_",
  "_24677_",
  "_24678_",
  "_24679_",
  "_26997_",
  "_27001_",
  "_27002_",
  "_27003_",
  "_27004_",
  "_27005_",
  "_27027_",
  "_27032_",
  "_27033_",
  "_27034_",
  "_27035_",
  "_27045_",
  "_27046_",
  "_27047_",
  "_27048_",
  "eco_cell_0",
  "eco_cell_1",
  "eco_cell_10",
  "eco_cell_100",
  "eco_cell_101",
  "eco_cell_102",
  "eco_cell_103",
  "eco_cell_104",
  "eco_cell_105",
  "eco_cell_106",
  "eco_cell_11",
  "eco_cell_12",
  "eco_cell_13",
  "eco_cell_133",
  "eco_cell_134",
  "eco_cell_135",
  "eco_cell_136",
  "eco_cell_137",
  "eco_cell_138",
  "eco_cell_139",
  "eco_cell_14",
  "eco_cell_140",
  "eco_cell_141",
  "eco_cell_142",
  "eco_cell_143",
  "eco_cell_144",
  "eco_cell_145",
  "eco_cell_146",
  "eco_cell_147",
  "eco_cell_148",
  "eco_cell_15",
  "eco_cell_150",
  "eco_cell_151",
  "eco_cell_152",
  "eco_cell_153",
  "eco_cell_154",
  "eco_cell_155",
  "eco_cell_156",
  "eco_cell_157",
  "eco_cell_158",
  "eco_cell_159",
  "eco_cell_16",
  "eco_cell_160",
  "eco_cell_161",
  "eco_cell_162",
  "eco_cell_163",
  "eco_cell_164",
  "eco_cell_165",
  "eco_cell_166",
  "eco_cell_167",
  "eco_cell_168",
  "eco_cell_169",
  "eco_cell_170",
  "eco_cell_171",
  "eco_cell_172",
  "eco_cell_173",
  "eco_cell_174",
  "eco_cell_175",
  "eco_cell_176",
  "eco_cell_177",
  "eco_cell_178",
  "eco_cell_179",
  "eco_cell_180",
  "eco_cell_199",
  "eco_cell_2",
  "eco_cell_200",
  "eco_cell_220",
  "eco_cell_221",
  "eco_cell_222",
  "eco_cell_223",
  "eco_cell_226",
  "eco_cell_260",
  "eco_cell_261",
  "eco_cell_262",
  "eco_cell_263",
  "eco_cell_264",
  "eco_cell_265",
  "eco_cell_266",
  "eco_cell_267",
  "eco_cell_268",
  "eco_cell_269",
  "eco_cell_270",
  "eco_cell_271",
  "eco_cell_272",
  "eco_cell_273",
  "eco_cell_274",
  "eco_cell_275",
  "eco_cell_276",
  "eco_cell_277",
  "eco_cell_291",
  "eco_cell_292",
  "eco_cell_293",
  "eco_cell_294",
  "eco_cell_295",
  "eco_cell_296",
  "eco_cell_297",
  "eco_cell_298",
  "eco_cell_299",
  "eco_cell_3",
  "eco_cell_300",
  "eco_cell_301",
  "eco_cell_302",
  "eco_cell_303",
  "eco_cell_304",
  "eco_cell_305",
  "eco_cell_306",
  "eco_cell_307",
  "eco_cell_308",
  "eco_cell_309",
  "eco_cell_310",
  "eco_cell_311",
  "eco_cell_312",
  "eco_cell_313",
  "eco_cell_314",
  "eco_cell_315",
  "eco_cell_316",
  "eco_cell_317",
  "eco_cell_318",
  "eco_cell_319",
  "eco_cell_320",
  "eco_cell_321",
  "eco_cell_322",
  "eco_cell_323",
  "eco_cell_324",
  "eco_cell_325",
  "eco_cell_326",
  "eco_cell_327",
  "eco_cell_328",
  "eco_cell_329",
  "eco_cell_330",
  "eco_cell_331",
  "eco_cell_332",
  "eco_cell_333",
  "eco_cell_334",
  "eco_cell_335",
  "eco_cell_336",
  "eco_cell_337",
  "eco_cell_338",
  "eco_cell_339",
  "eco_cell_340",
  "eco_cell_341",
  "eco_cell_342",
  "eco_cell_343",
  "eco_cell_344",
  "eco_cell_345",
  "eco_cell_346",
  "eco_cell_347",
  "eco_cell_348",
  "eco_cell_349",
  "eco_cell_350",
  "eco_cell_351",
  "eco_cell_352",
  "eco_cell_353",
  "eco_cell_354",
  "eco_cell_355",
  "eco_cell_356",
  "eco_cell_357",
  "eco_cell_358",
  "eco_cell_359",
  "eco_cell_360",
  "eco_cell_361",
  "eco_cell_362",
  "eco_cell_363",
  "eco_cell_364",
  "eco_cell_365",
  "eco_cell_366",
  "eco_cell_367",
  "eco_cell_368",
  "eco_cell_369",
  "eco_cell_370",
  "eco_cell_372",
  "eco_cell_373",
  "eco_cell_374",
  "eco_cell_39",
  "eco_cell_4",
  "eco_cell_40",
  "eco_cell_41",
  "eco_cell_42",
  "eco_cell_43",
  "eco_cell_44",
  "eco_cell_45",
  "eco_cell_49",
  "eco_cell_5",
  "eco_cell_52",
  "eco_cell_53",
  "eco_cell_54",
  "eco_cell_55",
  "eco_cell_56",
  "eco_cell_57",
  "eco_cell_58",
  "eco_cell_59",
  "eco_cell_6",
  "eco_cell_60",
  "eco_cell_61",
  "eco_cell_62",
  "eco_cell_63",
  "eco_cell_64",
  "eco_cell_65",
  "eco_cell_66",
  "eco_cell_67",
  "eco_cell_68",
  "eco_cell_69",
  "eco_cell_7",
  "eco_cell_70",
  "eco_cell_71",
  "eco_cell_72",
  "eco_cell_73",
  "eco_cell_74",
  "eco_cell_75",
  "eco_cell_76",
  "eco_cell_77",
  "eco_cell_78",
  "eco_cell_79",
  "eco_cell_8",
  "eco_cell_80",
  "eco_cell_81",
  "eco_cell_82",
  "eco_cell_83",
  "eco_cell_84",
  "eco_cell_85",
  "eco_cell_86",
  "eco_cell_87",
  "eco_cell_88",
  "eco_cell_89",
  "eco_cell_90",
  "eco_cell_91",
  "eco_cell_92",
  "eco_cell_93",
  "eco_cell_94",
  "eco_cell_95",
  "eco_cell_97",
  "eco_cell_98",
  "eco_cell_99",
  "fanout7277",
  "fanout7910",
  "hold11341",
  "hold11575",
  "hold15487",
  "hold15567",
  "hold15571",
  "hold15575",
  "hold16300",
  "hold16303",
  "load_slew7911",
  "rebuffer3873",
  "rebuffer4061",
  "rebuffer4389",
  "rebuffer4626",
  "rebuffer4627",
  "rebuffer5234",
  "rebuffer5239",
  "rebuffer5240",
  "rebuffer5241",
  "rebuffer5242",
  "rebuffer5451",
  "rebuffer5453",
  "rebuffer5454",
  "rebuffer5457",
  "rebuffer5458",
  "rebuffer5459",
  "rebuffer5620",
  "rebuffer5660",
  "rebuffer5681",
  "rebuffer5686",
  "rebuffer5690",
  "rebuffer8770",
  "rebuffer8772",
  "rebuffer8773",
  "rebuffer8774",
  "rebuffer9205",
]
# END OF ECO EXCEPTIONS
