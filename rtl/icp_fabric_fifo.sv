// Two-clock fabric FIFO of eight flits
module icp_fabric_fifo #(
  parameter int TAG_W = 1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             read_clk,
  input  logic             read_rst_n,

  // Write side
  output logic             write_ready,
  output logic [3:0]       write_free,
  input  logic             write_valid,
  input  logic [191:0]     write_data,
  input  logic [TAG_W-1:0] write_tag,

  // Read side
  output logic             read_alive,
  output logic             read_ready,
  output logic [3:0]       read_count,
  output logic [2:0]       read_head,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [191:0]     read_data,
  input  logic [2:0]       read_tag_slot,
  output logic [TAG_W-1:0] read_tag,
  input  logic             read_pop,
  input  logic             read_hold
);

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int k = 2; k >= 0; k--) begin
      binary[k] = binary[k+1] ^ gray[k];
    end
    return binary;
  endfunction

  logic             unit_rst_n;
  logic             write_release_n;
  logic             write_unit_n;
  logic             read_unit_n;
  logic             read_reset_n;
  logic             read_back;
  logic             read_back_write;
  logic             write_back_read;
  logic             write_accept;
  logic [3:0]       write_flit;
  logic [3:0]       write_next;
  logic [2:0]       write_beat;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_write;
  logic [3:0]       read_flit;
  logic [3:0]       read_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_read;
  logic [TAG_W-1:0] tag_store [8];

  // Reset both sides when either domain resets
  assign unit_rst_n = write_rst_n & read_rst_n;

  // Release the write side after the read side's synchronizer. A read clock that was stopped through
  // the whole reset clears the read pointer only once it runs again.
  assign write_release_n = unit_rst_n & read_unit_n;

  icp_reset_sync u_write_reset (
    .clk(write_clk),
    .rst_n_in(write_release_n),
    .rst_n_out(write_unit_n)
  );

  icp_reset_sync u_read_reset (
    .clk(read_clk),
    .rst_n_in(unit_rst_n),
    .rst_n_out(read_unit_n)
  );

  // Assert the read side's reset on a read_clk edge as well, so that the head pointer, the ready
  // register and read_alive take it together. The reset asserted at once can reach them in
  // different cycles near an edge.
  icp_sync u_read_reset_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(read_unit_n),
    .q(read_reset_n)
  );

  // Hold the writer off until the reader has finished a flit it started before the reset, and ready
  // until a cycle after the write side is seen out of reset. A write clock stopped through the reset
  // clears its pointer on the edge before the release, and the count lags that pointer by a cycle.
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_back <= 1'b0;
    end else if (!read_hold && write_back_read) begin
      read_back <= 1'b1;
    end
  end

  icp_sync u_read_back_sync (
    .clk(write_clk),
    .rst_n(write_unit_n),
    .d(read_back),
    .q(read_back_write)
  );

  icp_sync u_write_back_sync (
    .clk(read_clk),
    .rst_n(read_reset_n),
    .d(write_unit_n),
    .q(write_back_read)
  );

  assign write_ready = write_unit_n & read_back_write;
  assign read_alive = read_reset_n & write_back_read;
  assign read_ready = read_back & write_back_read;

  // Write beats; publish the pointer once per whole flit
  assign write_accept = write_valid & write_ready;

  assign write_next = write_flit + {3'd0, write_accept & (write_beat == 3'd7)};

  // Count free slots a cycle late, which only hides a slot freed in the last cycle
  always_ff @(posedge write_clk) begin
    if (!write_unit_n) begin
      write_flit <= '0;
      write_beat <= '0;
      write_gray <= '0;
      write_free <= 4'd8;
    end else begin
      write_flit <= write_next;
      write_gray <= to_gray(write_next);
      write_free <= 4'd8 - (write_next - from_gray(read_gray_write));
      if (write_accept) begin
        write_beat <= write_beat + 3'd1;
      end
    end
  end

  // The slot being written is never published, so its tag needs no ready
  always_ff @(posedge write_clk) begin
    if (write_valid && write_beat == 3'd0) begin
      tag_store[write_flit[2:0]] <= write_tag;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_gray
    icp_sync u_sync (
      .clk(write_clk),
      .rst_n(write_unit_n),
      .d(read_gray[k]),
      .q(read_gray_write[k])
    );
  end


  // Read side
  for (genvar k = 0; k < 4; k++) begin : g_write_gray
    icp_sync u_sync (
      .clk(read_clk),
      .rst_n(read_reset_n),
      .d(write_gray[k]),
      .q(write_gray_read[k])
    );
  end

  assign read_next = read_flit + {3'd0, read_pop & read_ready};
  assign read_head = read_flit[2:0];
  assign read_tag = tag_store[read_tag_slot];

  // Count whole flits a cycle late, which only hides a flit published in the last cycle
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_flit <= '0;
      read_gray <= '0;
      read_count <= '0;
    end else begin
      read_flit <= read_next;
      read_gray <= to_gray(read_next);
      read_count <= from_gray(write_gray_read) - read_next;
    end
  end

  icp_fifo_ram u_ram (
    .write_clk(write_clk),
    .write(write_accept),
    .write_addr({write_flit[2:0], write_beat}),
    .write_data(write_data),
    .read_clk(read_clk),
    .read(read_enable),
    .read_addr(read_address),
    .read_data(read_data)
  );

  // Pointer rules
  // Check a Gray step only at edges after a release. A side whose clock was stopped through the
  // reset clears its pointer on the edge before the release.
  assert property (@(posedge write_clk) disable iff (!write_unit_n)
    write_unit_n |-> $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge read_clk) disable iff (!read_reset_n)
    read_reset_n |-> $countones(read_gray ^ $past(read_gray)) <= 1);
  assert property (@(posedge write_clk) disable iff (!write_unit_n)
    (write_accept && write_beat == 3'd0) |-> (write_free != 4'd0));
  assert property (@(posedge write_clk) disable iff (!write_unit_n)
    write_free <= 4'd8);
  assert property (@(posedge read_clk) disable iff (!read_reset_n)
    (read_pop && read_ready) |-> (read_count != 4'd0));

endmodule
