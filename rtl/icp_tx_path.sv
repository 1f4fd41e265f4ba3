// Transmit path of a link port
module icp_tx_path (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic         xb_tx_valid,
  input  logic         xb_tx_sof,
  input  logic [1:0]   xb_tx_vc,
  input  logic [191:0] xb_tx_data,
  output logic         xb_tx_ready,
  output logic [191:0] phy_tx_data,
  input  logic         link_start,
  input  logic         link_up,
  input  logic         init_received,
  input  logic [7:0]   seq_next,
  input  logic [7:0]   ack_last,
  input  logic [5:0]   held,
  input  logic         replay_request,
  output logic         new_flit,
  output logic         replay_start,
  input  logic [7:0]   rx_expected,
  input  logic         rx_replay_toggle,
  input  logic [31:0]  rx_credit_totals,
  input  logic [7:0]   am_interval,
  output logic         replay_running,
  output logic         data_sent,
  output logic         flit_arrived,
  output logic [1:0]   flit_lost,
  output logic         input_empty,
  output logic [31:0]  credits_sent
);

  import icp_pkg::*;

  // What the link carries in one slot: a marker beat or the beats of one flit
  typedef enum logic [2:0] {
    UNIT_IDLE,
    UNIT_INIT,
    UNIT_NEW,
    UNIT_REPLAY,
    UNIT_MARKER
  } unit_t;

  localparam logic [191:0] MARKER_BEAT = {MARKER[3], MARKER[2], MARKER[1], MARKER[0]};

  unit_t        s0_kind;
  logic [2:0]   s0_beat;
  logic [7:0]   s0_seq;
  logic         s0_slot;
  unit_t        s1_kind;
  logic [2:0]   s1_beat;
  logic [7:0]   s1_seq;
  logic         s1_slot;
  unit_t        s2_kind;
  logic [2:0]   s2_beat;
  logic [191:0] s2_data;
  unit_t        next_kind;
  logic         unit_end;
  logic [7:0]   flit_count;
  logic         marker_due;
  logic         demote;
  logic         init_ack;
  logic [191:0] s2_line;
  logic         start_marker;
  logic         start_pending;
  logic         replay_go;
  logic         replay_fresh;
  logic         replay_more;
  logic         replay_step;
  logic [7:0]   replay_seq;
  logic [7:0]   replay_next;
  logic         take;
  logic         start_soon;
  logic         head_slot;
  logic         head_ready;
  logic         drained;
  logic [191:0] buffer_data;
  logic         ram_write;
  logic         ram_read;
  logic [7:0]   ram_addr;
  logic [191:0] ram_data;
  logic [2:0]   flit_type;
  logic [191:0] payload;
  logic [191:0] assembled;
  logic [7:0]   ack_field;
  logic [63:0]  crc;
  logic [191:0] line;

  icp_tx_buffer u_buffer (
    .lclk(lclk),
    .rst_n(rst_n),
    .xb_tx_valid(xb_tx_valid),
    .xb_tx_sof(xb_tx_sof),
    .xb_tx_vc(xb_tx_vc),
    .xb_tx_data(xb_tx_data),
    .xb_tx_ready(xb_tx_ready),
    .link_start(link_start),
    .link_up(link_up),
    .hold_off(replay_request || replay_running),
    .held(held),
    .take(take),
    .reading(s0_kind == UNIT_NEW),
    .start_soon(start_soon),
    .read_valid(s1_kind == UNIT_NEW),
    .read_slot(s1_slot),
    .read_beat(s1_beat),
    .read_data(buffer_data),
    .head_slot(head_slot),
    .head_ready(head_ready),
    .drained(drained),
    .empty(input_empty),
    .flit_arrived(flit_arrived),
    .flit_lost(flit_lost)
  );

  // Choose the next unit at the end of the current one. A marker that is already
  // on its way serves every reason for one, so two markers never follow each other.
  // During link start every init flit follows a marker, so a partner that hunts
  // again on its own link start relocks within two flit slots.
  assign unit_end = s0_kind == UNIT_MARKER || s0_beat == 3'd7;
  assign start_pending = link_start || start_marker;
  assign replay_go = link_up && replay_request && drained;
  assign replay_fresh = replay_go && !start_pending;
  assign replay_start = unit_end && replay_fresh;
  assign replay_next = replay_fresh ? ack_last + 8'd1 : replay_seq;
  assign replay_more = (replay_fresh || replay_running) && replay_next != seq_next;

  always_comb begin
    if ((start_pending || replay_go || marker_due || !link_up) && s0_kind != UNIT_MARKER) begin
      next_kind = UNIT_MARKER;
    end else if (!link_up) begin
      next_kind = UNIT_INIT;
    end else if (replay_more) begin
      next_kind = UNIT_REPLAY;
    end else if (head_ready) begin
      next_kind = UNIT_NEW;
    end else begin
      next_kind = UNIT_IDLE;
    end
  end

  assign take = unit_end && next_kind == UNIT_NEW;
  assign new_flit = take;
  assign replay_step = unit_end && next_kind == UNIT_REPLAY;
  assign data_sent = take || replay_step;

  // The head flit of the buffer can start within 3 cycles
  assign start_soon = s0_kind == UNIT_MARKER || s0_beat >= (marker_due ? 3'd6 : 3'd5);

  // Stage 0: unit and beat, replay buffer read
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      s0_kind <= UNIT_MARKER;
      s0_beat <= 3'd0;
    end else if (unit_end) begin
      s0_kind <= next_kind;
      s0_beat <= 3'd0;
    end else begin
      s0_beat <= s0_beat + 3'd1;
    end
  end

  always_ff @(posedge lclk) begin
    if (unit_end) begin
      s0_slot <= head_slot;
      if (next_kind == UNIT_REPLAY) begin
        s0_seq <= replay_next;
      end else if (next_kind == UNIT_INIT) begin
        s0_seq <= 8'd0;
      end else begin
        s0_seq <= seq_next;
      end
    end
  end

  // Markers: periodic, before every init flit and before every replay. The due flag is
  // registered; at the end of a unit it is set from the count after one more flit.
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      flit_count <= 8'd0;
      marker_due <= 1'b0;
      start_marker <= 1'b0;
    end else begin
      if (unit_end) begin
        flit_count <= next_kind == UNIT_MARKER ? 8'd0 : flit_count + 8'd1;
        marker_due <= next_kind != UNIT_MARKER && flit_count + 8'd1 >= am_interval;
      end else begin
        marker_due <= flit_count >= am_interval;
      end
      if (unit_end) begin
        start_marker <= 1'b0;
      end else if (link_start) begin
        start_marker <= 1'b1;
      end
    end
  end

  // Go-back-N replay from A+1 to S-1
  always_ff @(posedge lclk) begin
    if (!rst_n || link_start) begin
      replay_running <= 1'b0;
    end else if (unit_end) begin
      replay_running <= replay_start || (replay_running && replay_more);
    end
  end

  always_ff @(posedge lclk) begin
    if (replay_step) begin
      replay_seq <= replay_next + 8'd1;
    end else if (replay_start) begin
      replay_seq <= replay_next;
    end
  end

  // Replay buffer: a new flit is written in stage 1, a replayed flit read in stage 0
  assign ram_write = s1_kind == UNIT_NEW;
  assign ram_read = s0_kind == UNIT_REPLAY;
  assign ram_addr = ram_write ? {s1_seq[4:0], s1_beat} : {s0_seq[4:0], s0_beat};

  icp_replay_ram u_replay_ram (
    .clk(lclk),
    .enable(ram_write || ram_read),
    .write(ram_write),
    .addr(ram_addr),
    .write_data(buffer_data),
    .read_data(ram_data)
  );

  // Stage 1: beat from the input buffer or the replay buffer, header fields
  // In reset the later stages hold a payload beat of an idle flit, so the link
  // carries zeros and the first marker comes only once, after reset.
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      s1_kind <= UNIT_IDLE;
      s1_beat <= 3'd1;
    end else begin
      s1_kind <= s0_kind;
      s1_beat <= s0_beat;
    end
  end

  always_ff @(posedge lclk) begin
    s1_seq <= s0_seq;
    s1_slot <= s0_slot;
  end

  always_comb begin
    case (s1_kind)
      UNIT_IDLE: flit_type = TYPE_IDLE;
      UNIT_INIT: flit_type = TYPE_INIT;
      default: flit_type = TYPE_DATA;
    endcase
  end

  always_comb begin
    case (s1_kind)
      UNIT_NEW: payload = buffer_data;
      UNIT_REPLAY: payload = ram_data;
      default: payload = '0;
    endcase
  end

  // The ack and init_ack fields stay 0 here and are written in stage 2
  always_comb begin
    assembled = payload;
    if (s1_beat == 3'd0) begin
      assembled[HDR_TYPE_LSB +: 3] = flit_type;
      assembled[HDR_INIT_ACK] = 1'b0;
      assembled[HDR_REPLAY_REQ] = rx_replay_toggle;
      assembled[HDR_SEQ_LSB +: 8] = s1_seq;
      assembled[HDR_ACK_LSB +: 8] = 8'd0;
      assembled[HDR_CREDIT0_LSB +: 8] = rx_credit_totals[7:0];
      assembled[HDR_CREDIT1_LSB +: 8] = rx_credit_totals[15:8];
      assembled[HDR_CREDIT2_LSB +: 8] = rx_credit_totals[23:16];
      assembled[HDR_CREDIT3_LSB +: 8] = rx_credit_totals[31:24];
      for (int lane = 0; lane < LANES; lane++) begin
        assembled[LANE_W * lane + 40 +: 8] = HDR_MARK;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      credits_sent <= '0;
    end else if (s1_kind != UNIT_MARKER && s1_beat == 3'd0) begin
      credits_sent <= rx_credit_totals;
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      s2_kind <= UNIT_IDLE;
      s2_beat <= 3'd1;
    end else begin
      s2_kind <= s1_kind;
      s2_beat <= s1_beat;
    end
  end

  always_ff @(posedge lclk) begin
    s2_data <= assembled;
  end

  // Stage 2: ack from the receive side, CRC-64 and the output register
  assign ack_field = rx_expected - 8'd1;

  // Send a header still in the pipeline when link start begins as an init
  // flit, since its sequence number and ack would come from the cleared state.
  assign demote = !link_up && s2_beat == 3'd0 && (s2_kind == UNIT_IDLE || s2_kind == UNIT_NEW || s2_kind == UNIT_REPLAY);

  // An init flit, assembled or demoted, carries init_ack once an init flit has arrived in this link start.
  // In the link start cycle init_received still holds the previous link start's value, so it counts as 0.
  assign init_ack = init_received && !link_start;

  always_comb begin
    s2_line = s2_data;
    if (demote) begin
      s2_line[HDR_TYPE_LSB +: 3] = TYPE_INIT;
      s2_line[HDR_SEQ_LSB +: 8] = 8'd0;
    end
    if (demote || (s2_kind == UNIT_INIT && s2_beat == 3'd0)) begin
      s2_line[HDR_INIT_ACK] = init_ack;
    end
  end

  icp_tx_crc u_crc (
    .lclk(lclk),
    .first(s2_beat == 3'd0),
    .data(s2_line),
    .ack(ack_field),
    .crc(crc)
  );

  always_comb begin
    line = s2_line;
    if (s2_kind == UNIT_MARKER) begin
      line = MARKER_BEAT;
    end else if (s2_beat == 3'd0) begin
      line[HDR_ACK_LSB +: 8] = ack_field;
    end else if (s2_beat == 3'd7) begin
      line[63:0] = crc;
    end
  end

  always_ff @(posedge lclk) begin
    phy_tx_data <= line;
  end

  single_port_replay_buffer: assert property (@(posedge lclk) disable iff (!rst_n)
    !(ram_write && ram_read))
    else $error("replay buffer written while it is read");

  new_flit_only_when_up: assert property (@(posedge lclk) disable iff (!rst_n)
    take |-> link_up)
    else $error("new flit taken outside link up");

  crc_field_clear: assert property (@(posedge lclk) disable iff (!rst_n)
    s2_kind != UNIT_MARKER && s2_beat == 3'd7 |-> s2_data[63:0] == 64'd0)
    else $error("CRC field of the last beat is not clear before the CRC");

  single_markers: assert property (@(posedge lclk) disable iff (!rst_n)
    unit_end && next_kind == UNIT_MARKER |-> s0_kind != UNIT_MARKER)
    else $error("two markers in a row");

  replay_starts_drained: assert property (@(posedge lclk) disable iff (!rst_n)
    replay_start |-> drained && !xb_tx_ready)
    else $error("replay started with granted flits not yet sent");

endmodule
