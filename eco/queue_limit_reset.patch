--- a/rtl/tmx_regs.sv
+++ b/rtl/tmx_regs.sv
@@ -315,7 +315,7 @@
     if (!rst_n) begin
       cfg_enable <= 4'b1111;
       cfg_soft_reset <= 4'b0000;
-      cfg_queue_limit <= {4{6'd34}};
+      cfg_queue_limit <= {4{6'd29}};
     end else if (write_cfg) begin
       cfg_enable[port] <= access_wdata[0];
       cfg_soft_reset[port] <= access_wdata[1];
