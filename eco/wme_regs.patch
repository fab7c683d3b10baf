--- a/rtl/wme_regs.sv
+++ b/rtl/wme_regs.sv
@@ -75,7 +75,8 @@
     .q(clk_up_seen)
   );
 
-  // One flop takes the asynchronous assertion so that every decision below sees the same value.
+  // One flop takes the asynchronous assertion so that the decisions below see one value of it.
+  // Only the raise also reads the synchronizer output itself.
   always_ff @(posedge hclk) begin
     clk_down <= !clk_reset_n_seen || !clk_up_seen;
   end
@@ -123,6 +124,7 @@
   logic [9:0] access_address;
   logic access_write;
   logic [1:0] quiet;
+  logic request_pending;
   logic raise;
   logic clk_reset_sticky;
   logic clk_reset_sticky_next;
@@ -133,7 +135,14 @@
   // A new request waits until the request has been low for three cycles and the acknowledge
   // is low. After hresetn cuts a handshake the clk side can still acknowledge the old request,
   // and with clk at more than twice the hclk rate that shows in acknowledge_seen in time.
-  assign raise = front_state == FRONT_REQUEST && !clk_down && quiet == 2'd3 && !acknowledge_seen;
+  // Until hresetn has acted, this half can hold any state, so a request also needs an access
+  // that the bus made (request_pending) and the clk reset synchronizer's own output, which
+  // rst_n clears at once even while hclk is stopped. rst_n can fall inside the setup window of
+  // a raise and split the registers that it loads. Every split ends alike: clk_down is 1 at the
+  // next edge, so FRONT_REQUEST and FRONT_WAIT go to FRONT_ERROR and the request drops, and the
+  // clk side is in reset before it can take the request.
+  assign raise = front_state == FRONT_REQUEST && request_pending && clk_reset_n_seen && !clk_down
+    && quiet == 2'd3 && !acknowledge_seen;
 
   always_comb begin
     front_next = FRONT_IDLE;
@@ -196,16 +205,30 @@
   end
 
   // request
+  // clk_down drops the request in any state. It comes first, with hresetn, though a raise
+  // never meets it, so that the request is known as soon as clk_down is, even in a four-state
+  // simulation of the netlist from an unknown state.
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!hresetn || clk_down) begin
       request <= 1'b0;
     end else if (raise) begin
       request <= 1'b1;
-    end else if (front_state == FRONT_WAIT && (acknowledge_seen || clk_down)) begin
+    end else if (front_state == FRONT_WAIT && acknowledge_seen) begin
       request <= 1'b0;
     end
   end
 
+  // Set by an access that enters FRONT_REQUEST and held while it waits there, so it follows
+  // front_state in every state that hresetn reaches. clk_down clears it first for the same
+  // reason as the request.
+  always_ff @(posedge hclk) begin
+    if (!hresetn || clk_down) begin
+      request_pending <= 1'b0;
+    end else begin
+      request_pending <= front_next == FRONT_REQUEST && (access || request_pending);
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (!hresetn || request) begin
       quiet <= 2'd0;
