// One latency bank: a four-entry write queue in front of a 256x64 SRAM with one port.
// The queue writes whenever no read is granted. A read is granted while the queue holds
// fewer than two records, or once it has waited four cycles (sixteen while a lane is at its
// drop level). The bank also hands out the write addresses of the crossbar grants and keeps
// the start and count of the crossing. An overloaded bank reports free entries and drops
// what the crossbar grants to it.
module roi_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // crossbar
  input  logic [1:0]  grant_count,
  output logic        space_one,
  output logic        space_two,
  input  logic [1:0]  push_valid,
  input  logic [91:0] push_entry,
  // crossing accounting
  input  logic        crossing_open,
  output logic [7:0]  crossing_start,
  output logic [6:0]  crossing_count,
  output logic [2:0]  outstanding,
  output logic        sram_write,
  // overload
  input  logic        backlog,
  input  logic        shed,
  output logic        overloaded,
  output logic [1:0]  dropped,
  output logic        crossing_lost,
  // read port
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  input  logic [11:0] rd_bx,
  input  logic [31:0] rd_mask,
  input  logic [1:0]  rd_tag,
  output logic        rd_gnt,
  output logic        rsp_valid,
  output logic [1:0]  rsp_tag,
  output logic        rsp_match,
  output logic        rsp_overwritten,
  output logic [31:0] rsp_record,
  output logic [1:0]  rsp_lane
);

  // free entries, counting grants still in the crossbar register
  logic [2:0] space;
  logic [2:0] space_kept;
  logic [2:0] space_after_one;
  logic [2:0] space_after_two;

  assign space_kept = space + 3'(sram_write);
  assign space_after_one = overloaded ? space_kept : space_kept - 3'd1;
  assign space_after_two = overloaded ? space_kept : space_kept - 3'd2;

  // The grant count selects with and-or terms, so that synthesis does not merge the
  // precomputed sums into one adder behind the late count.
  logic grant_none;
  logic grant_one;
  logic grant_two;

  assign grant_none = grant_count == 2'd0;
  assign grant_one = grant_count == 2'd1;
  assign grant_two = grant_count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 3'd4;
    end else begin
      space <= {3{grant_none}} & space_kept | {3{grant_one}} & space_after_one
               | {3{grant_two}} & space_after_two;
    end
  end

  assign space_one = (space != 3'd0) | overloaded;
  assign space_two = (space > 3'd1) | overloaded;
  assign outstanding = 3'd4 - space;

  // Overload is decided a cycle ahead from registers only. The bank starts to shed while a
  // lane is at its drop level or held back by the crossing, and not only at the drop level,
  // because a lane whose records avoid this bank would otherwise fill its buffer first. The
  // flag holds for the rest of the crossing, because a bank that alternates between writing
  // and dropping sheds too slowly to keep the lanes' buffers from overflowing. An open clears
  // it, because the flag of the previous crossing must not drop the records of the new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      overloaded <= 1'b0;
    end else begin
      overloaded <= ~crossing_open
                    & (overloaded | shed & (space < 3'd2) & (crossing_count >= 7'd21));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
      crossing_lost <= 1'b0;
    end else begin
      dropped <= {2{overloaded}} & grant_count;
      crossing_lost <= ~crossing_open & (crossing_lost | overloaded & ~grant_none);
    end
  end

  // write address and crossing count
  logic [7:0] allocate;
  logic [7:0] allocate_one;
  logic [7:0] allocate_two;
  logic [6:0] count_one;
  logic [6:0] count_two;

  always_comb begin
    if (overloaded) begin
      allocate_one = allocate;
      allocate_two = allocate;
      count_one = crossing_count;
      count_two = crossing_count;
    end else begin
      allocate_one = allocate + 8'd1;
      allocate_two = allocate + 8'd2;
      count_one = (crossing_count == 7'd127) ? 7'd127 : crossing_count + 7'd1;
      count_two = (crossing_count >= 7'd126) ? 7'd127 : crossing_count + 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate <= '0;
      crossing_start <= '0;
      crossing_count <= '0;
    end else begin
      allocate <= {8{grant_none}} & allocate | {8{grant_one}} & allocate_one | {8{grant_two}} & allocate_two;
      if (crossing_open) begin
        crossing_start <= allocate;
        crossing_count <= '0;
      end else begin
        crossing_count <= {7{grant_none}} & crossing_count | {7{grant_one}} & count_one
                          | {7{grant_two}} & count_two;
      end
    end
  end

  // write queue
  logic [45:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;

  // one clock gate per entry
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        first;
    logic        second;
    logic        entry_clk;
    logic [45:0] entry;

    assign first = push_valid[0] & (queue_write == 2'(i));
    assign second = push_valid[1] & (queue_write + 2'd1 == 2'(i));

    roi_clock_gate u_gate (
      .clk        (clk),
      .enable     (first | second),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= first ? push_entry[45:0] : push_entry[91:46];
    end

    assign queue[i] = entry;
  end

  assign queue_count_next = queue_count + 3'(push_valid[0]) + 3'(push_valid[1]) - 3'(sram_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(push_valid[0]) + 2'(push_valid[1]);
      queue_read <= queue_read + 2'(sram_write);
      queue_count <= queue_count_next;
    end
  end

  // Port arbitration. While a lane is at its drop level a read takes the port from the queue
  // only when the queue is empty or the read has waited sixteen cycles, because a bank that
  // takes one lane's line rate has fewer than two records queued in most cycles.
  logic       read_allowed;
  logic [4:0] read_wait;
  logic [4:0] read_wait_next;

  assign rd_gnt = rd_req & read_allowed;
  assign sram_write = (queue_count != 3'd0) & ~rd_gnt;

  always_comb begin
    if (rd_gnt | ~rd_req) begin
      read_wait_next = '0;
    end else if (read_wait == 5'd16) begin
      read_wait_next = read_wait;
    end else begin
      read_wait_next = read_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= '0;
      read_allowed <= 1'b1;
    end else begin
      read_wait <= read_wait_next;
      read_allowed <= (queue_count_next == 3'd0)
                      | ((queue_count_next < 3'd2) | (read_wait_next >= 5'd4)) & ~backlog
                      | (read_wait_next == 5'd16);
    end
  end

  // SRAM
  logic [7:0]  write_address;
  // Bits 63:46 of a bank word are written as zero and never looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
    end else if (sram_write) begin
      write_address <= write_address + 8'd1;
    end
  end

  roi_sram_256x64 u_sram (
    .clk       (clk),
    .enable    (rd_gnt | sram_write),
    .write     (sram_write),
    .address   (rd_gnt ? rd_addr : write_address),
    .write_data({18'd0, queue[queue_read]}),
    .read_data (read_data)
  );

  // read request held over the SRAM cycle
  logic        read_pending;
  logic [11:0] read_bx;
  logic [31:0] read_mask;
  logic [1:0]  read_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_gnt;
    end
  end

  // request fields, loaded on the grant
  logic request_clk;

  roi_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (rd_gnt),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_bx <= rd_bx;
    read_mask <= rd_mask;
    read_tag <= rd_tag;
  end

  // group decode and mask test
  logic [31:0] group;

  assign group = 32'b1 << read_data[15:11];

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_pending;
    end
  end

  // response, one cycle after the SRAM read
  logic response_clk;

  roi_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_tag <= read_tag;
    rsp_match <= (read_data[45:34] == read_bx) & (|(group & read_mask));
    rsp_overwritten <= read_data[45:34] != read_bx;
    rsp_record <= read_data[31:0];
    rsp_lane <= read_data[33:32];
  end

endmodule
