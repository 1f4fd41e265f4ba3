--- a/tb/icp_ref_pkg.sv
+++ b/tb/icp_ref_pkg.sv
@@ -17,6 +17,19 @@
   localparam int MARKER_LANE_QUORUM = 3;
   localparam int FABRIC_DIRECTION = 8;
 
+  // Reset timing at the top's ports. Falls count rising fclk edges from a reset's assertion until
+  // the port is not ready; the rest count rising fclk edges from the release.
+  localparam int FAB_IN_READY_FALL = 2;
+  localparam int FAB_OUT_VALID_FALL_FABRIC = 2;
+  localparam int FAB_OUT_VALID_FALL_LINK = 4;
+  localparam int FAB_IN_READY_RISE = 10;
+  localparam int FAB_OUT_RESUME = 8;
+  localparam int AHB_FIRST_TRANSFER = 20;
+
+  // lclk cycles from frst_n's assertion in which the injection path finishes a flit that it was
+  // reading, before the ingress FIFO takes flits again
+  localparam int INJECT_FINISH_LCLK = 16;
+
   typedef logic [191:0] beat_t;
   typedef logic [7:0][191:0] flit_t;
   typedef logic [47:0] lane_t;
--- a/tb/icp_ahb_master.sv
+++ b/tb/icp_ahb_master.sv
@@ -22,6 +22,7 @@
 
   int unsigned hangs = 0;
   int unsigned longest_wait = 0;
+  int unsigned completed = 0;
 
   logic        req_write [4] = '{default: 0};
   logic [15:0] req_addr [4] = '{default: 0};
@@ -87,6 +88,7 @@
           rsp_rdata[data_index] = hrdata;
           rsp_error[data_index] = hresp;
           rsp_done[data_index] = 1'b1;
+          completed++;
         end
         data_index = address_index;
         #0.1;
--- a/tb/taormina_icp_tb.sv
+++ b/tb/taormina_icp_tb.sv
@@ -238,6 +238,17 @@
   realtime         lclk_rise = 0.0;
   realtime         fclk_rise = 0.0;
 
+  // Planted reset split, made by a companion module that only the run reset_split_fault compiles
+  bit              split_enable [string];
+  int              split_plants [string];
+  int              split_reached [string];
+
+  // Late resolutions of metastable reset synchronizers, made by a companion module that only the
+  // run reset_meta compiles
+  bit              meta_late [string];
+  int              meta_taken [string];
+  int              meta_changed [string];
+
   always @(posedge lclk) begin
     lcycle++;
     lclk_rise = $realtime;
@@ -552,24 +563,137 @@
     end
   end
 
-  // Neither fabric interface may be ready while a side is in reset
+  // Neither fabric interface may be ready once a reset of a side has reached it. The value seen at
+  // an edge is the one after the edge before, so reset_cycles - 1 edges have passed. Each reset's
+  // bound on fab_out_valid counts from its own assertion, since the two can overlap.
   int reset_cycles = 0;
+  int fabric_reset_cycles = 0;
+  int link_reset_cycles = 0;
+  int longest_in_fall = 0;
+  int longest_out_fall = 0;
   always @(posedge fclk) begin
     if (!frst_n || !lrst_n) begin
       reset_cycles++;
     end else begin
       reset_cycles = 0;
     end
-    if (reset_cycles > 4) begin
-      if (fab_in_ready) begin
+    fabric_reset_cycles = frst_n ? 0 : fabric_reset_cycles + 1;
+    link_reset_cycles = lrst_n ? 0 : link_reset_cycles + 1;
+    if (reset_cycles > 0 && fab_in_ready) begin
+      longest_in_fall = reset_cycles > longest_in_fall ? reset_cycles : longest_in_fall;
+      if (reset_cycles > icp_ref_pkg::FAB_IN_READY_FALL) begin
         fail("fab_in_ready is 1 while a side of the ingress FIFO is in reset");
       end
-      if (fab_out_valid) begin
+    end
+    if (reset_cycles > 0 && fab_out_valid) begin
+      longest_out_fall = reset_cycles > longest_out_fall ? reset_cycles : longest_out_fall;
+      if (fabric_reset_cycles > icp_ref_pkg::FAB_OUT_VALID_FALL_FABRIC
+          || link_reset_cycles > icp_ref_pkg::FAB_OUT_VALID_FALL_LINK) begin
         fail("fab_out_valid is 1 while a side of the egress FIFO is in reset");
       end
     end
   end
 
