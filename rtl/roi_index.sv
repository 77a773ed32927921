// Crossing index: two 128x64 SRAMs addressed by crossing mod 128, the valid vector and
// the newest readable crossing. A close is registered here and written one cycle later to
// both macros at once, and the read port is held off in that cycle. The closed crossing becomes
// readable once every bank has written the records that were outstanding at the close.
module roi_index (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // close from the merge
  input  logic         close,
  input  logic [11:0]  close_bx,
  input  logic [3:0]   close_error,
  input  logic [3:0]   close_absent,
  input  logic         close_lost,
  input  logic [63:0]  bank_start,
  input  logic [55:0]  bank_count,
  input  logic [23:0]  bank_outstanding,
  input  logic [7:0]   bank_write,
  input  logic         closed_any,
  input  logic [11:0]  closed_bx,
  // read port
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
  output logic [11:0]  readable_bx
);

  // close registered for the write
  logic        write_pending;
  logic [6:0]  write_bx;
  logic [6:0]  previous_bx;
  logic        write_far;
  logic        write_lost;
  logic [63:0] write_word [2];
  logic [11:0] close_distance;

  assign close_distance = close_bx - closed_bx;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= close;
    end
  end

  logic close_clk;

  roi_clock_gate u_close_gate (
    .clk        (clk),
    .enable     (close),
    .test_enable(scan_en),
    .gated_clk  (close_clk)
  );

  always_ff @(posedge close_clk) begin
    write_bx <= close_bx[6:0];
    previous_bx <= closed_bx[6:0];
    write_far <= ~closed_any | (close_distance == 12'd0) | (close_distance[11:7] != 5'd0);
    write_lost <= close_lost;
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < 4; j++) begin
        write_word[m][15*j +: 8] <= bank_start[8*(4*m+j) +: 8];
        write_word[m][15*j+8 +: 7] <= bank_count[7*(4*m+j) +: 7];
      end
    end
    write_word[0][63:60] <= close_error;
    write_word[1][63:60] <= close_absent;
  end

  assign idx_gnt = idx_req & ~write_pending;

  // index macros
  logic [63:0] read_word [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    roi_sram_128x64 u_sram (
      .clk       (clk),
      .enable    (write_pending | idx_req),
      .write     (write_pending),
      .address   (write_pending ? write_bx : idx_bx[6:0]),
      .write_data(write_word[m]),
      .read_data (read_word[m])
    );
  end

  // valid and lost vectors
  // The crossings skipped since the previous close lie strictly between previous_bx and
  // write_bx. Each is a thermometer difference, inverted when the range wraps past 127.
  logic [127:0] valid;
  logic [127:0] lost;
  logic [127:0] write_onehot;
  logic [127:0] from_first;
  logic [127:0] from_write;
  logic [127:0] skipped;
  logic [6:0]   first_skipped;

  assign first_skipped = previous_bx + 7'd1;

  always_comb begin
    write_onehot = 128'd1 << write_bx;
    for (int i = 0; i < 128; i++) begin
      from_first[i] = 7'(i) >= first_skipped;
      from_write[i] = 7'(i) >= write_bx;
    end
    skipped = from_first ^ from_write ^ {128{first_skipped > write_bx}};
  end

  logic valid_clk;

  roi_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (rst | write_pending),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid <= '0;
      lost <= '0;
    end else begin
      if (write_far) begin
        valid <= write_onehot;
      end else begin
        valid <= (valid & ~skipped) | write_onehot;
      end
      lost <= (lost & ~write_onehot) | {128{write_lost}} & write_onehot;
    end
  end

  // read pipeline
  logic read_pending;
  logic read_recorded;
  logic read_expired;
  logic read_lost;
  logic [11:0] age;

  assign age = closed_bx - idx_bx;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      idx_rsp_valid <= 1'b0;
    end else begin
      read_pending <= idx_gnt;
      idx_rsp_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (idx_gnt) begin
      read_recorded <= valid[idx_bx[6:0]];
      read_lost <= lost[idx_bx[6:0]];
      read_expired <= closed_any & (age >= 12'd128);
    end
  end

  logic response_clk;

  roi_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    for (int b = 0; b < 8; b++) begin
      idx_rsp_start[8*b +: 8] <= read_word[b / 4][15*(b % 4) +: 8];
      idx_rsp_count[7*b +: 7] <= read_word[b / 4][15*(b % 4)+8 +: 7];
    end
    idx_rsp_error <= read_word[0][63:60];
    idx_rsp_absent <= read_word[1][63:60];
    idx_rsp_recorded <= read_recorded;
    idx_rsp_lost <= read_lost;
    idx_rsp_expired <= read_expired;
  end

  // One close is tracked at a time. A newer close takes over, which can only delay the older one.
  logic       track_valid;
  logic [11:0] track_bx;
  logic [2:0] track_left [8];
  logic       track_done;

  always_comb begin
    track_done = track_valid;
    for (int b = 0; b < 8; b++) begin
      if (track_left[b] > 3'(bank_write[b])) begin
        track_done = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= 1'b0;
      readable_any <= 1'b0;
      for (int b = 0; b < 8; b++) begin
        track_left[b] <= '0;
      end
    end else if (close) begin
      track_valid <= 1'b1;
      track_bx <= close_bx;
      for (int b = 0; b < 8; b++) begin
        track_left[b] <= bank_outstanding[3*b +: 3] - 3'(bank_write[b]);
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (track_left[b] != 3'd0) begin
          track_left[b] <= track_left[b] - 3'(bank_write[b]);
        end
      end
      if (track_done) begin
        track_valid <= 1'b0;
        readable_any <= 1'b1;
        readable_bx <= track_bx;
      end
    end
  end

endmodule
