// Dual-clock elastic buffer of eight entries between lane_clk and core_clk.
// Gray pointers cross through two-stage synchronizers. A reset of one side
// never clears a pointer. The side in reset holds its pointer, and while
// either side is in reset the read side follows the synchronized write
// pointer, so the buffer is empty when both run again. The write pointer is
// cleared only while the lane side is in reset and sees the core reset too,
// and only while the read side follows it.
module roi_elastic_fifo #(
  parameter int WIDTH = 68
) (
  input  logic             lane_clk,
  input  logic             lane_rst,
  input  logic             lane_rst_level,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic [WIDTH-1:0] storage [8];

  logic [3:0] write_binary;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_lane;
  logic       core_rst_lane;
  logic       lane_rst_delayed;
  logic       follow_request;
  logic       write_clear;

  logic [3:0] read_binary;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;
  logic [3:0] write_binary_core;
  logic       lane_rst_core;
  logic       follow;
  logic [2:0] stretch_count;
  logic       core_rst_level;

  // The pointer and reset synchronizers are never reset. They must keep
  // tracking the other side through a reset of their own side, because the
  // pointer rule depends on what they show during and right after it.
  roi_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(lane_clk),
    .rst(1'b0),
    .d  (read_gray),
    .q  (read_gray_lane)
  );

  roi_sync u_core_rst_sync (
    .clk(lane_clk),
    .rst(1'b0),
    .d  (core_rst_level),
    .q  (core_rst_lane)
  );

  roi_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  roi_sync u_lane_rst_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d  (follow_request),
    .q  (lane_rst_core)
  );

  // Lane reset level to the read side
  // The level rises at least two lane cycles before a clear and falls two
  // after the last. The write pointer and the level pass separate
  // synchronizers that can resolve a core cycle apart, and a clear that
  // reaches the read side outside the level is read as entries.
  always_ff @(posedge lane_clk) begin
    lane_rst_delayed <= lane_rst_level;
    follow_request <= lane_rst | lane_rst_level;
  end

  assign write_clear = lane_rst && lane_rst_level && lane_rst_delayed && core_rst_lane;

  // Write side
  // The binary write pointer is decoded from the Gray one, so that the two
  // agree from power-up on, also when the sides' resets never meet.
  assign write_binary[3] = write_gray[3];
  assign write_binary[2] = ^write_gray[3:2];
  assign write_binary[1] = ^write_gray[3:1];
  assign write_binary[0] = ^write_gray[3:0];

  assign full = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign write_next = write_binary + 4'd1;

  // The clear must stay the first branch, outside the write enable. Nested
  // under lane_rst it is mapped as a reset inside the enable, and the ASAP7
  // netlist then forms bit 3 as q & ~q, which four-state simulation keeps
  // unknown through the clear after power-up.
  always_ff @(posedge lane_clk) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (!lane_rst && write && !full) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst && write && !full) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // Core reset stretched to eight core cycles so that the lane side samples it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stretch_count <= 3'd7;
      core_rst_level <= 1'b1;
    end else begin
      if (stretch_count != 3'd0) begin
        stretch_count <= stretch_count - 3'd1;
      end
      core_rst_level <= stretch_count != 3'd0;
    end
  end

  // Read side
  assign write_binary_core[3] = write_gray_core[3];
  assign write_binary_core[2] = ^write_gray_core[3:2];
  assign write_binary_core[1] = ^write_gray_core[3:1];
  assign write_binary_core[0] = ^write_gray_core[3:0];

  assign follow = core_rst | lane_rst_core;
  assign empty = follow | (read_gray == write_gray_core);
  assign read_next = read_binary + 4'd1;
  assign read_data = storage[read_binary[2:0]];

  always_ff @(posedge core_clk) begin
    if (follow) begin
      read_binary <= write_binary_core;
      read_gray <= write_gray_core;
    end else if (read && !empty) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
