// ----------------------------------------------------------------------
// ecs_rsp_checker.sv  Response check, poison select and output queue
// ----------------------------------------------------------------------

module ecs_rsp_checker (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready_reset,
  input  logic         valid_reset,
  input  logic         fence,

  input  logic         rsp_valid,
  input  logic [127:0] rsp_hdr,
  output logic         rsp_ready,

  output logic         chk_valid,
  output logic [127:0] chk_hdr,
  input  logic         chk_ready,

  input  logic         ptr_room,
  output logic         ptr_push,
  output logic [15:0]  ptr_value,

  output logic         entry_read_enable,
  output logic [6:0]   entry_read_address,
  input  logic [63:0]  entry_read_data,
  input  logic         entry_write_enable,
  input  logic [6:0]   entry_write_address,

  input  logic         inject,
  input  logic [6:0]   inject_tag,
  input  logic         hold_next,
  output logic         slot_free,

  output logic         lookup_valid,
  output logic [6:0]   lookup_tag,
  input  logic         lookup_live,
  input  logic         lookup_mark,

  output logic         retire_now,
  output logic         retire_on_match,
  output logic         retire_match,
  output logic         retire_keep_age,

  output logic [5:0]   count_event,
  output logic         busy
);

  localparam int HEADER_BITS = 112;

  localparam logic [3:0] CODE_OK         = 4'd0;
  localparam logic [3:0] CODE_CRC        = 4'd1;
  localparam logic [3:0] CODE_SEQUENCE   = 4'd2;
  localparam logic [3:0] CODE_ENDPOINT   = 4'd3;
  localparam logic [3:0] CODE_TIMEOUT    = 4'd4;
  localparam logic [3:0] CODE_FENCE      = 4'd5;
  localparam logic [3:0] CODE_UNEXPECTED = 4'd6;
  localparam logic [3:0] CODE_PARITY     = 4'd7;

  // ----------------------------------------------------------------------
  // CRC-16/CCITT-FALSE terms
  // ----------------------------------------------------------------------
  // Each CRC bit is the XOR of a fixed set of header bits and a constant
  // left by the initial value 0xFFFF. The shift register is run once over
  // symbolic inputs: bit HEADER_BITS of a term is the constant, and the
  // other bits select the header bits.
  function automatic logic [HEADER_BITS:0] crc_term(input int crc_bit);
    logic [15:0][HEADER_BITS:0] state;
    logic [HEADER_BITS:0]       feedback;
    for (int j = 0; j < 16; j++)
      state[j] = {1'b1, {HEADER_BITS{1'b0}}};
    for (int i = HEADER_BITS - 1; i >= 0; i--) begin
      feedback    = state[15];
      feedback[i] = ~feedback[i];
      for (int j = 15; j > 0; j--) begin
        if (j == 12 || j == 5)
          state[j] = state[j-1] ^ feedback;
        else
          state[j] = state[j-1];
      end
      state[0] = feedback;
    end
    return state[crc_bit];
  endfunction

  // ----------------------------------------------------------------------
  // S0 input register
  // ----------------------------------------------------------------------
  logic         rsp_ready_reg;
  logic         s0_valid;
  logic [127:0] s0_hdr;
  logic         slot_open;

  assign rsp_ready = rsp_ready_reg & ~ready_reset;

  always_ff @(posedge clk) begin
    if (reset)
      s0_valid <= 1'b0;
    else
      s0_valid <= rsp_valid & rsp_ready;
  end

  always_ff @(posedge clk) begin
    s0_hdr <= rsp_hdr;
  end

  // ----------------------------------------------------------------------
  // S1 table read and CRC check
  // ----------------------------------------------------------------------
  logic [15:0] check_crc;
  logic        s1_valid;
  logic        s1_injected;
  logic        s1_clobber;
  logic        s1_crc_ok;
  logic [6:0]  s1_tag;
  logic [7:0]  s1_endpoint;
  logic [31:0] s1_seq;
  logic [3:0]  s1_status;
  logic [32:0] s1_attr;

  for (genvar b = 0; b < 16; b++) begin : g_check_crc
    localparam logic [HEADER_BITS:0] TERM = crc_term(b);
    assign check_crc[b] = TERM[HEADER_BITS] ^ (^(s0_hdr[HEADER_BITS-1:0] & TERM[HEADER_BITS-1:0]));
  end

  // An injected answer takes a slot that no response uses.
  assign slot_free          = slot_open & ~s0_valid;
  assign entry_read_enable  = s0_valid | inject;
  assign entry_read_address = s0_valid ? s0_hdr[6:0] : inject_tag;

  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid | inject;
  end

  // A table read at the edge that allocates the same tag returns X, and
  // the injected answer that made it is cancelled.
  always_ff @(posedge clk) begin
    s1_injected <= ~s0_valid;
    s1_clobber  <= entry_write_enable & (entry_write_address == entry_read_address);
    s1_crc_ok   <= check_crc == s0_hdr[127:112];
    s1_tag      <= entry_read_address;
    s1_endpoint <= s0_hdr[14:7];
    s1_seq      <= s0_hdr[46:15];
    s1_status   <= s0_hdr[50:47];
    s1_attr     <= s0_hdr[83:51];
  end

  assign lookup_valid = s1_valid;
  assign lookup_tag   = s1_tag;

  // ----------------------------------------------------------------------
  // S2 decision
  // ----------------------------------------------------------------------
  logic [31:0]            entry_seq;
  logic [15:0]            entry_pointer;
  logic [6:0]             entry_source;
  logic [7:0]             entry_endpoint;
  logic                   parity_error;
  logic                   endpoint_match;
  logic                   sequence_match;
  logic                   send;
  logic                   use_entry;
  logic [3:0]             code;
  logic [HEADER_BITS-1:0] header;
  logic [5:0]             count_next;

  assign entry_seq      = entry_read_data[31:0];
  assign entry_pointer  = entry_read_data[47:32];
  assign entry_source   = entry_read_data[54:48];
  assign entry_endpoint = entry_read_data[62:55];
  assign parity_error   = ^entry_read_data;
  assign endpoint_match = entry_endpoint == s1_endpoint;
  assign sequence_match = entry_seq == s1_seq;

  // A bad CRC answers only an entry that matches in endpoint and sequence,
  // so a corrupted tag never retires another read. A corrupt table word
  // is answered to source 127 with pointer 0.
  always_comb begin
    send      = 1'b1;
    use_entry = 1'b1;
    code      = CODE_OK;
    if (s1_injected) begin
      send = lookup_live & lookup_mark & ~s1_clobber;
      if (parity_error) begin
        code      = CODE_PARITY;
        use_entry = 1'b0;
      end else if (fence) begin
        code = CODE_FENCE;
      end else begin
        code = CODE_TIMEOUT;
      end
    end else if (!s1_crc_ok) begin
      send = lookup_live & endpoint_match & sequence_match;
      code = CODE_CRC;
    end else if (!lookup_live) begin
      use_entry = 1'b0;
      code      = CODE_UNEXPECTED;
    end else if (parity_error) begin
      use_entry = 1'b0;
      code      = CODE_PARITY;
    end else if (!endpoint_match) begin
      code = CODE_ENDPOINT;
    end else if (!sequence_match) begin
      code = CODE_SEQUENCE;
    end
  end

  // Retirement, split so that only the compare with the table word is
  // late: retire_now needs no compare, retire_on_match retires on a match.
  assign retire_now      = s1_valid & lookup_live
                         & (s1_injected ? lookup_mark & ~s1_clobber : s1_crc_ok);
  assign retire_on_match = s1_valid & lookup_live & ~s1_injected & ~s1_crc_ok;
  assign retire_match    = endpoint_match & sequence_match;
  assign retire_keep_age = s1_injected;

  // Poison header
  assign header[6:0]     = s1_tag;
  assign header[14:7]    = s1_injected ? entry_endpoint : s1_endpoint;
  assign header[46:15]   = s1_injected ? entry_seq : s1_seq;
  assign header[50:47]   = s1_injected ? 4'd0 : s1_status;
  assign header[83:51]   = s1_injected ? 33'd0 : s1_attr;
  assign header[90:84]   = use_entry ? entry_source : 7'd127;
  assign header[106:91]  = use_entry ? entry_pointer : 16'd0;
  assign header[107]     = code != CODE_OK;
  assign header[111:108] = code;

  // Error counters
  assign count_next[0] = s1_valid & ~s1_injected & ~s1_crc_ok;
  assign count_next[1] = s1_valid & send & (code == CODE_SEQUENCE);
  assign count_next[2] = s1_valid & send & (code == CODE_ENDPOINT);
  assign count_next[3] = s1_valid & send & (code == CODE_TIMEOUT);
  assign count_next[4] = s1_valid & send & (code == CODE_UNEXPECTED);
  assign count_next[5] = s1_valid & send & (code == CODE_FENCE);

  logic                   s2_busy;
  logic                   s2_valid;
  logic [HEADER_BITS-1:0] s2_hdr;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_busy     <= 1'b0;
      s2_valid    <= 1'b0;
      count_event <= '0;
    end else begin
      s2_busy     <= s1_valid;
      s2_valid    <= s1_valid & send;
      count_event <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    s2_hdr <= header;
  end

  // ----------------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------------
  // The head register drives chkN_hdr, and four more entries sit behind
  // it. When chk_ready falls in a cycle of full-rate traffic, the headers
  // still to be stored are the one at the head, one in each of S2, S1 and
  // S0, and one more transferred at the next edge, because rsp_ready is
  // registered. That is five. The credit below counts the queue, S2, S1
  // and the slot already granted, so a sixth header is never accepted,
  // and at full rate the count is four, so rsp_ready stays high.
  localparam int QUEUE_DEPTH = 5;
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  logic [15:0]                    send_crc;
  logic [127:0]                   push_hdr;
  logic                           push;
  logic                           pop;
  logic                           head_valid;
  logic [127:0]                   head;
  logic                           head_fence;
  logic                           head_free;
  logic                           head_from_store;
  logic                           head_from_push;
  logic                           store_push;
  logic [STORE_DEPTH-1:0][127:0]  store;
  logic [1:0]                     store_read;
  logic [1:0]                     store_write;
  logic [2:0]                     store_count;
  logic                           store_empty;

  for (genvar b = 0; b < 16; b++) begin : g_send_crc
    localparam logic [HEADER_BITS:0] TERM = crc_term(b);
    assign send_crc[b] = TERM[HEADER_BITS] ^ (^(s2_hdr & TERM[HEADER_BITS-1:0]));
  end

  assign push_hdr = {send_crc, s2_hdr};
  assign push     = s2_valid;

  // A FENCE header waits at the head until its pointer has room.
  assign head_fence = head[111:108] == CODE_FENCE;
  assign chk_valid  = head_valid & (ptr_room | ~head_fence) & ~valid_reset;
  assign chk_hdr    = head;
  assign pop        = chk_valid & chk_ready;
  assign ptr_push   = pop & head_fence;
  assign ptr_value  = head[106:91];

  assign store_empty     = store_count == 3'd0;
  assign head_free       = ~head_valid | pop;
  assign head_from_store = head_free & ~store_empty;
  assign head_from_push  = head_free & store_empty & push;
  assign store_push      = push & ~head_from_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      store_count <= 3'd0;
      store_read  <= 2'd0;
      store_write <= 2'd0;
    end else begin
      if (head_free)
        head_valid <= ~store_empty | push;
      store_count <= store_count + 3'(store_push) - 3'(head_from_store);
      if (head_from_store)
        store_read <= store_read + 2'd1;
      if (store_push)
        store_write <= store_write + 2'd1;
    end
  end

  // Every pushed header is written at store_write, and the pointer moves
  // only when the header stays in the store. The store's enables are thus
  // free of chk_ready, which reaches only the pointers, the count and the
  // head.
  always_ff @(posedge clk) begin
    if (head_free)
      head <= store_empty ? push_hdr : store[store_read];
    if (push)
      store[store_write] <= push_hdr;
  end

  // ----------------------------------------------------------------------
  // Response credit
  // ----------------------------------------------------------------------
  // grant covers the slot of the next cycle, for a response or an
  // injected answer, and slot_open is that grant one cycle later.
  // chk_ready arrives late from the east edge, so the pop only selects
  // between two compares of a sum taken from registers.
  logic       grant;
  logic [3:0] committed;
  logic       grant_next;

  assign committed  = 4'(head_valid) + 4'(store_count) + 4'(push)
                    + 4'(grant) + 4'(s0_valid | inject) + 4'(s1_valid);
  assign grant_next = pop ? (committed <= 4'(QUEUE_DEPTH)) : (committed < 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      grant         <= 1'b0;
      slot_open     <= 1'b0;
      rsp_ready_reg <= 1'b0;
    end else begin
      grant         <= grant_next;
      slot_open     <= grant;
      rsp_ready_reg <= grant_next & ~hold_next;
    end
  end

  assign busy = s0_valid | s1_valid | s2_busy | head_valid | (grant ^ slot_open);

endmodule
