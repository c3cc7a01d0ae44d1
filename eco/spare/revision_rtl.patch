--- a/rtl/zsr_core.sv
+++ b/rtl/zsr_core.sv
@@ -466,6 +466,16 @@
     .out_phase (out_phase)
   );
 
+  // Chip revision, frame word 2 bits [15:12]. Each bit is driven by a kit tie cell that synthesis
+  // keeps as written, so that the word multiplexer and the CRC take the bits as signals. The layout
+  // places a tie cell of the other value beside each one, and a new revision is a change of metal.
+  logic [3:0] revision;
+
+  sg13g2_tielo u_revision_0 (.L_LO(revision[0]));
+  sg13g2_tielo u_revision_1 (.L_LO(revision[1]));
+  sg13g2_tielo u_revision_2 (.L_LO(revision[2]));
+  sg13g2_tielo u_revision_3 (.L_LO(revision[3]));
+
   run_length_coder u_run_length_coder (
     .clk              (coder_clk),
     .rst_n            (core_rst_n),
@@ -475,6 +485,7 @@
     .page_cont        (out_page_cont),
     .page_scan_cycles (out_page_scan_cycles),
     .page_record      (out_page_record),
+    .revision         (revision),
     .page_release     (out_page_release),
     .read             (coder_read),
     .read_select      (coder_read_select),
--- a/rtl/run_length_coder.sv
+++ b/rtl/run_length_coder.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]                page_cont,
   input  logic [1:0][15:0]          page_scan_cycles,
   input  page_record_t [1:0]        page_record,
+  input  logic [3:0]                revision,
   output logic [1:0]                page_release,
   output logic                      read,
   output logic                      read_select,
@@ -98,7 +99,7 @@
         case (header_index)
           2'd0: word = {record.frame_number, record.page_index};
           2'd1: word = {cont, record.last_page && !cont, frame_overrun, record.long_form, entries};
-          2'd2: word = {4'd0, record.threshold};
+          2'd2: word = {revision, record.threshold};
           default: word = page_scan_cycles[page];
         endcase
       end
