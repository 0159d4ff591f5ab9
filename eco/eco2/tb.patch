diff -ruN a/tb/mle_ref_pkg.sv b/tb/mle_ref_pkg.sv
--- a/tb/mle_ref_pkg.sv
+++ b/tb/mle_ref_pkg.sv
@@ -318,6 +318,22 @@
     bit renumber_counting = 0;
     bit renumber_slots_known = 1;
 
+    // End of renumbering (ECO 2, release 2.1). STATUS bit 2 falls at the edge at which the quarter counters
+    // see the last entry of quarter q-1 leave, by its move or by its unlink, and no renumbering operation
+    // takes a header slot after that edge: one taken into the pipeline at that very edge was granted while
+    // bit 2 still read 1. While the bench times the end it holds res_ready high and reports each forced
+    // operation by the edge at which the port refused a header, one edge after the operation was taken;
+    // RENUMBER_SLOTS takes it one edge after the refusal, the third edge from the take. The model gives
+    // the edge of the fall: for the last move, the eighth edge counting the one that took the rewrite as
+    // the first, as the quarter counters move the entry a cycle after stage 6, and for an unlink by a header
+    // that truncates the last entry to zero bytes, the edge that takes the header's result, as its count
+    // falls a cycle after stage 6 too. An operation taken after the fall is an error and is not counted.
+    bit renumber_timing = 0;
+    longint renumber_end = -1;
+    string renumber_end_how = "";
+    longint forced_counted[$];
+    int forced_late = 0;
+
     // Renumbering groups: the quarter base each group moved to, and whether an unlink in the group made the
     // exact values unknown
     bit [1:0] applied_quarter = 0;
@@ -379,6 +395,9 @@
       foreach (counter[i])
         counter[i] = 0;
       renumber_slots_known = 1;
+      renumber_timing = 0;
+      renumber_end = -1;
+      forced_counted.delete();
       live.delete();
       departed.delete();
       by_key.delete();
@@ -541,6 +560,10 @@
         end
       if (moved > 0 && !renumber_counting)
         renumber_slots_known = 0;
+      if (moved > 0) begin
+        renumber_end = -1;
+        renumber_end_how = "";
+      end
     endfunction
 
     function bit renumbering();
@@ -560,13 +583,93 @@
       counter[REG_RENUMBER_SLOTS - REG_HEADERS] += slots;
     endfunction
 
-    // Once the bench stops counting, an engine that may still be at work leaves the counter unknown
+    // Once the bench stops counting, an engine that may still be at work leaves the counter unknown. From
+    // release 2.1 the engine takes no slot once STATUS bit 2 has fallen, so the count stays known once the
+    // quarter before the counter's is empty.
     function void renumber_count_end();
       renumber_counting = 0;
       if (renumbering())
         renumber_slots_known = 0;
     endfunction
 
