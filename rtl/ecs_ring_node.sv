// ----------------------------------------------------------------------
// ecs_ring_node.sv  Register ring node and ring side handshake
// ----------------------------------------------------------------------

module ecs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_in_reset,
  input  logic        ring_in_valid,
  input  logic [3:0]  ring_in_hop,
  input  logic [1:0]  ring_in_cmd,
  input  logic [9:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [3:0]  ring_out_hop,
  output logic [1:0]  ring_out_cmd,
  output logic [9:0]  ring_out_addr,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data,
  input  logic        error
);

  localparam logic [1:0] CMD_READ     = 2'd0;
  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_RESPONSE = 2'd2;
  localparam logic [1:0] CMD_ERROR    = 2'd3;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WAIT    = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  logic        active;
  logic        flit;
  logic        is_request;
  logic        for_node;
  logic        forward;
  logic        acknowledge_sync;
  logic        out_valid;
  logic [1:0]  state;
  logic [1:0]  response_cmd;
  logic [15:0] response_data;

  ecs_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // No flit is taken or forwarded before the first active cycle
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      active <= 1'b0;
    else
      active <= 1'b1;
  end

  // Flit decode
  assign flit       = ring_in_valid && active;
  assign is_request = ring_in_cmd == CMD_READ || ring_in_cmd == CMD_WRITE;
  assign for_node   = flit && is_request && ring_in_hop == 4'd0;
  assign forward    = flit && !for_node;

  // ----------------------------------------------------------------------
  // Access state machine
  // ----------------------------------------------------------------------
  // core_in_reset is the core reset through a synchronizer into this
  // domain. It is judged one cycle after the request is taken, and it
  // releases two ring cycles after the core reset's own synchronizer, so an
  // access that follows the core reset closely is answered with the error
  // command. WAIT also lets the acknowledge of the previous access fall
  // first. The request is high only in REQUEST: every other state clears
  // it, so the handshake returns to idle from any state.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      request <= 1'b0;
      case (state)
        IDLE: begin
          if (for_node)
            state <= WAIT;
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= RESPOND;
          end else if (!acknowledge_sync) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_in_reset || acknowledge_sync)
            state <= RESPOND;
          else
            request <= 1'b1;
        end
        RESPOND: begin
          if (!forward)
            state <= IDLE;
        end
      endcase
    end
  end

  // Access held stable until the acknowledge
  always_ff @(posedge ring_clk) begin
    if (state == IDLE && for_node) begin
      address    <= ring_in_addr;
      write      <= ring_in_cmd == CMD_WRITE;
      write_data <= ring_in_data;
    end
  end

  // Response
  always_ff @(posedge ring_clk) begin
    if (state == WAIT || state == REQUEST) begin
      if (core_in_reset || (state == REQUEST && acknowledge_sync && error)) begin
        response_cmd  <= CMD_ERROR;
        response_data <= '0;
      end else if (state == REQUEST && acknowledge_sync) begin
        response_cmd  <= CMD_RESPONSE;
        response_data <= write ? write_data : read_data;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ring output, forwarded flits ahead of this node's response
  // ----------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      out_valid <= 1'b0;
    else
      out_valid <= forward || state == RESPOND;
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_hop  <= is_request ? ring_in_hop - 4'd1 : ring_in_hop;
      ring_out_cmd  <= ring_in_cmd;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (state == RESPOND) begin
      ring_out_hop  <= 4'd0;
      ring_out_cmd  <= response_cmd;
      ring_out_addr <= address;
      ring_out_data <= response_data;
    end
  end

  assign ring_out_valid = out_valid && !ring_reset;

endmodule
