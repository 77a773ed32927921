// Unit testbench for roi_readout with a behavioural store
`timescale 1ns/1ps
module tb_roi_readout;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT ports
  logic         trg_valid;
  logic [11:0]  trg_bx;
  logic [31:0]  trg_mask;
  logic         ro_valid;
  logic [65:0]  ro_block;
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
  logic         stat_trigger;
  logic         stat_refused;

  roi_readout dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .trg_valid(trg_valid), .trg_bx(trg_bx), .trg_mask(trg_mask),
    .ro_valid(ro_valid), .ro_block(ro_block),
    .idx_req(idx_req), .idx_bx(idx_bx), .idx_gnt(idx_gnt),
    .idx_rsp_valid(idx_rsp_valid), .idx_rsp_start(idx_rsp_start),
    .idx_rsp_count(idx_rsp_count), .idx_rsp_error(idx_rsp_error),
    .idx_rsp_absent(idx_rsp_absent), .idx_rsp_recorded(idx_rsp_recorded),
    .idx_rsp_expired(idx_rsp_expired), .idx_rsp_lost(idx_rsp_lost),
    .readable_any(readable_any), .readable_bx(readable_bx),
    .bank_rd_req(bank_rd_req), .bank_rd_addr(bank_rd_addr), .bank_rd_bx(bank_rd_bx),
    .bank_rd_mask(bank_rd_mask), .bank_rd_tag(bank_rd_tag), .bank_rd_gnt(bank_rd_gnt),
    .bank_rsp_valid(bank_rsp_valid), .bank_rsp_tag(bank_rsp_tag),
    .bank_rsp_match(bank_rsp_match), .bank_rsp_overwritten(bank_rsp_overwritten),
    .bank_rsp_record(bank_rsp_record), .bank_rsp_lane(bank_rsp_lane),
    .stat_trigger(stat_trigger), .stat_refused(stat_refused)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Behavioural store
  // ------------------------------------------------------------------
  logic [7:0]  index_start [4096][8];
  logic [6:0]  index_count [4096][8];
  logic        index_valid [4096];
  logic [3:0]  index_error [4096];
  logic [3:0]  index_absent [4096];
  logic [31:0] bank_record [8][256];
  logic [1:0]  bank_lane [8][256];
  logic [11:0] bank_bx [8][256];
  logic [11:0] newest_closed;
  logic [7:0]  bank_fill [8];

  int          grant_percent = 100;
  logic        index_allow;
  logic [7:0]  bank_allow;
  int          index_grants = 0;
  int          bank_grants [8];

  assign idx_gnt = idx_req & index_allow;
  assign bank_rd_gnt = bank_rd_req & bank_allow;

  always @(posedge clk) begin
    index_allow <= ($urandom_range(99) < grant_percent);
    for (int b = 0; b < 8; b++) begin
      bank_allow[b] <= ($urandom_range(99) < grant_percent);
    end
  end

  logic        index_stage;
  logic [11:0] index_stage_bx;
  logic [7:0]  bank_stage;
  logic [7:0]  bank_stage_addr [8];
  logic [11:0] bank_stage_bx [8];
  logic [31:0] bank_stage_mask [8];
  logic [1:0]  bank_stage_tag [8];

  always @(posedge clk) begin
    index_stage <= idx_req & idx_gnt;
    index_stage_bx <= idx_bx;
    if (idx_req && idx_gnt) begin
      index_grants++;
    end
    idx_rsp_valid <= index_stage;
    idx_rsp_start <= 'x;
    idx_rsp_count <= 'x;
    idx_rsp_error <= 'x;
    idx_rsp_absent <= 'x;
    idx_rsp_recorded <= 'x;
    idx_rsp_expired <= 'x;
    idx_rsp_lost <= 'x;
    if (index_stage) begin
      for (int b = 0; b < 8; b++) begin
        idx_rsp_start[8*b +: 8] <= index_start[index_stage_bx][b];
        idx_rsp_count[7*b +: 7] <= index_count[index_stage_bx][b];
      end
      idx_rsp_error <= index_error[index_stage_bx];
      idx_rsp_absent <= index_absent[index_stage_bx];
      idx_rsp_recorded <= index_valid[index_stage_bx];
      idx_rsp_expired <= ((newest_closed - index_stage_bx) & 12'hFFF) >= 128;
      idx_rsp_lost <= 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      bank_stage[b] <= bank_rd_req[b] & bank_rd_gnt[b];
      bank_stage_addr[b] <= bank_rd_addr[8*b +: 8];
      bank_stage_bx[b] <= bank_rd_bx[12*b +: 12];
      bank_stage_mask[b] <= bank_rd_mask[32*b +: 32];
      bank_stage_tag[b] <= bank_rd_tag[2*b +: 2];
      if (bank_rd_req[b] && bank_rd_gnt[b]) begin
        bank_grants[b]++;
      end
      bank_rsp_valid[b] <= bank_stage[b];
      bank_rsp_tag[2*b +: 2] <= bank_stage[b] ? bank_stage_tag[b] : 2'bx;
      bank_rsp_record[32*b +: 32] <= 'x;
      bank_rsp_lane[2*b +: 2] <= 'x;
      bank_rsp_match[b] <= 1'bx;
      bank_rsp_overwritten[b] <= 1'bx;
      if (bank_stage[b]) begin
        bank_rsp_record[32*b +: 32] <= bank_record[b][bank_stage_addr[b]];
        bank_rsp_lane[2*b +: 2] <= bank_lane[b][bank_stage_addr[b]];
        bank_rsp_overwritten[b] <= bank_bx[b][bank_stage_addr[b]] != bank_stage_bx[b];
        bank_rsp_match[b] <= bank_bx[b][bank_stage_addr[b]] == bank_stage_bx[b]
                             && bank_stage_mask[b][bank_record[b][bank_stage_addr[b]][15:11]];
      end
    end
  end

  // coverage of back-pressure
  int quarter_full_cycles = 0;
  int buffer_full_cycles = 0;
  int contention_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_queue.quarter_full != 4'd0) begin
        quarter_full_cycles++;
      end
      if ((dut.issue & ~dut.read_wanted) != 4'd0 || (bank_rd_req & ~bank_rd_gnt) != 8'd0) begin
        contention_cycles++;
      end
      for (int s = 0; s < 4; s++) begin
        if (!dut.u_queue.buffer_empty[s] && dut.u_queue.quarter_full[s]) begin
          buffer_full_cycles++;
        end
      end
    end
  end

  // Each slot may have at most one response in a cycle
  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 4; s++) begin
        int n;
        n = 0;
        for (int b = 0; b < 8; b++) begin
          if (bank_rsp_valid[b] && bank_rsp_tag[2*b +: 2] == 2'(s)) begin
            n++;
          end
        end
        if (n > 1) begin
          fail($sformatf("slot %0d has %0d bank responses in one cycle", s, n));
        end
      end
    end
  end

  // Requests held until granted
  logic         hold_idx_req;
  logic [11:0]  hold_idx_bx;
  logic [7:0]   hold_bank_req;
  logic [63:0]  hold_bank_addr;
  logic [95:0]  hold_bank_bx;
  logic [255:0] hold_bank_mask;
  logic [15:0]  hold_bank_tag;

  always @(posedge clk) begin
    if (!rst) begin
      if (hold_idx_req && !(idx_req && idx_bx == hold_idx_bx)) begin
        fail("idx_req dropped or changed before idx_gnt");
      end
      for (int b = 0; b < 8; b++) begin
        if (hold_bank_req[b] && !(bank_rd_req[b] && bank_rd_addr[8*b +: 8] == hold_bank_addr[8*b +: 8]
                                  && bank_rd_bx[12*b +: 12] == hold_bank_bx[12*b +: 12]
                                  && bank_rd_mask[32*b +: 32] == hold_bank_mask[32*b +: 32]
                                  && bank_rd_tag[2*b +: 2] == hold_bank_tag[2*b +: 2])) begin
          fail($sformatf("bank %0d read changed before its grant", b));
        end
      end
    end
    hold_idx_req <= idx_req & ~idx_gnt;
    hold_idx_bx <= idx_bx;
    hold_bank_req <= bank_rd_req & ~bank_rd_gnt;
    hold_bank_addr <= bank_rd_addr;
    hold_bank_bx <= bank_rd_bx;
    hold_bank_mask <= bank_rd_mask;
    hold_bank_tag <= bank_rd_tag;
  end

  // Store contents
  task automatic clear_store();
    for (int x = 0; x < 4096; x++) begin
      index_valid[x] = 1'b0;
      index_error[x] = 4'd0;
      index_absent[x] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        index_start[x][b] = 8'd0;
        index_count[x][b] = 7'd0;
      end
    end
    for (int b = 0; b < 8; b++) begin
      bank_fill[b] = 8'd0;
      for (int a = 0; a < 256; a++) begin
        bank_record[b][a] = 32'hFFFF_FFFF;
        bank_lane[b][a] = 2'd0;
        bank_bx[b][a] = 12'hFFF;
      end
    end
  endtask

  function automatic logic [31:0] make_record(input int bank, input int group, input int tot);
    logic [15:0] region;
    region = 16'($urandom_range(16'hFFFF));
    region[2:0] = 3'(bank);
    region[15:11] = 5'(group);
    return {16'(tot), region};
  endfunction

  // Write one crossing: counts[b] records into bank b, random groups
  task automatic store_crossing(input logic [11:0] bx, input int counts [8],
                                input logic [3:0] error, input logic [3:0] absent);
    index_valid[bx] = 1'b1;
    index_error[bx] = error;
    index_absent[bx] = absent;
    for (int b = 0; b < 8; b++) begin
      index_start[bx][b] = bank_fill[b];
      index_count[bx][b] = 7'(counts[b] > 127 ? 127 : counts[b]);
      for (int k = 0; k < counts[b]; k++) begin
        bank_record[b][bank_fill[b]] = make_record(b, $urandom_range(31), $urandom_range(16'hFFFF));
        bank_lane[b][bank_fill[b]] = 2'($urandom_range(3));
        bank_bx[b][bank_fill[b]] = bx;
        bank_fill[b] = bank_fill[b] + 8'd1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Expected frames
  // ------------------------------------------------------------------
  typedef struct {
    logic [11:0] bx;
    logic [31:0] mask;
    logic [7:0]  number;
    int          sample_edge;
    int          latency_check;
  } trigger_t;

  trigger_t sent [$];
  trigger_t accepted [$];
  int       refused_total = 0;
  int       refused_reported = 0;
  int       accepted_total = 0;
  logic [7:0] next_number = 8'd0;
  int       latency_check = 0;

  // stat pulses come one cycle after the decision, in trigger order
  always @(posedge clk) begin
    if (!rst && (stat_trigger || stat_refused)) begin
      trigger_t t;
      if (sent.size() == 0) begin
        fail("stat pulse without a trigger");
      end else begin
        t = sent.pop_front();
        if (stat_trigger) begin
          // with triggers on every edge, a slot freed by an end block on
          // ro_block from edge e takes the trigger sampled at edge e + 1
          if (check_free_edge > 1) begin
            check_free_edge--;
          end else if (check_free_edge == 1) begin
            if (t.sample_edge != last_end_edge + 1) begin
              fail($sformatf("trigger sampled at %0d accepted, last end block at %0d", t.sample_edge, last_end_edge));
            end
            free_edge_checks++;
          end
          t.number = next_number;
          next_number++;
          accepted.push_back(t);
          accepted_total++;
        end else begin
          refused_total++;
        end
      end
    end
  end

  task automatic send_trigger(input logic [11:0] bx, input logic [31:0] mask);
    trigger_t t;
    t.bx = bx;
    t.mask = mask;
    t.number = 8'd0;
    t.latency_check = latency_check;
    @(negedge clk);
    trg_valid = 1'b1;
    trg_bx = bx;
    trg_mask = mask;
    t.sample_edge = cycle + 1;
    sent.push_back(t);
    @(negedge clk);
    trg_valid = 1'b0;
  endtask

  // trg_valid held high for n edges
  task automatic send_burst(input int n, input logic [11:0] bx);
    trigger_t t;
    t.bx = bx;
    t.mask = 32'hFFFF_FFFF;
    t.number = 8'd0;
    t.latency_check = 0;
    @(negedge clk);
    trg_valid = 1'b1;
    trg_bx = bx;
    trg_mask = t.mask;
    for (int k = 0; k < n; k++) begin
      t.sample_edge = cycle + 1;
      sent.push_back(t);
      @(negedge clk);
    end
    trg_valid = 1'b0;
  endtask

  // triggers on consecutive edges, latency checked on the first
  task automatic send_row(input logic [11:0] bx [4], input logic [31:0] mask [4]);
    trigger_t t;
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      t.bx = bx[k];
      t.mask = mask[k];
      t.number = 8'd0;
      t.latency_check = (k == 0);
      t.sample_edge = cycle + 1;
      trg_valid = 1'b1;
      trg_bx = bx[k];
      trg_mask = mask[k];
      sent.push_back(t);
      @(negedge clk);
    end
    trg_valid = 1'b0;
  endtask

  // Expected content of a frame, from the store and readable state now
  logic [11:0] model_readable;
  logic        model_readable_any;

  function automatic logic [7:0] expected_status(input trigger_t t);
    logic [11:0] age;
    logic [11:0] closed_age;
    logic        saturated;
    if (!model_readable_any) begin
      fail("frame sent with nothing readable");
    end
    age = model_readable - t.bx;
    if (age >= 128 && age <= 2048) begin
      return 8'd1;
    end
    if (age > 2048) begin
      fail("frame for a request that should wait");
    end
    closed_age = newest_closed - t.bx;
    if (closed_age >= 128) begin
      return 8'd1;
    end
    if (!index_valid[t.bx]) begin
      return 8'd2;
    end
    saturated = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (index_count[t.bx][b] == 7'd127) begin
        saturated = 1'b1;
      end
    end
    return {5'd0, saturated, 2'd0};
  endfunction

  // ------------------------------------------------------------------
  // Readout receiver
  // ------------------------------------------------------------------
  logic [57:0] history = 58'd0;
  logic        in_frame = 1'b0;
  logic [31:0] rx_crc;
  logic [63:0] rx_header;
  int          rx_records [logic [33:0]];
  int          rx_record_total;
  int          frames_done = 0;
  int          frames_before_reseed;
  int          idle_blocks = 0;
  int          header_edge;
  int          first_data_edge;
  int          status_seen [8];
  int          worst_header_latency = 0;
  int          worst_data_latency = 0;
  int          last_valid_cycle = -1;
  int          last_end_edge = -100;
  int          check_free_edge = 0;
  int          free_edge_checks = 0;
  int          first_valid_edge = -1;
  trigger_t    current;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int k = 0; k < 8; k++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_payload(input logic [31:0] crc, input logic [63:0] payload);
    for (int k = 0; k < 8; k++) begin
      crc = crc_byte(crc, payload[8*k +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [63:0] descramble(input logic [63:0] scrambled);
    logic [121:0] stream;
    logic [63:0] plain;
    stream = {scrambled, history};
    for (int i = 0; i < 64; i++) begin
      plain[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
    end
    return plain;
  endfunction

  task automatic finish_frame(input logic [63:0] end_payload);
    int expected [logic [33:0]];
    int expected_total;
    int overwritten;
    logic [7:0] status;
    logic [11:0] bx;
    bx = current.bx;
    expected_total = 0;
    overwritten = 0;
    status = expected_status(current);
    if (rx_header[35:28] != status) begin
      fail($sformatf("frame %0d bx %0d: status %0h, expected %0h", current.number, bx, rx_header[35:28], status));
    end
    status_seen[status[2:0]]++;
    if (status[1:0] == 2'd0) begin
      if (rx_header[39:36] != index_error[bx] || rx_header[43:40] != index_absent[bx]) begin
        fail("lane flags differ");
      end
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < index_count[bx][b]; k++) begin
          logic [7:0] address;
          address = index_start[bx][b] + 8'(k);
          if (bank_bx[b][address] != bx) begin
            overwritten++;
          end else if (current.mask[bank_record[b][address][15:11]]) begin
            expected[{bank_lane[b][address], bank_record[b][address]}]++;
            expected_total++;
          end
        end
      end
    end else if (rx_header[43:36] != 8'd0) begin
      fail("lane flags set in an empty frame");
    end
    if (end_payload[39:8] != ~rx_crc) begin
      fail($sformatf("frame %0d: CRC %08h, expected %08h", current.number, end_payload[39:8], ~rx_crc));
    end
    if (end_payload[51:40] != 12'(rx_record_total) || rx_record_total != expected_total) begin
      fail($sformatf("frame %0d: %0d records sent, end says %0d, expected %0d",
                     current.number, rx_record_total, end_payload[51:40], expected_total));
    end
    if (end_payload[63:52] != 12'(overwritten)) begin
      fail($sformatf("frame %0d: overwritten %0d, expected %0d", current.number, end_payload[63:52], overwritten));
    end
    foreach (expected[key]) begin
      if (!rx_records.exists(key) || rx_records[key] != expected[key]) begin
        fail($sformatf("frame %0d: record %09h missing", current.number, key));
      end
    end
    foreach (rx_records[key]) begin
      if (!expected.exists(key)) begin
        fail($sformatf("frame %0d: record %09h not expected", current.number, key));
      end
    end
    if (current.latency_check != 0) begin
      if (header_edge - current.sample_edge > worst_header_latency) begin
        worst_header_latency = header_edge - current.sample_edge;
      end
      if (expected_total > 0 && first_data_edge - current.sample_edge > worst_data_latency) begin
        worst_data_latency = first_data_edge - current.sample_edge;
      end
    end
    frames_done++;
  endtask

  // ro_block registered at edge e is seen at the next posedge
  always @(posedge clk) begin
    if (!rst) begin
      if (ro_valid) begin
        logic [63:0] plain;
        if (last_valid_cycle >= 0 && cycle - last_valid_cycle != 2) begin
          fail("ro_valid not in every second cycle");
        end
        if (last_valid_cycle < 0) begin
          first_valid_edge = cycle;
        end
        last_valid_cycle = cycle;
        plain = descramble(ro_block[65:2]);
        history = ro_block[65:8];
        if (ro_block[1:0] == 2'b10) begin
          if (!in_frame) begin
            fail("data block outside a frame");
          end else begin
            if (plain[63:34] != 30'd0) begin
              fail("data block upper bits set");
            end
            if (rx_record_total == 0) begin
              first_data_edge = cycle;
            end
            rx_records[plain[33:0]]++;
            rx_record_total++;
            rx_crc = crc_payload(rx_crc, plain);
          end
        end else if (ro_block[1:0] == 2'b01) begin
          case (plain[7:0])
            8'h78: begin
              if (plain[63:8] != 56'd0) begin
                fail("idle block not clean");
              end
              idle_blocks++;
            end
            8'h1E: begin
              if (in_frame) begin
                fail("header inside a frame");
              end
              if (accepted.size() == 0) begin
                fail("header without an accepted trigger");
              end else begin
                current = accepted.pop_front();
                if (plain[19:8] != current.bx || plain[27:20] != current.number) begin
                  fail($sformatf("header bx %0d number %0d, expected bx %0d number %0d",
                                 plain[19:8], plain[27:20], current.bx, current.number));
                end
              end
              if (plain[63:52] != 12'd0) begin
                fail("header upper bits set");
              end
              refused_reported += int'(plain[51:44]);
              in_frame = 1'b1;
              rx_header = plain;
              rx_records.delete();
              rx_record_total = 0;
              header_edge = cycle;
              rx_crc = crc_payload(32'hFFFFFFFF, plain);
            end
            8'hE1: begin
              last_end_edge = cycle;
              if (!in_frame) begin
                fail("end block outside a frame");
              end else begin
                finish_frame(plain);
              end
              in_frame = 1'b0;
            end
            default: fail($sformatf("unknown control type %02h", plain[7:0]));
          endcase
        end else begin
          fail("invalid sync header");
        end
      end
    end
  end

  // bank 3 reads of the shared bank case, by trigger order
  // The port loads a read in a cycle in which it is free or granted, from the
  // slot wants of that cycle. The read must belong to the oldest trigger that
  // wants the bank, and its tag shows on bank_rd_tag in the next cycle.
  logic       shared_watch = 1'b0;
  logic [1:0] shared_first_slot;
  int         shared_reads [4];
  int         shared_first_grant [4];
  int         shared_last_grant [4];
  int         shared_expected = -1;
  int         shared_contended = 0;
  int         shared_wrong = 0;
  string      shared_name [4] = '{"A", "B", "C", "D"};

  always @(posedge clk) begin
    if (!rst && shared_watch) begin
      int k;
      int wanting;
      k = int'(2'(bank_rd_tag[7:6] - shared_first_slot));

      if (bank_rd_req[3] && bank_rd_gnt[3]) begin
        if (shared_reads[k] == 0) begin
          shared_first_grant[k] = cycle;
        end
        shared_last_grant[k] = cycle;
        shared_reads[k]++;
      end

      if (shared_expected >= 0 && (!bank_rd_req[3] || k != shared_expected)) begin
        shared_wrong++;
        if (shared_wrong == 1) begin
          fail($sformatf("bank 3 read loaded for trigger %s while %s, the oldest wanting the bank, waits",
                         bank_rd_req[3] ? shared_name[k] : "none", shared_name[shared_expected]));
        end
      end

      shared_expected = -1;
      wanting = 0;
      if (!bank_rd_req[3] || bank_rd_gnt[3]) begin
        for (int t = 3; t >= 0; t--) begin
          if (dut.g_port[3].want[2'(shared_first_slot + 2'(t))]) begin
            shared_expected = t;
            wanting++;
          end
        end
      end
      if (wanting > 1) begin
        shared_contended++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  task automatic set_readable(input logic any, input logic [11:0] bx);
    readable_any = any;
    readable_bx = bx;
    model_readable_any = any;
    model_readable = bx;
    newest_closed = bx;
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while ((accepted.size() != 0 || sent.size() != 0 || in_frame) && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (n >= limit) begin
      fail("frames did not complete");
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_stat(input int accepted_before, input int refused_before,
                             input int accepted_more, input int refused_more);
    if (accepted_total != accepted_before + accepted_more || refused_total != refused_before + refused_more) begin
      fail($sformatf("accepted %0d refused %0d, expected %0d and %0d", accepted_total - accepted_before,
                     refused_total - refused_before, accepted_more, refused_more));
    end
  endtask

  int counts [8];
  int a0;
  int r0;
  int shared_count [4];
  logic [11:0] shared_bx [4];
  logic [31:0] shared_mask [4];
  logic [31:0] crc_check;

  initial begin
    trg_valid = 1'b0;
    trg_bx = '0;
    trg_mask = '0;
    readable_any = 1'b0;
    readable_bx = '0;
    model_readable_any = 1'b0;
    model_readable = '0;
    newest_closed = '0;
    for (int b = 0; b < 8; b++) begin
      bank_grants[b] = 0;
    end
    clear_store();

    // testbench CRC against the zlib check value of "123456789"
    crc_check = 32'hFFFFFFFF;
    for (int k = 0; k < 9; k++) begin
      crc_check = crc_byte(crc_check, 8'h31 + 8'(k));
    end
    if (~crc_check != 32'hCBF43926) begin
      fail("testbench CRC is not zlib's");
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    if (idle_blocks < 5) begin
      fail("no idle blocks after reset");
    end

    // crossings 90..100 stored, 100 readable
    for (int x = 90; x <= 100; x++) begin
      for (int b = 0; b < 8; b++) begin
        counts[b] = $urandom_range(6);
      end
      store_crossing(12'(x), counts, 4'(x), 4'(x >> 4));
    end
    set_readable(1'b1, 12'd100);
    @(negedge clk);

    // normal request, first read matches, latency checked
    $display("test: normal request and latency");
    latency_check = 1;
    for (int p = 0; p < 2; p++) begin
      counts = '{3, 0, 2, 5, 1, 0, 4, 2};
      store_crossing(12'd101 + 12'(p), counts, 4'b0101, 4'b0010);
      bank_record[0][index_start[101 + p][0]][15:11] = 5'd7;
      bank_record[2][index_start[101 + p][2]][15:11] = 5'd7;
      set_readable(1'b1, 12'd101 + 12'(p));
      @(negedge clk);
      if (p == 1) begin
        @(negedge clk);
      end
      send_trigger(12'd101 + 12'(p), 32'h0000_0080 | 32'($urandom));
      wait_idle(200);
    end
    for (int p = 0; p < 4; p++) begin
      set_readable(1'b1, 12'd102);
      send_trigger(12'd95 + 12'(p), 32'hFFFF_FFFF);
      wait_idle(200);
    end
    latency_check = 0;
    $display("  worst header latency %0d, worst first data latency %0d", worst_header_latency, worst_data_latency);
    if (worst_header_latency > 14 || worst_data_latency > 14) begin
      fail("latency above 14 cycles");
    end

    // expired by age at the slot
    $display("test: expired");
    set_readable(1'b1, 12'd300);
    for (int x = 290; x <= 300; x++) begin
      store_crossing(12'(x), counts, 4'd0, 4'd0);
    end
    send_trigger(12'd100, 32'hFFFF_FFFF);
    // R - B = 2048 is expired, 2049 waits (not sent here)
    send_trigger(12'd300 - 12'd2048, 32'hFFFF_FFFF);
    wait_idle(200);

    // expired at the index read: R - B = 127 but C - B = 128
    readable_any = 1'b1;
    readable_bx = 12'd300;
    model_readable = 12'd300;
    newest_closed = 12'd301;
    send_trigger(12'd173, 32'hFFFF_FFFF);
    wait_idle(200);
    newest_closed = 12'd300;

    // not recorded
    $display("test: not recorded");
    index_valid[12'd296] = 1'b0;
    send_trigger(12'd296, 32'hFFFF_FFFF);
    wait_idle(200);

    // waiting request, served once readable
    $display("test: wait then readable");
    send_trigger(12'd302, 32'hFFFF_FFFF);
    repeat (30) @(negedge clk);
    if (frames_done != 0 && in_frame) begin
      fail("frame started for a waiting request");
    end
    store_crossing(12'd301, counts, 4'd0, 4'd0);
    store_crossing(12'd302, counts, 4'd0, 4'd0);
    set_readable(1'b1, 12'd302);
    wait_idle(200);

    // four busy slots, a fifth refused, frames in trigger order
    $display("test: four slots busy, fifth refused");
    a0 = accepted_total;
    r0 = refused_total;
    for (int k = 0; k < 5; k++) begin
      send_trigger(12'd303 + 12'(k % 2), 32'hFFFF_FFFF);
    end
    repeat (10) @(negedge clk);
    expect_stat(a0, r0, 4, 1);
    store_crossing(12'd303, counts, 4'd0, 4'd0);
    store_crossing(12'd304, counts, 4'd0, 4'd0);
    set_readable(1'b1, 12'd304);
    wait_idle(400);
    if (refused_reported != refused_total) begin
      fail($sformatf("headers report %0d refused, %0d refused", refused_reported, refused_total));
    end

    // Waiting requests wait through a re-seed. Here the first close after it skips 310.
    $display("test: waiting through a re-seed");
    frames_before_reseed = frames_done;
    send_trigger(12'd310, 32'hFFFF_FFFF);
    send_trigger(12'd311, 32'hFFFF_FFFF);
    repeat (30) @(negedge clk);
    if (frames_done != frames_before_reseed) begin
      fail("frame sent for a request that waits through a re-seed");
    end
    index_valid[12'd310] = 1'b0;
    store_crossing(12'd311, counts, 4'd0, 4'd0);
    set_readable(1'b1, 12'd311);
    wait_idle(200);

    // saturated banks and overwritten entries
    $display("test: saturation and overwritten entries");
    counts = '{130, 10, 0, 0, 0, 0, 0, 3};
    store_crossing(12'd320, counts, 4'b1000, 4'b0001);
    for (int k = 0; k < 5; k++) begin
      bank_bx[1][index_start[320][1] + 8'(k)] = 12'd999;
    end
    set_readable(1'b1, 12'd320);
    send_trigger(12'd320, 32'hFFFF_FFFF);
    send_trigger(12'd320, 32'h0000_FFFF);
    wait_idle(2000);

    // a freed slot takes the trigger sampled one edge after the end block
    $display("test: slot free timing with triggers on every edge");
    set_readable(1'b1, 12'd420);
    check_free_edge = 5;
    send_burst(120, 12'd100);
    check_free_edge = 0;
    wait_idle(400);
    $display("  %0d accepted triggers checked against the end block edge", free_edge_checks);
    if (free_edge_checks < 10) begin
      fail("too few slot free checks");
    end

    // core reset in mid-traffic, then a trigger on the first edge out of reset
    $display("test: reset in mid-traffic");
    for (int k = 0; k < 4; k++) begin
      send_trigger(12'd330 + 12'(k), 32'hFFFF_FFFF);
    end
    repeat (9) @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    sent.delete();
    accepted.delete();
    in_frame = 1'b0;
    history = 58'd0;
    next_number = 8'd0;
    last_valid_cycle = -1;
    first_valid_edge = -1;
    refused_reported = 0;
    refused_total = 0;
    accepted_total = frames_done;
    a0 = cycle;
    rst = 1'b0;
    send_trigger(12'd340, 32'hFFFF_FFFF);
    wait_idle(400);
    if (first_valid_edge != a0 + 1) begin
      fail($sformatf("first ro_valid at edge %0d after reset, expected %0d", first_valid_edge - a0, 1));
    end

    // a dense frame behind a sparse one fills its queue quarter
    $display("test: full queue quarter");
    counts = '{127, 127, 127, 127, 127, 127, 127, 127};
    store_crossing(12'd421, counts, 4'd0, 4'd0);
    counts = '{30, 30, 30, 30, 30, 30, 30, 30};
    store_crossing(12'd422, counts, 4'd0, 4'd0);
    set_readable(1'b1, 12'd422);
    send_trigger(12'd421, 32'h0000_0001);
    send_trigger(12'd422, 32'hFFFF_FFFF);
    wait_idle(4000);
    if (quarter_full_cycles == 0) begin
      fail("no quarter filled up");
    end

    // four slots reading bank 3
    // Only A's first entry matches its mask. A's other reads then return
    // without a record, so A wants the bank in nearly every cycle of its walk
    // while B, C and D want it too. Every read is granted at once, as if no
    // write were waiting, which keeps A's bound at 14 cycles.
    $display("test: oldest slot reads a shared bank first");
    a0 = accepted_total;
    r0 = refused_total;
    shared_count = '{24, $urandom_range(40, 60), $urandom_range(40, 60), $urandom_range(40, 60)};
    for (int k = 0; k < 4; k++) begin
      shared_bx[k] = 12'd423 + 12'(k);
      shared_mask[k] = 32'hFFFF_FFFF;
      counts = '{0, 0, 0, shared_count[k], 0, 0, 0, 0};
      store_crossing(shared_bx[k], counts, 4'd0, 4'd0);
    end
    shared_mask[0] = 32'h0000_0080;
    for (int k = 0; k < shared_count[0]; k++) begin
      logic [7:0] address;
      address = index_start[shared_bx[0]][3] + 8'(k);
      if (k == 0) begin
        bank_record[3][address][15:11] = 5'd7;
      end else if (bank_record[3][address][15:11] == 5'd7) begin
        bank_record[3][address][15:11] = 5'd8;
      end
    end
    set_readable(1'b1, shared_bx[3]);

    shared_first_slot = next_number[1:0];
    for (int k = 0; k < 4; k++) begin
      shared_reads[k] = 0;
      shared_first_grant[k] = -1;
      shared_last_grant[k] = -1;
    end
    worst_header_latency = 0;
    worst_data_latency = 0;
    shared_watch = 1'b1;
    send_row(shared_bx, shared_mask);
    wait_idle(1000);
    shared_watch = 1'b0;
    expect_stat(a0, r0, 4, 0);

    $display("  bank 3 reads A %0d-%0d, B %0d-%0d, C %0d-%0d, D %0d-%0d",
             shared_first_grant[0], shared_last_grant[0], shared_first_grant[1], shared_last_grant[1],
             shared_first_grant[2], shared_last_grant[2], shared_first_grant[3], shared_last_grant[3]);
    $display("  A header latency %0d, first data latency %0d", worst_header_latency, worst_data_latency);
    for (int k = 0; k < 4; k++) begin
      if (shared_reads[k] != shared_count[k]) begin
        fail($sformatf("trigger %s: %0d bank 3 reads, expected %0d", shared_name[k], shared_reads[k],
                       shared_count[k]));
      end
    end
    for (int k = 1; k < 4; k++) begin
      if (shared_first_grant[k] <= shared_first_grant[k - 1]) begin
        fail($sformatf("first bank 3 read of trigger %s at cycle %0d, not after %s at cycle %0d",
                       shared_name[k], shared_first_grant[k], shared_name[k - 1], shared_first_grant[k - 1]));
      end
    end
    $display("  %0d bank 3 reads loaded with two or more slots waiting", shared_contended);
    if (shared_contended < 20) begin
      fail("too few contended bank 3 reads");
    end
    if (shared_wrong > 0) begin
      fail($sformatf("%0d bank 3 reads loaded for a younger trigger", shared_wrong));
    end
    if (worst_data_latency == 0 || worst_header_latency > 14 || worst_data_latency > 14) begin
      fail($sformatf("trigger A: header after %0d cycles, first data after %0d, limit 14",
                     worst_header_latency, worst_data_latency));
    end

    // random traffic with store contention
    $display("test: random traffic with contention");
    grant_percent = 60;
    for (int x = 321; x <= 420; x++) begin
      for (int b = 0; b < 8; b++) begin
        counts[b] = $urandom_range(99) < 10 ? $urandom_range(40) : $urandom_range(8);
      end
      store_crossing(12'(x), counts, 4'($urandom), 4'($urandom));
      if ($urandom_range(9) == 0) begin
        index_valid[x] = 1'b0;
      end
    end
    set_readable(1'b1, 12'd420);
    for (int k = 0; k < 20000; k++) begin
      if ($urandom_range(k < 400 ? 3 : 60) == 0) begin
        send_trigger(12'(280 + $urandom_range(140)), $urandom);
      end else begin
        @(negedge clk);
      end
    end
    wait_idle(40000);
    grant_percent = 100;
    if (refused_reported != refused_total) begin
      fail($sformatf("headers report %0d refused, %0d refused", refused_reported, refused_total));
    end

    $display("frames %0d, accepted %0d, refused %0d, idle blocks %0d", frames_done, accepted_total,
             refused_total, idle_blocks);
    $display("status counts: normal %0d, expired %0d, not recorded %0d, saturated %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[4]);
    $display("cycles with a full quarter %0d, records held by a full quarter %0d, reads waiting for a grant %0d",
             quarter_full_cycles, buffer_full_cycles, contention_cycles);
    if (frames_done != accepted_total) begin
      fail("frames missing");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
