--- a/model/rbp_reference_model.sv
+++ b/model/rbp_reference_model.sv
@@ -7,6 +7,7 @@
   localparam int OFFSETS = 27;
   localparam int TILE_BEATS = 256;
   localparam int USER_BITS = 167;
+  localparam bit [28:0] RESERVED_INDEX = 29'h1FFF_FFFF;  // from release 1.2
 
   // CONFIGURATION
   typedef struct packed {
@@ -42,6 +43,7 @@
     if (offset > 26) return 0;
     if (!cfg.offset_mask[offset]) return 0;
     if (record[2:0] != slot[2:0]) return 0;
+    if (record[57:29] == RESERVED_INDEX) return 0;
     return 1;
   endfunction
 
