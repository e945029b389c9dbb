// ----------------------------------------------------------------------
// ecs_sync.sv  Two-flop synchronizer
// ----------------------------------------------------------------------

module ecs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage;

  // Each bit is synchronized on its own, so only single-bit or
  // otherwise glitch-free signals may share one instance.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage    <= '0;
      sync_out <= '0;
    end else begin
      stage    <= async_in;
      sync_out <= stage;
    end
  end

endmodule
