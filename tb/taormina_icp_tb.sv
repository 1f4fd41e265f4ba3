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
  // 16 + i, a second transit flow from partner i is 32 + i, injected
  // flows start at 64, and transit on VC v at random from partner i is
  // 128 + 4i + v
  localparam int FLOW_EJECT = 16;
  localparam int FLOW_EXTRA = 32;
  localparam int FLOW_INJECT = 64;
  localparam int FLOW_RANDOM = 128;

  localparam int KIND_TRANSIT = 0;
  localparam int KIND_EJECT = 1;
  localparam int KIND_EXTRA = 2;
  localparam int KIND_RANDOM = 3;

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
  logic         ahb_hready;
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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_in       (35'h0),
    .scan_out      (scan_out)
  );

  // The fabric and its AHB-Lite manager take frst_n, or hold their own reset for 6 fclk cycles
  // when a run gives the block a shorter pulse than the fabric sees
  logic fabric_side_rst_n;
  bit   fabric_side_hold = 1'b0;
  logic fabric_side_release = 1'b1;

  assign fabric_side_rst_n = frst_n & fabric_side_release;

  always @(negedge frst_n) begin
    if (fabric_side_hold) begin
      fabric_side_release = 1'b0;
      repeat (6) @(posedge fclk);
      #0.13;
      fabric_side_release = 1'b1;
    end
  end

  icp_ahb_master u_ahb (
    .hclk      (fclk),
    .hresetn   (fabric_side_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hready    (ahb_hready),
    .hresp     (ahb_hresp)
  );

  // Interconnect with the block as its only subordinate: HREADY follows HREADYOUT in a data phase
  // of the block, and is 1 otherwise, in reset too
  logic ahb_data_phase;
  int   ahb_wait_states = 0;
  int   ahb_last_wait_states = -1;

  always @(posedge fclk or negedge fabric_side_rst_n) begin
    if (!fabric_side_rst_n) begin
      ahb_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      ahb_data_phase <= ahb_hsel;
    end
  end

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  // Count the wait states of each data phase of the block
  always @(posedge fclk) begin
    if (!fabric_side_rst_n) begin
      ahb_wait_states = 0;
    end else if (ahb_data_phase) begin
      if (ahb_hreadyout) begin
        ahb_last_wait_states = ahb_wait_states;
        ahb_wait_states = 0;
      end else begin
        ahb_wait_states++;
      end
    end
  end

  icp_fabric_source u_source (
    .fclk   (fclk),
    .frst_n (fabric_side_rst_n),
    .valid  (fab_in_valid),
    .ready  (fab_in_ready),
    .data   (fab_in_data)
  );

  icp_fabric_sink u_sink (
    .fclk   (fclk),
    .frst_n (fabric_side_rst_n),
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
  int              random_direction [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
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

  // Planted reset split, made by a companion module that only the run reset_split_fault compiles
  bit              split_enable [string];
  int              split_plants [string];
  int              split_reached [string];

  // Late resolutions of metastable reset synchronizers, made by a companion module that only the
  // runs reset_stopped_clock and reset_meta compile
  bit              meta_late [string];
  int              meta_taken [string];
  int              meta_changed [string];

  // Grants of the link inputs, watched by a companion module that only the run vc_turns compiles:
  // grants that passed over a VC asking for the same output, and for each VC the most cycles its
  // request waited and the most grants of other VCs of its input in that time
  bit              watch_grants = 0;
  int unsigned     grants_watched = 0;
  int unsigned     grants_passing = 0;
  int              wait_longest [8][4] = '{default: '{default: 0}};
  int              behind_most [8][4] = '{default: '{default: 0}};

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
      random_direction[i] = -1;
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
      KIND_RANDOM: begin
        vc = 2'($urandom_range(0, 3));
        flow = FLOW_RANDOM + 4 * port + int'(vc);
        hops = {24'h0, 4'(random_direction[port]), 4'd1};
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

  // Injected flits to random entries of a list with a random class, one flow for each entry and class
  bit inject_random = 0;

  always @(posedge fclk) begin
    if (inject_random && inject_dests.size() > 0 && u_source.backlog() < 2) begin
      int dest;
      int flow;
      bit class_bit;
      dest = inject_dests[$urandom_range(inject_dests.size() - 1)];
      class_bit = 1'($urandom_range(1));
      flow = FLOW_INJECT + 2 * dest + int'(class_bit);
      u_source.push(make_flit(flow, flow_number[flow], {class_bit, 1'b1}, 1'b0, 32'h5A3C_96E1, 12'(dest),
                              12'hFAB));
      flow_number[flow]++;
    end
  end

  // Allow the loss of the flit whose beat the fabric input can still take at the second fclk edge
  // after a reset, which is the next flit when the one offered is at its last beat
  function automatic void expect_second_edge_loss();
    int index;
    index = (u_source.beat == 7) ? 1 : 0;
    if (u_source.backlog() > index) begin
      lossy_flow = flit_flow(u_source.pending[index]);
      lossy_number = flit_number(u_source.pending[index]);
    end
  endfunction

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

  // Neither fabric interface may be ready once a reset of a side has reached it. The value seen at
  // an edge is the one after the edge before, so reset_cycles - 1 edges have passed. Each reset's
  // bound on fab_out_valid counts from its own assertion, since the two can overlap.
  int reset_cycles = 0;
  int fabric_reset_cycles = 0;
  int link_reset_cycles = 0;
  int longest_in_fall = 0;
  int longest_out_fall = 0;
  always @(posedge fclk) begin
    if (!frst_n || !lrst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    fabric_reset_cycles = frst_n ? 0 : fabric_reset_cycles + 1;
    link_reset_cycles = lrst_n ? 0 : link_reset_cycles + 1;
    if (reset_cycles > 0 && fab_in_ready) begin
      longest_in_fall = reset_cycles > longest_in_fall ? reset_cycles : longest_in_fall;
      if (reset_cycles > icp_ref_pkg::FAB_IN_READY_FALL) begin
        fail("fab_in_ready is 1 while a side of the ingress FIFO is in reset");
      end
    end
    if (reset_cycles > 0 && fab_out_valid) begin
      longest_out_fall = reset_cycles > longest_out_fall ? reset_cycles : longest_out_fall;
      if (fabric_reset_cycles > icp_ref_pkg::FAB_OUT_VALID_FALL_FABRIC
          || link_reset_cycles > icp_ref_pkg::FAB_OUT_VALID_FALL_LINK) begin
        fail("fab_out_valid is 1 while a side of the egress FIFO is in reset");
      end
    end
  end

  // HREADYOUT must be 1 while HRESETn is asserted, from the bound's edge after the assertion. The
  // start-up reset is not judged, since the block's registers start unknown there.
  bit ahb_reset_check = 0;
  int ahb_reset_edges = 0;
  bit ahb_reset_reported = 0;

  always @(posedge fclk) begin
    if (frst_n) begin
      ahb_reset_edges = 0;
      ahb_reset_reported = 1'b0;
    end else begin
      ahb_reset_edges++;
      if (ahb_reset_check && ahb_reset_edges > icp_ref_pkg::AHB_READY_IN_RESET && ahb_hreadyout !== 1'b1
          && !ahb_reset_reported) begin
        fail($sformatf("hreadyout is %b %0d fclk edges after HRESETn was asserted", ahb_hreadyout,
                       ahb_reset_edges - 1));
        ahb_reset_reported = 1'b1;
      end
    end
  end

  // Edges from a release until fab_in_ready is 1 again, in the runs that reset one domain alone.
  // After frst_n the bound counts from no earlier than the injection path can have finished a flit
  // that it was reading at the assertion.
  bit      reset_timing_check = 0;
  realtime fabric_reset_at = 0.0;
  realtime bound_from = 0.0;
  string   released = "";
  int      rise_edges = -1;
  int      bound_edges = 0;
  int      longest_rise [string];
  int      resume_edges = -1;
  int      longest_resume = -1;
  longint  longest_first_read = -1;

  always @(negedge frst_n) begin
    fabric_reset_at = $realtime;
  end

  always @(posedge frst_n) begin
    if (lrst_n) begin
      released = "frst_n";
      bound_from = $realtime;
      if (fabric_reset_at + icp_ref_pkg::INJECT_FINISH_LCLK * 0.903 > bound_from) begin
        bound_from = fabric_reset_at + icp_ref_pkg::INJECT_FINISH_LCLK * 0.903;
      end
      rise_edges = 0;
      bound_edges = 0;
    end
  end

  // After lrst_n alone, a flit cut on fab_out is finished from the egress FIFO
  always @(posedge lrst_n) begin
    if (frst_n) begin
      released = "lrst_n";
      bound_from = $realtime;
      rise_edges = 0;
      bound_edges = 0;
      resume_edges = (u_sink.beat > 0) ? 0 : -1;
    end
  end

  always @(posedge fclk) begin
    if (rise_edges >= 0) begin
      if (fab_in_ready) begin
        if (!longest_rise.exists(released) || rise_edges > longest_rise[released]) begin
          longest_rise[released] = rise_edges;
        end
        rise_edges = -1;
      end else if (bound_edges >= icp_ref_pkg::FAB_IN_READY_RISE) begin
        if (reset_timing_check) begin
          fail($sformatf("fab_in_ready still 0 %0d fclk edges after %s was released", rise_edges, released));
        end
        rise_edges = -1;
      end else begin
        rise_edges++;
        if ($realtime > bound_from) begin
          bound_edges++;
        end
      end
    end
    if (resume_edges >= 0) begin
      if (fab_out_valid) begin
        longest_resume = resume_edges > longest_resume ? resume_edges : longest_resume;
        resume_edges = -1;
      end else if (resume_edges >= icp_ref_pkg::FAB_OUT_RESUME) begin
        if (reset_timing_check) begin
          fail($sformatf("a flit cut by lrst_n not resumed on fab_out %0d fclk edges after the release",
                         resume_edges));
        end
        resume_edges = -1;
      end else begin
        resume_edges++;
      end
    end
  end

  function automatic string figure(input longint value);
    return value < 0 ? "none" : $sformatf("%0d", value);
  endfunction

  // Read ID in the first cycle after a release; the read must end within the bound
  task automatic first_cycle_read(input string after);
    logic [31:0] data;
    bit error;
    int unsigned hangs;
    longint unsigned start;
    start = fcycle;
    hangs = u_ahb.hangs;
    u_ahb.read(REG_ID, data, error);
    if (error || data != ID_VALUE || u_ahb.hangs != hangs) begin
      fail($sformatf("ID read in the first cycle after %s: 0x%08h, error %0d", after, data, error));
    end
    if (fcycle - start > icp_ref_pkg::AHB_FIRST_TRANSFER) begin
      fail($sformatf("ID read in the first cycle after %s took %0d fclk cycles", after, fcycle - start));
    end
    if (longint'(fcycle - start) > longest_first_read) begin
      longest_first_read = longint'(fcycle - start);
    end
  endtask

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
             (transit_on[i] || eject_on[i] || extra_direction[i] >= 0 || random_direction[i] >= 0)) begin
        bit on [4];
        on[KIND_TRANSIT] = transit_on[i];
        on[KIND_EJECT] = eject_on[i];
        on[KIND_EXTRA] = extra_direction[i] >= 0;
        on[KIND_RANDOM] = random_direction[i] >= 0;
        do begin
          turn = (turn + 1) % 4;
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
    if (reset_timing_check) begin
      note($sformatf("reset timing in fclk edges: fab_in_ready 0 after %0d and fab_out_valid 0 after %0d of an assertion",
                     longest_in_fall, longest_out_fall));
      note($sformatf("reset timing in fclk edges: fab_in_ready 1 again %s after lrst_n and %s after frst_n, a cut flit resumed %s after lrst_n",
                     figure(longest_rise.exists("lrst_n") ? longest_rise["lrst_n"] : -1),
                     figure(longest_rise.exists("frst_n") ? longest_rise["frst_n"] : -1), figure(longest_resume)));
      note($sformatf("reset timing: a read offered in the first cycle after a release ended after %s fclk cycles",
                     figure(longest_first_read)));
    end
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

    note("idle in GATED");
    $display("FIGURE gated_from_ns %0.0f", $realtime);
    wait_lclk(3000);
    $display("FIGURE gated_to_ns %0.0f", $realtime);
    reg_check(REG_STATE, ST_GATED, 32'h7, "STATE after the idle time in GATED");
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
      expect_second_edge_loss();
      note($sformatf("lrst_n asserted, port 0 transmit beat %0d, fabric source beat %0d",
                     gen_link[0].u_monitor.beat, u_source.beat));
      lrst_n = 1'b0;
      wait_lclk(20);
      @(posedge fclk);
      #0.13;
      lrst_n = 1'b1;
      note("lrst_n released, read ID at once");
      first_cycle_read("lrst_n");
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
      first_cycle_read("frst_n");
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
    first_cycle_read("frst_n");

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

  // Planted fault: each reset alone under traffic, while the companion module makes named groups of
  // registers take the reset one clock cycle after the rest of their domain. Each part plants its
  // own places and reports its failures, so that a failure can be traced to its place.
  function automatic void plant_split(input string first = "", input string second = "");
    split_enable.delete();
    if (first != "") begin
      split_enable[first] = 1'b1;
      note($sformatf("planted fault %s on", first));
    end
    if (second != "") begin
      split_enable[second] = 1'b1;
      note($sformatf("planted fault %s on", second));
    end
  endfunction

  function automatic void part_done(input string name, input int unsigned at_start);
    note($sformatf("part %s: %0d failures", name, failures + board.errors - at_start));
  endfunction

  // Receive reset of port 5 at each beat position of a flit, each released onto traffic
  task automatic split_rx();
    logic [31:0] data;
    for (int step = 0; step < 8; step++) begin
      longint unsigned start;
      wait_lclk(150 + 13 * step);
      start = lcycle;
      do begin
        port_counter(5, PORT_STATUS, data);
      end while ((data & 32'h21) != 32'h01 && lcycle - start < 2000);
      if ((data & 32'h21) != 32'h01) begin
        fail($sformatf("port 5 STATUS 0x%08h, not locked before step %0d", data, step));
      end
      for (int edge_count = 0; edge_count < 200; edge_count++) begin
        @(posedge rxclk[5]);
        if (gen_link[5].u_partner.data_beats_on_pins % 8 == step) begin
          break;
        end
      end
      #(0.217 + 0.08 * step);
      rx_rst_n[5] = 1'b0;
      repeat (6) @(posedge rxclk[5]);
      #0.13;
      rx_rst_n[5] = 1'b1;

      // Relock on a marker soon, so that the next step meets a locked receiver
      wait_lclk(30);
      gen_link[5].u_partner.insert_marker();
    end
    wait_lclk(1000);
  endtask

  // Fabric reset at phases across one fclk period, each at another beat of the injection stream
  task automatic split_fabric(input int first, input int steps, input int total);
    localparam real FCLK_NS = 0.952;
    for (int step = first; step < first + steps; step++) begin
      longint unsigned start;
      wait_lclk(60 + step % 7);
      start = fcycle;
      do begin
        @(posedge fclk);
      end while (u_source.beat != step % 8 && fcycle - start < 400);
      #(FCLK_NS * (real'(step % total) + 0.5) / total);
      board.allow_loss(FLOW_EJECT, FLOW_EJECT + 7);
      board.allow_loss(FLOW_INJECT, 65535);
      fabric_loss_until = u_source.cycle + 1;
      frst_n = 1'b0;
      repeat (6) @(posedge fclk);
      #0.13;
      frst_n = 1'b1;
    end
  endtask

  // Link clock reset under ejection and injection traffic, with an AHB-Lite read waiting across it
  // or offered in the first cycle after it. A read that waits across it follows an odd number of
  // answers since the last reset, so that the fclk side's last acknowledgement is 1, and the last
  // answer is PORT_MAP, which a stale answer would return.
  task automatic split_link(input int steps, input bit waiting, inout int unsigned answers_at);
    logic [31:0] data;
    bit error;
    for (int step = 0; step < steps; step++) begin
      permutation_on();
      eject_on[1] = 1'b1;
      eject_on[6] = 1'b1;
      inject_on = 1'b1;
      wait_lclk(400);
      reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
      if ((u_ahb.completed - answers_at) % 2 == 0) begin
        reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
      end
      all_traffic_off();
      inject_on = 1'b1;
      wait_source_mid_flit();
      fork
        begin
          if (waiting) begin
            u_ahb.read(REG_ID, data, error);
          end
        end
        begin
          if (waiting) begin
            do begin
              @(posedge fclk);
            end while (ahb_hreadyout);
            repeat (2 + step % 3) @(posedge fclk);
          end
          #(0.11 * step + 0.217);

          // The fabric input may still take a beat at the second fclk edge, where the reset can
          // reach its ready register one cycle late, and that beat's flit is lost too
          board.allow_loss();
          fabric_loss_until = u_source.cycle + 2;
          expect_second_edge_loss();
          lrst_n = 1'b0;
          wait_lclk(20);
          @(posedge fclk);
          #0.13;
          lrst_n = 1'b1;
          answers_at = u_ahb.completed;
        end
      join
      if (waiting) begin
        if (error || data != ID_VALUE) begin
          fail($sformatf("ID read waiting across lrst_n: 0x%08h, error %0d", data, error));
        end
      end else begin
        first_cycle_read("lrst_n");
      end
      wait_links_up(8'hFF, 3000);
      board.allow_loss(0, FLOW_INJECT - 1);
    end
  endtask

  task automatic run_reset_split();
    string places [6] = '{"rx_flags", "eject_ready", "ingress_ready", "fabric_in_ready", "ahb_sent",
                          "fabric_out_beat"};
    int unsigned at_start;
    int unsigned answers_at;
    logic [31:0] data;
    bit error;

    permutation_on();
    eject_on[1] = 1'b1;
    eject_on[6] = 1'b1;
    injection_on();
    u_source.idle_percent = 10;
    u_sink.stall_percent = 10;
    note("full load");
    wait_lclk(600);

    at_start = failures + board.errors;
    note("part rx: phy5_rx_rst_n alone, 8 times in the middle of a flit");
    plant_split("rx_flags");
    split_rx();
    part_done("rx", at_start);

    // Injection to port 1, the fabric and port 2; ejection from ports 1 and 6
    route_write('h0C1, {24'h0, 4'd1, 4'd1});
    inject_dests = '{'h0C1, 'h006, 'h005};
    u_source.idle_percent = 0;
    at_start = failures + board.errors;
    note("part fabric_eject: frst_n alone at 16 phases");
    plant_split("eject_ready");
    split_fabric(0, 16, 16);
    wait_lclk(600);
    part_done("fabric_eject", at_start);

    at_start = failures + board.errors;
    note("part fabric_ingress: frst_n alone at 32 phases");
    plant_split("ingress_ready", "eject_ready");
    split_fabric(0, 32, 32);
    first_cycle_read("frst_n");
    u_source.idle_percent = 10;
    wait_lclk(1000);
    part_done("fabric_ingress", at_start);

    answers_at = u_ahb.completed - 1;
    at_start = failures + board.errors;
    note("part link_fabric_in: lrst_n alone, twice, a read in the first cycle after each");
    plant_split("fabric_in_ready");
    split_link(2, 1'b0, answers_at);
    part_done("link_fabric_in", at_start);

    at_start = failures + board.errors;
    note("part link_ahb: lrst_n alone, 4 times, a read waiting across each");
    plant_split("ahb_sent", "fabric_in_ready");
    split_link(4, 1'b1, answers_at);
    part_done("link_ahb", at_start);

    at_start = failures + board.errors;
    note("part link_fabric_out: lrst_n alone, 4 times, a read in the first cycle after each");
    plant_split("fabric_out_beat", "fabric_in_ready");
    split_link(4, 1'b0, answers_at);
    permutation_on();
    eject_on[1] = 1'b1;
    eject_on[6] = 1'b1;
    wait_lclk(1000);
    part_done("link_fabric_out", at_start);
    plant_split();

    note("stop the traffic");
    all_traffic_off();
    stop_injection(400);
    wait_delivered(5000);
    check_credits_full(600);

    // Every place must have been planted, and have met registers that the split changes
    foreach (places[p]) begin
      int plants;
      int reached;
      plants = split_plants.exists(places[p]) ? split_plants[places[p]] : 0;
      reached = split_reached.exists(places[p]) ? split_reached[places[p]] : 0;
      note($sformatf("planted fault %s: %0d plants, %0d changed the registers", places[p], plants, reached));
      if (reached == 0) begin
        fail($sformatf("planted fault %s never changed its registers; the run needs tb/icp_reset_split.sv",
                       places[p]));
      end
    end
  endtask

  // Traffic for the reset review runs: transit on every port, injection to port 1, the fabric and
  // port 2, ejection from port 6
  task automatic review_traffic();
    permutation_on();
    eject_on[6] = 1'b1;
    route_write('h0C1, {24'h0, 4'd1, 4'd1});
    route_write('h006, 32'h0);
    route_write('h005, {24'h0, 4'd2, 4'd1});
    inject_dests = '{'h0C1, 'h006, 'h005};
    inject_on = 1'b1;
    u_source.idle_percent = 0;
    u_sink.stall_percent = 10;
  endtask

  task automatic review_traffic_off();
    note("stop the traffic");
    all_traffic_off();
    stop_injection(400);
    wait_delivered(5000);
    check_credits_full(600);
  endtask

  // Flits that a reset of the fabric side may lose
  function automatic void expect_fabric_reset();
    board.allow_loss(FLOW_EJECT, FLOW_EJECT + 7);
    board.allow_loss(FLOW_INJECT, 65535);
    fabric_loss_until = u_source.cycle + 1;
  endfunction

  // Flits that a reset of the link clock may lose: what the partners sent, and the flit of a beat
  // that the fabric input takes at the second fclk edge
  function automatic void expect_link_reset();
    board.allow_loss();
    fabric_loss_until = u_source.cycle + 2;
    expect_second_edge_loss();
  endfunction

  // Links back up after a reset of the link clock, then transit traffic again
  task automatic links_back();
    wait_links_up(8'hFF, 3000);
    board.allow_loss(0, FLOW_INJECT - 1);
    permutation_on();
    eject_on[6] = 1'b1;
  endtask

  // Write a register in the first cycle after a release, then read it back
  int longest_first_write = -1;

  task automatic first_cycle_write(input string after, input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    int unsigned hangs;
    longint unsigned start;
    start = fcycle;
    hangs = u_ahb.hangs;
    u_ahb.write(addr, value, error);
    if (error || u_ahb.hangs != hangs) begin
      fail($sformatf("write of 0x%04h in the first cycle after %s: error %0d", addr, after, error));
    end
    if (int'(fcycle - start) > longest_first_write) begin
      longest_first_write = int'(fcycle - start);
    end
    reg_read(addr, data);
    if (data != value) begin
      fail($sformatf("0x%04h reads 0x%08h after a write of 0x%08h in the first cycle after %s", addr, data,
                     value, after));
    end
  endtask

  // One of four accesses in the first cycle after a release: a read of ID, a write of IRQ_ENABLE, a
  // write and a read of IRQ_ENABLE back to back, and a write of a route table entry that no flit uses
  task automatic first_access(input int kind, input string after);
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    bit first_error;
    bit second_error;
    value = {29'h0, kind[2], 2'b00};
    case (kind % 4)
      0: first_cycle_read(after);
      1: first_cycle_write(after, REG_IRQ_ENABLE, value);
      2: begin
        u_ahb.pair(1'b1, REG_IRQ_ENABLE, value, 1'b0, REG_IRQ_ENABLE, 0, first, first_error, second,
                   second_error);
        if (first_error || second_error || second != value) begin
          fail($sformatf("IRQ_ENABLE write and read in the first cycle after %s: 0x%08h, errors %0d %0d",
                         after, second, first_error, second_error));
        end
      end
      default: first_cycle_write(after, REG_ROUTE + 16'h1DDC, {8'h5A, 8'(kind), 16'h3C21});
    endcase
  endtask

  // Resets of exactly the minimum length, 4 fclk cycles, asserted at 16 phases of fclk under traffic,
  // each followed by an AHB-Lite access in the first cycle after its release. The fabric source
  // offers its next flit in the first cycle too.
  task automatic run_reset_first_access();
    localparam real FCLK_NS = 0.952;
    localparam real MINIMUM_NS = 4 * FCLK_NS;
    int unsigned at_start;

    review_traffic();
    note("full load");
    wait_lclk(600);

    at_start = failures + board.errors;
    note("part fabric: frst_n for 4 fclk cycles at 16 phases");
    for (int step = 0; step < 16; step++) begin
      wait_lclk(60 + step % 5);
      @(posedge fclk);
      #(FCLK_NS * (real'(step) + 0.5) / 16);
      expect_fabric_reset();
      frst_n = 1'b0;
      #(MINIMUM_NS);
      frst_n = 1'b1;
      first_access(step, "frst_n");
    end
    wait_lclk(600);
    part_done("fabric", at_start);

    at_start = failures + board.errors;
    note("part link: lrst_n for 4 fclk cycles at 16 phases");
    for (int step = 0; step < 16; step++) begin
      wait_lclk(100 + step % 5);
      all_traffic_off();
      inject_on = 1'b1;
      @(posedge fclk);
      #(FCLK_NS * (real'(step) + 0.5) / 16);
      expect_link_reset();
      lrst_n = 1'b0;
      #(MINIMUM_NS);
      lrst_n = 1'b1;
      first_access(step, "lrst_n");
      links_back();
    end
    wait_lclk(600);
    part_done("link", at_start);

    note($sformatf("a write offered in the first cycle after a release ended after %s fclk cycles",
                   figure(longest_first_write)));
    review_traffic_off();
  endtask

  // frst_n and lrst_n overlapping under traffic, released in both orders. An AHB-Lite read offered
  // in the first cycle after the first release waits, and ends within the bound of the last one.
  task automatic run_reset_overlap();
    review_traffic();
    eject_on[1] = 1'b1;
    note("full load");
    wait_lclk(600);

    for (int order = 0; order < 2; order++) begin
      int unsigned at_start;
      at_start = failures + board.errors;
      note($sformatf("part %s: %s released while %s is still asserted, 3 times", order == 0 ? "fabric_first" : "link_first",
                     order == 0 ? "frst_n" : "lrst_n", order == 0 ? "lrst_n" : "frst_n"));
      for (int step = 0; step < 3; step++) begin
        wait_lclk(300);
        all_traffic_off();
        inject_on = 1'b1;
        wait_source_mid_flit();
        #(0.217 + 0.2 * step);
        expect_link_reset();
        if (order == 0) begin
          logic [31:0] data;
          bit error;
          longint unsigned released;
          frst_n = 1'b0;
          wait_lclk(3 + step);
          lrst_n = 1'b0;
          repeat (8) @(posedge fclk);
          #0.13;
          frst_n = 1'b1;
          fork
            u_ahb.read(REG_ID, data, error);
            begin
              wait_lclk(12 + step);
              @(posedge fclk);
              #0.13;
              lrst_n = 1'b1;
              released = fcycle;
            end
          join
          if (error || data != ID_VALUE) begin
            fail($sformatf("ID read offered after frst_n while lrst_n held: 0x%08h, error %0d", data, error));
          end
          if (fcycle - released > icp_ref_pkg::AHB_FIRST_TRANSFER) begin
            fail($sformatf("ID read offered after frst_n ended %0d fclk cycles after lrst_n was released",
                           fcycle - released));
          end
        end else begin
          lrst_n = 1'b0;
          wait_lclk(3 + step);
          frst_n = 1'b0;
          wait_lclk(20);
          @(posedge fclk);
          #0.13;
          lrst_n = 1'b1;
          repeat (10 + step) @(posedge fclk);
          #0.13;
          frst_n = 1'b1;
          first_access(step, "frst_n, with lrst_n released before it");
        end
        links_back();
        eject_on[1] = 1'b1;
      end
      wait_lclk(600);
      part_done(order == 0 ? "fabric_first" : "link_first", at_start);
    end
    review_traffic_off();
  endtask

  // hreadyout must stay 1 from a reset's assertion until its release, in the runs that watch it
  bit reset_ready_watch = 0;
  bit reset_ready_reported = 0;

  always @(ahb_hreadyout or posedge fclk or negedge fclk) begin
    if (reset_ready_watch && ahb_hreadyout !== 1'b1 && !reset_ready_reported) begin
      fail($sformatf("hreadyout is %b while the reset is asserted", ahb_hreadyout));
      reset_ready_reported = 1'b1;
    end
  end

  // A reset held for 9 fclk cycles and released at the given phase of fclk, then one AHB-Lite transfer
  // offered in the first cycle after the release with HREADY 1: a write of PORT_MAP, read back, or a
  // read of ID. The transfer must be taken and answered after wait states.
  int fewest_wait_states = -1;
  int longest_first_transfer = -1;

  task automatic ahb_after_reset(input int which, input int step, input bit write);
    localparam real FCLK_NS = 0.952;
    string names [3] = '{"frst_n", "lrst_n", "frst_n and lrst_n"};
    string what;
    logic [31:0] data;
    bit error;
    int unsigned hangs;
    longint unsigned start;

    what = $sformatf("%s after %s released at phase %0d/8", write ? "PORT_MAP write" : "ID read", names[which],
                     step);
    @(posedge fclk);
    #(FCLK_NS * (real'(step) + 0.5) / 8);
    if (which != 1) begin
      frst_n = 1'b0;
    end
    if (which != 0) begin
      lrst_n = 1'b0;
    end
    reset_ready_reported = 1'b0;
    reset_ready_watch = 1'b1;
    #(9 * FCLK_NS);
    reset_ready_watch = 1'b0;
    frst_n = 1'b1;
    lrst_n = 1'b1;

    // Offer the transfer at once, as the master drives it 0.05 ns after the call
    start = fcycle;
    hangs = u_ahb.hangs;
    ahb_last_wait_states = -1;
    if (write) begin
      u_ahb.write(REG_PORT_MAP, 32'h0123_4567, error);
    end else begin
      u_ahb.read(REG_ID, data, error);
    end
    if (error || u_ahb.hangs != hangs) begin
      fail($sformatf("%s: error %0d", what, error));
    end else if (!write && data != ID_VALUE) begin
      fail($sformatf("%s returned 0x%08h", what, data));
    end
    if (ahb_last_wait_states < 1) begin
      fail($sformatf("%s ended with %0d wait states", what, ahb_last_wait_states));
    end
    if (fcycle - start > icp_ref_pkg::AHB_FIRST_TRANSFER) begin
      fail($sformatf("%s took %0d fclk cycles", what, fcycle - start));
    end
    if (fewest_wait_states < 0 || ahb_last_wait_states < fewest_wait_states) begin
      fewest_wait_states = ahb_last_wait_states;
    end
    if (int'(fcycle - start) > longest_first_transfer) begin
      longest_first_transfer = int'(fcycle - start);
    end
    note($sformatf("%s: %0d wait states, ended after %0d fclk cycles", what, ahb_last_wait_states,
                   fcycle - start));

    // Read the written value back, then restore PORT_MAP
    if (write) begin
      reg_read(REG_PORT_MAP, data);
      if (data != 32'h0123_4567) begin
        fail($sformatf("%s: PORT_MAP reads 0x%08h", what, data));
      end
      reg_write(REG_PORT_MAP, port_map);
    end
    if (which != 0) begin
      wait_links_up(8'hFF, 3000);
    end
  endtask

  // A transfer in the first cycle after each reset, with hreadyout 1 through the reset
  task automatic run_reset_ahb_first_cycle();
    string parts [3] = '{"fabric", "link", "both"};
    for (int which = 0; which < 3; which++) begin
      int unsigned at_start;
      at_start = failures;
      note($sformatf("part %s: a write and a read after a release at each of 8 phases", parts[which]));
      for (int step = 0; step < 8; step++) begin
        for (int kind = 0; kind < 2; kind++) begin
          wait_lclk(40 + step);
          ahb_after_reset(which, step, kind == 0);
        end
      end
      part_done(parts[which], at_start);
    end
    wait_lclk(600);
    note($sformatf("a transfer offered in the first cycle after a release had at least %0d wait states and ended after at most %0d fclk cycles",
                   fewest_wait_states, longest_first_transfer));
  endtask

  // No fabric flit may enter from STOPPED until the restart
  bit injection_closed = 1'b0;

  always @(posedge fclk) begin
    if (injection_closed && fab_in_ready) begin
      fail("fab_in_ready is 1 while the sequencer holds injection stopped");
    end
  end

  // Drain and close the partition gates, and the center and route table gates too when asleep
  task automatic drain_and_gate(input bit asleep);
    all_traffic_off();
    stop_injection(400);
    command(CMD_STOP);
    wait_state(ST_STOPPED, 100);
    injection_closed = 1'b1;
    wait_delivered(3000);
    wait_drained(2000);
    links_quiet = 1'b1;
    command(CMD_GATE);
    wait_state(ST_GATED, 100);
    if (asleep) begin
      command(CMD_SLEEP);
      wait_state(ST_SLEEP, 100);
    end
  endtask

  task automatic restart_after_gate(input bit asleep);
    if (asleep) begin
      command(CMD_WAKE);
      wait_state(ST_GATED, 100);
    end
    links_quiet = 1'b0;
    injection_closed = 1'b0;
    command(CMD_RESTART);
    wait_state(ST_RUN, 200);
    wait_links_up(8'hFF, 3000);
  endtask

  // Resets asserted while the other side's clock is stopped. frst_n is asserted and released in
  // SLEEP, where the center clock that reads the ingress FIFO and writes the egress FIFO is stopped,
  // with the wake a cycle later each time, until the center clock has restarted within 49 ps after
  // an fclk edge; then once more with the fabric input's reset synchronizer releasing one edge after
  // the FIFO's. phy3_rx_rst_n is asserted and released in GATED, where the partition's recovered and
  // link clocks are stopped, and lrst_n in SLEEP.
  int center_restarts = 0;
  int center_restarts_close = 0;

  task automatic fabric_reset_asleep(input string name, input int attempt, input bit late);
    int unsigned at_start;
    at_start = failures + board.errors;
    note($sformatf("part %s: frst_n asserted and released in SLEEP, flits offered on fab_in%s", name,
                   late ? ", the fabric input released one fclk edge late" : ""));
    drain_and_gate(1'b1);
    inject_on = 1'b1;
    wait_lclk(20);
    expect_fabric_reset();
    frst_n = 1'b0;
    repeat (12) @(posedge fclk);
    if (late) begin
      meta_late["fabric_release"] = 1'b1;
    end
    #0.13;
    frst_n = 1'b1;
    first_cycle_read("frst_n");
    meta_late.delete();
    wait_lclk(40 + attempt);
    restart_after_gate(1'b1);
    permutation_on();
    eject_on[0] = 1'b1;
    eject_on[5] = 1'b1;
    wait_lclk(300 + 7 * attempt);
    part_done(name, at_start);
  endtask

  task automatic run_reset_stopped_clock();
    permutation_on();
    eject_on[0] = 1'b1;
    eject_on[5] = 1'b1;
    injection_on();
    note("traffic on all ports and the fabric");
    wait_lclk(1200);

    for (int attempt = 0; attempt < 40 && !(attempt >= 4 && center_restarts_close > 0); attempt++) begin
      fabric_reset_asleep($sformatf("fabric_sleep %0d", attempt), attempt, 1'b0);
    end
    note($sformatf("center clock restarted %0d times, %0d of them within 49 ps after an fclk edge with flits counted in the egress FIFO",
                   center_restarts, center_restarts_close));
    if (center_restarts_close == 0) begin
      fail("the center clock never restarted within 49 ps after an fclk edge; the run needs tb/icp_reset_meta.sv");
    end
    fabric_reset_asleep("fabric_sleep_late", 0, 1'b1);

    begin
      int unsigned at_start;
      at_start = failures + board.errors;
      note("part rx_gated: phy3_rx_rst_n asserted and released in GATED");
      drain_and_gate(1'b0);
      @(posedge rxclk[3]);
      #0.217;
      rx_rst_n[3] = 1'b0;
      repeat (10) @(posedge rxclk[3]);
      #0.13;
      rx_rst_n[3] = 1'b1;
      wait_lclk(100);
      restart_after_gate(1'b0);
      reg_check(port_reg(3, PORT_STATUS), 32'h3, 32'h3, "port 3 locked and up after its receive reset in GATED");
      permutation_on();
      eject_on[3] = 1'b1;
      inject_on = 1'b1;
      wait_lclk(800);
      part_done("rx_gated", at_start);
    end

    begin
      int unsigned at_start;
      at_start = failures + board.errors;
      note("part link_sleep: lrst_n asserted and released in SLEEP, flits offered on fab_in");
      drain_and_gate(1'b1);
      inject_on = 1'b1;
      wait_lclk(50);
      expect_link_reset();
      injection_closed = 1'b0;
      lrst_n = 1'b0;
      links_quiet = 1'b0;
      wait_lclk(20);
      @(posedge fclk);
      #0.13;
      lrst_n = 1'b1;
      first_cycle_read("lrst_n");
      wait_links_up(8'hFF, 3000);
      reg_check(REG_STATE, ST_RUN, 32'h7, "STATE after lrst_n in SLEEP");
      permutation_on();
      eject_on[5] = 1'b1;
      wait_lclk(800);
      part_done("link_sleep", at_start);
    end

    all_traffic_off();
    stop_injection(400);
    wait_delivered(5000);
    check_credits_full(600);
  endtask

  // Resets shorter than the minimum: frst_n with the fabric held in reset for 6 fclk cycles, so that
  // only the block sees the short pulse; lrst_n; and frst_n as the fabric sees it too
  task automatic run_reset_short();
    localparam real FCLK_NS = 0.952;
    real widths [4] = '{0.3, 0.5, 0.7, 0.9};
    int unsigned at_start;

    review_traffic();
    note("full load");
    wait_lclk(600);

    at_start = failures + board.errors;
    note("part fabric_block: frst_n pulses of 0.3 to 0.9 ns at 16 phases, the fabric held in reset for 6 fclk cycles");
    fabric_side_hold = 1'b1;
    for (int step = 0; step < 16; step++) begin
      wait_lclk(80 + step % 7);
      @(posedge fclk);
      #(FCLK_NS * (real'(step) + 0.5) / 16);
      expect_fabric_reset();
      frst_n = 1'b0;
      #(widths[step % 4]);
      frst_n = 1'b1;
    end
    wait_lclk(20);
    fabric_side_hold = 1'b0;
    wait_lclk(600);
    part_done("fabric_block", at_start);

    at_start = failures + board.errors;
    note("part link: lrst_n pulses of 0.3 to 0.9 ns at 16 phases");
    for (int step = 0; step < 16; step++) begin
      wait_lclk(100 + step % 5);
      all_traffic_off();
      inject_on = 1'b1;
      @(posedge fclk);
      #(FCLK_NS * (real'(step) + 0.5) / 16);
      expect_link_reset();
      lrst_n = 1'b0;
      #(widths[step % 4]);
      lrst_n = 1'b1;
      links_back();
    end
    wait_lclk(600);
    part_done("link", at_start);

    at_start = failures + board.errors;
    note("part fabric_pin: frst_n pulses of 0.3 to 0.9 ns, the fabric reset with the block");
    for (int step = 0; step < 4; step++) begin
      wait_lclk(80 + step % 7);
      @(posedge fclk);
      #(FCLK_NS * (real'(step) + 0.5) / 4);
      expect_fabric_reset();
      frst_n = 1'b0;
      #(widths[step]);
      frst_n = 1'b1;
    end
    wait_lclk(600);
    part_done("fabric_pin", at_start);

    review_traffic_off();
  endtask

  // Find an lclk edge 3 ps ahead of an fclk edge, at least lead lclk cycles from now, and give the
  // time 1 ps before it. A reset changed then is within 4 ps of an edge of both clocks.
  task automatic find_near_edges(input int lead, output realtime target);
    bit found;
    found = 1'b0;
    target = $realtime;
    for (int cycles = 0; cycles < 400 && !found; cycles++) begin
      realtime lclk_edge;
      realtime fclk_edge;
      @(posedge lclk);
      lclk_edge = $realtime + 0.903 * lead;
      fclk_edge = fclk_rise;
      while (fclk_edge < lclk_edge) begin
        fclk_edge += 0.952;
      end
      if ($rtoi((fclk_edge - lclk_edge) * 1000.0 + 0.5) == 3) begin
        target = lclk_edge - 0.001;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail("no lclk edge within 4 ps of an fclk edge in 400 cycles");
    end
  endtask

  // Resets asserted 1 ps before an lclk edge and 4 ps before an fclk edge, so that the first stage of
  // every synchronizer that samples them can go metastable. Each of 8 patterns lets a set of those
  // stages resolve late, so that every pair of stages that guard one FIFO read side or one side of
  // the AHB-Lite handshake takes all four combinations, under frst_n and under lrst_n. An AHB-Lite
  // read waits across each lrst_n, after an odd number of answers, the last of them PORT_MAP.
  task automatic run_reset_meta();
    string stages [7] = '{"ingress_read_reset", "ingress_write_back", "egress_read_reset",
                          "egress_write_back", "ahb_fclk_side", "ahb_lclk_back", "ahb_lclk_side"};
    int unsigned at_start;
    int unsigned answers_at;
    realtime target;

    review_traffic();
    eject_on[1] = 1'b1;
    note("full load");
    wait_lclk(600);

    at_start = failures + board.errors;
    note("part fabric: frst_n near both clock edges, 8 patterns of late stages");
    for (int pattern = 0; pattern < 8; pattern++) begin
      bit late [7];
      string names;
      late = '{pattern[0], pattern[1], pattern[1], pattern[0], pattern[2], pattern[0], pattern[1]};
      names = "";
      meta_late.delete();
      foreach (stages[s]) begin
        if (late[s]) begin
          meta_late[stages[s]] = 1'b1;
          names = {names, " ", stages[s]};
        end
      end
      wait_lclk(60);
      find_near_edges(2, target);
      #(target - $realtime);
      note($sformatf("frst_n pattern %0d, late:%s", pattern, names == "" ? " none" : names));
      expect_fabric_reset();
      frst_n = 1'b0;
      repeat (6) @(posedge fclk);
      meta_late.delete();
      #0.13;
      frst_n = 1'b1;
      answers_at = u_ahb.completed;
      first_access(pattern, "frst_n");
    end
    wait_lclk(600);
    part_done("fabric", at_start);

    at_start = failures + board.errors;
    note("part link: lrst_n near both clock edges, 8 patterns of late stages, a read waiting across each");
    for (int pattern = 0; pattern < 8; pattern++) begin
      bit late [7];
      string names;
      logic [31:0] data;
      bit error;
      late = '{pattern[0], pattern[1], pattern[1], pattern[0], pattern[2], pattern[0], pattern[1]};
      names = "";
      wait_lclk(200);
      reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
      if ((u_ahb.completed - answers_at) % 2 == 0) begin
        reg_check(REG_PORT_MAP, 32'h7654_3210, 32'hFFFF_FFFF, "PORT_MAP before lrst_n");
      end
      all_traffic_off();
      inject_on = 1'b1;
      meta_late.delete();
      foreach (stages[s]) begin
        if (late[s]) begin
          meta_late[stages[s]] = 1'b1;
          names = {names, " ", stages[s]};
        end
      end
      find_near_edges(12, target);
      #(target - $realtime - 0.903 * (3 + pattern));
      fork
        u_ahb.read(REG_ID, data, error);
        begin
          #(target - $realtime);
          note($sformatf("lrst_n pattern %0d, late:%s", pattern, names == "" ? " none" : names));
          expect_link_reset();
          lrst_n = 1'b0;
          wait_lclk(20);
          meta_late.delete();
          @(posedge fclk);
          #0.13;
          lrst_n = 1'b1;
          answers_at = u_ahb.completed;
        end
      join
      if (error || data != ID_VALUE) begin
        fail($sformatf("ID read waiting across lrst_n, pattern %0d: 0x%08h, error %0d", pattern, data, error));
      end
      links_back();
      eject_on[1] = 1'b1;
    end
    wait_lclk(600);
    part_done("link", at_start);

    // Every stage must have resolved late where it changed
    foreach (stages[s]) begin
      int taken;
      int changed;
      taken = meta_taken.exists(stages[s]) ? meta_taken[stages[s]] : 0;
      changed = meta_changed.exists(stages[s]) ? meta_changed[stages[s]] : 0;
      note($sformatf("metastable stage %s: %0d late resolutions, %0d of them changed the stage", stages[s],
                     taken, changed));
      if (changed == 0) begin
        fail($sformatf("stage %s never resolved late where it changed; the run needs tb/icp_reset_meta.sv",
                       stages[s]));
      end
    end
    review_traffic_off();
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

  // The fabric offers a beat in every fclk cycle, to entries 0 to 7 at random in both classes, each
  // entry one hop to port 0 to 7, with every output free. Injection must take the fabric's rate.
  task automatic run_inject_rate();
    localparam int WINDOW = 40000;
    longint unsigned taken;
    longint unsigned offered;
    real rate;

    inject_dests.delete();
    for (int entry = 0; entry < 8; entry++) begin
      route_write(entry, {24'h0, 4'(entry), 4'd1});
      inject_dests.push_back(entry);
    end
    u_source.idle_percent = 0;
    inject_random = 1'b1;
    note("fabric offering a beat in every fclk cycle to entries 0 to 7");
    wait_lclk(1000);

    // Count the beats taken over the window, and check that one was offered in every cycle
    taken = 0;
    offered = 0;
    for (int cycle = 1; cycle <= WINDOW; cycle++) begin
      @(posedge fclk);
      if (fab_in_valid) begin
        offered++;
        if (fab_in_ready) begin
          taken++;
        end
      end
      if (cycle % 5000 == 0) begin
        note($sformatf("measuring, %0d beats taken in %0d fclk cycles, %0d flits checked", taken, cycle,
                       board.checked));
      end
    end
    rate = real'(taken) / real'(WINDOW);
    note($sformatf("%0d beats taken in %0d fclk cycles: %0.4f beats per fclk cycle", taken, WINDOW, rate));
    $display("FIGURE inject_beats_per_fclk_cycle %0.4f", rate);
    if (offered != WINDOW) begin
      fail($sformatf("fab_in_valid was 1 in only %0d of %0d fclk cycles", offered, WINDOW));
    end
    if (rate < 0.99) begin
      fail($sformatf("injection took %0.4f beats per fclk cycle, below 0.99", rate));
    end

    inject_random = 1'b0;
    stop_injection(400);
    wait_delivered(5000);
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

  // Partner 3 restarts at random phases while every other partner and the fabric load each VC of
  // output 3, and the block drains after each restart
  task automatic run_restart_credit();
    localparam int ROUNDS = 80;
    int leaks;
    leaks = 0;
    route_write('h0C3, {24'h0, 4'd3, 4'd1});
    note($sformatf("partner 3 restarts %0d times under full load on every VC of output 3", ROUNDS));
    for (int round = 1; round <= ROUNDS; round++) begin
      logic [31:0] data;
      longint unsigned restart_at;
      int unsigned failed_before;

      // Load: two flows from each other partner, on VCs v and v + 2, and the fabric
      for (int i = 0; i < 8; i++) begin
        if (i != 3) begin
          transit_direction[i] = 3;
          transit_vc[i] = 2'(i);
          transit_on[i] = 1'b1;
          extra_direction[i] = 3;
          extra_vc[i] = 2'(i + 2);
        end
      end
      inject_dests = '{'h0C3};
      inject_on = 1'b1;
      wait_lclk(200 + $urandom_range(0, 300));

      // Every flit that the link start can discard was sent before the link went down
      restart_at = lcycle;
      restart_request[3] = 1'b1;
      wait_link_down(3, 200);
      board.allow_loss();
      wait_links_up(8'hFF, 2000);
      wait_lclk($urandom_range(50, 150));

      // Drain, then every CREDIT_o must read 0, 0, 0, 0, 12
      all_traffic_off();
      stop_injection(400);
      wait_delivered(4000);
      wait_drained(3000);
      failed_before = failures;
      check_credits_full(600);
      reg_read(REG_CREDIT + 16'h000C, data);
      note($sformatf("round %0d: restart at cycle %0d, CREDIT_3 0x%05h after the drain", round, restart_at,
                     data[19:0]));
      if (failures != failed_before) begin
        leaks++;
      end
    end
    note($sformatf("%0d of %0d drains left a credit counter off 0x%05h", leaks, ROUNDS, CREDIT_FULL[19:0]));

    // A counter left off stays off
    wait_lclk(3000);
    check_credits_full(0);
  endtask

  // VCs of one input take turns. Inputs 1, 2 and 4 to 7 and the fabric keep output 3 busy on its
  // VC 0, input 0 holds VC 0 flits for output 3, and a VC 1 flit for output 3 with turn 1 comes to
  // input 0 every 700 cycles, so that both VCs of input 0 need the same output VC and credit.
  // Then every input sends on random VCs, and then output 3 restarts while input 0 holds flits for it.
  task automatic run_vc_turns();
    localparam int VC1_FLITS = 12;
    localparam int VC1_EVERY = 700;
    int direction [8] = '{1, 2, 3, 0, 1, 2, 3, 0};
    int unsigned watched;

    route_write('h0C3, {24'h0, 4'd3, 4'd1});
    for (int i = 0; i < 8; i++) begin
      if (i != 3) begin
        transit_direction[i] = 3;
        transit_vc[i] = 2'd0;
        transit_on[i] = 1'b1;
      end
    end
    inject_dests = '{'h0C3};
    inject_on = 1'b1;
    watch_grants = 1'b1;
    wait_lclk(400);

    note($sformatf("output 3 busy from every input; input 0 holds VC 0 flits for it and gets a VC 1 flit every %0d cycles",
                   VC1_EVERY));
    for (int n = 1; n <= VC1_FLITS; n++) begin
      flit_t flit;
      flit_t leaving;
      int out;
      flit = make_flit(FLOW_EXTRA, flow_number[FLOW_EXTRA], 2'd1, 1'b1, {24'h0, 4'd3, 4'd1}, 12'h3A0, 12'h000);
      flow_number[FLOW_EXTRA]++;
      out = route_hop(flit, 1'b0, port_map, dateline, leaving);
      board.add(leaving, out);
      generated[0][1]++;
      gen_link[0].u_partner.queue_flit(flit);
      wait_lclk(VC1_EVERY);
      note($sformatf("%0d VC 1 flits sent to input 0: the longest VC 1 request waited %0d cycles, behind %0d VC 0 grants",
                     n, wait_longest[0][1], behind_most[0][1]));
    end
    all_traffic_off();
    stop_injection(400);
    wait_delivered(6000);
    if (behind_most[0][1] > 1) begin
      fail($sformatf("a VC 1 request of input 0 waited behind %0d VC 0 grants of input 0, and for %0d cycles",
                     behind_most[0][1], wait_longest[0][1]));
    end
    note($sformatf("%0d grants watched, %0d passed over an asking VC of their input", grants_watched,
                   grants_passing));

    // Two inputs for each of outputs 0 to 3, each on random VCs
    note("random VCs on every input, two inputs for each of outputs 0 to 3");
    watched = grants_watched;
    backlog_limit = 8;
    for (int i = 0; i < 8; i++) begin
      random_direction[i] = direction[i];
    end
    for (int step = 1; step <= 6; step++) begin
      wait_lclk(1000);
      note($sformatf("%0d grants watched, %0d passed over an asking VC of their input", grants_watched - watched,
                     grants_passing));
    end
    all_traffic_off();
    wait_delivered(6000);
    backlog_limit = 3;
    if (grants_passing > 0) begin
      fail($sformatf("%0d grants passed over a VC of their input that was asking for the same output",
                     grants_passing));
    end

    // Input 0's VC 0 waits for output 3 through its link start, and its VC 2 flits for output 5 go on
    note("output 3 restarts while input 0 holds VC 0 flits for it and gets VC 2 flits for output 5");
    for (int i = 0; i < 8; i++) begin
      if (i != 3) begin
        transit_direction[i] = 3;
        transit_vc[i] = 2'd0;
        transit_on[i] = 1'b1;
      end
    end
    inject_on = 1'b1;
    wait_lclk(400);
    transit_on[0] = 1'b0;
    extra_direction[0] = 5;
    extra_vc[0] = 2'd2;
    backlog_limit = 8;
    wait_lclk(200);
    wait_longest[0][0] = 0;
    wait_longest[0][2] = 0;
    restart_request[3] = 1'b1;
    wait_link_down(3, 200);
    board.allow_loss(0, 7);
    board.allow_loss(FLOW_INJECT, FLOW_RANDOM - 1);
    wait_links_up(8'hFF, 2000);
    note($sformatf("through the link start, input 0's VC 0 waited %0d cycles and its VC 2 %0d cycles at most",
                   wait_longest[0][0], wait_longest[0][2]));
    if (wait_longest[0][0] < 256) begin
      fail($sformatf("input 0's VC 0 waited only %0d cycles for output 3, so it never held off the other VCs",
                     wait_longest[0][0]));
    end
    if (wait_longest[0][2] > 48) begin
      fail($sformatf("input 0's VC 2 waited %0d cycles while VC 0 waited for output 3", wait_longest[0][2]));
    end
    all_traffic_off();
    stop_injection(400);
    wait_delivered(6000);
    backlog_limit = 3;
    watch_grants = 1'b0;
    check_credits_full(600);
    if (grants_watched == 0) begin
      fail("no grant was watched; the run needs tb/icp_grant_watch.sv");
    end
  endtask

  // Watchdog
  initial begin
    if ($test$plusargs("test=busy_output") || $test$plusargs("test=restart_credit")) begin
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
    ahb_reset_check = 1'b1;
    reset_timing_check = test == "reset_link" || test == "reset_fabric" || test == "reset_rx"
                         || test == "reset_fabric_phases" || test == "reset_split_fault"
                         || test == "reset_first_access" || test == "reset_overlap" || test == "reset_meta";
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
      "reset_split_fault": run_reset_split();
      "reset_first_access": run_reset_first_access();
      "reset_overlap": run_reset_overlap();
      "reset_stopped_clock": run_reset_stopped_clock();
      "reset_short": run_reset_short();
      "reset_meta": run_reset_meta();
      "restart_credit": run_restart_credit();
      "vc_turns": run_vc_turns();
      "reset_ahb_first_cycle": run_reset_ahb_first_cycle();
      "inject_rate": run_inject_rate();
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
