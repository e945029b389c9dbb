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
  logic [7:0]       queue_pop;
  logic [127:0]     queue_head;

  // ----------------------------------------------------------------------
  // Per-port queues
  // ----------------------------------------------------------------------
  for (genvar port = 0; port < 8; port++) begin : g_queue
    logic [DEPTH-1:0][15:0] slot;
    logic [1:0]             write_index;
    logic [1:0]             read_index;
    logic [2:0]             count;
    logic [2:0]             count_next;

    assign count_next = count + {2'b0, ptr_push[port]} - {2'b0, queue_pop[port]};

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        write_index    <= '0;
        read_index     <= '0;
        count          <= '0;
        ptr_room[port] <= 1'b1;
      end else begin
        if (ptr_push[port])
          write_index <= write_index + 2'd1;
        if (queue_pop[port])
          read_index <= read_index + 2'd1;
        count          <= count_next;
        ptr_room[port] <= count_next != 3'(DEPTH);
      end
    end

    always_ff @(posedge core_clk) begin
      if (ptr_push[port])
        slot[write_index] <= ptr_value[16*port +: 16];
    end

    assign queue_valid[port]          = count != 3'd0;
    assign queue_head[16*port +: 16]  = slot[read_index];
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

    for (genvar port = 0; port < 4; port++) begin : g_pop
      assign queue_pop[4*lane + port] = load && found && grant == 2'(port);
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        out_valid <= 1'b0;
        last      <= '0;
      end else if (load) begin
        out_valid <= found;
        if (found)
          last <= grant;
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
