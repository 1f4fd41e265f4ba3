// Link layer reference model
package icp_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes and limits
  localparam int BEATS_PER_FLIT = 8;
  localparam int LANE_COUNT = 4;
  localparam int VC_COUNT = 4;
  localparam int SLOTS_PER_LINK = 16;
  localparam int POOL_SIZE = 12;
  localparam int MAX_HELD = 32;
  localparam int RETOGGLE_CYCLES = 256;
  localparam int BAD_FLITS_TO_HUNT = 4;
  localparam int MARKER_BIT_LIMIT = 3;
  localparam int MARKER_LANE_QUORUM = 3;
  localparam int FABRIC_DIRECTION = 8;

  // Reset timing at the top's ports. Falls count rising fclk edges from a reset's assertion until
  // the port is not ready; the rest count rising fclk edges from the release.
  localparam int FAB_IN_READY_FALL = 2;
  localparam int FAB_OUT_VALID_FALL_FABRIC = 2;
  localparam int FAB_OUT_VALID_FALL_LINK = 4;
  localparam int FAB_IN_READY_RISE = 12;
  localparam int FAB_OUT_RESUME = 8;
  localparam int AHB_FIRST_TRANSFER = 20;

  // Rising fclk edges from HRESETn's assertion until hreadyout is 1
  localparam int AHB_READY_IN_RESET = 2;

  // lclk cycles from frst_n's assertion in which the injection path finishes a flit that it was
  // reading, before the ingress FIFO takes flits again
  localparam int INJECT_FINISH_LCLK = 16;

  typedef logic [191:0] beat_t;
  typedef logic [7:0][191:0] flit_t;
  typedef logic [47:0] lane_t;

  // Flit types
  localparam logic [2:0] FLIT_IDLE = 3'd0;
  localparam logic [2:0] FLIT_DATA = 3'd1;
  localparam logic [2:0] FLIT_INIT = 3'd2;

  localparam logic [63:0] ECMA_182 = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [7:0] HEADER_MARK = 8'h0F;

  // Report a failed check and end the run
  function automatic void fail(string where, string message);
    $display("%12.3f ns  %s: %s", $realtime, where, message);
    $display("BENCH FAIL");
    $error("%s: %s", where, message);
    $finish;
  endfunction

  // CRC-64

  logic [63:0] crc_table [256];
  bit crc_table_built;

  // Fill the byte table once
  function automatic void build_crc_table();
    for (int index = 0; index < 256; index++) begin
      logic [63:0] value;
      value = {index[7:0], 56'd0};
      for (int step = 0; step < 8; step++) begin
        value = value[63] ? ({value[62:0], 1'b0} ^ ECMA_182) : {value[62:0], 1'b0};
      end
      crc_table[index] = value;
    end
    crc_table_built = 1'b1;
  endfunction

  function automatic logic [63:0] crc_byte(logic [63:0] crc, logic [7:0] data);
    if (!crc_table_built) build_crc_table();
    return {crc[55:0], 8'd0} ^ crc_table[crc[63:56] ^ data];
  endfunction

  // CRC of beat 0 bit 191 down to beat 7 bit 64, from all ones, no final inversion
  function automatic logic [63:0] flit_crc(flit_t flit);
    logic [63:0] crc;
    crc = '1;
    for (int beat = 0; beat < BEATS_PER_FLIT; beat++) begin
      int bytes;
      bytes = (beat == BEATS_PER_FLIT - 1) ? 16 : 24;
      for (int index = 0; index < bytes; index++) begin
        crc = crc_byte(crc, flit[beat][191 - 8 * index -: 8]);
      end
    end
    return crc;
  endfunction

  function automatic bit flit_crc_ok(flit_t flit);
    return flit[7][63:0] === flit_crc(flit);
  endfunction

  // Check the table against the published check values of ECMA-182 and of its all-ones variant
  function automatic bit crc_self_test();
    string text;
    logic [63:0] plain;
    logic [63:0] inverted;
    text = "123456789";
    plain = '0;
    inverted = '1;
    for (int index = 0; index < text.len(); index++) begin
      plain = crc_byte(plain, text[index]);
      inverted = crc_byte(inverted, text[index]);
    end
    return plain == 64'h6C40_DF5F_0B49_7347 && (inverted ^ 64'hFFFF_FFFF_FFFF_FFFF) == 64'h62EC_59E3_F1A4_F00A;
  endfunction

  // Header fields

  function automatic logic [2:0] header_type(beat_t header);
    return header[2:0];
  endfunction

  function automatic logic header_init_ack(beat_t header);
    return header[3];
  endfunction

  function automatic logic [1:0] header_vc(beat_t header);
    return header[5:4];
  endfunction

  function automatic logic header_turn(beat_t header);
    return header[6];
  endfunction

  function automatic logic header_replay_req(beat_t header);
    return header[7];
  endfunction

  function automatic logic [7:0] header_seq(beat_t header);
    return header[15:8];
  endfunction

  function automatic logic [7:0] header_ack(beat_t header);
    return header[23:16];
  endfunction

  function automatic int credit_lsb(int vc);
    case (vc)
      0: return 24;
      1: return 32;
      2: return 48;
      default: return 56;
    endcase
  endfunction

  function automatic logic [7:0] header_credit(beat_t header, int vc);
    return header[credit_lsb(vc) +: 8];
  endfunction

  function automatic logic [11:0] header_dest(beat_t header);
    return header[75:64];
  endfunction

  function automatic logic [11:0] header_source(beat_t header);
    return header[87:76];
  endfunction

  function automatic logic [31:0] header_hops(beat_t header);
    return header[127:96];
  endfunction

  function automatic bit header_marks_ok(beat_t header);
    return header[47:40] === HEADER_MARK && header[95:88] === HEADER_MARK
        && header[143:136] === HEADER_MARK && header[191:184] === HEADER_MARK;
  endfunction

  // Carried fields of a new flit; link control fields are left 0
  function automatic beat_t make_header(logic [1:0] vc, logic turn, logic [11:0] dest, logic [11:0] source,
                                        logic [31:0] hops, logic [47:0] user);
    beat_t header;
    header = '0;
    header[5:4] = vc;
    header[6] = turn;
    header[75:64] = dest;
    header[87:76] = source;
    header[127:96] = hops;
    header[135:128] = user[47:40];
    header[183:144] = user[39:0];
    return header;
  endfunction

  // Write the link control fields, as the transmitter does on every transmission
  function automatic beat_t set_link_fields(beat_t header, logic [2:0] kind, logic init_ack, logic replay_req,
                                            logic [7:0] seq, logic [7:0] ack, logic [31:0] credits);
    header[2:0] = kind;
    header[3] = init_ack;
    header[7] = replay_req;
    header[15:8] = seq;
    header[23:16] = ack;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      header[credit_lsb(vc) +: 8] = credits[8 * vc +: 8];
    end
    return header;
  endfunction

  // Add the header marks and the CRC
  function automatic flit_t seal_flit(flit_t flit);
    flit[0][47:40] = HEADER_MARK;
    flit[0][95:88] = HEADER_MARK;
    flit[0][143:136] = HEADER_MARK;
    flit[0][191:184] = HEADER_MARK;
    flit[7][63:0] = flit_crc(flit);
    return flit;
  endfunction

  // Hop list and virtual channels

  // Output direction of a hop list, or the fabric when segment 0 is empty
  function automatic logic [3:0] hops_direction(logic [31:0] hops);
    return (hops[3:0] == 4'd0) ? 4'(FABRIC_DIRECTION) : hops[7:4];
  endfunction

  // Take one link hop: count down segment 0 and drop it once empty
  function automatic logic [31:0] hops_advance(logic [31:0] hops, output logic turn);
    if (hops[3:0] == 4'd1) begin
      turn = 1'b1;
      return {8'h00, hops[31:8]};
    end
    turn = 1'b0;
    hops[3:0] = hops[3:0] - 4'd1;
    return hops;
  endfunction

  function automatic logic [1:0] out_vc(logic [1:0] vc, logic turn, logic dateline);
    return {vc[1], dateline | (vc[0] & ~turn)};
  endfunction

  // Carried content of a flit after it leaves on a link with the given VC
  function automatic flit_t flit_after_hop(flit_t flit, logic [1:0] vc);
    logic turn;
    logic [31:0] hops;
    hops = hops_advance(header_hops(flit[0]), turn);
    flit[0][127:96] = hops;
    flit[0][6] = turn;
    flit[0][5:4] = vc;
    return flit;
  endfunction

  // Carried fields and payload equal; link control fields, marks and CRC are not compared
  function automatic bit same_content(flit_t first, flit_t second);
    if (first[0][6:4] !== second[0][6:4]) return 1'b0;
    if (first[0][87:64] !== second[0][87:64]) return 1'b0;
    if (first[0][135:96] !== second[0][135:96]) return 1'b0;
    if (first[0][183:144] !== second[0][183:144]) return 1'b0;
    for (int beat = 1; beat < BEATS_PER_FLIT - 1; beat++) begin
      if (first[beat] !== second[beat]) return 1'b0;
    end
    return first[7][191:64] === second[7][191:64];
  endfunction

  // Alignment markers

  function automatic lane_t lane_marker(int lane);
    case (lane)
      0: return 48'hF0_C3_5A_96_E1_7B;
      1: return 48'hF0_3C_A5_69_1E_84;
      2: return 48'hF0_5A_C3_E1_96_B7;
      default: return 48'hF0_A5_3C_1E_69_48;
    endcase
  endfunction

  function automatic beat_t marker_beat();
    beat_t beat;
    for (int lane = 0; lane < LANE_COUNT; lane++) beat[48 * lane +: 48] = lane_marker(lane);
    return beat;
  endfunction

  // Count differing bits; an unknown bit counts as an error
  function automatic int lane_errors(lane_t lane, int index);
    lane_t difference;
    int errors;
    difference = lane ^ lane_marker(index);
    errors = 0;
    for (int position = 0; position < 48; position++) begin
      if (difference[position] !== 1'b0) errors++;
    end
    return errors;
  endfunction

  function automatic bit lane_matches(lane_t lane, int index);
    return lane_errors(lane, index) <= MARKER_BIT_LIMIT;
  endfunction

  function automatic bit is_marker(beat_t beat);
    int matching;
    matching = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane_matches(beat[48 * lane +: 48], lane)) matching++;
    end
    return matching >= MARKER_LANE_QUORUM;
  endfunction

  function automatic bit is_exact_marker(beat_t beat);
    return beat === marker_beat();
  endfunction

  // SEC-DED (39,32) of the route table
  //
  // Extended Hamming code. Codeword positions 1 to 38 hold check bit i at
  // position 2**i (i = 0 to 5) and data bits 0 to 31 at the other positions in
  // ascending order (data bit 0 at position 3). Check bit i is the XOR of the
  // data bits whose position has bit i set, and check bit 6 is the XOR of all
  // 32 data bits and check bits 0 to 5. The stored word is {check[6:0], data[31:0]}.

  function automatic int secded_position(int data_bit);
    int position;
    int count;
    count = -1;
    position = 0;
    while (count < data_bit) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return position;
  endfunction

  function automatic logic [6:0] secded_check(logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      int position;
      position = secded_position(data_bit);
      for (int index = 0; index < 6; index++) begin
        if (position[index]) check[index] ^= data[data_bit];
      end
    end
    check[6] = ^{data, check[5:0]};
    return check;
  endfunction

  function automatic logic [38:0] secded_encode(logic [31:0] data);
    return {secded_check(data), data};
  endfunction

  // Correct a single error, flag a double one
  function automatic logic [31:0] secded_decode(logic [38:0] word, output bit corrected, output bit uncorrectable);
    logic [31:0] data;
    logic [6:0] check;
    logic [5:0] syndrome;
    logic parity;
    data = word[31:0];
    check = secded_check(data);
    syndrome = check[5:0] ^ word[37:32];
    parity = ^word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome == 6'd0 && parity == 1'b0) return data;
    if (parity == 1'b0) begin
      uncorrectable = 1'b1;
      return data;
    end
    corrected = 1'b1;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      if (secded_position(data_bit) == int'(syndrome)) data[data_bit] = ~data[data_bit];
    end
    if (syndrome > 6'd38) begin
      corrected = 1'b0;
      uncorrectable = 1'b1;
    end
    return data;
  endfunction

  // Correct every single error and flag every double error of a few words
  function automatic bit secded_self_test();
    for (int trial = 0; trial < 64; trial++) begin
      logic [31:0] data;
      logic [38:0] word;
      bit corrected;
      bit uncorrectable;
      int first;
      int second;
      data = $urandom;
      first = trial % 39;
      second = (first + 1 + trial / 3) % 39;
      word = secded_encode(data);
      if (secded_decode(word, corrected, uncorrectable) !== data || corrected || uncorrectable) return 1'b0;
      word[first] = ~word[first];
      if (secded_decode(word, corrected, uncorrectable) !== data || !corrected || uncorrectable) return 1'b0;
      word[second] = ~word[second];
      void'(secded_decode(word, corrected, uncorrectable));
      if (corrected || !uncorrectable) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Slot counters of one link direction: one reserved slot per VC and a shared pool

  class icp_credit_counter;
    int held [VC_COUNT];
    int pool;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (held[vc]) held[vc] = 0;
      pool = POOL_SIZE;
    endfunction

    function bit can_take(int vc);
      return held[vc] == 0 || pool > 0;
    endfunction

    function void take(int vc);
      if (held[vc] > 0) pool--;
      held[vc]++;
    endfunction

    // Give one slot back; 0 when none was held
    function bit give(int vc);
      if (held[vc] == 0) return 1'b0;
      if (held[vc] >= 2) pool++;
      held[vc]--;
      return 1'b1;
    endfunction

    function bit all_free();
      return held[0] == 0 && held[1] == 0 && held[2] == 0 && held[3] == 0 && pool == POOL_SIZE;
    endfunction

    function int in_use();
      return held[0] + held[1] + held[2] + held[3];
    endfunction

    function string show();
      return $sformatf("held %0d %0d %0d %0d, pool %0d", held[0], held[1], held[2], held[3], pool);
    endfunction
  endclass

  // Receive framing

  typedef enum int {
    FRAME_NONE,
    FRAME_LOCK,
    FRAME_MARKER,
    FRAME_BEAT,
    FRAME_FLIT
  } frame_kind_t;

  class icp_rx_framer;
    bit locked;
    int lane_delay [LANE_COUNT];
    lane_t history [LANE_COUNT][4];
    int position;
    int beat_index;
    flit_t flit;
    bit crc_ok;
    int bad_run;
    bit exact_marker;

    function new();
      foreach (history[lane, age]) history[lane][age] = '0;
      hunt();
    endfunction

    function void hunt();
      locked = 1'b0;
      position = 0;
      bad_run = 0;
    endfunction

    // Take one beat as it arrives; lanes may be up to 3 beats apart
    function frame_kind_t push(beat_t raw);
      beat_t aligned;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        for (int age = 3; age > 0; age--) history[lane][age] = history[lane][age - 1];
        history[lane][0] = raw[48 * lane +: 48];
      end

      // Hunt: every lane matched within the last 4 beats, the latest one just now
      if (!locked) begin
        int age_found [LANE_COUNT];
        bit complete;
        bit fresh;
        complete = 1'b1;
        fresh = 1'b0;
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          age_found[lane] = -1;
          for (int age = 0; age < 4; age++) begin
            if (age_found[lane] < 0 && lane_matches(history[lane][age], lane)) age_found[lane] = age;
          end
          if (age_found[lane] < 0) complete = 1'b0;
          if (age_found[lane] == 0) fresh = 1'b1;
        end
        if (complete && fresh) begin
          locked = 1'b1;
          lane_delay = age_found;
          position = 0;
          bad_run = 0;
          return FRAME_LOCK;
        end
        return FRAME_NONE;
      end

      for (int lane = 0; lane < LANE_COUNT; lane++) aligned[48 * lane +: 48] = history[lane][lane_delay[lane]];

      // Only a flit boundary can hold a marker
      if (position == 0 && is_marker(aligned)) begin
        exact_marker = is_exact_marker(aligned);
        return FRAME_MARKER;
      end
      flit[position] = aligned;
      beat_index = position;
      if (position < BEATS_PER_FLIT - 1) begin
        position++;
        return FRAME_BEAT;
      end

      // Last beat: check the CRC and hunt after a run of bad flits
      position = 0;
      crc_ok = flit_crc_ok(flit);
      if (crc_ok) begin
        bad_run = 0;
      end else begin
        bad_run++;
        if (bad_run >= BAD_FLITS_TO_HUNT) hunt();
      end
      return FRAME_FLIT;
    endfunction
  endclass

  // Link protocol endpoint

  typedef struct {
    logic [7:0] seq;
    flit_t flit;
  } held_flit_t;

  typedef struct {
    bit marker;
    int beat;
    logic [2:0] kind;
    logic [7:0] seq;
    bit replayed;
    bit toggle;
    logic [7:0] ack;
  } tx_info_t;

  typedef struct {
    frame_kind_t frame;
    int beat;
    bit exact_marker;
    flit_t flit;
    bit good;
    bit accepted;
    bit ack_moved;
    logic [7:0] ack_before;
    logic [7:0] ack_after;
    bit started;
    bit went_up;
    bit replay_asked;
    bit ignored;
  } rx_info_t;

  class icp_link_endpoint;
    string name;
    int am_interval;

    // Link state
    bit up;
    bit init_received;

    // Transmitter
    logic [7:0] next_seq;
    logic [7:0] acked;
    held_flit_t held [$];
    flit_t pending [VC_COUNT][$];
    int pending_turn;
    bit replay_wanted;
    bit replaying;
    logic [7:0] replay_seq;
    bit toggle_seen;
    bit marker_wanted;
    int flits_since_marker;
    flit_t current;
    tx_info_t current_info;
    int beat_index;
    icp_credit_counter far_slots;
    logic [7:0] far_totals [VC_COUNT];
    flit_t taken [$];

    // Receiver
    logic [7:0] expected;
    bit waiting;
    bit toggle;
    int wait_cycles;
    logic [7:0] freed [VC_COUNT];
    icp_credit_counter near_slots;
    flit_t vc_buffer [VC_COUNT][$];
    int drain_turn;
    icp_rx_framer framer;
    flit_t accepted [$];

    // Statistics
    int link_starts;
    int new_flits;
    int data_sent;
    int idle_sent;
    int init_sent;
    int markers_sent;
    int replays;
    int replay_requests;
    int requests_seen;
    int crc_errors;
    int duplicates;
    int accepted_count;
    int lost;
    int drained;
    int session_new;
    int session_accepted;
    int last_session_new;
    int last_session_accepted;

    function new(string name);
      this.name = name;
      am_interval = 255;
      far_slots = new();
      near_slots = new();
      framer = new();
      beat_index = BEATS_PER_FLIT;
      link_starts = 0;
      new_flits = 0;
      data_sent = 0;
      idle_sent = 0;
      init_sent = 0;
      markers_sent = 0;
      replays = 0;
      replay_requests = 0;
      requests_seen = 0;
      crc_errors = 0;
      duplicates = 0;
      accepted_count = 0;
      lost = 0;
      drained = 0;
      pending_turn = 0;
      drain_turn = 0;
      session_new = 0;
      session_accepted = 0;
      link_start();
    endfunction

    // Enter link start: clear sequence state and discard held and buffered flits
    function void link_start();
      int discarded;
      discarded = held.size();
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        discarded += vc_buffer[vc].size();
        vc_buffer[vc].delete();
      end
      lost += discarded;
      last_session_new = session_new;
      last_session_accepted = session_accepted;
      held.delete();
      next_seq = 8'd0;
      acked = 8'd255;
      expected = 8'd0;
      toggle = 1'b0;
      toggle_seen = 1'b0;
      waiting = 1'b0;
      wait_cycles = 0;
      foreach (freed[vc]) freed[vc] = 8'd0;
      foreach (far_totals[vc]) far_totals[vc] = 8'd0;
      far_slots.reset();
      near_slots.reset();
      replay_wanted = 1'b0;
      replaying = 1'b0;
      up = 1'b0;
      init_received = 1'b0;
      marker_wanted = 1'b1;
      session_new = 0;
      session_accepted = 0;
      link_starts++;
    endfunction

    function void queue(flit_t flit);
      pending[header_vc(flit[0])].push_back(flit);
    endfunction

    function int pending_count();
      return pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size();
    endfunction

    function int pending_on(int vc);
      return pending[vc].size();
    endfunction

    function int held_count();
      return held.size();
    endfunction

    function int buffered_count();
      return vc_buffer[0].size() + vc_buffer[1].size() + vc_buffer[2].size() + vc_buffer[3].size();
    endfunction

    // Pick a VC with a waiting flit and a slot at the far end
    function int pick_pending();
      for (int step = 0; step < VC_COUNT; step++) begin
        int vc;
        vc = (pending_turn + step) % VC_COUNT;
        if (pending[vc].size() > 0 && far_slots.can_take(vc)) begin
          pending_turn = (vc + 1) % VC_COUNT;
          return vc;
        end
      end
      return -1;
    endfunction

    function logic [31:0] freed_totals();
      return {freed[3], freed[2], freed[1], freed[0]};
    endfunction

    // Build the next flit to send, with fresh link control fields
    function flit_t next_flit(output tx_info_t info);
      flit_t flit;
      logic [2:0] kind;
      logic [7:0] seq;
      bit replayed;
      flit = '0;
      kind = FLIT_IDLE;
      seq = next_seq;
      replayed = 1'b0;
      if (!up) begin
        kind = FLIT_INIT;
        seq = 8'd0;
      end else begin
        // Resend held flits, skipping any acknowledged meanwhile
        if (replaying) begin
          logic [7:0] offset;
          offset = replay_seq - (acked + 8'd1);
          if (int'(offset) >= held.size()) begin
            replay_seq = next_seq;
            offset = replay_seq - (acked + 8'd1);
          end
          if (replay_seq == next_seq) begin
            replaying = 1'b0;
          end else begin
            flit = held[offset].flit;
            seq = replay_seq;
            kind = FLIT_DATA;
            replayed = 1'b1;
            replay_seq = replay_seq + 8'd1;
            if (replay_seq == next_seq) replaying = 1'b0;
          end
        end

        // Take a new flit when no replay runs and fewer than 32 are held
        if (!replayed && !replaying && held.size() < MAX_HELD) begin
          int vc;
          vc = pick_pending();
          if (vc >= 0) begin
            flit = pending[vc].pop_front();
            far_slots.take(vc);
            held.push_back('{seq: next_seq, flit: flit});
            taken.push_back(flit);
            seq = next_seq;
            next_seq = next_seq + 8'd1;
            kind = FLIT_DATA;
            new_flits++;
            session_new++;
          end
        end
      end
      case (kind)
        FLIT_DATA: data_sent++;
        FLIT_INIT: init_sent++;
        default: idle_sent++;
      endcase
      flit[0] = set_link_fields(flit[0], kind, (kind == FLIT_INIT) ? init_received : 1'b0, toggle, seq,
                                expected - 8'd1, freed_totals());
      info.marker = 1'b0;
      info.beat = 0;
      info.kind = kind;
      info.seq = seq;
      info.replayed = replayed;
      info.toggle = toggle;
      info.ack = expected - 8'd1;
      return seal_flit(flit);
    endfunction

    // Next beat on the link: a marker only between flits
    function beat_t tx_beat(output tx_info_t info);
      beat_t beat;
      int interval;
      if (beat_index < BEATS_PER_FLIT) begin
        info = current_info;
        info.beat = beat_index;
        beat = current[beat_index];
        beat_index++;
        return beat;
      end
      if (replay_wanted && up) begin
        replay_wanted = 1'b0;
        replaying = 1'b1;
        replay_seq = acked + 8'd1;
        marker_wanted = 1'b1;
        replays++;
      end
      // A marker goes before every init flit, so that a far end that hunts on its link start relocks
      interval = (am_interval < 1) ? 1 : am_interval;
      if (marker_wanted || flits_since_marker >= interval || (!up && flits_since_marker > 0)) begin
        marker_wanted = 1'b0;
        flits_since_marker = 0;
        markers_sent++;
        info.marker = 1'b1;
        info.beat = 0;
        info.kind = FLIT_IDLE;
        info.seq = 8'd0;
        info.replayed = 1'b0;
        info.toggle = toggle;
        info.ack = expected - 8'd1;
        return marker_beat();
      end
      current = next_flit(current_info);
      flits_since_marker++;
      beat_index = 1;
      info = current_info;
      return current[0];
    endfunction

    // Ask the far end to resend, unless already waiting
    function void flits_lost();
      if (!up || waiting) return;
      toggle = ~toggle;
      waiting = 1'b1;
      wait_cycles = 0;
      replay_requests++;
    endfunction

    function void take_ack(beat_t header, ref rx_info_t info);
      logic [7:0] ack;
      logic [7:0] advance;
      ack = header_ack(header);
      advance = ack - acked;
      if (int'(advance) > held.size()) begin
        fail(name, $sformatf("ack %0d is outside the window %0d to %0d (flit type %0d, seq %0d)", ack, acked,
                             next_seq - 8'd1, header_type(header), header_seq(header)));
        return;
      end
      if (advance != 8'd0) begin
        info.ack_moved = 1'b1;
        info.ack_before = acked;
        info.ack_after = ack;
        repeat (int'(advance)) void'(held.pop_front());
        acked = ack;
      end
    endfunction

    function void take_credits(beat_t header);
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        logic [7:0] returned;
        returned = header_credit(header, vc) - far_totals[vc];
        for (int count = 0; count < int'(returned); count++) begin
          if (!far_slots.give(vc)) begin
            fail(name, $sformatf("credit total %0d on VC %0d returns a slot that was not held (%s)",
                                 header_credit(header, vc), vc, far_slots.show()));
            return;
          end
        end
        far_totals[vc] = header_credit(header, vc);
      end
    endfunction

    function void accept(flit_t flit);
      int vc;
      vc = header_vc(flit[0]);
      if (!near_slots.can_take(vc)) begin
        fail(name, $sformatf("data flit %0d on VC %0d arrived with no free slot (%s)", header_seq(flit[0]), vc,
                             near_slots.show()));
        return;
      end
      near_slots.take(vc);
      vc_buffer[vc].push_back(flit);
      accepted.push_back(flit);
      expected = expected + 8'd1;
      waiting = 1'b0;
      accepted_count++;
      session_accepted++;
    endfunction

    // Act on one received flit
    function void receive(ref rx_info_t info);
      beat_t header;
      logic [2:0] kind;
      logic [7:0] behind;
      header = info.flit[0];
      kind = header_type(header);
      if (!info.good) begin
        crc_errors++;
        flits_lost();
        return;
      end

      // Link start handshake
      if (kind == FLIT_INIT) begin
        if (up) begin
          if (header_init_ack(header)) begin
            info.ignored = 1'b1;
            return;
          end
          link_start();
          info.started = 1'b1;
        end
        init_received = 1'b1;
        if (header_init_ack(header)) begin
          up = 1'b1;
          info.went_up = 1'b1;
        end
        return;
      end
      if (!up) begin
        // Headers sent before the far end restarted carry stale acks and credits
        if (!init_received) begin
          info.ignored = 1'b1;
          return;
        end
        up = 1'b1;
        info.went_up = 1'b1;
      end

      take_ack(header, info);
      take_credits(header);
      if (header_replay_req(header) != toggle_seen) begin
        toggle_seen = header_replay_req(header);
        replay_wanted = 1'b1;
        requests_seen++;
        info.replay_asked = 1'b1;
      end
      // A data flit with seq E-32 to E-1 is a duplicate from a replay, and a good idle flit with seq E
      // shows that nothing is missing
      behind = expected - header_seq(header);
      if (kind == FLIT_DATA && behind == 8'd0) begin
        accept(info.flit);
        info.accepted = 1'b1;
      end else if (kind == FLIT_DATA && int'(behind) <= MAX_HELD) begin
        duplicates++;
      end else if (kind == FLIT_IDLE && behind == 8'd0) begin
        waiting = 1'b0;
      end else begin
        flits_lost();
      end
    endfunction

    // Take one beat from the link
    function rx_info_t rx_beat(beat_t raw);
      rx_info_t info;
      info = '{frame: FRAME_NONE, beat: 0, exact_marker: 1'b0, flit: '0, good: 1'b0, accepted: 1'b0,
               ack_moved: 1'b0, ack_before: 8'd0, ack_after: 8'd0, started: 1'b0, went_up: 1'b0,
               replay_asked: 1'b0, ignored: 1'b0};
      info.frame = framer.push(raw);
      info.beat = framer.beat_index;
      info.exact_marker = framer.exact_marker;
      if (info.frame == FRAME_FLIT) begin
        info.flit = framer.flit;
        info.good = framer.crc_ok && header_type(framer.flit[0]) <= FLIT_INIT;
        receive(info);
      end
      return info;
    endfunction

    // One receive clock cycle: repeat the replay request while waiting
    function void tick();
      if (!waiting) return;
      wait_cycles++;
      if (wait_cycles >= RETOGGLE_CYCLES) begin
        toggle = ~toggle;
        wait_cycles = 0;
        replay_requests++;
      end
    endfunction

    // Read one flit out of the VC buffer toward the crossbar
    function bit drain_one();
      for (int step = 0; step < VC_COUNT; step++) begin
        int vc;
        vc = (drain_turn + step) % VC_COUNT;
        if (vc_buffer[vc].size() > 0) begin
          void'(vc_buffer[vc].pop_front());
          void'(near_slots.give(vc));
          freed[vc] = freed[vc] + 8'd1;
          drain_turn = (vc + 1) % VC_COUNT;
          drained++;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

endpackage
