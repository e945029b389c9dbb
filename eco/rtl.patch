diff -ruN a/rtl/ecs_entry_state.sv b/rtl/ecs_entry_state.sv
--- a/rtl/ecs_entry_state.sv
+++ b/rtl/ecs_entry_state.sv
@@ -29,6 +29,7 @@
 );
 
   logic [OUTSTANDING-1:0] live;
+  logic [OUTSTANDING-1:0] lookup_marks;
   logic [127:0]           live_table;
   logic [127:0]           mark_table;
 
@@ -73,13 +74,17 @@
 
     assign live[entry]  = entry_live;
     assign marks[entry] = entry_mark;
+
+    // A free entry never holds a mark, so its lookup bit carries age 3
+    // instead. The checker reads it as stale only when lookup_live is low.
+    assign lookup_marks[entry] = entry_mark | (~entry_live & entry_age == 2'd3);
   end
 
   // ----------------------------------------------------------------------
   // Lookup and summary
   // ----------------------------------------------------------------------
   assign live_table  = 128'(live);
-  assign mark_table  = 128'(marks);
+  assign mark_table  = 128'(lookup_marks);
   assign lookup_live = live_table[lookup_tag];
   assign lookup_mark = mark_table[lookup_tag];
   assign any_mark    = |marks;
diff -ruN a/rtl/ecs_port.sv b/rtl/ecs_port.sv
--- a/rtl/ecs_port.sv
+++ b/rtl/ecs_port.sv
@@ -29,6 +29,7 @@
   input  logic [31:0]  seq_load_value,
   output logic         seq_load_done,
   output logic [5:0]   count_event,
+  output logic         stale_event,
   output logic         drained
 );
 
@@ -235,6 +236,7 @@
     .retire_match        (retire_match),
     .retire_keep_age     (retire_keep_age),
     .count_event         (count_event),
+    .stale_event         (stale_event),
     .busy                (checker_busy)
   );
 
diff -ruN a/rtl/ecs_reg_bank.sv b/rtl/ecs_reg_bank.sv
--- a/rtl/ecs_reg_bank.sv
+++ b/rtl/ecs_reg_bank.sv
@@ -24,7 +24,8 @@
   output logic [7:0]  seq_load_endpoint,
   output logic [31:0] seq_load_value,
   input  logic [7:0]  seq_load_done,
-  input  logic [47:0] count_event
+  input  logic [47:0] count_event,
+  input  logic [7:0]  stale_event
 );
 
   localparam logic [9:0]  EPOCH_ADDRESS    = 10'h000;
@@ -36,6 +37,7 @@
   localparam logic [9:0]  SEQ_BUSY_ADDRESS = 10'h006;
   localparam logic [15:0] EPOCH_RESET      = 16'h0400;
   localparam int          COUNTERS         = 6;
+  localparam logic [3:0]  STALE_INDEX      = 4'd6;
 
   logic                     request_sync;
   logic                     core_reset_return;
@@ -58,6 +60,10 @@
   logic [15:0]              counter_value;
   logic [8*COUNTERS-1:0]    event_seen;
   logic [8*COUNTERS-1:0]    counter_clear;
+  logic                     stale_space;
+  logic [7:0][7:0]          stale_counter;
+  logic [7:0]               stale_seen;
+  logic [7:0]               stale_clear;
 
   // ----------------------------------------------------------------------
   // Handshake, core side
@@ -116,7 +122,8 @@
 
   // Address decode
   assign counter_space = address[9:7] == 3'b010 && address[3:0] < 4'(COUNTERS);
-  assign valid_address = (address[9:3] == 7'd0 && address[2:0] != 3'd7) || counter_space;
+  assign stale_space   = address[9:7] == 3'b010 && address[3:0] == STALE_INDEX;
+  assign valid_address = (address[9:3] == 7'd0 && address[2:0] != 3'd7) || counter_space || stale_space;
   assign seq_busy      = |seq_load;
   assign refused       = !valid_address || (write && address == SEQ_HI_ADDRESS && seq_busy);
   assign seq_start     = capture && write && address == SEQ_HI_ADDRESS && !seq_busy;
