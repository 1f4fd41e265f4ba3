// Crossbar allocator
module icp_alloc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [31:0]      port_map,
  input  logic [7:0]       dateline,
  input  logic [8:0][3:0]  request,
  input  logic [8:0][15:0] request_port,
  input  logic [8:0][3:0]  request_turn,
  input  logic [8:0]       tx_ready,
  input  logic [8:0][3:0]  credit_avail,
  input  logic             inject_cancel,
  output logic [8:0]       grant,
  output logic [8:0][1:0]  grant_vc,
  output logic [8:0]       start,
  output logic [8:0][3:0]  start_input,
  output logic [8:0][1:0]  start_vc
);

  // Lowest request at or above the first position, else the lowest request
  function automatic logic [8:0] pick(input logic [8:0] requests, input logic [8:0] first);
    logic [17:0] doubled;
    logic [17:0] below;
    logic [17:0] lowest;
    doubled = {requests, requests & first};
    below[0] = 1'b0;
    for (int j = 1; j < 18; j++) begin
      below[j] = below[j-1] | doubled[j-1];
    end
    lowest = doubled & ~below;
    return lowest[8:0] | lowest[17:9];
  endfunction

  function automatic logic [8:0] above(input logic [8:0] winner);
    logic [8:0] mask;
    mask[0] = 1'b0;
    for (int j = 1; j < 9; j++) begin
      mask[j] = mask[j-1] | winner[j-1];
    end
    return mask;
  endfunction

  function automatic logic [3:0] index(input logic [8:0] one_hot);
    logic [3:0] position;
    position = '0;
    for (int j = 0; j < 9; j++) begin
      position = position | ({4{one_hot[j]}} & 4'(j));
    end
    return position;
  endfunction

  // Directions 8 to 15 and mapped ports 8 to 15 lead to the fabric
  function automatic logic [3:0] entry(input logic [3:0] direction);
    return direction[3] ? 4'd8 : {1'b0, direction[2:0]};
  endfunction

  // Port map and dateline by logical direction
  logic [8:0][8:0]       target_of;
  logic [8:0][8:0]       target_live;
  logic [8:0]            crossing_of;
  logic [8:0][3:0][1:0]  credit_table;

  // Captured requests and ready
  logic                  enable_q;
  logic [8:0][3:0]       request_q;
  logic [8:0][15:0]      port_q;
  logic [8:0][3:0]       turn_q;
  logic [8:0]            ready_q;
  logic [8:0][3:0]       ready_low;
  logic [8:0]            held_off;

  // First stage: output, VC and credit of every head flit
  logic [8:0][3:0]       eligible;
  logic [8:0][3:0][8:0]  target;
  logic [8:0][3:0][1:0]  out_vc;

  // Second stage: one VC of each input
  logic [8:0]            chosen;
  logic [8:0][1:0]       chosen_vc;
  logic [8:0][8:0]       chosen_target;
  logic [8:0][1:0]       chosen_out_vc;
  logic [8:0]            chosen_next;
  logic [8:0][1:0]       chosen_vc_next;
  logic [8:0][8:0]       chosen_target_next;
  logic [8:0][1:0]       chosen_out_vc_next;

  // Decision: one input of each output
  logic [8:0]            output_open;
  logic [8:0]            output_idle;
  logic [8:0]            output_near;
  logic [8:0]            input_idle;
  logic [8:0][2:0]       input_busy;
  logic [8:0][2:0]       output_busy;
  logic [8:0][3:0]       vc_first;
  logic [8:0][8:0]       input_first;
  logic [8:0][8:0]       asks;
  logic [8:0]            claimed;
  logic [8:0][8:0]       wins;
  logic [8:0]            granted;
  logic [8:0][1:0]       won_vc;
  logic [8:0]            started;
  logic [8:0]            start_from_inject;

  // Resolve the port map and the credits of every logical direction a cycle ahead.
  // An output that is held off counts as having no credit.
  always_ff @(posedge clk) begin
    for (int direction = 0; direction < 8; direction++) begin
      logic [3:0] mapped;
      logic [8:0] decoded;
      mapped = port_map[4*direction +: 4];
      decoded = mapped[3] ? 9'h100 : (9'd1 << mapped[2:0]);
      target_of[direction] <= decoded;
      target_live[direction] <= decoded & ~held_off;
      crossing_of[direction] <= ~mapped[3] & dateline[mapped[2:0]];
    end
    target_of[8] <= 9'h100;
    target_live[8] <= {~held_off[8], 8'd0};
    crossing_of[8] <= 1'b0;
    for (int direction = 0; direction < 9; direction++) begin
      for (int v = 0; v < 4; v++) begin
        logic [1:0] vc;
        vc = 2'(v);
        for (int turn = 0; turn < 2; turn++) begin
          logic [1:0] link_vc;
          logic [8:0] column;
          link_vc = {vc[1], crossing_of[direction] | (vc[0] & (turn == 0))};
          for (int o = 0; o < 9; o++) begin
            column[o] = credit_avail[o][link_vc];
          end
          credit_table[direction][v][turn] <= ((target_live[direction] & column) != 9'd0);
        end
      end
    end
  end

  // Capture the partition pins with no logic in front of the registers
  always_ff @(posedge clk) begin
    request_q <= request;
    port_q <= request_port;
    turn_q <= request_turn;
    ready_q <= tx_ready;

    // Drop the injection request when the ingress FIFO resets
    if (inject_cancel) begin
      request_q[8] <= '0;
    end
  end

  // Hold off an output whose ready has been low for 15 cycles, so that a VC waiting for it through a
  // link start, a replay or a full window leaves the choice and does not keep the other VCs of its
  // input waiting. Ready that only waits for a marker or the flits ahead is low for fewer cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_low <= '0;
    end else begin
      for (int o = 0; o < 9; o++) begin
        if (ready_q[o]) begin
          ready_low[o] <= 4'd0;
        end else if (!held_off[o]) begin
          ready_low[o] <= ready_low[o] + 4'd1;
        end
      end
    end
  end

  for (genvar o = 0; o < 9; o++) begin : g_held_off
    assign held_off[o] = (ready_low[o] == 4'd15);
  end

  // First stage; a request taken before the enable fell may still be granted two cycles later
  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      for (int v = 0; v < 4; v++) begin
        logic [3:0] direction;
        logic [1:0] vc;
        direction = entry(port_q[i][4*v +: 4]);
        vc = 2'(v);
        target[i][v] <= target_of[direction];
        out_vc[i][v] <= {vc[1], crossing_of[direction] | (vc[0] & ~turn_q[i][v])};
      end
    end
    if (!rst_n) begin
      enable_q <= 1'b0;
      eligible <= '0;
    end else begin
      enable_q <= enable;
      for (int i = 0; i < 9; i++) begin
        for (int v = 0; v < 4; v++) begin
          eligible[i][v] <= enable_q & request_q[i][v]
                          & credit_table[entry(port_q[i][4*v +: 4])][v][turn_q[i][v]];
        end
      end
      if (inject_cancel) begin
        eligible[8] <= '0;
      end
    end
  end

  // Outputs that can take a flit now
  assign output_open = ready_q & output_idle;

  // Second stage: each input offers the first VC after its last granted one whose output is free
  // next cycle. Ready is left to the decision, because a partition may lower it every other cycle.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [3:0] usable;
      logic [3:0] one_vc;
      for (int v = 0; v < 4; v++) begin
        usable[v] = eligible[i][v] & ((target[i][v] & output_near) != 9'd0);
      end
      one_vc = 4'(pick({5'd0, usable}, {5'd0, vc_first[i]}));
      chosen_next[i] = (usable != 4'd0);
      chosen_vc_next[i] = {one_vc[3] | one_vc[2], one_vc[3] | one_vc[1]};
      chosen_target_next[i] = '0;
      chosen_out_vc_next[i] = '0;
      for (int v = 0; v < 4; v++) begin
        chosen_target_next[i] = chosen_target_next[i] | ({9{one_vc[v]}} & target[i][v]);
        chosen_out_vc_next[i] = chosen_out_vc_next[i] | ({2{one_vc[v]}} & out_vc[i][v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    chosen_vc <= chosen_vc_next;
    chosen_target <= chosen_target_next;
    chosen_out_vc <= chosen_out_vc_next;
    if (!rst_n) begin
      chosen <= '0;
    end else begin
      chosen <= chosen_next;
      if (inject_cancel) begin
        chosen[8] <= 1'b0;
      end
    end
  end

  // Decide with the ready seen 8 cycles before the flit starts on xb_tx
  always_comb begin
    for (int o = 0; o < 9; o++) begin
      for (int i = 0; i < 9; i++) begin
        asks[o][i] = chosen[i] & chosen_target[i][o] & input_idle[i] & ~grant[i] & output_open[o];
      end
      asks[o][8] = asks[o][8] & ~inject_cancel;
      claimed[o] = (asks[o] != 9'd0);
      wins[o] = pick(asks[o], input_first[o]);
    end
    for (int i = 0; i < 9; i++) begin
      granted[i] = 1'b0;
      for (int o = 0; o < 9; o++) begin
        granted[i] = granted[i] | wins[o][i];
      end
    end
    for (int o = 0; o < 9; o++) begin
      won_vc[o] = '0;
      for (int i = 0; i < 9; i++) begin
        won_vc[o] = won_vc[o] | ({2{wins[o][i]}} & chosen_out_vc[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_vc <= chosen_vc;
    for (int o = 0; o < 9; o++) begin
      start_input[o] <= index(wins[o]);
      start_from_inject[o] <= wins[o][8];
    end
    start_vc <= won_vc;
    if (!rst_n) begin
      grant <= '0;
      started <= '0;
      input_busy <= '0;
      output_busy <= '0;
      input_idle <= '1;
      output_idle <= '1;
      output_near <= '1;
      vc_first <= '0;
      input_first <= '0;
    end else begin
      grant <= granted;
      started <= claimed;
      // Count an input busy from its grant register, which blocks it in the first cycle itself.
      // Move the VC pointer on a grant only; a lost offer keeps the VC its turn.
      for (int i = 0; i < 9; i++) begin
        input_idle[i] <= ~grant[i] & (input_busy[i] <= 3'd1);
        if (grant[i]) begin
          vc_first[i] <= 4'(above({5'd0, 4'd1 << grant_vc[i]}));
          input_busy[i] <= 3'd6;
        end else if (input_busy[i] != 3'd0) begin
          input_busy[i] <= input_busy[i] - 3'd1;
        end
      end
      for (int o = 0; o < 9; o++) begin
        output_idle[o] <= ~claimed[o] & (output_busy[o] <= 3'd1);
        output_near[o] <= ~claimed[o] & (output_busy[o] <= 3'd2);
        if (claimed[o]) begin
          output_busy[o] <= 3'd7;
          input_first[o] <= above(wins[o]);
        end else if (output_busy[o] != 3'd0) begin
          output_busy[o] <= output_busy[o] - 3'd1;
        end
      end
    end
  end

  // Cancel the start of a flit that input 8 won in the cycle before its FIFO reset was seen.
  // The injection path drops the grant of that flit, so the output must not wait for it.
  for (genvar o = 0; o < 9; o++) begin : g_start
    assign start[o] = started[o] & ~(inject_cancel & start_from_inject[o]);
  end

  // One grant per input and one start per output in any 8 cycles
  for (genvar k = 0; k < 9; k++) begin : g_rules
    assert property (@(posedge clk) disable iff (!rst_n)
      grant[k] |-> !($past(grant[k], 1) || $past(grant[k], 2) || $past(grant[k], 3) || $past(grant[k], 4)
                   || $past(grant[k], 5) || $past(grant[k], 6) || $past(grant[k], 7)));
    assert property (@(posedge clk) disable iff (!rst_n)
      start[k] |-> !($past(start[k], 1) || $past(start[k], 2) || $past(start[k], 3) || $past(start[k], 4)
                   || $past(start[k], 5) || $past(start[k], 6) || $past(start[k], 7)));
  end

endmodule
