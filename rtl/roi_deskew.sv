// Deskew buffer: a ring of DEPTH items, two in and two out per core cycle.
// Items leave from the head only against credits from the release FIFO in
// the top, which start at CREDITS after a core reset. The outputs are
// registered at the partition pins. The full flag marks the drop level,
// RESERVE items short of the depth, so that a lane in step still has room
// for what arrives while the top decides a drop and restarts the merge.
module roi_deskew #(
  parameter int DEPTH = 32,
  parameter int CREDITS = 16,
  parameter int RESERVE = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        push_first,
  input  logic        push_second,
  input  logic [33:0] push_item0,
  input  logic [33:0] push_item1,
  output logic        space_one,
  output logic        space_two,
  output logic [1:0]  dsk_valid,
  output logic [3:0]  dsk_kind,
  output logic [63:0] dsk_data,
  input  logic [1:0]  dsk_credit,
  output logic        dsk_full
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(DEPTH - 1);
  localparam logic [INDEX_WIDTH-1:0] SECOND_LAST = INDEX_WIDTH'(DEPTH - 2);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);
  localparam logic [COUNT_WIDTH-1:0] DROP_COUNT = COUNT_WIDTH'(DEPTH - RESERVE);

  logic [33:0] storage [DEPTH];

  logic [INDEX_WIDTH-1:0]  write_index;
  logic [INDEX_WIDTH-1:0]  write_index_next;
  logic [INDEX_WIDTH-1:0]  write_index_skip;
  logic [INDEX_WIDTH-1:0]  read_index;
  logic [INDEX_WIDTH-1:0]  read_index_next;
  logic [INDEX_WIDTH-1:0]  read_index_skip;
  logic [COUNT_WIDTH-1:0]  item_count;
  logic [COUNT_WIDTH-1:0]  item_count_next;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [1:0]              credit_return;
  logic                    send_first;
  logic                    send_second;
  logic [33:0]             head_item0;
  logic [33:0]             head_item1;

  // Ring indices
  assign write_index_next = (write_index == LAST) ? '0 : write_index + 1'b1;
  assign write_index_skip = (write_index >= SECOND_LAST) ? write_index - SECOND_LAST : write_index + INDEX_WIDTH'(2);
  assign read_index_next = (read_index == LAST) ? '0 : read_index + 1'b1;
  assign read_index_skip = (read_index >= SECOND_LAST) ? read_index - SECOND_LAST : read_index + INDEX_WIDTH'(2);

  // Storage
  always_ff @(posedge clk) begin
    for (int row = 0; row < DEPTH; row++) begin
      if (push_first && write_index == INDEX_WIDTH'(row)) begin
        storage[row] <= push_item0;
      end else if (push_second && write_index_next == INDEX_WIDTH'(row)) begin
        storage[row] <= push_item1;
      end
    end
  end

  // Credit and item accounting
  assign send_first = (item_count != '0) & (credit_count != '0);
  assign send_second = (item_count >= COUNT_WIDTH'(2)) & (credit_count >= CREDIT_WIDTH'(2));
  assign item_count_next = item_count + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second)
                         - COUNT_WIDTH'(send_first) - COUNT_WIDTH'(send_second);
  assign space_one = item_count < FULL_COUNT;
  assign space_two = item_count < FULL_COUNT - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      item_count <= '0;
      credit_count <= CREDIT_WIDTH'(CREDITS);
      credit_return <= 2'b00;
      dsk_valid <= 2'b00;
      dsk_full <= 1'b0;
    end else begin
      credit_return <= dsk_credit;
      credit_count <= credit_count + CREDIT_WIDTH'(credit_return[0]) + CREDIT_WIDTH'(credit_return[1])
                    - CREDIT_WIDTH'(send_first) - CREDIT_WIDTH'(send_second);
      item_count <= item_count_next;
      dsk_full <= item_count_next >= DROP_COUNT;
      dsk_valid <= {send_second, send_first};
      if (push_second) begin
        write_index <= write_index_skip;
      end else if (push_first) begin
        write_index <= write_index_next;
      end
      if (send_second) begin
        read_index <= read_index_skip;
      end else if (send_first) begin
        read_index <= read_index_next;
      end
    end
  end

  // Head items to the pins
  assign head_item0 = storage[read_index];
  assign head_item1 = storage[read_index_next];

  always_ff @(posedge clk) begin
    if (send_first) begin
      dsk_kind <= {head_item1[33:32], head_item0[33:32]};
      dsk_data <= {head_item1[31:0], head_item0[31:0]};
    end
  end

endmodule
