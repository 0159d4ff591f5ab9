diff --git a/tb/mle_ref_pkg.sv b/tb/mle_ref_pkg.sv
index 50ecf4f..bcdc607 100644
--- a/tb/mle_ref_pkg.sv
+++ b/tb/mle_ref_pkg.sv
@@ -33,6 +33,7 @@ package mle_ref_pkg;
   localparam bit [7:0] REG_COMPLETIONS      = 8'h19;
   localparam bit [7:0] REG_CPL_DROPPED      = 8'h1A;
   localparam bit [7:0] REG_CPL_ERRORS       = 8'h1B;
+  localparam bit [7:0] REG_RENUMBER_SLOTS   = 8'h1C;
 
   // Ring answer status
   localparam bit [5:0] RING_DONE     = 6'd0;
@@ -128,7 +129,7 @@ package mle_ref_pkg;
   endfunction
 
   function automatic bit is_counter(bit [7:0] address);
-    return address >= REG_HEADERS && address <= REG_CPL_ERRORS;
+    return address >= REG_HEADERS && address <= REG_RENUMBER_SLOTS;
   endfunction
 
   function automatic bit is_register(bit [7:0] address);
@@ -156,6 +157,7 @@ package mle_ref_pkg;
       REG_COMPLETIONS:      return "COMPLETIONS";
       REG_CPL_DROPPED:      return "CPL_DROPPED";
       REG_CPL_ERRORS:       return "CPL_ERRORS";
+      REG_RENUMBER_SLOTS:   return "RENUMBER_SLOTS";
       default:              return $sformatf("0x%02h", address);
     endcase
   endfunction
@@ -307,7 +309,14 @@ package mle_ref_pkg;
     bit [63:0] seed;
     bit [31:0] sequence_counter;
     bit [1:0] status;
-    bit [31:0] counter[12];
+    bit [31:0] counter[13];
+
+    // RENUMBER_SLOTS counts the renumbering operations that stage 0 lets go ahead of a waiting header or post.
+    // Their cycles depend on timing that the model does not keep, so it adds what the bench counts at the
+    // ports, and it knows the counter only while every renumbering since the last clear or core reset was
+    // counted that way.
+    bit renumber_counting = 0;
+    bit renumber_slots_known = 1;
 
     // Renumbering groups: the quarter base each group moved to, and whether an unlink in the group made the
     // exact values unknown
@@ -369,6 +378,7 @@ package mle_ref_pkg;
       status = 0;
       foreach (counter[i])
         counter[i] = 0;
+      renumber_slots_known = 1;
       live.delete();
       departed.delete();
       by_key.delete();
@@ -529,6 +539,8 @@ package mle_ref_pkg;
           live[i].seen_renumbered = 0;
           moved++;
         end
+      if (moved > 0 && !renumber_counting)
+        renumber_slots_known = 0;
     endfunction
 
     function bit renumbering();
@@ -538,6 +550,23 @@ package mle_ref_pkg;
       return 0;
     endfunction
 
+    // The bench counts the operations that the 1,024-cycle rule puts ahead of a header or post, from the
+    // header slots it sees lost at the ports
+    function void renumber_count_begin();
+      renumber_counting = 1;
+    endfunction
+
+    function void renumber_slots_taken(int slots);
+      counter[REG_RENUMBER_SLOTS - REG_HEADERS] += slots;
+    endfunction
+
+    // Once the bench stops counting, an engine that may still be at work leaves the counter unknown
+    function void renumber_count_end();
+      renumber_counting = 0;
+      if (renumbering())
+        renumber_slots_known = 0;
+    endfunction
+
     // STATUS bit 2 has been read as 0: headers taken from now on see every new number
     function void renumber_confirmed();
       foreach (live[i])
@@ -879,6 +908,8 @@ package mle_ref_pkg;
         default: begin
           if (is_counter(address))
             counter[address - REG_HEADERS] = 0;
+          if (address == REG_RENUMBER_SLOTS)
+            renumber_slots_known = renumber_counting || !renumbering();
         end
       endcase
     endfunction
@@ -921,6 +952,11 @@ package mle_ref_pkg;
         REG_SEED_HI:  return seed[63:32];
         REG_SEQUENCE: return sequence_counter;
         REG_IN_USE:   return live.size();
+        REG_RENUMBER_SLOTS: begin
+          if (!renumber_slots_known)
+            mask = 0;
+          return counter[REG_RENUMBER_SLOTS - REG_HEADERS];
+        end
         default: begin
           if (is_counter(address))
             return counter[address - REG_HEADERS];
diff --git a/tb/mle_tb.sv b/tb/mle_tb.sv
index e2f9a8f..72a4732 100644
--- a/tb/mle_tb.sv
+++ b/tb/mle_tb.sv
@@ -65,6 +65,9 @@ module mle_tb;
   );
 
   // Core clock from +period_ns, ring clock at 10 ns with an offset
