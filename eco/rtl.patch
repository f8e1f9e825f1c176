diff -ru a/rtl/axi_core_regs.sv b/rtl/axi_core_regs.sv
--- a/rtl/axi_core_regs.sv	2026-12-23 05:56:59.169894682 +0000
+++ b/rtl/axi_core_regs.sv	2026-12-23 05:56:59.179409076 +0000
@@ -19,6 +19,8 @@
 
   // init path
   output logic [5:0]             slice_qp,
+  output logic [3:0]             freeze_group,
+  output logic                   freeze_enable,
   output logic                   init_request_valid,
   output logic [6:0]             init_request_address,
   output logic [27:0]            init_request_values,
@@ -43,6 +45,7 @@
   localparam logic [9:0] BINS_WORD = 10'h005;
   localparam logic [9:0] COMMANDS_WORD = 10'h006;
   localparam logic [9:0] COPIED_WORD = 10'h007;
+  localparam logic [9:0] FREEZE_WORD = 10'h008;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -54,6 +57,9 @@
   bridge_state_t state;
   logic          seen;
   logic          take;
+  logic          lanes_active;
+  logic          freeze_wait;
+  logic          request_open;
   logic          init_access;
   logic [31:0]   byte_mask;
   logic [31:0]   read_value;
@@ -66,8 +72,22 @@
   logic [3:0]    bins_this_cycle;
   logic [31:0]   status;
 
+  // Hold a FREEZE write while any lane is streaming or draining
+  // Every bin in flight on one context must carry the same frozen flag,
+  // because a frozen bin passes its stage-2 state on to the next bin. State
+  // bit 1 is set in exactly those two lane states.
+  always_comb begin
+    lanes_active = 1'b0;
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      lanes_active = lanes_active || lane_state[3*lane + 1];
+    end
+  end
+
+  assign freeze_wait = (state == IDLE) && request_write && (request_address == FREEZE_WORD) && lanes_active;
+  assign request_open = request && !freeze_wait;
+
   // Take a request once, on its rising edge
