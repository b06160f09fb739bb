--- a/rtl/tg_fetch.sv
+++ b/rtl/tg_fetch.sv
@@ -114,12 +114,24 @@
     end
   end
 
-  // Rank the lanes, starting at prio and counting up
+  // Rank the lanes, starting at the leader and counting up
   function automatic int ranked(input logic head, input int rank);
     return (int'(head) + rank) % LANES;
   endfunction
 
-  assign leader = prio & (LANES > 1);
+  // Alternate the priority on every conflict
+  // The toggle is 0 after a core reset, so the first conflict goes to the lane that prio names.
+  logic prio_toggle;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      prio_toggle <= 1'b0;
+    end else if (conflict) begin
+      prio_toggle <= !prio_toggle;
+    end
+  end
+
+  assign leader = (prio ^ prio_toggle) & (LANES > 1);
 
   // Grant all or nothing in rank order
   always_comb begin
--- a/rtl/tg_lane.sv
+++ b/rtl/tg_lane.sv
@@ -40,7 +40,9 @@
   output logic [4:0]       module_row,
   output logic [4:0]       module_col,
   input  logic [5:0]       row_limit,
-  output logic             issue
+  output logic             issue,
+  (* keep *)
+  output logic             outside
 );
 
   // Step n by 8 LANES to the next row, the row interleave of the walk order
@@ -283,8 +285,6 @@
   );
 
   // Flag a center outside the region (stage 9)
-  (* keep *) logic outside;
-
   assign outside = valid_held[8] && walk_held[8]
       && (center_x_8 < 0 || center_x_8 >= 20'sd65536 || center_y_8 < 0 || center_y_8 >= 20'sd49152);
 
--- a/rtl/tg_regs.sv
+++ b/rtl/tg_regs.sv
@@ -51,7 +51,8 @@
   input  logic             ev_corners,
   input  logic             ev_pivot,
   input  logic             ev_edges,
-  input  logic             ev_last
+  input  logic             ev_last,
+  input  logic             ev_outside
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5447_0001;
@@ -110,6 +111,7 @@
     event_pulse[2] = ev_corners;
     event_pulse[3] = ev_pivot;
     event_pulse[4] = ev_edges;
+    event_pulse[5] = ev_outside;
     event_pulse[6] = ev_last;
   end
 
@@ -243,7 +245,7 @@
 
   // Set and clear status bits
   // A core event and a write of one to the same bit in one lite_clk cycle leave the bit set, so no
-  // event is lost. Nothing sets STATUS.OUTSIDE in this revision.
+  // event is lost.
   always_ff @(posedge lite_clk or negedge lite_rst_n) begin
     if (!lite_rst_n) begin
       status <= '0;
@@ -280,7 +282,7 @@
     case (s_axil_araddr[11:2])
       WORD_ID: read_value = BLOCK_ID;
       WORD_CTRL: read_value[2:0] = {ctrl_start, ctrl_prio, ctrl_enable};
-      WORD_STATUS: read_value[6:1] = {status[6], 1'b0, status[4:1]};
+      WORD_STATUS: read_value[6:1] = status;
       WORD_IRQ_EN: read_value[6:1] = irq_enable;
       WORD_GRID: read_value[13:0] = {grid_rows, 2'b00, grid_cols};
       WORD_REFINE: read_value[1:0] = refine;
--- a/rtl/trammel_gfs.sv
+++ b/rtl/trammel_gfs.sv
@@ -120,6 +120,7 @@
   logic [LANES-1:0][4:0]        module_row;
   logic [LANES-1:0][4:0]        module_col;
   logic [5:0]                   row_limit;
+  logic [LANES-1:0]             lane_outside;
 
   // Edge finder and solver
   logic [8:0]                   edge_count;
@@ -272,7 +273,8 @@
       .module_row         (module_row[index]),
       .module_col         (module_col[index]),
       .row_limit          (row_limit),
-      .issue              (lane_issue[index])
+      .issue              (lane_issue[index]),
+      .outside            (lane_outside[index])
     );
   end
 
@@ -414,7 +416,8 @@
     .ev_corners     (ev_corners),
     .ev_pivot       (ev_pivot),
     .ev_edges       (ev_edges),
-    .ev_last        (ev_last)
+    .ev_last        (ev_last),
+    .ev_outside     (|lane_outside)
   );
 
 endmodule
