// =============================================================================
// shispare_la_model.sv : reference model and traffic generators
// =============================================================================

package shispare_la_model_pkg;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  typedef bit [1023:0] flit_t;
  typedef bit [127:0]  beat_t;
  typedef bit [31:0]   dword_t;

  localparam int UP   = 0;
  localparam int DOWN = 1;

  localparam int FLIT_IDLE   = 0;
  localparam int FLIT_NEW    = 1;
  localparam int FLIT_REPLAY = 2;

  localparam int MAX_ENTRIES = 12;

  // Event codes
  localparam int EV_LANE_ERROR    = 1;
  localparam int EV_CRC_FAIL      = 2;
  localparam int EV_ALIGN_LOSS    = 3;
  localparam int EV_SEQ_ERROR     = 4;
  localparam int EV_MISMATCH      = 5;
  localparam int EV_ACK_WINDOW    = 6;
  localparam int EV_TAP_LOSS      = 7;
  localparam int EV_WIN_OVERRUN   = 8;
  localparam int EV_CREDIT_OVER   = 9;
  localparam int EV_OVER_RETURN   = 10;
  localparam int EV_MALFORMED     = 11;

  // Counter numbers
  localparam int CNT_GOOD         = 0;
  localparam int CNT_CRC          = 1;
  localparam int CNT_LANE         = 2;
  localparam int CNT_ALIGN        = 3;
  localparam int CNT_SEQ          = 4;
  localparam int CNT_REPLAY       = 5;
  localparam int CNT_MISMATCH     = 6;
  localparam int CNT_ACK_WINDOW   = 7;
  localparam int CNT_TAP_LOSS     = 8;
  localparam int CNT_WIN_OVERRUN  = 9;
  localparam int CNT_PACKETS      = 10;
  localparam int CNT_MALFORMED    = 11;
  localparam int CNT_CREDIT_OVER  = 12;
  localparam int CNT_OVER_RETURN  = 13;
  localparam int CNT_WRITTEN      = 14;
  localparam int CNT_DROPPED      = 15;

  // Event code to counter number
  function automatic int counter_of(int code);
    case (code)
      EV_LANE_ERROR:  return CNT_LANE;
      EV_CRC_FAIL:    return CNT_CRC;
      EV_ALIGN_LOSS:  return CNT_ALIGN;
      EV_SEQ_ERROR:   return CNT_SEQ;
      EV_MISMATCH:    return CNT_MISMATCH;
      EV_ACK_WINDOW:  return CNT_ACK_WINDOW;
      EV_TAP_LOSS:    return CNT_TAP_LOSS;
      EV_WIN_OVERRUN: return CNT_WIN_OVERRUN;
      EV_CREDIT_OVER: return CNT_CREDIT_OVER;
      EV_OVER_RETURN: return CNT_OVER_RETURN;
      default:        return CNT_MALFORMED;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Flit helpers
  // ---------------------------------------------------------------------------

  function automatic dword_t get_dword(flit_t flit, int index);
    return flit[32*index +: 32];
  endfunction

  // Class methods are compiled once, where package functions are copied into every caller.
  class flit_tools;
    static function bit [31:0] crc32(flit_t flit);
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 124; i++) begin
        crc ^= {24'd0, flit[8*i +: 8]};
        for (int k = 0; k < 8; k++)
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
      return ~crc;
    endfunction

    static function flit_t seal(flit_t flit);
      flit[32*31 +: 32] = crc32(flit);
      return flit;
    endfunction

    static function bit crc_ok(flit_t flit);
      return crc32(flit) == flit[32*31 +: 32];
    endfunction

    static function dword_t flit_header(int flit_type, bit [7:0] seq, bit ack_valid, bit [7:0] ack_seq,
                                           bit [4:0] offset);
      return {8'd0, ack_seq, seq, offset, ack_valid, flit_type[1:0]};
    endfunction

    // Rewrites the flit header fields that a replay or a new ack changes, and the CRC.
    static function flit_t restamp(flit_t flit, int flit_type, bit ack_valid, bit [7:0] ack_seq);
      flit[1:0]   = flit_type[1:0];
      flit[2]     = ack_valid;
      flit[23:16] = ack_seq;
      return seal(flit);
    endfunction

    // Beat byte i comes from byte i/4 of lane i mod 4.
    static function bit [127:0] beat_to_lanes(beat_t beat);
      bit [127:0] lanes;
      for (int i = 0; i < 16; i++)
        lanes[32*(i%4) + 8*(i/4) +: 8] = beat[8*i +: 8];
      return lanes;
    endfunction
  endclass

  function automatic bit [31:0] crc32(flit_t flit);
    return flit_tools::crc32(flit);
  endfunction

  function automatic flit_t seal(flit_t flit);
    return flit_tools::seal(flit);
  endfunction

  function automatic bit crc_ok(flit_t flit);
    return flit_tools::crc_ok(flit);
  endfunction

  function automatic dword_t flit_header(int flit_type, bit [7:0] seq, bit ack_valid, bit [7:0] ack_seq,
                                         bit [4:0] offset);
    return flit_tools::flit_header(flit_type, seq, ack_valid, ack_seq, offset);
  endfunction

  function automatic flit_t restamp(flit_t flit, int flit_type, bit ack_valid, bit [7:0] ack_seq);
    return flit_tools::restamp(flit, flit_type, ack_valid, ack_seq);
  endfunction

  function automatic bit [127:0] beat_to_lanes(beat_t beat);
    return flit_tools::beat_to_lanes(beat);
  endfunction

  function automatic dword_t packet_header(int packet_type, int vc, int length, int credits, bit [7:0] free);
    return {free, credits[7:0], 2'b00, length[5:0], 1'b0, vc[2:0], packet_type[3:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so that a reseeded $urandom leaves the stimulus as it is.
  class prng;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function bit [63:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Packet source and flit builder, one per direction
  // ---------------------------------------------------------------------------

  class flit_stream;
    prng    rng;
    dword_t carry[$];

    // Packet mix
    int min_length       = 2;
    int max_length       = 14;
    int short_percent    = 20;
    int pad_percent      = 10;
    int credit_percent   = 30;
    int malformed_percent = 0;
    int fixed_length     = 0;
    int data_vc          = -1;
    bit header_at_end    = 0;

    // New flits that begin inside a packet and carry a wrong first-packet offset
    int wrong_offset_percent = 0;
    int wrong_offsets        = 0;

    // Credits sent and owed to the other direction
    int data_sent[8];
    int credit_owed[8];

    function new(bit [31:0] seed);
      rng = new(seed);
      foreach (data_sent[v]) begin
        data_sent[v]   = 0;
        credit_owed[v] = 0;
      end
    endfunction

    function void owe(int vc, int count);
      credit_owed[vc] += count;
    endfunction

    function void next_packet(ref dword_t words[$]);
      int length;
      int vc;
      int owed_vc;

      words.delete();

      // Credit return
      owed_vc = -1;
      for (int v = 0; v < 8; v++)
        if (credit_owed[v] > 0 && owed_vc < 0)
          owed_vc = v;
      if (owed_vc >= 0 && rng.chance(credit_percent)) begin
        int count;
        count = rng.range(1, credit_owed[owed_vc] < 40 ? credit_owed[owed_vc] : 40);
        credit_owed[owed_vc] -= count;
        length = rng.range(2, 3);
        words.push_back(packet_header(1, owed_vc, length, count, rng.next()));
        for (int i = 1; i < length; i++)
          words.push_back(rng.next());
        return;
      end

      // Data packet
      if (fixed_length != 0)
        length = fixed_length;
      else if (rng.chance(short_percent))
        length = 2;
      else
        length = rng.range(min_length, max_length);
      vc = (data_vc >= 0) ? data_vc : rng.range(0, 7);
      data_sent[vc]++;
      if (rng.chance(malformed_percent)) begin
        words.push_back(packet_header(rng.range(2, 15), vc, rng.range(0, 1), 0, rng.next()));
        words.push_back(rng.next());
        return;
      end
      words.push_back(packet_header(rng.range(2, 15), vc, length, 0, rng.next()));
      for (int i = 1; i < length; i++)
        words.push_back(rng.next());
    endfunction

    // A new or idle flit with the next packets of the stream
    function flit_t build(int flit_type, bit [7:0] seq, bit ack_valid, bit [7:0] ack_seq);
      flit_t   flit;
      int      position;
      int      carried;
      bit [4:0] offset;
      dword_t  words[$];

      flit = '0;
      for (int d = 1; d < 31; d++)
        flit[32*d +: 32] = rng.next();
      offset = 0;
      position = 1;
      carried = carry.size();

      if (flit_type == FLIT_NEW) begin
        while (carry.size() > 0 && position <= 30) begin
          flit[32*position +: 32] = carry.pop_front();
          position++;
        end
        // A filler packet that ends at dword 29 puts the next header at dword 30.
        if (header_at_end && position <= 28) begin
          words.delete();
          data_sent[0]++;
          words.push_back(packet_header(rng.range(2, 15), 0, 30 - position, 0, rng.next()));
          for (int i = 1; i < 30 - position; i++)
            words.push_back(rng.next());
          if (offset == 0)
            offset = position[4:0];
          foreach (words[i])
            flit[32*(position + i) +: 32] = words[i];
          position = 30;
        end
        while (position <= 30) begin
          if (rng.chance(pad_percent) && !header_at_end) begin
            flit[32*position +: 32] = {rng.next() & 32'hFFFF_FFF0};
            break;
          end
          next_packet(words);
          if (offset == 0)
            offset = position[4:0];
          foreach (words[i]) begin
            if (position <= 30) begin
              flit[32*position +: 32] = words[i];
              position++;
            end else begin
              carry.push_back(words[i]);
            end
          end
        end

        // Wrong offset: 0, a dword of the carried packet, or any other value. The draw is skipped
        // at 0%, so that the other runs keep their stimulus.
        if (wrong_offset_percent > 0 && carried > 0 && rng.chance(wrong_offset_percent)) begin
          bit [4:0] wrong;
          do begin
            case (rng.range(0, 2))
              0:       wrong = 5'd0;
              1:       wrong = 5'(rng.range(1, (carried < 30) ? carried : 30));
              default: wrong = 5'(rng.range(0, 31));
            endcase
          end while (wrong == offset);
          offset = wrong;
          wrong_offsets++;
        end
      end

      flit[31:0] = flit_header(flit_type, seq, ack_valid, ack_seq, offset);
      return seal(flit);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Predicted items
  // ---------------------------------------------------------------------------

  typedef struct {
    longint    cycle;
    int        order;
    bit        is_event;
    int        code;
    bit        late_expected;
    bit [63:0] data;
  } candidate_t;

  // Packet events reach the record writer a fixed number of cycles after the
  // records of packets that drained with them. The delay of each code is free
  // at the ports, so these are the pipeline's own: the malformed flag leaves
  // the extractor one stage ahead of the filter register, and the credit
  // checker registers its inputs and then its per-VC terms.
  localparam int WRITER_DELAY_MALFORMED = -1;
  localparam int WRITER_DELAY_CREDIT    = 2;

  // The model moves expected at the verdict, the tracker at beat 0 of the
  // drained flit. A packet event record therefore shows the value the model
  // held this many cycles after the record's own cycle.
  localparam int EXPECTED_LAG = 5;

  typedef struct {
    longint cycle;
    int     order;
    int     target;
    bit     is_return;
    int     vc;
    int     count;
  } credit_op_t;

  typedef struct {
    bit       in_packet;
    int       remaining;
    bit       pending;
    dword_t   header;
    bit [7:0] seq;
  } extract_state_t;

  // ---------------------------------------------------------------------------
  // One direction
  // ---------------------------------------------------------------------------

  class direction_model;
    int direction;

    // Alignment
    bit    locked;
    int    pass_run;
    int    fail_run;
    bit    slip_pending;
    int    beat_index;
    flit_t assembly;

    // Tracker
    bit       synced;
    bit [7:0] expected;
    bit [7:0] oldest;
    bit [7:0] newest;
    bit       window_empty;
    bit       tap_fail_pending;
    bit       pointers_known;
    bit       ack_known;
    bit       slot_valid[128];
    bit       slot_lap[128];
    flit_t    shadow[128];

    // Extractor
    extract_state_t resume;
    extract_state_t checkpoint[128];

    // Credit checker
    int  available[8];
    int  limit[8];
    bit  suspended;

    // Core registers
    bit        trace_enable;
    bit        event_enable;
    int        entries;
    bit [63:0] match[MAX_ENTRIES];
    bit [63:0] mask[MAX_ENTRIES];
    bit [MAX_ENTRIES-1:0] filter_enable;

    // Counters and records
    longint     count[16];
    candidate_t candidates[$];
    int         order;
    bit [63:0]  packet_records[$];
    bit [63:0]  event_records[$];
    bit [63:0]  all_records[$];
    int         dropped_candidates[$];
    int         candidate_total;

    // Expected sequence number after each change, with the model cycle
    longint     expected_cycle[$];
    bit [7:0]   expected_value[$];

    // Staging queue between settles, and the last model cycle run
    int         queue_occupancy;
    longint     queue_cycle;
    longint     last_cycle;

    function new(int direction_number);
      direction = direction_number;
      entries = 8;
      foreach (count[k])
        count[k] = 0;
      foreach (limit[v])
        limit[v] = 0;
      order = 0;
      candidate_total = 0;
      last_cycle = 0;
      core_reset();
    endfunction

    function void core_reset();
      locked = 0;
      pass_run = 0;
      fail_run = 0;
      slip_pending = 0;
      beat_index = 0;
      assembly = '0;
      synced = 0;
      expected = 0;
      oldest = 0;
      newest = 8'hFF;
      window_empty = 1;
      tap_fail_pending = 0;
      pointers_known = 1;
      ack_known = 0;
      foreach (slot_valid[s]) begin
        slot_valid[s] = 0;
        slot_lap[s] = 0;
      end
      resume = '{default: 0};
      foreach (available[v]) begin
        available[v] = 0;
        limit[v] = 0;
      end
      suspended = 1;
      trace_enable = 0;
      event_enable = 0;
      filter_enable = '0;
      queue_occupancy = 0;
      queue_cycle = 0;
      foreach (match[e]) begin
        match[e] = '0;
        mask[e] = '0;
      end
    endfunction

    function bit stored(bit [7:0] seq);
      bit [7:0] distance;
      distance = expected - 8'd1 - seq;
      return slot_valid[seq[6:0]] && slot_lap[seq[6:0]] == seq[7] && distance < 128;
    endfunction

    function void add_candidate(longint cycle, bit is_event, int code, bit [63:0] data, bit late_expected = 0);
      candidate_t item;
      item.cycle = cycle;
      item.order = order++;
      item.is_event = is_event;
      item.code = code;
      item.late_expected = late_expected;
      item.data = data;
      candidates.push_back(item);
    endfunction

    function void event_fired(int code, longint cycle);
      count[counter_of(code)]++;
      if (event_enable)
        add_candidate(cycle, 1, code, {2'b01, code[3:0], expected, 50'd0});
    endfunction

    // Events of a packet, given the cycle of the packet's own record
    function void packet_event_fired(int code, longint cycle);
      int delay;
      delay = (code == EV_MALFORMED) ? WRITER_DELAY_MALFORMED : WRITER_DELAY_CREDIT;
      count[counter_of(code)]++;
      if (event_enable)
        add_candidate(cycle + delay, 1, code, {2'b01, code[3:0], 58'd0}, 1);
    endfunction

    function void note_expected(longint cycle);
      last_cycle = cycle;
      if (expected_value.size() == 0 || expected_value[$] != expected) begin
        expected_cycle.push_back(cycle);
        expected_value.push_back(expected);
      end
    endfunction

    // The value held after the given cycle; a cycle not yet run gives the latest
    function bit [7:0] expected_at(longint cycle);
      for (int i = expected_cycle.size() - 1; i >= 0; i--)
        if (expected_cycle[i] <= cycle)
          return expected_value[i];
      return (expected_value.size() > 0) ? expected_value[0] : expected;
    endfunction

    function int select_entry(bit [63:0] first64);
      for (int e = 0; e < entries; e++)
        if (filter_enable[e] && ((first64 & mask[e]) == (match[e] & mask[e])))
          return e;
      return -1;
    endfunction

    // Staging queue and trace FIFO write, with the FIFO taken as never full.
    // Candidates from the horizon on are kept for a later call, and the queue
    // carries its occupancy over, so a settle in mid-traffic neither looks up
    // an expected value the model has not reached nor empties the queue. The
    // default horizon is the first cycle whose expected value is not known.
    function void settle_records(longint horizon = -1);
      candidate_t sorted[$];
      candidate_t later[$];
      int         index;

      if (horizon < 0)
        horizon = last_cycle - EXPECTED_LAG;

      foreach (candidates[i])
        if (candidates[i].cycle < horizon)
          sorted.push_back(candidates[i]);
        else
          later.push_back(candidates[i]);
      candidates = later;
      sorted.sort() with (item.cycle * 64'd1048576 + (item.is_event ? 64'd524288 + 64'(item.code) : 64'(item.order)));
      index = 0;

      while (index < sorted.size()) begin
        int free;
        int start;
        int event_seen;

        // One entry leaves in every cycle up to the next candidate
        while (queue_cycle < sorted[index].cycle && queue_occupancy > 0) begin
          queue_occupancy--;
          queue_cycle++;
        end
        if (queue_cycle < sorted[index].cycle)
          queue_cycle = sorted[index].cycle;

        start = queue_occupancy;
        free = 4 - queue_occupancy;
        event_seen = 0;
        while (index < sorted.size() && sorted[index].cycle <= queue_cycle) begin
          candidate_t item;
          item = sorted[index];
          index++;
          // Only the lowest code of a cycle becomes a record.
          if (item.is_event && event_seen > 0)
            continue;
          if (item.is_event)
            event_seen++;
          if (item.late_expected)
            item.data[57:50] = expected_at(item.cycle + EXPECTED_LAG);
          candidate_total++;
          if (free > 0) begin
            free--;
            queue_occupancy++;
            count[CNT_WRITTEN]++;
            all_records.push_back(item.data);
            if (item.is_event)
              event_records.push_back(item.data);
            else
              packet_records.push_back(item.data);
          end else begin
            count[CNT_DROPPED]++;
            dropped_candidates.push_back(candidate_total - 1);
          end
        end
        if (start > 0)
          queue_occupancy--;
        queue_cycle++;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // The slice
  // ---------------------------------------------------------------------------

  class slice_model;
    direction_model side[2];
    credit_op_t     credit_ops[$];
    int             credit_order;
    longint         now;
    bit [7:0]       ack_queue_value[$];
    int             ack_queue_target[$];
    bit             rate;

    function new(int filter_entries = 8);
      side[UP]   = new(UP);
      side[DOWN] = new(DOWN);
      side[UP].entries   = filter_entries;
      side[DOWN].entries = filter_entries;
      credit_order = 0;
      now = 0;
      rate = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Resets and registers
    // -------------------------------------------------------------------------

    function void core_reset();
      process_credit(now + 64);
      side[UP].settle_records(now + 1024);
      side[DOWN].settle_records(now + 1024);
      credit_ops.delete();
      ack_queue_value.delete();
      ack_queue_target.delete();
      side[UP].core_reset();
      side[DOWN].core_reset();
    endfunction

    // Power-on, which returns RATE to mode A and clears every count
    function void power_on();
      core_reset();
      rate = 0;
      for (int d = 0; d < 2; d++)
        foreach (side[d].count[k])
          side[d].count[k] = 0;
    endfunction

    function void counter_clear();
      settle();
      for (int d = 0; d < 2; d++)
        foreach (side[d].count[k])
          side[d].count[k] = 0;
    endfunction

    function void reg_write(bit [11:0] address, bit [31:0] data);
      int d;
      settle();
      case (address) inside
        12'h004: rate = data[0];
        12'h00C: if (data[0]) counter_clear();
        12'h100: begin
          side[UP].trace_enable   = data[0];
          side[DOWN].trace_enable = data[1];
          side[UP].event_enable   = data[2];
          side[DOWN].event_enable = data[3];
        end
        12'h108: begin
          for (d = 0; d < 2; d++)
            if (data[d]) begin
              foreach (side[d].available[v])
                side[d].available[v] = side[d].limit[v];
              side[d].suspended = 0;
            end
        end
        [12'h140:12'h17C]: begin
          d = (address >= 12'h160) ? DOWN : UP;
          side[d].limit[(address - (d == UP ? 12'h140 : 12'h160)) / 4] = data[7:0];
        end
        12'h1C0: side[UP].filter_enable = data[MAX_ENTRIES-1:0] & ~({MAX_ENTRIES{1'b1}} << side[UP].entries);
        12'h1C4: side[DOWN].filter_enable = data[MAX_ENTRIES-1:0] & ~({MAX_ENTRIES{1'b1}} << side[DOWN].entries);
        [12'h200:12'h3FF]: begin
          int entry;
          int field;
          d = (address >= 12'h300) ? DOWN : UP;
          entry = (address[7:0]) / 16;
          field = address[3:2];
          if (entry < side[d].entries)
            case (field)
              0: side[d].match[entry][31:0]  = data;
              1: side[d].match[entry][63:32] = data;
              2: side[d].mask[entry][31:0]   = data;
              default: side[d].mask[entry][63:32] = data;
            endcase
        end
        default: ;
      endcase
    endfunction

    // Value of a register read, or 'x' bits where the model has no value
    function bit [31:0] reg_value(bit [11:0] address);
      int d;
      case (address) inside
        12'h000: return 32'h534C_4101;
        12'h004: return {31'd0, rate};
        12'h008: return rate ? 32'd2 : 32'd1;
        12'h100: return {28'd0, side[DOWN].event_enable, side[UP].event_enable,
                         side[DOWN].trace_enable, side[UP].trace_enable};
        12'h104: return {24'd0, side[DOWN].suspended, side[UP].suspended,
                         side[DOWN].tap_fail_pending, side[UP].tap_fail_pending,
                         side[DOWN].synced, side[UP].synced, side[DOWN].locked, side[UP].locked};
        12'h10C, 12'h110: begin
          d = (address == 12'h110) ? DOWN : UP;
          return {7'd0, side[d].window_empty, side[d].newest, side[d].oldest, side[d].expected};
        end
        [12'h140:12'h17C]: begin
          d = (address >= 12'h160) ? DOWN : UP;
          return side[d].limit[(address - (d == UP ? 12'h140 : 12'h160)) / 4];
        end
        [12'h180:12'h1BC]: begin
          d = (address >= 12'h1A0) ? DOWN : UP;
          return side[d].available[(address - (d == UP ? 12'h180 : 12'h1A0)) / 4];
        end
        12'h1C0: return 32'(side[UP].filter_enable);
        12'h1C4: return 32'(side[DOWN].filter_enable);
        [12'h200:12'h3FF]: begin
          int entry;
          d = (address >= 12'h300) ? DOWN : UP;
          entry = (address[7:0]) / 16;
          case (address[3:2])
            0: return side[d].match[entry][31:0];
            1: return side[d].match[entry][63:32];
            2: return side[d].mask[entry][31:0];
            default: return side[d].mask[entry][63:32];
          endcase
        end
        [12'h400:12'h47C]: begin
          d = (address >= 12'h440) ? DOWN : UP;
          return side[d].count[(address - (d == UP ? 12'h400 : 12'h440)) / 4][31:0];
        end
        default: return 32'd0;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    // One core cycle of both directions, in order of time
    function void cycle(bit [127:0] up_data, bit [3:0] up_valid, bit [127:0] down_data, bit [3:0] down_valid);
      process_credit(now);
      lane_input(UP, up_data, up_valid);
      lane_input(DOWN, down_data, down_valid);
      while (ack_queue_value.size() > 0)
        receive_ack(ack_queue_target.pop_front(), ack_queue_value.pop_front());
      side[UP].note_expected(now);
      side[DOWN].note_expected(now);
      now++;
    endfunction

    function void idle_cycles(int cycles);
      repeat (cycles)
        cycle('0, 4'd0, '0, 4'd0);
    endfunction

    function void lane_input(int d, bit [127:0] lanes, bit [3:0] valid);
      direction_model m;
      beat_t beat;
      m = side[d];
      if (valid == 4'd0)
        return;
      if (valid != 4'hF) begin
        m.event_fired(EV_LANE_ERROR, now);
        return;
      end
      for (int i = 0; i < 16; i++)
        beat[8*i +: 8] = lanes[32*(i%4) + 8*(i/4) +: 8];
      if (m.slip_pending) begin
        m.slip_pending = 0;
        return;
      end
      m.assembly[128*m.beat_index +: 128] = beat;
      m.beat_index++;
      if (m.beat_index == 8) begin
        m.beat_index = 0;
        verdict(d, m.assembly);
      end
    endfunction

    function void verdict(int d, flit_t flit);
      direction_model m;
      m = side[d];
      if (crc_ok(flit)) begin
        m.count[CNT_GOOD]++;
        m.fail_run = 0;
        if (!m.locked) begin
          m.pass_run++;
          if (m.pass_run >= 2)
            m.locked = 1;
        end
        good_flit(d, flit);
      end else begin
        m.event_fired(EV_CRC_FAIL, now);
        if (m.synced)
          m.tap_fail_pending = 1;
        if (!m.locked) begin
          // After a pass the search rides through two failures in a row, as lock does, and the
          // third in a row slips. With no pass to count, every failure slips.
          if (m.pass_run > 0) begin
            m.fail_run = 1;
          end else if (m.fail_run == 1) begin
            m.fail_run = 2;
          end else begin
            m.slip_pending = 1;
            m.fail_run = 0;
          end
        end else begin
          m.fail_run++;
          if (m.fail_run == 3) begin
            // Its record is formed in the cycle after the CRC failure record of the same verdict.
            m.event_fired(EV_ALIGN_LOSS, now + 1);
            m.slip_pending = 1;
            m.locked = 0;
            m.fail_run = 0;
          end
        end
        m.pass_run = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Tracker
    // -------------------------------------------------------------------------

    function void good_flit(int d, flit_t flit);
      direction_model m;
      int       flit_type;
      bit [7:0] seq;
      m = side[d];
      flit_type = flit[1:0];
      seq = flit[15:8];

      if (flit[2]) begin
        ack_queue_target.push_back(1 - d);
        ack_queue_value.push_back(flit[23:16]);
      end

      if (flit_type == FLIT_REPLAY)
        m.count[CNT_REPLAY]++;

      if (flit_type == FLIT_IDLE || flit_type == 3)
        return;

      if (!m.synced) begin
        if (flit_type == FLIT_NEW) begin
          m.expected = seq + 8'd1;
          m.synced = 1;
          m.tap_fail_pending = 0;
          m.ack_known = 0;
          store(d, flit, 1);
        end
        return;
      end

      if (flit_type == FLIT_NEW) begin
        if (seq == m.expected) begin
          m.expected = seq + 8'd1;
          m.tap_fail_pending = 0;
          store(d, flit, 0);
        end else if (!m.tap_fail_pending) begin
          m.event_fired(EV_SEQ_ERROR, now);
        end
        return;
      end

      // A first good copy keeps tap fail pending; an old copy behind expected is dropped quietly.
      if (m.stored(seq)) begin
        compare(d, flit);
      end else if (seq == m.expected) begin
        m.expected = seq + 8'd1;
        store(d, flit, 0);
      end else if (!m.tap_fail_pending && 8'(seq - m.expected) inside {[1:127]}) begin
        m.event_fired(EV_SEQ_ERROR, now);
      end
    endfunction

    function void store(int d, flit_t flit, bit resync);
      direction_model m;
      bit [7:0] seq;
      extract_state_t start;
      m = side[d];
      seq = flit[15:8];

      m.shadow[seq[6:0]] = flit;
      m.slot_valid[seq[6:0]] = 1;
      m.slot_lap[seq[6:0]] = seq[7];
      m.pointers_known = 1;
      if (m.window_empty) begin
        m.oldest = seq;
        m.newest = seq;
        m.window_empty = 0;
      end else begin
        m.newest = seq;
        if (8'(seq - m.oldest) >= 128) begin
          m.oldest = seq - 8'd127;
          m.event_fired(EV_WIN_OVERRUN, now);
        end
      end

      if (resync)
        start = '{default: 0};
      else
        start = m.resume;
      m.checkpoint[seq[6:0]] = start;
      m.resume = extract(d, flit, start, 0);
    endfunction

    function void compare(int d, flit_t flit);
      direction_model m;
      flit_t original;
      flit_t difference;
      bit [7:0] seq;
      m = side[d];
      seq = flit[15:8];
      original = m.shadow[seq[6:0]];
      difference = original ^ flit;
      difference[2:0]   = '0;
      difference[23:16] = '0;
      difference[1023:992] = '0;
      if (difference != '0)
        m.event_fired(EV_MISMATCH, now);
      void'(extract(d, flit, m.checkpoint[seq[6:0]], 1));
    endfunction

    function void receive_ack(int d, bit [7:0] ack);
      direction_model m;
      m = side[d];
      if (!m.synced)
        return;
      if (m.tap_fail_pending && 8'(ack - m.expected) < 128) begin
        m.event_fired(EV_TAP_LOSS, now);
        m.tap_fail_pending = 0;
        m.synced = 0;
        m.window_empty = 1;
        m.oldest = ack + 8'd1;
        m.newest = ack;
        foreach (m.slot_valid[s])
          m.slot_valid[s] = 0;
        // The suspension starts in the same step that clears tap fail pending, so no credit event
        // can slip in between.
        side[UP].suspended = 1;
        side[DOWN].suspended = 1;
      end else if (!m.window_empty && 8'(ack - m.oldest) <= 8'(m.newest - m.oldest)) begin
        if (ack == m.newest)
          m.window_empty = 1;
        m.oldest = ack + 8'd1;
        m.ack_known = 1;
      end else if (ack == m.oldest - 8'd1) begin
        m.ack_known = 1;
      end else if (!m.ack_known && 8'(m.oldest - 8'd1 - ack) inside {[1:127]}) begin
      end else begin
        m.event_fired(EV_ACK_WINDOW, now);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Extractor
    // -------------------------------------------------------------------------

    function void emit(int d, dword_t header, dword_t payload, bit [7:0] seq, bit [4:0] offset,
                       bit replay, int payload_dword);
      direction_model m;
      longint when;
      int entry;
      int length;
      m = side[d];
      when = now + 1 + payload_dword / 4;
      m.count[CNT_PACKETS]++;

      length = header[13:8];
      if (length < 2)
        m.packet_event_fired(EV_MALFORMED, when);

      if (!replay && header[3:0] == 1)
        queue_credit(when, 1 - d, 1, header[6:4], header[23:16]);
      else if (!replay && header[3:0] >= 2)
        queue_credit(when, d, 0, header[6:4], 1);

      if (m.trace_enable) begin
        entry = m.select_entry({payload, header});
        if (entry >= 0)
          m.add_candidate(when, 0, 0, {2'b00, replay, entry[3:0], seq, offset, payload[11:0], header});
      end
    endfunction

    // Packets of one flit from a start state; returns the end state
    function extract_state_t extract(int d, flit_t flit, extract_state_t start, bit replay);
      extract_state_t state;
      bit [7:0] seq;
      int position;
      int length;
      dword_t header;

      seq = flit[15:8];
      state = '{default: 0};

      if (start.pending) begin
        header = start.header;
        emit(d, header, get_dword(flit, 1), start.seq, 5'd30, replay, 1);
        length = header[13:8];
        if (length < 2)
          length = 2;
        position = length;
      end else if (start.in_packet) begin
        position = 1 + start.remaining;
      end else begin
        position = flit[7:3];
        if (position == 31 || position == 0)
          return state;
      end

      if (position > 31) begin
        state.in_packet = 1;
        state.remaining = position - 31;
        return state;
      end

      while (position <= 30) begin
        header = get_dword(flit, position);
        if (header[3:0] == 0)
          return state;
        length = header[13:8];
        if (length < 2)
          length = 2;
        if (position == 30) begin
          state.pending = 1;
          state.header = header;
          state.seq = seq;
          return state;
        end
        emit(d, header, get_dword(flit, position + 1), seq, position[4:0], replay, position + 1);
        position += length;
      end

      if (position > 31) begin
        state.in_packet = 1;
        state.remaining = position - 31;
      end
      return state;
    endfunction

    // -------------------------------------------------------------------------
    // Credit checkers
    // -------------------------------------------------------------------------

    function void queue_credit(longint when, int target, bit is_return, int vc, int amount);
      credit_op_t op;
      op.cycle = when;
      op.order = credit_order++;
      op.target = target;
      op.is_return = is_return;
      op.vc = vc;
      op.count = amount;
      credit_ops.push_back(op);
    endfunction

    // Returns ahead of consumes in a cycle, each in stream order
    function void process_credit(longint last_cycle);
      credit_op_t ready[$];
      credit_op_t later[$];
      foreach (credit_ops[i])
        if (credit_ops[i].cycle <= last_cycle)
          ready.push_back(credit_ops[i]);
        else
          later.push_back(credit_ops[i]);
      credit_ops = later;
      ready.sort() with (item.cycle * 64'd1048576 + (item.is_return ? 64'd0 : 64'd524288) + 64'(item.order));
      foreach (ready[i]) begin
        direction_model m;
        bit flags;
        m = side[ready[i].target];
        flags = !m.suspended && !side[UP].tap_fail_pending && !side[DOWN].tap_fail_pending;
        if (ready[i].is_return) begin
          m.available[ready[i].vc] += ready[i].count;
          if (m.available[ready[i].vc] > m.limit[ready[i].vc]) begin
            m.available[ready[i].vc] = m.limit[ready[i].vc];
            if (flags)
              m.packet_event_fired(EV_OVER_RETURN, ready[i].cycle);
          end
        end else begin
          if (m.available[ready[i].vc] == 0) begin
            if (flags)
              m.packet_event_fired(EV_CREDIT_OVER, ready[i].cycle);
          end else begin
            m.available[ready[i].vc]--;
          end
        end
      end
    endfunction

    // Completes every pending operation and the records of the traffic so far
    function void settle();
      process_credit(now + 64);
      side[UP].settle_records();
      side[DOWN].settle_records();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Lane stimulus queues
  // ---------------------------------------------------------------------------

  class lane_queues;
    bit [127:0] data[2][$];
    bit [3:0]   valid[2][$];

    function void push_beat(int d, beat_t beat, bit [3:0] beat_valid);
      data[d].push_back(beat_valid == 4'd0 ? '0 : beat_to_lanes(beat));
      valid[d].push_back(beat_valid);
    endfunction

    function void push_flit(int d, flit_t flit, int first = 0, int last = 7);
      for (int b = first; b <= last; b++)
        push_beat(d, flit[128*b +: 128], 4'hF);
    endfunction

    function void push_gap(int d, int cycles);
      repeat (cycles)
        push_beat(d, '0, 4'd0);
    endfunction

    // Pads the shorter queue so that both directions start their next flit together
    function void even_up();
      while (valid[UP].size() < valid[DOWN].size())
        push_beat(UP, '0, 4'd0);
      while (valid[DOWN].size() < valid[UP].size())
        push_beat(DOWN, '0, 4'd0);
    endfunction

    function int size(int d);
      return valid[d].size();
    endfunction

    function void pop(int d, output bit [127:0] lanes, output bit [3:0] lane_valid);
      lanes = '0;
      lane_valid = 4'd0;
      if (valid[d].size() > 0) begin
        lanes = data[d].pop_front();
        lane_valid = valid[d].pop_front();
      end
    endfunction
  endclass

endpackage
