The ECO's testbench reads the cases that the model writes with rounding.
--- a/tb/gardant_rx_tb.sv
+++ b/tb/gardant_rx_tb.sv
@@ -4,7 +4,7 @@
 module gardant_rx_tb;
 
   // case files and their sizes
-  localparam string CASE_DIR      = "tests/cases/";
+  localparam string CASE_DIR      = "build/gardant_rx-eco/cases/";
   localparam int    SLOT_WORDS    = 510;
   localparam int    LIBRARY_SLOTS = 17;
   localparam int    SCRIPT_WORDS  = 4096;
