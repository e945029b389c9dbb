// ----------------------------------------------------------------------
// ecs_sync.sv  Two-flop synchronizer
// ----------------------------------------------------------------------

module ecs_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage;

  // Each bit is synchronized on its own, so only single-bit or
  // otherwise glitch-free signals may share one instance. With RESET at 0
  // the reset input is not used and the output follows the input through
  // a reset of its own domain.
  always_ff @(posedge clk) begin
    if (RESET && reset) begin
      stage    <= '0;
      sync_out <= '0;
    end else begin
      stage    <= async_in;
      sync_out <= stage;
    end
  end

endmodule
