// Four-state reset check of the lane partition netlist
`timescale 1ns / 1ps

module roi_lane_xcheck_tb;

  localparam RESET_NS = 200;
  localparam SETTLE_NS = 8;
  localparam CHECK_CYCLES = 1000;
  localparam MISS_PRINTS = 20;
  localparam [63:0] IDLE = 64'h78;

  // Clocks
  // The lane clock is offset from the core clock so that no edges meet.
  reg core_clk = 1'b0;
  reg lane_clk = 1'b0;

  always #0.499 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #0.998 lane_clk = ~lane_clk;
  end

  // Inputs
  reg         lane_rst_n = 1'b0;
  reg         core_rst_sync = 1'b1;
  reg         cfg_ring_rst = 1'b1;
  reg  [65:0] lane_block = 66'd0;
  reg  [57:0] scrambler = 58'd0;
  reg  [63:0] scrambled;
  integer     bit_index;

  wire [1:0]  dsk_valid;
  wire [3:0]  dsk_kind;
  wire [63:0] dsk_data;
  wire        dsk_live;
  wire        dsk_full;
  wire [31:0] sts_data;
  wire        sts_toggle;
  wire        sts_lane_rst;
  wire [1:0]  scan_out;

  roi_lane dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_block   (lane_block),
    .core_clk     (core_clk),
    .core_rst_sync(core_rst_sync),
    .dsk_valid    (dsk_valid),
    .dsk_kind     (dsk_kind),
    .dsk_data     (dsk_data),
    .dsk_credit   (2'b00),
    .dsk_live     (dsk_live),
    .dsk_full     (dsk_full),
    .cfg_data     ({5'd16, 1'b0, 7'd64}),
    .cfg_toggle   (1'b0),
    .cfg_ring_rst (cfg_ring_rst),
    .cfg_sts_ack  (1'b0),
    .sts_data     (sts_data),
    .sts_toggle   (sts_toggle),
    .sts_lane_rst (sts_lane_rst),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  // Scrambled idle blocks
  always @(negedge lane_clk) begin
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      scrambled[bit_index] = IDLE[bit_index] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], scrambled[bit_index]};
    end
    lane_block <= {scrambled, 2'b01};
  end

  // Resets
  reg checking = 1'b0;
  integer cycles = 0;
  integer misses = 0;

  initial begin
    #RESET_NS;
    lane_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_sync = 1'b0;
    #3.7;
    cfg_ring_rst = 1'b0;
    #SETTLE_NS;
    @(negedge core_clk);
    checking = 1'b1;
  end

  // Unknown output check
  task check;
    input [63:0] value;
    input [8*16:1] name;
    begin
      if (^value === 1'bx) begin
        misses = misses + 1;
        if (misses <= MISS_PRINTS) begin
          $display("XCHECK MISS %0.3f ns %0s = %0b", $realtime, name, value);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check(dsk_valid, "dsk_valid");
      check(dsk_live, "dsk_live");
      check(dsk_full, "dsk_full");
      check(sts_toggle, "sts_toggle");
      check(sts_lane_rst, "sts_lane_rst");
      if (dsk_valid[0] !== 1'b0) begin
        check(dsk_kind[1:0], "dsk_kind[1:0]");
      end
      if (dsk_valid[1] !== 1'b0) begin
        check(dsk_kind[3:2], "dsk_kind[3:2]");
      end
      cycles = cycles + 1;
      if (cycles == CHECK_CYCLES) begin
        if (misses == 0) begin
          $display("XCHECK PASS roi_lane: no unknown control output in %0d core cycles", cycles);
        end else begin
          $display("XCHECK FAIL roi_lane: %0d unknown samples in %0d core cycles", misses, cycles);
        end
        $finish;
      end
    end
  end

endmodule
