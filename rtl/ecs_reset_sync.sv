// ----------------------------------------------------------------------
// ecs_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module ecs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage;

  // Kept, so that synthesis does not merge two synchronizers on one pin
  // and clock, which would rejoin reset trees that are split on purpose.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      stage <= 1'b0;
      reset <= stage;
    end
  end

endmodule
