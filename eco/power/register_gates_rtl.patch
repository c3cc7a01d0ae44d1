--- a/rtl/link_fifo.sv
+++ b/rtl/link_fifo.sv
@@ -8,6 +8,7 @@
 (
   input  logic                      write_clk,
   input  logic                      write_root_clk,
+  input  logic                      scan_shift,
   input  logic                      write_rst_n,
   input  logic                      write,
   input  logic [FIFO_WORD_BITS-1:0] write_word,
@@ -24,7 +25,8 @@
   localparam int ADDRESS_BITS = 3;
   localparam int POINTER_BITS = ADDRESS_BITS + 1;
 
-  logic [FIFO_WORD_BITS-1:0] words [DEPTH];
+  // A packed array, since one register per word is written from its own process below.
+  logic [DEPTH-1:0][FIFO_WORD_BITS-1:0] words;
 
   logic                    write_accept;
   logic [POINTER_BITS-1:0] write_binary;
@@ -53,9 +55,21 @@
     end
   end
 
-  always_ff @(posedge write_clk) begin
-    if (write_accept) begin
-      words[write_binary[ADDRESS_BITS-1:0]] <= write_word;
+  // word registers
+  // Each word loads once in eight writes, so it has a clock gate of its own below the unit's gate.
+  // Shift holds the gates open so that every word shifts, while capture keeps the write enables.
+  for (genvar w = 0; w < DEPTH; w++) begin : g_word
+    logic word_clk;
+
+    clock_gate u_word_gate (
+      .clk         (write_clk),
+      .enable      (write_accept && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(w)),
+      .test_enable (scan_shift),
+      .gated_clk   (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      words[w] <= write_word;
     end
   end
 
--- a/rtl/page_writer.sv
+++ b/rtl/page_writer.sv
@@ -8,6 +8,7 @@
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_shift,
   output logic                      clock_enable,
   input  logic                      fifo_empty,
   input  logic [FIFO_WORD_BITS-1:0] fifo_word,
@@ -90,10 +91,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (fifo_read) begin
-      in_word <= fifo_word;
-    end
+  // input word
+  // The word register and the packing slots below load on their own cycles only, so each has a
+  // clock gate below the unit's gate. Shift holds the gates open, while capture keeps the enables.
+  logic in_word_clk;
+
+  clock_gate u_in_word_gate (
+    .clk         (clk),
+    .enable      (fifo_read),
+    .test_enable (scan_shift),
+    .gated_clk   (in_word_clk)
+  );
+
+  always_ff @(posedge in_word_clk) begin
+    in_word <= fifo_word;
   end
 
   assign pair = in_word[PAIR_BITS-1:0];
@@ -238,11 +249,22 @@
     opened_record.overrun = overrun;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      page_record <= '0;
-    end else if (open_pending) begin
-      page_record[fill_page] <= opened_record;
+  for (genvar p = 0; p < 2; p++) begin : g_record
+    logic record_clk;
+
+    clock_gate u_record_gate (
+      .clk         (clk),
+      .enable      (open_pending && fill_page == 1'(p)),
+      .test_enable (scan_shift),
+      .gated_clk   (record_clk)
+    );
+
+    always_ff @(posedge record_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        page_record[p] <= '0;
+      end else begin
+        page_record[p] <= opened_record;
+      end
     end
   end
 
@@ -263,10 +285,17 @@
   end
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
-    always_ff @(posedge clk) begin
-      if (pair_store && slot == s) begin
-        page_write_data[PAIR_BITS*s +: PAIR_BITS] <= pair;
-      end
+    logic slot_clk;
+
+    clock_gate u_slot_gate (
+      .clk         (clk),
+      .enable      (pair_store && slot == SLOT_BITS'(s)),
+      .test_enable (scan_shift),
+      .gated_clk   (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      page_write_data[PAIR_BITS*s +: PAIR_BITS] <= pair;
     end
   end
 
--- a/rtl/zsr_core.sv
+++ b/rtl/zsr_core.sv
@@ -258,9 +258,16 @@
   logic [FIFO_WORD_BITS-1:0] fifo_read_word;
   logic                      fifo_empty;
 
+  // Register-level gates below the unit gates open for every shift edge, and keep their load
+  // conditions in capture, as the registers' enables did.
+  logic scan_shift;
+
+  assign scan_shift = test_mode && scan_en;
+
   link_fifo u_link_fifo (
     .write_clk      (link_receiver_clk),
     .write_root_clk (link_root_clk),
+    .scan_shift     (scan_shift),
     .write_rst_n    (fifo_write_rst_n),
     .write          (fifo_write),
     .write_word     (fifo_write_word),
@@ -313,6 +320,7 @@
 
   page_writer u_page_writer (
     .clk                (page_writer_clk),
+    .scan_shift         (scan_shift),
     .rst_n              (core_rst_n),
     .clock_enable       (page_writer_enable),
     .fifo_empty         (fifo_empty),