+    // The bench times the end of renumbering: res_ready stays high and every header slot lost at the port
+    // is a forced operation
+    function void renumber_timing_begin();
+      renumber_timing = 1;
+      forced_counted.delete();
+    endfunction
+
+    function void renumber_timing_end();
+      renumber_timing = 0;
+    endfunction
+
+    // A forced operation: the port refused a header at the given edge
+    function void renumber_forced(longint refused);
+      longint taken;
+      taken = refused - 1;
+      if (renumber_end >= 0 && taken > renumber_end) begin
+        renumber_late(taken);
+        return;
+      end
+      forced_counted.push_back(taken);
+      counter[REG_RENUMBER_SLOTS - REG_HEADERS] += 1;
+    endfunction
+
+    function void renumber_late(longint taken);
+      forced_late++;
+      fail($sformatf("renumbering operation took a header slot at edge %0d, %0d after STATUS bit 2 fell at edge %0d (%s)",
+                     taken, taken - renumber_end, renumber_end, renumber_end_how));
+    endfunction
+
+    // The forced operation refused at the given edge is the rewrite of the last entry of quarter q-1
+    function void renumber_last_move(longint refused);
+      renumber_end_at(refused - 1 + 7, "last move");
+    endfunction
+
+    // STATUS bit 2 falls at the given edge: headers taken from then on see every new number, and an
+    // operation already counted after it is an error
+    function void renumber_end_at(longint fall, string how);
+      int i;
+      renumber_end = fall;
+      renumber_end_how = how;
+      foreach (live[k])
+        if (live[k].renumber_pending && !live[k].done) begin
+          live[k].renumber_pending = 0;
+          live[k].confirmed_cycle = fall;
+        end
+      i = 0;
+      while (i < forced_counted.size()) begin
+        if (forced_counted[i] > fall) begin
+          renumber_late(forced_counted[i]);
+          counter[REG_RENUMBER_SLOTS - REG_HEADERS] -= 1;
+          forced_counted.delete(i);
+        end else begin
+          i++;
+        end
+      end
+    endfunction
+
+    // RENUMBER_SLOTS as it stands after the given edge, from the operations counted so far
+    function bit [31:0] renumber_slots_after(longint after);
+      bit [31:0] value;
+      value = counter[REG_RENUMBER_SLOTS - REG_HEADERS];
+      foreach (forced_counted[i])
+        if (forced_counted[i] + 2 > after)
+          value--;
+      return value;
+    endfunction
+
+    // An entry still to be moved that unlinks in a header's result is the last of quarter q-1 when no
+    // other entry of its group is left to move
+    function bit renumber_last_entry(ref_entry entry);
+      if (!entry.renumber_pending)
+        return 0;
+      foreach (live[i])
+        if (live[i] != entry && live[i].renumber_pending && live[i].renumber_group == entry.renumber_group)
+          return 0;
+      return 1;
+    endfunction
+
     // STATUS bit 2 has been read as 0: headers taken from now on see every new number
     function void renumber_confirmed();
       foreach (live[i])
@@ -1012,6 +1115,7 @@
       bit [31:0] length;
       bit [31:0] granted;
       bit [1:0] result_status;
+      bit last;
       seen = result.data;
       expected = '0;
       expected[191:128] = op.header[159:96];
@@ -1090,7 +1194,11 @@
       end else begin
         drop_message(result);
       end
+      last = renumber_timing && granted == 0 && winner.exhausted && winner.outstanding == 0 && !winner.done
+          && renumber_last_entry(winner);
       check_done(winner);
+      if (last)
+        renumber_end_at(result.cycle, "unlink of the last entry");
     endfunction
 
     // A result that should not carry a message frees what result_taken set up
diff -ruN a/tb/mle_tb.sv b/tb/mle_tb.sv
--- a/tb/mle_tb.sv
+++ b/tb/mle_tb.sv
@@ -202,6 +202,7 @@
   bench_rng dma_rng;
   bench_rng ready_rng;
   string test_name;
+  string then_name;
   int seed = 1;
 
   longint cycle = 0;
@@ -761,8 +762,24 @@
       "registers":    tests.test_registers();
       "backpressure": tests.test_backpressure();
       "exhaustion":   tests.test_exhaustion();
+      "renumber_end": tests.test_renumber_end();
       default:        fail($sformatf("no test named %s", test_name));
     endcase
+
+    // A run may chain a second test after a core reset (+then=renumber_end),
+    // to keep the sign-off's bench within twelve runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then test %s after a core reset", then_name);
+      tests.core_reset_begin();
+      tests.ticks(6);
+      tests.core_reset_end();
+      tests.ticks(5);
+      tests.ring_ticks(8);
+      case (then_name)
+        "renumber_end": tests.test_renumber_end();
+        default:        fail($sformatf("no test named %s to chain", then_name));
+      endcase
+    end
     tests.finish_bench();
   end
 
diff -ruN a/tb/mle_tb_tests.svh b/tb/mle_tb_tests.svh
--- a/tb/mle_tb_tests.svh
+++ b/tb/mle_tb_tests.svh
@@ -4406,4 +4406,281 @@
       drain("exhaustion end");
       check_registers();
     endtask
