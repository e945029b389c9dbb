// ----------------------------------------------------------------------
// ecs_reg_bank.sv  Core-domain registers and ring access handshake
// ----------------------------------------------------------------------

module ecs_reg_bank (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        output_reset,
  input  logic        ring_reset,
  input  logic        ring_core_reset,
  input  logic        request,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic        acknowledge,
  output logic [15:0] read_data,
  output logic        error,
  output logic [7:0]  fence,
  output logic [7:0]  reroute_mask,
  output logic [15:0] epoch,
  output logic        epoch_restart,
  input  logic [7:0]  drained,
  output logic [7:0]  seq_load,
  output logic [7:0]  seq_load_endpoint,
  output logic [31:0] seq_load_value,
  input  logic [7:0]  seq_load_done,
  input  logic [47:0] count_event
);

  localparam logic [9:0]  EPOCH_ADDRESS    = 10'h000;
  localparam logic [9:0]  FENCE_ADDRESS    = 10'h001;
  localparam logic [9:0]  DRAIN_ADDRESS    = 10'h002;
  localparam logic [9:0]  SEQ_SEL_ADDRESS  = 10'h003;
  localparam logic [9:0]  SEQ_LO_ADDRESS   = 10'h004;
  localparam logic [9:0]  SEQ_HI_ADDRESS   = 10'h005;
  localparam logic [9:0]  SEQ_BUSY_ADDRESS = 10'h006;
  localparam logic [15:0] EPOCH_RESET      = 16'h0400;
  localparam int          COUNTERS         = 6;

  logic                     request_sync;
  logic                     core_reset_return;
  logic                     reset_returned;
  logic                     armed;
  logic                     capture;
  logic                     counter_space;
  logic                     valid_address;
  logic                     seq_busy;
  logic                     seq_start;
  logic                     refused;
  logic [7:0]               reroute;
  logic [10:0]              seq_select;
  logic [15:0]              seq_low;
  logic [15:0]              seq_high;
  logic [15:0]              seq_low_held;
  logic [15:0]              register_value;
  logic [16*8*COUNTERS-1:0] counter;
  logic [16*COUNTERS-1:0]   port_counters;
  logic [15:0]              counter_value;
  logic [8*COUNTERS-1:0]    event_seen;
  logic [8*COUNTERS-1:0]    counter_clear;

  // ----------------------------------------------------------------------
  // Handshake, core side
  // ----------------------------------------------------------------------
  // ring_reset is the ring reset and ring_core_reset the ring node's copy of
  // the core reset, each already through a synchronizer into its reader's
  // domain. The request synchronizer has no reset, so after a core reset it
  // shows the ring side's request as it is, not a low of its own.
  ecs_sync #(
    .RESET (1'b0)
  ) u_request_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  ecs_sync #(
    .RESET (1'b0)
  ) u_core_reset_return_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (ring_core_reset),
    .sync_out (core_reset_return)
  );

  // The ring node sees a core reset some ring cycles after this domain, and
  // until then can still raise a request that it will answer with the error
  // command. So after a core reset no access is taken before the ring node's
  // copy of the reset has been seen high and then low again. The ring node
  // lowers its request at the latest at the edge where its copy falls, and
  // raises the next one a ring cycle later at the earliest.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      reset_returned <= 1'b0;
    else if (core_reset_return)
      reset_returned <= 1'b1;
  end

  // After either reset the request must also be seen low once before a new
  // one is taken, so a request left high across the reset is never taken.
  always_ff @(posedge core_clk) begin
    if (core_reset || ring_reset || core_reset_return) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!armed) begin
      armed <= reset_returned && !request_sync;
    end else if (acknowledge) begin
      acknowledge <= request_sync;
    end else if (request_sync) begin
      acknowledge <= 1'b1;
    end
  end

  assign capture = armed && !acknowledge && request_sync && !ring_reset;

  // Address decode
  assign counter_space = address[9:7] == 3'b010 && address[3:0] < 4'(COUNTERS);
  assign valid_address = (address[9:3] == 7'd0 && address[2:0] != 3'd7) || counter_space;
  assign seq_busy      = |seq_load;
  assign refused       = !valid_address || (write && address == SEQ_HI_ADDRESS && seq_busy);
  assign seq_start     = capture && write && address == SEQ_HI_ADDRESS && !seq_busy;

  assign port_counters = counter[16*COUNTERS*address[6:4] +: 16*COUNTERS];
  assign counter_value = port_counters[16*address[2:0] +: 16];

  always_comb begin
    case (address)
      EPOCH_ADDRESS:    register_value = epoch;
      FENCE_ADDRESS:    register_value = {8'd0, fence};
      DRAIN_ADDRESS:    register_value = {8'd0, drained};
      SEQ_SEL_ADDRESS:  register_value = {5'd0, seq_select};
      SEQ_LO_ADDRESS:   register_value = seq_low;
      SEQ_HI_ADDRESS:   register_value = seq_high;
      SEQ_BUSY_ADDRESS: register_value = {15'd0, seq_busy};
      default:          register_value = counter_space ? counter_value : 16'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      read_data <= register_value;
      error     <= refused;
    end
  end

  // ----------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      epoch         <= EPOCH_RESET;
      epoch_restart <= 1'b0;
      fence         <= '0;
      reroute       <= '0;
      seq_select    <= '0;
      seq_low       <= '0;
      seq_high      <= '0;
    end else begin
      epoch_restart <= 1'b0;
      reroute       <= fence;
      if (capture && write) begin
        case (address)
          EPOCH_ADDRESS: begin
            epoch         <= write_data;
            epoch_restart <= 1'b1;
          end
          FENCE_ADDRESS:   fence      <= write_data[7:0];
          SEQ_SEL_ADDRESS: seq_select <= write_data[10:0];
          SEQ_LO_ADDRESS:  seq_low    <= write_data;
          SEQ_HI_ADDRESS:  if (!seq_busy) seq_high <= write_data;
          default: ;
        endcase
      end
    end
  end

  assign reroute_mask = output_reset ? 8'd0 : reroute;

  // ----------------------------------------------------------------------
  // Transmit-number load
  // ----------------------------------------------------------------------
  // SEQ_SEL and SEQ_LO stay writable during a load, so the endpoint and
  // the low half are held here for the port.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seq_load <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (seq_start && int'(seq_select[10:8]) == port)
          seq_load[port] <= 1'b1;
        else if (seq_load_done[port])
          seq_load[port] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (seq_start) begin
      seq_load_endpoint <= seq_select[7:0];
      seq_low_held      <= seq_low;
    end
  end

  assign seq_load_value = {seq_high, seq_low_held};

  // ----------------------------------------------------------------------
  // Error counters
  // ----------------------------------------------------------------------
  // Events are registered once before the increment. A write clears the
  // counter and the event registered at the same edge, so the write wins.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      event_seen <= '0;
    else
      event_seen <= count_event & ~counter_clear;
  end

  for (genvar index = 0; index < 8*COUNTERS; index++) begin : g_counter
    assign counter_clear[index] = capture && write && counter_space
                                  && address[6:4] == 3'(index / COUNTERS)
                                  && address[2:0] == 3'(index % COUNTERS);

    always_ff @(posedge core_clk) begin
      if (core_reset || counter_clear[index])
        counter[16*index +: 16] <= '0;
      else if (event_seen[index] && counter[16*index +: 16] != 16'hFFFF)
        counter[16*index +: 16] <= counter[16*index +: 16] + 16'd1;
    end
  end

endmodule
