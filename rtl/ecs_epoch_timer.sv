// ----------------------------------------------------------------------
// ecs_epoch_timer.sv  Epoch tick generator
// ----------------------------------------------------------------------

module ecs_epoch_timer (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [15:0] epoch,
  input  logic        restart,
  output logic        epoch_tick
);

  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset || restart || epoch == 16'd0) begin
      count      <= '0;
      epoch_tick <= 1'b0;
    end else if (count_next == epoch) begin
      count      <= '0;
      epoch_tick <= 1'b1;
    end else begin
      count      <= count_next;
      epoch_tick <= 1'b0;
    end
  end

endmodule
