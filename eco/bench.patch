Release 1.1 reference model and testbench: the drain, and the tests of review cases E1, E3 and E4, and of drops at a full FIFO

diff --git a/model/merger_model.sv b/model/merger_model.sv
index 14fa007..bade920 100644
--- a/model/merger_model.sv
+++ b/model/merger_model.sv
@@ -374,6 +374,9 @@ package merger_model_pkg;
     int state[LINKS];
     bit [35:0] mask;
     bit hold;
+    bit drain;
+    bit drain_next;
+    int drained[$];
     bit acquiring;
     int expected_tag;
     int missing[LINKS];
@@ -433,6 +436,8 @@ package merger_model_pkg;
       end
       mask = 0;
       hold = 0;
+      drain = 0;
+      drain_next = 0;
       acquiring = 1;
       vote_left = -1;
       expected_tag = 0;
@@ -554,6 +559,8 @@ package merger_model_pkg;
       fifo_record[i][w] = slot;
       fifo_tag[i][w] = tag;
       fifo_visible[i][w] = edge_after(t_ns + visible_after_ns) + visible_edges - 1;
+      level_count[i]++;
+      if (level_count[i] == 6 && (level_edge < 0 || fifo_visible[i][w] < level_edge)) level_edge = fifo_visible[i][w];
       fifo_count[i]++;
     endfunction
 
@@ -612,6 +619,11 @@ package merger_model_pkg;
       while (k < pending_kind.size()) begin
         bit due = now_edge >= pending_early[k] && (pending_done[k] || pending_seen[k] >= write_lag);
         if (due && ((pending_kind[k] == 2) != masks)) begin
+          if (pending_kind[k] == 2 && hold && !pending_value[k][0]) hold_cleared_edge = now_edge;
+          if (pending_kind[k] == 2 && !hold && pending_value[k][0]) begin
+            foreach (level_count[i]) level_count[i] = fifo_count[i];
+            level_edge = -1;
+          end
           if (pending_kind[k] == 2) hold = pending_value[k][0];
           else if (pending_kind[k] == 0) apply_mask({mask[35:32], pending_value[k][31:0]});
           else apply_mask({pending_value[k][3:0], mask[31:0]});
@@ -639,6 +651,8 @@ package merger_model_pkg;
       bit has_head[LINKS];
       int head_tag[LINKS];
       int held[LINKS];
+      bit active;
+      bit dropping;
 
       if (in_reset || now_edge < release_edge) return;
       if (link_reset_at >= 0 && now_edge >= link_reset_at) begin
@@ -647,9 +661,14 @@ package merger_model_pkg;
         aligner_restart();
       end
 
+      // turn the hold into a drain a cycle after a FIFO reached the level
+      if (drain_next && hold) drain = 1;
+      drain_next = 0;
+      active = !hold || drain;
+
       // flush masked FIFOs
       foreach (state[i]) begin
-        if (!mask[i] || hold) continue;
+        if (!mask[i] || !active) continue;
         if (fifo_count[i] > 0 && fifo_visible[i][fifo_read[i]] <= now_edge) void'(pop(i, t_ns));
       end
 
@@ -662,7 +681,7 @@ package merger_model_pkg;
 
       // Discard one stale head a cycle: heads that are not fresh while
       // acquiring, and heads older than T on unlocked links while tracking.
-      if (!hold) begin
+      if (active) begin
         foreach (state[i]) begin
           if (mask[i] || !has_head[i]) continue;
           if (acquiring) begin
@@ -676,18 +695,25 @@ package merger_model_pkg;
         end
       end
 
+      // watch the drain level in every FIFO, masked ones included
+      if (hold && !drain) foreach (held[i]) if (held[i] >= 6) drain_next = 1;
+
       if ((now_edge - release_edge) % 3 != phase) return;
 
       // forget the last issued tag after quiet decision phases, held ones included
       quiet_phases++;
       if (quiet_phases >= forget_after) last_known = 0;
       apply_pending(now_edge, 0);
-      if (!hold) apply_pending(now_edge, 1);
+
+      // A hold cleared in a drain ends it after this decision, which still drops.
+      dropping = drain;
+      if (!hold) drain = 0;
+      if (!hold || dropping) apply_pending(now_edge, 1);
       age_pending(now_edge);
-      if (!hold) decide(now_edge, t_ns, has_head, head_tag, held);
+      if (!hold || dropping) decide(now_edge, t_ns, has_head, head_tag, held, dropping);
     endfunction
 
-    function void decide(int now_edge, real t_ns, bit has_head[LINKS], int head_tag[LINKS], int held[LINKS]);
+    function void decide(int now_edge, real t_ns, bit has_head[LINKS], int head_tag[LINKS], int held[LINKS], bit dropping);
       int start_state[LINKS];
       bit was_empty[LINKS];
       int enabled = 0;
@@ -863,10 +889,16 @@ package merger_model_pkg;
         last_issued_tag = expected_tag;
         last_known = 1;
         quiet_phases = 0;
+        expected_tag = (expected_tag + 1) & 15;
+
+        // drop a crossing popped in a drain, with no crossing number
+        if (dropping) begin
+          drained.push_back(x.slot);
+          return;
+        end
         issued.push_back(x);
         issue_edges.push_back(now_edge);
         crossings++;
-        expected_tag = (expected_tag + 1) & 15;
         return;
       end
 
