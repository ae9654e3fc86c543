--- a/rtl/isernia_registers.sv
+++ b/rtl/isernia_registers.sv
@@ -43,7 +43,7 @@
   input  logic [31:0] counter_rdata
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h1EC0_0100;
+  localparam logic [31:0] IDENTIFICATION = 32'h1EC0_0101;
 
   // Decode the access
 
@@ -146,13 +146,18 @@
   end
 
   // Patrol log
+  // The log keeps the first uncorrectable patrol line: a line writes it only while the status bit
+  // is clear, or when a write of 1 clears the bit in the same cycle. A clear re-arms the log.
 
   logic        log_clock;
+  logic        log_armed;
   logic [31:0] patrol_log;
 
+  assign log_armed = !status_patrol_uncorrectable || (write_status && access_wdata[2]);
+
   isernia_clock_gate log_gate (
     .clock       (clock),
-    .enable      (reset || log_valid),
+    .enable      (reset || (log_valid && log_armed)),
     .test_enable (scan_enable),
     .gated_clock (log_clock)
   );
