// Port partition testbench
module icp_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import icp_ref_pkg::*;

  // Port registers
  localparam logic [5:0] REG_STATUS = 6'd0;
  localparam logic [5:0] REG_CONFIG = 6'd1;
  localparam logic [5:0] REG_CRC_ERRORS = 6'd2;
  localparam logic [5:0] REG_REPLAYS = 6'd3;
  localparam logic [5:0] REG_LOST = 6'd4;
  localparam logic [5:0] REG_SEQ = 6'd5;
  localparam logic [5:0] REG_CREDIT_TOTALS = 6'd6;
  localparam logic [5:0] REG_RX_FLITS = 6'd7;
  localparam logic [5:0] REG_TX_FLITS = 6'd8;

  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_UP = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_REPLAYING = 3;
  localparam int STATUS_WAITING = 4;
  localparam int STATUS_HUNTING = 5;

  localparam logic [3:0] OWN_DIRECTION = 4'd5;
  localparam int QUIET_CYCLES = 256;
  localparam real DRIVE_DELAY = 0.05;

  // Clocks and resets
  real period_ns = 0.9033;
  logic lclk_free = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_open = 1'b1;
  logic lclk;
  logic rxclk;
  logic lrst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  // Port signals
  logic [191:0] phy_rx_data;
  logic [191:0] phy_tx_data;
  logic [3:0] xb_rx_req;
  logic [15:0] xb_rx_req_port;
  logic [3:0] xb_rx_req_turn;
  logic xb_rx_grant;
  logic [1:0] xb_rx_grant_vc;
  logic xb_rx_valid;
  logic [191:0] xb_rx_data;
  logic xb_rx_credit_valid;
  logic [19:0] xb_rx_credit;
  logic xb_tx_valid;
  logic xb_tx_sof;
  logic [1:0] xb_tx_vc;
  logic [191:0] xb_tx_data;
  logic xb_tx_ready;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [5:0] csr_addr = 6'd0;
  logic [31:0] csr_wdata = 32'd0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic ctl_restart = 1'b0;
  logic ctl_rx_stop = 1'b0;
  logic ctl_idle;
  logic ctl_link_up;
  logic ctl_link_init;
  logic ctl_traffic;
  logic ctl_event;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

  icp_port dut (
    .lclk(lclk),
    .lrst_n(lrst_n),
    .rxclk(rxclk),
    .rx_rst_n(rx_rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .xb_rx_req(xb_rx_req),
    .xb_rx_req_port(xb_rx_req_port),
    .xb_rx_req_turn(xb_rx_req_turn),
    .xb_rx_grant(xb_rx_grant),
    .xb_rx_grant_vc(xb_rx_grant_vc),
    .xb_rx_valid(xb_rx_valid),
    .xb_rx_data(xb_rx_data),
    .xb_rx_credit_valid(xb_rx_credit_valid),
    .xb_rx_credit(xb_rx_credit),
    .xb_tx_valid(xb_tx_valid),
    .xb_tx_sof(xb_tx_sof),
    .xb_tx_vc(xb_tx_vc),
    .xb_tx_data(xb_tx_data),
    .xb_tx_ready(xb_tx_ready),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .ctl_restart(ctl_restart),
    .ctl_rx_stop(ctl_rx_stop),
    .ctl_idle(ctl_idle),
    .ctl_link_up(ctl_link_up),
    .ctl_link_init(ctl_link_init),
    .ctl_traffic(ctl_traffic),
    .ctl_event(ctl_event),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  icp_link_partner u_partner (
    .lclk(lclk),
    .rxclk(rxclk),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data)
  );

  icp_port_xbar u_xbar (
    .lclk(lclk),
    .link_up(ctl_link_up),
    .xb_rx_req(xb_rx_req),
    .xb_rx_req_port(xb_rx_req_port),
    .xb_rx_req_turn(xb_rx_req_turn),
    .xb_rx_grant(xb_rx_grant),
    .xb_rx_grant_vc(xb_rx_grant_vc),
    .xb_rx_valid(xb_rx_valid),
    .xb_rx_data(xb_rx_data),
    .xb_rx_credit_valid(xb_rx_credit_valid),
    .xb_rx_credit(xb_rx_credit),
    .xb_tx_valid(xb_tx_valid),
    .xb_tx_sof(xb_tx_sof),
    .xb_tx_vc(xb_tx_vc),
    .xb_tx_data(xb_tx_data),
    .xb_tx_ready(xb_tx_ready)
  );

  // Link clock, on absolute edge times
  initial begin
    real next_edge;
    real period;
    period = 0.9033;
    void'($value$plusargs("period_ns=%f", period));
    next_edge = period / 2.0;
    forever begin
      #(next_edge - $realtime);
      lclk_free = ~lclk_free;
      next_edge = next_edge + period / 2.0;
    end
  end

  // Regional clock gate: the enable passes while the clock is low
  always_latch begin
    if (!lclk_free) gate_open = gate_enable;
  end
  assign lclk = lclk_free & gate_open;

  // Run state
  string test = "workload";
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  bit monitoring = 1'b0;
  bit in_link_reset = 1'b0;
  int link_inits = 0;
  int traffic_pulses = 0;
  int event_pulses = 0;
  int partner_starts_seen = 1;
  int up_rises = 0;
  bit up_before = 1'b0;
  int starts_at_up = 0;
  int delivered_at_up = 0;
  int starts_window = 0;
  int delivered_window = 0;
  bit tx_valid_before [2] = '{1'b0, 1'b0};
  bit rx_valid_before [2] = '{1'b0, 1'b0};
  bit idle_before = 1'b0;
  int idle_rises_at_bound = 0;

  // Transmit order on phy_tx_data
  int tx_position = -1;
  bit tx_marker_before = 1'b0;
  longint tx_marker_cycle = -1;
  longint link_init_cycle = -100;
  bit unmarked_init_allowed = 1'b0;
  int init_after_marker = 0;
  int init_in_pipeline = 0;
  logic [7:0] tx_new_seq = 8'd0;
  longint replay_marker_cycle = -1;
  longint last_new_start = -100;
  int replays_seen = 0;
  longint replay_lead_least = -1;
  int own_granted_ahead = 0;
  bit last_was_resend = 1'b0;
  logic [7:0] last_resend_seq = 8'd0;
  longint xb_starts [$];
  bit xb_sof_before = 1'b0;

  // init_ack after a link start
  bit init_ack_checking = 1'b0;
  longint inits_at_link_init = 0;
  int init_acks_checked = 0;
  bit last_init_ack = 1'b0;
  int held_init_delay = -1;
  bit held_word_due = 1'b0;
  logic [31:0] held_init_word = 32'd0;
  longint tx_header_cycle = -1;
  int bad_init_after = -1;
  logic [31:0] resent_word = 32'hFFFF_FFFF;

  // Traffic sources
  bit partner_traffic = 1'b0;
  int partner_limit = 0;
  int partner_made = 0;
  int loop_share = 25;
  bit generator_traffic = 1'b0;
  int generator_limit = 0;
  int generator_made = 0;
  int flit_number = 0;
  int partner_share = 0;
  int share_credit = 0;

  // Counters read back at the end
  int expected_crc_errors = 0;
  int expected_lost = 0;
  bit registers_exact = 1'b1;
  bit crc_errors_exact = 1'b1;
  bit replays_exact = 1'b1;
  bit credit_totals_exact = 1'b1;

  // Progress and checks

  function void note(string message);
    $display("%12.3f ns  cycle %0d  %s", $realtime, cycle, message);
  endfunction

  function void check(bit condition, string message);
    if (!condition) fail(test, message);
  endfunction

  // An init flit on phy_tx_data after a link start carries init_ack = 0 through the quiet time, and after it
  // until an init flit has reached the port. The header on the pins in the ctl_link_init cycle left before.
  function void check_init_ack();
    bit barred;
    longint after;
    after = cycle - link_init_cycle;
    last_init_ack = phy_tx_data[3];
    if (after <= 0) return;
    if (after <= 3 && held_init_delay < 0) begin
      held_init_delay = int'(after);
      held_word_due = 1'b1;
    end
    barred = after <= QUIET_CYCLES || u_partner.inits_on_pins == inits_at_link_init;
    if (!barred) return;
    init_acks_checked++;
    if (phy_tx_data[3] !== 1'b0) bad_init_after = int'(after);
  endfunction

  // Fail on the beat after a header with a wrong init_ack, so that the message can tell which flit it was
  function void report_bad_init_ack(logic [31:0] word);
    string name;
    if (word == 32'd0) name = "an idle or init flit";
    else if (word == resent_word) name = "the first flit of a replay";
    else name = "a data flit";
    fail(test, $sformatf("init flit %0d cycles after ctl_link_init carries init_ack = 1 %s; it is %s",
                         bad_init_after, bad_init_after <= QUIET_CYCLES ? "within the quiet time"
                                                                        : "and no init flit has reached the port since", name));
  endfunction

  // Flit contents

  function automatic logic [31:0] random_hops(logic [3:0] first_direction, int segments, bit longest);
    logic [31:0] hops;
    hops = '0;
    for (int segment = 0; segment < segments; segment++) begin
      logic [3:0] direction;
      logic [3:0] count;
      direction = (segment == 0) ? first_direction : 4'($urandom_range(0, 7));
      count = longest ? 4'd15 : 4'($urandom_range(1, 15));
      if (!longest && $urandom_range(0, 3) == 0) count = 4'd1;
      hops[8 * segment +: 8] = {direction, count};
    end
    return hops;
  endfunction

  function automatic flit_t payload_flit(beat_t header);
    flit_t flit;
    flit[0] = header;
    for (int beat = 1; beat < BEATS_PER_FLIT; beat++) begin
      for (int word = 0; word < 6; word++) flit[beat][32 * word +: 32] = $urandom;
    end
    flit[1][31:0] = 32'(flit_number);
    flit[7][63:0] = '0;
    flit_number++;
    return flit;
  endfunction

  // A flit sent by the partner; some loop back to this port's output
  function automatic flit_t partner_flit(int vc = -1);
    flit_t flit;
    logic [31:0] hops;
    logic [3:0] direction;
    int route;
    route = $urandom_range(0, 99);
    if (route < loop_share) begin
      hops = random_hops(OWN_DIRECTION, $urandom_range(1, 4), 1'b0);
    end else if (route < loop_share + 10) begin
      hops = '0;
    end else if (route < loop_share + 15) begin
      direction = 4'($urandom_range(0, 7));
      if (direction == OWN_DIRECTION) direction = 4'd0;
      hops = random_hops(direction, 4, 1'b1);
    end else begin
      direction = 4'($urandom_range(0, 7));
      if (direction == OWN_DIRECTION) direction = 4'd1;
      hops = random_hops(direction, $urandom_range(1, 4), 1'b0);
    end
    flit = payload_flit(make_header(2'($urandom_range(0, 3)), 1'($urandom), 12'($urandom), 12'($urandom), hops,
                                    {$urandom, 16'($urandom)}));
    if (vc >= 0) flit[0][5:4] = 2'(vc);
    return flit;
  endfunction

  // A flit from another input of the crossbar toward this port
  function automatic flit_t generator_flit();
    logic [31:0] hops;
    hops = random_hops(OWN_DIRECTION, $urandom_range(1, 4), $urandom_range(0, 9) == 0);
    return payload_flit(make_header(2'($urandom_range(0, 3)), 1'($urandom), 12'($urandom), 12'($urandom), hops,
                                    {$urandom, 16'($urandom)}));
  endfunction

  // Keep both sources supplied, or feed the partner a share of its flit slots in percent
  always @(posedge lclk) begin
    if (partner_share > 0) begin
      share_credit += partner_share;
      if (share_credit >= 100 * BEATS_PER_FLIT) begin
        share_credit -= 100 * BEATS_PER_FLIT;
        u_partner.queue_flit(partner_flit());
        partner_made++;
      end
    end
    if (partner_traffic) begin
      while (u_partner.pending_count() < 12 && (partner_limit < 0 || partner_made < partner_limit)) begin
        u_partner.queue_flit(partner_flit());
        partner_made++;
      end
    end
    if (generator_traffic) begin
      while (u_xbar.generated_waiting() < 4 && (generator_limit < 0 || generator_made < generator_limit)) begin
        u_xbar.generate_flit(generator_flit());
        generator_made++;
      end
    end
  end

  // Scoreboard hand-off and port monitors
  always @(posedge lclk) begin
    flit_t flit;
    cycle++;
    while (u_partner.pop_taken(flit)) u_xbar.expect_rx(flit);
    while (u_partner.pop_received(flit)) u_xbar.check_tx(flit);

    // Link starts on either side make held flits discardable
    if (u_partner.endpoint.link_starts != partner_starts_seen) begin
      partner_starts_seen = u_partner.endpoint.link_starts;
      u_xbar.mark_may_lose();
    end
    if (monitoring) begin
      if (ctl_link_init === 1'b1) begin
        link_inits++;
        u_xbar.mark_may_lose();
        u_xbar.new_session();
      end
      if (ctl_traffic === 1'b1) traffic_pulses++;
      if (ctl_event === 1'b1) event_pulses++;

      // Count flits per link session, from one rise of ctl_link_up to the next
      if (ctl_link_up === 1'b1 && !up_before) begin
        up_rises++;
        u_xbar.forget_discarded();
        starts_window = u_xbar.started - starts_at_up;
        delivered_window = u_xbar.delivered - delivered_at_up;
        starts_at_up = u_xbar.started;
        delivered_at_up = u_xbar.delivered;
      end
      up_before = (ctl_link_up === 1'b1);

      // Idle means nothing held and nothing on the crossbar paths
      if (ctl_idle === 1'b1) begin
        check(xb_rx_req === 4'd0 && xb_rx_valid === 1'b0, "ctl_idle is 1 while a flit waits for the crossbar");
        check(!rx_valid_before[0], "ctl_idle is 1 in the cycle after a beat on xb_rx");
        check(!tx_valid_before[1], "ctl_idle is 1 two cycles after a beat on xb_tx");
        if (!idle_before && rx_valid_before[1]) idle_rises_at_bound++;
      end
    end
    idle_before = (ctl_idle === 1'b1);
    tx_valid_before[1] = tx_valid_before[0];
    tx_valid_before[0] = (xb_tx_valid === 1'b1);
    rx_valid_before[1] = rx_valid_before[0];
    rx_valid_before[0] = (xb_rx_valid === 1'b1);

    // Nothing is offered while the link clock domain is in reset
    if (in_link_reset) begin
      check(xb_tx_ready === 1'b0 && xb_rx_req === 4'd0 && xb_rx_valid === 1'b0 && xb_rx_credit_valid === 1'b0
            && csr_ack === 1'b0 && ctl_link_up === 1'b0, "an output is active while lrst_n is low");
    end

    if (cycle > watchdog_cycles) fail(test, $sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
  end

  // Transmit order: markers ahead of init flits, and crossbar flits ahead of a later replay
  always @(posedge lclk) begin
    logic [2:0] kind;
    bit resetting;
    resetting = in_link_reset || lrst_n !== 1'b1;

    // Note the crossbar flits that the port takes
    if (xb_sof_before && ctl_link_up === 1'b1) xb_starts.push_back(cycle - 1);
    xb_sof_before = (xb_tx_valid === 1'b1 && xb_tx_sof === 1'b1);

    // Start over on reset; link start discards the waiting flits and restarts the numbers
    if (resetting) begin
      tx_position = -1;
      xb_starts.delete();
      tx_new_seq = 8'd0;
      unmarked_init_allowed = 1'b0;
    end else if (ctl_link_init === 1'b1) begin
      link_init_cycle = cycle;
      inits_at_link_init = u_partner.inits_on_pins;
      held_init_delay = -1;
      unmarked_init_allowed = 1'b1;
      xb_starts.delete();
      tx_new_seq = 8'd0;
    end

    // Find the first marker, then follow the flit boundaries
    if (!resetting && tx_position < 0) begin
      if (phy_tx_data === marker_beat()) begin
        tx_position = 0;
        tx_marker_before = 1'b1;
        tx_marker_cycle = cycle;
      end
    end else if (!resetting && tx_position == 0) begin
      if (phy_tx_data === marker_beat()) begin
        tx_marker_before = 1'b1;
        tx_marker_cycle = cycle;
      end else begin
        kind = phy_tx_data[2:0];
        tx_header_cycle = cycle;
        if (kind == FLIT_INIT && init_ack_checking) check_init_ack();
        if (kind == FLIT_INIT) begin
          if (tx_marker_before) begin
            init_after_marker++;
          end else if (unmarked_init_allowed && cycle - link_init_cycle >= 1 && cycle - link_init_cycle <= 3) begin
            init_in_pipeline++;
            unmarked_init_allowed = 1'b0;
          end else begin
            fail(test, $sformatf("init flit with no marker before it, %0d cycles after ctl_link_init",
                                 cycle - link_init_cycle));
          end
        end else if (kind == FLIT_DATA && monitoring) begin
          if (phy_tx_data[15:8] == tx_new_seq) begin
            // A new flit leaves ahead of any replay that starts after it came from the crossbar
            tx_new_seq++;
            if (xb_starts.size() == 0) begin
              fail(test, $sformatf("new flit %0d sent with no flit taken from the crossbar", phy_tx_data[15:8]));
            end else begin
              last_new_start = xb_starts.pop_front();
              if (replay_marker_cycle > last_new_start) begin
                fail(test, $sformatf("flit from xb_tx in cycle %0d sent in cycle %0d, after the replay begun in cycle %0d",
                                     last_new_start, cycle, replay_marker_cycle));
              end
            end
          end else if (tx_marker_before && !(last_was_resend && phy_tx_data[15:8] == last_resend_seq + 8'd1)) begin
            replay_marker_cycle = tx_marker_cycle;
            replays_seen++;

            // Count the flits of the port's own input granted to it shortly before the replay
            foreach (u_xbar.own_grant_log[index]) begin
              if (u_xbar.own_grant_log[index] < tx_marker_cycle && u_xbar.own_grant_log[index] >= tx_marker_cycle - 24) begin
                own_granted_ahead++;
              end
            end
            if (replay_lead_least < 0 || tx_marker_cycle - last_new_start < replay_lead_least) begin
              replay_lead_least = tx_marker_cycle - last_new_start;
            end
          end
        end
        last_was_resend = kind == FLIT_DATA && phy_tx_data[15:8] != tx_new_seq - 8'd1;
        last_resend_seq = phy_tx_data[15:8];
        tx_marker_before = 1'b0;
        tx_position = 1;
      end
    end else if (!resetting) begin
      if (tx_position == 1 && held_word_due) begin
        held_init_word = phy_tx_data[31:0];
        held_word_due = 1'b0;
      end
      if (tx_position == 1 && bad_init_after >= 0) report_bad_init_ack(phy_tx_data[31:0]);
      tx_position = (tx_position + 1) % BEATS_PER_FLIT;
    end
  end

  // Register access

  // Inputs change a little after the edge, as from a flip-flop; outputs are read at the edge
  task automatic csr_access(bit write, logic [5:0] address, logic [31:0] value, output logic [31:0] data);
    @(posedge lclk);
    #(DRIVE_DELAY);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = value;
    @(posedge lclk);
    check(csr_ack !== 1'b1, "csr_ack in the cycle of the request");
    #(DRIVE_DELAY);
    csr_req = 1'b0;
    csr_we = 1'b0;
    for (int wait_cycle = 1; wait_cycle <= 8; wait_cycle++) begin
      @(posedge lclk);
      if (csr_ack === 1'b1) begin
        data = csr_rdata;
        return;
      end
    end
    fail(test, $sformatf("no csr_ack within 8 cycles for word %0d", address));
  endtask

  task automatic csr_read(logic [5:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'd0, data);
  endtask

  task automatic csr_write(logic [5:0] address, logic [31:0] value);
    logic [31:0] ignored;
    csr_access(1'b1, address, value, ignored);
  endtask

  task automatic expect_register(logic [5:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    csr_read(address, data);
    check(data === value, $sformatf("%s reads %08h, expected %08h", what, data, value));
  endtask

  // Sequences

  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!(ctl_link_up === 1'b1 && u_partner.link_up())) begin
      @(posedge lclk);
      waited++;
      if (waited > limit) fail(test, $sformatf("link not up after %0d cycles", limit));
    end
    note("link up");
  endtask

  task automatic wait_link_down(int limit);
    int waited;
    waited = 0;
    while (ctl_link_up !== 1'b0) begin
      @(posedge lclk);
      waited++;
      if (waited > limit) fail(test, $sformatf("link still up %0d cycles after a restart", limit));
    end
  endtask

  task automatic reset_port();
    lrst_n = 1'b0;
    rx_rst_n = 1'b0;
    wait_cycles(20);
    @(posedge rxclk);
    #(DRIVE_DELAY) rx_rst_n = 1'b1;
    @(posedge lclk);
    #(DRIVE_DELAY) lrst_n = 1'b1;
    u_partner.far_end_released();
    wait_cycles(3);
    monitoring = 1'b1;
    u_xbar.checking = 1'b1;
    u_xbar.grants_on = 1'b1;
    u_xbar.generator_on = 1'b1;
  endtask

  function void start_traffic(int partner_count, int generator_count);
    partner_limit = (partner_count < 0) ? -1 : partner_made + partner_count;
    generator_limit = (generator_count < 0) ? -1 : generator_made + generator_count;
    partner_traffic = 1'b1;
    generator_traffic = 1'b1;
  endfunction

  function void stop_traffic();
    partner_limit = partner_made;
    generator_limit = generator_made;
  endfunction

  // Wait until every flit has arrived and been acknowledged
  task automatic drain(int limit);
    int waited;
    int quiet_cycles;
    stop_traffic();
    waited = 0;
    quiet_cycles = 0;
    while (quiet_cycles < 64) begin
      @(posedge lclk);
      waited++;
      if (u_partner.pending_count() == 0 && u_partner.held_count() == 0 && u_partner.buffered_count() == 0
          && u_xbar.quiet() && u_xbar.rx_waiting() == 0 && u_partner.endpoint.far_slots.all_free()
          && u_xbar.credits.all_free() && ctl_idle === 1'b1) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
      if (waited > limit) begin
        fail(test, $sformatf("not drained after %0d cycles: partner pending %0d held %0d buffered %0d, slots at the port %s, crossbar quiet %b, rx waiting %0d, output %s, idle %b",
                             limit, u_partner.pending_count(), u_partner.held_count(), u_partner.buffered_count(),
                             u_partner.endpoint.far_slots.show(), u_xbar.quiet(), u_xbar.rx_waiting(), u_xbar.credits.show(),
                             ctl_idle));
      end
    end
    note("drained");
  endtask

  // Counters, sequence numbers and credit totals agree with what the bench saw
  task automatic check_registers();
    logic [31:0] data;
    logic [7:0] next_seq;
    next_seq = 8'(u_xbar.session_started);
    if (crc_errors_exact) expect_register(REG_CRC_ERRORS, 32'(expected_crc_errors), "CRC_ERRORS");
    expect_register(REG_LOST, 32'(expected_lost), "LOST");
    if (replays_exact) expect_register(REG_REPLAYS, 32'(u_partner.endpoint.replay_requests), "REPLAYS");
    expect_register(REG_SEQ, {8'd0, 8'(u_partner.endpoint.session_new), next_seq - 8'd1, next_seq}, "SEQ");
    if (registers_exact) begin
      expect_register(REG_TX_FLITS, 32'(u_xbar.started), "TX_FLITS");
      expect_register(REG_RX_FLITS, 32'(u_partner.endpoint.new_flits), "RX_FLITS");
    end
    if (!credit_totals_exact) return;
    csr_read(REG_CREDIT_TOTALS, data);
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      check(data[8 * vc +: 8] == 8'(u_xbar.grants_per_vc[vc]),
            $sformatf("CREDIT_TOTALS VC %0d is %0d, %0d flits were read", vc, data[8 * vc +: 8], u_xbar.grants_per_vc[vc]));
      check(u_partner.endpoint.far_totals[vc] == 8'(u_xbar.grants_per_vc[vc]),
            $sformatf("credit total VC %0d sent on the link is %0d, %0d flits were read", vc,
                      u_partner.endpoint.far_totals[vc], u_xbar.grants_per_vc[vc]));
      check(8'(u_xbar.returned_per_vc[vc]) == u_partner.endpoint.freed[vc],
            $sformatf("xb_rx_credit returned %0d on VC %0d, the partner freed %0d", u_xbar.returned_per_vc[vc], vc,
                      u_partner.endpoint.freed[vc]));
    end
  endtask

  // Read STATUS a number of times and collect the bits seen
  task automatic poll_status(int reads, int spacing, output logic [31:0] seen_set, output logic [31:0] seen_clear);
    logic [31:0] data;
    seen_set = '0;
    seen_clear = '0;
    repeat (reads) begin
      csr_read(REG_STATUS, data);
      seen_set |= data;
      seen_clear |= ~data;
      wait_cycles(spacing);
    end
  endtask

  task automatic finish_run(int drain_limit);
    drain(drain_limit);
    u_partner.final_check();
    u_xbar.final_check();
    check_registers();
    note($sformatf("ack loops checked %0d, skipped %0d, longest %.2f cycles", u_partner.loops_checked,
                   u_partner.loops_skipped, u_partner.max_ack_loop()));
    note($sformatf("flits to the port %0d, from the port %0d, discarded %0d and %0d", u_xbar.delivered,
                   u_xbar.arrived, u_xbar.lost_rx, u_xbar.lost_tx));
    check(u_partner.loops_checked > 0, "no ack loop was measured");
    note($sformatf("init flits: %0d behind a marker, %0d already in the transmitter at link start", init_after_marker,
                   init_in_pipeline));
    if (replays_seen > 0) begin
      note($sformatf("replays: %0d seen, the closest %0d cycles behind a crossbar flit that left ahead of it", replays_seen,
                     replay_lead_least));
      note($sformatf("flits of the port's own input granted to its output within 24 cycles before a replay: %0d",
                     own_granted_ahead));
    end
    note($sformatf("ctl_idle rose %0d times two cycles after a beat on xb_rx", idle_rises_at_bound));
  endtask

  // Runs

  task automatic run_workload();
    longint first_cycle;
    int first_sent;
    int first_received;
    int sent;
    int received;
    int figure;
    note("workload: traffic both ways at line rate on every VC");
    u_partner.set_am_interval(255);
    u_partner.set_lane_skew(0, 0);
    u_partner.set_lane_skew(1, 1);
    u_partner.set_lane_skew(2, 2);
    u_partner.set_lane_skew(3, 3);
    reset_port();
    wait_link_up(3000);
    start_traffic(-1, -1);
    wait_cycles(1500);
    first_cycle = cycle;
    first_sent = u_partner.endpoint.accepted_count;
    first_received = int'(u_partner.data_beats_on_pins);
    for (int step = 0; step < 5; step++) begin
      wait_cycles(2000);
      note($sformatf("%0d flits to the port, %0d from it", u_xbar.delivered, u_xbar.arrived));
    end
    sent = (u_partner.endpoint.accepted_count - first_sent) * BEATS_PER_FLIT;
    received = int'(u_partner.data_beats_on_pins) - first_received;
    figure = ((sent < received) ? sent : received) * 1000 / int'(cycle - first_cycle);
    note($sformatf("data beats per 1000 cycles: %0d sent, %0d received",
                   sent * 1000 / int'(cycle - first_cycle), received * 1000 / int'(cycle - first_cycle)));
    $display("FIGURE link_beats_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", cycle - first_cycle);
    check(figure >= 990, $sformatf("line rate is %0d beats per 1000 cycles, under 990", figure));
    finish_run(4000);
  endtask

  // Wait until every flit from the generator has arrived and its ack has come back
  task automatic wait_output_settled(int limit);
    int waited;
    waited = 0;
    while (!(u_xbar.output_quiet() && (generator_limit < 0 || generator_made >= generator_limit))) begin
      @(posedge lclk);
      waited++;
      if (waited > limit) fail(test, "flits from the crossbar did not arrive");
    end
    wait_cycles(100);
  endtask

  // Have the partner send, while up, an init flit with init_ack = 1 as its link start sent them
  task automatic send_stale_init(output logic [7:0] expected_seq);
    flit_t flit;
    int waited;
    bit sent;
    sent = 1'b0;
    waited = 0;
    while (!sent) begin
      // Wait for a flit boundary with a nonzero next seq
      do begin
        @(negedge rxclk);
        waited++;
        if (waited > 2000) fail(test, "the partner never sent the stale init flit");
      end while (!(u_partner.endpoint.beat_index == BEATS_PER_FLIT && u_partner.endpoint.up
                   && !u_partner.endpoint.replaying && u_partner.endpoint.next_seq != 8'd0));

      // Build the next flit as in link start; a marker may go first
      expected_seq = u_partner.endpoint.next_seq;
      u_partner.endpoint.up = 1'b0;
      do @(negedge rxclk); while (u_partner.endpoint.beat_index != 1);
      u_partner.endpoint.up = 1'b1;
      sent = u_partner.endpoint.current_info.kind == FLIT_INIT;
    end

    // Give it the ack and credits of link start, and keep the partner's present replay toggle. Its header has
    // already gone into the partner's line history, so it is rewritten there as well.
    flit = u_partner.endpoint.current;
    flit[0] = set_link_fields(flit[0], FLIT_INIT, 1'b1, header_replay_req(flit[0]), 8'd0, 8'd255, 32'd0);
    flit = seal_flit(flit);
    u_partner.endpoint.current = flit;
    u_partner.produced_beats[(u_partner.produced - 1) % $size(u_partner.produced_beats)] = flit[0];
  endtask

  task automatic run_crc_one();
    logic [31:0] seen_set;
    logic [31:0] seen_clear;
    int requests;
    int replays;
    int beats [4];
    note("crc_one: bad CRCs with one flit held, ack loops checked through each replay, a stale init flit");
    u_partner.set_drain_period(11);
    u_partner.set_lane_skew(0, 1);
    u_partner.set_lane_skew(2, 3);
    u_partner.set_lane_skew(3, 2);
    loop_share = 0;
    reset_port();
    wait_link_up(3000);
    start_traffic(-1, 0);
    wait_cycles(600);

    // Corrupt the only flit the port holds on its way to the partner
    beats = '{0, 3, 5, 7};
    foreach (beats[round]) begin
      wait_output_settled(3000);
      requests = u_partner.endpoint.replay_requests;
      u_partner.corrupt_received_data_flit(beats[round]);
      generator_limit = generator_made + 1;
      wait_output_settled(3000);
      check(u_partner.endpoint.replay_requests == requests + 1,
            $sformatf("partner asked %0d times for one lost flit", u_partner.endpoint.replay_requests - requests));
      note($sformatf("one flit held, beat %0d corrupted, resent", beats[round]));
    end

    // Corrupt flits toward the port while it keeps sending
    beats = '{0, 2, 4, 6};
    foreach (beats[round]) begin
      replays = u_partner.endpoint.replays;
      u_partner.corrupt_next_data_flit(beats[round]);
      expected_crc_errors++;
      poll_status(30, 2, seen_set, seen_clear);
      check(seen_set[STATUS_WAITING], "STATUS never showed the port waiting for a replay");
      check(!seen_set[STATUS_HUNTING] && !seen_clear[STATUS_LOCKED], "one bad flit made the receiver hunt");
      wait_cycles(300);
      check(u_partner.endpoint.replays == replays + 1,
            $sformatf("port asked for %0d replays after one CRC error", u_partner.endpoint.replays - replays));
      note($sformatf("flit toward the port corrupted at beat %0d, one replay", beats[round]));
    end
    // A reserved type with a good CRC counts as a bad flit
    replays = u_partner.endpoint.replays;
    u_partner.send_reserved_type(3'd5);
    expected_crc_errors++;
    wait_cycles(300);
    check(u_partner.endpoint.replays == replays + 1, "a flit of reserved type did not cost exactly one replay");
    note("flit of reserved type 5 toward the port, one replay");

    // A late init flit of the partner's link start, with init_ack = 1 and seq 0 != E, is ignored while up
    begin
      int inits;
      bit toggle;
      logic [7:0] expected_seq;
      replays = u_partner.endpoint.replays;
      requests = u_partner.endpoint.replay_requests;
      inits = link_inits;
      toggle = u_partner.endpoint.toggle_seen;
      send_stale_init(expected_seq);
      note($sformatf("stale init flit with init_ack = 1 toward the port, which expects seq %0d", expected_seq));
      poll_status(30, 2, seen_set, seen_clear);
      check(!seen_set[STATUS_WAITING], "a stale init flit made the port wait for a replay");
      check(!seen_clear[STATUS_UP] && ctl_link_up === 1'b1 && link_inits == inits, "a stale init flit took the link down");
      wait_cycles(100);
      check(u_partner.endpoint.toggle_seen == toggle, "a stale init flit made the port request a replay");
      check(u_partner.endpoint.replays == replays, "a stale init flit cost a replay");
      check(u_partner.endpoint.replay_requests == requests, "a flit was lost after a stale init flit");
      expect_register(REG_CRC_ERRORS, 32'(expected_crc_errors), "CRC_ERRORS after a stale init flit");
      expect_register(REG_LOST, 32'd0, "LOST after a stale init flit");
      note("stale init flit ignored: no replay request, no error, link still up");
    end

    // Three bad flits in a row keep the lock; the fourth makes the receiver hunt
    replays = u_partner.endpoint.replays;
    u_partner.corrupt_next_flits(BAD_FLITS_TO_HUNT - 1);
    expected_crc_errors += BAD_FLITS_TO_HUNT - 1;
    poll_status(40, 2, seen_set, seen_clear);
    check(!seen_set[STATUS_HUNTING] && !seen_clear[STATUS_LOCKED], "three bad flits in a row made the receiver hunt");
    wait_cycles(200);
    check(u_partner.endpoint.replays == replays + 1, "three bad flits in a row did not cost exactly one replay");
    note("three bad flits in a row, lock kept, one replay");

    replays = u_partner.endpoint.replays;
    u_partner.corrupt_next_flits(BAD_FLITS_TO_HUNT);
    expected_crc_errors += BAD_FLITS_TO_HUNT;
    poll_status(40, 2, seen_set, seen_clear);
    check(seen_set[STATUS_HUNTING] || seen_clear[STATUS_LOCKED], "four bad flits in a row did not make the receiver hunt");
    wait_cycles(300);
    poll_status(1, 0, seen_set, seen_clear);
    check(seen_set[STATUS_LOCKED] && !seen_set[STATUS_HUNTING], "receiver did not relock after four bad flits");
    check(u_partner.endpoint.replays == replays + 1, "four bad flits in a row did not cost exactly one replay");
    note("four bad flits in a row, receiver hunted and relocked on the replay's marker");

    // A lost replay: the request is repeated 256 cycles after the first
    begin
      longint first_replay;
      longint second_replay;
      int waited;
      replays = u_partner.endpoint.replays;
      u_partner.corrupt_next_data_flit(2);
      expected_crc_errors++;
      waited = 0;
      while (u_partner.endpoint.replays == replays) begin
        @(posedge lclk);
        waited++;
        check(waited < 300, "partner never replayed after a bad flit");
      end
      first_replay = cycle;
      u_partner.corrupt_next_data_flit(3);
      expected_crc_errors++;
      waited = 0;
      while (u_partner.endpoint.replays == replays + 1) begin
        @(posedge lclk);
        waited++;
        check(waited < 600, "the port never asked again after its replay was lost");
      end
      second_replay = cycle;
      note($sformatf("first flit of the replay corrupted too; asked again after %0d cycles",
                     second_replay - first_replay));
      check(second_replay - first_replay >= RETOGGLE_CYCLES - 24 && second_replay - first_replay <= RETOGGLE_CYCLES + 24,
            $sformatf("repeated replay request came %0d cycles after the first, not about %0d", second_replay - first_replay,
                      RETOGGLE_CYCLES));
      wait_cycles(400);
      check(u_partner.endpoint.replays == replays + 2, "a lost replay did not cost exactly two replays");
    end

    generator_limit = generator_made + 200;
    wait_cycles(1500);
    check(event_pulses == expected_crc_errors + link_inits,
          $sformatf("ctl_event pulsed %0d times for %0d CRC errors and %0d link starts", event_pulses,
                    expected_crc_errors, link_inits));
    finish_run(4000);
  endtask

  task automatic run_crc_full();
    logic [31:0] data;
    int held;
    int waited;
    bit seen;
    note("crc_full: the port holds all the flits that credits allow, then resends them while traffic comes in");
    u_partner.set_lane_skew(0, 2);
    u_partner.set_lane_skew(1, 3);
    u_partner.set_lane_skew(3, 1);
    reset_port();
    wait_link_up(3000);
    start_traffic(-1, -1);
    wait_cycles(1000);

    // A burst of errors toward the partner stops its acks. Credits bound the flits held, because a slot at the
    // partner is freed no earlier than its flit is acknowledged: 16 at most, fewer when a VC has none in flight.
    u_partner.corrupt_received_beats(500);
    seen = 1'b0;
    waited = 0;
    while (!seen) begin
      csr_read(REG_SEQ, data);
      held = 8'(data[7:0] - data[15:8] - 8'd1);
      seen = held >= POOL_SIZE && held == u_xbar.credits.in_use();
      waited++;
      check(waited < 500, "the port never held as many flits as the credits allow");
    end
    note($sformatf("the port holds %0d flits, all that the credits allow", held));

    seen = 1'b0;
    waited = 0;
    while (!seen) begin
      csr_read(REG_STATUS, data);
      seen = data[STATUS_REPLAYING];
      waited++;
      check(waited < 500, "STATUS never showed a replay after 16 flits were held");
    end
    note("replay of the held flits running; a bad CRC toward the port during it");
    u_partner.corrupt_next_data_flit(2);
    expected_crc_errors++;

    // Once the partner has its next flit, ask again in the middle of the replay
    waited = 0;
    while (u_partner.endpoint.waiting) begin
      @(posedge lclk);
      waited++;
      check(waited < 2000, "partner still waiting for the replay");
    end
    u_partner.corrupt_received_data_flit(4);
    note("new request during the replay");
    wait_cycles(2000);
    check(u_partner.endpoint.replays == 1, $sformatf("port asked for %0d replays after one CRC error",
                                                     u_partner.endpoint.replays));
    drain(4000);

    // Acks lost while the crossbar sends without credits: 32 flits are taken one slot apart, then no more
    note("crossbar sends without credits while the partner hears nothing: the port fills its replay buffer");
    u_xbar.ignore_credits = 1'b1;
    u_partner.set_deaf(1'b1);
    wait_cycles(64);
    start_traffic(0, -1);
    begin
      longint first_start;
      longint last_start;
      int starts;
      starts = 0;
      first_start = 0;
      last_start = 0;
      waited = 0;
      while (starts < MAX_HELD) begin
        @(posedge lclk);
        if (xb_tx_valid === 1'b1 && xb_tx_sof === 1'b1) begin
          if (starts == 0) first_start = cycle;
          last_start = cycle;
          starts++;
        end
        waited++;
        check(waited < 2000, $sformatf("only %0d flits came from the crossbar", starts));
      end
      note($sformatf("%0d flits taken in %0d cycles", starts, last_start - first_start));
      check(last_start - first_start <= (MAX_HELD - 1) * BEATS_PER_FLIT + 1,
            $sformatf("%0d flits took %0d cycles, more than a flit slot each and one marker", MAX_HELD,
                      last_start - first_start));
      wait_cycles(2 * BEATS_PER_FLIT);
      repeat (300) begin
        @(posedge lclk);
        check(xb_tx_ready === 1'b0, "xb_tx_ready is 1 while 32 flits are held");
        check(!(xb_tx_valid === 1'b1 && xb_tx_sof === 1'b1), "a flit came from the crossbar while 32 were held");
      end
      csr_read(REG_SEQ, data);
      held = 8'(data[7:0] - data[15:8] - 8'd1);
      check(held == MAX_HELD, $sformatf("SEQ shows %0d flits held, expected %0d", held, MAX_HELD));
      note($sformatf("the port holds %0d flits and keeps xb_tx_ready low", held));
    end

    // The partner hears the port again and asks for all 32
    u_partner.set_deaf(1'b0);
    stop_traffic();
    wait_output_settled(6000);
    check(u_xbar.unowed.sum() == 0, "slots of flits sent without credits did not all come back");
    u_xbar.ignore_credits = 1'b0;
    note($sformatf("all %0d flits from the crossbar reached the partner", u_xbar.arrived));
    finish_run(4000);
  endtask

  task automatic run_ppm(real ppm);
    logic [31:0] seen_set;
    logic [31:0] seen_clear;
    longint first_cycle;
    int errors_before;
    int requests_before;
    longint first_edges;
    real first_time;
    real measured;
    note($sformatf("ppm: recovered clock %.0f ppm, markers every 255 flits, phase sweeping", ppm));
    u_partner.set_am_interval(255);
    u_partner.set_lane_skew(0, (ppm > 0.0) ? 3 : 0);
    u_partner.set_lane_skew(1, 1);
    u_partner.set_lane_skew(2, (ppm > 0.0) ? 0 : 3);
    u_partner.set_lane_skew(3, 2);
    reset_port();
    wait_link_up(4000);
    errors_before = u_partner.endpoint.crc_errors;
    requests_before = u_partner.endpoint.replay_requests;
    start_traffic(-1, -1);
    first_cycle = cycle;
    first_edges = u_partner.produced;
    first_time = u_partner.last_rx_edge;
    for (int step = 0; step < 5; step++) begin
      wait_cycles(2400);
      poll_status(1, 0, seen_set, seen_clear);
      check(seen_set[STATUS_LOCKED] && !seen_set[STATUS_HUNTING], "receiver lost its lock");
      note($sformatf("%0d flits to the port, %0d from it, %.2f beats of slip", u_xbar.delivered, u_xbar.arrived,
                     real'(cycle - first_cycle) * (ppm < 0.0 ? -ppm : ppm) * 1.0e-6));
    end
    measured = (period_ns * real'(u_partner.produced - first_edges) / (u_partner.last_rx_edge - first_time) - 1.0) * 1.0e6;
    note($sformatf("recovered clock measured at %.1f ppm", measured));
    check(measured > ppm - 5.0 && measured < ppm + 5.0, "recovered clock is not at the offset asked for");
    check(u_partner.endpoint.replays == 0, "the port asked for a replay");
    check(u_partner.endpoint.replay_requests == requests_before && u_partner.endpoint.crc_errors == errors_before,
          "the partner saw an error");
    finish_run(4000);
  endtask

  task automatic run_marker_errors();
    int replays;
    flit_t flit;
    note("marker_errors: flipped bits in markers and payload beats equal to a marker");
    u_partner.set_am_interval(8);
    u_partner.set_lane_skew(0, 1);
    u_partner.set_lane_skew(1, 2);
    u_partner.set_lane_skew(3, 3);
    reset_port();
    wait_link_up(3000);
    start_traffic(-1, -1);
    wait_cycles(500);

    // One bit wrong in one lane of a marker
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      replays = u_partner.endpoint.replays;
      u_partner.flip_marker_bit(lane, 5 + 11 * lane);
      wait_cycles(250);
      check(u_partner.marker_flip_lane < 0, "no marker was sent to carry the bit error");
      check(u_partner.endpoint.replays - replays <= 1, "more than one replay for a marker bit error");
      note($sformatf("marker bit flipped in lane %0d: %0d replays", lane, u_partner.endpoint.replays - replays));
    end

    // A whole lane wrong: the other three still make the marker
    for (int lane = 1; lane < LANE_COUNT; lane += 2) begin
      replays = u_partner.endpoint.replays;
      u_partner.spoil_marker_lane(lane);
      wait_cycles(250);
      check(u_partner.marker_spoil_lane < 0, "no marker was sent to carry the broken lane");
      check(u_partner.endpoint.replays - replays <= 1, "more than one replay for a broken marker lane");
      note($sformatf("marker lane %0d broken: %0d replays", lane, u_partner.endpoint.replays - replays));
    end

    // Payload beats equal to a marker, both ways
    replays = u_partner.endpoint.replays;
    for (int beat = 1; beat < BEATS_PER_FLIT - 1; beat++) begin
      u_partner.queue_marker_payload(partner_flit(), beat);
    end
    for (int beat = 2; beat < BEATS_PER_FLIT - 1; beat += 2) begin
      flit = generator_flit();
      flit[beat] = marker_beat();
      u_xbar.generate_flit(flit);
    end
    wait_cycles(800);
    check(u_partner.endpoint.replays - replays <= 1, "more than one replay for payload beats equal to a marker");
    check(u_partner.endpoint.replay_requests == 0, "partner lost a flit with a payload beat equal to a marker");
    note($sformatf("payload beats equal to a marker: %0d replays", u_partner.endpoint.replays - replays));
    finish_run(4000);
  endtask

  // Which beat of the flit on xb_tx each replay request met
  task automatic check_request_positions();
    bit seen [BEATS_PER_FLIT];
    int covered;
    int granted_ahead;
    covered = 0;
    granted_ahead = 0;
    foreach (seen[position]) seen[position] = 1'b0;
    foreach (u_partner.toggle_cycles[index]) begin
      longint toggle_cycle;
      longint last_start;
      toggle_cycle = u_partner.toggle_cycles[index];
      last_start = -1;
      foreach (u_xbar.start_log[entry]) begin
        if (u_xbar.start_log[entry] <= toggle_cycle) last_start = u_xbar.start_log[entry];
      end
      if (last_start >= 0 && toggle_cycle - last_start < BEATS_PER_FLIT) seen[toggle_cycle - last_start] = 1'b1;
      foreach (u_xbar.grant_log[entry]) begin
        if (u_xbar.grant_log[entry] <= toggle_cycle && u_xbar.grant_log[entry] + 6 > toggle_cycle) granted_ahead++;
      end
    end
    foreach (seen[position]) covered += seen[position];
    note($sformatf("replay requests met %0d of 8 beat positions, %0d with the next flit already granted", covered,
                   granted_ahead));
    check(covered == BEATS_PER_FLIT, "replay requests did not meet every beat position");
    check(granted_ahead > 0, "no replay request met a flit already granted");
  endtask

  task automatic run_busy();
    int round;
    note("busy: 20,000 beats back to back into xb_tx, a marker after every flit, replay requests throughout");
    u_partner.set_am_interval(2);
    u_partner.set_lane_skew(1, 2);
    loop_share = 0;
    reset_port();
    csr_write(REG_CONFIG, 32'd1);
    u_partner.set_dut_am_interval(1);
    wait_link_up(3000);
    start_traffic(-1, 2500);
    round = 0;
    while (generator_made < generator_limit || u_xbar.tx_expected.size() > 0) begin
      wait_cycles(150 + (round * 37) % 110);
      u_partner.corrupt_received_data_flit(round % BEATS_PER_FLIT);
      round++;
      if (round % 40 == 0) note($sformatf("%0d flits from the crossbar reached the partner, %0d replays", u_xbar.arrived,
                                          u_partner.endpoint.replay_requests));
    end
    check(u_xbar.arrived == 2500, $sformatf("%0d of 2500 flits arrived", u_xbar.arrived));
    check_request_positions();
    finish_run(4000);
  endtask

  task automatic run_reset_rx();
    logic [31:0] seen_set;
    logic [31:0] seen_clear;
    bit hunting_seen;
    int inits;
    note("reset_rx: rx_rst_n alone in mid-traffic, three times, with the VC buffers full");
    u_partner.set_am_interval(8);
    u_xbar.sink_period = 20;
    reset_port();
    wait_link_up(3000);
    start_traffic(-1, -1);
    inits = link_inits;
    hunting_seen = 1'b0;
    crc_errors_exact = 1'b0;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(600 + 170 * round);
      #(period_ns * (0.13 + 0.29 * round));
      rx_rst_n = 1'b0;
      repeat (12) @(posedge rxclk);

      // Release with a marker or a mid-flit beat in the first cycle after the reset
      if (round == 0) begin
        u_partner.insert_marker();
        @(posedge u_partner.marker_on_pins);
      end else begin
        @(posedge rxclk);
      end
      #(DRIVE_DELAY);
      rx_rst_n = 1'b1;
      if (u_partner.marker_on_pins) note("rx_rst_n released with a marker on the pins");
      else note("rx_rst_n released with a flit beat on the pins");
      poll_status(12, 3, seen_set, seen_clear);
      hunting_seen |= seen_set[STATUS_HUNTING] | seen_clear[STATUS_LOCKED];
    end
    wait_cycles(1000);
    check(hunting_seen, "STATUS never showed the receiver hunting after rx_rst_n");
    check(link_inits == inits, "rx_rst_n started the link again");
    check(ctl_link_up === 1'b1, "link went down");
    check(u_partner.endpoint.replays >= 3, $sformatf("only %0d replays after three receive resets",
                                                    u_partner.endpoint.replays));
    finish_run(4000);
  endtask

  task automatic run_reset_link();
    logic [31:0] data;
    int rises;
    int lost_now;
    note("reset_link: lrst_n alone in mid-traffic, then the partner restarts while up");
    u_partner.set_am_interval(8);
    reset_port();
    wait_link_up(3000);
    start_traffic(-1, -1);
    wait_cycles(1200);

    // Link clock reset alone; the crossbar and allocator reset with it
    u_partner.far_end_reset();
    #(period_ns * 0.41);
    lrst_n = 1'b0;
    u_xbar.checking = 1'b0;
    u_xbar.reset_model();
    note("lrst_n asserted");
    wait_cycles(2);
    in_link_reset = 1'b1;
    wait_cycles(25);
    @(posedge lclk);
    #(DRIVE_DELAY);
    lrst_n = 1'b1;
    in_link_reset = 1'b0;
    u_partner.far_end_released();
    u_xbar.checking = 1'b1;

    // Register access in the first cycle after the two-stage synchronizer has released the reset
    @(posedge lclk);
    csr_read(REG_STATUS, data);
    check(data[STATUS_UP] == 1'b0, "link up straight after lrst_n");
    expect_register(REG_LOST, 32'd0, "LOST after lrst_n");
    note("register access right after the release answered");
    wait_link_up(5000);
    wait_cycles(1500);

    // The partner restarts; what the port held is discarded and counted
    rises = up_rises;
    u_partner.restart();
    note("partner restarted");
    while (up_rises == rises) wait_cycles(1);
    lost_now = starts_window - u_partner.restart_header_acked + u_partner.restart_sent - delivered_window;
    expected_lost += lost_now;
    note($sformatf("link up again, %0d flits discarded by the port", lost_now));
    wait_cycles(1500);
    registers_exact = 1'b0;
    replays_exact = 1'b0;
    credit_totals_exact = 1'b0;
    finish_run(4000);
  endtask

  task automatic pulse_restart();
    @(posedge lclk);
    #(DRIVE_DELAY);
    ctl_restart = 1'b1;
    @(posedge lclk);
    #(DRIVE_DELAY);
    ctl_restart = 1'b0;
  endtask

  // Take 15 of the 16 VC slots, every VC's reserved slot among them, with the crossbar granting nothing
  task automatic fill_vc_slots_but_last();
    u_xbar.grants_on = 1'b0;
    for (int index = 0; index < SLOTS_PER_LINK - 2; index++) u_partner.queue_flit(partner_flit(index % VC_COUNT));
    while (u_partner.pending_count() != 0 || u_partner.held_count() != 0) wait_cycles(1);
    u_partner.queue_flit(partner_flit(2));
    while (u_partner.pending_count() != 0) wait_cycles(1);
  endtask

  // Before the 15th flit's ack is back, the partner resends it, as after a replay request that crossed the ack, and
  // sends the 16th straight behind the copy. Straight behind the 15th, the copy reaches the port in the cycle the 15th
  // is judged; otherwise it goes out one flit slot later. The copy is out of sequence and must not take the last free
  // slot, so the 16th is accepted on its first arrival and acknowledged within the ack loop.
  task automatic check_resend_ahead_of_last_slot(bit straight_behind);
    logic [7:0] last_seq;
    real first_arrival;
    real loop;
    int sent_before;
    int waited;
    string copy_place;
    last_seq = u_partner.endpoint.next_seq;
    if (straight_behind) copy_place = "straight behind the 15th";
    else copy_place = "one flit slot after the 15th";

    // Wait for the 15th flit at phy_rx_data
    if (!straight_behind) begin
      waited = 0;
      while (u_partner.sent_times[8'(last_seq - 8'd1)].size() == 0) begin
        @(negedge lclk);
        waited++;
        if (waited > 200) fail(test, "the 15th flit never reached the port");
      end
      check(u_partner.endpoint.held_count() == 1, "the 15th flit was acknowledged before it could be resent");
    end

    // Resend it, then send the 16th
    sent_before = u_partner.endpoint.data_sent;
    u_partner.endpoint.replay_wanted = 1'b1;
    u_partner.queue_flit(partner_flit(3));
    waited = 0;
    while (u_partner.sent_times[last_seq].size() == 0) begin
      @(negedge lclk);
      waited++;
      if (waited > 200) fail(test, "the 16th flit never reached the port");
    end
    first_arrival = u_partner.sent_times[last_seq][0];
    check(u_partner.endpoint.data_sent - sent_before >= 2, "the partner did not resend the 15th flit");

    // Time the header that acknowledges the 16th from its first arrival
    waited = 0;
    while (u_partner.endpoint.acked != last_seq) begin
      @(negedge lclk);
      waited++;
      if (waited > 1000) fail(test, $sformatf("seq %0d was never acknowledged", last_seq));
    end
    loop = (u_partner.header_time - first_arrival) / period_ns;
    note($sformatf("a resent flit came %s, ahead of the 16th, which was acknowledged %.2f cycles after its first arrival",
                   copy_place, loop));
    check(loop <= u_partner.loop_limit + 0.002,
          $sformatf("the 16th flit, in sequence and with a credit, was not accepted on arrival: acknowledged %.2f cycles later",
                    loop));
  endtask

  task automatic run_registers_and_stop();
    logic [31:0] data;
    logic [31:0] seen_set;
    logic [31:0] seen_clear;
    int pulses;
    int inits;
    int events;
    bit busy_seen;
    note("registers_and_stop: port registers, the stop and gate sequence, restarts");
    u_partner.set_am_interval(8);
    reset_port();

    // Register access rules
    expect_register(REG_CONFIG, 32'd255, "CONFIG after reset");
    csr_write(REG_CONFIG, 32'd0);
    expect_register(REG_CONFIG, 32'd1, "CONFIG written with 0");
    csr_write(REG_CONFIG, 32'h0000_0123);
    expect_register(REG_CONFIG, 32'h0000_0023, "CONFIG written with 0x123");
    csr_write(REG_CONFIG, 32'd255);
    expect_register(REG_CONFIG, 32'd255, "CONFIG");
    csr_write(6'd9, 32'hFFFF_FFFF);
    expect_register(6'd9, 32'd0, "word 9");
    expect_register(6'd63, 32'd0, "word 63");
    csr_write(REG_CRC_ERRORS, 32'd5);
    csr_write(REG_LOST, 32'd7);
    expect_register(REG_CRC_ERRORS, 32'd0, "CRC_ERRORS after a write");
    expect_register(REG_LOST, 32'd0, "LOST after a write");
    wait_link_up(3000);
    expect_register(REG_SEQ, 32'h0000_FF00, "SEQ after link start");
    poll_status(4, 10, seen_set, seen_clear);
    check(seen_set[STATUS_LOCKED] && seen_set[STATUS_UP] && seen_set[STATUS_IDLE] && !seen_set[STATUS_HUNTING]
          && !seen_set[STATUS_REPLAYING] && !seen_set[STATUS_WAITING], $sformatf("STATUS reads %02h on an idle link", seen_set[5:0]));
    check(ctl_idle === 1'b1, "ctl_idle is 0 on an idle link");
    pulses = traffic_pulses;
    wait_cycles(200);
    check(traffic_pulses == pulses, "ctl_traffic pulses on an idle link");

    // Traffic: idle falls, counters follow
    start_traffic(300, 300);
    busy_seen = 1'b0;
    repeat (40) begin
      csr_read(REG_STATUS, data);
      busy_seen |= !data[STATUS_IDLE] && ctl_idle === 1'b0;
      wait_cycles(20);
    end
    check(busy_seen, "STATUS and ctl_idle never showed the port busy");
    drain(4000);
    check_registers();
    check(traffic_pulses > pulses, "ctl_traffic never pulsed");
    pulses = traffic_pulses;
    wait_cycles(200);
    check(traffic_pulses == pulses, "ctl_traffic pulses after the traffic ended");
    note("counters agree after 300 flits each way");

    // Stop the recovered clock, gate the link clock, restart
    #(DRIVE_DELAY);
    ctl_rx_stop = 1'b1;
    wait_cycles(20);
    gate_enable = 1'b0;
    repeat (150) @(posedge lclk_free);
    gate_enable = 1'b1;
    wait_cycles(4);
    #(DRIVE_DELAY);
    ctl_rx_stop = 1'b0;
    wait_cycles(20);
    inits = link_inits;
    pulse_restart();
    wait_link_down(20);
    wait_link_up(5000);
    check(link_inits == inits + 1, $sformatf("ctl_link_init pulsed %0d times for one restart", link_inits - inits));
    expect_register(REG_LOST, 32'd0, "LOST after a restart of a drained port");

    // Flits cut by stopping the recovered clock can fail their CRC, up to the 4 that make the receiver hunt
    csr_read(REG_CRC_ERRORS, data);
    check(data <= 32'(BAD_FLITS_TO_HUNT), $sformatf("%0d CRC errors after the recovered clock restarted", data));
    expected_crc_errors = int'(data);
    note($sformatf("stopped, gated and restarted, %0d flits with a bad CRC", data));

    // Restart at every beat of the flit being sent
    for (int phase = 0; phase < BEATS_PER_FLIT + 1; phase++) begin
      wait_cycles(40 + phase);
      inits = link_inits;
      pulse_restart();
      wait_link_down(20);
      wait_link_up(5000);
      check(link_inits == inits + 1, "ctl_link_init did not pulse once for a restart");
    end
    expect_register(REG_LOST, 32'd0, "LOST after restarts of a drained port");
    note("restarted at every beat position");

    // Restart while one flit from the crossbar is on its way in, from before its first beat to after its
    // header would have left; it is discarded and counted once, wherever it was
    for (int offset = 0; offset < 14; offset++) begin
      int grants_before;
      int waited;
      wait_cycles(60);
      grants_before = u_xbar.grant_log.size();
      generator_limit = generator_made + 1;
      waited = 0;
      while (u_xbar.grant_log.size() == grants_before) begin
        @(posedge lclk);
        waited++;
        check(waited < 200, "the crossbar never sent the flit");
      end
      wait_cycles(offset);
      inits = link_inits;
      pulse_restart();
      wait_link_down(20);
      wait_link_up(5000);
      check(link_inits == inits + 1, "ctl_link_init did not pulse once for a restart");
      expected_lost++;
      expect_register(REG_LOST, 32'(expected_lost), $sformatf("LOST after a restart %0d cycles after a grant", offset));

      // The next flit goes out whole, and nothing discarded comes back
      generator_limit = generator_made + 1;
      wait_output_settled(1000);
    end
    note("restarted with a flit from the crossbar at every stage of its way in");

    // Fill every VC slot, the last one just behind a resent flit
    csr_write(REG_CONFIG, 32'd4);
    u_partner.set_dut_am_interval(4);
    fill_vc_slots_but_last();
    check_resend_ahead_of_last_slot(1'b0);

    // Restart with every VC slot full
    wait_cycles(50);
    check(ctl_idle === 1'b0, "ctl_idle is 1 with flits in the VC buffers");
    csr_read(REG_STATUS, data);
    check(!data[STATUS_IDLE], "STATUS shows idle with flits in the VC buffers");
    note($sformatf("VC buffers hold %0d %0d %0d %0d flits", u_xbar.rx_expected[0].size(), u_xbar.rx_expected[1].size(),
                   u_xbar.rx_expected[2].size(), u_xbar.rx_expected[3].size()));
    events = event_pulses;
    pulse_restart();
    wait_link_down(20);
    wait_link_up(5000);
    u_xbar.grants_on = 1'b1;
    expected_lost += SLOTS_PER_LINK;
    wait_cycles(20);
    check(event_pulses > events, "ctl_event did not pulse when LOST changed");
    note($sformatf("restart with %0d flits held", SLOTS_PER_LINK));

    start_traffic(200, 200);
    wait_cycles(500);
    finish_run(4000);
    check(u_xbar.lost_rx == SLOTS_PER_LINK, $sformatf("%0d flits discarded, %0d were held", u_xbar.lost_rx,
                                                      SLOTS_PER_LINK));
  endtask

  // A lone crossbar flit is received bad by the partner, and a second one follows it from the
  // crossbar at a later cycle each round. The partner's replay request reaches the port 66 to 80
  // cycles after the first grant, so the rounds sweep the second flit's start across the last
  // cycles that xb_tx_ready allows before the replay. The second flit must leave ahead of that
  // replay or, if it was not allowed in time, after it.
  task automatic run_replay_order();
    localparam int FIRST_OFFSET = 56;
    localparam int OFFSETS = 40;
    localparam int PASSES = 3;
    int replays_before;
    note("replay_order: the replay of one crossbar flit meets a second flit, 40 offsets in 3 passes");
    loop_share = 20;
    reset_port();
    wait_link_up(3000);

    // A marker every third flit moves the port's flit boundaries against the partner's headers
    csr_write(REG_CONFIG, 32'd3);
    u_partner.set_dut_am_interval(3);
    start_traffic(-1, 0);
    replays_before = replays_seen;
    for (int round = 0; round < PASSES * OFFSETS; round++) begin
      int grants_before;
      int waited;

      // Send the first flit, which the partner takes with a bad CRC
      wait_cycles(150 + round / OFFSETS);
      u_partner.corrupt_received_data_flit(round % BEATS_PER_FLIT);
      grants_before = u_xbar.grant_log.size();
      generator_limit = generator_made + 1;
      waited = 0;
      while (u_xbar.grant_log.size() == grants_before) begin
        @(posedge lclk);
        waited++;
        if (waited > 200) fail(test, "the first flit was never granted");
      end

      // Send the second one a round's offset after the first was granted
      wait_cycles(FIRST_OFFSET + round % OFFSETS);
      generator_limit = generator_made + 1;
      if (round % OFFSETS == OFFSETS - 1) note($sformatf("pass %0d done, %0d replays", round / OFFSETS,
                                                         replays_seen - replays_before));
    end
    wait_output_settled(2000);
    note($sformatf("%0d replays for %0d bad flits, the closest %0d cycles behind a crossbar flit",
                   replays_seen - replays_before, PASSES * OFFSETS, replay_lead_least));
    check(replays_seen - replays_before == PASSES * OFFSETS, "not one replay for each bad flit");
    check(own_granted_ahead > 0, "no flit of the port's own input was granted to its output just before a replay");
    finish_run(4000);
  endtask

  task automatic run_resend_last_slot();
    note("resend_last_slot: a resent flit straight behind the 15th, ahead of the 16th, which holds the last VC slot");
    u_partner.set_am_interval(8);
    reset_port();
    csr_write(REG_CONFIG, 32'd4);
    u_partner.set_dut_am_interval(4);
    wait_link_up(3000);
    fill_vc_slots_but_last();
    check_resend_ahead_of_last_slot(1'b1);
    note($sformatf("VC buffers hold %0d %0d %0d %0d flits", u_xbar.rx_expected[0].size(), u_xbar.rx_expected[1].size(),
                   u_xbar.rx_expected[2].size(), u_xbar.rx_expected[3].size()));

    // Let the crossbar take the flits
    u_xbar.grants_on = 1'b1;
    finish_run(4000);
  endtask

  task automatic wait_tx_header();
    int waited;
    waited = 0;
    do begin
      @(negedge lclk);
      waited++;
      if (waited > 200) fail(test, "no header on phy_tx_data for 200 cycles");
    end while (tx_header_cycle != cycle);
  endtask

  // Pulse ctl_restart and wait for the link start. Returns how many cycles after ctl_link_init an init flit
  // held in the transmitter left, or -1, and its first payload word.
  task automatic restart_now(output int held_delay, output logic [31:0] held_word);
    int waited;
    pulse_restart();
    waited = 0;
    while (ctl_link_init !== 1'b1) begin
      @(posedge lclk);
      waited++;
      if (waited > 8) fail(test, "no ctl_link_init within 8 cycles of ctl_restart");
    end
    wait_cycles(BEATS_PER_FLIT + 4);
    held_delay = held_init_delay;
    held_word = held_init_word;
  endtask

  // What the transmitter held at link start, by the first payload word of the flit sent 1 to 3 cycles after it
  function string held_text(int held_delay, logic [31:0] held_word, string empty_name);
    string name;
    if (held_delay < 0) return "no header in the transmitter";
    if (held_word == 32'd0) name = empty_name;
    else if (held_word == resent_word) name = "the first header of the replay";
    else name = "a data header";
    return $sformatf("%s in the transmitter, sent as an init flit %0d cycles after ctl_link_init", name, held_delay);
  endfunction

  task automatic run_restart_init_ack();
    localparam int REPLAY_OFFSETS = 32;
    int held_delay;
    logic [31:0] held_word;
    bit idle_held [4];
    bit replay_held [4];
    bit start_held [4];
    int lost_before;
    logic [31:0] data;
    note("restart_init_ack: ctl_restart at every phase of the flit slot, partner 4 cycles away, init_ack checked on every init flit");
    u_partner.set_latency(4);
    u_partner.set_am_interval(8);
    loop_share = 0;
    init_ack_checking = 1'b1;
    foreach (idle_held[index]) begin
      idle_held[index] = 1'b0;
      replay_held[index] = 1'b0;
      start_held[index] = 1'b0;
    end
    reset_port();
    wait_link_up(3000);
    start_traffic(0, 0);

    // Up and idle: each stage of the transmitter holds an idle header in turn
    for (int delay = 0; delay <= BEATS_PER_FLIT + 1; delay++) begin
      wait_cycles(40);
      wait_tx_header();
      wait_cycles(delay);
      restart_now(held_delay, held_word);
      wait_link_up(3000);
      if (held_delay > 0) idle_held[held_delay] = 1'b1;
      note($sformatf("up and idle, ctl_restart %0d cycles after a header: %s, %0d init flits checked so far",
                     delay, held_text(held_delay, held_word, "an idle header"), init_acks_checked));
    end
    check(idle_held[1] && idle_held[2] && idle_held[3], "an idle header was not held in every stage of the transmitter at link start");

    // A replay about to begin: the partner takes one crossbar flit with a bad CRC, and ctl_restart follows its request
    replays_exact = 1'b0;
    for (int offset = 0; offset < REPLAY_OFFSETS; offset++) begin
      int requests;
      int arrived;
      int waited;
      wait_cycles(60);
      csr_read(REG_LOST, data);
      lost_before = int'(data);
      requests = u_partner.toggle_cycles.size();
      arrived = u_xbar.arrived;
      resent_word = 32'(flit_number);
      u_partner.corrupt_received_data_flit(3);
      generator_limit = generator_made + 1;
      waited = 0;
      while (u_partner.toggle_cycles.size() == requests) begin
        @(posedge lclk);
        waited++;
        if (waited > 400) fail(test, "the partner never asked for a replay of the bad flit");
      end
      wait_cycles(offset);
      restart_now(held_delay, held_word);
      wait_link_up(3000);
      if (held_delay > 0 && held_word == resent_word) replay_held[held_delay] = 1'b1;

      // The flit is counted in LOST unless the partner already took the replayed copy
      wait_cycles(100);
      csr_read(REG_LOST, data);
      check(int'(data) - lost_before <= 1 && (int'(data) - lost_before == 1 || u_xbar.arrived > arrived),
            $sformatf("LOST rose by %0d for one held flit, which the partner %s", int'(data) - lost_before,
                      u_xbar.arrived > arrived ? "took" : "never took"));
      expected_lost += int'(data) - lost_before;
      note($sformatf("replay asked for, ctl_restart %0d cycles later: %s, %0d init flits checked so far",
                     offset, held_text(held_delay, held_word, "an idle header"), init_acks_checked));
    end
    check(replay_held[1] && replay_held[2] && replay_held[3],
          "the first flit of a replay was not held in every stage of the transmitter at link start");
    resent_word = 32'hFFFF_FFFF;

    // In link start after an init flit arrived: the partner stays in its own link start, deaf to the port
    note("the partner restarts and hears nothing, so the port stays in link start with an init flit received");
    u_partner.set_deaf(1'b1);
    u_partner.restart();
    wait_link_down(200);
    for (int delay = 0; delay <= BEATS_PER_FLIT + 1; delay++) begin
      int waited;
      waited = 0;
      while (!last_init_ack) begin
        @(posedge lclk);
        waited++;
        if (waited > 1000) fail(test, "the port never sent init_ack = 1 to a partner in link start");
      end
      wait_cycles(20);
      wait_tx_header();
      wait_cycles(delay);
      restart_now(held_delay, held_word);
      if (held_delay > 0) start_held[held_delay] = 1'b1;
      note($sformatf("in link start, ctl_restart %0d cycles after a header: %s, %0d init flits checked so far",
                     delay, held_text(held_delay, held_word, "an init header"), init_acks_checked));
      wait_cycles(QUIET_CYCLES);
    end
    check(start_held[1] && start_held[2] && start_held[3], "an init header was not held in every stage of the transmitter at link start");
    u_partner.set_deaf(1'b0);
    wait_link_up(3000);

    // Traffic after the restarts
    start_traffic(200, 200);
    wait_cycles(1000);
    registers_exact = 1'b0;
    credit_totals_exact = 1'b0;
    finish_run(4000);
    note($sformatf("%0d init flits checked for init_ack = 0 after %0d link starts", init_acks_checked, link_inits));
  endtask

  // One payload bit of one idle flit toward the port is flipped. The port asks once for a replay, drops the
  // copies of flits it already has, and stops waiting once an idle flit shows that nothing is missing.
  task automatic run_idle_error(bit busy);
    localparam int WATCH_CYCLES = 3000;
    logic [31:0] data;
    longint error_cycle;
    longint last_waiting;
    int requests;
    int replays;
    int sent_before;
    int resent_before;
    int resent;
    int reads;
    if (busy) note("idle_error_busy: a bad idle flit toward the port, partner 10 cycles away sending data at 70% of line rate");
    else note("idle_error_quiet: a bad idle flit toward the port, link quiet and every flit acknowledged");
    u_partner.set_latency(10);
    reset_port();
    wait_link_up(3000);
    if (busy) begin
      partner_share = 70;
      start_traffic(0, 0);
      wait_cycles(2000);
    end else begin
      start_traffic(100, 100);
      wait_cycles(1500);
      drain(4000);
    end

    // Flip a bit of the next idle flit
    requests = u_partner.endpoint.requests_seen;
    replays = u_partner.endpoint.replays;
    sent_before = u_partner.endpoint.new_flits;
    resent_before = u_partner.endpoint.data_sent - u_partner.endpoint.new_flits;
    u_partner.corrupt_next_idle_flit(3);
    expected_crc_errors++;
    while (u_partner.corrupt_idle_beat >= 0) @(posedge lclk);
    error_cycle = cycle;
    note("idle flit sent with a payload bit flipped");

    // Watch STATUS bit 4 and the requests that reach the partner
    last_waiting = -1;
    reads = 0;
    while (cycle - error_cycle < WATCH_CYCLES) begin
      csr_read(REG_STATUS, data);
      reads++;
      if (data[STATUS_WAITING]) last_waiting = cycle;
      if (reads % 100 == 0) begin
        note($sformatf("%0d cycles after the error: %0d replay requests seen by the partner, %0d replays, %0d new flits sent",
                       cycle - error_cycle, u_partner.endpoint.requests_seen - requests, u_partner.endpoint.replays - replays,
                       u_partner.endpoint.new_flits - sent_before));
      end
      wait_cycles(4);
    end
    resent = u_partner.endpoint.data_sent - u_partner.endpoint.new_flits - resent_before;
    note($sformatf("%0d STATUS reads, waiting for a replay last seen %0d cycles after the error",
                   reads, last_waiting < 0 ? -1 : last_waiting - error_cycle));
    note($sformatf("the partner resent %0d flits, which the port had taken before the replay reached it", resent));
    note($sformatf("the partner sent %0d new data flits in %0d cycles, %0d%% of flit slots",
                   u_partner.endpoint.new_flits - sent_before, WATCH_CYCLES,
                   (u_partner.endpoint.new_flits - sent_before) * BEATS_PER_FLIT * 100 / WATCH_CYCLES));
    check(u_partner.endpoint.requests_seen - requests == 1,
          $sformatf("the port asked for %0d replays after one bad idle flit", u_partner.endpoint.requests_seen - requests));
    check(u_partner.endpoint.replays - replays == 1,
          $sformatf("the partner replayed %0d times for one bad idle flit", u_partner.endpoint.replays - replays));
    check(last_waiting < 0 || last_waiting - error_cycle < 200,
          $sformatf("STATUS shows the port waiting for a replay %0d cycles after the error", last_waiting - error_cycle));
    csr_read(REG_STATUS, data);
    check(!data[STATUS_WAITING], "STATUS shows the port waiting for a replay at the end");
    if (busy) begin
      check(u_partner.endpoint.new_flits - sent_before >= WATCH_CYCLES * 60 / 100 / BEATS_PER_FLIT,
            "the partner sent less than 60% of line rate");
      check(resent > 0, "the replay resent no flit that the port already had");
    end

    // Nothing lost or duplicated on the way to the crossbar
    partner_share = 0;
    finish_run(4000);
    check(u_xbar.lost_rx == 0, $sformatf("%0d flits to the crossbar were discarded", u_xbar.lost_rx));
    note($sformatf("%0d flits reached the crossbar once each, in order", u_xbar.delivered));
  endtask

  // A new data flit lost whole on the line, in a stream of data flits at full rate. The request must
  // reach the partner within the ack loop's 23 cycles, the line both ways and the beats of the flit
  // after the gap and of the header that carries the request.
  task automatic run_gap_loss();
    localparam int ROUNDS = 8;
    localparam int LATENCY = 10;
    localparam int REQUEST_BOUND = 23 + 2 * LATENCY + 2 * BEATS_PER_FLIT + 4;
    int requests;
    int replays;
    longint lost_cycle;
    longint waited;
    longint longest;
    note("gap_loss: a new data flit from the partner lost whole on the line, partner 10 cycles away sending data at full rate");
    u_partner.set_latency(LATENCY);
    reset_port();
    wait_link_up(3000);
    start_traffic(-1, 0);
    wait_cycles(1000);
    longest = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      requests = u_partner.endpoint.requests_seen;
      replays = u_partner.endpoint.replays;

      // Lose the next new flit and time the request that follows
      u_partner.lose_next_new_flit();
      while (u_partner.lose_new_flit) @(posedge lclk);
      lost_cycle = cycle;
      while (u_partner.endpoint.requests_seen == requests && cycle - lost_cycle < 1000) @(posedge lclk);
      waited = cycle - lost_cycle;
      if (waited > longest) longest = waited;
      note($sformatf("round %0d: seq %0d lost whole, the partner saw the replay request %0d cycles later",
                     round, u_partner.lost_whole_seq, waited));
      check(u_partner.endpoint.requests_seen > requests, "no replay request within 1000 cycles of a lost flit");
      check(waited <= REQUEST_BOUND,
            $sformatf("the replay request for a lost flit took %0d cycles, over %0d", waited, REQUEST_BOUND));

      // Let the replay run, then count what the gap cost
      wait_cycles(600);
      check(u_partner.endpoint.requests_seen - requests == 1,
            $sformatf("the port asked for %0d replays after one lost flit", u_partner.endpoint.requests_seen - requests));
      check(u_partner.endpoint.replays - replays == 1,
            $sformatf("the partner replayed %0d times for one lost flit", u_partner.endpoint.replays - replays));
    end
    check(u_partner.flits_lost_whole == ROUNDS,
          $sformatf("%0d flits were lost whole, %0d planned", u_partner.flits_lost_whole, ROUNDS));
    note($sformatf("%0d flits lost whole, the longest wait for the request %0d cycles (bound %0d)",
                   u_partner.flits_lost_whole, longest, REQUEST_BOUND));

    // Every flit reaches the crossbar once and in order
    finish_run(4000);
    check(u_xbar.lost_rx == 0, $sformatf("%0d flits to the crossbar were discarded", u_xbar.lost_rx));
    note($sformatf("%0d flits reached the crossbar once each, in order", u_xbar.delivered));
  endtask

  initial begin
    logic [31:0] seed;
    real ppm;
    real phase;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ppm = 150.0;
    phase = 0.37;
    if (test == "ppm_fast") ppm = 400.0;
    if (test == "ppm_slow") ppm = -400.0;
    if (test == "ppm_slow") phase = 0.81;
    u_partner.configure("partner", period_ns, ppm, phase);
    u_partner.set_am_interval(16);
    u_xbar.configure(OWN_DIRECTION, test inside {"workload", "crc_full", "ppm_fast", "ppm_slow", "registers_and_stop"});
    if (test == "busy") watchdog_cycles = 80000;
    if (test == "restart_init_ack") watchdog_cycles = 80000;
    note($sformatf("test %s, lclk %.4f ns, rxclk offset %.0f ppm", test, period_ns, ppm));
    check(crc_self_test(), "CRC-64 reference does not give the published check values");
    check(secded_self_test(), "SEC-DED reference does not correct single or flag double errors");

    case (test)
      "workload": run_workload();
      "crc_one": run_crc_one();
      "crc_full": run_crc_full();
      "ppm_fast": run_ppm(ppm);
      "ppm_slow": run_ppm(ppm);
      "marker_errors": run_marker_errors();
      "busy": run_busy();
      "reset_rx": run_reset_rx();
      "reset_link": run_reset_link();
      "registers_and_stop": run_registers_and_stop();
      "resend_last_slot": run_resend_last_slot();
      "replay_order": run_replay_order();
      "restart_init_ack": run_restart_init_ack();
      "idle_error_busy": run_idle_error(1'b1);
      "idle_error_quiet": run_idle_error(1'b0);
      "gap_loss": run_gap_loss();
      default: fail(test, "unknown test");
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
