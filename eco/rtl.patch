--- a/rtl/rbp_ingest.v
+++ b/rtl/rbp_ingest.v
@@ -152,8 +152,9 @@
             wire [4:0]  offset = record[62:58];
             wire        offset_ok = head_mask[offset];
             wire        slot_ok = (record[2:0] == slot);
+            wire        index_ok = ~&record[57:29];    // reserved input index
 
-            assign head_keep[slot] = record[63] & offset_ok & slot_ok;
+            assign head_keep[slot] = record[63] & index_ok & offset_ok & slot_ok;
             assign head_drop[slot] = record[63] & ~head_keep[slot];
             assign head_checked[64*slot+63:64*slot] = record & {64{head_keep[slot]}};
             assign beat_checked_offsets[5*slot+4:5*slot] = offset;
