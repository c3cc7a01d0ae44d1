--- a/rtl/input_bank.sv
+++ b/rtl/input_bank.sv
@@ -19,6 +19,7 @@
   logic [1:0]      page_write;
   logic [1:0]      page_enable;
   logic [1:0][7:0] page_address;
+  logic [1:0]      page_clk;
 
   // The page owners never address one page from both ports at once, so the write port wins.
   always_comb begin
@@ -29,9 +30,26 @@
     end
   end
 
+  // page clock gates
+  // test_mode alone holds these gates open in both test modes, without a scan group enable, since
+  // the macros are on no scan chain. In shift the macro enable is masked in sram_256x64 instead.
+  clock_gate u_page0_clock_gate (
+    .clk         (macro_clk),
+    .enable      (page_enable[0]),
+    .test_enable (test_mode),
+    .gated_clk   (page_clk[0])
+  );
+
+  clock_gate u_page1_clock_gate (
+    .clk         (macro_clk),
+    .enable      (page_enable[1]),
+    .test_enable (test_mode),
+    .gated_clk   (page_clk[1])
+  );
+
   // page 0
   sram_256x64 u_page0_sram0 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[0]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -43,7 +61,7 @@
   );
 
   sram_256x64 u_page0_sram1 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[0]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -55,7 +73,7 @@
   );
 
   sram_256x64 u_page0_sram2 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[0]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -68,7 +86,7 @@
 
   // page 1
   sram_256x64 u_page1_sram0 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[1]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -80,7 +98,7 @@
   );
 
   sram_256x64 u_page1_sram1 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[1]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -92,7 +110,7 @@
   );
 
   sram_256x64 u_page1_sram2 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[1]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
--- a/rtl/output_bank.sv
+++ b/rtl/output_bank.sv
@@ -19,6 +19,7 @@
   logic [1:0]      page_write;
   logic [1:0]      page_enable;
   logic [1:0][7:0] page_address;
+  logic [1:0]      page_clk;
 
   // The page owners never address one page from both ports at once, so the write port wins.
   always_comb begin
@@ -29,9 +30,26 @@
     end
   end
 
+  // page clock gates
+  // test_mode alone holds these gates open in both test modes, without a scan group enable, since
+  // the macros are on no scan chain. In shift the macro enable is masked in sram_256x64 instead.
+  clock_gate u_page0_clock_gate (
+    .clk         (macro_clk),
+    .enable      (page_enable[0]),
+    .test_enable (test_mode),
+    .gated_clk   (page_clk[0])
+  );
+
+  clock_gate u_page1_clock_gate (
+    .clk         (macro_clk),
+    .enable      (page_enable[1]),
+    .test_enable (test_mode),
+    .gated_clk   (page_clk[1])
+  );
+
   // page 0
   sram_256x64 u_page0_sram0 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[0]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -43,7 +61,7 @@
   );
 
   sram_256x64 u_page0_sram1 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[0]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -55,7 +73,7 @@
   );
 
   sram_256x64 u_page0_sram2 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[0]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -68,7 +86,7 @@
 
   // page 1
   sram_256x64 u_page1_sram0 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[1]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -80,7 +98,7 @@
   );
 
   sram_256x64 u_page1_sram1 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[1]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
@@ -92,7 +110,7 @@
   );
 
   sram_256x64 u_page1_sram2 (
-    .macro_clk  (macro_clk),
+    .macro_clk  (page_clk[1]),
     .data_clk   (data_clk),
     .test_mode  (test_mode),
     .scan_en    (scan_en),
