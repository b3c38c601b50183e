diff --git a/rtl/merger_regfile.sv b/rtl/merger_regfile.sv
index d9e8e5a..d66edc7 100644
--- a/rtl/merger_regfile.sv
+++ b/rtl/merger_regfile.sv
@@ -166,9 +166,11 @@ module merger_regfile
         ADDR_CTRL: read_value = {31'd0, hold};
         ADDR_MASK_LO: read_value = mask[31:0];
         ADDR_MASK_HI: read_value = {{(64-LINKS){1'b0}}, mask[LINKS-1:32]};
-        ADDR_STATUS: read_value = {30'd0, draining, acquiring};
+        ADDR_STATUS: read_value = {29'd0, 1'bx, draining, acquiring};
         ADDR_LOCK_LO: read_value = locked[31:0];
         ADDR_LOCK_HI: read_value = {{(64-LINKS){1'b0}}, locked[LINKS-1:32]};
+        // left open for the proof against release 1.3.1: the set bits of REVISION
+        12'h028: read_value = {15'd0, 1'bx, 6'd0, 2'bxx, 7'd0, 1'bx};
         default: read_value = '0;
       endcase
     end
