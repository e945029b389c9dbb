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
  output logic [63:0] seq_write_mask,

  output logic        entry_write_enable,
  output logic [6:0]  entry_write_address,
  output logic [63:0] entry_write_data,

  input  logic        seq_load,
  input  logic [7:0]  seq_load_endpoint,
  input  logic [31:0] seq_load_value,
  output logic        seq_load_done,

  output logic        busy
);

  localparam logic [63:0] LOW_HALF  = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] HIGH_HALF = 64'hFFFF_FFFF_0000_0000;

  // ----------------------------------------------------------------------
  // R0 snoop capture
  // ----------------------------------------------------------------------
  logic        snoop;
  logic        r0_valid;
  logic [6:0]  r0_tag;
  logic [7:0]  r0_endpoint;
  logic [6:0]  r0_source;
  logic [15:0] r0_pointer;

  assign snoop = active & snp_valid & snp_ready & snp_desc[38]
               & ({1'b0, snp_desc[6:0]} < 8'(OUTSTANDING));

  always_ff @(posedge clk) begin
    if (reset)
      r0_valid <= 1'b0;
    else
      r0_valid <= snoop;
  end

  always_ff @(posedge clk) begin
    r0_tag      <= snp_desc[6:0];
    r0_endpoint <= snp_desc[14:7];
    r0_source   <= snp_desc[21:15];
    r0_pointer  <= snp_desc[37:22];
  end

  assign seq_read_enable  = r0_valid;
  assign seq_read_address = r0_endpoint[7:1];

  // ----------------------------------------------------------------------
  // R1 sequence table read
  // ----------------------------------------------------------------------
  logic        r1_valid;
  logic [6:0]  r1_tag;
  logic [7:0]  r1_endpoint;
  logic [6:0]  r1_source;
  logic [15:0] r1_pointer;

  always_ff @(posedge clk) begin
    if (reset)
      r1_valid <= 1'b0;
    else
      r1_valid <= r0_valid;
  end

  always_ff @(posedge clk) begin
    r1_tag      <= r0_tag;
    r1_endpoint <= r0_endpoint;
    r1_source   <= r0_source;
    r1_pointer  <= r0_pointer;
  end

  // ----------------------------------------------------------------------
  // R2 stamp and increment
  // ----------------------------------------------------------------------
  logic [127:0] written;
  logic         forward_valid;
  logic [6:0]   forward_address;
  logic [63:0]  forward_word;
  logic [6:0]   word_address;
  logic         forward_hit;
  logic         word_written;
  logic [63:0]  current_word;
  logic [31:0]  current_number;
  logic [31:0]  next_number;
  logic [63:0]  updated_word;
  logic [63:0]  stamp_mask;
  logic [62:0]  entry_fields;

  assign word_address = r1_endpoint[7:1];
  assign forward_hit  = forward_valid & (forward_address == word_address);
  assign word_written = written[word_address];

  // The read of a word written at the same edge returns X, so the word
  // written by the previous read is taken from the forward register.
  always_comb begin
    if (forward_hit)
      current_word = forward_word;
    else if (word_written)
      current_word = seq_read_data;
    else
      current_word = '0;
  end

  assign current_number = r1_endpoint[0] ? current_word[63:32] : current_word[31:0];
  assign next_number    = current_number + 32'd1;
  assign updated_word   = r1_endpoint[0] ? {next_number, current_word[31:0]}
                                         : {current_word[63:32], next_number};

  always_ff @(posedge clk) begin
    if (reset)
      forward_valid <= 1'b0;
    else
      forward_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    forward_address <= word_address;
    forward_word    <= updated_word;
  end

  // Outstanding-read table entry
  assign entry_fields        = {r1_endpoint, r1_source, r1_pointer, current_number};
  assign entry_write_enable  = r1_valid;
  assign entry_write_address = r1_tag;
  assign entry_write_data    = {^entry_fields, entry_fields};

  // ----------------------------------------------------------------------
  // Transmit number load
  // ----------------------------------------------------------------------
  logic        load_go;
  logic        load_written;
  logic [63:0] load_word;
  logic [63:0] load_mask;

  // A load waits for a cycle with no read in R0 or R1, so it never meets
  // a read of the same word or the stamping write.
  assign load_go       = seq_load & ~r0_valid & ~r1_valid;
  assign seq_load_done = load_go;
  assign load_written  = written[seq_load_endpoint[7:1]];
  assign load_word     = seq_load_endpoint[0] ? {seq_load_value, 32'd0} : {32'd0, seq_load_value};

  assign load_mask = !load_written ? '1 : (seq_load_endpoint[0] ? HIGH_HALF : LOW_HALF);

  // ----------------------------------------------------------------------
  // Sequence table write port
  // ----------------------------------------------------------------------
  assign stamp_mask        = !word_written ? '1 : (r1_endpoint[0] ? HIGH_HALF : LOW_HALF);
  assign seq_write_enable  = r1_valid | load_go;
  assign seq_write_address = r1_valid ? word_address : seq_load_endpoint[7:1];
  assign seq_write_data    = r1_valid ? updated_word : load_word;
  assign seq_write_mask    = r1_valid ? stamp_mask : load_mask;

  // Written flags
  always_ff @(posedge clk) begin
    if (reset)
      written <= '0;
    else if (seq_write_enable)
      written[seq_write_address] <= 1'b1;
  end

  assign busy = r0_valid | r1_valid | forward_valid;

endmodule
