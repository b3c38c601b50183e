diff --git a/rtl/merger.sv b/rtl/merger.sv
index e16e202..534e02a 100644
--- a/rtl/merger.sv
+++ b/rtl/merger.sv
@@ -213,6 +213,7 @@ module merger
   logic [LINKS-1:0] missing_event;
   logic [LINKS-1:0] discard_event;
   logic [LINKS-1:0] unlock_event;
+  logic             drained_enable;
 
   merger_regfile u_regfile (
     .clk             (clk_core),
@@ -229,6 +230,7 @@ module merger
     .acquiring       (acquiring),
     .draining        (draining),
     .locked          (locked),
+    .drained_enable  (drained_enable),
     .missing_event   (missing_event),
     .discard_event   (discard_event),
     .unlock_event    (unlock_event),
@@ -294,21 +296,26 @@ module merger
   for (genvar g = 0; g < SPARE_PLAIN_GROUPS; g++) begin : g_spare
     merger_spare_group #(.FLOPS (1'b0)) u_group (
       .clk     (1'b0),
-      .scan_en (scan_en)
+      .scan_en (scan_en),
+      .enable  (1'b0)
     );
   end
 
+  // Release 1.3.1 takes the first flop of one clk_core group for the
+  // register file's STATUS.drained, and that group's gate takes its enable.
   for (genvar g = 0; g < SPARE_CORE_FLOP_GROUPS; g++) begin : g_spare_core
-    merger_spare_group #(.FLOPS (1'b1)) u_group (
+    merger_spare_group #(.FLOPS (1'b1), .TAKEN (g == SPARE_DRAINED_GROUP)) u_group (
       .clk     (clk_core),
-      .scan_en (scan_en)
+      .scan_en (scan_en),
+      .enable  (g == SPARE_DRAINED_GROUP ? drained_enable : 1'b0)
     );
   end
 
   for (genvar g = 0; g < SPARE_LINK_FLOP_GROUPS; g++) begin : g_spare_link
     merger_spare_group #(.FLOPS (1'b1)) u_group (
       .clk     (clk_link),
-      .scan_en (scan_en)
+      .scan_en (scan_en),
+      .enable  (1'b0)
     );
   end
 
diff --git a/rtl/merger_pkg.sv b/rtl/merger_pkg.sv
index 64533d2..7bec5bc 100644
--- a/rtl/merger_pkg.sv
+++ b/rtl/merger_pkg.sv
@@ -42,6 +42,8 @@ package merger_pkg;
   localparam int SPARE_PLAIN_GROUPS = 156;
   localparam int SPARE_CORE_FLOP_GROUPS = 32;
   localparam int SPARE_LINK_FLOP_GROUPS = 20;
+  // release 1.3.1: the clk_core flop group whose first flop holds STATUS.drained
+  localparam int SPARE_DRAINED_GROUP = 17;
 
   // register map, byte addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -54,6 +56,7 @@ package merger_pkg;
   localparam logic [11:0] ADDR_LOCK_HI = 12'h01C;
   localparam logic [11:0] ADDR_LATENCY_MAX = 12'h020;
   localparam logic [11:0] ADDR_CROSSINGS = 12'h024;
+  localparam logic [11:0] ADDR_REVISION = 12'h028;
   localparam logic [11:0] ADDR_STATION_DROP = 12'h040;
   localparam logic [11:0] ADDR_LINK_STAT = 12'h100;
   localparam logic [11:0] ADDR_PHI_CONST = 12'h200;
@@ -62,6 +65,8 @@ package merger_pkg;
 
   // register values
   localparam logic [31:0] ID_VALUE = 32'h4D52_4731;
+  // release 1.3.1: major 1, minor 3, revision 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0001_0301;
   localparam logic [5:0] DELAY_RESET = 6'd8;
   localparam logic [5:0] DELAY_MIN = 6'd1;
   localparam logic [5:0] DELAY_MAX = 6'd62;
diff --git a/rtl/merger_regfile.sv b/rtl/merger_regfile.sv
index d9e8e5a..b0a1e83 100644
--- a/rtl/merger_regfile.sv
+++ b/rtl/merger_regfile.sv
@@ -21,6 +21,7 @@ module merger_regfile
   input  logic                 acquiring,
   input  logic                 draining,
   input  logic [LINKS-1:0]     locked,
+  output logic                 drained_enable,
 
   // link events
   input  logic [LINKS-1:0]     missing_event,
@@ -52,6 +53,28 @@ module merger_regfile
     end
   end
 
+  // drain record (release 1.3.1): set at each edge at which the drain state
+  // is active, cleared by a hold write (CTRL written with bit 0 set), the set
+  // winning when both meet, and cleared by the core reset. In the layout the
+  // register is a spare flop behind the spare clock gate of its group, which
+  // takes drained_enable: the register's write condition with the reset in
+  // it, as for every gated register with a reset.
+  logic hold_write;
+  logic drained;
+
+  assign hold_write = write_ctrl && cfg_wdata[0];
+  assign drained_enable = !rst_n || draining || hold_write;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drained <= 1'b0;
+    end else if (draining) begin
+      drained <= 1'b1;
+    end else if (hold_write) begin
+      drained <= 1'b0;
+    end
+  end
+
   // mask words, each clocked only in reset or when written
   logic mask_lo_clk;
   logic mask_hi_clk;
@@ -166,9 +189,10 @@ module merger_regfile
         ADDR_CTRL: read_value = {31'd0, hold};
         ADDR_MASK_LO: read_value = mask[31:0];
         ADDR_MASK_HI: read_value = {{(64-LINKS){1'b0}}, mask[LINKS-1:32]};
-        ADDR_STATUS: read_value = {30'd0, draining, acquiring};
+        ADDR_STATUS: read_value = {29'd0, drained || draining, draining, acquiring};
         ADDR_LOCK_LO: read_value = locked[31:0];
         ADDR_LOCK_HI: read_value = {{(64-LINKS){1'b0}}, locked[LINKS-1:32]};
+        ADDR_REVISION: read_value = REVISION_VALUE;
         default: read_value = '0;
       endcase
     end
diff --git a/rtl/merger_spare_group.sv b/rtl/merger_spare_group.sv
index 4e816b9..d3f92d9 100644
--- a/rtl/merger_spare_group.sv
+++ b/rtl/merger_spare_group.sv
@@ -15,13 +15,23 @@
 // functional mode, and every register clock pin has a clock. A metal-only
 // change rewires a flop's data and output and the gate's enable; the flop
 // stays on its chain.
+//
+// With TAKEN set, a metal-only change has taken the group's first flop for a
+// register of the function (release 1.3.1: STATUS.drained of the register
+// file, which names that register in its own code), and the group's gate
+// takes that register's enable. The other flops keep their tied data and
+// share the gate, as the layout has them.
 
 module merger_spare_group #(
   parameter bit FLOPS = 1'b0,
-  parameter int FLOP_COUNT = 4
+  parameter int FLOP_COUNT = 4,
+  parameter bit TAKEN = 1'b0
 ) (
   input  logic clk,
-  input  logic scan_en
+  input  logic scan_en,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic enable
+  /* verilator lint_on UNUSEDSIGNAL */
 );
 
   // Tie cells: 24 gate inputs over three tie-low cells
@@ -68,12 +78,17 @@ module merger_spare_group #(
 
     merger_clock_gate u_gate (
       .clk         (clk),
-      .enable      (flop_state[0]),
+      .enable      (TAKEN ? enable : flop_state[0]),
       .test_enable (scan_en),
       .gated_clk   (flop_clk)
     );
 
-    for (genvar f = 0; f < FLOP_COUNT; f++) begin : g_flop
+    // the taken first flop is the register file's; its state bit reads 0
+    if (TAKEN) begin : g_taken
+      assign flop_state[0] = 1'b0;
+    end
+
+    for (genvar f = TAKEN ? 1 : 0; f < FLOP_COUNT; f++) begin : g_flop
       sg13g2_dfrbp_1 u_flop (
         .CLK     (flop_clk),
         .D       (flop_low),
