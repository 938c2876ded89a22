--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -1,4 +1,8 @@
 // Output bank
+//
+// The macro is clocked only in cycles with an access: its clock passes a clock gate
+// that the chip enable opens. The gate's test enable is tied low, so the clock
+// stops whenever the enable is low, in scan shift and in reset too.
 module sram_128x64 (
     input  logic        clk,
     input  logic        enable,
@@ -8,8 +12,17 @@
     output logic [63:0] read_data
 );
 
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+      .clk        (clk),
+      .enable     (enable),
+      .test_enable(1'b0),
+      .gated_clk  (gated_clk)
+  );
+
   fakeram7_128x64 u_macro (
-      .clk    (clk),
+      .clk    (gated_clk),
       .ce_in  (enable),
       .we_in  (write),
       .addr_in(address),
--- a/rtl/sram_256x34.sv
+++ b/rtl/sram_256x34.sv
@@ -1,4 +1,8 @@
 // Calibration and taper memory
+//
+// The macro is clocked only in cycles with an access: its clock passes a clock gate
+// that the chip enable opens. The gate's test enable is tied low, so the clock
+// stops whenever the enable is low, in scan shift and in reset too.
 module sram_256x34 (
     input  logic        clk,
     input  logic        enable,
@@ -8,8 +12,17 @@
     output logic [33:0] read_data
 );
 
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+      .clk        (clk),
+      .enable     (enable),
+      .test_enable(1'b0),
+      .gated_clk  (gated_clk)
+  );
+
   fakeram7_256x34 u_macro (
-      .clk    (clk),
+      .clk    (gated_clk),
       .ce_in  (enable),
       .we_in  (write),
       .addr_in(address),
--- a/rtl/sram_64x28.sv
+++ b/rtl/sram_64x28.sv
@@ -1,4 +1,8 @@
 // Beam buffer bank
+//
+// The macro is clocked only in cycles with an access: its clock passes a clock gate
+// that the chip enable opens. The gate's test enable is tied low, so the clock
+// stops whenever the enable is low, in scan shift and in reset too.
 module sram_64x28 (
     input  logic        clk,
     input  logic        enable,
@@ -8,8 +12,17 @@
     output logic [27:0] read_data
 );
 
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+      .clk        (clk),
+      .enable     (enable),
+      .test_enable(1'b0),
+      .gated_clk  (gated_clk)
+  );
+
   fakeram7_64x28 u_macro (
-      .clk    (clk),
+      .clk    (gated_clk),
       .ce_in  (enable),
       .we_in  (write),
       .addr_in(address),
