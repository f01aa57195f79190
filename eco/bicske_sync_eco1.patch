diff --git a/rtl/bicske_sync.sv b/rtl/bicske_sync.sv
index 22582c6..c5cb0b3 100644
--- a/rtl/bicske_sync.sv
+++ b/rtl/bicske_sync.sv
@@ -666,7 +666,8 @@ module bicske_sync #(
         .bist_bm   (m_bist_bm),
         .guard     (guard),
         .bist_any  (bist_any),
-        .scan_en   (scan_en)
+        .scan_en   (scan_en),
+        .test_mode (test_mode)
       );
 
       assign m_dout_q[m] = cap_dout_q[m];
@@ -692,7 +693,8 @@ module bicske_sync #(
     .bist_bm   (m_bist_bm),
     .guard     (guard),
     .bist_any  (bist_any),
-    .scan_en   (scan_en)
+    .scan_en   (scan_en),
+    .test_mode (test_mode)
   );
 
   logic unused_ok;
diff --git a/rtl/ihp/sram_256x32.sv b/rtl/ihp/sram_256x32.sv
index 266160b..5c72865 100644
--- a/rtl/ihp/sram_256x32.sv
+++ b/rtl/ihp/sram_256x32.sv
@@ -17,7 +17,8 @@ module sram_256x32 (
   input  logic [31:0] bist_bm,
   input  logic        guard,
   input  logic        bist_any,
-  input  logic        scan_en
+  input  logic        scan_en,
+  input  logic        test_mode
 );
 
   logic        macro_clk;
@@ -49,9 +50,14 @@ module sram_256x32 (
   end
 
   // MACRO
+  // Scan test never accesses the macro. Both enables stay low while test_mode is 1, in shift and
+  // capture alike, so A_BIST_EN may follow the shifted registers without breaking the datasheet guard.
+  logic        access_on;
+  assign access_on = !guard & !test_mode;
+
   RM_IHPSG13_1P_256x32_c2_bm_bist macro (
     .A_CLK       (macro_clk),
-    .A_MEN       (men & !guard),
+    .A_MEN       (men & access_on),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -61,7 +67,7 @@ module sram_256x32 (
     .A_DOUT      (macro_dout),
     .A_BIST_CLK  (macro_clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men & !guard),
+    .A_BIST_MEN  (bist_men & access_on),
     .A_BIST_WEN  (bist_wen),
     .A_BIST_REN  (bist_ren),
     .A_BIST_ADDR (bist_addr),
diff --git a/rtl/ihp/sram_512x32.sv b/rtl/ihp/sram_512x32.sv
index 88e8566..d68b722 100644
--- a/rtl/ihp/sram_512x32.sv
+++ b/rtl/ihp/sram_512x32.sv
@@ -17,7 +17,8 @@ module sram_512x32 (
   input  logic [31:0] bist_bm,
   input  logic        guard,
   input  logic        bist_any,
-  input  logic        scan_en
+  input  logic        scan_en,
+  input  logic        test_mode
 );
 
   logic        macro_clk;
@@ -49,9 +50,14 @@ module sram_512x32 (
   end
 
   // MACRO
+  // Scan test never accesses the macro. Both enables stay low while test_mode is 1, in shift and
+  // capture alike, so A_BIST_EN may follow the shifted registers without breaking the datasheet guard.
+  logic        access_on;
+  assign access_on = !guard & !test_mode;
+
   RM_IHPSG13_1P_512x32_c2_bm_bist macro (
     .A_CLK       (macro_clk),
-    .A_MEN       (men & !guard),
+    .A_MEN       (men & access_on),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -61,7 +67,7 @@ module sram_512x32 (
     .A_DOUT      (macro_dout),
     .A_BIST_CLK  (macro_clk),
     .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men & !guard),
+    .A_BIST_MEN  (bist_men & access_on),
     .A_BIST_WEN  (bist_wen),
     .A_BIST_REN  (bist_ren),
     .A_BIST_ADDR (bist_addr),
diff --git a/rtl/sky130/sram_256x32.sv b/rtl/sky130/sram_256x32.sv
index 203d253..01ab30e 100644
--- a/rtl/sky130/sram_256x32.sv
+++ b/rtl/sky130/sram_256x32.sv
@@ -17,7 +17,8 @@ module sram_256x32 (
   input  logic [31:0] bist_bm,
   input  logic        guard,
   input  logic        bist_any,
-  input  logic        scan_en
+  input  logic        scan_en,
+  input  logic        test_mode
 );
 
   logic        macro_clk;
@@ -33,7 +34,7 @@ module sram_256x32 (
   logic [31:0] select_din;
   logic [31:0] select_bm;
 
-  assign select_men  = !guard & (bist_en ? bist_men : men);
+  assign select_men  = !guard & !test_mode & (bist_en ? bist_men : men);
   assign select_wen  = bist_en ? bist_wen : wen;
   assign select_ren  = bist_en ? bist_ren : ren;
   assign select_addr = bist_en ? bist_addr : addr;
@@ -85,9 +86,10 @@ module sram_256x32 (
   assign merged_word = (old_word & ~access_bm) | (access_din & access_bm);
 
   // MACRO
+  // Scan test never accesses the macro, whatever value write_due was shifted to.
   sky130_sram_1kbyte_1rw1r_32x256_8 macro (
     .clk0   (macro_clk),
-    .csb0   (!write_due),
+    .csb0   (!(write_due & !test_mode)),
     .web0   (1'b0),
     .wmask0 (4'b1111),
     .addr0  (access_addr),
diff --git a/rtl/sky130/sram_512x32.sv b/rtl/sky130/sram_512x32.sv
index 6d8bf2a..afec047 100644
--- a/rtl/sky130/sram_512x32.sv
+++ b/rtl/sky130/sram_512x32.sv
@@ -17,7 +17,8 @@ module sram_512x32 (
   input  logic [31:0] bist_bm,
   input  logic        guard,
   input  logic        bist_any,
-  input  logic        scan_en
+  input  logic        scan_en,
+  input  logic        test_mode
 );
 
   logic        macro_clk;
@@ -33,7 +34,7 @@ module sram_512x32 (
   logic [31:0] select_din;
   logic [31:0] select_bm;
 
-  assign select_men  = !guard & (bist_en ? bist_men : men);
+  assign select_men  = !guard & !test_mode & (bist_en ? bist_men : men);
   assign select_wen  = bist_en ? bist_wen : wen;
   assign select_ren  = bist_en ? bist_ren : ren;
   assign select_addr = bist_en ? bist_addr : addr;
@@ -85,9 +86,10 @@ module sram_512x32 (
   assign merged_word = (old_word & ~access_bm) | (access_din & access_bm);
 
   // MACRO
+  // Scan test never accesses the macro, whatever value write_due was shifted to.
   sky130_sram_2kbyte_1rw1r_32x512_8 macro (
     .clk0   (macro_clk),
-    .csb0   (!write_due),
+    .csb0   (!(write_due & !test_mode)),
     .web0   (1'b0),
     .wmask0 (4'b1111),
     .addr0  (access_addr),
