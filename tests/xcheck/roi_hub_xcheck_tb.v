// Four-state reset check of the hub netlist
`timescale 1ns / 1ps

module roi_hub_xcheck_tb;

  localparam RESET_NS = 200;
  localparam SETTLE_NS = 40;
  localparam CHECK_CYCLES = 1000;
  localparam MISS_PRINTS = 20;
  localparam [63:0] IDLE = 64'h78;

  // Clocks
  // The lane clocks get their own phases because they are asynchronous in
  // the system, and no lane edge meets a core edge.
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [3:0] lane_clk = 4'b0000;

  always #0.499 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    #0.11;
    forever #0.998 lane_clk[0] = ~lane_clk[0];
  end

  initial begin
    #0.37;
    forever #0.998 lane_clk[1] = ~lane_clk[1];
  end

  initial begin
    #0.61;
    forever #0.998 lane_clk[2] = ~lane_clk[2];
  end

  initial begin
    #0.89;
    forever #0.998 lane_clk[3] = ~lane_clk[3];
  end

  // Inputs
  reg         core_rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg  [3:0]  lane_rst_n = 4'b0000;
  reg  [65:0] lane_block [0:3];
  reg  [57:0] scrambler [0:3];
  reg  [63:0] scrambled;
  integer     bit_index;
  integer     lane;

  wire        ro_valid;
  wire [65:0] ro_block;
  wire        ring_out_data;
  wire        ring_out_frame;
  wire [12:0] scan_out;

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
    .trg_valid     (1'b0),
    .trg_bx        (12'd0),
    .trg_mask      (32'd0),
    .ro_valid      (ro_valid),
    .ro_block      (ro_block),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (1'b0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out)
  );

  // Scrambled idle blocks
  task send_idle;
    input integer lane_index;
    begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        scrambled[bit_index] = IDLE[bit_index] ^ scrambler[lane_index][38] ^ scrambler[lane_index][57];
        scrambler[lane_index] = {scrambler[lane_index][56:0], scrambled[bit_index]};
      end
      lane_block[lane_index] <= {scrambled, 2'b01};
    end
  endtask

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_block[lane] = 66'd0;
      scrambler[lane] = 58'd0;
    end
  end

  always @(negedge lane_clk[0]) send_idle(0);
  always @(negedge lane_clk[1]) send_idle(1);
  always @(negedge lane_clk[2]) send_idle(2);
  always @(negedge lane_clk[3]) send_idle(3);

  // Resets
  reg checking = 1'b0;
  integer cycles = 0;
  integer misses = 0;

  initial begin
    #RESET_NS;
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    ring_rst_n = 1'b1;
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
      check(ro_valid, "ro_valid");
      check(ring_out_frame, "ring_out_frame");
      check(ring_out_data, "ring_out_data");
      if (ro_valid !== 1'b0) begin
        check(ro_block[1:0], "ro_block[1:0]");
      end
      cycles = cycles + 1;
      if (cycles == CHECK_CYCLES) begin
        if (misses == 0) begin
          $display("XCHECK PASS roi_hub: no unknown control output in %0d core cycles", cycles);
        end else begin
          $display("XCHECK FAIL roi_hub: %0d unknown samples in %0d core cycles", misses, cycles);
        end
        $finish;
      end
    end
  end

endmodule
