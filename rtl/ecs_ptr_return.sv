// ----------------------------------------------------------------------
// ecs_ptr_return.sv  Pointer queues and north return lanes
// ----------------------------------------------------------------------

module ecs_ptr_return (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         output_reset,
  input  logic [7:0]   ptr_push,
  input  logic [127:0] ptr_value,
  output logic [7:0]   ptr_room,
  output logic [1:0]   lane_valid,
  output logic [31:0]  lane_ptr,
  input  logic [1:0]   lane_ready
);

  localparam int DEPTH = 4;

  logic [7:0]       queue_valid;
  logic [7:0]       queue_taken;
  logic [127:0]     queue_head;

  // ----------------------------------------------------------------------
  // Per-port queues
  // ----------------------------------------------------------------------
  // A pointer taken by a lane is registered in queue_taken and leaves the
  // queue one edge later, so the late bprL_ready reaches only the lane
  // registers. Until then the queue shows the entry behind it. The room
  // therefore returns one cycle after a take. Only the late ptr_push is
  // left in front of the count and the room.
  for (genvar port = 0; port < 8; port++) begin : g_queue
    logic [DEPTH-1:0][15:0] slot;
    logic [1:0]             write_index;
    logic [1:0]             read_index;
    logic [2:0]             count;
    logic [2:0]             count_kept;
    logic [1:0]             head_index;

    assign count_kept = count - 3'(queue_taken[port]);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        write_index    <= '0;
        read_index     <= '0;
        count          <= '0;
        ptr_room[port] <= 1'b1;
      end else begin
        if (ptr_push[port])
          write_index <= write_index + 2'd1;
        if (queue_taken[port])
          read_index <= read_index + 2'd1;
        count          <= ptr_push[port] ? count_kept + 3'd1 : count_kept;
        ptr_room[port] <= ptr_push[port] ? count_kept != 3'(DEPTH - 1) : count_kept != 3'(DEPTH);
      end
    end

    // The free slot at write_index is written in every cycle with room, so
    // its enable does not wait for ptr_push.
    always_ff @(posedge core_clk) begin
      if (ptr_room[port])
        slot[write_index] <= ptr_value[16*port +: 16];
    end

    assign head_index                = read_index + 2'(queue_taken[port]);
    assign queue_valid[port]         = count_kept != 3'd0;
    assign queue_head[16*port +: 16] = slot[head_index];
  end

  // ----------------------------------------------------------------------
  // North lanes, round robin over four ports each
  // ----------------------------------------------------------------------
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]  last;
    logic [1:0]  grant;
    logic        found;
    logic        load;
    logic [15:0] out_ptr;
    logic        out_valid;

    always_comb begin
      grant = last;
      found = 1'b0;
      for (int step = 1; step <= 4; step++) begin
        if (!found && queue_valid[4*lane + ((int'(last) + step) % 4)]) begin
          grant = 2'((int'(last) + step) % 4);
          found = 1'b1;
        end
      end
    end

    assign load = !out_valid || lane_ready[lane];

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        out_valid                <= 1'b0;
        last                     <= '0;
        queue_taken[4*lane +: 4] <= '0;
      end else begin
        for (int port = 0; port < 4; port++)
          queue_taken[4*lane + port] <= load && found && grant == 2'(port);
        if (load) begin
          out_valid <= found;
          if (found)
            last <= grant;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (load && found)
        out_ptr <= queue_head[16*(4*lane + int'(grant)) +: 16];
    end

    assign lane_valid[lane]        = out_valid && !output_reset;
    assign lane_ptr[16*lane +: 16] = out_ptr;
  end

endmodule
