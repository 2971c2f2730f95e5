Register port: a request counts once it has been seen on three clk_reg edges in a row, so one raised as rst_reg_n rises is served exactly once
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -95,6 +95,23 @@
         .q   (busy_seen)
     );
 
+    // rst_reg_n reaches this half on the third clk_reg edge after it falls,
+    // so a request counts only once it has been seen on three edges in a
+    // row. A request raised at or after the fall of rst_reg_n is then never
+    // forwarded ahead of the reset, and the drain cannot let it run twice.
+    logic [1:0] request_history;
+    logic       request_held;
+
+    always_ff @(posedge clk_reg_g) begin
+        if (rst_reg) begin
+            request_history <= '0;
+        end else begin
+            request_history <= {request_history[0], reg_req};
+        end
+    end
+
+    assign request_held = reg_req && request_history[0] && request_history[1];
+
     assign local_access = reg_addr == AddrId || reg_addr == AddrStatus;
 
     always_comb begin
@@ -131,7 +148,7 @@
                 end
 
                 RegIdle: begin
-                    if (reg_req) begin
+                    if (request_held) begin
                         if (local_access) begin
                             reg_ack <= 1'b1;
                             reg_rdata <= local_rdata;
