// One trigger from allocation until its frame has left. The slot compares its
// crossing with the newest readable one until it may read its index entry,
// then walks the banks that hold records of the crossing, starting at
// FIRST_BANK, one read per cycle. Reads in flight and matched records not yet
// in the output queue are counted in reserved, which bounds the record buffer.
module roi_request_slot #(
  parameter logic [2:0] FIRST_BANK = 3'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        allocate,
  input  logic [11:0] trigger_bx,
  input  logic [31:0] trigger_mask,
  input  logic        release_slot,

  input  logic        readable_any,
  input  logic [11:0] readable_bx,

  input  logic        index_grant,
  input  logic        index_response,
  input  logic [63:0] index_start,
  input  logic [55:0] index_count,
  input  logic [7:0]  index_pending,
  input  logic [2:0]  index_status,
  input  logic [3:0]  index_error,
  input  logic [3:0]  index_absent,

  input  logic        issue,
  input  logic        read_return,
  input  logic        overwritten,
  input  logic        drain,

  output logic        busy,
  output logic        index_wanted,
  output logic        header_ready,
  output logic        finished,
  output logic [11:0] bx,
  output logic [31:0] mask,
  output logic [2:0]  status,
  output logic [3:0]  lane_error,
  output logic [3:0]  lane_absent,
  output logic        read_wanted,
  output logic [2:0]  read_bank,
  output logic [7:0]  read_address,
  output logic [9:0]  overwritten_count
);

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    READY,
    LOOKUP,
    READ
  } state_t;

  state_t      state;
  logic [7:0]  bank_pending;
  logic [7:0]  bank_start [8];
  logic [6:0]  bank_count [8];
  logic [2:0]  reserved;

  // first pending bank in walk order
  // Banks are walked in the fixed order FIRST_BANK, FIRST_BANK + 1 and on, and
  // a bank is cleared once read. The next bank is then the first one left.
  function automatic logic [2:0] first_bank(input logic [7:0] pending);
    first_bank = FIRST_BANK;
    for (int k = 7; k >= 0; k--) begin
      if (pending[FIRST_BANK + 3'(k)]) begin
        first_bank = FIRST_BANK + 3'(k);
      end
    end
  endfunction

  // age check
  logic [11:0] compare_bx;
  logic [11:0] age;
  logic        age_ready;
  logic        age_wait;
  logic        age_expired;
  state_t      age_state;

  assign compare_bx = allocate ? trigger_bx : bx;
  assign age = readable_bx - compare_bx;
  assign age_ready = readable_any & (age[11:7] == 5'd0);
  assign age_wait = ~readable_any | (age[11] & (age[10:0] != 11'd0));
  assign age_expired = ~age_ready & ~age_wait;

  always_comb begin
    if (age_ready) begin
      age_state = READY;
    end else if (age_wait) begin
      age_state = WAIT;
    end else begin
      age_state = READ;
    end
  end

  // index response
  logic [2:0] response_bank;

  assign response_bank = first_bank(index_pending);

  // bank walk
  // The start and count of the bank being read advance in place.
  logic [6:0] read_left;
  logic [7:0] rest_pending;
  logic [2:0] following_bank;

  assign read_address = bank_start[read_bank];
  assign read_left = bank_count[read_bank];

  assign rest_pending = bank_pending & ~(8'd1 << read_bank);
  assign following_bank = first_bank(rest_pending);

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FREE;
    end else begin
      case (state)
        FREE: begin
          if (allocate) begin
            state <= age_state;
          end
        end
        WAIT: begin
          state <= age_state;
        end
        READY: begin
          if (index_grant) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (index_response) begin
            state <= READ;
          end
        end
        default: begin
          if (release_slot) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

  // request fields
  logic request_clk;

  roi_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (allocate),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bx <= trigger_bx;
    mask <= trigger_mask;
  end

  // answer without index read
  logic age_answer;

  assign age_answer = (state == FREE && allocate) || state == WAIT;

  logic lookup_done;

  assign lookup_done = state == LOOKUP && index_response;

  always_ff @(posedge clk) begin
    if (age_answer && age_state == READ) begin
      status <= {2'b00, age_expired};
      lane_error <= 4'd0;
      lane_absent <= 4'd0;
      bank_pending <= 8'd0;
    end else if (lookup_done) begin
      status <= index_status;
      lane_error <= index_error;
      lane_absent <= index_absent;
      bank_pending <= index_pending;
      read_bank <= response_bank;
    end else if (issue) begin
      if (read_left == 7'd1) begin
        bank_pending[read_bank] <= 1'b0;
        read_bank <= following_bank;
      end
    end
  end

  // Start and count of each bank, one clock gate per bank. The gate enable
  // leaves out the age answer, because issue only comes in READ.
  logic [7:0] next_address;
  logic [6:0] next_left;

  assign next_address = read_address + 8'd1;
  assign next_left = read_left - 7'd1;

  for (genvar b = 0; b < 8; b++) begin : g_walk
    logic       walk_clk;
    logic [7:0] start;
    logic [6:0] count;

    roi_clock_gate u_gate (
      .clk        (clk),
      .enable     (lookup_done | issue & (read_bank == 3'(b))),
      .test_enable(scan_en),
      .gated_clk  (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (lookup_done) begin
        start <= index_start[8*b +: 8];
        count <= index_count[7*b +: 7];
      end else begin
        start <= next_address;
        count <= next_left;
      end
    end

    assign bank_start[b] = start;
    assign bank_count[b] = count;
  end

  // reads in flight and records buffered
  // The issue pulse comes late, through the bank grants. It only picks between
  // two counts that are ready before it.
  logic [2:0] reserved_kept;

  assign reserved_kept = reserved - {2'd0, read_return} - {2'd0, drain};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else if (issue) begin
      reserved <= reserved_kept + 3'd1;
    end else begin
      reserved <= reserved_kept;
    end
  end

  logic overwritten_clk;

  roi_clock_gate u_overwritten_gate (
    .clk        (clk),
    .enable     (allocate | overwritten),
    .test_enable(scan_en),
    .gated_clk  (overwritten_clk)
  );

  always_ff @(posedge overwritten_clk) begin
    if (allocate) begin
      overwritten_count <= 10'd0;
    end else begin
      overwritten_count <= overwritten_count + 10'd1;
    end
  end

  assign busy = (state != FREE);
  assign index_wanted = (state == READY);
  assign header_ready = (state == READ);
  assign finished = (state == READ) && (bank_pending == 8'd0) && (reserved == 3'd0);
  assign read_wanted = (state == READ) && bank_pending[read_bank] && !reserved[2];

endmodule
