// Ring register file: held configuration, status copies and access replies
//
// Configuration registers keep their held copy here and flip a toggle on each
// accepted write, which the receiving domain synchronizes. Status registers
// read the latest snapshot captured from their domain. The reply to an access
// is combinational from the frame in the node's shift register and is used
// on the edge that moves the frame on.
module roi_ring_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // access from the ring node
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  access_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   reply_status,
  output logic [31:0]  reply_data,
  // core domain
  output logic [11:0]  core_ctrl,
  output logic         core_ctrl_toggle,
  input  logic         core_rst_level,
  input  logic [228:0] core_sts_held,
  input  logic         core_sts_toggle,
  output logic         core_sts_ack,
  // lane domains, lane n at [13n+12:13n] and [32n+31:32n]
  output logic [51:0]  lane_cfg,
  output logic [3:0]   lane_cfg_toggle,
  input  logic [3:0]   lane_rst_level,
  input  logic [127:0] lane_sts_held,
  input  logic [3:0]   lane_sts_toggle,
  output logic [3:0]   lane_sts_ack
);

  localparam logic [31:0] ID_VALUE = 32'h524F4901;
  localparam logic [11:0] CORE_CTRL_RESET = {8'd4, 4'hF};
  localparam logic [12:0] LANE_CFG_RESET = {5'd16, 1'b0, 7'd64};

  localparam logic [2:0] STATUS_DONE = 3'b001;
  localparam logic [2:0] STATUS_REFUSED = 3'b010;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'b011;
  localparam logic [2:0] STATUS_READ_ONLY = 3'b100;

  logic         core_in_reset;
  logic [3:0]   lane_in_reset;
  logic [228:0] core_sts;
  logic [127:0] lane_sts;
  logic         core_ctrl_write;
  logic [3:0]   lane_cfg_write;
  logic [1:0]   cfg_lane;

  // Reset levels of the other domains
  roi_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_core_rst_sync (
    .clk(clk),
    .rst(rst),
    .d  (core_rst_level),
    .q  (core_in_reset)
  );

  roi_sync #(
    .WIDTH      (4),
    .RESET_VALUE(4'hF)
  ) u_lane_rst_sync (
    .clk(clk),
    .rst(rst),
    .d  (lane_rst_level),
    .q  (lane_in_reset)
  );

  // Status snapshots
  roi_status_rx #(
    .WIDTH(229)
  ) u_core_sts (
    .clk       (clk),
    .rst       (rst),
    .source_rst(core_in_reset),
    .scan_en   (scan_en),
    .held    (core_sts_held),
    .toggle  (core_sts_toggle),
    .ack     (core_sts_ack),
    .snapshot(core_sts)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_sts
    roi_status_rx #(
      .WIDTH(32)
    ) u_lane_sts (
      .clk       (clk),
      .rst       (rst),
      .source_rst(lane_in_reset[lane]),
      .scan_en   (scan_en),
      .held    (lane_sts_held[32*lane+:32]),
      .toggle  (lane_sts_toggle[lane]),
      .ack     (lane_sts_ack[lane]),
      .snapshot(lane_sts[32*lane+:32])
    );
  end

  // Address decode and reply
  assign cfg_lane = access_address[1:0] - 2'd2;

  always_comb begin
    reply_status = STATUS_DONE;
    reply_data = '0;
    core_ctrl_write = 1'b0;
    lane_cfg_write = '0;
    case (access_address)
      8'h00: begin
        reply_data = ID_VALUE;
        if (access_write) begin
          reply_status = STATUS_READ_ONLY;
        end
      end
      8'h01: begin
        reply_data = {20'd0, core_ctrl};
        if (access_write && core_in_reset) begin
          reply_status = STATUS_REFUSED;
        end else begin
          core_ctrl_write = access_write;
        end
      end
      8'h02, 8'h03, 8'h04, 8'h05: begin
        reply_data = {19'd0, lane_cfg[13*cfg_lane+:13]};
        if (access_write && lane_in_reset[cfg_lane]) begin
          reply_status = STATUS_REFUSED;
        end else begin
          lane_cfg_write[cfg_lane] = access_write;
        end
      end
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
        reply_data = core_sts[32*access_address[2:0]+:32];
        if (access_write) begin
          reply_status = STATUS_READ_ONLY;
        end
      end
      8'h16: begin
        reply_data = {11'd0, core_sts[212:192]};
        if (access_write) begin
          reply_status = STATUS_READ_ONLY;
        end
      end
      8'h17: begin
        reply_data = {16'd0, core_sts[228:213]};
        if (access_write) begin
          reply_status = STATUS_READ_ONLY;
        end
      end
      8'h18, 8'h19, 8'h1A, 8'h1B: begin
        reply_data = lane_sts[32*access_address[1:0]+:32];
        if (access_write) begin
          reply_status = STATUS_READ_ONLY;
        end
      end
      default: begin
        reply_status = STATUS_NO_REGISTER;
      end
    endcase
  end

  // Held configuration, one clock gate per register
  logic core_ctrl_clk;

  roi_clock_gate u_core_ctrl_gate (
    .clk        (clk),
    .enable     (rst | access_valid & core_ctrl_write),
    .test_enable(scan_en),
    .gated_clk  (core_ctrl_clk)
  );

  always_ff @(posedge core_ctrl_clk) begin
    if (rst) begin
      core_ctrl <= CORE_CTRL_RESET;
      core_ctrl_toggle <= 1'b0;
    end else begin
      core_ctrl <= access_data[11:0];
      core_ctrl_toggle <= ~core_ctrl_toggle;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_cfg
    logic        lane_cfg_clk;
    logic [12:0] value;
    logic        toggle;

    roi_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | access_valid & lane_cfg_write[lane]),
      .test_enable(scan_en),
      .gated_clk  (lane_cfg_clk)
    );

    always_ff @(posedge lane_cfg_clk) begin
      if (rst) begin
        value <= LANE_CFG_RESET;
        toggle <= 1'b0;
      end else begin
        value <= {access_data[12:8], 1'b0, access_data[6:0]};
        toggle <= ~toggle;
      end
    end

    assign lane_cfg[13*lane+:13] = value;
    assign lane_cfg_toggle[lane] = toggle;
  end

endmodule
