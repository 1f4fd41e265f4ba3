// Taormina-ICP interconnect top level
module taormina_icp (
  // Link clock
  input  logic         lclk,
  input  logic         lrst_n,

  // Fabric clock
  input  logic         fclk,
  input  logic         frst_n,

  // Port 0 PHY
  input  logic         phy0_rxclk,
  input  logic         phy0_rx_rst_n,
  input  logic [191:0] phy0_rx_data,
  output logic [191:0] phy0_tx_data,

  // Port 1 PHY
  input  logic         phy1_rxclk,
  input  logic         phy1_rx_rst_n,
  input  logic [191:0] phy1_rx_data,
  output logic [191:0] phy1_tx_data,

  // Port 2 PHY
  input  logic         phy2_rxclk,
  input  logic         phy2_rx_rst_n,
  input  logic [191:0] phy2_rx_data,
  output logic [191:0] phy2_tx_data,

  // Port 3 PHY
  input  logic         phy3_rxclk,
  input  logic         phy3_rx_rst_n,
  input  logic [191:0] phy3_rx_data,
  output logic [191:0] phy3_tx_data,

  // Port 4 PHY
  input  logic         phy4_rxclk,
  input  logic         phy4_rx_rst_n,
  input  logic [191:0] phy4_rx_data,
  output logic [191:0] phy4_tx_data,

  // Port 5 PHY
  input  logic         phy5_rxclk,
  input  logic         phy5_rx_rst_n,
  input  logic [191:0] phy5_rx_data,
  output logic [191:0] phy5_tx_data,

  // Port 6 PHY
  input  logic         phy6_rxclk,
  input  logic         phy6_rx_rst_n,
  input  logic [191:0] phy6_rx_data,
  output logic [191:0] phy6_tx_data,

  // Port 7 PHY
  input  logic         phy7_rxclk,
  input  logic         phy7_rx_rst_n,
  input  logic [191:0] phy7_rx_data,
  output logic [191:0] phy7_tx_data,

  // Fabric
  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic [191:0] fab_in_data,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [191:0] fab_out_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // Scan
  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // Regional clocks
  logic [7:0]        port_enable;
  logic [7:0]        port_clk;
  logic              center_enable;
  logic              center_clk;
  logic              west_enable;
  logic              west_clk;
  logic              east_enable;
  logic              east_clk;

  // Synchronized resets
  logic              control_rst_n;
  logic              center_rst_n;
  logic              fabric_rst_n;

  // Partition pins
  logic [7:0][3:0]   port_request;
  logic [7:0][15:0]  port_request_port;
  logic [7:0][3:0]   port_request_turn;
  logic [7:0]        port_rx_valid;
  logic [7:0][191:0] port_rx_data;
  logic [7:0]        port_credit_valid;
  logic [7:0][19:0]  port_credit;
  logic [7:0]        port_tx_ready;
  logic [7:0]        csr_req;
  logic              csr_we;
  logic [5:0]        csr_addr;
  logic [31:0]       csr_wdata;
  logic [7:0]        csr_ack;
  logic [7:0][31:0]  csr_rdata;
  logic              ctl_restart;
  logic              ctl_rx_stop;
  logic [7:0]        port_idle;
  logic [7:0]        port_link_up;
  logic [7:0]        port_link_init;
  logic [7:0]        port_traffic;

  // Crossbar and allocator
  logic [8:0]        grant;
  logic [8:0][1:0]   grant_vc;
  logic [8:0]        start;
  logic [8:0][3:0]   start_input;
  logic [8:0][1:0]   start_vc;
  logic [8:0]        out_valid;
  logic [8:0]        out_sof;
  logic [8:0][1:0]   out_vc;
  logic [8:0][191:0] out_data;
  logic [7:0][3:0]   port_credit_avail;
  logic              crossbar_idle;

  // Injection and ejection
  logic [3:0]        inject_request;
  logic [15:0]       inject_request_port;
  logic [3:0]        inject_request_turn;
  logic              inject_valid;
  logic [191:0]      inject_data;
  logic              inject_idle;
  logic              inject_corrected;
  logic              inject_dropped;
  logic              eject_tx_ready;
  logic              eject_credit;
  logic              eject_idle;

  // Ingress FIFO
  logic              ingress_write_ready;
  logic [3:0]        ingress_write_free;
  logic              ingress_write;
  logic [191:0]      ingress_write_data;
  logic [12:0]       ingress_write_tag;
  logic              ingress_read_ready;
  logic [3:0]        ingress_read_count;
  logic [2:0]        ingress_read_head;
  logic              ingress_read;
  logic [5:0]        ingress_read_address;
  logic [191:0]      ingress_read_data;
  logic [2:0]        ingress_tag_slot;
  logic [12:0]       ingress_tag;
  logic              ingress_pop;
  logic              ingress_hold;

  // Egress FIFO
  logic              egress_write_ready;
  logic [3:0]        egress_write_free;
  logic              egress_write;
  logic [191:0]      egress_write_data;
  logic              egress_read_alive;
  logic              egress_read_ready;
  logic [3:0]        egress_read_count;
  logic [2:0]        egress_read_head;
  logic              egress_read;
  logic [5:0]        egress_read_address;
  logic [191:0]      egress_read_data;
  logic              egress_pop;
  logic              egress_hold;

  // Route table
  logic              lookup_valid;
  logic [11:0]       lookup_entry;
  logic              lookup_accept;
  logic              result_valid;
  logic [31:0]       result_hops;
  logic              result_corrected;
  logic              result_failed;
  logic              route_request;
  logic              route_done;
  logic [31:0]       route_read_data;
  logic              diag_raw;
  logic [6:0]        diag_check;

  // Register access
  logic              bus_request;
  logic [15:0]       bus_address;
  logic              bus_write;
  logic [31:0]       bus_write_data;
  logic              bus_done;
  logic [31:0]       bus_read_data;
  logic              bus_error;
  logic              bus_busy;
  logic              csr_start;
  logic              csr_done;
  logic [31:0]       csr_read_data;
  logic              csr_busy;
  logic              credit_write;
  logic [19:0]       credit_read_value;
  logic [7:0]        link_init;
  logic              irq;
  logic [31:0]       port_map;
  logic [7:0]        dateline;

  // Sequencer
  logic [4:0]        command;
  logic [2:0]        state;
  logic              fabric_stop;
  logic              fabric_halted;
  logic              crossbar_enable;
  logic              ports_refused;
  logic              route_refused;
  logic              ports_open;
  logic              core_open;
  logic              ports_live;

  // Resets
  icp_reset_sync u_lrst_sync (
    .clk(lclk),
    .rst_n_in(lrst_n),
    .rst_n_out(control_rst_n)
  );

  icp_reset_sync u_center_rst_sync (
    .clk(center_clk),
    .rst_n_in(lrst_n),
    .rst_n_out(center_rst_n)
  );

  icp_reset_sync u_frst_sync (
    .clk(fclk),
    .rst_n_in(frst_n),
    .rst_n_out(fabric_rst_n)
  );

  // Top regional gates; the control region stays on lclk
  icp_gate_enable u_gate_enable_center (
    .clk(lclk),
    .open_request(core_open),
    .enable(center_enable)
  );

  icp_clock_gate u_gate_center (
    .clk(lclk),
    .enable(center_enable),
    .test_enable(scan_en),
    .gated_clk(center_clk)
  );

  icp_gate_enable u_gate_enable_route_west (
    .clk(lclk),
    .open_request(core_open),
    .enable(west_enable)
  );

  icp_clock_gate u_gate_route_west (
    .clk(lclk),
    .enable(west_enable),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  icp_gate_enable u_gate_enable_route_east (
    .clk(lclk),
    .open_request(core_open),
    .enable(east_enable)
  );

  icp_clock_gate u_gate_route_east (
    .clk(lclk),
    .enable(east_enable),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  // Partitions, each behind its own gate
  icp_gate_enable u_gate_enable_port0 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[0])
  );

  icp_clock_gate u_gate_port0 (
    .clk(lclk),
    .enable(port_enable[0]),
    .test_enable(scan_en),
    .gated_clk(port_clk[0])
  );

  icp_port u_port0 (
    .lclk(port_clk[0]),
    .lrst_n(lrst_n),
    .rxclk(phy0_rxclk),
    .rx_rst_n(phy0_rx_rst_n),
    .phy_rx_data(phy0_rx_data),
    .phy_tx_data(phy0_tx_data),
    .xb_rx_req(port_request[0]),
    .xb_rx_req_port(port_request_port[0]),
    .xb_rx_req_turn(port_request_turn[0]),
    .xb_rx_grant(grant[0]),
    .xb_rx_grant_vc(grant_vc[0]),
    .xb_rx_valid(port_rx_valid[0]),
    .xb_rx_data(port_rx_data[0]),
    .xb_rx_credit_valid(port_credit_valid[0]),
    .xb_rx_credit(port_credit[0]),
    .xb_tx_valid(out_valid[0]),
    .xb_tx_sof(out_sof[0]),
    .xb_tx_vc(out_vc[0]),
    .xb_tx_data(out_data[0]),
    .xb_tx_ready(port_tx_ready[0]),
    .csr_req(csr_req[0]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[0]),
    .csr_rdata(csr_rdata[0]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[0]),
    .ctl_link_up(port_link_up[0]),
    .ctl_link_init(port_link_init[0]),
    .ctl_traffic(port_traffic[0]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  icp_gate_enable u_gate_enable_port1 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[1])
  );

  icp_clock_gate u_gate_port1 (
    .clk(lclk),
    .enable(port_enable[1]),
    .test_enable(scan_en),
    .gated_clk(port_clk[1])
  );

  icp_port u_port1 (
    .lclk(port_clk[1]),
    .lrst_n(lrst_n),
    .rxclk(phy1_rxclk),
    .rx_rst_n(phy1_rx_rst_n),
    .phy_rx_data(phy1_rx_data),
    .phy_tx_data(phy1_tx_data),
    .xb_rx_req(port_request[1]),
    .xb_rx_req_port(port_request_port[1]),
    .xb_rx_req_turn(port_request_turn[1]),
    .xb_rx_grant(grant[1]),
    .xb_rx_grant_vc(grant_vc[1]),
    .xb_rx_valid(port_rx_valid[1]),
    .xb_rx_data(port_rx_data[1]),
    .xb_rx_credit_valid(port_credit_valid[1]),
    .xb_rx_credit(port_credit[1]),
    .xb_tx_valid(out_valid[1]),
    .xb_tx_sof(out_sof[1]),
    .xb_tx_vc(out_vc[1]),
    .xb_tx_data(out_data[1]),
    .xb_tx_ready(port_tx_ready[1]),
    .csr_req(csr_req[1]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[1]),
    .csr_rdata(csr_rdata[1]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[1]),
    .ctl_link_up(port_link_up[1]),
    .ctl_link_init(port_link_init[1]),
    .ctl_traffic(port_traffic[1]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  icp_gate_enable u_gate_enable_port2 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[2])
  );

  icp_clock_gate u_gate_port2 (
    .clk(lclk),
    .enable(port_enable[2]),
    .test_enable(scan_en),
    .gated_clk(port_clk[2])
  );

  icp_port u_port2 (
    .lclk(port_clk[2]),
    .lrst_n(lrst_n),
    .rxclk(phy2_rxclk),
    .rx_rst_n(phy2_rx_rst_n),
    .phy_rx_data(phy2_rx_data),
    .phy_tx_data(phy2_tx_data),
    .xb_rx_req(port_request[2]),
    .xb_rx_req_port(port_request_port[2]),
    .xb_rx_req_turn(port_request_turn[2]),
    .xb_rx_grant(grant[2]),
    .xb_rx_grant_vc(grant_vc[2]),
    .xb_rx_valid(port_rx_valid[2]),
    .xb_rx_data(port_rx_data[2]),
    .xb_rx_credit_valid(port_credit_valid[2]),
    .xb_rx_credit(port_credit[2]),
    .xb_tx_valid(out_valid[2]),
    .xb_tx_sof(out_sof[2]),
    .xb_tx_vc(out_vc[2]),
    .xb_tx_data(out_data[2]),
    .xb_tx_ready(port_tx_ready[2]),
    .csr_req(csr_req[2]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[2]),
    .csr_rdata(csr_rdata[2]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[2]),
    .ctl_link_up(port_link_up[2]),
    .ctl_link_init(port_link_init[2]),
    .ctl_traffic(port_traffic[2]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  icp_gate_enable u_gate_enable_port3 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[3])
  );

  icp_clock_gate u_gate_port3 (
    .clk(lclk),
    .enable(port_enable[3]),
    .test_enable(scan_en),
    .gated_clk(port_clk[3])
  );

  icp_port u_port3 (
    .lclk(port_clk[3]),
    .lrst_n(lrst_n),
    .rxclk(phy3_rxclk),
    .rx_rst_n(phy3_rx_rst_n),
    .phy_rx_data(phy3_rx_data),
    .phy_tx_data(phy3_tx_data),
    .xb_rx_req(port_request[3]),
    .xb_rx_req_port(port_request_port[3]),
    .xb_rx_req_turn(port_request_turn[3]),
    .xb_rx_grant(grant[3]),
    .xb_rx_grant_vc(grant_vc[3]),
    .xb_rx_valid(port_rx_valid[3]),
    .xb_rx_data(port_rx_data[3]),
    .xb_rx_credit_valid(port_credit_valid[3]),
    .xb_rx_credit(port_credit[3]),
    .xb_tx_valid(out_valid[3]),
    .xb_tx_sof(out_sof[3]),
    .xb_tx_vc(out_vc[3]),
    .xb_tx_data(out_data[3]),
    .xb_tx_ready(port_tx_ready[3]),
    .csr_req(csr_req[3]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[3]),
    .csr_rdata(csr_rdata[3]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[3]),
    .ctl_link_up(port_link_up[3]),
    .ctl_link_init(port_link_init[3]),
    .ctl_traffic(port_traffic[3]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  icp_gate_enable u_gate_enable_port4 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[4])
  );

  icp_clock_gate u_gate_port4 (
    .clk(lclk),
    .enable(port_enable[4]),
    .test_enable(scan_en),
    .gated_clk(port_clk[4])
  );

  icp_port u_port4 (
    .lclk(port_clk[4]),
    .lrst_n(lrst_n),
    .rxclk(phy4_rxclk),
    .rx_rst_n(phy4_rx_rst_n),
    .phy_rx_data(phy4_rx_data),
    .phy_tx_data(phy4_tx_data),
    .xb_rx_req(port_request[4]),
    .xb_rx_req_port(port_request_port[4]),
    .xb_rx_req_turn(port_request_turn[4]),
    .xb_rx_grant(grant[4]),
    .xb_rx_grant_vc(grant_vc[4]),
    .xb_rx_valid(port_rx_valid[4]),
    .xb_rx_data(port_rx_data[4]),
    .xb_rx_credit_valid(port_credit_valid[4]),
    .xb_rx_credit(port_credit[4]),
    .xb_tx_valid(out_valid[4]),
    .xb_tx_sof(out_sof[4]),
    .xb_tx_vc(out_vc[4]),
    .xb_tx_data(out_data[4]),
    .xb_tx_ready(port_tx_ready[4]),
    .csr_req(csr_req[4]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[4]),
    .csr_rdata(csr_rdata[4]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[4]),
    .ctl_link_up(port_link_up[4]),
    .ctl_link_init(port_link_init[4]),
    .ctl_traffic(port_traffic[4]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  icp_gate_enable u_gate_enable_port5 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[5])
  );

  icp_clock_gate u_gate_port5 (
    .clk(lclk),
    .enable(port_enable[5]),
    .test_enable(scan_en),
    .gated_clk(port_clk[5])
  );

  icp_port u_port5 (
    .lclk(port_clk[5]),
    .lrst_n(lrst_n),
    .rxclk(phy5_rxclk),
    .rx_rst_n(phy5_rx_rst_n),
    .phy_rx_data(phy5_rx_data),
    .phy_tx_data(phy5_tx_data),
    .xb_rx_req(port_request[5]),
    .xb_rx_req_port(port_request_port[5]),
    .xb_rx_req_turn(port_request_turn[5]),
    .xb_rx_grant(grant[5]),
    .xb_rx_grant_vc(grant_vc[5]),
    .xb_rx_valid(port_rx_valid[5]),
    .xb_rx_data(port_rx_data[5]),
    .xb_rx_credit_valid(port_credit_valid[5]),
    .xb_rx_credit(port_credit[5]),
    .xb_tx_valid(out_valid[5]),
    .xb_tx_sof(out_sof[5]),
    .xb_tx_vc(out_vc[5]),
    .xb_tx_data(out_data[5]),
    .xb_tx_ready(port_tx_ready[5]),
    .csr_req(csr_req[5]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[5]),
    .csr_rdata(csr_rdata[5]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[5]),
    .ctl_link_up(port_link_up[5]),
    .ctl_link_init(port_link_init[5]),
    .ctl_traffic(port_traffic[5]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  icp_gate_enable u_gate_enable_port6 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[6])
  );

  icp_clock_gate u_gate_port6 (
    .clk(lclk),
    .enable(port_enable[6]),
    .test_enable(scan_en),
    .gated_clk(port_clk[6])
  );

  icp_port u_port6 (
    .lclk(port_clk[6]),
    .lrst_n(lrst_n),
    .rxclk(phy6_rxclk),
    .rx_rst_n(phy6_rx_rst_n),
    .phy_rx_data(phy6_rx_data),
    .phy_tx_data(phy6_tx_data),
    .xb_rx_req(port_request[6]),
    .xb_rx_req_port(port_request_port[6]),
    .xb_rx_req_turn(port_request_turn[6]),
    .xb_rx_grant(grant[6]),
    .xb_rx_grant_vc(grant_vc[6]),
    .xb_rx_valid(port_rx_valid[6]),
    .xb_rx_data(port_rx_data[6]),
    .xb_rx_credit_valid(port_credit_valid[6]),
    .xb_rx_credit(port_credit[6]),
    .xb_tx_valid(out_valid[6]),
    .xb_tx_sof(out_sof[6]),
    .xb_tx_vc(out_vc[6]),
    .xb_tx_data(out_data[6]),
    .xb_tx_ready(port_tx_ready[6]),
    .csr_req(csr_req[6]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[6]),
    .csr_rdata(csr_rdata[6]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[6]),
    .ctl_link_up(port_link_up[6]),
    .ctl_link_init(port_link_init[6]),
    .ctl_traffic(port_traffic[6]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  icp_gate_enable u_gate_enable_port7 (
    .clk(lclk),
    .open_request(ports_open),
    .enable(port_enable[7])
  );

  icp_clock_gate u_gate_port7 (
    .clk(lclk),
    .enable(port_enable[7]),
    .test_enable(scan_en),
    .gated_clk(port_clk[7])
  );

  icp_port u_port7 (
    .lclk(port_clk[7]),
    .lrst_n(lrst_n),
    .rxclk(phy7_rxclk),
    .rx_rst_n(phy7_rx_rst_n),
    .phy_rx_data(phy7_rx_data),
    .phy_tx_data(phy7_tx_data),
    .xb_rx_req(port_request[7]),
    .xb_rx_req_port(port_request_port[7]),
    .xb_rx_req_turn(port_request_turn[7]),
    .xb_rx_grant(grant[7]),
    .xb_rx_grant_vc(grant_vc[7]),
    .xb_rx_valid(port_rx_valid[7]),
    .xb_rx_data(port_rx_data[7]),
    .xb_rx_credit_valid(port_credit_valid[7]),
    .xb_rx_credit(port_credit[7]),
    .xb_tx_valid(out_valid[7]),
    .xb_tx_sof(out_sof[7]),
    .xb_tx_vc(out_vc[7]),
    .xb_tx_data(out_data[7]),
    .xb_tx_ready(port_tx_ready[7]),
    .csr_req(csr_req[7]),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[7]),
    .csr_rdata(csr_rdata[7]),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(port_idle[7]),
    .ctl_link_up(port_link_up[7]),
    .ctl_link_init(port_link_init[7]),
    .ctl_traffic(port_traffic[7]),
    .ctl_event(),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );
  // Top scan chains, stitched after placement
  assign scan_out[34:32] = '0;

  // Crossbar allocator
  icp_alloc u_alloc (
    .clk(center_clk),
    .rst_n(center_rst_n),
    .enable(crossbar_enable),
    .port_map(port_map),
    .dateline(dateline),
    .request({inject_request, port_request}),
    .request_port({inject_request_port, port_request_port}),
    .request_turn({inject_request_turn, port_request_turn}),
    .tx_ready({eject_tx_ready, port_tx_ready}),
    .credit_avail({{4{eject_credit}}, port_credit_avail}),
    .inject_cancel(~ingress_read_ready),
    .grant(grant),
    .grant_vc(grant_vc),
    .start(start),
    .start_input(start_input),
    .start_vc(start_vc)
  );

  // Crossbar datapath
  icp_xbar u_xbar (
    .clk(center_clk),
    .rst_n(center_rst_n),
    .in_valid(port_rx_valid),
    .in_data(port_rx_data),
    .inject_valid(inject_valid),
    .inject_data(inject_data),
    .start(start),
    .start_input(start_input),
    .start_vc(start_vc),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_vc(out_vc),
    .out_data(out_data),
    .idle(crossbar_idle)
  );

  // Credit counters in the control region
  icp_credit u_credit (
    .clk(lclk),
    .rst_n(control_rst_n),
    .start(start[7:0]),
    .start_vc(start_vc[7:0]),
    .return_valid(port_credit_valid),
    .return_count(port_credit),
    .link_init(link_init),
    .write(credit_write),
    .write_port(bus_address[4:2]),
    .write_value(bus_write_data[19:0]),
    .read_port(bus_address[4:2]),
    .read_value(credit_read_value),
    .avail(port_credit_avail)
  );

  // Fabric input and ingress FIFO
  icp_fabric_in u_fabric_in (
    .clk(fclk),
    .rst_n(fabric_rst_n),
    .stop(fabric_stop),
    .halted(fabric_halted),
    .in_valid(fab_in_valid),
    .in_ready(fab_in_ready),
    .in_data(fab_in_data),
    .fifo_ready(ingress_write_ready),
    .fifo_free(ingress_write_free),
    .fifo_write(ingress_write),
    .fifo_data(ingress_write_data),
    .fifo_tag(ingress_write_tag)
  );

  icp_fabric_fifo #(
    .TAG_W(13)
  ) u_ingress (
    .write_clk(fclk),
    .write_rst_n(frst_n),
    .read_clk(center_clk),
    .read_rst_n(lrst_n),
    .write_ready(ingress_write_ready),
    .write_free(ingress_write_free),
    .write_valid(ingress_write),
    .write_data(ingress_write_data),
    .write_tag(ingress_write_tag),
    .read_alive(),
    .read_ready(ingress_read_ready),
    .read_count(ingress_read_count),
    .read_head(ingress_read_head),
    .read_enable(ingress_read),
    .read_address(ingress_read_address),
    .read_data(ingress_read_data),
    .read_tag_slot(ingress_tag_slot),
    .read_tag(ingress_tag),
    .read_pop(ingress_pop),
    .read_hold(ingress_hold)
  );

  // Injection path
  icp_inject u_inject (
    .clk(center_clk),
    .rst_n(center_rst_n),
    .fifo_ready(ingress_read_ready),
    .fifo_count(ingress_read_count),
    .fifo_head(ingress_read_head),
    .fifo_read(ingress_read),
    .fifo_address(ingress_read_address),
    .fifo_data(ingress_read_data),
    .fifo_tag_slot(ingress_tag_slot),
    .fifo_tag(ingress_tag),
    .fifo_pop(ingress_pop),
    .fifo_hold(ingress_hold),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_accept(lookup_accept),
    .result_valid(result_valid),
    .result_hops(result_hops),
    .result_corrected(result_corrected),
    .result_failed(result_failed),
    .request(inject_request),
    .request_port(inject_request_port),
    .request_turn(inject_request_turn),
    .grant(grant[8]),
    .grant_vc(grant_vc[8]),
    .beat_valid(inject_valid),
    .beat_data(inject_data),
    .corrected(inject_corrected),
    .dropped(inject_dropped),
    .idle(inject_idle)
  );

  // Route table, with a bank at each end of the strip
  icp_route_table u_route_table (
    .clk(center_clk),
    .rst_n(center_rst_n),
    .west_clk(west_clk),
    .east_clk(east_clk),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_accept(lookup_accept),
    .result_valid(result_valid),
    .result_hops(result_hops),
    .result_corrected(result_corrected),
    .result_failed(result_failed),
    .access_request(route_request),
    .access_write(bus_write),
    .access_entry(bus_address[13:2]),
    .access_data(bus_write_data),
    .diag_raw(diag_raw),
    .diag_check(diag_check),
    .access_done(route_done),
    .access_read_data(route_read_data)
  );

  // Ejection path and egress FIFO
  icp_eject u_eject (
    .clk(center_clk),
    .rst_n(center_rst_n),
    .start(start[8]),
    .beat_valid(out_valid[8]),
    .beat_sof(out_sof[8]),
    .beat_data(out_data[8]),
    .fifo_ready(egress_write_ready),
    .fifo_free(egress_write_free),
    .fifo_write(egress_write),
    .fifo_data(egress_write_data),
    .tx_ready(eject_tx_ready),
    .credit_avail(eject_credit),
    .idle(eject_idle)
  );

  icp_fabric_fifo #(
    .TAG_W(1)
  ) u_egress (
    .write_clk(center_clk),
    .write_rst_n(lrst_n),
    .read_clk(fclk),
    .read_rst_n(frst_n),
    .write_ready(egress_write_ready),
    .write_free(egress_write_free),
    .write_valid(egress_write),
    .write_data(egress_write_data),
    .write_tag(1'b0),
    .read_alive(egress_read_alive),
    .read_ready(egress_read_ready),
    .read_count(egress_read_count),
    .read_head(egress_read_head),
    .read_enable(egress_read),
    .read_address(egress_read_address),
    .read_data(egress_read_data),
    .read_tag_slot(3'd0),
    .read_tag(),
    .read_pop(egress_pop),
    .read_hold(egress_hold)
  );

  icp_fabric_out u_fabric_out (
    .clk(fclk),
    .rst_n(fabric_rst_n),
    .out_valid(fab_out_valid),
    .out_ready(fab_out_ready),
    .out_data(fab_out_data),
    .fifo_alive(egress_read_alive),
    .fifo_ready(egress_read_ready),
    .fifo_count(egress_read_count),
    .fifo_head(egress_read_head),
    .fifo_read(egress_read),
    .fifo_address(egress_read_address),
    .fifo_data(egress_read_data),
    .fifo_pop(egress_pop),
    .fifo_hold(egress_hold)
  );

  // AHB-Lite subordinate
  icp_ahb u_ahb (
    .fclk(fclk),
    .fclk_rst_n(fabric_rst_n),
    .frst_n(frst_n),
    .lclk(lclk),
    .lrst_n(lrst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .irq(irq),
    .bus_request(bus_request),
    .bus_address(bus_address),
    .bus_write(bus_write),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_read_data(bus_read_data),
    .bus_error(bus_error),
    .bus_busy(bus_busy)
  );

  // Control registers
  icp_regs u_regs (
    .clk(lclk),
    .rst_n(control_rst_n),
    .bus_request(bus_request),
    .bus_address(bus_address),
    .bus_write(bus_write),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_read_data(bus_read_data),
    .bus_error(bus_error),
    .bus_busy(bus_busy),
    .csr_start(csr_start),
    .csr_done(csr_done),
    .csr_read_data(csr_read_data),
    .route_request(route_request),
    .diag_raw(diag_raw),
    .diag_check(diag_check),
    .route_done(route_done),
    .route_read_data(route_read_data),
    .credit_write(credit_write),
    .credit_read_value(credit_read_value),
    .command(command),
    .state(state),
    .ports_refused(ports_refused),
    .route_refused(route_refused),
    .ports_live(ports_live),
    .port_idle(port_idle),
    .port_link_up(port_link_up),
    .port_link_init(port_link_init),
    .port_traffic(port_traffic),
    .link_init(link_init),
    .paths_idle(crossbar_idle & inject_idle & eject_idle & (ingress_read_count == 4'd0) & (egress_write_free == 4'd8)),
    .crossbar_traffic(|start),
    .route_corrected(inject_corrected),
    .route_dropped(inject_dropped),
    .port_map(port_map),
    .dateline(dateline),
    .irq(irq)
  );

  // Register bus to the partitions
  icp_csr_master u_csr_master (
    .clk(lclk),
    .rst_n(control_rst_n),
    .start(csr_start),
    .port(bus_address[10:8]),
    .word(bus_address[7:2]),
    .write(bus_write),
    .write_data(bus_write_data),
    .done(csr_done),
    .read_data(csr_read_data),
    .busy(csr_busy),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // Drain sequencer
  icp_drain u_drain (
    .clk(lclk),
    .rst_n(control_rst_n),
    .command(command),
    .fabric_halted(fabric_halted),
    .injection_empty(inject_idle & (ingress_read_count == 4'd0)),
    .csr_busy(csr_busy),
    .state(state),
    .fabric_stop(fabric_stop),
    .crossbar_enable(crossbar_enable),
    .ports_refused(ports_refused),
    .route_refused(route_refused),
    .rx_stop(ctl_rx_stop),
    .restart(ctl_restart),
    .ports_open(ports_open),
    .core_open(core_open),
    .ports_live(ports_live)
  );

endmodule
