--- a/rtl/dmu_reg_port.sv
+++ b/rtl/dmu_reg_port.sv
@@ -29,6 +29,7 @@
     logic        launch;
     logic        req_out;
     logic        for_host;
+    logic        ack_held;
     logic        xfer_write;
     logic [7:0]  xfer_addr;
     logic [31:0] xfer_wdata;
@@ -65,11 +66,13 @@
     );
 
     // Capture the pins
-    always_ff @(posedge port_clk or negedge handshake_rst_n) begin
-        if (!handshake_rst_n)
+    // The port reset reaches the registers behind launch only on an edge, so that launch keeps its value from one
+    // edge to the next while the reset asserts and the registers that it loads take the whole request or none of it.
+    always_ff @(posedge port_clk or negedge core_idle_n) begin
+        if (!core_idle_n)
             req_pin <= 1'b0;
         else
-            req_pin <= reg_req;
+            req_pin <= reg_req && handshake_rst_n;
     end
 
     always_ff @(posedge port_clk) begin
@@ -79,7 +82,7 @@
     end
 
     // Launch only when the last request and acknowledge are both low
-    assign launch = req_pin && !reg_ack && !req_out && !ack_sync;
+    assign launch = req_pin && !ack_held && !req_out && !ack_sync;
 
     // Keep an access that is in flight across a port reset so that a write is never cut short.
     always_ff @(posedge port_clk or negedge core_idle_n) begin
@@ -100,18 +103,33 @@
     end
 
     // Answer the host
+    always_ff @(posedge port_clk or negedge core_idle_n) begin
+        if (!core_idle_n)
+            for_host <= 1'b0;
+        else if (!handshake_rst_n)
+            for_host <= 1'b0;
+        else if (launch)
+            for_host <= 1'b1;
+        else if (req_out && ack_sync)
+            for_host <= 1'b0;
+    end
+
+    // Hold the acknowledge for launch apart from reg_ack, which the port reset clears at once
+    always_ff @(posedge port_clk or negedge core_idle_n) begin
+        if (!core_idle_n)
+            ack_held <= 1'b0;
+        else if (req_out && ack_sync && for_host)
+            ack_held <= 1'b1;
+        else if (!req_pin)
+            ack_held <= 1'b0;
+    end
+
     always_ff @(posedge port_clk or negedge handshake_rst_n) begin
         if (!handshake_rst_n) begin
-            for_host <= 1'b0;
             reg_ack <= 1'b0;
             reg_rdata <= 32'd0;
         end
         else begin
-            if (launch)
-                for_host <= 1'b1;
-            else if (req_out && ack_sync)
-                for_host <= 1'b0;
-
             if (req_out && ack_sync && for_host) begin
                 reg_ack <= 1'b1;
                 reg_rdata <= read_hold;
