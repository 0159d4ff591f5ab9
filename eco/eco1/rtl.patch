diff --git a/rtl/mle.sv b/rtl/mle.sv
index 441d755..03c5945 100644
--- a/rtl/mle.sv
+++ b/rtl/mle.sv
@@ -187,6 +187,7 @@ module mle #(
   logic [3:0]  count_unlink;
   logic [3:0]  count_reselect;
   logic [3:0]  count_retire_conflict;
+  logic        count_renumber_slot;
 
   mle_pipeline #(
     .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
@@ -237,7 +238,8 @@ module mle #(
     .count_refusal         (count_refusal),
     .count_unlink          (count_unlink),
     .count_reselect        (count_reselect),
-    .count_retire_conflict (count_retire_conflict)
+    .count_retire_conflict (count_retire_conflict),
+    .count_renumber_slot   (count_renumber_slot)
   );
 
   // Headers taken
@@ -291,6 +293,7 @@ module mle #(
     .count_unlink          (count_unlink),
     .count_reselect        (count_reselect),
     .count_retire_conflict (count_retire_conflict),
+    .count_renumber_slot   (count_renumber_slot),
     .count_completions     (count_completions),
     .count_dropped         (count_dropped),
     .count_errors          (count_errors)
diff --git a/rtl/mle_pipeline.sv b/rtl/mle_pipeline.sv
index a4ed620..a6a0cc4 100644
--- a/rtl/mle_pipeline.sv
+++ b/rtl/mle_pipeline.sv
@@ -65,7 +65,8 @@ module mle_pipeline #(
   output logic [3:0]        count_refusal,
   output logic [3:0]        count_unlink,
   output logic [3:0]        count_reselect,
-  output logic [3:0]        count_retire_conflict
+  output logic [3:0]        count_retire_conflict,
+  output logic              count_renumber_slot
 );
 
   localparam int CANDIDATES = 4 + WILDCARD_ENTRIES;
@@ -146,6 +147,11 @@ module mle_pipeline #(
   assign post_ready0 = post_first & ~post_hold;
   assign engine_first = engine_request & (engine_urgent | ~(header_ready0 | post_ready0));
 
+  // An operation that the 1,024-cycle rule issues ahead of a waiting header
+  // or post costs that header or post a slot (RENUMBER_SLOTS)
+  logic renumber_slot0;
+  assign renumber_slot0 = advance & engine_request & engine_urgent & (header_ready0 | post_ready0);
+
   assign issue_header = advance & header_ready0 & ~engine_first;
   assign issue_post = advance & post_ready0 & ~engine_first;
   assign issue_engine = advance & engine_first;
@@ -1675,6 +1681,7 @@ module mle_pipeline #(
       count_unlink <= 4'd0;
       count_reselect <= 4'd0;
       count_retire_conflict <= 4'd0;
+      count_renumber_slot <= 1'b0;
     end else begin
       count_match <= 4'(matched6);
       count_miss <= 4'(miss6);
@@ -1684,6 +1691,7 @@ module mle_pipeline #(
       count_unlink <= 4'(unlink_total);
       count_reselect <= 4'(reselect);
       count_retire_conflict <= 4'(retire_conflict4 | retire_conflict56);
+      count_renumber_slot <= renumber_slot0;
     end
   end
 
diff --git a/rtl/mle_regs.sv b/rtl/mle_regs.sv
index c0f24fc..280d855 100644
--- a/rtl/mle_regs.sv
+++ b/rtl/mle_regs.sv
@@ -43,6 +43,7 @@ module mle_regs (
   input  logic [3:0]  count_unlink,
   input  logic [3:0]  count_reselect,
   input  logic [3:0]  count_retire_conflict,
+  input  logic        count_renumber_slot,
   input  logic [1:0]  count_completions,
   input  logic [1:0]  count_dropped,
   input  logic [1:0]  count_errors
@@ -56,6 +57,7 @@ module mle_regs (
   localparam logic [7:0] ADDRESS_SEQUENCE = 8'h05;
   localparam logic [7:0] ADDRESS_IN_USE = 8'h06;
   localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;
+  localparam logic [7:0] ADDRESS_RENUMBER_SLOTS = 8'h1C;
   localparam int COUNTERS = 12;
 
   localparam logic [29:0] RESERVE = 30'd2048;
@@ -132,6 +134,7 @@ module mle_regs (
   logic known;
   logic is_update;
   logic [3:0] counter_index;
+  logic is_renumber_slots;
   logic write_control;
   logic write_status;
   logic write_min_free;
@@ -141,7 +144,8 @@ module mle_regs (
   assign decode = (access_state_q == ACCESS_DECODE);
   assign is_counter = (access_address_q >= ADDRESS_COUNTERS) & (access_address_q < ADDRESS_COUNTERS + 8'(COUNTERS));
   assign counter_index = 4'(access_address_q - ADDRESS_COUNTERS);
-  assign known = is_counter | (access_address_q <= ADDRESS_IN_USE);
+  assign is_renumber_slots = (access_address_q == ADDRESS_RENUMBER_SLOTS);
+  assign known = is_counter | is_renumber_slots | (access_address_q <= ADDRESS_IN_USE);
   assign is_update = access_write_q & ((access_address_q == ADDRESS_SEED_HI) | (access_address_q == ADDRESS_SEQUENCE));
 
   assign write_control = decode & access_write_q & (access_address_q == ADDRESS_CONTROL);
@@ -376,6 +380,29 @@ module mle_regs (
     end
   end
 
+  // Renumbering slot counter
+  // It was added to release 1.0 by an ECO, so it stands apart from the
+  // counter array, whose clear and read decode stay as they were.
+  logic        renumber_increment_q;
+  logic        clear_renumber_slots;
+  logic [31:0] renumber_slots_q;
+
+  assign clear_renumber_slots = decode & access_write_q & is_renumber_slots;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n_sync) begin
+      renumber_increment_q <= 1'b0;
+      renumber_slots_q <= '0;
+    end else begin
+      renumber_increment_q <= count_renumber_slot;
+      if (clear_renumber_slots) begin
+        renumber_slots_q <= 32'(renumber_increment_q);
+      end else begin
+        renumber_slots_q <= renumber_slots_q + 32'(renumber_increment_q);
+      end
+    end
+  end
+
   // Read data and answer
   logic [31:0] read_data;
   logic        renumbering;
@@ -392,6 +419,7 @@ module mle_regs (
       ADDRESS_SEED_HI: read_data = seed_q[63:32];
       ADDRESS_SEQUENCE: read_data = sequence_now;
       ADDRESS_IN_USE: read_data = {21'd0, in_use_count};
+      ADDRESS_RENUMBER_SLOTS: read_data = renumber_slots_q;
       default: begin
         for (int index = 0; index < COUNTERS; index++) begin
           if (is_counter && counter_index == 4'(index)) begin