+  // Edges from a release until fab_in_ready is 1 again, in the runs that reset one domain alone.
+  // After frst_n the bound counts from no earlier than the injection path can have finished a flit
+  // that it was reading at the assertion.
+  bit      reset_timing_check = 0;
+  realtime fabric_reset_at = 0.0;
+  realtime bound_from = 0.0;
+  string   released = "";
+  int      rise_edges = -1;
+  int      bound_edges = 0;
+  int      longest_rise [string];
+  int      resume_edges = -1;
+  int      longest_resume = -1;
+  longint  longest_first_read = -1;
+
+  always @(negedge frst_n) begin
+    fabric_reset_at = $realtime;
+  end
+
+  always @(posedge frst_n) begin
+    if (lrst_n) begin
+      released = "frst_n";
+      bound_from = $realtime;
+      if (fabric_reset_at + icp_ref_pkg::INJECT_FINISH_LCLK * 0.903 > bound_from) begin
+        bound_from = fabric_reset_at + icp_ref_pkg::INJECT_FINISH_LCLK * 0.903;
+      end
+      rise_edges = 0;
+      bound_edges = 0;
+    end
+  end
+
+  // After lrst_n alone, a flit cut on fab_out is finished from the egress FIFO
+  always @(posedge lrst_n) begin
+    if (frst_n) begin
+      released = "lrst_n";
+      bound_from = $realtime;
+      rise_edges = 0;
+      bound_edges = 0;
+      resume_edges = (u_sink.beat > 0) ? 0 : -1;
+    end
+  end
+
+  always @(posedge fclk) begin
+    if (rise_edges >= 0) begin
+      if (fab_in_ready) begin
+        if (!longest_rise.exists(released) || rise_edges > longest_rise[released]) begin
+          longest_rise[released] = rise_edges;
+        end
+        rise_edges = -1;
+      end else if (bound_edges >= icp_ref_pkg::FAB_IN_READY_RISE) begin
+        if (reset_timing_check) begin
+          fail($sformatf("fab_in_ready still 0 %0d fclk edges after %s was released", rise_edges, released));
+        end
+        rise_edges = -1;
+      end else begin
+        rise_edges++;
+        if ($realtime > bound_from) begin
+          bound_edges++;
+        end
+      end
+    end
+    if (resume_edges >= 0) begin
+      if (fab_out_valid) begin
+        longest_resume = resume_edges > longest_resume ? resume_edges : longest_resume;
+        resume_edges = -1;
+      end else if (resume_edges >= icp_ref_pkg::FAB_OUT_RESUME) begin
+        if (reset_timing_check) begin
+          fail($sformatf("a flit cut by lrst_n not resumed on fab_out %0d fclk edges after the release",
+                         resume_edges));
+        end
+        resume_edges = -1;
+      end else begin
+        resume_edges++;
+      end
+    end
+  end
+
+  function automatic string figure(input longint value);
+    return value < 0 ? "none" : $sformatf("%0d", value);
+  endfunction
+
+  // Read ID in the first cycle after a release; the read must end within the bound
+  task automatic first_cycle_read(input string after);
+    logic [31:0] data;
+    bit error;
+    int unsigned hangs;
+    longint unsigned start;
+    start = fcycle;
+    hangs = u_ahb.hangs;
+    u_ahb.read(REG_ID, data, error);
+    if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
+      fail($sformatf("ID read in the first cycle after %s: 0x%08h, error %0d", after, data, error));
+    end
+    if (fcycle - start > icp_ref_pkg::AHB_FIRST_TRANSFER) begin
+      fail($sformatf("ID read in the first cycle after %s took %0d fclk cycles", after, fcycle - start));
+    end
+    if (longint'(fcycle - start) > longest_first_read) begin
+      longest_first_read = longint'(fcycle - start);
+    end
+  endtask
+
   // Link partners, one a port; recovered clocks 400 ppm fast or slow on
   // some, and lanes up to 3 beats apart on ports 2 and 6
   int  ppm [8] = '{400, -400, 0, 200, -200, 400, -400, 0};
@@ -801,6 +925,15 @@
     end
     note($sformatf("%0d flits checked, %0d lost in resets, longest AHB wait %0d cycles",
                    board.checked, board.lost, u_ahb.longest_wait));
+    if (reset_timing_check) begin
+      note($sformatf("reset timing in fclk edges: fab_in_ready 0 after %0d and fab_out_valid 0 after %0d of an assertion",
+                     longest_in_fall, longest_out_fall));
+      note($sformatf("reset timing in fclk edges: fab_in_ready 1 again %s after lrst_n and %s after frst_n, a cut flit resumed %s after lrst_n",
+                     figure(longest_rise.exists("lrst_n") ? longest_rise["lrst_n"] : -1),
+                     figure(longest_rise.exists("frst_n") ? longest_rise["frst_n"] : -1), figure(longest_resume)));
+      note($sformatf("reset timing: a read offered in the first cycle after a release ended after %s fclk cycles",
+                     figure(longest_first_read)));
+    end
     note($sformatf("longest ack loops (cycles): %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f",
                    partner_ack_loop[0],
                    partner_ack_loop[1], partner_ack_loop[2], partner_ack_loop[3],
@@ -1098,8 +1231,6 @@
   // One reset alone under full load, and a transfer in the first cycle after it
   task automatic run_reset(input string which);
     logic [31:0] data;
-    bit error;
-    int unsigned hangs;
     permutation_on();
     eject_on[1] = 1'b1;
     eject_on[6] = 1'b1;
@@ -1130,11 +1261,7 @@
       #0.13;
       lrst_n = 1'b1;
       note("lrst_n released, read ID at once");
-      hangs = u_ahb.hangs;
-      u_ahb.read(REG_ID, data, error);
-      if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
-        fail($sformatf("ID read after lrst_n: 0x%08h, error %0d", data, error));
-      end
+      first_cycle_read("lrst_n");
       wait_links_up(8'hFF, 3000);
       reg_check(REG_STATE, ST_RUN, 32'h7, "STATE after lrst_n");
       reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP after lrst_n");
@@ -1155,11 +1282,7 @@
       #0.13;
       frst_n = 1'b1;
       note("frst_n released, read ID at once");
-      hangs = u_ahb.hangs;
-      u_ahb.read(REG_ID, data, error);
-      if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
-        fail($sformatf("ID read after frst_n: 0x%08h, error %0d", data, error));
-      end
+      first_cycle_read("frst_n");
       reg_check(REG_IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE, an lclk register, after frst_n");
 
       // Inject to port 1 alone and reset at a later phase of the flit stream each time, so that
@@ -1296,9 +1419,6 @@
   task automatic run_reset_fabric_phases();
     localparam int STEPS = 64;
     localparam real FCLK_NS = 0.952;
-    logic [31:0] data;
-    bit error;
-    int unsigned hangs;
     int unsigned lost_then;
     real earliest;
     real latest;
@@ -1356,11 +1476,7 @@
     end
 
     // A transfer in the first cycle after the last release
-    hangs = u_ahb.hangs;
-    u_ahb.read(REG_ID, data, error);
-    if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
-      fail($sformatf("ID read after frst_n: 0x%08h, error %0d", data, error));
-    end
+    first_cycle_read("frst_n");
 
     // Traffic goes on after the sweep, and every credit comes back
     u_source.idle_percent = 10;
@@ -1375,6 +1491,580 @@
                    lost_then, u_source.abandoned_flits, u_sink.partial_flits));
   endtask
 
+  // Planted fault: each reset alone under traffic, while the companion module makes named groups of
+  // registers take the reset one clock cycle after the rest of their domain. Each part plants its
+  // own places and reports its failures, so that a failure can be traced to its place.
+  function automatic void plant_split(input string first = "", input string second = "");
+    split_enable.delete();
+    if (first != "") begin
+      split_enable[first] = 1'b1;
+      note($sformatf("planted fault %s on", first));
+    end
+    if (second != "") begin
+      split_enable[second] = 1'b1;
+      note($sformatf("planted fault %s on", second));
+    end
+  endfunction
+
+  function automatic void part_done(input string name, input int unsigned at_start);
+    note($sformatf("part %s: %0d failures", name, failures + board.errors - at_start));
+  endfunction
+
+  // Receive reset of port 5 at each beat position of a flit, each released onto traffic
+  task automatic split_rx();
+    logic [31:0] data;
+    for (int step = 0; step < 8; step++) begin
+      longint unsigned start;
+      wait_lclk(150 + 13 * step);
+      start = lcycle;
+      do begin
+        port_counter(5, PORT_STATUS, data);
+      end while ((data & 32'h21) != 32'h01 && lcycle - start < 2000);
+      if ((data & 32'h21) != 32'h01) begin
+        fail($sformatf("port 5 STATUS 0x%08h, not locked before step %0d", data, step));
+      end
+      for (int edge_count = 0; edge_count < 200; edge_count++) begin
+        @(posedge rxclk[5]);
+        if (gen_link[5].u_partner.data_beats_on_pins % 8 == step) begin
+          break;
+        end
+      end
+      #(0.217 + 0.08 * step);
+      rx_rst_n[5] = 1'b0;
+      repeat (6) @(posedge rxclk[5]);
+      #0.13;
+      rx_rst_n[5] = 1'b1;
+
+      // Relock on a marker soon, so that the next step meets a locked receiver
+      wait_lclk(30);
+      gen_link[5].u_partner.insert_marker();
+    end
+    wait_lclk(1000);
+  endtask
+
+  // Fabric reset at phases across one fclk period, each at another beat of the injection stream
+  task automatic split_fabric(input int first, input int steps, input int total);
+    localparam real FCLK_NS = 0.952;
+    for (int step = first; step < first + steps; step++) begin
+      longint unsigned start;
+      wait_lclk(60 + step % 7);
+      start = fcycle;
+      do begin
+        @(posedge fclk);
+      end while (u_source.beat != step % 8 && fcycle - start < 400);
+      #(FCLK_NS * (real'(step % total) + 0.5) / total);
+      board.allow_loss(FLOW_EJECT, FLOW_EJECT + 7);
+      board.allow_loss(FLOW_INJECT, 65535);
+      fabric_loss_until = u_source.cycle + 1;
+      frst_n = 1'b0;
+      repeat (6) @(posedge fclk);
+      #0.13;
+      frst_n = 1'b1;
+    end
+  endtask
+
+  // Link clock reset under ejection and injection traffic, with an AHB-Lite read waiting across it
+  // or offered in the first cycle after it. A read that waits across it follows an odd number of
+  // answers since the last reset, so that the fclk side's last acknowledgement is 1, and the last
+  // answer is PORT_MAP, which a stale answer would return.
+  task automatic split_link(input int steps, input bit waiting, inout int unsigned answers_at);
+    logic [31:0] data;
+    bit error;
+    for (int step = 0; step < steps; step++) begin
+      permutation_on();
+      eject_on[1] = 1'b1;
+      eject_on[6] = 1'b1;
+      inject_on = 1'b1;
+      wait_lclk(400);
+      reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
+      if ((u_ahb.completed - answers_at) % 2 == 0) begin
+        reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
+      end
+      all_traffic_off();
+      inject_on = 1'b1;
+      wait_source_mid_flit();
+      fork
+        begin
+          if (waiting) begin
+            u_ahb.read(REG_ID, data, error);
+          end
+        end
+        begin
+          if (waiting) begin
+            do begin
+              @(posedge fclk);
+            end while (ahb_hreadyout);
+            repeat (2 + step % 3) @(posedge fclk);
+          end
+          #(0.11 * step + 0.217);
+
+          // The fabric input may still take a beat at the second fclk edge, where the reset can
+          // reach its ready register one cycle late, and that beat's flit is lost too
+          board.allow_loss();
+          fabric_loss_until = u_source.cycle + 2;
+          if (u_source.backlog() > 0) begin
+            lossy_flow = flit_flow(u_source.pending[0]);
+            lossy_number = flit_number(u_source.pending[0]);
+          end
+          lrst_n = 1'b0;
+          wait_lclk(20);
+          @(posedge fclk);
+          #0.13;
+          lrst_n = 1'b1;
+          answers_at = u_ahb.completed;
+        end
+      join
+      if (waiting) begin
+        if (error || data != ID_VALUE) begin
+          fail($sformatf("ID read waiting across lrst_n: 0x%08h, error %0d", data, error));
+        end
+      end else begin
+        first_cycle_read("lrst_n");
+      end
+      wait_links_up(8'hFF, 3000);
+      board.allow_loss(0, FLOW_INJECT - 1);
+    end
+  endtask
+
+  task automatic run_reset_split();
+    string places [6] = '{"rx_flags", "eject_ready", "ingress_ready", "fabric_in_ready", "ahb_sent",
+                          "fabric_out_beat"};
+    int unsigned at_start;
+    int unsigned answers_at;
+    logic [31:0] data;
+    bit error;
+
+    permutation_on();
+    eject_on[1] = 1'b1;
+    eject_on[6] = 1'b1;
+    injection_on();
+    u_source.idle_percent = 10;
+    u_sink.stall_percent = 10;
+    note("full load");
+    wait_lclk(600);
+
+    at_start = failures + board.errors;
+    note("part rx: phy5_rx_rst_n alone, 8 times in the middle of a flit");
+    plant_split("rx_flags");
+    split_rx();
+    part_done("rx", at_start);
+
+    // Injection to port 1, the fabric and port 2; ejection from ports 1 and 6
+    route_write('h0C1, {24'h0, 4'd1, 4'd1});
+    inject_dests = '{'h0C1, 'h006, 'h005};
+    u_source.idle_percent = 0;
+    at_start = failures + board.errors;
+    note("part fabric_eject: frst_n alone at 16 phases");
+    plant_split("eject_ready");
+    split_fabric(0, 16, 16);
+    wait_lclk(600);
+    part_done("fabric_eject", at_start);
+
+    at_start = failures + board.errors;
+    note("part fabric_ingress: frst_n alone at 32 phases");
+    plant_split("ingress_ready", "eject_ready");
+    split_fabric(0, 32, 32);
+    first_cycle_read("frst_n");
+    u_source.idle_percent = 10;
+    wait_lclk(1000);
+    part_done("fabric_ingress", at_start);
+
+    answers_at = u_ahb.completed - 1;
+    at_start = failures + board.errors;
+    note("part link_fabric_in: lrst_n alone, twice, a read in the first cycle after each");
+    plant_split("fabric_in_ready");
+    split_link(2, 1'b0, answers_at);
+    part_done("link_fabric_in", at_start);
+
+    at_start = failures + board.errors;
+    note("part link_ahb: lrst_n alone, 4 times, a read waiting across each");
+    plant_split("ahb_sent", "fabric_in_ready");
+    split_link(4, 1'b1, answers_at);
+    part_done("link_ahb", at_start);
+
+    at_start = failures + board.errors;
+    note("part link_fabric_out: lrst_n alone, 4 times, a read in the first cycle after each");
+    plant_split("fabric_out_beat", "fabric_in_ready");
+    split_link(4, 1'b0, answers_at);
+    permutation_on();
+    eject_on[1] = 1'b1;
+    eject_on[6] = 1'b1;
+    wait_lclk(1000);
+    part_done("link_fabric_out", at_start);
+    plant_split();
+
+    note("stop the traffic");
+    all_traffic_off();
+    stop_injection(400);
+    wait_delivered(5000);
+    check_credits_full(600);
+
+    // Every place must have been planted, and have met registers that the split changes
+    foreach (places[p]) begin
+      int plants;
+      int reached;
+      plants = split_plants.exists(places[p]) ? split_plants[places[p]] : 0;
+      reached = split_reached.exists(places[p]) ? split_reached[places[p]] : 0;
+      note($sformatf("planted fault %s: %0d plants, %0d changed the registers", places[p], plants, reached));
+      if (reached == 0) begin
+        fail($sformatf("planted fault %s never changed its registers; the run needs tb/icp_reset_split.sv",
+                       places[p]));
+      end
+    end
+  endtask
+
+  // Traffic for the reset review runs: transit on every port, injection to port 1, the fabric and
+  // port 2, ejection from port 6
+  task automatic review_traffic();
+    permutation_on();
+    eject_on[6] = 1'b1;
+    route_write('h0C1, {24'h0, 4'd1, 4'd1});
+    route_write('h006, 32'h0);
+    route_write('h005, {24'h0, 4'd2, 4'd1});
+    inject_dests = '{'h0C1, 'h006, 'h005};
+    inject_on = 1'b1;
+    u_source.idle_percent = 0;
+    u_sink.stall_percent = 10;
+  endtask
+
+  task automatic review_traffic_off();
+    note("stop the traffic");
+    all_traffic_off();
+    stop_injection(400);
+    wait_delivered(5000);
+    check_credits_full(600);
+  endtask
+
+  // Flits that a reset of the fabric side may lose
+  function automatic void expect_fabric_reset();
+    board.allow_loss(FLOW_EJECT, FLOW_EJECT + 7);
+    board.allow_loss(FLOW_INJECT, 65535);
+    fabric_loss_until = u_source.cycle + 1;
+  endfunction
+
+  // Flits that a reset of the link clock may lose: what the partners sent, and the flit of a beat
+  // that the fabric input takes at the second fclk edge
+  function automatic void expect_link_reset();
+    board.allow_loss();
+    fabric_loss_until = u_source.cycle + 2;
+    if (u_source.backlog() > 0) begin
+      lossy_flow = flit_flow(u_source.pending[0]);
+      lossy_number = flit_number(u_source.pending[0]);
+    end
+  endfunction
+
+  // Links back up after a reset of the link clock, then transit traffic again
+  task automatic links_back();
+    wait_links_up(8'hFF, 3000);
+    board.allow_loss(0, FLOW_INJECT - 1);
+    permutation_on();
+    eject_on[6] = 1'b1;
+  endtask
+
+  // Write a register in the first cycle after a release, then read it back
+  int longest_first_write = -1;
+
+  task automatic first_cycle_write(input string after, input logic [15:0] addr, input logic [31:0] value);
+    logic [31:0] data;
+    bit error;
+    int unsigned hangs;
+    longint unsigned start;
+    start = fcycle;
+    hangs = u_ahb.hangs;
+    u_ahb.write(addr, value, error);
+    if (error || u_ahb.hangs != hangs) begin
+      fail($sformatf("write of 0x%04h in the first cycle after %s: error %0d", addr, after, error));
+    end
+    if (int'(fcycle - start) > longest_first_write) begin
+      longest_first_write = int'(fcycle - start);
+    end
+    reg_read(addr, data);
+    if (data != value) begin
+      fail($sformatf("0x%04h reads 0x%08h after a write of 0x%08h in the first cycle after %s", addr, data,
+                     value, after));
+    end
+  endtask
+
+  // One of four accesses in the first cycle after a release: a read of ID, a write of IRQ_ENABLE, a
+  // write and a read of IRQ_ENABLE back to back, and a write of a route table entry that no flit uses
+  task automatic first_access(input int kind, input string after);
+    logic [31:0] value;
+    logic [31:0] first;
+    logic [31:0] second;
+    bit first_error;
+    bit second_error;
+    value = {29'h0, kind[2], 2'b00};
+    case (kind % 4)
+      0: first_cycle_read(after);
+      1: first_cycle_write(after, REG_IRQ_ENABLE, value);
+      2: begin
+        u_ahb.pair(1'b1, REG_IRQ_ENABLE, value, 1'b0, REG_IRQ_ENABLE, 0, first, first_error, second,
+                   second_error);
+        if (first_error || second_error || second != value) begin
+          fail($sformatf("IRQ_ENABLE write and read in the first cycle after %s: 0x%08h, errors %0d %0d",
+                         after, second, first_error, second_error));
+        end
+      end
+      default: first_cycle_write(after, REG_ROUTE + 16'h1DDC, {8'h5A, 8'(kind), 16'h3C21});
+    endcase
+  endtask
+
+  // Resets of exactly the minimum length, 4 fclk cycles, asserted at 16 phases of fclk under traffic,
+  // each followed by an AHB-Lite access in the first cycle after its release. The fabric source
+  // offers its next flit in the first cycle too.
+  task automatic run_reset_first_access();
+    localparam real FCLK_NS = 0.952;
+    localparam real MINIMUM_NS = 4 * FCLK_NS;
+    int unsigned at_start;
+
+    review_traffic();
+    note("full load");
+    wait_lclk(600);
+
+    at_start = failures + board.errors;
+    note("part fabric: frst_n for 4 fclk cycles at 16 phases");
+    for (int step = 0; step < 16; step++) begin
+      wait_lclk(60 + step % 5);
+      @(posedge fclk);
+      #(FCLK_NS * (real'(step) + 0.5) / 16);
+      expect_fabric_reset();
+      frst_n = 1'b0;
+      #(MINIMUM_NS);
+      frst_n = 1'b1;
+      first_access(step, "frst_n");
+    end
+    wait_lclk(600);
+    part_done("fabric", at_start);
+
+    at_start = failures + board.errors;
+    note("part link: lrst_n for 4 fclk cycles at 16 phases");
+    for (int step = 0; step < 16; step++) begin
+      wait_lclk(100 + step % 5);
+      all_traffic_off();
+      inject_on = 1'b1;
+      @(posedge fclk);
+      #(FCLK_NS * (real'(step) + 0.5) / 16);
+      expect_link_reset();
+      lrst_n = 1'b0;
+      #(MINIMUM_NS);
+      lrst_n = 1'b1;
+      first_access(step, "lrst_n");
+      links_back();
+    end
+    wait_lclk(600);
+    part_done("link", at_start);
+
+    note($sformatf("a write offered in the first cycle after a release ended after %s fclk cycles",
+                   figure(longest_first_write)));
+    review_traffic_off();
+  endtask
+
+  // frst_n and lrst_n overlapping under traffic, released in both orders. An AHB-Lite read offered
+  // in the first cycle after the first release waits, and ends within the bound of the last one.
+  task automatic run_reset_overlap();
+    review_traffic();
+    eject_on[1] = 1'b1;
+    note("full load");
+    wait_lclk(600);
+
+    for (int order = 0; order < 2; order++) begin
+      int unsigned at_start;
+      at_start = failures + board.errors;
+      note($sformatf("part %s: %s released while %s is still asserted, 3 times", order == 0 ? "fabric_first" : "link_first",
+                     order == 0 ? "frst_n" : "lrst_n", order == 0 ? "lrst_n" : "frst_n"));
+      for (int step = 0; step < 3; step++) begin
+        wait_lclk(300);
+        all_traffic_off();
+        inject_on = 1'b1;
+        wait_source_mid_flit();
+        #(0.217 + 0.2 * step);
+        expect_link_reset();
+        if (order == 0) begin
+          logic [31:0] data;
+          bit error;
+          longint unsigned released;
+          frst_n = 1'b0;
+          wait_lclk(3 + step);
+          lrst_n = 1'b0;
+          repeat (8) @(posedge fclk);
+          #0.13;
+          frst_n = 1'b1;
+          fork
+            u_ahb.read(REG_ID, data, error);
+            begin
+              wait_lclk(12 + step);
+              @(posedge fclk);
+              #0.13;
+              lrst_n = 1'b1;
+              released = fcycle;
+            end
+          join
+          if (error || data != ID_VALUE) begin
+            fail($sformatf("ID read offered after frst_n while lrst_n held: 0x%08h, error %0d", data, error));
+          end
+          if (fcycle - released > icp_ref_pkg::AHB_FIRST_TRANSFER) begin
+            fail($sformatf("ID read offered after frst_n ended %0d fclk cycles after lrst_n was released",
+                           fcycle - released));
+          end
+        end else begin
+          lrst_n = 1'b0;
+          wait_lclk(3 + step);
+          frst_n = 1'b0;
+          wait_lclk(20);
+          @(posedge fclk);
+          #0.13;
+          lrst_n = 1'b1;
+          repeat (10 + step) @(posedge fclk);
+          #0.13;
+          frst_n = 1'b1;
+          first_access(step, "frst_n, with lrst_n released before it");
+        end
+        links_back();
+        eject_on[1] = 1'b1;
+      end
+      wait_lclk(600);
+      part_done(order == 0 ? "fabric_first" : "link_first", at_start);
+    end
+    review_traffic_off();
+  endtask
+
+  // Find an lclk edge 3 ps ahead of an fclk edge, at least lead lclk cycles from now, and give the
+  // time 1 ps before it. A reset changed then is within 4 ps of an edge of both clocks.
+  task automatic find_near_edges(input int lead, output realtime target);
+    bit found;
+    found = 1'b0;
+    target = $realtime;
+    for (int cycles = 0; cycles < 400 && !found; cycles++) begin
+      realtime lclk_edge;
+      realtime fclk_edge;
+      @(posedge lclk);
+      lclk_edge = $realtime + 0.903 * lead;
+      fclk_edge = fclk_rise;
+      while (fclk_edge < lclk_edge) begin
+        fclk_edge += 0.952;
+      end
+      if ($rtoi((fclk_edge - lclk_edge) * 1000.0 + 0.5) == 3) begin
+        target = lclk_edge - 0.001;
+        found = 1'b1;
+      end
+    end
+    if (!found) begin
+      fail("no lclk edge within 4 ps of an fclk edge in 400 cycles");
+    end
+  endtask
+
+  // Resets asserted 1 ps before an lclk edge and 4 ps before an fclk edge, so that the first stage of
+  // every synchronizer that samples them can go metastable. Each of 8 patterns lets a set of those
+  // stages resolve late, so that every pair of stages that guard one FIFO read side or one side of
+  // the AHB-Lite handshake takes all four combinations, under frst_n and under lrst_n. An AHB-Lite
+  // read waits across each lrst_n, after an odd number of answers, the last of them PORT_MAP.
+  task automatic run_reset_meta();
+    string stages [7] = '{"ingress_read_reset", "ingress_write_back", "egress_read_reset",
+                          "egress_write_back", "ahb_fclk_side", "ahb_lclk_back", "ahb_lclk_side"};
+    int unsigned at_start;
+    int unsigned answers_at;
+    realtime target;
+
+    review_traffic();
+    eject_on[1] = 1'b1;
+    note("full load");
+    wait_lclk(600);
+
+    at_start = failures + board.errors;
+    note("part fabric: frst_n near both clock edges, 8 patterns of late stages");
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      bit late [7];
+      string names;
+      late = '{pattern[0], pattern[1], pattern[1], pattern[0], pattern[2], pattern[0], pattern[1]};
+      names = "";
+      meta_late.delete();
+      foreach (stages[s]) begin
+        if (late[s]) begin
+          meta_late[stages[s]] = 1'b1;
+          names = {names, " ", stages[s]};
+        end
+      end
+      wait_lclk(60);
+      find_near_edges(2, target);
+      #(target - $realtime);
+      note($sformatf("frst_n pattern %0d, late:%s", pattern, names == "" ? " none" : names));
+      expect_fabric_reset();
+      frst_n = 1'b0;
+      repeat (6) @(posedge fclk);
+      meta_late.delete();
+      #0.13;
+      frst_n = 1'b1;
+      answers_at = u_ahb.completed;
+      first_access(pattern, "frst_n");
+    end
+    wait_lclk(600);
+    part_done("fabric", at_start);
+
+    at_start = failures + board.errors;
+    note("part link: lrst_n near both clock edges, 8 patterns of late stages, a read waiting across each");
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      bit late [7];
+      string names;
+      logic [31:0] data;
+      bit error;
+      late = '{pattern[0], pattern[1], pattern[1], pattern[0], pattern[2], pattern[0], pattern[1]};
+      names = "";
+      wait_lclk(200);
+      reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
+      if ((u_ahb.completed - answers_at) % 2 == 0) begin
+        reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
+      end
+      all_traffic_off();
+      inject_on = 1'b1;
+      meta_late.delete();
+      foreach (stages[s]) begin
+        if (late[s]) begin
+          meta_late[stages[s]] = 1'b1;
+          names = {names, " ", stages[s]};
+        end
+      end
+      find_near_edges(12, target);
+      #(target - $realtime - 0.903 * (3 + pattern));
+      fork
+        u_ahb.read(REG_ID, data, error);
+        begin
+          #(target - $realtime);
+          note($sformatf("lrst_n pattern %0d, late:%s", pattern, names == "" ? " none" : names));
+          expect_link_reset();
+          lrst_n = 1'b0;
+          wait_lclk(20);
+          meta_late.delete();
+          @(posedge fclk);
+          #0.13;
+          lrst_n = 1'b1;
+          answers_at = u_ahb.completed;
+        end
+      join
+      if (error || data != ID_VALUE) begin
+        fail($sformatf("ID read waiting across lrst_n, pattern %0d: 0x%08h, error %0d", pattern, data, error));
+      end
+      links_back();
+      eject_on[1] = 1'b1;
+    end
+    wait_lclk(600);
+    part_done("link", at_start);
+
+    // Every stage must have resolved late where it changed
+    foreach (stages[s]) begin
+      int taken;
+      int changed;
+      taken = meta_taken.exists(stages[s]) ? meta_taken[stages[s]] : 0;
+      changed = meta_changed.exists(stages[s]) ? meta_changed[stages[s]] : 0;
+      note($sformatf("metastable stage %s: %0d late resolutions, %0d of them changed the stage", stages[s],
+                     taken, changed));
+      if (changed == 0) begin
+        fail($sformatf("stage %s never resolved late where it changed; the run needs tb/icp_reset_meta.sv",
+                       stages[s]));
+      end
+    end
+    review_traffic_off();
+  endtask
+
   // A single flit from a partner to a quiet output
   task automatic send_one(input int from, input int direction, input logic [1:0] vc);
     transit_direction[from] = direction;
@@ -1970,6 +2660,9 @@
     $timeformat(-9, 1, " ns", 0);
     note("start");
     start_up();
+    reset_timing_check = test == "reset_link" || test == "reset_fabric" || test == "reset_rx"
+                         || test == "reset_fabric_phases" || test == "reset_split_fault"
+                         || test == "reset_first_access" || test == "reset_overlap" || test == "reset_meta";
     case (test)
       "workload": run_workload();
       "sleep": run_sleep();
@@ -1983,6 +2676,10 @@
       "secded": run_secded();
       "busy_output": run_busy_output();
       "partner_restart": run_partner_restart();
+      "reset_split_fault": run_reset_split();
+      "reset_first_access": run_reset_first_access();
+      "reset_overlap": run_reset_overlap();
+      "reset_meta": run_reset_meta();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- /dev/null
+++ b/tb/icp_reset_split.sv
@@ -0,0 +1,215 @@
+// Planted reset split for the top-level testbench
+`timescale 1ns/1ps
+module icp_reset_split;
+
+  // Fault planted on purpose. A reset that asserts at once reaches the registers of its domain at
+  // different times, so near a clock edge some of them take it at that edge and the rest one cycle
+  // later, which zero-delay simulation never does. At each place that the run reset_split_fault
+  // turns on, the named registers are forced at the first edge to the value that they would have
+  // taken without the reset, and released after it. This file stays out of the bench's file list,
+  // because it reaches inside the design.
+
+  localparam realtime SETTLE = 0.001;
+  localparam realtime HOLD = 0.05;
+
+  // Places that the run turns on
+  function automatic bit enabled(input string place);
+    return taormina_icp_tb.split_enable.exists(place);
+  endfunction
+
+  // Count and report one planted split
+  function automatic void planted(input string place, input bit reached, input string text);
+    taormina_icp_tb.split_plants[place]++;
+    if (reached) begin
+      taormina_icp_tb.split_reached[place]++;
+    end
+    $display("[%0t] planted fault %s%s: %s", $time, place, reached ? "" : " (no effect here)", text);
+  endfunction
+
+  // Late ingress ready registers on frst_n
+  always @(negedge taormina_icp_tb.dut.u_ingress.read_unit_n) begin
+    if (enabled("ingress_ready") && taormina_icp_tb.frst_n === 1'b0 && taormina_icp_tb.lrst_n === 1'b1) begin
+      logic back;
+      logic seen;
+      int head;
+      @(posedge taormina_icp_tb.dut.center_clk);
+      back = taormina_icp_tb.dut.u_ingress.read_hold ? taormina_icp_tb.dut.u_ingress.read_back : 1'b1;
+      seen = taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta;
+      head = int'(taormina_icp_tb.dut.u_ingress.read_flit[2:0]);
+      #SETTLE;
+      force taormina_icp_tb.dut.u_ingress.read_back = back;
+      force taormina_icp_tb.dut.u_ingress.u_write_back_sync.q = seen;
+      #HOLD;
+      release taormina_icp_tb.dut.u_ingress.read_back;
+      release taormina_icp_tb.dut.u_ingress.u_write_back_sync.q;
+      planted("ingress_ready", back && seen && head != 0,
+              $sformatf("read_back %0b and write_back_read %0b one cycle late, head was slot %0d",
+                        back, seen, head));
+    end
+  end
+
+  // Late ejection path registers on frst_n
+  always @(negedge taormina_icp_tb.dut.u_egress.write_unit_n) begin
+    if (enabled("eject_ready") && taormina_icp_tb.frst_n === 1'b0 && taormina_icp_tb.lrst_n === 1'b1) begin
+      logic       ready;
+      logic       credit;
+      logic       start;
+      logic       sof;
+      logic       valid;
+      logic       write;
+      logic       publish;
+      logic [1:0] reserved;
+      logic       expected_good;
+      logic       writing;
+      @(posedge taormina_icp_tb.dut.center_clk);
+      ready = taormina_icp_tb.dut.u_egress.read_back_write;
+      start = taormina_icp_tb.dut.u_eject.start;
+      sof = taormina_icp_tb.dut.u_eject.beat_sof;
+      valid = taormina_icp_tb.dut.u_eject.beat_valid;
+      expected_good = taormina_icp_tb.dut.u_eject.expected_good;
+      writing = taormina_icp_tb.dut.u_eject.writing;
+      reserved = taormina_icp_tb.dut.u_eject.reserved;
+      write = valid & ready & (sof ? expected_good : writing);
+      publish = write & ~sof & (taormina_icp_tb.dut.u_eject.beat == 3'd7);
+
+      // Step the ejection path with the FIFO still ready
+      if (start) begin
+        expected_good = ready;
+      end else if ((valid && sof) || !ready) begin
+        expected_good = 1'b0;
+      end
+      if (valid && sof) begin
+        writing = taormina_icp_tb.dut.u_eject.expected_good & ready;
+      end else if (!ready || publish) begin
+        writing = 1'b0;
+      end
+      credit = ready & (taormina_icp_tb.dut.u_egress.write_free > {2'b00, reserved});
+      reserved = ready ? reserved + {1'b0, start} - {1'b0, publish} : 2'd0;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_eject.tx_ready = ready;
+      force taormina_icp_tb.dut.u_eject.credit_avail = credit;
+      force taormina_icp_tb.dut.u_eject.expected_good = expected_good;
+      force taormina_icp_tb.dut.u_eject.writing = writing;
+      force taormina_icp_tb.dut.u_eject.reserved = reserved;
+      #HOLD;
+      release taormina_icp_tb.dut.u_eject.tx_ready;
+      release taormina_icp_tb.dut.u_eject.credit_avail;
+      release taormina_icp_tb.dut.u_eject.expected_good;
+      release taormina_icp_tb.dut.u_eject.writing;
+      release taormina_icp_tb.dut.u_eject.reserved;
+      planted("eject_ready", ready,
+              $sformatf("tx_ready %0b, writing %0b and reserved %0d one cycle late", ready, writing, reserved));
+    end
+  end
+
+  // Late fabric input registers on lrst_n
+  always @(negedge taormina_icp_tb.dut.u_ingress.write_unit_n) begin
+    if (enabled("fabric_in_ready") && taormina_icp_tb.lrst_n === 1'b0 && taormina_icp_tb.frst_n === 1'b1) begin
+      logic ready;
+      logic keep;
+      logic accept;
+      logic in_ready;
+      logic flit_keep;
+      @(posedge taormina_icp_tb.fclk);
+      ready = taormina_icp_tb.dut.u_ingress.read_back_write;
+      keep = ((taormina_icp_tb.dut.u_fabric_in.beat == 3'd0) | taormina_icp_tb.dut.u_fabric_in.flit_keep) & ready;
+      accept = taormina_icp_tb.dut.u_fabric_in.accept;
+      in_ready = ready & ((taormina_icp_tb.dut.u_fabric_in.next_beat != 3'd0)
+                          | (taormina_icp_tb.dut.u_fabric_in.slot_free & ~taormina_icp_tb.dut.u_fabric_in.stop_sync));
+      flit_keep = accept ? keep : (taormina_icp_tb.dut.u_fabric_in.flit_keep & ready);
+      #SETTLE;
+      force taormina_icp_tb.dut.u_fabric_in.in_ready = in_ready;
+      force taormina_icp_tb.dut.u_fabric_in.held_keep = keep;
+      force taormina_icp_tb.dut.u_fabric_in.flit_keep = flit_keep;
+      #HOLD;
+      release taormina_icp_tb.dut.u_fabric_in.in_ready;
+      release taormina_icp_tb.dut.u_fabric_in.held_keep;
+      release taormina_icp_tb.dut.u_fabric_in.flit_keep;
+      planted("fabric_in_ready", ready && (accept || flit_keep),
+              $sformatf("in_ready %0b, held_keep %0b and flit_keep %0b one cycle late", in_ready, keep, flit_keep));
+    end
+  end
+
+  // Late fabric output beat counter on lrst_n
+  always @(negedge taormina_icp_tb.dut.u_egress.read_unit_n) begin
+    if (enabled("fabric_out_beat") && taormina_icp_tb.lrst_n === 1'b0 && taormina_icp_tb.frst_n === 1'b1) begin
+      logic       alive;
+      logic       take;
+      logic       read;
+      logic [2:0] beat;
+      @(posedge taormina_icp_tb.fclk);
+      alive = taormina_icp_tb.dut.u_egress.write_back_read;
+      take = alive & taormina_icp_tb.dut.u_fabric_out.ram_valid
+             & (~taormina_icp_tb.dut.u_fabric_out.out_full
+                | (taormina_icp_tb.dut.u_fabric_out.out_valid & taormina_icp_tb.dut.u_fabric_out.out_ready));
+      read = alive & taormina_icp_tb.dut.u_fabric_out.streaming & (~taormina_icp_tb.dut.u_fabric_out.ram_valid | take);
+      beat = taormina_icp_tb.dut.u_fabric_out.beat + {2'b00, read};
+      #SETTLE;
+      force taormina_icp_tb.dut.u_fabric_out.beat = beat;
+      #HOLD;
+      release taormina_icp_tb.dut.u_fabric_out.beat;
+      planted("fabric_out_beat", read, $sformatf("beat counter %0d one cycle late", beat));
+    end
+  end
+
+  // Late AHB-Lite sent and acknowledge flags on lrst_n
+  always @(negedge taormina_icp_tb.dut.u_ahb.unit_fclk_n) begin
+    if (enabled("ahb_sent") && taormina_icp_tb.lrst_n === 1'b0 && taormina_icp_tb.frst_n === 1'b1) begin
+      logic sent;
+      logic seen;
+      logic send;
+      logic answered;
+      @(posedge taormina_icp_tb.fclk);
+      sent = taormina_icp_tb.dut.u_ahb.sent;
+      seen = taormina_icp_tb.dut.u_ahb.acknowledge_seen;
+      answered = sent & (taormina_icp_tb.dut.u_ahb.acknowledge_sync != seen);
+      send = (taormina_icp_tb.dut.u_ahb.phase == 2'd1) & ~sent & taormina_icp_tb.dut.u_ahb.lclk_back;
+      if (send) begin
+        sent = 1'b1;
+      end else if (answered) begin
+        sent = 1'b0;
+        seen = taormina_icp_tb.dut.u_ahb.acknowledge_sync;
+      end
+      #SETTLE;
+      force taormina_icp_tb.dut.u_ahb.sent = sent;
+      force taormina_icp_tb.dut.u_ahb.acknowledge_seen = seen;
+      #HOLD;
+      release taormina_icp_tb.dut.u_ahb.sent;
+      release taormina_icp_tb.dut.u_ahb.acknowledge_seen;
+      planted("ahb_sent", sent && seen, $sformatf("sent %0b and acknowledge_seen %0b one cycle late", sent, seen));
+    end
+  end
+
+  // Late port 5 receive flags on phy5_rx_rst_n
+  always @(negedge taormina_icp_tb.dut.u_port5.u_rx.rx_sync_n) begin
+    if (enabled("rx_flags") && taormina_icp_tb.lrst_n === 1'b1) begin
+      logic locked;
+      logic run;
+      logic ready;
+      logic flit;
+      @(posedge taormina_icp_tb.dut.u_port5.u_rx.rxclk);
+      locked = taormina_icp_tb.dut.u_port5.u_rx.u_framer.locked ? !taormina_icp_tb.dut.u_port5.u_rx.u_framer.rehunt
+                                                                : taormina_icp_tb.dut.u_port5.u_rx.u_framer.found;
+      run = !taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_clear_pending;
+      ready = taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_ready;
+      flit = taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_flit;
+      if (taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_valid && taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_sof) begin
+        flit = ready;
+      end else if (!ready) begin
+        flit = 1'b0;
+      end
+      #SETTLE;
+      force taormina_icp_tb.dut.u_port5.u_rx.u_framer.locked = locked;
+      force taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_run = run;
+      force taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_flit = flit;
+      #HOLD;
+      release taormina_icp_tb.dut.u_port5.u_rx.u_framer.locked;
+      release taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_run;
+      release taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_flit;
+      planted("rx_flags", locked && run, $sformatf("locked %0b, write_run %0b and write_flit %0b one cycle late", locked, run, flit));
+    end
+  end
+
+endmodule
+
+bind taormina_icp_tb icp_reset_split u_reset_split ();
--- /dev/null
+++ b/tb/icp_reset_meta.sv
@@ -0,0 +1,139 @@
+// Metastable reset synchronizers for the top-level testbench
+`timescale 1ns/1ps
+module icp_reset_meta;
+
+  // A reset that changes within a few picoseconds of a clock edge can leave the first stage of a
+  // synchronizer metastable, and each stage resolves on its own. Zero-delay simulation always
+  // takes the new value. For each stage that a run names in meta_late, the stage keeps its old
+  // value at the first edge after the change, which is the other resolution, and takes the new
+  // one an edge later. This file stays out of the bench's file list, because it reaches inside
+  // the design.
+
+  localparam realtime SETTLE = 0.001;
+  localparam realtime HOLD = 0.05;
+
+  function automatic bit late(input string stage);
+    return taormina_icp_tb.meta_late.exists(stage);
+  endfunction
+
+  // Count one late resolution, and whether it changed the stage
+  function automatic void resolved(input string stage, input logic kept, input logic sampled);
+    taormina_icp_tb.meta_taken[stage]++;
+    if (kept !== sampled) begin
+      taormina_icp_tb.meta_changed[stage]++;
+    end
+    $display("[%0t] metastable stage %s kept %b for one edge, sampled %b", $time, stage, kept, sampled);
+  endfunction
+
+  // Ingress read side, on the center clock
+  always @(negedge taormina_icp_tb.dut.u_ingress.read_unit_n) begin
+    if (late("ingress_read_reset")) begin
+      logic kept;
+      logic sampled;
+      @(posedge taormina_icp_tb.dut.center_clk);
+      kept = taormina_icp_tb.dut.u_ingress.u_read_reset_sync.meta;
+      sampled = taormina_icp_tb.dut.u_ingress.read_unit_n;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_ingress.u_read_reset_sync.meta = kept;
+      #HOLD;
+      release taormina_icp_tb.dut.u_ingress.u_read_reset_sync.meta;
+      resolved("ingress_read_reset", kept, sampled);
+    end
+  end
+
+  always @(negedge taormina_icp_tb.dut.u_ingress.write_unit_n) begin
+    if (late("ingress_write_back")) begin
+      logic kept;
+      logic sampled;
+      @(posedge taormina_icp_tb.dut.center_clk);
+      kept = taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta;
+      sampled = taormina_icp_tb.dut.u_ingress.write_unit_n & taormina_icp_tb.dut.u_ingress.read_reset_n;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta = kept;
+      #HOLD;
+      release taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta;
+      resolved("ingress_write_back", kept, sampled);
+    end
+  end
+
+  // Egress read side, on fclk
+  always @(negedge taormina_icp_tb.dut.u_egress.read_unit_n) begin
+    if (late("egress_read_reset")) begin
+      logic kept;
+      logic sampled;
+      @(posedge taormina_icp_tb.fclk);
+      kept = taormina_icp_tb.dut.u_egress.u_read_reset_sync.meta;
+      sampled = taormina_icp_tb.dut.u_egress.read_unit_n;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_egress.u_read_reset_sync.meta = kept;
+      #HOLD;
+      release taormina_icp_tb.dut.u_egress.u_read_reset_sync.meta;
+      resolved("egress_read_reset", kept, sampled);
+    end
+  end
+
+  always @(negedge taormina_icp_tb.dut.u_egress.write_unit_n) begin
+    if (late("egress_write_back")) begin
+      logic kept;
+      logic sampled;
+      @(posedge taormina_icp_tb.fclk);
+      kept = taormina_icp_tb.dut.u_egress.u_write_back_sync.meta;
+      sampled = taormina_icp_tb.dut.u_egress.write_unit_n & taormina_icp_tb.dut.u_egress.read_reset_n;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_egress.u_write_back_sync.meta = kept;
+      #HOLD;
+      release taormina_icp_tb.dut.u_egress.u_write_back_sync.meta;
+      resolved("egress_write_back", kept, sampled);
+    end
+  end
+
+  // AHB-Lite handshake, fclk side
+  always @(negedge taormina_icp_tb.dut.u_ahb.unit_fclk_n) begin
+    if (late("ahb_fclk_side")) begin
+      logic kept;
+      logic sampled;
+      @(posedge taormina_icp_tb.fclk);
+      kept = taormina_icp_tb.dut.u_ahb.u_fclk_side.meta;
+      sampled = taormina_icp_tb.dut.u_ahb.unit_fclk_n;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_ahb.u_fclk_side.meta = kept;
+      #HOLD;
+      release taormina_icp_tb.dut.u_ahb.u_fclk_side.meta;
+      resolved("ahb_fclk_side", kept, sampled);
+    end
+  end
+
+  always @(negedge taormina_icp_tb.dut.u_ahb.unit_lclk_n) begin
+    if (late("ahb_lclk_back")) begin
+      logic kept;
+      logic sampled;
+      @(posedge taormina_icp_tb.fclk);
+      kept = taormina_icp_tb.dut.u_ahb.u_lclk_back.meta;
+      sampled = taormina_icp_tb.dut.u_ahb.unit_lclk_n & taormina_icp_tb.dut.u_ahb.fclk_side_n;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_ahb.u_lclk_back.meta = kept;
+      #HOLD;
+      release taormina_icp_tb.dut.u_ahb.u_lclk_back.meta;
+      resolved("ahb_lclk_back", kept, sampled);
+    end
+  end
+
+  // AHB-Lite handshake, lclk side
+  always @(negedge taormina_icp_tb.dut.u_ahb.unit_lclk_n) begin
+    if (late("ahb_lclk_side")) begin
+      logic kept;
+      logic sampled;
+      @(posedge taormina_icp_tb.lclk);
+      kept = taormina_icp_tb.dut.u_ahb.u_lclk_side.meta;
+      sampled = taormina_icp_tb.dut.u_ahb.unit_lclk_n;
+      #SETTLE;
+      force taormina_icp_tb.dut.u_ahb.u_lclk_side.meta = kept;
+      #HOLD;
+      release taormina_icp_tb.dut.u_ahb.u_lclk_side.meta;
+      resolved("ahb_lclk_side", kept, sampled);
+    end
+  end
+
+endmodule
+
+bind taormina_icp_tb icp_reset_meta u_reset_meta ();
