diff --git a/tb/rfo_model.sv b/tb/rfo_model.sv
index f406cb9..d6284d7 100644
--- a/tb/rfo_model.sv
+++ b/tb/rfo_model.sv
@@ -46,6 +46,8 @@ package rfo_model_pkg;
   localparam int REG_NOW           = 4;
   localparam int REG_PROBES_SENT   = 5;
   localparam int REG_BIST_FAIL_MAP = 6;
+  localparam int REG_CONFIG_SOURCE  = 7;
+  localparam int REG_CONFIG_REFUSED = 8;
 
   localparam bit [15:0] CHANNEL_LOSS     = 16'h000A;
   localparam bit [15:0] CHANNEL_DELAY    = 16'h000C;
@@ -70,6 +72,13 @@ package rfo_model_pkg;
     CHECK_LEARN
   } check_t;
 
+  // Source filter decision for a configuration packet
+  typedef enum int {
+    FILTER_ACCEPT,
+    FILTER_REFUSE,
+    FILTER_EITHER
+  } filter_t;
+
   // ==========================================================================
   // Random numbers
   // ==========================================================================
@@ -218,6 +227,8 @@ package rfo_model_pkg;
   // Packet as offered at the input
   // ==========================================================================
 
+  typedef class rfo_choice;
+
   class rfo_packet;
     bit [7:0]  bytes[];
     bit [63:0] user[];
@@ -229,6 +240,8 @@ package rfo_model_pkg;
     longint    first_cycle;
     longint    last_cycle;
     bit [63:0] receive;
+    bit        observe;
+    rfo_choice choice;
 
     function new(int length, bit [9:0] tunnel, bit color, int label_offset);
       this.length = length;
@@ -253,6 +266,8 @@ package rfo_model_pkg;
       first_cycle = -1;
       last_cycle = -1;
       receive = '0;
+      observe = 1'b0;
+      choice = null;
     endfunction
 
     function bit [10:0] word();
@@ -401,13 +416,16 @@ package rfo_model_pkg;
     endfunction
   endclass
 
-  // Command tags and the tunnels that traffic uses
+  // Command tags, the tunnel that commands come from, and the tunnels that
+  // traffic uses
   class rfo_source;
     int tag_next;
+    int config_tunnel;
     int tunnel_pool[$];
 
     function new();
       tag_next = 1;
+      config_tunnel = 0;
       tunnel_pool = '{2, 3, 17, 18, 33, 130, 258, 517, 700, 1000, 1023};
     endfunction
 
@@ -421,7 +439,7 @@ package rfo_model_pkg;
 
     // One-beat command in the smallest layout
     function rfo_packet short_command(bit [7:0] code, bit [31:0] address, bit [63:0] data, bit [255:0] wide);