+  localparam real CORE_START_NS = 0.25;
+  localparam real RING_START_NS = 3.3;
+  localparam real RING_PERIOD_NS = 10.0;
   real period_ns = 1.067;
   real high_ns = 0.533;
   real low_ns = 0.534;
@@ -74,7 +77,7 @@ module mle_tb;
       period_ns = 1.067;
     high_ns = $floor(period_ns * 500.0) / 1000.0;
     low_ns = $floor((period_ns - high_ns) * 1000.0 + 0.5) / 1000.0;
-    #0.25;
+    #(CORE_START_NS);
     forever begin
       clk = 1;
       #(high_ns);
@@ -84,12 +87,12 @@ module mle_tb;
   end
 
   initial begin
-    #3.3;
+    #(RING_START_NS);
     forever begin
       ring_clk = 1;
-      #5.0;
+      #(RING_PERIOD_NS / 2);
       ring_clk = 0;
-      #5.0;
+      #(RING_PERIOD_NS / 2);
     end
   end
 
@@ -114,6 +117,10 @@ module mle_tb;
   longint last_post_cycle = -100;
   ref_entry last_post_entry;
 
+  // Edges at which a header was offered and not taken, while the watch is on
+  bit slot_watch = 0;
+  longint slot_losses[$];
+
   // Reset tracking, for judging outputs only once reset has acted
   bit core_reset_acted = 0;
   bit ring_reset_acted = 0;
@@ -142,6 +149,9 @@ module mle_tb;
   post_item_t post_items[$];
   int gap_percent = 0;
 
+  // Edges at which no header is offered, whatever is queued
+  longint header_gaps[$];
+
   // Ready policies
   localparam int READY_ON = 0;
   localparam int READY_RANDOM = 1;
@@ -259,6 +269,8 @@ module mle_tb;
   task automatic observe();
     if (verbose)
       trace();
