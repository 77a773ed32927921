// Developer testbench for roi_store
`timescale 1ns/1ps

module roi_store_tb;

  localparam int DEPTH = 16;
  localparam int DESKEW = 32;
  localparam int FIRST = 1000;
  localparam int CROSSINGS = 150;

  // scenario crossings
  localparam int JOIN_AT = FIRST + 10;
  localparam int BAD_START_AT = FIRST + 20;
  localparam int CRC_ERROR_AT = FIRST + 30;
  localparam int STALL_FROM = FIRST + 50;
  localparam int STALL_TO = FIRST + 55;
  localparam int RATE_FROM = FIRST + 60;
  localparam int RATE_TO = FIRST + 130;
  localparam int SKIP_AT = FIRST + 140;
  localparam int LEAVE_AT = FIRST + 35;
  localparam int RESET_AT = FIRST + 40;
  // Every lane's crossing numbers jump ahead by JUMP from JUMP_AT on, and in the sparse run
  // only every other crossing has a frame. The last frame closes as LAST_AFTER_JUMP.
  localparam int JUMP_AT = FIRST + 145;
  localparam int JUMP = 40;
  localparam int JUMP_CROSSINGS = CROSSINGS + 20;
  localparam int LAST_AFTER_JUMP = FIRST + JUMP_CROSSINGS - 1 + JUMP;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.499 clk = ~clk;

  logic [7:0]   dsk_valid;
  logic [15:0]  dsk_kind;
  logic [255:0] dsk_data;
  logic [3:0]   dsk_live;
  logic [3:0]   dsk_full;
  logic [7:0]   dsk_credit;
  logic [3:0]   lane_enable;
  logic [7:0]   merge_wait;
  logic         idx_req;
  logic [11:0]  idx_bx;
  logic         idx_gnt;
  logic         idx_rsp_valid;
  logic [63:0]  idx_rsp_start;
  logic [55:0]  idx_rsp_count;
  logic [3:0]   idx_rsp_error;
  logic [3:0]   idx_rsp_absent;
  logic         idx_rsp_recorded;
  logic         idx_rsp_expired;
  logic         idx_rsp_lost;
  logic         readable_any;
  logic [11:0]  readable_bx;
  logic [7:0]   bank_rd_req;
  logic [63:0]  bank_rd_addr;
  logic [95:0]  bank_rd_bx;
  logic [255:0] bank_rd_mask;
  logic [15:0]  bank_rd_tag;
  logic [7:0]   bank_rd_gnt;
  logic [7:0]   bank_rsp_valid;
  logic [15:0]  bank_rsp_tag;
  logic [7:0]   bank_rsp_match;
  logic [7:0]   bank_rsp_overwritten;
  logic [255:0] bank_rsp_record;
  logic [15:0]  bank_rsp_lane;
  logic [3:0]   stat_records;
  logic [3:0]   stat_seq_error;
  logic [3:0]   stat_drop;
  logic [3:0]   stat_discard;
  logic [2:0]   stat_lost;
  logic [3:0]   sts_taking_part;
  logic [3:0]   sts_dropped;
  logic [11:0]  sts_closed_bx;
  logic         sts_closed_any;

  roi_store #(.RELEASE_DEPTH(DEPTH)) dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // lane models: frames paced at line rate into an unbounded deskew queue
  logic [33:0] deskew [4][$];
  int          credits [4];
  logic [7:0]  credit_q;
  int          serial [4];
  int          next_bx [4];
  int          block_time [4];
  int          max_deskew [4];
  logic [33:0] blocks [4][$];

  // expected records: key is lane and serial
  int expect_bx [int];
  bit seen [int];

  function automatic int lane_count(input int lane, input int bx);
    return ((bx + lane) % 2 == 1) ? 24 : 18;
  endfunction

  // frame blocks of one lane for one crossing
  task automatic build_frame(input int lane, input int bx);
    int   count;
    int   start_bx;
    bit   stored;
    logic [31:0] record;
    count = lane_count(lane, bx);
    start_bx = bx;
    stored = 1'b1;
    if (lane == 2 && bx == BAD_START_AT) begin
      start_bx = bx + 200;
      stored = 1'b0;
    end
    blocks[lane].push_back({2'b01, 20'd0, 12'(start_bx)});
    for (int i = 0; i < count; i++) begin
      record = {16'(serial[lane]), 5'($urandom_range(0, 31)), 8'($urandom), 3'($urandom_range(0, 7))};
      if (stored) expect_bx[lane * 65536 + serial[lane]] = bx;
      serial[lane] = (serial[lane] + 1) % 65000;
      blocks[lane].push_back({2'b10, record});
    end
    blocks[lane].push_back({2'b11, 30'd0, 2'(lane == 0 && bx == CRC_ERROR_AT)});
  endtask

  bit jump = 1'b0;
  bit sparse = 1'b0;

  // one block every two cycles; a data block carries two records
  task automatic lane_step(input int lane, input bit saturate);
    if (blocks[lane].size() == 0 && next_bx[lane] < FIRST + (jump ? JUMP_CROSSINGS : CROSSINGS)) begin
      int due;
      bit jumped;
      due = 40 + 25 * (next_bx[lane] - FIRST) + 3 * lane;
      jumped = jump && next_bx[lane] >= JUMP_AT;
      if (saturate || cycle >= due) begin
        if (!(lane == 1 && next_bx[lane] >= STALL_FROM && next_bx[lane] < STALL_TO)
            && !(next_bx[lane] == SKIP_AT)
            && !(lane != 1 && next_bx[lane] == FIRST - 1)
            && !(jumped && sparse && (next_bx[lane] - JUMP_AT) % 2 == 1)) begin
          build_frame(lane, jumped ? next_bx[lane] + JUMP : next_bx[lane]);
        end
        next_bx[lane]++;
      end
    end
    if (blocks[lane].size() != 0 && (saturate || cycle >= block_time[lane] + 2)) begin
      block_time[lane] = cycle;
      if (blocks[lane][0][33:32] == 2'b10) begin
        deskew[lane].push_back(blocks[lane].pop_front());
        if (blocks[lane].size() != 0 && blocks[lane][0][33:32] == 2'b10) begin
          deskew[lane].push_back(blocks[lane].pop_front());
        end
      end else begin
        deskew[lane].push_back(blocks[lane].pop_front());
      end
    end
  endtask

  bit saturate = 1'b0;
  bit split_reset = 1'b0;
  bit flush = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        credits[lane] = DEPTH;
        // Lanes 0, 2 and 3 lose crossing RESET_AT-1 in the reset and lane 1 sends it afterwards.
        // Lane 0 goes on with the records and end of its cut frame.
        if (flush) begin
          deskew[lane].delete();
          if (lane != 0) blocks[lane].delete();
          next_bx[lane] = (lane == 1) ? RESET_AT - 1 : RESET_AT;
        end
      end
      credit_q <= '0;
      dsk_valid <= '0;
      dsk_full <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        credits[lane] += credit_q[2*lane] + credit_q[2*lane+1];
        lane_step(lane, saturate);
        if (window_cycles == 0 && window_start_cycle != 0 && deskew[lane].size() > max_deskew[lane]) begin
          max_deskew[lane] = deskew[lane].size();
        end
      end
      credit_q <= dsk_credit;
      for (int lane = 0; lane < 4; lane++) begin
        logic [1:0]  valid;
        logic [3:0]  kind;
        logic [63:0] data;
        valid = '0;
        kind = '0;
        data = '0;
        for (int slot = 0; slot < 2; slot++) begin
          if (deskew[lane].size() != 0 && credits[lane] != 0 && (slot == 0 || valid[0])) begin
            logic [33:0] item;
            item = deskew[lane].pop_front();
            credits[lane]--;
            valid[slot] = 1'b1;
            kind[2*slot +: 2] = item[33:32];
            data[32*slot +: 32] = item[31:0];
          end
        end
        dsk_valid[2*lane +: 2] <= valid;
        dsk_kind[4*lane +: 4] <= kind;
        dsk_data[64*lane +: 64] <= data;
        dsk_full[lane] <= !saturate && deskew[lane].size() >= DESKEW;
      end
    end
  end

  // bank write monitor
  int write_bx [8][256];
  int closes [$];
  int close_start [int][8];
  int close_count [int][8];
  int close_error [int];
  int close_absent [int];
  int written [int][8][$];
  int readable_at [int];

  function automatic bit after(input int a, input int b);
    int d;
    d = (a - b) & 12'hFFF;
    return d != 0 && d < 2048;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_monitor
    always @(posedge clk) begin
      if (!rst && dut.g_bank[b].u_bank.sram_write) begin
        logic [63:0] word;
        int key;
        int bx;
        word = dut.g_bank[b].u_bank.u_sram.write_data;
        bx = int'(word[45:34]);
        key = int'(word[33:32]) * 65536 + int'(word[31:16]);
        if (word[2:0] != 3'(b)) fail($sformatf("bank %0d got a record for bank %0d", b, word[2:0]));
        if (!expect_bx.exists(key)) fail($sformatf("unexpected record lane %0d serial %0d", word[33:32], word[31:16]));
        else if (expect_bx[key] != bx) fail($sformatf("record under crossing %0d, sent in %0d", bx, expect_bx[key]));
        if (seen.exists(key)) fail("record stored twice");
        seen[key] = 1'b1;
        if (readable_any && !after(bx, int'(readable_bx))) fail($sformatf("crossing %0d written after readable %0d", bx, readable_bx));
        written[bx][b].push_back(int'(dut.g_bank[b].u_bank.u_sram.address));
      end
    end
  end

  int seq_errors [4];
  int drops [4];
  int discards [4];
  int records_total;
  int window_records;
  int window_cycles = 0;
  int last_closed = -1;
  int first_close = -1;
  int first_after_reset = -1;

  always @(posedge clk) begin
    if (!rst) begin
      records_total += stat_records;
      for (int lane = 0; lane < 4; lane++) begin
        seq_errors[lane] += stat_seq_error[lane];
        drops[lane] += stat_drop[lane];
        discards[lane] += stat_discard[lane];
      end
      if (dut.close) begin
        int bx;
        bx = int'(dut.close_bx);
        if (last_closed >= 0 && !after(bx, last_closed)) fail($sformatf("close %0d after %0d", bx, last_closed));
        last_closed = bx;
        if (first_close < 0) first_close = bx;
        if (flush && first_after_reset < 0) first_after_reset = bx;
        closes.push_back(bx);
        for (int b = 0; b < 8; b++) begin
          close_start[bx][b] = int'(dut.bank_start[8*b +: 8]);
          close_count[bx][b] = int'(dut.bank_count[7*b +: 7]);
        end
        close_error[bx] = int'(dut.close_error);
        close_absent[bx] = int'(dut.close_absent);
      end
      if (readable_any && !readable_at.exists(int'(readable_bx))) readable_at[int'(readable_bx)] = cycle;
    end
  end

  // index and bank reads
  task automatic read_index(input int bx, output logic [63:0] start, output logic [55:0] count,
                            output logic [3:0] flags_error, output logic [3:0] flags_absent,
                            output logic recorded, output logic expired);
    @(posedge clk);
    #0.1;
    idx_req = 1'b1;
    idx_bx = 12'(bx);
    #0.1;
    while (!idx_gnt) begin
      @(posedge clk);
      #0.2;
    end
    @(posedge clk);
    #0.1;
    idx_req = 1'b0;
    @(posedge clk);
    #0.1;
    if (!idx_rsp_valid) fail("index response not 2 cycles after grant");
    start = idx_rsp_start;
    count = idx_rsp_count;
    flags_error = idx_rsp_error;
    flags_absent = idx_rsp_absent;
    recorded = idx_rsp_recorded;
    expired = idx_rsp_expired;
    @(posedge clk);
    #0.1;
    if (idx_rsp_valid) fail("index response longer than one cycle");
  endtask

  task automatic read_bank(input int b, input int address, input int bx, input logic [31:0] mask,
                           output logic match, output logic overwritten, output logic [31:0] record);
    @(posedge clk);
    #0.1;
    bank_rd_req[b] = 1'b1;
    bank_rd_addr[8*b +: 8] = 8'(address);
    bank_rd_bx[12*b +: 12] = 12'(bx);
    bank_rd_mask[32*b +: 32] = mask;
    bank_rd_tag[2*b +: 2] = 2'd3;
    #0.1;
    while (!bank_rd_gnt[b]) begin
      @(posedge clk);
      #0.2;
    end
    @(posedge clk);
    #0.1;
    bank_rd_req[b] = 1'b0;
    @(posedge clk);
    #0.1;
    if (!bank_rsp_valid[b] || bank_rsp_tag[2*b +: 2] != 2'd3) fail("bank response not 2 cycles after grant");
    match = bank_rsp_match[b];
    overwritten = bank_rsp_overwritten[b];
    record = bank_rsp_record[32*b +: 32];
  endtask

  int window_start_cycle = 0;
  int window_start_records;

  initial begin
    logic [63:0] start;
    logic [55:0] count;
    logic [3:0]  flags_error;
    logic [3:0]  flags_absent;
    logic        recorded;
    logic        expired;
    logic        match;
    logic        overwritten;
    logic [31:0] record;
    int          bx;

    for (int lane = 0; lane < 4; lane++) begin
      next_bx[lane] = (lane == 1) ? FIRST - 1 : FIRST;
      serial[lane] = 0;
    end
    saturate = $test$plusargs("saturate");
    split_reset = $test$plusargs("core_reset");
    sparse = $test$plusargs("jump_sparse");
    jump = sparse || $test$plusargs("jump");
    dsk_live = 4'hF;
    lane_enable = saturate ? 4'hF : 4'b0111;
    merge_wait = 8'd4;
    idx_req = 1'b0;
    idx_bx = '0;
    bank_rd_req = '0;
    bank_rd_addr = '0;
    bank_rd_bx = '0;
    bank_rd_mask = '0;
    bank_rd_tag = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // lane 3 takes part from JOIN_AT on
    wait (sts_closed_any && int'(sts_closed_bx) == JOIN_AT - 3);
    lane_enable <= 4'hF;

    // lane 2 disabled partway through LEAVE_AT
    wait (sts_closed_any && int'(sts_closed_bx) == LEAVE_AT - 1);
    repeat (8) @(posedge clk);
    lane_enable <= 4'b1011;
    repeat (30) @(posedge clk);
    lane_enable <= 4'hF;

    // core reset after lanes 0, 2 and 3 started RESET_AT-1 and before lane 1 did
    if (split_reset) begin
      wait (next_bx[0] == RESET_AT && next_bx[1] == RESET_AT - 1);
      @(posedge clk);
      rst <= 1'b1;
      flush = 1'b1;
      closes.delete();
      repeat (6) @(posedge clk);
      rst <= 1'b0;
    end

    wait (sts_closed_any && int'(sts_closed_bx) == RATE_FROM);
    window_start_cycle = cycle;
    window_start_records = records_total;
    wait (sts_closed_any && int'(sts_closed_bx) == RATE_TO);
    window_cycles = cycle - window_start_cycle;
    window_records = records_total - window_start_records;

    if (jump) begin
      wait (sts_closed_any && int'(sts_closed_bx) == LAST_AFTER_JUMP);
    end else begin
      wait (sts_closed_any && int'(sts_closed_bx) == FIRST + CROSSINGS - 1);
    end
    repeat (50) @(posedge clk);

    // After the jump the crossings before it stay readable, and the ones it passed over and
    // those without a frame read as not recorded.
    if (jump) begin
      bx = JUMP_AT - 1;
      read_index(bx, start, count, flags_error, flags_absent, recorded, expired);
      for (int b = 0; b < 8; b++) begin
        if (int'(start[8*b +: 8]) != close_start[bx][b] || int'(count[7*b +: 7]) != close_count[bx][b]) fail("index entry before the jump differs from its close");
      end
      if (!recorded || expired) fail("crossing before the jump not recorded or expired");
      read_index(JUMP_AT + 10, start, count, flags_error, flags_absent, recorded, expired);
      if (recorded || expired) fail("crossing passed over by the jump reads as recorded or expired");
      if (sparse) begin
        read_index(LAST_AFTER_JUMP - 1, start, count, flags_error, flags_absent, recorded, expired);
        if (recorded || expired) fail("crossing without a frame after the jump reads as recorded or expired");
      end
    end

    // index: normal, skipped, expired
    bx = FIRST + 100;
    read_index(bx, start, count, flags_error, flags_absent, recorded, expired);
    for (int b = 0; b < 8; b++) begin
      if (int'(start[8*b +: 8]) != close_start[bx][b] || int'(count[7*b +: 7]) != close_count[bx][b]) fail("index entry differs from the close");
    end
    if (!recorded || expired) fail("crossing FIRST+100 not recorded or expired");
    read_index(SKIP_AT, start, count, flags_error, flags_absent, recorded, expired);
    if (recorded) fail("skipped crossing reads as recorded");
    read_index(FIRST + 5, start, count, flags_error, flags_absent, recorded, expired);
    if (!expired) fail("old crossing not expired");

    // bank read of the newest crossing, right and wrong crossing
    bx = jump ? LAST_AFTER_JUMP : FIRST + CROSSINGS - 1;
    read_bank(5, close_start[bx][5], bx, 32'hFFFF_FFFF, match, overwritten, record);
    if (!match || overwritten || record[2:0] != 3'd5) fail("bank read of a stored record does not match");
    read_bank(5, close_start[bx][5], bx - 1, 32'hFFFF_FFFF, match, overwritten, record);
    if (match || !overwritten) fail("bank read with the wrong crossing not overwritten");
    read_bank(5, close_start[bx][5], bx, 32'h0, match, overwritten, record);
    if (match || overwritten) fail("bank read with an empty mask matches");

    check_all();
    $finish;
  end

  task automatic check_all();
    int missing;
    int lost_bad;
    missing = 0;
    lost_bad = 0;
    // every record of an accepted frame stored once
    foreach (expect_bx[key]) begin
      int lane;
      lane = key / 65536;
      if (!seen.exists(key)) begin
        if (lane == 1 && expect_bx[key] >= STALL_TO && expect_bx[key] <= STALL_TO + 1) continue;
        if (lane == 3 && expect_bx[key] < JOIN_AT) continue;
        if (lane == 2 && expect_bx[key] >= LEAVE_AT && expect_bx[key] <= LEAVE_AT + 2) continue;
        if (split_reset && expect_bx[key] >= RESET_AT - 4 && expect_bx[key] < RESET_AT - (lane == 1 ? 1 : 0)) continue;
        // the starts rejected before the re-seed
        if (jump && expect_bx[key] >= JUMP_AT + JUMP && expect_bx[key] <= JUMP_AT + JUMP + 3) continue;
        missing++;
        if (missing < 5) $display("missing lane %0d serial %0d crossing %0d", lane, key % 65536, expect_bx[key]);
      end
    end
    if (missing != 0) fail($sformatf("%0d records not stored", missing));
    // contiguous per crossing and bank, and matching the index entry
    foreach (closes[i]) begin
      int bx;
      bx = closes[i];
      for (int b = 0; b < 8; b++) begin
        int n;
        n = written[bx][b].size();
        if (close_count[bx][b] != (n > 127 ? 127 : n)) fail($sformatf("crossing %0d bank %0d count %0d, written %0d", bx, b, close_count[bx][b], n));
        for (int k = 0; k < n; k++) begin
          if (written[bx][b][k] != ((close_start[bx][b] + k) & 255)) fail($sformatf("crossing %0d bank %0d not contiguous", bx, b));
        end
      end
    end
    if (first_close != FIRST - 1) fail($sformatf("first close %0d, want %0d", first_close, FIRST - 1));
    if (split_reset) begin
      if (first_after_reset != RESET_AT - 1) fail($sformatf("first close after the reset %0d, want %0d", first_after_reset, RESET_AT - 1));
      else if (close_absent[RESET_AT - 1] != 4'b1101) fail($sformatf("absent flags of the first crossing after the reset %b", close_absent[RESET_AT - 1]));
      if (close_absent[RESET_AT] != 4'b0000) fail($sformatf("absent flags after the reset %b", close_absent[RESET_AT]));
    end
    if (close_absent[FIRST - 1] != 4'b1101) fail($sformatf("absent flags of the seed crossing %b", close_absent[FIRST - 1]));
    if (close_absent[BAD_START_AT] != 4'b0100) fail($sformatf("absent flags after a bad start %b", close_absent[BAD_START_AT]));
    if (close_error[LEAVE_AT] != 4'b0100 || close_absent[LEAVE_AT] != 4'b0000) fail($sformatf("flags of the crossing that lane 2 left %b %b", close_error[LEAVE_AT], close_absent[LEAVE_AT]));
    if (close_absent[LEAVE_AT + 1] != 4'b0100) fail($sformatf("absent flags while lane 2 is disabled %b", close_absent[LEAVE_AT + 1]));
    if (close_error[CRC_ERROR_AT] != 4'b0001) fail($sformatf("error flags of the CRC crossing %b", close_error[CRC_ERROR_AT]));
    if (close_absent.exists(SKIP_AT)) fail("skipped crossing was closed");
    if (discards[3] == 0 && !saturate) fail("no discards before lane 3 joined");
    // each lane's two starts after the jump are rejected before the re-seed
    for (int lane = 0; lane < 4; lane++) begin
      int wanted;
      wanted = (lane == 2 ? 1 : 0) + (jump ? 2 : 0);
      if (seq_errors[lane] != wanted) fail($sformatf("lane %0d sequence errors %0d, want %0d", lane, seq_errors[lane], wanted));
    end
    if (drops[1] == 0 && !saturate) fail("stalled lane 1 never dropped");
    if (close_absent[FIRST + 100] != 0 || close_error[FIRST + 100] != 0) fail("flags in a clean crossing");

    $display("closes %0d, records %0d, seq errors %0d %0d %0d %0d, drops %0d %0d %0d %0d, discards %0d %0d %0d %0d",
             closes.size(), records_total, seq_errors[0], seq_errors[1], seq_errors[2], seq_errors[3],
             drops[0], drops[1], drops[2], drops[3], discards[0], discards[1], discards[2], discards[3]);
    $display("deskew high water in the rate window %0d %0d %0d %0d", max_deskew[0], max_deskew[1], max_deskew[2], max_deskew[3]);
    $display("%s records_per_kcycle %0d (window of %0d cycles)", saturate ? "capacity" : "FIGURE",
             window_records * 1000 / window_cycles, window_cycles);
    if (window_records * 1000 < 3300 * window_cycles) fail("sustained rate below 3.3 records per cycle");
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
  endtask

  initial begin
    #200000;
    $display("FAIL: timeout at cycle %0d, last closed %0d", cycle, last_closed);
    $finish;
  end

endmodule
