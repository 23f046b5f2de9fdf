diff -ruN a/constraints/mollymawk_func.sdc b/constraints/mollymawk_func.sdc
--- a/constraints/mollymawk_func.sdc
+++ b/constraints/mollymawk_func.sdc
@@ -1,7 +1,7 @@
-# Mollymawk-2SB, functional mode
+# Mollymawk-2SB, 120 MHz speed grade, functional mode
 
 # Clocks
-create_clock -name clk_core -period 10 [get_ports clk_core]
+create_clock -name clk_core -period 8.333 [get_ports clk_core]
 create_clock -name clk_fmt -period 25 [get_ports clk_fmt]
 create_clock -name clk_ring -period 100 [get_ports clk_ring]
 
@@ -53,7 +53,7 @@
 # checked. The zero input delay gives the bound a clocked start, which keeps the
 # first flop of each chain constrained.
 set_input_delay -clock clk_core 0 [get_ports scan_in*]
-set_max_delay 10 -ignore_clock_latency -from [get_ports scan_in*]
+set_max_delay 8.333 -ignore_clock_latency -from [get_ports scan_in*]
 set_false_path -hold -from [get_ports scan_in*]
 
 # The scan outputs carry chain ends, which the tester reads only while
@@ -72,7 +72,7 @@
 set_input_delay -clock clk_core 0 [get_ports rst_core_n]
 set_input_delay -clock clk_fmt 0 [get_ports rst_fmt_n]
 set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
-set_max_delay 10 -ignore_clock_latency -from [get_ports {rst_core_n rst_fmt_n rst_ring_n}]
+set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_fmt_n rst_ring_n}]
 set_false_path -hold -from [get_ports {rst_core_n rst_fmt_n rst_ring_n}]
 
 # Crossings between clk_core, clk_fmt and clk_ring
@@ -100,9 +100,9 @@
 # not checked, because the capture is not in step with the source. Paths from
 # the register's own clock, such as its load enable, stay timed, and so do the
 # scan pins, since the chain hops between trees are real hold paths in shift.
-set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
+set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
 set_false_path -hold -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
-set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
+set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
 set_false_path -hold -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
-set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
+set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
 set_false_path -hold -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
diff -ruN a/constraints/mollymawk_shift.sdc b/constraints/mollymawk_shift.sdc
--- a/constraints/mollymawk_shift.sdc
+++ b/constraints/mollymawk_shift.sdc
@@ -1,4 +1,4 @@
-# Mollymawk-2SB, scan shift mode
+# Mollymawk-2SB, 120 MHz speed grade, scan shift mode
 
 # Clocks
 # The tester drives one 25 MHz clock on all three clock pins, so the three
@@ -94,9 +94,9 @@
 # The functional crossings stay bounded as in the functional mode, because no D
 # pin captures while shifting. Paths from the register's own clock stay timed,
 # and so do the scan pins, which carry the chain hops between trees.
-set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
+set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
 set_false_path -hold -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
-set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
+set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
 set_false_path -hold -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
-set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
+set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
 set_false_path -hold -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
