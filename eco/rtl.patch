Release 1.1 RTL: a hold turns into a drain once any FIFO holds 6 records

diff --git a/rtl/merger.sv b/rtl/merger.sv
index 9447ee5..7db5f44 100644
--- a/rtl/merger.sv
+++ b/rtl/merger.sv
@@ -207,6 +207,7 @@ module merger
   logic             hold;
   logic [LINKS-1:0] mask;
   logic             acquiring;
+  logic             draining;
   logic [LINKS-1:0] locked;
   logic [LINKS-1:0] missing_event;
   logic [LINKS-1:0] discard_event;
@@ -224,6 +225,7 @@ module merger
     .hold            (hold),
     .mask            (mask),
     .acquiring       (acquiring),
+    .draining        (draining),
     .locked          (locked),
     .missing_event   (missing_event),
     .discard_event   (discard_event),
@@ -251,6 +253,7 @@ module merger
     .head_backlog   (head_backlog),
     .pop            (pop),
     .acquiring      (acquiring),
+    .draining       (draining),
     .locked         (locked),
     .missing_event  (missing_event),
     .discard_event  (discard_event),
diff --git a/rtl/merger_aligner.sv b/rtl/merger_aligner.sv
index ce2ae72..978145f 100644
--- a/rtl/merger_aligner.sv
+++ b/rtl/merger_aligner.sv
@@ -22,6 +22,7 @@ module merger_aligner
 
   // state and events
   output logic                     acquiring,
+  output logic                     draining,
   output logic [LINKS-1:0]         locked,
   output logic [LINKS-1:0]         missing_event,
   output logic [LINKS-1:0]         discard_event,
@@ -53,15 +54,23 @@ module merger_aligner
 
   // Sample the control registers beside the aligner, since they come from the
   // register file across the block. A write then acts one cycle later.
+  // A hold turns into a drain once any FIFO, masked or not, holds the drain
+  // level, and stays one until it is cleared. A drain releases the hold, so
+  // the aligner decides as without it, and only the issue is suppressed.
   logic             hold_sampled;
   logic [LINKS-1:0] mask_sampled;
+  logic             drain_next;
+
+  assign drain_next = hold && (draining || (|head_near_full));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_sampled <= 1'b0;
+      draining <= 1'b0;
       mask_sampled <= '0;
     end else begin
-      hold_sampled <= hold;
+      hold_sampled <= hold && !drain_next;
+      draining <= drain_next;
       mask_sampled <= mask;
     end
   end
@@ -524,7 +533,7 @@ module merger_aligner
       crossing_valid <= 1'b0;
       crossing_tag <= '0;
     end else begin
-      crossing_valid <= issue;
+      crossing_valid <= issue && !draining;
       if (load_crossing) begin
         crossing_tag <= clear_crossing ? '0 : expected;
       end
diff --git a/rtl/merger_regfile.sv b/rtl/merger_regfile.sv
index 8f0d464..5fdd683 100644
--- a/rtl/merger_regfile.sv
+++ b/rtl/merger_regfile.sv
@@ -18,6 +18,7 @@ module merger_regfile
   output logic                 hold,
   output logic [LINKS-1:0]     mask,
   input  logic                 acquiring,
+  input  logic                 draining,
   input  logic [LINKS-1:0]     locked,
 
   // link events
@@ -125,7 +126,7 @@ module merger_regfile
         ADDR_CTRL: read_value = {31'd0, hold};
         ADDR_MASK_LO: read_value = mask[31:0];
         ADDR_MASK_HI: read_value = {{(64-LINKS){1'b0}}, mask[LINKS-1:32]};
-        ADDR_STATUS: read_value = {31'd0, acquiring};
+        ADDR_STATUS: read_value = {30'd0, draining, acquiring};
         ADDR_LOCK_LO: read_value = locked[31:0];
         ADDR_LOCK_HI: read_value = {{(64-LINKS){1'b0}}, locked[LINKS-1:32]};
         default: read_value = '0;
