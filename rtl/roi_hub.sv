// Hub top: four lane partitions, store, readout, ring and core control
//
// The lane partitions deliver deskewed items to the store, which merges them
// by crossing into the banks and index, and the readout answers triggers
// from there. Configuration and status reach the core and lane domains from
// the ring node through held copies with synchronized toggles. The core reset
// is synchronized once here and fanned out through equal-depth stages.
module roi_hub (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [65:0] lane0_block,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [65:0] lane1_block,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [65:0] lane2_block,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [65:0] lane3_block,
  input  logic        trg_valid,
  input  logic [11:0] trg_bx,
  input  logic [31:0] trg_mask,
  output logic        ro_valid,
  output logic [65:0] ro_block,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  // scan_in[12:8] feed the top's own chains, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0] scan_out
);

  // Must equal the credits that each partition starts with
  localparam int RELEASE_DEPTH = 16;

  // Core resets
  logic         rst_store;
  logic         rst_readout;
  logic         rst_local;
  logic [3:0]   rst_lane;
  logic         core_rst_level;

  // Ring domain
  logic         ring_rst_sync;
  logic         ring_rst;
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_data;
  logic [2:0]   reply_status;
  logic [31:0]  reply_data;

  // Configuration and status
  logic [11:0]  core_ctrl_held;
  logic         core_ctrl_toggle;
  logic [11:0]  core_ctrl;
  logic [228:0] core_sts_snapshot;
  logic [228:0] core_sts_held;
  logic         core_sts_toggle;
  logic         core_sts_ack;
  logic [51:0]  lane_cfg;
  logic [3:0]   lane_cfg_toggle;
  logic [3:0]   lane_rst_level;
  logic [127:0] lane_sts_held;
  logic [3:0]   lane_sts_toggle;
  logic [3:0]   lane_sts_ack;

  // Deskew port
  logic [7:0]   dsk_valid;
  logic [15:0]  dsk_kind;
  logic [255:0] dsk_data;
  logic [7:0]   dsk_credit;
  logic [3:0]   dsk_live;
  logic [3:0]   dsk_full;

  // Index and bank reads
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

  // Statistics
  logic [3:0]   stat_records;
  logic [3:0]   stat_seq_error;
  logic [3:0]   stat_drop;
  logic [3:0]   stat_discard;
  logic [2:0]   stat_lost;
  logic         stat_trigger;
  logic         stat_refused;
  logic [3:0]   sts_taking_part;
  logic [3:0]   sts_dropped;
  logic [11:0]  sts_closed_bx;
  logic         sts_closed_any;

  // Core reset pipeline
  roi_core_reset u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_store  (rst_store),
    .rst_readout(rst_readout),
    .rst_local  (rst_local),
    .rst_lane   (rst_lane),
    .rst_level  (core_rst_level)
  );

  // Lane partitions
  roi_lane u_lane0 (
    .lane_clk     (lane0_clk),
    .lane_rst_n   (lane0_rst_n),
    .lane_block   (lane0_block),
    .core_clk     (core_clk),
    .core_rst_sync(rst_lane[0]),
    .dsk_valid    (dsk_valid[1:0]),
    .dsk_kind     (dsk_kind[3:0]),
    .dsk_data     (dsk_data[63:0]),
    .dsk_credit   (dsk_credit[1:0]),
    .dsk_live     (dsk_live[0]),
    .dsk_full     (dsk_full[0]),
    .cfg_data     (lane_cfg[12:0]),
    .cfg_toggle   (lane_cfg_toggle[0]),
    .cfg_ring_rst (ring_rst),
    .cfg_sts_ack  (lane_sts_ack[0]),
    .sts_data     (lane_sts_held[31:0]),
    .sts_toggle   (lane_sts_toggle[0]),
    .sts_lane_rst (lane_rst_level[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  roi_lane u_lane1 (
    .lane_clk     (lane1_clk),
    .lane_rst_n   (lane1_rst_n),
    .lane_block   (lane1_block),
    .core_clk     (core_clk),
    .core_rst_sync(rst_lane[1]),
    .dsk_valid    (dsk_valid[3:2]),
    .dsk_kind     (dsk_kind[7:4]),
    .dsk_data     (dsk_data[127:64]),
    .dsk_credit   (dsk_credit[3:2]),
    .dsk_live     (dsk_live[1]),
    .dsk_full     (dsk_full[1]),
    .cfg_data     (lane_cfg[25:13]),
    .cfg_toggle   (lane_cfg_toggle[1]),
    .cfg_ring_rst (ring_rst),
    .cfg_sts_ack  (lane_sts_ack[1]),
    .sts_data     (lane_sts_held[63:32]),
    .sts_toggle   (lane_sts_toggle[1]),
    .sts_lane_rst (lane_rst_level[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  roi_lane u_lane2 (
    .lane_clk     (lane2_clk),
    .lane_rst_n   (lane2_rst_n),
    .lane_block   (lane2_block),
    .core_clk     (core_clk),
    .core_rst_sync(rst_lane[2]),
    .dsk_valid    (dsk_valid[5:4]),
    .dsk_kind     (dsk_kind[11:8]),
    .dsk_data     (dsk_data[191:128]),
    .dsk_credit   (dsk_credit[5:4]),
    .dsk_live     (dsk_live[2]),
    .dsk_full     (dsk_full[2]),
    .cfg_data     (lane_cfg[38:26]),
    .cfg_toggle   (lane_cfg_toggle[2]),
    .cfg_ring_rst (ring_rst),
    .cfg_sts_ack  (lane_sts_ack[2]),
    .sts_data     (lane_sts_held[95:64]),
    .sts_toggle   (lane_sts_toggle[2]),
    .sts_lane_rst (lane_rst_level[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  roi_lane u_lane3 (
    .lane_clk     (lane3_clk),
    .lane_rst_n   (lane3_rst_n),
    .lane_block   (lane3_block),
    .core_clk     (core_clk),
    .core_rst_sync(rst_lane[3]),
    .dsk_valid    (dsk_valid[7:6]),
    .dsk_kind     (dsk_kind[15:12]),
    .dsk_data     (dsk_data[255:192]),
    .dsk_credit   (dsk_credit[7:6]),
    .dsk_live     (dsk_live[3]),
    .dsk_full     (dsk_full[3]),
    .cfg_data     (lane_cfg[51:39]),
    .cfg_toggle   (lane_cfg_toggle[3]),
    .cfg_ring_rst (ring_rst),
    .cfg_sts_ack  (lane_sts_ack[3]),
    .sts_data     (lane_sts_held[127:96]),
    .sts_toggle   (lane_sts_toggle[3]),
    .sts_lane_rst (lane_rst_level[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // Store side
  roi_store #(
    .RELEASE_DEPTH(RELEASE_DEPTH)
  ) u_store (
    .clk                 (core_clk),
    .rst                 (rst_store),
    .scan_en             (scan_en),
    .dsk_valid           (dsk_valid),
    .dsk_kind            (dsk_kind),
    .dsk_data            (dsk_data),
    .dsk_live            (dsk_live),
    .dsk_full            (dsk_full),
    .dsk_credit          (dsk_credit),
    .lane_enable         (core_ctrl[3:0]),
    .merge_wait          (core_ctrl[11:4]),
    .idx_req             (idx_req),
    .idx_bx              (idx_bx),
    .idx_gnt             (idx_gnt),
    .idx_rsp_valid       (idx_rsp_valid),
    .idx_rsp_start       (idx_rsp_start),
    .idx_rsp_count       (idx_rsp_count),
    .idx_rsp_error       (idx_rsp_error),
    .idx_rsp_absent      (idx_rsp_absent),
    .idx_rsp_recorded    (idx_rsp_recorded),
    .idx_rsp_expired     (idx_rsp_expired),
    .idx_rsp_lost        (idx_rsp_lost),
    .readable_any        (readable_any),
    .readable_bx         (readable_bx),
    .bank_rd_req         (bank_rd_req),
    .bank_rd_addr        (bank_rd_addr),
    .bank_rd_bx          (bank_rd_bx),
    .bank_rd_mask        (bank_rd_mask),
    .bank_rd_tag         (bank_rd_tag),
    .bank_rd_gnt         (bank_rd_gnt),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_tag        (bank_rsp_tag),
    .bank_rsp_match      (bank_rsp_match),
    .bank_rsp_overwritten(bank_rsp_overwritten),
    .bank_rsp_record     (bank_rsp_record),
    .bank_rsp_lane       (bank_rsp_lane),
    .stat_records        (stat_records),
    .stat_seq_error      (stat_seq_error),
    .stat_drop           (stat_drop),
    .stat_discard        (stat_discard),
    .stat_lost           (stat_lost),
    .sts_taking_part     (sts_taking_part),
    .sts_dropped         (sts_dropped),
    .sts_closed_bx       (sts_closed_bx),
    .sts_closed_any      (sts_closed_any)
  );

  // Trigger and readout side
  roi_readout u_readout (
    .clk                 (core_clk),
    .rst                 (rst_readout),
    .scan_en             (scan_en),
    .trg_valid           (trg_valid),
    .trg_bx              (trg_bx),
    .trg_mask            (trg_mask),
    .ro_valid            (ro_valid),
    .ro_block            (ro_block),
    .idx_req             (idx_req),
    .idx_bx              (idx_bx),
    .idx_gnt             (idx_gnt),
    .idx_rsp_valid       (idx_rsp_valid),
    .idx_rsp_start       (idx_rsp_start),
    .idx_rsp_count       (idx_rsp_count),
    .idx_rsp_error       (idx_rsp_error),
    .idx_rsp_absent      (idx_rsp_absent),
    .idx_rsp_recorded    (idx_rsp_recorded),
    .idx_rsp_expired     (idx_rsp_expired),
    .idx_rsp_lost        (idx_rsp_lost),
    .readable_any        (readable_any),
    .readable_bx         (readable_bx),
    .bank_rd_req         (bank_rd_req),
    .bank_rd_addr        (bank_rd_addr),
    .bank_rd_bx          (bank_rd_bx),
    .bank_rd_mask        (bank_rd_mask),
    .bank_rd_tag         (bank_rd_tag),
    .bank_rd_gnt         (bank_rd_gnt),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_tag        (bank_rsp_tag),
    .bank_rsp_match      (bank_rsp_match),
    .bank_rsp_overwritten(bank_rsp_overwritten),
    .bank_rsp_record     (bank_rsp_record),
    .bank_rsp_lane       (bank_rsp_lane),
    .stat_trigger        (stat_trigger),
    .stat_refused        (stat_refused)
  );

  // Core configuration copy and status
  roi_config_rx #(
    .WIDTH      (12),
    .RESET_VALUE({8'd4, 4'hF})
  ) u_core_ctrl (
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
    .scan_en        (scan_en),
    .stat_records   (stat_records),
    .stat_trigger   (stat_trigger),
    .stat_refused   (stat_refused),
    .stat_seq_error (stat_seq_error),
    .stat_drop      (stat_drop),
    .stat_discard   (stat_discard),
    .stat_lost      (stat_lost),
    .sts_taking_part(sts_taking_part),
    .sts_dropped    (sts_dropped),
    .sts_closed_bx  (sts_closed_bx),
    .sts_closed_any (sts_closed_any),
    .snapshot       (core_sts_snapshot)
  );

  roi_gated_status_tx #(
    .WIDTH(229)
  ) u_core_sts (
    .clk     (core_clk),
    .rst     (rst_local),
    .ring_rst(ring_rst),
    .scan_en (scan_en),
    .snapshot(core_sts_snapshot),
    .ack     (core_sts_ack),
    .held    (core_sts_held),
    .toggle  (core_sts_toggle)
  );

  // Ring reset. The extra register gives the lanes and the core a ring reset
  // level straight from a flop, and it is the ring domain's own reset too.
  roi_reset_sync #(
    .STAGES(3)
  ) u_ring_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_sync;
  end

  // Ring node and registers
  roi_ring_node u_ring_node (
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

  roi_ring_registers u_ring_registers (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .scan_en         (scan_en),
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

  assign scan_out[12:8] = '0;

endmodule
