// Receive crossing FIFO, rxclk to lclk
module icp_rx_fifo #(
  parameter int DEPTH = 6
) (
  input  logic         rxclk,
  input  logic         rx_rst_n,
  input  logic         write_valid,
  input  logic         write_sof,
  input  logic [191:0] write_data,
  input  logic         lclk,
  input  logic         lrst_n,
  output logic         read_valid,
  output logic         read_sof,
  output logic [191:0] read_data,
  output logic         read_open
);

  // Pointers are Johnson counters of DEPTH bits: one bit changes per step, the wrap
  // included, and the period of 2*DEPTH tells a full FIFO from an empty one.
  localparam int PTR_W = DEPTH;

  logic [192:0]     mem [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr_sync;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic             write_clear_pending;
  logic             write_run;
  logic             write_run_sync;
  logic             read_run;
  logic             read_run_sync;
  logic             write_ready;
  logic             write_flit;
  logic             write;
  logic             read;
  logic [192:0]     read_word;

  function automatic logic [PTR_W-1:0] ptr_step(input logic [PTR_W-1:0] ptr);
    return {ptr[PTR_W-2:0], ~ptr[PTR_W-1]};
  endfunction

  function automatic logic [DEPTH-1:0] ptr_select(input logic [PTR_W-1:0] ptr);
    logic [DEPTH-1:0] select;
    select[0] = ~(ptr[PTR_W-1] ^ ptr[0]);
    for (int j = 1; j < DEPTH; j++) begin
      select[j] = ptr[j-1] ^ ptr[j];
    end
    return select;
  endfunction

  assign write_select = ptr_select(write_ptr);
  assign read_select = ptr_select(read_ptr);

  // Write side

  // See the read side's state; this synchronizer has no reset because the write side
  // must keep its pointer until the read side has stopped looking at it.
  icp_sync u_read_run_sync (
    .clk(rxclk),
    .rst_n(1'b1),
    .d(read_run),
    .q(read_run_sync)
  );

  // Clear the write pointer only while the read side is stopped
  always_ff @(posedge rxclk) begin
    if (!read_run_sync) begin
      write_ptr <= '0;
    end else if (write) begin
      write_ptr <= ptr_step(write_ptr);
    end
  end

  // Run again after a reset once the pointer has been cleared
  always_ff @(posedge rxclk) begin
    if (!rx_rst_n) begin
      write_clear_pending <= 1'b1;
      write_run <= 1'b0;
      write_flit <= 1'b0;
    end else begin
      if (!read_run_sync) begin
        write_clear_pending <= 1'b0;
      end
      write_run <= !write_clear_pending;
      if (write_valid && write_sof) begin
        write_flit <= write_ready;
      end else if (!write_ready) begin
        write_flit <= 1'b0;
      end
    end
  end

  // Start writing only at a flit boundary
  assign write_ready = write_run && read_run_sync;
  assign write = write_valid && write_ready && (write_sof || write_flit);

  always_ff @(posedge rxclk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (write && write_select[j]) begin
        mem[j] <= {write_sof, write_data};
      end
    end
  end

  // Read side

  icp_sync u_write_run_sync (
    .clk(lclk),
    .rst_n(lrst_n),
    .d(write_run),
    .q(write_run_sync)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_ptr_sync
    icp_sync u_sync (
      .clk(lclk),
      .rst_n(lrst_n),
      .d(write_ptr[i]),
      .q(write_ptr_sync[i])
    );
  end

  // Start reading once the write side runs and its pointer is seen cleared
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      read_run <= 1'b0;
    end else begin
      read_run <= write_run_sync && (read_run || write_ptr_sync == '0);
    end
  end

  assign read = read_run && (read_ptr != write_ptr_sync);

  always_ff @(posedge lclk) begin
    if (!lrst_n || !read_run) begin
      read_ptr <= '0;
    end else if (read) begin
      read_ptr <= ptr_step(read_ptr);
    end
  end

  // Select the word under the synchronized pointer
  always_comb begin
    read_word = '0;
    for (int j = 0; j < DEPTH; j++) begin
      read_word = read_word | ({193{read_select[j]}} & mem[j]);
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      read_valid <= 1'b0;
      read_open <= 1'b0;
    end else begin
      read_valid <= read;
      read_open <= read_run;
    end
  end

  always_ff @(posedge lclk) begin
    if (read) begin
      read_sof <= read_word[192];
      read_data <= read_word[191:0];
    end
  end

  // Pointer rules
  depth_allowed: assert property (@(posedge lclk) DEPTH >= 6 && DEPTH <= 8)
    else $error("RX_FIFO_DEPTH must be 6 to 8");

  function automatic int ptr_position(input logic [PTR_W-1:0] ptr);
    int ones;
    ones = $countones(ptr);
    return (ptr[0] || ones == 0) ? ones : 2 * DEPTH - ones;
  endfunction

  // A write clock faster than lclk can step the pointer twice between two lclk edges,
  // so the rule is one bit per write, not one bit per lclk cycle.
  write_one_bit_step: assert property (@(posedge rxclk)
    read_run_sync && $past(read_run_sync) |-> $countones(write_ptr ^ $past(write_ptr)) <= 1)
    else $error("write pointer changed more than one bit");

  synced_legal_code: assert property (@(posedge lclk) disable iff (!lrst_n)
    read_run |-> $onehot(ptr_select(write_ptr_sync)))
    else $error("synchronized write pointer is not a code word");

  synced_one_bit_per_write: assert property (@(posedge lclk) disable iff (!lrst_n)
    read_run && $past(read_run) |->
      $countones(write_ptr_sync ^ $past(write_ptr_sync))
        == (ptr_position(write_ptr_sync) - ptr_position($past(write_ptr_sync)) + 2 * DEPTH)
           % (2 * DEPTH)
      && $countones(write_ptr_sync ^ $past(write_ptr_sync)) <= 2)
    else $error("synchronized write pointer changed more than one bit per write");

  no_overflow: assert property (@(posedge rxclk) disable iff (!rx_rst_n)
    write && read_run
      |-> (ptr_position(write_ptr) - ptr_position(read_ptr) + 2 * DEPTH) % (2 * DEPTH) < DEPTH)
    else $error("receive FIFO overflow");

endmodule
