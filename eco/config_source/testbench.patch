diff --git a/tb/readfield_oam_tb.sv b/tb/readfield_oam_tb.sv
index f09cc32..d8a8f64 100644
--- a/tb/readfield_oam_tb.sv
+++ b/tb/readfield_oam_tb.sv
@@ -117,6 +117,8 @@ module readfield_oam_tb;
   bit          drive_queued;
   scan_t       drive_scan;
   rfo_expect   drive_expect;
+  filter_t     drive_filter;
+  rfo_choice   drive_choice;
   bit          input_hold;
   bit          auto_traffic;
   profile_t    profile;
@@ -414,7 +416,7 @@ module readfield_oam_tb;
         packet = make_short_command(OP_WRITE, address_of(SPACE_COUNTER, {color, 10'(tunnel)}),
                                     {4'd0, 24'(random32()), 4'd0, 32'(random32())}, '0);
       end
-      4: packet = make_short_command(OP_READ, address_of(SPACE_REGISTER, pick('{0, 1, 2, 3, 4, 5})), '0, '0);
+      4: packet = make_short_command(OP_READ, address_of(SPACE_REGISTER, pick('{0, 1, 2, 3, 4, 5, 7, 8})), '0, '0);
       5: packet = make_short_command(OP_READ, address_of(SPACE_SESSION_A, random_range(0, 255)), '0, '0);
       6: packet = make_short_command(OP_READ, address_of(SPACE_SESSION_B, pick(spare_sessions)), '0, '0);
       7: packet = make_short_command(OP_WRITE, address_of(SPACE_SESSION_A, pick(spare_sessions)),
@@ -443,6 +445,12 @@ module readfield_oam_tb;
                                            pick('{32'h0600_0000, 32'h0000_0006, 32'h0000_0000, 32'h0100_0800,
                                                   32'h0200_0100, 32'h0500_0000}), '0, '0);
     endcase
+
+    // now and then from a tunnel that the source filter refuses
+    if (!(choice inside {[11:13]}) && random_range(0, 7) == 0) begin
+      tunnel = free_tunnel(color);
+      packet.user[0][10:0] = {color, 10'(tunnel)};
+    end
     return packet;
   endfunction
 
@@ -513,21 +521,46 @@ module readfield_oam_tb;
         packets_accepted++;
         drive_scan = scan(drive_packet);
         drive_expect = null;
-        if (drive_scan.klass != CLASS_CONFIG) begin
+        drive_choice = null;
+        drive_filter = FILTER_ACCEPT;
+        if (drive_scan.klass != CLASS_CONFIG)
           drive_expect = model.forward(drive_packet, drive_scan, tod_time, cycle);
+        else begin
+          drive_filter = model.filter(drive_packet, cycle);
+          if (drive_packet.observe || drive_filter == FILTER_EITHER) begin
+            drive_choice = new(drive_packet, drive_filter, cycle);
+            drive_packet.choice = drive_choice;
+            drive_expect = model.undecided(drive_packet, tod_time);
+            drive_expect.choice = drive_choice;
+          end else if (drive_filter == FILTER_REFUSE)
+            drive_expect = model.refused(drive_packet, tod_time, cycle);
+        end
+        if (drive_expect != null) begin
           drive_expect.id = packet_id++;
           forward_queue.push_back(drive_expect);
         end
       end
       if (drive_expect != null)
         drive_expect.accept_cycle[drive_beat] = cycle;
-      if (drive_beat == drive_packet.beats - 1 && drive_scan.klass == CLASS_CONFIG) begin
+
+      // An undecided command runs off the slot rule, so that no later
+      // command is timed from it. One that should be refused is not run in
+      // the model at all, and its answer only lets a wrong outcome be named.
+      if (drive_beat == drive_packet.beats - 1 && drive_scan.klass == CLASS_CONFIG
+          && (drive_choice != null ? drive_choice.outcome != FILTER_REFUSE : drive_filter == FILTER_ACCEPT)) begin
         if (measure_on)
           measure_commands += drive_packet.beats;
-        answer = model.command(drive_packet, drive_scan.message, cycle, slots_steady(), answer_queue.size(),
-                               answer_queue.size() > 0 ? answer_queue[answer_queue.size() - 1] : null);
+        if (drive_filter == FILTER_REFUSE) begin
+          answer = model.header(drive_packet, drive_scan.message, cycle);
+          answer.check = CHECK_STATUS;
+        end else
+          answer = model.command(drive_packet, drive_scan.message, cycle, drive_choice == null && slots_steady(),
+                                 answer_queue.size(),
+                                 answer_queue.size() > 0 ? answer_queue[answer_queue.size() - 1] : null);
+        answer.choice = drive_choice;
         answer.accept_now = cycle - reset_release_cycle;
-        answer.low = probes_seen;
+        if (answer.check == CHECK_PROBES)
+          answer.low = probes_seen;
         if (answer.window != null) begin
           answer.window.strict = answer_queue.size() == 0 && ready_run >= 16;
           counter_lock[answer.window.word] = answer.window.closes;
@@ -558,11 +591,11 @@ module readfield_oam_tb;
     int        latency;
     string     where;
     if (out_state == 0) begin
-      if (forward_queue.size() == 0) begin
+      out_expect = next_forward();
+      if (out_expect == null) begin
         error($sformatf("forwarded beat with nothing expected (tuser %016x)", m_axis_tuser));
         return;
       end
-      out_expect = forward_queue.pop_front();
       out_beat = 0;
       out_state = 1;
       transmit_bytes.delete();
@@ -617,6 +650,67 @@ module readfield_oam_tb;
     end
   endfunction
 
+  // Undecided configuration packets
+  // The sideband of a forwarded first beat tells whether it belongs to the
+  // undecided packet at the head, and the tag of an answer whether it
+  // answers the undecided command at the head. Either way the other copy is
+  // dropped from its queue.
+  function automatic void settle_choice(rfo_choice choice, filter_t outcome);
+    choice.outcome = outcome;
+    if (choice.expected != FILTER_EITHER && choice.expected != outcome)
+      error($sformatf("configuration packet from tunnel %0d color %0d accepted in cycle %0d: %s, expected %s",
+                      choice.packet.user[0][9:0], choice.packet.user[0][10], choice.cycle,
+                      outcome == FILTER_ACCEPT ? "answered" : "forwarded as refused",
+                      choice.expected == FILTER_ACCEPT ? "answered" : "forwarded as refused"));
+    if (outcome == FILTER_REFUSE) begin
+      model.refused_late(choice.packet, choice.cycle);
+      for (int i = 0; i < answer_queue.size(); i++)
+        if (answer_queue[i].choice == choice) begin
+          answer_queue.delete(i);
+          return;
+        end
+    end else
+      for (int i = 0; i < forward_queue.size(); i++)
+        if (forward_queue[i].choice == choice) begin
+          forward_queue.delete(i);
+          return;
+        end
+  endfunction
+
+  function automatic rfo_expect next_forward();
+    rfo_expect expected;
+    while (forward_queue.size() > 0) begin
+      expected = forward_queue.pop_front();
+      if (expected.choice == null)
+        return expected;
+      if (expected.choice.outcome != FILTER_EITHER)
+        return expected;
+      if (m_axis_tuser == expected.user[0]) begin
+        settle_choice(expected.choice, FILTER_REFUSE);
+        return expected;
+      end
+      settle_choice(expected.choice, FILTER_ACCEPT);
+    end
+    return null;
+  endfunction
+
+  function automatic rfo_answer next_answer(bit [7:0] tag);
+    rfo_answer answer;
+    while (answer_queue.size() > 0) begin
+      answer = answer_queue.pop_front();
+      if (answer.choice == null)
+        return answer;
+      if (answer.choice.outcome != FILTER_EITHER)
+        return answer;
+      if (answer.tag == tag) begin
+        settle_choice(answer.choice, FILTER_ACCEPT);
+        return answer;
+      end
+      settle_choice(answer.choice, FILTER_REFUSE);
+    end
+    return null;
+  endfunction
+
   function automatic string hex_beat(bit [511:0] data, int first, int count);
     string text;
     text = "";
@@ -649,13 +743,13 @@ module readfield_oam_tb;
     beat = generated_data[0];
     if (generated_data.size() != 1)
       error($sformatf("answer of %0d beats", generated_data.size()));
-    if (answer_queue.size() == 0) begin
+    seen_tag = beat[15:8];
+    answer = next_answer(seen_tag);
+    if (answer == null) begin
       error($sformatf("answer with no command outstanding (%0128x)", beat));
       return;
     end
-    answer = answer_queue.pop_front();
     answers_seen++;
-    seen_tag = beat[15:8];
     for (int i = 0; i < 8; i++)
       data[8 * (7 - i) +: 8] = beat[8 * (8 + i) +: 8];
     for (int i = 0; i < 32; i++)
@@ -734,6 +828,7 @@ module readfield_oam_tb;
     endcase
     if (answer.window != null)
       model.close_window(answer.window);
+    model.answer_seen(answer, cycle);
     if (answer.result_session >= 0 && result_pending[answer.result_session] > 0)
       result_pending[answer.result_session]--;
     seen_good[answer.tag] = good;
@@ -1134,6 +1229,7 @@ module readfield_oam_tb;
       if (model.result_touched[i] >= reset_low_cycle - 80)
         model.result_known[i] = 1'b0;
     model.reset();
+    source.config_tunnel = 0;
     probes_seen = 0;
     probes_allowed = 1'b0;
     if (drive_packet != null) begin
@@ -1390,6 +1486,22 @@ module readfield_oam_tb;
     send_command(OP_READ, address_of(SPACE_COUNTER, 1501));
     drain();
 
+    // saturation of the refusal count
+    // The refused packets land in word 1924, which the loss query then shows
+    // in C2.
+    send_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED), 64'hdead_beef_ffff_fffe);
+    drain();
+    for (int n = 0; n < 3; n++) begin
+      send(make_command(pick('{OP_READ, OP_WRITE, OP_BIST_START}), address_of(SPACE_REGISTER, REG_CONFIG_REFUSED),
+                        64'd0, '0, 900, 1'b1, 0, 1, 4 * n));
+      send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    end
+    send(small_query(1024 + 900));
+    drain();
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    send_command(OP_READ, address_of(SPACE_COUNTER, 1024 + 900));
+    drain();
+
     // high byte counts in every bank
     // Each bank gets two words with byte bits 35:32 set and two with them
     // clear. The packets run through the four words of one bank in turn, so
@@ -1417,7 +1529,7 @@ module readfield_oam_tb;
     end
     drain();
 
-    // read of tunnel 517 color 1 from a command on tunnel 3, at gaps 1 to 8
+    // read of tunnel 517 color 1 behind data on tunnel 3, at gaps 1 to 8
     best_gap = 1000;
     for (int op = 0; op < 2; op++)
       for (int target = 1; target <= 8; target++) begin
@@ -1428,7 +1540,7 @@ module readfield_oam_tb;
         for (int n = 1; n < target; n++)
           send(make_data(random_range(40, 64), 3, 1'b0, 30));
         read = make_command(op == 0 ? OP_READ : OP_READ_CLEAR, address_of(SPACE_COUNTER, 1024 + 517), '0, '0,
-                            3, 1'b0, 0, 1, 0);
+                            source.config_tunnel, 1'b0, 0, 1, 0);
         tag = tag_of(read);
         forget_tag(tag);
         send(read);
@@ -1567,6 +1679,116 @@ module readfield_oam_tb;
                         codes[p % 3], r == 0 ? "active" : "inactive", g));
   endtask
 
+  // ==========================================================================
+  // Source filter moves
+  // ==========================================================================
+
+  // WRITEs of CONFIG_SOURCE that move the filter between two tunnels, each
+  // followed by READs of the register from both tunnels, the first offered
+  // 0 to 8 cycles after the WRITE's tlast. A READ from the tunnel that
+  // decided it is answered and any other is forwarded, so the outcome shows
+  // which value decided it. With m_axis_tready high the new value must hold
+  // exactly from 8 cycles after the tlast. Under backpressure the old value
+  // must hold up to 7 cycles after it, and the filter switches once.
+  task automatic filter_sweep(int first, int second, bit pressure);
+    ready_mode_t patterns[5];
+    int          from;
+    int          to;
+    int          trials;
+    int          offset;
+    int          last_old;
+    int          first_new;
+    int          switch_low;
+    int          switch_high;
+    int          undecided;
+    bit          moved;
+    bit          switched;
+    rfo_packet   write;
+    rfo_packet   trial[$];
+    string       where;
+    patterns = '{READY_RANDOM, READY_DROPS, READY_STALLS, READY_ALTERNATE, READY_WAIT_VALID};
+    from = first;
+    to = second;
+    trials = pressure ? 6 : 2;
+    last_old = -1;
+    switch_low = 1000;
+    switch_high = -1;
+    undecided = 0;
+    for (int gap = 0; gap <= 8; gap++)
+      for (int lead = 0; lead < 2; lead++) begin
+        if (pressure) begin
+          ready_mode = patterns[(2 * gap + lead) % 5];
+          ready_percent = 30 + 5 * gap;
+          send(make_data(random_range(64, 400), pick(source.tunnel_pool), 1'(random32()), 14));
+          if (lead == 1) begin
+            send_command(OP_READ_WIDE, address_of(SPACE_TEMPLATE, random_range(0, 127)));
+            send_command(OP_READ, address_of(SPACE_SESSION_A, random_range(0, 255)));
+            send_command(OP_READ, address_of(SPACE_REGISTER, REG_ID));
+          end
+        end
+        write = make_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE),
+                             {random32(), 15'(random32()), 1'b1, 6'(random32()), 10'(to)}, '0, from,
+                             1'(random32()), 0, 1, random_range(0, 8));
+        send(write);
+        trial.delete();
+        for (int n = 0; n < trials; n++) begin
+          trial.push_back(make_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), '0, '0,
+                                       (n + lead) % 2 ? to : from, 1'(random32()), 0, 1, random_range(0, 8)));
+          trial[n].observe = 1'b1;
+          trial[n].gap[0] = n == 0 ? gap : pressure ? random_range(0, 2) : 0;
+          send(trial[n]);
+        end
+        drain();
+        source.config_tunnel = to;
+
+        switched = 1'b0;
+        first_new = 1000;
+        foreach (trial[n]) begin
+          if (trial[n].choice == null) begin
+            error($sformatf("source filter: READ from tunnel %0d after a move never accepted",
+                            trial[n].word() % 1024));
+            continue;
+          end
+          if (trial[n].choice.outcome == FILTER_EITHER) begin
+            error($sformatf("source filter: READ from tunnel %0d after a move neither answered nor forwarded",
+                            trial[n].word() % 1024));
+            continue;
+          end
+          offset = int'(trial[n].first_cycle - write.last_cycle);
+          moved = ((trial[n].word() % 1024) == to) == (trial[n].choice.outcome == FILTER_ACCEPT);
+          where = $sformatf("%s %0d to %0d (tlast in cycle %0d): READ from tunnel %0d accepted %0d cycles later",
+                            "source filter moved from tunnel", from, to, write.last_cycle, trial[n].word() % 1024,
+                            offset);
+          if (moved && offset < first_new)
+            first_new = offset;
+          if (!moved && offset > last_old)
+            last_old = offset;
+          if (trial[n].choice.expected == FILTER_EITHER)
+            undecided++;
+          if (moved && offset <= 7)
+            error($sformatf("%s was decided with the new value, expected the old one up to 7 cycles", where));
+          if (!moved && !pressure && offset >= 8)
+            error($sformatf("%s was decided with the old value, expected the new one from 8 cycles on %s", where,
+                            "with m_axis_tready high"));
+          if (!moved && switched)
+            error($sformatf("%s was decided with the old value after a READ decided with the new one", where));
+          switched |= moved;
+        end
+        if (first_new < switch_low)
+          switch_low = first_new;
+        if (first_new < 1000 && first_new > switch_high)
+          switch_high = first_new;
+        from = to;
+        to = from == first ? second : first;
+      end
+    ready_mode = READY_HIGH;
+    $display("source filter %s: %s %0d cycles after the WRITE's tlast, first new one after %0d to %0d cycles",
+             pressure ? "under backpressure" : "with m_axis_tready high", "last old decision", last_old, switch_low,
+             switch_high);
+    $display("source filter: %0d of %0d READs after a move were open to either value in the model", undecided,
+             18 * trials);
+  endtask
+
   // ==========================================================================
   // Run: backpressure
   // ==========================================================================
@@ -1626,6 +1848,17 @@ module readfield_oam_tb;
     drain();
     source.tunnel_pool = saved_pool;
 
+    // source filter moves with the output stalling
+    filter_sweep(0, 640, 1'b1);
+    ready_mode = READY_WAIT_VALID;
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    for (int color = 0; color < 2; color++) begin
+      send_command(OP_READ, address_of(SPACE_COUNTER, {color[0], 10'd0}));
+      send_command(OP_READ, address_of(SPACE_COUNTER, {color[0], 10'd640}));
+    end
+    drain();
+
     // output running empty while the traffic manager waits for tvalid
     auto_traffic = 1'b0;
     ready_mode = READY_WAIT_VALID;
@@ -1675,12 +1908,23 @@ module readfield_oam_tb;
           if (kind == 1 || kind == 3)
             send(make_data(64, 2, 1'b0, 14));
         end
+
+    // refused commands, counted in the word of the loss queries above
+    foreach (offsets[o])
+      for (int labels = 1; labels <= 8; labels++) begin
+        send(make_command(OP_READ, address_of(SPACE_REGISTER, REG_ID), '0, '0, 33, 1'b0, offsets[o], labels,
+                          random_range(0, 80)));
+        send(make_oam(CLASS_LOSS, 1'b0, offsets[o], labels, 0, 33, 1'b0, 5));
+      end
     drain();
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
 
-    // offsets above 24 are not scanned
-    for (int offset = 25; offset <= 40; offset++)
+    // offsets above 24 are not scanned, so not refused either
+    for (int offset = 25; offset <= 40; offset++) begin
       foreach (classes[k])
         send(make_oam(classes[k], 1'b0, offset, 1, 0, 130, 1'b1, 0));
+      send(make_command(OP_BIST_START, 32'd0, 64'd0, '0, 130, 1'b1, offset, 1, 0));
+    end
 
     // GAL as the eighth label at offset 24, flag in byte 60
     for (int n = 0; n < 4; n++) begin
@@ -1710,6 +1954,8 @@ module readfield_oam_tb;
       send(packet);
     end
     drain();
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_BIST_STATUS));
 
     profile = PROFILE_STRESS;
     auto_traffic = 1'b1;
@@ -1788,6 +2034,60 @@ module readfield_oam_tb;
       drain();
     end
 
+    // source filter after a reset in mid-traffic
+    // Before each reset the filter is moved to tunnel 5 and the refusal count
+    // set, so only the reset values refuse the BIST_START from tunnel 5 and
+    // let the READs from tunnel 0 through in the first cycle after reset.
+    for (int episode = 0; episode < 3; episode++) begin
+      bit done_before;
+      bit fail_before;
+      send_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED), 64'h0000_0000_0000_0bad);
+      send_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), 64'h0000_0000_0001_0005);
+      drain();
+      source.config_tunnel = 5;
+      profile = PROFILE_WORKLOAD;
+      ready_mode = READY_DROPS;
+      auto_traffic = 1'b1;
+      tick(150 + 40 * episode);
+      auto_traffic = 1'b0;
+      input_hold = 1'b1;
+      while (drive_packet != null)
+        tick();
+      rst_n = 1'b0;
+      reset_active = 1'b1;
+      reset_low_cycle = cycle;
+      case (episode)
+        0: access = make_command(OP_BIST_START, 32'd0, 64'd0, '0, 5, 1'b1, 0, 1, 0);
+        1: access = make_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), '0, '0, 0, 1'b1, 0, 1, 0);
+        default: access = make_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED), '0, '0, 0, 1'b0,
+                                       0, 1, 0);
+      endcase
+      access.observe = 1'b1;
+      send(access);
+      tick(2 + 3 * episode);
+      flush_after_reset();
+      rst_n = 1'b1;
+      input_hold = 1'b0;
+      reset_release_cycle = cycle;
+      reset_active = 1'b0;
+      ready_mode = READY_HIGH;
+      tick(8);
+      if (access.first_cycle != reset_release_cycle + 3)
+        error($sformatf("%s accepted at cycle %0d, rst_n sampled high in cycle %0d", access.name,
+                        access.first_cycle, reset_release_cycle));
+      done_before = bist_done;
+      fail_before = bist_fail;
+      send_command(OP_READ, address_of(SPACE_REGISTER, REG_BIST_STATUS));
+      send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+      send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+      send_command(OP_READ, address_of(SPACE_COUNTER, 1024 + 5));
+      drain();
+      tick(40);
+      if (bist_done !== done_before || bist_fail !== fail_before)
+        error($sformatf("bist_done %b and bist_fail %b after a refused BIST_START, %b and %b before", bist_done,
+                        bist_fail, done_before, fail_before));
+    end
+
     // one-cycle resets while two-beat probes wait for their gaps
     // Eight sessions queue probes behind a stream of minimum-size packets, so
     // a two-cycle gap is reserved every 7 cycles from about 10 cycles after
@@ -2164,9 +2464,9 @@ module readfield_oam_tb;
       bist_whole_run("config", 3'(1 << unit));
     bist_whole_run("pin", 3'b111);
 
-    // read-only map, no register 7
+    // read-only map, no register 9
     send_command(OP_WRITE, address_of(SPACE_REGISTER, REG_BIST_FAIL_MAP), 64'h1f_ffff);
-    send_command(OP_READ, address_of(SPACE_REGISTER, 7));
+    send_command(OP_READ, address_of(SPACE_REGISTER, 9));
     send_command(OP_READ, address_of(SPACE_REGISTER, REG_BIST_FAIL_MAP));
     drain();
 
@@ -2366,7 +2666,9 @@ module readfield_oam_tb;
     rfo_packet  packet;
     bit [255:0] wide;
     bit [7:0]   codes[$];
+    int         filter_tunnels[$];
     start_test(999_999_200);
+    filter_tunnels = '{1, 77, 513, 600, 812, 1023};
 
     // registers
     send_command(OP_READ, address_of(SPACE_REGISTER, REG_ID));
@@ -2393,6 +2695,91 @@ module readfield_oam_tb;
     send_command(OP_READ, address_of(SPACE_REGISTER, REG_ID));
     drain();
 
+    // source filter at its reset value
+    // Commands from other tunnels would each leave a trace if they ran: a
+    // counter or template written, all counters filled, a BIST run, the
+    // generator on, or the filter or the count moved.
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    for (int n = 0; n < 8; n++) begin
+      case (n)
+        0: packet = make_command(OP_WRITE, address_of(SPACE_COUNTER, 2000), 64'h1234, '0, 1, 1'b0, 14, 2, 0);
+        1: packet = make_command(OP_FILL, address_of(SPACE_COUNTER, 0), '0, '0, 812, 1'b1, 18, 3, 70);
+        2: packet = make_command(OP_BIST_START, 32'd0, 64'd0, '0, 1023, 1'b0, 0, 1, 0);
+        3: packet = make_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), 64'h0001_0201, '0,
+                                 513, 1'b1, 24, 8, 130);
+        4: packet = make_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED), 64'h5555, '0, 1,
+                                 1'b1, 22, 1, 200);
+        5: packet = make_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONTROL), 64'd1, '0, 812, 1'b0, 2, 5, 0);
+        6: packet = make_command(OP_WRITE_WIDE, address_of(SPACE_TEMPLATE, 3), '0, {8{32'h0f0f_1234}}, 1023,
+                                 1'b1, 14, 4, 9);
+        default: packet = make_command(OP_READ, address_of(SPACE_REGISTER, REG_ID), '0, '0, 513, 1'b0, 11, 1, 0);
+      endcase
+      if (packet.beats > 1)
+        packet.gap[1] = n % 3;
+      packet.observe = 1'b1;
+      send(packet);
+      send(make_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), '0, '0, 0, n[0], 14, 1 + n % 3,
+                        0));
+    end
+    drain();
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONTROL));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_BIST_STATUS));
+    send_command(OP_READ, address_of(SPACE_COUNTER, 2000));
+    send_command(OP_READ_WIDE, address_of(SPACE_TEMPLATE, 3));
+    for (int color = 0; color < 2; color++)
+      foreach (filter_tunnels[i])
+        send_command(OP_READ, address_of(SPACE_COUNTER, {color[0], 10'(filter_tunnels[i])}));
+    drain();
+
+    // filter moved, then off, then on again from a tunnel it did not allow
+    send_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), 64'hffff_ffff_ffff_ff2c);
+    drain();
+    source.config_tunnel = 812;
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send(make_command(OP_READ, address_of(SPACE_REGISTER, REG_ID), '0, '0, 0, 1'b0, 14, 1, 0));
+    send(make_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), 64'h0001_0000, '0, 0, 1'b1, 0, 1,
+                      0));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    send_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), 64'h1234_5678_00fe_0005);
+    drain();
+    foreach (filter_tunnels[i])
+      send(make_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), '0, '0, filter_tunnels[i],
+                        1'(i), 0, 1, 0));
+    send(make_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED), 64'hdead_beef_0000_0100, '0, 77,
+                      1'b0, 0, 1, 0));
+    send(make_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED), '0, '0, 1023, 1'b1, 0, 1, 0));
+    send(make_command(OP_WRITE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), 64'h0001_032c, '0, 600, 1'b0, 0, 1,
+                      0));
+    drain();
+    send(make_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), '0, '0, 600, 1'b0, 0, 1, 0));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+
+    // other codes and indices on the new registers
+    send_command(OP_READ, address_of(SPACE_REGISTER, 9));
+    send_command(OP_WRITE, address_of(SPACE_REGISTER, 9), 64'd1);
+    send_command(OP_READ, address_of(SPACE_REGISTER, 24'h000107));
+    send_command(OP_READ_CLEAR, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    send_command(OP_READ_WIDE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send_command(OP_WRITE_WIDE, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE), '0, 256'h1_0000);
+    send_command(OP_FILL, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_SOURCE));
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    drain();
+
+    // filter moves against READs at gaps 0 to 8, output always ready
+    filter_sweep(812, 813, 1'b0);
+    send_command(OP_READ, address_of(SPACE_REGISTER, REG_CONFIG_REFUSED));
+    for (int color = 0; color < 2; color++) begin
+      send_command(OP_READ, address_of(SPACE_COUNTER, {color[0], 10'd812}));
+      send_command(OP_READ, address_of(SPACE_COUNTER, {color[0], 10'd813}));
+    end
+    drain();
+
     // codes and spaces that do not exist
     codes = '{8'h00, 8'h08, 8'h09, 8'h7f, 8'h80, 8'hff};
     foreach (codes[i])
@@ -2471,12 +2858,13 @@ module readfield_oam_tb;
 
     // multi-beat command packets, with gaps inside, and a short one that is data
     for (int n = 0; n < 8; n++) begin
-      packet = make_command(OP_WRITE, address_of(SPACE_COUNTER, 40 + n), 64'(n * 1000), '0, 600, 1'b1,
-                            pick('{14, 18, 22, 24}), random_range(1, 8), random_range(0, 200));
+      packet = make_command(OP_WRITE, address_of(SPACE_COUNTER, 40 + n), 64'(n * 1000), '0, source.config_tunnel,
+                            1'b1, pick('{14, 18, 22, 24}), random_range(1, 8), random_range(0, 200));
       if (packet.beats > 1)
         packet.gap[1] = n % 3;
       send(packet);
-      send(make_command(OP_READ, address_of(SPACE_COUNTER, 40 + n), '0, '0, 601, 1'b0, 14, 1, 0));
+      send(make_command(OP_READ, address_of(SPACE_COUNTER, 40 + n), '0, '0, source.config_tunnel, 1'b0, 14, 1,
+                        0));
     end
     send(make_command(OP_READ, address_of(SPACE_COUNTER, 40), '0, '0, 602, 1'b0, 14, 1, -1));
     drain();
