// ----------------------------------------------------------------------
// ecs_err_responder.sv  Injected answers for marked entries
// ----------------------------------------------------------------------

module ecs_err_responder #(
  parameter int OUTSTANDING = 128
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [OUTSTANDING-1:0] marks,
  input  logic                   any_mark,
  input  logic                   slot_free,
  input  logic                   lookup_valid,
  input  logic [6:0]             lookup_tag,

  output logic                   inject,
  output logic [6:0]             inject_tag,
  output logic                   hold_next,
  output logic                   busy
);

  logic         pick_valid;
  logic [6:0]   pick_tag;
  logic [1:0]   phase;
  logic         hold;
  logic [127:0] candidates;
  logic [127:0] above;
  logic [6:0]   last_tag;

  assign inject     = pick_valid & slot_free;
  assign inject_tag = pick_tag;

  // ----------------------------------------------------------------------
  // Pick
  // ----------------------------------------------------------------------
  // The tag injected now and the tag in S1 are still marked, so both are
  // masked to avoid a second injection of one entry.
  always_comb begin
    candidates = 128'(marks);
    if (inject)
      candidates[pick_tag] = 1'b0;
    if (lookup_valid)
      candidates[lookup_tag] = 1'b0;
  end

  // Round robin: the first marked tag above the last injected one, else
  // the lowest. A fixed priority would starve high tags under a backlog.
  assign above[0] = 1'b0;

  for (genvar tag = 1; tag < 128; tag++) begin : g_above
    assign above[tag] = candidates[tag] & (7'(tag) > last_tag);
  end

  for (genvar search = 0; search < 2; search++) begin : g_search
    for (genvar level = 0; level < 8; level++) begin : g_level
      logic [(128 >> level)-1:0]      valid;
      logic [(128 >> level)-1:0][6:0] index;
      for (genvar node = 0; node < (128 >> level); node++) begin : g_node
        if (level == 0) begin : g_leaf
          assign valid[node] = (search == 0) ? above[node] : candidates[node];
          assign index[node] = 7'(node);
        end else begin : g_pair
          assign valid[node] = g_level[level-1].valid[2*node] | g_level[level-1].valid[2*node+1];
          assign index[node] = g_level[level-1].valid[2*node] ? g_level[level-1].index[2*node]
                                                              : g_level[level-1].index[2*node+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      last_tag   <= 7'd0;
    end else begin
      pick_valid <= g_search[1].g_level[7].valid[0];
      if (inject)
        last_tag <= pick_tag;
    end
  end

  always_ff @(posedge clk) begin
    pick_tag <= g_search[0].g_level[7].valid[0] ? g_search[0].g_level[7].index[0]
                                                : g_search[1].g_level[7].index[0];
  end

  // ----------------------------------------------------------------------
  // Slot reservation
  // ----------------------------------------------------------------------
  // While marked entries wait, rsp_ready is held low one cycle in four,
  // so the answers get a slot at least that often under full traffic.
  // The phase runs on whether or not marks wait, so two held cycles are
  // always a multiple of four clocked cycles apart, also when marks come
  // and go. Gated cycles only stretch that distance.
  assign hold_next = any_mark & (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
      hold  <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      hold  <= hold_next;
    end
  end

  assign busy = any_mark | pick_valid | hold;

endmodule
