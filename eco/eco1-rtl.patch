--- a/rtl/icp_fabric_fifo.sv
+++ b/rtl/icp_fabric_fifo.sv
@@ -42,8 +42,10 @@
   endfunction
 
   logic             unit_rst_n;
+  logic             write_release_n;
   logic             write_unit_n;
   logic             read_unit_n;
+  logic             read_reset_n;
   logic             read_back;
   logic             read_back_write;
   logic             write_back_read;
@@ -62,9 +64,13 @@
   // Reset both sides when either domain resets
   assign unit_rst_n = write_rst_n & read_rst_n;
 
+  // Release the write side after the read side's synchronizer. A read clock that was stopped through
+  // the whole reset clears the read pointer only once it runs again.
+  assign write_release_n = unit_rst_n & read_unit_n;
+
   icp_reset_sync u_write_reset (
     .clk(write_clk),
-    .rst_n_in(unit_rst_n),
+    .rst_n_in(write_release_n),
     .rst_n_out(write_unit_n)
   );
 
@@ -74,11 +80,23 @@
     .rst_n_out(read_unit_n)
   );
 
-  // Hold the writer off until the reader has finished a flit it started before the reset
+  // Assert the read side's reset on a read_clk edge as well, so that the head pointer, the ready
+  // register and read_alive take it together. The reset asserted at once can reach them in
+  // different cycles near an edge.
+  icp_sync u_read_reset_sync (
+    .clk(read_clk),
+    .rst_n(1'b1),
+    .d(read_unit_n),
+    .q(read_reset_n)
+  );
+
+  // Hold the writer off until the reader has finished a flit it started before the reset, and ready
+  // until a cycle after the write side is seen out of reset. A write clock stopped through the reset
+  // clears its pointer on the edge before the release, and the count lags that pointer by a cycle.
   always_ff @(posedge read_clk) begin
-    if (!read_unit_n) begin
+    if (!read_reset_n) begin
       read_back <= 1'b0;
-    end else if (!read_hold) begin
+    end else if (!read_hold && write_back_read) begin
       read_back <= 1'b1;
     end
   end
@@ -92,13 +110,13 @@
 
   icp_sync u_write_back_sync (
     .clk(read_clk),
-    .rst_n(read_unit_n),
+    .rst_n(read_reset_n),
     .d(write_unit_n),
     .q(write_back_read)
   );
 
   assign write_ready = write_unit_n & read_back_write;
-  assign read_alive = read_unit_n & write_back_read;
+  assign read_alive = read_reset_n & write_back_read;
   assign read_ready = read_back & write_back_read;
 
   // Write beats; publish the pointer once per whole flit
@@ -144,7 +162,7 @@
   for (genvar k = 0; k < 4; k++) begin : g_write_gray
     icp_sync u_sync (
       .clk(read_clk),
-      .rst_n(read_unit_n),
+      .rst_n(read_reset_n),
       .d(write_gray[k]),
       .q(write_gray_read[k])
     );
@@ -156,7 +174,7 @@
 
   // Count whole flits a cycle late, which only hides a flit published in the last cycle
   always_ff @(posedge read_clk) begin
-    if (!read_unit_n) begin
+    if (!read_reset_n) begin
       read_flit <= '0;
       read_gray <= '0;
       read_count <= '0;
@@ -179,15 +197,17 @@
   );
 
   // Pointer rules
+  // Check a Gray step only at edges after a release. A side whose clock was stopped through the
+  // reset clears its pointer on the edge before the release.
   assert property (@(posedge write_clk) disable iff (!write_unit_n)
-    $countones(write_gray ^ $past(write_gray)) <= 1);
-  assert property (@(posedge read_clk) disable iff (!read_unit_n)
-    $countones(read_gray ^ $past(read_gray)) <= 1);
+    write_unit_n |-> $countones(write_gray ^ $past(write_gray)) <= 1);
+  assert property (@(posedge read_clk) disable iff (!read_reset_n)
+    read_reset_n |-> $countones(read_gray ^ $past(read_gray)) <= 1);
   assert property (@(posedge write_clk) disable iff (!write_unit_n)
     (write_accept && write_beat == 3'd0) |-> (write_free != 4'd0));
   assert property (@(posedge write_clk) disable iff (!write_unit_n)
     write_free <= 4'd8);
-  assert property (@(posedge read_clk) disable iff (!read_unit_n)
+  assert property (@(posedge read_clk) disable iff (!read_reset_n)
     (read_pop && read_ready) |-> (read_count != 4'd0));
 
 endmodule
--- a/rtl/icp_ahb.sv
+++ b/rtl/icp_ahb.sv
@@ -38,6 +38,8 @@
   logic        unit_rst_n;
   logic        unit_fclk_n;
   logic        unit_lclk_n;
+  logic        fclk_side_n;
+  logic        lclk_side_n;
   logic        lclk_back;
   logic        transfer;
   logic        legal;
@@ -76,14 +78,31 @@
     .rst_n_out(unit_lclk_n)
   );
 
+  // Assert each side's reset on an edge of its own clock as well, so that the toggles and the sent
+  // flag take it together. The reset asserted at once can reach them in different cycles near an
+  // edge, and a sent flag still set beside a cleared toggle reads as an answer.
+  icp_sync u_fclk_side (
+    .clk(fclk),
+    .rst_n(1'b1),
+    .d(unit_fclk_n),
+    .q(fclk_side_n)
+  );
+
+  icp_sync u_lclk_side (
+    .clk(lclk),
+    .rst_n(1'b1),
+    .d(unit_lclk_n),
+    .q(lclk_side_n)
+  );
+
   icp_sync u_lclk_back (
     .clk(fclk),
-    .rst_n(unit_fclk_n),
+    .rst_n(fclk_side_n),
     .d(unit_lclk_n),
     .q(lclk_back)
   );
 
-  assign crossing_ready = unit_fclk_n & lclk_back;
+  assign crossing_ready = fclk_side_n & lclk_back;
 
   // Take a transfer in its address phase; refuse a bad size, alignment or address at once
   assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
@@ -144,7 +163,7 @@
       request_write <= pending_write;
       request_data <= ahb_hwdata;
     end
-    if (!unit_fclk_n) begin
+    if (!fclk_side_n) begin
       request_toggle <= 1'b0;
       sent <= 1'b0;
       acknowledge_seen <= 1'b0;
@@ -161,7 +180,7 @@
 
   icp_sync u_acknowledge_sync (
     .clk(fclk),
-    .rst_n(unit_fclk_n),
+    .rst_n(fclk_side_n),
     .d(acknowledge_toggle),
     .q(acknowledge_sync)
   );
@@ -177,13 +196,13 @@
   // lclk side: serve one request at a time
   icp_sync u_request_sync (
     .clk(lclk),
-    .rst_n(unit_lclk_n),
+    .rst_n(lclk_side_n),
     .d(request_toggle),
     .q(request_sync)
   );
 
   always_ff @(posedge lclk) begin
-    if (!unit_lclk_n) begin
+    if (!lclk_side_n) begin
       request_seen <= 1'b0;
       serving <= 1'b0;
       bus_request <= 1'b0;
