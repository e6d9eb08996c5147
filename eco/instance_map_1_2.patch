--- a/doc/instance_map.rst
+++ b/doc/instance_map.rst
@@ -389,7 +389,7 @@
 u_pass.g_record[1].u_cg_record.u_cell                                                sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  39                39
 u_pass.g_record[2].u_cg_record.u_cell                                                sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  39                39
 u_pass.u_cg_current.u_cell                                                           sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  114               114
-u_pass.u_cg_last.u_cell                                                              sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  55                55
+u_pass.u_cg_last.u_cell                                                              sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  56                56
 u_pass.u_qinv.u_cg_result.u_cell                                                     sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  40                40
 u_picker.g_pair[0].u_pair.u_lower_gate.u_cell                                        sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  54                54
 u_picker.g_pair[0].u_pair.u_max_gate.u_cell                                          sky130_fd_sc_hd__sdlclkp_1  sg13g2_slgcp_1  core_clk  164               164
@@ -429,7 +429,7 @@
 ========  ================  =============
 clock     sky130 registers  IHP registers
 ========  ================  =============
-core_clk  2030              2030
+core_clk  2059              2059
 ring_clk  304               304
 ========  ================  =============
 
@@ -449,10 +449,10 @@
 netlist                                 cells   flip-flops  latches  clock gates  SRAMs  other
 ======================================  ======  ==========  =======  ===========  =====  ======
 IHP, prach_lane                         46031   8442        0        67           6      37516
-IHP, top without the lanes              19998   6529        0        86           4      13379
-IHP, whole design (top and 4 lanes)     204122  40297       0        354          28     163443
+IHP, top without the lanes              20232   6559        0        86           4      13583
+IHP, whole design (top and 4 lanes)     204356  40327       0        354          28     163647
 sky130, prach_lane                      32211   8442        0        67           8      23694
-sky130, whole design (lanes flattened)  148420  40277       0        354          36     107753
+sky130, whole design (lanes flattened)  148286  40307       0        354          36     107589
 ======================================  ======  ==========  =======  ===========  =====  ======
 
 Registers that only one netlist holds:
