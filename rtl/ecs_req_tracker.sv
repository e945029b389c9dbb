// ----------------------------------------------------------------------
// ecs_req_tracker.sv  Read capture and transmit number stamping
// ----------------------------------------------------------------------

module ecs_req_tracker #(
  parameter int OUTSTANDING = 128
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        active,

  input  logic        snp_valid,
  input  logic        snp_ready,
  input  logic [63:0] snp_desc,

  output logic        seq_read_enable,
  output logic [6:0]  seq_read_address,
  input  logic [63:0] seq_read_data,
  output logic        seq_write_enable,
  output logic [6:0]  seq_write_address,
  output logic [63:0] seq_write_data,

  output logic        entry_write_enable,
  output logic [6:0]  entry_write_address,
  output logic [63:0] entry_write_data,

  input  logic        seq_load,
  input  logic [7:0]  seq_load_endpoint,
  input  logic [31:0] seq_load_value,
  output logic        seq_load_done,

  output logic        busy
);

  // ----------------------------------------------------------------------
  // R0 snoop capture
  // ----------------------------------------------------------------------
  // A transmit-number load enters R0 in a cycle without a read and passes
  // down the pipeline like one, so it meets reads at the sequence table
  // exactly as reads meet each other.
  logic        snoop;
  logic        load_start;
  logic        r0_valid;
  logic        r0_load;
  logic [6:0]  r0_tag;
  logic [7:0]  r0_endpoint;
  logic [6:0]  r0_source;
  logic [15:0] r0_pointer;
  logic        r1_valid;
  logic        r1_load;

  assign snoop = active & snp_valid & snp_ready & snp_desc[38]
               & ({1'b0, snp_desc[6:0]} < 8'(OUTSTANDING));

  assign load_start = seq_load & ~snoop & ~r0_load & ~r1_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid <= 1'b0;
      r0_load  <= 1'b0;
    end else begin
      r0_valid <= snoop;
      r0_load  <= load_start;
    end
  end

  always_ff @(posedge clk) begin
    r0_tag      <= snp_desc[6:0];
    r0_endpoint <= snoop ? snp_desc[14:7] : seq_load_endpoint;
    r0_source   <= snp_desc[21:15];
    r0_pointer  <= snp_desc[37:22];
  end

  assign seq_read_enable  = r0_valid | r0_load;
  assign seq_read_address = r0_endpoint[7:1];

  // ----------------------------------------------------------------------
  // R1 sequence table read
  // ----------------------------------------------------------------------
  // The source of the word in R2 is chosen here from registers: the word
  // written by the operation ahead, which the macro would return as X, the
  // word read, or zero for an unwritten word.
  logic [127:0] written;
  logic [6:0]   r1_tag;
  logic [7:0]   r1_endpoint;
  logic [6:0]   r1_source;
  logic [15:0]  r1_pointer;
  logic         r1_use_forward;
  logic         r1_use_read;
  logic         forward_next;

  assign forward_next = (r1_valid | r1_load) & (r1_endpoint[7:1] == r0_endpoint[7:1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r1_load  <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r1_load  <= r0_load;
    end
  end

  always_ff @(posedge clk) begin
    r1_tag         <= r0_tag;
    r1_endpoint    <= r0_endpoint;
    r1_source      <= r0_source;
    r1_pointer     <= r0_pointer;
    r1_use_forward <= forward_next;
    r1_use_read    <= ~forward_next & written[r0_endpoint[7:1]];
  end

  // ----------------------------------------------------------------------
  // R2 stamp and update
  // ----------------------------------------------------------------------
  // The whole word is written back with only the endpoint's half changed,
  // so the table needs no write mask.
  logic [63:0] forward_word;
  logic [63:0] source_word;
  logic [1:0]  source_parity;
  logic [63:0] updated_word;
  logic [31:0] current_number;
  logic        number_parity;
  logic [62:0] entry_fields;

  // Increment in prefix form, bit i flips when every bit below it is 1
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] ones;
    ones = value;
    for (int span = 1; span < 32; span = span * 2)
      ones = ones & ((ones << span) | ((32'd1 << span) - 32'd1));
    return value ^ {ones[30:0], 1'b1};
  endfunction

  assign source_word = ({64{r1_use_forward}} & forward_word)
                     | ({64{r1_use_read}} & seq_read_data);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [31:0] number;
    logic [31:0] incremented;
    logic        stamp;
    logic        load;

    assign number      = source_word[32*half +: 32];
    assign incremented = increment(number);
    assign stamp       = r1_valid & (r1_endpoint[0] == 1'(half));
    assign load        = r1_load & (r1_endpoint[0] == 1'(half));

    // Parity taken from both sources ahead of the select, for the entry
    assign source_parity[half] = (r1_use_forward & ^forward_word[32*half +: 32])
                               | (r1_use_read & ^seq_read_data[32*half +: 32]);

    assign updated_word[32*half +: 32] = stamp ? incremented
                                       : load  ? seq_load_value
                                       :         number;
  end

  always_ff @(posedge clk) begin
    forward_word <= updated_word;
  end

  assign seq_write_enable  = r1_valid | r1_load;
  assign seq_write_address = r1_endpoint[7:1];
  assign seq_write_data    = updated_word;
  assign seq_load_done     = r1_load;

  // Outstanding-read table entry
  assign current_number      = r1_endpoint[0] ? source_word[63:32] : source_word[31:0];
  assign number_parity       = r1_endpoint[0] ? source_parity[1] : source_parity[0];
  assign entry_fields        = {r1_endpoint, r1_source, r1_pointer, current_number};
  assign entry_write_enable  = r1_valid;
  assign entry_write_address = r1_tag;
  assign entry_write_data    = {^{r1_endpoint, r1_source, r1_pointer} ^ number_parity, entry_fields};

  // Written flags
  always_ff @(posedge clk) begin
    if (reset)
      written <= '0;
    else if (seq_write_enable)
      written[seq_write_address] <= 1'b1;
  end

  assign busy = r0_valid | r1_valid;

endmodule