+    if (slot_watch && hdr_valid && hdr_ready === 1'b0)
+      slot_losses.push_back(cycle);
     if (hdr_valid && hdr_ready) begin
       if (virus_on && model.headers_taken == virus_first_header)
         virus_t0 = cycle;
@@ -318,7 +330,12 @@ module mle_tb;
 
     // Headers
     if (!hdr_valid || hdr_ready === 1'b1) begin
-      if (header_items.size() > 0 && header_items[0].gap > 0) begin
+      while (header_gaps.size() > 0 && header_gaps[0] <= cycle)
+        void'(header_gaps.pop_front());
+      if (header_gaps.size() > 0 && header_gaps[0] == cycle + 1) begin
+        void'(header_gaps.pop_front());
+        hdr_valid <= 0;
+      end else if (header_items.size() > 0 && header_items[0].gap > 0) begin
         header_items[0].gap--;
         hdr_valid <= 0;
       end else if (header_items.size() > 0) begin
diff --git a/tb/mle_tb_tests.svh b/tb/mle_tb_tests.svh
index 8357b16..e721aeb 100644
--- a/tb/mle_tb_tests.svh
+++ b/tb/mle_tb_tests.svh
@@ -223,7 +223,7 @@
     task check_registers();
       for (int address = 0; address <= REG_IN_USE; address++)
         reg_check(address);
-      for (int address = REG_HEADERS; address <= REG_CPL_ERRORS; address++)
+      for (int address = REG_HEADERS; address <= REG_RENUMBER_SLOTS; address++)
         if (address != REG_RESELECTS && address != REG_RETIRE_CONFLICTS)
           reg_check(address);
     endtask
@@ -234,7 +234,7 @@
     endtask
 
     task clear_counters();
-      for (int address = REG_HEADERS; address <= REG_CPL_ERRORS; address++)
+      for (int address = REG_HEADERS; address <= REG_RENUMBER_SLOTS; address++)
         reg_write(address, stimulus_rng.next());
     endtask
 
@@ -2518,7 +2518,7 @@
       forever begin
         @(posedge clk);
         #(period_ns * 0.3);
-        phase = $realtime - 3.3 - 10.0 * $floor(($realtime - 3.3) / 10.0);
+        phase = $realtime - RING_START_NS - RING_PERIOD_NS * $floor(($realtime - RING_START_NS) / RING_PERIOD_NS);
         if (phase > 0.2 && phase < 9.4)
           break;
       end
@@ -2996,7 +2996,7 @@
       core_period = high_ns + low_ns;
       forever begin
         @(posedge ring_clk);
-        phase = ($realtime - 0.25) - $floor(($realtime - 0.25) / core_period) * core_period;
+        phase = ($realtime - CORE_START_NS) - $floor(($realtime - CORE_START_NS) / core_period) * core_period;
         if (phase >= 0.3 && phase < 0.75)
           break;
       end
@@ -3098,7 +3098,578 @@
         fail("the posts around the update did not meet both outcomes");
     endtask
 
-    // Register map, ring protocol and refused seed and sequence writes
+    // Renumbering slots
+    // A gapless stream of misses runs from its own process while the test works the ring. Every header slot
+    // lost at the port meanwhile goes to a post, a reselection or an operation that the 1,024-cycle rule put
+    // ahead of a waiting header or post, so the bench counts the last kind by taking off the first two.
+    bit streaming = 0;
+    bit stream_held = 0;
+    bit [63:0] stream_key;
+    longint count_posts;
+    bit [31:0] count_reselects;
+    int forced_given;
+
+    // Edges from the first header after a pause to the next forced operation
+    int forced_lead;
+
+    task stream_feed();
+      while (streaming) begin
+        while (!stream_held && header_items.size() < 4)
+          send_header(header_for(stream_key, 16));
+        ticks(1);
+      end
+    endtask
+
+    // A header queued behind the stream, and its place in header_cycles
+    task stream_header(input bit [255:0] data, input int gap, output int index);
+      index = int'(model.headers_taken) + (hdr_valid ? 1 : 0) + header_items.size();
+      send_header(data, gap);
+    endtask
+
+    task wait_taken(input int index, output longint edge_taken);
+      while (header_cycles.size() <= index)
+        ticks(1);
+      edge_taken = header_cycles[index];
+    endtask
+
+    // Headers queued so that the first is taken at the given edge. The queue is topped up to four first, so
+    // with hdr_valid high the first is taken six edges after this one.
+    task stream_headers_at(input longint first_edge, input bit [255:0] headers[$], output int index);
+      while (cycle + 6 < first_edge)
+        ticks(1);
+      while (header_items.size() < 4)
+        send_header(header_for(stream_key, 16));
+      index = int'(model.headers_taken) + (hdr_valid ? 1 : 0) + header_items.size();
+      foreach (headers[i])
+        send_header(headers[i]);
+    endtask
+
+    // A register write with no header near it, because the model applies a change of the enable in arrival
+    // order. The engine has the free slots meanwhile.
+    task stream_write(bit [7:0] address, bit [31:0] data);
+      stream_held = 1;
+      while (header_items.size() > 0 || hdr_valid)
+        ticks(1);
+      ticks(4);
+      reg_write(address, data);
+      ticks(4);
+      stream_held = 0;
+    endtask
+
+    // First header slot lost after the given edge
+    task next_loss(input longint after, output longint edge_lost, input string where);
+      edge_lost = -1;
+      for (int waited = 0; waited < 2400; waited++) begin
+        foreach (slot_losses[i])
+          if (slot_losses[i] > after) begin
+            edge_lost = slot_losses[i];
+            return;
+          end
+        ticks(1);
+      end
+      fail($sformatf("%s: no header slot lost in 2,400 cycles after edge %0d", where, after));
+    endtask
+
+    task count_forced(output int forced, output int reselected);
+      bit [31:0] reselects;
+      reg_peek(REG_RESELECTS, reselects);
+      reselected = int'(reselects - count_reselects);
+      forced = slot_losses.size() - int'(posts_seen - count_posts) - reselected;
+      model.renumber_slots_taken(forced - forced_given);
+      forced_given = forced;
+    endtask
+
+    // Read between two forced operations, so that no increment lands while the reads cross
+    task check_slots(string where);
+      int losses;
+      int forced;
+      int reselected;
+      bit [31:0] value;
+      bit [31:0] expected;
+      bit [31:0] mask;
+      losses = slot_losses.size();
+      count_forced(forced, reselected);
+      reg_peek(REG_RENUMBER_SLOTS, value);
+      expected = model.read_value(REG_RENUMBER_SLOTS, mask);
+      if (slot_losses.size() != losses)
+        fail($sformatf("%s: a header slot was lost while RENUMBER_SLOTS was read", where));
+      else if (value != expected)
+        fail($sformatf("%s: RENUMBER_SLOTS reads %0d, expected %0d from the forced operations that the bench counted",
+                       where, value, expected));
+      $display("%s: RENUMBER_SLOTS %0d by edge %0d, %0d slots lost in all, %0d to posts, %0d to reselections, %0d forced",
+               where, value, cycle, losses, posts_seen - count_posts, reselected, forced);
+    endtask
+
+    // An exact read, then a clear whose crossing the next forced operation falls in. The ports do not show the
+    // edge at which a ring write lands, so the read after the clear may hold that operation or not. Only a
+    // forced operation seen before the request left, or after the answer came, decides it.
+    task clear_near(input string where, input longint due, input int lead, input longint after,
+                    output longint edge_lost);
+      longint sent;
+      longint answered;
+      int forced;
+      int reselected;
+      bit [31:0] value;
+      check_slots(where);
+      while (cycle < due - lead)
+        ticks(1);
+      sent = cycle;
+      reg_write(REG_RENUMBER_SLOTS, stimulus_rng.next());
+      answered = cycle;
+      next_loss(after, edge_lost, "clear near a forced operation");
+      reg_peek(REG_RENUMBER_SLOTS, value);
+      count_forced(forced, reselected);
+      if (value > 1 || (edge_lost + 4 < sent && value != 0) || (edge_lost > answered && value != 1))
+        fail($sformatf("clear sent at edge %0d and answered at %0d, forced operation at %0d: RENUMBER_SLOTS reads %0d",
+                       sent, answered, edge_lost, value));
+      else
+        model.counter[REG_RENUMBER_SLOTS - REG_HEADERS] = value;
+      $display("clear sent %0d edges before a forced operation and answered %0d after it: RENUMBER_SLOTS then %0d",
+               edge_lost - sent, answered - edge_lost, value);
+    endtask
+
+    // Timed ring accesses
+    function longint core_period_ps();
+      return longint'(high_ns * 1000.0) + longint'(low_ns * 1000.0);
+    endfunction
+
+    function longint ring_edge_ps(longint ring_edge);
+      return longint'(RING_START_NS * 1000.0) + (ring_edge - 1) * longint'(RING_PERIOD_NS * 1000.0);
+    endfunction
+
+    // Core edges up to a ring edge, and the time from the last of them to the ring edge
+    function longint core_edges_at(longint ring_edge);
+      return (ring_edge_ps(ring_edge) - longint'(CORE_START_NS * 1000.0)) / core_period_ps() + 1;
+    endfunction
+
+    function longint core_phase_ps(longint ring_edge);
+      return (ring_edge_ps(ring_edge) - longint'(CORE_START_NS * 1000.0)) % core_period_ps();
+    endfunction
+
+    // A request that the ring master drives at the given ring edge
+    task ring_send_at(longint ring_edge, bit [47:0] word);
+      while (ring_cycle < ring_edge - 1)
+        @(negedge ring_clk);
+      if (ring_cycle != ring_edge - 1 || ring_words.size() != 0)
+        fail($sformatf("ring edge %0d passed before its request could be queued", ring_edge));
+      ring_send(word);
+    endtask
+
+    task ring_answer(input string what, input bit write, output bit [31:0] value);
+      bit [47:0] answer;
+      bit found;
+      ring_wait_answer(answer, found, 64);
+      if (!found || answer[45:40] != RING_DONE || answer[46] != write || (write && answer[31:0] != 0))
+        fail($sformatf("%s answered %h", what, answer));
+      value = answer[31:0];
+    endtask
+
+    function int headers_from(longint edge_from);
+      int count;
+      count = 0;
+      for (int i = header_cycles.size() - 1; i >= 0 && header_cycles[i] >= edge_from; i--)
+        count++;
+      return count;
+    endfunction
+
+    // Edge at which a counter access splits the headers before header_cycles[index] from that one on. A slot
+    // left empty right before it would leave the edge open by one, which gives -1.
+    function longint split_edge(int index);
+      if (index < 1 || index >= header_cycles.size() || header_cycles[index - 1] != header_cycles[index] - 1)
+        return -1;
+      return header_cycles[index] + 2;
+    endfunction
+
+    // A clear of HEADERS, a read at the next step and a read in a pause of the stream. Whatever the edge of
+    // the last read, it holds every header kept by the clear, which gives the clear's edge, and the read in
+    // the stream gives its own from there. The pause leaves 16 edges either way around the 32 that the
+    // crossing takes now.
+    task clear_and_read(input longint clear_at, input longint read_at, input longint quiet_at,
+                        output longint clear_lead, output longint read_lead);
+      bit [31:0] cleared;
+      bit [31:0] read_value;
+      bit [31:0] quiet_value;
+      longint pause_first;
+      longint pause_last;
+      longint clear_edge;
+      longint read_edge;
+      longint due;
+      int kept_first;
+      string fates[3];
+      clear_lead = -1;
+      read_lead = -1;
+      pause_first = core_edges_at(quiet_at) + 16;
+      pause_last = core_edges_at(quiet_at) + 48;
+      for (longint gap = pause_first; gap <= pause_last; gap++)
+        header_gaps.push_back(gap);
+      ring_send_at(clear_at, make_ring_request(1, REG_HEADERS, 32'(clear_at)));
+      ring_answer("clear of HEADERS", 1, cleared);
+      ring_send_at(read_at, make_ring_request(0, REG_HEADERS, 0));
+      ring_answer("read of HEADERS", 0, read_value);
+      ring_send_at(quiet_at, make_ring_request(0, REG_HEADERS, 0));
+      ring_answer("read of HEADERS in a pause", 0, quiet_value);
+      model.counter[0] = quiet_value + headers_from(pause_last);
+
+      // Edges from the headers kept
+      kept_first = header_cycles.size() - headers_from(pause_last) - int'(quiet_value);
+      clear_edge = split_edge(kept_first);
+      read_edge = split_edge(kept_first + int'(read_value));
+      if (clear_edge < 0 || read_edge < 0) begin
+        fail($sformatf("clear of HEADERS from ring edge %0d and reads of %0d and %0d: no edge found with a header on each side",
+                       clear_at, read_value, quiet_value));
+        return;
+      end
+      clear_lead = clear_edge - core_edges_at(clear_at);
+      read_lead = read_edge - core_edges_at(read_at);
+      if (core_edges_at(quiet_at) + read_lead < pause_first + 2 || core_edges_at(quiet_at) + read_lead > pause_last + 3
+          || headers_from(pause_first) != headers_from(pause_last + 1))
+        fail($sformatf("read of HEADERS from ring edge %0d takes its count outside the pause from edge %0d to %0d", quiet_at,
+                       pause_first, pause_last));
+
+      // A clear at C-1, C and C+1 of a header's event
+      due = core_edges_at(clear_at) + read_lead;
+      for (int i = 0; i < 3; i++)
+        fates[i] = due + 1 - i >= clear_edge ? "keeps" : "erases";
+      $display("HEADERS read from ring edge %0d, core phase %0d ps: returns the count after edge %0d, %0d core edges after the ring edge",
+               read_at, core_phase_ps(read_at), read_edge - 1, read_lead - 1);
+      $display("HEADERS clear from ring edge %0d, core phase %0d ps: acts at edge %0d, %0d core edges after the ring edge; a clear at C-1, C and C+1 of a header's event %s, %s, %s it",
+               clear_at, core_phase_ps(clear_at), clear_edge, clear_lead, fates[0], fates[1], fates[2]);
+      if (clear_lead != read_lead)
+        fail($sformatf("HEADERS cleared at edge %0d, though a read from the same phase returns the count after edge %0d: a clear at C-1, C and C+1 of a header's event %s, %s, %s it, expected keeps, keeps, erases",
+                       clear_edge, due - 1, fates[0], fates[1], fates[2]));
+    endtask
+
+    // A clear of RENUMBER_SLOTS at a ring edge, at the given offset from the edge C that counts a forced
+    // operation. The operation takes its slot at edge C-2, and as the header skid buffer's ready is a
+    // register, the port refuses a header at C-1. The caller queues the header gap that places the
+    // operation, and no other can be counted before the read.
+    task timed_clear_slots(input longint ring_edge, input longint lead, input int offset);
+      bit [31:0] value;
+      bit [31:0] expected;
+      longint due;
+      longint lost;
+      int losses;
+      int forced;
+      int reselected;
+      bit placed;
+      string name;
+      name = offset < 0 ? "C-1" : offset > 0 ? "C+1" : "C";
+      due = core_edges_at(ring_edge) + lead;
+      lost = due - offset - 1;
+      losses = slot_losses.size();
+      ring_send_at(ring_edge, make_ring_request(1, REG_RENUMBER_SLOTS, 32'(ring_edge)));
+      ring_answer("clear of RENUMBER_SLOTS", 1, value);
+      placed = slot_losses.size() == losses + 1 && slot_losses[losses] == lost;
+      if (!placed)
+        fail($sformatf("clear at %s: header refused for the forced operation at edge %0d, but %0d refused since (first at %0d)",
+                       name, lost, slot_losses.size() - losses,
+                       slot_losses.size() > losses ? slot_losses[losses] : -1));
+      reg_peek(REG_RENUMBER_SLOTS, value);
+      expected = offset > 0 ? 0 : 1;
+      if (placed && value != expected)
+        fail($sformatf("RENUMBER_SLOTS cleared at %s (edge %0d) of a forced operation, header refused at edge %0d: reads %0d, expected %0d",
+                       name, due, lost, value, expected));
+      count_forced(forced, reselected);
+      model.counter[REG_RENUMBER_SLOTS - REG_HEADERS] = value;
+      $display("RENUMBER_SLOTS cleared at %s (edge %0d) of a forced operation, header refused at edge %0d: reads %0d",
+               name, due, lost, value);
+    endtask
+
+    // Clears on exact edges
+    // An access that the ring master drives at a ring edge acts a fixed number of core edges later for a
+    // given core phase at that edge, as both clocks run free. Over the window the phase moves by 1 ps a
+    // step, so that number can change at most once, and the measurements at the two ends would differ.
+    // HEADERS gives the number for clears and reads. A read returns the count as it stood after one edge,
+    // and the node hands reads and writes to the core alike, so a clear from the same phase must act at the
+    // next edge. The clears of RENUMBER_SLOTS then land at C-1, C and C+1 of forced operations placed by
+    // header gaps. The pauses are kept short because every free slot moves the engine's pass on.
+    task clear_edges(output longint loss);
+      longint period;
+      longint drift;
+      longint first;
+      longint edges[16];
+      longint clear_lead;
+      longint read_lead;
+      longint clear_end;
+      longint read_end;
+      int step;
+      int offsets[3] = '{-1, 0, 1};
+      int slot_steps[3] = '{5, 8, 11};
+
+      // Ring cycles between accesses
+      period = core_period_ps();
+      step = 0;
+      for (int cycles = 40; cycles < 4000 && step == 0; cycles++) begin
+        drift = (cycles * longint'(RING_PERIOD_NS * 1000.0)) % period;
+        if (drift <= 1 || drift >= period - 1)
+          step = cycles;
+      end
+      if (step == 0) begin
+        fail("clear edges: no step of 40 to 4,000 ring cycles keeps the core phase within 1 ps");
+        next_loss(cycle, loss, "clear edges");
+        return;
+      end
+
+      // Window in the first half of the core period, with no forced operation before the first pause
+      header_gaps.push_back(cycle + 4);
+      first = ring_cycle + 8;
+      while (core_phase_ps(first) < period / 4 || core_phase_ps(first) > period / 2)
+        first++;
+      foreach (edges[k])
+        edges[k] = first + k * step;
+      $display("clear edges: ring edges %0d to %0d, %0d apart, core phase %0d ps to %0d ps", edges[0], edges[15],
+               step, core_phase_ps(edges[0]), core_phase_ps(edges[15]));
+
+      clear_and_read(edges[0], edges[1], edges[2], clear_lead, read_lead);
+      if (clear_lead < 0 || read_lead < 0) begin
+        next_loss(cycle, loss, "clear edges");
+        return;
+      end
+
+      // A gap in the stream puts off the next forced operation to a fixed distance after it
+      foreach (slot_steps[i])
+        header_gaps.push_back(core_edges_at(edges[slot_steps[i]]) + clear_lead - offsets[i] - 1 - forced_lead - 1);
+      foreach (slot_steps[i])
+        timed_clear_slots(edges[slot_steps[i]], clear_lead, offsets[i]);
+
+      // The other end of the window
+      clear_and_read(edges[13], edges[14], edges[15], clear_end, read_end);
+      if (clear_end != clear_lead || read_end != read_lead)
+        fail($sformatf("clear edges: clears act %0d and %0d core edges after their ring edges at the two ends of the window, reads %0d and %0d",
+                       clear_lead, clear_end, read_lead, read_end));
+      next_loss(cycle, loss, "after the clear edges");
+    endtask
+
+    // RENUMBER_SLOTS against the bench's own count of forced operations. O and K live in quarter 0 when K's
+    // post carries the counter into quarter 1 under the stream, so the engine gets a slot only by the 1,024-cycle
+    // rule. K, in way 0 of set 0, is the entry that the first scan keeps, and it unlinks right after that scan.
+    // Then come a pause in the stream, clears on exact edges around forced operations, posts and reselection
+    // holds placed on forced operations, clears whose crossing a forced operation falls in, and posts refused
+    // by the quarter guard while M, posted in quarter 1, keeps the engine busy. Once M and O have unlinked no
+    // slot is taken. Last, a ring reset leaves the counter and a core reset clears it, each seen by the first
+    // read that the node takes after it.
+    task renumber_slots();
+      bit [63:0] kept;
+      bit [63:0] old;
+      bit [63:0] mover;
+      bit [63:0] group;
+      bit [255:0] headers[$];
+      bit [7:0] sets[$];
+      bit [47:0] answer;
+      bit found;
+      bit [31:0] conflicts;
+      bit [31:0] refusals;
+      bit [31:0] value;
+      bit [31:0] mask;
+      longint crossing;
+      longint edge_taken;
+      longint loss;
+      longint start;
+      longint quiet_from;
+      int index;
+      int met;
+      int post_leads[3] = '{7, 6, 7};
+      int holds[3] = '{10, 13, 16};
+      int clear_leads[3] = '{30, 40, 50};
+      quiet_settings();
+      drain("before renumbering slots");
+      reg_write(REG_MIN_FREE, 1024);
+      reg_write(REG_SEQUENCE, 32'h0000_1000);
+      reg_write(REG_RENUMBER_SLOTS, 32'h1C1C_1C1C);
+      reg_check(REG_RENUMBER_SLOTS);
+      kept = key_in_set(0);
+      sets.push_back(0);
+      old = key_in_bank(-1, sets);
+      send_post(post_for(old, 0));
+      drain("renumbering slots, old entry");
+      reg_write(REG_SEQUENCE, 32'h3FFF_FFFF);
+      reg_peek(REG_RETIRE_CONFLICTS, conflicts);
+
+      // Stream on, then K carries the counter into quarter 1
+      reg_peek(REG_RESELECTS, count_reselects);
+      count_posts = posts_seen;
+      forced_given = 0;
+      slot_losses.delete();
+      slot_watch = 1;
+      model.renumber_count_begin();
+      stream_key = fresh_key();
+      streaming = 1;
+      fork
+        stream_feed();
+      join_none
+      ticks(40);
+      send_post(post_for(kept, 0));
+      while (posts_seen == count_posts)
+        ticks(1);
+      crossing = last_post_cycle;
+      next_loss(crossing + 8, loss, "first forced operation");
+      if (loss < crossing + 1024)
+        fail($sformatf("first forced operation %0d edges after the crossing, before it can have waited 1,024 cycles",
+                       loss - crossing));
+
+      // K unlinks and the pass starts again, so the next operation waits 1,024 cycles from then
+      ticks(20);
+      stream_header(header_for(kept, 1), 0, index);
+      wait_taken(index, edge_taken);
+      next_loss(edge_taken + 16, loss, "kept entry unlinked");
+      if (loss <= edge_taken + 1024)
+        fail($sformatf("kept entry's header taken at edge %0d, next forced operation at %0d: the pass did not start again",
+                       edge_taken, loss));
+      check_slots("kept entry unlinked");
+      reg_write(REG_RENUMBER_SLOTS, stimulus_rng.next());
+      check_slots("cleared");
+      mover = fresh_key();
+      send_post(post_for(mover, 0));
+
+      // A pause: the engine takes the free slots, which count nothing, and waits again from the last one
+      ticks(20);
+      stream_header(header_for(stream_key, 16), 40, index);
+      wait_taken(index, edge_taken);
+      next_loss(edge_taken + 8, loss, "after a pause");
+      if (loss < edge_taken + 1024)
+        fail($sformatf("forced operation at edge %0d, less than 1,024 cycles after a pause ended at %0d", loss,
+                       edge_taken));
+      forced_lead = int'(loss - edge_taken);
+      check_slots("after a pause");
+      clear_edges(loss);
+
+      // Each round: four posts on one forced operation and the entries' eight headers behind it, then posts
+      // and eight headers whose reselection hold falls on the next, then a clear on the one after. A post
+      // lead of 7 puts the operation on the second post's turn, and 6 on the turn of the header taken with
+      // that post. The holds of a group cost the slots 10, 13 and 16 edges after its first header is taken.
+      // A held operation issues a cycle late, and so does every later one.
+      met = 0;
+      for (int round = 0; round < 3; round++) begin
+        int first;
+        longint held_from;
+        longint shift;
+        start = loss;
+        dma_mode = DMA_HOLD;
+        group = key_in_bank(-1, sets);
+        while (cycle < start + 1024 - post_leads[round])
+          ticks(1);
+        for (int i = 0; i < 4; i++)
+          send_post(post_for(group, 8192));
+        headers.delete();
+        for (int i = 0; i < 8; i++)
+          headers.push_back(header_for(group, 4096));
+        stream_headers_at(start + 1064, headers, first);
+        wait_taken(first + 7, edge_taken);
+        ticks(40);
+        dma_mode = DMA_RANDOM;
+
+        group = key_in_bank(-1, sets);
+        while (cycle < start + 1224)
+          ticks(1);
+        for (int i = 0; i < 4; i++)
+          send_post(post_for(group, 8192));
+        ticks(40);
+        dma_mode = DMA_HOLD;
+        headers.delete();
+        for (int i = 0; i < 8; i++)
+          headers.push_back(header_for(group, 4096));
+        stream_headers_at(start + 2048 - holds[round], headers, first);
+        wait_taken(first + 7, edge_taken);
+        held_from = header_cycles[first];
+        ticks(40);
+        dma_mode = DMA_RANDOM;
+
+        clear_near($sformatf("round %0d", round), start + 3072, clear_leads[round], held_from + 24, loss);
+        shift = loss - start - 3072;
+        if (shift < 0 || shift > 1)
+          fail($sformatf("round %0d: forced operation %0d edges off the 1,024-cycle rule with one hold", round, shift));
+        if (shift > 0)
+          met++;
+        $display("round %0d: first header of the held group %0d edges before the forced operation, which came %0d late",
+                 round, start + 2048 - held_from, shift);
+      end
+      if (met == 0)
+        fail("no forced operation met a reselection hold");
+      check_slots("posts and reselections");
+
+      // The post at 0x7FFF_FFFF is refused by the quarter guard, as O is still in quarter 0, and moves the
+      // counter to quarter 2. M keeps the engine busy. The post at 0x8000_0800 is refused as well, on a forced
+      // operation.
+      while (model.live_count() > 2 && cycle < loss + 400)
+        ticks(1);
+      if (model.live_count() != 2)
+        fail($sformatf("%0d entries live before the quarter guard, expected O and M", model.live_count()));
+      reg_peek(REG_REFUSALS, refusals);
+      reg_write(REG_SEQUENCE, 32'h7FFF_FFFF);
+      ticks(20);
+      send_post(post_for(fresh_key(), 100));
+      ticks(40);
+      stream_write(REG_CONTROL, 1);
+      next_loss(cycle + 8, loss, "quarter guard");
+      start = loss;
+      while (cycle < start + 1024 - 5)
+        ticks(1);
+      send_post(post_for(fresh_key(), 100));
+      next_loss(start + 1040, loss, "quarter guard");
+      if (loss != start + 2048)
+        fail($sformatf("quarter guard: forced operations at edges %0d and %0d, expected 2,048 apart", start, loss));
+      check_slots("quarter guard");
+      reg_peek(REG_REFUSALS, value);
+      if (value - refusals != 2)
+        fail($sformatf("quarter guard: %0d posts refused, expected 2", value - refusals));
+
+      // M and O unlink, and with quarter 1 empty no slot is taken any more
+      stream_write(REG_CONTROL, 1);
+      stream_header(header_for(mover, 1), 0, index);
+      send_header(header_for(old, 1));
+      wait_taken(index + 1, quiet_from);
+      while (cycle < quiet_from + 1100)
+        ticks(1);
+      foreach (slot_losses[i])
+        if (slot_losses[i] > quiet_from + 16)
+          fail($sformatf("header slot lost at edge %0d with no entry left to renumber", slot_losses[i]));
+      wait_renumbered("renumbering slots");
+      streaming = 0;
+      wait_results();
+      slot_watch = 0;
+      check_slots("stream ended");
+      model.renumber_count_end();
+      reg_peek(REG_RETIRE_CONFLICTS, value);
+      if (value != conflicts)
+        fail($sformatf("%0d retirement conflicts during the count", value - conflicts));
+      drain("renumbering slots");
+      reg_check(REG_IN_USE);
+
+      // Ring reset, then the read taken at the fourth ring edge after the rise
+      value = model.read_value(REG_RENUMBER_SLOTS, mask);
+      if (value == 0)
+        fail("RENUMBER_SLOTS is 0 before the resets");
+      ring_reset_moment();
+      ring_rst_n = 0;
+      ring_ticks(6);
+      ring_rst_n = 1;
+      repeat (2)
+        @(posedge ring_clk);
+      @(negedge ring_clk);
+      ring_send(make_ring_request(0, REG_RENUMBER_SLOTS, 0));
+      ring_wait_answer(answer, found, 40);
+      if (!found || answer != {1'b1, 1'b0, RING_DONE, REG_RENUMBER_SLOTS, value})
+        fail($sformatf("first read after a ring reset answered %h, expected RENUMBER_SLOTS as %0d", answer, value));
+
+      // Core reset, then the read taken at the fourth ring edge after the rise
+      reset_moment();
+      core_reset_begin();
+      ring_ticks(6);
+      reset_moment();
+      core_reset_end();
+      repeat (2)
+        @(posedge ring_clk);
+      @(negedge ring_clk);
+      ring_send(make_ring_request(0, REG_RENUMBER_SLOTS, 0));
+      ring_wait_answer(answer, found, 40);
+      if (!found || answer != {1'b1, 1'b0, RING_DONE, REG_RENUMBER_SLOTS, 32'h0})
+        fail($sformatf("first read after a core reset answered %h, expected RENUMBER_SLOTS as 0", answer));
+      ticks(8);
+      check_registers();
+    endtask
+
+    // Register map, ring protocol, refused seed and sequence writes, and the count of forced renumbering
+    // operations
     task test_registers();
       bit [31:0] value;
       bit [5:0] status;
@@ -3108,7 +3679,7 @@
       bit [63:0] old_seed;
       int refused;
       bit [31:0] patterns[2] = '{32'hA5A5_A5A5, 32'h5A5A_5A5A};
-      bit [7:0] missing[6] = '{8'h07, 8'h0F, 8'h1C, 8'h20, 8'h80, 8'hFF};
+      bit [7:0] missing[6] = '{8'h07, 8'h0F, 8'h1D, 8'h20, 8'h80, 8'hFF};
       watchdog_ns = 150000.0;
       quiet_settings();
       check_registers();
@@ -3187,11 +3758,11 @@
       drain("refusal");
       reg_write(REG_CONTROL, 1);
       check_registers();
-      for (int address = REG_HEADERS; address <= REG_CPL_ERRORS; address++) begin
+      for (int address = REG_HEADERS; address <= REG_RENUMBER_SLOTS; address++) begin
         reg_write(address, stimulus_rng.next());
         reg_check(address);
       end
-      for (int address = REG_HEADERS; address <= REG_CPL_ERRORS; address++)
+      for (int address = REG_HEADERS; address <= REG_RENUMBER_SLOTS; address++)
         reg_check(address);
 
       // A second request before the first is answered is busy
@@ -3321,6 +3892,9 @@
       if (ring_pass_expected.size() != 0)
         fail($sformatf("%0d ring words were not passed on", ring_pass_expected.size()));
       $display("ring words pass in %0d ring cycles", ring_pass_latency);
+
+      // RENUMBER_SLOTS against forced renumbering operations, and across both resets
+      renumber_slots();
     endtask
 
     // Random back-pressure on results and events, then long stretches with each ready low
