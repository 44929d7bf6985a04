--- a/rtl/top/axil_regs.sv
+++ b/rtl/top/axil_regs.sv
@@ -313,7 +313,7 @@
             end else if (read_capture && !memory_busy) begin
               read_source <= SOURCE_CAPTURE;
               read_state  <= READ_MEMORY;
-            end else if (read_refine && !memory_busy) begin
+            end else if (read_refine && !unit_busy) begin
               read_source <= SOURCE_REFINE;
               read_state  <= READ_MEMORY;
             end else if (read_sums) begin
@@ -398,7 +398,7 @@
         coef_bus_addr  <= write_address[9:3];
         coef_bus_wdata <= {{8{write_data[23]}}, write_data[23:0], {8{coef_held_i[23]}}, coef_held_i};
       end
-      if (read_start && read_refine && !memory_busy) begin
+      if (read_start && read_refine && !unit_busy) begin
         ref_bus_en   <= 1'b1;
         ref_bus_addr <= read_address[12:3];
       end