-  assign take = request & ~seen & (state == IDLE);
+  assign take = request_open & ~seen & (state == IDLE);
   assign init_access = (request_address[9:7] == 3'b010);
   assign byte_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
 
@@ -92,7 +112,7 @@
     end else begin
       if (take) begin
         seen <= 1'b1;
-      end else if (!request) begin
+      end else if (!request_open) begin
         seen <= 1'b0;
       end
 
@@ -123,7 +143,7 @@
           if (init_done) begin
             init_valid <= 1'b0;
             acknowledge_data <= '0;
-            if (seen && request) begin
+            if (seen && request_open) begin
               state <= ANSWER;
               acknowledge <= 1'b1;
             end else begin
@@ -133,7 +153,7 @@
         end
 
         ANSWER: begin
-          if (!request) begin
+          if (!request_open) begin
             state <= IDLE;
             acknowledge <= 1'b0;
           end
@@ -158,6 +178,7 @@
       BINS_WORD: read_value = bin_count;
       COMMANDS_WORD: read_value = command_count;
       COPIED_WORD: read_value = copied_count;
+      FREEZE_WORD: read_value = {23'h0, freeze_enable, 4'h0, freeze_group};
       default: read_value = '0;
     endcase
   end
@@ -171,6 +192,21 @@
     end
   end
 
+  // Write the freeze group and enable
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      freeze_group <= 4'd0;
+      freeze_enable <= 1'b0;
+    end else if (take && request_write && request_address == FREEZE_WORD) begin
+      if (request_strobe[0]) begin
+        freeze_group <= request_data[3:0];
+      end
+      if (request_strobe[1]) begin
+        freeze_enable <= request_data[8];
+      end
+    end
+  end
+
   // Set sticky errors, letting a new event win over a clear in the same cycle
   always_comb begin
     error_set = '0;
diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-23 05:56:59.170020849 +0000
+++ b/rtl/axi_regs.sv	2026-12-23 05:56:59.179779561 +0000
@@ -31,6 +31,8 @@
 
   // core side
   output logic [5:0]           slice_qp,
+  output logic [3:0]           freeze_group,
+  output logic                 freeze_enable,
   output logic                 init_request_valid,
   output logic [6:0]           init_request_address,
   output logic [27:0]          init_request_values,
@@ -85,7 +87,7 @@
 
   // Decode the word address
   function automatic logic is_core_register(input logic [9:0] word);
-    return (word >= 10'h002) && (word <= 10'h007);
+    return (word >= 10'h002) && (word <= 10'h008);
   endfunction
 
   function automatic logic is_init(input logic [9:0] word);
@@ -290,6 +292,8 @@
     .acknowledge_data(acknowledge_data),
     .in_reset(core_in_reset),
     .slice_qp(slice_qp),
+    .freeze_group(freeze_group),
+    .freeze_enable(freeze_enable),
     .init_request_valid(init_request_valid),
     .init_request_address(init_request_address),
     .init_request_values(init_request_values),
diff -ru a/rtl/porphyry.sv b/rtl/porphyry.sv
--- a/rtl/porphyry.sv	2026-12-23 05:56:59.170659817 +0000
+++ b/rtl/porphyry.sv	2026-12-23 05:56:59.180065797 +0000
@@ -74,6 +74,8 @@
   logic [127:0]            lane_dirty_load_value;
 
   logic [5:0]              slice_qp;
+  logic [3:0]              freeze_group;
+  logic                    freeze_enable;
   logic                    init_request_valid;
   logic [6:0]              init_request_address;
   logic [27:0]             init_request_values;
@@ -127,6 +129,8 @@
       .hold(lane_hold[lane]),
       .restore_done(lane_restore_done[lane]),
       .restore_level(restore_level),
+      .freeze_group(freeze_group),
+      .freeze_enable(freeze_enable),
       .copy_read_enable(lane_copy_read_enable[lane]),
       .copy_read_address(lane_copy_read_address),
       .copy_read_data(lane_copy_read_data[56*lane +: 56]),
@@ -232,6 +236,8 @@
     .s_axi_rdata(s_axi_rdata),
     .s_axi_rresp(s_axi_rresp),
     .slice_qp(slice_qp),
+    .freeze_group(freeze_group),
+    .freeze_enable(freeze_enable),
     .init_request_valid(init_request_valid),
     .init_request_address(init_request_address),
     .init_request_values(init_request_values),
diff -ru a/rtl/update_lane.sv b/rtl/update_lane.sv
--- a/rtl/update_lane.sv	2026-12-23 05:56:59.170919835 +0000
+++ b/rtl/update_lane.sv	2026-12-23 05:56:59.180366351 +0000
@@ -21,6 +21,8 @@
   input  logic         hold,
   input  logic         restore_done,
   input  logic [2:0]   restore_level,
+  input  logic [3:0]   freeze_group,
+  input  logic         freeze_enable,
   input  logic         copy_read_enable,
   input  logic [6:0]   copy_read_address,
   output logic [55:0]  copy_read_data,
@@ -43,6 +45,8 @@
   logic        read_skip;
   (* keep *) logic [3:0] read_ctx;
   (* keep *) logic read_enable;
+  (* keep *) logic read_frozen;
+  (* keep *) logic read_request;
 
   // Data stage
   logic        data_valid;
@@ -50,6 +54,7 @@
   logic        data_value;
   logic [2:0]  data_candidate;
   logic        data_last;
+  (* keep *) logic data_frozen;
   logic        pick_update;
   logic        pick_forward;
   logic        pick_combine;
@@ -67,6 +72,7 @@
   logic        update_last;
   logic [STATE_BITS-1:0] base_state;
   (* keep *) logic fwd_sel;
+  (* keep *) logic update_frozen;
   logic [23:0] current_state;
   logic [3:0]  shift_index;
   logic [2:0]  shift_sum;
@@ -184,6 +190,20 @@
                   || read_combined;
   assign read_enable = read_valid && !read_skip;
 
+  // Freeze the bins of the frozen context group
+  // A frozen bin always reads the regfile. Its older bins on the same context
+  // are frozen too and stored nothing, so no bypass holds its state.
+  assign read_frozen = freeze_enable && (read_ctx == freeze_group);
+  assign read_request = read_enable || (read_valid && read_frozen);
+
+  // Carry each bin's frozen flag along the pipeline
+  // The flags have no reset, because they act only through store_we and
+  // fwd_sel, which are reset.
+  always_ff @(posedge clock) begin
+    data_frozen <= read_frozen;
+    update_frozen <= data_frozen;
+  end
+
   always_ff @(posedge clock) begin
     if (reset) begin
       data_valid <= 1'b0;
@@ -240,7 +260,7 @@
       update_value <= data_value;
       update_candidate <= data_candidate;
       update_last <= data_last;
-      fwd_sel <= data_valid && pick_update;
+      fwd_sel <= data_valid && pick_update && !update_frozen;
     end
   end
 
@@ -306,7 +326,7 @@
       cost_index <= 7'd0;
     end else begin
       write_body <= update_valid && !update_last;
-      store_we <= update_valid;
+      store_we <= update_valid && !update_frozen;
       write_context <= update_context;
       write_candidate <= update_candidate;
       write_last <= update_last;
@@ -416,7 +436,7 @@
   // Hand the regfile to the copy engine while held and quiet
   assign copy_active = hold && (state != LANE_STREAMING) && (state != LANE_DRAINING);
 
-  assign regfile_read_enable = copy_active ? copy_read_enable : read_enable;
+  assign regfile_read_enable = copy_active ? copy_read_enable : read_request;
   assign regfile_read_address = copy_active ? copy_read_address : read_context[7:1];
   assign regfile_write_enable = copy_active ? copy_write_enable : flush_enable;
   assign regfile_write_address = copy_active ? copy_write_address : combine_address;
