// VC buffer: 16 flit slots shared by four VCs
module icp_vc_buffer (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic         link_start,
  input  logic         link_up,
  input  logic [7:0]   expected,
  input  logic [191:0] beat_data,
  input  logic         flit_start,
  input  logic         beat_write,
  input  logic [2:0]   beat_index,
  input  logic         flit_end,
  input  logic         flit_abort,
  input  logic         flit_commit,
  input  logic         flit_drop,
  output logic         flit_stored,
  output logic [3:0]   xb_rx_req,
  output logic [15:0]  xb_rx_req_port,
  output logic [3:0]   xb_rx_req_turn,
  input  logic         xb_rx_grant,
  input  logic [1:0]   xb_rx_grant_vc,
  output logic         xb_rx_valid,
  output logic [191:0] xb_rx_data,
  output logic [31:0]  rx_credit_totals,
  output logic         rx_lost_valid,
  output logic [4:0]   rx_lost_count,
  output logic         rx_idle
);

  import icp_pkg::*;

  // Grants can still arrive for requests raised before link start; they are served
  // before the queues are discarded.
  localparam logic [2:0] HOLD_CYCLES = 3'(XB_GRANT_LEAD + 2);

  logic [15:0]  free;
  logic [15:0]  release_slots;
  logic [15:0]  allocate_slot;
  logic [3:0]   free_slot;
  logic         storable;
  logic         pending_ahead;
  logic [7:0]   next_seq;
  logic         allocate;
  logic [7:0]   header_seq;
  logic [7:0]   header_hop;
  logic         write_active;
  logic [3:0]   write_slot;
  logic [1:0]   write_vc;
  logic [7:0]   write_seq;
  logic [3:0]   pending_slot;
  logic [1:0]   pending_vc;
  logic         pending_in_sequence;
  logic [3:0]   slot_port [VC_SLOTS];
  logic         slot_turn [VC_SLOTS];
  logic         ram_write;
  logic [6:0]   ram_write_addr;
  logic [191:0] ram_read_data;
  logic         grant;
  logic [1:0]   grant_vc;
  logic         read_active;
  logic [3:0]   read_slot;
  logic [1:0]   read_vc;
  logic [2:0]   read_beat;
  logic         read_credit;
  logic         read_done;
  logic         read_data_valid;
  logic [2:0]   hold;
  logic         discard;
  logic [15:0]  busy_slots;
  logic [3:0]   queued;
  logic [15:0]  head_slot;
  logic [4:0]   queued_count;

  // Store data flits that can be in sequence; idle and init flits take no slot. While a
  // stored flit with seq = E awaits its verdict, only E + 1 is in sequence; expected moves
  // on in the cycle of the verdict.
  assign header_seq = beat_data[HDR_SEQ_LSB +: 8];
  assign header_hop = beat_data[HDR_HOPS_LSB +: 8];
  assign pending_ahead = flit_stored && pending_in_sequence && !flit_commit && !flit_drop;
  assign next_seq = pending_ahead ? expected + 8'd1 : expected;
  assign storable = link_up && !link_start && hold == 3'd0
                 && beat_data[HDR_TYPE_LSB +: 3] == TYPE_DATA
                 && header_seq == next_seq;

  // Take the lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = VC_SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign allocate = flit_start && storable && (|free);

  // Write each beat of a stored flit as it arrives
  assign ram_write = allocate || (beat_write && !flit_start && write_active);
  assign ram_write_addr = {flit_start ? free_slot : write_slot, beat_index};

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      flit_stored <= 1'b0;
    end else begin
      if (flit_start) begin
        write_active <= allocate;
      end else if (flit_end || flit_abort) begin
        write_active <= 1'b0;
      end
      if (flit_end) begin
        flit_stored <= write_active;
      end else if (flit_commit || flit_drop) begin
        flit_stored <= 1'b0;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (flit_start) begin
      write_seq <= header_seq;
    end
    if (allocate) begin
      write_slot <= free_slot;
      write_vc <= beat_data[HDR_VC_LSB +: 2];
      slot_port[free_slot] <= header_hop[3:0] == 4'd0 ? 4'(FABRIC_PORT) : header_hop[7:4];
      slot_turn[free_slot] <= beat_data[HDR_TURN];
    end
    // Keep the stored flit for its verdict; expected holds from its last beat until then
    if (flit_end) begin
      pending_slot <= write_slot;
      pending_vc <= write_vc;
      pending_in_sequence <= write_seq == expected;
    end
  end

  icp_vc_ram u_ram (
    .clk(lclk),
    .write(ram_write),
    .write_addr(ram_write_addr),
    .write_data(beat_data),
    .read(read_active),
    .read_addr({read_slot, read_beat}),
    .read_data(ram_read_data)
  );

  // Queue a flit once its CRC and sequence number have passed
  icp_vc_queues u_queues (
    .lclk(lclk),
    .rst_n(rst_n),
    .append(flit_commit && flit_stored),
    .append_vc(pending_vc),
    .append_slot(pending_slot),
    .pop(grant),
    .pop_vc(grant_vc),
    .discard(discard),
    .queued(queued),
    .head_slot(head_slot),
    .queued_count(queued_count)
  );

  // Request the crossbar for each VC's head flit
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      xb_rx_req <= '0;
    end else begin
      xb_rx_req <= (link_start || hold != 3'd0) ? 4'd0 : queued;
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_request
    always_ff @(posedge lclk) begin
      xb_rx_req_port[4*v +: 4] <= slot_port[head_slot[4*v +: 4]];
      xb_rx_req_turn[v] <= slot_turn[head_slot[4*v +: 4]];
    end
  end

  // Read the granted flit, beat 0 reaching xb_rx_data four cycles after the grant
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= xb_rx_grant;
    end
  end

  always_ff @(posedge lclk) begin
    grant_vc <= xb_rx_grant_vc;
  end

  assign read_done = read_active && read_beat == 3'd7;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_credit <= 1'b0;
      read_data_valid <= 1'b0;
      xb_rx_valid <= 1'b0;
    end else begin
      read_data_valid <= read_active;
      xb_rx_valid <= read_data_valid;
      if (grant) begin
        read_active <= 1'b1;
        read_beat <= '0;
        read_credit <= !link_start && hold == 3'd0;
      end else begin
        if (read_done) begin
          read_active <= 1'b0;
        end
        if (read_active) begin
          read_beat <= read_beat + 3'd1;
        end
        if (link_start) begin
          read_credit <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (grant) begin
      read_slot <= head_slot[4*grant_vc +: 4];
      read_vc <= grant_vc;
    end
  end

  always_ff @(posedge lclk) begin
    if (read_data_valid) begin
      xb_rx_data <= ram_read_data;
    end
  end

  // Count the slots freed toward the crossbar, for the credit totals sent to the partner
  for (genvar v = 0; v < NUM_VC; v++) begin : g_total
    always_ff @(posedge lclk) begin
      if (!rst_n || link_start) begin
        rx_credit_totals[8*v +: 8] <= '0;
      end else if (read_done && read_credit && read_vc == v) begin
        rx_credit_totals[8*v +: 8] <= rx_credit_totals[8*v +: 8] + 8'd1;
      end
    end
  end

  // Discard the queued flits once the grants of link start have been served
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (link_start) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  assign discard = hold == 3'd1;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      rx_lost_valid <= 1'b0;
      rx_lost_count <= '0;
    end else begin
      rx_lost_valid <= discard;
      if (discard) begin
        rx_lost_count <= queued_count;
      end
    end
  end

  // Free slots of aborted, rejected, read or discarded flits
  assign busy_slots = ({VC_SLOTS{write_active}} & (16'd1 << write_slot))
                    | ({VC_SLOTS{flit_stored}} & (16'd1 << pending_slot))
                    | ({VC_SLOTS{read_active}} & (16'd1 << read_slot));

  assign release_slots = ({VC_SLOTS{write_active && flit_abort}} & (16'd1 << write_slot))
                       | ({VC_SLOTS{flit_stored && flit_drop}} & (16'd1 << pending_slot))
                       | ({VC_SLOTS{read_done}} & (16'd1 << read_slot))
                       | ({VC_SLOTS{discard}} & ~free & ~busy_slots);

  assign allocate_slot = {VC_SLOTS{allocate}} & (16'd1 << free_slot);

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~allocate_slot) | release_slots;
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      rx_idle <= 1'b0;
    end else begin
      rx_idle <= (&free) && !read_active && !read_data_valid && hold == 3'd0;
    end
  end

  // Crossbar rules
  grant_needs_flit: assert property (@(posedge lclk) disable iff (!rst_n)
    grant |-> queued[grant_vc])
    else $error("grant for an empty VC");

  grant_spacing: assert property (@(posedge lclk) disable iff (!rst_n)
    grant |-> !read_active || read_done)
    else $error("grant while a flit is being read");

  grant_before_discard: assert property (@(posedge lclk) disable iff (!rst_n)
    grant |-> !discard)
    else $error("grant after the link start window");

  release_busy_only: assert property (@(posedge lclk) disable iff (!rst_n)
    (release_slots & free) == '0)
    else $error("slot released twice");

endmodule
