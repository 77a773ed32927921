// Status snapshot handed to the ring domain by a two-phase handshake
module roi_status_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ring_rst,
  input  logic [WIDTH-1:0] snapshot,
  input  logic             ack,
  output logic [WIDTH-1:0] held,
  output logic             toggle
);

  logic ack_sync;
  logic ring_rst_sync;

  // Not reset, so that after our own reset we wait for the ring's real
  // acknowledge instead of a cleared copy and never change held while the
  // ring may be capturing it.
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
  // held changes only on the acknowledge, together with the toggle. Our own
  // reset just makes the next word the cleared one. The handshake starts
  // again from 0 while the ring is in reset, which captures nothing.
  always_ff @(posedge clk) begin
    if (ring_rst_sync) begin
      held <= '0;
      toggle <= 1'b0;
    end else if (ack_sync == toggle) begin
      held <= rst ? '0 : snapshot;
      toggle <= ~toggle;
    end
  end

endmodule
