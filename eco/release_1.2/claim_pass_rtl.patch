# =============================================================================
# claim_pass_rtl.patch
# Staging claim passed on at its end, release 1.1 to 1.2
# =============================================================================
#
# The RTL change of the functional ECO, as a unified diff against the fence
# hold queue of release 1.1. make applies it in reverse to a copy of rtl/ to
# rebuild the release 1.1 netlist and layout that the patch starts from.

--- a/rtl/vmou_fence_queue.sv
+++ b/rtl/vmou_fence_queue.sv
@@ -379,6 +379,7 @@
   logic [DOMAINS-1:0] head_short;
   logic [DOMAINS-1:0] head_fits;
   logic [DOMAINS-1:0] head_refused;
+  logic [DOMAINS-1:0] head_held;
   logic [DOMAINS-1:0] head_short_q;
 
   always_comb begin
@@ -389,11 +390,13 @@
     end
   end
 
+  assign head_held = any_parked & head_store & ~head_fits;
+
   always_ff @(posedge core_clk) begin
     if (rst) begin
       head_short_q <= '0;
     end else begin
-      head_short_q <= any_parked & head_store & ~head_fits;
+      head_short_q <= head_held;
     end
   end
 
@@ -528,6 +531,23 @@
   assign refused_grant = round_robin8(refused, claim_domain);
   assign claim_end     = release0_valid & (port0_domain == claim_domain);
 
+  // A store held back only by the floor is never refused, so at the end of a
+  // claim the claim passes at once to the next domain in turn, never the
+  // holder, with a ready waiting release or a parked head store that did not
+  // fit in that cycle or the one before. The second covers a store that fits
+  // only as the claim ends, whose registered fit test still holds it back. A
+  // passed claim keeps a floor of 8 credits, which covers any op and saves
+  // selecting its need; it lapses only when no domain is left.
+  logic [DOMAINS-1:0] held;
+  logic [DOMAINS-1:0] pass_request;
+  logic [DOMAINS-1:0] pass_grant;
+  logic               claim_pass;
+
+  assign held         = ((head_held | head_short_q) & ~block_q & ~wait_valid) | wait_ready;
+  assign pass_request = held & ~(DOMAINS'(1) << claim_domain);
+  assign pass_grant   = round_robin8(pass_request, claim_domain);
+  assign claim_pass   = claim_end & (|pass_request);
+
   always_comb begin
     refused_last = '0;
     for (int d = 0; d < DOMAINS; d++) begin
@@ -542,7 +562,11 @@
       claim_domain <= '0;
       claim_last   <= '0;
     end else if (claim_valid) begin
-      claim_valid <= ~claim_end;
+      claim_valid <= ~claim_end | claim_pass;
+      if (claim_pass) begin
+        claim_domain <= encode8(pass_grant);
+        claim_last   <= 3'd7;
+      end
     end else if (|refused) begin
       claim_valid  <= 1'b1;
       claim_domain <= encode8(refused_grant);
