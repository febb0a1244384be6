--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -42,12 +42,13 @@
 
   logic        write_access;
   logic        read_access;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic        voxel_error_flag;
   logic        acc_in_error_flag;
   logic        core_reset_flag;
   logic        push_full_flag;
   logic        push_repeat_flag;
+  logic        drained_flag;
   logic [31:0] brick_count;
   logic [7:0]  done_sequence;
   logic [31:0] shear;
@@ -71,12 +72,13 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       run               <= 1'b0;
-      irq_enable        <= 3'd0;
+      irq_enable        <= 4'd0;
       voxel_error_flag  <= 1'b0;
       acc_in_error_flag <= 1'b0;
       core_reset_flag   <= 1'b1;
       push_full_flag    <= 1'b0;
       push_repeat_flag  <= 1'b0;
+      drained_flag      <= 1'b0;
       irq               <= 1'b0;
       resume            <= 1'b0;
     end else begin
@@ -84,21 +86,25 @@
         run <= access_data[0];
       end
       if (write_access && access_address == ADDR_IRQ_ENABLE) begin
-        irq_enable <= access_data[2:0];
+        irq_enable <= access_data[3:0];
       end
       voxel_error_flag  <= voxel_error  || (voxel_error_flag  && !(clear && access_data[4]));
       acc_in_error_flag <= acc_in_error || (acc_in_error_flag && !(clear && access_data[5]));
       core_reset_flag   <= core_reset_flag && !(clear && access_data[6]);
       push_full_flag    <= push_full    || (push_full_flag    && !(clear && access_data[7]));
       push_repeat_flag  <= push_repeat  || (push_repeat_flag  && !(clear && access_data[8]));
+      // Set by every counted drain, the event that loads BRICK_COUNT and
+      // done_sequence.
+      drained_flag      <= drain_done   || (drained_flag      && !(clear && access_data[10]));
       resume            <= write_access && access_address == ADDR_CTRL && access_data[1];
       irq               <= (irq_enable[0] && slot_free)
                         || (irq_enable[1] && voxel_error_flag)
-                        || (irq_enable[2] && acc_in_error_flag);
+                        || (irq_enable[2] && acc_in_error_flag)
+                        || (irq_enable[3] && drained_flag);
     end
   end
 
-  assign status = {done_sequence, last_sequence, 6'd0, discard, push_repeat_flag, push_full_flag,
+  assign status = {done_sequence, last_sequence, 5'd0, drained_flag, discard, push_repeat_flag, push_full_flag,
                    core_reset_flag, acc_in_error_flag, voxel_error_flag, queued, busy, slot_free};
 
   // Drained bricks
@@ -240,7 +246,7 @@
     case (access_address)
       ADDR_CTRL        : read_value = {31'd0, run};
       ADDR_STATUS      : read_value = status;
-      ADDR_IRQ_ENABLE  : read_value = {29'd0, irq_enable};
+      ADDR_IRQ_ENABLE  : read_value = {28'd0, irq_enable};
       ADDR_BRICK_COUNT : read_value = brick_count;
       ADDR_SHEAR       : read_value = shear;
       ADDR_SAMPLE      : read_value = sample;
