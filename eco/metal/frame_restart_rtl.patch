--- a/rtl/zsr_pkg.sv
+++ b/rtl/zsr_pkg.sv
@@ -35,6 +35,7 @@
   localparam logic [3:0] REG_FRAME_PAGES = 4'd1;
   localparam logic [3:0] REG_OUTPUT_OPTIONS = 4'd2;
   localparam logic [3:0] REG_SOFT_RESET = 4'd3;
+  localparam int SOFT_RESET_FRAME_RESTART = 2;
 
   // flow control and resets
   localparam int HOLD_ROOM = 256;
--- a/rtl/page_writer.sv
+++ b/rtl/page_writer.sv
@@ -57,6 +57,8 @@
   logic                     overrun;
   logic                     open_pending;
   logic                     start_pending;
+  logic                     restart_write;
+  logic                     restart_pending;
 
   logic                 page_first;
   logic                 page_last;
@@ -116,6 +118,20 @@
     end
   end
 
+  // Frame restart: a write of one to SOFT_RESET[2] numbers the next frame start 0. The write is
+  // taken where the bank takes it, so a frame start in the same cycle is the next one in link order.
+  // The pending restart lives here, beside the frame number, since only this unit's clock gate is
+  // open both for the write and for the frame start that uses it.
+  assign restart_write = config_write && config_address == REG_SOFT_RESET && config_data[SOFT_RESET_FRAME_RESTART];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_pending <= 1'b0;
+    end else begin
+      restart_pending <= (restart_pending || restart_write) && !frame_start;
+    end
+  end
+
   // word decisions
   assign page_first = position == '0;
   assign page_last = &position;
@@ -145,7 +161,7 @@
       end
 
       if (frame_start) begin
-        frame_number <= frame_number + 1'b1;
+        frame_number <= (restart_pending || restart_write) ? '0 : frame_number + 1'b1;
         page_index <= '0;
         position <= POSITION_BITS'(1);
       end else if (frame_data) begin
--- a/rtl/zsr_core.sv
+++ b/rtl/zsr_core.sv
@@ -471,7 +471,7 @@
   // places a tie cell of the other value beside each one, and a new revision is a change of metal.
   logic [3:0] revision;
 
-  sg13g2_tielo u_revision_0 (.L_LO(revision[0]));
+  sg13g2_tiehi u_revision_0 (.L_HI(revision[0]));
   sg13g2_tielo u_revision_1 (.L_LO(revision[1]));
   sg13g2_tielo u_revision_2 (.L_LO(revision[2]));
   sg13g2_tielo u_revision_3 (.L_LO(revision[3]));
