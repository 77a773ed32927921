// Core-domain statistics counters, packed as the core status snapshot
module roi_statistics (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   stat_records,
  input  logic         stat_trigger,
  input  logic         stat_refused,
  input  logic [3:0]   stat_seq_error,
  input  logic [3:0]   stat_drop,
  input  logic [3:0]   stat_discard,
  input  logic [2:0]   stat_lost,
  input  logic [3:0]   sts_taking_part,
  input  logic [3:0]   sts_dropped,
  input  logic [11:0]  sts_closed_bx,
  input  logic         sts_closed_any,
  output logic [228:0] snapshot
);

  logic [3:0]  records_q;
  logic        trigger_q;
  logic        refused_q;
  logic [3:0]  seq_error_q;
  logic [3:0]  drop_q;
  logic [3:0]  discard_q;
  logic [2:0]  lost_q;
  logic [31:0] records;
  logic [31:0] triggers;
  logic [31:0] refused;
  logic [31:0] seq_errors;
  logic [31:0] drops;
  logic [31:0] discards;

  // The pulses come across the top band, so they are registered on arrival
  always_ff @(posedge clk) begin
    if (rst) begin
      records_q <= '0;
      trigger_q <= 1'b0;
      refused_q <= 1'b0;
      seq_error_q <= '0;
      drop_q <= '0;
      discard_q <= '0;
      lost_q <= '0;
    end else begin
      records_q <= stat_records;
      trigger_q <= stat_trigger;
      refused_q <= stat_refused;
      seq_error_q <= stat_seq_error;
      drop_q <= stat_drop;
      discard_q <= stat_discard;
      lost_q <= stat_lost;
    end
  end

  // Wrapping counters
  always_ff @(posedge clk) begin
    if (rst) begin
      records <= '0;
      triggers <= '0;
      refused <= '0;
    end else begin
      records <= records + {28'd0, records_q};
      triggers <= triggers + {31'd0, trigger_q};
      refused <= refused + {31'd0, refused_q};
    end
  end

  // Saturating lane counters, one clock gate each
  logic [11:0] count_event;
  logic [95:0] count;

  assign count_event = {discard_q, drop_q, seq_error_q};

  for (genvar i = 0; i < 12; i++) begin : g_count
    logic       count_clk;
    logic [7:0] value;

    roi_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | count_event[i] & (value != 8'hFF)),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + 8'd1;
      end
    end

    assign count[8*i+:8] = value;
  end

  assign {discards, drops, seq_errors} = count;

  // Records dropped at overloaded banks, saturating
  logic [16:0] lost_sum;
  logic [15:0] lost;

  assign lost_sum = {1'b0, lost} + 17'(lost_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= '0;
    end else begin
      lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  assign snapshot = {
    lost,
    sts_closed_any,
    sts_closed_bx,
    sts_dropped,
    sts_taking_part,
    discards,
    drops,
    seq_errors,
    refused,
    triggers,
    records
  };

endmodule
