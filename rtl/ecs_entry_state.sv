// ----------------------------------------------------------------------
// ecs_entry_state.sv  Live bit, age and mark of each entry
// ----------------------------------------------------------------------

module ecs_entry_state #(
  parameter int OUTSTANDING = 128
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   tick,
  input  logic                   fence,

  input  logic                   alloc_valid,
  input  logic [6:0]             alloc_tag,

  input  logic                   retire_now,
  input  logic                   retire_on_match,
  input  logic                   retire_match,
  input  logic [6:0]             retire_tag,
  input  logic                   retire_keep_age,

  input  logic [6:0]             lookup_tag,
  output logic                   lookup_live,
  output logic                   lookup_mark,

  output logic [OUTSTANDING-1:0] marks,
  output logic                   any_mark,
  output logic                   drained
);

  logic [OUTSTANDING-1:0] live;
  logic [127:0]           live_table;
  logic [127:0]           mark_table;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------
  // Priority at one edge: allocation, then retirement, then tick and fence.
  for (genvar entry = 0; entry < OUTSTANDING; entry++) begin : g_entry
    logic       allocate;
    logic       retire;
    logic       entry_live;
    logic [1:0] entry_age;
    logic       entry_mark;
    logic       selected;

    // Only retire_match is late, so it comes last
    assign allocate = alloc_valid & (alloc_tag == 7'(entry));
    assign selected = retire_tag == 7'(entry);
    assign retire   = (selected & retire_now) | (selected & retire_on_match & retire_match);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_live <= 1'b0;
        entry_age  <= 2'd0;
        entry_mark <= 1'b0;
      end else if (allocate) begin
        entry_live <= 1'b1;
        entry_age  <= 2'd0;
        entry_mark <= fence;
      end else if (retire) begin
        entry_live <= 1'b0;
        entry_mark <= 1'b0;
        if (!retire_keep_age)
          entry_age <= 2'd0;
      end else if (entry_live) begin
        if (tick && entry_age != 2'd3)
          entry_age <= entry_age + 2'd1;
        if (fence || (tick && entry_age == 2'd3))
          entry_mark <= 1'b1;
      end
    end

    assign live[entry]  = entry_live;
    assign marks[entry] = entry_mark;
  end

  // ----------------------------------------------------------------------
  // Lookup and summary
  // ----------------------------------------------------------------------
  assign live_table  = 128'(live);
  assign mark_table  = 128'(marks);
  assign lookup_live = live_table[lookup_tag];
  assign lookup_mark = mark_table[lookup_tag];
  assign any_mark    = |marks;
  assign drained     = ~|live;

endmodule
