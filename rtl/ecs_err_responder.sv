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
  logic         waiting;
  logic         hold;
  logic [127:0] candidates;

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

  // Lowest marked tag, as a tree
  for (genvar level = 0; level < 8; level++) begin : g_level
    logic [(128 >> level)-1:0]      valid;
    logic [(128 >> level)-1:0][6:0] index;
    for (genvar node = 0; node < (128 >> level); node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign valid[node] = candidates[node];
        assign index[node] = 7'(node);
      end else begin : g_pair
        assign valid[node] = g_level[level-1].valid[2*node] | g_level[level-1].valid[2*node+1];
        assign index[node] = g_level[level-1].valid[2*node] ? g_level[level-1].index[2*node]
                                                            : g_level[level-1].index[2*node+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pick_valid <= 1'b0;
    else
      pick_valid <= g_level[7].valid[0];
  end

  always_ff @(posedge clk) begin
    pick_tag <= g_level[7].index[0];
  end

  // ----------------------------------------------------------------------
  // Slot reservation
  // ----------------------------------------------------------------------
  // After two cycles of waiting, rsp_ready is held low for one cycle, so
  // the answer gets a slot at least once in every four cycles.
  assign hold_next = pick_valid & ~inject & waiting & ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      hold    <= 1'b0;
    end else begin
      waiting <= pick_valid & ~inject;
      hold    <= hold_next;
    end
  end

  assign busy = any_mark | pick_valid | waiting | hold;

endmodule