@@ -879,6 +911,17 @@ package merger_model_pkg;
       end
     endfunction
 
+    // The cycle in which the record that brings a FIFO to 6 records since the
+    // hold was set becomes visible, whether or not the hold still stands, and
+    // the cycle in which the hold is cleared.
+    int level_count[LINKS];
+    int level_edge = -1;
+    int hold_cleared_edge = -1;
+
+    function bit [1:0] status();
+      return {drain, acquiring};
+    endfunction
+
     function bit locked(int i);
       return !mask[i] && !acquiring && state[i] == LOCKED;
     endfunction
diff --git a/tb/merger_tb.sv b/tb/merger_tb.sv
index ec71579..40a9976 100644
--- a/tb/merger_tb.sv
+++ b/tb/merger_tb.sv
@@ -449,6 +449,15 @@ module merger_tb;
     return -1;
   endfunction
 
+  // hits of one crossing only, checked in the hold tests
+  bit one_crossing = 0;
+
+  function automatic bit word_of_slot(int bank, bit [31:0] w, int n);
+    int i = 9 * (bank / 3) + w[5:2];
+    if (w[5:2] > 8 || n < 0 || n >= SLOTS || !sent[i][n]) return 0;
+    return merger_hit_model::hit_word(regs, i, w[1], sent_prim[i][n][w[1]], w[0]) == w;
+  endfunction
+
   function automatic int words_wrong();
     int wrong = 0;
     foreach (stream_words[k]) if (stream_words[k] != hits.word[k]) wrong++;
@@ -494,6 +503,13 @@ module merger_tb;
     last_slot = n;
     if (first_slot_of_generation < 0) first_slot_of_generation = n;
     streamed[n] = 1;
+
+    // check that no hit comes from another crossing
+    if (one_crossing)
+      foreach (stream_words[k])
+        if (stream_words[k][30])
+          check(word_of_slot(k / 3, stream_words[k], n), $sformatf("crossing %0d slot %0d tag %0d: bank %0d hit %0d %08h is from %s",
+                                                                j, n, tag, k / 3, k % 3, stream_words[k], explain_word(k / 3, stream_words[k])));
     stream_slot.push_back(n);
     stream_start.push_back(start);
 
@@ -869,6 +885,8 @@ module merger_tb;
     bit [35:0] lock_any = '0;
     bit acq_all = 1;
     bit acq_any = 0;
+    bit drain_all = 1;
+    bit drain_any = 0;
     bit [35:0] lock;
     foreach (members[m]) begin
       bit [35:0] l = 0;
@@ -877,6 +895,8 @@ module merger_tb;
       lock_any |= l;
       acq_all &= members[m].acquiring;
       acq_any |= members[m].acquiring;
+      drain_all &= members[m].drain;
+      drain_any |= members[m].drain;
     end
     ahb_read(ADDR_LOCK_LO, r);
     lock[31:0] = r;
@@ -886,8 +906,8 @@ module merger_tb;
     check((lock & lock_all) == lock_all && (lock & ~lock_any) == 0,
           $sformatf("%s: LOCK %09h, the model allows %09h to %09h", when, lock, lock_all, lock_any));
     ahb_read(ADDR_STATUS, r);
