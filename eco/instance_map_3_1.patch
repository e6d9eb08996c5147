diff --git a/doc/instance_map.rst b/doc/instance_map.rst
--- a/doc/instance_map.rst
+++ b/doc/instance_map.rst
@@ -461,7 +461,7 @@
 ========  ================  =============
 clock     sky130 registers  IHP registers
 ========  ================  =============
-core_clk  2035              2035
+core_clk  2039              2039
 ring_clk  304               304
 ========  ================  =============
 
@@ -481,10 +481,10 @@
 netlist                                 cells   flip-flops  latches  clock gates  SRAMs  other
 ======================================  ======  ==========  =======  ===========  =====  ======
 IHP, prach_lane                         40851   6736        0        74           6      34035
-IHP, top without the lanes              20238   6559        0        86           4      13589
-IHP, whole design (top and 4 lanes)     183642  33503       0        382          28     149729
+IHP, top without the lanes              20250   6563        0        86           4      13597
+IHP, whole design (top and 4 lanes)     183654  33507       0        382          28     149737
 sky130, prach_lane                      28421   6736        0        74           10     21601
-sky130, whole design (lanes flattened)  134517  33483       0        382          44     100608
+sky130, whole design (lanes flattened)  134112  33487       0        382          44     100199
 ======================================  ======  ==========  =======  ===========  =====  ======
 
 Registers that only one netlist holds:
