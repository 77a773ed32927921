// Unit testbench of the lane partition
`timescale 1ps / 1ps

module roi_lane_tb;

  localparam int DESKEW_DEPTH = 48;
  localparam int RELEASE_DEPTH = 16;
  localparam int LANE_PERIOD = 1994;
  localparam int RING_PERIOD = 10000;
  localparam int DRIVE_DELAY = 100;
  localparam logic [12:0] CFG_RESET = {5'd16, 1'b0, 7'd64};
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam longint WATCHDOG = 64'd1_000_000_000;

  // Clocks
  // The lane period is a little off twice the core period so that the
  // crossing sees every phase.
  int   core_half = 499;
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half = int'(period_ns * 500.0);
    end
  end

  // A run can stretch one low phase of the lane clock to set its phase
  int lane_stretch = 0;

  always begin
    #(LANE_PERIOD / 2);
    lane_clk = ~lane_clk;
    if (!lane_clk && lane_stretch != 0) begin
      #(lane_stretch);
      lane_stretch = 0;
    end
  end

  always #(core_half) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Design under test
  logic        lane_rst_n = 1'b0;
  logic [65:0] lane_block = '0;
  logic        core_rst_sync = 1'b1;
  logic [1:0]  dsk_valid;
  logic [3:0]  dsk_kind;
  logic [63:0] dsk_data;
  logic [1:0]  dsk_credit = 2'b00;
  logic        dsk_live;
  logic        dsk_full;
  logic [12:0] cfg_data = CFG_RESET;
  logic        cfg_toggle = 1'b0;
  logic        cfg_ring_rst = 1'b1;
  logic        cfg_sts_ack = 1'b0;
  logic [31:0] sts_data;
  logic        sts_toggle;
  logic        sts_lane_rst;
  logic [1:0]  scan_out;

  roi_lane dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_block   (lane_block),
    .core_clk     (core_clk),
    .core_rst_sync(core_rst_sync),
    .dsk_valid    (dsk_valid),
    .dsk_kind     (dsk_kind),
    .dsk_data     (dsk_data),
    .dsk_credit   (dsk_credit),
    .dsk_live     (dsk_live),
    .dsk_full     (dsk_full),
    .cfg_data     (cfg_data),
    .cfg_toggle   (cfg_toggle),
    .cfg_ring_rst (cfg_ring_rst),
    .cfg_sts_ack  (cfg_sts_ack),
    .sts_data     (sts_data),
    .sts_toggle   (sts_toggle),
    .sts_lane_rst (sts_lane_rst),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  // Verdict
  string test_name = "workload";
  int    errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  always @(errors) begin
    if (errors > 20) begin
      finish_run();
    end
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Reference CRC-32, reflected, bit 0 first
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      if (value[0] ^ data[i]) begin
        value = (value >> 1) ^ 32'hEDB88320;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // Lane stream
  logic [65:0] block_queue [$];
  int          marker_queue [$];
  int          slip_queue [$];
  bit          bit_queue [$];
  int          bit_marker [$];
  logic [57:0] scrambler = 58'h2A5_F00D_1234_5678;
  longint      start_time [int];
  int          slip_total = 0;

  function automatic void push_block(input logic [1:0] header, input logic [63:0] payload, input int marker);
    block_queue.push_back({payload, header});
    marker_queue.push_back(marker);
    slip_queue.push_back(0);
  endfunction

  // A block followed by extra bits, which move the next block's boundary
  function automatic void push_block_slip(input logic [1:0] header, input logic [63:0] payload, input int slip);
    block_queue.push_back({payload, header});
    marker_queue.push_back(0);
    slip_queue.push_back(slip);
  endfunction

  function automatic void push_idles(input int count);
    for (int i = 0; i < count; i++) begin
      push_block(SYNC_CONTROL, {56'd0, 8'h78}, 0);
    end
  endfunction

  function automatic void scramble_next();
    logic [65:0] block;
    int          marker;
    int          slip;
    bit          scrambled;
    if (block_queue.size() != 0) begin
      block = block_queue.pop_front();
      marker = marker_queue.pop_front();
      slip = slip_queue.pop_front();
    end else begin
      block = {56'd0, 8'h78, SYNC_CONTROL};
      marker = 0;
      slip = 0;
    end
    bit_queue.push_back(block[0]);
    bit_queue.push_back(block[1]);
    bit_marker.push_back(0);
    bit_marker.push_back(0);
    for (int i = 0; i < 64; i++) begin
      scrambled = block[2 + i] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], scrambled};
      bit_queue.push_back(scrambled);
      bit_marker.push_back((i == 63) ? marker : 0);
    end
    insert_slip(slip);
  endfunction

  // Extra bits between blocks move the block boundary by that many bits
  function automatic void insert_slip(input int count);
    for (int i = 0; i < count; i++) begin
      bit_queue.push_back(1'($urandom));
      bit_marker.push_back(0);
    end
    slip_total += count;
  endfunction

  // Slip so that the blocks start at offset 0, where the aligner starts after reset
  function automatic void align_to_offset_zero();
    insert_slip((66 - slip_total % 66) % 66);
  endfunction

  always @(negedge lane_clk) begin
    while (bit_queue.size() < 66) begin
      scramble_next();
    end
    for (int i = 0; i < 66; i++) begin
      int marker;
      lane_block[i] <= bit_queue.pop_front();
      marker = bit_marker.pop_front();
      if (marker != 0) begin
        start_time[marker - 1] = $time + longint'(LANE_PERIOD) / 2;
      end
    end
  end

  // Expected items
  // A frame marked may_cut can arrive cut short by a cut end item, or not at all.
  typedef struct {
    logic [1:0]  kind;
    logic [31:0] data;
    int          frame;
    bit          may_cut;
  } item_t;

  item_t expected [$];
  int    frame_number = 0;
  int    frame_records [int];

  function automatic void expect_item(input logic [1:0] kind, input logic [31:0] data, input bit may_cut);
    item_t item;
    item.kind = kind;
    item.data = data;
    item.frame = frame_number;
    item.may_cut = may_cut;
    expected.push_back(item);
  endfunction

  function automatic void set_may_cut(input int frame, input bit may_cut);
    foreach (expected[i]) begin
      if (expected[i].frame == frame) begin
        expected[i].may_cut = may_cut;
      end
    end
  endfunction

  function automatic logic [31:0] random_record(input bit filler);
    logic [31:0] record;
    record = $urandom;
    if (filler) begin
      record[31:16] = 16'hFFFF;
    end else if (record[31:16] == 16'hFFFF) begin
      record[16] = 1'b0;
    end
    return record;
  endfunction

  // One frame, good or broken in one of the ways the parser handles
  typedef enum {FRAME_GOOD, FRAME_BAD_CRC, FRAME_NO_END, FRAME_BAD_HEADER, FRAME_BAD_TYPE} frame_kind_t;

  int filler_share = 5;
  int idle_share = 4;

  // Frames are built by one process, which keeps the simulator's code small.
  // The caller goes on a picosecond later, when the frame is in the queues.
  typedef struct {
    logic [11:0] crossing;
    int          records;
    frame_kind_t frame_kind;
    bit          may_cut;
  } frame_request_t;

  frame_request_t frame_requests [$];
  event           frame_requested;

  task automatic send_frame(input logic [11:0] crossing, input int records, input frame_kind_t frame_kind,
                            input bit may_cut);
    frame_request_t request;
    request.crossing = crossing;
    request.records = records;
    request.frame_kind = frame_kind;
    request.may_cut = may_cut;
    frame_requests.push_back(request);
    -> frame_requested;
    #1;
  endtask

  always @(frame_requested) begin
    while (frame_requests.size() != 0) begin
      build_frame(frame_requests[0].crossing, frame_requests[0].records, frame_requests[0].frame_kind,
                  frame_requests[0].may_cut);
      void'(frame_requests.pop_front());
    end
  end

  function automatic void build_frame(input logic [11:0] crossing, input int records, input frame_kind_t frame_kind,
                                      input bit may_cut);
    logic [31:0] crc;
    logic [63:0] payload;
    logic [31:0] record_low;
    logic [31:0] record_high;
    int          blocks;
    frame_number++;
    frame_records[frame_number] = 0;
    payload = {44'd0, crossing, 8'h1E};
    crc = crc_update(32'hFFFF_FFFF, payload);
    push_block(SYNC_CONTROL, payload, int'(crossing) + 1);
    expect_item(2'b01, {20'd0, crossing}, may_cut);
    blocks = (records + 1) / 2;
    for (int b = 0; b < blocks; b++) begin
      record_low = random_record(filler_share != 0 && ($urandom % filler_share) == 0);
      record_high = random_record(((b * 2 + 1) >= records) ||
                                  (filler_share != 0 && ($urandom % filler_share) == 0));
      payload = {record_high, record_low};
      crc = crc_update(crc, payload);
      if (idle_share != 0 && ($urandom % idle_share) == 0) begin
        push_idles(1);
      end
      if (frame_kind == FRAME_BAD_HEADER && b == blocks / 2) begin
        push_block(2'b00, payload, 0);
        break;
      end
      if (frame_kind == FRAME_BAD_TYPE && b == blocks / 2) begin
        push_block(SYNC_CONTROL, {56'd0, 8'h55}, 0);
        break;
      end
      push_block(SYNC_DATA, payload, 0);
      if (record_low[31:16] != 16'hFFFF) begin
        expect_item(2'b10, record_low, may_cut);
      end
      if (record_high[31:16] != 16'hFFFF) begin
        expect_item(2'b10, record_high, may_cut);
      end
    end
    case (frame_kind)
      FRAME_GOOD: begin
        push_block(SYNC_CONTROL, {24'd0, ~crc, 8'hE1}, 0);
        expect_item(2'b11, 32'd0, may_cut);
      end
      FRAME_BAD_CRC: begin
        push_block(SYNC_CONTROL, {24'd0, ~crc ^ 32'h0000_0100, 8'hE1}, 0);
        expect_item(2'b11, 32'd1, may_cut);
      end
      default: begin
        // A broken frame is closed by the read side with a cut end, and
        // the parser ignores its end block
        if (frame_kind != FRAME_NO_END) begin
          push_block(SYNC_CONTROL, {24'd0, ~crc, 8'hE1}, 0);
        end
        expect_item(2'b11, 32'd2, may_cut);
      end
    endcase
  endfunction

  task automatic wait_stream_empty();
    while (block_queue.size() != 0) begin
      @(posedge lane_clk);
    end
    repeat (8) @(posedge lane_clk);
  endtask

  // Release FIFO model: credits come back after a delay, or slower when throttled
  int  credit_owed = 0;
  int  outstanding = 0;
  int  credit_period = 1;
  int  credit_timer = 0;
  bit  credit_stop = 1'b0;
  int  credit_delay [$];
  int  full_cycles = 0;
  bit  core_rst_seen = 1'b0;
  bit  core_judged = 1'b1;

  // Checker state
  bit  frame_open = 1'b0;
  int  items_seen = 0;
  int  cuts_seen = 0;
  longint latency_min = 64'h7FFF_FFFF;
  longint latency_max = 0;

  function automatic void drop_frame(input int frame);
    while (expected.size() != 0 && expected[0].frame == frame) begin
      void'(expected.pop_front());
    end
  endfunction

  function automatic void check_item(input logic [1:0] kind, input logic [31:0] data);
    items_seen++;
    // Protocol: records and ends only inside a frame
    if (kind == 2'b01 && frame_open) begin
      fail($sformatf("start item while a frame is open (crossing %0d)", data[11:0]));
    end
    if (kind != 2'b01 && !frame_open) begin
      fail($sformatf("kind %0d item outside a frame", kind));
    end
    frame_open = kind == 2'b01 || kind == 2'b10;
    if (kind == 2'b11 && data[1]) begin
      cuts_seen++;
    end
    if (kind == 2'b01 && start_time.exists(int'(data[11:0]))) begin
      longint latency;
      latency = $time - start_time[int'(data[11:0])];
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected item kind %0d data %h", kind, data));
        return;
      end
      if (expected[0].kind == kind && expected[0].data == data) begin
        if (kind == 2'b10) begin
          frame_records[expected[0].frame]++;
        end
        void'(expected.pop_front());
        return;
      end
      if (!expected[0].may_cut) begin
        fail($sformatf("item kind %0d data %h, expected kind %0d data %h",
                       kind, data, expected[0].kind, expected[0].data));
        void'(expected.pop_front());
        return;
      end
      if (kind == 2'b11 && data == 32'd2 && expected[0].kind != 2'b01) begin
        drop_frame(expected[0].frame);
        return;
      end
      if (expected[0].kind == 2'b01 || kind == 2'b01) begin
        drop_frame(expected[0].frame);
      end else begin
        fail($sformatf("cuttable frame: item kind %0d data %h, expected kind %0d data %h",
                       kind, data, expected[0].kind, expected[0].data));
        void'(expected.pop_front());
        return;
      end
    end
  endfunction

  // Drain check: once a full buffer starts to empty against two credits per
  // cycle, a cycle with fewer than two items may only come at its end.
  bit  drain_watch = 1'b0;
  bit  drain_short = 1'b0;
  int  drain_pairs = 0;
  int  drain_items = 0;

  always @(posedge core_clk) begin
    int returned;
    // The first edge of a reset still sees the last output, later ones must not
    if (core_rst_seen && dsk_valid != 2'b00) begin
      fail($sformatf("dsk_valid %b in a core reset", dsk_valid));
    end
    core_rst_seen = core_rst_sync;
    if (core_rst_sync || !core_judged) begin
      credit_owed = 0;
      outstanding = 0;
      credit_delay.delete();
      frame_open = 1'b0;
      dsk_credit <= 2'b00;
    end else begin
      if (dsk_valid[1] && !dsk_valid[0]) begin
        fail("slot 1 valid without slot 0");
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (dsk_valid[slot]) begin
          outstanding++;
          credit_delay.push_back(4);
          check_item(dsk_kind[2 * slot +: 2], dsk_data[32 * slot +: 32]);
        end
      end
      if (outstanding > RELEASE_DEPTH) begin
        fail($sformatf("%0d items outstanding against %0d credits", outstanding, RELEASE_DEPTH));
      end
      if (drain_watch) begin
        if (dsk_valid == 2'b11) begin
          if (drain_short) begin
            fail($sformatf("draining: two items after a cycle with fewer, %0d items sent before", drain_items));
            drain_short = 1'b0;
          end
          drain_pairs++;
        end else if (drain_pairs != 0) begin
          drain_short = 1'b1;
        end
        drain_items += int'(dsk_valid[0]) + int'(dsk_valid[1]);
      end
      foreach (credit_delay[i]) begin
        if (credit_delay[i] > 0) begin
          credit_delay[i]--;
        end
      end
      while (credit_delay.size() != 0 && credit_delay[0] == 0) begin
        void'(credit_delay.pop_front());
        credit_owed++;
      end
      returned = 0;
      credit_timer++;
      if (!credit_stop && credit_timer >= credit_period) begin
        credit_timer = 0;
        returned = (credit_owed >= 2 && credit_period == 1) ? 2 : (credit_owed >= 1 ? 1 : 0);
      end
      credit_owed -= returned;
      outstanding -= returned;
      dsk_credit <= (returned == 2) ? 2'b11 : (returned == 1 ? 2'b01 : 2'b00);
      if (dsk_full) begin
        full_cycles++;
      end
    end
  end

  // Ring side of the configuration and status handshakes
  // The ring holds its copy at 0 while it sees the lane in reset. The status
  // word reaches the ring's capture register within one ring period, and no
  // tighter, so a capture less than a ring cycle after the word changed can
  // take any mix of the changing bits.
  logic [1:0]  ring_toggle_sync = 2'b00;
  logic [1:0]  ring_lane_rst_sync = 2'b00;
  logic [31:0] ring_status = '0;
  logic [31:0] sts_last = '0;
  logic [31:0] sts_before = '0;
  longint      sts_changed_at = 0;
  bit          judge_flight = 1'b0;
  int          flight_count = 0;
  longint      flight_settle = -1;

  always @(sts_data) begin
    sts_before = sts_last;
    sts_last = sts_data;
    sts_changed_at = $time;
  end

  function automatic void judge_capture();
    longint      settle;
    logic [31:0] moving;
    settle = $time - sts_changed_at;
    moving = sts_data ^ sts_before;
    if (settle < longint'(RING_PERIOD) && $countones(moving) >= 2) begin
      flight_count++;
      flight_settle = settle;
      if (judge_flight) begin
        fail($sformatf("ring capture of LANE_STS %0d ps after it changed from %h to %h: %0d bits in flight",
                       settle, sts_before, sts_data, $countones(moving)));
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_toggle_sync <= {ring_toggle_sync[0], sts_toggle};
    ring_lane_rst_sync <= {ring_lane_rst_sync[0], sts_lane_rst};
    if (cfg_ring_rst) begin
      cfg_sts_ack <= 1'b0;
      ring_status <= '0;
    end else begin
      if (ring_toggle_sync[1] != cfg_sts_ack) begin
        cfg_sts_ack <= ring_toggle_sync[1];
        judge_capture();
      end
      if (ring_lane_rst_sync[1]) begin
        ring_status <= '0;
      end else if (ring_toggle_sync[1] != cfg_sts_ack) begin
        ring_status <= sts_data;
      end
    end
  end

  // A status register returns a snapshot at most 1 us old
  task automatic check_status(input int crc_errors, input int cuts, input int lock_losses, input bit locked);
    logic [31:0] want;
    int          cycles;
    want = {locked, 7'(lock_losses), 8'(cuts), 16'(crc_errors)};
    cycles = 0;
    while (ring_status != want && cycles < 100) begin
      @(posedge ring_clk);
      cycles++;
    end
    $display("%0t LANE_STS crc_errors %0d cut_frames %0d lock_losses %0d locked %0d", $time,
             ring_status[15:0], ring_status[23:16], ring_status[30:24], ring_status[31]);
    if (ring_status != want) begin
      fail($sformatf("LANE_STS %h after 1 us, expected crc %0d cut %0d lock %0d locked %0d",
                     ring_status, crc_errors, cuts, lock_losses, locked));
    end
  endtask

  // Ring-side drives, just after a ring edge
  task automatic write_config(input int lock_good, input int lock_bad);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_data = {5'(lock_bad), 1'b0, 7'(lock_good)};
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_toggle = ~cfg_toggle;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b1;
    cfg_data = CFG_RESET;
    cfg_toggle = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_sync = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_sync = 1'b0;
  endtask

  task automatic wait_live();
    int cycles;
    cycles = 0;
    while (!dsk_live) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 40000) begin
        fail("no lock");
        finish_run();
      end
    end
  endtask

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (40) @(posedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected items never arrived, head kind %0d data %h",
                     expected.size(), expected[0].kind, expected[0].data));
      expected.delete();
    end
  endtask

  logic [11:0] crossing = 12'd100;

  task automatic send_frames(input int count, input int records, input bit may_cut, input int gap);
    for (int f = 0; f < count; f++) begin
      send_frame(crossing, records, FRAME_GOOD, may_cut);
      crossing++;
      push_idles(gap + $urandom % 4);
    end
  endtask

  // Forty invalid headers put at least 20 into one window of 64
  task automatic send_lock_loss();
    for (int i = 0; i < 40; i++) begin
      push_block(2'b11, 64'h0, 0);
    end
  endtask

  // Power-up reset of every domain, 60 ns
  task automatic power_up(input int slip);
    insert_slip(slip);
    repeat (30) @(posedge lane_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b0;
    lane_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_sync = 1'b0;
    wait_live();
  endtask

  // Sync headers in the order IEEE 802.3 clause 49 sends them, first bit on the left.
  // They are typed here and not taken from SYNC_DATA or SYNC_CONTROL, so a reversal in both still fails.
  function automatic logic [1:0] wire_header(input string bits);
    return {bits[1] == "1", bits[0] == "1"};
  endfunction

  // Runs

  task automatic run_workload();
    power_up(37);
    send_frames(6, 7, 1'b0, 0);
    send_frame(crossing, 0, FRAME_GOOD, 1'b0);
    crossing++;
    wait_drained();
    $display("%0t plain frames done, items %0d, start latency %0d to %0d ps", $time, items_seen,
             latency_min, latency_max);

    // Line rate, then every record size up to 40
    send_frames(60, 21, 1'b0, 0);
    for (int records = 0; records <= 40; records++) begin
      send_frame(crossing, records, FRAME_GOOD, 1'b0);
      crossing++;
    end
    wait_drained();

    // Slow credits
    credit_period = 2;
    send_frames(8, 30, 1'b0, 20);
    wait_stream_empty();
    wait_drained();
    credit_period = 3;
    send_frames(4, 30, 1'b0, 10);
    wait_stream_empty();
    wait_drained();
    credit_period = 1;
    check_status(0, 0, 0, 1'b1);
    $display("%0t workload done, items %0d", $time, items_seen);
  endtask

  // One frame typed as it goes on the wire before scrambling, its CRC from zlib.crc32
  task automatic run_sync_order();
    power_up(37);
    frame_number++;
    frame_records[frame_number] = 0;
    push_block(wire_header("10"), 64'h0000_0000_0000_641E, 0);
    push_block(wire_header("01"), 64'h1357_9BDF_8421_3A5C, 0);
    push_block(wire_header("10"), 64'h0000_009A_650B_27E1, 0);
    expect_item(2'b01, 32'h0000_0064, 1'b0);
    expect_item(2'b10, 32'h8421_3A5C, 1'b0);
    expect_item(2'b10, 32'h1357_9BDF, 1'b0);
    expect_item(2'b11, 32'd0, 1'b0);
    push_idles(4);
    wait_drained();
    check_status(0, 0, 0, 1'b1);
  endtask

  task automatic run_lane_errors();
    power_up(37);

    // CRC error and the three parser cuts
    send_frame(crossing, 9, FRAME_BAD_CRC, 1'b0);
    crossing++;
    send_frame(crossing, 12, FRAME_NO_END, 1'b0);
    crossing++;
    send_frame(crossing, 11, FRAME_BAD_HEADER, 1'b0);
    crossing++;
    send_frame(crossing, 11, FRAME_BAD_TYPE, 1'b0);
    crossing++;
    send_frames(2, 5, 1'b0, 0);
    wait_drained();
    check_status(1, 3, 0, 1'b1);

    // Data and end blocks outside a frame are ignored
    push_block(SYNC_DATA, {32'h0123_4567, 32'h89AB_CDEF}, 0);
    push_block(SYNC_CONTROL, {24'd0, 32'h1234_5678, 8'hE1}, 0);
    push_idles(3);
    push_block(SYNC_DATA, {32'h0000_1111, 32'h2222_3333}, 0);
    send_frames(2, 4, 1'b0, 0);
    wait_drained();
    check_status(1, 3, 0, 1'b1);

    // Fillers in either record and a block of two fillers
    filler_share = 2;
    send_frames(6, 14, 1'b0, 0);
    filler_share = 5;
    wait_drained();

    // Lock loss in a frame
    send_frame(crossing, 20, FRAME_NO_END, 1'b0);
    crossing++;
    send_lock_loss();
    wait_stream_empty();
    wait_live();
    send_frames(3, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 4, 1, 1'b1);

    // lock_bad 9: eight bad headers in a row right after lock keep it
    write_config(64, 9);
    send_lock_loss();
    wait_stream_empty();
    wait_live();
    for (int i = 0; i < 8; i++) begin
      push_block(2'b11, 64'h0, 0);
    end
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 4, 2, 1'b1);

    // Configuration through the held copy: lock_bad 1 loses lock on one bad header
    write_config(64, 1);
    push_idles(4);
    push_block(2'b00, 64'h0, 0);
    wait_stream_empty();
    wait_live();
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 4, 3, 1'b1);
    write_config(64, 16);
    push_idles(4);
    push_block(2'b00, 64'h0, 0);
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 4, 3, 1'b1);
  endtask

  task automatic run_overflow();
    int frame;
    power_up(37);

    // No credits until every buffer is full
    credit_stop = 1'b1;
    filler_share = 0;
    idle_share = 0;
    send_frame(crossing, 120, FRAME_GOOD, 1'b1);
    frame = frame_number;
    crossing++;
    wait_stream_empty();
    repeat (20) @(posedge core_clk);
    if (!dsk_full) begin
      fail("dsk_full not asserted with credits stopped");
    end

    // The buffer drains two items per cycle while it holds two
    drain_watch = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    credit_stop = 1'b0;
    repeat (80) @(posedge core_clk);
    drain_watch = 1'b0;
    $display("%0t drained %0d items, %0d cycles of two, %0d records of the cut frame", $time, drain_items,
             drain_pairs, frame_records[frame]);
    if (drain_pairs < DESKEW_DEPTH / 2) begin
      fail($sformatf("only %0d cycles of two items while draining a full buffer", drain_pairs));
    end
    if (dsk_full) begin
      fail("dsk_full still asserted after draining");
    end
    filler_share = 5;
    idle_share = 4;
    send_frames(3, 6, 1'b0, 0);
    wait_drained();
    check_status(0, 1, 0, 1'b1);

    // Slow credits with frames longer than the buffers
    credit_period = 2;
    send_frames(4, 70, 1'b1, 0);
    send_frames(2, 4, 1'b1, 40);
    wait_stream_empty();
    credit_period = 1;
    send_frames(3, 6, 1'b0, 0);
    wait_drained();
    $display("%0t deskew full for %0d cycles", $time, full_cycles);
  endtask

  task automatic run_lane_reset();
    int     frame;
    longint release_time;
    longint live_time;
    power_up(37);
    send_frames(3, 6, 1'b0, 0);
    send_frame(crossing, 9, FRAME_BAD_CRC, 1'b0);
    crossing++;
    wait_drained();
    check_status(1, 0, 0, 1'b1);

    // Reset alone in mid-frame, with a new bit offset afterwards
    send_frames(3, 60, 1'b1, 0);
    repeat (50) @(posedge lane_clk);
    lane_rst_n = 1'b0;
    repeat (30) @(posedge lane_clk);
    insert_slip(11);
    if (dsk_live) begin
      fail("dsk_live still set 60 ns into a lane reset");
    end
    if (ring_status != 32'd0) begin
      fail($sformatf("LANE_STS %h 60 ns into a lane reset", ring_status));
    end
    lane_rst_n = 1'b1;
    wait_stream_empty();
    check_status(0, 0, 0, 1'b0);
    wait_live();
    send_frames(3, 6, 1'b0, 0);
    wait_drained();
    check_status(0, 0, 0, 1'b1);

    // Reset with every buffer full: the elastic buffer's entries are discarded
    credit_stop = 1'b1;
    filler_share = 0;
    idle_share = 0;
    send_frame(crossing, 120, FRAME_GOOD, 1'b1);
    frame = frame_number;
    crossing++;
    wait_stream_empty();
    repeat (20) @(posedge core_clk);
    if (!dsk_full) begin
      fail("dsk_full not asserted with credits stopped");
    end
    lane_rst_n = 1'b0;
    repeat (30) @(posedge lane_clk);
    lane_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    #(DRIVE_DELAY);
    credit_stop = 1'b0;
    filler_share = 5;
    idle_share = 4;
    wait_live();
    send_frames(3, 6, 1'b0, 0);
    wait_drained();
    // The credits, the deskew buffer and one entry held by the read side
    $display("%0t %0d records of the frame in the buffers at the reset", $time, frame_records[frame]);
    if (frame_records[frame] > RELEASE_DEPTH + DESKEW_DEPTH + 2 - 1) begin
      fail($sformatf("%0d records of a frame came out after a lane reset, at most %0d were outside the elastic buffer",
                     frame_records[frame], RELEASE_DEPTH + DESKEW_DEPTH + 2 - 1));
    end

    // A configuration write whose toggle meets the reset is in force from the
    // first cycle after it, and no header seen in reset counts
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_data = {5'd16, 1'b0, 7'd12};
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_toggle = ~cfg_toggle;
    lane_rst_n = 1'b0;
    align_to_offset_zero();
    repeat (30) @(posedge lane_clk);
    @(negedge lane_clk);
    lane_rst_n = 1'b1;
    release_time = $time;
    wait_live();
    live_time = $time - release_time;
    $display("%0t live %0d ps after the reset input rose, lock_good 12", $time, live_time);
    if (live_time < 12 * LANE_PERIOD) begin
      fail($sformatf("locked %0d ps after the reset, before 12 headers out of reset", live_time));
    end
    // Four cycles to leave reset, the rest for the aligner's input words and the live flag
    if (live_time > (12 + 8) * LANE_PERIOD + 2 * 2 * core_half) begin
      fail($sformatf("locked %0d ps after the reset with lock_good 12", live_time));
    end
    send_frames(3, 6, 1'b0, 0);
    wait_drained();
    check_status(0, 0, 0, 1'b1);

    // LANE_STS reads 0 by the end of a reset wherever it meets the handshake.
    // Whether a capture takes bits in flight is judged by status_reset.
    status_reset_sweep();
  endtask

  task automatic run_core_reset();
    int     frame;
    int     whole = 0;
    longint release_time;
    longint offset;
    power_up(37);
    send_frames(3, 6, 1'b0, 0);
    wait_drained();

    // One-cycle core reset in mid-frame
    send_frames(2, 60, 1'b1, 0);
    repeat (60) @(posedge core_clk);
    core_reset(1);
    foreach (expected[i]) begin
      expected[i].may_cut = 1'b1;
    end
    send_frames(3, 6, 1'b0, 0);
    wait_drained();

    // Long core reset in mid-frame
    send_frames(3, 60, 1'b1, 0);
    repeat (90) @(posedge core_clk);
    core_reset(40);
    foreach (expected[i]) begin
      expected[i].may_cut = 1'b1;
    end
    send_frames(3, 6, 1'b0, 0);
    wait_drained();

    // Long core reset between frames
    core_reset(40);
    send_frames(3, 6, 1'b0, 0);
    wait_drained();

    // The core reset ends around the start block: a start block that the
    // lane samples after the first core cycle out of reset opens a whole frame
    for (int step = 0; step < 24; step++) begin
      wait_stream_empty();
      @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_sync = 1'b1;
      repeat (4) @(posedge core_clk);
      send_frame(crossing, 4, FRAME_GOOD, 1'b1);
      frame = frame_number;
      #(step * 250);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_sync = 1'b0;
      @(posedge core_clk);
      release_time = $time;
      while (!start_time.exists(int'(crossing))) begin
        @(posedge lane_clk);
      end
      offset = start_time[int'(crossing)] - release_time;
      if (offset > 0) begin
        set_may_cut(frame, 1'b0);
        whole++;
      end
      crossing++;
      push_idles(6);
      wait_drained();
      $display("%0t start block %0d ps after the first core cycle out of reset, %0d records delivered",
               $time, offset, frame_records[frame]);
    end
    if (whole < 4 || whole > 20) begin
      fail($sformatf("the sweep put %0d of 24 start blocks after the reset", whole));
    end
    send_frames(3, 6, 1'b0, 0);
    wait_drained();
    check_status(0, 0, 0, 1'b1);
  endtask

  task automatic run_ring_reset();
    power_up(37);

    // Lane configuration lock_bad 1, shown by one bad header
    write_config(64, 1);
    push_idles(4);
    push_block(2'b00, 64'h0, 0);
    wait_stream_empty();
    wait_live();
    check_status(0, 0, 1, 1'b1);

    // Ring reset alone in mid-traffic: frames stay whole and counters go on
    send_frame(crossing, 9, FRAME_BAD_CRC, 1'b0);
    crossing++;
    send_frames(20, 21, 1'b0, 0);
    repeat (200) @(posedge lane_clk);
    ring_reset(6);
    wait_drained();
    check_status(1, 0, 1, 1'b1);

    // Back to the reset value lock_bad 16: one bad header is tolerated
    push_idles(4);
    push_block(2'b00, 64'h0, 0);
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 0, 1, 1'b1);

    // A toggle during a ring reset is ignored
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b1;
    repeat (2) @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_data = {5'd1, 1'b0, 7'd64};
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_toggle = 1'b1;
    repeat (3) @(posedge ring_clk);
    push_idles(4);
    push_block(2'b00, 64'h0, 0);
    wait_stream_empty();
    #(DRIVE_DELAY);
    cfg_data = CFG_RESET;
    cfg_toggle = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b0;
    wait_live();
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 0, 1, 1'b1);

    // A write in the first ring cycle after a ring reset is loaded
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b1;
    repeat (5) @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b0;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    cfg_data = {5'd1, 1'b0, 7'd64};
    cfg_toggle = 1'b1;
    repeat (4) @(posedge ring_clk);
    push_idles(4);
    push_block(2'b00, 64'h0, 0);
    wait_stream_empty();
    wait_live();
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 0, 2, 1'b1);

    // A status capture at the end of a ring reset
    for (int step = 0; step < 6; step++) begin
      @(sts_toggle);
      #(step * 3000);
      ring_reset(4);
      check_status(1, 0, 2, 1'b1);
    end
  endtask

  task automatic run_counters();
    power_up(0);
    send_frame(crossing, 3, FRAME_BAD_CRC, 1'b0);
    crossing++;

    // 300 starts in a row, each cutting the frame before it
    for (int f = 0; f < 300; f++) begin
      send_frame(crossing, 0, FRAME_NO_END, 1'b0);
      crossing++;
      if (block_queue.size() > 32) begin
        wait_stream_empty();
      end
    end
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 255, 0, 1'b1);

    // 140 lock losses: each bad header loses lock, and the slip is met by one
    // extra bit so that the lane locks again after eight headers
    write_config(8, 1);
    for (int loss = 0; loss < 140; loss++) begin
      push_idles(12);
      push_block_slip(2'b00, 64'h0, 1);
      if (block_queue.size() > 32) begin
        wait_stream_empty();
      end
    end
    wait_stream_empty();
    wait_live();
    write_config(64, 16);
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(1, 255, 127, 1'b1);

    // 65,540 CRC errors in frames of a start and an end block
    idle_share = 0;
    for (int f = 0; f < 65539; f++) begin
      send_frame(crossing, 0, FRAME_BAD_CRC, 1'b0);
      crossing++;
      if (block_queue.size() > 32) begin
        wait_stream_empty();
      end
    end
    idle_share = 4;
    send_frames(2, 6, 1'b0, 0);
    wait_drained();
    check_status(65535, 255, 127, 1'b1);
  endtask

  // Power-up with a lane reset that ends before the core reset starts
  task automatic run_reset_order();
    core_judged = 1'b0;
    core_rst_sync = 1'b0;
    repeat (30) @(posedge lane_clk);
    #(DRIVE_DELAY);
    cfg_ring_rst = 1'b0;
    lane_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    core_reset(20);
    core_judged = 1'b1;
    wait_live();
    send_frames(20, 12, 1'b0, 0);
    wait_drained();
    check_status(0, 0, 0, 1'b1);
  endtask

  // Lane clock phase
  longint core_edge_time = 0;

  always @(posedge core_clk) begin
    core_edge_time = $time;
  end

  task automatic set_lane_phase(input int phase);
    longint now;
    @(posedge lane_clk);
    now = ($time - core_edge_time) % (2 * core_half);
    lane_stretch = int'((phase - now + 4 * core_half) % (2 * core_half));
    repeat (2) @(posedge lane_clk);
  endtask

  // Short lane resets swept over the end of a core reset. The lane side sees
  // the core reset for several cycles after it ends, so a lane reset then
  // clears the write pointer while the read side already runs. Each case
  // starts from both sides in reset and 4 to 6 entries through the buffer,
  // so that a read pointer left behind would show stale entries.
  task automatic run_reset_race();
    int cases = 0;
    power_up(37);
    filler_share = 0;
    idle_share = 0;
    for (int width = 1; width <= 2; width++) begin
      for (int phase = 0; phase < 8; phase++) begin
        for (int delay = 0; delay <= 10; delay++) begin
          // Both sides in reset
          @(posedge core_clk);
          #(DRIVE_DELAY);
          core_rst_sync = 1'b1;
          @(posedge lane_clk);
          #(DRIVE_DELAY);
          lane_rst_n = 1'b0;
          repeat (8) @(posedge lane_clk);
          #(DRIVE_DELAY);
          lane_rst_n = 1'b1;
          @(posedge core_clk);
          #(DRIVE_DELAY);
          core_rst_sync = 1'b0;
          wait_live();

          send_frame(crossing, 4 + 2 * (cases % 3), FRAME_GOOD, 1'b0);
          crossing++;
          wait_drained();

          // Core reset of ten cycles, and a lane reset of one or two lane
          // cycles whose input falls delay lane cycles after the core's
          set_lane_phase(60 + 125 * phase);
          fork
            begin
              @(posedge core_clk);
              #(DRIVE_DELAY);
              core_rst_sync = 1'b1;
              repeat (10) @(posedge core_clk);
              #(DRIVE_DELAY);
              core_rst_sync = 1'b0;
            end
            begin
              @(posedge core_clk);
              repeat (delay) @(posedge lane_clk);
              #(DRIVE_DELAY);
              lane_rst_n = 1'b0;
              repeat (width) @(posedge lane_clk);
              #(DRIVE_DELAY);
              lane_rst_n = 1'b1;
            end
          join

          // Nothing may come out before the frames sent after relock
          repeat (120) @(posedge lane_clk);
          wait_live();
          send_frames(2, 6, 1'b0, 0);
          wait_drained();
          cases++;
        end
      end
    end
    $display("%0t %0d short lane resets around the end of a core reset", $time, cases);
  endtask

  // The lane reset meets a ring-side capture of LANE_STS at offsets swept over
  // the handshake, which repeats about every 30 ns
  task automatic status_reset_sweep();
    int     clean = 0;
    int     flights;
    longint offset;
    write_config(8, 16);
    for (int step = 0; step < 40; step++) begin
      send_frame(crossing, 3, FRAME_BAD_CRC, 1'b0);
      crossing++;
      send_frame(crossing, 2, FRAME_NO_END, 1'b0);
      crossing++;
      send_frames(1, 2, 1'b0, 0);
      wait_drained();
      check_status(1, 1, 0, 1'b1);

      flights = flight_count;
      @(sts_toggle);
      offset = step * 1000 + 137;
      #(offset);
      lane_rst_n = 1'b0;
      align_to_offset_zero();
      repeat (30) @(posedge lane_clk);
      if (ring_status != 32'd0) begin
        fail($sformatf("LANE_STS %h 60 ns into a lane reset", ring_status));
      end
      lane_rst_n = 1'b1;
      if (flight_count == flights) begin
        clean++;
        $display("%0t reset %0d ps after a toggle: whole words", $time, offset);
      end else begin
        $display("%0t reset %0d ps after a toggle: a capture %0d ps after the word changed", $time, offset,
                 flight_settle);
      end
      wait_live();
    end
    $display("%0t %0d of 40 lane resets gave only whole words at the ring", $time, clean);
    write_config(64, 16);
  endtask

  task automatic run_status_reset();
    power_up(0);
    judge_flight = 1'b1;
    status_reset_sweep();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "workload": run_workload();
      "lane_errors": run_lane_errors();
      "overflow": run_overflow();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "counters": run_counters();
      "status_reset": run_status_reset();
      "reset_order": run_reset_order();
      "reset_race": run_reset_race();
      "sync_order": run_sync_order();
      default: fail($sformatf("no test %s", test_name));
    endcase
    if (flight_count != 0 && !judge_flight) begin
      $display("note: %0d status captures with bits in flight (judged by status_reset)", flight_count);
    end
    $display("items %0d, cut ends %0d, deskew full for %0d cycles", items_seen, cuts_seen, full_cycles);
    finish_run();
  end

endmodule
