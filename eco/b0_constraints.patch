--- a/arete_dm.sdc
+++ b/arete_dm.sdc
@@ -4,15 +4,15 @@
 create_clock -name core_clk -period 709 [get_ports clk]
 
 # AXI clock and its forwarded copy
-source constraints/axil_clock.sdc
+source [file join [file dirname [info script]] axil_clock.sdc]
 create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $axil_clock_pin
 create_generated_clock -name axil_aclk -source $axil_clock_pin -master_clock axil_clk -divide_by 1 [get_ports axil_aclk]
 
 # Clock margins
 set_clock_uncertainty -setup 21 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
-source constraints/environment.sdc
+source [file join [file dirname [info script]] environment.sdc]
 
 # Budgets count from the mean clock arrival at the registers.
 source /opt/signoff/sdc.tcl
--- a/environment.sdc
+++ b/environment.sdc
@@ -5,7 +5,7 @@
 set_load 5 [all_outputs]
 
 # Transition limits
-set_max_transition 100 [current_design]
+set_max_transition 75 [current_design]
 set_max_transition -clock_path 60 [all_clocks]
 
 # On-chip variation
--- a/flow.sdc
+++ b/flow.sdc
@@ -1,6 +1,6 @@
 # Arete-DM layout constraints
 
-source constraints/arete_dm.sdc
+source [file join [file dirname [info script]] arete_dm.sdc]
 
 # The layout times the functional clocks with test_mode and scan_en left free, so that the scan paths
 # get hold repair. Disable the AXI clock multiplexer's test input (A1), which passes core_clk only in test
--- a/func.sdc
+++ b/func.sdc
@@ -6,4 +6,4 @@
 # Functional capture only: the scan multiplexers select D.
 set_case_analysis 0 [get_ports scan_en]
 
-source constraints/arete_dm.sdc
+source [file join [file dirname [info script]] arete_dm.sdc]
--- a/shift.sdc
+++ b/shift.sdc
@@ -13,9 +13,9 @@
 
 # Clock margins
 set_clock_uncertainty -setup 21 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
-source constraints/environment.sdc
+source [file join [file dirname [info script]] environment.sdc]
 
 # Every port has the tester's 2 ns, counted from the mean clock arrival.
 source /opt/signoff/sdc.tcl
