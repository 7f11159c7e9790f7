--- a/tb/mattagami_fbc_tb.sv
+++ b/tb/mattagami_fbc_tb.sv
@@ -23,6 +23,10 @@
   localparam logic [5:0] REG_IRQ_STATUS = 6'h07;
   localparam logic [5:0] REG_IRQ_ENABLE = 6'h08;
   localparam logic [5:0] REG_FRAME_COUNT = 6'h09;
+  localparam logic [5:0] REG_ID = 6'h0A;
+
+  // Part code 4642, base-layer revision 1, metal revision 1
+  localparam logic [31:0] ID_VALUE = 32'h4642_0101;
 
   // AHB transfer types
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
@@ -2105,7 +2109,7 @@
     for (int w = 0; w < 64; w++) begin
       if (w == REG_STATUS)
         continue;
-      expect_reg(w[5:0], (w < 10) ? reset_value[w] : 0, "reset value");
+      expect_reg(w[5:0], (w < 10) ? reset_value[w] : (w == REG_ID) ? ID_VALUE : 0, "reset value");
     end
     wait_idle("after reset", 500);
     expect_reg(REG_STATUS, 32'h5, "idle after reset");
@@ -2133,10 +2137,15 @@
     reg_write(REG_STATUS, 32'hFFFFFFFF);
     reg_write(REG_FRAME_COUNT, 32'hFFFFFFFF);
     reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
+    reg_write(REG_ID, 32'h0);
+    expect_reg(REG_ID, ID_VALUE, "ID after a write of zero");
+    reg_write(REG_ID, 32'hFFFFFFFF);
+    expect_reg(REG_ID, ID_VALUE, "ID after a write of ones");
     for (int w = 10; w < 64; w++)
       reg_write(w[5:0], 32'hFFFFFFFF);
-    for (int w = 10; w < 64; w++)
+    for (int w = 11; w < 64; w++)
       expect_reg(w[5:0], 32'd0, "unmapped word");
+    expect_reg(REG_ID, ID_VALUE, "after unmapped writes");
     for (int w = 0; w < 6; w++)
       expect_reg(w[5:0], 32'd0, "after unmapped writes");
     expect_reg(REG_IRQ_ENABLE, 32'd0, "after unmapped writes");
