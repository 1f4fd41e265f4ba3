// AHB-Lite subordinate and its crossing to lclk
module icp_ahb (
  input  logic        fclk,
  input  logic        fclk_rst_n,
  input  logic        frst_n,
  input  logic        lclk,
  input  logic        lrst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  input  logic        irq,

  // Register access on lclk
  output logic        bus_request,
  output logic [15:0] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error,
  input  logic        bus_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  logic        unit_rst_n;
  logic        unit_fclk_n;
  logic        unit_lclk_n;
  logic        fclk_side_n;
  logic        lclk_side_n;
  logic        lclk_back;
  logic        transfer;
  logic        legal;
  logic [1:0]  phase;
  logic [1:0]  current;
  logic [1:0]  reset_start;
  logic [2:0]  reset_age;
  logic        refuse;
  logic        abandon;
  logic        take;
  logic [15:0] pending_address;
  logic        pending_write;
  logic        crossing_ready;
  logic        send;
  logic        answered;
  logic        request_toggle;
  logic        sent;
  logic        acknowledge_seen;
  logic        acknowledge_sync;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        request_sync;
  logic        request_seen;
  logic        serving;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  // Reset the handshake as a unit from either clock's reset
  assign unit_rst_n = frst_n & lrst_n;

  icp_reset_sync u_fclk_reset (
    .clk(fclk),
    .rst_n_in(unit_rst_n),
    .rst_n_out(unit_fclk_n)
  );

  icp_reset_sync u_lclk_reset (
    .clk(lclk),
    .rst_n_in(unit_rst_n),
    .rst_n_out(unit_lclk_n)
  );

  // Assert each side's reset on an edge of its own clock as well, so that the toggles and the sent
  // flag take it together. The reset asserted at once can reach them in different cycles near an
  // edge, and a sent flag still set beside a cleared toggle reads as an answer.
  icp_sync u_fclk_side (
    .clk(fclk),
    .rst_n(1'b1),
    .d(unit_fclk_n),
    .q(fclk_side_n)
  );

  icp_sync u_lclk_side (
    .clk(lclk),
    .rst_n(1'b1),
    .d(unit_lclk_n),
    .q(lclk_side_n)
  );

  icp_sync u_lclk_back (
    .clk(fclk),
    .rst_n(fclk_side_n),
    .d(unit_lclk_n),
    .q(lclk_back)
  );

  assign crossing_ready = fclk_side_n & lclk_back;

  // Take a transfer in its address phase; refuse a bad size, alignment or address at once
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00)
               & ((ahb_haddr[15:8] == 8'h00) | (ahb_haddr[15:11] == 5'b00010) | (ahb_haddr[15:14] == 2'b01));

  // Ignore an address phase at the first two edges of a fabric reset, where a manager with a
  // synchronous reset can still drive its last transfer
  always_ff @(posedge fclk) begin
    reset_start <= fclk_rst_n ? 2'b00 : {reset_start[0], 1'b1};
  end

  assign refuse = ~fclk_rst_n & ~reset_start[1];

  // Count reset edges since a transfer was taken in the reset. Three edges outlast the lag of
  // fclk_rst_n behind the release, with a late first stage, and clear any state from power-up.
  always_ff @(posedge fclk) begin
    if (fclk_rst_n) begin
      reset_age <= 3'b111;
    end else if (take) begin
      reset_age <= 3'b000;
    end else begin
      reset_age <= {reset_age[1:0], 1'b1};
    end
  end

  // Run the address phase through the synchronized reset, which still holds for two edges after
  // HRESETn is released, so that a transfer offered at the first edge after the release is taken.
  // The manager drives IDLE in reset, so a transfer taken while fclk_rst_n is low is kept, and any
  // other is abandoned as if the phase were IDLE, which keeps hreadyout at 1 in reset. Nothing here
  // samples frst_n itself, so a release near an edge cannot leave these registers split.
  assign abandon = ~fclk_rst_n & reset_age[2];
  assign current = abandon ? IDLE : phase;
  assign take = transfer & ~refuse & (current != WAIT) & (current != ERROR);

  always_ff @(posedge fclk) begin
    if (transfer) begin
      pending_address <= ahb_haddr;
      pending_write <= ahb_hwrite;
    end
    if (abandon) begin
      ahb_hrdata <= '0;
    end
    case (current)
      WAIT: begin
        if (answered) begin
          if (response_error) begin
            phase <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            phase <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= response_data;
          end
        end
      end
      ERROR: begin
        phase <= IDLE;
        ahb_hreadyout <= 1'b1;
      end
      default: begin
        if (take) begin
          phase <= legal ? WAIT : ERROR;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= ~legal;
        end else begin
          phase <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      end
    endcase
  end

  // Send the request once the lclk side is out of reset, and again after a reset of the handshake
  assign send = (phase == WAIT) & ~sent & crossing_ready;
  assign answered = sent & (acknowledge_sync != acknowledge_seen);

  always_ff @(posedge fclk) begin
    if (send) begin
      request_address <= pending_address;
      request_write <= pending_write;
      request_data <= ahb_hwdata;
    end
    if (!fclk_side_n) begin
      request_toggle <= 1'b0;
      sent <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (send) begin
        request_toggle <= ~request_toggle;
        sent <= 1'b1;
      end else if (answered) begin
        sent <= 1'b0;
        acknowledge_seen <= acknowledge_sync;
      end
    end
  end

  icp_sync u_acknowledge_sync (
    .clk(fclk),
    .rst_n(fclk_side_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  // Interrupt level
  icp_sync u_irq_sync (
    .clk(fclk),
    .rst_n(fclk_rst_n),
    .d(irq),
    .q(ahb_irq)
  );

  // lclk side: serve one request at a time
  icp_sync u_request_sync (
    .clk(lclk),
    .rst_n(lclk_side_n),
    .d(request_toggle),
    .q(request_sync)
  );

  always_ff @(posedge lclk) begin
    if (!lclk_side_n) begin
      request_seen <= 1'b0;
      serving <= 1'b0;
      bus_request <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      bus_request <= 1'b0;
      if (!serving && !bus_busy && request_sync != request_seen) begin
        request_seen <= request_sync;
        serving <= 1'b1;
        bus_request <= 1'b1;
      end else if (serving && bus_done) begin
        serving <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!serving && !bus_busy && request_sync != request_seen) begin
      bus_address <= request_address;
      bus_write <= request_write;
      bus_write_data <= request_data;
    end
    if (serving && bus_done) begin
      response_data <= bus_read_data;
      response_error <= bus_error;
    end
  end

endmodule
