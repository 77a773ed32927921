// Status snapshot handed to the ring domain, with the held copy on a gated clock
module roi_gated_status_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ring_rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] snapshot,
  input  logic             ack,
  output logic [WIDTH-1:0] held,
  output logic             toggle
);

  logic ack_sync;
  logic ring_rst_sync;
  logic load;
  logic held_clk;

  // Not reset, so that after our own reset we wait for the ring's real
  // acknowledge and never change held while the ring may be capturing it.
  roi_sync u_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (ack),
    .q  (ack_sync)
  );

  roi_sync u_ring_rst_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (ring_rst),
    .q  (ring_rst_sync)
  );

  // The ring may capture held at any of its edges until it acknowledges, so
  // held loads only on the acknowledge, together with the toggle. Our own
  // reset just makes the next word the cleared one.
  assign load = ring_rst_sync | (ack_sync == toggle);

  always_ff @(posedge clk) begin
    if (ring_rst_sync) begin
      toggle <= 1'b0;
    end else if (load) begin
      toggle <= ~toggle;
    end
  end

  roi_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (ring_rst_sync | rst) begin
      held <= '0;
    end else begin
      held <= snapshot;
    end
  end

endmodule