-    check(r[31:1] == 0 && (r[0] == acq_all || acq_all != acq_any),
-          $sformatf("%s: STATUS %08h, the model gives acquiring %0d..%0d", when, r, acq_all, acq_any));
+    check(r[31:2] == 0 && (r[0] == acq_all || acq_all != acq_any) && (r[1] == drain_all || drain_all != drain_any),
+          $sformatf("%s: STATUS %08h, the model gives acquiring %0d..%0d, drain %0d..%0d", when, r, acq_all, acq_any, drain_all, drain_any));
     for (int i = 0; i < LINKS; i++) begin
       int lo[4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
       int hi[4] = '{-1, -1, -1, -1};
@@ -928,8 +948,8 @@ module merger_tb;
     string line = "";
     for (int i = 0; i < LINKS; i++)
       line = {line, $sformatf(" %0d:%0d/%0d", i, members[m].state[i], members[m].fifo_count[i])};
-    note($sformatf("model %0d: acquiring %0d T %0d crossings %0d last slot %0d mask %09h hold %0d states%s", m, members[m].acquiring,
-                   members[m].expected_tag, members[m].crossings, members[m].last_slot, members[m].mask, members[m].hold, line));
+    note($sformatf("model %0d: acquiring %0d T %0d crossings %0d last slot %0d mask %09h hold %0d drain %0d states%s", m, members[m].acquiring,
+                   members[m].expected_tag, members[m].crossings, members[m].last_slot, members[m].mask, members[m].hold, members[m].drain, line));
   endfunction
 
   // crossings streamed against the CROSSINGS counter, after a drain
@@ -1362,6 +1382,52 @@ module merger_tb;
     end
   endtask
 
+  // Twelve links deliver while the other 24 stay silent, so no vote starts and
+  // nothing is popped. Each FIFO of the twelve fills to 8 records and drops the
+  // rest. Link i sends 9 + i % 5 records, so the counts differ between neighbours.
+  task automatic full_fifo_case();
+    int first;
+    int extra[LINKS];
+
+    // one group of twelve links at a time, flushed by a link reset after it
+    foreach (extra[i]) extra[i] = 1 + i % 5;
+    for (int g = 0; g < 3; g++) begin
+      schedule_clear();
+      first = g == 0 ? 0 : current_slot() + 2;
+      traffic_start(first);
+      foreach (link_last[i]) link_last[i] = i % 3 == g ? first + 8 + extra[i] : 0;
+      note($sformatf("full FIFOs: links %0d, %0d, %0d and every third on send 9 to 13 records alone", g, g + 3, g + 6));
+      wait_slots(8 + 5 + 4);
+      if (g == 2) begin
+        expect_lock('0, "full FIFOs: twelve links with heads");
+        ahb_expect(ADDR_STATUS, 1, "full FIFOs: twelve links with heads");
+      end
+      pulse_resets(30.0, 0, 0);
+      wait_slots(2);
+    end
+
+    // dropped counts against the link schedule and the models
+    check(stream_count == 0, $sformatf("full FIFOs: %0d crossings streamed without a vote", stream_count));
+    for (int i = 0; i < LINKS; i++) begin
+      int low = 1 << 30;
+      int high = -1;
+      foreach (members[m]) begin
+        if (members[m].dropped[i] < low) low = members[m].dropped[i];
+        if (members[m].dropped[i] > high) high = members[m].dropped[i];
+      end
+      check(low == extra[i] && high == extra[i],
+            $sformatf("full FIFOs: the models drop %0d to %0d records on link %0d, expected %0d", low, high, i, extra[i]));
+      expect_link_stat(i, 0, 0, extra[i], 0, 0, "full FIFOs", 0);
+    end
+    note("full FIFOs: records dropped and counted on every link");
+
+    // clear every LINK_STAT for the cases that follow
+    for (int i = 0; i < LINKS; i++) begin
+      ahb_write(ADDR_LINK_STAT + 4 * i, 0);
+      clear_model_link_stat(i);
+    end
+  endtask
+
   task automatic run_acquire();
     int first;
     bit [35:0] tie_group = 0;
@@ -1373,6 +1439,7 @@ module merger_tb;
     int tie_list[18] = '{0, 2, 4, 6, 8, 9, 11, 13, 15, 18, 20, 22, 24, 27, 29, 31, 33, 35};
     bench_start(VISIBLE, 1);
     ahb_write(ADDR_DELAY, 4);
+    full_fifo_case();
 
     // a tie at start-up goes to the tag of link 0
     foreach (tie_list[k]) tie_group[tie_list[k]] = 1;
@@ -1563,6 +1630,13 @@ module merger_tb;
     check_status("after the early links");
     older_heads_beside_stop();
     stop_beside_split();
+
+    // skewed links across long holds
+    skewed_holds();
+    stop_links();
+    drain();
+    check_crossings("after the skewed holds");
+    check_status("after the skewed holds");
   endtask
 
   // wait for the link edge that starts slot n of the schedule
@@ -1800,6 +1874,12 @@ module merger_tb;
       check(count_missing(i, last_slot - 8, last_slot) == 0, $sformatf("link %0d aligned again after the unmask", i));
     ahb_expect(ADDR_STATUS, 0, "locked again after the unmask");
 
+    // station 0 masked and unmasked across holds that turn into drains
+    one_crossing = 1;
+    masked_station_hold(1);
+    masked_station_hold(0);
+    one_crossing = 0;
+
     // link 32 acquires alone while the last issued tag is known
     ahb_write(ADDR_MASK_LO, 32'hFFFF_FFFF);
     begin
@@ -2109,6 +2189,7 @@ module merger_tb;
     // rst_link_n at its minimum length, ending 5 ns after a clk_ahb edge
     ahb_write(ADDR_CTRL, 1);
     wait_slots(12);
+    expect_status(2'b10, "a long hold before rst_link_n");
     note("rst_link_n alone inside a long hold, then a read of STATUS in the first clk_ahb cycle after it");
     @(negedge clk_ahb);
     #5.0;
@@ -2119,7 +2200,7 @@ module merger_tb;
     check(!e && !abandoned, "a read in the first cycle after rst_link_n inside a hold answers OKAY");
 
     // Records after the reset need about 100 ns to end a vote, so the read sees the aligner acquiring.
-    check(r[31:1] == 0 && r[0], $sformatf("STATUS %08h in the first cycle after rst_link_n inside a hold, expected acquiring", r));
+    check(r == 32'h3, $sformatf("STATUS %08h in the first cycle after rst_link_n in a drain, expected drain and acquiring", r));
     wait_slots(3);
     ahb_write(ADDR_CTRL, 0);
     release_edge = core_edge;
@@ -2130,11 +2211,13 @@ module merger_tb;
     from = first_issued_after(release_edge, 0);
     check(from >= 0 && last_slot > from + 8, $sformatf("streaming resumes after rst_link_n inside a hold, first crossing %0d, last %0d", from, last_slot));
     expect_lock('1, "after rst_link_n inside a hold");
+    expect_complete(from, "after rst_link_n in a drain");
     check_status("after rst_link_n inside a hold");
 
     // rst_core_n at its minimum length, and a write of the hold that must have no effect
     ahb_write(ADDR_CTRL, 1);
     wait_slots(12);
+    expect_status(2'b10, "a long hold before rst_core_n");
     note("rst_core_n alone inside a long hold, then a write of CTRL.hold in the first clk_ahb cycle after it");
     @(negedge clk_ahb);
     core_reset_assert();
@@ -2147,6 +2230,7 @@ module merger_tb;
     wait_slots(30);
     check(stream_count > 10, $sformatf("streaming resumes after rst_core_n inside a hold, %0d crossings", stream_count));
     expect_lock('1, "after rst_core_n inside a hold");
+    expect_status(2'b00, "after rst_core_n in a drain and an ERROR write of CTRL.hold");
 
     // no drop or tag error from before the core reset is counted after it
     for (int i = 0; i < LINKS; i++) begin
@@ -2517,6 +2601,466 @@ module merger_tb;
     check_status("after resets from a random state");
   endtask
 
+  // the slot that link i sends next
+  function automatic int next_slot(int i);
+    return (link_edge - traffic_base - link_offset[i]) >>> 2;
+  endfunction
+
+  task automatic wait_for_slot(int n);
+    while (link_edge - traffic_base < 4 * n) @(posedge clk_link);
+    #0.5;
+  endtask
+
+  // stall the links in which for some slots from the boundary of slot at, losing no record
+  task automatic stall_links(bit [35:0] which, int slots, int at);
+    forever begin
+      @(posedge clk_link);
+      #0.5;
+      if (link_edge - traffic_base >= 4 * at) break;
+    end
+    check(link_edge - traffic_base == 4 * at, $sformatf("links stalled %0d link cycles after the boundary of slot %0d", link_edge - traffic_base - 4 * at, at));
+    foreach (which[i]) begin
+      int n;
+      if (!which[i]) continue;
+      n = next_slot(i);
+      link_offset[i] += 4 * slots;
+      link_pause_from[i] = n - slots;
+      link_pause_to[i] = n;
+    end
+  endtask
+
+  // stop every link after its own next slot, since stalls leave the links at different offsets
+  task automatic stop_links();
+    foreach (link_last[i]) if (link_last[i] > next_slot(i) + 1) link_last[i] = next_slot(i) + 1;
+  endtask
+
+  // read STATUS against a value that every model must agree on
+  task automatic expect_status(bit [1:0] expected, string when);
+    bit [31:0] r;
+    bit [1:0] all = '1;
+    bit [1:0] any = '0;
+    ahb_read(ADDR_STATUS, r);
+    foreach (members[m]) begin
+      all &= members[m].status();
+      any |= members[m].status();
+    end
+    check(all == expected && any == expected, $sformatf("%s: the models give STATUS %0d to %0d, expected %0d", when, all, any, expected));
+    check(r == {30'd0, expected}, $sformatf("%s: STATUS %08h, expected drain %0d and acquiring %0d", when, r, expected[1], expected[0]));
+  endtask
+
+  // clear LINK_STAT of the links in which, in the design and the models
+  task automatic clear_link_stats(bit [35:0] which);
+    foreach (which[i]) begin
+      if (!which[i]) continue;
+      ahb_write(ADDR_LINK_STAT + 4 * i, 0);
+      clear_model_link_stat(i);
+    end
+  endtask
+
+  // expect nothing counted on the links in which, as at least one model gives
+  // With discards set, only the models bound the discarded count.
+  task automatic expect_clean_counts(bit [35:0] which, string when, bit discards = 0);
+    foreach (which[i]) begin
+      bit [31:0] r;
+      int low[4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
+      int high[4] = '{-1, -1, -1, -1};
+      if (!which[i]) continue;
+      ahb_read(ADDR_LINK_STAT + 4 * i, r);
+      foreach (members[m]) begin
+        int v[4] = '{members[m].missing[i], members[m].discarded[i], members[m].dropped[i], members[m].unlocks[i]};
+        foreach (v[k]) begin
+          if (v[k] < low[k]) low[k] = v[k];
+          if (v[k] > high[k]) high[k] = v[k];
+        end
+      end
+      if (discards) check(r[15:8] >= low[1] && r[15:8] <= high[1], $sformatf("%s: link %0d discarded %0d, the models give %0d to %0d", when, i, r[15:8], low[1], high[1]));
+      if (discards) begin
+        low[1] = 0;
+        high[1] = 0;
+        r[15:8] = 0;
+      end
+      check(low[0] == 0 && low[1] == 0 && low[2] == 0 && low[3] == 0, $sformatf("%s: every model counts on link %0d, missing %0d, discarded %0d, dropped %0d, unlocked %0d at least",
+                                            when, i, low[0], low[1], low[2], low[3]));
+      if (high[0] + high[1] + high[2] + high[3] > 0)
+        note($sformatf("%s: the slowest models count link %0d missing %0d, discarded %0d, dropped %0d, unlocked %0d",
+                       when, i, high[0], high[1], high[2], high[3]));
+      check(r[7:0] == 0 && r[15:8] == 0 && r[23:16] == 0 && r[31:28] == 0,
+            $sformatf("%s: LINK_STAT[%0d] %08h, expected no missing, discarded, dropped record or unlock", when, i, r));
+    end
+  endtask
+
+  // expect every link in the crossings from n to the last streamed one
+  task automatic expect_complete(int n, string when);
+    check(n >= 0 && last_slot > n + 4, $sformatf("%s: streaming resumes, first crossing %0d, last %0d", when, n, last_slot));
+    if (n < 0) return;
+    check(count_streamed(n, last_slot) == last_slot - n + 1, $sformatf("%s: crossings%s not streamed", when, unstreamed(n, last_slot)));
+    for (int i = 0; i < LINKS; i++)
+      check(count_missing(i, n, last_slot) == 0, $sformatf("%s: link %0d missing from %0d crossings from %0d on", when, i, count_missing(i, n, last_slot), n));
+  endtask
+
+  // A hold that starts on the level of the pilots' FIFOs and is cleared with
+  // one record below the drain level or at it. Every link is stopped while
+  // each CTRL write can reach the aligner, so that the level does not depend
+  // on the cycle in which it does.
+  task automatic level_hold(int level, bit reach, bit [35:0] pilots);
+    int stagger = level == 5 ? 1 : 0;
+    int more = (reach ? 6 : 5) - level;
+    int stop_slots = level > 0 ? 17 : 10;
+    int p;
+    int q;
+    int first;
+    int lost;
+    string name;
+    name = $sformatf("hold from level %0d to %0d", level, reach ? 6 : 5);
+
+    // stop the links, for level 5 the pilots one slot later
+    p = current_slot() + 2;
+    first = p - link_offset[0] / 4;
+    stall_links(stagger ? ~pilots : '1, 10, p);
+    if (stagger) stall_links(pilots, 10, p + 1);
+
+    // hold once the last records of the rest have been taken
+    wait_for_slot(p + 2);
+    ahb_write(ADDR_CTRL, 1);
+
+    // let the links run up to the level, then stop them for the release
+    q = p + stagger + 10 + more;
+    stall_links('1, stop_slots, q);
+    note($sformatf("%s: links stopped from slot %0d with the pilots at %0d records", name, first, level + more));
+    wait_slots(2);
+    if (level > 0) expect_status(reach ? 2'b10 : 2'b00, {name, ", before the release"});
+    ahb_write(ADDR_CTRL, 0);
+    expect_status(2'b00, {name, ", after the release"});
+    wait_slots(stop_slots + 8);
+
+    // The drain drops what the rest hold, or part of it where the release
+    // can come before the drain has taken all of it.
+    lost = stagger + more;
+    if (!reach) check(count_streamed(first, first + 5) == 6, $sformatf("%s: crossings%s not streamed", name, unstreamed(first, first + 5)));
+    else if (level > 0) check(count_streamed(first, first + lost - 1) == 0 && count_streamed(first + lost, first + lost + 5) == 6,
+                              $sformatf("%s: crossings %0d to %0d are dropped and the next six streamed, yet%s are not and %0d of them are",
+                                        name, first, first + lost - 1, unstreamed(first + lost, first + lost + 5), count_streamed(first, first + lost - 1)));
+    expect_complete(reach ? first + lost : first, name);
+    expect_clean_counts(36'd1 << 0 | 36'd1 << 17 | pilots & (36'd1 << 4 | 36'd1 << 22), name);
+  endtask
+
+  // holds from every level below the drain level, each ended just below and at it
+  task automatic level_holds();
+    bit [35:0] pilots = 36'd1 << 4 | 36'd1 << 13 | 36'd1 << 22 | 36'd1 << 31;
+    one_crossing = 1;
+    clear_link_stats(36'd1 << 0 | 36'd1 << 17 | 36'd1 << 4 | 36'd1 << 22);
+    for (int level = 0; level <= 5; level++) begin
+      // move the pilots one more crossing ahead of the rest, up to four
+      if (level >= 1 && level <= 4) begin
+        stall_links(~pilots, 1, current_slot() + 2);
+        wait_slots(6);
+      end
+      level_hold(level, 0, pilots);
+      level_hold(level, 1, pilots);
+    end
+    one_crossing = 0;
+    note("holds from levels 0 to 5 done");
+  endtask
+
+  // One hold whose release is placed offset ns after the last word of the
+  // record that brings every FIFO to the drain level. The links stall on the
+  // boundary of slot p, the hold is set while their FIFOs empty, and they
+  // resume so that slot p + 5, whose last word comes 23 link cycles after the
+  // restart, ends offset ns before the clk_ahb edge at which the write that
+  // clears the hold is sampled.
+  task automatic release_step(real offset, output real placed, output int dropped, output int cases[72]);
+    int p = next_slot(0) + 2;
+    int best_edge = -1;
+    real best_error = 1.0e9;
+    real best_release = 0.0;
+    real earliest_restart;
+    bit [31:0] r;
+    bit e;
+    bit abandoned;
+    int drained_before[72];
+
+    // stall every link from slot p on, with no slot lost
+    while (link_edge - traffic_base - link_offset[0] < 4 * p) begin
+      @(posedge clk_link);
+      #0.5;
+    end
+    foreach (link_offset[i]) begin
+      link_offset[i] += 400;
+      link_pause_from[i] = p - 110;
+      link_pause_to[i] = p;
+    end
+    ahb_write(ADDR_CTRL, 1);
+
+    // choose the clk_ahb edge and the restart edge that come nearest the offset
+    earliest_restart = $realtime + 40.0;
+    for (int k = 0; k < 16; k++) begin
+      real release_time = AHB_FIRST_EDGE + AHB_PERIOD * ($rtoi(($realtime - AHB_FIRST_EDGE) / AHB_PERIOD) + 10 + k);
+      int last_word = $rtoi((release_time - offset - LINK_FIRST_EDGE) / LINK_PERIOD + 0.5);
+      real error = release_time - (LINK_FIRST_EDGE + last_word * LINK_PERIOD) - offset;
+      if (error < 0.0) error = -error;
+      if (LINK_FIRST_EDGE + (last_word - 23) * LINK_PERIOD < earliest_restart || error >= best_error) continue;
+      best_error = error;
+      best_edge = last_word;
+      best_release = release_time;
+    end
+    placed = best_release - (LINK_FIRST_EDGE + best_edge * LINK_PERIOD);
+    foreach (link_offset[i]) link_offset[i] = best_edge - 23 - traffic_base - 4 * p;
+
+    // release the hold at the chosen edge
+    foreach (members[m]) begin
+      members[m].hold_cleared_edge = -1;
+      drained_before[m] = members[m].drained.size();
+    end
+    #(best_release - AHB_PERIOD / 2.0 - $realtime);
+    ahb_transfer_now(1, ADDR_CTRL, 0, r, e, 3'd2, abandoned);
+    check(!e && !abandoned, $sformatf("release %0.2f ns after the level record: the write answers OKAY", placed));
+    wait_slots(12);
+
+    // crossings dropped from slot p on, as the design and each model give
+    dropped = 0;
+    while (dropped < 6 && !streamed[p + dropped]) dropped++;
+    check(count_streamed(p + dropped, p + 8) == 9 - dropped, $sformatf("release %0.2f ns after the level record: crossings%s of %0d to %0d not streamed",
+                                                                       placed, unstreamed(p + dropped, p + 8), p + dropped, p + 8));
+    foreach (members[m]) begin
+      cases[m] = members[m].hold_cleared_edge - members[m].level_edge;
+      if (members[m].drained.size() - drained_before[m] != dropped) cases[m] = 99;
+      if (members[m].level_edge < 0 || members[m].hold_cleared_edge < 0) cases[m] = 98;
+    end
+    expect_status(2'b00, $sformatf("release %0.2f ns after the level record", placed));
+  endtask
+
+  // Sweep the release of a hold over the cycle in which the FIFOs reach the
+  // drain level. A model agrees with a step when it drops as many crossings
+  // as the design, and the models that agree at every step classify each
+  // step by the core cycle of the release against that of the level record.
+  // For each of them the sweep must meet the cycle before, the same cycle
+  // and the cycle after.
+  task automatic release_sweep();
+    int cases[40][72];
+    bit agree[72];
+    int agreeing = 0;
+    string names[3] = '{"one cycle before", "in the same cycle as", "one cycle after"};
+    restart_links(members[0].last_slot + 20);
+    wait_slots(16);
+    expect_lock('1, "before the release sweep");
+    clear_link_stats('1);
+    foreach (agree[m]) agree[m] = m < members.size();
+    foreach (cases[step]) begin
+      real placed;
+      int dropped;
+      int low = 1 << 30;
+      int high = -1;
+      release_step(-30.0 + step * 1.0, placed, dropped, cases[step]);
+      foreach (agree[m]) begin
+        if (m >= members.size()) continue;
+        if (cases[step][m] >= 98) begin
+          agree[m] = 0;
+          continue;
+        end
+        if (cases[step][m] < low) low = cases[step][m];
+        if (cases[step][m] > high) high = cases[step][m];
+      end
+      check(low <= high, $sformatf("release %0.2f ns after the level record: %0d crossings dropped, which no model gives", placed, dropped));
+      note($sformatf("release %0.2f ns after the level record: %0d crossings dropped, release minus level %0d to %0d core cycles in the models that agree",
+                     placed, dropped, low, high));
+    end
+
+    // every case for every model that agrees throughout
+    foreach (agree[m]) begin
+      int met[3] = '{0, 0, 0};
+      if (!agree[m]) continue;
+      agreeing++;
+      foreach (cases[step]) if (cases[step][m] >= -1 && cases[step][m] <= 1) met[cases[step][m] + 1]++;
+      foreach (met[c]) check(met[c] > 0, $sformatf("model %0d: the release sweep never meets the drain level %s the release", m, names[c]));
+      note($sformatf("model %0d agrees at every step, with %0d, %0d and %0d steps one cycle before, in and one cycle after the level", m, met[0], met[1], met[2]));
+    end
+    check(agreeing > 0, "no model agrees with the crossings dropped at every step of the release sweep");
+    expect_clean_counts('1, "after the release sweep");
+  endtask
+
+  // The scoreboard finds a streamed crossing by its tag. After a drain of 16k
+  // crossings the first crossing streamed has the tag of the first one dropped,
+  // and is taken for it wherever some model still issues that one. The dropped
+  // run must stay clear of a multiple of 16 by the spread of its start.
+  function automatic void expect_drain_apart(string when);
+    int start_low = 1 << 30;
+    int start_high = -1;
+    int end_low = 1 << 30;
+    int end_high = -1;
+    bit apart = 1;
+    foreach (members[m]) begin
+      int size = members[m].drained.size();
+      if (size == 0) continue;
+      if (members[m].drained[0] < start_low) start_low = members[m].drained[0];
+      if (members[m].drained[0] > start_high) start_high = members[m].drained[0];
+      if (members[m].drained[size - 1] < end_low) end_low = members[m].drained[size - 1];
+      if (members[m].drained[size - 1] > end_high) end_high = members[m].drained[size - 1];
+    end
+    check(start_high >= 0, $sformatf("%s: no model drops a crossing", when));
+    if (start_high < 0) return;
+    for (int length = end_low - start_high + 1; length <= end_high - start_low + 1; length++)
+      if (length % 16 < start_high - start_low) apart = 0;
+    check(apart, $sformatf("%s: the models drop crossings %0d..%0d to %0d..%0d, a run that can end 16k crossings after a crossing that a model issues",
+                           when, start_low, start_high, end_low, end_high));
+    note($sformatf("%s: the models drop crossings %0d..%0d to %0d..%0d", when, start_low, start_high, end_low, end_high));
+  endfunction
+
+  // Station 0 masked through a hold that turns into a drain, and unmasked in
+  // the drain, either after many register writes or early in the drain.
+  task automatic masked_station_hold(bit long_hold);
+    int release_edge;
+    string name = long_hold ? "station 0 unmasked after a long hold" : "station 0 unmasked early in a drain";
+    foreach (members[m]) members[m].drained.delete();
+    ahb_write(ADDR_MASK_LO, 32'h1FF);
+    wait_slots(8);
+    ahb_write(ADDR_CTRL, 1);
+    note($sformatf("%s: links 0 to 8 masked, hold set at slot %0d", name, current_slot()));
+
+    // rewrite the phi constants of stations 1 and 2 with the values they hold
+    if (long_hold) begin
+      for (int i = 9; i < 27; i++) begin
+        bit known;
+        ahb_write(ADDR_PHI_CONST + 8 * i, regs.read(ADDR_PHI_CONST + 8 * i, known));
+      end
+    end
+
+    // Extend the drain to about 153 or 57 crossings, 9 past a multiple of 16,
+    // so that expect_drain_apart holds at any phase of the writes.
+    wait_slots(long_hold ? 12 : 17);
+    expect_status(2'b10, {name, ", masked"});
+
+    // unmask in the drain, where the links lock again
+    ahb_write(ADDR_MASK_LO, 0);
+    wait_slots(6);
+    expect_lock('1, {name, ", in the drain"});
+    check(lock_model() == '1, $sformatf("%s: the models lock %09h in the drain", name, lock_model()));
+    expect_status(2'b10, {name, ", unmasked"});
+    ahb_write(ADDR_CTRL, 0);
+    release_edge = core_edge;
+    expect_status(2'b00, {name, ", released"});
+    expect_drain_apart(name);
+    wait_slots(20);
+    expect_complete(first_issued_after(release_edge, 0), name);
+  endtask
+
+  // LINK_STAT of the links in which against the models, which must agree and
+  // count no missing or dropped record and no unlock, and no discard unless allowed
+  task automatic expect_model_counts(bit [35:0] which, string when, bit discards = 0);
+    foreach (which[i]) begin
+      int low[4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
+      int high[4] = '{-1, -1, -1, -1};
+      if (!which[i]) continue;
+      foreach (members[m]) begin
+        int v[4] = '{members[m].missing[i], members[m].discarded[i], members[m].dropped[i], members[m].unlocks[i]};
+        foreach (v[k]) begin
+          if (v[k] < low[k]) low[k] = v[k];
+          if (v[k] > high[k]) high[k] = v[k];
+        end
+      end
+      check(model_counts_agree(i), $sformatf("%s: the models count link %0d missing %0d to %0d, discarded %0d to %0d, dropped %0d to %0d, unlocked %0d to %0d",
+                                           when, i, low[0], high[0], low[1], high[1], low[2], high[2], low[3], high[3]));
+      check(high[0] == 0 && high[2] == 0 && high[3] == 0 && (discards || high[1] == 0),
+            $sformatf("%s: the models count link %0d missing %0d, discarded %0d, dropped %0d, unlocked %0d", when, i, high[0], high[1], high[2], high[3]));
+      expect_link_stat(i, members[0].missing[i], members[0].discarded[i], members[0].dropped[i], rx.tag_errors[i], members[0].unlocks[i], when, 0);
+    end
+  endtask
+
+  // From slot from to the last one streamed, the models must agree on the links of
+  // every crossing that they issue, and the drain must drop one run of crossings. Each
+  // model drops one run as well, and they differ only in its first and last crossing,
+  // which follow the arrival of the two CTRL writes at the aligner. The ports leave
+  // that open for each write, so the run must start as one model's does and end as
+  // one model's does.
+  task automatic expect_model_crossings(int from, string when);
+    int first = -1;
+    int last = -1;
+    int gaps = 0;
+    int starts = 0;
+    int ends = 0;
+    int first_low = 1 << 30;
+    int first_high = -1;
+    int last_low = 1 << 30;
+    int last_high = -1;
+    for (int n = from; n <= last_slot; n++) begin
+      int issued = slot_generation[n] == generation ? slot_members[n] : 0;
+      check(issued == 0 || slot_all[n] == slot_any[n], $sformatf("%s: the models disagree on the links of crossing %0d, %09h to %09h", when, n, slot_all[n], slot_any[n]));
+      if (streamed[n]) continue;
+      if (first < 0 || n != last + 1) gaps++;
+      if (first < 0) first = n;
+      last = n;
+    end
+    check(gaps == 1, $sformatf("%s: %0d runs of crossings are not streamed from %0d to %0d:%s", when, gaps, from, last_slot, unstreamed(from, last_slot)));
+    foreach (members[m]) begin
+      int size = members[m].drained.size();
+      bit run = size > 0;
+      for (int k = 1; k < size; k++) if (members[m].drained[k] != members[m].drained[k - 1] + 1) run = 0;
+      check(run, $sformatf("%s: model %0d drops %0d crossings, not one run", when, m, size));
+      if (size == 0) continue;
+      if (members[m].drained[0] == first) starts++;
+      if (members[m].drained[size - 1] == last) ends++;
+      if (members[m].drained[0] < first_low) first_low = members[m].drained[0];
+      if (members[m].drained[0] > first_high) first_high = members[m].drained[0];
+      if (members[m].drained[size - 1] < last_low) last_low = members[m].drained[size - 1];
+      if (members[m].drained[size - 1] > last_high) last_high = members[m].drained[size - 1];
+    end
+    check(starts > 0 && ends > 0, $sformatf("%s: crossings %0d to %0d dropped, the models drop from %0d..%0d to %0d..%0d",
+                                            when, first, last, first_low, first_high, last_low, last_high));
+    note($sformatf("%s: crossings %0d to %0d dropped, as %0d models start and %0d end", when, first, last, starts, ends));
+  endtask
+
+  // A long hold with links 2 and 4 crossings early or late: every link stays
+  // locked through the drain, and every crossing after the release is complete.
+  task automatic skewed_hold(string name, bit late);
+    int release_edge;
+    int from = last_slot + 1;
+    foreach (members[m]) members[m].drained.delete();
+    ahb_write(ADDR_CTRL, 1);
+    wait_slots(24);
+    expect_status(2'b10, {name, ", in the drain"});
+    expect_lock('1, {name, ", in the drain"});
+    ahb_write(ADDR_CTRL, 0);
+    release_edge = core_edge;
+    wait_slots(20);
+    expect_complete(first_issued_after(release_edge, 0), name);
+    expect_lock('1, {name, ", after the release"});
+    expect_model_crossings(from, name);
+    expect_model_counts('1, name, late);
+  endtask
+
+  task automatic skewed_holds();
+    bit [35:0] two = 0;
+    bit [35:0] four = 0;
+    int first;
+    int two_list[9] = '{1, 6, 10, 15, 19, 24, 28, 33, 35};
+    int four_list[4] = '{3, 12, 21, 30};
+    foreach (two_list[k]) two[two_list[k]] = 1;
+    foreach (four_list[k]) four[four_list[k]] = 1;
+    one_crossing = 1;
+
+    // early links: hold the others back, which unlocks nobody
+    first = members[0].last_slot + 20;
+    restart_links(first);
+    wait_slots(12);
+    stall_links(~(two | four), 2, current_slot() + 2);
+    wait_slots(4);
+    stall_links(~four, 2, current_slot() + 2);
+    wait_slots(8);
+    note("nine links two crossings early and four links four crossings early");
+    clear_link_stats('1);
+    skewed_hold("links 2 and 4 crossings early through a drain", 0);
+
+    // late links, taken by the vote after a link reset, discard as they catch up
+    first = next_slot(0) + 8;
+    restart_links(first);
+    foreach (two[i]) if (two[i]) link_offset[i] = 8;
+    foreach (four[i]) if (four[i]) link_offset[i] = 16;
+    wait_slots(20);
+    expect_lock('1, "links 2 and 4 crossings late, before the hold");
+    note("nine links two crossings late and four links four crossings late");
+    skewed_hold("links 2 and 4 crossings late through a drain", 1);
+    one_crossing = 0;
+  endtask
+
   // value of any address with the links quiet since reset and the counters still 0
   function automatic bit [31:0] quiet_read(int addr);
     bit known;
@@ -2703,14 +3247,24 @@ module merger_tb;
     ahb_read(ADDR_LATENCY_MAX, r);
     check(r <= 16, "LATENCY_MAX after a clear");
 
-    // hold until the FIFOs overflow, then release
+    // hold until the hold turns into a drain, then release
     ahb_write(ADDR_CTRL, 1);
     ahb_expect(ADDR_CTRL, 1, "CTRL.hold");
+    expect_status(2'b10, "a long hold");
+    expect_lock('1, "in a drain");
     ahb_write(ADDR_CTRL, 0);
+    expect_status(2'b00, "after a drain");
     wait_slots(30);
-    for (int i = 0; i < LINKS; i++) check(count_missing(i, last_slot - 5, last_slot) == 0, $sformatf("link %0d aligned after an overflow", i));
-    traffic_stop();
+    for (int i = 0; i < LINKS; i++) check(count_missing(i, last_slot - 5, last_slot) == 0, $sformatf("link %0d aligned after a drain", i));
+
+    level_holds();
+    release_sweep();
+    stop_links();
     drain();
+    for (int i = 0; i < LINKS; i++) begin
+      ahb_read(ADDR_LINK_STAT + 4 * i, r);
+      check(r[23:16] == 0, $sformatf("link %0d dropped %0d records at a full FIFO through the holds", i, r[23:16]));
+    end
     check_crossings("after the register checks");
     check_status("after the register checks");
     ahb_write(ADDR_CROSSINGS, 0);
@@ -2761,7 +3315,7 @@ module merger_tb;
   // watchdog and run selection
   initial begin
     int limit_us;
-    limit_us = 200;
+    limit_us = 300;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("failprints=%d", max_fail_prints));
