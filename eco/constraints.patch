--- a/constraints/prutah_sync.func.sdc
+++ b/constraints/prutah_sync.func.sdc
@@ -1,14 +1,15 @@
 # Functional mode of prutah_sync, in ps and fF.
 
-set clk_period 1040
+set clk_period 1000
 set ring_period 20000
 
 # clocks
 create_clock -name clk -period $clk_period [get_ports clk]
 create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
 
-# uncertainty, 3% of each period for setup
-set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
+# uncertainty for setup: clk keeps the base revision's locked 31.2 ps, 3% of 1,040 ps, which is 1.2 ps more
+# than 3% of its period; ring_clk 3% of its period
+set_clock_uncertainty -setup 31.2 [get_clocks clk]
 set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
 set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
 
--- a/constraints/prutah_sync.shift.sdc
+++ b/constraints/prutah_sync.shift.sdc
@@ -63,7 +63,7 @@
 # ring handshake
 # The two clocks stay unrelated in this mode. Shifting cuts the handshake's functional paths, and any
 # that remain keep the functional bound of one clk period without a hold check, as in func.
-set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1040
-set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1040
+set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
+set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
 set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
--- a/constraints/sync_chain.func.sdc
+++ b/constraints/sync_chain.func.sdc
@@ -1,7 +1,9 @@
 # clk, in ps like every time here (loads are in fF), the units of the ASAP7 libraries
-set period 1040.0
+set period 1000.0
 create_clock -name clk -period $period [get_ports clk]
-set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
+# The setup uncertainty stays the base revision's locked 31.2 ps, 3% of 1,040 ps, which is 1.2 ps more than
+# 3% of this period.
+set_clock_uncertainty -setup 31.2 [get_clocks clk]
 set_clock_uncertainty -hold 8.0 [get_clocks clk]
 
 # scan_en is low in the functional mode, so the scan flops take their data inputs and the clock gates
@@ -23,7 +25,7 @@
 set_load 5.0 [all_outputs]
 
 # port budgets, from the mean clock arrival at the partition's registers, as derived in the PRUTAH-SYNC
-# specification, section Partition port budgets
+# specification, sections Partition port budgets and Port budgets at 1.0 GHz
 source /opt/signoff/sdc.tcl
 set outside [at_mean_arrival clk]
 
