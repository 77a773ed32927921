// Self-checking testbench of roi_hub
`timescale 1ns/1ps
module roi_hub_tb;

  import roi_model_pkg::*;

  // Clocks and resets
  real core_period_ns;
  real lane_period_ns;
  real lane_phase_ns[4];
  bit  lane_clock_run[4];

  // Inputs that the tasks drive change just after the clock edge. Verilator
  // makes a nonblocking write inside a task of an initial block blocking,
  // and the netlist then saw some of them before the edge and some after.
  localparam real input_skew_ns = 0.1;

  logic       core_clk;
  logic [3:0] lane_clk;
  logic       ring_clk;
  logic       core_rst_n;
  logic [3:0] lane_rst_n;
  logic       ring_rst_n;

  logic [65:0] lane_block[4];
  logic        trg_valid;
  logic [11:0] trg_bx;
  logic [31:0] trg_mask;
  logic        ro_valid;
  logic [65:0] ro_block;
  logic        ring_in_data;
  logic        ring_in_frame;
  logic        ring_out_data;
  logic        ring_out_frame;
  logic [12:0] scan_out;

  roi_hub dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_block   (lane_block[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_block   (lane_block[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_block   (lane_block[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_block   (lane_block[3]),
    .trg_valid     (trg_valid),
    .trg_bx        (trg_bx),
    .trg_mask      (trg_mask),
    .ro_valid      (ro_valid),
    .ro_block      (ro_block),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out)
  );

  roi_ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // Run state
  string  test_name;
  int     errors;
  longint core_cycle;
  int     random_state;

  scoreboard      board;
  lane_serializer serializer[4];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL %0.1f ns [%s]: %s", $realtime, test_name, message);
    end
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'({1'b0, random_state[30:0]} % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  task automatic wait_until(realtime when_ns);
    if ($realtime < when_ns) begin
      #(when_ns - $realtime);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Clock generators
  initial begin
    core_clk = 1'b0;
    #0.01;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
    initial begin
      lane_clk[lane] = 1'b0;
      #0.01;
      #(lane_phase_ns[lane]);
      forever begin
        #(lane_period_ns / 2.0);
        if (lane_clock_run[lane] || lane_clk[lane]) begin
          lane_clk[lane] = ~lane_clk[lane];
        end
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.01;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Lane transmitters
  typedef struct {
    block_t    block;
    realtime   not_before;
    lane_frame frame;
    int        mark;
  } lane_item_t;

  localparam int MARK_NONE = 0;
  localparam int MARK_START = 1;
  localparam int MARK_END = 2;

  // Sync headers in the order IEEE 802.3 clause 49 sends them, first bit on the left.
  // They are typed here and not taken from the model, so a reversal in both sides still fails.
  localparam string WIRE_DATA = "01";
  localparam string WIRE_CONTROL = "10";

  function automatic logic [1:0] wire_header(string bits);
    return {bits[1] == "1", bits[0] == "1"};
  endfunction

  lane_item_t lane_queue[4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : lane_tx
    always @(posedge lane_clk[lane]) begin
      block_t block;
      block = '{payload: idle_payload(), sync: SYNC_CONTROL};
      if (lane_queue[lane].size() > 0 && lane_queue[lane][0].not_before <= $realtime) begin
        lane_item_t item;
        item = lane_queue[lane].pop_front();
        block = item.block;
        if (item.frame != null && item.mark == MARK_START) begin
          item.frame.started = 1'b1;
          item.frame.start_ns = $realtime;
          item.frame.epoch = board.epoch;
        end
        if (item.frame != null && item.mark == MARK_END) begin
          item.frame.ended = 1'b1;
          item.frame.end_ns = $realtime;
        end
      end
      lane_block[lane] <= serializer[lane].next_word(block, 1'b1);
    end
  end

  // Traffic planning
  typedef struct {
    bit           send;
    int           count;
    int           bank;
    int           avoid_bank;
    int           group;
    bit           bad_crc;
    int           start_bx;
    int           cut_kind;
    int           cut_after;
    int           idles;
    bit           stray;
    bit           fillers;
    lane_expect_e outcome;
  } lane_plan_t;

  localparam int CUT_NONE = 0;
  localparam int CUT_INVALID_HEADER = 1;
  localparam int CUT_UNKNOWN_CONTROL = 2;
  localparam int CUT_TRUNCATE = 3;

  realtime schedule_ns;
  realtime lead_ns;
  real     lane_delay_ns[4];
  int      next_bx;
  int      next_sequence;
  int      pairs_ahead[4];
  int      sequence_bx[int];
  realtime sequence_ns[int];
  realtime sequence_end_ns[int];
  bit      traffic_on;

  function automatic lane_plan_t default_plan(int count);
    lane_plan_t plan;
    plan.send = 1'b1;
    plan.count = count;
    plan.bank = -1;
    plan.avoid_bank = -1;
    plan.group = -1;
    plan.bad_crc = 1'b0;
    plan.start_bx = -1;
    plan.cut_kind = CUT_NONE;
    plan.cut_after = 0;
    plan.idles = 0;
    plan.stray = 1'b0;
    plan.fillers = 1'b0;
    plan.outcome = EXPECT_FULL;
    return plan;
  endfunction

  function automatic logic [31:0] make_record(int bx, int index, int bank, int group, int avoid_bank = -1);
    logic [15:0] address;
    logic [15:0] tot;
    address = random_below(65536);
    if (bank >= 0) address[2:0] = bank[2:0];
    if (bank < 0 && avoid_bank >= 0 && address[2:0] == avoid_bank[2:0]) begin
      address[2:0] = avoid_bank[2:0] + 3'(random_range(1, 7));
    end
    if (group >= 0) address[15:11] = group[4:0];
    tot = {bx[6:0], index[8:0]};
    return {tot, address};
  endfunction

  // Line-rate count: pairs per crossing wander while the lane keeps its share
  function automatic int line_rate_count(int lane);
    int low;
    int high;
    int pairs;
    low = 7;
    high = 14;
    if (pairs_ahead[lane] + 2 * low - 21 < 0) low = (21 - pairs_ahead[lane] + 1) / 2;
    if (pairs_ahead[lane] + 2 * high - 21 > 8) high = (29 - pairs_ahead[lane]) / 2;
    if (high < low) high = low;
    pairs = random_range(low, high);
    pairs_ahead[lane] += 2 * pairs - 21;
    return 2 * pairs;
  endfunction

  function automatic void plan_lane(int lane, int bx, lane_plan_t plan, realtime start_ns);
    lane_frame   frame;
    block_t      blocks[$];
    block_t      sent[$];
    int          start_bx;
    int          data_blocks;
    start_bx = (plan.start_bx >= 0) ? plan.start_bx : bx;
    frame = new(lane, start_bx, next_sequence);
    frame.crc_bad = plan.bad_crc;
    frame.outcome = plan.outcome;
    for (int i = 0; i < plan.count; i++) begin
      frame.records.push_back(make_record(start_bx, i, plan.bank, plan.group, plan.avoid_bank));
    end
    build_lane_frame(start_bx[11:0], frame.records, plan.bad_crc, blocks, plan.fillers);
    data_blocks = blocks.size() - 2;

    // Idles and cuts
    sent.push_back(blocks[0]);
    for (int i = 1; i <= data_blocks; i++) begin
      if (plan.cut_kind != CUT_NONE && i == plan.cut_after + 1) begin
        if (plan.cut_kind == CUT_INVALID_HEADER) begin
          sent.push_back('{payload: idle_payload(), sync: 2'b00});
        end else if (plan.cut_kind == CUT_UNKNOWN_CONTROL) begin
          sent.push_back('{payload: {56'd0, 8'h55}, sync: SYNC_CONTROL});
        end else begin
          break;
        end
      end
      sent.push_back(blocks[i]);
      if (i == 1) begin
        for (int k = 0; k < plan.idles; k++) begin
          sent.push_back('{payload: idle_payload(), sync: SYNC_CONTROL});
        end
      end
    end
    if (plan.cut_kind != CUT_TRUNCATE || plan.cut_after >= data_blocks) begin
      sent.push_back(blocks[blocks.size() - 1]);
    end
    // Data and end blocks outside any frame, which the hub ignores
    if (plan.stray) begin
      sent.push_back('{payload: {make_record(start_bx, 300, -1, -1), make_record(start_bx, 301, -1, -1)},
                       sync: SYNC_DATA});
      sent.push_back('{payload: end_payload(32'h0), sync: SYNC_CONTROL});
    end
    if (plan.cut_kind != CUT_NONE) begin
      frame.kept = 2 * plan.cut_after;
      if (frame.kept > plan.count) frame.kept = plan.count;
      if (frame.outcome == EXPECT_FULL) frame.outcome = EXPECT_CUT;
    end

    foreach (sent[i]) begin
      lane_item_t item;
      int last;
      last = sent.size() - 1 - (plan.stray ? 2 : 0);
      item.block = sent[i];
      item.not_before = (i == 0) ? start_ns : 0.0;
      item.frame = frame;
      item.mark = (i == 0) ? MARK_START : ((i == last) ? MARK_END : MARK_NONE);
      lane_queue[lane].push_back(item);
    end
    board.add(frame);
  endfunction

  // Plan one crossing on every lane; slot is its length in lane cycles
  task automatic plan_crossing(lane_plan_t plans[4], real slot);
    wait_until(schedule_ns - lead_ns);
    sequence_bx[next_sequence] = next_bx;
    sequence_ns[next_sequence] = schedule_ns;
    for (int lane = 0; lane < 4; lane++) begin
      if (plans[lane].send) begin
        plan_lane(lane, next_bx, plans[lane], schedule_ns + lane_delay_ns[lane]);
      end
    end
    schedule_ns += slot * lane_period_ns;
    sequence_end_ns[next_sequence] = schedule_ns;
    next_bx = (next_bx + 1) % 4096;
    next_sequence++;
  endtask

  bit traffic_stop;

  // Crossings of the running test, changed by customize()
  task automatic run_traffic(int crossings, int count_mode);
    traffic_on = 1'b1;
    traffic_stop = 1'b0;
    for (int k = 0; k < crossings && !traffic_stop; k++) begin
      lane_plan_t plans[4];
      real slot;
      slot = 12.5;
      for (int lane = 0; lane < 4; lane++) begin
        case (count_mode)
          0: plans[lane] = default_plan(line_rate_count(lane));
          1: plans[lane] = default_plan(random_range(12, 19));
          default: plans[lane] = default_plan(count_mode);
        endcase
      end
      customize(next_sequence, plans, slot);
      plan_crossing(plans, slot);
    end
    traffic_on = 1'b0;
  endtask

  function automatic void lane_flush(int lane);
    lane_queue[lane].delete();
  endfunction

  task automatic wait_lanes_idle();
    while (lane_queue[0].size() != 0 || lane_queue[1].size() != 0 || lane_queue[2].size() != 0 ||
           lane_queue[3].size() != 0) begin
      #10.0;
    end
  endtask

  // Triggers
  trigger_request trigger_queue[$];
  trigger_request awaiting[$];
  int             outstanding;
  int             accepted_count;
  int             refused_total;
  longint         refused_cycles[$];
  bit             force_triggers;
  bit             triggers_enabled;
  bit             probe_mode;
  readout_frame   probe_frames[$];
  int             header_latency_worst;
  int             data_latency_worst;
  int             frames_checked;
  trigger_request answered_requests[$];
  readout_frame   answered_frames[$];

  function automatic trigger_request make_trigger(int bx, logic [31:0] mask, answer_e answer);
    trigger_request request;
    request = new(bx % 4096, mask, answer);
    return request;
  endfunction

  task automatic trigger(int bx, logic [31:0] mask, answer_e answer = ANSWER_AUTO, bit measure = 0);
    trigger_request request;
    request = make_trigger(bx, mask, answer);
    request.measure = measure;
    trigger_queue.push_back(request);
  endtask

  task automatic wait_triggers_done(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while ((trigger_queue.size() > 0 || awaiting.size() > 0) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit_cycles) begin
      fail($sformatf("%0d triggers still unanswered", trigger_queue.size() + awaiting.size()));
    end
  endtask

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    int kind;
    kind = random_below(8);
    if (kind == 0) return 32'hFFFF_FFFF;
    if (kind == 1) return 32'h0;
    mask = '0;
    for (int i = 0; i < 8; i++) begin
      mask[random_below(32)] = 1'b1;
    end
    return mask;
  endfunction

  // Readout monitor
  bit           ro_judge;
  bit           ro_armed;
  longint       ro_last_valid;
  longint       core_release_cycle;
  longint       ro_first_valid;
  logic [57:0]  ro_descrambler;
  readout_frame ro_frame;
  bit           ro_in_frame;
  int           ro_blocks_skip;
  longint       ro_last_end_cycle;

  function automatic void take_block(logic [65:0] line);
    logic [63:0] payload;
    logic [1:0]  sync;
    logic [7:0]  kind;
    payload = descramble(ro_descrambler, line[65:2]);
    sync = line[1:0];
    if (ro_blocks_skip > 0) begin
      ro_blocks_skip--;
      return;
    end
    kind = payload[7:0];
    if (^sync && sync != wire_header((sync == SYNC_DATA) ? WIRE_DATA : WIRE_CONTROL)) begin
      fail($sformatf("readout %s block starts with %b on the wire", (sync == SYNC_DATA) ? "data" : "control",
                     line[0]));
    end
    if (sync == SYNC_CONTROL && kind == TYPE_IDLE) begin
      if (payload[63:8] != 0) fail($sformatf("idle block with payload %016h", payload));
    end else if (sync == SYNC_CONTROL && kind == TYPE_START) begin
      if (ro_in_frame) fail("header block inside a frame");
      ro_frame = new();
      ro_in_frame = 1'b1;
      ro_frame.bx = payload[19:8];
      ro_frame.number = payload[27:20];
      ro_frame.status = payload[35:28];
      ro_frame.error_flags = payload[39:36];
      ro_frame.absent_flags = payload[43:40];
      ro_frame.refused = payload[51:44];
      ro_frame.header_ns = $realtime;
      ro_frame.header_cycle = core_cycle - 1;
      ro_frame.previous_end_cycle = ro_last_end_cycle;
      ro_frame.payloads.push_back(payload);
      if (payload[63:52] != 0) ro_frame.format_error = $sformatf("header unused bits %03h", payload[63:52]);
      check_refused(ro_frame.refused);
    end else if (sync == SYNC_DATA) begin
      if (!ro_in_frame) begin
        fail("data block outside a frame");
      end else begin
        ro_frame.records.push_back(payload[31:0]);
        ro_frame.lanes.push_back(int'(payload[33:32]));
        ro_frame.payloads.push_back(payload);
        if (ro_frame.first_data_cycle < 0) ro_frame.first_data_cycle = core_cycle - 1;
        if (payload[63:34] != 0 && ro_frame.format_error == "") begin
          ro_frame.format_error = $sformatf("data block unused bits set (%016h)", payload);
        end
      end
    end else if (sync == SYNC_CONTROL && kind == TYPE_END) begin
      if (!ro_in_frame) begin
        fail("end block outside a frame");
      end else begin
        ro_frame.crc_received = payload[39:8];
        ro_frame.count = payload[51:40];
        ro_frame.overwritten = payload[63:52];
        ro_frame.crc_computed = crc32_payloads(ro_frame.payloads);
        ro_frame.end_ns = $realtime;
        ro_last_end_cycle = core_cycle - 1;
        ro_in_frame = 1'b0;
        finish_frame(ro_frame);
      end
    end else begin
      fail($sformatf("readout block with header %02b and type %02h", sync, kind));
    end
  endfunction

  function automatic void check_refused(int reported);
    int low;
    low = 0;
    if (probe_mode) begin
      return;
    end
    foreach (refused_cycles[i]) begin
      if (refused_cycles[i] <= core_cycle - 24) low++;
    end
    if (low > 255) low = 255;
    if (reported < low || reported > refused_cycles.size()) begin
      fail($sformatf("header reports %0d refused triggers, %0d to %0d were refused", reported, low,
                     refused_cycles.size()));
    end
    for (int i = 0; i < reported && refused_cycles.size() > 0; i++) begin
      void'(refused_cycles.pop_front());
    end
  endfunction

  // Records of the counted lanes against their flags, also in an uncertain window. A lane
  // flagged neither absent nor error must return every record of the mask that it sent, an
  // absent lane none, and every lane a leading part of them, because a lane that stops taking
  // part keeps what it delivered before the stop. Answers with an overwritten entry or status
  // bit 2 are left to the model.
  logic [3:0] counted_lanes;
  int         counted_answers[4];
  int         short_answers[4];

  function automatic string check_lane_records(trigger_request request, readout_frame frame);
    if (frame.status[STATUS_EXPIRED] || frame.status[STATUS_NOT_RECORDED] || frame.status[STATUS_LOST] ||
        frame.overwritten != 0) begin
      return "";
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_frame sources[$];
      lane_frame source;
      int returned;
      int wanted;
      int last;
      int leading;
      if (!counted_lanes[lane]) continue;
      board.frames_of(request.bx, lane, sources);
      if (sources.size() != 1 || !sources[0].ended) continue;
      source = sources[0];

      returned = 0;
      last = -1;
      foreach (frame.records[i]) begin
        if (frame.lanes[i] == lane) begin
          returned++;
          foreach (source.records[k]) begin
            if (source.records[k] == frame.records[i] && k > last) last = k;
          end
        end
      end
      wanted = 0;
      leading = 0;
      foreach (source.records[k]) begin
        if (request.mask[record_group(source.records[k])]) begin
          wanted++;
          if (k <= last) leading++;
        end
      end
      counted_answers[lane]++;
      if (returned < wanted) short_answers[lane]++;

      if (frame.absent_flags[lane] && returned != 0) begin
        return $sformatf("lane %0d absent, with %0d of its records", lane, returned);
      end
      if (returned != leading) begin
        return $sformatf("lane %0d returned %0d records of the mask, and sent %0d up to the last of them", lane,
                         returned, leading);
      end
      if (!frame.absent_flags[lane] && !frame.error_flags[lane] && returned != wanted) begin
        return $sformatf("lane %0d returned %0d of its %0d records of the mask, flagged neither absent nor error",
                         lane, returned, wanted);
      end
    end
    return "";
  endfunction

  function automatic void finish_frame(readout_frame frame);
    trigger_request request;
    string message;
    outstanding--;
    if (awaiting.size() == 0) begin
      if (probe_mode) begin
        probe_frames.push_back(frame);
      end else begin
        fail($sformatf("frame for crossing %0d with no trigger waiting", frame.bx));
      end
      return;
    end
    request = awaiting.pop_front();
    answered_requests.push_back(request);
    answered_frames.push_back(frame);
    message = board.check(request, frame);
    if (message == "" && counted_lanes != 0) message = check_lane_records(request, frame);
    frames_checked++;
    if (message != "") begin
      fail($sformatf("trigger %0d for crossing %0d: %s", request.number, request.bx, message));
    end
    // A readable crossing's header may wait only for the frame ahead of it
    if (request.settled) begin
      longint bound;
      bound = request.cycle + 14;
      if (frame.previous_end_cycle + 2 > bound) bound = frame.previous_end_cycle + 2;
      if (frame.header_cycle > bound) begin
        fail($sformatf("trigger %0d for crossing %0d: header %0d cycles after the trigger, %0d after the frame ahead",
                       request.number, request.bx, frame.header_cycle - request.cycle,
                       frame.header_cycle - frame.previous_end_cycle));
      end
    end
    if (request.measure) begin
      int header_latency;
      int data_latency;
      header_latency = int'(frame.header_cycle - request.cycle);
      if (header_latency > header_latency_worst) header_latency_worst = header_latency;
      if (frame.first_data_cycle >= 0) begin
        data_latency = int'(frame.first_data_cycle - request.cycle);
        if (data_latency > data_latency_worst) data_latency_worst = data_latency;
      end else begin
        fail($sformatf("latency trigger for crossing %0d got no data block", request.bx));
      end
    end
  endfunction

  function automatic void monitor_readout();
    if (!ro_judge) return;
    if (!ro_armed) begin
      if (ro_valid) begin
        ro_armed = 1'b1;
        ro_last_valid = core_cycle;
        ro_first_valid = core_cycle;
        if (core_cycle - core_release_cycle > 9) begin
          fail($sformatf("ro_valid started %0d cycles after core reset", core_cycle - core_release_cycle));
        end
        void'(descramble(ro_descrambler, ro_block[65:2]));
      end else if (core_cycle - core_release_cycle > 9) begin
        fail("ro_valid did not start after core reset");
        ro_armed = 1'b1;
        ro_last_valid = core_cycle;
      end
      return;
    end
    if (ro_valid) begin
      if (core_cycle - ro_last_valid != 2) begin
        fail($sformatf("ro_valid after %0d cycles", core_cycle - ro_last_valid));
      end
      ro_last_valid = core_cycle;
      take_block(ro_block);
    end else if (core_cycle - ro_last_valid > 2) begin
      fail("ro_valid missing");
      ro_last_valid = core_cycle;
    end
  endfunction

  // Trigger driver
  // A trigger that finds a free slot when it is driven is accepted. One that
  // finds four busy slots is settled at the edge that samples it, after the
  // monitor has freed the slot of an end block put on ro_block at the
  // previous edge, because that slot is free for it.
  trigger_request pending_request;
  bit             pending_valid;

  function automatic void accept_trigger(trigger_request request);
    request.number = accepted_count;
    accepted_count++;
    outstanding++;
    awaiting.push_back(request);
  endfunction

  function automatic void settle_trigger();
    if (!pending_valid) begin
      return;
    end
    pending_valid = 1'b0;
    if (outstanding < 4) begin
      accept_trigger(pending_request);
    end else begin
      refused_total++;
      refused_cycles.push_back(pending_request.cycle);
    end
  endfunction

  function automatic void drive_trigger();
    trigger_request request;
    if (probe_mode) begin
      return;
    end
    trg_valid <= 1'b0;
    if (!triggers_enabled || trigger_queue.size() == 0) begin
      return;
    end
    if (!force_triggers && outstanding >= 4) begin
      return;
    end
    request = trigger_queue.pop_front();
    request.cycle = core_cycle + 1;
    request.issued_ns = $realtime;
    request.settled = board.settled(request.bx, $realtime);
    trg_valid <= 1'b1;
    trg_bx <= request.bx[11:0];
    trg_mask <= request.mask;
    if (outstanding < 4) begin
      accept_trigger(request);
    end else begin
      pending_request = request;
      pending_valid = 1'b1;
    end
  endfunction

  // The readout stream stands still in a core reset that has reached the framer
  int core_low_cycles;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_low_cycles++;
      if (core_low_cycles > 6 && ro_valid !== 1'b0) fail("ro_valid while the core is in reset");
    end else begin
      core_low_cycles = 0;
    end
    monitor_readout();
    settle_trigger();
    drive_trigger();
  end

  // Resets
  realtime core_fall_ns;

  task automatic core_reset(real hold_ns);
    ro_judge = 1'b0;
    triggers_enabled = 1'b0;
    @(posedge core_clk);
    core_rst_n <= #(input_skew_ns) 1'b0;
    core_fall_ns = $realtime + input_skew_ns;
    board.new_epoch();
    #(hold_ns);
    @(posedge core_clk);
    core_rst_n <= #(input_skew_ns) 1'b1;
    awaiting.delete();
    refused_cycles.delete();
    outstanding = 0;
    pending_valid = 1'b0;
    accepted_count = 0;
    ro_in_frame = 1'b0;
    ro_last_end_cycle = 0;
    ro_armed = 1'b0;
    ro_blocks_skip = 1;
    core_release_cycle = core_cycle + 1;
    ro_judge = 1'b1;

    // The core may take four cycles to leave reset, and a trigger before that is lost
    core_cycles(6);
    triggers_enabled = 1'b1;
  endtask

  task automatic lane_reset(int lane, real hold_ns);
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= #(input_skew_ns) 1'b0;
    #(hold_ns);
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= #(input_skew_ns) 1'b1;
  endtask

  task automatic ring_reset(real hold_ns);
    @(posedge ring_clk);
    ring_rst_n <= #(input_skew_ns) 1'b0;
    #(hold_ns);
    @(posedge ring_clk);
    ring_rst_n <= #(input_skew_ns) 1'b1;
  endtask

  // Ring accesses
  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    logic [2:0] status;
    u_ring.access(address, 1'b0, 32'd0, value, status);
    if (status != RING_DONE) begin
      fail($sformatf("ring read of %02h: status %03b", address, status));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, logic [2:0] wanted = RING_DONE);
    logic [31:0] echo;
    logic [2:0]  status;
    u_ring.access(address, 1'b1, value, echo, status);
    if (status != wanted) begin
      fail($sformatf("ring write of %08h to %02h: status %03b, expected %03b", value, address, status, wanted));
    end
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != wanted) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, wanted));
    end
  endtask

  // Start-up: every reset held, lanes sending idles
  task automatic bring_up();
    #100.0;
    @(posedge ring_clk);
    ring_rst_n <= #(input_skew_ns) 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] <= #(input_skew_ns) 1'b1;
    end
    @(posedge core_clk);
    core_rst_n <= #(input_skew_ns) 1'b1;
    core_release_cycle = core_cycle + 1;
    ro_blocks_skip = 1;
    ro_judge = 1'b1;
    triggers_enabled = 1'b1;
  endtask

  // Traffic start: the first crossings may fall into lock and seeding
  task automatic start_traffic(int first_bx, realtime from_ns);
    next_bx = first_bx;
    schedule_ns = from_ns;
    traffic_on = 1'b1;
  endtask

  // Per-test changes to single crossings
  int custom_base;

  function automatic void customize(int slot_number, inout lane_plan_t plans[4], inout real slot);
    int k;
    k = slot_number - custom_base;
    case (test_name)
      "lane_errors": customize_lane_errors(k, plans, slot);
      "ring": customize_ring(k, plans, slot);
      "banks": customize_banks(k, plans, slot);
      "hot_burst", "hot_sustained", "hot_overload", "hot_two_banks", "hot_lane_reset", "hot_read":
        customize_hot(k, plans, slot);
      "triggers": customize_triggers(k, plans, slot);
      "lane_reset": customize_lane_reset(k, plans, slot);
      "merge": customize_merge(k, plans, slot);
      "merge_wait_low": customize_merge_wait_low(k, plans, slot);
      "join_behind": customize_join_behind(k, plans, slot);
      "reseed_keep": customize_reseed_keep(k, plans, slot);
      "reseed_sparse": customize_reseed_sparse(k, plans, slot);
      "leave_rejoin": customize_leave_rejoin(k, plans, slot);
      "late_hot": customize_late_hot(k, plans, slot);
      "jump_back": customize_jump_back(k, plans, slot);
      "reset_after_end": customize_reset_after_end(k, plans, slot);
      "overload_tolerated": customize_overload_tolerated(k, plans, slot);
      "in_step_hot": customize_in_step_hot(k, plans, slot);
      "age": customize_age(k, plans, slot);
      "queued_record": customize_queued_record(k, plans, slot);
      "drop_uneven": customize_drop_uneven(k, plans, slot);
      default: ;
    endcase
  endfunction

  // Helpers shared by the tests
  int background_pause;

  function automatic int newest_done_sequence();
    int newest;
    newest = -1;
    foreach (sequence_ns[s]) begin
      if (sequence_ns[s] + 12.5 * lane_period_ns + 60.0 < $realtime && s > newest) newest = s;
    end
    return newest;
  endfunction

  function automatic logic [31:0] sparse_mask();
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < 4; i++) begin
      mask[random_below(32)] = 1'b1;
    end
    return mask;
  endfunction

  // Triggers while traffic runs: mostly recent crossings, some old ones with the full mask
  task automatic background_triggers(int first_sequence, int gap_low, int gap_high, int recent_depth,
                                     int old_low, int old_high, bit sparse);
    while (traffic_on) begin
      int newest;
      core_cycles(random_range(gap_low, gap_high));
      newest = newest_done_sequence();
      if (background_pause == 0 && triggers_enabled && trigger_queue.size() == 0 && outstanding < 3 &&
          newest >= first_sequence) begin
        int pick;
        if (old_high > 0 && random_below(5) == 0 && newest - old_low >= first_sequence) begin
          pick = newest - random_range(old_low, old_high);
          if (pick < first_sequence) pick = first_sequence;
          trigger(sequence_bx[pick], 32'hFFFF_FFFF);
        end else begin
          pick = newest - random_range(0, recent_depth);
          if (pick < first_sequence) pick = first_sequence;
          trigger(sequence_bx[pick], sparse ? sparse_mask() : random_mask());
        end
      end
    end
  endtask

  // Ring reads posted back to back
  task automatic ring_read_many(logic [7:0] addresses[$], output logic [31:0] values[$]);
    int ids[$];
    values.delete();
    foreach (addresses[i]) begin
      ids.push_back(u_ring.post_frame(0, 1'b0, addresses[i], 32'd0, 8'h00, 0, i > 0));
    end
    foreach (ids[i]) begin
      u_ring.wait_done(ids[i]);
      if (u_ring.read_status(ids[i]) != RING_DONE) begin
        fail($sformatf("ring read of %02h: status %03b", addresses[i], u_ring.read_status(ids[i])));
      end
      values.push_back(u_ring.read_data(ids[i]));
    end
  endtask

  // A lane reset whose effect on the frames is known beforehand
  task automatic timed_lane_reset(int lane, real hold_ns);
    realtime now;
    now = $realtime;
    board.disturb(1 << lane, now - 80.0, now + 14.0, now + hold_ns + 120.0, now + hold_ns + 800.0, 1'b1);
    lane_reset(lane, hold_ns);
  endtask

  function automatic void uncertain(int lanes, realtime from_ns, realtime to_ns);
    board.disturb(lanes, from_ns, to_ns, to_ns - 1.0, to_ns - 1.0, 1'b0);
  endfunction

  function automatic int bx_after(int slot_number, int steps);
    return (sequence_bx[slot_number] + steps) % 4096;
  endfunction

  // Model self-check on known vectors
  task automatic check_model();
    logic [57:0] forward;
    logic [57:0] backward;
    lane_serializer sender;
    lane_deserializer receiver;
    block_t blocks[$];
    logic [31:0] records[$];
    logic [63:0] payloads[$];
    if (crc32_string("123456789") != 32'hCBF4_3926) begin
      fail($sformatf("model CRC of 123456789 is %08h", crc32_string("123456789")));
    end
    forward = 58'h2AA_5555_1234_9876;
    backward = 58'h0;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] plain;
      logic [63:0] line;
      logic [63:0] back;
      plain = {32'hA5A5_0000 + i, 32'h0F0F_F0F0 ^ i};
      line = scramble(forward, plain);
      back = descramble(backward, line);
      if (i > 0 && back != plain) fail("model scrambler round trip");
    end
    for (int i = 0; i < 5; i++) begin
      records.push_back(32'h1000_0000 * i + 32'h1234);
    end
    build_lane_frame(12'd77, records, 1'b0, blocks);
    foreach (blocks[i]) begin
      if (i < blocks.size() - 1) payloads.push_back(blocks[i].payload);
    end
    if (blocks[blocks.size() - 1].payload[39:8] != crc32_payloads(payloads) || blocks.size() != 5) begin
      fail("model lane frame CRC or length");
    end
    sender = new(41);
    receiver = new(41);
    for (int i = 0; i < 8; i++) begin
      block_t sent;
      block_t received;
      sent = '{payload: {32'hCAFE_0000 + i, 32'h0000_BEEF}, sync: SYNC_DATA};
      received = receiver.next_block(sender.next_word(sent, 1'b1));
      if (i > 1 && received != prior_block) fail("model serializer round trip at offset 41");
      prior_block = sent;
    end
  endtask
  block_t prior_block;

  // Sync order: lane frames carry the typed wire headers, and the readout is judged against them
  task automatic test_sync_order();
    int first_sequence;
    bring_up();
    wait_until(620.0);
    first_sequence = next_sequence;
    start_traffic(random_below(4096), $realtime + 20.0);
    for (int k = 0; k < 12; k++) begin
      lane_plan_t plans[4];
      for (int lane = 0; lane < 4; lane++) begin
        plans[lane] = default_plan(random_range(1, 12));
      end
      plan_crossing(plans, 12.5);
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < lane_queue[lane].size(); i++) begin
          if (lane_queue[lane][i].frame != null) begin
            lane_queue[lane][i].block.sync = wire_header((lane_queue[lane][i].mark == MARK_NONE) ? WIRE_DATA :
                                                                                                    WIRE_CONTROL);
          end
        end
      end
    end
    wait_lanes_idle();
    #200.0;
    for (int sequence_number = first_sequence; sequence_number < next_sequence; sequence_number++) begin
      trigger(sequence_bx[sequence_number], 32'hFFFF_FFFF);
    end
    wait_triggers_done();
    foreach (answered_frames[i]) begin
      if (answered_frames[i].records.size() == 0) fail($sformatf("no data block for crossing %0d", answered_frames[i].bx));
    end
  endtask

  // Workload: four lanes at line rate, throughput and latency
  task automatic test_workload();
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    logic [31:0] baseline;
    int          first_sequence;
    longint      sent;
    realtime     first_ns;
    realtime     last_ns;
    real         window_cycles;
    int          rate;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.3;
    lane_delay_ns[2] = 2.6;
    lane_delay_ns[3] = 0.5;
    bring_up();

    // Baseline more than 1 us after the core reset, lanes idle
    wait_until(620.0);
    ring_expect(REG_STS_RECORDS, 32'd0, "records before traffic");
    baseline = 32'd0;

    first_sequence = next_sequence;
    start_traffic(random_below(4096), $realtime + 20.0);
    fork
      run_traffic(120, 0);
      background_triggers(first_sequence, 30, 80, 10, 26, 50, 1'b0);
    join
    wait_lanes_idle();
    #200.0;
    wait_triggers_done();

    // Latency with nothing contending
    for (int i = 0; i < 6; i++) begin
      core_cycles(random_range(3, 8));
      trigger(sequence_bx[next_sequence - 2 - i], 32'hFFFF_FFFF, ANSWER_AUTO, 1'b1);
      wait_triggers_done();
    end

    // Stored against sent
    sent = 0;
    first_ns = 1.0e12;
    last_ns = 0.0;
    foreach (board.frames[i]) begin
      if (board.frames[i].index >= first_sequence) begin
        sent += board.frames[i].records.size();
        if (board.frames[i].start_ns < first_ns) first_ns = board.frames[i].start_ns;
        if (board.frames[i].end_ns > last_ns) last_ns = board.frames[i].end_ns;
      end
    end
    wait_until(last_ns + 650.0);
    addresses = '{REG_STS_RECORDS, REG_STS_DROPS, REG_STS_TRIGGERS};
    ring_read_many(addresses, values);
    if (values[0] - baseline != sent) begin
      fail($sformatf("STS_RECORDS grew by %0d, lanes sent %0d records", values[0] - baseline, sent));
    end
    if (values[1] != 0) fail($sformatf("STS_DROPS %08h in the workload", values[1]));
    if (values[2] != accepted_count) begin
      fail($sformatf("STS_TRIGGERS %0d, %0d accepted", values[2], accepted_count));
    end
    window_cycles = (last_ns - first_ns) / core_period_ns;
    rate = int'(real'(values[0] - baseline) * 1000.0 / window_cycles);
    $display("records %0d in %0d core cycles", values[0] - baseline, int'(window_cycles));
    $display("FIGURE records_per_kcycle %0d", rate);
    $display("FIGURE header_latency_cycles %0d", header_latency_worst);
    $display("FIGURE data_latency_cycles %0d", data_latency_worst);
    $display("FIGURE cycles %0d", int'(window_cycles));
    if (header_latency_worst > 14 || data_latency_worst > 14) begin
      fail($sformatf("latency %0d / %0d cycles, more than 14", header_latency_worst, data_latency_worst));
    end
    if (rate < 3300) fail($sformatf("%0d records per 1000 cycles, goal 3300", rate));
  endtask


  // Ring: registers, hop counts, pass-through, resets of the ring and of other domains
  task automatic test_ring();
    int ids[16];
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    logic [63:0] noise;
    int first_sequence;
    int records_sent;
    int acted_first;
    realtime posted_ns;
    bring_up();
    first_sequence = next_sequence;
    start_traffic(4000, 900.0);
    fork
      run_traffic(10, 1);
      begin
        wait_until(1500.0);
        for (int i = 0; i < 3; i++) begin
          trigger(sequence_bx[first_sequence + 2 * i], random_mask());
        end
      end
    join_none

    // Registers, status codes, hops and plain runs, mostly back to back
    wait_until(150.0);
    noise = {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536)),
             16'(random_below(65536))};
    ids[0] = u_ring.post_frame(0, 1'b0, REG_ID, 32'h0BAD_F00D, 8'h5A);
    ids[1] = u_ring.post_frame(0, 1'b0, REG_CORE_CTRL, 32'd0, 8'h00, 0, 1'b1);
    ids[2] = u_ring.post_frame(0, 1'b0, REG_LANE_CFG0 + 8'd2, 32'd0, 8'h00, 0, 1'b1);
    ids[3] = u_ring.post_frame(0, 1'b1, REG_LANE_CFG0 + 8'd1, 32'h0000_0830, 8'hC3);
    ids[4] = u_ring.post_frame(0, 1'b0, REG_LANE_CFG0 + 8'd1, 32'd0, 8'h00, 0, 1'b1);
    ids[5] = u_ring.post_frame(0, 1'b1, REG_ID, 32'h1234_5678, 8'h00);
    ids[6] = u_ring.post_frame(0, 1'b1, 8'h06, 32'hFFFF_FFFF, 8'h00);
    ids[7] = u_ring.post_frame(0, 1'b0, 8'h1C, 32'd0, 8'h00, 0, 1'b1);
    ids[8] = u_ring.post_frame(3, 1'b1, REG_CORE_CTRL, 32'd0, 8'h3C);
    ids[9] = u_ring.post_frame(15, 1'b0, REG_ID, 32'hDEAD_BEEF, 8'h99, 0, 1'b1);
    ids[10] = u_ring.post_run(30, noise);
    ids[11] = u_ring.post_run(55, ~noise);
    ids[12] = u_ring.post_gap(12, noise);
    ids[13] = u_ring.post_frame(0, 1'b0, REG_CORE_CTRL, 32'd0, 8'h00);
    u_ring.wait_done(ids[13]);
    if (u_ring.read_data(ids[0]) != ID_VALUE || u_ring.read_status(ids[0]) != RING_DONE) begin
      fail($sformatf("ID reads %08h status %03b", u_ring.read_data(ids[0]), u_ring.read_status(ids[0])));
    end
    if (u_ring.read_data(ids[1]) != CORE_CTRL_RESET) begin
      fail($sformatf("CORE_CTRL reads %08h after reset", u_ring.read_data(ids[1])));
    end
    if (u_ring.read_data(ids[2]) != LANE_CFG_RESET) begin
      fail($sformatf("LANE_CFG2 reads %08h after reset", u_ring.read_data(ids[2])));
    end
    if (u_ring.read_status(ids[3]) != RING_DONE) fail("LANE_CFG1 write not done");
    if (u_ring.read_data(ids[4]) != 32'h0000_0830) begin
      fail($sformatf("LANE_CFG1 reads %08h after the write", u_ring.read_data(ids[4])));
    end
    if (u_ring.read_status(ids[5]) != RING_READ_ONLY) begin
      fail($sformatf("write to ID: status %03b", u_ring.read_status(ids[5])));
    end
    if (u_ring.read_status(ids[6]) != RING_NO_REGISTER) begin
      fail($sformatf("write to 06: status %03b", u_ring.read_status(ids[6])));
    end
    if (u_ring.read_status(ids[7]) != RING_NO_REGISTER) begin
      fail($sformatf("read of 1C: status %03b", u_ring.read_status(ids[7])));
    end
    if (u_ring.read_data(ids[13]) != CORE_CTRL_RESET) fail("a frame for another node changed CORE_CTRL");

    // Status after the traffic, snapshots settled
    wait_triggers_done();
    records_sent = 0;
    foreach (board.frames[i]) begin
      records_sent += board.frames[i].records.size();
    end
    ids[14] = u_ring.post_frame(0, 1'b1, REG_STS_RECORDS, 32'd5, 8'h00);
    addresses = '{REG_STS_RECORDS, REG_STS_TRIGGERS, REG_STS_REFUSED, REG_STS_LANES, REG_LANE_STS0 + 8'd1,
                  REG_STS_SEQ_ERRORS, REG_STS_DROPS, REG_STS_DISCARDS};
    ring_read_many(addresses, values);
    if (u_ring.read_status(ids[14]) != RING_READ_ONLY) fail("write to STS_RECORDS not read-only");
    if (values[0] != records_sent) begin
      fail($sformatf("STS_RECORDS %0d, lanes sent %0d", values[0], records_sent));
    end
    if (values[1] != 3) fail($sformatf("STS_TRIGGERS %0d, 3 sent", values[1]));
    if (values[2] != 0) fail($sformatf("STS_REFUSED %0d", values[2]));
    if (values[3][3:0] != 4'hF || values[3][7:4] != 0 || values[3][20] != 1'b1 ||
        values[3][19:8] != sequence_bx[next_sequence - 1]) begin
      fail($sformatf("STS_LANES %08h, last crossing %0d", values[3], sequence_bx[next_sequence - 1]));
    end
    if (values[4] != 32'h8000_0000) fail($sformatf("LANE_STS1 %08h, expected locked and no errors", values[4]));
    if (values[5] != 0 || values[6] != 0 || values[7] != 0) begin
      fail($sformatf("sequence errors %08h, drops %08h, discards %08h", values[5], values[6], values[7]));
    end

    // Writes to a domain in reset are refused and change nothing
    fork
      lane_reset(3, 1300.0);
    join_none
    #40.0;
    ids[0] = u_ring.post_frame(0, 1'b1, REG_LANE_CFG0 + 8'd3, 32'h0000_0F20, 8'h00);
    ids[1] = u_ring.post_frame(0, 1'b0, REG_LANE_CFG0 + 8'd3, 32'd0, 8'h00, 0, 1'b1);
    u_ring.wait_done(ids[1]);
    if (u_ring.read_status(ids[0]) != RING_REFUSED) begin
      fail($sformatf("write to LANE_CFG3 in lane reset: status %03b", u_ring.read_status(ids[0])));
    end
    if (u_ring.read_data(ids[1]) != LANE_CFG_RESET) fail("refused LANE_CFG3 write changed the register");
    #300.0;
    posted_ns = $realtime;
    ids[2] = u_ring.post_frame(0, 1'b1, REG_CORE_CTRL, 32'h0000_0047, 8'h00);
    wait_until(posted_ns + 250.0);

    // Core status read well into a long core reset, after traffic left it non-zero
    fork
      core_reset(3200.0);
      begin
        #1100.0;
        addresses = '{REG_STS_RECORDS, REG_STS_TRIGGERS, REG_STS_LANES};
        ring_read_many(addresses, values);
      end
    join
    u_ring.wait_done(ids[2]);
    if (u_ring.read_status(ids[2]) != RING_REFUSED) begin
      fail($sformatf("write to CORE_CTRL in core reset: status %03b", u_ring.read_status(ids[2])));
    end
    if (values[0] != 0 || values[1] != 0 || values[2] != 0) begin
      fail($sformatf("core status in core reset: records %0d, triggers %0d, lanes %08h, expected 0",
                     values[0], values[1], values[2]));
    end

    // Lane 3 disabled, then a ring reset brings back the reset values
    ring_write(REG_CORE_CTRL, 32'h0000_0047);
    #1000.0;
    addresses = '{REG_CORE_CTRL, REG_STS_LANES};
    ring_read_many(addresses, values);
    if (values[0] != 32'h0000_0047) fail($sformatf("CORE_CTRL reads %08h, 00000047 written", values[0]));
    if (values[1][3:0] != 4'h7) fail($sformatf("STS_LANES %08h with lane 3 disabled", values[1]));

    // A frame wholly inside a ring reset leaves nothing at the output
    fork
      ring_reset(800.0);
    join_none
    #100.0;
    ids[3] = u_ring.post_frame(0, 1'b0, REG_ID, 32'd0, 8'h00);
    u_ring.wait_done(ids[3]);
    #600.0;

    // First cycle after a ring reset: the first frame acted on must be whole and correct
    acted_first = -1;
    for (int delay = 0; delay <= 4; delay++) begin
      int id;
      bit acted;
      id = u_ring.post_frame(0, 1'b0, REG_ID, 32'd0, 8'h00, -1 - delay);
      ring_reset(60.0);
      u_ring.wait_done(id);
      acted = u_ring.response_frames[id][55:0] == {56{1'b1}} && u_ring.response_bits[id][55:52] == 4'hF &&
              u_ring.read_status(id) == RING_DONE && u_ring.read_data(id) == ID_VALUE;
      $display("ring frame %0d cycles after reset: %s", delay, acted ? "acted on" : "not acted on");
      if (acted && acted_first < 0) acted_first = delay;
      if (!acted && acted_first >= 0) fail($sformatf("ring frame %0d cycles after reset not acted on", delay));
      #200.0;
    end
    if (acted_first < 0) fail("no ring frame acted on within four cycles of a ring reset");
    ring_expect(REG_CORE_CTRL, CORE_CTRL_RESET, "CORE_CTRL after a ring reset");
    #1000.0;
    addresses = '{REG_STS_LANES, REG_LANE_CFG0 + 8'd1};
    ring_read_many(addresses, values);
    if (values[0][3:0] != 4'hF) fail($sformatf("STS_LANES %08h after a ring reset", values[0]));
    if (values[1] != LANE_CFG_RESET) fail($sformatf("LANE_CFG1 %08h after a ring reset", values[1]));

    // Core resets swept over the first status handshake after a ring reset, as in lane_reset.
    // A copy that is not cleared in reset shows here from 66 to 74 ns.
    for (int step = 0; step < 8; step++) begin
      logic [31:0] lanes;
      ring_reset(60.0);
      #(54.0 + 4.0 * step);
      fork
        core_reset(1000.0);
        begin
          #200.0;
          ring_read(REG_STS_LANES, lanes);
          if (lanes != 0) fail($sformatf("STS_LANES %08h in a core reset %0d ns after a ring reset", lanes, 54 + 4 * step));
        end
      join
      #300.0;
    end

    ring_write(REG_STS_LANES, 32'h0000_000F, RING_READ_ONLY);
    ring_write(REG_LANE_STS0 + 8'd2, 32'h0000_0000, RING_READ_ONLY);

    // Lane 0 uses lock_bad 1, keeps it through a ring reset and is back on 16 after it
    ring_write(REG_LANE_CFG0, 32'h0000_0140);
    #300.0;
    send_bad_headers(0, 1);
    #1000.0;
    fork
      ring_reset(1500.0);
    join_none
    #300.0;
    send_bad_headers(0, 1);
    #2500.0;
    send_bad_headers(0, 1);
    #300.0;
    send_bad_headers(0, 10);
    #1500.0;
    ring_expect(REG_LANE_STS0, 32'h8200_0000, "LANE_STS0 after two lock losses");

    // Ring reset alone in mid-traffic, with a read cut by it and a read four cycles after it
    ring_reset_in_traffic();
  endtask

  bit seeding_crossings_empty;

  function automatic void customize_ring(int k, inout lane_plan_t plans[4], inout real slot);
    // The first crossings after the core resets of this run fall into seeding and carry no records
    if (seeding_crossings_empty && k < 3) begin
      for (int lane = 0; lane < 4; lane++) plans[lane].count = 0;
    end
  endfunction

  task automatic ring_reset_in_traffic();
    int first_sequence;
    int cut_id;
    int after_id;
    int records_sent;
    realtime marks[$];
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    first_sequence = next_sequence;
    custom_base = first_sequence;
    seeding_crossings_empty = 1'b1;
    uncertain(4'hF, $realtime, $realtime + 100.0);
    schedule_ns = $realtime + 50.0;
    marks.push_back(schedule_ns + 600.0);
    fork
      run_traffic(60, 1);
      ask_every_crossing(first_sequence, 60, marks);
      begin
        wait_until(marks[0] - 300.0);
        cut_id = u_ring.post_frame(0, 1'b0, REG_STS_RECORDS, 32'd0, 8'h00);
        wait_until(marks[0]);
        ring_reset(300.0);
        after_id = u_ring.post_frame(0, 1'b0, REG_CORE_CTRL, 32'd0, 8'h00, -5);
        u_ring.wait_done(after_id);
        if (u_ring.read_status(after_id) != RING_DONE || u_ring.read_data(after_id) != CORE_CTRL_RESET) begin
          fail($sformatf("CORE_CTRL read four cycles after a ring reset in traffic: %08h, status %03b",
                         u_ring.read_data(after_id), u_ring.read_status(after_id)));
        end

        // The frame that the reset cut must not come out whole and acted on
        u_ring.wait_done(cut_id);
        if (u_ring.response_frames[cut_id][55:0] == {56{1'b1}} && u_ring.read_status(cut_id) == RING_DONE) begin
          fail("a ring frame cut by a ring reset was acted on");
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // Counters went on through the ring reset
    records_sent = 0;
    foreach (board.frames[i]) begin
      if (board.frames[i].index >= first_sequence) records_sent += board.frames[i].records.size();
    end
    #1100.0;
    addresses = '{REG_STS_RECORDS, REG_STS_DROPS, REG_STS_LANES, REG_LANE_STS0};
    ring_read_many(addresses, values);
    if (values[0] != records_sent) begin
      fail($sformatf("STS_RECORDS %0d after a ring reset in traffic, lanes sent %0d", values[0], records_sent));
    end
    if (values[1] != 0) fail($sformatf("STS_DROPS %08h after a ring reset in traffic", values[1]));
    if (values[2][7:0] != 8'h0F || values[2][19:8] != sequence_bx[next_sequence - 1]) begin
      fail($sformatf("STS_LANES %08h after a ring reset in traffic", values[2]));
    end
    if (values[3] != 32'h8200_0000) fail($sformatf("LANE_STS0 %08h after a ring reset, expected 82000000", values[3]));
  endtask

  task automatic send_bad_headers(int lane, int count);
    for (int i = 0; i < count; i++) begin
      lane_item_t item;
      item.block = '{payload: idle_payload(), sync: (i % 2) ? 2'b11 : 2'b00};
      item.not_before = 0.0;
      item.frame = null;
      item.mark = MARK_NONE;
      lane_queue[lane].push_back(item);
    end
  endtask

  // Ring timing. The ring clock first rises at 5.01 ns. A frame whose first bit the master
  // drives at cycle k is acted on with the registers as they stand after edge k + 57.
  localparam int RING_ACTION_CYCLES = 57;

  function automatic realtime ring_edge_ns(longint cycle);
    return 5.01 + 10.0 * real'(cycle);
  endfunction

  // Crossings started in a window, asked for once they are done
  task automatic ask_window(realtime from_ns, realtime to_ns, logic [31:0] mask);
    int newest;
    newest = -1;
    while (newest < 0 || sequence_ns[newest] < to_ns) begin
      #10.0;
      newest = newest_done_sequence();
      if (!traffic_on && newest == next_sequence - 1) break;
    end
    foreach (sequence_ns[s]) begin
      if (sequence_ns[s] >= from_ns && sequence_ns[s] <= to_ns && s <= newest) trigger(sequence_bx[s], mask);
    end
  endtask

  // Around a lane reset: the crossings at its start with the full mask, then the lane flags
  // of every crossing until the lane is back
  task automatic ask_around_reset(realtime fall_ns, real hold_ns);
    ask_window(fall_ns - 60.0, fall_ns + 40.0, 32'hFFFF_FFFF);
    ask_window(fall_ns + 40.01, fall_ns + hold_ns + 900.0, 32'h0);
  endtask

  // One invalid header on a lane just ahead of its next start block, so between two frames.
  // Returns the start time planned for that frame.
  function automatic realtime bad_header_before_next_start(int lane);
    foreach (lane_queue[lane][i]) begin
      if (lane_queue[lane][i].mark == MARK_START && lane_queue[lane][i].not_before > $realtime + 10.0) begin
        lane_item_t item;
        item.block = '{payload: idle_payload(), sync: 2'b00};
        item.not_before = lane_queue[lane][i].not_before - 2.0 * lane_period_ns;
        item.frame = null;
        item.mark = MARK_NONE;
        lane_queue[lane].insert(i, item);
        return lane_queue[lane][i + 1].not_before;
      end
    end
    fail($sformatf("lane %0d has no frame left for an invalid header", lane));
    return $realtime;
  endfunction

  // A LANE_CFG write acted on offset_ns after the end of a lane reset (before it when
  // negative). It alternates lock_bad between 16 and 1, and a single invalid header between
  // two frames later shows which value is in force in the lane.
  logic [31:0] lane_cfg_held[4];
  int          release_done[4];
  int          release_refused[4];

  task automatic write_at_lane_release(int lane, int id, longint start_cycle, logic [31:0] value,
                                       real offset_ns);
    realtime action_ns;
    realtime fall_ns;
    realtime rise_ns;
    realtime next_start_ns;
    logic [2:0] status;
    action_ns = ring_edge_ns(start_cycle + RING_ACTION_CYCLES);

    // Reset of 300 ns whose input rises at the first lane edge after action_ns - offset_ns
    wait_until(action_ns - offset_ns - 300.0);
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= #(input_skew_ns) 1'b0;
    fall_ns = $realtime;
    board.disturb(1 << lane, fall_ns - 80.0, fall_ns + 14.0, fall_ns + 420.0, fall_ns + 1100.0, 1'b1);
    fork
      ask_around_reset(fall_ns, 300.0);
    join_none
    wait_until(action_ns - offset_ns - lane_period_ns);
    @(posedge lane_clk[lane]);
    lane_rst_n[lane] <= #(input_skew_ns) 1'b1;
    rise_ns = $realtime + input_skew_ns;

    u_ring.wait_done(id);
    status = u_ring.read_status(id);
    $display("LANE_CFG%0d write acted on %0.1f ns after lane %0d reset ended: status %03b", lane,
             action_ns - rise_ns, lane, status);
    // Offsets grow from step to step, so a refusal after a done write is out of order
    if (status == RING_DONE) begin
      lane_cfg_held[lane] = value;
      release_done[lane]++;
      if (action_ns < rise_ns) begin
        fail($sformatf("LANE_CFG%0d write done %0.1f ns before lane %0d left reset", lane, rise_ns - action_ns,
                       lane));
      end
    end else if (status == RING_REFUSED) begin
      release_refused[lane]++;
      if (release_done[lane] > 0) begin
        fail($sformatf("LANE_CFG%0d write refused %0.1f ns after the reset, an earlier one was done", lane,
                       action_ns - rise_ns));
      end
    end else begin
      fail($sformatf("LANE_CFG%0d write at the end of a lane reset: status %03b", lane, status));
    end

    // The value in force: with lock_bad 1 the lane loses lock and misses its next frames
    wait_until(rise_ns + 900.0);
    next_start_ns = bad_header_before_next_start(lane);
    if (lane_cfg_held[lane][12:8] == 5'd1) begin
      board.disturb(1 << lane, next_start_ns - 60.0, next_start_ns - 1.0, next_start_ns + 120.0,
                    next_start_ns + 1000.0, 1'b0);
    end
    ask_window(next_start_ns - 30.0, next_start_ns + 110.0, 32'hFFFF_FFFF);
  endtask

  task automatic lane_release_sweep();
    for (int lane = 0; lane < 4; lane++) begin
      lane_cfg_held[lane] = LANE_CFG_RESET;
      release_done[lane] = 0;
      release_refused[lane] = 0;
    end
    for (int step = 0; step < 3; step++) begin
      longint start_cycle[4];
      int id[4];
      logic [31:0] value[4];
      start_cycle[0] = u_ring.cycle + 40;
      for (int lane = 0; lane < 4; lane++) begin
        start_cycle[lane] = start_cycle[0] + 60 * lane;
        value[lane] = (lane_cfg_held[lane] == LANE_CFG_RESET) ? 32'h0000_0140 : LANE_CFG_RESET;
        id[lane] = u_ring.post_frame(0, 1'b1, REG_LANE_CFG0 + 8'(lane), value[lane], 8'h00, start_cycle[lane]);
      end
      // Offsets from -20 to +50 ns over the three steps and four lanes
      fork
        write_at_lane_release(0, id[0], start_cycle[0], value[0], -20.0 + 24.0 * step);
        write_at_lane_release(1, id[1], start_cycle[1], value[1], -14.0 + 24.0 * step);
        write_at_lane_release(2, id[2], start_cycle[2], value[2], -8.0 + 24.0 * step);
        write_at_lane_release(3, id[3], start_cycle[3], value[3], -2.0 + 24.0 * step);
      join
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (release_done[lane] == 0 || release_refused[lane] == 0) begin
        fail($sformatf("LANE_CFG%0d writes at the end of its resets: %0d done, %0d refused", lane,
                       release_done[lane], release_refused[lane]));
      end
    end
  endtask

  // Status capture with the sender reset: LANE_STS2 holds 8003000F (15 CRC errors, 3 cut
  // frames, locked) when a read is acted on shortly after lane 2's reset begins. The ring
  // must read that whole word or the reset word 0.
  task automatic send_status_word(int lane);
    block_t      blocks[$];
    logic [31:0] no_records[$];
    for (int i = 0; i < 15; i++) begin
      build_lane_frame(12'(i), no_records, 1'b1, blocks);
      foreach (blocks[j]) begin
        lane_item_t item;
        item.block = blocks[j];
        item.not_before = 0.0;
        item.frame = null;
        item.mark = MARK_NONE;
        lane_queue[lane].push_back(item);
      end
    end
    build_lane_frame(12'd20, no_records, 1'b0, blocks);
    for (int i = 0; i < 3; i++) blocks.push_front('{payload: start_payload(12'd20), sync: SYNC_CONTROL});
    foreach (blocks[j]) begin
      lane_item_t item;
      item.block = blocks[j];
      item.not_before = 0.0;
      item.frame = null;
      item.mark = MARK_NONE;
      lane_queue[lane].push_back(item);
    end
  endtask

  task automatic status_capture_sweep_lane(int lane);
    logic [31:0] word;
    longint      start_cycle[24];
    realtime     action_ns[24];
    realtime     fall_ns[24];
    int          id[24];
    int          old_seen;
    int          reset_seen;
    word = 32'h8003_000F;
    old_seen = 0;
    reset_seen = 0;
    lane_reset(lane, 200.0);
    #200.0;
    send_status_word(lane);

    // Reads 630 ns apart, each acted on 0 to 46 ns after the reset input falls. The lane
    // relocks and counts the word again between two of them.
    start_cycle[0] = u_ring.cycle + 40;
    for (int step = 0; step < 24; step++) begin
      start_cycle[step] = start_cycle[0] + 63 * step;
      action_ns[step] = ring_edge_ns(start_cycle[step] + RING_ACTION_CYCLES);
      id[step] = u_ring.post_frame(0, 1'b0, REG_LANE_STS0 + 8'(lane), 32'd0, 8'h00, start_cycle[step]);
    end
    for (int step = 0; step < 24; step++) begin
      wait_until(action_ns[step] - 2.0 * step - lane_period_ns);
      @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= #(input_skew_ns) 1'b0;
      fall_ns[step] = $realtime + input_skew_ns;
      #200.0;
      @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= #(input_skew_ns) 1'b1;
      #200.0;
      send_status_word(lane);
    end

    for (int step = 0; step < 24; step++) begin
      logic [31:0] value;
      u_ring.wait_done(id[step]);
      value = u_ring.read_data(id[step]);
      $display("LANE_STS%0d read %0.1f ns after its reset began: %08h", lane, action_ns[step] - fall_ns[step], value);
      if (u_ring.read_status(id[step]) != RING_DONE) begin
        fail($sformatf("LANE_STS%0d read: status %03b", lane, u_ring.read_status(id[step])));
      end
      // The reset word needs the lane's three reset synchronizer stages (6 ns), two ring flops
      // and the ring's capture register before a read can return it, by either the sender's
      // handshake or the ring's copy of the lane reset, which is 26 ns at the earliest. A 0
      // sooner than 24 ns was taken outside the handshake.
      if (value == word) begin
        old_seen++;
      end else if (value == 32'd0 && action_ns[step] - fall_ns[step] < 24.0) begin
        fail($sformatf("LANE_STS%0d reads 0 %0.1f ns into its reset, sooner than its synchronizers allow",
                       lane, action_ns[step] - fall_ns[step]));
      end else if (value == 32'd0) begin
        reset_seen++;
      end else begin
        fail($sformatf("LANE_STS%0d reads %08h %0.1f ns into its reset, neither %08h nor 0", lane, value,
                       action_ns[step] - fall_ns[step], word));
      end
      if (action_ns[step] < fall_ns[step] && value != word) begin
        fail($sformatf("LANE_STS%0d reads %08h before its reset began", lane, value));
      end
    end
    if (old_seen == 0 || reset_seen == 0) begin
      fail($sformatf("LANE_STS%0d capture sweep: %0d old words, %0d reset words", lane, old_seen, reset_seen));
    end
    wait_lanes_idle();
  endtask

  // Each lane reset alone in mid-traffic, one of them inside a long frame
  int long_frame_sequence;
  int crc_error_sequence;

  function automatic void customize_lane_reset(int k, inout lane_plan_t plans[4], inout real slot);
    if (k == long_frame_sequence - custom_base) begin
      plans[2].count = 120;
      slot = 64.0;
    end
    if (k == crc_error_sequence - custom_base) plans[0].bad_crc = 1'b1;
  endfunction

  task automatic test_lane_reset();
    int first_sequence;
    lane_frame long_frame;
    logic [31:0] lanes_during_reset;
    logic [31:0] status_during_reset;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 2.0;
    lane_delay_ns[2] = 4.0;
    lane_delay_ns[3] = 1.0;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    long_frame_sequence = first_sequence + 70;
    crc_error_sequence = first_sequence + 62;
    uncertain(4'hF, 0.0, 1300.0);
    start_traffic(500, 700.0);
    fork
      run_traffic(230, 1);
      background_triggers(first_sequence + 4, 10, 30, 4, 0, 0, 1'b1);
      begin
        wait_until(1500.0);
        fork
          ask_around_reset($realtime, 50.0);
        join_none
        timed_lane_reset(0, 50.0);
        wait_until(2300.0);
        fork
          ask_around_reset($realtime, 45.0);
        join_none
        timed_lane_reset(1, 45.0);

        // Lane 2 in the middle of its long frame
        while (!sequence_bx.exists(long_frame_sequence)) #5.0;
        foreach (board.frames[i]) begin
          if (board.frames[i].index == long_frame_sequence && board.frames[i].lane == 2) begin
            long_frame = board.frames[i];
          end
        end
        while (!long_frame.started) #1.0;
        #90.0;
        fork
          ask_around_reset($realtime, 60.0);
        join_none
        timed_lane_reset(2, 60.0);
        #300.0;
        for (int slot_number = long_frame_sequence - 2; slot_number <= long_frame_sequence + 2; slot_number++) begin
          trigger(sequence_bx[slot_number], 32'hFFFF_FFFF);
        end
        wait_until($realtime + 400.0);
        fork
          ask_around_reset($realtime, 40.0);
        join_none
        timed_lane_reset(3, 40.0);

        // Lane 0 held in reset for 2.5 us takes no part and is never dropped. Its status
        // reads 0 during the reset although it counted a CRC error before it.
        wait_until($realtime + 500.0);
        ring_expect(REG_LANE_STS0, 32'h8000_0001, "LANE_STS0 before the long reset");
        fork
          timed_lane_reset(0, 2500.0);
          begin
            #1300.0;
            addresses = '{REG_STS_LANES, REG_LANE_STS0};
            ring_read_many(addresses, values);
            lanes_during_reset = values[0];
            status_during_reset = values[1];
          end
        join
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    if (board.effective(long_frame) != EXPECT_CUT) fail("the long frame of lane 2 was not cut by its reset");
    if (lanes_during_reset[7:0] != 8'h0E) fail($sformatf("STS_LANES %08h with lane 0 in reset", lanes_during_reset));
    if (status_during_reset != 0) fail($sformatf("LANE_STS0 %08h with lane 0 in reset", status_during_reset));
    #700.0;
    addresses = '{REG_STS_DROPS, REG_STS_LANES, REG_LANE_STS0};
    ring_read_many(addresses, values);
    if (values[0] != 0) fail($sformatf("STS_DROPS %08h after lane resets", values[0]));
    if (values[1][7:0] != 8'h0F) fail($sformatf("STS_LANES %08h after lane resets", values[1]));
    if (values[2] != 32'h8000_0000) fail($sformatf("LANE_STS0 %08h after its long reset, expected 80000000", values[2]));

    // LANE_CFG writes acted on around the end of each lane's reset, in traffic
    first_sequence = next_sequence;
    schedule_ns = $realtime + 50.0;
    fork
      run_traffic(800, 4);
      begin
        lane_release_sweep();
        traffic_stop = 1'b1;
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    ring_reset(60.0);

    // Lanes 2 and 0 in turn: the status read while the lane's reset reaches the held word,
    // with that lane out of the merge
    #200.0;
    ring_write(REG_CORE_CTRL, 32'h0000_004B);
    status_capture_sweep_lane(2);
    ring_write(REG_CORE_CTRL, 32'h0000_004E);
    status_capture_sweep_lane(0);
    ring_write(REG_CORE_CTRL, CORE_CTRL_RESET);

    // A ring reset leaves the status handshake in a known phase. A copy that is not cleared in
    // reset shows only for a lane reset 64 to 72 ns after it, so we sweep from 52 to 84 ns.
    for (int step = 0; step < 9; step++) begin
      logic [31:0] status;
      ring_reset(60.0);
      #(52.0 + 4.0 * step);
      fork
        lane_reset(0, 1000.0);
        begin
          #200.0;
          ring_read(REG_LANE_STS0, status);
          if (status != 0) fail($sformatf("LANE_STS0 %08h in a lane reset %0d ns after a ring reset", status,
                                          52 + 4 * step));
        end
      join
      #700.0;
    end
    ring_expect(REG_LANE_STS0, 32'h8000_0000, "LANE_STS0 after the last reset");
  endtask

  // Core reset in mid-traffic with triggers in every cycle around its end
  task automatic test_core_reset();
    int first_sequence;
    int probe_base;
    int probe_bx[16];
    logic [31:0] probe_mask[16];
    longint probe_cycle[16];
    realtime probe_ns[16];
    longint release_cycle;
    realtime asserted_ns;
    realtime released_ns;
    realtime posted_ns;
    int first_accepted;
    readout_frame first_frame;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 30.0;
    lane_delay_ns[2] = 1.0;
    lane_delay_ns[3] = 2.0;
    bring_up();
    first_sequence = next_sequence;
    uncertain(4'hF, 0.0, 1300.0);
    start_traffic(1000, 700.0);
    fork
      run_traffic(200, 16);
      background_triggers(first_sequence + 4, 20, 50, 4, 0, 0, 1'b1);
      begin
        // Two writes leave the toggle where it started
        wait_until(1500.0);
        posted_ns = $realtime;
        board.disturb(4'h8, posted_ns + 520.0, posted_ns + 650.0, 1.0e9, 1.0e9, 1'b0);
        ring_write(REG_CORE_CTRL, 32'h0000_0057);
        ring_write(REG_CORE_CTRL, 32'h0000_0047);

        // Core reset, with a trigger in every cycle from three before its end to twelve after
        background_pause = 1;
        wait_triggers_done();
        probe_mode = 1'b1;
        triggers_enabled = 1'b0;
        ro_judge = 1'b0;
        @(posedge core_clk);
        core_rst_n <= #(input_skew_ns) 1'b0;
        asserted_ns = $realtime;
        board.new_epoch();
        #60.0;
        probe_base = next_sequence + 12;
        for (int i = 0; i < 16; i++) begin
          probe_bx[i] = (next_bx + 12 + i) % 4096;
        end
        released_ns = $realtime + 4.0;
        board.disturb(4'hF, asserted_ns - 100.0, asserted_ns, released_ns + 3.0, released_ns + 150.0, 1'b0);
        for (int i = 0; i < 16; i++) begin
          @(posedge core_clk);
          if (i == 3) begin
            core_rst_n <= #(input_skew_ns) 1'b1;
            release_cycle = core_cycle + 1;
            awaiting.delete();
            refused_cycles.delete();
            outstanding = 0;
            accepted_count = 0;
            ro_in_frame = 1'b0;
            ro_last_end_cycle = 0;
            ro_armed = 1'b0;
            ro_blocks_skip = 1;
            core_release_cycle = release_cycle;
            ro_judge = 1'b1;
          end
          trg_valid <= #(input_skew_ns) 1'b1;
          trg_bx <= #(input_skew_ns) probe_bx[i][11:0];
          probe_mask[i] = sparse_mask();
          trg_mask <= #(input_skew_ns) probe_mask[i];
          probe_cycle[i] = core_cycle + 1;
          probe_ns[i] = $realtime;
        end
        @(posedge core_clk);
        trg_valid <= #(input_skew_ns) 1'b0;

        // The first answer tells which trigger met the first cycle out of reset
        while (probe_frames.size() == 0) @(posedge core_clk);
        first_frame = probe_frames[0];
        first_accepted = -1;
        for (int i = 0; i < 16; i++) begin
          if (probe_bx[i] == first_frame.bx) first_accepted = i;
        end
        if (first_accepted < 0 || first_frame.number != 0) begin
          fail($sformatf("first answer after core reset: crossing %0d, number %0d", first_frame.bx,
                         first_frame.number));
        end else begin
          $display("first trigger taken %0d cycles after the reset input rose; ro_valid from %0d",
                   probe_cycle[first_accepted] - release_cycle, ro_first_valid - probe_cycle[first_accepted]);
          if (probe_cycle[first_accepted] - release_cycle > 4) begin
            fail("core took more than four cycles to leave reset");
          end
          if (probe_cycle[first_accepted] < release_cycle) begin
            fail($sformatf("a trigger sampled %0d cycles before the core reset ended was accepted",
                           release_cycle - probe_cycle[first_accepted]));
          end
          if (ro_first_valid - probe_cycle[first_accepted] < 1 || ro_first_valid - probe_cycle[first_accepted] > 4) begin
            fail("ro_valid did not start in the second or third cycle out of reset");
          end
          if (first_frame.refused != 15 - (first_accepted + 3)) begin
            fail($sformatf("first header reports %0d refused, %0d were refused", first_frame.refused,
                           15 - (first_accepted + 3)));
          end
          refused_total += 15 - (first_accepted + 3);

          // The four accepted triggers, checked in order
          for (int i = 0; i < 4; i++) begin
            trigger_request request;
            request = make_trigger(probe_bx[first_accepted + i], probe_mask[first_accepted + i], ANSWER_AUTO);
            request.number = i;
            request.cycle = probe_cycle[first_accepted + i];
            request.issued_ns = probe_ns[first_accepted + i];
            if (i < probe_frames.size()) begin
              string message;
              message = board.check(request, probe_frames[i]);
              frames_checked++;
              if (message != "") fail($sformatf("trigger %0d after core reset: %s", i, message));
            end else begin
              awaiting.push_back(request);
            end
          end
          outstanding = awaiting.size();
          accepted_count = 4;
        end
        probe_mode = 1'b0;
        background_pause = 0;
        triggers_enabled = 1'b1;
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // The core took the programmed configuration at its reset
    #700.0;
    addresses = '{REG_CORE_CTRL, REG_STS_LANES, REG_STS_TRIGGERS};
    ring_read_many(addresses, values);
    if (values[0] != 32'h0000_0047) fail($sformatf("CORE_CTRL reads %08h", values[0]));
    if (values[1][3:0] != 4'h7) fail($sformatf("STS_LANES %08h, lane 3 should be disabled", values[1]));
    if (values[2] != accepted_count) fail($sformatf("STS_TRIGGERS %0d, %0d accepted", values[2], accepted_count));

    // Core resets swept over the ring's capture of the core status
    status_capture_sweep_core();
  endtask

  // Every lane out of the merge keeps STS_DISCARDS saturated at FFFFFFFF. A read acted on
  // 0 to 46 ns after the core reset input falls must give that whole word or the reset word 0.
  // The reset word can reach the ring's copy only through two ring flops, as the reset level
  // or as the toggle of a new word. A 0 read within two ring periods was captured from a held
  // word that changed under a pending capture, and in silicon that capture can take any mix
  // of the two words.
  task automatic status_capture_sweep_core();
    longint  start_cycle[24];
    realtime action_ns[24];
    realtime fall_ns[24];
    int      id[24];
    int      old_seen;
    int      reset_seen;
    int      mixed_seen;
    old_seen = 0;
    reset_seen = 0;
    mixed_seen = 0;
    ring_write(REG_CORE_CTRL, 32'h0000_0040);
    schedule_ns = $realtime + 50.0;
    fork
      run_traffic(1000, 20);
      begin
        #800.0;
        start_cycle[0] = u_ring.cycle + 5;
        for (int step = 0; step < 24; step++) begin
          start_cycle[step] = start_cycle[0] + 70 * step;
          action_ns[step] = ring_edge_ns(start_cycle[step] + RING_ACTION_CYCLES);
          id[step] = u_ring.post_frame(0, 1'b0, REG_STS_DISCARDS, 32'd0, 8'h00, start_cycle[step]);
        end
        for (int step = 0; step < 24; step++) begin
          wait_until(action_ns[step] - 2.0 * step - core_period_ns);
          core_reset(100.0);
          fall_ns[step] = core_fall_ns;
        end
        traffic_stop = 1'b1;
      end
    join
    for (int step = 0; step < 24; step++) begin
      logic [31:0] value;
      realtime     offset_ns;
      u_ring.wait_done(id[step]);
      value = u_ring.read_data(id[step]);
      offset_ns = action_ns[step] - fall_ns[step];
      $display("STS_DISCARDS read %0.1f ns after the core reset began: %08h", offset_ns, value);
      if (u_ring.read_status(id[step]) != RING_DONE) begin
        fail($sformatf("STS_DISCARDS read: status %03b", u_ring.read_status(id[step])));
      end
      if (value == 32'hFFFF_FFFF) begin
        old_seen++;
      end else if (value == 32'd0 && offset_ns < 20.0) begin
        mixed_seen++;
        fail($sformatf("STS_DISCARDS reads 0 %0.1f ns into a core reset, within two ring periods",
                       offset_ns));
      end else if (value == 32'd0) begin
        reset_seen++;
      end else begin
        fail($sformatf("STS_DISCARDS reads %08h %0.1f ns into a core reset, neither FFFFFFFF nor 0", value,
                       offset_ns));
      end
      if (offset_ns < 0.0 && value != 32'hFFFF_FFFF) begin
        fail($sformatf("STS_DISCARDS reads %08h before the core reset began", value));
      end
    end
    $display("STS_DISCARDS capture sweep: %0d old words, %0d reset words, %0d reset words too soon", old_seen,
             reset_seen, mixed_seen);
    if (old_seen == 0 || reset_seen == 0) begin
      fail($sformatf("STS_DISCARDS capture sweep: %0d old words, %0d reset words", old_seen, reset_seen));
    end
    wait_lanes_idle();
  endtask

  // Trigger outcomes: waiting, expired, not recorded, overwritten, refused, slot timing, numbering
  int skipped_sequence;
  readout_frame early_frame;
  realtime early_end_ns;

  function automatic void customize_triggers(int k, inout lane_plan_t plans[4], inout real slot);
    if (k == skipped_sequence - custom_base) begin
      for (int lane = 0; lane < 4; lane++) plans[lane].send = 1'b0;
    end
  endfunction

  task automatic test_triggers();
    int first_sequence;
    int first_bx;
    int newest;
    int refused_before;
    int target;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.5;
    lane_delay_ns[1] = 0.0;
    lane_delay_ns[2] = 1.5;
    lane_delay_ns[3] = 3.0;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    skipped_sequence = first_sequence + 30;
    first_bx = 2000 + random_below(50);
    uncertain(4'hF, 0.0, 1000.0);

    // Before anything closed: one request before the first crossing, one for a later crossing
    wait_until(200.0);
    trigger(first_bx + 20, 32'hFFFF_FFFF);
    trigger(first_bx - 50, 32'hFFFF_FFFF, ANSWER_NOT_RECORDED);
    start_traffic(first_bx, 700.0);
    fork
      run_traffic(100, 1);
      begin
        while (answered_frames.size() == 0) #20.0;
        early_frame = answered_frames[0];
        foreach (board.frames[i]) begin
          if (board.frames[i].bx == first_bx + 20 && board.frames[i].end_ns > early_end_ns) begin
            early_end_ns = board.frames[i].end_ns;
          end
        end
        while (newest_done_sequence() < first_sequence + 45) #25.0;
        wait_triggers_done();
        newest = newest_done_sequence();

        // Old and skipped crossings
        trigger(sequence_bx[newest] - 300, 32'hFFFF_FFFF, ANSWER_EXPIRED);
        trigger(sequence_bx[newest] + 2100, 32'hFFFF_FFFF, ANSWER_EXPIRED);
        trigger(sequence_bx[skipped_sequence], 32'hFFFF_FFFF);
        trigger(sequence_bx[newest - 40], 32'hFFFF_FFFF);
        trigger(sequence_bx[newest - 30], 32'hFFFF_FFFF);
        trigger(sequence_bx[newest - 34], 32'hFFFF_FFFF);
        trigger(sequence_bx[first_sequence] - 140, 32'hFFFF_FFFF, ANSWER_EXPIRED);
        wait_triggers_done();

        // Four waiting requests and a refused fifth
        newest = newest_done_sequence();
        for (int i = 0; i < 4; i++) begin
          trigger(bx_after(newest, 6), sparse_mask());
        end
        while (trigger_queue.size() > 0) @(posedge core_clk);
        force_triggers = 1'b1;
        refused_before = refused_total;
        trigger(sequence_bx[newest - 1], 32'hFFFF_FFFF);
        while (trigger_queue.size() > 0 || pending_valid) @(posedge core_clk);
        if (refused_total != refused_before + 1) fail("a fifth trigger with four busy slots was not refused");
        answered_requests.delete();
        answered_frames.delete();

        // One trigger in every cycle while the slots free: the one sampled at the edge after an end block takes it
        target = accepted_count + 4;
        for (int j = 0; accepted_count < target; j++) begin
          if (trigger_queue.size() == 0) trigger(sequence_bx[newest - 2 - (j % 20)], 32'h0);
          @(posedge core_clk);
        end
        force_triggers = 1'b0;
        trigger_queue.delete();
        wait_triggers_done();
        if (answered_frames.size() == 0 || answered_frames[0].refused == 0) begin
          fail("the first header after the refusal does not report it");
        end

        // Trigger numbers past 255
        newest = newest_done_sequence();
        for (int i = 0; i < 250; i++) begin
          trigger(sequence_bx[newest - (i % 8)], (i % 16 == 0) ? sparse_mask() : 32'h0);
        end
        wait_triggers_done();

        // Long frames with two or three outstanding, so each slot is taken while older frames leave
        for (int i = 0; i < 24; i++) begin
          while (outstanding >= 2 + (i / 8) % 2) @(posedge core_clk);
          trigger(sequence_bx[newest - 4 - (i % 8)], 32'hFFFF_FFFF);
          @(posedge core_clk);
        end
        wait_triggers_done();
      end
    join
    wait_lanes_idle();
    wait_triggers_done();
    if (accepted_count < 257) fail($sformatf("only %0d triggers accepted, numbers did not wrap", accepted_count));
    if (refused_total < 2) fail($sformatf("only %0d triggers refused", refused_total));

    // The first request waited for its crossing
    if (early_frame == null || early_frame.header_ns < early_end_ns) begin
      fail("a request for a crossing not yet readable was answered early");
    end

    // A header must carry the last refusals
    trigger(sequence_bx[next_sequence - 1], 32'h0);
    wait_triggers_done();
    if (refused_cycles.size() != 0) fail($sformatf("%0d refusals never reported", refused_cycles.size()));
    #1100.0;
    addresses = '{REG_STS_TRIGGERS, REG_STS_REFUSED};
    ring_read_many(addresses, values);
    if (values[0] != accepted_count) fail($sformatf("STS_TRIGGERS %0d, %0d accepted", values[0], accepted_count));
    if (values[1] != refused_total) fail($sformatf("STS_REFUSED %0d, %0d refused", values[1], refused_total));
  endtask

  // Lane errors: CRC, cuts, idles, stray blocks, bad starts, skipped crossing, wrap, lock loss
  int lock_loss_sequence;

  function automatic void customize_lane_errors(int k, inout lane_plan_t plans[4], inout real slot);
    case (k)
      4: plans[2].bad_crc = 1'b1;
      6: begin
        plans[2].count = 18;
        plans[2].cut_kind = CUT_INVALID_HEADER;
        plans[2].cut_after = 3;
      end
      8: begin
        plans[0].count = 18;
        plans[0].cut_kind = CUT_UNKNOWN_CONTROL;
        plans[0].cut_after = 2;
      end
      10: begin
        plans[3].count = 16;
        plans[3].cut_kind = CUT_TRUNCATE;
        plans[3].cut_after = 4;
      end
      12: plans[1].idles = 3;
      13: slot = 32.0;
      14: begin
        plans[2].start_bx = (next_bx + 4095) % 4096;
        plans[2].outcome = EXPECT_NONE;
      end
      15: slot = 32.0;
      16: begin
        plans[2].start_bx = (next_bx + 2048) % 4096;
        plans[2].outcome = EXPECT_NONE;
      end
      18: begin
        plans[2].start_bx = (next_bx + 9) % 4096;
        plans[2].outcome = EXPECT_NONE;
      end
      20: begin
        for (int lane = 0; lane < 4; lane++) plans[lane].send = 1'b0;
      end
      22: begin
        plans[1].count = 16;
        slot = 40.0;
      end
      24: plans[0].stray = 1'b1;
      26: begin
        plans[1].fillers = 1'b1;
        plans[3].fillers = 1'b1;
        plans[3].count = 1;
      end
      28: begin
        plans[0].bad_crc = 1'b1;
        plans[3].bad_crc = 1'b1;
      end
      default: ;
    endcase
  endfunction

  task automatic test_lane_errors();
    int first_sequence;
    lane_frame lost;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 2.0;
    lane_delay_ns[3] = 3.0;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    lock_loss_sequence = first_sequence + 22;
    uncertain(4'hF, 0.0, 1000.0);
    start_traffic(4080, 700.0);
    fork
      run_traffic(56, 1);
      begin
        // Every crossing is asked for, half of them with the full mask
        for (int s = first_sequence + 1; s < first_sequence + 56; s++) begin
          while (newest_done_sequence() < s) #10.0;
          trigger(sequence_bx[s], s[0] ? 32'hFFFF_FFFF : sparse_mask());
        end
      end
      begin
        // A run of invalid headers after the cut frame takes lane 1 out of lock
        while (!sequence_bx.exists(lock_loss_sequence)) #5.0;
        foreach (board.frames[i]) begin
          if (board.frames[i].index == lock_loss_sequence && board.frames[i].lane == 1) lost = board.frames[i];
        end
        while (!lost.started) #1.0;
        #(4.5 * lane_period_ns);
        lost.outcome = EXPECT_CUT;
        lost.kept = 8;
        board.disturb(4'h2, $realtime, $realtime, $realtime + 140.0, $realtime + 900.0, 1'b0);
        for (int i = 0; i < 24; i++) begin
          lane_item_t item;
          item.block = '{payload: idle_payload(), sync: (i % 2) ? 2'b11 : 2'b00};
          item.not_before = 0.0;
          item.frame = null;
          item.mark = MARK_NONE;
          lane_queue[1].push_front(item);
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // Counters, after the snapshots settle
    #700.0;
    addresses = '{REG_STS_SEQ_ERRORS, REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd2,
                  REG_LANE_STS0 + 8'd3};
    ring_read_many(addresses, values);
    if (values[0] != 32'h0003_0000) fail($sformatf("STS_SEQ_ERRORS %08h, expected 00030000", values[0]));
    if (values[1] != 32'h8001_0001) fail($sformatf("LANE_STS0 %08h, expected 80010001", values[1]));
    if (values[2] != 32'h8101_0000) fail($sformatf("LANE_STS1 %08h, expected 81010000", values[2]));
    if (values[3] != 32'h8001_0001) fail($sformatf("LANE_STS2 %08h, expected 80010001", values[3]));
    if (values[4] != 32'h8001_0001) fail($sformatf("LANE_STS3 %08h, expected 80010001", values[4]));

    // Counters past their low bits: 4,100 bad CRCs on lane 1, kept out of the merge, and 17 lock losses on lane 3
    ring_write(REG_CORE_CTRL, 32'h0000_004D);
    fork
      for (int i = 0; i < 4100; i++) begin
        block_t      blocks[$];
        logic [31:0] no_records[$];
        build_lane_frame(12'(i), no_records, 1'b1, blocks);
        foreach (blocks[j]) begin
          lane_item_t item;
          item.block = blocks[j];
          item.not_before = 0.0;
          item.frame = null;
          item.mark = MARK_NONE;
          lane_queue[1].push_back(item);
        end
      end
      for (int loss = 0; loss < 17; loss++) begin
        // 32 bad headers in a row put at least 16 into one window of 64
        for (int i = 0; i < 32; i++) begin
          lane_item_t item;
          item.block = '{payload: idle_payload(), sync: (i % 2) ? 2'b11 : 2'b00};
          item.not_before = 0.0;
          item.frame = null;
          item.mark = MARK_NONE;
          lane_queue[3].push_back(item);
        end
        #900.0;
      end
    join
    wait_lanes_idle();
    #1200.0;
    addresses = '{REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd3};
    ring_read_many(addresses, values);
    if (values[0] != 32'h8101_1004) fail($sformatf("LANE_STS1 %08h, expected 81011004", values[0]));
    if (values[1] != 32'h9101_0001) fail($sformatf("LANE_STS3 %08h, expected 91010001", values[1]));
  endtask

  // Deskew range, drops, a stopped lane clock and the longest merge_wait
  task automatic test_deskew();
    int first_sequence;
    realtime now;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    logic [31:0] cuts_before[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 40.0;
    lane_delay_ns[3] = 0.5;
    bring_up();
    first_sequence = next_sequence;
    uncertain(4'hF, 0.0, 1300.0);
    start_traffic(300, 700.0);
    fork
      run_traffic(250, 18);
      background_triggers(first_sequence + 4, 10, 30, 4, 0, 0, 1'b1);
      begin
        // Lane 2 well beyond the range from 2.0 us, back in step from 3.0 us
        wait_until(2000.0 - lead_ns);
        uncertain(4'h4, $realtime, 4000.0);
        lane_delay_ns[2] = 80.0;
        wait_until(3000.0 - lead_ns);
        lane_delay_ns[2] = 0.0;

        // Lanes 3, 0 and 1 in turn: the clock stops for 300 ns
        for (int i = 0; i < 3; i++) begin
          int lane;
          lane = (i + 3) % 4;
          wait_until(4300.0 + 900.0 * i);
          uncertain(1 << lane, $realtime - 60.0, $realtime + 1300.0);
          lane_clock_run[lane] = 1'b0;
          #300.0;
          lane_flush(lane);
          lane_clock_run[lane] = 1'b1;
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    addresses = '{REG_STS_DROPS, REG_STS_LANES};
    ring_read_many(addresses, values);
    if (values[0][7:0] == 0 || values[0][15:8] == 0 || values[0][23:16] == 0 || values[0][31:24] == 0) begin
      fail($sformatf("STS_DROPS %08h, expected drops of every lane", values[0]));
    end
    if (values[1][3:0] != 4'hF) fail($sformatf("STS_LANES %08h, every lane should take part again", values[1]));

    // The drop waits no longer than its limit with merge_wait at 255, so the lanes in step
    // keep every frame while lane 2 runs 90 ns late
    addresses = '{REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd3};
    ring_read_many(addresses, cuts_before);
    ring_write(REG_CORE_CTRL, 32'h0000_0FFF);
    first_sequence = next_sequence;
    uncertain(4'h4, $realtime, 1.0e5);
    lane_delay_ns[2] = 90.0;
    fork
      run_traffic(20, 18);
      background_triggers(first_sequence + 2, 10, 30, 4, 0, 0, 1'b1);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    ring_read_many(addresses, values);
    foreach (values[i]) begin
      if (values[i][23:16] != cuts_before[i][23:16]) begin
        fail($sformatf("LANE_STS %08h after %08h: a lane in step cut a frame while lane 2 ran 90 ns late",
                       values[i], cuts_before[i]));
      end
    end

    // Lane 3 stops long enough to be dropped, with merge_wait still 255, and restarts
    // within 255 cycles of the drop. It rejoins 255 cycles after the drop once no other lane
    // is full, while it sends, and must take part 1,000 ns after its restart. The other lanes
    // cut no frame.
    addresses = '{REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd2};
    ring_read_many(addresses, cuts_before);
    lane_delay_ns[2] = 0.0;
    schedule_ns = $realtime + 50.0;
    fork
      run_traffic(110, 18);
      begin
        wait_until(schedule_ns + 300.0);
        uncertain(4'h8, $realtime - 60.0, 1.0e5);
        lane_clock_run[3] = 1'b0;
        #300.0;
        lane_flush(3);
        lane_clock_run[3] = 1'b1;
        #1000.0;
        addresses = '{REG_STS_LANES};
        ring_read_many(addresses, values);
        if (values[0][3] != 1'b1 || values[0][7] != 1'b0) begin
          fail($sformatf("STS_LANES %08h, lane 3 should take part again while it sends", values[0]));
        end
      end
    join
    wait_lanes_idle();
    #1500.0;
    addresses = '{REG_STS_LANES};
    ring_read_many(addresses, values);
    if (values[0][7:0] != 8'h0F) fail($sformatf("STS_LANES %08h, lane 3 should be back after the traffic", values[0]));
    addresses = '{REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd2};
    ring_read_many(addresses, values);
    foreach (values[i]) begin
      if (values[i][23:16] != cuts_before[i][23:16]) begin
        fail($sformatf("LANE_STS %08h after %08h: a lane in step cut a frame while lane 3 stopped",
                       values[i], cuts_before[i]));
      end
    end
  endtask

  // Every crossing of the traffic is asked for, with the full mask near the marked times
  task automatic ask_every_crossing(int first_sequence, int count, ref realtime marks[$]);
    for (int s = first_sequence; s < first_sequence + count; s++) begin
      bit near;
      while (newest_done_sequence() < s) #10.0;
      near = 1'b0;
      foreach (marks[i]) begin
        if (sequence_ns[s] > marks[i] - 300.0 && sequence_ns[s] < marks[i] + 700.0) near = 1'b1;
      end
      trigger(sequence_bx[s], near ? 32'hFFFF_FFFF : sparse_mask());
    end
  endtask

  // One lane clock stopped at a time: that lane is dropped and the three others keep every frame
  task automatic test_stopped_lane();
    int first_sequence;
    realtime marks[$];
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.5;
    bring_up();
    first_sequence = next_sequence;
    uncertain(4'hF, 0.0, 1300.0);
    for (int i = 0; i < 4; i++) marks.push_back(1800.0 + 900.0 * i);
    start_traffic(300, 700.0);
    fork
      run_traffic(180, 18);
      ask_every_crossing(first_sequence + 4, 170, marks);
      for (int i = 0; i < 4; i++) begin
        int lane;
        lane = (i + 3) % 4;
        wait_until(marks[i]);
        uncertain(1 << lane, $realtime - 60.0, $realtime + 1300.0);
        lane_clock_run[lane] = 1'b0;
        #300.0;
        lane_flush(lane);
        lane_clock_run[lane] = 1'b1;
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    addresses = '{REG_STS_DROPS, REG_STS_LANES};
    ring_read_many(addresses, values);
    if (values[0][7:0] == 0 || values[0][15:8] == 0 || values[0][23:16] == 0 || values[0][31:24] == 0) begin
      fail($sformatf("STS_DROPS %08h, every stopped lane must be dropped", values[0]));
    end
    if (values[1][7:0] != 8'h0F) fail($sformatf("STS_LANES %08h, every lane should take part again", values[1]));
  endtask

  // Lane 2 80 ns behind the others: it is dropped, and the three others keep every frame. Lane
  // 2 comes back in step at 3,000 ns and must take part again within 700 ns. The lanes send 18
  // records a crossing, or with +count=0 line rate (20 and 22), which leaves no gap between
  // frames.
  task automatic test_late_lane();
    int first_sequence;
    int count_mode;
    realtime marks[$];
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    logic [7:0]  lanes_address[$];
    logic [31:0] lanes_value[$];
    if (!$value$plusargs("count=%d", count_mode)) count_mode = 18;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.5;
    bring_up();
    first_sequence = next_sequence;
    uncertain(4'hF, 0.0, 1300.0);
    marks.push_back(1500.0);
    marks.push_back(2200.0);
    marks.push_back(2900.0);
    start_traffic(300, 700.0);
    fork
      run_traffic(140, count_mode);
      ask_every_crossing(first_sequence + 4, 130, marks);
      begin
        wait_until(1500.0 - lead_ns);
        uncertain(4'h4, $realtime, 5000.0);
        lane_delay_ns[2] = 80.0;
        wait_until(3000.0 - lead_ns);
        lane_delay_ns[2] = 0.0;
        wait_until(3700.0);
        lanes_address = '{REG_STS_LANES};
        ring_read_many(lanes_address, lanes_value);
        if (!lanes_value[0][2]) begin
          fail($sformatf("STS_LANES %08h 700 ns after lane 2 came back in step, lane 2 still dropped", lanes_value[0]));
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    addresses = '{REG_STS_DROPS, REG_STS_LANES};
    ring_read_many(addresses, values);
    if (values[0][23:16] == 0 || values[0][31:24] != 0 || values[0][15:0] != 0) begin
      fail($sformatf("STS_DROPS %08h, only lane 2 must be dropped", values[0]));
    end
    if (values[1][7:0] != 8'h0F) fail($sformatf("STS_LANES %08h, every lane should take part again", values[1]));
  endtask

  // Lane 3 stops while lanes 0 to 2 run at line rate. Over the crossings that the
  // merge releases first after the drop, one lane in step sends short frames and
  // another long ones, so that the short lane waits on the long one while it
  // receives. With +bank the long frames all go to that bank.
  realtime uneven_from[$];
  realtime uneven_to[$];
  int      uneven_short[$];
  int      uneven_long[$];
  int      uneven_bank;

  function automatic void customize_drop_uneven(int k, inout lane_plan_t plans[4], inout real slot);
    foreach (uneven_from[i]) begin
      if (schedule_ns >= uneven_from[i] && schedule_ns < uneven_to[i]) begin
        int short_lane;
        int long_lane;
        int count;
        short_lane = uneven_short[i];
        long_lane = uneven_long[i];

        // The short lane goes back to its share afterwards, the long lane repays its excess
        pairs_ahead[short_lane] -= plans[short_lane].count - 21;
        plans[short_lane] = default_plan(random_range(0, 2));
        count = random_range(21, 25);
        pairs_ahead[long_lane] += count - plans[long_lane].count;
        plans[long_lane] = default_plan(count);
        plans[long_lane].bank = uneven_bank;
      end
    end
  endfunction

  task automatic test_drop_uneven();
    int first_sequence;
    realtime begin_ns;
    realtime marks[$];
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    if (!$value$plusargs("bank=%d", uneven_bank)) uneven_bank = -1;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.5;
    bring_up();

    // The longest wait that a drop takes
    wait_until(620.0);
    ring_write(REG_CORE_CTRL, 32'h0000_008F);
    begin_ns = $realtime;
    first_sequence = next_sequence;
    uncertain(4'hF, 0.0, begin_ns + 600.0);
    for (int i = 0; i < 3; i++) begin
      realtime from_ns;
      marks.push_back(begin_ns + 1100.0 + 900.0 * i);
      from_ns = marks[i] + random_range(-30, 30);
      uneven_from.push_back(from_ns);
      uneven_to.push_back(from_ns + random_range(2, 4) * 12.5 * lane_period_ns);
      uneven_short.push_back(random_range(0, 2));
      uneven_long.push_back((uneven_short[i] + random_range(1, 2)) % 3);
      $display("lane 3 stops at %0.0f ns; from %0.0f to %0.0f ns lane %0d sends short frames, lane %0d long ones",
               marks[i], uneven_from[i], uneven_to[i], uneven_short[i], uneven_long[i]);
    end
    start_traffic(300, begin_ns + 100.0);
    fork
      run_traffic(190, 0);
      ask_every_crossing(first_sequence + 4, 180, marks);
      for (int i = 0; i < 3; i++) begin
        wait_until(marks[i]);
        uncertain(4'h8, $realtime - 60.0, $realtime + 1300.0);
        lane_clock_run[3] = 1'b0;
        #300.0;
        lane_flush(3);
        lane_clock_run[3] = 1'b1;
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    addresses = '{REG_STS_DROPS, REG_STS_LANES, REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd2};
    ring_read_many(addresses, values);
    if (values[0][23:0] != 0 || values[0][31:24] == 0) begin
      fail($sformatf("STS_DROPS %08h, only lane 3 must be dropped", values[0]));
    end
    if (values[1][7:0] != 8'h0F) fail($sformatf("STS_LANES %08h, every lane should take part again", values[1]));
    for (int lane = 0; lane < 3; lane++) begin
      if (values[2 + lane][23:16] != 0) begin
        fail($sformatf("LANE_STS%0d %08h: a lane in step cut a frame", lane, values[2 + lane]));
      end
    end
  endtask

  // Third phase of banks: a crossing for each bank whose records all lie in that bank, then
  // quiet crossings until they are readable, then a crossing for each bank in which lanes 0 and
  // 1 send 22 records each into it, two records a cycle against the one that the bank writes.
  localparam int BUSY_FIRST = 56;
  localparam int BUSY_QUIET = 20;
  localparam int BUSY_HOT_FIRST = 8 + BUSY_QUIET;
  localparam int BUSY_COUNT = BUSY_HOT_FIRST + 3 * 8;

  // Banks: a hot bank, saturated counts from one lane and from two
  function automatic void customize_banks(int k, inout lane_plan_t plans[4], inout real slot);
    case (k)
      5, 30: begin
        for (int lane = 0; lane < 4; lane++) begin
          plans[lane].count = 21;
          plans[lane].bank = (k == 5) ? 5 : 2;
        end
        if (k == 30) slot = 40.0;
      end
      31: begin
        for (int lane = 0; lane < 4; lane++) begin
          plans[lane].count = 30;
          plans[lane].bank = 2;
        end
        slot = 40.0;
      end
      12: begin
        plans[0].count = 130;
        plans[0].bank = 3;
        for (int lane = 1; lane < 4; lane++) begin
          plans[lane].count = 10;
          plans[lane].bank = 4 + lane;
        end
        slot = 70.0;
      end
      16: begin
        plans[1].count = 70;
        plans[1].bank = 6;
        plans[2].count = 70;
        plans[2].bank = 6;
        plans[0].count = 8;
        plans[0].bank = 0;
        plans[3].count = 8;
        plans[3].bank = 1;
        slot = 80.0;
      end

      // Second phase: bank 2 read while it is hot, then an empty crossing
      46: begin
        for (int lane = 0; lane < 4; lane++) plans[lane].count = 30;
        plans[0].bank = 2;
        plans[1].bank = 2;
        plans[2].bank = 2;
        slot = 17.0;
      end
      50: begin
        for (int lane = 0; lane < 4; lane++) begin
          plans[lane].count = 30;
          plans[lane].bank = 2;
        end
        slot = 17.0;
      end
      51: begin
        for (int lane = 0; lane < 4; lane++) plans[lane].count = 0;
        slot = 2.0;
      end
      52, 53, 54, 55: begin
        for (int lane = 0; lane < 4; lane++) plans[lane].count = 4;
      end
      default: if (k >= BUSY_FIRST) customize_busy_bank(k - BUSY_FIRST, plans, slot);
    endcase
  endfunction

  // Plans of the third phase
  function automatic void customize_busy_bank(int j, inout lane_plan_t plans[4], inout real slot);
    int bank;
    if (j >= BUSY_COUNT) return;
    for (int lane = 0; lane < 4; lane++) plans[lane].count = 2;
    if (j < 8) begin
      bank = j;
      for (int lane = 0; lane < 3; lane++) plans[lane].count = 0;
      plans[3].count = 24;
      plans[3].bank = bank;
      slot = 16.0;
    end else if (j >= BUSY_HOT_FIRST && (j - BUSY_HOT_FIRST) % 3 == 0) begin
      bank = (j - BUSY_HOT_FIRST) / 3;
      for (int lane = 0; lane < 2; lane++) begin
        plans[lane].count = 22;
        plans[lane].bank = bank;
      end
      for (int lane = 2; lane < 4; lane++) plans[lane].avoid_bank = bank;
      slot = 40.0;
    end
  endfunction

  // Every record of a crossing in its full-mask answers, once
  function automatic void check_every_record(int sequence_number);
    int answers;
    answers = 0;
    foreach (answered_frames[i]) begin
      readout_frame frame;
      int wanted;
      frame = answered_frames[i];
      if (answered_requests[i].bx != sequence_bx[sequence_number] || answered_requests[i].mask != 32'hFFFF_FFFF) begin
        continue;
      end
      answers++;
      wanted = 0;
      foreach (board.frames[f]) begin
        lane_frame source;
        source = board.frames[f];
        if (source.index != sequence_number || source.epoch != board.epoch) continue;
        foreach (source.records[r]) begin
          int copies;
          copies = 0;
          wanted++;
          foreach (frame.records[k]) begin
            if (frame.records[k] == source.records[r] && frame.lanes[k] == source.lane) copies++;
          end
          if (copies != 1) begin
            fail($sformatf("crossing %0d: record %08h of lane %0d returned %0d times", frame.bx, source.records[r],
                           source.lane, copies));
          end
        end
      end
      if (frame.status != 0 || frame.overwritten != 0 || frame.records.size() != wanted) begin
        fail($sformatf("crossing %0d: status %02h, %0d records and %0d overwritten, %0d sent", frame.bx,
                       frame.status, frame.records.size(), frame.overwritten, wanted));
      end
    end
    if (answers == 0) fail($sformatf("crossing %0d has no full-mask answer", sequence_bx[sequence_number]));
  endfunction

  int             busy_base;
  trigger_request busy_timed[$];

  task automatic test_banks();
    int first_sequence;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 0.7;
    lane_delay_ns[2] = 1.4;
    lane_delay_ns[3] = 2.1;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    uncertain(4'hF, 0.0, 1000.0);
    start_traffic(100, 700.0);
    fork
      run_traffic(44, 1);
      begin
        for (int s = first_sequence + 1; s < first_sequence + 44; s++) begin
          while (newest_done_sequence() < s) #10.0;
          if (s == first_sequence + 12 || s == first_sequence + 16) begin
            trigger(sequence_bx[s], 32'hFFFF_FFFF);
            trigger(sequence_bx[s], sparse_mask());
          end else if (s == first_sequence + 5) begin
            trigger(sequence_bx[s], 32'hFFFF_FFFF);
          end else if (s == first_sequence + 30) begin
            // Asked for once the next crossing keeps bank 2 busy, so the reads wait their four cycles
            while (!sequence_ns.exists(first_sequence + 31)) #10.0;
            wait_until(sequence_ns[first_sequence + 31] + 60.0);
            trigger(sequence_bx[s], 32'hFFFF_FFFF);
          end else begin
            trigger(sequence_bx[s], sparse_mask());
          end
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // Slot 1 reads 90 records from bank 2 while the hot crossing fills it. Slots 2 and 0 wait for
    // the hot crossing and the empty one after it, which become readable together, and slot 3
    // holds a finished empty answer.
    schedule_ns = $realtime + 100.0;
    fork
      run_traffic(12, 1);
      begin
        while (!sequence_ns.exists(first_sequence + 50)) #10.0;
        while (accepted_count % 4 != 1) begin
          trigger(sequence_bx[first_sequence + 40], 32'h0);
          wait_triggers_done();
        end
        wait_until(sequence_ns[first_sequence + 50] + 20.0);
        trigger(sequence_bx[first_sequence + 46], 32'h0);
        trigger(sequence_bx[first_sequence + 46] + 4, 32'h0);
        trigger(sequence_bx[first_sequence + 45], 32'h0);
        trigger(sequence_bx[first_sequence + 46] + 5, 32'hFFFF_FFFF);
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    for (int s = first_sequence + 44; s < first_sequence + 56; s++) begin
      trigger(sequence_bx[s], (s % 3 == 0) ? 32'hFFFF_FFFF : sparse_mask());
    end
    wait_triggers_done();

    // Third phase: while lanes 0 and 1 fill a bank, one trigger reads that bank's own crossing
    // with the full mask and a second one reads it again with an empty mask. No lane reaches
    // its drop level, because a lane holds at most 24 items of the hot crossing and the quiet
    // ones before it have left, so a read waits at most four cycles behind the write queue.
    busy_base = first_sequence + BUSY_FIRST;
    busy_timed.delete();
    schedule_ns = $realtime + 100.0;
    fork
      run_traffic(BUSY_COUNT + 2, 1);
      for (int bank = 0; bank < 8; bank++) begin
        int hot;
        hot = busy_base + BUSY_HOT_FIRST + 3 * bank;
        while (!sequence_ns.exists(hot)) #10.0;
        wait_triggers_done();
        wait_until(sequence_ns[hot] + 30.0);
        trigger(sequence_bx[busy_base + bank], 32'hFFFF_FFFF);
        busy_timed.push_back(trigger_queue[trigger_queue.size() - 1]);
        trigger(sequence_bx[busy_base + bank], 32'h0);
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    for (int bank = 0; bank < 8; bank++) begin
      trigger(sequence_bx[busy_base + BUSY_HOT_FIRST + 3 * bank], 32'hFFFF_FFFF);
    end
    wait_triggers_done();

    // Latency of the timed reads and the hot crossings read back whole
    foreach (busy_timed[i]) begin
      bit found;
      found = 1'b0;
      foreach (answered_requests[k]) begin
        if (answered_requests[k] == busy_timed[i]) begin
          readout_frame frame;
          int header_latency;
          int data_latency;
          found = 1'b1;
          frame = answered_frames[k];
          header_latency = int'(frame.header_cycle - busy_timed[i].cycle);
          data_latency = (frame.first_data_cycle < 0) ? -1 : int'(frame.first_data_cycle - busy_timed[i].cycle);
          $display("bank %0d read while written: header after %0d cycles, first data block after %0d", i,
                   header_latency, data_latency);
          if (!busy_timed[i].settled || frame.previous_end_cycle >= busy_timed[i].cycle) begin
            fail($sformatf("bank %0d: the timed trigger met a crossing not yet readable or a frame ahead", i));
          end else if (header_latency > 14 || data_latency < 0 || data_latency > 14 + 4) begin
            fail($sformatf("bank %0d: header after %0d cycles, first data block after %0d, at most 14 and 18",
                           i, header_latency, data_latency));
          end
        end
      end
      if (!found) fail($sformatf("bank %0d: the timed trigger was not answered", i));
    end
    for (int bank = 0; bank < 8; bank++) check_every_record(busy_base + BUSY_HOT_FIRST + 3 * bank);
  endtask

  // Hot-bank lane plans. A share gives one lane a count of records in one bank on every n-th
  // crossing of a time window, and its quiet count on the others (every 0 makes it all quiet).
  localparam int HOT_BANK_PICK = -1;
  localparam int HOT_BANK_OTHER = -2;
  localparam int HOT_BANK_TURN = -3;

  typedef struct {
    int      lane;
    int      low;
    int      high;
    int      bank;
    int      every;
    int      quiet;
    realtime from_ns;
    realtime to_ns;
    int      phase;
  } hot_share_t;

  hot_share_t hot_shares[$];
  int         hot_banks_of[int];
  int         hot_turn;
  real        hot_slot;

  function automatic void hot_share(int lane, int low, int high, int bank, int every, int quiet,
                                    realtime from_ns, realtime to_ns);
    hot_share_t share;
    share.lane = lane;
    share.low = low;
    share.high = high;
    share.bank = bank;
    share.every = every;
    share.quiet = quiet;
    share.from_ns = from_ns;
    share.to_ns = to_ns;
    share.phase = -1;
    hot_shares.push_back(share);
  endfunction

  function automatic void hot_quiet(int count, realtime from_ns, realtime to_ns);
    for (int lane = 0; lane < 4; lane++) hot_share(lane, 0, 0, 0, 0, count, from_ns, to_ns);
  endfunction

  // As in drop_uneven, a lane on line_rate_count repays an excess later and forgets a shortfall
  function automatic void hot_count(int lane, inout lane_plan_t plan, input int count, input int bank);
    if (count >= plan.count) begin
      pairs_ahead[lane] += count - plan.count;
    end else begin
      pairs_ahead[lane] -= plan.count - 21;
    end
    plan = default_plan(count);
    plan.bank = bank;
  endfunction

  function automatic void customize_hot(int k, inout lane_plan_t plans[4], inout real slot);
    int slot_number;
    int picked[2];
    slot_number = k + custom_base;
    picked[0] = random_below(8);
    picked[1] = (picked[0] + random_range(1, 7)) % 8;
    if (hot_slot > 0.0) slot = hot_slot;
    if (hot_banks_of.exists(slot_number - 1)) hot_turn++;
    foreach (hot_shares[i]) begin
      if (schedule_ns >= hot_shares[i].from_ns && schedule_ns < hot_shares[i].to_ns) begin
        int lane;
        lane = hot_shares[i].lane;
        if (hot_shares[i].phase < 0) hot_shares[i].phase = slot_number;
        if (hot_shares[i].every > 0 && (slot_number - hot_shares[i].phase) % hot_shares[i].every == 0) begin
          int bank;
          bank = hot_shares[i].bank;
          if (bank == HOT_BANK_PICK) bank = picked[0];
          if (bank == HOT_BANK_OTHER) bank = picked[1];
          if (bank == HOT_BANK_TURN) bank = hot_turn % 8;
          hot_count(lane, plans[lane], random_range(hot_shares[i].low, hot_shares[i].high), bank);
          if (!hot_banks_of.exists(slot_number)) hot_banks_of[slot_number] = 0;
          hot_banks_of[slot_number] |= 1 << bank;
        end else if (hot_shares[i].quiet >= 0) begin
          hot_count(lane, plans[lane], hot_shares[i].quiet, -1);
        end
      end
    end
  endfunction

  // Every crossing asked for, the hot ones with the full mask
  task automatic ask_hot(int first_sequence, int count);
    for (int s = first_sequence; s < first_sequence + count; s++) begin
      while (newest_done_sequence() < s) #10.0;
      trigger(sequence_bx[s], hot_banks_of.exists(s) ? 32'hFFFF_FFFF : sparse_mask());
    end
  endtask

  // A stopped lane clock: the lane is dropped and leaves the lanes in step at the drop level
  task automatic stop_lane(int lane, realtime at_ns);
    wait_until(at_ns);
    uncertain(1 << lane, $realtime - 60.0, $realtime + 1300.0);
    lane_clock_run[lane] = 1'b0;
    #300.0;
    lane_flush(lane);
    lane_clock_run[lane] = 1'b1;
  endtask

  // Loss after a hot-bank run, from the full-mask answers that saw every record of their
  // crossing. A bank with at most 21 records of a crossing must return them all. Below a
  // count of 127 a bank's shortfall is its dropped records, which STS_LOST must match; a
  // crossing that no such answer covers widens the range by what its banks could drop.
  localparam int LOSS_NONE = 0;
  localparam int LOSS_ALLOWED = 1;
  localparam int LOSS_SEEN = 2;

  function automatic bit hot_sent(int sequence_number, output int sent[8], output int sure[8]);
    bit certain;
    certain = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      sent[bank] = 0;
      sure[bank] = 0;
    end
    foreach (board.frames[i]) begin
      lane_frame frame;
      lane_expect_e outcome;
      int required;
      frame = board.frames[i];
      if (frame.index != sequence_number || !frame.started || frame.epoch != board.epoch) continue;
      outcome = board.effective(frame);
      required = board.stored_count(frame, outcome);
      if (outcome == EXPECT_MAY || (outcome == EXPECT_CUT && frame.outcome != EXPECT_CUT)) certain = 1'b0;
      if (outcome != EXPECT_NONE) begin
        foreach (frame.records[r]) sent[record_bank(frame.records[r])]++;
      end
      for (int r = 0; r < required; r++) sure[record_bank(frame.records[r])]++;
    end
    return certain;
  endfunction

  task automatic check_hot_run(int in_step, int dropped, int loss);
    int lost_low;
    int lost_high;
    int records_low;
    int records_high;
    int covered;
    int flagged;
    bit counted[int];
    logic [7:0]  addresses[$];
    logic [31:0] values[$];

    // Crossings seen whole in a full-mask answer
    lost_low = 0;
    lost_high = 0;
    covered = 0;
    flagged = 0;
    foreach (answered_frames[i]) begin
      readout_frame frame;
      int s;
      int sent[8];
      int sure[8];
      int returned[8];
      frame = answered_frames[i];
      s = board.sequence_of(answered_requests[i].bx);
      if (frame.status[STATUS_LOST]) flagged++;
      if (s < 0 || counted.exists(s) || answered_requests[i].mask != 32'hFFFF_FFFF) continue;
      if (frame.status[STATUS_EXPIRED] || frame.status[STATUS_NOT_RECORDED] || frame.overwritten != 0) continue;
      if (!hot_sent(s, sent, sure)) continue;
      counted[s] = 1'b1;
      covered++;
      for (int bank = 0; bank < 8; bank++) returned[bank] = 0;
      foreach (frame.records[r]) returned[record_bank(frame.records[r])]++;
      for (int bank = 0; bank < 8; bank++) begin
        if (sent[bank] <= BANK_KEEP && returned[bank] != sent[bank]) begin
          fail($sformatf("bank %0d of crossing %0d returned %0d of its %0d records, and may lose none", bank,
                         answered_requests[i].bx, returned[bank], sent[bank]));
        end else if (returned[bank] < BANK_COUNT_MAX) begin
          lost_low += sent[bank] - returned[bank];
          lost_high += sent[bank] - returned[bank];
        end else begin
          lost_high += sent[bank] - BANK_COUNT_MAX;
        end
      end
    end

    // Crossings that no such answer covers, and the records that the banks took
    records_low = 0;
    records_high = 0;
    foreach (sequence_bx[s]) begin
      int sent[8];
      int sure[8];
      void'(hot_sent(s, sent, sure));
      for (int bank = 0; bank < 8; bank++) begin
        records_high += sent[bank];
        records_low += (sure[bank] > BANK_COUNT_MAX) ? BANK_COUNT_MAX : sure[bank];
        if (!counted.exists(s) && sent[bank] > BANK_KEEP) lost_high += sent[bank] - BANK_KEEP;
      end
    end

    addresses = '{REG_STS_LOST, REG_STS_RECORDS, REG_STS_DROPS, REG_LANE_STS0, REG_LANE_STS0 + 8'd1,
                  REG_LANE_STS0 + 8'd2, REG_LANE_STS0 + 8'd3};
    ring_read_many(addresses, values);
    $display("STS_LOST %0d, answers show %0d to %0d lost over %0d whole crossings, %0d frames with status bit 2",
             values[0], lost_low, lost_high, covered, flagged);
    $display("STS_RECORDS %0d, with STS_LOST %0d to %0d expected", values[1], records_low, records_high);
    if (values[0] < lost_low || values[0] > lost_high) begin
      fail($sformatf("STS_LOST %0d, the answers show %0d to %0d lost", values[0], lost_low, lost_high));
    end
    if (loss == LOSS_NONE && (values[0] != 0 || flagged != 0)) begin
      fail($sformatf("STS_LOST %0d and %0d frames with status bit 2 within the sustained load", values[0], flagged));
    end
    if (loss == LOSS_SEEN && values[0] == 0) begin
      fail("STS_LOST 0, the run never overloaded a bank");
    end
    if (values[1] + values[0] < records_low || values[1] + values[0] > records_high) begin
      fail($sformatf("STS_RECORDS %0d and STS_LOST %0d, %0d to %0d records taken", values[1], values[0],
                     records_low, records_high));
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] drops;
      drops = values[2][8 * lane +: 8];
      if (in_step[lane] && drops != 0) fail($sformatf("STS_DROPS %08h: lane %0d in step was dropped", values[2], lane));
      if (dropped[lane] && drops == 0) fail($sformatf("STS_DROPS %08h: lane %0d was not dropped", values[2], lane));
      if (in_step[lane] && values[3 + lane][23:16] != 0) begin
        fail($sformatf("LANE_STS%0d %08h: a lane in step cut a frame", lane, values[3 + lane]));
      end
    end
  endtask

  function automatic int hot_bank_choice();
    int bank;
    if (!$value$plusargs("bank=%d", bank)) bank = random_below(8);
    return bank;
  endfunction

  // Hot bursts: on every fourth crossing the four lanes send 32, 31 or 32, 40 and 32 records
  // into one bank, the next bank each time unless +bank names one, and two records a crossing
  // in between. Crossings are 17 lane cycles apart, so the burst takes about as many core
  // cycles to write as its four crossings last.
  task automatic test_hot_burst();
    int first_sequence;
    int bank;
    if (!$value$plusargs("bank=%d", bank)) bank = HOT_BANK_TURN;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.5;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    hot_slot = 17.0;
    hot_turn = random_below(8);
    uncertain(4'hF, 0.0, 1000.0);
    hot_share(0, 32, 32, bank, 4, 2, 1100.0, 1.0e9);
    hot_share(1, 31, 32, bank, 4, 2, 1100.0, 1.0e9);
    hot_share(2, 40, 40, bank, 4, 2, 1100.0, 1.0e9);
    hot_share(3, 32, 32, bank, 4, 2, 1100.0, 1.0e9);
    start_traffic(random_below(4096), 700.0);
    fork
      run_traffic(52, 2);
      ask_hot(first_sequence + 1, 51);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    check_hot_run(4'hF, 4'h0, LOSS_ALLOWED);
  endtask

  // Start of the runs after a drop, with the longest wait before a drop
  task automatic hot_bring_up(output realtime begin_ns);
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.5;
    bring_up();
    wait_until(620.0);
    ring_write(REG_CORE_CTRL, 32'h0000_008F);
    begin_ns = $realtime;
    custom_base = next_sequence;
    uncertain(4'hF, 0.0, begin_ns + 600.0);
  endtask

  // Sustained load: every lane sends 21 records a crossing into a bank of its own, back to
  // back at line rate (13 lane cycles a frame), and lane 3 stops, so lanes 0 to 2 are at the
  // drop level when it is dropped. No trigger reads a bank until the traffic is over, and
  // then only the crossings that no newer record can have overwritten.
  task automatic test_hot_sustained();
    realtime begin_ns;
    int bank;
    int first_asked;
    hot_bring_up(begin_ns);
    bank = hot_bank_choice();
    hot_slot = 13.0;
    for (int lane = 0; lane < 4; lane++) hot_share(lane, 21, 21, (bank + lane) % 8, 1, -1, 0.0, 1.0e9);
    start_traffic(random_below(4096), begin_ns + 100.0);
    fork
      run_traffic(44, 2);
      stop_lane(3, begin_ns + 925.0);
    join
    wait_lanes_idle();
    #300.0;
    first_asked = next_sequence - BANK_DEPTH / 21;
    for (int s = first_asked; s < next_sequence; s++) trigger(sequence_bx[s], 32'hFFFF_FFFF);
    wait_triggers_done();
    #700.0;
    check_hot_run(4'h7, 4'h8, LOSS_NONE);
  endtask

  // Overload episode: lane 3 stops at at_ns and is dropped, and over the next six crossings
  // one lane sends low to high records a crossing into one bank and a partner lane two or
  // three. Short crossings follow, so that the hot crossings are read whole before newer
  // records overwrite them, and line rate resumes 400 ns before the next episode.
  function automatic void hot_episode(realtime at_ns, int hot_lane, int partner, int bank, int low, int high);
    realtime hot_to_ns;
    hot_to_ns = at_ns + 6.0 * 12.5 * lane_period_ns;
    hot_share(hot_lane, low, high, bank, 1, -1, at_ns, hot_to_ns);
    if (partner >= 0) hot_share(partner, 2, 3, bank, 1, -1, at_ns, hot_to_ns);
    hot_quiet(2, hot_to_ns, at_ns + 1100.0);
    $display("lane 3 stops at %0.0f ns; up to %0.0f ns lane %0d sends %0d to %0d records a crossing into %s",
             at_ns, hot_to_ns, hot_lane, low, high, (bank >= 0) ? $sformatf("bank %0d", bank) : "one bank");
  endfunction

  // Above the sustained load: 23 to 25 records a crossing into one bank from one lane and
  // two or three from another, read by triggers meanwhile
  task automatic test_hot_overload();
    realtime begin_ns;
    realtime marks[2];
    int bank;
    hot_bring_up(begin_ns);
    bank = hot_bank_choice();
    for (int i = 0; i < 2; i++) begin
      int hot_lane;
      marks[i] = begin_ns + 1100.0 + 1500.0 * i;
      hot_lane = random_range(0, 2);
      hot_episode(marks[i], hot_lane, (hot_lane + random_range(1, 2)) % 3, bank, 23, 25);
    end
    start_traffic(random_below(4096), begin_ns + 100.0);
    fork
      run_traffic(150, 0);
      ask_hot(custom_base + 4, 146);
      for (int i = 0; i < 2; i++) stop_lane(3, marks[i]);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    check_hot_run(4'h7, 4'h8, LOSS_SEEN);
  endtask

  // Two hot banks at once: two lanes send 23 to 25 records a crossing, each into a bank of its own
  task automatic test_hot_two_banks();
    realtime begin_ns;
    realtime marks[2];
    hot_bring_up(begin_ns);
    for (int i = 0; i < 2; i++) begin
      int first_lane;
      int second_lane;
      marks[i] = begin_ns + 1100.0 + 1500.0 * i;
      first_lane = random_range(0, 2);
      second_lane = (first_lane + random_range(1, 2)) % 3;
      hot_episode(marks[i], first_lane, -1, HOT_BANK_PICK, 23, 25);
      hot_share(second_lane, 23, 25, HOT_BANK_OTHER, 1, -1, marks[i], marks[i] + 6.0 * 12.5 * lane_period_ns);
      $display("lane %0d sends as many into another bank", second_lane);
    end
    start_traffic(random_below(4096), begin_ns + 100.0);
    fork
      run_traffic(150, 0);
      ask_hot(custom_base + 4, 146);
      for (int i = 0; i < 2; i++) stop_lane(3, marks[i]);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    check_hot_run(4'h7, 4'h8, LOSS_SEEN);
  endtask

  // A lane reset in the middle of an overload, of the hot lane in the first episode and of
  // the third lane in step in the second. Only the lane never reset is held to no cut count,
  // since a reset clears the counters; the frames hold the others to their flags.
  task automatic test_hot_lane_reset();
    realtime begin_ns;
    realtime marks[2];
    int reset_lane[2];
    int bank;
    int kept;
    hot_bring_up(begin_ns);
    bank = hot_bank_choice();
    reset_lane[0] = random_range(0, 2);
    reset_lane[1] = (reset_lane[0] + random_range(1, 2)) % 3;
    kept = 3 - reset_lane[0] - reset_lane[1];
    marks[0] = begin_ns + 1100.0;
    marks[1] = begin_ns + 2600.0;
    hot_episode(marks[0], reset_lane[0], reset_lane[1], bank, 23, 25);
    hot_episode(marks[1], kept, reset_lane[0], bank, 23, 25);
    start_traffic(random_below(4096), begin_ns + 100.0);
    fork
      run_traffic(150, 0);
      ask_hot(custom_base + 4, 146);
      for (int i = 0; i < 2; i++) begin
        stop_lane(3, marks[i]);
      end
      for (int i = 0; i < 2; i++) begin
        wait_until(marks[i] + 90.0 + random_range(0, 40));
        $display("lane %0d reset at %0.0f ns", reset_lane[i], $realtime);
        timed_lane_reset(reset_lane[i], 50.0);
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    check_hot_run(1 << kept, 4'h8, LOSS_ALLOWED);
  endtask

  // Requests with an empty mask for the crossing two behind the newest, four at a time, so
  // that every slot reads the hot bank while the crossings after it are written there
  task automatic hot_reader(realtime from_ns, realtime to_ns);
    wait_until(from_ns);
    while ($realtime < to_ns) begin
      if (trigger_queue.size() == 0 && outstanding < 4) trigger(sequence_bx[next_sequence - 2], 32'h0);
      core_cycles(3);
    end
  endtask

  // Reads of the hot bank at the sustained load: one lane sends 21 records a crossing into
  // one bank right after a drop, which loses nothing without reads, and the triggers read it
  task automatic test_hot_read();
    realtime begin_ns;
    realtime marks[2];
    int bank;
    hot_bring_up(begin_ns);
    bank = hot_bank_choice();
    for (int i = 0; i < 2; i++) begin
      marks[i] = begin_ns + 1100.0 + 1500.0 * i;
      hot_episode(marks[i], random_range(0, 2), -1, bank, 21, 21);
    end
    start_traffic(random_below(4096), begin_ns + 100.0);
    fork
      run_traffic(150, 0);
      ask_hot(custom_base + 4, 146);
      for (int i = 0; i < 2; i++) stop_lane(3, marks[i]);
      for (int i = 0; i < 2; i++) hot_reader(marks[i], marks[i] + 6.0 * 12.5 * lane_period_ns);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    check_hot_run(4'h7, 4'h8, LOSS_SEEN);
  endtask

  // Review findings: joining lanes never reopen a closed crossing, seeding after a core reset
  int split_sequence;

  task automatic test_review();
    int first_sequence;
    realtime now;
    realtime slot_ns;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 16.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.0;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    uncertain(4'hF, 0.0, 1300.0);
    start_traffic(3500, 700.0);
    fork
      run_traffic(205, 20);
      background_triggers(first_sequence + 4, 10, 25, 3, 0, 0, 1'b1);
      begin
        // Lane 1, 20 ns behind, rejoins after its reset
        wait_until(1600.0);
        timed_lane_reset(1, 50.0);

        // Lane 1 disabled and enabled again over the ring
        wait_until(2600.0);
        now = $realtime;
        board.disturb(4'h2, now + 520.0, now + 650.0, now + 1.0e5, now + 1.0e5, 1'b0);
        ring_write(REG_CORE_CTRL, 32'h0000_004D);
        now = $realtime;
        board.disturbances[board.disturbances.size() - 1].none_to = now + 520.0;
        board.disturbances[board.disturbances.size() - 1].may_to = now + 1100.0;
        ring_write(REG_CORE_CTRL, 32'h0000_004F);

        // Core reset released between the starts of lanes 0, 2, 3 and of lane 1
        background_pause = 1;
        wait_triggers_done();
        split_sequence = next_sequence + 8;
        slot_ns = schedule_ns + 7.0 * 12.5 * lane_period_ns;
        wait_until(slot_ns - 60.0);
        // Lanes 0, 2 and 3 start the split crossing within a few ns of the reset's end, which the
        // lane pipeline may or may not carry past the elastic buffer, so they are left open
        board.disturb(4'hD, $realtime - 100.0, $realtime, slot_ns - 10.0, slot_ns + 13.0, 1'b0);
        board.disturb(4'h2, $realtime - 100.0, $realtime, slot_ns + 13.0, slot_ns + 13.0, 1'b0);
        core_reset(70.0);
        if (sequence_ns[split_sequence - 1] > slot_ns + 0.01 || sequence_ns[split_sequence - 1] < slot_ns - 0.01) begin
          fail("the split crossing did not start on time");
        end
        background_pause = 0;
        trigger(sequence_bx[split_sequence - 1], 32'hFFFF_FFFF);
        trigger(sequence_bx[split_sequence], 32'hFFFF_FFFF);
        trigger(sequence_bx[split_sequence + 1], 32'hFFFF_FFFF);
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
  endtask

  // Gap of 40 crossings on every lane: re-seeding, and waiting requests answered
  task automatic test_gap();
    int first_sequence;
    int last_before;
    int kept_sequence;
    int enable_id;
    realtime now;
    realtime disabled_ns;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.5;
    lane_delay_ns[2] = 3.0;
    lane_delay_ns[3] = 4.5;
    bring_up();
    first_sequence = next_sequence;
    uncertain(4'hF, 0.0, 1000.0);
    start_traffic(4060, 700.0);
    fork
      run_traffic(110, 16);
      begin
        background_triggers(first_sequence + 4, 20, 40, 3, 0, 0, 1'b1);
      end
      begin
        wait_until(1300.0);
        now = $realtime;
        disabled_ns = now;
        board.disturb(4'hF, now + 520.0, now + 650.0, 1.0e5, 1.0e5, 1'b0);
        ring_write(REG_CORE_CTRL, 32'h0000_0040);
        background_pause = 1;

        // Requests for crossings in the gap wait until the re-seed
        last_before = newest_done_sequence();
        trigger(bx_after(last_before, 6), 32'hFFFF_FFFF, ANSWER_NOT_RECORDED);
        trigger(bx_after(last_before, 20), 32'hFFFF_FFFF, ANSWER_NOT_RECORDED);
        wait_until(now + 1000.0);

        // Re-enable. The model keeps its epoch, because the re-seed leaves the crossings closed
        // before the disable readable and no crossing number repeats.
        now = $realtime;
        board.disturbances[board.disturbances.size() - 1].none_to = now + 540.0;
        board.disturbances[board.disturbances.size() - 1].may_to = now + 900.0;
        enable_id = u_ring.post_frame(0, 1'b1, REG_CORE_CTRL, 32'h0000_004F, 8'h00);
        u_ring.wait_done(enable_id);
        if (u_ring.read_status(enable_id) != RING_DONE) fail("CORE_CTRL write not done");
        wait_triggers_done();

        // A crossing sent while the lanes were disabled reads not recorded
        trigger(sequence_bx[last_before - 2], 32'hFFFF_FFFF, ANSWER_NOT_RECORDED);

        // A crossing sent whole before the disable stays readable through the re-seed
        kept_sequence = last_before;
        while (sequence_end_ns[kept_sequence] >= disabled_ns + 520.0) kept_sequence--;
        trigger(sequence_bx[kept_sequence], 32'hFFFF_FFFF);
        background_pause = 0;
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    for (int s = next_sequence - 6; s < next_sequence; s++) begin
      trigger(sequence_bx[s], 32'hFFFF_FFFF);
    end
    wait_triggers_done();
    #700.0;
    addresses = '{REG_STS_SEQ_ERRORS, REG_STS_LANES};
    ring_read_many(addresses, values);
    if (values[0][7:0] == 0 && values[0][15:8] == 0 && values[0][23:16] == 0 && values[0][31:24] == 0) begin
      fail("no sequence error counted after the gap");
    end
    if (values[1][20] != 1'b1 || values[1][19:8] != sequence_bx[next_sequence - 1]) begin
      fail($sformatf("STS_LANES %08h, last crossing %0d", values[1], sequence_bx[next_sequence - 1]));
    end
  endtask

  // Merge: a late lane's older start after a close, and a lane disabled inside its frame
  int opening_sequence[2];
  int long_sequence;

  function automatic void customize_merge(int k, inout lane_plan_t plans[4], inout real slot);
    int slot_number;
    slot_number = k + custom_base;
    for (int i = 0; i < 2; i++) begin
      if (slot_number == opening_sequence[i] - 1) plans[1].count = 8;
      if (slot_number == opening_sequence[i]) begin
        plans[0].send = 1'b0;
        plans[2].send = 1'b0;
        plans[3].send = 1'b0;
        plans[1].count = (i == 0) ? 4 : 0;
        slot = 2.0;
      end
    end
    if (slot_number == long_sequence) begin
      plans[1].count = 300;
      slot = 160.0;
    end
  endfunction

  function automatic bit merge_case_near(int slot_number);
    for (int i = 0; i < 2; i++) begin
      if (slot_number >= opening_sequence[i] - 1 && slot_number <= opening_sequence[i] + 1) return 1'b1;
    end
    return slot_number >= long_sequence - 1 && slot_number <= long_sequence + 1 && long_sequence >= 0;
  endfunction

  task automatic test_merge();
    int first_sequence;
    realtime now;
    realtime long_start_ns;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 16.0;
    lane_delay_ns[2] = 1.0;
    lane_delay_ns[3] = 2.0;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    opening_sequence[0] = first_sequence + 10;
    opening_sequence[1] = first_sequence + 20;
    long_sequence = -1;
    uncertain(4'hF, 0.0, 1000.0);
    start_traffic(2040, 700.0);
    fork
      run_traffic(170, 20);
      begin
        for (int slot_number = first_sequence + 1; slot_number < first_sequence + 170; slot_number++) begin
          while (newest_done_sequence() < slot_number) #10.0;
          trigger(sequence_bx[slot_number], merge_case_near(slot_number) ? 32'hFFFF_FFFF : sparse_mask());
        end
      end
      begin
        // Lane 1 is disabled about 100 to 230 ns into its frame of 300 records
        wait_until(1300.0);
        long_sequence = next_sequence + 30;
        long_start_ns = schedule_ns + 30.0 * 12.5 * lane_period_ns + lane_delay_ns[1];
        wait_until(long_start_ns - 435.0);
        now = $realtime;
        board.disturb(4'h2, now + 520.0, now + 650.0, 1.0e5, 1.0e5, 1'b1);
        ring_write(REG_CORE_CTRL, 32'h0000_004D);
        now = $realtime;
        board.disturbances[board.disturbances.size() - 1].none_to = now + 480.0;
        board.disturbances[board.disturbances.size() - 1].may_to = now + 900.0;
        ring_write(REG_CORE_CTRL, 32'h0000_004F);
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    // The cases must have happened as planned at the lane ports
    for (int i = 0; i < 2; i++) begin
      realtime late_start_ns;
      realtime early_start_ns;
      late_start_ns = 0.0;
      early_start_ns = 1.0e12;
      foreach (board.frames[j]) begin
        if (board.frames[j].index == opening_sequence[i] && board.frames[j].lane == 1) begin
          late_start_ns = board.frames[j].start_ns;
        end
        if (board.frames[j].index == opening_sequence[i] + 1 && board.frames[j].lane == 0) begin
          early_start_ns = board.frames[j].start_ns;
        end
      end
      if (early_start_ns > late_start_ns - 8.0) fail("lane 0 did not show the later start first");
    end
    foreach (board.frames[i]) begin
      if (board.frames[i].index == long_sequence && board.frames[i].lane == 1 &&
          board.effective(board.frames[i]) != EXPECT_CUT) begin
        fail("the disable did not fall inside the long frame of lane 1");
      end
    end

    // Neither case may cost a sequence error or a drop
    #700.0;
    addresses = '{REG_STS_SEQ_ERRORS, REG_STS_DROPS, REG_STS_DISCARDS, REG_STS_LANES};
    ring_read_many(addresses, values);
    if (values[0] != 0) fail($sformatf("STS_SEQ_ERRORS %08h", values[0]));
    if (values[1] != 0) fail($sformatf("STS_DROPS %08h", values[1]));
    if (values[2][15:8] == 0 || values[2][7:0] != 0 || values[2][31:16] != 0) begin
      fail($sformatf("STS_DISCARDS %08h, expected discards of lane 1 only", values[2]));
    end
    if (values[3][7:0] != 8'h0F || values[3][20] != 1'b1 || values[3][19:8] != sequence_bx[next_sequence - 1]) begin
      fail($sformatf("STS_LANES %08h, last crossing %0d", values[3], sequence_bx[next_sequence - 1]));
    end
  endtask

  // merge_wait 0 or 1 (+wait) with one lane 80 ns behind the others from the first crossing,
  // after power-up and again after a core reset. The late lane is dropped before the first
  // release, and the lanes in step must keep every frame.
  function automatic void customize_merge_wait_low(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) plans[lane].count = (k % 2 == 0) ? 20 : 22;
  endfunction

  // Every crossing of the traffic asked for once it is done: the first ones and every
  // full_every-th with the full mask, the others for their lane flags only. The readout sends
  // one record every two cycles, far less than four lanes deliver, so full masks on every
  // crossing would ask for crossings already overwritten.
  task automatic ask_crossings(int first_sequence, int last_sequence, int full_first, int full_every);
    for (int s = first_sequence; s <= last_sequence; s++) begin
      bit full;
      while (newest_done_sequence() < s) #10.0;
      full = (s - first_sequence < full_first) || ((s - first_sequence) % full_every == 0);
      trigger(sequence_bx[s], full ? 32'hFFFF_FFFF : 32'h0);
    end
  endtask

  task automatic late_from_seeding(int late);
    int first_sequence;
    logic [7:0]  addresses[$];
    logic [31:0] status_before[$];
    logic [31:0] values[$];
    for (int lane = 0; lane < 4; lane++) addresses.push_back(REG_LANE_STS0 + 8'(lane));
    ring_read_many(addresses, status_before);

    first_sequence = next_sequence;
    custom_base = first_sequence;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.5;
    lane_delay_ns[late] = 80.0;
    start_traffic(random_below(4096), $realtime + 100.0);
    uncertain(1 << late, $realtime, 1.0e6);
    $display("lane %0d 80 ns behind from crossing %0d", late, next_bx);
    fork
      run_traffic(50, 20);
      ask_crossings(first_sequence, first_sequence + 49, 4, 16);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    addresses.push_back(REG_STS_DROPS);
    ring_read_many(addresses, values);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != late && values[lane][23:16] != status_before[lane][23:16]) begin
        fail($sformatf("LANE_STS%0d %08h after %08h: a lane in step cut a frame", lane, values[lane],
                       status_before[lane]));
      end
    end
    if (values[4][8*late +: 8] == 0) fail($sformatf("STS_DROPS %08h, lane %0d was not dropped", values[4], late));
  endtask

  task automatic test_merge_wait_low();
    int merge_wait;
    int late;
    if (!$value$plusargs("wait=%d", merge_wait)) merge_wait = 0;
    if (!$value$plusargs("lane=%d", late)) late = random_below(4);
    bring_up();
    wait_until(620.0);
    ring_write(REG_CORE_CTRL, {20'd0, 8'(merge_wait), 4'hF});
    late_from_seeding(late);

    // Another lane late after a core reset, which keeps CORE_CTRL
    core_reset(100.0);
    late_from_seeding((late + 1 + random_below(3)) % 4);
  endtask

  // A lane behind the others by more than their frame length comes back after a reset, a drop
  // or a late reset release (+case, +lane). It must then take part as a lane in step does, so
  // its frames get the window that timed_lane_reset gives: every frame that starts 800 ns
  // (32 crossings) after the lane came back must be stored.
  string   join_case;
  int      join_lane;
  int      join_count;
  realtime join_silent_from;
  realtime join_silent_to;

  function automatic void customize_join_behind(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) plans[lane].count = join_count;
    if (schedule_ns >= join_silent_from && schedule_ns < join_silent_to) plans[join_lane].send = 1'b0;
  endfunction

  // Start-up as bring_up, with the given lane resets still held
  task automatic bring_up_holding(logic [3:0] held);
    #100.0;
    @(posedge ring_clk);
    ring_rst_n <= #(input_skew_ns) 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!held[lane]) lane_rst_n[lane] <= #(input_skew_ns) 1'b1;
    end
    @(posedge core_clk);
    core_rst_n <= #(input_skew_ns) 1'b1;
    core_release_cycle = core_cycle + 1;
    ro_blocks_skip = 1;
    ro_judge = 1'b1;
    triggers_enabled = 1'b1;
  endtask

  // An open-ended window of uncertain frames closed once its end is known
  function automatic void end_uncertain(disturbance window, realtime to_ns);
    window.none_from = to_ns;
    window.none_to = to_ns - 1.0;
    window.may_to = to_ns - 1.0;
  endfunction

  task automatic test_join_behind();
    int first_sequence;
    int crossings;
    real behind;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    if (!$value$plusargs("case=%s", join_case)) join_case = "reset";
    if (!$value$plusargs("lane=%d", join_lane)) join_lane = random_below(4);
    join_silent_from = 1.0e12;
    join_silent_to = 1.0e12;
    for (int lane = 0; lane < 4; lane++) lane_delay_ns[lane] = 0.0;
    crossings = (join_case == "all_resets") ? 40 : 200;
    case (join_case)
      "reset": begin
        join_count = 14;
        lane_delay_ns[join_lane] = 20.0;
      end
      "reset_sparse": begin
        join_count = 1;
        lane_delay_ns[join_lane] = 8.0;
      end
      "drop": join_count = 14;
      "power_up": begin
        join_count = 1;
        lane_delay_ns[join_lane] = 8.0;
      end
      "all_resets": begin
        join_count = 4;
        lane_delay_ns[join_lane] = 5.0;
      end
      default: fail($sformatf("unknown join case %s", join_case));
    endcase
    if ($value$plusargs("behind_ns=%f", behind)) lane_delay_ns[join_lane] = behind;
    $display("join case %s, lane %0d %0.1f ns behind, %0d records a crossing", join_case, join_lane,
             lane_delay_ns[join_lane], join_count);

    if (join_case == "power_up") begin
      bring_up_holding(4'(1 << join_lane));
    end else begin
      bring_up();
    end
    first_sequence = next_sequence;
    custom_base = first_sequence;
    uncertain(4'hF, 0.0, 1300.0);
    start_traffic(random_below(4096), 700.0);
    fork
      run_traffic(crossings, join_count);
      ask_crossings(first_sequence + 4, first_sequence + crossings - 1, 0, 8);
      case (join_case)
        "reset", "reset_sparse": begin
          wait_until(2000.0);
          timed_lane_reset(join_lane, 60.0);
        end
        "drop": begin
          // 80 ns behind for 12 crossings, silent for two, then back 20 or 28 ns behind
          wait_until(2000.0 - lead_ns);
          uncertain(1 << join_lane, $realtime - 60.0, 1.0e6);
          lane_delay_ns[join_lane] = 80.0;
          wait_until(2000.0 + 12.0 * 12.5 * lane_period_ns - lead_ns);
          join_silent_from = schedule_ns;
          join_silent_to = schedule_ns + 2.0 * 12.5 * lane_period_ns;
          lane_delay_ns[join_lane] = random_below(2) ? 28.0 : 20.0;
          $display("lane %0d silent from %0.0f ns, then %0.1f ns behind", join_lane, join_silent_from,
                   lane_delay_ns[join_lane]);
          end_uncertain(board.disturbances[board.disturbances.size() - 1], join_silent_to + 800.0);
        end
        "power_up": begin
          uncertain(1 << join_lane, 0.0, 2100.0 + 800.0);
          wait_until(2100.0);
          @(posedge lane_clk[join_lane]);
          lane_rst_n[join_lane] <= #(input_skew_ns) 1'b1;
        end
        default: ;
      endcase
    join

    // All four lane resets together while the lanes are quiet, then frames without records
    if (join_case == "all_resets") begin
      wait_lanes_idle();
      #200.0;
      board.disturb(4'hF, $realtime - 80.0, $realtime, $realtime + 180.0, $realtime + 860.0, 1'b0);
      fork
        lane_reset(0, 60.0);
        lane_reset(1, 60.0);
        lane_reset(2, 60.0);
        lane_reset(3, 60.0);
      join
      join_count = 0;
      first_sequence = next_sequence;
      schedule_ns = $realtime + 300.0;
      fork
        run_traffic(160, 0);
        ask_crossings(first_sequence, first_sequence + 159, 0, 8);
      join
    end
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    #700.0;
    addresses = '{REG_STS_DROPS, REG_STS_LANES, REG_STS_DISCARDS};
    ring_read_many(addresses, values);
    $display("STS_DROPS %08h, STS_LANES %08h, STS_DISCARDS %08h", values[0], values[1], values[2]);
    if (join_case == "drop" && values[0][8*join_lane +: 8] == 0) begin
      fail($sformatf("STS_DROPS %08h, lane %0d 80 ns behind was not dropped", values[0], join_lane));
    end
    if (values[1][7:0] != 8'h0F) fail($sformatf("STS_LANES %08h, every lane should take part", values[1]));
  endtask

  // One lane enabled (+lane) sends 0 to 5 records a crossing. It is taken out by a reset, a
  // lock loss, and a disable and enable in turn, and comes back more than 8 crossings on. The
  // crossings 3 and 20 before the newest one done before each of them must still be answered
  // with their records.
  int keep_lane;

  function automatic void customize_reseed_keep(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) begin
      plans[lane].send = (lane == keep_lane);
      plans[lane].count = random_range(0, 5);
    end
  endfunction

  task automatic ask_before(int newest, realtime when_ns);
    wait_until(when_ns);
    $display("crossings %0d and %0d asked for at %0.0f ns", sequence_bx[newest - 3], sequence_bx[newest - 20],
             $realtime);
    trigger(sequence_bx[newest - 3], 32'hFFFF_FFFF);
    trigger(sequence_bx[newest - 20], 32'hFFFF_FFFF);
  endtask

  task automatic test_reseed_keep();
    int first_sequence;
    int newest;
    realtime now;
    if (!$value$plusargs("lane=%d", keep_lane)) keep_lane = random_below(4);
    bring_up();
    wait_until(620.0);
    ring_write(REG_CORE_CTRL, 32'h0000_0040 | (1 << keep_lane));
    first_sequence = next_sequence;
    custom_base = first_sequence;
    uncertain(4'hF, 0.0, $realtime + 600.0);
    start_traffic(random_below(4096), $realtime + 100.0);
    fork
      run_traffic(360, 0);
      begin
        // Lane reset of 60 ns while the tile keeps sending
        while (next_sequence < first_sequence + 120) #5.0;
        newest = newest_done_sequence();
        now = $realtime;
        timed_lane_reset(keep_lane, 60.0);
        ask_before(newest, now + 700.0);

        // Lock loss
        while (next_sequence < first_sequence + 190) #5.0;
        newest = newest_done_sequence();
        now = $realtime;
        board.disturb(1 << keep_lane, now, now, now + 140.0, now + 1500.0, 1'b0);
        for (int i = 0; i < 32; i++) begin
          lane_item_t item;
          item.block = '{payload: idle_payload(), sync: (i % 2) ? 2'b11 : 2'b00};
          item.not_before = 0.0;
          item.frame = null;
          item.mark = MARK_NONE;
          lane_queue[keep_lane].push_front(item);
        end
        ask_before(newest, now + 1500.0);

        // Disable and enable over the ring, once the lock loss window has passed
        while (next_sequence < first_sequence + 290) #5.0;
        newest = newest_done_sequence();
        now = $realtime;
        board.disturb(1 << keep_lane, now + 520.0, now + 650.0, 1.0e5, 1.0e5, 1'b1);
        ring_write(REG_CORE_CTRL, 32'h0000_0040);
        now = $realtime;
        board.disturbances[board.disturbances.size() - 1].none_to = now + 520.0;
        board.disturbances[board.disturbances.size() - 1].may_to = now + 1100.0;
        ring_write(REG_CORE_CTRL, 32'h0000_0040 | (1 << keep_lane));
        ask_before(newest, now + 1200.0);
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // The hub follows the lane after all three
    for (int s = next_sequence - 4; s < next_sequence; s++) trigger(sequence_bx[s], 32'hFFFF_FFFF);
    wait_triggers_done();
  endtask

  // Every lane's crossing numbers jump ahead by 300 to 1,300 at once, as after all lanes were
  // out for some microseconds, and from then on the lanes send only every other crossing.
  int jump_sequence;
  int jump_size;

  // The hub must follow the lanes from the 8th crossing after the jump on. The start window
  // spans 8 crossings, so after 8 crossings in which every lane sent starts outside it the
  // lanes have plainly moved on. That is four frames here, and the re-seed of consecutive
  // crossings needs three.
  localparam int JUMP_BOUND = 8;

  function automatic void customize_reseed_sparse(int k, inout lane_plan_t plans[4], inout real slot);
    int after;
    after = k - (jump_sequence - custom_base);
    if (after == 0) begin
      next_bx = (next_bx + jump_size) % 4096;
      uncertain(4'hF, schedule_ns - 1.0, schedule_ns + JUMP_BOUND * 12.5 * lane_period_ns - 1.0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      plans[lane].count = 4;
      if (after >= 0 && after % 2 == 1) plans[lane].send = 1'b0;
    end
  endfunction

  task automatic test_reseed_sparse();
    int first_sequence;
    int follow_sequence;
    int last_sequence;
    int ahead;
    int low;
    int high;
    logic [31:0] lanes;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.5;
    lane_delay_ns[3] = 1.5;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    jump_sequence = first_sequence + 40;
    follow_sequence = jump_sequence + JUMP_BOUND;
    last_sequence = first_sequence + 138;
    jump_size = random_range(300, 1300);
    uncertain(4'hF, 0.0, 1300.0);
    start_traffic(random_below(4096), 700.0);
    fork
      run_traffic(140, 4);
      // Crossings before the jump are asked for well ahead of it, since they expire once the
      // hub follows the lanes
      ask_crossings(first_sequence + 4, jump_sequence - 9, 0, 4);
      begin
        while (next_sequence <= jump_sequence) #5.0;
        $display("crossing numbers jump by %0d at %0.0f ns, from %0d to %0d", jump_size,
                 sequence_ns[jump_sequence], sequence_bx[jump_sequence - 1], sequence_bx[jump_sequence]);

        // A status snapshot at most 1 us old is past the bound 60 crossings after the jump
        while (next_sequence < jump_sequence + 60) #5.0;
        ring_read(REG_STS_LANES, lanes);
        ahead = (int'(lanes[19:8]) - sequence_bx[follow_sequence] + 4096) % 4096;
        if (!lanes[20] || ahead >= 2048) begin
          fail($sformatf("STS_LANES %08h 60 crossings after the jump: last closed crossing %0d, not past %0d",
                         lanes, lanes[19:8], sequence_bx[follow_sequence]));
        end else begin
          // Only a hub that follows gets the requests, which would otherwise wait until the old
          // crossing numbers come back
          for (int s = follow_sequence; s <= last_sequence; s += 2) begin
            while (newest_done_sequence() < s) #10.0;
            trigger(sequence_bx[s], 32'hFFFF_FFFF);
          end
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // The lanes' last crossing closed, and their records stored
    low = 0;
    high = 0;
    foreach (board.frames[i]) begin
      high += board.frames[i].records.size();
      if (board.effective(board.frames[i]) == EXPECT_FULL) low += board.frames[i].records.size();
    end
    #700.0;
    addresses = '{REG_STS_LANES, REG_STS_RECORDS};
    ring_read_many(addresses, values);
    if (!values[0][20] || values[0][19:8] != sequence_bx[last_sequence]) begin
      fail($sformatf("STS_LANES %08h after the traffic: last closed crossing %0d, the lanes' last %0d", values[0],
                     values[0][19:8], sequence_bx[last_sequence]));
    end
    if (values[1] < low || values[1] > high) begin
      fail($sformatf("STS_RECORDS %0d, the lanes sent %0d of which %0d must be stored", values[1], high, low));
    end
  endtask

  // Lane 3 at 14 records a crossing trails the other lanes, at 20 and 22 records on alternate
  // crossings, by +lag ns (50 by default), with merge_wait +wait (0 by default). It is dropped
  // and rejoins again and again, often inside a crossing whose frame it has begun.
  function automatic void customize_leave_rejoin(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 3; lane++) plans[lane].count = (k % 2 == 0) ? 20 : 22;
    plans[3].count = 14;
  endfunction

  // Full-mask requests for crossings a few behind the newest one done, at most two outstanding
  task automatic ask_recent_full(int first_sequence, int gap_low, int gap_high, int depth);
    while (traffic_on) begin
      int newest;
      core_cycles(random_range(gap_low, gap_high));
      newest = newest_done_sequence();
      if (trigger_queue.size() == 0 && outstanding < 2 && newest - depth >= first_sequence) begin
        trigger(sequence_bx[newest - random_range(0, depth)], 32'hFFFF_FFFF);
      end
    end
  endtask

  task automatic test_leave_rejoin();
    int merge_wait;
    real lag;
    int first_sequence;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    if (!$value$plusargs("wait=%d", merge_wait)) merge_wait = 0;
    if (!$value$plusargs("lag=%f", lag)) lag = 50.0;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.5;
    lane_delay_ns[3] = lag;
    $display("lane 3 %0.1f ns behind, merge_wait %0d", lag, merge_wait);
    bring_up();
    wait_until(620.0);
    ring_write(REG_CORE_CTRL, {20'd0, 8'(merge_wait), 4'hF});
    first_sequence = next_sequence;
    custom_base = first_sequence;
    counted_lanes = 4'hF;
    uncertain(4'hF, 0.0, $realtime + 600.0);
    uncertain(4'h8, 0.0, 1.0e9);
    start_traffic(random_below(4096), $realtime + 100.0);
    fork
      run_traffic(600, 14);
      ask_recent_full(first_sequence + 4, 60, 120, 3);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    #700.0;
    addresses = '{REG_STS_DROPS, REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd2};
    ring_read_many(addresses, values);
    $display("STS_DROPS %08h, lane 3 counted in %0d answers, %0d of them without some of its records",
             values[0], counted_answers[3], short_answers[3]);
    if (values[0][23:0] != 0) fail($sformatf("STS_DROPS %08h, only lane 3 may be dropped", values[0]));
    for (int lane = 0; lane < 3; lane++) begin
      if (values[1 + lane][23:16] != 0) begin
        fail($sformatf("LANE_STS%0d %08h: a lane in step cut a frame", lane, values[1 + lane]));
      end
    end
    if (counted_answers[3] == 0) fail("no answer counted the records of lane 3");
  endtask

  // Lane k (+lane) at 14 records a crossing trails the others by +lag ns (55 to 65). Lane h
  // (+hot) sends 21 and 20 records on alternate crossings, all into bank b (+bank), and the two
  // other lanes 20 and 22 into the other seven banks, as lane k does. merge_wait is +wait (0 to
  // 9). Lane k may be dropped, but the lanes in step must keep every record.
  int trailing_lane;
  int single_bank_lane;
  int single_bank;

  function automatic void customize_late_hot(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == trailing_lane) begin
        plans[lane].count = 14;
        plans[lane].avoid_bank = single_bank;
      end else if (lane == single_bank_lane) begin
        plans[lane].count = (k % 2 == 0) ? 21 : 20;
        plans[lane].bank = single_bank;
      end else begin
        plans[lane].count = (k % 2 == 0) ? 20 : 22;
        plans[lane].avoid_bank = single_bank;
      end
    end
  endfunction

  task automatic test_late_hot();
    int merge_wait;
    real lag;
    int first_sequence;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    if (!$value$plusargs("wait=%d", merge_wait)) merge_wait = random_range(0, 9);
    if (!$value$plusargs("lane=%d", trailing_lane)) trailing_lane = random_below(4);
    if (!$value$plusargs("hot=%d", single_bank_lane)) single_bank_lane = (trailing_lane + random_range(1, 3)) % 4;
    if (!$value$plusargs("bank=%d", single_bank)) single_bank = random_below(8);
    if (!$value$plusargs("lag=%f", lag)) lag = random_range(55, 65);
    if (single_bank_lane == trailing_lane) fail($sformatf("lane %0d cannot both trail and fill a bank", trailing_lane));
    for (int lane = 0; lane < 4; lane++) lane_delay_ns[lane] = 0.5 * lane;
    lane_delay_ns[trailing_lane] = lag;
    $display("lane %0d %0.1f ns behind, lane %0d alone in bank %0d, merge_wait %0d", trailing_lane, lag,
             single_bank_lane, single_bank, merge_wait);
    bring_up();
    wait_until(620.0);
    ring_write(REG_CORE_CTRL, {20'd0, 8'(merge_wait), 4'hF});
    first_sequence = next_sequence;
    custom_base = first_sequence;
    counted_lanes = ~(4'h1 << trailing_lane);
    uncertain(4'hF, 0.0, $realtime + 600.0);
    uncertain(1 << trailing_lane, 0.0, 1.0e9);
    start_traffic(random_below(4096), $realtime + 100.0);
    fork
      run_traffic(420, 20);
      background_triggers(first_sequence + 4, 110, 140, 4, 0, 0, 1'b0);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    #700.0;
    addresses = '{REG_STS_DROPS, REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd2,
                  REG_LANE_STS0 + 8'd3};
    ring_read_many(addresses, values);
    $display("STS_DROPS %08h, LANE_STS %08h %08h %08h %08h", values[0], values[1], values[2], values[3],
             values[4]);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == trailing_lane) continue;
      if (values[0][8 * lane +: 8] != 0) begin
        fail($sformatf("STS_DROPS %08h: lane %0d in step was dropped", values[0], lane));
      end
      if (values[1 + lane][23:16] != 0) begin
        fail($sformatf("LANE_STS%0d %08h: a lane in step cut a frame", lane, values[1 + lane]));
      end
    end
  endtask

  // The lanes are disabled, their crossing numbers go back by 300 to 1,300 (+jump) while no lane
  // takes part, and four crossings after the jump they are enabled again with merge_wait 4. The
  // hub must follow them by the 8th crossing after the enable, as after a jump ahead. With
  // +silent=K lane K sends idles only from the crossing of the disable on, so after the enable
  // it takes part without ever showing a start.
  int jump_back_sequence;
  int jump_back_size;
  int silent_lane;
  int silent_sequence;

  function automatic void customize_jump_back(int k, inout lane_plan_t plans[4], inout real slot);
    if (k + custom_base == jump_back_sequence) next_bx = (next_bx + 4096 - jump_back_size) % 4096;
    if (silent_lane >= 0 && k + custom_base >= silent_sequence) plans[silent_lane].send = 1'b0;
  endfunction

  function automatic longint ring_start_for(realtime action_ns);
    return longint'($floor((action_ns - 5.01) / 10.0)) - RING_ACTION_CYCLES;
  endfunction

  task automatic test_jump_back();
    int first_sequence;
    int disable_sequence;
    int enable_sequence;
    int follow_sequence;
    int last_sequence;
    int ahead;
    int low;
    int high;
    realtime slot_ns;
    realtime start_ns;
    realtime disable_ns;
    realtime enable_ns;
    longint disable_cycle;
    longint enable_cycle;
    int disable_id;
    int enable_id;
    logic [31:0] lanes;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.5;
    lane_delay_ns[3] = 1.5;
    bring_up();
    wait_until(620.0);
    first_sequence = next_sequence;
    custom_base = first_sequence;
    disable_sequence = first_sequence + 40;
    jump_back_sequence = disable_sequence + 20;
    enable_sequence = jump_back_sequence + 4;
    follow_sequence = enable_sequence + JUMP_BOUND;
    last_sequence = first_sequence + 159;
    if (!$value$plusargs("jump=%d", jump_back_size)) jump_back_size = random_range(300, 1300);
    if (!$value$plusargs("silent=%d", silent_lane)) silent_lane = -1;
    silent_sequence = disable_sequence;

    // Both writes are acted on half a crossing before their crossing starts. Two ring frames
    // are at least 56 ring cycles apart, so the lanes stay disabled for 24 crossings.
    slot_ns = 12.5 * lane_period_ns;
    start_ns = 700.0;
    disable_cycle = ring_start_for(start_ns + (disable_sequence - first_sequence - 0.5) * slot_ns);
    enable_cycle = ring_start_for(start_ns + (enable_sequence - first_sequence - 0.5) * slot_ns);
    disable_ns = ring_edge_ns(disable_cycle + RING_ACTION_CYCLES);
    enable_ns = ring_edge_ns(enable_cycle + RING_ACTION_CYCLES);
    disable_id = u_ring.post_frame(0, 1'b1, REG_CORE_CTRL, 32'h0000_0000, 8'h00, disable_cycle);
    enable_id = u_ring.post_frame(0, 1'b1, REG_CORE_CTRL, 32'h0000_004F, 8'h00, enable_cycle);
    uncertain(4'hF, 0.0, start_ns + 600.0);
    uncertain(4'hF, disable_ns - 60.0, start_ns + (follow_sequence - first_sequence) * slot_ns - 1.0);
    start_traffic(random_below(4096), start_ns);
    fork
      run_traffic(160, 4);
      // Crossings before the pause are asked for well ahead of it, since a hub that follows
      // the lanes makes them wait for crossing numbers that do not come back
      ask_crossings(first_sequence + 4, disable_sequence - 8, 0, 4);
      begin
        while (next_sequence <= jump_back_sequence) #5.0;
        $display("lanes disabled at %0.0f ns, crossing numbers %0d back at %0.0f ns (%0d to %0d), enabled at %0.0f ns",
                 disable_ns, jump_back_size, sequence_ns[jump_back_sequence],
                 sequence_bx[jump_back_sequence - 1], sequence_bx[jump_back_sequence], enable_ns);
        if (silent_lane >= 0) $display("lane %0d silent from %0.0f ns", silent_lane, sequence_ns[silent_sequence]);
        u_ring.wait_done(enable_id);
        if (u_ring.read_status(disable_id) != RING_DONE || u_ring.read_status(enable_id) != RING_DONE) begin
          fail("CORE_CTRL writes around the jump not done");
        end

        // The last closed crossing must lie among the new numbers, from the bound on
        while (next_sequence < jump_back_sequence + 60) #5.0;
        ring_read(REG_STS_LANES, lanes);
        ahead = (int'(lanes[19:8]) - sequence_bx[follow_sequence] + 4096) % 4096;
        if (!lanes[20] || ahead > next_sequence - 1 - follow_sequence) begin
          fail($sformatf("STS_LANES %08h 60 crossings after the jump: last closed crossing %0d, not in %0d to %0d",
                         lanes, lanes[19:8], sequence_bx[follow_sequence], sequence_bx[next_sequence - 1]));
        end else begin
          for (int s = follow_sequence; s <= last_sequence; s++) begin
            while (newest_done_sequence() < s) #10.0;
            trigger(sequence_bx[s], 32'hFFFF_FFFF);
          end
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // The lanes' last crossing closed, and their records stored
    low = 0;
    high = 0;
    foreach (board.frames[i]) begin
      high += board.frames[i].records.size();
      if (board.effective(board.frames[i]) == EXPECT_FULL) low += board.frames[i].records.size();
    end
    #700.0;
    addresses = '{REG_STS_LANES, REG_STS_RECORDS};
    ring_read_many(addresses, values);
    if (!values[0][20] || values[0][19:8] != sequence_bx[last_sequence]) begin
      fail($sformatf("STS_LANES %08h after the traffic: last closed crossing %0d, the lanes' last %0d", values[0],
                     values[0][19:8], sequence_bx[last_sequence]));
    end
    if (values[1] < low || values[1] > high) begin
      fail($sformatf("STS_RECORDS %0d, the lanes sent %0d of which %0d must be stored", values[1], high, low));
    end

    // The silent lane takes part, and is absent from the 8th crossing after the enable on
    if (silent_lane >= 0) begin
      int absent;
      absent = 0;
      if (!values[0][silent_lane]) begin
        fail($sformatf("STS_LANES %08h after the traffic: silent lane %0d not taking part", values[0], silent_lane));
      end
      foreach (answered_frames[i]) begin
        if (board.sequence_of(answered_requests[i].bx) < follow_sequence) continue;
        if (answered_frames[i].absent_flags[silent_lane]) begin
          absent++;
        end else begin
          fail($sformatf("crossing %0d: silent lane %0d not flagged absent", answered_requests[i].bx, silent_lane));
        end
      end
      $display("silent lane %0d absent in %0d answers from the 8th crossing after the enable", silent_lane, absent);
      if (absent == 0) fail("no answer from the 8th crossing after the enable shows the silent lane");
    end
  endtask

  // Reset after the end item: on every fourth crossing lanes 0 to 2 each send 40 records into
  // bank 0, which keeps the crossing open long after lane 3, in step, has sent its 6 records of
  // it into the other banks. Between, every lane sends 2 to 4 records. Four times lane 3 is reset
  // for 40 ns right after the end block of such a frame, and must keep the frame whole.
  // Crossings are 25 lane cycles apart, so that bank 0 has written one hot crossing before the
  // next opens. At 17, as in hot_burst, the hub runs a few crossings behind the tiles and lane
  // 3's frame would still wait in its buffers when the reset comes.
  int      after_end_sequences[$];
  realtime after_end_fall_ns[$];
  realtime after_end_rise_ns[$];
  bit      full_mask_of[int];

  function automatic void customize_reset_after_end(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) plans[lane] = default_plan(random_range(2, 4));
    customize_hot(k, plans, slot);
    if (hot_banks_of.exists(k + custom_base)) begin
      plans[3] = default_plan(6);
      plans[3].avoid_bank = 0;
    end
  endfunction

  // The reset input falls 14 ns after the end block leaves the tile. At these clock phases the
  // merge has then taken the end item about 10 ns before the reset takes the lane out. The
  // frames that start while the lane is in reset or relocking must show it absent.
  task automatic reset_after_end_item(int sequence_number, real hold_ns);
    lane_frame frame;
    foreach (board.frames[i]) begin
      if (board.frames[i].lane == 3 && board.frames[i].index == sequence_number) frame = board.frames[i];
    end
    if (frame == null) begin
      fail($sformatf("lane 3 sent no frame for crossing %0d", sequence_bx[sequence_number]));
      return;
    end
    while (!frame.ended) #1.0;
    wait_until(frame.end_ns + 14.0);
    board.disturb(4'h8, $realtime, $realtime + 4.0, $realtime + hold_ns + 120.0, $realtime + hold_ns + 800.0, 1'b1);
    after_end_sequences.push_back(sequence_number);
    after_end_fall_ns.push_back($realtime);
    lane_reset(3, hold_ns);
    after_end_rise_ns.push_back($realtime);
    $display("crossing %0d: lane 3 frame %0.1f to %0.1f ns, reset from %0.1f to %0.1f ns", frame.bx, frame.start_ns,
             frame.end_ns, after_end_fall_ns[$], after_end_rise_ns[$]);
  endtask

  // Light crossings are asked for with a sparse mask as soon as they are done, and hot ones only
  // if they are in full_mask_of, with the full mask. A request reads every entry of its crossing,
  // and while a lane is at its drop level a read of the loaded bank 0 waits up to sixteen cycles,
  // so requests for every hot crossing would hold up the answers behind them by microseconds.
  task automatic ask_marked(int first_sequence, int count);
    for (int s = first_sequence; s < first_sequence + count; s++) begin
      while (newest_done_sequence() < s) #10.0;
      if (full_mask_of.exists(s)) begin
        trigger(sequence_bx[s], 32'hFFFF_FFFF);
      end else if (!hot_banks_of.exists(s)) begin
        trigger(sequence_bx[s], sparse_mask());
      end
    end
  endtask

  // Whether 256 records can have gone into a bank from a crossing on, up to a time
  function automatic bit bank_may_wrap(int sequence_number, int bank, realtime by_ns);
    int written;
    written = 0;
    foreach (board.frames[f]) begin
      lane_frame frame;
      frame = board.frames[f];
      if (!frame.started || frame.index < sequence_number || frame.start_ns >= by_ns) continue;
      foreach (frame.records[r]) written += (record_bank(frame.records[r]) == bank);
    end
    return written > BANK_DEPTH;
  endfunction

  task automatic test_reset_after_end();
    int first_sequence;
    int crossings;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.0;
    lane_delay_ns[3] = 0.5;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    crossings = 128;
    hot_slot = 25.0;
    counted_lanes = 4'hF;
    uncertain(4'hF, 0.0, 1000.0);
    for (int lane = 0; lane < 3; lane++) hot_share(lane, 40, 40, 0, 4, -1, 1100.0, 1.0e9);
    start_traffic(random_below(4096), 700.0);
    fork
      run_traffic(crossings, 2);
      ask_marked(first_sequence + 1, crossings - 1);

      // The second of every eight hot crossings has a lane 3 reset, and one more hot crossing
      // in between is asked for with the full mask
      begin
        int hot_seen;
        hot_seen = 0;
        for (int s = first_sequence; s < first_sequence + crossings; s++) begin
          while (next_sequence <= s) #5.0;
          if (!hot_banks_of.exists(s)) continue;
          if (hot_seen % 4 == 1) full_mask_of[s] = 1'b1;
          if (hot_seen % 8 == 1) reset_after_end_item(s, 40.0);
          hot_seen++;
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // Lane 3 keeps every frame that it ended before its reset, and is absent while it is out.
    // An answer whose entries of bank 0 were overwritten still shows all of lane 3's records,
    // as long as none of its banks can have wrapped.
    foreach (after_end_sequences[e]) begin
      lane_frame source;
      int kept;
      int out;
      foreach (board.frames[f]) begin
        if (board.frames[f].lane == 3 && board.frames[f].index == after_end_sequences[e]) source = board.frames[f];
      end
      kept = 0;
      out = 0;
      foreach (answered_frames[i]) begin
        readout_frame frame;
        int s;
        frame = answered_frames[i];
        s = board.sequence_of(answered_requests[i].bx);
        if (frame.status[STATUS_EXPIRED] || frame.status[STATUS_NOT_RECORDED]) continue;
        if (s == after_end_sequences[e] && answered_requests[i].mask == 32'hFFFF_FFFF) begin
          bit whole;
          int returned;
          whole = 1'b1;
          foreach (source.records[r]) begin
            if (bank_may_wrap(s, record_bank(source.records[r]), frame.end_ns)) whole = 1'b0;
          end
          returned = 0;
          foreach (frame.lanes[r]) returned += (frame.lanes[r] == 3);
          if (whole) kept++;
          if (frame.absent_flags[3] || frame.error_flags[3] || whole && returned != source.records.size()) begin
            fail($sformatf("crossing %0d: lane 3 absent %0b, error %0b and %0d of its %0d records, reset after its end",
                           frame.bx, frame.absent_flags[3], frame.error_flags[3], returned, source.records.size()));
          end
        end
        foreach (board.frames[f]) begin
          realtime into_ns;
          into_ns = board.frames[f].start_ns - after_end_fall_ns[e];
          if (board.frames[f].lane == 3 && board.frames[f].index == s && board.frames[f].started && into_ns > 0.0 &&
              board.frames[f].start_ns < after_end_rise_ns[e] + 120.0) begin
            out++;
            if (!frame.absent_flags[3] && !frame.error_flags[3]) begin
              fail($sformatf("crossing %0d: lane 3 neither absent nor error, its frame started %0.1f ns into its reset",
                             frame.bx, into_ns));
            end
          end
        end
      end
      $display("crossing %0d: %0d full-mask answers with lane 3's banks whole, %0d answers while lane 3 was out",
               source.bx, kept, out);
      if (kept == 0) fail($sformatf("no full-mask answer for crossing %0d with lane 3's banks whole", source.bx));
      if (out == 0) begin
        fail($sformatf("no answer for a crossing while lane 3 was out from %0.1f ns", after_end_fall_ns[e]));
      end
    end
    if (after_end_sequences.size() != 4) fail($sformatf("%0d lane 3 resets, expected 4", after_end_sequences.size()));

    #700.0;
    check_hot_run(4'h7, 4'h0, LOSS_ALLOWED);
  endtask

  // Tolerated offset beside an overloaded bank: on every fourth crossing lanes 0 to 2 each send
  // 40 records into bank 0, and lane 3, 30 ns behind them, sends 32 into bank 4. Between, every
  // lane sends 2 to 8 records over all banks. Bank 0 drops records, and lane 3, within the
  // tolerated offset, is kept whole like the others.
  function automatic void customize_overload_tolerated(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) plans[lane] = default_plan(random_range(2, 8));
    customize_hot(k, plans, slot);
  endfunction

  // Every hot crossing is seen whole in a full-mask answer, so the losses that the answers show
  // must add up to STS_LOST. Lane 3 reaches bank 4 from a backlog at up to two records a cycle,
  // so bank 4 can be overloaded as well and drop lane 3's records after its first 21 without a
  // lane flag. A shortfall of lane 3 while it is flagged may be its drop or the bank's, and
  // widens the range.
  task automatic check_overload_run(int first_sequence, int last_sequence);
    int lost_low;
    int lost_high;
    int bank_zero_lost;
    int lane_three_flagged;
    int lane_three_lost;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lost_low = 0;
    lost_high = 0;
    bank_zero_lost = 0;
    lane_three_flagged = 0;
    lane_three_lost = 0;
    for (int s = first_sequence; s <= last_sequence; s++) begin
      int sent[4][8];
      int seen;
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 8; bank++) sent[lane][bank] = 0;
      end
      foreach (board.frames[f]) begin
        if (board.frames[f].index == s && board.frames[f].started) begin
          foreach (board.frames[f].records[r]) sent[board.frames[f].lane][record_bank(board.frames[f].records[r])]++;
        end
      end

      // A light crossing loses nothing unless a bank took more than 21 records of it
      if (!hot_banks_of.exists(s)) begin
        for (int bank = 0; bank < 8; bank++) begin
          int total;
          total = sent[0][bank] + sent[1][bank] + sent[2][bank] + sent[3][bank];
          if (total > BANK_KEEP) lost_high += total - BANK_KEEP;
        end
        continue;
      end

      seen = 0;
      foreach (answered_frames[i]) begin
        readout_frame frame;
        int returned[4][8];
        int in_step;
        int kept;
        int loss;
        int lane_loss_high;
        frame = answered_frames[i];
        if (answered_requests[i].bx != sequence_bx[s] || answered_requests[i].mask != 32'hFFFF_FFFF) continue;
        if (frame.status[STATUS_EXPIRED] || frame.status[STATUS_NOT_RECORDED] || frame.overwritten != 0) continue;
        if (seen > 0) continue;
        seen++;
        for (int lane = 0; lane < 4; lane++) begin
          for (int bank = 0; bank < 8; bank++) returned[lane][bank] = 0;
        end
        foreach (frame.records[r]) returned[frame.lanes[r]][record_bank(frame.records[r])]++;

        // Lanes 0 to 2: no flag, every record outside bank 0, and bank 0's first 21
        in_step = 0;
        for (int lane = 0; lane < 3; lane++) begin
          if (frame.absent_flags[lane] || frame.error_flags[lane]) begin
            fail($sformatf("crossing %0d: lane %0d in step flagged absent %0b, error %0b", frame.bx, lane,
                           frame.absent_flags[lane], frame.error_flags[lane]));
          end
          for (int bank = 1; bank < 8; bank++) begin
            if (returned[lane][bank] != sent[lane][bank]) begin
              fail($sformatf("crossing %0d: lane %0d returned %0d of its %0d records in bank %0d", frame.bx, lane,
                             returned[lane][bank], sent[lane][bank], bank));
            end
          end
          in_step += sent[lane][0];
        end
        kept = returned[0][0] + returned[1][0] + returned[2][0];
        loss = in_step - kept;
        if (kept < ((in_step < BANK_KEEP) ? in_step : BANK_KEEP)) begin
          fail($sformatf("crossing %0d: bank 0 kept %0d of %0d records, fewer than its first %0d", frame.bx, kept,
                         in_step, BANK_KEEP));
        end
        if (loss > 0 && !frame.status[STATUS_LOST]) begin
          fail($sformatf("crossing %0d: bank 0 lost %0d records, status bit 2 clear", frame.bx, loss));
        end
        bank_zero_lost += loss;

        // Lane 3: all of its records with neither flag, none when absent. A bank that kept 21
        // or more of them may have dropped the rest; otherwise it dropped none.
        lane_loss_high = 0;
        for (int bank = 0; bank < 8; bank++) begin
          int missing;
          missing = sent[3][bank] - returned[3][bank];
          if (frame.absent_flags[3] && returned[3][bank] != 0) begin
            fail($sformatf("crossing %0d: lane 3 absent, with %0d records in bank %0d", frame.bx, returned[3][bank],
                           bank));
          end else if (missing > 0 && returned[3][bank] >= BANK_KEEP && frame.status[STATUS_LOST]) begin
            lane_loss_high += missing;
            if (!frame.error_flags[3] && !frame.absent_flags[3]) begin
              lost_low += missing;
              lane_three_lost += missing;
              $display("crossing %0d: bank %0d lost %0d of lane 3's %0d records, lane 3 not flagged", frame.bx, bank,
                       missing, sent[3][bank]);
            end
          end else if (missing != 0 && !frame.error_flags[3] && !frame.absent_flags[3]) begin
            fail($sformatf("crossing %0d: lane 3 returned %0d of its %0d records in bank %0d, with neither flag",
                           frame.bx, returned[3][bank], sent[3][bank], bank));
          end
        end
        if (frame.error_flags[3] || frame.absent_flags[3]) lane_three_flagged++;
        if (frame.status[STATUS_LOST] && loss == 0 && lane_loss_high == 0) begin
          fail($sformatf("crossing %0d: status bit 2 set, and no bank can have dropped a record", frame.bx));
        end
        lost_low += loss;
        lost_high += loss + lane_loss_high;
      end
      if (seen == 0) begin
        fail($sformatf("crossing %0d with bank 0 loaded was not seen whole in a full-mask answer", sequence_bx[s]));
      end
    end

    addresses = '{REG_STS_LOST, REG_STS_DROPS, REG_LANE_STS0, REG_LANE_STS0 + 8'd1, REG_LANE_STS0 + 8'd2,
                  REG_LANE_STS0 + 8'd3};
    ring_read_many(addresses, values);
    $display("STS_LOST %0d, answers show %0d to %0d lost (bank 0 %0d, lane 3 unflagged %0d)", values[0], lost_low,
             lost_high, bank_zero_lost, lane_three_lost);
    $display("lane 3 flagged in %0d hot crossings", lane_three_flagged);
    $display("STS_DROPS %08h, LANE_STS %08h %08h %08h %08h", values[1], values[2], values[3], values[4], values[5]);
    if (values[0] < lost_low || values[0] > lost_high) begin
      fail($sformatf("STS_LOST %0d, the answers show %0d to %0d lost", values[0], lost_low, lost_high));
    end
    if (bank_zero_lost == 0) fail("bank 0 lost no record, the run never overloaded it");
    if (values[1] != 0) fail($sformatf("STS_DROPS %08h: a lane within the tolerated offset was dropped", values[1]));
    for (int lane = 0; lane < 4; lane++) begin
      if (values[2 + lane][23:16] != 0) begin
        fail($sformatf("LANE_STS%0d %08h: a lane in step cut a frame", lane, values[2 + lane]));
      end
    end
  endtask

  task automatic test_overload_tolerated();
    int first_sequence;
    int crossings;
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.0;
    lane_delay_ns[2] = 0.5;
    lane_delay_ns[3] = 30.0;
    bring_up();
    wait_until(620.0);
    first_sequence = next_sequence;
    custom_base = first_sequence;
    crossings = 64;
    counted_lanes = 4'hF;
    uncertain(4'hF, 0.0, $realtime + 600.0);
    for (int lane = 0; lane < 3; lane++) hot_share(lane, 40, 40, 0, 4, -1, $realtime + 700.0, 1.0e9);
    hot_share(3, 32, 32, 4, 4, -1, $realtime + 700.0, 1.0e9);
    start_traffic(random_below(4096), $realtime + 100.0);
    fork
      run_traffic(crossings, 2);
      begin
        for (int s = first_sequence; s < first_sequence + crossings; s++) begin
          while (newest_done_sequence() < s) #10.0;
          if (hot_banks_of.exists(s)) trigger(sequence_bx[s], 32'hFFFF_FFFF);
        end
      end
      background_triggers(first_sequence + 4, 150, 250, 3, 0, 0, 1'b0);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    check_overload_run(first_sequence, first_sequence + crossings - 1);
  endtask

  // Lanes in step beside one overloaded bank: on every fourth crossing three lanes send 20 to
  // 30 records each into one bank (+load=2: 28 to 38), and 2 records over the other banks on
  // the crossings between. The fourth lane sends 20 records every crossing (+load=2: 14), none
  // into that bank, in step or 16 or 30 ns behind. The bank drops records, and no lane may be
  // dropped or lose a frame.
  int in_step_load;
  int in_step_phase;

  function automatic void customize_in_step_hot(int k, inout lane_plan_t plans[4], inout real slot);
    int slot_number;
    bit hot;
    slot_number = k + custom_base;
    hot = ((k % 4) + 4) % 4 == in_step_phase;
    for (int lane = 0; lane < 4; lane++) begin
      plans[lane] = default_plan(2);
      plans[lane].avoid_bank = single_bank;
      if (lane == trailing_lane) begin
        plans[lane].count = (in_step_load == 2) ? 14 : 20;
      end else if (hot) begin
        plans[lane].count = (in_step_load == 2) ? random_range(28, 38) : random_range(20, 30);
        plans[lane].avoid_bank = -1;
        plans[lane].bank = single_bank;
      end
    end
    if (hot) hot_banks_of[slot_number] = 1 << single_bank;
  endfunction

  task automatic test_in_step_hot();
    int merge_wait;
    int first_sequence;
    int crossings;
    real lag;
    real lags[3] = '{0.0, 16.0, 30.0};
    if (!$value$plusargs("load=%d", in_step_load)) in_step_load = 1;
    if (!$value$plusargs("wait=%d", merge_wait)) merge_wait = random_range(0, 9);
    if (!$value$plusargs("lane=%d", trailing_lane)) trailing_lane = random_below(4);
    if (!$value$plusargs("bank=%d", single_bank)) single_bank = random_below(8);
    if (!$value$plusargs("lag=%f", lag)) lag = lags[random_below(3)];
    in_step_phase = random_below(4);
    for (int lane = 0; lane < 4; lane++) lane_delay_ns[lane] = 0.5 * lane;
    lane_delay_ns[trailing_lane] = lag;
    $display("load %0d, lane %0d %0.1f ns behind, bank %0d loaded, merge_wait %0d", in_step_load, trailing_lane,
             lag, single_bank, merge_wait);
    bring_up();
    wait_until(620.0);
    ring_write(REG_CORE_CTRL, {20'd0, 8'(merge_wait), 4'hF});
    first_sequence = next_sequence;
    custom_base = first_sequence;
    crossings = 160;
    counted_lanes = 4'hF;
    uncertain(4'hF, 0.0, $realtime + 600.0);
    start_traffic(random_below(4096), $realtime + 100.0);
    fork
      run_traffic(crossings, 2);
      ask_hot(first_sequence + 1, crossings - 1);
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();
    #700.0;
    check_hot_run(4'hF, 4'h0, LOSS_SEEN);
  endtask

  // Age: requests at the edge of the 128-crossing index while crossings keep closing
  function automatic void customize_age(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) begin
      plans[lane].count = random_range(0, 3);
      if ((k * 7 + lane * 3) % 11 == 0) plans[lane].send = 1'b0;
      if ((k * 5 + lane) % 13 == 0) plans[lane].bad_crc = 1'b1;
    end

    // A skipped crossing now and then, and bursts of empty crossings that close a few cycles apart
    if (k % 29 == 17) begin
      for (int lane = 0; lane < 4; lane++) plans[lane].send = 1'b0;
    end
    if (k % 23 >= 19) begin
      for (int lane = 0; lane < 4; lane++) plans[lane].count = 0;
      slot = 2.0;
    end
  endfunction

  task automatic test_age();
    int first_sequence;
    int sure_readable;
    int maybe_closed;
    int target;
    int either_expired;
    int either_answered;
    int either_total;
    answer_e answer;
    trigger_request edge_requests[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 1.2;
    lane_delay_ns[2] = 2.4;
    lane_delay_ns[3] = 3.6;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    uncertain(4'hF, 0.0, 1000.0);
    start_traffic(4000, 700.0);
    either_total = 0;
    fork
      run_traffic(300, 2);
      begin
        while (newest_done_sequence() < first_sequence + 140) #20.0;
        while (traffic_on) begin
          core_cycles(random_range(18, 47));
          if (trigger_queue.size() == 0 && outstanding < 2) begin
            // Bounds on the newest readable and newest closed crossing around the index read
            sure_readable = -1;
            maybe_closed = -1;
            foreach (sequence_ns[s]) begin
              if (sequence_end_ns.exists(s) && sequence_end_ns[s] + 80.0 < $realtime && s > sure_readable) begin
                sure_readable = s;
              end
              if (sequence_ns[s] < $realtime + 20.0 && s > maybe_closed) maybe_closed = s;
            end
            // A skipped crossing is passed only by the close after it, hence one crossing of margin
            target = maybe_closed - random_range(124, 131);
            if (maybe_closed - target <= 127) begin
              answer = ANSWER_AUTO;
            end else if (sure_readable - target >= 129) begin
              answer = ANSWER_EXPIRED;
            end else begin
              answer = ANSWER_AUTO_OR_EXPIRED;
            end
            trigger(sequence_bx[target], 32'hFFFF_FFFF, answer);
            if (answer == ANSWER_AUTO_OR_EXPIRED) begin
              edge_requests.push_back(trigger_queue[trigger_queue.size() - 1]);
              either_total++;
            end
          end
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // Both outcomes must occur at the edge, or the case did not reach it
    either_expired = 0;
    either_answered = 0;
    foreach (answered_requests[i]) begin
      foreach (edge_requests[j]) begin
        if (answered_requests[i] == edge_requests[j]) begin
          if (answered_frames[i].status[STATUS_EXPIRED]) either_expired++;
          else either_answered++;
        end
      end
    end
    $display("requests at the age edge: %0d, %0d expired, %0d answered", either_total, either_expired,
             either_answered);
    if (either_expired == 0 || either_answered == 0) fail("the requests at the age edge all went one way");
  endtask


  // A record of crossing N held in bank 5's write queue while three slots read 120 entries each
  // of an older crossing there, which keeps the port busy on a queue of one record. N is asked
  // for once while the record waits and once right after the readers' frames have left.
  localparam int QUEUED_BANK = 5;
  localparam int QUEUED_CROSSINGS = 50;

  int queued_older[2];
  int queued_waiting[2];

  function automatic void customize_queued_record(int k, inout lane_plan_t plans[4], inout real slot);
    for (int lane = 0; lane < 4; lane++) begin
      plans[lane].count = 2;
      plans[lane].avoid_bank = QUEUED_BANK;
    end
    for (int i = 0; i < 2; i++) begin
      if (k == queued_older[i]) begin
        plans[0].count = 120;
        plans[0].bank = QUEUED_BANK;
        slot = 66.0;
      end

      // The next crossing starts after the reads, so no later close passes N meanwhile
      if (k == queued_waiting[i]) begin
        plans[1].count = 4;
        plans[1].bank = QUEUED_BANK;
        slot = 250.0;
      end
    end
  endfunction

  task automatic test_queued_record();
    int first_sequence;
    longint sent;
    trigger_request early_request;
    trigger_request late_request;
    logic [7:0]  addresses[$];
    logic [31:0] values[$];
    lane_delay_ns[0] = 0.0;
    lane_delay_ns[1] = 0.5;
    lane_delay_ns[2] = 1.0;
    lane_delay_ns[3] = 1.5;
    bring_up();
    first_sequence = next_sequence;
    custom_base = first_sequence;
    queued_older = '{10, 30};
    queued_waiting = '{20, 40};
    uncertain(4'hF, 0.0, 1000.0);
    start_traffic(680, 700.0);
    fork
      run_traffic(QUEUED_CROSSINGS, 2);
      for (int i = 0; i < 2; i++) begin
        int older;
        int waiting;
        older = first_sequence + queued_older[i];
        waiting = first_sequence + queued_waiting[i];
        while (!sequence_ns.exists(waiting)) #10.0;
        wait_until(sequence_ns[waiting]);
        for (int reader = 0; reader < 3; reader++) trigger(sequence_bx[older], 32'h0);

        // The first time N is asked for behind the readers, before it is readable
        if (i == 0) begin
          trigger(sequence_bx[waiting], 32'hFFFF_FFFF);
          early_request = trigger_queue[trigger_queue.size() - 1];
          wait_triggers_done();
        end

        // The second time as soon as the readers' end blocks have left. Their reads are over
        // then, so the bank has written the record and N is readable.
        if (i == 1) begin
          wait_triggers_done();
          trigger(sequence_bx[waiting], 32'hFFFF_FFFF);
          late_request = trigger_queue[trigger_queue.size() - 1];
          wait_triggers_done();
        end
      end
    join
    wait_lanes_idle();
    #300.0;
    wait_triggers_done();

    // Every record of N in both answers, the late one without contention
    check_every_record(first_sequence + queued_waiting[0]);
    check_every_record(first_sequence + queued_waiting[1]);
    foreach (answered_requests[k]) begin
      readout_frame frame;
      int header_latency;
      int data_latency;
      if (answered_requests[k] != late_request) continue;
      frame = answered_frames[k];
      header_latency = int'(frame.header_cycle - late_request.cycle);
      data_latency = (frame.first_data_cycle < 0) ? -1 : int'(frame.first_data_cycle - late_request.cycle);
      $display("crossing %0d asked for after the reads: header after %0d cycles, first data block after %0d",
               frame.bx, header_latency, data_latency);
      if (frame.previous_end_cycle >= late_request.cycle) fail("the late request had a frame ahead of it");
      if (header_latency > 14 || data_latency < 0 || data_latency > 14 + 4) begin
        fail($sformatf("crossing %0d after the reads: header after %0d cycles, first data block after %0d, %s",
                       frame.bx, header_latency, data_latency, "at most 14 and 18"));
      end
    end
    if (early_request == null || late_request == null) fail("a request for the waiting crossing was not sent");

    // No record lost or dropped
    sent = 0;
    foreach (board.frames[i]) begin
      if (board.frames[i].index >= first_sequence) sent += board.frames[i].records.size();
    end
    #1100.0;
    addresses = '{REG_STS_RECORDS, REG_STS_LOST, REG_STS_DROPS};
    ring_read_many(addresses, values);
    if (values[0] != sent || values[1] != 0 || values[2] != 0) begin
      fail($sformatf("STS_RECORDS %0d, STS_LOST %0d and STS_DROPS %08h, the lanes sent %0d records", values[0],
                     values[1], values[2], sent));
    end
  endtask

  // Run selection
  initial begin
    real period;
    int seed;
    errors = 0;
    core_cycle = 0;
    core_low_cycles = 0;
    random_state = 32'h2545_F491;
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    core_period_ns = 0.998;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    lane_period_ns = 1.996;
    lane_phase_ns[0] = 0.137;
    lane_phase_ns[1] = 0.611;
    lane_phase_ns[2] = 1.173;
    lane_phase_ns[3] = 1.589;
    for (int lane = 0; lane < 4; lane++) begin
      lane_clock_run[lane] = 1'b1;
      lane_rst_n[lane] = 1'b0;
      lane_block[lane] = '0;
      lane_delay_ns[lane] = 0.0;
      pairs_ahead[lane] = 0;
      counted_answers[lane] = 0;
      short_answers[lane] = 0;
    end
    counted_lanes = 4'h0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trg_valid = 1'b0;
    trg_bx = '0;
    trg_mask = '0;
    board = new();
    ro_judge = 1'b0;
    ro_armed = 1'b0;
    ro_in_frame = 1'b0;
    ro_last_end_cycle = 0;
    ro_descrambler = '0;
    ro_blocks_skip = 1;
    ro_last_valid = 0;
    ro_first_valid = 0;
    core_release_cycle = 0;
    outstanding = 0;
    accepted_count = 0;
    refused_total = 0;
    pending_valid = 1'b0;
    force_triggers = 1'b0;
    triggers_enabled = 1'b0;
    probe_mode = 1'b0;
    header_latency_worst = 0;
    data_latency_worst = 0;
    frames_checked = 0;
    schedule_ns = 0.0;
    lead_ns = 40.0;
    next_bx = 0;
    next_sequence = 0;
    custom_base = 0;
    traffic_on = 1'b0;
    background_pause = 0;
    early_end_ns = 0.0;
    run_test();
  end

  task automatic run_test();
    int offsets[4];
    realtime limit_ns;
    case (test_name)
      "workload": limit_ns = 15000.0;
      "ring": limit_ns = 80000.0;
      "lane_reset": limit_ns = 90000.0;
      default: limit_ns = 60000.0;
    endcase
    // Bit offsets differ between runs so that every lane locks at odd and even offsets
    case (test_name)
      "merge": offsets = '{12, 65, 38, 20};
      "age": offsets = '{57, 6, 1, 64};
      "review": offsets = '{30, 51, 9, 2};
      default: offsets = '{3, 29, 0, 47};
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      serializer[lane] = new(offsets[lane]);
    end
    check_model();
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "ring": test_ring();
      "lane_reset": test_lane_reset();
      "core_reset": test_core_reset();
      "lane_errors": test_lane_errors();
      "deskew": test_deskew();
      "stopped_lane": test_stopped_lane();
      "late_lane": test_late_lane();
      "drop_uneven": test_drop_uneven();
      "sync_order": test_sync_order();
      "triggers": test_triggers();
      "banks": test_banks();
      "hot_burst": test_hot_burst();
      "hot_sustained": test_hot_sustained();
      "hot_overload": test_hot_overload();
      "hot_two_banks": test_hot_two_banks();
      "hot_lane_reset": test_hot_lane_reset();
      "hot_read": test_hot_read();
      "review": test_review();
      "gap": test_gap();
      "merge": test_merge();
      "merge_wait_low": test_merge_wait_low();
      "join_behind": test_join_behind();
      "reseed_keep": test_reseed_keep();
      "reseed_sparse": test_reseed_sparse();
      "leave_rejoin": test_leave_rejoin();
      "late_hot": test_late_hot();
      "jump_back": test_jump_back();
      "reset_after_end": test_reset_after_end();
      "overload_tolerated": test_overload_tolerated();
      "in_step_hot": test_in_step_hot();
      "age": test_age();
      "queued_record": test_queued_record();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_ring.errors;
    $display("frames checked %0d, triggers accepted %0d, refused %0d", frames_checked, accepted_count,
             refused_total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endtask

endmodule
