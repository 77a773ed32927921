// Unit testbench of the elastic buffer and the entry splitter
`timescale 1ps / 1ps

module roi_elastic_tb;

  localparam int LANE_PERIOD = 1994;
  localparam int DRIVE_DELAY = 100;
  localparam longint WATCHDOG = 64'd100_000_000;

  localparam logic [1:0] KIND_NONE = 2'b00;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_RECORD = 2'b10;
  localparam logic [1:0] KIND_END = 2'b11;

  // Clocks
  int   core_half = 499;
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half = int'(period_ns * 500.0);
    end
  end

  // A run can stretch one low phase of the lane clock to set its phase
  int lane_stretch = 0;

  always begin
    #(LANE_PERIOD / 2);
    lane_clk = ~lane_clk;
    if (!lane_clk && lane_stretch != 0) begin
      #(lane_stretch);
      lane_stretch = 0;
    end
  end

  always #(core_half) core_clk = ~core_clk;

  // Design under test
  logic        lane_rst = 1'b1;
  logic        lane_rst_level = 1'b1;
  logic        write = 1'b0;
  logic [67:0] write_data = '0;
  logic        full;
  logic        core_rst = 1'b1;
  logic        fifo_read;
  logic [67:0] read_data;
  logic        empty;
  logic        push_first;
  logic        push_second;
  logic [33:0] push_item0;
  logic [33:0] push_item1;

  // The partition registers its lane reset once more for the level
  always_ff @(posedge lane_clk) begin
    lane_rst_level <= lane_rst;
  end

  roi_elastic_fifo #(
    .WIDTH(68)
  ) u_fifo (
    .lane_clk      (lane_clk),
    .lane_rst      (lane_rst),
    .lane_rst_level(lane_rst_level),
    .write         (write),
    .write_data    (write_data),
    .full          (full),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .read          (fifo_read),
    .read_data     (read_data),
    .empty         (empty)
  );

  // The deskew buffer always has room here
  roi_entry_splitter u_splitter (
    .clk        (core_clk),
    .rst        (core_rst),
    .fifo_empty (empty),
    .fifo_entry (read_data),
    .fifo_read  (fifo_read),
    .space_one  (1'b1),
    .space_two  (1'b1),
    .push_first (push_first),
    .push_second(push_second),
    .push_item0 (push_item0),
    .push_item1 (push_item1)
  );

  // Verdict
  string test_name = "aligned";
  int    errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  always @(errors) begin
    if (errors > 20) begin
      finish_run();
    end
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Synchronizer skew
  // In silicon the two synchronizers that carry the write pointer and the
  // lane reset level to core_clk can resolve a cycle apart. These copies
  // delay one of them by a core cycle, taken from its first stage so that
  // the force does not feed back into its own source.
  logic       level_late_first = 1'b1;
  logic       level_late = 1'b1;
  logic [3:0] pointer_late_first = '0;
  logic [3:0] pointer_late = '0;

  always_ff @(posedge core_clk) begin
    level_late_first <= u_fifo.u_lane_rst_sync.stage1;
    level_late <= level_late_first;
    pointer_late_first <= u_fifo.u_write_gray_sync.stage1;
    pointer_late <= pointer_late_first;
  end

  // Lane writer
  // Every frame takes exactly four entries, so the entry that the write
  // pointer points at was written eight entries earlier and is a start.
  logic [67:0] entry_queue [$];
  logic [33:0] expected [$];
  logic [31:0] crossing = 32'd100;

  function automatic logic [33:0] item(input logic [1:0] kind, input logic [31:0] data);
    return {kind, data};
  endfunction

  function automatic void send_frame();
    logic [31:0] record [4];
    foreach (record[i]) begin
      record[i] = $urandom;
    end
    entry_queue.push_back({item(KIND_NONE, 32'd0), item(KIND_START, crossing)});
    entry_queue.push_back({item(KIND_RECORD, record[1]), item(KIND_RECORD, record[0])});
    entry_queue.push_back({item(KIND_RECORD, record[3]), item(KIND_RECORD, record[2])});
    entry_queue.push_back({item(KIND_NONE, 32'd0), item(KIND_END, 32'd0)});
    expected.push_back(item(KIND_START, crossing));
    foreach (record[i]) begin
      expected.push_back(item(KIND_RECORD, record[i]));
    end
    expected.push_back(item(KIND_END, 32'd0));
    crossing++;
  endfunction

  always @(posedge lane_clk) begin
    if (write && !full && !lane_rst) begin
      void'(entry_queue.pop_front());
    end
    #(DRIVE_DELAY);
    if (entry_queue.size() != 0 && !lane_rst) begin
      write <= 1'b1;
      write_data <= entry_queue[0];
    end else begin
      write <= 1'b0;
    end
  end

  // Items into the deskew buffer
  int items_seen = 0;
  int stale_items = 0;

  function automatic void check_item(input logic [33:0] pushed);
    items_seen++;
    if (expected.size() == 0) begin
      stale_items++;
      fail($sformatf("stale item kind %0d data %h into the deskew buffer", pushed[33:32], pushed[31:0]));
      return;
    end
    if (pushed != expected[0]) begin
      fail($sformatf("item kind %0d data %h, expected kind %0d data %h",
                     pushed[33:32], pushed[31:0], expected[0][33:32], expected[0][31:0]));
    end
    void'(expected.pop_front());
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (push_first) begin
        check_item(push_item0);
      end
      if (push_second) begin
        check_item(push_item1);
      end
    end
  end

  // Clears of a write pointer that has moved, made while the core side runs
  logic [3:0] write_gray_before = '0;
  logic       lane_rst_before = 1'b0;
  logic       core_rst_before = 1'b0;
  int         running_clears = 0;

  always @(posedge lane_clk) begin
    if (lane_rst_before && !core_rst_before && write_gray_before != 4'd0 && u_fifo.write_gray == 4'd0) begin
      running_clears++;
    end
    write_gray_before = u_fifo.write_gray;
    lane_rst_before = lane_rst;
    core_rst_before = core_rst;
  end

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while ((entry_queue.size() != 0 || expected.size() != 0) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (20) @(posedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected items never arrived, head kind %0d data %h",
                     expected.size(), expected[0][33:32], expected[0][31:0]));
      expected.delete();
    end
  endtask

  // Lane clock phase
  longint core_edge_time = 0;

  always @(posedge core_clk) begin
    core_edge_time = $time;
  end

  task automatic set_lane_phase(input int phase);
    longint now;
    @(posedge lane_clk);
    now = ($time - core_edge_time) % longint'(2 * core_half);
    lane_stretch = int'((longint'(phase) - now + longint'(4 * core_half)) % longint'(2 * core_half));
    repeat (2) @(posedge lane_clk);
  endtask

  task automatic power_up();
    repeat (10) @(posedge lane_clk);
    #(DRIVE_DELAY);
    lane_rst = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst = 1'b0;
    repeat (20) @(posedge lane_clk);
    for (int f = 0; f < 3; f++) begin
      send_frame();
    end
    wait_drained();
  endtask

  // Lane resets swept over the end of a ten-cycle core reset. The lane
  // reset rises 0 to 14 lane cycles after the core reset does and lasts 1 to
  // 20 lane cycles, at eight phases of the lane clock 125 ps apart. Each
  // case starts with the buffer drained and its write pointer away from 0,
  // so a read made while the pointer is cleared takes a stale start entry.
  task automatic run_sweep();
    int widths [5] = '{1, 2, 3, 5, 20};
    int cases = 0;
    power_up();
    foreach (widths[w]) begin
      for (int phase = 0; phase < 8; phase++) begin
        for (int delay = 0; delay <= 14; delay++) begin
          while (u_fifo.write_gray == 4'd0) begin
            send_frame();
            wait_drained();
          end

          set_lane_phase(60 + 125 * phase);
          fork
            begin
              @(posedge core_clk);
              #(DRIVE_DELAY);
              core_rst = 1'b1;
              repeat (10) @(posedge core_clk);
              #(DRIVE_DELAY);
              core_rst = 1'b0;
            end
            begin
              @(posedge core_clk);
              repeat (delay) @(posedge lane_clk);
              #(DRIVE_DELAY);
              lane_rst = 1'b1;
              repeat (widths[w]) @(posedge lane_clk);
              #(DRIVE_DELAY);
              lane_rst = 1'b0;
            end
          join

          // Nothing may come out until the frames sent afterwards
          repeat (30) @(posedge lane_clk);
          send_frame();
          send_frame();
          wait_drained();
          cases++;
        end
      end
    end
    $display("%0t %0d lane resets around the end of a core reset, %0d clears with the core side out of reset",
             $time, cases, running_clears);
    if (running_clears == 0) begin
      fail("no case cleared the write pointer with the core side out of reset");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "aligned": begin
      end
      "level_late": force u_fifo.lane_rst_core = level_late;
      "pointer_late": force u_fifo.write_gray_core = pointer_late;
      default: begin
        fail($sformatf("no test %s", test_name));
        finish_run();
      end
    endcase
    run_sweep();
    $display("items %0d, stale items %0d", items_seen, stale_items);
    finish_run();
  end

endmodule
