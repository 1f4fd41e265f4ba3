// Credit counters of the eight link outputs
module icp_credit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      start,
  input  logic [7:0][1:0] start_vc,
  input  logic [7:0]      return_valid,
  input  logic [7:0][19:0] return_count,
  input  logic [7:0]      link_init,
  input  logic            write,
  input  logic [2:0]      write_port,
  input  logic [19:0]     write_value,
  input  logic [2:0]      read_port,
  output logic [19:0]     read_value,
  output logic [7:0][3:0] avail
);

  function automatic logic [3:0] pooled(input logic [3:0] held);
    return (held == 4'd0) ? 4'd0 : held - 4'd1;
  endfunction

  logic [7:0]            returned;
  logic [7:0][19:0]      returned_count;
  logic [7:0][3:0][3:0]  held;
  logic [7:0][3:0]       pool;
  logic [7:0][3:0][3:0]  held_next;
  logic [7:0][3:0][3:0]  freed_next;
  logic [7:0][3:0]       taken_next;
  logic [7:0][3:0][3:0]  freed;
  logic [7:0][3:0]       taken;
  logic [7:0][3:0]       pool_next;
  logic [7:0]            link_init_last;
  logic [7:0]            clear;

  // Capture the returns at the end of their wires
  always_ff @(posedge clk) begin
    returned <= return_valid;
    returned_count <= return_count;
  end

  // Clear an output's counters on link_init and in the cycle after it, so that no flit that the
  // link start discards stays counted. xb_tx_ready can still be 1 in the partition's link start
  // cycle, one cycle before link_init, and the allocator starts a flit two cycles after the ready
  // it saw, which is the cycle after link_init. The partition discards every flit that starts from
  // 8 cycles before link_init on, and none starts after that cycle until the link is up again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_init_last <= '0;
    end else begin
      link_init_last <= link_init;
    end
  end

  assign clear = link_init | link_init_last;

  // A return of k and a grant in one cycle both count; pool slots follow the flits held above one
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int w = 0; w < 4; w++) begin
        logic [4:0] back;
        logic [3:0] kept;
        logic [3:0] above_one;
        logic       granted;
        back = returned[o] ? returned_count[o][5*w +: 5] : 5'd0;
        kept = (back > {1'b0, held[o][w]}) ? 4'd0 : held[o][w] - back[3:0];
        above_one = pooled(held[o][w]);
        granted = start[o] & (start_vc[o] == 2'(w));
        held_next[o][w] = kept + {3'd0, granted};
        freed_next[o][w] = (back > {1'b0, above_one}) ? above_one : back[3:0];
        taken_next[o][w] = granted & (kept != 4'd0);
      end
    end
  end

  // Settle the pool one cycle after the flit counts
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      pool_next[o] = pool[o] + freed[o][0] + freed[o][1] + freed[o][2] + freed[o][3]
                   - {3'd0, taken[o][0]} - {3'd0, taken[o][1]} - {3'd0, taken[o][2]} - {3'd0, taken[o][3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      for (int o = 0; o < 8; o++) begin
        pool[o] <= 4'd12;
      end
      freed <= '0;
      taken <= '0;
      avail <= '0;
    end else begin
      for (int o = 0; o < 8; o++) begin
        if (write && write_port == 3'(o)) begin
          held[o] <= write_value[15:0];
          pool[o] <= write_value[19:16];
          freed[o] <= '0;
          taken[o] <= '0;
        end else if (clear[o]) begin
          held[o] <= '0;
          pool[o] <= 4'd12;
          freed[o] <= '0;
          taken[o] <= '0;
        end else begin
          held[o] <= held_next[o];
          pool[o] <= pool_next[o];
          freed[o] <= freed_next[o];
          taken[o] <= taken_next[o];
        end
        for (int w = 0; w < 4; w++) begin
          avail[o][w] <= (held[o][w] == 4'd0) | (pool[o] != 4'd0);
        end
      end
    end
  end

  assign read_value = {pool[read_port], held[read_port][3], held[read_port][2], held[read_port][1], held[read_port][0]};

  // Counters stay within the slots of the link partner
  for (genvar o = 0; o < 8; o++) begin : g_range
    assert property (@(posedge clk) disable iff (!rst_n)
      pool[o] <= 4'd12);
    for (genvar w = 0; w < 4; w++) begin : g_vc
      assert property (@(posedge clk) disable iff (!rst_n)
        held[o][w] <= 4'd13);
    end
  end

endmodule
