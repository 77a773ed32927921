// Readout framer. Every block takes two cycles. In the cycle with ro_valid low
// the next block is assembled, scrambled and registered on ro_block, and the
// CRC takes its payload. In the cycle with ro_valid high the head slot's next
// queue word is read. ro_block holds its block between loads, so its top 58
// bits are the scrambler history.
module roi_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        header_ready,
  input  logic        finished,
  input  logic [11:0] bx,
  input  logic [7:0]  number,
  input  logic [2:0]  status,
  input  logic [3:0]  lane_error,
  input  logic [3:0]  lane_absent,
  input  logic [9:0]  overwritten_count,
  input  logic        refused,

  input  logic        queue_empty,
  input  logic [33:0] queue_data,
  output logic        queue_read,
  output logic        write_cycle,
  output logic        release_head,

  output logic        ro_valid,
  output logic [65:0] ro_block
);

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;

  typedef enum logic [1:0] {
    NEXT_IDLE,
    NEXT_DATA,
    NEXT_END
  } next_t;

  logic        phase;
  logic        frame_open;
  next_t       next_block;
  logic        end_on_wire;
  logic [7:0]  refused_count;
  logic [9:0]  record_count;
  logic [31:0] crc;

  assign ro_valid = phase;
  assign write_cycle = ~phase;
  assign release_head = phase & end_on_wire;

  // next block, decided while ro_valid is high
  assign queue_read = phase & frame_open & ~queue_empty;

  always_ff @(posedge clk) begin
    if (phase) begin
      if (!frame_open) begin
        next_block <= NEXT_IDLE;
      end else if (!queue_empty) begin
        next_block <= NEXT_DATA;
      end else if (finished) begin
        next_block <= NEXT_END;
      end else begin
        next_block <= NEXT_IDLE;
      end
    end
  end

  // block assembly
  logic        send_header;
  logic        send_data;
  logic        send_end;
  logic [63:0] payload;
  logic [1:0]  sync;
  logic [63:0] scrambled;

  assign send_header = ~phase & ~frame_open & header_ready;
  assign send_data = ~phase & frame_open & (next_block == NEXT_DATA);
  assign send_end = ~phase & frame_open & (next_block == NEXT_END);

  always_comb begin
    if (send_header) begin
      payload = {12'd0, refused_count, lane_absent, lane_error, 5'd0, status, number, bx, 8'h1E};
      sync = SYNC_CONTROL;
    end else if (send_data) begin
      payload = {30'd0, queue_data};
      sync = SYNC_DATA;
    end else if (send_end) begin
      payload = {2'd0, overwritten_count, 2'd0, record_count, ~crc, 8'hE1};
      sync = SYNC_CONTROL;
    end else begin
      payload = {56'd0, 8'h78};
      sync = SYNC_CONTROL;
    end
  end

  roi_scrambler u_scrambler (
    .history  (ro_block[65:8]),
    .data     (payload),
    .scrambled(scrambled)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      frame_open <= 1'b0;
      end_on_wire <= 1'b0;
      ro_block <= 66'd0;
    end else begin
      phase <= ~phase;
      if (!phase) begin
        ro_block <= {scrambled, sync};
        end_on_wire <= send_end;
        if (send_header) begin
          frame_open <= 1'b1;
        end else if (send_end) begin
          frame_open <= 1'b0;
        end
      end
    end
  end

  // frame counters and CRC, clocked only for header and data blocks
  logic frame_clk;

  roi_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (send_header | send_data),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (send_header) begin
      record_count <= 10'd0;
    end else begin
      record_count <= record_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_count <= 8'd0;
    end else if (send_header) begin
      refused_count <= {7'd0, refused};
    end else if (refused && refused_count != 8'hFF) begin
      refused_count <= refused_count + 8'd1;
    end
  end

  // frame CRC
  // The running CRC is folded into the low payload word and the step runs
  // from a zero state. For this reflected CRC that gives the same result, and
  // every XOR tree loses its 32 state inputs. Header and data payloads are zero
  // above bit 51.
  logic [31:0] crc_start;
  logic [31:0] crc_next;

  assign crc_start = frame_open ? crc : 32'hFFFFFFFF;

  roi_crc32_step u_crc (
    .crc_in (32'd0),
    .data   ({12'd0, payload[51:32], payload[31:0] ^ crc_start}),
    .crc_out(crc_next)
  );

  always_ff @(posedge frame_clk) begin
    crc <= crc_next;
  end

endmodule
