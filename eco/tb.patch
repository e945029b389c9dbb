--- a/tb/ecs_slice_tb.sv
+++ b/tb/ecs_slice_tb.sv
@@ -25,6 +25,8 @@
   localparam int RM_DROP       = 7;   // no response
   localparam int RM_LATE       = 8;   // response only after the read is answered
   localparam int RM_DUP        = 9;   // good response, sent twice
+  localparam int RM_LATE_BAD   = 10;  // late response with a bad CRC, then a good copy
+  localparam int RM_LATE_AFTER = 11;  // late response two edges after the tag's next snoop
 
   // Pointers come from one scrambled sequence shared by every port, so a pointer
   // is unique on its north lane and its bits vary in every position.
@@ -110,6 +112,7 @@
     longint       due;
     logic [127:0] hdr;
     int           mode = RM_RANDOM;
+    bit           first = 0;         // released late response, sent ahead of the others
 
     function logic [127:0] good_header();
       return rsp_header(tag, dest, seq, status, attr, reserved);
@@ -149,6 +152,9 @@
     int           pair_endpoint;
     int           prev_dest = -1;
     longint       prev_edge = -10;
+    bit           late_hold = 0;         // keep late responses until released
+    longint       late_release_at = -1;  // edge at which released late responses are due
+    ecs_pending   parked [$];            // late responses waiting for their tag's next snoop
 
     function new(int id);
       this.id = id;
@@ -171,7 +177,7 @@
 
     function bit idle();
       return busy_tags() == 0 && pend.size() == 0 && waiting.size() == 0 && !rsp_valid && !snp_valid &&
-             directed.size() == 0;
+             directed.size() == 0 && parked.size() == 0;
     endfunction
 
     function int free_tag();
@@ -280,6 +286,16 @@
       if (prev_edge == edge_n - 1 && prev_dest == (r.dest ^ 1)) pair_endpoint++;
       prev_dest = r.dest;
       prev_edge = edge_n;
+      begin
+        int at = -1;
+        foreach (parked[i]) if (at < 0 && parked[i].tag == r.tag) at = i;
+        if (at >= 0) begin
+          parked[at].due = edge_n + 2;
+          parked[at].first = 1;
+          pend.push_back(parked[at]);
+          parked.delete(at);
+        end
+      end
       if (snp_directed != null) begin
         snp_directed.rd = r;
         p.mode = snp_directed.mode;
@@ -288,7 +304,8 @@
       if (p.mode == RM_DROP || (p.mode == RM_RANDOM && chance(knobs.drop_pct))) begin
         p.kind = KIND_DROP;
         waiting.push_back(p);
-      end else if (p.mode == RM_LATE || (p.mode == RM_RANDOM && chance(knobs.late_pct))) begin
+      end else if (p.mode == RM_LATE || p.mode == RM_LATE_BAD || p.mode == RM_LATE_AFTER ||
+                   (p.mode == RM_RANDOM && chance(knobs.late_pct))) begin
         p.kind = KIND_LATE;
         waiting.push_back(p);
       end else begin
@@ -304,9 +321,20 @@
       for (int i = waiting.size() - 1; i >= 0; i--) begin
         ecs_pending w = waiting[i];
         if (w.rd.live()) continue;
+        if (w.kind == KIND_LATE && w.mode == RM_LATE_AFTER) begin
+          waiting.delete(i);
+          busy[w.tag] = 0;
+          parked.push_back(w);
+          continue;
+        end
+        if (w.kind == KIND_LATE && late_hold) continue;
         waiting.delete(i);
         if (w.kind == KIND_DROP) begin
           busy[w.tag] = 0;
+        end else if (late_release_at >= 0) begin
+          w.due = late_release_at;
+          w.first = 1;
+          pend.push_back(w);
         end else begin
           w.due = edge_n + pick(1, 20);
           pend.push_back(w);
@@ -330,6 +358,17 @@
       return s;
     endfunction
 
+    // A response of the test's own, sent ahead of the others once due
+    function void inject_rsp(logic [127:0] hdr, longint due);
+      ecs_pending c = new();
+      c.kind  = KIND_STRAY;
+      c.tag   = int'(hdr[6:0]);
+      c.hdr   = hdr;
+      c.due   = due;
+      c.first = 1;
+      pend.push_back(c);
+    endfunction
+
     // Present a response on rspN for the coming edge
     function void pick_response(longint edge_n);
       ecs_pending c;
@@ -337,7 +376,12 @@
       int roll;
       if (rsp_valid || !knobs.rsp_on) return;
       c = null;
-      if (chance(knobs.stray_pct)) c = make_stray(edge_n, 0);
+      idx = -1;
+      foreach (pend[k]) if (idx < 0 && pend[k].first && pend[k].due <= edge_n) idx = k;
+      if (idx >= 0) begin
+        c = pend[idx];
+        pend.delete(idx);
+      end else if (chance(knobs.stray_pct)) c = make_stray(edge_n, 0);
       else if (chance(knobs.stray_bad_pct)) c = make_stray(edge_n, 1);
       if (c == null) begin
         idx = -1;
@@ -372,6 +416,8 @@
             RM_GARBLE_EP:  c.hdr = flip(c.hdr, 7, 14);
             default: ;
           endcase
+        end else if (c.kind == KIND_LATE && c.mode == RM_LATE_BAD) begin
+          if (pick(0, 1)) c.hdr = flip(c.hdr, 112, 127); else c.hdr = flip(c.hdr, 47, 111);
         end else if (c.kind == KIND_NORMAL && !c.rd.ambiguous) begin
           roll = pick(0, 99);
           if (roll < knobs.bad_crc_pct) begin
@@ -427,11 +473,19 @@
           // A response with a bad CRC frees no tag, since its read may still be live
           // and left to its timeout (Error containment slice: ports and registers,
           // section 4.1).
+          if (crc16(c.hdr[111:0]) != c.hdr[127:112] && c.mode == RM_LATE_BAD) begin
+            c.mode = RM_LATE;
+            c.due  = edge_n + pick(2, 8);
+            pend.push_back(c);
+            return;
+          end
           if (crc16(c.hdr[111:0]) != c.hdr[127:112]) begin
             c.kind = KIND_DROP;
             waiting.push_back(c);
             return;
           end
+          // The tag already belongs to the read snooped two edges before
+          if (c.mode == RM_LATE_AFTER) return;
           busy[c.tag] = 0;
           freed_now = c.tag;
           if (c.kind == KIND_NORMAL && (c.mode == RM_DUP || (c.mode == RM_RANDOM && chance(knobs.dup_pct)))) begin
@@ -623,6 +677,23 @@
   int     known_last [PORTS];     // tag injected last, -1 when unknown
   int     burst_tags [PORTS][$];
 
+  // Stale-tag runs
+  bit     stale_on = 0;
+  bit     burst_watch [PORTS];    // released late responses must not meet a low rspN_ready
+  int     burst_stalls = 0;
+  longint late_all_ports = 0;     // edges with a late response on all eight ports
+
+  // Stale tally
+  bit          tally_open = 0;
+  ecs_rsp      tally_rsps [PORTS][$];
+  int          tally_flags [PORTS][$];   // stale flag of the target at the transfer
+  logic [15:0] tally_base [PORTS];
+  int          stale_injected [PORTS];
+  int          stale_dropped [PORTS];
+  int          stale_counted [PORTS];
+  bit          limit_read = 0;
+  int          stale_limit = -1;         // STALE after 275 drops on one port, -1 when refused
+
   // Ambiguous reads of a transmit-number load
   bit      amb_on = 0;
   int      amb_port = -1;
@@ -742,6 +813,7 @@
     bit     quiet_now;
     bit     first_active;
     bit     active;
+    int     late_ports;
     e = cyc + 1;
 
     if (core_reset_req) begin
@@ -761,8 +833,10 @@
     if (!quiet_now && core_rst_n && !fence_inflight && cyc > fence_settle && reroute_mask !== fence_shadow)
       fail($sformatf("reroute_mask %02h, FENCE is %02h", reroute_mask, fence_shadow));
 
+    late_ports = 0;
     for (int p = 0; p < PORTS; p++) begin
       ecs_link_port lk = link[p];
+      ecs_rsp sent;
       bit ready;
       bit rsp_go;
       bit snp_go;
@@ -847,10 +921,20 @@
       rsp_go = lk.rsp_valid && (e != core_assert_edge) && rsp_ready[p] === 1'b1 && core_rst_n;
       rsp_valid[p] = lk.rsp_valid && (e != core_assert_edge);
       rsp_hdr[p]   = lk.rsp_hdr;
+      if (burst_watch[p] && active && lk.rsp_valid && rsp_ready[p] !== 1'b1)
+        if (lk.rsp_cur.first) begin
+          burst_stalls++;
+          fail($sformatf("rsp%0d_ready low at edge %0d during a burst of late responses", p, e));
+        end
       if (rsp_go) begin
         if (!active) fail($sformatf("rsp%0d transfer at edge %0d while the core domain is not active", p, e));
         if (core_rel1 >= 0 && e == core_rel1 + 3) first_active_responses++;
-        model.response(p, lk.rsp_hdr, e);
+        if (lk.rsp_cur.kind == KIND_LATE) late_ports++;
+        sent = model.response(p, lk.rsp_hdr, e);
+        if (tally_open) begin
+          tally_rsps[p].push_back(sent);
+          tally_flags[p].push_back(model.stale_drop(sent));
+        end
         lk.rsp_done(e);
         if (e > window_start && window_start >= 0 && window_end < 0) window_responses++;
         if (blocked_cycles[p] > 0) begin
@@ -893,6 +977,8 @@
       end
     end
 
+    if (late_ports == PORTS) late_all_ports++;
+
     // North
     for (int l = 0; l < 2; l++) begin
       bit ready;
@@ -1178,6 +1264,7 @@
   endfunction
 
   task automatic check_counters();
+    model.settle(cyc);
     for (int p = 0; p < PORTS; p++)
       for (int k = 0; k < COUNTERS; k++)
         expect_read(counter_addr(p, k), 16'(model.port[p].counters[k]),
@@ -1509,6 +1596,7 @@
       k.chk_ready_pct = 90;
       k.same_ep_pct = 20;
       k.garble_pct = 3;
+      if (stale_on) k.late_pct = 3;
       for (int t = OUTSTANDING - 4; t < OUTSTANDING; t++) link[p].reserved[t] = 1;
     end
     foreign_pct = 10;
@@ -1517,6 +1605,7 @@
     cycles(1500);
     garbled_responses();
     foreign_pct = 0;
+    if (stale_on) stale_errors();
     final_checks();
     late_bound = 0;
 
@@ -1607,6 +1696,10 @@
     long_epoch(4100);
     if (slot_gap_checks < 500)
       fail($sformatf("rspN_ready checked in only %0d cycles under waiting marks", slot_gap_checks));
+    if (stale_on) begin
+      stale_full_traffic();
+      stale_single();
+    end
     final_checks();
   endtask
 
@@ -1707,6 +1800,7 @@
     end
 
     fill_pointer_queues();
+    if (stale_on) stale_fence();
     final_checks();
   endtask
 
@@ -1875,6 +1969,7 @@
     all_knobs(0, 1);
     link[3].knobs.ep_set.delete();
     cycles(300);
+    if (stale_on) stale_collide();
     final_checks();
   endtask
 
@@ -1980,6 +2075,7 @@
       expect_code(fenced[p], CODE_PARITY, 1, "parity word under fence");
     end
     cycles(300);
+    if (stale_on) stale_parity(word);
     final_checks();
     late_bound = 0;
   endtask
@@ -2092,6 +2188,7 @@
     all_knobs(0, 1);
     cycles(1000);
     foreign_pct = 0;
+    if (stale_on) stale_core_reset();
     final_checks();
   endtask
 
@@ -2136,6 +2233,7 @@
     foreign_pct = 15;
     cycles(1000);
     foreign_pct = 0;
+    if (stale_on) stale_ring_reset();
     final_checks();
   endtask
 
@@ -2244,10 +2342,10 @@
     expect_read(ADDR_SEQ_BUSY, 16'h0000, "SEQ_BUSY after a write");
 
     // Unlisted addresses
-    unlisted = '{10'h007, 10'h008, 10'h0FF, 10'h106, 10'h10F, 10'h17F, 10'h176, 10'h180, 10'h200, 10'h3FF};
+    unlisted = '{10'h007, 10'h008, 10'h0FF, 10'h107, 10'h10F, 10'h17F, 10'h177, 10'h180, 10'h186, 10'h200, 10'h3FF};
     repeat (6) begin
       logic [9:0] a = 10'($urandom);
-      if ((a > 10'h006 && a < 10'h100) || a >= 10'h180 || (a >= 10'h100 && a[3:0] > 4'd5)) unlisted.push_back(a);
+      if ((a > 10'h006 && a < 10'h100) || a >= 10'h180 || (a >= 10'h100 && a[3:0] > 4'd6)) unlisted.push_back(a);
     end
     foreach (unlisted[i]) begin
       expect_error(CMD_READ, unlisted[i], 16'h0);
@@ -2287,6 +2385,7 @@
       link[p].knobs.bad_crc_pct = 8;
       link[p].knobs.stray_pct = 4;
       link[p].knobs.drop_pct = 4;
+      link[p].knobs.late_pct = 4;
     end
     link[7].knobs.ep_set = '{255, 254};
     cycles(1200);
@@ -2294,6 +2393,9 @@
     cycles(60);
     write_ok(ADDR_FENCE, 16'h0000);
     cycles(300);
+
+    // One late response on every port after its timeout, so every STALE counter counts
+    for (int p = 0; p < PORTS; p++) void'(direct(p, pick(0, OUTSTANDING - 1), RM_LATE));
     drain(5000);
     check_counters();
     clear_counters_singly();
@@ -2313,6 +2415,7 @@
       link[p].knobs.bad_crc_pct = 0;
       link[p].knobs.stray_pct = 0;
       link[p].knobs.drop_pct = 0;
+      link[p].knobs.late_pct = 0;
     end
     cycles(50);
     first_load = 32'h00C0_FFEE;
@@ -2332,6 +2435,7 @@
     cycles(200);
     link[2].knobs.ep_set.delete();
     carry_sweep();
+    if (stale_on) stale_rounds();
     final_checks();
   endtask
 
@@ -2437,6 +2541,670 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Stale-tag ECO
+  // ----------------------------------------------------------------------
+
+  // Release every held late response so that the first is due at edge_n
+  function automatic void release_late(int p, longint edge_n);
+    link[p].late_release_at = edge_n;
+    link[p].late_hold = 0;
+  endfunction
+
+  // Stale tally over a quiet stretch. STALE of every port is cleared and read
+  // first, and read again at the end. The model is settled before the clear,
+  // because it takes the drops of earlier traffic into its counters only then.
+  // Only stretches in which the bench knows every stale tag are tallied, since
+  // a read marked by the fence can be left stale at an age that the bench
+  // cannot see.
+  task automatic tally_start();
+    bit ok;
+    model.settle(cyc);
+    for (int p = 0; p < PORTS; p++) begin
+      write_ok(counter_addr(p, COUNTER_STALE), 16'hFFFF);
+      model.clear_counter(p, COUNTER_STALE);
+      reg_read(counter_addr(p, COUNTER_STALE), tally_base[p], ok);
+      if (!ok) fail($sformatf("read of STALE of port %0d refused", p));
+      tally_rsps[p].delete();
+      tally_flags[p].delete();
+    end
+    tally_open = 1;
+  endtask
+
+  task automatic tally_stop();
+    logic [15:0] value;
+    bit          ok;
+    tally_open = 0;
+    model.settle(cyc);
+    for (int p = 0; p < PORTS; p++) begin
+      reg_read(counter_addr(p, COUNTER_STALE), value, ok);
+      if (!ok) fail($sformatf("read of STALE of port %0d refused", p));
+      stale_counted[p] += int'(value) - int'(tally_base[p]);
+      foreach (tally_rsps[p][i]) begin
+        if (tally_flags[p][i] == STALE_YES) stale_injected[p]++;
+        if (tally_rsps[p][i].outcome == OUT_DROPPED) stale_dropped[p]++;
+      end
+    end
+  endtask
+
+  // No reads, strays or duplicates, so counters can be read while nothing moves
+  task automatic stale_quiet();
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].knobs.stray_pct = 0;
+      link[p].knobs.stray_bad_pct = 0;
+      link[p].knobs.dup_pct = 0;
+    end
+    quiesce(20000);
+  endtask
+
+  task automatic wait_links_idle(int limit);
+    int n = 0;
+    while (!links_idle()) begin
+      @(posedge core_clk);
+      n++;
+      if (n > limit) begin
+        fail($sformatf("links not idle after %0d cycles", limit));
+        return;
+      end
+    end
+    cycles(20);
+    for (int p = 0; p < PORTS; p++) link[p].late_release_at = -1;
+    model.settle(cyc);
+  endtask
+
+  // Every response offered has been sent and answered, late responses still held
+  task automatic wait_sent(int limit);
+    int  n = 0;
+    bit  open = 1;
+    while (open) begin
+      open = 0;
+      for (int p = 0; p < PORTS; p++) if (link[p].pend.size() != 0 || link[p].rsp_valid) open = 1;
+      @(posedge core_clk);
+      n++;
+      if (n > limit) begin
+        fail($sformatf("responses not sent after %0d cycles", limit));
+        return;
+      end
+    end
+    cycles(20);
+    model.settle(cyc);
+  endtask
+
+  // Outcome of the last response that named the read of d
+  function automatic void expect_outcome(ecs_directed d, int want, string what);
+    int seen;
+    if (d.rd == null || d.rd.rsps.size() == 0) begin
+      fail($sformatf("%s: no response was sent for the read on tag %0d", what, d.tag));
+      return;
+    end
+    seen = d.rd.rsps[d.rd.rsps.size() - 1].outcome;
+    if (seen != want)
+      fail($sformatf("%s: response to read %s %s, expected %s", what, d.rd.text(), outcome_name(seen),
+                     outcome_name(want)));
+  endfunction
+
+  function automatic string outcome_name(int outcome);
+    case (outcome)
+      OUT_PENDING:   return "still open";
+      OUT_DROPPED:   return "dropped";
+      OUT_DISCARDED: return "discarded";
+      default:       return {"answered ", code_name(outcome)};
+    endcase
+  endfunction
+
+  // A response of the test's own on tag, with random fields
+  function automatic logic [127:0] any_header(int tag, bit bad_crc);
+    logic [127:0] h;
+    h = rsp_header(tag, pick(0, 255), $urandom, 4'($urandom), {1'($urandom), $urandom}, 28'($urandom));
+    if (bad_crc) h = flip(h, 112, 127);
+    return h;
+  endfunction
+
+  // Hold chkN_ready low on every port, or let it go
+  function automatic void hold_east(bit on);
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].knobs.chk_mode = on ? 1 : 0;
+      link[p].knobs.chk_ready_pct = on ? 0 : 100;
+    end
+  endfunction
+
+  // Hold one late response on every port while its read times out
+  task automatic stale_hold(int tag, output ecs_directed ds [PORTS]);
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].late_hold = 1;
+      ds[p] = direct(p, tag, RM_LATE);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(ds[p], 2000);
+      expect_code(ds[p], CODE_TIMEOUT, 1, "held late response");
+    end
+  endtask
+
+  task automatic release_all(longint edge_n);
+    for (int p = 0; p < PORTS; p++) release_late(p, edge_n);
+    wait_links_idle(1000);
+  endtask
+
+  // Reads snooped just after EPOCH is written reach age 3 at the third tick and
+  // are marked at the fourth. This waits to half-way between them.
+  task automatic wait_age3(longint restart, int epoch_len);
+    while (cyc < restart + (7 * epoch_len) / 2) @(posedge core_clk);
+  endtask
+
+  // Late responses to stale tags in the traffic, and a response to the
+  // never-issued tag 64 + k while entry k is stale, answered UNEXPECTED
+  task automatic stale_errors();
+    ecs_directed ds [PORTS];
+    int          unexpected [PORTS];
+    stale_quiet();
+    tally_start();
+    write_ok(ADDR_EPOCH, 16'd8);
+    stale_hold(OUTSTANDING - 1, ds);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) begin
+      unexpected[p] = model.port[p].counters[4];
+      link[p].inject_rsp(any_header(OUTSTANDING + ds[p].tag, 0), cyc + 2);
+    end
+    wait_sent(500);
+    check_counters();
+    for (int p = 0; p < PORTS; p++)
+      if (model.port[p].counters[4] != unexpected[p] + 1)
+        fail($sformatf("port %0d: response to tag %0d beside a stale entry not answered UNEXPECTED", p,
+                       OUTSTANDING + ds[p].tag));
+    release_all(cyc + 2);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) expect_outcome(ds[p], OUT_DROPPED, "late response in the errors run");
+    tally_stop();
+    write_ok(ADDR_EPOCH, 16'd96);
+  endtask
+
+  // One read on every port times out and the port's clock gate closes. Its late
+  // response then comes alone: nothing leaves on chkN or a north lane, and STALE
+  // reads 1. Three more copies on the same stale tag are dropped too.
+  task automatic stale_single();
+    ecs_directed ds [PORTS];
+    int          answers [PORTS];
+    stale_quiet();
+    write_ok(ADDR_EPOCH, 16'd8);
+    stale_hold(pick(0, OUTSTANDING - 1), ds);
+    write_ok(ADDR_EPOCH, 16'd0);
+    tally_start();
+    expect_read(ADDR_DRAIN, 16'h00FF, "DRAIN with a stale entry on every port");
+    cycles(50);
+    for (int p = 0; p < PORTS; p++) answers[p] = model.port[p].answers;
+
+    for (int p = 0; p < PORTS; p++) release_late(p, cyc + 2 + 3 * p);
+    wait_links_idle(500);
+    for (int p = 0; p < PORTS; p++) begin
+      expect_read(counter_addr(p, COUNTER_STALE), 16'h0001, $sformatf("STALE of idle port %0d after one drop", p));
+      expect_outcome(ds[p], OUT_DROPPED, "late response on an idle port");
+    end
+
+    for (int p = 0; p < PORTS; p++)
+      for (int i = 0; i < 3; i++) link[p].inject_rsp(ds[p].rd.rsps[0].hdr, cyc + 2 + 5 * i);
+    wait_links_idle(500);
+    for (int p = 0; p < PORTS; p++) begin
+      if (model.port[p].answers != answers[p])
+        fail($sformatf("port %0d sent %0d answers for late responses alone", p, model.port[p].answers - answers[p]));
+      expect_read(counter_addr(p, COUNTER_STALE), 16'h0004, $sformatf("STALE of port %0d after four drops", p));
+      expect_outcome(ds[p], OUT_DROPPED, "copy on a stale tag");
+    end
+    check_counters();
+    tally_stop();
+  endtask
+
+  // Full traffic on all ports, with the late responses of each stretch held
+  // until every one is answered and then released together, so all eight ports
+  // drop in the same cycles. No entry is marked then, so rspN_ready must stay high.
+  task automatic stale_full_traffic();
+    longint all_before = late_all_ports;
+    stale_quiet();
+    tally_start();
+    write_ok(ADDR_EPOCH, 16'd64);
+    bpr_mode = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      ecs_knobs k = link[p].knobs;
+      k.in_order = 1;
+      k.snoop_pct = 100;
+      k.snp_ready_pct = 100;
+      k.delay_min = 4;
+      k.delay_max = 24;
+      k.far_pct = 0;
+      k.drop_pct = 0;
+      k.chk_mode = 0;
+    end
+    all_knobs(0, 1);
+    repeat (3) begin
+      longint at;
+      for (int p = 0; p < PORTS; p++) begin
+        link[p].late_hold = 1;
+        link[p].knobs.late_pct = 6;
+      end
+      cycles(200);
+      for (int p = 0; p < PORTS; p++) link[p].knobs.late_pct = 0;
+      cycles(320);
+      at = cyc + 8;
+      for (int p = 0; p < PORTS; p++) begin
+        release_late(p, at);
+        burst_watch[p] = 1;
+      end
+      cycles(60);
+      for (int p = 0; p < PORTS; p++) begin
+        burst_watch[p] = 0;
+        link[p].late_release_at = -1;
+      end
+      cycles(20);
+    end
+    drain(20000);
+    for (int p = 0; p < PORTS; p++) link[p].knobs.in_order = 0;
+    check_counters();
+    tally_stop();
+    for (int p = 0; p < PORTS; p++)
+      if (model.port[p].counters[COUNTER_STALE] == 0)
+        fail($sformatf("no stale drop on port %0d under full traffic", p));
+    if (late_all_ports - all_before < 12)
+      fail($sformatf("late responses on all eight ports at once in only %0d cycles", late_all_ports - all_before));
+    $display("stale drops under full traffic: late responses on all eight ports in %0d cycles",
+             late_all_ports - all_before);
+  endtask
+
+  // Responses back to back on one port: 64 stale tags, then copies on one
+  // stale tag up to saturation at 255, and a write in the middle of a stream.
+  // rspN_ready stays high and nothing leaves.
+  task automatic stale_stream(int p, int n, logic [127:0] hdr, bit clear_inside);
+    int answers = model.port[p].answers;
+    longint at = cyc + 3;
+    burst_watch[p] = 1;
+    for (int i = 0; i < n; i++) link[p].inject_rsp(hdr, at);
+    if (clear_inside) begin
+      cycles(2);
+      write_ok(counter_addr(p, COUNTER_STALE), 16'h5A5A);
+    end
+    wait_links_idle(n + 500);
+    burst_watch[p] = 0;
+    model.settle(cyc);
+    if (model.port[p].answers != answers)
+      fail($sformatf("port %0d sent %0d answers for a stream of stale responses", p, model.port[p].answers - answers));
+  endtask
+
+  task automatic stale_rounds();
+    int          sp = 5;
+    logic [15:0] value;
+    bit          ok;
+    ecs_directed ds [$];
+    longint      first_edge = -1;
+    longint      last_edge = -1;
+    stale_quiet();
+    bpr_mode = 0;
+    link[sp].knobs.chk_mode = 0;
+    write_ok(ADDR_EPOCH, 16'd8);
+    tally_start();
+
+    // Every tag of the port stale, then the late responses back to back
+    link[sp].late_hold = 1;
+    for (int t = 0; t < OUTSTANDING; t++) ds.push_back(direct(sp, t, RM_LATE));
+    foreach (ds[i]) wait_answered(ds[i], 2000);
+    expect_read(ADDR_DRAIN, 16'h00FF, "DRAIN with stale entries only");
+    model.settle(cyc);
+    burst_watch[sp] = 1;
+    release_late(sp, cyc + 3);
+    wait_links_idle(500);
+    burst_watch[sp] = 0;
+    foreach (ds[i]) begin
+      longint e = ds[i].rd.rsps[0].edge_n;
+      if (first_edge < 0 || e < first_edge) first_edge = e;
+      if (e > last_edge) last_edge = e;
+    end
+    if (last_edge - first_edge != OUTSTANDING - 1)
+      fail($sformatf("burst of %0d late responses took %0d cycles", OUTSTANDING, last_edge - first_edge + 1));
+    check_counters();
+    foreach (ds[i]) expect_outcome(ds[i], OUT_DROPPED, "stale burst");
+    expect_read(counter_addr(sp, COUNTER_STALE), 16'(OUTSTANDING), "STALE after a burst");
+    tally_stop();
+
+    // Saturation on one stale tag
+    write_ok(counter_addr(sp, COUNTER_STALE), 16'hFFFF);
+    model.clear_counter(sp, COUNTER_STALE);
+    stale_stream(sp, 254, ds[7].rd.rsps[0].hdr, 0);
+    expect_read(counter_addr(sp, COUNTER_STALE), 16'h00FE, "STALE after 254 drops");
+    stale_stream(sp, 1, ds[7].rd.rsps[0].hdr, 0);
+    expect_read(counter_addr(sp, COUNTER_STALE), 16'h00FF, "STALE after 255 drops");
+    stale_stream(sp, 20, ds[7].rd.rsps[0].hdr, 0);
+    reg_read(counter_addr(sp, COUNTER_STALE), value, ok);
+    if (!ok || value !== 16'h00FF)
+      fail($sformatf("STALE of port %0d reads %04h after 275 drops, expected 00FF", sp, value));
+    stale_limit = ok ? int'(value) : -1;
+    limit_read = 1;
+    write_ok(counter_addr(sp, COUNTER_STALE), 16'hFF00);
+    model.clear_counter(sp, COUNTER_STALE);
+    expect_read(counter_addr(sp, COUNTER_STALE), 16'h0000, "STALE after a write of FF00");
+
+    // A write while a drop is counted at every edge clears the count so far
+    stale_stream(sp, OUTSTANDING, ds[9].rd.rsps[0].hdr, 1);
+    reg_read(counter_addr(sp, COUNTER_STALE), value, ok);
+    if (!ok || value == 16'h0000 || value >= 16'(OUTSTANDING))
+      fail($sformatf("STALE of port %0d reads %04h after a write during %0d drops", sp, value, OUTSTANDING));
+    model.port[sp].counters[COUNTER_STALE] = int'(value);
+    $display("STALE write during a stream of %0d drops: %0d counted after it", OUTSTANDING, value);
+    check_counters();
+    if (burst_stalls != 0) fail($sformatf("%0d cycles of rspN_ready low in streams of stale responses", burst_stalls));
+  endtask
+
+  // Timeout, then FENCE, then the late response: dropped, since the fence marks
+  // only live entries. Every FENCE answer leaves its tag not stale. A read marked
+  // by the fence and answered TIMEOUT after FENCE was cleared keeps its age.
+  task automatic stale_fence();
+    ecs_directed ds [PORTS];
+    int          answers [PORTS];
+    longint      restart;
+    stale_quiet();
+    bpr_mode = 0;
+    for (int p = 0; p < PORTS; p++) link[p].knobs.chk_mode = 0;
+    tally_start();
+    write_ok(ADDR_EPOCH, 16'd8);
+    stale_hold(10, ds);
+    write_ok(ADDR_FENCE, 16'h00FF);
+    cycles(8);
+    for (int p = 0; p < PORTS; p++) answers[p] = model.port[p].answers;
+    release_all(cyc + 2);
+    for (int p = 0; p < PORTS; p++)
+      if (model.port[p].answers != answers[p]) fail($sformatf("port %0d answered a late response while fenced", p));
+    check_counters();
+    for (int p = 0; p < PORTS; p++) expect_outcome(ds[p], OUT_DROPPED, "late response on a fenced port");
+
+    // FENCE answer at age 0, on a stale tag marked at allocation
+    write_ok(ADDR_EPOCH, 16'd0);
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].late_hold = 1;
+      ds[p] = direct(p, 10, RM_LATE);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(ds[p], 2000);
+      expect_code(ds[p], CODE_FENCE, 1, "fenced at allocation");
+    end
+    release_all(cyc + 2);
+    quiesce(2000);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) expect_outcome(ds[p], CODE_UNEXPECTED, "late response after a FENCE answer at age 0");
+    write_ok(ADDR_FENCE, 16'h0000);
+
+    // FENCE answer at age 3
+    write_ok(ADDR_EPOCH, 16'd600);
+    restart = cyc;
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].late_hold = 1;
+      ds[p] = direct(p, 20, RM_LATE);
+    end
+    for (int p = 0; p < PORTS; p++) wait_live(ds[p], 200);
+    wait_age3(restart, 600);
+    write_ok(ADDR_FENCE, 16'h00FF);
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(ds[p], 2000);
+      expect_code(ds[p], CODE_FENCE, 1, "fenced at age 3");
+    end
+    release_all(cyc + 2);
+    quiesce(2000);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) expect_outcome(ds[p], CODE_UNEXPECTED, "late response after a FENCE answer at age 3");
+    write_ok(ADDR_FENCE, 16'h0000);
+
+    // TIMEOUT after FENCE was cleared, at age 0 and at age 3
+    stale_fence_cleared(0, 30);
+    tally_stop();
+    stale_fence_cleared(600, 31);
+    write_ok(ADDR_EPOCH, EPOCH_RESET);
+  endtask
+
+  // The output queues are filled with answers to never-issued tags while chkN_ready
+  // is low, so the responder has no credit from the fence's mark to its clear
+  task automatic stale_fence_cleared(int epoch_len, int tag);
+    ecs_directed ds [PORTS];
+    longint      restart;
+    write_ok(ADDR_EPOCH, 16'(epoch_len));
+    restart = cyc;
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].late_hold = 1;
+      ds[p] = direct(p, tag, RM_LATE);
+    end
+    for (int p = 0; p < PORTS; p++) wait_live(ds[p], 200);
+    if (epoch_len != 0) wait_age3(restart, epoch_len);
+    hold_east(1);
+    for (int p = 0; p < PORTS; p++)
+      for (int i = 0; i < 6; i++) link[p].inject_rsp(any_header(OUTSTANDING + 36 + i, 0), cyc + 2);
+    cycles(30);
+    write_ok(ADDR_FENCE, 16'h00FF);
+    cycles(10);
+    write_ok(ADDR_FENCE, 16'h0000);
+    cycles(4);
+    for (int p = 0; p < PORTS; p++)
+      if (ds[p].rd.answered)
+        fail($sformatf("port %0d answered read %s with its output queue full", p, ds[p].rd.text()));
+    hold_east(0);
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(ds[p], 2000);
+      expect_code(ds[p], CODE_TIMEOUT, 1, $sformatf("TIMEOUT after FENCE cleared at EPOCH %0d", epoch_len));
+    end
+    release_all(cyc + 2);
+    quiesce(2000);
+    check_counters();
+    for (int p = 0; p < PORTS; p++)
+      expect_outcome(ds[p], epoch_len == 0 ? CODE_UNEXPECTED : OUT_DROPPED,
+                     $sformatf("late response after a TIMEOUT answer at age %0d", epoch_len == 0 ? 0 : 3));
+  endtask
+
+  // Cases 5 and 17 to 19 of the collision table, and a stale tag reused with the
+  // late response at edges 0 and 2 of the new read's snoop
+  task automatic stale_collide();
+    ecs_directed fenced [PORTS];
+    ecs_directed bad [PORTS];
+    ecs_directed old_read [PORTS];
+    ecs_directed new_read [PORTS];
+    ecs_directed gone [PORTS];
+    ecs_directed again [PORTS];
+    int          crc [PORTS];
+    stale_quiet();
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].knobs.snp_ready_pct = 100;
+      link[p].knobs.chk_mode = 0;
+    end
+    bpr_mode = 0;
+    tally_start();
+
+    // Case 17: a FENCE answer leaves the tag not stale
+    write_ok(ADDR_EPOCH, 16'd0);
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].late_hold = 1;
+      fenced[p] = direct(p, 53, RM_LATE);
+    end
+    for (int p = 0; p < PORTS; p++) wait_live(fenced[p], 200);
+    write_ok(ADDR_FENCE, 16'h00FF);
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(fenced[p], 2000);
+      expect_code(fenced[p], CODE_FENCE, 1, "case 17");
+    end
+    write_ok(ADDR_FENCE, 16'h0000);
+    release_all(cyc + 2);
+    quiesce(2000);
+    for (int p = 0; p < PORTS; p++) expect_outcome(fenced[p], CODE_UNEXPECTED, "late response after a FENCE answer");
+
+    // Cases 5, 18 and 19
+    write_ok(ADDR_EPOCH, 16'd8);
+    for (int p = 0; p < PORTS; p++) begin
+      bad[p]      = direct(p, 50, RM_LATE_BAD);
+      old_read[p] = direct(p, 51, RM_LATE);
+      new_read[p] = direct(p, 51, RM_GOOD);
+      gone[p]     = direct(p, 52, RM_DROP);
+      again[p]    = direct(p, 52, RM_GOOD);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(again[p], 3000);
+      wait_answered(new_read[p], 3000);
+    end
+    wait_links_idle(2000);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) begin
+      expect_code(bad[p], CODE_TIMEOUT, 1, "stale with a bad CRC");
+      if (bad[p].rd.rsps.size() != 2)
+        fail($sformatf("port %0d: %0d responses for the read with a bad CRC, expected 2", p, bad[p].rd.rsps.size()));
+      else if (bad[p].rd.rsps[0].outcome != OUT_DISCARDED)
+        fail($sformatf("port %0d: stale response with a bad CRC %s, expected discarded", p,
+                       outcome_name(bad[p].rd.rsps[0].outcome)));
+      expect_outcome(bad[p], OUT_DROPPED, "good copy of a stale response");
+
+      expect_code(old_read[p], CODE_TIMEOUT, 1, "stale tag reused");
+      expect_outcome(old_read[p], OUT_DROPPED, "stale tag reused at the decision");
+      if (old_read[p].rd.rsps.size() != 0 && new_read[p].rd != null &&
+          old_read[p].rd.rsps[0].edge_n != new_read[p].rd.snoop_edge)
+        fail($sformatf("port %0d: read on tag 51 snooped at edge %0d, its late response at edge %0d", p,
+                       new_read[p].rd.snoop_edge, old_read[p].rd.rsps[0].edge_n));
+      expect_code(new_read[p], CODE_OK, 0, "read on a stale tag reused at the decision");
+
+      expect_code(gone[p], CODE_TIMEOUT, 1, "stale tag without a response");
+      expect_code(again[p], CODE_OK, 0, "read on a stale tag");
+    end
+
+    // Case 19 on a tag that is not stale, retired by its response
+    for (int p = 0; p < PORTS; p++) begin
+      crc[p] = model.port[p].counters[0];
+      link[p].inject_rsp(any_header(51, 1), cyc + 2);
+    end
+    wait_links_idle(500);
+    check_counters();
+    for (int p = 0; p < PORTS; p++)
+      if (model.port[p].counters[0] != crc[p] + 1) fail($sformatf("port %0d: bad CRC on a free tag not counted", p));
+
+    // Late response two edges after the stale tag's new read, checked against the
+    // new entry: SEQUENCE on even ports, with the same endpoint, ENDPOINT on odd ones
+    for (int p = 0; p < PORTS; p++) begin
+      old_read[p] = direct(p, 54, RM_LATE_AFTER, 40 + p);
+      new_read[p] = direct(p, 54, RM_GOOD, (p % 2 == 0) ? 40 + p : 140 + p);
+    end
+    for (int p = 0; p < PORTS; p++) wait_answered(new_read[p], 3000);
+    wait_links_idle(2000);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) begin
+      ecs_read r = new_read[p].rd;
+      expect_code(old_read[p], CODE_TIMEOUT, 1, "stale tag reused two edges before the late response");
+      expect_code(new_read[p], (p % 2 == 0) ? CODE_SEQUENCE : CODE_ENDPOINT, 0,
+                  "late response two edges after the snoop");
+      if (r.rsps.size() != 2)
+        fail($sformatf("port %0d: %0d responses on tag 54 after the new read, expected 2", p, r.rsps.size()));
+      else begin
+        if (r.rsps[0].edge_n != r.snoop_edge + 2)
+          fail($sformatf("port %0d: late response at edge %0d of the snoop, expected 2", p,
+                         r.rsps[0].edge_n - r.snoop_edge));
+        if (r.rsps[1].outcome != CODE_UNEXPECTED)
+          fail($sformatf("port %0d: response of the new read %s, expected UNEXPECTED", p, outcome_name(r.rsps[1].outcome)));
+      end
+    end
+    tally_stop();
+    write_ok(ADDR_EPOCH, EPOCH_RESET);
+  endtask
+
+  // An injected PARITY answer at age 3: with the fence bit clear it leaves the
+  // tag stale, with it set not
+  task automatic stale_parity(int word);
+    ecs_directed ds [PORTS];
+    longint      restart;
+    stale_quiet();
+    late_bound = 0;
+    bpr_mode = 0;
+    for (int p = 0; p < PORTS; p++) link[p].knobs.chk_mode = 0;
+    tally_start();
+    write_ok(ADDR_EPOCH, 16'd16);
+    stale_hold_parity(word, ds);
+    release_all(cyc + 2);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) expect_outcome(ds[p], OUT_DROPPED, "late response after PARITY at age 3");
+
+    write_ok(ADDR_EPOCH, 16'd600);
+    restart = cyc;
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].late_hold = 1;
+      ds[p] = direct(p, word, RM_LATE);
+    end
+    for (int p = 0; p < PORTS; p++) wait_live(ds[p], 200);
+    wait_age3(restart, 600);
+    write_ok(ADDR_FENCE, 16'h00FF);
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(ds[p], 2000);
+      expect_code(ds[p], CODE_PARITY, 1, "parity word fenced at age 3");
+    end
+    write_ok(ADDR_FENCE, 16'h0000);
+    release_all(cyc + 2);
+    quiesce(2000);
+    check_counters();
+    for (int p = 0; p < PORTS; p++)
+      expect_outcome(ds[p], CODE_UNEXPECTED, "late response after PARITY decided while fenced");
+    tally_stop();
+    write_ok(ADDR_EPOCH, 16'd64);
+  endtask
+
+  task automatic stale_hold_parity(int word, output ecs_directed ds [PORTS]);
+    for (int p = 0; p < PORTS; p++) begin
+      link[p].late_hold = 1;
+      ds[p] = direct(p, word, RM_LATE);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      wait_answered(ds[p], 2000);
+      expect_code(ds[p], CODE_PARITY, 1, "parity word timed out");
+    end
+  endtask
+
+  // A core reset between the timeout and the late response ends the stale
+  // state, so the response, sent in the first active cycle, is UNEXPECTED.
+  // STALE is cleared.
+  task automatic stale_core_reset();
+    ecs_directed ds [PORTS];
+    stale_quiet();
+    tally_start();
+    write_ok(ADDR_EPOCH, 16'd8);
+    stale_hold(30, ds);
+    release_all(cyc + 2);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) expect_outcome(ds[p], OUT_DROPPED, "late response before a core reset");
+    tally_stop();
+
+    stale_hold(31, ds);
+    core_reset_pulse(10);
+    release_all(core_rel1 + 3);
+    check_counters();
+    for (int p = 0; p < PORTS; p++) begin
+      expect_outcome(ds[p], CODE_UNEXPECTED, "late response after a core reset");
+      if (ds[p].rd.rsps.size() != 0 && ds[p].rd.rsps[0].edge_n != core_rel1 + 3)
+        fail($sformatf("port %0d: late response at edge %0d, the first active cycle is edge %0d", p,
+                       ds[p].rd.rsps[0].edge_n, core_rel1 + 3));
+    end
+  endtask
+
+  // A ring reset between the timeout and the late response changes nothing:
+  // dropped and counted, and STALE keeps its count through the reset
+  task automatic stale_ring_reset();
+    ecs_directed ds [PORTS];
+    stale_quiet();
+    tally_start();
+    write_ok(ADDR_EPOCH, 16'd8);
+    stale_hold(40, ds);
+    release_all(cyc + 2);
+    check_counters();
+
+    stale_hold(41, ds);
+    @(negedge ring_clk);
+    ring_reset_req = 1;
+    repeat (2) @(negedge ring_clk);
+    release_all(cyc + 2);
+    model.settle(cyc);
+    ring_release_req = 1;
+    expect_read(counter_addr(3, COUNTER_STALE), 16'(model.port[3].counters[COUNTER_STALE]),
+                "STALE of port 3 after a ring reset");
+    if (req_edge != ring_rel1 + 3)
+      fail($sformatf("STALE read after the ring reset sampled at ring edge %0d, edge 1 was %0d", req_edge, ring_rel1));
+    check_counters();
+    for (int p = 0; p < PORTS; p++) expect_outcome(ds[p], OUT_DROPPED, "late response during a ring reset");
+    tally_stop();
+    write_ok(ADDR_EPOCH, EPOCH_RESET);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------------
 
@@ -2448,6 +3216,7 @@
 
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    stale_on = $test$plusargs("stale");
     if ($value$plusargs("trace_port=%d", trace_port)) begin
       void'($value$plusargs("trace_from=%d", trace_from));
       void'($value$plusargs("trace_to=%d", trace_to));
@@ -2474,6 +3243,7 @@
       chk_level[p] = 1;
       blocked_accepts[p] = 0;
       blocked_cycles[p]  = 0;
+      burst_watch[p] = 0;
     end
     for (int l = 0; l < 2; l++) begin
       bpr_ready[l] = 0;
@@ -2527,6 +3297,22 @@
     endcase
 
     errors += model.errors;
+    if (stale_on) begin
+      int injected = 0, dropped = 0, counted = 0, misses = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        $display("stale tally of port %0d: %0d injected, %0d dropped, %0d counted", p, stale_injected[p],
+                 stale_dropped[p], stale_counted[p]);
+        injected += stale_injected[p];
+        dropped += stale_dropped[p];
+        counted += stale_counted[p];
+        if (stale_dropped[p] != stale_injected[p] || stale_counted[p] != stale_injected[p]) misses++;
+      end
+      $display("FIGURE stale_injected %0d", injected);
+      $display("FIGURE stale_dropped %0d", dropped);
+      $display("FIGURE stale_counted %0d", counted);
+      $display("FIGURE stale_port_misses %0d", misses);
+      if (limit_read) $display("FIGURE stale_limit %0d", stale_limit);
+    end
     $display("FIGURE cycles %0d", cyc);
     if (errors != 0) begin
       $display("answers by code: %s", model.histogram());
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -6,6 +6,7 @@
 TB_DIR    := $(BUILD)/tb
 TB_RUNS   := workload errors timeout fence backpressure collide reset_core reset_ring after_reset ring_regs parity slots
 TB_FAULT  := +sram_parity_fault=9
+TB_STALE  := errors timeout fence collide reset_core reset_ring ring_regs parity
 TB_SEED   ?= 1
 KIT_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 TB_FILES  := $(wildcard rtl/*.sv) sim/fakeregfile_128x64.v model/ecs_ref_model.sv tb/ecs_slice_tb.sv
@@ -29,6 +30,7 @@
 	for run in $(TB_RUNS); do \
 	  start=$$(date +%s.%N); \
 	  extra=; [ $$run = parity ] && extra="$(TB_FAULT)"; \
+	  case " $(TB_STALE) " in *" $$run "*) extra="$$extra +stale";; esac; \
 	  $< +test=$$run $$extra +seed=$(TB_SEED) +period_ns=1.0 > $(TB_DIR)/$$run.log 2>&1; \
 	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
 	  if grep -q "^BENCH PASS$$" $(TB_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(TB_DIR)/$$run.log; then \
