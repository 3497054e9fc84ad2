--- a/rtl/dsp_regs.sv
+++ b/rtl/dsp_regs.sv
@@ -46,6 +46,7 @@
   logic [31:0] read_value;
   logic        config_clk;
   logic        length_error;
+  logic        dropped;
   logic [15:0] bursts_done;
   logic [15:0] bursts_dropped;
   logic [15:0] starts_ignored;
@@ -81,7 +82,7 @@
           read_value = {31'd0, run};
         end
         ADDRESS_STATUS: begin
-          read_value = {30'd0, length_error, idle};
+          read_value = {29'd0, dropped, length_error, idle};
         end
         ADDRESS_PREAMBLE_LENGTH: begin
           read_value = {23'd0, preamble_length};
@@ -183,6 +184,7 @@
     if (!rst_n) begin
       out_of_reset <= 1'b0;
       length_error <= 1'b0;
+      dropped <= 1'b0;
       bursts_done <= 16'd0;
       bursts_dropped <= 16'd0;
       starts_ignored <= 16'd0;
@@ -193,6 +195,11 @@
       end else if (write_accepted && (address == ADDRESS_STATUS) && write_data[1]) begin
         length_error <= 1'b0;
       end
+      if (dropped_pulse) begin
+        dropped <= 1'b1;
+      end else if (write_accepted && (address == ADDRESS_STATUS) && write_data[2]) begin
+        dropped <= 1'b0;
+      end
       if (done_pulse) begin
         bursts_done <= bursts_done + 16'd1;
       end
