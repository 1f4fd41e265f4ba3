// Link partner model
module icp_link_partner (
  input  logic         lclk,
  output logic         rxclk,
  output logic [191:0] phy_rx_data,
  input  logic [191:0] phy_tx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import icp_ref_pkg::*;

  localparam int DEFAULT_LATENCY = 16;
  localparam real LOOP_ROUNDING = 0.002;
  localparam int HISTORY = 64;

  icp_link_endpoint endpoint = new("partner");
  int link_latency = DEFAULT_LATENCY;
  string name = "partner";
  bit trace = $test$plusargs("trace");

  // Clock settings
  real lclk_period = 0.9033;
  real offset_ppm = 0.0;
  real start_phase = 0.37;
  bit clock_enabled = 1'b0;

  // Error injection
  int lane_skew [LANE_COUNT] = '{0, 0, 0, 0};
  int corrupt_beats_left = 0;
  int corrupt_flits_left = 0;
  int corrupt_flit_beat = -1;
  int corrupt_idle_beat = -1;
  bit lose_new_flit = 1'b0;
  int flits_lost_whole = 0;
  logic [7:0] lost_whole_seq = 8'd0;
  logic [2:0] reserved_kind = 3'd0;
  int marker_flip_lane = -1;
  int marker_flip_bit = 0;
  int marker_spoil_lane = -1;
  int receive_corrupt_left = 0;
  int receive_flit_beat = -1;
  bit deaf = 1'b0;
  bit was_deaf = 1'b0;

  // Checks on the far end
  real loop_limit = 23.0;
  bit far_end_errors_allowed = 1'b0;
  bit far_end_in_reset = 1'b1;
  real far_end_release = 1.0e30;
  int dut_am_interval = 255;
  int next_am_interval = 255;
  int drain_period = 8;
  int drain_wait = 0;

  // Transmit history
  beat_t produced_beats [HISTORY];
  tx_info_t produced_info [HISTORY];
  longint produced = 0;
  real last_rx_edge = 0.0;
  logic marker_on_pins = 1'b0;
  bit toggle_on_pins = 1'b0;
  logic [7:0] ack_on_pins = 8'd255;
  real sent_times [256][$];
  longint toggle_cycles [$];
  int header_acked_count = 0;
  int restart_header_acked = 0;
  int restart_sent = 0;
  longint data_beats_on_pins = 0;
  longint inits_on_pins = 0;

  // Receive state
  beat_t line_beats [$];
  real line_times [$];
  real previous_edge = 0.0;
  longint lclk_cycles = 0;
  real header_time = 0.0;
  bit flit_spoiled = 1'b0;
  real trouble_time = -1.0;
  int flits_since_marker = 0;
  bit after_marker = 1'b0;
  bit missed = 1'b0;
  bit dut_seq_known = 1'b0;
  logic [7:0] dut_next_new = 8'd0;
  logic [7:0] dut_last_data = 8'd255;
  int dut_locks = 0;
  int dut_replays = 0;
  int dut_data_flits = 0;

  // Ack loop results
  real max_loop = 0.0;
  int loops_checked = 0;
  int loops_skipped = 0;

  // Configuration; call configure at time 0, since the recovered clock starts with it

  function void configure(string partner_name, real period_ns, real ppm, real phase);
    name = partner_name;
    endpoint.name = partner_name;
    lclk_period = period_ns;
    offset_ppm = ppm;
    start_phase = phase;
    clock_enabled = 1'b1;
  endfunction

  function void set_ppm(real ppm);
    offset_ppm = ppm;
  endfunction

  // Cycles each way between the far end's pins and this model; set before the far end leaves reset
  function void set_latency(int cycles);
    if (cycles < 1 || cycles + LANE_COUNT > HISTORY) fail(name, $sformatf("link latency %0d is out of range", cycles));
    link_latency = cycles;
  endfunction

  function void set_lane_skew(int lane, int beats);
    lane_skew[lane] = beats;
  endfunction

  function void set_am_interval(int flits);
    endpoint.am_interval = flits;
  endfunction

  // Marker cadence expected from the far end; a shorter one applies from its next marker
  function void set_dut_am_interval(int flits);
    next_am_interval = (flits < 1) ? 1 : flits;
    if (next_am_interval >= dut_am_interval) dut_am_interval = next_am_interval;
  endfunction

  // One flit leaves the VC buffer every this many lclk cycles; 0 stops it
  function void set_drain_period(int cycles);
    drain_period = cycles;
  endfunction

  // Traffic

  function void queue_flit(flit_t flit);
    endpoint.queue(flit);
  endfunction

  // Queue a flit whose payload beat (1 to 6) equals a marker
  function void queue_marker_payload(flit_t flit, int beat);
    flit[beat] = marker_beat();
    endpoint.queue(flit);
  endfunction

  // Flits in the order they were first sent
  function bit pop_taken(output flit_t flit);
    if (endpoint.taken.size() == 0) return 1'b0;
    flit = endpoint.taken.pop_front();
    return 1'b1;
  endfunction

  // Data flits accepted from the far end, in order
  function bit pop_received(output flit_t flit);
    if (endpoint.accepted.size() == 0) return 1'b0;
    flit = endpoint.accepted.pop_front();
    return 1'b1;
  endfunction

  function bit link_up();
    return endpoint.up;
  endfunction

  function int pending_count();
    return endpoint.pending_count();
  endfunction

  function int held_count();
    return endpoint.held_count();
  endfunction

  function int buffered_count();
    return endpoint.buffered_count();
  endfunction

  // The far end is in reset: its beats are not checked until its first good flit after the release
  function void far_end_reset();
    far_end_in_reset = 1'b1;
    far_end_release = 1.0e30;
  endfunction

  function void far_end_released();
    far_end_release = $realtime;
  endfunction

  // Enter link start as after a reset of this end
  function void restart();
    restart_header_acked = header_acked_count;
    restart_sent = endpoint.session_new;
    endpoint.link_start();
    forget_sent_times();
  endfunction

  // Error injection

  function void corrupt_next_beats(int count);
    corrupt_beats_left = count;
  endfunction

  // Corrupt one beat of each of the next flits sent, whatever their type
  function void corrupt_next_flits(int count);
    corrupt_flits_left = count;
  endfunction

  // Corrupt the given beat of the next data flit sent
  function void corrupt_next_data_flit(int beat);
    corrupt_flit_beat = beat;
  endfunction

  // Corrupt the given payload beat (1 to 6) of the next idle flit sent
  function void corrupt_next_idle_flit(int beat);
    corrupt_idle_beat = beat;
  endfunction

  // Lose the next new data flit whole on the line, as if it had never been sent; it stays held for replay
  function void lose_next_new_flit();
    lose_new_flit = 1'b1;
  endfunction

  // Send the next data flit with a reserved type and a good CRC
  function void send_reserved_type(logic [2:0] kind);
    reserved_kind = kind;
  endfunction

  function void flip_marker_bit(int lane, int position);
    marker_flip_lane = lane;
    marker_flip_bit = position;
  endfunction

  // Break one whole lane of the next marker
  function void spoil_marker_lane(int lane);
    marker_spoil_lane = lane;
  endfunction

  function void insert_marker();
    endpoint.marker_wanted = 1'b1;
  endfunction

  // Corrupt beats from the far end before they are framed
  function void corrupt_received_beats(int count);
    receive_corrupt_left = count;
  endfunction

  function void corrupt_received_data_flit(int beat);
    receive_flit_beat = beat;
  endfunction

  // Keep framing but act on nothing received, so that no ack, credit or replay request comes back
  function void set_deaf(bit on);
    deaf = on;
  endfunction

  // Results

  function real max_ack_loop();
    return max_loop;
  endfunction

  function void forget_sent_times();
    for (int seq = 0; seq < 256; seq++) sent_times[seq].delete();
  endfunction

  // Everything sent was acknowledged and every slot came back
  function void final_check();
    if (endpoint.pending_count() != 0) fail(name, $sformatf("%0d flits never left", endpoint.pending_count()));
    if (endpoint.held_count() != 0) fail(name, $sformatf("%0d flits were never acknowledged", endpoint.held_count()));
    if (!endpoint.far_slots.all_free()) fail(name, $sformatf("far end slots not all returned: %s", endpoint.far_slots.show()));
    if (endpoint.buffered_count() != 0) fail(name, $sformatf("%0d flits left in the VC buffer", endpoint.buffered_count()));
    if (!endpoint.up) fail(name, "link is not up at the end");
  endfunction

  // Recovered clock

  function real rx_period();
    return lclk_period / (1.0 + offset_ppm * 1.0e-6);
  endfunction

  // Schedule edges on absolute times so that the offset does not drift with rounding
  initial begin
    real next_edge;
    rxclk = 1'b0;
    wait (clock_enabled);
    next_edge = $realtime + start_phase * lclk_period;
    forever begin
      #(next_edge - $realtime);
      rxclk = ~rxclk;
      next_edge = next_edge + rx_period() / 2.0;
    end
  end

  // Transmit

  function automatic beat_t inject(beat_t beat, tx_info_t info);
    if (corrupt_beats_left > 0) begin
      beat[96 + corrupt_beats_left % 64] = ~beat[96 + corrupt_beats_left % 64];
      corrupt_beats_left--;
      return beat;
    end
    if (!info.marker && corrupt_flits_left > 0 && info.beat == 3) begin
      beat[131] = ~beat[131];
      corrupt_flits_left--;
      return beat;
    end
    if (!info.marker && info.kind == FLIT_DATA && corrupt_flit_beat >= 0 && info.beat == corrupt_flit_beat) begin
      beat[130] = ~beat[130];
      corrupt_flit_beat = -1;
      return beat;
    end
    if (!info.marker && info.kind == FLIT_IDLE && corrupt_idle_beat > 0 && info.beat == corrupt_idle_beat) begin
      beat[130] = ~beat[130];
      corrupt_idle_beat = -1;
      return beat;
    end
    if (info.marker && marker_flip_lane >= 0) begin
      beat[48 * marker_flip_lane + marker_flip_bit] = ~beat[48 * marker_flip_lane + marker_flip_bit];
      marker_flip_lane = -1;
    end
    if (info.marker && marker_spoil_lane >= 0) begin
      beat[48 * marker_spoil_lane +: 48] = ~beat[48 * marker_spoil_lane +: 48];
      marker_spoil_lane = -1;
    end
    return beat;
  endfunction

  always @(posedge rxclk) begin
    tx_info_t info;
    beat_t beat;
    beat_t lanes;
    longint index;
    int slowest;

    last_rx_edge = $realtime;
    beat = endpoint.tx_beat(info);

    // Take the rest of a flit to be lost from the endpoint in this cycle, and send what follows it
    if (lose_new_flit && !info.marker && info.kind == FLIT_DATA && info.beat == 0 && !info.replayed) begin
      lose_new_flit = 1'b0;
      lost_whole_seq = info.seq;
      flits_lost_whole++;
      repeat (BEATS_PER_FLIT - 1) void'(endpoint.tx_beat(info));
      beat = endpoint.tx_beat(info);
    end
    if (reserved_kind != 3'd0 && !info.marker && info.kind == FLIT_DATA && info.beat == 0) begin
      endpoint.current[0][2:0] = reserved_kind;
      endpoint.current = seal_flit(endpoint.current);
      beat = endpoint.current[0];
      reserved_kind = 3'd0;
    end
    beat = inject(beat, info);
    if (!info.marker && info.beat == 0 && info.kind != FLIT_INIT) header_acked_count = endpoint.session_accepted;
    produced_beats[produced % HISTORY] = beat;
    produced_info[produced % HISTORY] = info;
    produced++;

    // Drive each lane from the beat sent link_latency cycles ago, plus its skew
    slowest = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      index = produced - 1 - link_latency - lane_skew[lane];
      lanes[48 * lane +: 48] = (index >= 0) ? produced_beats[index % HISTORY][48 * lane +: 48] : 48'd0;
      if (lane_skew[lane] > slowest) slowest = lane_skew[lane];
    end

    // Drive the lanes a little after the edge, as a flip-flop would. The partition captures them on
    // a gated copy of rxclk, and a change on the edge itself lands before or after that capture
    // depending on how the simulator orders the clock gate.
    phy_rx_data <= #(0.05) lanes;

    // Note the beat whose last lane has just arrived
    index = produced - 1 - link_latency - slowest;
    if (index >= 0) begin
      tx_info_t present;
      present = produced_info[index % HISTORY];
      marker_on_pins <= present.marker;
      if (!present.marker && present.kind == FLIT_DATA) data_beats_on_pins++;
      if (!present.marker && present.kind == FLIT_INIT && present.beat == BEATS_PER_FLIT - 1) inits_on_pins++;
      if (!present.marker && present.beat == BEATS_PER_FLIT - 1) begin
        if (present.kind == FLIT_DATA) sent_times[present.seq].push_back($realtime);
        ack_on_pins = present.ack;
        if (present.toggle != toggle_on_pins) toggle_cycles.push_back(lclk_cycles);
        toggle_on_pins = present.toggle;
      end
    end
  end

  // Receive

  function automatic bit spoil_now(beat_t beat);
    icp_rx_framer framer;
    framer = endpoint.framer;
    if (receive_corrupt_left > 0) begin
      receive_corrupt_left--;
      return 1'b1;
    end
    if (receive_flit_beat < 0 || !framer.locked || framer.position != receive_flit_beat) return 1'b0;
    if (receive_flit_beat == 0) begin
      if (is_marker(beat) || header_type(beat) != FLIT_DATA) return 1'b0;
    end else if (header_type(framer.flit[0]) != FLIT_DATA) begin
      return 1'b0;
    end
    receive_flit_beat = -1;
    return 1'b1;
  endfunction

  // Ack loop of one flit: from its last beat at the far end's receive pins to the header that acknowledges it
  function void measure_loop(logic [7:0] seq);
    real sent;
    real loop;
    sent = -1.0;
    for (int index = 0; index < sent_times[seq].size(); index++) begin
      if (sent_times[seq][index] < header_time && sent_times[seq][index] > sent) sent = sent_times[seq][index];
    end
    sent_times[seq].delete();
    if (sent < 0.0) begin
      fail(name, $sformatf("seq %0d was acknowledged before it reached the far end", seq));
      return;
    end
    if (trouble_time >= sent) begin
      loops_skipped++;
      return;
    end
    loop = (header_time - sent) / lclk_period;
    loops_checked++;
    if (loop > max_loop) max_loop = loop;
    if (loop > loop_limit + LOOP_ROUNDING) begin
      fail(name, $sformatf("ack loop of seq %0d is %.2f cycles, over %.0f", seq, loop, loop_limit));
    end
  endfunction

  // New flits follow on; a resend goes back into the held window after a marker
  function void check_sequence(logic [7:0] seq);
    logic [7:0] ahead;
    bit is_new;
    if (!dut_seq_known) begin
      dut_seq_known = 1'b1;
      dut_next_new = seq + 8'd1;
      dut_last_data = seq;
      return;
    end
    ahead = seq - dut_next_new;
    is_new = ahead == 8'd0 || (missed && int'(ahead) < MAX_HELD);
    if (is_new) begin
      if (8'(seq - ack_on_pins) > 8'(MAX_HELD)) begin
        fail(name, $sformatf("new seq %0d with the last ack sent %0d holds more than %0d", seq, ack_on_pins, MAX_HELD));
      end
      dut_next_new = seq + 8'd1;
    end else if (int'(8'(dut_next_new - seq)) > MAX_HELD) begin
      fail(name, $sformatf("seq %0d is not held (next new %0d)", seq, dut_next_new));
    end
    if (!is_new && seq != dut_last_data + 8'd1) begin
      if (!after_marker && !missed) fail(name, $sformatf("resend from seq %0d without a marker", seq));
      dut_replays++;
    end
    dut_last_data = seq;
    missed = 1'b0;
  endfunction

  function void check_flit(rx_info_t info);
    beat_t header;
    logic [2:0] kind;
    flits_since_marker++;
    if (flits_since_marker > dut_am_interval) begin
      fail(name, $sformatf("%0d flits since the last marker, am_interval is %0d", flits_since_marker, dut_am_interval));
    end
    if (!endpoint.framer.crc_ok) begin
      if (!flit_spoiled && !far_end_errors_allowed && !far_end_in_reset) fail(name, "a flit from the far end failed its CRC");
      trouble_time = header_time;
      missed = 1'b1;
      return;
    end
    header = info.flit[0];
    kind = header_type(header);
    if (far_end_in_reset && info.good && header_time > far_end_release) far_end_in_reset = 1'b0;
    if (!info.good && !far_end_in_reset) fail(name, $sformatf("reserved flit type %0d", kind));
    if (!header_marks_ok(header)) fail(name, "header marks are not 8'h0F");
    if (kind == FLIT_INIT) begin
      if (header_seq(header) != 8'd0) fail(name, "init flit with a nonzero seq");
      dut_seq_known = 1'b1;
      dut_next_new = 8'd0;
      dut_last_data = 8'd255;
      if (info.started) forget_sent_times();
      return;
    end
    if (info.ignored) return;
    if (kind == FLIT_DATA) begin
      dut_data_flits++;
      check_sequence(header_seq(header));
    end else if (dut_seq_known) begin
      if (header_seq(header) != dut_next_new) begin
        if (!missed || int'(8'(header_seq(header) - dut_next_new)) > MAX_HELD) begin
          fail(name, $sformatf("idle flit carries seq %0d, next new is %0d", header_seq(header), dut_next_new));
        end
        dut_next_new = header_seq(header);
      end
      missed = 1'b0;
    end
    if (info.ack_moved) begin
      logic [7:0] seq;
      seq = info.ack_before;
      while (seq != info.ack_after) begin
        seq = seq + 8'd1;
        measure_loop(seq);
      end
    end
  endfunction

  function void check_received(rx_info_t info, real launched, bit spoiled);
    if (trace && info.frame == FRAME_FLIT) begin
      $display("%12.3f ns  %s got type %0d seq %0d ack %0d toggle %0d crc %b credits %08h", $realtime, name,
               header_type(info.flit[0]), header_seq(info.flit[0]), header_ack(info.flit[0]),
               header_replay_req(info.flit[0]), endpoint.framer.crc_ok, info.flit[0][63:24]);
    end
    if (trace && info.frame inside {FRAME_LOCK, FRAME_MARKER}) begin
      $display("%12.3f ns  %s got %s", $realtime, name, info.frame == FRAME_LOCK ? "lock" : "marker");
    end
    case (info.frame)
      FRAME_NONE: begin
        trouble_time = launched;
        missed = 1'b1;
      end
      FRAME_LOCK: begin
        trouble_time = launched;
        missed = 1'b1;
        flits_since_marker = 0;
        after_marker = 1'b1;
        dut_locks++;
      end
      FRAME_MARKER: begin
        if (!info.exact_marker && !spoiled && !far_end_errors_allowed && !far_end_in_reset) fail(name, "a marker from the far end is not exact");
        flits_since_marker = 0;
        dut_am_interval = next_am_interval;
        after_marker = 1'b1;
      end
      FRAME_BEAT: begin
        if (info.beat == 0) begin
          header_time = launched;
          flit_spoiled = spoiled;
        end else begin
          flit_spoiled = flit_spoiled | spoiled;
        end
      end
      default: begin
        flit_spoiled = flit_spoiled | spoiled;
        check_flit(info);
        if (endpoint.framer.crc_ok) after_marker = 1'b0;
      end
    endcase
  endfunction

  always @(posedge lclk) begin
    lclk_cycles++;

    // Hold each beat for the link latency, with the time it left the far end
    line_beats.push_back(phy_tx_data);
    line_times.push_back(previous_edge);
    previous_edge = $realtime;
    if (line_beats.size() >= link_latency) begin
      beat_t beat;
      real launched;
      bit spoiled;
      rx_info_t info;
      beat = line_beats.pop_front();
      launched = line_times.pop_front();
      if (deaf) begin
        void'(endpoint.framer.push(beat));
        was_deaf = 1'b1;
      end else begin
        // Acks of flits heard before are late by the deaf time, and new flits were missed
        if (was_deaf) begin
          trouble_time = launched;
          missed = 1'b1;
          was_deaf = 1'b0;
        end
        spoiled = spoil_now(beat);
        if (spoiled) beat[77] = ~beat[77];
        info = endpoint.rx_beat(beat);
        check_received(info, launched, spoiled);
      end
    end
    endpoint.tick();

    // Drain the VC buffer at the set rate
    if (drain_period > 0) begin
      if (drain_wait < drain_period) drain_wait++;
      if (drain_wait >= drain_period && endpoint.drain_one()) drain_wait = 0;
    end
  end

endmodule
