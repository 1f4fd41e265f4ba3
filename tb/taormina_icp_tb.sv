// Top-level testbench of taormina_icp
`timescale 1ns/1ps
module taormina_icp_tb;

  import icp_scoreboard_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_COMMAND = 16'h0004;
  localparam logic [15:0] REG_STATE = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_ECC_COUNT = 16'h0018;
  localparam logic [15:0] REG_PORT_MAP = 16'h001C;
  localparam logic [15:0] REG_DATELINE = 16'h0020;
  localparam logic [15:0] REG_RT_DIAG = 16'h0024;
  localparam logic [15:0] REG_CREDIT = 16'h0040;
  localparam logic [15:0] REG_PORT = 16'h1000;
  localparam logic [15:0] REG_ROUTE = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h5449_4301;
  localparam logic [31:0] CREDIT_FULL = 32'h000C_0000;

  localparam int PORT_STATUS = 0;
  localparam int PORT_CONFIG = 1;
  localparam int PORT_CRC_ERRORS = 2;
  localparam int PORT_REPLAYS = 3;
  localparam int PORT_LOST = 4;
  localparam int PORT_SEQ = 5;
  localparam int PORT_CREDIT_TOTALS = 6;
  localparam int PORT_RX_FLITS = 7;
  localparam int PORT_TX_FLITS = 8;

  localparam logic [4:0] CMD_STOP = 5'b00001;
  localparam logic [4:0] CMD_GATE = 5'b00010;
  localparam logic [4:0] CMD_SLEEP = 5'b00100;
  localparam logic [4:0] CMD_WAKE = 5'b01000;
  localparam logic [4:0] CMD_RESTART = 5'b10000;

  localparam int ST_RUN = 0;
  localparam int ST_STOPPED = 2;
  localparam int ST_GATED = 4;
  localparam int ST_SLEEP = 5;

  // Flow numbers: transit from partner i is i, partner i to the fabric is
  // 16 + i, a second transit flow from partner i is 32 + i, and injected
  // flows start at 64
  localparam int FLOW_EJECT = 16;
  localparam int FLOW_EXTRA = 32;
  localparam int FLOW_INJECT = 64;

  localparam int KIND_TRANSIT = 0;
  localparam int KIND_EJECT = 1;
  localparam int KIND_EXTRA = 2;

  // Clocks: lclk 0.903 ns, fclk 0.952 ns
  logic lclk = 1'b0;
  logic fclk = 1'b0;

  always begin
    #0.452 lclk = 1'b1;
    #0.451 lclk = 1'b0;
  end

  always begin
    #0.476 fclk = 1'b1;
    #0.476 fclk = 1'b0;
  end

  // Resets
  logic       lrst_n = 1'b1;
  logic       frst_n = 1'b1;
  logic [7:0] rx_rst_n = 8'hFF;

  // Link ports
  logic         rxclk [8];
  logic [191:0] rx_data [8];
  logic [191:0] tx_data [8];

  // Fabric and AHB-Lite
  logic         fab_in_valid;
  logic         fab_in_ready;
  logic [191:0] fab_in_data;
  logic         fab_out_valid;
  logic         fab_out_ready;
  logic [191:0] fab_out_data;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [34:0]  scan_out;

  taormina_icp dut (
    .lclk          (lclk),
    .lrst_n        (lrst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .phy0_rxclk    (rxclk[0]),
    .phy1_rxclk    (rxclk[1]),
    .phy2_rxclk    (rxclk[2]),
    .phy3_rxclk    (rxclk[3]),
    .phy4_rxclk    (rxclk[4]),
    .phy5_rxclk    (rxclk[5]),
    .phy6_rxclk    (rxclk[6]),
    .phy7_rxclk    (rxclk[7]),
    .phy0_rx_rst_n (rx_rst_n[0]),
    .phy1_rx_rst_n (rx_rst_n[1]),
    .phy2_rx_rst_n (rx_rst_n[2]),
    .phy3_rx_rst_n (rx_rst_n[3]),
    .phy4_rx_rst_n (rx_rst_n[4]),
    .phy5_rx_rst_n (rx_rst_n[5]),
    .phy6_rx_rst_n (rx_rst_n[6]),
    .phy7_rx_rst_n (rx_rst_n[7]),
    .phy0_rx_data  (rx_data[0]),
    .phy1_rx_data  (rx_data[1]),
    .phy2_rx_data  (rx_data[2]),
    .phy3_rx_data  (rx_data[3]),
    .phy4_rx_data  (rx_data[4]),
    .phy5_rx_data  (rx_data[5]),
    .phy6_rx_data  (rx_data[6]),
    .phy7_rx_data  (rx_data[7]),
    .phy0_tx_data  (tx_data[0]),
    .phy1_tx_data  (tx_data[1]),
    .phy2_tx_data  (tx_data[2]),
    .phy3_tx_data  (tx_data[3]),
    .phy4_tx_data  (tx_data[4]),
    .phy5_tx_data  (tx_data[5]),
    .phy6_tx_data  (tx_data[6]),
    .phy7_tx_data  (tx_data[7]),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_in       (35'h0),
    .scan_out      (scan_out)
  );

  icp_ahb_master u_ahb (
    .hclk      (fclk),
    .hresetn   (frst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hready    (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  icp_fabric_source u_source (
    .fclk   (fclk),
    .frst_n (frst_n),
    .valid  (fab_in_valid),
    .ready  (fab_in_ready),
    .data   (fab_in_data)
  );

  icp_fabric_sink u_sink (
    .fclk   (fclk),
    .frst_n (frst_n),
    .valid  (fab_out_valid),
    .ready  (fab_out_ready),
    .data   (fab_out_data)
  );

  // Bench state shared by the tests and the traffic processes
  icp_scoreboard   board;
  string           test;
  int unsigned     failures = 0;
  longint unsigned lcycle = 0;
  longint unsigned fcycle = 0;

  bit              measure = 0;
  bit              links_quiet = 0;
  bit              transit_on [8] = '{default: 0};
  int              transit_direction [8] = '{default: 0};
  logic [1:0]      transit_vc [8] = '{default: 0};
  bit              eject_on [8] = '{default: 0};
  int              extra_direction [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  logic [1:0]      extra_vc [8] = '{default: 0};
  bit              forward_on = 0;
  bit              inject_on = 0;
  int              inject_dests [$];
  int              inject_next = 0;
  int              inject_flows [int];
  int              backlog_limit = 3;
  int              flow_number [256] = '{default: 0};
  int unsigned     generated [8][4] = '{default: '{default: 0}};

  logic [31:0]     route_table [4096] = '{default: 0};
  bit              route_written [4096] = '{default: 0};
  bit              route_drops [4096] = '{default: 0};
  logic [31:0]     port_map = 32'h7654_3210;
  logic [7:0]      dateline = 8'h00;
  longint unsigned fabric_loss_until = 0;
  int              lossy_flow = -1;
  int              lossy_number = 0;

  flit_t           to_partner [8][$];
  int              corrupt_tx_beat [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int              corrupt_rx_beat [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int              corrupt_tx_run [8] = '{default: 0};
  int              am_interval_request [8] = '{default: 0};
  int              partner_am_request [8] = '{default: 0};
  int              dut_am_interval [8] = '{255, 255, 255, 255, 255, 255, 255, 255};
  bit              final_check_request [8] = '{default: 0};
  bit              restart_request [8] = '{default: 0};
  int              request_position [10] = '{default: 0};
  real             partner_ack_loop [8] = '{default: 0.0};
  int unsigned     port_data_beats [8] = '{default: 0};
  int unsigned     port_measured [8] = '{default: 0};
  bit              record_arrivals = 0;
  int              arrivals [8][$];

  realtime         lclk_rise = 0.0;
  realtime         fclk_rise = 0.0;

  always @(posedge lclk) begin
    lcycle++;
    lclk_rise = $realtime;
  end

  always @(posedge fclk) begin
    fclk_rise = $realtime;
  end

  always @(posedge fclk) begin
    fcycle++;
  end

  // Progress and failure reports
  function automatic void note(input string text);
    $display("[%0t] %s: %s", $time, test, text);
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40) begin
      $display("[%0t] %s: ERROR %s", $time, test, text);
    end
  endfunction

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  // Register access over AHB-Lite; an ERROR response fails unless expected
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    u_ahb.read(addr, data, error);
    if (error) begin
      fail($sformatf("read of 0x%04h got ERROR", addr));
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    bit error;
    u_ahb.write(addr, data, error);
    if (error) begin
      fail($sformatf("write of 0x%04h got ERROR", addr));
    end
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input string what);
    logic [31:0] data;
    bit error;
    int unsigned hangs;
    hangs = u_ahb.hangs;
    if (write) begin
      u_ahb.write(addr, wdata, error);
    end else begin
      u_ahb.read(addr, data, error);
    end
    if (u_ahb.hangs != hangs) begin
      fail($sformatf("%s (0x%04h) hung", what, addr));
    end else if (!error) begin
      fail($sformatf("%s (0x%04h) did not get ERROR", what, addr));
    end
  endtask

  function automatic logic [15:0] port_reg(input int port, input int word);
    return REG_PORT + 16'(port * 16'h100) + 16'(word * 4);
  endfunction

  task automatic route_write(input int entry, input logic [31:0] hops);
    reg_write(REG_ROUTE + 16'(entry * 4), hops);
    route_table[entry] = hops;
    route_written[entry] = 1'b1;
  endtask

  // Store an entry with the given check bits in place of the computed ones
  task automatic raw_route_write(input int entry, input logic [31:0] hops,
                                 input logic [6:0] check);
    reg_write(REG_RT_DIAG, {17'h0, check, 7'h0, 1'b1});
    reg_write(REG_ROUTE + 16'(entry * 4), hops);
    route_written[entry] = 1'b1;
  endtask

  task automatic command(input logic [4:0] step);
    reg_write(REG_COMMAND, {27'h0, step});
  endtask

  task automatic wait_state(input int state, input int limit);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATE, data);
      if (int'(data[2:0]) == state) begin
        break;
      end
      polls++;
      if (polls >= limit) begin
        fail($sformatf("sequencer state %0d, waiting for %0d", data[2:0], state));
        break;
      end
    end
  endtask

  task automatic wait_links_up(input logic [7:0] ports, input longint unsigned limit);
    logic [31:0] data;
    longint unsigned start;
    start = lcycle;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data[15:8] & ports) == ports) begin
        note($sformatf("links up 0x%02h after %0d cycles", data[15:8], lcycle - start));
        break;
      end
      if (lcycle - start > limit) begin
        fail($sformatf("links up 0x%02h, waiting for 0x%02h", data[15:8], ports));
        break;
      end
      wait_lclk(20);
    end
  endtask

  task automatic wait_link_down(input int port, input longint unsigned limit);
    logic [31:0] data;
    longint unsigned start;
    start = lcycle;
    forever begin
      reg_read(REG_STATUS, data);
      if (!data[8 + port]) begin
        break;
      end
      if (lcycle - start > limit) begin
        fail($sformatf("link %0d still up %0d cycles after its partner restarted", port, limit));
        break;
      end
    end
  endtask

  // Poll STATUS until every port is idle and no traffic was seen since the
  // previous poll, as software does before GATE
  task automatic wait_drained(input longint unsigned limit);
    logic [31:0] data;
    longint unsigned start;
    start = lcycle;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[7:0] == 8'hFF && data[16] && !data[17]) begin
        note($sformatf("drained after %0d cycles", lcycle - start));
        break;
      end
      if (lcycle - start > limit) begin
        fail($sformatf("not drained, STATUS 0x%08h", data));
        break;
      end
      wait_lclk(16);
    end
  endtask

  task automatic wait_delivered(input longint unsigned limit);
    longint unsigned start;
    start = lcycle;
    while (board.outstanding() > 0) begin
      if (lcycle - start > limit) begin
        fail($sformatf("%0d flits still outstanding", board.outstanding()));
        break;
      end
      wait_lclk(8);
    end
    note($sformatf("delivered, %0d flits checked", board.checked));
  endtask

  task automatic check_credits_full(input longint unsigned limit);
    logic [31:0] data;
    for (int o = 0; o < 8; o++) begin
      longint unsigned start;
      start = lcycle;
      forever begin
        reg_read(REG_CREDIT + 16'(o * 4), data);
        if (data[19:0] == CREDIT_FULL[19:0] || lcycle - start > limit) begin
          break;
        end
        wait_lclk(16);
      end
      if (data[19:0] != CREDIT_FULL[19:0]) begin
        fail($sformatf("CREDIT_%0d is 0x%05h after the drain, expected 0x%05h", o, data[19:0],
                       CREDIT_FULL[19:0]));
      end
    end
  endtask

  // Traffic control
  task automatic all_traffic_off();
    for (int i = 0; i < 8; i++) begin
      transit_on[i] = 1'b0;
      eject_on[i] = 1'b0;
      extra_direction[i] = -1;
    end
    inject_on = 1'b0;
  endtask

  // Permutation flows: partner i sends to logical direction p(i) on one VC
  task automatic permutation_on();
    int target [8] = '{3, 6, 7, 1, 0, 2, 4, 5};
    for (int i = 0; i < 8; i++) begin
      transit_direction[i] = target[i];
      transit_vc[i] = 2'(i);
      transit_on[i] = 1'b1;
    end
  endtask

  // One flit from a partner, expected where its hop list leads
  function automatic flit_t partner_flit(input int port, input int flow, input logic [1:0] vc,
                                         input logic [31:0] hops);
    flit_t flit;
    flit_t leaving;
    int out;
    flit = make_flit(flow, flow_number[flow], vc, ~vc[0], hops, 12'(flow * 37), 12'(port));
    flow_number[flow]++;
    out = route_hop(flit, 1'b0, port_map, dateline, leaving);
    board.add(leaving, out);
    generated[port][vc]++;
    return flit;
  endfunction

  // Transit and ejected flits from the partners
  function automatic flit_t next_partner_flit(input int port, input int kind);
    int flow;
    logic [1:0] vc;
    logic [31:0] hops;

    case (kind)
      KIND_EJECT: begin
        flow = FLOW_EJECT + port;
        vc = transit_vc[port] ^ 2'b01;
        hops = 32'h0;
      end
      KIND_EXTRA: begin
        flow = FLOW_EXTRA + port;
        vc = extra_vc[port];
        hops = {24'h0, 4'(extra_direction[port]), 4'd1};
      end
      default: begin
        flow = port;
        vc = transit_vc[port];
        hops = {24'h0, 4'(transit_direction[port]), 4'd1};
      end
    endcase
    return partner_flit(port, flow, vc, hops);
  endfunction

  // Injected flits from the fabric, one flow for each route table entry
  function automatic int inject_flow(input int dest);
    if (!inject_flows.exists(dest)) begin
      inject_flows[dest] = FLOW_INJECT + inject_flows.size();
    end
    return inject_flows[dest];
  endfunction

  always @(posedge fclk) begin
    if (inject_on && inject_dests.size() > 0 && u_source.backlog() < 2) begin
      int index;
      int dest;
      int flow;
      flit_t flit;
      index = inject_next % inject_dests.size();
      inject_next++;
      dest = inject_dests[index];
      flow = inject_flow(dest);
      flit = make_flit(flow, flow_number[flow], {flow[0], 1'b1}, 1'b0, 32'hA5C3_9F17,
                       12'(dest), 12'hFAB);
      flow_number[flow]++;
      u_source.push(flit);
    end
  end

  // Expect each injected flit once its last beat has moved
  always @(posedge fclk) begin
    while (u_source.completed.size() > 0) begin
      flit_t flit;
      flit_t arriving;
      flit_t leaving;
      longint unsigned moved;
      int out;
      flit = u_source.completed.pop_front();
      moved = u_source.completed_at.pop_front();
      arriving = flit;
      arriving[0][127:96] = route_table[flit_dest(flit)];
      if (!route_written[flit_dest(flit)]) begin
        fail($sformatf("injected flit to entry %0d, which the bench never wrote",
                       flit_dest(flit)));
      end
      if (!route_drops[flit_dest(flit)]) begin
        out = route_hop(arriving, 1'b1, port_map, dateline, leaving);
        board.add(leaving, out, moved <= fabric_loss_until ||
                  (flit_flow(flit) == lossy_flow && flit_number(flit) == lossy_number));
      end
    end
  end

  // Flits ejected to the fabric
  always @(posedge fclk) begin
    while (u_sink.received.size() > 0) begin
      void'(board.check(u_sink.received.pop_front(), FABRIC));
    end
  end

  // Neither fabric interface may be ready while a side is in reset
  int reset_cycles = 0;
  always @(posedge fclk) begin
    if (!frst_n || !lrst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (reset_cycles > 4) begin
      if (fab_in_ready) begin
        fail("fab_in_ready is 1 while a side of the ingress FIFO is in reset");
      end
      if (fab_out_valid) begin
        fail("fab_out_valid is 1 while a side of the egress FIFO is in reset");
      end
    end
  end

  // Link partners, one a port; recovered clocks 400 ppm fast or slow on
  // some, and lanes up to 3 beats apart on ports 2 and 6
  int  ppm [8] = '{400, -400, 0, 200, -200, 400, -400, 0};
  real phase [8] = '{0.11, 0.37, 0.62, 0.85, 0.23, 0.49, 0.71, 0.94};
  int  skew [8][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 1, 2, 3}, '{0, 0, 0, 0},
                       '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{3, 1, 0, 2}, '{0, 0, 0, 0}};

  for (genvar i = 0; i < 8; i++) begin : gen_link

    icp_link_partner u_partner (
      .lclk        (lclk),
      .rxclk       (rxclk[i]),
      .phy_rx_data (rx_data[i]),
      .phy_tx_data (tx_data[i])
    );

    icp_tx_monitor u_monitor (
      .lclk    (lclk),
      .tx_data (tx_data[i]),
      .measure (measure)
    );

    int turn = 0;

    initial begin
      u_partner.configure($sformatf("partner%0d", i), 0.9033, real'(ppm[i]), phase[i]);
      for (int lane = 0; lane < 4; lane++) begin
        u_partner.set_lane_skew(lane, skew[i][lane]);
      end
    end

    // The partner does not judge what it hears while the block is in reset
    // or its partition clocks are stopped. The marker cadence check is
    // widened too, because a stopped transmitter sends no markers.
    always @(negedge lrst_n or posedge links_quiet) begin
      u_partner.far_end_reset();
      u_partner.set_dut_am_interval(1 << 30);
    end

    always @(posedge lrst_n or negedge links_quiet) begin
      if (lrst_n && !links_quiet) begin
        u_partner.far_end_released();
        u_partner.set_dut_am_interval(dut_am_interval[i]);
      end
    end

    always @(posedge lclk) begin
      flit_t flit;

      // Keep the partner's queue short, so a reset loses few flits
      while (to_partner[i].size() + u_partner.pending_count() < backlog_limit &&
             (transit_on[i] || eject_on[i] || extra_direction[i] >= 0)) begin
        bit on [3];
        on[KIND_TRANSIT] = transit_on[i];
        on[KIND_EJECT] = eject_on[i];
        on[KIND_EXTRA] = extra_direction[i] >= 0;
        do begin
          turn = (turn + 1) % 3;
        end while (!on[turn]);
        to_partner[i].push_back(next_partner_flit(i, turn));
      end
      while (to_partner[i].size() > 0 && u_partner.pending_count() < backlog_limit) begin
        u_partner.queue_flit(to_partner[i].pop_front());
      end

      // Drop the partner's record of sent flits, which the scoreboard has
      while (u_partner.pop_taken(flit)) begin
      end

      // Check what arrived, and send it on as the next chip would
      while (u_partner.pop_received(flit)) begin
        flit_t leaving;
        int out;
        bit known;
        known = board.check(flit, i);
        if (record_arrivals && known) begin
          arrivals[i].push_back(flit_flow(flit));
        end
        if (forward_on && known) begin
          out = route_hop(flit, 1'b0, port_map, dateline, leaving);
          board.add(leaving, out);
          to_partner[i].push_back(flit);
        end
      end

      // Requests from the tests
      if (corrupt_tx_beat[i] >= 0) begin
        u_partner.corrupt_next_data_flit(corrupt_tx_beat[i]);
        corrupt_tx_beat[i] = -1;
      end
      if (corrupt_rx_beat[i] >= 0) begin
        u_partner.corrupt_received_data_flit(corrupt_rx_beat[i]);
        corrupt_rx_beat[i] = -1;
      end
      if (corrupt_tx_run[i] > 0) begin
        u_partner.corrupt_next_beats(corrupt_tx_run[i]);
        corrupt_tx_run[i] = 0;
      end
      if (am_interval_request[i] > 0) begin
        u_partner.set_dut_am_interval(am_interval_request[i]);
        am_interval_request[i] = 0;
      end
      if (partner_am_request[i] > 0) begin
        u_partner.set_am_interval(partner_am_request[i]);
        partner_am_request[i] = 0;
      end
      if (final_check_request[i]) begin
        u_partner.final_check();
        final_check_request[i] = 1'b0;
      end
      if (restart_request[i]) begin
        u_partner.restart();
        restart_request[i] = 1'b0;
      end

      // Where the block's transmitter is when a replay request reaches its pins
      if (u_partner.toggle_cycles.size() > 0) begin
        void'(u_partner.toggle_cycles.pop_front());
        if (i == 0) begin
          request_position[u_monitor.since_marker > 9 ? 9 : u_monitor.since_marker]++;
        end
      end

      // Figures for the tests
      partner_ack_loop[i] = u_partner.max_ack_loop();
      port_data_beats[i] = u_monitor.data_beats;
      port_measured[i] = u_monitor.measured_cycles;
    end

  end

  // Measure: the smallest data beat rate over the eight ports
  task automatic measure_window(input int cycles, output real smallest);
    real rate [8];
    @(posedge lclk);
    measure = 1'b1;
    for (int step = 0; step < cycles; step += 1000) begin
      wait_lclk(cycles - step < 1000 ? cycles - step : 1000);
      note($sformatf("measuring, %0d flits checked", board.checked));
    end
    measure = 1'b0;
    @(posedge lclk);
    for (int i = 0; i < 8; i++) begin
      rate[i] = 1000.0 * real'(port_data_beats[i]) / real'(port_measured[i]);
    end
    smallest = rate[0];
    for (int i = 0; i < 8; i++) begin
      note($sformatf("port %0d: %0.1f data beats per 1,000 cycles", i, rate[i]));
      if (rate[i] < smallest) begin
        smallest = rate[i];
      end
    end
  endtask

  // Register dump after a failure
  task automatic dump_registers();
    logic [31:0] data;
    reg_read(REG_STATE, data);
    $display("STATE %08h", data);
    reg_read(REG_STATUS, data);
    $display("STATUS %08h", data);
    for (int o = 0; o < 8; o++) begin
      reg_read(REG_CREDIT + 16'(o * 4), data);
      $display("CREDIT_%0d %08h", o, data);
    end
    for (int p = 0; p < 8; p++) begin
      string line;
      line = $sformatf("port %0d:", p);
      for (int w = 0; w < 9; w++) begin
        reg_read(port_reg(p, w), data);
        line = {line, $sformatf(" %08h", data)};
      end
      $display("%s", line);
    end
  endtask

  // Start-up shared by every run
  task automatic start_up();
    // Assert every reset with a falling edge, which the asynchronous resets of the synchronizers need in
    // simulation, since a flip-flop may start at 1
    lrst_n = 1'b0;
    frst_n = 1'b0;
    rx_rst_n = 8'h00;

    for (int i = 0; i < 4096; i++) begin
      route_table[i] = '0;
      route_written[i] = 1'b0;
      route_drops[i] = 1'b0;
    end
    all_traffic_off();
    measure = 1'b0;
    forward_on = 1'b0;
    fabric_loss_until = 0;
    #15.1;
    rx_rst_n = 8'hFF;
    frst_n = 1'b1;
    #4.7;
    lrst_n = 1'b1;

    // Both ends of every link start together, so the block's receivers see
    // the partners' first marker rather than wait for a periodic one
    for (int i = 0; i < 8; i++) begin
      restart_request[i] = 1'b1;
    end
    wait_lclk(4);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(REG_STATE, ST_RUN, 32'h7, "STATE after reset");
    reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP after reset");
    wait_links_up(8'hFF, 3000);
  endtask

  // Final checks shared by every run
  task automatic finish_run();
    for (int i = 0; i < 8; i++) begin
      final_check_request[i] = 1'b1;
    end
    wait_lclk(2);
    board.finish();
    if (board.errors > 0) begin
      failures += board.errors;
    end
    if (u_ahb.hangs > 0) begin
      fail($sformatf("%0d AHB-Lite transfers hung", u_ahb.hangs));
    end
    for (int i = 0; i < 8; i++) begin
      if (partner_ack_loop[i] > 23.002) begin
        fail($sformatf("port %0d: ack loop of %0.2f cycles, limit 23", i, partner_ack_loop[i]));
      end
    end
    note($sformatf("%0d flits checked, %0d lost in resets, longest AHB wait %0d cycles",
                   board.checked, board.lost, u_ahb.longest_wait));
    note($sformatf("longest ack loops (cycles): %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f",
                   partner_ack_loop[0],
                   partner_ack_loop[1], partner_ack_loop[2], partner_ack_loop[3],
                   partner_ack_loop[4], partner_ack_loop[5], partner_ack_loop[6],
                   partner_ack_loop[7]));
  endtask

  // Sustained permutation of transit traffic, the activity for power
  task automatic run_workload();
    real smallest;
    permutation_on();
    note("permutation traffic on all eight ports");
    wait_lclk(600);
    $display("FIGURE workload_from_ns %0.0f", $realtime);
    measure_window(4000, smallest);
    $display("FIGURE workload_to_ns %0.0f", $realtime);
    all_traffic_off();
    wait_delivered(3000);
    check_credits_full(600);

    // Flit counters of every port against the scoreboard
    for (int p = 0; p < 8; p++) begin
      logic [31:0] received;
      logic [31:0] sent;
      reg_read(port_reg(p, PORT_RX_FLITS), received);
      reg_read(port_reg(p, PORT_TX_FLITS), sent);
      if (received != generated[p][0] + generated[p][1] + generated[p][2] + generated[p][3]) begin
        fail($sformatf("port %0d RX_FLITS %0d, partner sent %0d", p, received,
                       generated[p][0] + generated[p][1] + generated[p][2] + generated[p][3]));
      end
      if (sent != board.port_count[p]) begin
        fail($sformatf("port %0d TX_FLITS %0d, %0d delivered", p, sent, board.port_count[p]));
      end

      // No error was injected, so nothing was resent or lost
      reg_check(port_reg(p, PORT_CRC_ERRORS), 32'h0, 32'hFFFF_FFFF, $sformatf("port %0d CRC_ERRORS", p));
      reg_check(port_reg(p, PORT_REPLAYS), 32'h0, 32'hFFFF_FFFF, $sformatf("port %0d REPLAYS", p));
      reg_check(port_reg(p, PORT_LOST), 32'h0, 32'hFFFF_FFFF, $sformatf("port %0d LOST", p));
    end
    $display("FIGURE link_beats_per_kcycle %0.1f", smallest);
    if (smallest < 990.0) begin
      note("below the 990 target");
    end
  endtask

  // Injection routes used by several runs: two link ports, the fabric, and
  // entries in both halves of the table
  task automatic injection_on();
    route_write('h005, {24'h0, 4'd2, 4'd1});
    route_write('h006, 32'h0);
    route_write('h9A0, {24'h0, 4'd5, 4'd1});
    inject_dests = '{'h005, 'h006, 'h9A0};
    inject_on = 1'b1;
  endtask

  // A few flits to one entry, outside the injection generator
  task automatic inject_flits(input int dest, input int count);
    int flow;
    flow = inject_flow(dest);
    for (int n = 0; n < count; n++) begin
      u_source.push(make_flit(flow, flow_number[flow], 2'b10, 1'b0, 32'h0, 12'(dest), 12'hFAB));
      flow_number[flow]++;
    end
  endtask

  task automatic stop_injection(input longint unsigned limit);
    longint unsigned start;
    inject_on = 1'b0;
    start = lcycle;
    while (u_source.backlog() > 0 && lcycle - start < limit) begin
      wait_lclk(4);
    end
  endtask

  // Traffic, then STOP, drain, GATE and SLEEP; idle in SLEEP; then WAKE,
  // RESTART and traffic again
  task automatic run_sleep();
    permutation_on();
    eject_on[0] = 1'b1;
    eject_on[5] = 1'b1;
    injection_on();
    note("traffic on all ports and the fabric");
    wait_lclk(1200);

    note("stop the traffic and drain");
    all_traffic_off();
    stop_injection(400);
    command(CMD_STOP);
    wait_state(ST_STOPPED, 100);
    wait_delivered(3000);
    wait_drained(2000);
    links_quiet = 1'b1;
    command(CMD_GATE);
    wait_state(ST_GATED, 100);
    expect_error(1'b0, port_reg(3, PORT_STATUS), 0, "port register read while GATED");
    reg_check(REG_ROUTE + 16'h0014, route_table[5], 32'hFFFF_FFFF, "route entry 5 while GATED");
    command(CMD_SLEEP);
    wait_state(ST_SLEEP, 100);
    expect_error(1'b0, REG_ROUTE + 16'h0014, 0, "route table read in SLEEP");
    expect_error(1'b0, port_reg(0, PORT_SEQ), 0, "port register read in SLEEP");
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in SLEEP");

    note("idle in SLEEP");
    $display("FIGURE sleep_from_ns %0.0f", $realtime);
    wait_lclk(3000);
    $display("FIGURE sleep_to_ns %0.0f", $realtime);
    reg_check(REG_STATE, ST_SLEEP, 32'h7, "STATE after the idle time");

    note("wake and restart");
    command(CMD_WAKE);
    wait_state(ST_GATED, 100);
    reg_check(REG_ROUTE + 16'h0014, route_table[5], 32'hFFFF_FFFF, "route entry 5 after WAKE");
    links_quiet = 1'b0;
    command(CMD_RESTART);
    wait_state(ST_RUN, 200);
    wait_links_up(8'hFF, 3000);
    for (int o = 0; o < 8; o++) begin
      reg_check(REG_CREDIT + 16'(o * 4), CREDIT_FULL, 32'h000F_FFFF, "CREDIT after RESTART");
    end

    note("traffic again");
    permutation_on();
    eject_on[2] = 1'b1;
    inject_on = 1'b1;
    wait_lclk(1000);
    all_traffic_off();
    stop_injection(400);
    wait_delivered(3000);
    check_credits_full(600);
  endtask

  // Drain under traffic, reload over AHB-Lite, GATE with a port access in
  // flight, and restart
  task automatic run_drain_reload();
    logic [31:0] state;
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;
    bit first_error;
    bit second_error;
    int unsigned hangs;
    int polls;

    // Output 7 carries nothing, so its credit counter can be written at once
    permutation_on();
    transit_on[2] = 1'b0;
    eject_on[2] = 1'b1;
    eject_on[4] = 1'b1;
    transit_on[4] = 1'b0;
    injection_on();
    note("traffic on, output 7 idle");
    wait_lclk(400);

    // A step that does not fit the state is ignored with OKAY
    command(CMD_GATE);
    reg_check(REG_STATE, ST_RUN, 32'h7, "STATE after GATE in RUN");
    wait_lclk(400);

    note("STOP under traffic");
    command(CMD_STOP);
    all_traffic_off();
    inject_on = 1'b0;

    // The STATUS read follows the STATE read back to back
    polls = 0;
    forever begin
      u_ahb.pair(1'b0, REG_STATE, 0, 1'b0, REG_STATUS, 0, state, first_error, status,
                 second_error);
      if (first_error || second_error) begin
        fail("STATE or STATUS read got ERROR");
      end
      if (state[2:0] == 3'(ST_STOPPED)) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        fail($sformatf("no STOPPED, state %0d", state[2:0]));
        break;
      end
    end
    note($sformatf("STOPPED; STATUS 0x%08h in the next access", status));

    // Reload one entry and one credit counter at once
    u_ahb.pair(1'b1, REG_ROUTE + 16'h0200, {24'h0, 4'd3, 4'd2}, 1'b0, REG_ROUTE + 16'h0200, 0,
               first, first_error, second, second_error);
    route_table[12'h080] = {24'h0, 4'd3, 4'd2};
    route_written[12'h080] = 1'b1;
    if (first_error || second_error || second != {24'h0, 4'd3, 4'd2}) begin
      fail($sformatf("route entry 0x080 reads 0x%08h after the write (errors %0d %0d)", second,
                     first_error, second_error));
    end
    u_ahb.pair(1'b1, REG_CREDIT + 16'h001C, 32'h0009_0321, 1'b0, REG_CREDIT + 16'h001C, 0, first,
               first_error, second, second_error);
    if (first_error || second_error || second[19:0] != 20'h9_0321) begin
      fail($sformatf("CREDIT_7 reads 0x%08h after the write (errors %0d %0d)", second,
                     first_error, second_error));
    end
    reg_write(REG_CREDIT + 16'h001C, CREDIT_FULL);

    note("drain");
    wait_delivered(3000);
    wait_drained(2000);

    // GATE with a port register read right behind it, then one more
    hangs = u_ahb.hangs;
    links_quiet = 1'b1;
    u_ahb.pair(1'b1, REG_COMMAND, {27'h0, CMD_GATE}, 1'b0, port_reg(3, PORT_STATUS), 0, first,
               first_error, second, second_error);
    if (first_error) begin
      fail("GATE got ERROR");
    end
    note($sformatf("port read behind GATE: %s, 0x%08h", second_error ? "ERROR" : "OKAY", second));
    u_ahb.pair(1'b0, port_reg(6, PORT_SEQ), 0, 1'b0, REG_STATE, 0, first, first_error, second,
               second_error);
    note($sformatf("port read while gating: %s; STATE %0d", first_error ? "ERROR" : "OKAY",
                   second[2:0]));
    if (u_ahb.hangs != hangs) begin
      fail("a port access around GATE hung");
    end
    wait_state(ST_GATED, 100);
    expect_error(1'b0, port_reg(5, PORT_RX_FLITS), 0, "port register read while GATED");
    expect_error(1'b1, port_reg(5, PORT_CONFIG), 32'h10, "port register write while GATED");

    note("reload");
    route_write('h011, {16'h0, 4'd4, 4'd1, 4'd1, 4'd2});
    route_write('hC3A, {24'h0, 4'd6, 4'd1});
    reg_check(REG_ROUTE + 16'h0044, {16'h0, 4'd4, 4'd1, 4'd1, 4'd2}, 32'hFFFF_FFFF, "route 0x011");
    reg_check(REG_ROUTE + 16'h30E8, {24'h0, 4'd6, 4'd1}, 32'hFFFF_FFFF, "route 0xC3A");
    for (int o = 0; o < 8; o++) begin
      logic [31:0] value;
      value = {12'h0, 4'(o + 3), 4'(o), 4'(7 - o), 4'(o / 2), 4'(o % 3)};
      reg_write(REG_CREDIT + 16'(o * 4), value);
      reg_check(REG_CREDIT + 16'(o * 4), value, 32'h000F_FFFF, "CREDIT reload");
    end
    reg_write(REG_PORT_MAP, 32'h0123_4567);
    reg_check(REG_PORT_MAP, 32'h0123_4567, 32'hFFFF_FFFF, "PORT_MAP reload");
    reg_write(REG_PORT_MAP, port_map);
    reg_write(REG_DATELINE, 32'h0000_00A5);
    reg_check(REG_DATELINE, 32'h0000_00A5, 32'h0000_00FF, "DATELINE reload");
    reg_write(REG_DATELINE, {24'h0, dateline});
    expect_error(1'b1, REG_COMMAND, 32'h0000_0011, "COMMAND with two steps");
    expect_error(1'b0, 16'h2000, 0, "read of an unmapped address");
    expect_error(1'b0, 16'h000A, 0, "read of an unaligned address");
    begin
      logic [31:0] data;
      bit error;
      u_ahb.read_sized(REG_ID, 3'd1, data, error);
      if (!error) begin
        fail("halfword read did not get ERROR");
      end
    end
    reg_check(REG_STATE, ST_GATED, 32'h7, "STATE after the reload");

    note("restart");
    links_quiet = 1'b0;
    command(CMD_RESTART);
    wait_state(ST_RUN, 200);
    wait_links_up(8'hFF, 3000);
    reg_check(port_reg(5, PORT_STATUS), 32'h3, 32'h3, "port 5 locked and up");

    // A drained block loses nothing in a restart; unused port words read 0 and ignore writes
    for (int p = 0; p < 8; p++) begin
      reg_check(port_reg(p, PORT_LOST), 32'h0, 32'hFFFF_FFFF, $sformatf("port %0d LOST after the restart", p));
    end
    reg_write(port_reg(2, 12), 32'hFFFF_FFFF);
    reg_check(port_reg(2, 12), 32'h0, 32'hFFFF_FFFF, "port 2 word 12 after a write");
    reg_check(port_reg(6, 63), 32'h0, 32'hFFFF_FFFF, "port 6 word 63");

    // Flits left in the source during the stop go in now; then every
    // reloaded counter must be back at its link start value
    stop_injection(400);
    wait_delivered(2000);
    check_credits_full(600);

    note("traffic after the restart");
    permutation_on();
    inject_dests = '{'h005, 'h006, 'h011, 'hC3A};
    inject_on = 1'b1;
    wait_lclk(1000);
    all_traffic_off();
    stop_injection(400);
    wait_delivered(3000);
    check_credits_full(600);
  endtask

  // Wait until the fabric source is in the middle of a flit
  task automatic wait_source_mid_flit();
    longint unsigned start;
    start = fcycle;
    do begin
      @(posedge fclk);
    end while (!(u_source.beat >= 2 && u_source.beat <= 6) && fcycle - start < 200);
  endtask

  // One reset alone under full load, and a transfer in the first cycle after it
  task automatic run_reset(input string which);
    logic [31:0] data;
    bit error;
    int unsigned hangs;
    permutation_on();
    eject_on[1] = 1'b1;
    eject_on[6] = 1'b1;
    injection_on();
    u_source.idle_percent = 10;
    u_sink.stall_percent = 10;
    note("full load");
    wait_lclk(1200);

    if (which == "link") begin
      // Stop new transit flits until the links are back; the partners drop
      // what they had sent, as the protocol allows
      all_traffic_off();
      inject_on = 1'b1;
      wait_source_mid_flit();
      board.allow_loss();
      fabric_loss_until = u_source.cycle + 1;
      #0.217;
      if (u_source.backlog() > 0) begin
        lossy_flow = flit_flow(u_source.pending[0]);
        lossy_number = flit_number(u_source.pending[0]);
      end
      note($sformatf("lrst_n asserted, port 0 transmit beat %0d, fabric source beat %0d",
                     gen_link[0].u_monitor.beat, u_source.beat));
      lrst_n = 1'b0;
      wait_lclk(20);
      @(posedge fclk);
      #0.13;
      lrst_n = 1'b1;
      note("lrst_n released, read ID at once");
      hangs = u_ahb.hangs;
      u_ahb.read(REG_ID, data, error);
      if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
        fail($sformatf("ID read after lrst_n: 0x%08h, error %0d", data, error));
      end
      wait_links_up(8'hFF, 3000);
      reg_check(REG_STATE, ST_RUN, 32'h7, "STATE after lrst_n");
      reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP after lrst_n");
      board.allow_loss(0, FLOW_INJECT - 1);
      permutation_on();
      eject_on[1] = 1'b1;
      eject_on[6] = 1'b1;
    end else if (which == "fabric") begin
      reg_write(REG_IRQ_ENABLE, 32'h2);
      wait_source_mid_flit();
      board.allow_loss(FLOW_EJECT, FLOW_EJECT + 7);
      board.allow_loss(FLOW_INJECT, 65535);
      fabric_loss_until = u_source.cycle + 1;
      #0.217;
      note($sformatf("frst_n asserted, fabric source at beat %0d", u_source.beat));
      frst_n = 1'b0;
      repeat (12) @(posedge fclk);
      #0.13;
      frst_n = 1'b1;
      note("frst_n released, read ID at once");
      hangs = u_ahb.hangs;
      u_ahb.read(REG_ID, data, error);
      if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
        fail($sformatf("ID read after frst_n: 0x%08h, error %0d", data, error));
      end
      reg_check(REG_IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE, an lclk register, after frst_n");

      // Inject to port 1 alone and reset at a later phase of the flit stream each time, so that
      // some reset reaches lclk just as input 8 wins the output. Whether that flit is sent or
      // dropped, the credit that its grant took must come back.
      note("frst_n at 24 phases of the injection stream to port 1");
      all_traffic_off();
      route_write('h0C1, {24'h0, 4'd1, 4'd1});
      inject_dests = '{'h0C1};
      inject_on = 1'b1;
      u_source.idle_percent = 0;
      for (int step = 0; step < 24; step++) begin
        wait_lclk(60);
        do begin
          @(posedge fclk);
        end while (u_source.beat != 7);
        do begin
          @(posedge fclk);
        end while (u_source.beat != 0);
        #(0.217 + 0.35 * step);
        board.allow_loss(FLOW_EJECT, FLOW_EJECT + 7);
        board.allow_loss(FLOW_INJECT, 65535);
        fabric_loss_until = u_source.cycle + 1;
        frst_n = 1'b0;
        repeat (6) @(posedge fclk);
        #0.13;
        frst_n = 1'b1;
      end
      u_source.idle_percent = 10;
      inject_dests = '{'h005, 'h006, 'h9A0};
      permutation_on();
      eject_on[1] = 1'b1;
      eject_on[6] = 1'b1;
    end else begin
      // Assert it in the middle of a data flit on the pins
      for (int edge_count = 0; edge_count < 200; edge_count++) begin
        @(posedge rxclk[5]);
        if (gen_link[5].u_partner.data_beats_on_pins % 8 == 4) begin
          break;
        end
      end
      #0.217;
      note("phy5_rx_rst_n asserted");
      rx_rst_n[5] = 1'b0;
      repeat (10) @(posedge rxclk[5]);
      #0.13;
      rx_rst_n[5] = 1'b1;
      note("phy5_rx_rst_n released");

      // Once more, released with a marker on the pins in the first cycle; the receiver locks on
      // that marker, so no flit after it fails its CRC
      wait_lclk(600);
      port_counter(5, PORT_CRC_ERRORS, data);
      @(posedge rxclk[5]);
      #0.217;
      rx_rst_n[5] = 1'b0;
      repeat (10) @(posedge rxclk[5]);
      gen_link[5].u_partner.insert_marker();
      @(posedge gen_link[5].u_partner.marker_on_pins);
      #0.13;
      rx_rst_n[5] = 1'b1;
      note("phy5_rx_rst_n released with a marker on the pins");
      wait_lclk(400);
      begin
        logic [31:0] errors;
        port_counter(5, PORT_CRC_ERRORS, errors);
        note($sformatf("port 5: %0d CRC errors after the release onto a marker", errors - data));
        if (errors != data) begin
          fail("port 5 took a bad flit after its receiver was released onto a marker");
        end
      end

      // Twice more, asserted while a marker's lane matches are in the capture stages; the reset
      // clears them, so the receiver hunts after the release and takes no bad flit. Between the
      // two, a run of bad beats makes the receiver hunt again and relock on the replay's marker,
      // so that the second reset meets a receiver with another history.
      for (int round = 0; round < 2; round++) begin
        logic [31:0] errors;
        if (round == 1) begin
          longint unsigned start;
          note("partner 5 sends a run of bad beats; port 5 hunts again");
          corrupt_tx_run[5] = 40;
          wait_lclk(100);
          start = lcycle;
          do begin
            port_counter(5, PORT_STATUS, data);
          end while ((data & 32'h31) != 32'h01 && lcycle - start < 2000);
          if ((data & 32'h31) != 32'h01) begin
            fail($sformatf("port 5 STATUS 0x%08h, not locked again after the bad beats", data));
          end
        end
        port_counter(5, PORT_CRC_ERRORS, data);
        gen_link[5].u_partner.insert_marker();
        @(posedge gen_link[5].u_partner.marker_on_pins);
        repeat (2) @(posedge rxclk[5]);
        #0.217;
        rx_rst_n[5] = 1'b0;
        note("phy5_rx_rst_n asserted behind a marker");
        repeat (10) @(posedge rxclk[5]);
        #0.13;
        rx_rst_n[5] = 1'b1;
        wait_lclk(30);
        gen_link[5].u_partner.insert_marker();
        wait_lclk(400);
        port_counter(5, PORT_CRC_ERRORS, errors);
        note($sformatf("port 5: %0d CRC errors after the reset behind a marker", errors - data));
        if (errors != data) begin
          fail("port 5 took a bad flit after a reset asserted behind a marker");
        end
      end
    end

    wait_lclk(1500);
    note("stop the traffic");
    all_traffic_off();
    stop_injection(400);
    wait_delivered(5000);
    check_credits_full(600);
    if (which == "rx") begin
      reg_read(port_reg(5, PORT_CRC_ERRORS), data);
      note($sformatf("port 5: %0d CRC errors, partner 5 replayed %0d times", data,
                     gen_link[5].u_partner.endpoint.replays));
      if (gen_link[5].u_partner.endpoint.replays == 0) begin
        fail("partner 5 was never asked for a replay after the receive reset");
      end
    end
    note($sformatf("source abandoned %0d flits, sink dropped %0d partial flits",
                   u_source.abandoned_flits, u_sink.partial_flits));
  endtask

  // frst_n asserted at 64 phases of one fclk period, each at another beat of the injection
  // stream, under transit, injection and ejection traffic. The read sides of the fabric FIFOs see
  // the reset at every phase against lclk too, because the clocks drift.
  task automatic run_reset_fabric_phases();
    localparam int STEPS = 64;
    localparam real FCLK_NS = 0.952;
    logic [31:0] data;
    bit error;
    int unsigned hangs;
    int unsigned lost_then;
    real earliest;
    real latest;

    permutation_on();
    eject_on[6] = 1'b1;
    route_write('h0C1, {24'h0, 4'd1, 4'd1});
    route_write('h006, 32'h0);
    inject_dests = '{'h0C1, 'h006};
    inject_on = 1'b1;
    u_source.idle_percent = 0;
    u_sink.stall_percent = 10;
    note("transit on every port, injection to port 1 and the fabric, ejection from port 6");
    wait_lclk(600);

    earliest = FCLK_NS;
    latest = 0.0;
    for (int step = 0; step < STEPS; step++) begin
      real fclk_phase;
      real lclk_phase;
      longint unsigned start;

      // Find an fclk edge at the step's beat of the stream
      wait_lclk(60 + step % 5);
      start = fcycle;
      do begin
        @(posedge fclk);
      end while (u_source.beat != step % 8 && fcycle - start < 400);
      if (u_source.beat != step % 8) begin
        fail($sformatf("step %0d: the fabric source never reached beat %0d", step, step % 8));
      end

      // Assert frst_n half a step past the step's phase, never on an edge
      #(FCLK_NS * (real'(step) + 0.5) / STEPS);
      board.allow_loss(FLOW_EJECT, FLOW_EJECT + 7);
      board.allow_loss(FLOW_INJECT, 65535);
      fabric_loss_until = u_source.cycle + 1;
      frst_n = 1'b0;
      fclk_phase = $realtime - fclk_rise;
      lclk_phase = $realtime - lclk_rise;
      if (fclk_phase < earliest) earliest = fclk_phase;
      if (fclk_phase > latest) latest = fclk_phase;
      if (step % 8 == 7) begin
        note($sformatf("frst_n step %0d: %0.3f ns after fclk, %0.3f ns after lclk, source beat %0d",
                       step, fclk_phase, lclk_phase, step % 8));
      end
      repeat (6) @(posedge fclk);
      #0.13;
      frst_n = 1'b1;
    end
    note($sformatf("frst_n asserted at %0d phases from %0.3f to %0.3f ns after fclk", STEPS,
                   earliest, latest));
    if (latest - earliest < FCLK_NS * (STEPS - 1.5) / STEPS) begin
      fail("the reset phases do not span an fclk period");
    end

    // A transfer in the first cycle after the last release
    hangs = u_ahb.hangs;
    u_ahb.read(REG_ID, data, error);
    if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
      fail($sformatf("ID read after frst_n: 0x%08h, error %0d", data, error));
    end

    // Traffic goes on after the sweep, and every credit comes back
    u_source.idle_percent = 10;
    lost_then = board.lost;
    wait_lclk(1500);
    note("stop the traffic");
    all_traffic_off();
    stop_injection(400);
    wait_delivered(5000);
    check_credits_full(600);
    note($sformatf("%0d flits lost in the resets so far, source abandoned %0d flits, sink dropped %0d partial flits",
                   lost_then, u_source.abandoned_flits, u_sink.partial_flits));
  endtask

  // A single flit from a partner to a quiet output
  task automatic send_one(input int from, input int direction, input logic [1:0] vc);
    transit_direction[from] = direction;
    transit_vc[from] = vc;
    to_partner[from].push_back(next_partner_flit(from, KIND_TRANSIT));
  endtask

  task automatic port_counter(input int port, input int word, output logic [31:0] value);
    reg_read(port_reg(port, word), value);
  endtask

  // CRC errors with one flit held and with the whole credit window held; ack
  // loops and credits
  task automatic run_crc();
    logic [31:0] previous;
    logic [31:0] latest;
    logic [31:0] seq;
    int held;
    int most_held;
    longint unsigned start;

    note("one flit held on port 2, corrupted at the partner");
    port_counter(2, PORT_REPLAYS, previous);
    corrupt_rx_beat[2] = 3;
    wait_lclk(2);
    send_one(0, 2, 2'd0);
    wait_delivered(2000);
    port_counter(2, PORT_REPLAYS, latest);
    if (latest == previous) begin
      fail("port 2 did not replay");
    end

    note("one flit corrupted toward port 4");
    port_counter(4, PORT_CRC_ERRORS, previous);
    corrupt_tx_beat[4] = 5;
    wait_lclk(2);
    send_one(4, 1, 2'd3);
    wait_delivered(2000);
    port_counter(4, PORT_CRC_ERRORS, latest);
    if (latest == previous) begin
      fail("port 4 counted no CRC error");
    end

    // A payload beat that equals a marker is data, never a marker
    note("a payload beat equal to a marker");
    begin
      flit_t flit;
      flit_t leaving;
      int out;
      flit = make_flit(FLOW_EXTRA + 1, flow_number[FLOW_EXTRA + 1], 2'd2, 1'b1,
                       {24'h0, 4'd5, 4'd1}, 12'h123, 12'h001);
      flow_number[FLOW_EXTRA + 1]++;
      flit[3] = icp_ref_pkg::marker_beat();
      out = route_hop(flit, 1'b0, port_map, dateline, leaving);
      board.add(leaving, out);
      generated[1][2]++;
      to_partner[1].push_back(flit);
      wait_delivered(2000);
    end

    // Output 3 carries all four VCs, so that every one of its 16 slots at the
    // partner can be in use. Acks come with credits, so no more flits than
    // that can be held on a link.
    // Every port resends a flit that its partner received with a bad CRC
    note("traffic; one flit from every port corrupted at its partner");
    permutation_on();
    wait_lclk(300);
    begin
      logic [31:0] earlier [8];
      for (int i = 0; i < 8; i++) begin
        port_counter(i, PORT_REPLAYS, earlier[i]);
      end
      for (int i = 0; i < 8; i++) begin
        corrupt_rx_beat[i] = (i + 1) % 8;
      end
      wait_lclk(600);
      for (int i = 0; i < 8; i++) begin
        port_counter(i, PORT_REPLAYS, latest);
        if (latest != earlier[i] + 1) begin
          fail($sformatf("port %0d replayed %0d times for one corrupted flit", i, latest - earlier[i]));
        end
      end
    end

    note("port 3 stops hearing its partner until its credits run out");
    for (int v = 1; v < 4; v++) begin
      extra_direction[3 + v] = 3;
      extra_vc[3 + v] = 2'(v);
    end
    wait_lclk(400);
    port_counter(3, PORT_REPLAYS, previous);
    corrupt_rx_beat[3] = 2;
    corrupt_tx_run[3] = 450;
    most_held = 0;
    start = lcycle;
    while (lcycle - start < 500) begin
      port_counter(3, PORT_SEQ, seq);
      held = int'(8'(seq[7:0] - seq[15:8] - 8'd1));
      if (held > most_held) begin
        most_held = held;
      end
    end
    note($sformatf("port 3 held %0d flits", most_held));
    if (most_held < 16) begin
      fail($sformatf("port 3 held at most %0d flits, expected 16", most_held));
    end
    wait_lclk(800);
    port_counter(3, PORT_REPLAYS, latest);
    if (latest == previous) begin
      fail("port 3 did not replay");
    end
    note($sformatf("port 3: %0d replays", latest - previous));

    all_traffic_off();
    wait_delivered(4000);
    check_credits_full(600);

    // Every flit sent to the block has had its slot freed
    for (int i = 0; i < 8; i++) begin
      logic [31:0] totals;
      logic [31:0] expected;
      port_counter(i, PORT_CREDIT_TOTALS, totals);
      for (int v = 0; v < 4; v++) begin
        expected[8 * v +: 8] = 8'(generated[i][v]);
      end
      if (totals != expected) begin
        fail($sformatf("port %0d CREDIT_TOTALS 0x%08h, expected 0x%08h", i, totals, expected));
      end
    end
  endtask

  // Injected flits over long routes, remapped and dateline ports, sent back in
  // by the partners until they eject
  task automatic run_routes();
    logic [31:0] routes [9];
    int entries [9] = '{'h012, 'h0AB, 'hFFF, 'h800, 'h801, 'h003, 'h555, 'h7FF, 'h0C9};

    // Logical 2 and 6 swap, and so do 5 and 7
    port_map = 32'h5274_3610;
    dateline = 8'h0A;
    reg_write(REG_PORT_MAP, port_map);
    reg_write(REG_DATELINE, {24'h0, dateline});
    reg_check(REG_PORT_MAP, port_map, 32'hFFFF_FFFF, "PORT_MAP");
    reg_check(REG_DATELINE, {24'h0, dateline}, 32'hFF, "DATELINE");

    // Entry 0xFFF is the farthest node of a 16x16x16 torus, 8 hops in each
    // dimension; entries 0x0AB and 0x555 use four segments and counts of 15
    routes[0] = {24'h0, 4'd1, 4'd3};
    routes[1] = {4'd7, 4'd2, 4'd4, 4'd15, 4'd2, 4'd4, 4'd0, 4'd15};
    routes[2] = {8'h00, 4'd4, 4'd8, 4'd2, 4'd8, 4'd0, 4'd8};
    routes[3] = {24'h0, 4'd5, 4'd1};
    routes[4] = {16'h0, 4'd6, 4'd1, 4'd2, 4'd2};
    routes[5] = 32'h0;
    routes[6] = {4'd6, 4'd1, 4'd5, 4'd15, 4'd1, 4'd2, 4'd3, 4'd15};
    routes[7] = {16'h0, 4'd7, 4'd3, 4'd1, 4'd1};
    routes[8] = {16'h0, 4'd9, 4'd3, 4'd4, 4'd1};
    inject_dests.delete();
    for (int r = 0; r < 9; r++) begin
      route_write(entries[r], routes[r]);
      inject_dests.push_back(entries[r]);
    end
    for (int r = 0; r < 9; r++) begin
      reg_check(REG_ROUTE + 16'(entries[r] * 4), routes[r], 32'hFFFF_FFFF, "route entry");
    end

    note("inject over nine routes, the longest 36 hops");
    forward_on = 1'b1;
    inject_on = 1'b1;
    wait_lclk(400);
    stop_injection(400);
    wait_delivered(9000);
    for (int p = 0; p <= 8; p++) begin
      note($sformatf("port %0d: %0d flits", p, board.port_count[p]));
    end
    for (int p = 0; p <= 8; p++) begin
      if (board.port_count[p] == 0) begin
        fail($sformatf("no flit left on port %0d", p));
      end
    end
    forward_on = 1'b0;
    check_credits_full(600);
  endtask

  // Route table SEC-DED: one bit corrected and counted, two bits dropped,
  // counted and raised on ahb_irq
  task automatic run_secded();
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    reg_check(REG_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT after reset");
    if (ahb_irq) begin
      fail("ahb_irq is 1 with nothing to report");
    end

    route_write('h010, {24'h0, 4'd1, 4'd1});

    // Raw writes: one flipped data or check bit is corrected, two are not
    raw_route_write('h020, 32'h0000_0011 ^ 32'h0000_0200, icp_ref_pkg::secded_check(32'h11));
    raw_route_write('h021, 32'h0000_0021, icp_ref_pkg::secded_check(32'h21) ^ 7'h08);
    raw_route_write('h022, 32'h0000_0020, icp_ref_pkg::secded_check(32'h0));
    raw_route_write('h030, 32'h0000_0011 ^ 32'h0002_0008, icp_ref_pkg::secded_check(32'h11));
    raw_route_write('h031, 32'h0000_0021 ^ 32'h0000_0001, icp_ref_pkg::secded_check(32'h21) ^ 7'h04);
    reg_write(REG_RT_DIAG, 32'h0);
    route_table['h020] = 32'h0000_0011;
    route_table['h021] = 32'h0000_0021;
    route_table['h022] = 32'h0;
    route_drops['h030] = 1'b1;
    route_drops['h031] = 1'b1;

    // A read returns the corrected entry and counts nothing
    reg_check(REG_ROUTE + 16'h0080, 32'h0000_0011, 32'hFFFF_FFFF, "read of a corrected entry");
    reg_check(REG_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT after a read");

    // Every single-bit error, in a data or a check bit, is corrected on a read, in either half
    note("reads of entries with each of the 39 bits flipped");
    for (int b = 0; b < 39; b++) begin
      int entry;
      logic [31:0] hops;
      entry = (b % 2 == 0) ? 'h100 + b : 'h900 + b;
      hops = 32'h1357_9BDF ^ 32'(b * 32'h0101_0101);
      if (b < 32) begin
        raw_route_write(entry, hops ^ (32'h1 << b), icp_ref_pkg::secded_check(hops));
      end else begin
        raw_route_write(entry, hops, icp_ref_pkg::secded_check(hops) ^ (7'h1 << (b - 32)));
      end
      route_table[entry] = hops;
    end
    reg_write(REG_RT_DIAG, 32'h0);
    for (int b = 0; b < 39; b++) begin
      int entry;
      entry = (b % 2 == 0) ? 'h100 + b : 'h900 + b;
      reg_check(REG_ROUTE + 16'(entry * 4), route_table[entry], 32'hFFFF_FFFF,
                $sformatf("entry 0x%03h, bit %0d flipped", entry, b));
    end
    reg_check(REG_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT after reads of corrected entries");

    note("good entries in both halves");
    route_write('h810, {24'h0, 4'd2, 4'd1});
    inject_flits('h010, 2);
    inject_flits('h810, 2);
    stop_injection(200);
    wait_delivered(1000);
    reg_check(REG_ECC_COUNT, 32'h0, 32'hFFFF_FFFF, "ECC_COUNT after good entries");
    reg_check(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after good entries");

    note("single-bit errors in data and check bits");
    inject_flits('h020, 2);
    inject_flits('h021, 1);
    inject_flits('h022, 1);
    stop_injection(200);
    wait_delivered(1000);
    wait_lclk(50);
    reg_check(REG_ECC_COUNT, 32'h0000_0004, 32'hFFFF_FFFF, "ECC_COUNT after 4 corrected lookups");
    reg_check(REG_IRQ_STATUS, 32'h4, 32'h5, "IRQ_STATUS after single-bit errors");
    wait_lclk(4);
    if (!ahb_irq) begin
      fail("ahb_irq is 0 with a corrected error enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_check(REG_IRQ_STATUS, 32'h0, 32'h5, "IRQ_STATUS after the clear");
    wait_lclk(4);
    if (ahb_irq) begin
      fail("ahb_irq stays 1 after the clear");
    end

    note("double-bit errors");
    inject_flits('h030, 1);
    inject_flits('h031, 1);
    stop_injection(200);
    wait_lclk(400);
    reg_check(REG_ECC_COUNT, 32'h0002_0004, 32'hFFFF_FFFF, "ECC_COUNT after 2 dropped flits");
    reg_check(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after double-bit errors");
    wait_lclk(4);
    if (!ahb_irq) begin
      fail("ahb_irq is 0 after a dropped flit");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_lclk(4);
    if (ahb_irq) begin
      fail("ahb_irq is 1 with every source disabled");
    end
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    wait_lclk(4);
    if (ahb_irq) begin
      fail("ahb_irq stays 1 after the clear");
    end

    note("the good entry once more");
    inject_flits('h010, 2);
    stop_injection(200);
    wait_delivered(1000);
  endtask

  // 20,000 beats back to back to output 0 and to output 5, a marker after
  // every flit and replay requests at changing beat positions
  task automatic run_busy_output();
    logic [31:0] previous [2];
    logic [31:0] latest;
    int busy [2] = '{0, 5};
    int next_corrupt;
    int corruptions;
    longint unsigned start;

    // The partner's own markers shift its headers by a beat, so that its
    // replay requests reach every beat position of the block's 9-beat frames
    foreach (busy[b]) begin
      reg_write(port_reg(busy[b], PORT_CONFIG), 32'h1);
      am_interval_request[busy[b]] = 1;
      dut_am_interval[busy[b]] = 1;
      partner_am_request[busy[b]] = 3;
      reg_check(port_reg(busy[b], PORT_CONFIG), 32'h1, 32'hFF, $sformatf("CONFIG of port %0d", busy[b]));
      port_counter(busy[b], PORT_REPLAYS, previous[b]);
    end
    for (int b = 0; b < 10; b++) begin
      request_position[b] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      transit_direction[i] = (i >= 5) ? 5 : 0;
      transit_vc[i] = 2'(i);
      transit_on[i] = 1'b1;
    end
    transit_direction[0] = 4;
    transit_vc[0] = 2'd1;
    route_write('h0C0, {24'h0, 4'd0, 4'd1});
    inject_dests = '{'h0C0};
    inject_on = 1'b1;
    note("ports 1 to 4 and the fabric send to port 0, ports 5 to 7 to port 5");

    start = lcycle;
    corruptions = 0;
    next_corrupt = 150;
    while (board.port_count[0] < 2500 || board.port_count[5] < 2500) begin
      wait_lclk(1);
      next_corrupt--;
      if (next_corrupt == 0) begin
        corrupt_rx_beat[0] = corruptions % 8;
        corrupt_rx_beat[5] = (corruptions + 3) % 8;
        corruptions++;
        next_corrupt = 300 + 37 * (corruptions % 7);
      end
      if ((lcycle - start) % 5000 == 0) begin
        note($sformatf("%0d flits out of port 0 and %0d out of port 5, %0d corrupted on each",
                       board.port_count[0], board.port_count[5], corruptions));
      end
      if (lcycle - start > 60000) begin
        fail($sformatf("only %0d flits out of port 0 and %0d out of port 5", board.port_count[0],
                       board.port_count[5]));
        break;
      end
    end
    note($sformatf("%0d flits out of port 0 and %0d out of port 5 in %0d cycles", board.port_count[0],
                   board.port_count[5], lcycle - start));
    all_traffic_off();
    stop_injection(400);
    wait_delivered(4000);
    foreach (busy[b]) begin
      port_counter(busy[b], PORT_REPLAYS, latest);
      note($sformatf("port %0d: %0d replays for %0d corrupted flits", busy[b], latest - previous[b],
                     corruptions));
      if (2 * (latest - previous[b]) < corruptions) begin
        fail($sformatf("port %0d replayed for fewer than half of the corrupted flits", busy[b]));
      end
    end
    begin
      string line;
      line = "replay requests by beat since the marker:";
      for (int b = 0; b < 9; b++) begin
        line = {line, $sformatf(" %0d", request_position[b])};
      end
      note(line);
      for (int b = 0; b < 9; b++) begin
        if (request_position[b] == 0) begin
          fail($sformatf("no replay request reached port 0 at beat %0d after the marker", b));
        end
      end
    end
    foreach (busy[b]) begin
      port_counter(busy[b], PORT_TX_FLITS, latest);
      if (latest != board.port_count[busy[b]]) begin
        fail($sformatf("port %0d TX_FLITS %0d, %0d delivered", busy[b], latest,
                       board.port_count[busy[b]]));
      end
    end
    check_credits_full(600);
  endtask

  // A partner restarts under full load, and while flits wait in a VC buffer
  task automatic run_partner_restart();
    logic [31:0] data;
    logic [31:0] lost_then;
    logic [31:0] lost_now;

    // Output 3 carries every other flit of partner 4, so its flits arrive at changing phases of
    // the transmitter's flit slots. After each restart the traffic stops until every flit that
    // was not discarded has arrived.
    note("partner 3 restarts six times under load");
    for (int round = 0; round < 6; round++) begin
      permutation_on();
      transit_on[0] = 1'b0;
      extra_direction[4] = 3;
      extra_vc[4] = 2'd2;
      eject_on[3] = 1'b1;
      wait_lclk(300 + 37 * round);

      // Flits held on both sides of link 3 may be discarded: from partner 4 on their way out of
      // port 3, and from partner 3 on their way in
      board.allow_loss(FLOW_EXTRA + 4, FLOW_EXTRA + 4);
      board.allow_loss(3, 3);
      board.allow_loss(FLOW_EJECT + 3, FLOW_EJECT + 3);
      restart_request[3] = 1'b1;
      wait_link_down(3, 200);
      wait_links_up(8'hFF, 2000);
      wait_lclk(100);
      all_traffic_off();
      wait_delivered(3000);
    end
    check_credits_full(600);

    note("STOP and drain, then hold flits in VC buffers behind output 1");
    command(CMD_STOP);
    wait_state(ST_STOPPED, 100);
    wait_drained(2000);
    reg_write(REG_CREDIT + 16'h0004, 32'h0000_1111);
    reg_read(REG_STATUS, data);
    reg_read(REG_STATUS, data);
    if (data[17]) begin
      fail("STATUS shows traffic on a drained block");
    end

    // A flit received on port 7 alone is traffic, though it never reaches the crossbar
    send_one(7, 1, 2'd0);
    wait_lclk(300);
    reg_read(REG_STATUS, data);
    if (!data[17] || data[7] || !data[16]) begin
      fail($sformatf("STATUS 0x%08h with one flit held in port 7: expected traffic seen, port 7 busy, paths empty", data));
    end
    reg_read(REG_STATUS, data);
    if (data[17]) begin
      fail("STATUS still shows traffic after it was read");
    end

    // Partner 3 restarts while port 3 holds five flits in two VCs; all five are lost and counted
    for (int n = 0; n < 5; n++) begin
      send_one(3, 1, (n % 2 == 0) ? 2'd0 : 2'd2);
    end
    wait_lclk(400);
    if (gen_link[3].u_partner.held_count() != 0) begin
      fail($sformatf("partner 3 still holds %0d flits", gen_link[3].u_partner.held_count()));
    end
    port_counter(3, PORT_LOST, lost_then);
    board.allow_loss(3, 3);
    restart_request[3] = 1'b1;
    wait_link_down(3, 200);
    wait_links_up(8'hFF, 2000);
    port_counter(3, PORT_LOST, lost_now);
    note($sformatf("port 3 lost %0d flits in the restart", lost_now - lost_then));
    if (lost_now - lost_then != 5) begin
      fail($sformatf("port 3 LOST grew by %0d, 5 flits were held", lost_now - lost_then));
    end

    // Output 1 takes flits again; the flit from port 7 goes on
    reg_write(REG_CREDIT + 16'h0004, CREDIT_FULL);
    wait_delivered(2000);
    check_credits_full(600);
    run_shared_slots(255);
    run_shared_slots(1);
  endtask

  // Every port holds flits of VCs 0 and 2 behind a closed output, in slots that a VC 1
  // flit to the fabric has just freed, and another VC 1 flit passes them on its way out.
  // Once the output opens, the two VCs of its one input take turns. With an interval of 1
  // every output holds off for a marker before each flit.
  task automatic run_shared_slots(input int interval);
    localparam int HELD = 4;
    int input_of [8];

    note($sformatf("every output closed, a marker every %0d flits; each port holds flits of VCs 0 and 2 behind it",
                   interval));
    // Let the partners expect the shorter interval only once the flits sent under the old one have passed
    for (int p = 0; p < 8; p++) begin
      reg_write(port_reg(p, PORT_CONFIG), 32'(interval));
    end
    wait_lclk(40);
    for (int p = 0; p < 8; p++) begin
      am_interval_request[p] = interval;
      dut_am_interval[p] = interval;
    end
    for (int o = 0; o < 8; o++) begin
      reg_write(REG_CREDIT + 16'(o * 4), 32'h0000_1111);
    end
    for (int p = 0; p < 8; p++) begin
      to_partner[p].push_back(partner_flit(p, FLOW_EJECT + p, 2'd1, 32'h0));
    end
    wait_delivered(400);
    for (int p = 0; p < 8; p++) begin
      logic [31:0] hops;
      hops = {24'h0, 4'((p + 3) % 8), 4'd1};
      input_of[(p + 3) % 8] = p;
      for (int n = 0; n < HELD; n++) begin
        to_partner[p].push_back(partner_flit(p, p, 2'd0, hops));
        to_partner[p].push_back(partner_flit(p, FLOW_EXTRA + p, 2'd2, hops));
      end
    end
    wait_lclk(150);
    for (int p = 0; p < 8; p++) begin
      to_partner[p].push_back(partner_flit(p, FLOW_EJECT + p, 2'd1, 32'h0));
    end
    wait_lclk(150);
    if (board.outstanding() != 8 * 2 * HELD) begin
      fail($sformatf("%0d flits outstanding behind closed outputs, expected %0d",
                     board.outstanding(), 8 * 2 * HELD));
    end

    note("open every output");
    for (int o = 0; o < 8; o++) begin
      arrivals[o].delete();
    end
    record_arrivals = 1'b1;
    for (int o = 0; o < 8; o++) begin
      reg_write(REG_CREDIT + 16'(o * 4), CREDIT_FULL);
    end
    wait_delivered(2000);
    record_arrivals = 1'b0;

    // Check the turns while both VCs still have a flit waiting
    for (int o = 0; o < 8; o++) begin
      int p;
      int left [2];
      int last;
      int run;
      int longest;
      int longest_vc;
      string order;
      p = input_of[o];
      left = '{HELD, HELD};
      last = -1;
      run = 0;
      longest = 0;
      longest_vc = 0;
      order = "";
      foreach (arrivals[o][k]) begin
        int which;
        which = (arrivals[o][k] == p) ? 0 : 1;
        order = {order, which == 0 ? "0" : "2"};
        if (left[0] > 0 && left[1] > 0) begin
          run = (which == last) ? run + 1 : 1;
          if (run > longest) begin
            longest = run;
            longest_vc = 2 * which;
          end
        end
        left[which]--;
        last = which;
      end
      note($sformatf("output %0d from port %0d: VCs %s", o, p, order));
      if (longest > 1) begin
        fail($sformatf("output %0d: VC %0d of port %0d won %0d grants in a row while the other VC waited",
                       o, longest_vc, p, longest));
      end
    end
    check_credits_full(600);

    // Restore the marker interval
    for (int p = 0; p < 8; p++) begin
      am_interval_request[p] = 255;
      dut_am_interval[p] = 255;
      reg_write(port_reg(p, PORT_CONFIG), 32'd255);
    end
  endtask

  // Watchdog
  initial begin
    if ($test$plusargs("test=busy_output")) begin
      #400000;
    end else begin
      #200000;
    end
    $display("[%0t] watchdog: the run did not finish", $time);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      $display("period_ns %0.4f given; lclk runs at 0.903 ns", period);
    end
    board = new(test);
    $timeformat(-9, 1, " ns", 0);
    note("start");
    start_up();
    case (test)
      "workload": run_workload();
      "sleep": run_sleep();
      "drain_reload": run_drain_reload();
      "reset_link": run_reset("link");
      "reset_fabric": run_reset("fabric");
      "reset_rx": run_reset("rx");
      "reset_fabric_phases": run_reset_fabric_phases();
      "crc": run_crc();
      "routes": run_routes();
      "secded": run_secded();
      "busy_output": run_busy_output();
      "partner_restart": run_partner_restart();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
    if (failures == 0) begin
      note("passed");
      $display("BENCH PASS");
    end else begin
      if (u_ahb.hangs == 0) begin
        dump_registers();
      end
      note($sformatf("%0d failures", failures));
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