-      return command(code, address, data, wide, rfo_build::pick(tunnel_pool), 1'(random32()), 0, 1,
+      return command(code, address, data, wide, config_tunnel, 1'(random32()), 0, 1,
                      random_range(0, 8));
     endfunction
   endclass
@@ -489,6 +507,27 @@ package rfo_model_pkg;
     return result;
   endfunction
 
+  // ==========================================================================
+  // Configuration packet of undecided outcome
+  // ==========================================================================
+
+  // Both outcomes are queued, the forwarded copy and the answer, and the
+  // first one seen at the output settles it. Outcome FILTER_EITHER means
+  // not seen yet.
+  class rfo_choice;
+    rfo_packet packet;
+    filter_t   expected;
+    filter_t   outcome;
+    longint    cycle;
+
+    function new(rfo_packet packet, filter_t expected, longint cycle);
+      this.packet = packet;
+      this.expected = expected;
+      this.cycle = cycle;
+      outcome = FILTER_EITHER;
+    endfunction
+  endclass
+
   // ==========================================================================
   // Expected forwarded packet
   // ==========================================================================
@@ -507,8 +546,10 @@ package rfo_model_pkg;
     int        id;
     int        word;
     int        session;
+    rfo_choice choice;
 
     function new(rfo_packet packet);
+      choice   = null;
       length   = packet.length;
       beats    = packet.beats;
       word     = packet.word();
@@ -550,6 +591,19 @@ package rfo_model_pkg;
     longint    cycles[$];
   endclass
 
+  // WRITE of CONFIG_SOURCE. It holds for first beats from two cycles after
+  // its start. The start is known while the command is timed by the slot
+  // rule. Otherwise the write holds from some cycle between 8 cycles after
+  // its tlast and 2 cycles after its answer.
+  class rfo_filter_write;
+    bit       enable;
+    bit [9:0] tunnel;
+    longint   tlast;
+    longint   start;
+    longint   latest;
+    bit       timed;
+  endclass
+
   // ==========================================================================
   // Expected answer
   // ==========================================================================
@@ -578,6 +632,11 @@ package rfo_model_pkg;
     longint     next_start;
     rfo_answer  ahead;
 
+    // source filter
+    rfo_filter_write filter_write;
+    bit         sets_refused;
+    rfo_choice  choice;
+
     function new();
       status = ST_OK;
       data = '0;
@@ -591,6 +650,9 @@ package rfo_model_pkg;
       slot = -1;
       next_start = -1;
       ahead = null;
+      filter_write = null;
+      sets_refused = 1'b0;
+      choice = null;
     endfunction
 
     function bit [511:0] beat();
@@ -647,6 +709,19 @@ package rfo_model_pkg;
     longint     accepted_cycle;
     int         updates;
 
+    // CONFIG_SOURCE as commands see it, and as first beats see it
+    bit         source_enable;
+    bit [9:0]   source_tunnel;
+    bit         filter_enable;
+    bit [9:0]   filter_tunnel;
+    rfo_filter_write filter_writes[$];
+
+    // CONFIG_REFUSED bounds, and READs of it still to be answered
+    bit [31:0]  refused_low;
+    bit [31:0]  refused_high;
+    int         refused_writes;
+    rfo_answer  refused_reads[$];
+
     function new();
       foreach (counter[i]) begin
         counter[i] = '0;
@@ -685,6 +760,15 @@ package rfo_model_pkg;
       windows.delete();
       slots.delete();
       accepted_cycle = -1;
+      source_enable = 1'b1;
+      source_tunnel = '0;
+      filter_enable = 1'b1;
+      filter_tunnel = '0;
+      filter_writes.delete();
+      refused_low = '0;
+      refused_high = '0;
+      refused_writes = 0;
+      refused_reads.delete();
     endfunction
 
     function bit [63:0] bist_status();
@@ -785,22 +869,134 @@ package rfo_model_pkg;
       updates++;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Source filter
+    // ------------------------------------------------------------------------
+
+    function bit [63:0] source_word(bit enable, bit [9:0] tunnel);
+      return {47'd0, enable, 6'd0, tunnel};
+    endfunction
+
+    function bit refuses(bit enable, bit [9:0] tunnel, rfo_packet packet);
+      return enable && packet.user[0][9:0] != tunnel;
+    endfunction
+
+    function bit write_holds(rfo_filter_write write, longint cycle);
+      return (write.start >= 0 && cycle >= write.start + 2) || (write.latest >= 0 && cycle >= write.latest);
+    endfunction
+
+    // A timed write not started yet starts after this cycle
+    function bit write_may_hold(rfo_filter_write write, longint cycle);
+      if (cycle < write.tlast + 8)
+        return 1'b0;
+      if (write.start >= 0)
+        return write_holds(write, cycle);
+      return !write.timed;
+    endfunction
+
+    // Decision for a configuration packet whose first beat is accepted in cycle
+    function filter_t filter(rfo_packet packet, longint cycle);
+      bit refuse;
+      bit accept;
+      bit open;
+      while (filter_writes.size() > 0 && write_holds(filter_writes[0], cycle)) begin
+        filter_enable = filter_writes[0].enable;
+        filter_tunnel = filter_writes[0].tunnel;
+        void'(filter_writes.pop_front());
+      end
+      refuse = refuses(filter_enable, filter_tunnel, packet);
+      accept = !refuse;
+      open = 1'b1;
+      foreach (filter_writes[i]) begin
+        if (open && write_may_hold(filter_writes[i], cycle)) begin
+          if (refuses(filter_writes[i].enable, filter_writes[i].tunnel, packet))
+            refuse = 1'b1;
+          else
+            accept = 1'b1;
+        end else
+          open = 1'b0;
+      end
+      if (refuse && accept)
+        return FILTER_EITHER;
+      return refuse ? FILTER_REFUSE : FILTER_ACCEPT;
+    endfunction
+
+    function bit [31:0] count_up(bit [31:0] value);
+      return value == '1 ? value : value + 32'd1;
+    endfunction
+
+    // A refusal after a WRITE of CONFIG_REFUSED that has not been answered
+    // may land before the write and be lost
+    function void note_refusal();
+      refused_high = count_up(refused_high);
+      if (refused_writes == 0)
+        refused_low = count_up(refused_low);
+      foreach (refused_reads[i])
+        refused_reads[i].high = 64'(count_up(refused_reads[i].high[31:0]));
+    endfunction
+
+    // Refused packet: data, counted in its own word
+    function rfo_expect refused(rfo_packet packet, bit [63:0] receive, longint cycle);
+      scan_t info;
+      info.klass = CLASS_DATA;
+      info.response = 1'b0;
+      info.message = -1;
+      note_refusal();
+      return forward(packet, info, receive, cycle);
+    endfunction
+
+    // Forwarded copy of an undecided packet, counted only once it is seen
+    function rfo_expect undecided(rfo_packet packet, bit [63:0] receive);
+      rfo_expect expected;
+      expected = new(packet);
+      expected.receive = receive;
+      expected.klass = CLASS_DATA;
+      expected.response = 1'b0;
+      return expected;
+    endfunction
+
+    function void refused_late(rfo_packet packet, longint cycle);
+      count(packet, cycle);
+      note_refusal();
+    endfunction
+
+    // An answer bounds the start of its command from above
+    function void answer_seen(rfo_answer answer, longint cycle);
+      if (answer.filter_write != null)
+        if (answer.filter_write.latest < 0)
+          answer.filter_write.latest = cycle + 2;
+      if (answer.sets_refused && refused_writes > 0)
+        refused_writes--;
+      foreach (refused_reads[i])
+        if (refused_reads[i] == answer) begin
+          refused_reads.delete(i);
+          return;
+        end
+    endfunction
+
     // ------------------------------------------------------------------------
     // Configuration commands
     // ------------------------------------------------------------------------
 
-    function rfo_answer command(rfo_packet packet, int m, longint cycle, bit steady = 1'b0, int outstanding = 0,
-                                rfo_answer last = null);
+    // Answer header of a command, with nothing run
+    function rfo_answer header(rfo_packet packet, int m, longint cycle);
       rfo_answer answer;
-      bit [7:0]  space;
-      bit [23:0] index;
-      bit [2:0]  unit;
       answer = new();
       answer.code    = packet.bytes[m];
       answer.tag     = packet.bytes[m + 1];
       answer.address = packet.get(m + 4, 4);
       answer.user    = {30'd0, KIND_ANSWER, 1'b1, 6'd0, 14'd64, packet.user[0][10:0]};
       answer.accept_cycle = cycle;
+      return answer;
+    endfunction
+
+    function rfo_answer command(rfo_packet packet, int m, longint cycle, bit steady = 1'b0, int outstanding = 0,
+                                rfo_answer last = null);
+      rfo_answer answer;
+      bit [7:0]  space;
+      bit [23:0] index;
+      bit [2:0]  unit;
+      answer = header(packet, m, cycle);
       space = answer.address[31:24];
       index = answer.address[23:0];
 
@@ -845,6 +1041,25 @@ package rfo_model_pkg;
       if (!answer.exact && answer.code != OP_BIST_START && bist_busy == 0
           && (answer.status != ST_OK || space == SPACE_REGISTER) && steady && timed(outstanding, last))
         queue_start(answer, cycle, outstanding == 0 ? null : last);
+
+      if (answer.code == OP_WRITE && answer.status == ST_OK && space == SPACE_REGISTER)
+        case (index)
+          REG_CONFIG_SOURCE: begin
+            answer.filter_write = new();
+            answer.filter_write.enable = source_enable;
+            answer.filter_write.tunnel = source_tunnel;
+            answer.filter_write.tlast = cycle;
+            answer.filter_write.start = -1;
+            answer.filter_write.latest = -1;
+            answer.filter_write.timed = answer.exact;
+            filter_writes.push_back(answer.filter_write);
+          end
+          REG_CONFIG_REFUSED: begin
+            answer.sets_refused = 1'b1;
+            refused_writes++;
+          end
+          default: ;
+        endcase
       return answer;
     endfunction
 
@@ -852,9 +1067,10 @@ package rfo_model_pkg;
       case (space)
         SPACE_REGISTER:
           if (code == OP_READ)
-            return index <= REG_BIST_FAIL_MAP;
+            return index <= REG_CONFIG_REFUSED;
           else if (code == OP_WRITE)
-            return index == REG_CONTROL || index == REG_DROPPED || index == REG_PROBES_SENT;
+            return index == REG_CONTROL || index == REG_DROPPED || index == REG_PROBES_SENT
+                   || index == REG_CONFIG_SOURCE || index == REG_CONFIG_REFUSED;
           else
             return 1'b0;
         SPACE_COUNTER:
@@ -932,6 +1148,13 @@ package rfo_model_pkg;
             REG_NOW:           answer.check = CHECK_NOW;
             REG_PROBES_SENT:   answer.check = CHECK_PROBES;
             REG_BIST_FAIL_MAP: answer.data = 64'(bist_fail_map);
+            REG_CONFIG_SOURCE: answer.data = source_word(source_enable, source_tunnel);
+            REG_CONFIG_REFUSED: begin
+              answer.check = CHECK_RANGE;
+              answer.low = 64'(refused_low);
+              answer.high = 64'(refused_high);
+              refused_reads.push_back(answer);
+            end
             default: ;
           endcase
         SPACE_COUNTER: begin
@@ -992,6 +1215,14 @@ package rfo_model_pkg;
         SPACE_REGISTER:
           case (index)
             REG_CONTROL: control = data;
+            REG_CONFIG_SOURCE: begin
+              source_enable = data[16];
+              source_tunnel = data[9:0];
+            end
+            REG_CONFIG_REFUSED: begin
+              refused_low = data[31:0];
+              refused_high = data[31:0];
+            end
             REG_DROPPED: begin
               dropped_counter = data[31:0];
               dropped_delay = data[63:32];
@@ -1194,6 +1425,8 @@ package rfo_model_pkg;
           if (cycle < start)
             return;
           answer.next_start = start + 1;
+          if (answer.filter_write != null)
+            answer.filter_write.start = start;
         end else begin
           if (cycle <= start || accepted_cycle == cycle - 1)
             return;
@@ -1241,6 +1474,8 @@ package rfo_model_pkg;
         answer = slots[i];
         waiting = answer.window;
         answer.exact = 1'b0;
+        if (answer.filter_write != null)
+          answer.filter_write.timed = 1'b0;
         if (waiting == null)
           continue;
         word = waiting.word;