@@ -133,7 +140,9 @@
       SEQ_LO_ADDRESS:   register_value = seq_low;
       SEQ_HI_ADDRESS:   register_value = seq_high;
       SEQ_BUSY_ADDRESS: register_value = {15'd0, seq_busy};
-      default:          register_value = counter_space ? counter_value : 16'd0;
+      default:          register_value = counter_space ? counter_value
+                                       : stale_space   ? {8'd0, stale_counter[address[6:4]]}
+                                       : 16'd0;
     endcase
   end
 
@@ -229,4 +238,23 @@
     end
   end
 
+  // STALE counters
+  always_ff @(posedge core_clk) begin
+    if (core_reset)
+      stale_seen <= '0;
+    else
+      stale_seen <= stale_event & ~stale_clear;
+  end
+
+  for (genvar port = 0; port < 8; port++) begin : g_stale_counter
+    assign stale_clear[port] = capture && write && stale_space && address[6:4] == 3'(port);
+
+    always_ff @(posedge core_clk) begin
+      if (core_reset || stale_clear[port])
+        stale_counter[port] <= '0;
+      else if (stale_seen[port] && stale_counter[port] != 8'hFF)
+        stale_counter[port] <= stale_counter[port] + 8'd1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/ecs_rsp_checker.sv b/rtl/ecs_rsp_checker.sv
--- a/rtl/ecs_rsp_checker.sv
+++ b/rtl/ecs_rsp_checker.sv
@@ -43,6 +43,7 @@
   output logic         retire_keep_age,
 
   output logic [5:0]   count_event,
+  output logic         stale_event,
   output logic         busy
 );
 
@@ -166,6 +167,7 @@
   logic [3:0]             code;
   logic [HEADER_BITS-1:0] header;
   logic [5:0]             count_next;
+  logic                   stale_next;
 
   assign entry_seq      = entry_read_data[31:0];
   assign entry_pointer  = entry_read_data[47:32];
@@ -196,6 +198,9 @@
       send = lookup_live & endpoint_match & sequence_match;
       code = CODE_CRC;
     end else if (!lookup_live) begin
+      // A free entry's mark is its stale bit, so the response is dropped
+      // at age 3. Only send sees it, to keep the retirement path as it is.
+      send      = ~lookup_mark;
       use_entry = 1'b0;
       code      = CODE_UNEXPECTED;
     end else if (parity_error) begin
@@ -214,7 +219,9 @@
                          & (s1_injected ? lookup_mark & ~s1_clobber : s1_crc_ok);
   assign retire_on_match = s1_valid & lookup_live & ~s1_injected & ~s1_crc_ok;
   assign retire_match    = endpoint_match & sequence_match;
-  assign retire_keep_age = s1_injected;
+  // An answer decided while fenced clears the age as a response does, so
+  // only an unfenced injected answer at age 3 leaves its tag stale.
+  assign retire_keep_age = s1_injected & ~fence;
 
   // Poison header
   assign header[6:0]     = s1_tag;
@@ -234,6 +241,7 @@
   assign count_next[3] = s1_valid & send & (code == CODE_TIMEOUT);
   assign count_next[4] = s1_valid & send & (code == CODE_UNEXPECTED);
   assign count_next[5] = s1_valid & send & (code == CODE_FENCE);
+  assign stale_next    = s1_valid & ~s1_injected & s1_crc_ok & ~lookup_live & lookup_mark;
 
   logic                   s2_busy;
   logic                   s2_valid;
@@ -244,10 +252,12 @@
       s2_busy     <= 1'b0;
       s2_valid    <= 1'b0;
       count_event <= '0;
+      stale_event <= 1'b0;
     end else begin
       s2_busy     <= s1_valid;
       s2_valid    <= s1_valid & send;
       count_event <= count_next;
+      stale_event <= stale_next;
     end
   end
 
diff -ruN a/rtl/ecs_slice.sv b/rtl/ecs_slice.sv
--- a/rtl/ecs_slice.sv
+++ b/rtl/ecs_slice.sv
@@ -126,6 +126,7 @@
   logic [31:0]  seq_load_value;
   logic [7:0]   seq_load_done;
   logic [47:0]  count_event;
+  logic [7:0]   stale_event;
   logic         access_request;
   logic [9:0]   access_address;
   logic         access_write;
@@ -256,6 +257,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[0]),
     .count_event       (count_event[5:0]),
+    .stale_event       (stale_event[0]),
     .drained           (drained[0])
   );
 
@@ -286,6 +288,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[1]),
     .count_event       (count_event[11:6]),
+    .stale_event       (stale_event[1]),
     .drained           (drained[1])
   );
 
@@ -316,6 +319,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[2]),
     .count_event       (count_event[17:12]),
+    .stale_event       (stale_event[2]),
     .drained           (drained[2])
   );
 
@@ -346,6 +350,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[3]),
     .count_event       (count_event[23:18]),
+    .stale_event       (stale_event[3]),
     .drained           (drained[3])
   );
 
@@ -376,6 +381,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[4]),
     .count_event       (count_event[29:24]),
+    .stale_event       (stale_event[4]),
     .drained           (drained[4])
   );
 
@@ -406,6 +412,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[5]),
     .count_event       (count_event[35:30]),
+    .stale_event       (stale_event[5]),
     .drained           (drained[5])
   );
 
@@ -436,6 +443,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[6]),
     .count_event       (count_event[41:36]),
+    .stale_event       (stale_event[6]),
     .drained           (drained[6])
   );
 
@@ -466,6 +474,7 @@
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done[7]),
     .count_event       (count_event[47:42]),
+    .stale_event       (stale_event[7]),
     .drained           (drained[7])
   );
 
@@ -514,7 +523,8 @@
     .seq_load_endpoint (seq_load_endpoint),
     .seq_load_value    (seq_load_value),
     .seq_load_done     (seq_load_done),
-    .count_event       (count_event)
+    .count_event       (count_event),
+    .stale_event       (stale_event)
   );
 
   ecs_ring_node u_ring_node (
