// Injection path from the ingress FIFO to crossbar input 8
module icp_inject (
  input  logic         clk,
  input  logic         rst_n,

  // Ingress FIFO read side
  input  logic         fifo_ready,
  input  logic [3:0]   fifo_count,
  input  logic [2:0]   fifo_head,
  output logic         fifo_read,
  output logic [5:0]   fifo_address,
  input  logic [191:0] fifo_data,
  output logic [2:0]   fifo_tag_slot,
  input  logic [12:0]  fifo_tag,
  output logic         fifo_pop,
  output logic         fifo_hold,

  // Route table lookup
  output logic         lookup_valid,
  output logic [11:0]  lookup_entry,
  input  logic         lookup_accept,
  input  logic         result_valid,
  input  logic [31:0]  result_hops,
  input  logic         result_corrected,
  input  logic         result_failed,

  // Crossbar input 8
  output logic [3:0]   request,
  output logic [15:0]  request_port,
  output logic [3:0]   request_turn,
  input  logic         grant,
  input  logic [1:0]   grant_vc,
  output logic         beat_valid,
  output logic [191:0] beat_data,

  // Events and state
  output logic         corrected,
  output logic         dropped,
  output logic         idle
);

  import icp_pkg::*;

  // Lookup queue, entry 0 is the next flit to request the crossbar. A lookup takes 11 cycles from
  // issue to result, and one issued after a grant is the head two grants later, 16 cycles on at
  // full rate, so three entries keep every head looked up in time.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0]       entry_issued;
  logic [DEPTH-1:0]       entry_done;
  logic [DEPTH-1:0]       entry_failed;
  logic [DEPTH-1:0]       entry_class;
  logic [DEPTH-1:0][31:0] entry_hops;
  logic [DEPTH-1:0]       filled_issued;
  logic [DEPTH-1:0]       filled_done;
  logic [DEPTH-1:0]       filled_failed;
  logic [DEPTH-1:0]       filled_class;
  logic [DEPTH-1:0][31:0] filled_hops;
  logic [DEPTH-1:0]       next_issued;
  logic [DEPTH-1:0]       next_done;
  logic [DEPTH-1:0]       next_failed;
  logic [DEPTH-1:0]       next_class;
  logic [DEPTH-1:0][31:0] next_hops;
  logic                   head_issued;
  logic                   head_done;
  logic                   head_failed;
  logic                   head_class;
  logic [31:0]            head_hops;
  logic [2:0]        looked;
  logic [2:0]        lookup_slot;
  logic              flush;
  logic              taken;
  logic              quiet;
  logic              stream_busy;
  logic              drop;
  logic              shift;
  logic              issue;
  logic [1:0]        issue_position;
  logic [1:0]        result_position;
  logic              head_ready;
  logic [3:0]        head_port;
  logic [2:0]        recent;
  logic [1:0]        grant_delay;
  logic              read_active;
  logic [2:0]        read_beat;
  logic              data_pending;
  logic              data_first;
  logic [31:0]       stream_hops;
  logic [2:0]        granted_slot;
  logic [2:0]        read_slot;
  logic [191:0]      header;

  assign flush = ~fifo_ready;
  assign stream_busy = grant | (|grant_delay) | read_active;
  assign quiet = (request == 4'd0) & (recent == 3'd0) & ~stream_busy & ~data_pending & ~lookup_valid
               & ((entry_issued & ~entry_done) == '0);
  assign idle = quiet & (entry_issued == '0) & ~beat_valid;

  // Drop a flit whose entry failed, once no stream uses the head slot
  assign drop = entry_issued[0] & entry_done[0] & entry_failed[0] & ~stream_busy & ~flush;
  assign shift = grant | drop;

  // Issue the next lookup while the queue has room and no lookup waits for the table
  assign issue = ~flush & ~entry_issued[DEPTH-1] & ~lookup_valid & ({1'b0, looked} < fifo_count);
  assign fifo_tag_slot = lookup_slot;

  // Find the first free entry, and the oldest lookup in flight, whose result comes next
  always_comb begin
    issue_position = 2'(DEPTH - 1);
    result_position = 2'(DEPTH - 1);
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_issued[i]) begin
        issue_position = 2'(i);
      end
      if (entry_issued[i] && !entry_done[i]) begin
        result_position = 2'(i);
      end
    end
  end

  // Write the lookup and the result into the queue, then shift it after a grant or a drop. Neither
  // lands in entry 0 when it shifts, because a shift needs entry 0 looked up.
  always_comb begin
    filled_issued = entry_issued;
    filled_done = entry_done;
    filled_failed = entry_failed;
    filled_class = entry_class;
    filled_hops = entry_hops;
    if (issue) begin
      filled_issued[issue_position] = 1'b1;
      filled_done[issue_position] = 1'b0;
      filled_class[issue_position] = fifo_tag[12];
    end
    if (result_valid) begin
      filled_done[result_position] = 1'b1;
      filled_failed[result_position] = result_failed;
      filled_hops[result_position] = result_hops;
    end
    next_issued = shift ? {1'b0, filled_issued[DEPTH-1:1]} : filled_issued;
    next_done = shift ? {1'b0, filled_done[DEPTH-1:1]} : filled_done;
    next_failed = shift ? {1'b0, filled_failed[DEPTH-1:1]} : filled_failed;
    next_class = shift ? {1'b0, filled_class[DEPTH-1:1]} : filled_class;
    next_hops = shift ? {32'd0, filled_hops[DEPTH-1:1]} : filled_hops;
    if (flush && quiet) begin
      next_issued = '0;
      next_done = '0;
    end
  end

  // Present the head that follows a grant at once
  assign head_issued = shift ? entry_issued[1] : entry_issued[0];
  assign head_done = shift ? entry_done[1] : entry_done[0];
  assign head_failed = shift ? entry_failed[1] : entry_failed[0];
  assign head_class = shift ? entry_class[1] : entry_class[0];
  assign head_hops = shift ? entry_hops[1] : entry_hops[0];

  // Request crossbar input 8 on VC {class, 0} with turn set
  assign head_ready = head_issued & head_done & ~head_failed & ~flush;
  assign head_port = (head_hops[3:0] == 4'd0) ? 4'd8 : head_hops[7:4];

  always_ff @(posedge clk) begin
    entry_class <= next_class;
    entry_hops <= next_hops;
    entry_failed <= next_failed;
    request_port <= {4{head_port}};
    if (issue) begin
      lookup_entry <= fifo_tag[11:0];
    end
    if (!rst_n) begin
      entry_issued <= '0;
      entry_done <= '0;
      looked <= '0;
      lookup_slot <= '0;
      lookup_valid <= 1'b0;
      request <= '0;
      recent <= '0;
      corrected <= 1'b0;
      dropped <= 1'b0;
    end else begin
      entry_issued <= next_issued;
      entry_done <= next_done;
      // The slot to look up next stays the head plus the flits looked up
      if (flush && quiet) begin
        looked <= '0;
        lookup_slot <= fifo_head;
      end else begin
        looked <= looked + {2'b00, issue} - {2'b00, fifo_pop};
        lookup_slot <= lookup_slot + {2'b00, issue};
      end
      if (issue) begin
        lookup_valid <= 1'b1;
      end else if (lookup_accept) begin
        lookup_valid <= 1'b0;
      end
      request <= {1'b0, head_ready & head_class, 1'b0, head_ready & ~head_class};
      if (request != 4'd0) begin
        recent <= 3'd4;
      end else if (recent != 3'd0) begin
        recent <= recent - 3'd1;
      end
      corrected <= result_valid & result_corrected;
      dropped <= drop;
    end
  end

  assign request_turn = 4'b1111;

  // Hold a FIFO that was reset until the streams and lookups in flight are done and the queue is cleared
  assign fifo_hold = ~quiet | (entry_issued != '0);

  // Write the hop list and the even VC of the class into beat 0
  always_comb begin
    header = fifo_data;
    header[HDR_HOPS_LSB +: 32] = stream_hops;
    header[HDR_VC_LSB] = 1'b0;
  end

  // Stream no flit for a grant that meets the FIFO reset, because the reset discarded that flit.
  // The allocator cancels the start of the same grant.
  assign taken = grant & ~flush;

  // Stream the granted flit: read beats from t+3, present them from t+5. The slot is noted at the
  // grant (the head, or the one after a flit still being read), since a reset of the FIFO moves the head.
  always_ff @(posedge clk) begin
    if (taken) begin
      stream_hops <= entry_hops[0];
      granted_slot <= fifo_head + {2'b00, (|grant_delay) | read_active};
    end
    if (grant_delay[1]) begin
      read_slot <= granted_slot;
    end
    data_first <= read_active & (read_beat == 3'd0);
    beat_data <= data_first ? header : fifo_data;
    if (!rst_n) begin
      grant_delay <= '0;
      read_active <= 1'b0;
      read_beat <= '0;
      data_pending <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      grant_delay <= {grant_delay[0], taken};
      if (grant_delay[1]) begin
        read_active <= 1'b1;
      end else if (read_beat == 3'd7) begin
        read_active <= 1'b0;
      end
      if (read_active) begin
        read_beat <= read_beat + 3'd1;
      end
      data_pending <= read_active;
      beat_valid <= data_pending;
    end
  end

  assign fifo_read = read_active;
  assign fifo_address = {read_slot, read_beat};
  assign fifo_pop = (read_active & (read_beat == 3'd7)) | drop;

  // Grant rules; at most two flits stream or wait for their reads beside the entries
  assert property (@(posedge clk) disable iff (!rst_n)
    looked <= 3'(DEPTH + 2));
  assert property (@(posedge clk) disable iff (!rst_n)
    fifo_ready |-> (lookup_slot == fifo_head + looked));
  assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> (entry_issued[0] && entry_done[0] && !entry_failed[0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> (grant_vc == {entry_class[0], 1'b0}));
  assert property (@(posedge clk) disable iff (!rst_n)
    flush |=> !grant);

endmodule
