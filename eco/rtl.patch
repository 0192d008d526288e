--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -83,8 +83,8 @@
   logic        rejected;
   logic        hold;
   logic [15:0] frame_count;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
   logic        config_sent;
 
   logic [31:0] lambda;
@@ -149,8 +149,8 @@
   logic        rejected_next;
   logic        hold_next;
   logic [15:0] frame_count_next;
-  logic [1:0]  irq_status_next;
-  logic [1:0]  irq_enable_next;
+  logic [2:0]  irq_status_next;
+  logic [2:0]  irq_enable_next;
   logic        config_sent_next;
   logic        error_event;
   logic        reject_event;
@@ -165,7 +165,7 @@
     enable_next = write_ctrl ? hwdata[0] : enable;
     lambda_flipped_next = (write_lambda & lambda_legal) ? (hwdata ^ LAMBDA_RESET) : lambda_flipped;
     floor_flipped_next = (write_floor & floor_legal) ? (hwdata ^ FLOOR_RESET) : floor_flipped;
-    irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;
+    irq_enable_next = write_irq_enable ? hwdata[2:0] : irq_enable;
 
     // band reset requests
     band_pending_next = band_pending;
@@ -200,7 +200,7 @@
     framing_error_next = framing_error & !(write_status & hwdata[1]);
     overrun_next = overrun & !(write_status & hwdata[2]);
     rejected_next = rejected & !(write_status & hwdata[3]);
-    irq_status_next = irq_status & ~(write_irq_status ? hwdata[1:0] : 2'b00);
+    irq_status_next = irq_status & ~(write_irq_status ? hwdata[2:0] : 3'b000);
     hold_next = hold;
     frame_count_next = frame_count;
     if (status_take) begin
@@ -209,6 +209,8 @@
       framing_error_next = framing_error_next | status_framing;
       overrun_next = overrun_next | status_overrun;
       irq_status_next[0] = irq_status_next[0] | status_done;
+      // a frame done whose status carries a held Riccati update
+      irq_status_next[2] = irq_status_next[2] | (status_done & status_hold);
     end
     if (reject_event) begin
       rejected_next = 1'b1;
@@ -230,8 +232,8 @@
       rejected <= 1'b0;
       hold <= 1'b0;
       frame_count <= 16'd0;
-      irq_status <= 2'd0;
-      irq_enable <= 2'd0;
+      irq_status <= 3'd0;
+      irq_enable <= 3'd0;
       config_sent <= 1'b0;
       irq_frame <= 1'b0;
     end else begin
@@ -261,12 +263,12 @@
   always_comb begin
     read_value = 32'd0;
     case (haddr[4:2])
-      ID: read_value = {16'hDE7B, 8'h01, 4'h0, 4'(LANES)};
+      ID: read_value = {16'hDE7B, 8'h02, 4'h0, 4'(LANES)};
       CTRL: read_value = {31'd0, enable_next};
       STATUS: read_value = {frame_count_next, 10'd0, config_pending_next, hold_next,
                             rejected_next, overrun_next, framing_error_next, core_busy};
-      IRQ_STATUS: read_value = {30'd0, irq_status_next};
-      IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
+      IRQ_STATUS: read_value = {29'd0, irq_status_next};
+      IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
       LAMBDA: read_value = lambda_flipped_next ^ LAMBDA_RESET;
       FLOOR: read_value = floor_flipped_next ^ FLOOR_RESET;
       BAND_RESET: read_value = band_pending_next;
