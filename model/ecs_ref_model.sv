// ----------------------------------------------------------------------
// ecs_ref_model.sv  Reference model of the error containment slice
// ----------------------------------------------------------------------

package ecs_ref_model_pkg;

  localparam int PORTS     = 8;
  localparam int TAGS      = 128;   // tag field values
  localparam int OUTSTANDING = 64;  // tags the link layer uses and the slice tracks
  localparam int ENDPOINTS = 256;
  localparam int NO_SOURCE = 127;

  // Error codes
  localparam int CODE_OK         = 0;
  localparam int CODE_CRC        = 1;
  localparam int CODE_SEQUENCE   = 2;
  localparam int CODE_ENDPOINT   = 3;
  localparam int CODE_TIMEOUT    = 4;
  localparam int CODE_FENCE      = 5;
  localparam int CODE_UNEXPECTED = 6;
  localparam int CODE_PARITY     = 7;

  // Ring commands
  localparam logic [1:0] CMD_READ     = 2'd0;
  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_RESPONSE = 2'd2;
  localparam logic [1:0] CMD_ERROR    = 2'd3;

  // Register addresses
  localparam logic [9:0] ADDR_EPOCH    = 10'h000;
  localparam logic [9:0] ADDR_FENCE    = 10'h001;
  localparam logic [9:0] ADDR_DRAIN    = 10'h002;
  localparam logic [9:0] ADDR_SEQ_SEL  = 10'h003;
  localparam logic [9:0] ADDR_SEQ_LO   = 10'h004;
  localparam logic [9:0] ADDR_SEQ_HI   = 10'h005;
  localparam logic [9:0] ADDR_SEQ_BUSY = 10'h006;
  localparam logic [9:0] ADDR_COUNTERS = 10'h100;
  localparam int         COUNTERS      = 6;
  localparam logic [15:0] EPOCH_RESET  = 16'h0400;

  // Counter index of each code, -1 when the code is not counted
  function automatic int counter_of(input int code);
    case (code)
      CODE_SEQUENCE:   return 1;
      CODE_ENDPOINT:   return 2;
      CODE_TIMEOUT:    return 3;
      CODE_UNEXPECTED: return 4;
      CODE_FENCE:      return 5;
      default:         return -1;
    endcase
  endfunction

  function automatic string code_name(input int code);
    case (code)
      CODE_OK:         return "OK";
      CODE_CRC:        return "CRC";
      CODE_SEQUENCE:   return "SEQUENCE";
      CODE_ENDPOINT:   return "ENDPOINT";
      CODE_TIMEOUT:    return "TIMEOUT";
      CODE_FENCE:      return "FENCE";
      CODE_UNEXPECTED: return "UNEXPECTED";
      CODE_PARITY:     return "PARITY";
      default:         return $sformatf("code%0d", code);
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Headers
  // ----------------------------------------------------------------------

  // CRC-16/CCITT-FALSE over bits 111:0, most significant bit first
  function automatic logic [15:0] crc16(input logic [111:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [63:0] read_desc(input int tag, input int dest, input int source,
                                            input int ptr, input logic [24:0] unused);
    logic [63:0] d;
    d        = '0;
    d[6:0]   = 7'(tag);
    d[14:7]  = 8'(dest);
    d[21:15] = 7'(source);
    d[37:22] = 16'(ptr);
    d[38]    = 1'b1;
    d[63:39] = unused;
    return d;
  endfunction

  function automatic logic [127:0] rsp_header(input int tag, input int endpoint, input logic [31:0] seq,
                                              input logic [3:0] status, input logic [32:0] attr,
                                              input logic [27:0] reserved);
    logic [127:0] h;
    h          = '0;
    h[6:0]     = 7'(tag);
    h[14:7]    = 8'(endpoint);
    h[46:15]   = seq;
    h[50:47]   = status;
    h[83:51]   = attr;
    h[111:84]  = reserved;
    h[127:112] = crc16(h[111:0]);
    return h;
  endfunction

  function automatic logic [127:0] chk_header(input int tag, input int endpoint, input logic [31:0] seq,
                                              input logic [3:0] status, input logic [32:0] attr,
                                              input int source, input int ptr, input int code);
    logic [127:0] h;
    h          = '0;
    h[6:0]     = 7'(tag);
    h[14:7]    = 8'(endpoint);
    h[46:15]   = seq;
    h[50:47]   = status;
    h[83:51]   = attr;
    h[90:84]   = 7'(source);
    h[106:91]  = 16'(ptr);
    h[107]     = (code != CODE_OK);
    h[111:108] = 4'(code);
    h[127:112] = crc16(h[111:0]);
    return h;
  endfunction

  function automatic string chk_text(input logic [127:0] h);
    return $sformatf("tag=%0d ep=%0d seq=%0h st=%0h attr=%0h src=%0d ptr=%04h poison=%0d code=%s crc=%04h",
                     h[6:0], h[14:7], h[46:15], h[50:47], h[83:51], h[90:84], h[106:91], h[107],
                     code_name(int'(h[111:108])), h[127:112]);
  endfunction

  // ----------------------------------------------------------------------
  // One tracked read
  // ----------------------------------------------------------------------

  class ecs_read;
    int          port;
    int          tag;
    int          dest;
    int          source;
    int          ptr;
    logic [31:0] exp_seq;
    longint      snoop_edge;
    bit          recorded;     // snooped while the core domain was active
    bit          dropped;      // cleared by a core reset before its answer
    bit          answered;
    bit          answer_injected;
    int          answer_code;
    longint      answer_edge;
    longint      min_epoch;    // shortest epoch in force during its life
    bit          fence_seen;   // the port's fence bit may have been set during its life
    bit          fence_cleared;
    bit          ambiguous;    // a transmit-number load may have replaced its number

    function bit live();
      return recorded && !dropped && !answered;
    endfunction

    function string text();
      return $sformatf("port=%0d tag=%0d dest=%0d src=%0d ptr=%04h seq=%0h snooped@%0d",
                       port, tag, dest, source, ptr, exp_seq, snoop_edge);
    endfunction
  endclass

  // One response transferred on rspN
  class ecs_rsp;
    logic [127:0] hdr;
    longint       edge_n;
    ecs_read      target;
    bit           bad_crc;
  endclass

  // ----------------------------------------------------------------------
  // One port
  // ----------------------------------------------------------------------

  class ecs_port_model;
    int          id;
    logic [31:0] tn [ENDPOINTS];
    ecs_read     last_by_tag [TAGS];
    ecs_read     by_ptr [int];
    ecs_rsp      rsp_fifo [$];
    int          ptr_return [$];
    int          counters [COUNTERS];
    bit          fence_possible;
    bit          fence_clearing;
    int          max_latency;
    int          answers;
    int          injected_tags [$];
    int          last_injected = -1;

    function new(int id);
      this.id = id;
      reset();
    endfunction

    function void reset();
      foreach (tn[e]) tn[e] = '0;
      foreach (by_ptr[p]) by_ptr[p].dropped = 1;
      by_ptr.delete();
      rsp_fifo.delete();
      ptr_return.delete();
      foreach (counters[k]) counters[k] = 0;
      fence_possible = 0;
      fence_clearing = 0;
    endfunction

    function int live_count();
      return by_ptr.num();
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // The slice
  // ----------------------------------------------------------------------

  class ecs_ref_model;
    ecs_port_model port [PORTS];
    string         run_name;
    int            errors;
    int            max_errors = 20;
    longint        epoch_min;        // shortest epoch that may be in force now, 0 for none
    longint        epoch_now;
    bit            epoch_pending;
    int            ptr_slack = 5;    // pointer queue of 4 and the lane output register
    int            pointer_peak;
    int            code_seen [8];
    int            discarded;
    longint        slowest_timeout;
    int            parity_word = -1;  // table word whose reads fail parity, -1 for none

    function new(string run_name);
      this.run_name = run_name;
      for (int p = 0; p < PORTS; p++) port[p] = new(p);
      epoch_now = EPOCH_RESET;
      epoch_min = EPOCH_RESET;
    endfunction

    function void fail(longint edge_n, string msg);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL run %s edge %0d: %s", run_name, edge_n, msg);
    endfunction

    // Core reset clears the tables, queues, counters and registers
    function void core_reset();
      for (int p = 0; p < PORTS; p++) port[p].reset();
      epoch_now = EPOCH_RESET;
      epoch_min = EPOCH_RESET;
      epoch_pending = 0;
    endfunction

    // ------------------------------------------------------------------
    // Register writes as seen from the ring master
    // ------------------------------------------------------------------

    function longint epoch_or_never(longint value);
      return (value == 0) ? 64'h7fff_ffff_ffff : value;
    endfunction

    function void epoch_write_sent(longint value);
      epoch_pending = 1;
      epoch_min = (value != 0 && (epoch_min == 0 || value < epoch_min)) ? value : epoch_min;
      if (value != 0)
        for (int p = 0; p < PORTS; p++)
          foreach (port[p].by_ptr[k])
            if (port[p].by_ptr[k].min_epoch > value) port[p].by_ptr[k].min_epoch = value;
      epoch_now = value;
    endfunction

    function void epoch_write_done(longint value);
      epoch_pending = 0;
      epoch_min = value;
      epoch_now = value;
    endfunction

    function void fence_write_sent(logic [7:0] value);
      for (int p = 0; p < PORTS; p++) begin
        if (value[p]) begin
          port[p].fence_possible = 1;
          foreach (port[p].by_ptr[k]) port[p].by_ptr[k].fence_seen = 1;
        end else if (port[p].fence_possible) begin
          port[p].fence_clearing = 1;
          foreach (port[p].by_ptr[k])
            if (port[p].by_ptr[k].fence_seen) port[p].by_ptr[k].fence_cleared = 1;
        end
      end
    endfunction

    function void fence_write_done(logic [7:0] value);
      for (int p = 0; p < PORTS; p++) begin
        port[p].fence_possible = value[p];
        port[p].fence_clearing = 0;
      end
    endfunction

    function void clear_counter(int p, int k);
      port[p].counters[k] = 0;
    endfunction

    function void load_seq(int p, int endpoint, logic [31:0] value);
      port[p].tn[endpoint] = value;
    endfunction

    function logic [15:0] drain_value();
      logic [15:0] v;
      v = '0;
      for (int p = 0; p < PORTS; p++) v[p] = (port[p].live_count() == 0);
      return v;
    endfunction

    function bit quiet();
      for (int p = 0; p < PORTS; p++) begin
        if (port[p].live_count() != 0 || port[p].ptr_return.size() != 0) return 0;
        foreach (port[p].rsp_fifo[i]) if (!discardable(port[p].rsp_fifo[i])) return 0;
      end
      return 1;
    endfunction

    // Pointer live or waiting for a north lane on any port
    function bit ptr_busy(int ptr);
      bit busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        busy |= port[p].by_ptr.exists(ptr);
        foreach (port[p].ptr_return[i]) busy |= (port[p].ptr_return[i] == ptr);
      end
      return busy;
    endfunction

    // ------------------------------------------------------------------
    // West: snoop and response
    // ------------------------------------------------------------------

    function ecs_read snoop(int p, logic [63:0] desc, longint edge_n, bit active);
      ecs_read r;
      r = new();
      r.port       = p;
      r.tag        = int'(desc[6:0]);
      r.dest       = int'(desc[14:7]);
      r.source     = int'(desc[21:15]);
      r.ptr        = int'(desc[37:22]);
      r.snoop_edge = edge_n;
      r.recorded   = active;
      r.min_epoch  = epoch_or_never(epoch_min);
      if (epoch_pending && epoch_now != 0 && epoch_now < r.min_epoch) r.min_epoch = epoch_now;
      r.fence_seen = port[p].fence_possible;
      r.fence_cleared = port[p].fence_clearing;
      if (active) begin
        r.exp_seq = port[p].tn[r.dest];
        port[p].tn[r.dest] = port[p].tn[r.dest] + 1;
        if (port[p].by_ptr.exists(r.ptr))
          fail(edge_n, $sformatf("bench reused pointer %04h on port %0d while it is live", r.ptr, p));
        port[p].by_ptr[r.ptr] = r;
      end
      port[p].last_by_tag[r.tag] = r;
      return r;
    endfunction

    function void response(int p, logic [127:0] hdr, longint edge_n);
      ecs_rsp s;
      s = new();
      s.hdr     = hdr;
      s.edge_n  = edge_n;
      s.target  = port[p].last_by_tag[int'(hdr[6:0])];
      s.bad_crc = (crc16(hdr[111:0]) != hdr[127:112]);
      if (s.bad_crc) port[p].counters[0]++;
      port[p].rsp_fifo.push_back(s);
    endfunction

    // ------------------------------------------------------------------
    // East: one transfer on chkN; returns the read it answers, if any
    // ------------------------------------------------------------------

    function bit discardable(ecs_rsp s);
      ecs_read r = s.target;
      bit match = 0;
      if (r != null) if (r.live()) match = s.hdr[14:7] == 8'(r.dest) && (s.hdr[46:15] == r.exp_seq || r.ambiguous);
      return s.bad_crc && !match;
    endfunction

    // Expected answer to one response, given the code seen for ambiguous reads
    function void expect_answer(ecs_rsp s, int code, output int want_code, output logic [127:0] want);
      ecs_read r = s.target;
      bit      live = 0;
      int      source = NO_SOURCE;
      int      ptr = 0;
      if (r != null) live = r.live();
      if (!live)
        want_code = CODE_UNEXPECTED;
      else if (s.bad_crc)
        want_code = CODE_CRC;
      else if (r.tag == parity_word)
        want_code = CODE_PARITY;
      else if (s.hdr[14:7] != 8'(r.dest))
        want_code = CODE_ENDPOINT;
      else if (s.hdr[46:15] != r.exp_seq)
        want_code = CODE_SEQUENCE;
      else if (r.ambiguous && code == CODE_SEQUENCE)
        want_code = CODE_SEQUENCE;
      else
        want_code = CODE_OK;
      if (live && want_code != CODE_PARITY) begin
        source = r.source;
        ptr = r.ptr;
      end
      want = chk_header(int'(s.hdr[6:0]), int'(s.hdr[14:7]), s.hdr[46:15], s.hdr[50:47], s.hdr[83:51],
                        source, ptr, want_code);
    endfunction

    // A PARITY answer may answer the next response or be injected
    function bit parity_from_response(int p, logic [127:0] hdr);
      int           head = -1;
      int           want_code;
      logic [127:0] want;
      foreach (port[p].rsp_fifo[i]) if (head < 0 && !discardable(port[p].rsp_fifo[i])) head = i;
      if (head < 0) return 0;
      expect_answer(port[p].rsp_fifo[head], CODE_PARITY, want_code, want);
      return want_code == CODE_PARITY && want == hdr;
    endfunction

    function ecs_read chk(int p, logic [127:0] hdr, longint edge_n, output int latency);
      int           code;
      ecs_read      r;
      ecs_rsp       s;
      logic [127:0] want;
      int           want_code;
      latency = -1;
      code = int'(hdr[111:108]);
      code_seen[code & 7]++;
      port[p].answers++;

      if (hdr[127:112] != crc16(hdr[111:0]))
        fail(edge_n, $sformatf("port %0d chk CRC %04h, expected %04h: %s", p, hdr[127:112],
                               crc16(hdr[111:0]), chk_text(hdr)));
      if (code > CODE_PARITY || (code == CODE_PARITY && (parity_word < 0 || int'(hdr[6:0]) != parity_word))) begin
        fail(edge_n, $sformatf("port %0d chk code %s, which no stimulus can cause: %s", p,
                               code_name(code), chk_text(hdr)));
        return null;
      end

      if (code == CODE_TIMEOUT || code == CODE_FENCE ||
          (code == CODE_PARITY && !parity_from_response(p, hdr)))
        return injected(p, hdr, code, edge_n);

      // Answers to responses, in the order of the responses
      forever begin
        if (port[p].rsp_fifo.size() == 0) begin
          fail(edge_n, $sformatf("port %0d answer with no response outstanding: %s", p, chk_text(hdr)));
          return null;
        end
        s = port[p].rsp_fifo[0];
        if (discardable(s)) begin
          discarded++;
          void'(port[p].rsp_fifo.pop_front());
          continue;
        end
        break;
      end
      void'(port[p].rsp_fifo.pop_front());
      latency = int'(edge_n - s.edge_n);
      r = s.target;
      expect_answer(s, code, want_code, want);
      if (hdr != want) begin
        string what = "no read";
        if (r != null) what = r.text();
        fail(edge_n, $sformatf("port %0d answer to the response at edge %0d (%s)\n    seen     %s\n    expected %s",
                               p, s.edge_n, what, chk_text(hdr), chk_text(want)));
      end
      if (want_code != CODE_UNEXPECTED) begin
        retire(p, r, want_code, edge_n);
        return r;
      end
      count(p, want_code);
      return null;
    endfunction

    // Injected answers: timeout, fence, and parity on the faulty word
    function ecs_read injected(int p, logic [127:0] hdr, int code, longint edge_n);
      ecs_read      r;
      logic [127:0] want;
      int           ptr = int'(hdr[106:91]);
      int           tag = int'(hdr[6:0]);
      if (code == CODE_PARITY) begin
        r = port[p].last_by_tag[tag];
        if (r != null) if (!r.live()) r = null;
      end else if (port[p].by_ptr.exists(ptr))
        r = port[p].by_ptr[ptr];
      if (r == null) begin
        fail(edge_n, $sformatf("port %0d injected %s answer for no live read: %s", p,
                               code_name(code), chk_text(hdr)));
        return null;
      end
      if (code == CODE_PARITY)
        want = chk_header(r.tag, r.dest, r.exp_seq, 4'h0, 33'h0, NO_SOURCE, 0, code);
      else
        want = chk_header(r.tag, r.dest, r.exp_seq, 4'h0, 33'h0, r.source, r.ptr, code);
      if (r.ambiguous) want[46:15] = hdr[46:15];
      want[127:112] = crc16(want[111:0]);
      if (hdr != want)
        fail(edge_n, $sformatf("port %0d injected answer for read %s\n    seen     %s\n    expected %s",
                               p, r.text(), chk_text(hdr), chk_text(want)));
      if (code != CODE_PARITY && r.tag == parity_word)
        fail(edge_n, $sformatf("port %0d injected %s answer on tag %0d, whose table word fails parity: read %s",
                               p, code_name(code), r.tag, r.text()));
      if (code != CODE_FENCE && !(r.fence_seen && (r.fence_cleared || code == CODE_PARITY)) &&
          (edge_n - r.snoop_edge) < 3 * r.min_epoch)
        fail(edge_n, $sformatf("port %0d %s answer %0d cycles after snoop, epoch %0d: read %s",
                               p, code_name(code), edge_n - r.snoop_edge, r.min_epoch, r.text()));
      if (code == CODE_FENCE && !r.fence_seen)
        fail(edge_n, $sformatf("port %0d FENCE answer on a port that was never fenced: read %s",
                               p, r.text()));
      retire(p, r, code, edge_n);
      r.answer_injected = 1;
      port[p].injected_tags.push_back(r.tag);
      port[p].last_injected = r.tag;
      if (code == CODE_FENCE) begin
        port[p].ptr_return.push_back(r.ptr);
        if (port[p].ptr_return.size() > pointer_peak) pointer_peak = port[p].ptr_return.size();
        if (port[p].ptr_return.size() > ptr_slack)
          fail(edge_n, $sformatf("port %0d has %0d pointers waiting for the north lane",
                                 p, port[p].ptr_return.size()));
      end
      return r;
    endfunction

    function void count(int p, int code);
      int k = counter_of(code);
      if (k >= 0 && port[p].counters[k] != 16'hFFFF) port[p].counters[k]++;
    endfunction

    function void retire(int p, ecs_read r, int code, longint edge_n);
      r.answered    = 1;
      r.answer_code = code;
      r.answer_edge = edge_n;
      if (code == CODE_TIMEOUT && edge_n - r.snoop_edge > slowest_timeout) slowest_timeout = edge_n - r.snoop_edge;
      port[p].by_ptr.delete(r.ptr);
      count(p, code);
    endfunction

    // ------------------------------------------------------------------
    // North: one pointer transfer on lane L
    // ------------------------------------------------------------------

    function void pointer(int lane, logic [15:0] ptr, longint edge_n);
      string heads = "";
      for (int p = 4 * lane; p < 4 * lane + 4; p++) begin
        if (port[p].ptr_return.size() != 0 && port[p].ptr_return[0] == int'(ptr)) begin
          void'(port[p].ptr_return.pop_front());
          return;
        end
        if (port[p].ptr_return.size() != 0) heads = {heads, $sformatf(" %04h (port %0d)", port[p].ptr_return[0], p)};
      end
      fail(edge_n, $sformatf("lane %0d returned pointer %04h, expected one of:%s", lane, ptr,
                             heads == "" ? " none" : heads));
    endfunction

    function string histogram();
      string text = "";
      for (int c = 0; c < 8; c++) text = {text, $sformatf("%s=%0d ", code_name(c), code_seen[c])};
      return {text, $sformatf("discarded=%0d pointer_peak=%0d slowest_timeout=%0d", discarded, pointer_peak,
                              slowest_timeout)};
    endfunction

    // Responses still waiting for an answer must all be discardable at the end
    function void settle(longint edge_n);
      for (int p = 0; p < PORTS; p++) begin
        while (port[p].rsp_fifo.size() != 0) begin
          ecs_rsp s = port[p].rsp_fifo.pop_front();
          if (discardable(s)) discarded++;
          else
            fail(edge_n, $sformatf("port %0d response at edge %0d was never answered: %s",
                                   p, s.edge_n, chk_text(s.hdr)));
        end
      end
    endfunction
  endclass

endpackage
