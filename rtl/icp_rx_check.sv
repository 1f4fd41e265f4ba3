// Receive sequence check, ack and credit extraction
module icp_rx_check (
  input  logic        lclk,
  input  logic        rst_n,
  input  logic        link_start,
  input  logic        link_up,
  input  logic        result_valid,
  input  logic        result_crc_ok,
  input  logic [2:0]  result_type,
  input  logic        result_init_ack,
  input  logic        result_replay_req,
  input  logic [7:0]  result_seq,
  input  logic [7:0]  result_ack,
  input  logic [31:0] result_credits,
  input  logic        result_stored,
  output logic        flit_commit,
  output logic        flit_drop,
  output logic        hunt_toggle,
  output logic        hdr_valid,
  output logic [2:0]  hdr_type,
  output logic        hdr_init_ack,
  output logic        hdr_replay_req,
  output logic [7:0]  hdr_ack,
  output logic [7:0]  rx_expected,
  output logic        rx_replay_toggle,
  output logic        rx_waiting,
  output logic        rx_crc_error,
  output logic        rx_data_accepted,
  output logic        xb_rx_credit_valid,
  output logic [19:0] xb_rx_credit
);

  import icp_pkg::*;

  logic        good;
  logic        up;
  logic        in_order;
  logic [7:0]  behind;
  logic        duplicate;
  logic        caught_up;
  logic        accept;
  logic        lost;
  logic [7:0]  replay_timer;
  logic [1:0]  bad_count;
  logic        relock;
  logic [31:0] credits_seen;
  logic        credit_update;

  // Judge the flit
  assign good = result_crc_ok && result_type <= TYPE_INIT;
  assign up = link_up && !link_start;
  assign in_order = result_seq == rx_expected;

  assign accept = result_valid && up && good && result_type == TYPE_DATA && in_order
                && result_stored;

  // A data flit with seq E-32 to E-1 was accepted before and comes again in a replay: it is dropped and
  // shows no loss. A data flit that could not be stored counts as lost, so its replay brings it back.
  assign behind = rx_expected - result_seq;
  assign duplicate = behind != 8'd0 && behind <= 8'(REPLAY_FLITS);
  assign lost = result_valid && up && !accept
              && (!good || (result_type == TYPE_DATA && !duplicate) || (result_type == TYPE_IDLE && !in_order));

  // A good idle flit with seq = E shows that nothing is missing, which ends a wait for a replay
  assign caught_up = result_valid && up && good && result_type == TYPE_IDLE && in_order;

  // Hunt again after four bad flits in a row, or at link start
  assign relock = result_valid && !good && bad_count == 2'd3;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      bad_count <= '0;
      hunt_toggle <= 1'b0;
    end else begin
      if (link_start || relock || (result_valid && good)) begin
        bad_count <= '0;
      end else if (result_valid) begin
        bad_count <= bad_count + 2'd1;
      end
      if (link_start || relock) begin
        hunt_toggle <= !hunt_toggle;
      end
    end
  end

  // Expected sequence number and replay request
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      rx_expected <= '0;
      rx_replay_toggle <= 1'b0;
      rx_waiting <= 1'b0;
      replay_timer <= '0;
    end else if (link_start) begin
      rx_expected <= '0;
      rx_replay_toggle <= 1'b0;
      rx_waiting <= 1'b0;
      replay_timer <= '0;
    end else if (accept) begin
      rx_expected <= rx_expected + 8'd1;
      rx_waiting <= 1'b0;
    end else if (caught_up) begin
      rx_waiting <= 1'b0;
    end else if (lost && !rx_waiting) begin
      rx_replay_toggle <= !rx_replay_toggle;
      rx_waiting <= 1'b1;
      replay_timer <= '0;
    end else if (rx_waiting) begin
      replay_timer <= replay_timer + 8'd1;
      if (replay_timer == 8'd255) begin
        rx_replay_toggle <= !rx_replay_toggle;
      end
    end
  end

  // Report the flit
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      rx_crc_error <= 1'b0;
      rx_data_accepted <= 1'b0;
      flit_commit <= 1'b0;
      flit_drop <= 1'b0;
    end else begin
      hdr_valid <= result_valid && good;
      rx_crc_error <= result_valid && !good;
      rx_data_accepted <= accept;
      flit_commit <= accept;
      flit_drop <= result_valid && !accept;
    end
  end

  always_ff @(posedge lclk) begin
    if (result_valid) begin
      hdr_type <= result_type;
      hdr_init_ack <= result_init_ack;
      hdr_replay_req <= result_replay_req;
      hdr_ack <= result_ack;
    end
  end

  // Return the growth of each credit total since the last good idle or data header;
  // init flits carry no credits
  assign credit_update = result_valid && good && up && result_type != TYPE_INIT;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      credits_seen <= '0;
      xb_rx_credit_valid <= 1'b0;
    end else if (link_start) begin
      credits_seen <= '0;
      xb_rx_credit_valid <= 1'b0;
    end else begin
      xb_rx_credit_valid <= credit_update;
      if (credit_update) begin
        credits_seen <= result_credits;
      end
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_credit
    logic [7:0] growth;

    assign growth = result_credits[8*v +: 8] - credits_seen[8*v +: 8];

    always_ff @(posedge lclk) begin
      if (credit_update) begin
        xb_rx_credit[5*v +: 5] <= growth[4:0];
      end
    end

    credit_growth_in_range: assert property (@(posedge lclk) disable iff (!rst_n)
      credit_update |-> growth <= 8'(VC_SLOTS))
      else $error("credit total of VC %0d grew by more than the partner's slots", v);
  end

endmodule
