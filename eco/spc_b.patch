--- a/rtl/spc_bank_arbiter.sv
+++ b/rtl/spc_bank_arbiter.sv
@@ -16,9 +16,49 @@
 );
 
   // WRITE GRANT
+  // The head yields to a lookup of its bank unless the queue holds six or
+  // more entries or the head has waited four cycles since its acceptance,
+  // whatever stood ahead of it in the queue.
   logic [15:0] head_bank_onehot;
+  logic        head_pending;
+  logic        head_named;
+  logic        head_waited;
 
-  assign write_grant = (queue_count != 4'd0) && !clearing;
+  assign head_pending = (queue_count != 4'd0) && !clearing;
+  assign write_grant = head_pending && (!head_named || (queue_count >= 4'd6) || head_waited);
+
+  always_comb begin
+    head_named = 1'b0;
+    for (int p = 0; p < 3; p++) begin
+      head_named = head_named || (valid[p] && bank[p][head_bank]);
+    end
+  end
+
+  // ACCEPTANCES OF THE LAST FOUR EDGES
+  // The queue count changes at each edge by the acceptance less the grant,
+  // so the count's low bit against its value before the edge, with the
+  // grant, gives the acceptance at the edge. The queue is in order of
+  // acceptance, so the head was accepted five or more edges before the write
+  // edge exactly when the queue holds more entries than were accepted at the
+  // last four edges.
+  logic       count_parity;   // queue count's low bit less the grant, for the next edge
+  logic       accepted_now;   // an acceptance at the last edge
+  logic [2:0] accepted;       // acceptances at the three edges before it
+  logic [2:0] recent;
+
+  assign accepted_now = queue_count[0] ^ count_parity;
+  assign recent = 3'(accepted_now) + 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]);
+  assign head_waited = queue_count > 4'(recent);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      count_parity <= 1'b0;
+      accepted     <= 3'd0;
+    end else begin
+      count_parity <= queue_count[0] ^ write_grant;
+      accepted     <= {accepted[1:0], accepted_now};
+    end
+  end
 
   always_comb begin
     for (int b = 0; b < 16; b++) begin
