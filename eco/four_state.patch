diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -125,6 +125,18 @@
     $display("four_state: %0d bins streamed into lane 0", count);
   endtask
 
+  // Stream bins into every lane at once, the last ones marked
+  task automatic stream_all(input int count);
+    for (int index = 0; index < count; index++) begin
+      for (int lane = 0; lane < N_LANES; lane++)
+        bin_data[16*lane +: 16] <= {7'd0, index[0], 1'b1, 3'd0, 3'd2, index == count - 1};
+      bin_valid <= '1;
+      do @(posedge core_clk); while (bin_ready != '1);
+    end
+    bin_valid <= '0;
+    $display("four_state: %0d bins streamed into every lane", count);
+  endtask
+
   initial begin
     // Hold both resets with the clocks running
     $display("four_state: resets asserted for %0d core cycles", RESET_CYCLES);
@@ -144,6 +156,14 @@
     axi_write(12'h004, 32'h1234_5678);
     axi_read(12'h004);
     axi_write(12'h400, 32'h0000_0007);
+
+    // Freeze group 0, which the streams use, so the flag flops are written
+    axi_write(12'h020, 32'h0000_0100);
+    axi_read(12'h020);
+    if (s_axi_rdata[8:0] !== 9'h100) begin
+      $display("FAIL four_state: FREEZE reads %08h after the write of 00000100", s_axi_rdata);
+      $fatal(1);
+    end
     command(16'h0001);
     wait (cmt_ready);
     @(posedge core_clk);
@@ -152,6 +172,15 @@
     $display("four_state: result %08h at cycle %0d", res_data, cycle);
     axi_read(12'h00C);
     axi_read(12'h014);
+
+    // Stream the frozen group into every lane after a restore
+    command(16'h00FF);
+    wait (cmt_ready);
+    @(posedge core_clk);
+    stream_all(12);
+    repeat (20) @(posedge core_clk);
+    axi_write(12'h020, 32'h0000_0000);
+    axi_read(12'h014);
     repeat (TAIL_CYCLES) @(posedge core_clk);
 
     if (unknown_cycles > 0) begin
