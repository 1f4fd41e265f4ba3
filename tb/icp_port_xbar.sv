// Crossbar and allocator model for one port
module icp_port_xbar (
  input  logic         lclk,
  input  logic         link_up,
  input  logic [3:0]   xb_rx_req,
  input  logic [15:0]  xb_rx_req_port,
  input  logic [3:0]   xb_rx_req_turn,
  output logic         xb_rx_grant,
  output logic [1:0]   xb_rx_grant_vc,
  input  logic         xb_rx_valid,
  input  logic [191:0] xb_rx_data,
  input  logic         xb_rx_credit_valid,
  input  logic [19:0]  xb_rx_credit,
  output logic         xb_tx_valid,
  output logic         xb_tx_sof,
  output logic [1:0]   xb_tx_vc,
  output logic [191:0] xb_tx_data,
  input  logic         xb_tx_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import icp_ref_pkg::*;

  localparam int GRANT_TO_DATA = 4;
  localparam int CROSSBAR_DELAY = 2;
  localparam int READY_LEAD = 8;
  localparam int GRANT_TO_START = GRANT_TO_DATA + CROSSBAR_DELAY;

  typedef struct {
    longint cycle;
    int vc;
    bit to_port;
    logic [1:0] out_vc;
    logic [3:0] direction;
    logic turn;
    int tx_id;
  } grant_t;

  typedef struct {
    longint start;
    bit from_port;
    flit_t flit;
    logic [1:0] out_vc;
  } start_t;

  typedef struct {
    flit_t flit;
    bit may_lose;
  } rx_expect_t;

  typedef struct {
    int id;
    flit_t flit;
    bit known;
    bit may_lose;
  } tx_expect_t;

  // Settings
  bit trace = $test$plusargs("trace");
  bit checking = 1'b0;
  bit grants_on = 1'b0;
  bit generator_on = 1'b0;
  int sink_period = 0;
  bit ignore_credits = 1'b0;
  logic [3:0] own_direction = 4'd2;
  logic dateline = 1'b0;

  // Cycle bookkeeping
  longint cycle = 0;
  bit ready_log [16];
  beat_t rx_log [4];
  bit link_seen = 1'b0;

  // Port under test as an input
  grant_t grants [$];
  longint last_grant = -100;
  longint last_sink = -100;
  int grant_turn = 0;
  flit_t collected;

  // Port under test as an output
  start_t starts [$];
  longint last_start = -100;
  longint start_log [$];
  longint grant_log [$];
  longint own_grant_log [$];
  icp_credit_counter credits = new();
  flit_t generated [$];

  // Expected flits
  rx_expect_t rx_expected [VC_COUNT][$];
  tx_expect_t tx_expected [$];
  int next_id = 0;

  // Counters
  int delivered = 0;
  int started = 0;
  int session_started = 0;
  int arrived = 0;
  int lost_rx = 0;
  int lost_tx = 0;
  int grants_per_vc [VC_COUNT] = '{0, 0, 0, 0};
  int returned_per_vc [VC_COUNT] = '{0, 0, 0, 0};
  int credits_while_down = 0;
  int unowed [VC_COUNT] = '{0, 0, 0, 0};

  function void configure(logic [3:0] direction, logic dateline_bit);
    own_direction = direction;
    dateline = dateline_bit;
  endfunction

  function void expect_rx(flit_t flit);
    rx_expected[header_vc(flit[0])].push_back('{flit: flit, may_lose: 1'b0});
  endfunction

  function void generate_flit(flit_t flit);
    generated.push_back(flit);
  endfunction

  function int generated_waiting();
    return generated.size();
  endfunction

  // Flits held or on the way at a link start may be discarded
  function void mark_may_lose();
    foreach (tx_expected[index]) tx_expected[index].may_lose = 1'b1;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      for (int index = 0; index < rx_expected[vc].size(); index++) rx_expected[vc][index].may_lose = 1'b1;
    end
  endfunction

  // Reset with the link clock: forget grants and starts in flight
  function void reset_model();
    mark_may_lose();
    grants.delete();
    starts.delete();
    credits.reset();
    foreach (unowed[vc]) unowed[vc] = 0;
    last_grant = -100;
    last_start = -100;
    session_started = 0;
    foreach (grants_per_vc[vc]) grants_per_vc[vc] = 0;
    foreach (returned_per_vc[vc]) returned_per_vc[vc] = 0;
  endfunction

  // The link is up again, so every flit sent before its link start has reached the far end or never will:
  // a discarded flit that turned up now would be a stale one
  function void forget_discarded();
    tx_expect_t kept [$];
    foreach (tx_expected[index]) begin
      if (tx_expected[index].may_lose) lost_tx++;
      else kept.push_back(tx_expected[index]);
    end
    tx_expected = kept;
  endfunction

  // Start of a new link session: credit totals count from 0 again
  function void new_session();
    session_started = 0;
    foreach (grants_per_vc[vc]) grants_per_vc[vc] = 0;
    foreach (returned_per_vc[vc]) returned_per_vc[vc] = 0;
  endfunction

  function bit quiet();
    return grants.size() == 0 && starts.size() == 0 && generated.size() == 0;
  endfunction

  function bit output_quiet();
    foreach (grants[index]) begin
      if (grants[index].to_port) return 1'b0;
    end
    return starts.size() == 0 && generated.size() == 0 && tx_expected.size() == 0;
  endfunction

  function int rx_waiting();
    return rx_expected[0].size() + rx_expected[1].size() + rx_expected[2].size() + rx_expected[3].size();
  endfunction

  // Data flits that reached the far end, in order
  function void check_tx(flit_t flit);
    while (tx_expected.size() > 0 && tx_expected[0].may_lose
           && !(tx_expected[0].known && same_content(tx_expected[0].flit, flit))) begin
      void'(tx_expected.pop_front());
      lost_tx++;
    end
    if (tx_expected.size() == 0) begin
      fail("crossbar", $sformatf("flit %08h reached the far end but was never sent", flit[1][31:0]));
      return;
    end
    if (!tx_expected[0].known) begin
      fail("crossbar", "flit reached the far end before its beats left the port's input");
      return;
    end
    if (!same_content(tx_expected[0].flit, flit)) begin
      fail("crossbar", $sformatf("far end got flit %08h vc %0d turn %0d hops %08h, expected %08h vc %0d turn %0d hops %08h",
                                 flit[1][31:0], header_vc(flit[0]), header_turn(flit[0]), header_hops(flit[0]),
                                 tx_expected[0].flit[1][31:0], header_vc(tx_expected[0].flit[0]),
                                 header_turn(tx_expected[0].flit[0]), header_hops(tx_expected[0].flit[0])));
      return;
    end
    void'(tx_expected.pop_front());
    arrived++;
  endfunction

  // Flits still expected at the end must all have been discardable
  function void final_check();
    int missing;
    missing = 0;
    foreach (tx_expected[index]) begin
      if (!tx_expected[index].may_lose) missing++;
      else lost_tx++;
    end
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      for (int index = 0; index < rx_expected[vc].size(); index++) begin
        if (!rx_expected[vc][index].may_lose) missing++;
        else lost_rx++;
      end
      rx_expected[vc].delete();
    end
    tx_expected.delete();
    if (missing != 0) fail("crossbar", $sformatf("%0d flits never arrived", missing));
    if (grants.size() != 0 || starts.size() != 0) fail("crossbar", "grants or flits still in flight");
    if (!credits.all_free()) fail("crossbar", $sformatf("output credits not all returned: %s", credits.show()));
  endfunction

  // A granted flit has left the port under test
  function void complete(grant_t grant);
    while (rx_expected[grant.vc].size() > 0 && rx_expected[grant.vc][0].may_lose
           && !same_content(rx_expected[grant.vc][0].flit, collected)) begin
      void'(rx_expected[grant.vc].pop_front());
      lost_rx++;
    end
    if (rx_expected[grant.vc].size() == 0) begin
      fail("crossbar", $sformatf("VC %0d gave flit %08h that was never sent", grant.vc, collected[1][31:0]));
      return;
    end
    if (!same_content(rx_expected[grant.vc][0].flit, collected)) begin
      fail("crossbar", $sformatf("VC %0d gave flit %08h, expected %08h", grant.vc, collected[1][31:0],
                                 rx_expected[grant.vc][0].flit[1][31:0]));
      return;
    end
    void'(rx_expected[grant.vc].pop_front());
    if (grant.direction !== hops_direction(header_hops(collected[0]))) begin
      fail("crossbar", $sformatf("VC %0d asked for direction %0d, the head flit goes to %0d", grant.vc,
                                 grant.direction, hops_direction(header_hops(collected[0]))));
    end
    if (grant.turn !== header_turn(collected[0])) begin
      fail("crossbar", $sformatf("VC %0d showed turn %0d, the head flit has %0d", grant.vc, grant.turn,
                                 header_turn(collected[0])));
    end
    delivered++;
    if (grant.to_port) begin
      foreach (tx_expected[index]) begin
        if (tx_expected[index].id == grant.tx_id) begin
          tx_expected[index].flit = flit_after_hop(collected, grant.out_vc);
          tx_expected[index].known = 1'b1;
        end
      end
    end
  endfunction

  // Beats of the port under test must come exactly 4 to 11 cycles after each grant
  function void check_rx(longint seen);
    bit want;
    int which;
    want = 1'b0;
    which = -1;
    foreach (grants[index]) begin
      if (seen >= grants[index].cycle + GRANT_TO_DATA && seen < grants[index].cycle + GRANT_TO_DATA + BEATS_PER_FLIT) begin
        want = 1'b1;
        which = index;
      end
    end
    // A request from cycle t+4 of a grant on must stand for a flit after the granted one
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      int needed;
      if (xb_rx_req[vc] !== 1'b1) continue;
      needed = 1;
      foreach (grants[index]) begin
        if (grants[index].vc == vc && seen >= grants[index].cycle + GRANT_TO_DATA) needed++;
      end
      if (rx_expected[vc].size() < needed) begin
        fail("crossbar", $sformatf("xb_rx_req[%0d] is 1 in cycle %0d with no further flit sent on VC %0d", vc, seen, vc));
        return;
      end
    end
    if (xb_rx_valid !== want) begin
      fail("crossbar", $sformatf("xb_rx_valid is %b in cycle %0d, expected %b", xb_rx_valid, seen, want));
      return;
    end
    if (want) begin
      int beat;
      beat = int'(seen - grants[which].cycle - GRANT_TO_DATA);
      collected[beat] = xb_rx_data;
      if (beat == BEATS_PER_FLIT - 1) begin
        complete(grants[which]);
        grants.delete(which);
      end
    end
  endfunction

  function void take_credits();
    if (xb_rx_credit_valid !== 1'b1) return;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      int count;
      count = int'(xb_rx_credit[5 * vc +: 5]);
      if (!link_seen) begin
        credits_while_down += count;
        continue;
      end
      returned_per_vc[vc] += count;
      for (int step = 0; step < count; step++) begin
        // Slots of flits sent without a credit come back first, since the partner frees each VC in order
        if (unowed[vc] > 0) begin
          unowed[vc]--;
          continue;
        end
        if (!credits.give(vc)) begin
          fail("crossbar", $sformatf("credit returned on VC %0d that no grant took (%s)", vc, credits.show()));
          return;
        end
      end
    end
  endfunction

  // Grant for the current cycle; a start on the output follows 6 cycles later
  function void decide(longint now);
    bit output_free;
    int port_vc;
    int sink_vc;
    bit generator_wants;
    logic [1:0] generator_vc;
    logic [1:0] port_out_vc;

    xb_rx_grant <= 1'b0;
    xb_rx_grant_vc <= 2'd0;
    output_free = ready_log[(now + GRANT_TO_START - READY_LEAD) % 16] && (now + GRANT_TO_START - last_start >= BEATS_PER_FLIT);

    // Candidate VCs of the port under test, by request of the previous cycle
    port_vc = -1;
    sink_vc = -1;
    port_out_vc = 2'd0;
    if (grants_on && now - last_grant >= BEATS_PER_FLIT) begin
      for (int step = 0; step < VC_COUNT; step++) begin
        int vc;
        logic [1:0] vc_next;
        vc = (grant_turn + step) % VC_COUNT;
        if (xb_rx_req[vc] !== 1'b1) continue;
        vc_next = out_vc(vc[1:0], xb_rx_req_turn[vc], dateline);
        if (xb_rx_req_port[4 * vc +: 4] == own_direction) begin
          if (port_vc < 0 && output_free && credits.can_take(vc_next)) begin
            port_vc = vc;
            port_out_vc = vc_next;
          end
        end else if (sink_vc < 0 && now - last_sink >= sink_period) begin
          sink_vc = vc;
        end
      end
    end

    // The generator only fills output slots that the port under test leaves
    generator_wants = 1'b0;
    generator_vc = 2'd0;
    if (generator_on && generated.size() > 0 && output_free && port_vc < 0) begin
      generator_vc = out_vc(header_vc(generated[0][0]), header_turn(generated[0][0]), dateline);
      generator_wants = ignore_credits || credits.can_take(generator_vc);
    end

    if (port_vc >= 0 || sink_vc >= 0) begin
      grant_t grant;
      grant.cycle = now;
      grant.vc = (port_vc >= 0) ? port_vc : sink_vc;
      grant.to_port = port_vc >= 0;
      grant.out_vc = port_out_vc;
      grant.direction = xb_rx_req_port[4 * grant.vc +: 4];
      grant.turn = xb_rx_req_turn[grant.vc];
      grant.tx_id = -1;
      if (grant.to_port) begin
        grant.tx_id = next_id;
        tx_expected.push_back('{id: next_id, flit: '0, known: 1'b0, may_lose: !link_seen});
        next_id++;
        credits.take(port_out_vc);
        starts.push_back('{start: now + GRANT_TO_START, from_port: 1'b1, flit: '0, out_vc: port_out_vc});
        last_start = now + GRANT_TO_START;
        grant_log.push_back(now);
        own_grant_log.push_back(now);
      end else begin
        last_sink = now;
      end
      if (trace) $display("%12.3f ns  cycle %0d  grant VC %0d to %s", $realtime, now, grant.vc, grant.to_port ? "this port" : "elsewhere");
      grants.push_back(grant);
      grants_per_vc[grant.vc]++;
      last_grant = now;
      grant_turn = (grant.vc + 1) % VC_COUNT;
      xb_rx_grant <= 1'b1;
      xb_rx_grant_vc <= grant.vc[1:0];
    end

    if (generator_wants) begin
      flit_t flit;
      flit = generated.pop_front();
      if (ignore_credits) unowed[generator_vc]++;
      else credits.take(generator_vc);
      tx_expected.push_back('{id: next_id, flit: flit_after_hop(flit, generator_vc), known: 1'b1, may_lose: !link_seen});
      next_id++;
      starts.push_back('{start: now + GRANT_TO_START, from_port: 1'b0, flit: flit, out_vc: generator_vc});
      last_start = now + GRANT_TO_START;
      grant_log.push_back(now);
    end
  endfunction

  // Beats on xb_tx; those from the port under test follow its xb_rx by 2 cycles
  function void drive_output(longint now);
    if (starts.size() > 0 && starts[0].start <= now) begin
      int beat;
      beat = int'(now - starts[0].start);
      xb_tx_valid <= 1'b1;
      xb_tx_sof <= (beat == 0);
      xb_tx_vc <= starts[0].out_vc;
      xb_tx_data <= starts[0].from_port ? rx_log[(now - CROSSBAR_DELAY) % 4] : starts[0].flit[beat];
      if (beat == 0) begin
        if (trace) $display("%12.3f ns  cycle %0d  start on xb_tx, vc %0d", $realtime, now, starts[0].out_vc);
        started++;
        if (link_seen) session_started++;
        start_log.push_back(now);
      end
      if (beat == BEATS_PER_FLIT - 1) void'(starts.pop_front());
    end else begin
      xb_tx_valid <= 1'b0;
      xb_tx_sof <= 1'b0;
      xb_tx_vc <= 2'(now);
      xb_tx_data <= {6{32'(now * 32'h9E37_79B9)}};
    end
  endfunction

  initial begin
    xb_rx_grant = 1'b0;
    xb_rx_grant_vc = 2'd0;
    xb_tx_valid = 1'b0;
    xb_tx_sof = 1'b0;
    xb_tx_vc = 2'd0;
    xb_tx_data = '0;
    foreach (ready_log[index]) ready_log[index] = 1'b0;
  end

  always @(posedge lclk) begin
    longint seen;
    cycle++;
    seen = cycle - 1;
    ready_log[seen % 16] = (xb_tx_ready === 1'b1);
    rx_log[seen % 4] = xb_rx_data;
    link_seen = (link_up === 1'b1);
    if (checking) begin
      check_rx(seen);
      take_credits();
    end
    if (!link_seen) begin
      credits.reset();
      foreach (unowed[vc]) unowed[vc] = 0;
    end
    if (checking) begin
      decide(cycle);
    end else begin
      xb_rx_grant <= 1'b0;
    end
    drive_output(cycle);
  end

endmodule
