--- a/rtl/spine/fbc_regs.v
+++ b/rtl/spine/fbc_regs.v
@@ -42,6 +42,7 @@
   localparam ADDR_IRQ_STATUS  = 6'h07;
   localparam ADDR_IRQ_ENABLE  = 6'h08;
   localparam ADDR_FRAME_COUNT = 6'h09;
+  localparam ADDR_ID          = 6'h0A;
 
   // Signals of the core side
   reg         core_ack;
@@ -324,6 +325,7 @@
         ADDR_IRQ_STATUS:  read_data = {26'd0, irq_status};
         ADDR_IRQ_ENABLE:  read_data = {26'd0, irq_enable};
         ADDR_FRAME_COUNT: read_data = {24'd0, frame_count};
+        ADDR_ID:          read_data = 32'h4642_0101;
         default:          read_data = 32'd0;
       endcase
     end
