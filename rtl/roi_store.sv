// Store side of the hub: release FIFOs, release merge, crossbar, eight banks and the index
module roi_store #(
  parameter int RELEASE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // lane partitions, lane L in its slice
  input  logic [7:0]   dsk_valid,
  input  logic [15:0]  dsk_kind,
  input  logic [255:0] dsk_data,
  input  logic [3:0]   dsk_live,
  input  logic [3:0]   dsk_full,
  output logic [7:0]   dsk_credit,
  // core copy of CORE_CTRL
  input  logic [3:0]   lane_enable,
  input  logic [7:0]   merge_wait,
  // index read port
  input  logic         idx_req,
  input  logic [11:0]  idx_bx,
  output logic         idx_gnt,
  output logic         idx_rsp_valid,
  output logic [63:0]  idx_rsp_start,
  output logic [55:0]  idx_rsp_count,
  output logic [3:0]   idx_rsp_error,
  output logic [3:0]   idx_rsp_absent,
  output logic         idx_rsp_recorded,
  output logic         idx_rsp_expired,
  output logic         idx_rsp_lost,
  // readable crossing
  output logic         readable_any,
  output logic [11:0]  readable_bx,
  // bank read ports
  input  logic [7:0]   bank_rd_req,
  input  logic [63:0]  bank_rd_addr,
  input  logic [95:0]  bank_rd_bx,
  input  logic [255:0] bank_rd_mask,
  input  logic [15:0]  bank_rd_tag,
  output logic [7:0]   bank_rd_gnt,
  output logic [7:0]   bank_rsp_valid,
  output logic [15:0]  bank_rsp_tag,
  output logic [7:0]   bank_rsp_match,
  output logic [7:0]   bank_rsp_overwritten,
  output logic [255:0] bank_rsp_record,
  output logic [15:0]  bank_rsp_lane,
  // statistics
  output logic [3:0]   stat_records,
  output logic [3:0]   stat_seq_error,
  output logic [3:0]   stat_drop,
  output logic [3:0]   stat_discard,
  output logic [2:0]   stat_lost,
  output logic [3:0]   sts_taking_part,
  output logic [3:0]   sts_dropped,
  output logic [11:0]  sts_closed_bx,
  output logic         sts_closed_any
);

  // partition outputs registered again on this side of the band
  logic [7:0]   in_valid;
  logic [15:0]  in_kind;
  logic [255:0] in_data;
  logic [3:0]   in_live;
  logic [3:0]   in_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      in_live <= '0;
      in_full <= '0;
    end else begin
      in_valid <= dsk_valid;
      in_live <= dsk_live;
      in_full <= dsk_full;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= dsk_kind;
    in_data <= dsk_data;
  end

  // release FIFOs
  logic [7:0]   pop;
  logic [7:0]   head_valid;
  logic [7:0]   head_start;
  logic [7:0]   head_record;
  logic [7:0]   head_end;
  logic [255:0] head_data;
  logic [63:0]  head_bank;
  logic [7:0]   head_near;
  logic [39:0]  head_offset;
  logic [11:0]  base;
  logic [7:0]   base_after;
  logic [11:0]  new_base;
  logic [7:0]   new_base_after;
  logic         rebase;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    roi_release_fifo #(
      .DEPTH(RELEASE_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (in_valid[2*lane +: 2]),
      .in_kind    (in_kind[4*lane +: 4]),
      .in_data    (in_data[64*lane +: 64]),
      .pop        (pop[2*lane +: 2]),
      .base       (base),
      .base_after (base_after),
      .new_base   (new_base),
      .new_base_after(new_base_after),
      .rebase     (rebase),
      .head_valid (head_valid[2*lane +: 2]),
      .head_start (head_start[2*lane +: 2]),
      .head_record(head_record[2*lane +: 2]),
      .head_end   (head_end[2*lane +: 2]),
      .head_data  (head_data[64*lane +: 64]),
      .head_bank  (head_bank[16*lane +: 16]),
      .head_near  (head_near[2*lane +: 2]),
      .head_offset(head_offset[10*lane +: 10])
    );
  end

  // one credit per item taken
  always_ff @(posedge clk) begin
    if (rst) begin
      dsk_credit <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        dsk_credit[2*lane] <= pop[2*lane +: 2] != 2'd0;
        dsk_credit[2*lane+1] <= pop[2*lane +: 2] == 2'd2;
      end
    end
  end

  // merge
  logic [7:0]  request;
  logic [7:0]  grant;
  logic [11:0] crossing;
  logic        crossing_open;
  logic        close;
  logic [11:0] close_bx;
  logic [3:0]  close_error;
  logic [3:0]  close_absent;
  logic        closed_any;
  logic [11:0] closed_bx;
  logic [3:0]  seq_error;
  logic [3:0]  drop;
  logic [3:0]  discard;
  logic [3:0]  taking_part;
  logic        held_back;

  roi_release_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .lane_enable  (lane_enable),
    .merge_wait   (merge_wait),
    .live         (in_live),
    .full         (in_full),
    .head_valid   (head_valid),
    .head_start   (head_start),
    .head_record  (head_record),
    .head_end     (head_end),
    .head_data    (head_data),
    .head_near    (head_near),
    .head_offset  (head_offset),
    .pop          (pop),
    .base         (base),
    .base_after   (base_after),
    .new_base     (new_base),
    .new_base_after(new_base_after),
    .rebase       (rebase),
    .request      (request),
    .grant        (grant),
    .crossing     (crossing),
    .crossing_open(crossing_open),
    .close        (close),
    .close_bx     (close_bx),
    .close_skip   (),
    .close_error  (close_error),
    .close_absent (close_absent),
    .reseed_now   (),
    .closed_any   (closed_any),
    .closed_bx    (closed_bx),
    .seq_error    (seq_error),
    .drop         (drop),
    .discard      (discard),
    .taking_part  (taking_part),
    .dropped      (sts_dropped),
    .held_back    (held_back)
  );

  // A lane taking part at its drop level, or held back by the open crossing for HELD_CYCLES
  // cycles in a row, registered again so that the banks decide from registers only. A short
  // hold is left to the buffers, because lanes out of step meet it in ordinary traffic.
  localparam logic [4:0] HELD_CYCLES = 5'd8;

  logic       backlog;
  logic       shed;
  logic [4:0] held_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= 1'b0;
      shed <= 1'b0;
      held_count <= '0;
    end else begin
      backlog <= |(in_full & taking_part);
      shed <= |(in_full & taking_part) | held_back & (held_count >= HELD_CYCLES - 5'd1);
      if (~held_back) begin
        held_count <= '0;
      end else if (held_count != 5'h1F) begin
        held_count <= held_count + 5'd1;
      end
    end
  end

  // crossbar
  logic [7:0]   space_one;
  logic [7:0]   space_two;
  logic [7:0]   overloaded;
  logic [15:0]  bank_grants;
  logic [15:0]  push_valid;
  logic [735:0] push_entry;

  roi_crossbar u_crossbar (
    .clk        (clk),
    .rst        (rst),
    .request    (request),
    .record     (head_data),
    .bank_onehot(head_bank),
    .space_one  (space_one),
    .space_two  (space_two),
    .overloaded (overloaded),
    .crossing   (crossing),
    .grant      (grant),
    .bank_grants(bank_grants),
    .push_valid (push_valid),
    .push_entry (push_entry)
  );

  // banks
  logic [63:0] bank_start;
  logic [55:0] bank_count;
  logic [23:0] bank_outstanding;
  logic [7:0]  bank_write;
  logic [15:0] bank_dropped;
  logic [7:0]  bank_lost;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    roi_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .grant_count    (bank_grants[2*b +: 2]),
      .space_one      (space_one[b]),
      .space_two      (space_two[b]),
      .push_valid     (push_valid[2*b +: 2]),
      .push_entry     (push_entry[92*b +: 92]),
      .crossing_open  (crossing_open),
      .crossing_start (bank_start[8*b +: 8]),
      .crossing_count (bank_count[7*b +: 7]),
      .outstanding    (bank_outstanding[3*b +: 3]),
      .sram_write     (bank_write[b]),
      .backlog        (backlog),
      .shed           (shed),
      .overloaded     (overloaded[b]),
      .dropped        (bank_dropped[2*b +: 2]),
      .crossing_lost  (bank_lost[b]),
      .rd_req         (bank_rd_req[b]),
      .rd_addr        (bank_rd_addr[8*b +: 8]),
      .rd_bx          (bank_rd_bx[12*b +: 12]),
      .rd_mask        (bank_rd_mask[32*b +: 32]),
      .rd_tag         (bank_rd_tag[2*b +: 2]),
      .rd_gnt         (bank_rd_gnt[b]),
      .rsp_valid      (bank_rsp_valid[b]),
      .rsp_tag        (bank_rsp_tag[2*b +: 2]),
      .rsp_match      (bank_rsp_match[b]),
      .rsp_overwritten(bank_rsp_overwritten[b]),
      .rsp_record     (bank_rsp_record[32*b +: 32]),
      .rsp_lane       (bank_rsp_lane[2*b +: 2])
    );
  end

  // index
  roi_index u_index (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .close           (close),
    .close_bx        (close_bx),
    .close_error     (close_error),
    .close_absent    (close_absent),
    .close_lost      (|bank_lost),
    .bank_start      (bank_start),
    .bank_count      (bank_count),
    .bank_outstanding(bank_outstanding),
    .bank_write      (bank_write),
    .closed_any      (closed_any),
    .closed_bx       (closed_bx),
    .idx_req         (idx_req),
    .idx_bx          (idx_bx),
    .idx_gnt         (idx_gnt),
    .idx_rsp_valid   (idx_rsp_valid),
    .idx_rsp_start   (idx_rsp_start),
    .idx_rsp_count   (idx_rsp_count),
    .idx_rsp_error   (idx_rsp_error),
    .idx_rsp_absent  (idx_rsp_absent),
    .idx_rsp_recorded(idx_rsp_recorded),
    .idx_rsp_expired (idx_rsp_expired),
    .idx_rsp_lost    (idx_rsp_lost),
    .readable_any    (readable_any),
    .readable_bx     (readable_bx)
  );

  // statistics
  logic [3:0] records_written;
  logic [2:0] records_dropped;

  always_comb begin
    records_written = '0;
    records_dropped = '0;
    for (int b = 0; b < 8; b++) begin
      records_written = records_written + 4'(bank_write[b]);
      records_dropped = records_dropped + 3'(bank_dropped[2*b +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_records <= '0;
      stat_seq_error <= '0;
      stat_drop <= '0;
      stat_discard <= '0;
      stat_lost <= '0;
      sts_taking_part <= '0;
    end else begin
      stat_records <= records_written;
      stat_seq_error <= seq_error;
      stat_drop <= drop;
      stat_discard <= discard;
      stat_lost <= records_dropped;
      sts_taking_part <= taking_part;
    end
  end

  assign sts_closed_bx = closed_bx;
  assign sts_closed_any = closed_any;

endmodule
