--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -33,7 +33,7 @@
     input      [63:0] pcount_read_value
 );
 
-    localparam [31:0] BLOCK_ID = 32'h4C465501;
+    localparam [31:0] BLOCK_ID = 32'h4C465502;
 
     localparam [1:0] STALE = 2'd0;
     localparam [1:0] IDLE  = 2'd1;
@@ -64,7 +64,7 @@
     wire        bad_read     = !request_write & !(in_registers | in_log | in_pcount);
     wire        refused      = bad_write | bad_read;
     wire        slow_read    = !request_write & (in_log | pcount_low);
-    wire [19:0] holdoff_new  = (request_data[19:10] == 10'd0) ? 20'd1024 : request_data[19:0];
+    wire [19:0] holdoff_new  = (request_data[19:11] == 9'd0) ? 20'd2048 : request_data[19:0];
 
     // Select a register
     integer p;
