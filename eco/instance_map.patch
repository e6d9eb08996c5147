--- a/doc/instance_map.rst
+++ b/doc/instance_map.rst
@@ -383,8 +383,8 @@
 u_lane3.u_tag_fifo.g_entry[2].u_gate.u_cell                                          sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  16                16
 u_lane3.u_tag_fifo.g_entry[3].u_gate.u_cell                                          sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  16                16
 u_lane3.u_zc_gen.u_gate.u_cell                                                       sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  134               134
-u_pass.g_desc[0].u_cg_desc.u_cell                                                    sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  56                56
-u_pass.g_desc[1].u_cg_desc.u_cell                                                    sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  56                56
+u_pass.g_desc[0].u_cg_desc.u_cell                                                    sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  61                61
+u_pass.g_desc[1].u_cg_desc.u_cell                                                    sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  61                61
 u_pass.g_record[0].u_cg_record.u_cell                                                sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  39                39
 u_pass.g_record[1].u_cg_record.u_cell                                                sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  39                39
 u_pass.g_record[2].u_cg_record.u_cell                                                sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  39                39
@@ -429,7 +429,7 @@
 ========  ================  =============
 clock     sky130 registers  IHP registers
 ========  ================  =============
-core_clk  2013              2013
+core_clk  2030              2030
 ring_clk  304               304
 ========  ================  =============
 
@@ -449,10 +449,10 @@
 netlist                                 cells   flip-flops  latches  clock gates  SRAMs  other
 ======================================  ======  ==========  =======  ===========  =====  ======
 IHP, prach_lane                         46031   8442        0        67           6      37516
-IHP, top without the lanes              19885   6502        0        86           4      13293
-IHP, whole design (top and 4 lanes)     204009  40270       0        354          28     163357
+IHP, top without the lanes              19998   6529        0        86           4      13379
+IHP, whole design (top and 4 lanes)     204122  40297       0        354          28     163443
 sky130, prach_lane                      32211   8442        0        67           8      23694
-sky130, whole design (lanes flattened)  147293  40250       0        354          36     106653
+sky130, whole design (lanes flattened)  148420  40277       0        354          36     107753
 ======================================  ======  ==========  =======  ===========  =====  ======
 
 Registers that only one netlist holds:
