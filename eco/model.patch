--- a/model/ecs_ref_model.sv
+++ b/model/ecs_ref_model.sv
@@ -35,9 +35,25 @@
   localparam logic [9:0] ADDR_SEQ_HI   = 10'h005;
   localparam logic [9:0] ADDR_SEQ_BUSY = 10'h006;
   localparam logic [9:0] ADDR_COUNTERS = 10'h100;
-  localparam int         COUNTERS      = 6;
+  localparam int         COUNTERS      = 7;
+  localparam int         COUNTER_STALE = 6;
   localparam logic [15:0] EPOCH_RESET  = 16'h0400;
 
+  // Largest value of each counter
+  function automatic int counter_max(input int k);
+    return (k == COUNTER_STALE) ? 255 : 65535;
+  endfunction
+
+  // Stale flag of a tag whose read is no longer live
+  localparam int STALE_NO      = 0;
+  localparam int STALE_YES     = 1;
+  localparam int STALE_UNKNOWN = 2;   // rests on an age the bench cannot see
+
+  // Outcome of one response
+  localparam int OUT_PENDING   = -1;
+  localparam int OUT_DROPPED   = -2;
+  localparam int OUT_DISCARDED = -3;
+
   // Counter index of each code, -1 when the code is not counted
   function automatic int counter_of(input int code);
     case (code)
@@ -137,6 +153,8 @@
   // One tracked read
   // ----------------------------------------------------------------------
 
+  typedef class ecs_rsp;
+
   class ecs_read;
     int          port;
     int          tag;
@@ -155,6 +173,8 @@
     bit          fence_seen;   // the port's fence bit may have been set during its life
     bit          fence_cleared;
     bit          ambiguous;    // a transmit-number load may have replaced its number
+    int          stale = STALE_NO;   // stale flag of its tag after its answer
+    ecs_rsp      rsps [$];     // responses that named it
 
     function bit live();
       return recorded && !dropped && !answered;
@@ -172,6 +192,7 @@
     longint       edge_n;
     ecs_read      target;
     bit           bad_crc;
+    int           outcome = OUT_PENDING;
   endclass
 
   // ----------------------------------------------------------------------
@@ -200,6 +221,7 @@
 
     function void reset();
       foreach (tn[e]) tn[e] = '0;
+      foreach (last_by_tag[t]) if (last_by_tag[t] != null) last_by_tag[t].stale = STALE_NO;
       foreach (by_ptr[p]) by_ptr[p].dropped = 1;
       by_ptr.delete();
       rsp_fifo.delete();
@@ -230,6 +252,7 @@
     int            pointer_peak;
     int            code_seen [8];
     int            discarded;
+    int            stale_drops;
     longint        slowest_timeout;
     int            parity_word = -1;  // table word whose reads fail parity, -1 for none
 
@@ -316,7 +339,8 @@
     function bit quiet();
       for (int p = 0; p < PORTS; p++) begin
         if (port[p].live_count() != 0 || port[p].ptr_return.size() != 0) return 0;
-        foreach (port[p].rsp_fifo[i]) if (!discardable(port[p].rsp_fifo[i])) return 0;
+        foreach (port[p].rsp_fifo[i])
+          if (!discardable(port[p].rsp_fifo[i]) && stale_drop(port[p].rsp_fifo[i]) == STALE_NO) return 0;
       end
       return 1;
     endfunction
@@ -360,7 +384,7 @@
       return r;
     endfunction
 
-    function void response(int p, logic [127:0] hdr, longint edge_n);
+    function ecs_rsp response(int p, logic [127:0] hdr, longint edge_n);
       ecs_rsp s;
       s = new();
       s.hdr     = hdr;
@@ -368,7 +392,9 @@
       s.target  = port[p].last_by_tag[int'(hdr[6:0])];
       s.bad_crc = (crc16(hdr[111:0]) != hdr[127:112]);
       if (s.bad_crc) port[p].counters[0]++;
+      if (s.target != null) s.target.rsps.push_back(s);
       port[p].rsp_fifo.push_back(s);
+      return s;
     endfunction
 
     // ------------------------------------------------------------------
@@ -382,6 +408,21 @@
       return s.bad_crc && !match;
     endfunction
 
+    // A good-CRC response to a stale tag is dropped. Judged once the answers
+    // decided before it have been seen.
+    function int stale_drop(ecs_rsp s);
+      ecs_read r = s.target;
+      if (s.bad_crc || r == null) return STALE_NO;
+      if (r.live() || !r.recorded || r.dropped) return STALE_NO;
+      return r.stale;
+    endfunction
+
+    function void drop(int p, ecs_rsp s);
+      s.outcome = OUT_DROPPED;
+      stale_drops++;
+      if (port[p].counters[COUNTER_STALE] != counter_max(COUNTER_STALE)) port[p].counters[COUNTER_STALE]++;
+    endfunction
+
     // Expected answer to one response, given the code seen for ambiguous reads
     function void expect_answer(ecs_rsp s, int code, output int want_code, output logic [127:0] want);
       ecs_read r = s.target;
@@ -411,15 +452,22 @@
                         source, ptr, want_code);
     endfunction
 
-    // A PARITY answer may answer the next response or be injected
+    // A PARITY answer may answer the next response or be injected. Responses
+    // that are or may be dropped are passed over.
     function bit parity_from_response(int p, logic [127:0] hdr);
-      int           head = -1;
       int           want_code;
       logic [127:0] want;
-      foreach (port[p].rsp_fifo[i]) if (head < 0 && !discardable(port[p].rsp_fifo[i])) head = i;
-      if (head < 0) return 0;
-      expect_answer(port[p].rsp_fifo[head], CODE_PARITY, want_code, want);
-      return want_code == CODE_PARITY && want == hdr;
+      foreach (port[p].rsp_fifo[i]) begin
+        ecs_rsp s = port[p].rsp_fifo[i];
+        int     stale;
+        if (discardable(s)) continue;
+        stale = stale_drop(s);
+        if (stale == STALE_YES) continue;
+        expect_answer(s, CODE_PARITY, want_code, want);
+        if (want_code == CODE_PARITY && want == hdr) return 1;
+        if (stale == STALE_NO) return 0;
+      end
+      return 0;
     endfunction
 
     function ecs_read chk(int p, logic [127:0] hdr, longint edge_n, output int latency);
@@ -446,8 +494,10 @@
           (code == CODE_PARITY && !parity_from_response(p, hdr)))
         return injected(p, hdr, code, edge_n);
 
-      // Answers to responses, in the order of the responses
+      // Answers to responses, in the order of the responses. A response of unknown
+      // stale state that this answer does not fit was dropped.
       forever begin
+        int stale;
         if (port[p].rsp_fifo.size() == 0) begin
           fail(edge_n, $sformatf("port %0d answer with no response outstanding: %s", p, chk_text(hdr)));
           return null;
@@ -455,6 +505,17 @@
         s = port[p].rsp_fifo[0];
         if (discardable(s)) begin
           discarded++;
+          s.outcome = OUT_DISCARDED;
+          void'(port[p].rsp_fifo.pop_front());
+          continue;
+        end
+        stale = stale_drop(s);
+        if (stale == STALE_UNKNOWN) begin
+          expect_answer(s, code, want_code, want);
+          if (hdr == want) break;
+        end
+        if (stale != STALE_NO) begin
+          drop(p, s);
           void'(port[p].rsp_fifo.pop_front());
           continue;
         end
@@ -464,6 +525,7 @@
       latency = int'(edge_n - s.edge_n);
       r = s.target;
       expect_answer(s, code, want_code, want);
+      s.outcome = want_code;
       if (hdr != want) begin
         string what = "no read";
         if (r != null) what = r.text();
@@ -472,6 +534,7 @@
       end
       if (want_code != CODE_UNEXPECTED) begin
         retire(p, r, want_code, edge_n);
+        r.stale = STALE_NO;
         return r;
       end
       count(p, want_code);
@@ -515,6 +578,7 @@
                                p, r.text()));
       retire(p, r, code, edge_n);
       r.answer_injected = 1;
+      r.stale = injected_stale(r, code, edge_n);
       port[p].injected_tags.push_back(r.tag);
       port[p].last_injected = r.tag;
       if (code == CODE_FENCE) begin
@@ -527,6 +591,16 @@
       return r;
     endfunction
 
+    // An injected answer decided at age 3 with the fence bit clear leaves its tag
+    // stale. A mark by the epoch timer needs age 3. A fence marks at any age, and
+    // at most two ticks fall within a life shorter than two epochs.
+    function int injected_stale(ecs_read r, int code, longint edge_n);
+      if (code == CODE_FENCE) return STALE_NO;
+      if (!r.fence_seen) return STALE_YES;
+      if (edge_n - r.snoop_edge < 2 * r.min_epoch) return STALE_NO;
+      return STALE_UNKNOWN;
+    endfunction
+
     function void count(int p, int code);
       int k = counter_of(code);
       if (k >= 0 && port[p].counters[k] != 16'hFFFF) port[p].counters[k]++;
@@ -561,16 +635,20 @@
     function string histogram();
       string text = "";
       for (int c = 0; c < 8; c++) text = {text, $sformatf("%s=%0d ", code_name(c), code_seen[c])};
-      return {text, $sformatf("discarded=%0d pointer_peak=%0d slowest_timeout=%0d", discarded, pointer_peak,
-                              slowest_timeout)};
+      return {text, $sformatf("discarded=%0d stale_drops=%0d pointer_peak=%0d slowest_timeout=%0d", discarded,
+                              stale_drops, pointer_peak, slowest_timeout)};
     endfunction
 
-    // Responses still waiting for an answer must all be discardable at the end
+    // Responses still waiting for an answer must all be discarded or dropped at the end
     function void settle(longint edge_n);
       for (int p = 0; p < PORTS; p++) begin
         while (port[p].rsp_fifo.size() != 0) begin
           ecs_rsp s = port[p].rsp_fifo.pop_front();
-          if (discardable(s)) discarded++;
+          if (discardable(s)) begin
+            discarded++;
+            s.outcome = OUT_DISCARDED;
+          end else if (stale_drop(s) != STALE_NO)
+            drop(p, s);
           else
             fail(edge_n, $sformatf("port %0d response at edge %0d was never answered: %s",
                                    p, s.edge_n, chk_text(s.hdr)));
