// Lane frame parser, CRC check and record unpacker.
// Each descrambled block is decoded against the frame state and turned into
// at most two items (start, records, or end with the CRC result), which are
// written as one elastic buffer entry in the same cycle. Filler records are
// dropped but stay in the CRC. Any cut, including an entry refused by a full
// buffer, closes the frame here and everything up to the next start block is
// discarded. The read side closes the frame with a cut end item.
module roi_frame_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  header,
  input  logic [63:0] payload,
  input  logic        payload_locked,
  input  logic        full,
  output logic        write,
  output logic [67:0] entry,
  output logic        crc_error,
  output logic        cut
);

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_IDLE = 8'h78;
  localparam logic [7:0] TYPE_START = 8'h1E;
  localparam logic [7:0] TYPE_END = 8'hE1;
  localparam logic [1:0] KIND_NONE = 2'b00;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_RECORD = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  logic        in_frame;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        is_data;
  logic        is_control;
  logic [7:0]  block_type;
  logic        known_type;
  logic        start_block;
  logic        data_block;
  logic        end_block;
  logic        broken;
  logic        crc_bad;
  logic        filler_low;
  logic        filler_high;
  logic [33:0] item_first;
  logic [33:0] item_second;
  logic        has_items;
  logic        overflow;

  // Block decode
  assign is_data = header == SYNC_DATA;
  assign is_control = header == SYNC_CONTROL;
  assign block_type = payload[7:0];
  assign known_type = (block_type == TYPE_IDLE) | (block_type == TYPE_START) | (block_type == TYPE_END);

  assign start_block = payload_locked & is_control & (block_type == TYPE_START);
  assign data_block = payload_locked & is_data & in_frame;
  assign end_block = payload_locked & is_control & (block_type == TYPE_END) & in_frame;
  assign broken = in_frame & (~payload_locked | ~(is_data | is_control) | (is_control & ~known_type));

  // Frame CRC
  roi_crc32_step u_crc (
    .crc_in (start_block ? 32'hFFFF_FFFF : crc),
    .data   (payload),
    .crc_out(crc_next)
  );

  assign crc_bad = ~crc != payload[39:8];

  always_ff @(posedge clk) begin
    if (start_block | data_block) begin
      crc <= crc_next;
    end
  end

  // Items of this block
  assign filler_low = payload[31:16] == 16'hFFFF;
  assign filler_high = payload[63:48] == 16'hFFFF;

  always_comb begin
    item_first = {KIND_NONE, 32'd0};
    item_second = {KIND_NONE, 32'd0};
    if (start_block) begin
      item_first = {KIND_START, 20'd0, payload[19:8]};
    end else if (end_block) begin
      item_first = {KIND_END, 30'd0, 1'b0, crc_bad};
    end else if (data_block) begin
      if (!filler_low) begin
        item_first = {KIND_RECORD, payload[31:0]};
        if (!filler_high) begin
          item_second = {KIND_RECORD, payload[63:32]};
        end
      end else if (!filler_high) begin
        item_first = {KIND_RECORD, payload[63:32]};
      end
    end
  end

  assign has_items = item_first[33:32] != KIND_NONE;
  assign overflow = has_items & full;
  assign write = has_items & ~full;
  assign entry = {item_second, item_first};

  // Frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      crc_error <= 1'b0;
      cut <= 1'b0;
    end else begin
      crc_error <= end_block & crc_bad & ~full;
      cut <= broken | overflow | (start_block & in_frame);
      if (start_block) begin
        in_frame <= ~full;
      end else if (end_block | broken | overflow) begin
        in_frame <= 1'b0;
      end
    end
  end

endmodule
