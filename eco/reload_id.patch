diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 7e3c566..fc14218 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -77,7 +77,7 @@ module apb_regs #(
     localparam logic [11:0] ADDR_LOG_STATUS = 12'h044;
     localparam logic [11:0] ADDR_LOG_DATA0  = 12'h060;
 
-    localparam logic [31:0] ID_VALUE        = 32'h574C_4201;
+    localparam logic [31:0] ID_VALUE        = 32'h574C_4202;
     localparam logic [31:0] HWCFG_VALUE     = {8'd0, 8'd32, 8'd64, 4'd0, 4'(LOG_BANKS)};
     localparam logic [5:0]  TIMEOUT_RESET   = 6'h3F;
     localparam logic [11:0] PRESCALE_RESET  = 12'h429;
@@ -330,9 +330,12 @@ module apb_regs #(
 
             // Requests are raised a cycle after their data, and only once
             // the core is up and the previous handshake has returned to idle.
-            if (!core_up)
-                cfg_req_q <= 1'b0;
-            else if (cfg_req_q & cfg_ack_at_pclk)
+            // The copy stays pending while the core is in reset, so that
+            // the core takes both registers again once it is seen up.
+            if (!core_up) begin
+                cfg_req_q     <= 1'b0;
+                cfg_pending_q <= 1'b1;
+            end else if (cfg_req_q & cfg_ack_at_pclk)
                 cfg_req_q <= 1'b0;
             else if (cfg_pending_q & cfg_idle & (state_q != ST_CONFIG)) begin
                 cfg_req_q     <= 1'b1;
