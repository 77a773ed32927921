// Reference model of the hub as seen at its ports
`timescale 1ns/1ps
package roi_model_pkg;

  // Line coding
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE = 8'h78;
  localparam logic [7:0] TYPE_START = 8'h1E;
  localparam logic [7:0] TYPE_END = 8'hE1;

  // A block as it lies on the wire, header in [1:0]
  typedef struct packed {
    logic [63:0] payload;
    logic [1:0]  sync;
  } block_t;

  // Readout status bits; bit 2 is a saturated count or records dropped at an overloaded bank
  localparam int STATUS_EXPIRED = 0;
  localparam int STATUS_NOT_RECORDED = 1;
  localparam int STATUS_SATURATED = 2;
  localparam int STATUS_LOST = 2;

  localparam int BANK_DEPTH = 256;
  localparam int BANK_COUNT_MAX = 127;

  // An overloaded bank keeps at least this many records of each crossing
  localparam int BANK_KEEP = 16;

  // Ring status codes
  localparam logic [2:0] RING_DONE = 3'b001;
  localparam logic [2:0] RING_REFUSED = 3'b010;
  localparam logic [2:0] RING_NO_REGISTER = 3'b011;
  localparam logic [2:0] RING_READ_ONLY = 3'b100;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CORE_CTRL = 8'h01;
  localparam logic [7:0] REG_LANE_CFG0 = 8'h02;
  localparam logic [7:0] REG_STS_RECORDS = 8'h10;
  localparam logic [7:0] REG_STS_TRIGGERS = 8'h11;
  localparam logic [7:0] REG_STS_REFUSED = 8'h12;
  localparam logic [7:0] REG_STS_SEQ_ERRORS = 8'h13;
  localparam logic [7:0] REG_STS_DROPS = 8'h14;
  localparam logic [7:0] REG_STS_DISCARDS = 8'h15;
  localparam logic [7:0] REG_STS_LANES = 8'h16;
  localparam logic [7:0] REG_STS_LOST = 8'h17;
  localparam logic [7:0] REG_LANE_STS0 = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h524F_4901;
  localparam logic [31:0] CORE_CTRL_RESET = 32'h0000_004F;
  localparam logic [31:0] LANE_CFG_RESET = 32'h0000_1040;

  // CRC-32 as zlib, payload bit 0 first
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] payload);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 64; i++) begin
      if (next[0] ^ payload[i]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_payloads(logic [63:0] payloads[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (payloads[i]) begin
      crc = crc32_step(crc, payloads[i]);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_string(string text);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      logic [7:0] value;
      value = text[i];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (crc[0] ^ value[bit_index]) begin
          crc = (crc >> 1) ^ 32'hEDB8_8320;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  // Self-synchronous scrambler x^58 + x^39 + 1, state[0] is the newest bit
  function automatic logic [63:0] scramble(inout logic [57:0] state, input logic [63:0] plain);
    logic [63:0] scrambled;
    for (int i = 0; i < 64; i++) begin
      scrambled[i] = plain[i] ^ state[38] ^ state[57];
      state = {state[56:0], scrambled[i]};
    end
    return scrambled;
  endfunction

  function automatic logic [63:0] descramble(inout logic [57:0] state, input logic [63:0] scrambled);
    logic [63:0] plain;
    for (int i = 0; i < 64; i++) begin
      plain[i] = scrambled[i] ^ state[38] ^ state[57];
      state = {state[56:0], scrambled[i]};
    end
    return plain;
  endfunction

  // Payloads
  function automatic logic [63:0] idle_payload();
    return {56'd0, TYPE_IDLE};
  endfunction

  function automatic logic [63:0] start_payload(logic [11:0] bx);
    return {44'd0, bx, TYPE_START};
  endfunction

  function automatic logic [63:0] end_payload(logic [31:0] crc);
    return {24'd0, crc, TYPE_END};
  endfunction

  // Records
  function automatic logic [4:0] record_group(logic [31:0] record);
    return record[15:11];
  endfunction

  function automatic logic [2:0] record_bank(logic [31:0] record);
    return record[2:0];
  endfunction

  localparam logic [31:0] FILLER_RECORD = 32'hFFFF_0000;

  // Lane frame: start, data blocks, end, with the CRC over start and data
  // With fillers set, the first record rides behind a filler and a block of two fillers follows
  function automatic void build_lane_frame(input logic [11:0] bx, input logic [31:0] records[$],
                                           input bit corrupt_crc, output block_t blocks[$],
                                           input bit fillers = 1'b0);
    logic [63:0] payloads[$];
    logic [31:0] crc;
    int count;
    int first;
    blocks.delete();
    payloads.push_back(start_payload(bx));
    count = records.size();
    first = 0;
    if (fillers && count > 0) begin
      payloads.push_back({records[0], FILLER_RECORD});
      payloads.push_back({FILLER_RECORD, FILLER_RECORD});
      first = 1;
    end
    for (int i = first; i < count; i += 2) begin
      logic [31:0] second;
      second = (i + 1 < count) ? records[i + 1] : FILLER_RECORD;
      payloads.push_back({second, records[i]});
    end
    crc = crc32_payloads(payloads);
    if (corrupt_crc) begin
      crc = crc ^ 32'h0000_0100;
    end
    blocks.push_back('{payload: payloads[0], sync: SYNC_CONTROL});
    for (int i = 1; i < payloads.size(); i++) begin
      blocks.push_back('{payload: payloads[i], sync: SYNC_DATA});
    end
    blocks.push_back('{payload: end_payload(crc), sync: SYNC_CONTROL});
  endfunction

  // Serializer with a chosen bit offset: block k starts o bits into word k
  class lane_serializer;
    int offset;
    logic [65:0] carry;
    logic [57:0] scrambler;

    function new(int bit_offset);
      offset = bit_offset;
      carry = '0;
      scrambler = '0;
    endfunction

    function logic [65:0] next_word(block_t block, bit scramble_payload);
      logic [65:0] line;
      logic [131:0] wide;
      line[1:0] = block.sync;
      if (scramble_payload) begin
        line[65:2] = scramble(scrambler, block.payload);
      end else begin
        line[65:2] = block.payload;
      end
      wide = {66'd0, line} << offset;
      next_word = wide[65:0] | carry;
      carry = wide[131:66];
    endfunction

  endclass

  // Whole-stream deserializer, used to check the serializer itself
  class lane_deserializer;
    int offset;
    logic [65:0] previous;
    logic [57:0] descrambler;

    function new(int bit_offset);
      offset = bit_offset;
      previous = '0;
      descrambler = '0;
    endfunction

    function block_t next_block(logic [65:0] word);
      logic [131:0] joined;
      logic [65:0] line;
      joined = {word, previous};
      line = joined[offset +: 66];
      previous = word;
      next_block.sync = line[1:0];
      next_block.payload = descramble(descrambler, line[65:2]);
    endfunction
  endclass

  // What the bench expects from one lane for one crossing
  typedef enum int {
    EXPECT_FULL,
    EXPECT_NONE,
    EXPECT_CUT,
    EXPECT_MAY
  } lane_expect_e;

  class lane_frame;
    int lane;
    int bx;
    int index;
    int epoch;
    logic [31:0] records[$];
    int kept;
    bit crc_bad;
    lane_expect_e outcome;
    bit started;
    bit ended;
    realtime start_ns;
    realtime end_ns;

    function new(int lane_index, int crossing, int order);
      lane = lane_index;
      bx = crossing;
      index = order;
      epoch = 0;
      kept = 0;
      crc_bad = 0;
      outcome = EXPECT_FULL;
      started = 0;
      ended = 0;
      start_ns = 0.0;
      end_ns = 0.0;
    endfunction

    function realtime last_ns();
      return ended ? end_ns : 1.0e12;
    endfunction
  endclass

  // A time window in which some lanes stop taking part
  class disturbance;
    int lane_mask;
    realtime may_from;
    realtime none_from;
    realtime none_to;
    realtime may_to;
    bit cut;

    function new(int lanes, realtime uncertain_from, realtime absent_from, realtime absent_to,
                 realtime uncertain_to, bit cuts_frames);
      lane_mask = lanes;
      may_from = uncertain_from;
      none_from = absent_from;
      none_to = absent_to;
      may_to = uncertain_to;
      cut = cuts_frames;
    endfunction
  endclass

  // A trigger as the bench sent it
  typedef enum int {
    ANSWER_AUTO,
    ANSWER_EXPIRED,
    ANSWER_NOT_RECORDED,
    ANSWER_AUTO_OR_EXPIRED
  } answer_e;

  class trigger_request;
    int bx;
    logic [31:0] mask;
    int number;
    answer_e answer;
    longint cycle;
    realtime issued_ns;
    bit measure;
    bit settled;

    function new(int crossing, logic [31:0] group_mask, answer_e kind);
      bx = crossing;
      mask = group_mask;
      answer = kind;
      number = 0;
      cycle = 0;
      issued_ns = 0.0;
      measure = 0;
      settled = 0;
    endfunction
  endclass

  // A readout frame as decoded from ro_block
  class readout_frame;
    int bx;
    int number;
    logic [7:0] status;
    logic [3:0] error_flags;
    logic [3:0] absent_flags;
    int refused;
    logic [31:0] records[$];
    int lanes[$];
    logic [31:0] crc_received;
    logic [31:0] crc_computed;
    int count;
    int overwritten;
    logic [63:0] payloads[$];
    string format_error;
    realtime header_ns;
    realtime end_ns;
    longint header_cycle;
    longint first_data_cycle;
    longint previous_end_cycle;

    function new();
      format_error = "";
      first_data_cycle = -1;
    endfunction
  endclass

  // Frames the lanes sent, and the answer expected from them
  class scoreboard;
    lane_frame frames[$];
    disturbance disturbances[$];
    int epoch;
    realtime write_latency_ns;
    realtime settle_ns;

    function new();
      epoch = 0;
      write_latency_ns = 200.0;
      settle_ns = 600.0;
    endfunction

    function void add(lane_frame frame);
      frames.push_back(frame);
    endfunction

    // Frames that can reach the store under crossing bx
    function void frames_of(int bx, int lane, output lane_frame found[$]);
      found.delete();
      foreach (frames[i]) begin
        if (frames[i].bx == bx && frames[i].lane == lane && frames[i].epoch == epoch &&
            frames[i].started) begin
          found.push_back(frames[i]);
        end
      end
    endfunction

    // A crossing whose lane frames all ended long ago is readable, so a request for it never waits
    function bit settled(int bx, realtime now);
      bit any;
      any = 0;
      foreach (frames[i]) begin
        if (frames[i].bx == bx && frames[i].epoch == epoch && frames[i].started) begin
          if (!frames[i].ended || frames[i].end_ns > now - settle_ns) return 0;
          if (effective(frames[i]) != EXPECT_NONE) any = 1;
        end
      end
      return any;
    endfunction

    // Crossing order of bx in the current epoch, or -1 if no lane sent it
    function int sequence_of(int bx);
      foreach (frames[i]) begin
        if (frames[i].bx == bx && frames[i].epoch == epoch && frames[i].started &&
            effective(frames[i]) != EXPECT_NONE) begin
          return frames[i].index;
        end
      end
      return -1;
    endfunction

    function void disturb(int lanes, realtime may_from, realtime none_from, realtime none_to,
                          realtime may_to, bit cut);
      disturbance window;
      window = new(lanes, may_from, none_from, none_to, may_to, cut);
      disturbances.push_back(window);
    endfunction

    // Planned expectation, changed by the windows that the frame meets
    function lane_expect_e effective(lane_frame frame);
      lane_expect_e result;
      result = frame.outcome;
      foreach (disturbances[i]) begin
        disturbance window;
        window = disturbances[i];
        if (window.lane_mask[frame.lane] && frame.started && result != EXPECT_NONE) begin
          if (frame.start_ns >= window.none_from && frame.start_ns <= window.none_to) begin
            result = EXPECT_NONE;
          end else if (frame.start_ns > window.none_to && frame.start_ns <= window.may_to) begin
            result = EXPECT_MAY;
          end else if (frame.start_ns >= window.may_from && frame.start_ns < window.none_from) begin
            result = EXPECT_MAY;
          end else if (frame.start_ns < window.may_from && frame.last_ns() >= window.may_from &&
                       frame.outcome != EXPECT_CUT) begin
            if (window.cut && frame.last_ns() >= window.none_from && result == EXPECT_FULL) begin
              result = EXPECT_CUT;
            end else begin
              result = EXPECT_MAY;
            end
          end
        end
      end
      return result;
    endfunction

    // Records the hub must store: all of them, or the part before a planned cut
    function int stored_count(lane_frame frame, lane_expect_e outcome);
      if (outcome == EXPECT_NONE || outcome == EXPECT_MAY) begin
        return 0;
      end
      if (outcome == EXPECT_CUT) begin
        return (frame.outcome == EXPECT_CUT) ? frame.kept : 0;
      end
      return frame.records.size();
    endfunction

    function void new_epoch();
      epoch++;
    endfunction

    // Check one readout frame against the trigger that asked for it; returns "" when correct
    function string check(trigger_request request, readout_frame frame);
      lane_frame    lane_frames[4][$];
      lane_expect_e expects[4][$];
      bit any_stored;
      bit any_uncertain;
      int order;
      int count_low[8];
      int count_high[8];
      int later_low[8];
      int later_high[8];
      int overwritten_low[8];
      int overwritten_high[8];
      int single_lane[8];
      int sent_per_bank[8];
      int kept_low[8];
      int later_kept[int];
      int total_low;
      int total_high;
      bit expect_saturated;
      bit maybe_saturated;
      bit maybe_dropped;
      bit dropping[8];
      logic [31:0] seen[logic [33:0]];
      answer_e answer;

      if (frame.format_error != "") begin
        return frame.format_error;
      end
      if (frame.bx != request.bx) begin
        return $sformatf("header crossing %0d, trigger asked for %0d", frame.bx, request.bx);
      end
      if (frame.number != (request.number & 255)) begin
        return $sformatf("trigger number %0d, expected %0d", frame.number, request.number & 255);
      end
      if (frame.crc_received != frame.crc_computed) begin
        return $sformatf("end block CRC %08h, computed %08h", frame.crc_received, frame.crc_computed);
      end
      if (frame.count != frame.records.size()) begin
        return $sformatf("end block count %0d, %0d data blocks", frame.count, frame.records.size());
      end
      if (frame.status[7:3] != 0) begin
        return $sformatf("undefined status bits set (%02h)", frame.status);
      end

      // A request at the edge of the age limit may go either way
      answer = request.answer;
      if (answer == ANSWER_AUTO_OR_EXPIRED) begin
        answer = frame.status[STATUS_EXPIRED] ? ANSWER_EXPIRED : ANSWER_AUTO;
      end

      // Lane frames behind the crossing
      any_stored = 0;
      any_uncertain = 0;
      for (int lane = 0; lane < 4; lane++) begin
        frames_of(request.bx, lane, lane_frames[lane]);
        foreach (lane_frames[lane][i]) begin
          lane_expect_e outcome;
          outcome = effective(lane_frames[lane][i]);
          expects[lane].push_back(outcome);
          if (outcome == EXPECT_FULL || outcome == EXPECT_CUT) any_stored = 1;
          if (outcome == EXPECT_MAY) any_uncertain = 1;
          if (outcome == EXPECT_CUT && !(lane_frames[lane][i].outcome == EXPECT_CUT)) any_uncertain = 1;
        end
      end

      // Empty answers
      if (answer == ANSWER_EXPIRED || answer == ANSWER_NOT_RECORDED ||
          (answer == ANSWER_AUTO && !any_stored && !any_uncertain)) begin
        logic [7:0] wanted;
        wanted = (answer == ANSWER_EXPIRED) ? 8'h01 : 8'h02;
        if (frame.status != wanted) begin
          return $sformatf("status %02h, expected %02h", frame.status, wanted);
        end
      end
      if (frame.status[STATUS_EXPIRED] || frame.status[STATUS_NOT_RECORDED]) begin
        if (frame.status[STATUS_EXPIRED] && frame.status[STATUS_NOT_RECORDED]) begin
          return "both expired and not recorded";
        end
        if (frame.records.size() != 0 || frame.overwritten != 0) begin
          return $sformatf("empty answer carries %0d records, %0d overwritten", frame.records.size(),
                           frame.overwritten);
        end
        if (frame.error_flags != 0 || frame.absent_flags != 0 || frame.status[STATUS_SATURATED]) begin
          return "empty answer carries lane flags or saturation";
        end
        if (answer == ANSWER_AUTO && any_stored) begin
          return $sformatf("status %02h for a crossing the lanes delivered", frame.status);
        end
        return "";
      end

      // Data blocks: known records, right lane, in the mask, once each
      foreach (frame.records[i]) begin
        logic [31:0] record;
        int lane;
        bit known;
        record = frame.records[i];
        lane = frame.lanes[i];
        known = 0;
        foreach (lane_frames[lane][j]) begin
          if (expects[lane][j] != EXPECT_NONE) begin
            foreach (lane_frames[lane][j].records[k]) begin
              if (lane_frames[lane][j].records[k] == record) known = 1;
            end
          end
        end
        if (!known) begin
          return $sformatf("record %08h from lane %0d was not sent for crossing %0d", record, lane,
                           request.bx);
        end
        if (!request.mask[record_group(record)]) begin
          return $sformatf("record %08h of group %0d is outside the mask %08h", record,
                           record_group(record), request.mask);
        end
        if (seen.exists({lane[1:0], record})) begin
          return $sformatf("record %08h from lane %0d sent twice", record, lane);
        end
        seen[{lane[1:0], record}] = record;
      end
      // Lane flags
      for (int lane = 0; lane < 4; lane++) begin
        bit uncertain;
        bit stored;
        bit cut;
        bit crc_bad;
        uncertain = 0;
        stored = 0;
        cut = 0;
        crc_bad = 0;
        foreach (lane_frames[lane][i]) begin
          case (expects[lane][i])
            EXPECT_MAY: uncertain = 1;
            EXPECT_CUT: begin
              stored = 1;
              cut = 1;
            end
            EXPECT_FULL: begin
              stored = 1;
              crc_bad |= lane_frames[lane][i].crc_bad;
            end
            default: ;
          endcase
        end
        if (!uncertain) begin
          if (frame.absent_flags[lane] != !stored) begin
            return $sformatf("lane %0d absent flag %0b, expected %0b", lane, frame.absent_flags[lane], !stored);
          end
          if (frame.error_flags[lane] != (cut | crc_bad)) begin
            return $sformatf("lane %0d error flag %0b, expected %0b", lane, frame.error_flags[lane],
                             cut | crc_bad);
          end
        end
      end

      // Bank occupancy of this crossing and of the crossings written after it
      order = sequence_of(request.bx);
      for (int bank = 0; bank < 8; bank++) begin
        count_low[bank] = 0;
        count_high[bank] = 0;
        later_low[bank] = 0;
        later_high[bank] = 0;
        single_lane[bank] = -1;
        sent_per_bank[bank] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        foreach (lane_frames[lane][i]) begin
          lane_frame source;
          int required;
          source = lane_frames[lane][i];
          required = stored_count(source, expects[lane][i]);
          if (expects[lane][i] != EXPECT_NONE) begin
            for (int k = 0; k < source.records.size(); k++) begin
              int bank;
              bank = record_bank(source.records[k]);
              if (k < required) begin
                count_low[bank]++;
                count_high[bank]++;
                if (single_lane[bank] == -1 || single_lane[bank] == lane) begin
                  single_lane[bank] = lane;
                end else begin
                  single_lane[bank] = -2;
                end
              end else if (!(expects[lane][i] == EXPECT_CUT && source.outcome == EXPECT_CUT)) begin
                count_high[bank]++;
                single_lane[bank] = -2;
              end
            end
          end
        end
      end
      foreach (frames[i]) begin
        lane_frame later;
        lane_expect_e outcome;
        later = frames[i];
        if (later.epoch == epoch && later.index > order && later.started) begin
          int required;
          outcome = effective(later);
          required = stored_count(later, outcome);
          if (outcome != EXPECT_NONE) begin
            for (int k = 0; k < later.records.size(); k++) begin
              int bank;
              bank = record_bank(later.records[k]);
              if (later.start_ns < frame.end_ns) begin
                later_high[bank]++;
              end
              if (k < required && later.ended && later.end_ns < request.issued_ns - write_latency_ns) begin
                if (later_kept.exists(8 * later.index + bank)) begin
                  later_kept[8 * later.index + bank]++;
                end else begin
                  later_kept[8 * later.index + bank] = 1;
                end
              end
            end
          end
        end
      end

      // A later crossing may have lost its records beyond the first BANK_KEEP of a bank
      foreach (later_kept[key]) begin
        later_low[key % 8] += (later_kept[key] > BANK_KEEP) ? BANK_KEEP : later_kept[key];
      end

      // Status bit 2 allows a drop in every bank that took more than BANK_KEEP records
      maybe_dropped = 0;
      for (int bank = 0; bank < 8; bank++) begin
        dropping[bank] = frame.status[STATUS_LOST] && count_high[bank] > BANK_KEEP;
        maybe_dropped |= count_high[bank] > BANK_KEEP;
        kept_low[bank] = count_low[bank];
        if (dropping[bank] && kept_low[bank] > BANK_KEEP) kept_low[bank] = BANK_KEEP;
      end

      total_low = 0;
      total_high = 0;
      expect_saturated = 0;
      maybe_saturated = 0;
      for (int bank = 0; bank < 8; bank++) begin
        int readable_low;
        int readable_high;
        readable_low = (kept_low[bank] > BANK_COUNT_MAX) ? BANK_COUNT_MAX : kept_low[bank];
        readable_high = (count_high[bank] > BANK_COUNT_MAX) ? BANK_COUNT_MAX : count_high[bank];
        overwritten_low[bank] = kept_low[bank] + later_low[bank] - BANK_DEPTH;
        if (overwritten_low[bank] < 0) overwritten_low[bank] = 0;
        if (overwritten_low[bank] > readable_low) overwritten_low[bank] = readable_low;
        overwritten_high[bank] = count_high[bank] + later_high[bank] - BANK_DEPTH;
        if (overwritten_high[bank] < 0) overwritten_high[bank] = 0;
        if (overwritten_high[bank] > readable_high) overwritten_high[bank] = readable_high;
        total_low += overwritten_low[bank];
        total_high += overwritten_high[bank];
        if (count_low[bank] > BANK_COUNT_MAX) expect_saturated = 1;
        if (count_high[bank] > BANK_COUNT_MAX) maybe_saturated = 1;
      end
      if (frame.overwritten < total_low || frame.overwritten > total_high) begin
        return $sformatf("%0d entries found overwritten, expected %0d to %0d", frame.overwritten,
                         total_low, total_high);
      end
      if (expect_saturated && !frame.status[STATUS_SATURATED]) begin
        return "a bank count saturated but status bit 2 is clear";
      end
      if (!maybe_saturated && !maybe_dropped && frame.status[STATUS_LOST]) begin
        return $sformatf("status bit 2 set but no bank count saturated or took more than %0d records", BANK_KEEP);
      end

      // Every stored record of the mask that was not overwritten
      foreach (frame.records[i]) begin
        sent_per_bank[record_bank(frame.records[i])]++;
      end
      for (int bank = 0; bank < 8; bank++) begin
        int readable;
        readable = (count_low[bank] > BANK_COUNT_MAX) ? BANK_COUNT_MAX : count_low[bank];
        if (!any_uncertain && sent_per_bank[bank] > readable - overwritten_low[bank]) begin
          return $sformatf("bank %0d sent %0d records, at most %0d are readable", bank,
                           sent_per_bank[bank], readable - overwritten_low[bank]);
        end
        if (overwritten_high[bank] == 0 && single_lane[bank] != -2 && !dropping[bank]) begin
          for (int lane = 0; lane < 4; lane++) begin
            foreach (lane_frames[lane][i]) begin
              lane_frame source;
              int taken;
              int required;
              source = lane_frames[lane][i];
              required = stored_count(source, expects[lane][i]);
              taken = 0;
              for (int k = 0; k < required; k++) begin
                logic [31:0] record;
                record = source.records[k];
                if (record_bank(record) == bank) begin
                  taken++;
                  if (taken <= BANK_COUNT_MAX && request.mask[record_group(record)] &&
                      !seen.exists({lane[1:0], record})) begin
                    return $sformatf("record %08h of lane %0d (bank %0d) is missing", record, lane, bank);
                  end
                end
              end
            end
          end
        end
      end
      if (request.mask == 32'hFFFF_FFFF && !any_uncertain) begin
        int readable_total;
        int kept_total;
        readable_total = 0;
        kept_total = 0;
        for (int bank = 0; bank < 8; bank++) begin
          readable_total += (count_low[bank] > BANK_COUNT_MAX) ? BANK_COUNT_MAX : count_low[bank];
          kept_total += (kept_low[bank] > BANK_COUNT_MAX) ? BANK_COUNT_MAX : kept_low[bank];
        end
        if (frame.records.size() + frame.overwritten > readable_total ||
            frame.records.size() + frame.overwritten < kept_total) begin
          return $sformatf("%0d sent and %0d overwritten, %0d to %0d stored", frame.records.size(),
                           frame.overwritten, kept_total, readable_total);
        end
      end
      return "";
    endfunction
  endclass

endpackage
