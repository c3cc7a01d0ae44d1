--- a/rtl/zsr_core.sv
+++ b/rtl/zsr_core.sv
@@ -471,8 +471,8 @@
   // places a tie cell of the other value beside each one, and a new revision is a change of metal.
   logic [3:0] revision;
 
-  sg13g2_tiehi u_revision_0 (.L_HI(revision[0]));
-  sg13g2_tielo u_revision_1 (.L_LO(revision[1]));
+  sg13g2_tielo u_revision_0 (.L_LO(revision[0]));
+  sg13g2_tiehi u_revision_1 (.L_HI(revision[1]));
   sg13g2_tielo u_revision_2 (.L_LO(revision[2]));
   sg13g2_tielo u_revision_3 (.L_LO(revision[3]));
 
