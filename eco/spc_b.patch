--- a/rtl/spc_bank_arbiter.sv
+++ b/rtl/spc_bank_arbiter.sv
@@ -16,9 +16,30 @@
 );
 
   // WRITE GRANT
+  // The head yields to a lookup of its bank unless the queue holds six or
+  // more entries or the head has been refused four times.
   logic [15:0] head_bank_onehot;
+  logic        head_pending;
+  logic        head_named;
+  logic [2:0]  head_refusals;
 
-  assign write_grant = (queue_count != 4'd0) && !clearing;
+  assign head_pending = (queue_count != 4'd0) && !clearing;
+  assign write_grant = head_pending && (!head_named || (queue_count >= 4'd6) || (head_refusals == 3'd4));
+
+  always_comb begin
+    head_named = 1'b0;
+    for (int p = 0; p < 3; p++) begin
+      head_named = head_named || (valid[p] && bank[p][head_bank]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || write_grant) begin
+      head_refusals <= 3'd0;
+    end else if (head_pending) begin
+      head_refusals <= head_refusals + 3'd1;
+    end
+  end
 
   always_comb begin
     for (int b = 0; b < 16; b++) begin
