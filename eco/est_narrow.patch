--- a/rtl/est_narrow.sv
+++ b/rtl/est_narrow.sv
@@ -1,4 +1,4 @@
-// Channel-store write-back narrowing, 17 to 16 bits and the dropped bit
+// Channel-store write-back narrowing, 17 to 16 bits, rounded to nearest
 module est_narrow (
   input  logic        clk,
   input  logic        load,
@@ -7,16 +7,21 @@
   output logic        dropped
 );
 
-  // A rounding revision replaces only this module, so every bit that it
-  // needs enters here.
-  logic [15:0] truncated;
+  // round half up, saturating
+  // Only +65535 overflows 16 bits after the halving, and it gives 32767.
+  logic [17:0] incremented;
+  logic [16:0] halved;
+  logic [15:0] rounded;
 
-  assign truncated = estimate[16:1];
+  assign incremented = {estimate[16], estimate} + 18'd1;
+  assign halved      = incremented[17:1];
+  assign rounded     = halved[16] == halved[15] ? halved[15:0] : {halved[16], {15{!halved[16]}}};
 
+  // The rounded value is stored alone, so the dropped bit is 0.
   always_ff @(posedge clk) begin
     if (load) begin
-      narrowed <= truncated;
-      dropped  <= estimate[0];
+      narrowed <= rounded;
+      dropped  <= 1'b0;
     end
   end
 
