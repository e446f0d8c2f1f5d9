Test input of the late-change mechanism: a patch that changes a comment of the top's RTL
and nothing else, so that the patched tree synthesizes to the same registers.

--- a/rtl/lke_top.sv
+++ b/rtl/lke_top.sv
@@ -1,4 +1,5 @@
 // Flow-lock engine top level
+// (comment added by the late-change mechanism's test patch)
 module lke_top #(
   parameter int SB_ENTRIES = 32
 ) (
