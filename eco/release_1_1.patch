--- a/rtl/top/axil_regs.sv
+++ b/rtl/top/axil_regs.sv
@@ -84,6 +84,7 @@
   logic [23:0]      coef_held_i;
   logic             unit_busy;
   logic             memory_busy;
+  logic             refine_memory_busy;
 
   // Sample each channel's status in the middle of a slot
   always_ff @(posedge clk_half) begin
@@ -98,6 +99,9 @@
   assign memory_busy = capture_busy || refine_busy || command_request[0] || command_request[1]
                        || cmd_capture || cmd_refine;
 
+  // Refuse refinement-memory reads while STATUS shows a load, the store clear included
+  assign refine_memory_busy = memory_busy || load_busy || command_request[2] || cmd_load;
+
   // Decode the write address
   logic [9:0] write_word;
   logic       write_local;
@@ -313,7 +317,7 @@
             end else if (read_capture && !memory_busy) begin
               read_source <= SOURCE_CAPTURE;
               read_state  <= READ_MEMORY;
-            end else if (read_refine && !memory_busy) begin
+            end else if (read_refine && !refine_memory_busy) begin
               read_source <= SOURCE_REFINE;
               read_state  <= READ_MEMORY;
             end else if (read_sums) begin
@@ -398,7 +402,7 @@
         coef_bus_addr  <= write_address[9:3];
         coef_bus_wdata <= {{8{write_data[23]}}, write_data[23:0], {8{coef_held_i[23]}}, coef_held_i};
       end
-      if (read_start && read_refine && !memory_busy) begin
+      if (read_start && read_refine && !refine_memory_busy) begin
         ref_bus_en   <= 1'b1;
         ref_bus_addr <= read_address[12:3];
       end
