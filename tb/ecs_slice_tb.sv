// ----------------------------------------------------------------------
// ecs_slice_tb.sv  Self-checking testbench of the error containment slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package ecs_link_pkg;
  import ecs_ref_model_pkg::*;

  localparam int KIND_NORMAL  = 0;
  localparam int KIND_DROP    = 1;
  localparam int KIND_LATE    = 2;
  localparam int KIND_CORRUPT = 3;
  localparam int KIND_RESEND  = 4;
  localparam int KIND_STRAY   = 5;

  // Response of a directed read
  localparam int RM_RANDOM     = 0;   // as the knobs say
  localparam int RM_GOOD       = 1;
  localparam int RM_SEQ        = 2;   // sequence number off
  localparam int RM_EP         = 3;   // endpoint off
  localparam int RM_BAD_CRC    = 4;   // bad CRC, tag, endpoint and sequence intact
  localparam int RM_GARBLE_SEQ = 5;   // bad CRC and a corrupted sequence field
  localparam int RM_GARBLE_EP  = 6;   // bad CRC and a corrupted endpoint field
  localparam int RM_DROP       = 7;   // no response
  localparam int RM_LATE       = 8;   // response only after the read is answered
  localparam int RM_DUP        = 9;   // good response, sent twice

  // Pointers come from one scrambled sequence shared by every port, so a pointer
  // is unique on its north lane and its bits vary in every position.
  int unsigned ptr_sequence = 0;

  function automatic int scrambled_ptr(int unsigned n);
    return int'(((n * 32'd40503) ^ 32'h0000_A5C3) & 32'h0000_FFFF);
  endfunction

  function automatic int pick(int lo, int hi);
    return (hi <= lo) ? lo : int'($urandom_range(hi, lo));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Invert one bit of a header in bits hi:lo. The index is drawn first, since an
  // index with a side effect in a compound assignment may be drawn twice.
  function automatic logic [127:0] flip(logic [127:0] hdr, int lo, int hi);
    int b = pick(lo, hi);
    hdr[b] = ~hdr[b];
    return hdr;
  endfunction

  // Traffic settings of one port
  class ecs_knobs;
    int snoop_pct     = 100;
    int nonread_pct   = 0;
    int snp_ready_pct = 100;
    int delay_min     = 4;
    int delay_max     = 24;
    int far_pct       = 0;     // share of responses with the long delay below
    int far_min       = 0;
    int far_max       = 0;
    bit in_order      = 0;
    int ep_lo         = 0;
    int ep_hi         = 255;
    int ep_set [$];
    bit sweep         = 0;
    int same_ep_pct   = 0;
    int pair_ep_pct   = 0;
    int reuse_pct     = 0;
    int wide_tag_pct  = 0;     // reads with a tag the slice does not track
    int bad_crc_pct   = 0;
    int corrupt_pct   = 0;
    int seq_pct       = 0;
    int ep_err_pct    = 0;
    int stray_pct     = 0;
    int stray_bad_pct = 0;
    int dup_pct       = 0;
    int drop_pct      = 0;
    int late_pct      = 0;
    int resend_pct    = 50;
    int chk_mode      = 0;     // 0 ready, 1 random, 2 long stretches
    int chk_ready_pct = 100;
    int garble_pct    = 0;     // bad CRC with a corrupted endpoint or sequence field
    int avoid_ep [$];
    bit snoop_on      = 1;
    bit rsp_on        = 1;
  endclass

  // A read the test asks for: its tag, and optionally endpoint, pointer and response
  class ecs_directed;
    int      tag;
    int      dest = -1;
    int      ptr  = -1;
    int      mode = RM_RANDOM;
    ecs_read rd;
  endclass

  // One response the far end owes, or a read left without one
  class ecs_pending;
    ecs_read      rd;
    int           kind;
    int           tag;
    int           alt_tag;
    int           dest;
    logic [31:0]  seq;
    logic [3:0]   status;
    logic [32:0]  attr;
    logic [27:0]  reserved;
    longint       due;
    logic [127:0] hdr;
    int           mode = RM_RANDOM;

    function logic [127:0] good_header();
      return rsp_header(tag, dest, seq, status, attr, reserved);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Link layer and far end of one port
  // ----------------------------------------------------------------------

  class ecs_link_port;
    int           id;
    ecs_knobs     knobs;
    logic [31:0]  count [ENDPOINTS];
    bit           busy [TAGS];
    bit           blocked [TAGS];
    bit           reserved [TAGS];   // kept for directed reads
    longint       last_snoop [TAGS];
    int           freed_now;
    ecs_pending   pend [$];
    ecs_pending   waiting [$];
    bit           rsp_valid;
    logic [127:0] rsp_hdr;
    ecs_pending   rsp_cur;
    bit           snp_valid;
    logic [63:0]  snp_desc;
    ecs_ref_model model;
    ecs_directed  directed [$];
    ecs_directed  snp_directed;
    int           last_dest;
    int           sweep_next;
    int           snoops;
    int           responses;
    int           corrupt_live;
    int           reuse_same_edge;
    int           same_endpoint;
    int           pair_endpoint;
    int           prev_dest = -1;
    longint       prev_edge = -10;

    function new(int id);
      this.id = id;
      knobs = new();
      foreach (count[e]) count[e] = '0;
      foreach (busy[t]) begin
        busy[t] = 0;
        blocked[t] = 0;
        reserved[t] = 0;
        last_snoop[t] = -100;
      end
      freed_now = -1;
    endfunction

    function int busy_tags();
      int n = 0;
      foreach (busy[t]) n += busy[t];
      return n;
    endfunction

    function bit idle();
      return busy_tags() == 0 && pend.size() == 0 && waiting.size() == 0 && !rsp_valid && !snp_valid &&
             directed.size() == 0;
    endfunction

    function int free_tag();
      int t;
      int start;
      if (freed_now >= 0 && !busy[freed_now] && !blocked[freed_now] && !reserved[freed_now] &&
          chance(knobs.reuse_pct))
        return freed_now;
      repeat (6) begin
        t = pick(0, OUTSTANDING - 1);
        if (!busy[t] && !blocked[t] && !reserved[t]) return t;
      end
      start = pick(0, OUTSTANDING - 1);
      for (int i = 0; i < OUTSTANDING; i++) begin
        t = (start + i) % OUTSTANDING;
        if (!busy[t] && !blocked[t] && !reserved[t]) return t;
      end
      return -1;
    endfunction

    function int pick_dest();
      int d;
      if (knobs.sweep) begin
        d = sweep_next;
        sweep_next = (sweep_next + 1) % ENDPOINTS;
        return d;
      end
      if (knobs.ep_set.size() != 0) d = knobs.ep_set[pick(0, knobs.ep_set.size() - 1)];
      else d = pick(knobs.ep_lo, knobs.ep_hi);
      if (knobs.ep_set.size() == 0) begin
        if (chance(knobs.same_ep_pct)) d = last_dest;
        else if (chance(knobs.pair_ep_pct)) d = last_dest ^ 1;
      end
      for (int i = 0; i < ENDPOINTS && avoided(d); i++) d = (d + 1) % ENDPOINTS;
      last_dest = d;
      return d;
    endfunction

    function bit avoided(int d);
      foreach (knobs.avoid_ep[i]) if (knobs.avoid_ep[i] == d) return 1;
      return 0;
    endfunction

    // Written as a plain while loop: Verilator 5.046 loses the value of a do-while
    // or for-break form of this loop.
    function int next_ptr();
      int v;
      v = scrambled_ptr(ptr_sequence);
      ptr_sequence = ptr_sequence + 1;
      while (model.ptr_busy(v)) begin
        v = scrambled_ptr(ptr_sequence);
        ptr_sequence = ptr_sequence + 1;
      end
      return v;
    endfunction

    // Offer a descriptor on snpN for the coming edge
    function void offer_snoop();
      int t;
      if (snp_valid) return;
      if (directed.size() != 0) begin
        ecs_directed d = directed[0];
        if (busy[d.tag] || blocked[d.tag]) return;
        void'(directed.pop_front());
        busy[d.tag] = 1;
        snp_desc = read_desc(d.tag, d.dest >= 0 ? d.dest : pick_dest(), pick(0, 71),
                             d.ptr >= 0 ? d.ptr : next_ptr(), 25'($urandom));
        snp_valid = 1;
        snp_directed = d;
        return;
      end
      if (!knobs.snoop_on || !chance(knobs.snoop_pct)) return;
      if (chance(knobs.nonread_pct)) begin
        snp_desc = {$urandom, $urandom};
        snp_desc[38] = 1'b0;
        snp_valid = 1;
        return;
      end
      if (chance(knobs.wide_tag_pct)) begin
        snp_desc = read_desc(pick(OUTSTANDING, TAGS - 1), pick(0, 255), pick(0, 71), pick(0, 65535), 25'($urandom));
        snp_valid = 1;
        return;
      end
      t = free_tag();
      if (t < 0) return;
      busy[t] = 1;
      snp_desc = read_desc(t, pick_dest(), pick(0, 71), next_ptr(), 25'($urandom));
      snp_valid = 1;
    endfunction

    // The far end receives a read
    function void snooped(ecs_read r, longint edge_n);
      ecs_pending p = new();
      p.rd       = r;
      p.tag      = r.tag;
      p.alt_tag  = -1;
      p.dest     = r.dest;
      p.seq      = count[r.dest];
      p.status   = 4'($urandom);
      p.attr     = {1'($urandom), $urandom};
      p.reserved = 28'($urandom);
      count[r.dest] = count[r.dest] + 1;
      last_snoop[r.tag] = edge_n;
      if (r.tag == freed_now) reuse_same_edge++;
      if (prev_edge == edge_n - 1 && prev_dest == r.dest) same_endpoint++;
      if (prev_edge == edge_n - 1 && prev_dest == (r.dest ^ 1)) pair_endpoint++;
      prev_dest = r.dest;
      prev_edge = edge_n;
      if (snp_directed != null) begin
        snp_directed.rd = r;
        p.mode = snp_directed.mode;
        snp_directed = null;
      end
      if (p.mode == RM_DROP || (p.mode == RM_RANDOM && chance(knobs.drop_pct))) begin
        p.kind = KIND_DROP;
        waiting.push_back(p);
      end else if (p.mode == RM_LATE || (p.mode == RM_RANDOM && chance(knobs.late_pct))) begin
        p.kind = KIND_LATE;
        waiting.push_back(p);
      end else begin
        p.kind = KIND_NORMAL;
        if (p.mode == RM_RANDOM && chance(knobs.far_pct)) p.due = edge_n + pick(knobs.far_min, knobs.far_max);
        else p.due = edge_n + pick(knobs.delay_min, knobs.delay_max);
        pend.push_back(p);
      end
    endfunction

    // Reads left without a response are released once answered
    function void service_waiting(longint edge_n);
      for (int i = waiting.size() - 1; i >= 0; i--) begin
        ecs_pending w = waiting[i];
        if (w.rd.live()) continue;
        waiting.delete(i);
        if (w.kind == KIND_DROP) begin
          busy[w.tag] = 0;
        end else begin
          w.due = edge_n + pick(1, 20);
          pend.push_back(w);
        end
      end
    endfunction

    function bit tag_quiet(int t, longint edge_n);
      return !busy[t] && !blocked[t] && last_snoop[t] <= edge_n - 2;
    endfunction

    function ecs_pending make_stray(longint edge_n, bit bad);
      ecs_pending s;
      int t = pick(0, TAGS - 1);
      if (!tag_quiet(t, edge_n)) return null;
      s = new();
      s.kind = KIND_STRAY;
      s.tag  = t;
      s.hdr  = rsp_header(t, pick(0, 255), $urandom, 4'($urandom), {1'($urandom), $urandom}, 28'($urandom));
      if (bad) s.hdr = flip(s.hdr, 112, 127);
      return s;
    endfunction

    // Present a response on rspN for the coming edge
    function void pick_response(longint edge_n);
      ecs_pending c;
      int idx;
      int roll;
      if (rsp_valid || !knobs.rsp_on) return;
      c = null;
      if (chance(knobs.stray_pct)) c = make_stray(edge_n, 0);
      else if (chance(knobs.stray_bad_pct)) c = make_stray(edge_n, 1);
      if (c == null) begin
        idx = -1;
        if (knobs.in_order) begin
          if (pend.size() != 0 && pend[0].due <= edge_n) idx = 0;
        end else if (pend.size() != 0) begin
          int start = pick(0, pend.size() - 1);
          for (int i = 0; i < pend.size(); i++) begin
            int k = (start + i) % pend.size();
            if (pend[k].due <= edge_n) begin
              idx = k;
              break;
            end
          end
        end
        if (idx < 0) return;
        c = pend[idx];
        pend.delete(idx);
      end

      if (c.kind == KIND_STRAY) begin
        if (!tag_quiet(c.tag, edge_n)) return;
        blocked[c.tag] = 1;
      end else begin
        c.hdr = c.good_header();
        if (c.kind == KIND_NORMAL && c.mode != RM_RANDOM) begin
          case (c.mode)
            RM_SEQ:        c.hdr = rsp_header(c.tag, c.dest, c.seq + 32'(pick(1, 1000)), c.status, c.attr, c.reserved);
            RM_EP:         c.hdr = rsp_header(c.tag, c.dest ^ pick(1, 255), c.seq, c.status, c.attr, c.reserved);
            RM_BAD_CRC:    if (pick(0, 1)) c.hdr = flip(c.hdr, 112, 127); else c.hdr = flip(c.hdr, 47, 111);
            RM_GARBLE_SEQ: c.hdr = flip(c.hdr, 15, 46);
            RM_GARBLE_EP:  c.hdr = flip(c.hdr, 7, 14);
            default: ;
          endcase
        end else if (c.kind == KIND_NORMAL && !c.rd.ambiguous) begin
          roll = pick(0, 99);
          if (roll < knobs.bad_crc_pct) begin
            if (pick(0, 1)) c.hdr = flip(c.hdr, 112, 127); else c.hdr = flip(c.hdr, 47, 111);
          end else if ((roll -= knobs.bad_crc_pct) < knobs.corrupt_pct) begin
            int t = -1;
            // Mostly a tag with a live read, so a wrong retire would show
            for (int i = 0; i < 8 && t < 0; i++) begin
              int c2 = (i < 6) ? pick(0, OUTSTANDING - 1) : pick(0, TAGS - 1);
              if (c2 != c.tag && !blocked[c2] && last_snoop[c2] <= edge_n - 2 && (busy[c2] || i >= 6)) t = c2;
            end
            if (t >= 0) begin
              blocked[t] = 1;
              c.alt_tag = t;
              c.kind = KIND_CORRUPT;
              c.hdr[6:0] = 7'(t);
              corrupt_live += busy[t];
            end
          end else if ((roll -= knobs.corrupt_pct) < knobs.seq_pct) begin
            c.hdr = rsp_header(c.tag, c.dest, c.seq + 32'(pick(1, 1000)), c.status, c.attr, c.reserved);
          end else if ((roll -= knobs.seq_pct) < knobs.ep_err_pct) begin
            c.hdr = rsp_header(c.tag, c.dest ^ pick(1, 255), c.seq, c.status, c.attr, c.reserved);
          end else if ((roll -= knobs.ep_err_pct) < knobs.garble_pct) begin
            c.hdr = flip(c.hdr, 7, 46);
          end
        end
      end
      rsp_valid = 1;
      rsp_hdr   = c.hdr;
      rsp_cur   = c;
    endfunction

    // The response on rspN was transferred
    function void rsp_done(longint edge_n);
      ecs_pending c = rsp_cur;
      rsp_valid = 0;
      rsp_cur   = null;
      responses++;
      case (c.kind)
        KIND_STRAY: blocked[c.tag] = 0;
        KIND_CORRUPT: begin
          blocked[c.alt_tag] = 0;
          if (chance(knobs.resend_pct)) begin
            c.kind = KIND_RESEND;
            c.due  = edge_n + pick(4, 30);
            pend.push_back(c);
          end else begin
            c.kind = KIND_DROP;
            waiting.push_back(c);
          end
        end
        default: begin
          // A response with a bad CRC frees no tag, since its read may still be live
          // and left to its timeout (Error containment slice: ports and registers,
          // section 4.1).
          if (crc16(c.hdr[111:0]) != c.hdr[127:112]) begin
            c.kind = KIND_DROP;
            waiting.push_back(c);
            return;
          end
          busy[c.tag] = 0;
          freed_now = c.tag;
          if (c.kind == KIND_NORMAL && (c.mode == RM_DUP || (c.mode == RM_RANDOM && chance(knobs.dup_pct)))) begin
            ecs_pending d = new();
            d.kind = KIND_STRAY;
            d.tag  = c.tag;
            d.hdr  = c.hdr;
            d.due  = edge_n + pick(1, 10);
            pend.push_back(d);
          end
        end
      endcase
    endfunction
  endclass

endpackage

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module ecs_slice_tb;
  import ecs_ref_model_pkg::*;
  import ecs_link_pkg::*;

  // Clocks
  real    period_ns = 1.0;
  real    ring_period_ns;
  logic   core_clk = 0;
  logic   ring_clk = 0;
  longint cyc  = 0;
  longint rcyc = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    ring_period_ns = 5.02 * period_ns;
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_period_ns * 0.37);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic         snp_valid [PORTS];
  logic         snp_ready [PORTS];
  logic [63:0]  snp_desc  [PORTS];
  logic         rsp_valid [PORTS];
  logic [127:0] rsp_hdr   [PORTS];
  wire          rsp_ready [PORTS];
  wire          chk_valid [PORTS];
  wire  [127:0] chk_hdr   [PORTS];
  logic         chk_ready [PORTS];
  wire  [7:0]   reroute_mask;
  wire          bpr_valid [2];
  wire  [15:0]  bpr_ptr   [2];
  logic         bpr_ready [2];
  logic         ring_in_valid = 0;
  logic [3:0]   ring_in_hop   = 0;
  logic [1:0]   ring_in_cmd   = 0;
  logic [9:0]   ring_in_addr  = 0;
  logic [15:0]  ring_in_data  = 0;
  wire          ring_out_valid;
  wire  [3:0]   ring_out_hop;
  wire  [1:0]   ring_out_cmd;
  wire  [9:0]   ring_out_addr;
  wire  [15:0]  ring_out_data;
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  wire  [15:0]  scan_out;

  ecs_slice dut (
    .snp0_valid(snp_valid[0]), .snp0_ready(snp_ready[0]), .snp0_desc(snp_desc[0]),
    .rsp0_valid(rsp_valid[0]), .rsp0_hdr(rsp_hdr[0]), .rsp0_ready(rsp_ready[0]),
    .chk0_valid(chk_valid[0]), .chk0_hdr(chk_hdr[0]), .chk0_ready(chk_ready[0]),
    .snp1_valid(snp_valid[1]), .snp1_ready(snp_ready[1]), .snp1_desc(snp_desc[1]),
    .rsp1_valid(rsp_valid[1]), .rsp1_hdr(rsp_hdr[1]), .rsp1_ready(rsp_ready[1]),
    .chk1_valid(chk_valid[1]), .chk1_hdr(chk_hdr[1]), .chk1_ready(chk_ready[1]),
    .snp2_valid(snp_valid[2]), .snp2_ready(snp_ready[2]), .snp2_desc(snp_desc[2]),
    .rsp2_valid(rsp_valid[2]), .rsp2_hdr(rsp_hdr[2]), .rsp2_ready(rsp_ready[2]),
    .chk2_valid(chk_valid[2]), .chk2_hdr(chk_hdr[2]), .chk2_ready(chk_ready[2]),
    .snp3_valid(snp_valid[3]), .snp3_ready(snp_ready[3]), .snp3_desc(snp_desc[3]),
    .rsp3_valid(rsp_valid[3]), .rsp3_hdr(rsp_hdr[3]), .rsp3_ready(rsp_ready[3]),
    .chk3_valid(chk_valid[3]), .chk3_hdr(chk_hdr[3]), .chk3_ready(chk_ready[3]),
    .snp4_valid(snp_valid[4]), .snp4_ready(snp_ready[4]), .snp4_desc(snp_desc[4]),
    .rsp4_valid(rsp_valid[4]), .rsp4_hdr(rsp_hdr[4]), .rsp4_ready(rsp_ready[4]),
    .chk4_valid(chk_valid[4]), .chk4_hdr(chk_hdr[4]), .chk4_ready(chk_ready[4]),
    .snp5_valid(snp_valid[5]), .snp5_ready(snp_ready[5]), .snp5_desc(snp_desc[5]),
    .rsp5_valid(rsp_valid[5]), .rsp5_hdr(rsp_hdr[5]), .rsp5_ready(rsp_ready[5]),
    .chk5_valid(chk_valid[5]), .chk5_hdr(chk_hdr[5]), .chk5_ready(chk_ready[5]),
    .snp6_valid(snp_valid[6]), .snp6_ready(snp_ready[6]), .snp6_desc(snp_desc[6]),
    .rsp6_valid(rsp_valid[6]), .rsp6_hdr(rsp_hdr[6]), .rsp6_ready(rsp_ready[6]),
    .chk6_valid(chk_valid[6]), .chk6_hdr(chk_hdr[6]), .chk6_ready(chk_ready[6]),
    .snp7_valid(snp_valid[7]), .snp7_ready(snp_ready[7]), .snp7_desc(snp_desc[7]),
    .rsp7_valid(rsp_valid[7]), .rsp7_hdr(rsp_hdr[7]), .rsp7_ready(rsp_ready[7]),
    .chk7_valid(chk_valid[7]), .chk7_hdr(chk_hdr[7]), .chk7_ready(chk_ready[7]),
    .reroute_mask(reroute_mask),
    .bpr0_valid(bpr_valid[0]), .bpr0_ptr(bpr_ptr[0]), .bpr0_ready(bpr_ready[0]),
    .bpr1_valid(bpr_valid[1]), .bpr1_ptr(bpr_ptr[1]), .bpr1_ready(bpr_ready[1]),
    .ring_in_valid(ring_in_valid), .ring_in_hop(ring_in_hop), .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_hop(ring_out_hop), .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  string        test;
  int unsigned  seed;
  ecs_ref_model model;
  ecs_link_port link [PORTS];
  int           errors;

  // Core reset bookkeeping, in core edges
  longint core_assert_edge = 2;
  longint core_rel1 = -1;
  bit     core_rel_pending = 0;
  bit     core_reset_req = 0;
  bit     core_release_req = 0;

  // Ring reset bookkeeping, in ring edges
  longint ring_assert_edge = 2;
  longint ring_rel1 = -1;
  bit     ring_rel_pending = 0;
  bit     ring_reset_req = 0;
  bit     ring_release_req = 0;

  // Core reset as the ring node sees it, in ring edges
  longint core_release_ring_edge = -1;   // ring edge 1 after core_rst_n rises, -1 from its fall
  bit     core_release_ring_pending = 0;

  // East and north
  bit           chk_hold [PORTS];
  logic [127:0] chk_last [PORTS];
  int           chk_run  [PORTS];
  bit           chk_level [PORTS];
  int           chk_mode_now [PORTS];
  int           blocked_accepts [PORTS];
  int           blocked_cycles [PORTS];
  int           bpr_mode = 0;
  int           bpr_ready_pct = 100;
  bit           bpr_hold [2];
  logic [15:0]  bpr_last [2];
  int           bpr_run [2];
  bit           bpr_level [2];
  bit           bpr_force_low [2];
  bit           drain_mode = 0;

  // Figures
  bit     strict_latency = 0;
  longint late_bound = 0;       // cycles within which a read without a response must be answered
  longint late_bound_from = 0;  // applies to reads snooped from this cycle on
  bit     snoop_active_only = 0;
  int     first_active_responses = 0;
  int     trace_port = -1;
  longint trace_from = 0;
  longint trace_to = 0;
  int     max_latency = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_snoops = 0;
  longint window_responses = 0;
  int     max_blocked_accepts = 0;

  // Register shadows
  logic [15:0] epoch_shadow = EPOCH_RESET;
  logic [7:0]  fence_shadow = 8'h00;
  bit          fence_inflight = 0;
  longint      fence_settle = 0;

  // Responder slot on rspN_ready
  int     chk_high_for [PORTS];   // edges with chkN_ready high in a row
  longint slot_last [PORTS];      // last low edge while the output queue was empty, -1 for none
  bit     marks_wait [PORTS];     // the test knows that marked entries wait
  int     slot_high_run [PORTS];
  int     slot_lows = 0;
  int     slot_gap_checks = 0;

  // Injected-answer order
  int     known_last [PORTS];     // tag injected last, -1 when unknown
  int     burst_tags [PORTS][$];

  // Ambiguous reads of a transmit-number load
  bit      amb_on = 0;
  int      amb_port = -1;
  int      amb_ep = -1;
  ecs_read amb_reads [$];

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) $display("BENCH FAIL run %s cycle %0d: %s", test, cyc, msg);
  endfunction

  function automatic bit core_active(longint edge_n);
    return core_rst_n && core_rel1 >= 0 && edge_n >= core_rel1 + 3;
  endfunction

  // Outputs must be low from the first edge after the reset pin falls up to edge 2 after it rises
  function automatic bit core_quiet_cycle(longint c);
    return c >= core_assert_edge && (core_rel1 < 0 || c <= core_rel1 + 1);
  endfunction

  // Junk on rspN_hdr between responses, with its CRC inverted so that a header
  // taken without rspN_valid shows as a CRC failure. It is made from the edge
  // and port, to leave the random stream of every run as it was.
  function automatic logic [127:0] idle_header(int p, longint edge_n);
    logic [63:0]  x;
    logic [111:0] body;
    x    = 64'(edge_n) * 64'h9E37_79B9_7F4A_7C15 + 64'(p + 1) * 64'hBF58_476D_1CE4_E5B9;
    body = {x[47:0], x ^ {x[31:0], x[63:32]}};
    return {~crc16(body), body};
  endfunction

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
    if (core_rel_pending && core_rst_n) begin
      core_rel1 <= cyc + 1;
      core_rel_pending <= 0;
    end
  end

  always @(posedge ring_clk) begin
    rcyc <= rcyc + 1;
    if (ring_rel_pending && ring_rst_n) begin
      ring_rel1 <= rcyc + 1;
      ring_rel_pending <= 0;
    end
    if (core_release_ring_pending && core_rst_n) begin
      core_release_ring_edge <= rcyc + 1;
      core_release_ring_pending <= 0;
    end
  end

  // ----------------------------------------------------------------------
  // Core side, once per cycle at the falling edge
  // ----------------------------------------------------------------------

  // Ready level of one east port (which < 8) or north lane (which >= 8)
  function automatic bit next_level(input int which, input int mode, input int pct);
    int run;
    bit level;
    bit result;
    run   = (which < 8) ? chk_run[which] : bpr_run[which - 8];
    level = (which < 8) ? chk_level[which] : bpr_level[which - 8];
    case (mode)
      0: result = 1;
      1: result = chance(pct);
      default: begin
        if (run == 0) begin
          case (pick(0, 3))
            0: begin level = 0; run = pick(20, 300); end
            1: begin level = 1; run = pick(10, 100); end
            default: run = -pick(20, 200);
          endcase
        end
        if (run < 0) begin
          run++;
          result = chance(pct);
        end else begin
          run--;
          result = level;
        end
      end
    endcase
    if (which < 8) begin
      chk_run[which] = run;
      chk_level[which] = level;
    end else begin
      bpr_run[which - 8] = run;
      bpr_level[which - 8] = level;
    end
    return result;
  endfunction

  // Core reset pin, at a falling edge of core_clk or between edges
  function automatic void core_pin_fall();
    core_rst_n = 0;
    core_assert_edge = cyc + 1;
    core_rel1 = -1;
    core_release_ring_edge = -1;
    core_release_ring_pending = 0;
    model.core_reset();
    epoch_shadow = EPOCH_RESET;
    fence_shadow = 8'h00;
    for (int p = 0; p < PORTS; p++) chk_hold[p] = 0;
    for (int l = 0; l < 2; l++) bpr_hold[l] = 0;
  endfunction

  function automatic void core_pin_rise();
    core_rst_n = 1;
    core_rel_pending = 1;
    core_release_ring_pending = 1;
  endfunction

  always @(negedge core_clk) core_step();

  task automatic core_step();
    longint e;
    bit     quiet_now;
    bit     first_active;
    bit     active;
    e = cyc + 1;

    if (core_reset_req) begin
      core_reset_req = 0;
      core_pin_fall();
    end else if (core_release_req) begin
      core_release_req = 0;
      core_pin_rise();
    end

    quiet_now = core_quiet_cycle(cyc);
    first_active = (core_rel1 >= 0 && cyc == core_rel1 + 2);
    active = core_active(e);

    if (quiet_now && reroute_mask !== 8'h00)
      fail($sformatf("reroute_mask %02h while the core domain is not active", reroute_mask));
    if (!quiet_now && core_rst_n && !fence_inflight && cyc > fence_settle && reroute_mask !== fence_shadow)
      fail($sformatf("reroute_mask %02h, FENCE is %02h", reroute_mask, fence_shadow));

    for (int p = 0; p < PORTS; p++) begin
      ecs_link_port lk = link[p];
      bit ready;
      bit rsp_go;
      bit snp_go;
      lk.freed_now = -1;

      if (quiet_now) begin
        if (rsp_ready[p] !== 1'b0) fail($sformatf("rsp%0d_ready high while the core domain is not active", p));
        if (chk_valid[p] !== 1'b0) fail($sformatf("chk%0d_valid high while the core domain is not active", p));
      end
      if (first_active && rsp_ready[p] !== 1'b1)
        fail($sformatf("rsp%0d_ready low in the first active cycle after reset", p));

      // East
      if (!active) ready = 0;
      else if (drain_mode) ready = 1;
      else ready = next_level(p, lk.knobs.chk_mode, lk.knobs.chk_ready_pct);
      if (chk_hold[p]) begin
        if (chk_valid[p] !== 1'b1)
          fail($sformatf("chk%0d_valid fell without a transfer", p));
        else if (chk_hdr[p] !== chk_last[p])
          fail($sformatf("chk%0d_hdr changed while waiting: %s -> %s", p, chk_text(chk_last[p]),
                         chk_text(chk_hdr[p])));
      end
      if (chk_valid[p] === 1'b1 && ready) begin
        int lat;
        void'(model.chk(p, chk_hdr[p], e, lat));
        if (lat >= 0) begin
          if (lat < 4) fail($sformatf("chk%0d answer %0d edges after its response, earliest is 4", p, lat));
          if (strict_latency && lat != 4)
            fail($sformatf("chk%0d answer %0d edges after its response without backpressure, expected 4", p, lat));
          if (window_start >= 0 && lat > max_latency) max_latency = lat;
        end
        chk_hold[p] = 0;
      end else begin
        chk_hold[p] = (chk_valid[p] === 1'b1) && !quiet_now && core_rst_n;
        chk_last[p] = chk_hdr[p];
      end
      chk_ready[p] = ready;

      // With chkN_ready high for a while and room in the pointer queue, the output
      // queue is empty, so every low cycle of rspN_ready is a responder slot. A FENCE
      // answer waiting for pointer room holds the output queue.
      if (active && chk_high_for[p] >= 16) begin
        if (rsp_ready[p] === 1'b0) begin
          slot_lows++;
          if (slot_last[p] >= 0 && e - slot_last[p] < 4)
            fail($sformatf("rsp%0d_ready low at edges %0d and %0d, closer than four cycles", p, slot_last[p], e));
          slot_last[p] = e;
        end
      end else
        slot_last[p] = -1;
      chk_high_for[p] = (active && ready && model.port[p].ptr_return.size() <= 2) ? chk_high_for[p] + 1 : 0;
      if (active && marks_wait[p]) begin
        slot_gap_checks++;
        slot_high_run[p] = (rsp_ready[p] === 1'b1) ? slot_high_run[p] + 1 : 0;
        if (slot_high_run[p] == 4)
          fail($sformatf("rsp%0d_ready high for four cycles up to edge %0d while marked entries wait", p, e));
      end else
        slot_high_run[p] = 0;

      if (active && !ready && !drain_mode) blocked_cycles[p]++;
      else begin
        blocked_cycles[p] = 0;
        blocked_accepts[p] = 0;
      end

      if (p == trace_port && cyc >= trace_from && cyc <= trace_to)
        $display("trace %0d port %0d: rsp %0d/%0d chk %0d/%0d %s live=%0d waiting=%0d", e, p, lk.rsp_valid,
                 rsp_ready[p], chk_valid[p], ready, chk_valid[p] ? chk_text(chk_hdr[p]) : "",
                 model.port[p].live_count(), lk.waiting.size());

      // West: responses
      lk.service_waiting(e);
      if (late_bound > 0)
        foreach (lk.waiting[i]) begin
          ecs_read r = lk.waiting[i].rd;
          if (r.live() && r.snoop_edge >= late_bound_from && e - r.snoop_edge == late_bound)
            fail($sformatf("read %s without a response still unanswered after %0d cycles", r.text(), late_bound));
        end
      if (!lk.rsp_valid) lk.rsp_hdr = idle_header(p, e);
      if (active) lk.pick_response(e);
      rsp_go = lk.rsp_valid && (e != core_assert_edge) && rsp_ready[p] === 1'b1 && core_rst_n;
      rsp_valid[p] = lk.rsp_valid && (e != core_assert_edge);
      rsp_hdr[p]   = lk.rsp_hdr;
      if (rsp_go) begin
        if (!active) fail($sformatf("rsp%0d transfer at edge %0d while the core domain is not active", p, e));
        if (core_rel1 >= 0 && e == core_rel1 + 3) first_active_responses++;
        model.response(p, lk.rsp_hdr, e);
        lk.rsp_done(e);
        if (e > window_start && window_start >= 0 && window_end < 0) window_responses++;
        if (blocked_cycles[p] > 0) begin
          blocked_accepts[p]++;
          if (blocked_accepts[p] > max_blocked_accepts) max_blocked_accepts = blocked_accepts[p];
          if (blocked_accepts[p] > 16)
            fail($sformatf("rsp%0d accepted %0d responses while chk%0d_ready was low", p,
                           blocked_accepts[p], p));
        end
      end

      // West: snoops, one on every port in the first active cycle after a reset
      if (core_rel1 >= 0 && e == core_rel1 + 3 && lk.knobs.snoop_on) begin
        int keep = lk.knobs.snoop_pct;
        lk.knobs.snoop_pct = 100;
        lk.offer_snoop();
        lk.knobs.snoop_pct = keep;
        ready = 1;
      end else begin
        if (active || !snoop_active_only) lk.offer_snoop();
        ready = chance(lk.knobs.snp_ready_pct);
      end
      if (core_rel1 >= 0 && e == core_rel1 + 2) ready = 0;
      snp_go = lk.snp_valid && ready;
      snp_valid[p] = lk.snp_valid;
      snp_desc[p]  = lk.snp_desc;
      snp_ready[p] = ready;
      if (snp_go) begin
        lk.snp_valid = 0;
        if (lk.snp_desc[38] && lk.snp_desc[6:0] < OUTSTANDING) begin
          ecs_read r = model.snoop(p, lk.snp_desc, e, active);
          if (amb_on && p == amb_port && r.dest == amb_ep && active) begin
            r.ambiguous = 1;
            amb_reads.push_back(r);
          end
          lk.snooped(r, e);
          lk.snoops++;
          if (e > window_start && window_start >= 0 && window_end < 0) window_snoops++;
        end
      end
    end

    // North
    for (int l = 0; l < 2; l++) begin
      bit ready;
      if (quiet_now && bpr_valid[l] !== 1'b0)
        fail($sformatf("bpr%0d_valid high while the core domain is not active", l));
      if (!active || bpr_force_low[l]) ready = 0;
      else if (drain_mode) ready = 1;
      else ready = next_level(8 + l, bpr_mode, bpr_ready_pct);
      if (bpr_hold[l]) begin
        if (bpr_valid[l] !== 1'b1) fail($sformatf("bpr%0d_valid fell without a transfer", l));
        else if (bpr_ptr[l] !== bpr_last[l])
          fail($sformatf("bpr%0d_ptr changed while waiting: %04h -> %04h", l, bpr_last[l], bpr_ptr[l]));
      end
      if (bpr_valid[l] === 1'b1 && ready) begin
        model.pointer(l, bpr_ptr[l], e);
        bpr_hold[l] = 0;
      end else begin
        bpr_hold[l] = (bpr_valid[l] === 1'b1) && !quiet_now && core_rst_n;
        bpr_last[l] = bpr_ptr[l];
      end
      bpr_ready[l] = ready;
    end
  endtask

  // ----------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------

  typedef struct {
    logic [3:0]  hop;
    logic [1:0]  cmd;
    logic [9:0]  addr;
    logic [15:0] data;
    longint      edge_n;
  } flit_t;

  flit_t       fwd_q [$];
  int          foreign_pct = 0;
  bit          req_go = 0;
  bit          req_pending = 0;
  bit          req_got = 0;
  bit          req_busy = 0;
  bit          req_cancelled = 0;
  bit          req_test_refusal = 0;   // send while the core reset refuses the access
  longint      req_due_edge = -1;      // ring edge at which the request flit is sampled, -1 for any
  logic [1:0]  req_cmd;
  logic [9:0]  req_addr;
  logic [15:0] req_data;
  longint      req_core_cyc;
  longint      req_edge;
  logic [1:0]  rsp_cmd_seen;
  logic [15:0] rsp_data_seen;
  bit          extra_go = 0;
  flit_t       extra_flit;

  function automatic bit ring_active(longint edge_n);
    return ring_rst_n && ring_rel1 >= 0 && edge_n >= ring_rel1 + 3;
  endfunction

  function automatic bit ring_quiet_cycle(longint c);
    return c >= ring_assert_edge && (ring_rel1 < 0 || c <= ring_rel1 + 1);
  endfunction

  // The ring node's copy of the core reset is released at ring edge 4 after
  // core_rst_n rises. A request flit sampled at that edge or later is executed,
  // and one sampled earlier is answered with the error command.
  function automatic bit ring_core_ready(longint edge_n);
    return core_rst_n && core_release_ring_edge >= 0 && edge_n >= core_release_ring_edge + 3;
  endfunction

  always @(negedge ring_clk) ring_step();

  task automatic ring_step();
    longint e;
    bit     sent;
    flit_t  f;
    e = rcyc + 1;

    if (ring_reset_req) begin
      ring_reset_req = 0;
      ring_rst_n = 0;
      ring_assert_edge = e;
      ring_rel1 = -1;
      fwd_q.delete();
      if (req_pending || req_go) begin
        req_pending = 0;
        req_go = 0;
        req_cancelled = 1;
      end
    end else if (ring_release_req) begin
      ring_release_req = 0;
      ring_rst_n = 1;
      ring_rel_pending = 1;
    end

    // Outgoing flit of the current cycle
    if (ring_quiet_cycle(rcyc) && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring domain is not active");
    else if (ring_out_valid === 1'b1) begin
      bit matched = 0;
      if (fwd_q.size() != 0) begin
        f = fwd_q[0];
        if (ring_out_hop === f.hop && ring_out_cmd === f.cmd && ring_out_addr === f.addr &&
            ring_out_data === f.data) begin
          int lat = int'(rcyc - f.edge_n);
          if (lat != 0)
            fail($sformatf("ring flit forwarded %0d ring cycles late", lat));
          void'(fwd_q.pop_front());
          matched = 1;
        end
      end
      if (!matched) begin
        if (req_pending && ring_out_hop === 4'd0 && ring_out_cmd[1] === 1'b1 && ring_out_addr === req_addr) begin
          req_pending   = 0;
          req_got       = 1;
          rsp_cmd_seen  = ring_out_cmd;
          rsp_data_seen = ring_out_data;
        end else begin
          fail($sformatf("unexpected ring flit hop=%0d cmd=%0d addr=%03h data=%04h", ring_out_hop,
                         ring_out_cmd, ring_out_addr, ring_out_data));
        end
      end
    end
    if (fwd_q.size() != 0 && rcyc - fwd_q[0].edge_n > 0) begin
      fail($sformatf("ring flit hop=%0d cmd=%0d addr=%03h not forwarded", fwd_q[0].hop, fwd_q[0].cmd,
                     fwd_q[0].addr));
      void'(fwd_q.pop_front());
    end

    // Incoming flit for the coming edge
    sent = 0;
    ring_in_valid = 0;
    if (ring_rel1 >= 0 && e == ring_rel1 + 2) begin
      // Edge 3 after the ring reset is left idle
    end else if (extra_go) begin
      extra_go = 0;
      f = extra_flit;
      sent = 1;
    end else if (req_go && ring_active(e) &&
                 (req_due_edge >= 0 ? e >= req_due_edge : req_test_refusal || ring_core_ready(e))) begin
      req_go      = 0;
      req_edge    = e;
      req_pending = 1;
      req_core_cyc = cyc;
      f.hop  = 0;
      f.cmd  = req_cmd;
      f.addr = req_addr;
      f.data = req_data;
      sent = 1;
    end else if (chance(foreign_pct)) begin
      f.cmd  = 2'(pick(0, 3));
      f.hop  = (f.cmd[1]) ? 4'(pick(0, 15)) : 4'(pick(1, 15));
      f.addr = 10'($urandom);
      if (f.addr == req_addr) f.addr = f.addr ^ 10'h200;
      f.data = 16'($urandom);
      sent = 1;
    end
    if (sent) begin
      ring_in_valid = 1;
      ring_in_hop   = f.hop;
      ring_in_cmd   = f.cmd;
      ring_in_addr  = f.addr;
      ring_in_data  = f.data;
      if (ring_active(e) && (f.cmd[1] || f.hop != 0)) begin
        f.edge_n = e;
        if (!f.cmd[1]) f.hop = f.hop - 1;
        fwd_q.push_back(f);
      end
    end else begin
      ring_in_hop  = 4'($urandom);
      ring_in_cmd  = 2'($urandom);
      ring_in_addr = 10'($urandom);
      ring_in_data = 16'($urandom);
    end
  endtask

  // One access of the ring master; returns the response command, or 0 when none came
  task automatic ring_access(input logic [1:0] cmd, input logic [9:0] addr, input logic [15:0] data,
                             output logic [1:0] rcmd, output logic [15:0] rdata);
    int n;
    while (req_busy) @(negedge ring_clk);
    req_busy = 1;
    req_cmd  = cmd;
    req_addr = addr;
    req_data = data;
    req_got  = 0;
    req_cancelled = 0;
    req_go   = 1;
    n = 0;
    while (!req_got && !req_cancelled) begin
      @(negedge ring_clk);
      n++;
      if (n > 400) begin
        fail($sformatf("no ring response to cmd %0d at %03h", cmd, addr));
        req_pending = 0;
        req_go = 0;
        break;
      end
    end
    rcmd  = req_got ? rsp_cmd_seen : 2'd0;
    rdata = rsp_data_seen;
    req_busy = 0;
  endtask

  // One access sampled at the given ring edge after core_rst_n rises, counting
  // the first rising edge of ring_clk as edge 1. Call it between the fall of
  // core_rst_n and ring edge 2 after its rise.
  task automatic ring_access_after_core_reset(input int ring_edge, input logic [1:0] cmd, input logic [9:0] addr,
                                              input logic [15:0] data, output logic [1:0] rcmd,
                                              output logic [15:0] rdata);
    longint due;
    while (core_release_ring_edge < 0) @(negedge ring_clk);
    due = core_release_ring_edge + ring_edge - 1;
    req_due_edge = due;
    ring_access(cmd, addr, data, rcmd, rdata);
    req_due_edge = -1;
    if (req_edge != due)
      fail($sformatf("access due at ring edge %0d after the core reset sampled at ring edge %0d", ring_edge,
                     req_edge - core_release_ring_edge + 1));
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [15:0] value, output bit ok);
    logic [1:0] rcmd;
    ring_access(CMD_READ, addr, 16'h0, rcmd, value);
    ok = (rcmd == CMD_RESPONSE);
    if (rcmd == CMD_ERROR && value !== 16'h0)
      fail($sformatf("error response to a read of %03h carries data %04h", addr, value));
  endtask

  task automatic expect_read(input logic [9:0] addr, input logic [15:0] want, input string what);
    logic [15:0] value;
    bit          ok;
    reg_read(addr, value, ok);
    if (!ok) fail($sformatf("read of %s (%03h) refused", what, addr));
    else if (value !== want) fail($sformatf("%s (%03h) reads %04h, expected %04h", what, addr, value, want));
  endtask

  task automatic expect_error(input logic [1:0] cmd, input logic [9:0] addr, input logic [15:0] data);
    logic [1:0]  rcmd;
    logic [15:0] rdata;
    ring_access(cmd, addr, data, rcmd, rdata);
    if (rcmd != CMD_ERROR || rdata !== 16'h0)
      fail($sformatf("access cmd %0d to %03h answered with cmd %0d data %04h, expected an error response",
                     cmd, addr, rcmd, rdata));
  endtask

  // Write a register; mask gives its implemented bits
  task automatic reg_write(input logic [9:0] addr, input logic [15:0] data, input logic [15:0] mask,
                           output bit ok);
    logic [1:0]  rcmd;
    logic [15:0] rdata;
    if (addr == ADDR_FENCE) begin
      fence_inflight = 1;
      model.fence_write_sent(data[7:0]);
    end
    if (addr == ADDR_EPOCH) model.epoch_write_sent(data);
    ring_access(CMD_WRITE, addr, data, rcmd, rdata);
    ok = (rcmd == CMD_RESPONSE);
    if (ok && rdata !== data)
      fail($sformatf("write of %04h to %03h answered with data %04h, expected the request's data", data, addr, rdata));
    if (addr == ADDR_FENCE) begin
      if (ok) fence_shadow = data[7:0];
      model.fence_write_done(fence_shadow);
      fence_inflight = 0;
      fence_settle = cyc + 2;
    end
    if (addr == ADDR_EPOCH) begin
      if (ok) epoch_shadow = data;
      model.epoch_write_done(epoch_shadow);
    end
  endtask

  task automatic write_ok(input logic [9:0] addr, input logic [15:0] data);
    bit ok;
    logic [15:0] mask;
    mask = (addr == ADDR_FENCE) ? 16'h00FF : (addr == ADDR_SEQ_SEL) ? 16'h07FF : 16'hFFFF;
    reg_write(addr, data, mask, ok);
    if (!ok) fail($sformatf("write of %04h to %03h refused", data, addr));
  endtask

  function automatic logic [9:0] counter_addr(int p, int k);
    return ADDR_COUNTERS + 10'(16 * p + k);
  endfunction

  task automatic check_counters();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COUNTERS; k++)
        expect_read(counter_addr(p, k), 16'(model.port[p].counters[k]),
                    $sformatf("counter %0d of port %0d", k, p));
  endtask

  // Load one transmit number through SEQ_SEL, SEQ_LO and SEQ_HI
  task automatic load_seq(int p, int endpoint, logic [31:0] value);
    logic [15:0] busy;
    bit ok;
    int n;
    write_ok(ADDR_SEQ_SEL, 16'((p << 8) | endpoint));
    write_ok(ADDR_SEQ_LO, value[15:0]);
    write_ok(ADDR_SEQ_HI, value[31:16]);
    n = 0;
    do begin
      reg_read(ADDR_SEQ_BUSY, busy, ok);
      n++;
    end while (ok && busy[0] && n < 50);
    if (!ok || busy !== 16'h0) fail($sformatf("SEQ_BUSY reads %04h after a load", busy));
    model.load_seq(p, endpoint, value);
  endtask

  // ----------------------------------------------------------------------
  // Sequencing helpers
  // ----------------------------------------------------------------------

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(posedge core_clk);
    core_reset_req = 1;
    cycles(low_cycles);
    core_release_req = 1;
    @(posedge core_clk);
    while (core_rel1 < 0) @(posedge core_clk);
  endtask

  task automatic wait_core_active();
    while (!(core_rel1 >= 0 && cyc >= core_rel1 + 3)) @(posedge core_clk);
  endtask

  function automatic void all_knobs(input int what, input int value);
    for (int p = 0; p < PORTS; p++)
      case (what)
        0: link[p].knobs.snoop_on = value;
        1: link[p].knobs.snoop_pct = value;
        2: link[p].knobs.chk_mode = value;
        3: link[p].knobs.chk_ready_pct = value;
        4: link[p].knobs.rsp_on = value;
        default: ;
      endcase
  endfunction

  function automatic bit links_idle();
    for (int p = 0; p < PORTS; p++) if (!link[p].idle()) return 0;
    return 1;
  endfunction

  // Stop new reads and wait until every read is answered and every pointer returned
  task automatic drain(int limit);
    int n = 0;
    all_knobs(0, 0);
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.stray_pct = 0;
      link[p].knobs.stray_bad_pct = 0;
      link[p].knobs.dup_pct = 0;
      link[p].knobs.far_pct = 0;
      link[p].knobs.rsp_on = 1;
    end
    drain_mode = 1;
    while (!(links_idle() && model.quiet())) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (model.port[p].live_count() != 0 || model.port[p].ptr_return.size() != 0 || !link[p].idle())
            fail($sformatf("port %0d not drained: %0d live reads, %0d pointers, %0d busy tags, %0d responses owed, %0d waiting",
                           p, model.port[p].live_count(), model.port[p].ptr_return.size(), link[p].busy_tags(),
                           link[p].pend.size(), link[p].waiting.size()));
        for (int p = 0; p < PORTS; p++)
          foreach (model.port[p].by_ptr[k]) begin
            fail($sformatf("read never answered: %s", model.port[p].by_ptr[k].text()));
            break;
          end
        break;
      end
    end
    cycles(20);
    model.settle(cyc);
    drain_mode = 0;
  endtask

  task automatic final_checks();
    drain(30000);
    expect_read(ADDR_DRAIN, 16'h00FF, "DRAIN");
    expect_read(ADDR_SEQ_BUSY, 16'h0000, "SEQ_BUSY");
    expect_read(ADDR_EPOCH, epoch_shadow, "EPOCH");
    expect_read(ADDR_FENCE, {8'h00, fence_shadow}, "FENCE");
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // Directed reads and bursts of marked entries
  // ----------------------------------------------------------------------

  function automatic ecs_directed direct(int p, int tag, int mode, int dest = -1, int ptr = -1);
    ecs_directed d = new();
    d.tag  = tag;
    d.mode = mode;
    d.dest = dest;
    d.ptr  = ptr;
    link[p].directed.push_back(d);
    return d;
  endfunction

  task automatic wait_live(ecs_directed d, int limit);
    int n = 0;
    while (d.rd == null || cyc < d.rd.snoop_edge + 2) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("directed read on tag %0d never snooped", d.tag));
        return;
      end
    end
  endtask

  task automatic wait_answered(ecs_directed d, int limit);
    int n = 0;
    while (d.rd == null || !d.rd.answered) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("directed read %s not answered within %0d cycles",
                       d.rd == null ? $sformatf("on tag %0d", d.tag) : d.rd.text(), limit));
        return;
      end
    end
  endtask

  function automatic void expect_code(ecs_directed d, int code, bit by_injection, string what);
    if (d.rd == null || !d.rd.answered) return;
    if (d.rd.answer_code != code || d.rd.answer_injected != by_injection)
      fail($sformatf("%s: read %s answered %s%s, expected %s%s", what, d.rd.text(),
                     d.rd.answer_injected ? "injected " : "", code_name(d.rd.answer_code),
                     by_injection ? "injected " : "", code_name(code)));
  endfunction

  // Stop random reads and wait until every read is answered and every pointer returned
  task automatic quiesce(int limit);
    int n = 0;
    all_knobs(0, 0);
    while (!(links_idle() && model.quiet())) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("ports not quiet after %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic string tag_list(int tags[$]);
    string text = "";
    foreach (tags[i]) begin
      if (i == 24) return {text, " ..."};
      text = {text, $sformatf(" %0d", tags[i])};
    end
    return text;
  endfunction

  // Rising tag order from above the tag injected last, or any rotation of it
  // when that tag is unknown
  // (Error containment slice: ports and registers, section 4.1)
  function automatic void check_order(int p, int tags[$], string what);
    int sorted [$];
    int seen [$];
    int want [$];
    int start = -1;
    int n;
    sorted = tags;
    sorted.sort();
    seen = model.port[p].injected_tags;
    n = sorted.size();
    if (seen.size() != n) begin
      fail($sformatf("%s: port %0d injected %0d answers, expected %0d", what, p, seen.size(), n));
      return;
    end
    if (n == 0) return;
    if (known_last[p] >= 0) begin
      foreach (sorted[i]) if (start < 0 && sorted[i] > known_last[p]) start = i;
    end else
      foreach (sorted[i]) if (sorted[i] == seen[0]) start = i;
    if (start < 0) start = 0;
    for (int j = 0; j < n; j++) want.push_back(sorted[(start + j) % n]);
    if (seen != want)
      fail($sformatf("%s: port %0d, tag injected last %0d, answered tags%s, expected%s", what, p, known_last[p],
                     tag_list(seen), tag_list(want)));
    known_last[p] = seen[n - 1];
  endfunction

  // Hold reads without a response on the tags of burst_tags, mark them all at
  // once by one EPOCH or FENCE write, and check the injected answers
  task automatic mark_burst(input bit by_fence, input int epoch_len, input int late_pct, input string what);
    ecs_directed ds [PORTS][$];
    logic [7:0]  ports;
    logic [15:0] value;
    bit          ok;
    longint      w0;
    longint      first;
    int          n;
    bit          open;

    quiesce(20000);
    for (int p = 0; p < PORTS; p++) link[p].knobs.chk_mode = 0;
    bpr_mode = 0;
    if (!by_fence) write_ok(ADDR_EPOCH, 16'd0);
    ports = '0;
    for (int p = 0; p < PORTS; p++) begin
      foreach (burst_tags[p][i])
        ds[p].push_back(direct(p, burst_tags[p][i], chance(late_pct) ? RM_LATE : RM_DROP));
      ports[p] = (burst_tags[p].size() != 0);
    end
    for (int p = 0; p < PORTS; p++) foreach (ds[p][i]) wait_live(ds[p][i], 2000);
    reg_read(ADDR_DRAIN, value, ok);
    if (!ok || (value[7:0] & ports) != 8'h00)
      fail($sformatf("%s: DRAIN reads %04h while ports %02h hold live reads", what, value, ports));
    for (int p = 0; p < PORTS; p++) model.port[p].injected_tags.delete();

    w0 = cyc;
    if (by_fence) write_ok(ADDR_FENCE, {8'h00, ports});
    else write_ok(ADDR_EPOCH, 16'(epoch_len));
    n = 0;
    do begin
      open = 0;
      for (int p = 0; p < PORTS; p++) begin
        int answered = 0;
        foreach (ds[p][i]) answered += ds[p][i].rd.answered;
        if (answered < ds[p].size()) open = 1;
        marks_wait[p] = (answered >= 1 && answered < ds[p].size() - 5);
      end
      @(posedge core_clk);
      n++;
    end while (open && n < 20000);
    for (int p = 0; p < PORTS; p++) marks_wait[p] = 0;

    first = -1;
    for (int p = 0; p < PORTS; p++)
      foreach (ds[p][i]) begin
        ecs_read r = ds[p][i].rd;
        if (!r.answered) begin
          fail($sformatf("%s: read %s never answered", what, r.text()));
          continue;
        end
        if (first < 0 || r.answer_edge < first) first = r.answer_edge;
        if (r.tag != model.parity_word)
          expect_code(ds[p][i], by_fence ? CODE_FENCE : CODE_TIMEOUT, 1, what);
      end
    if (!by_fence && first >= 0 && first < w0 + 4 * epoch_len - 2)
      fail($sformatf("%s: first TIMEOUT answer %0d cycles after the EPOCH write, expected at least %0d",
                     what, first - w0, 4 * epoch_len));
    if (by_fence) begin
      write_ok(ADDR_FENCE, 16'h0000);
      quiesce(5000);
    end
    for (int p = 0; p < PORTS; p++) check_order(p, burst_tags[p], what);
  endtask

  function automatic void random_subsets();
    for (int p = 0; p < PORTS; p++) begin
      int pct = pick(5, 95);
      burst_tags[p].delete();
      for (int t = 0; t < OUTSTANDING; t++) if (chance(pct)) burst_tags[p].push_back(t);
      if (burst_tags[p].size() == 0) burst_tags[p].push_back(pick(0, OUTSTANDING - 1));
    end
  endfunction

  function automatic void all_tags();
    for (int p = 0; p < PORTS; p++) begin
      burst_tags[p].delete();
      for (int t = 0; t < OUTSTANDING; t++) burst_tags[p].push_back(t);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  task automatic run_workload();
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.in_order = 1;
      link[p].knobs.delay_min = 4;
      link[p].knobs.delay_max = 24;
    end
    strict_latency = 1;
    cycles(300);
    window_start = cyc;
    cycles(3000);
    window_end = cyc;
    final_checks();
    $display("FIGURE requests_per_cycle %0.3f", real'(window_snoops) / real'(window_end - window_start));
    $display("FIGURE responses_per_cycle %0.3f", real'(window_responses) / real'(window_end - window_start));
    $display("FIGURE response_latency_cycles %0d", max_latency);
  endtask

  task automatic run_errors();
    write_ok(ADDR_EPOCH, 16'd96);
    late_bound = 4 * 96 + 1000;
    late_bound_from = cyc;
    for (int p = 0; p < PORTS; p++) begin
      ecs_knobs k = link[p].knobs;
      k.snoop_pct = 70;
      k.nonread_pct = 5;
      k.snp_ready_pct = 80;
      k.delay_min = 3;
      k.delay_max = 40;
      k.bad_crc_pct = 6;
      k.corrupt_pct = 5;
      k.seq_pct = 5;
      k.ep_err_pct = 5;
      k.stray_pct = 3;
      k.stray_bad_pct = 2;
      k.dup_pct = 3;
      k.wide_tag_pct = 2;
      k.chk_mode = 1;
      k.chk_ready_pct = 90;
      k.same_ep_pct = 20;
      k.garble_pct = 3;
      for (int t = OUTSTANDING - 4; t < OUTSTANDING; t++) link[p].reserved[t] = 1;
    end
    foreign_pct = 10;
    cycles(2500);
    check_counters_live();
    cycles(1500);
    garbled_responses();
    foreign_pct = 0;
    final_checks();
    late_bound = 0;

    // Counter clear
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COUNTERS; k++) begin
        write_ok(counter_addr(p, k), 16'($urandom));
        model.clear_counter(p, k);
      end
    check_counters();
  endtask

  // A bad CRC with a corrupted endpoint or sequence field matches no entry and is
  // discarded. The link layer keeps the tag, and the read is answered by TIMEOUT.
  task automatic garbled_responses();
    ecs_directed ds [$];
    int          ports [4] = '{0, 3, 5, 6};
    foreach (ports[i])
      for (int j = 0; j < 4; j++)
        ds.push_back(direct(ports[i], OUTSTANDING - 4 + j, j[0] ? RM_GARBLE_EP : RM_GARBLE_SEQ));
    foreach (ds[i]) begin
      wait_answered(ds[i], 4 * 96 + 1000);
      expect_code(ds[i], CODE_TIMEOUT, 1, "garbled response");
    end
  endtask

  // Counters read under traffic must not exceed the totals the model holds
  task automatic check_counters_live();
    logic [15:0] value;
    bit ok;
    for (int p = 0; p < PORTS; p += 3) begin
      reg_read(counter_addr(p, 0), value, ok);
      if (!ok) fail("counter read refused under traffic");
      else if (int'(value) > model.port[p].counters[0])
        fail($sformatf("CRC counter of port %0d reads %0d under traffic, only %0d bad responses were sent",
                       p, value, model.port[p].counters[0]));
    end
  endtask

  task automatic run_timeout();
    // Every entry of every port marked on one tick, then random subsets
    all_tags();
    mark_burst(0, 40, 50, "timeout burst");
    repeat (2) begin
      random_subsets();
      mark_burst(0, 40, 20, "timeout subset");
    end

    // Timeouts racing responses
    write_ok(ADDR_EPOCH, 16'd24);
    late_bound = 4 * 24 + 1000;
    late_bound_from = cyc;
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.snoop_pct = 60;
      link[p].knobs.drop_pct = 10;
      link[p].knobs.late_pct = 10;
      link[p].knobs.delay_min = 3;
      link[p].knobs.delay_max = 20;
      link[p].knobs.far_pct = 40;
      link[p].knobs.far_min = 60;
      link[p].knobs.far_max = 110;
      link[p].knobs.chk_mode = 1;
      link[p].knobs.chk_ready_pct = 85;
    end
    all_knobs(0, 1);
    cycles(4000);
    drain(20000);
    late_bound = 0;
    for (int p = 0; p < PORTS; p++) begin
      known_last[p] = -1;
      link[p].knobs.drop_pct = 0;
      link[p].knobs.late_pct = 0;
    end

    // One mark at a time, each below the tag injected last, so every one is
    // found by the wrap-round search
    write_ok(ADDR_EPOCH, 16'd4);
    for (int t = OUTSTANDING - 1; t >= 0; t--) begin
      ecs_directed ds [PORTS];
      for (int p = 0; p < PORTS; p++) ds[p] = direct(p, t, RM_DROP);
      for (int p = 0; p < PORTS; p++) begin
        wait_answered(ds[p], 400);
        expect_code(ds[p], CODE_TIMEOUT, 1, "single mark");
      end
    end

    // Epoch above 4096 cycles
    long_epoch(4100);
    if (slot_gap_checks < 500)
      fail($sformatf("rspN_ready checked in only %0d cycles under waiting marks", slot_gap_checks));
    final_checks();
  endtask

  // Reads without a response at several points of the epoch, each answered
  // between three and four epochs after its snoop
  // (Error containment slice: ports and registers, section 4.2)
  task automatic long_epoch(int epoch_len);
    ecs_directed ds [PORTS];
    quiesce(5000);
    write_ok(ADDR_EPOCH, 16'(epoch_len));
    for (int p = 0; p < PORTS; p++) begin
      ds[p] = direct(p, pick(0, OUTSTANDING - 1), RM_DROP);
      cycles(epoch_len / PORTS + pick(0, 40));
    end
    for (int p = 0; p < PORTS; p++) begin
      longint took;
      wait_answered(ds[p], 5 * epoch_len);
      if (ds[p].rd == null || !ds[p].rd.answered) continue;
      expect_code(ds[p], CODE_TIMEOUT, 1, "long epoch");
      took = ds[p].rd.answer_edge - ds[p].rd.snoop_edge;
      if (took < 3 * epoch_len || took > 4 * epoch_len + 40)
        fail($sformatf("read %s answered %0d cycles after its snoop, EPOCH %0d", ds[p].rd.text(), took, epoch_len));
    end
  endtask

  task automatic wait_drain_bits(logic [7:0] bits);
    logic [15:0] value;
    bit ok;
    int n = 0;
    do begin
      reg_read(ADDR_DRAIN, value, ok);
      n++;
    end while (ok && (value[7:0] & bits) != bits && n < 200);
    if ((value[7:0] & bits) != bits) fail($sformatf("DRAIN reads %04h, ports %02h never drained", value, bits));
  endtask

  task automatic run_fence();
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.snoop_pct = 80;
      link[p].knobs.delay_min = 5;
      link[p].knobs.delay_max = 60;
      link[p].knobs.chk_mode = 1;
      link[p].knobs.chk_ready_pct = 90;
    end
    bpr_mode = 2;
    bpr_ready_pct = 50;
    cycles(800);

    // Ports 2 and 5, one on each lane
    write_ok(ADDR_FENCE, 16'h0024);
    cycles(300);
    link[2].knobs.snoop_on = 0;
    link[5].knobs.snoop_on = 0;
    wait_drain_bits(8'h24);
    expect_read(ADDR_FENCE, 16'h0024, "FENCE");
    while (model.port[2].ptr_return.size() != 0 || model.port[5].ptr_return.size() != 0) @(posedge core_clk);
    write_ok(ADDR_FENCE, 16'h0000);
    link[2].knobs.snoop_on = 1;
    link[5].knobs.snoop_on = 1;
    cycles(400);

    // Fence cleared while marks wait behind a full pointer queue
    link[1].knobs.delay_min = 150;
    link[1].knobs.delay_max = 300;
    link[1].knobs.snoop_pct = 100;
    cycles(100);
    bpr_force_low[0] = 1;
    write_ok(ADDR_FENCE, 16'h0002);
    cycles(150);
    write_ok(ADDR_FENCE, 16'h0000);
    cycles(100);
    bpr_force_low[0] = 0;
    link[1].knobs.delay_min = 5;
    link[1].knobs.delay_max = 60;
    link[1].knobs.snoop_pct = 80;
    cycles(400);

    // Ports 0 and 7 with the north lanes held low at random
    write_ok(ADDR_FENCE, 16'h0081);
    cycles(400);
    write_ok(ADDR_FENCE, 16'h0000);
    cycles(400);

    // Every entry of every port fenced at once, then random subsets
    for (int p = 0; p < PORTS; p++) known_last[p] = -1;
    all_tags();
    mark_burst(1, 0, 30, "fence burst");
    repeat (2) begin
      random_subsets();
      mark_burst(1, 0, 0, "fence subset");
    end

    // Tag 0 and one more, so the first answer must come from the search above the
    // tag injected last
    for (int t = 1; t < OUTSTANDING; t++) begin
      for (int p = 0; p < PORTS; p++) burst_tags[p] = '{0, t};
      mark_burst(1, 0, 0, "fence pair");
    end

    fill_pointer_queues();
    final_checks();
  endtask

  // Each port fills its pointer queue with the north lanes held low. The first
  // two fills clear one bit of each pointer, the third sets one, so every bit of
  // every slot is seen both ways.
  task automatic fill_pointer_queues();
    int held_max = 0;
    quiesce(20000);
    bpr_mode = 0;
    for (int q = 0; q < 4; q++) begin
      int fenced [2] = '{q, q + 4};
      write_ok(ADDR_FENCE, 16'((1 << q) | (1 << (q + 4))));
      for (int fill = 0; fill < 3; fill++) begin
        ecs_directed ds [2][$];
        int held [2];
        bpr_force_low[0] = 1;
        bpr_force_low[1] = 1;
        foreach (fenced[i])
          for (int j = 0; j < 6; j++) begin
            int ptr = (fill == 0) ? 16'hFFFF ^ (1 << j) : (fill == 1) ? 16'hFFFF ^ (1 << (6 + j)) : (1 << (10 + j));
            ds[i].push_back(direct(fenced[i], 8 * fill + j, RM_DROP, -1, ptr));
          end
        foreach (fenced[i]) foreach (ds[i][j]) wait_live(ds[i][j], 200);
        cycles(30);
        foreach (fenced[i]) begin
          held[i] = model.port[fenced[i]].ptr_return.size();
          if (held[i] > held_max) held_max = held[i];
          if (held[i] < 4 || held[i] > 5)
            fail($sformatf("port %0d sent %0d FENCE answers with its north lane held low", fenced[i], held[i]));
        end
        cycles(24);
        foreach (fenced[i]) begin
          if (model.port[fenced[i]].ptr_return.size() != held[i])
            fail($sformatf("port %0d sent FENCE answers with its pointer queue full", fenced[i]));
        end
        bpr_force_low[0] = 0;
        bpr_force_low[1] = 0;
        foreach (fenced[i]) foreach (ds[i][j]) wait_answered(ds[i][j], 400);
        quiesce(400);
      end
      write_ok(ADDR_FENCE, 16'h0000);
    end
    $display("pointer queues: at most %0d FENCE answers sent with the north lane held low", held_max);
  endtask


  task automatic run_backpressure();
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.snoop_pct = 100;
      link[p].knobs.delay_min = 4;
      link[p].knobs.delay_max = 40;
      link[p].knobs.chk_mode = 2;
      link[p].knobs.chk_ready_pct = 50;
    end
    cycles(8000);
    $display("most responses accepted while chk_ready was low: %0d", max_blocked_accepts);
    final_checks();
  endtask

  task automatic run_collide();
    logic [31:0] base;
    logic [31:0] loaded;
    int          moved;
    bit          seen_new;

    write_ok(ADDR_EPOCH, 16'd16);
    late_bound = 4 * 16 + 1000;
    late_bound_from = cyc;
    for (int p = 0; p < PORTS; p++) begin
      ecs_knobs k = link[p].knobs;
      k.snoop_pct = 60;
      k.delay_min = 2;
      k.delay_max = 10;
      k.far_pct = 50;
      k.far_min = 40;
      k.far_max = 80;
      k.reuse_pct = 80;
      k.same_ep_pct = 30;
      k.pair_ep_pct = 30;
      k.stray_pct = 2;
      k.dup_pct = 3;
      k.late_pct = 5;
      k.drop_pct = 3;
      k.chk_mode = 1;
      k.chk_ready_pct = 95;
    end
    bpr_mode = 1;
    bpr_ready_pct = 70;
    for (int round = 0; round < 6; round++) begin
      write_ok(ADDR_FENCE, 16'h0012);
      cycles(pick(50, 250));
      write_ok(ADDR_FENCE, 16'h0000);
      cycles(pick(100, 400));
    end
    drain(20000);

    // Responses due as their reads are marked, with each freed tag reused at once
    write_ok(ADDR_EPOCH, 16'd8);
    late_bound = 4 * 8 + 1000;
    late_bound_from = cyc;
    for (int p = 0; p < PORTS; p++) begin
      ecs_knobs k = link[p].knobs;
      k.far_pct = 0;
      k.delay_min = 20;
      k.delay_max = 36;
      k.reuse_pct = 100;
      k.snoop_pct = 80;
      k.stray_pct = 0;
      k.dup_pct = 0;
      k.late_pct = 0;
      k.drop_pct = 0;
      k.chk_mode = 0;
    end
    all_knobs(0, 1);
    cycles(1500);
    drain(20000);

    // Transmit-number load meeting reads on the same port
    late_bound = 0;
    write_ok(ADDR_EPOCH, EPOCH_RESET);
    for (int p = 0; p < PORTS; p++) begin
      ecs_knobs k = link[p].knobs;
      k.far_pct = 0;
      k.delay_min = 3;
      k.delay_max = 20;
      k.late_pct = 0;
      k.drop_pct = 0;
      k.stray_pct = 0;
      k.dup_pct = 0;
      k.snoop_on = (p == 3);
    end
    link[3].knobs.snoop_pct = 50;
    link[3].knobs.ep_set = '{20, 21, 22, 23};
    cycles(100);
    base = model.port[3].tn[20];
    loaded = base + 32'h0001_0000 + 32'(pick(0, 1000));
    amb_port = 3;
    amb_ep = 20;
    amb_on = 1;
    load_seq(3, 20, loaded);
    amb_on = 0;
    link[3].knobs.ep_set = '{21, 22, 23};
    while (1) begin
      bit open = 0;
      foreach (amb_reads[i]) if (!amb_reads[i].answered) open = 1;
      if (!open) break;
      @(posedge core_clk);
    end
    moved = 0;
    seen_new = 0;
    foreach (amb_reads[i]) begin
      if (amb_reads[i].answer_code == CODE_SEQUENCE) begin
        moved++;
        seen_new = 1;
      end else if (seen_new || amb_reads[i].answer_code != CODE_OK)
        fail($sformatf("read %s around the load answered %s after a read that took the loaded number",
                       amb_reads[i].text(), code_name(amb_reads[i].answer_code)));
    end
    $display("transmit-number load: %0d reads around it, %0d took the loaded number", amb_reads.size(), moved);
    model.port[3].tn[20] = loaded + 32'(moved);
    link[3].count[20] = loaded + 32'(moved);
    link[3].knobs.ep_set = '{20, 21};
    link[3].knobs.snoop_pct = 80;
    cycles(300);
    all_knobs(0, 1);
    link[3].knobs.ep_set.delete();
    cycles(300);
    final_checks();
  endtask

  // Marks that come and go, from sparse reads on fenced ports and from short
  // timeouts, with chkN_ready high, so every low cycle of rspN_ready is a
  // responder slot
  task automatic run_slots();
    int lows = slot_lows;
    bpr_mode = 0;
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.chk_mode = 0;
      link[p].knobs.snoop_pct = pick(6, 30);
      link[p].knobs.delay_min = 4;
      link[p].knobs.delay_max = 40;
      link[p].knobs.drop_pct = 40;
      link[p].knobs.late_pct = 50;
    end
    write_ok(ADDR_FENCE, 16'h00FF);
    cycles(1500);
    quiesce(5000);
    write_ok(ADDR_FENCE, 16'h0000);

    write_ok(ADDR_EPOCH, 16'd8);
    for (int p = 0; p < PORTS; p++) link[p].knobs.late_pct = 20;
    all_knobs(0, 1);
    cycles(1500);
    if (slot_lows - lows < 200)
      fail($sformatf("only %0d responder slots seen", slot_lows - lows));
    final_checks();
  endtask

  // Reads of one table word fail parity (+sram_parity_fault=W on the macro model)
  task automatic run_parity();
    int          word;
    int          modes [9] = '{RM_GOOD, RM_SEQ, RM_EP, RM_BAD_CRC, RM_GARBLE_SEQ, RM_GARBLE_EP, RM_DROP, RM_LATE,
                               RM_DUP};
    ecs_directed ds [PORTS][$];
    ecs_directed fenced [PORTS];
    ecs_directed idle [PORTS];

    if (!$value$plusargs("sram_parity_fault=%d", word) || word < 0 || word >= OUTSTANDING) begin
      fail("the parity run needs +sram_parity_fault=W with W below OUTSTANDING");
      return;
    end
    model.parity_word = word;
    for (int p = 0; p < PORTS; p++) begin
      ecs_knobs k = link[p].knobs;
      // The faulty bit is also bit 31 of the odd endpoint of sequence word W
      k.avoid_ep = '{2 * word + 1};
      link[p].reserved[word] = 1;
      k.snoop_pct = 50;
      k.delay_min = 4;
      k.delay_max = 30;
      k.seq_pct = 3;
      k.ep_err_pct = 3;
      k.bad_crc_pct = 3;
      k.garble_pct = 2;
      k.stray_pct = 3;
      k.dup_pct = 3;
      k.drop_pct = 3;
      k.late_pct = 3;
      k.chk_mode = 1;
      k.chk_ready_pct = 90;
    end
    write_ok(ADDR_EPOCH, 16'd64);
    late_bound = 4 * 64 + 1000;
    late_bound_from = cyc;
    bpr_mode = 1;
    bpr_ready_pct = 60;
    cycles(300);

    // Every kind of response on the faulty word, one read after another
    for (int p = 0; p < PORTS; p++)
      foreach (modes[m]) ds[p].push_back(direct(p, word, modes[m]));
    for (int p = 0; p < PORTS; p++) foreach (ds[p][m]) wait_answered(ds[p][m], 4000);

    // Fence with a read on the faulty word live
    for (int p = 0; p < PORTS; p++) fenced[p] = direct(p, word, RM_DROP);
    for (int p = 0; p < PORTS; p++) wait_live(fenced[p], 200);
    write_ok(ADDR_FENCE, 16'h00FF);
    for (int p = 0; p < PORTS; p++) wait_answered(fenced[p], 1000);
    cycles(100);
    write_ok(ADDR_FENCE, 16'h0000);

    // Timeout on the faulty word with every link idle, so that each answer is
    // injected behind junk on rspN_hdr
    quiesce(5000);
    for (int p = 0; p < PORTS; p++) idle[p] = direct(p, word, RM_DROP);
    for (int p = 0; p < PORTS; p++) begin
      wait_answered(idle[p], 4 * 64 + 1000);
      expect_code(idle[p], CODE_PARITY, 1, "parity word on an idle link");
    end
    all_knobs(0, 1);

    for (int p = 0; p < PORTS; p++) begin
      foreach (ds[p][m])
        case (modes[m])
          RM_BAD_CRC:                     expect_code(ds[p][m], CODE_CRC, 0, "parity word");
          RM_GARBLE_SEQ, RM_GARBLE_EP,
          RM_DROP, RM_LATE:               expect_code(ds[p][m], CODE_PARITY, 1, "parity word");
          default:                        expect_code(ds[p][m], CODE_PARITY, 0, "parity word");
        endcase
      expect_code(fenced[p], CODE_PARITY, 1, "parity word under fence");
    end
    cycles(300);
    final_checks();
    late_bound = 0;
  endtask

  // A write to SEQ_LO sampled at a ring edge, then a 0.6 ns core reset pulse
  // that falls 0.5 to 4.5 ns after that edge, before the ring node raises its
  // request. The links must be idle: a pin that falls between edges of
  // core_clk can cut a transfer that the bench has already counted.
  task automatic short_core_resets();
    logic [1:0]  rcmd;
    logic [15:0] rdata;
    longint      write_edge;
    realtime     fall_at;
    real         delay;
    for (int step = 0; step < 5; step++) begin
      delay = 0.5 + step;
      fork
        ring_access(CMD_WRITE, ADDR_SEQ_LO, 16'h2004, rcmd, rdata);
        begin
          wait (req_pending);
          @(posedge ring_clk);
          #(delay);
          write_edge = req_edge;
          if (rcyc != write_edge)
            fail($sformatf("core reset pulse timed from ring edge %0d, the write was sampled at ring edge %0d",
                           rcyc, write_edge));
          fall_at = $realtime;
          core_pin_fall();
          #0.6;
          core_pin_rise();
        end
      join
      $display("core reset pulse of 0.6 ns at %0.3f ns, %0.1f ns after ring edge %0d of a write to SEQ_LO, answered with cmd %0d data %04h",
               fall_at, delay, write_edge, rcmd, rdata);
      if (!(rcmd == CMD_ERROR && rdata === 16'h0000) && !(rcmd == CMD_RESPONSE && rdata === 16'h2004))
        fail($sformatf("write sampled at ring edge %0d, core reset pulse at %0.3f ns: answered with cmd %0d data %04h",
                       write_edge, fall_at, rcmd, rdata));
      expect_read(ADDR_SEQ_LO, 16'h0000,
                  $sformatf("SEQ_LO after a core reset pulse %0.1f ns after ring edge %0d of its write", delay, write_edge));
    end
  endtask

  task automatic run_reset_core();
    logic [1:0]  rcmd;
    logic [15:0] rdata;
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.ep_set = '{8 * p, 8 * p + 1, 100 + 2 * p, 101 + 2 * p};
      link[p].knobs.snoop_pct = 70;
      link[p].knobs.delay_min = 4;
      link[p].knobs.delay_max = 40;
      link[p].knobs.stray_pct = 1;
    end
    foreign_pct = 10;
    write_ok(ADDR_SEQ_LO, 16'h5A5A);
    cycles(1000);

    // Core reset with a ring write in flight, then accesses during the reset
    fork
      ring_access(CMD_WRITE, ADDR_EPOCH, 16'h0055, rcmd, rdata);
      begin
        while (!req_pending) @(negedge core_clk);
        core_reset_req = 1;
      end
    join
    if (rcmd != CMD_ERROR)
      fail($sformatf("ring write in flight at a core reset answered with cmd %0d, expected an error response", rcmd));
    req_test_refusal = 1;
    expect_error(CMD_WRITE, ADDR_FENCE, 16'h00FF);
    expect_error(CMD_READ, ADDR_EPOCH, 16'h0);
    req_test_refusal = 0;

    // Release, with a write sampled at ring edge 3: refused, nothing written
    core_release_req = 1;
    ring_access_after_core_reset(3, CMD_WRITE, ADDR_SEQ_LO, 16'h1234, rcmd, rdata);
    if (rcmd != CMD_ERROR || rdata !== 16'h0000)
      fail($sformatf("write sampled at ring edge 3 after a core reset answered with cmd %0d data %04h, expected an error response",
                     rcmd, rdata));
    wait_core_active();
    $display("core reset released: edge 1 at cycle %0d and ring edge %0d, ring access at ring edge %0d answered with cmd %0d, %0d responses taken in the first active cycle",
             core_rel1, core_release_ring_edge, req_edge, rcmd, first_active_responses);
    expect_read(ADDR_SEQ_LO, 16'h0000, "SEQ_LO after a write refused at the end of a core reset");
    expect_read(ADDR_EPOCH, EPOCH_RESET, "EPOCH after core reset");
    expect_read(ADDR_FENCE, 16'h0000, "FENCE after core reset");
    cycles(200);

    // Second core reset, with a write sampled at ring edge 4: executed
    core_reset_pulse(10);
    ring_access_after_core_reset(4, CMD_WRITE, ADDR_SEQ_LO, 16'h1234, rcmd, rdata);
    if (rcmd != CMD_RESPONSE || rdata !== 16'h1234)
      fail($sformatf("write sampled at ring edge 4 after a core reset answered with cmd %0d data %04h, expected a response",
                     rcmd, rdata));
    $display("core reset released: edge 1 at cycle %0d and ring edge %0d, ring access at ring edge %0d answered with cmd %0d",
             core_rel1, core_release_ring_edge, req_edge, rcmd);
    expect_read(ADDR_SEQ_LO, 16'h1234, "SEQ_LO after a write at the end of a core reset");
    expect_read(ADDR_EPOCH, EPOCH_RESET, "EPOCH after the second core reset");
    expect_read(ADDR_FENCE, 16'h0000, "FENCE after the second core reset");
    cycles(600);

    // Short core reset pulses across a ring write
    drain(20000);
    short_core_resets();

    // Reload the transmit numbers from the far end, which kept counting
    foreign_pct = 10;
    for (int p = 0; p < PORTS; p++)
      foreach (link[p].knobs.ep_set[i]) begin
        int ep = link[p].knobs.ep_set[i];
        load_seq(p, ep, link[p].count[ep]);
      end
    all_knobs(0, 1);
    cycles(1000);
    foreign_pct = 0;
    final_checks();
  endtask

  task automatic run_reset_ring();
    logic [1:0]  rcmd;
    logic [15:0] rdata;
    bit          ok;
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.snoop_pct = 70;
      link[p].knobs.seq_pct = 3;
      link[p].knobs.stray_pct = 2;
    end
    foreign_pct = 15;
    write_ok(ADDR_SEQ_LO, 16'h0F0F);
    cycles(800);
    foreign_pct = 0;
    cycles(20);

    // Ring reset with a write in flight: no response flit
    fork
      ring_access(CMD_WRITE, ADDR_SEQ_LO, 16'hBEEF, rcmd, rdata);
      begin
        while (!req_pending) @(negedge ring_clk);
        @(negedge ring_clk);
        ring_reset_req = 1;
      end
    join
    if (!req_cancelled || rcmd != 2'd0) fail("ring reset did not cancel the access in flight");
    foreign_pct = 30;
    repeat (8) @(negedge ring_clk);
    foreign_pct = 0;
    ring_release_req = 1;

    // Access in the first ring cycle after the reset ends
    write_ok(ADDR_EPOCH, 16'h0300);
    if (req_edge != ring_rel1 + 3)
      fail($sformatf("first access after the ring reset sampled at ring edge %0d, edge 1 was %0d", req_edge, ring_rel1));
    expect_read(ADDR_EPOCH, 16'h0300, "EPOCH");
    reg_read(ADDR_SEQ_LO, rdata, ok);
    if (!ok || (rdata !== 16'h0F0F && rdata !== 16'hBEEF))
      fail($sformatf("SEQ_LO reads %04h after a ring reset cut its write", rdata));
    foreign_pct = 15;
    cycles(1000);
    foreign_pct = 0;
    final_checks();
  endtask

  task automatic run_after_reset();
    logic [1:0]  rcmd;
    logic [15:0] rdata;
    snoop_active_only = 1;
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.sweep = 1;
      link[p].sweep_next = 32 * p;
      link[p].knobs.delay_min = 3;
      link[p].knobs.delay_max = 30;
    end

    // EPOCH read sampled at ring edge 3 after the power-on core reset: refused
    ring_access_after_core_reset(3, CMD_READ, ADDR_EPOCH, 16'h0, rcmd, rdata);
    if (rcmd != CMD_ERROR || rdata !== 16'h0000)
      fail($sformatf("read sampled at ring edge 3 after the power-on reset answered with cmd %0d data %04h, expected an error response",
                     rcmd, rdata));
    cycles(600);
    drain(5000);

    // Second core reset, with the far end reset too
    all_knobs(0, 0);
    core_reset_pulse(10);
    for (int p = 0; p < PORTS; p++) begin
      foreach (link[p].count[ep]) link[p].count[ep] = '0;
      link[p].sweep_next = 255 - 32 * p;
    end
    all_knobs(0, 1);

    // EPOCH read sampled at ring edge 4: executed
    ring_access_after_core_reset(4, CMD_READ, ADDR_EPOCH, 16'h0, rcmd, rdata);
    if (rcmd != CMD_RESPONSE || rdata !== EPOCH_RESET)
      fail($sformatf("read of EPOCH sampled at ring edge 4 after a core reset answered with cmd %0d data %04h, expected a response with %04h",
                     rcmd, rdata, EPOCH_RESET));
    cycles(600);
    final_checks();
  endtask

  // Clear the counters one at a time, those at addresses of even parity first.
  // A neighbouring address differs in one bit, so a wrong clear decode shows as
  // a cleared counter whose neighbour kept its value or the reverse.
  task automatic clear_counters_singly();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COUNTERS; k++)
        if (model.port[p].counters[k] == 0)
          fail($sformatf("counter %0d of port %0d is 0 before the clear test", k, p));
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < COUNTERS; k++)
          if (($countones(p) + $countones(k)) % 2 == half) begin
            write_ok(counter_addr(p, k), 16'($urandom));
            model.clear_counter(p, k);
          end
      check_counters();
    end
  endtask

  task automatic run_ring_regs();
    logic [15:0] value;
    logic [1:0]  rcmd;
    logic [15:0] rdata;
    bit          ok;
    logic [9:0]  unlisted [$];
    logic [31:0] first_load;

    // Reset values
    drain(2000);
    expect_read(ADDR_EPOCH, EPOCH_RESET, "EPOCH");
    expect_read(ADDR_FENCE, 16'h0000, "FENCE");
    expect_read(ADDR_DRAIN, 16'h00FF, "DRAIN");
    expect_read(ADDR_SEQ_SEL, 16'h0000, "SEQ_SEL");
    expect_read(ADDR_SEQ_LO, 16'h0000, "SEQ_LO");
    expect_read(ADDR_SEQ_HI, 16'h0000, "SEQ_HI");
    expect_read(ADDR_SEQ_BUSY, 16'h0000, "SEQ_BUSY");
    check_counters();

    // Read and write
    write_ok(ADDR_EPOCH, 16'hA5C3);
    expect_read(ADDR_EPOCH, 16'hA5C3, "EPOCH");
    write_ok(ADDR_EPOCH, 16'h5A3C);
    expect_read(ADDR_EPOCH, 16'h5A3C, "EPOCH");
    write_ok(ADDR_FENCE, 16'hFF5A);
    expect_read(ADDR_FENCE, 16'h005A, "FENCE");
    cycles(4);
    write_ok(ADDR_FENCE, 16'h00A5);
    expect_read(ADDR_FENCE, 16'h00A5, "FENCE");
    write_ok(ADDR_FENCE, 16'h0000);
    write_ok(ADDR_SEQ_SEL, 16'hFFFF);
    expect_read(ADDR_SEQ_SEL, 16'h07FF, "SEQ_SEL");
    write_ok(ADDR_SEQ_LO, 16'h1357);
    expect_read(ADDR_SEQ_LO, 16'h1357, "SEQ_LO");
    write_ok(ADDR_SEQ_HI, 16'h2468);
    expect_read(ADDR_SEQ_HI, 16'h2468, "SEQ_HI");
    cycles(20);
    expect_read(ADDR_SEQ_BUSY, 16'h0000, "SEQ_BUSY");
    model.load_seq(7, 255, 32'h2468_1357);
    link[7].count[255] = 32'h2468_1357;
    write_ok(ADDR_EPOCH, 16'd200);

    // Read-only registers answer a write normally and keep their value
    write_ok(ADDR_DRAIN, 16'h0000);
    expect_read(ADDR_DRAIN, 16'h00FF, "DRAIN after a write");
    write_ok(ADDR_SEQ_BUSY, 16'hFFFF);
    expect_read(ADDR_SEQ_BUSY, 16'h0000, "SEQ_BUSY after a write");

    // Unlisted addresses
    unlisted = '{10'h007, 10'h008, 10'h0FF, 10'h106, 10'h10F, 10'h17F, 10'h176, 10'h180, 10'h200, 10'h3FF};
    repeat (6) begin
      logic [9:0] a = 10'($urandom);
      if ((a > 10'h006 && a < 10'h100) || a >= 10'h180 || (a >= 10'h100 && a[3:0] > 4'd5)) unlisted.push_back(a);
    end
    foreach (unlisted[i]) begin
      expect_error(CMD_READ, unlisted[i], 16'h0);
      expect_error(CMD_WRITE, unlisted[i], 16'(pick(1, 65535)));
    end
    expect_read(ADDR_EPOCH, 16'd200, "EPOCH after unlisted writes");
    expect_read(ADDR_SEQ_LO, 16'h1357, "SEQ_LO after unlisted writes");

    // Hop-count forwarding around accesses, and a request dropped while one is in progress
    foreign_pct = 40;
    for (int i = 0; i < 20; i++) begin
      write_ok(ADDR_SEQ_LO, 16'(i * 977));
      expect_read(ADDR_SEQ_LO, 16'(i * 977), "SEQ_LO under forwarding");
    end
    foreign_pct = 0;
    repeat (4) @(negedge ring_clk);
    fork
      ring_access(CMD_WRITE, ADDR_SEQ_LO, 16'h7777, rcmd, rdata);
      begin
        while (!req_pending) @(negedge ring_clk);
        extra_flit.hop = 0;
        extra_flit.cmd = CMD_WRITE;
        extra_flit.addr = ADDR_SEQ_SEL;
        extra_flit.data = 16'h0222;
        extra_go = 1;
      end
    join
    if (rcmd != CMD_RESPONSE) fail("write refused while a second request arrived");
    expect_read(ADDR_SEQ_SEL, 16'h07FF, "SEQ_SEL after a dropped request");

    // Traffic with errors, then the counters and their clear
    all_knobs(0, 1);
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.snoop_pct = 40;
      link[p].knobs.seq_pct = 8;
      link[p].knobs.ep_err_pct = 8;
      link[p].knobs.bad_crc_pct = 8;
      link[p].knobs.stray_pct = 4;
      link[p].knobs.drop_pct = 4;
    end
    link[7].knobs.ep_set = '{255, 254};
    cycles(1200);
    write_ok(ADDR_FENCE, 16'h00FF);
    cycles(60);
    write_ok(ADDR_FENCE, 16'h0000);
    cycles(300);
    drain(5000);
    check_counters();
    clear_counters_singly();
    link[7].knobs.ep_set.delete();

    // A second load refused while the first waits behind reads in every cycle
    all_knobs(0, 0);
    link[2].knobs.snoop_on = 1;
    link[2].knobs.snoop_pct = 100;
    link[2].knobs.snp_ready_pct = 100;
    link[2].knobs.delay_min = 4;
    link[2].knobs.delay_max = 20;
    link[2].knobs.ep_set = '{1, 2, 3, 6, 8};
    for (int p = 0; p < PORTS; p++) begin
      link[p].knobs.seq_pct = 0;
      link[p].knobs.ep_err_pct = 0;
      link[p].knobs.bad_crc_pct = 0;
      link[p].knobs.stray_pct = 0;
      link[p].knobs.drop_pct = 0;
    end
    cycles(50);
    first_load = 32'h00C0_FFEE;
    write_ok(ADDR_SEQ_SEL, 16'h0207);
    write_ok(ADDR_SEQ_LO, first_load[15:0]);
    write_ok(ADDR_SEQ_HI, first_load[31:16]);
    expect_read(ADDR_SEQ_BUSY, 16'h0001, "SEQ_BUSY under a read in every cycle");
    expect_error(CMD_WRITE, ADDR_SEQ_HI, 16'hBEEF);
    link[2].knobs.snoop_on = 0;
    cycles(40);
    expect_read(ADDR_SEQ_BUSY, 16'h0000, "SEQ_BUSY once reads stop");
    model.load_seq(2, 7, first_load);
    link[2].count[7] = first_load;
    link[2].knobs.ep_set = '{7, 6};
    link[2].knobs.snoop_on = 1;
    link[2].knobs.snoop_pct = 30;
    cycles(200);
    link[2].knobs.ep_set.delete();
    carry_sweep();
    final_checks();
  endtask

  // ----------------------------------------------------------------------
  // Transmit-number carries
  // ----------------------------------------------------------------------

  // Endpoint of carry boundary k on port p. Neighbouring boundaries share a
  // sequence-table word, and the parity of the endpoint alternates with the port.
  function automatic int carry_endpoint(int p, int k);
    return (33 * p + k - 1) % ENDPOINTS;
  endfunction

  // Every port takes 2^k - 2 on one endpoint for k = 1 to 32, and three reads
  // then carry the number across bit k, the last one wrapping to 0. The reads
  // of a boundary come back to back when p + k is even and 20 cycles apart when
  // it is odd, so each carry is seen both ways across the ports. A fourth read
  // takes the number written back after the carry.
  task automatic carry_sweep();
    logic [31:0] value;
    logic [15:0] lo_written;

    quiesce(5000);
    for (int p = 0; p < PORTS; p++) link[p].knobs.snp_ready_pct = 100;

    // Loads on idle ports, k outer so SEQ_LO is written only when it changes
    for (int k = 1; k <= 32; k++) begin
      value = 32'((64'd1 << k) - 64'd2);
      if (k == 1 || value[15:0] != lo_written) write_ok(ADDR_SEQ_LO, value[15:0]);
      lo_written = value[15:0];
      for (int p = 0; p < PORTS; p++) begin
        int ep = carry_endpoint(p, k);
        write_ok(ADDR_SEQ_SEL, 16'((p << 8) | ep));
        write_ok(ADDR_SEQ_HI, value[31:16]);
        model.load_seq(p, ep, value);
        link[p].count[ep] = value;
      end
    end
    cycles(20);
    expect_read(ADDR_SEQ_BUSY, 16'h0000, "SEQ_BUSY after the carry loads");

    for (int half = 0; half < 2; half++) begin
      ecs_directed ds [PORTS][16][3];
      for (int p = 0; p < PORTS; p++) carry_reads(p, half, ds[p]);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 16; i++)
          for (int j = 0; j < 3; j++) begin
            wait_answered(ds[p][i][j], 2000);
            expect_code(ds[p][i][j], CODE_OK, 0, $sformatf("carry across bit %0d", 16 * half + i + 1));
          end
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 16; i++) begin
          int k = 16 * half + i + 1;
          longint gap [2];
          if (ds[p][i][2].rd == null) continue;
          gap[0] = ds[p][i][1].rd.snoop_edge - ds[p][i][0].rd.snoop_edge;
          gap[1] = ds[p][i][2].rd.snoop_edge - ds[p][i][1].rd.snoop_edge;
          if ((p + k) % 2 == 0 && (gap[0] != 1 || gap[1] != 1))
            fail($sformatf("carry reads of port %0d bit %0d snooped %0d and %0d cycles apart, expected back to back",
                           p, k, gap[0], gap[1]));
          if ((p + k) % 2 == 1 && (gap[0] < 16 || gap[1] < 16))
            fail($sformatf("carry reads of port %0d bit %0d snooped %0d and %0d cycles apart, expected at least 16",
                           p, k, gap[0], gap[1]));
          if (ds[p][i][2].rd.exp_seq !== 32'((64'd1 << k) & 64'hFFFF_FFFF))
            fail($sformatf("carry read of port %0d bit %0d expects %08h", p, k, ds[p][i][2].rd.exp_seq));
        end
    end

    // Numbers written back after the carry
    begin
      ecs_directed ds [PORTS][32];
      for (int p = 0; p < PORTS; p++)
        for (int k = 1; k <= 32; k++) ds[p][k - 1] = direct(p, k - 1, RM_GOOD, carry_endpoint(p, k));
      for (int p = 0; p < PORTS; p++)
        for (int k = 1; k <= 32; k++) begin
          wait_answered(ds[p][k - 1], 2000);
          expect_code(ds[p][k - 1], CODE_OK, 0, $sformatf("read after the carry across bit %0d", k));
        end
    end
  endtask

  // Reads of boundaries 16 * half + 1 to 16 * half + 16 on port p, tags 3i to
  // 3i + 2. Spaced boundaries take their first, second and third reads in three
  // rounds, with back-to-back triples between the rounds.
  task automatic carry_reads(int p, int half, output ecs_directed ds [16][3]);
    int spaced [$];
    int paired [$];
    for (int i = 0; i < 16; i++) begin
      if ((p + 16 * half + i + 1) % 2 == 1) spaced.push_back(i);
      else paired.push_back(i);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (spaced[n]) begin
        int i = spaced[n];
        ds[i][round] = direct(p, 3 * i + round, RM_GOOD, carry_endpoint(p, 16 * half + i + 1));
      end
      if (round < 2)
        for (int n = round * 4; n < round * 4 + 4; n++) begin
          int i = paired[n];
          for (int j = 0; j < 3; j++) ds[i][j] = direct(p, 3 * i + j, RM_GOOD, carry_endpoint(p, 16 * half + i + 1));
        end
    end
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    logic [15:0] c0;
    logic [15:0] c1;
    logic [15:0] c2;
    longint      watchdog_cycles;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("trace_port=%d", trace_port)) begin
      void'($value$plusargs("trace_from=%d", trace_from));
      void'($value$plusargs("trace_to=%d", trace_to));
    end
    void'($urandom(seed));
    model = new(test);
    ptr_sequence = $urandom;
    for (int p = 0; p < PORTS; p++) begin
      link[p] = new(p);
      link[p].model = model;
      chk_high_for[p] = 0;
      slot_last[p] = -1;
      marks_wait[p] = 0;
      slot_high_run[p] = 0;
      known_last[p] = -1;
      snp_valid[p] = 0;
      snp_ready[p] = 0;
      snp_desc[p]  = '0;
      rsp_valid[p] = 0;
      rsp_hdr[p]   = '0;
      chk_ready[p] = 0;
      chk_hold[p]  = 0;
      chk_run[p]   = 0;
      chk_level[p] = 1;
      blocked_accepts[p] = 0;
      blocked_cycles[p]  = 0;
    end
    for (int l = 0; l < 2; l++) begin
      bpr_ready[l] = 0;
      bpr_hold[l] = 0;
      bpr_force_low[l] = 0;
      bpr_run[l] = 0;
      bpr_level[l] = 1;
    end

    // Check values of the header CRC
    c0 = crc16('0);
    c1 = crc16('1);
    c2 = crc16(112'h123456789ABCDEF0123456789ABC);
    if (c0 !== 16'hA96A || c1 !== 16'hC321 || c2 !== 16'h64E3)
      fail($sformatf("CRC check values %04h %04h %04h", c0, c1, c2));

    watchdog_cycles = 400000;
    fork
      begin
        cycles(int'(watchdog_cycles));
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Power-on reset
    all_knobs(0, 0);
    repeat (3) @(negedge ring_clk);
    ring_release_req = 1;
    cycles(10);
    core_release_req = 1;
    while (core_rel1 < 0 || ring_rel1 < 0) @(posedge core_clk);
    if (test != "after_reset") wait_core_active();
    all_knobs(0, 1);

    case (test)
      "workload":     run_workload();
      "errors":       run_errors();
      "timeout":      run_timeout();
      "fence":        run_fence();
      "backpressure": run_backpressure();
      "collide":      run_collide();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "after_reset":  run_after_reset();
      "ring_regs":    run_ring_regs();
      "parity":       run_parity();
      "slots":        run_slots();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    errors += model.errors;
    $display("FIGURE cycles %0d", cyc);
    if (errors != 0) begin
      $display("answers by code: %s", model.histogram());
      $display("BENCH FAIL run %s: %0d errors", test, errors);
    end else begin
      $display("run %s: %0d cycles, %0d reads, %0d answers", test, cyc,
               link[0].snoops + link[1].snoops + link[2].snoops + link[3].snoops +
               link[4].snoops + link[5].snoops + link[6].snoops + link[7].snoops,
               model.port[0].answers + model.port[1].answers + model.port[2].answers + model.port[3].answers +
               model.port[4].answers + model.port[5].answers + model.port[6].answers + model.port[7].answers);
      $display("answers by code: %s", model.histogram());
      $display("responder slots: %0d low cycles of rspN_ready with the output queue empty, %0d cycles checked under waiting marks",
               slot_lows, slot_gap_checks);
      begin
        int reuse = 0, same = 0, pair = 0, corrupt = 0;
        for (int p = 0; p < PORTS; p++) begin
          reuse += link[p].reuse_same_edge;
          same += link[p].same_endpoint;
          pair += link[p].pair_endpoint;
          corrupt += link[p].corrupt_live;
        end
        $display("events: tag reused at its response edge %0d, back-to-back reads to one endpoint %0d, to both endpoints of a word %0d, corrupted tags naming a live read %0d",
                 reuse, same, pair, corrupt);
      end
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