+
+    // End of renumbering (finding E9, ECO 2)
+    // The load of the review's probe of E9: a header offered every cycle, all of them misses, no post, and
+    // res_ready high. Every header slot lost at the port then goes to a renumbering operation that the
+    // 1,024-cycle rule put ahead of a header. The bench hands each to the model at its edge, cycle by cycle,
+    // and the model judges it against the edge at which STATUS bit 2 falls and predicts RENUMBER_SLOTS from
+    // the ones it allows. From release 2.1 no operation takes a slot after that edge. In release 2.0 a pass
+    // of 256 scans runs on after the last move, and the rest of a pass runs on after the last entry of the
+    // quarter unlinks, and each of their scans takes a slot every 1,024 cycles; the load therefore stays up
+    // END_LOAD cycles after the fall.
+    localparam int END_LOAD = 3000;
+
+    // One-cycle gaps that the stream opens after the crossing of the last move: the scans of two passes and
+    // the first rewrite, so that the second rewrite has to wait for the 1,024-cycle rule. About three gaps
+    // are left after the last scan, and A's rewrite is requested some 13 cycles after that scan. Should the
+    // gaps fall short, a scan is forced first, and STATUS tells it from the move.
+    localparam int END_MOVE_GAPS = 523;
+
+    // Set of the entry that unlinks mid-pass, which no scan of the pass reaches before the unlink
+    localparam bit [7:0] END_SET = 8'd200;
+
+    // An operation that has waited this many cycles goes ahead of a header in the next cycle, and a header
+    // taken at edge 0 has its result taken at edge 8 with res_ready high
+    localparam int END_URGENT_WAIT = 1023;
+    localparam int END_RESULT_EDGES = 8;
+
+    int end_gaps = 0;
+    bit end_watch = 0;
+
+    // The stream, with a free cycle before each header while end_gaps lasts
+    task end_feed();
+      while (streaming) begin
+        while (!stream_held && header_items.size() < 4) begin
+          send_header(header_for(stream_key, 16), end_gaps > 0 ? 1 : 0);
+          if (end_gaps > 0)
+            end_gaps--;
+        end
+        ticks(1);
+      end
+    endtask
+
+    // Each header slot lost at the port, handed to the model in the cycle after the edge that refused it
+    task end_monitor();
+      int seen;
+      seen = slot_losses.size();
+      forever begin
+        while (seen < slot_losses.size()) begin
+          model.renumber_forced(slot_losses[seen]);
+          seen++;
+        end
+        if (!end_watch)
+          break;
+        ticks(1);
+      end
+    endtask
+
+    task end_watch_on();
+      slot_losses.delete();
+      slot_watch = 1;
+      count_posts = posts_seen;
+      model.renumber_timing_begin();
+      end_watch = 1;
+      fork
+        end_monitor();
+      join_none
+    endtask
+
+    task end_watch_off(string where);
+      streaming = 0;
+      wait_results();
+      end_watch = 0;
+      ticks(2);
+      slot_watch = 0;
+      model.renumber_timing_end();
+      if (posts_seen != count_posts)
+        fail($sformatf("%s: %0d posts taken while the bench counted forced operations", where,
+                       posts_seen - count_posts));
+    endtask
+
+    // A read of RENUMBER_SLOTS against the model's count as it stood between the request and the answer
+    task end_read_slots(string where);
+      longint sent;
+      bit [31:0] value;
+      bit [31:0] low;
+      bit [31:0] high;
+      sent = cycle;
+      reg_peek(REG_RENUMBER_SLOTS, value);
+      ticks(1);
+      low = model.renumber_slots_after(sent);
+      high = model.renumber_slots_after(cycle);
+      if (value < low || value > high)
+        fail($sformatf("%s: RENUMBER_SLOTS reads %0d between edges %0d and %0d, expected %0d from the forced operations up to the fall of STATUS bit 2 at edge %0d",
+                       where, value, sent, cycle, high, model.renumber_end));
+      $display("%s: RENUMBER_SLOTS reads %0d between edges %0d and %0d, predicted %0d", where, value, sent, cycle,
+               high);
+    endtask
+
+    // From the fall of STATUS bit 2 the gapless load stays up END_LOAD cycles
+    task end_load(string where);
+      longint fall;
+      int counted;
+      fall = model.renumber_end;
+      reg_check(REG_STATUS);
+      end_read_slots($sformatf("%s, after the fall", where));
+      while (cycle < fall + END_LOAD)
+        ticks(1);
+      end_read_slots($sformatf("%s, %0d cycles after the fall", where, END_LOAD));
+      counted = 0;
+      foreach (slot_losses[i])
+        if (slot_losses[i] - 1 > fall)
+          counted++;
+      $display("%s: STATUS bit 2 fell at edge %0d, %0d forced operations counted before it, %0d after it up to edge %0d",
+               where, fall, slot_losses.size() - counted, counted, cycle);
+    endtask
+
+    // The last move: A and then C, which takes the last value of quarter 0 and carries the counter into
+    // quarter 1, under a stream with one-cycle gaps. The gaps give the engine the scans of both passes and
+    // C's rewrite, and then the stream closes, so A's rewrite goes by the 1,024-cycle rule. STATUS bit 2
+    // reads 1 after the gaps and 0 after that forced operation, which is therefore the last move.
+    task end_last_move();
+      bit [63:0] older;
+      bit [63:0] carrier;
+      bit [31:0] value;
+      longint loss;
+      longint after;
+      int scans;
+      int first;
+      reg_write(REG_RENUMBER_SLOTS, stimulus_rng.next());
+      reg_check(REG_RENUMBER_SLOTS);
+      reg_write(REG_SEQUENCE, 32'h3FFF_FFFE);
+      older = fresh_key();
+      carrier = fresh_key();
+      send_post(post_for(older, 0));
+      wait_inputs_idle();
+      ticks(8);
+      stream_key = fresh_key();
+      end_gaps = 1 << 30;
+      streaming = 1;
+      fork
+        end_feed();
+      join_none
+      ticks(20);
+      count_posts = posts_seen;
+      send_post(post_for(carrier, 0));
+      while (posts_seen == count_posts)
+        ticks(1);
+      end_gaps = END_MOVE_GAPS;
+      ticks(4);
+      end_watch_on();
+      while (end_gaps > 0)
+        ticks(1);
+      ticks(20);
+      after = cycle;
+      reg_peek(REG_STATUS, value);
+      if (!value[2]) begin
+        fail("last move: STATUS bit 2 is 0 before the stream closed, so the move took a free slot");
+        end_watch_off("last move");
+        return;
+      end
+
+      // Forced operations until STATUS bit 2 reads 0
+      scans = 0;
+      forever begin
+        next_loss(after, loss, "last move");
+        if (loss < 0) begin
+          end_watch_off("last move");
+          return;
+        end
+        while (cycle < loss + 16)
+          ticks(1);
+        reg_peek(REG_STATUS, value);
+        if (!value[2])
+          break;
+        scans++;
+        if (scans > 4) begin
+          fail($sformatf("last move: STATUS bit 2 still 1 after %0d forced operations", scans));
+          end_watch_off("last move");
+          return;
+        end
+        after = loss;
+      end
+      model.renumber_last_move(loss);
+      $display("last move: rewrite taken at edge %0d by the 1,024-cycle rule after %0d forced scans, STATUS bit 2 falls at edge %0d",
+               loss - 1, scans, model.renumber_end);
+      end_load("last move");
+      end_watch_off("last move");
+
+      // Both moved, in posting order
+      first = result_log.size();
+      send_header(header_for(older, 10));
+      send_header(header_for(carrier, 10));
+      drain("last move, entries used up");
+      if (result_log[first][127:96] != 32'h4000_0000 || result_log[first + 1][127:96] != 32'h4000_0001)
+        fail($sformatf("last move: A and C carry %08h and %08h, expected 40000000 and 40000001",
+                       result_log[first][127:96], result_log[first + 1][127:96]));
+      reg_check(REG_IN_USE);
+    endtask
+
+    // The last entry unlinks mid-pass: Z, in set END_SET of quarter 1, is the only entry there when a
+    // SEQUENCE write under the gapless stream moves the counter into quarter 2. The pass then gets its
+    // scans by the 1,024-cycle rule only. A header truncates Z to 0 bytes so that its unlink lands at the
+    // edge at which the wait of the next scan reaches 1,023, long before the pass reaches Z's set.
+    task end_unlink();
+      bit [63:0] last;
+      bit [255:0] headers[$];
+      bit [31:0] value;
+      longint loss;
+      longint due;
+      longint taken;
+      int index;
+      reg_write(REG_RENUMBER_SLOTS, stimulus_rng.next());
+      reg_check(REG_RENUMBER_SLOTS);
+      last = key_in_set(END_SET);
+      send_post(post_for(last, 0));
+      wait_inputs_idle();
+      ticks(8);
+      stream_key = fresh_key();
+      end_gaps = 0;
+      streaming = 1;
+      fork
+        end_feed();
+      join_none
+      ticks(20);
+      end_watch_on();
+      reg_write(REG_SEQUENCE, 32'h8000_1000);
+      reg_peek(REG_STATUS, value);
+      if (!value[2])
+        fail("unlink of the last entry: STATUS bit 2 is 0 with Z live in quarter 1");
+
+      // The first forced scan clears the wait of the next, which reaches 1,023 at the 1,023rd edge after
+      // the one that took the scan
+      next_loss(cycle, loss, "unlink of the last entry");
+      if (loss < 0) begin
+        end_watch_off("unlink of the last entry");
+        return;
+      end
+      due = loss - 1 + END_URGENT_WAIT - END_RESULT_EDGES;
+      headers.push_back(header_for(last, 10));
+      stream_headers_at(due, headers, index);
+      wait_taken(index, taken);
+      if (taken != due)
+        fail($sformatf("unlink of the last entry: Z's header taken at edge %0d, expected %0d", taken, due));
+      while (model.renumber_end < 0 && cycle < taken + 40)
+        ticks(1);
+      if (model.renumber_end != loss - 1 + END_URGENT_WAIT)
+        fail($sformatf("unlink of the last entry: STATUS bit 2 falls at edge %0d, expected %0d, where the wait of the scan after the one taken at edge %0d reaches 1,023",
+                       model.renumber_end, loss - 1 + END_URGENT_WAIT, loss - 1));
+      $display("unlink of the last entry: scan forced at edge %0d, Z's header taken at edge %0d, STATUS bit 2 falls at edge %0d",
+               loss - 1, taken, model.renumber_end);
+      if (model.renumber_end >= 0)
+        end_load("unlink of the last entry");
+      end_watch_off("unlink of the last entry");
+      drain("unlink of the last entry");
+      reg_check(REG_IN_USE);
+      reg_check(REG_STATUS);
+    endtask
+
+    // +part=move stops after the last move; the unlink part starts from
+    // the state that the last move leaves
+    task test_renumber_end();
+      string part;
+      if ($value$plusargs("part=%s", part) == 0)
+        part = "both";
+      if (part != "both" && part != "move")
+        fail($sformatf("unknown part %s", part));
+      watchdog_ns = 60000.0;
+      quiet_settings();
+      model.renumber_count_begin();
+      end_last_move();
+      if (part != "move")
+        end_unlink();
+      model.renumber_count_end();
+      reg_check(REG_RENUMBER_SLOTS);
+      if (model.forced_late > 0)
+        fail($sformatf("%0d renumbering operations took a header slot after STATUS bit 2 fell", model.forced_late));
+      check_registers();
+    endtask
   endclass
