// Lane partition: the receive path of one lane, placed four times in the hub.
// On lane_clk the blocks are aligned, descrambled, checked and unpacked into
// items, and each lane cycle writes at most one entry of two items into the
// elastic buffer. On core_clk the entries are split into items, cut frames
// are closed, and the deskew buffer sends up to two items per cycle to the
// top against the credits of its release FIFO.
module roi_lane #(
  parameter int DESKEW_DEPTH = 48,
  parameter int RELEASE_DEPTH = 16
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [65:0] lane_block,
  input  logic        core_clk,
  input  logic        core_rst_sync,
  output logic [1:0]  dsk_valid,
  output logic [3:0]  dsk_kind,
  output logic [63:0] dsk_data,
  input  logic [1:0]  dsk_credit,
  output logic        dsk_live,
  output logic        dsk_full,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_toggle,
  input  logic        cfg_ring_rst,
  input  logic        cfg_sts_ack,
  output logic [31:0] sts_data,
  output logic        sts_toggle,
  output logic        sts_lane_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  logic        lane_rst;
  logic        lane_rst_level;
  logic [11:0] lane_cfg;
  logic [65:0] aligned_block;
  logic        aligned_locked;
  logic        locked;
  logic        lock_lost;
  logic [1:0]  header;
  logic [63:0] payload;
  logic        payload_locked;
  logic        fifo_full;
  logic        fifo_write;
  logic [67:0] fifo_write_entry;
  logic        crc_error;
  logic        cut;
  logic [31:0] lane_status;
  logic        lane_live;

  logic        fifo_empty;
  logic        fifo_read;
  logic [67:0] fifo_read_entry;
  logic        space_one;
  logic        space_two;
  logic        push_first;
  logic        push_second;
  logic [33:0] push_item0;
  logic [33:0] push_item1;

  // Lane reset
  roi_reset_sync u_lane_reset_sync (
    .clk  (lane_clk),
    .rst_n(lane_rst_n),
    .rst  (lane_rst)
  );

  always_ff @(posedge lane_clk) begin
    lane_rst_level <= lane_rst;
  end

  assign sts_lane_rst = lane_rst_level;

  // Lane configuration
  // LANE_CFG bit 7 is unused, so the copy keeps lock_bad in [11:7].
  roi_config_rx #(
    .WIDTH      (12),
    .RESET_VALUE({5'd16, 7'd64})
  ) u_lane_cfg (
    .clk      (lane_clk),
    .rst      (lane_rst),
    .held_data({cfg_data[12:8], cfg_data[6:0]}),
    .toggle   (cfg_toggle),
    .ring_rst (cfg_ring_rst),
    .value    (lane_cfg)
  );

  // Receive path on lane_clk
  roi_block_sync u_block_sync (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .lane_block  (lane_block),
    .lock_good   (lane_cfg[6:0]),
    .lock_bad    (lane_cfg[11:7]),
    .block       (aligned_block),
    .block_locked(aligned_locked),
    .locked      (locked),
    .lock_lost   (lock_lost)
  );

  roi_descrambler u_descrambler (
    .clk           (lane_clk),
    .rst           (lane_rst),
    .block         (aligned_block),
    .block_locked  (aligned_locked),
    .header        (header),
    .payload       (payload),
    .payload_locked(payload_locked)
  );

  roi_frame_parser u_frame_parser (
    .clk           (lane_clk),
    .rst           (lane_rst),
    .header        (header),
    .payload       (payload),
    .payload_locked(payload_locked),
    .full          (fifo_full),
    .write         (fifo_write),
    .entry         (fifo_write_entry),
    .crc_error     (crc_error),
    .cut           (cut)
  );

  // Lane status
  roi_lane_status u_lane_status (
    .clk      (lane_clk),
    .rst      (lane_rst),
    .crc_error(crc_error),
    .cut      (cut),
    .lock_lost(lock_lost),
    .locked   (locked),
    .snapshot (lane_status)
  );

  roi_status_tx #(
    .WIDTH(32)
  ) u_lane_sts (
    .clk     (lane_clk),
    .rst     (lane_rst),
    .ring_rst(cfg_ring_rst),
    .snapshot(lane_status),
    .ack     (cfg_sts_ack),
    .held    (sts_data),
    .toggle  (sts_toggle)
  );

  // Live flag to core_clk
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lane_live <= 1'b0;
    end else begin
      lane_live <= locked;
    end
  end

  roi_sync u_live_sync (
    .clk(core_clk),
    .rst(core_rst_sync),
    .d  (lane_live),
    .q  (dsk_live)
  );

  // Clock crossing
  roi_elastic_fifo #(
    .WIDTH(68)
  ) u_elastic_fifo (
    .lane_clk      (lane_clk),
    .lane_rst      (lane_rst),
    .lane_rst_level(lane_rst_level),
    .write         (fifo_write),
    .write_data    (fifo_write_entry),
    .full          (fifo_full),
    .core_clk      (core_clk),
    .core_rst      (core_rst_sync),
    .read          (fifo_read),
    .read_data     (fifo_read_entry),
    .empty         (fifo_empty)
  );

  // Items on core_clk
  roi_entry_splitter u_entry_splitter (
    .clk        (core_clk),
    .rst        (core_rst_sync),
    .fifo_empty (fifo_empty),
    .fifo_entry (fifo_read_entry),
    .fifo_read  (fifo_read),
    .space_one  (space_one),
    .space_two  (space_two),
    .push_first (push_first),
    .push_second(push_second),
    .push_item0 (push_item0),
    .push_item1 (push_item1)
  );

  roi_deskew #(
    .DEPTH  (DESKEW_DEPTH),
    .CREDITS(RELEASE_DEPTH)
  ) u_deskew (
    .clk        (core_clk),
    .rst        (core_rst_sync),
    .push_first (push_first),
    .push_second(push_second),
    .push_item0 (push_item0),
    .push_item1 (push_item1),
    .space_one  (space_one),
    .space_two  (space_two),
    .dsk_valid  (dsk_valid),
    .dsk_kind   (dsk_kind),
    .dsk_data   (dsk_data),
    .dsk_credit (dsk_credit),
    .dsk_full   (dsk_full)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
