// ----------------------------------------------------------------------
// ecs_epoch_timer.sv  Epoch tick generator
// ----------------------------------------------------------------------

module ecs_epoch_timer (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [15:0] epoch,
  input  logic        restart,
  output logic [7:0]  epoch_tick
);

  logic [15:0] count;
  logic [15:0] count_next;
  logic        stop;
  logic        tick_next;

  assign count_next = count + 16'd1;
  assign stop       = core_reset || restart || epoch == 16'd0;
  assign tick_next  = !stop && count_next == epoch;

  always_ff @(posedge core_clk) begin
    if (stop || tick_next)
      count <= '0;
    else
      count <= count_next;
  end

  // One tick register per port, so that each can sit near its port. They
  // are kept, because synthesis would otherwise merge the equal copies.
  for (genvar port = 0; port < 8; port++) begin : g_tick
    (* keep *)
    always_ff @(posedge core_clk) begin
      epoch_tick[port] <= tick_next;
    end
  end

endmodule
