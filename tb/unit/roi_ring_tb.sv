// Unit testbench of the ring node and register file with their domain copies
`timescale 1ps/1ps

module roi_ring_tb;

  localparam int HISTORY = 32768;
  localparam int LATENCY = 58;

  localparam logic [2:0] DONE = 3'b001;
  localparam logic [2:0] REFUSED = 3'b010;
  localparam logic [2:0] NO_REGISTER = 3'b011;
  localparam logic [2:0] READ_ONLY = 3'b100;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #5000 ring_clk = ~ring_clk;
  always #499 core_clk = ~core_clk;
  always #998 lane_clk = ~lane_clk;

  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_frame = 1'b0;
  logic ring_out_data;
  logic ring_out_frame;

  // Ring domain, built as in the hub
  logic         ring_rst_sync;
  logic         ring_rst;
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_data;
  logic [2:0]   reply_status;
  logic [31:0]  reply_data;
  logic [11:0]  core_ctrl_held;
  logic         core_ctrl_toggle;
  logic [228:0] core_sts_held;
  logic         core_sts_toggle;
  logic         core_sts_ack;
  logic [51:0]  lane_cfg;
  logic [3:0]   lane_cfg_toggle;
  logic [3:0]   lane_rst_level = 4'b1111;
  logic [127:0] lane_sts_held;
  logic [3:0]   lane_sts_toggle;
  logic [3:0]   lane_sts_ack;
  logic         core_rst_level;

  roi_reset_sync #(.STAGES(3)) u_ring_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_sync;
  end

  roi_ring_node u_node (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .in_data       (ring_in_data),
    .in_frame      (ring_in_frame),
    .out_data      (ring_out_data),
    .out_frame     (ring_out_frame),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .reply_status  (reply_status),
    .reply_data    (reply_data)
  );

  roi_ring_registers u_registers (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .scan_en         (1'b0),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .reply_status    (reply_status),
    .reply_data      (reply_data),
    .core_ctrl       (core_ctrl_held),
    .core_ctrl_toggle(core_ctrl_toggle),
    .core_rst_level  (core_rst_level),
    .core_sts_held   (core_sts_held),
    .core_sts_toggle (core_sts_toggle),
    .core_sts_ack    (core_sts_ack),
    .lane_cfg        (lane_cfg),
    .lane_cfg_toggle (lane_cfg_toggle),
    .lane_rst_level  (lane_rst_level),
    .lane_sts_held   (lane_sts_held),
    .lane_sts_toggle (lane_sts_toggle),
    .lane_sts_ack    (lane_sts_ack)
  );

  // Core domain
  logic         rst_store;
  logic         rst_readout;
  logic         rst_local;
  logic [3:0]   rst_lane;
  logic [11:0]  core_ctrl;
  logic [228:0] core_snapshot;
  logic [3:0]   stat_records = '0;
  logic         stat_trigger = 1'b0;
  logic         stat_refused = 1'b0;
  logic [3:0]   stat_seq_error = '0;
  logic [3:0]   stat_drop = '0;
  logic [3:0]   stat_discard = '0;
  logic [2:0]   stat_lost = '0;

  roi_core_reset u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_store  (rst_store),
    .rst_readout(rst_readout),
    .rst_local  (rst_local),
    .rst_lane   (rst_lane),
    .rst_level  (core_rst_level)
  );

  roi_config_rx #(.WIDTH(12), .RESET_VALUE(12'h04F)) u_core_ctrl (
    .clk      (core_clk),
    .rst      (rst_local),
    .held_data(core_ctrl_held),
    .toggle   (core_ctrl_toggle),
    .ring_rst (ring_rst),
    .value    (core_ctrl)
  );

  roi_statistics u_statistics (
    .clk            (core_clk),
    .rst            (rst_local),
    .scan_en        (1'b0),
    .stat_records   (stat_records),
    .stat_trigger   (stat_trigger),
    .stat_refused   (stat_refused),
    .stat_seq_error (stat_seq_error),
    .stat_drop      (stat_drop),
    .stat_discard   (stat_discard),
    .stat_lost      (stat_lost),
    .sts_taking_part(4'b1011),
    .sts_dropped    (4'b0100),
    .sts_closed_bx  (12'hABC),
    .sts_closed_any (1'b1),
    .snapshot       (core_snapshot)
  );

  roi_gated_status_tx #(.WIDTH(229)) u_core_sts (
    .clk     (core_clk),
    .rst     (rst_local),
    .scan_en (1'b0),
    .snapshot(core_snapshot),
    .ack     (core_sts_ack),
    .held    (core_sts_held),
    .toggle  (core_sts_toggle)
  );

  // Lane domains
  logic [51:0] lane_copy;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    roi_config_rx #(.WIDTH(13), .RESET_VALUE(13'h1040)) u_lane_cfg (
      .clk      (lane_clk),
      .rst      (lane_rst_level[lane]),
      .held_data(lane_cfg[13*lane+:13]),
      .toggle   (lane_cfg_toggle[lane]),
      .ring_rst (ring_rst),
      .value    (lane_copy[13*lane+:13])
    );

    roi_status_tx #(.WIDTH(32)) u_lane_sts (
      .clk     (lane_clk),
      .rst     (lane_rst_level[lane]),
      .snapshot(32'hC0DE_0000 + 32'(lane)),
      .ack     (lane_sts_ack[lane]),
      .held    (lane_sts_held[32*lane+:32]),
      .toggle  (lane_sts_toggle[lane])
    );
  end

  // Stream history and expected output
  int   cycle = 0;
  int   errors = 0;
  int   checked = 0;
  logic in_data_hist [HISTORY];
  logic in_frame_hist [HISTORY];
  logic rst_hist [HISTORY];
  logic expect_set [HISTORY];
  logic expect_data [HISTORY];

  initial begin
    for (int t = 0; t < HISTORY; t++) begin
      expect_set[t] = 1'b0;
      rst_hist[t] = 1'b1;
    end
  end

  // Compare the output with the input exactly LATENCY cycles earlier
  always @(posedge ring_clk) begin
    int   t;
    logic flushed;
    logic want_data;
    logic want_frame;
    cycle = cycle + 1;
    in_data_hist[cycle] = ring_in_data;
    in_frame_hist[cycle] = ring_in_frame;
    rst_hist[cycle] = ring_rst;
    t = cycle - LATENCY;
    if (t > 0) begin
      flushed = 1'b0;
      for (int k = t; k < cycle; k++) begin
        flushed = flushed | rst_hist[k];
      end
      want_data = flushed ? 1'b0 : (expect_set[t] ? expect_data[t] : in_data_hist[t]);
      want_frame = flushed ? 1'b0 : in_frame_hist[t];
      checked = checked + 1;
      if (ring_out_data !== want_data || ring_out_frame !== want_frame) begin
        errors = errors + 1;
        if (errors < 20) begin
          $display("ERROR cycle %0d: out data %b frame %b, expected %b %b (input cycle %0d)",
                   cycle, ring_out_data, ring_out_frame, want_data, want_frame, t);
        end
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_data = 1'b0;
      ring_in_frame = 1'b0;
    end
  endtask

  // Sends one frame and records the frame expected at the output
  task automatic send_frame(input logic [3:0] hop, input logic write, input logic [7:0] address,
                            input logic [31:0] data, input logic [7:0] reserved,
                            input logic [2:0] want_status, input logic [31:0] want_data);
    logic [55:0] frame;
    logic [55:0] expected;
    frame = {hop, write, address, data, 3'b000, reserved};
    expected = frame;
    expected[55:52] = hop - 4'd1;
    if (hop == 4'd0) begin
      expected[10:8] = want_status;
      if (!write && want_status == DONE) begin
        expected[42:11] = want_data;
      end
    end
    for (int i = 55; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_data = frame[i];
      ring_in_frame = 1'b1;
      expect_set[cycle + 1] = 1'b1;
      expect_data[cycle + 1] = expected[i];
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        input logic [2:0] want_status, input logic [31:0] want_data);
    send_frame(4'd0, write, address, data, 8'h5A, want_status, want_data);
    idle(3);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR %s", what);
    end
  endtask

  int   first_in;
  int   first_out;
  logic seen_core_reset;

  always @(posedge ring_clk) begin
    if (ring_out_frame && first_out == 0 && first_in != 0) begin
      first_out = cycle;
    end
  end

  initial begin
    first_in = 0;
    first_out = 0;

    // Resets
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    lane_rst_level = 4'b0000;
    idle(80);
    check(core_ctrl == 12'h04F, "core copy not at reset value");
    check(lane_copy == {4{13'h1040}}, "lane copies not at reset value");

    // Latency of the first frame bit
    first_in = cycle + 1;
    access(1'b0, 8'h00, 32'h0, DONE, 32'h524F4901);
    idle(LATENCY + 4);
    check(first_out - first_in == LATENCY, $sformatf("latency %0d", first_out - first_in));

    // Hop counts: only the node receiving 0 acts
    send_frame(4'd3, 1'b1, 8'h01, 32'h0000_0123, 8'hC3, DONE, 32'h0);
    send_frame(4'd1, 1'b0, 8'h00, 32'h0, 8'h00, DONE, 32'h0);
    send_frame(4'd0, 1'b0, 8'h00, 32'hFFFF_FFFF, 8'hA5, DONE, 32'h524F4901);
    idle(5);
    access(1'b0, 8'h01, 32'h0, DONE, 32'h04F);

    // Configuration writes and read-back
    access(1'b1, 8'h01, 32'hFFFF_F3A5, DONE, 32'h0);
    access(1'b0, 8'h01, 32'h0, DONE, 32'h3A5);
    access(1'b1, 8'h04, 32'h0000_1FFF, DONE, 32'h0);
    access(1'b0, 8'h04, 32'h0, DONE, 32'h1F7F);
    access(1'b1, 8'h02, 32'h0000_0530, DONE, 32'h0);
    access(1'b0, 8'h02, 32'h0, DONE, 32'h0530);
    access(1'b0, 8'h03, 32'h0, DONE, 32'h1040);
    access(1'b0, 8'h05, 32'h0, DONE, 32'h1040);
    idle(10);
    check(core_ctrl == 12'h3A5, $sformatf("core copy %h", core_ctrl));
    check(lane_copy[38:26] == 13'h1F7F, $sformatf("lane 2 copy %h", lane_copy[38:26]));
    check(lane_copy[12:0] == 13'h0530, $sformatf("lane 0 copy %h", lane_copy[12:0]));

    // Read-only and missing registers
    access(1'b1, 8'h00, 32'h1234_5678, READ_ONLY, 32'h0);
    access(1'b1, 8'h10, 32'h1, READ_ONLY, 32'h0);
    access(1'b1, 8'h1A, 32'h1, READ_ONLY, 32'h0);
    access(1'b0, 8'h06, 32'h0, NO_REGISTER, 32'h0);
    access(1'b1, 8'h17, 32'h0, READ_ONLY, 32'h0);
    access(1'b1, 8'h1C, 32'h0, NO_REGISTER, 32'h0);
    access(1'b0, 8'hFF, 32'h0, NO_REGISTER, 32'h0);

    // Back-to-back frames and a short run
    send_frame(4'd0, 1'b0, 8'h00, 32'h0, 8'h01, DONE, 32'h524F4901);
    send_frame(4'd0, 1'b0, 8'h01, 32'h0, 8'h02, DONE, 32'h3A5);
    send_frame(4'd2, 1'b0, 8'h01, 32'h0, 8'h03, DONE, 32'h0);
    for (int i = 0; i < 40; i++) begin
      @(negedge ring_clk);
      ring_in_data = i[0] ^ i[2];
      ring_in_frame = 1'b1;
    end
    idle(5);

    // Status snapshots
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      stat_trigger = 1'b1;
      stat_records = 4'd8;
      stat_seq_error = 4'b0010;
      stat_drop = (i < 7) ? 4'b1000 : 4'b0000;
      stat_refused = (i < 3);
      stat_discard = 4'b0100;
      stat_lost = 3'd3;
    end
    @(negedge core_clk);
    stat_trigger = 1'b0;
    stat_records = 4'd0;
    stat_seq_error = '0;
    stat_drop = '0;
    stat_refused = 1'b0;
    stat_discard = '0;
    stat_lost = '0;
    idle(20);
    access(1'b0, 8'h10, 32'h0, DONE, 32'd2400);
    access(1'b0, 8'h11, 32'h0, DONE, 32'd300);
    access(1'b0, 8'h12, 32'h0, DONE, 32'd3);
    access(1'b0, 8'h13, 32'h0, DONE, 32'h0000_FF00);
    access(1'b0, 8'h14, 32'h0, DONE, 32'h0700_0000);
    access(1'b0, 8'h15, 32'h0, DONE, 32'h00FF_0000);
    access(1'b0, 8'h16, 32'h0, DONE, 32'h001A_BC4B);
    access(1'b0, 8'h17, 32'h0, DONE, 32'd900);
    access(1'b0, 8'h18, 32'h0, DONE, 32'hC0DE_0000);
    access(1'b0, 8'h1B, 32'h0, DONE, 32'hC0DE_0003);

    // Core reset: writes refused, copy reloaded from the held value after it
    @(negedge core_clk);
    core_rst_n = 1'b0;
    idle(6);
    access(1'b1, 8'h01, 32'h0000_0777, REFUSED, 32'h0);
    access(1'b0, 8'h01, 32'h0, DONE, 32'h3A5);
    access(1'b1, 8'h03, 32'h0000_0222, DONE, 32'h0);
    access(1'b0, 8'h11, 32'h0, DONE, 32'd0);
    check(core_ctrl == 12'h04F, $sformatf("core copy in reset %h", core_ctrl));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);
    check(core_ctrl == 12'h3A5, $sformatf("core copy after reset %h", core_ctrl));
    idle(2);
    access(1'b1, 8'h01, 32'h0000_0ABC, DONE, 32'h0);
    idle(4);
    check(core_ctrl == 12'hABC, $sformatf("core copy after write %h", core_ctrl));

    // A core reset far shorter than the minimum must still reach the ring
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    seen_core_reset = 1'b0;
    repeat (8) begin
      @(negedge ring_clk);
      seen_core_reset = seen_core_reset | u_registers.core_in_reset;
    end
    check(seen_core_reset, "short core reset not seen by the ring");

    // Lane reset: writes to that lane only are refused
    lane_rst_level[1] = 1'b1;
    idle(4);
    access(1'b1, 8'h03, 32'h0000_0444, REFUSED, 32'h0);
    access(1'b1, 8'h04, 32'h0000_0555, DONE, 32'h0);
    access(1'b0, 8'h03, 32'h0, DONE, 32'h0222);
    lane_rst_level[1] = 1'b0;
    idle(4);
    check(lane_copy[25:13] == 13'h0222, $sformatf("lane 1 copy after reset %h", lane_copy[25:13]));
    access(1'b1, 8'h03, 32'h0000_0444, DONE, 32'h0);

    // Ring reset in the middle of a write frame
    fork
      send_frame(4'd0, 1'b1, 8'h01, 32'h0000_0FED, 8'h00, DONE, 32'h0);
      begin
        repeat (20) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    check(core_ctrl_held == 12'h04F, $sformatf("held copy after ring reset %h", core_ctrl_held));
    idle(1);
    check(core_ctrl == 12'h04F, $sformatf("core copy after ring reset %h", core_ctrl));
    check(lane_copy == {4{13'h1040}}, "lane copies after ring reset");

    // First access right after the ring reset ends
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (ring_rst !== 1'b1 || u_ring_reset_sync.rst !== 1'b0) begin
      @(negedge ring_clk);
    end
    access(1'b1, 8'h01, 32'h0000_0246, DONE, 32'h0);
    access(1'b0, 8'h01, 32'h0, DONE, 32'h246);
    idle(LATENCY + 4);
    check(core_ctrl == 12'h246, $sformatf("core copy at end %h", core_ctrl));

    $display("ring unit test: %0d output bits compared, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
