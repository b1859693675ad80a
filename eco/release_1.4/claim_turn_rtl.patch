# =============================================================================
# claim_turn_rtl.patch
# Claim turn of a waiting head store, release 1.3 to 1.4
# =============================================================================
#
# Written by git diff c1f6caa 266aabb -- rtl/. The build takes it back from a
# copy of rtl/ to synthesize release 1.3's RTL, and patch ignores these lines.

diff --git a/rtl/vmou_fence_queue.sv b/rtl/vmou_fence_queue.sv
index edf31d9..9e8e818 100644
--- a/rtl/vmou_fence_queue.sv
+++ b/rtl/vmou_fence_queue.sv
@@ -536,17 +536,19 @@ module vmou_fence_queue
 
   // A store held back only by the floor is never refused, so at the end of a
   // claim the claim passes at once to the next domain in turn, never the
-  // holder, with a ready waiting release or a parked head store that did not
-  // fit in that cycle or the one before. The second covers a store that fits
-  // only as the claim ends, whose registered fit test still holds it back. A
-  // passed claim keeps a floor of 8 credits, which covers any op and saves
-  // selecting its need; it lapses only when no domain is left.
+  // holder, with a ready waiting release or a parked head store. A head store
+  // that fits as the claim ends counts too: behind the picks of other domains
+  // it may not leave before the next floor holds it back again. A passed
+  // claim keeps a floor of 8 credits, which covers any op and saves selecting
+  // its need; it lapses only when no domain is left.
+  logic [DOMAINS-1:0] head_waiting;
   logic [DOMAINS-1:0] held;
   logic [DOMAINS-1:0] pass_request;
   logic [DOMAINS-1:0] pass_grant;
   logic               claim_pass;
 
-  assign held         = ((head_held | head_short_q) & ~block_q & ~wait_valid) | wait_ready;
+  assign head_waiting = any_parked & head_store;
+  assign held         = ((head_held | head_short_q | head_waiting) & ~block_q & ~wait_valid) | wait_ready;
   assign pass_request = held & ~(DOMAINS'(1) << claim_domain);
   assign pass_grant   = round_robin8(pass_request, claim_domain);
   assign claim_pass   = claim_end & (|pass_request);
