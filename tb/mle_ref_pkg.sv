// Untimed reference model of the match engine, driven by the handshakes the bench sees
`timescale 1ns / 1ps

package mle_ref_pkg;

  // Result status and event codes
  localparam bit [1:0] ST_MATCHED   = 2'd0;
  localparam bit [1:0] ST_TRUNCATED = 2'd1;
  localparam bit [1:0] ST_NO_MATCH  = 2'd2;
  localparam bit [1:0] ST_DISABLED  = 2'd3;

  localparam bit [1:0] EV_UNLINKED = 2'd0;
  localparam bit [1:0] EV_REFUSED  = 2'd1;
  localparam bit [1:0] EV_DISABLED = 2'd2;

  // Register map
  localparam bit [7:0] REG_CONTROL          = 8'h00;
  localparam bit [7:0] REG_STATUS           = 8'h01;
  localparam bit [7:0] REG_MIN_FREE         = 8'h02;
  localparam bit [7:0] REG_SEED_LO          = 8'h03;
  localparam bit [7:0] REG_SEED_HI          = 8'h04;
  localparam bit [7:0] REG_SEQUENCE         = 8'h05;
  localparam bit [7:0] REG_IN_USE           = 8'h06;
  localparam bit [7:0] REG_HEADERS          = 8'h10;
  localparam bit [7:0] REG_MATCHES          = 8'h11;
  localparam bit [7:0] REG_MISSES           = 8'h12;
  localparam bit [7:0] REG_TRUNCATIONS      = 8'h13;
  localparam bit [7:0] REG_POSTS            = 8'h14;
  localparam bit [7:0] REG_REFUSALS         = 8'h15;
  localparam bit [7:0] REG_UNLINKS          = 8'h16;
  localparam bit [7:0] REG_RESELECTS        = 8'h17;
  localparam bit [7:0] REG_RETIRE_CONFLICTS = 8'h18;
  localparam bit [7:0] REG_COMPLETIONS      = 8'h19;
  localparam bit [7:0] REG_CPL_DROPPED      = 8'h1A;
  localparam bit [7:0] REG_CPL_ERRORS       = 8'h1B;
  localparam bit [7:0] REG_RENUMBER_SLOTS   = 8'h1C;

  // Ring answer status
  localparam bit [5:0] RING_DONE     = 6'd0;
  localparam bit [5:0] RING_IN_RESET = 6'd1;
  localparam bit [5:0] RING_NO_REG   = 6'd2;
  localparam bit [5:0] RING_BUSY     = 6'd3;

  // Wildcard slots of the default build. The model takes the slot count from the bench (list_slots),
  // while the tests that size arrays by the list assume this one.
  localparam int LIST_SLOTS = 6;
  localparam int TABLE_WAYS = 4;

  typedef enum int {PLACE_UNKNOWN, PLACE_TABLE, PLACE_LIST} placement_e;
  typedef enum int {OP_HEADER, OP_POST, OP_WRITE} op_kind_e;
  typedef enum int {DECIDE_PLACE, DECIDE_REFUSE, DECIDE_OPEN} decision_e;

  typedef struct {
    int list_lower;
    int list_upper;
    int set_surely;
    int set_maybe;
    int quarter;
  } post_view_t;

  // Field builders
  function automatic bit [255:0] make_header(bit [31:0] tag, bit [15:0] context_bits, bit [15:0] source,
                                             bit [31:0] length, bit [63:0] opaque,
                                             bit [95:0] unused = '0);
    return {unused, opaque, length, source, context_bits, tag};
  endfunction

  function automatic bit [127:0] make_post(bit [31:0] tag, bit [15:0] context_bits, bit [15:0] source,
                                           bit [31:0] limit, bit [31:0] ignore = '0);
    return {ignore, limit, source, context_bits, tag};
  endfunction

  function automatic bit [63:0] make_completion(bit [7:0] id, bit [31:0] bytes, bit [23:0] unused = '0);
    return {unused, id, bytes};
  endfunction

  function automatic bit [47:0] make_ring_request(bit write, bit [7:0] address, bit [31:0] data,
                                                  bit [5:0] hops = '0);
    return {1'b0, write, hops, address, data};
  endfunction

  // Serial-number order: a is before b when b - a lies in 1 to 2^31
  function automatic bit seq_before(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = b - a;
    return difference != 0 && (!difference[31] || difference[30:0] == 0);
  endfunction

  // Set hash: the key {source, match bits} XORed with the seed, two rounds of rotate-and-XOR followed by
  // chi, and each set bit the parity of the mixed word under its own mask from the specification's table.
  localparam bit [63:0] HASH_MASKS[8] = '{
    64'h8511_4002_08C1_1382,
    64'h5806_6600_8140_0845,
    64'h4000_8342_F08C_2480,
    64'h10D0_0298_4500_3031,
    64'h4481_0228_401C_B030,
    64'h1000_1008_1A43_5CA1,
    64'h010C_0808_4881_40BD,
    64'h8095_0801_1201_7504
  };

  function automatic bit [63:0] rotate_left(bit [63:0] word, int amount);
    return (word << amount) | (word >> (64 - amount));
  endfunction

  function automatic bit [63:0] hash_round(bit [63:0] word, int first, int second);
    bit [63:0] spread;
    bit [63:0] mixed;
    spread = word ^ rotate_left(word, first) ^ rotate_left(word, second);
    for (int i = 0; i < 64; i++)
      mixed[i] = spread[i] ^ (~spread[(i + 1) % 64] & spread[(i + 2) % 64]);
    return mixed;
  endfunction

  function automatic bit [7:0] hash_set(bit [63:0] key, bit [63:0] seed);
    bit [63:0] mixed;
    bit [7:0] set;
    mixed = hash_round(hash_round(key ^ seed, 19, 41), 7, 50);
    for (int i = 0; i < 8; i++)
      set[i] = ^(mixed & HASH_MASKS[i]);
    return set;
  endfunction

  // The counter skips the reserved block, the first 2,048 values of each quarter
  function automatic bit [31:0] next_sequence(bit [31:0] value);
    bit [31:0] next;
    next = value + 1;
    if (next[29:0] == 0)
      next[29:0] = 30'd2048;
    return next;
  endfunction

  function automatic bit is_counter(bit [7:0] address);
    return address >= REG_HEADERS && address <= REG_RENUMBER_SLOTS;
  endfunction

  function automatic bit is_register(bit [7:0] address);
    return address <= REG_IN_USE || is_counter(address);
  endfunction

  function automatic string reg_name(bit [7:0] address);
    case (address)
      REG_CONTROL:          return "CONTROL";
      REG_STATUS:           return "STATUS";
      REG_MIN_FREE:         return "MIN_FREE";
      REG_SEED_LO:          return "SEED_LO";
      REG_SEED_HI:          return "SEED_HI";
      REG_SEQUENCE:         return "SEQUENCE";
      REG_IN_USE:           return "IN_USE";
      REG_HEADERS:          return "HEADERS";
      REG_MATCHES:          return "MATCHES";
      REG_MISSES:           return "MISSES";
      REG_TRUNCATIONS:      return "TRUNCATIONS";
      REG_POSTS:            return "POSTS";
      REG_REFUSALS:         return "REFUSALS";
      REG_UNLINKS:          return "UNLINKS";
      REG_RESELECTS:        return "RESELECTS";
      REG_RETIRE_CONFLICTS: return "RETIRE_CONFLICTS";
      REG_COMPLETIONS:      return "COMPLETIONS";
      REG_CPL_DROPPED:      return "CPL_DROPPED";
      REG_CPL_ERRORS:       return "CPL_ERRORS";
      REG_RENUMBER_SLOTS:   return "RENUMBER_SLOTS";
      default:              return $sformatf("0x%02h", address);
    endcase
  endfunction

  // Own random streams, so both simulators draw the same stimulus
  class bench_rng;
    bit [63:0] state = 1;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One posted entry, from its post to its unlink event
  class ref_entry;
    int unsigned uid;
    bit [31:0] seq;
    bit [47:0] match_bits;
    bit [31:0] ignore_bits;
    bit [15:0] source;
    bit [31:0] limit;
    bit exact;
    bit [63:0] key;

    bit placed = 0;
    bit refused = 0;

    // Renumbering: earlier sequences that results may still carry, and the group the entry moved with
    bit [31:0] earlier_seqs[$];
    bit renumber_pending = 0;
    int renumber_group = -1;
    longint confirmed_cycle = 0;
    bit [31:0] seen_seq = 0;
    bit seen_renumbered = 0;
    bit [31:0] offset = 0;
    int outstanding = 0;
    bit exhausted = 0;
    bit exhaustion_open = 0;
    bit done = 0;
    bit unlinked = 0;
    int results = 0;
    longint taken = 0;
    longint unlink_seen = 0;

    placement_e placement = PLACE_UNKNOWN;
    bit table_possible = 1;
    bit list_possible = 1;
    bit handle_known = 0;
    bit [10:0] handle = 0;

    function new(int unsigned uid, bit [31:0] seq, bit [127:0] post);
      this.uid = uid;
      this.seq = seq;
      match_bits = post[47:0];
      source = post[63:48];
      limit = post[95:64];
      ignore_bits = post[127:96];
      exact = ignore_bits == 0 && source != 16'hFFFF;
      key = {source, match_bits};
      placement = PLACE_UNKNOWN;
      table_possible = 1;
      list_possible = 1;
    endfunction

    // A header sees an entry whose post arrived before it, given as the number of posts taken before the
    // header. A SEQUENCE write can load the counter below an earlier snapshot, so the sequence compare
    // alone does not tell arrival order.
    function bit hits(bit [47:0] bits, bit [15:0] header_source, bit [31:0] snapshot, int unsigned posts_before);
      return ((bits ^ match_bits) & ~{16'h0, ignore_bits}) == 0
          && (source == 16'hFFFF || source == header_source)
          && uid < posts_before
          && seq_before(seq, snapshot);
    endfunction

    // Still holds its slot for sure, or may have been unlinked by now
    function bit surely_live();
      return placed && !done;
    endfunction

    function bit maybe_live();
      return placed && !unlinked;
    endfunction

    function string describe();
      return $sformatf("entry seq 0x%08h key %h ignore %h limit %0d offset %0d", seq, key, ignore_bits,
                       limit, offset);
    endfunction
  endclass

  // A message in flight, from its result to its retirement
  class ref_msg;
    bit [7:0] id = 0;
    bit [31:0] granted = 0;
    bit [31:0] remaining = 0;
    ref_entry entry = null;
    bit retired = 0;
  endclass

  // A post refused for want of room, with the entries that may have held that room
  class ref_claim;
    ref_entry post = null;
    ref_entry present[$];
  endclass

  // A header, post or register write in arrival order
  class ref_op;
    op_kind_e kind = OP_HEADER;
    bit [255:0] header = 0;
    bit [31:0] snapshot = 0;
    int unsigned posts_before = 0;
    longint cycle = 0;
    ref_entry entry = null;
    bit [7:0] address = 0;
    bit [31:0] data = 0;
    bit racing = 0;
    bit [31:0] racing_min_free = 0;
    bit applied = 0;
  endclass

  // A result as it was taken
  class ref_result;
    bit [191:0] data = 0;
    longint cycle = 0;
    ref_msg msg = null;
  endclass

  class mle_ref_model;
    // Wildcard slots of the design
    int list_slots = LIST_SLOTS;

    // Configuration and status
    bit enable;
    bit [31:0] min_free;
    bit [31:0] seed_staged;
    bit [63:0] seed;
    bit [31:0] sequence_counter;
    bit [1:0] status;
    bit [31:0] counter[13];

    // RENUMBER_SLOTS counts the renumbering operations that stage 0 lets go ahead of a waiting header or post.
    // Their cycles depend on timing that the model does not keep, so it adds what the bench counts at the
    // ports, and it knows the counter only while every renumbering since the last clear or core reset was
    // counted that way.
    bit renumber_counting = 0;
    bit renumber_slots_known = 1;

    // End of renumbering. STATUS bit 2 falls at the edge at which the quarter counters
    // see the last entry of quarter q-1 leave, by its move or by its unlink, and no renumbering operation
    // takes a header slot after that edge: one taken into the pipeline at that very edge was granted while
    // bit 2 still read 1. While the bench times the end it holds res_ready high and reports each forced
    // operation by the edge at which the port refused a header, one edge after the operation was taken;
    // RENUMBER_SLOTS takes it one edge after the refusal, the third edge from the take. The model gives
    // the edge of the fall: for the last move, the eighth edge counting the one that took the rewrite as
    // the first, as the quarter counters move the entry a cycle after stage 6, and for an unlink by a header
    // that truncates the last entry to zero bytes, the edge that takes the header's result, as its count
    // falls a cycle after stage 6 too. An operation taken after the fall is an error and is not counted.
    bit renumber_timing = 0;
    longint renumber_end = -1;
    string renumber_end_how = "";
    longint forced_counted[$];
    int forced_late = 0;

    // Renumbering groups: the quarter base each group moved to, and whether an unlink in the group made the
    // exact values unknown
    bit [1:0] applied_quarter = 0;
    bit [31:0] group_base[$];
    bit group_inexact[$];

    // A MIN_FREE write on its way through the ring, which headers taken meanwhile may or may not use
    bit min_free_racing = 0;
    bit [31:0] racing_min_free = 0;

    // Entries and messages
    ref_entry live[$];
    ref_entry by_key[bit [63:0]][$];
    ref_entry wild[$];
    ref_msg msgs[256];
    bit [7:0] key_set[bit [63:0]];
    int unsigned next_uid = 0;
    ref_entry viewed_post = null;
    post_view_t viewed;

    // Entries whose unlink event came after a post that the model has not applied yet was taken. The
    // design placed or refused that post while they may still have been live, so it is judged with them.
    ref_entry departed[$];

    // Arrival order and what has been seen of it
    ref_op ops[$];
    ref_result results[$];
    bit [63:0] unlink_events[$];
    bit [63:0] refusal_events[$];
    bit [31:0] expected_refusals[$];
    bit [1:0] expected_codes[$];
    ref_claim claims[$];

    // Bookkeeping for the bench
    int errors = 0;
    int max_errors = 20;
    longint cycle = 0;
    longint headers_taken = 0;
    longint results_taken = 0;

    function new();
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("%t ERROR cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // Core reset clears every entry, message, queue and register
    function void core_reset();
      enable = 1;
      min_free = 0;
      seed_staged = 0;
      seed = 0;
      sequence_counter = 0;
      status = 0;
      foreach (counter[i])
        counter[i] = 0;
      renumber_slots_known = 1;
      renumber_timing = 0;
      renumber_end = -1;
      forced_counted.delete();
      live.delete();
      departed.delete();
      by_key.delete();
      wild.delete();
      foreach (msgs[i])
        msgs[i] = null;
      key_set.delete();
      ops.delete();
      results.delete();
      unlink_events.delete();
      refusal_events.delete();
      expected_refusals.delete();
      expected_codes.delete();
      claims.delete();
      min_free_racing = 0;
      applied_quarter = 0;
      group_base.delete();
      group_inexact.delete();

      // Results of headers still in the pipeline are lost
      results_taken = headers_taken;
    endfunction

    function void count(bit [7:0] address);
      counter[address - REG_HEADERS] += 1;
    endfunction

    // Handshakes seen by the bench
    function void header_taken(bit [255:0] data);
      ref_op op;
      op = new();
      op.kind = OP_HEADER;
      op.header = data;
      op.snapshot = sequence_counter;
      op.posts_before = next_uid;
      op.cycle = cycle;
      op.racing = min_free_racing;
      op.racing_min_free = racing_min_free;
      ops.push_back(op);
      headers_taken++;
      count(REG_HEADERS);
    endfunction

    function ref_entry post_taken(bit [127:0] data);
      ref_op op;
      op = new();
      op.kind = OP_POST;
      op.entry = new(next_uid++, sequence_counter, data);
      op.entry.taken = cycle;
      op.cycle = cycle;
      sequence_counter = next_sequence(sequence_counter);
      ops.push_back(op);
      return op.entry;
    endfunction

    function void result_taken(bit [191:0] data);
      ref_result result;
      bit [1:0] result_status;
      bit [7:0] id;
      bit [31:0] granted;
      result = new();
      result.data = data;
      result.cycle = cycle;
      results_taken++;
      result_status = data[1:0];
      id = data[9:2];
      granted = data[95:64];

      // Any free ID is allowed, so the model takes the design's and only checks it is not in flight
      if ((result_status == ST_MATCHED || result_status == ST_TRUNCATED) && granted != 0) begin
        if (msgs[id] != null)
          fail($sformatf("result gives message ID %0d, which is still in flight", id));
        result.msg = new();
        result.msg.id = id;
        result.msg.granted = granted;
        result.msg.remaining = granted;
        msgs[id] = result.msg;
      end
      results.push_back(result);
      advance();
    endfunction

    function void event_taken(bit [63:0] data);
      if (data[1:0] == EV_UNLINKED)
        unlink_events.push_back(data);
      else if (data[1:0] == EV_REFUSED || data[1:0] == EV_DISABLED)
        refusal_events.push_back(data);
      else
        fail($sformatf("event with unknown code %0d: %h", data[1:0], data));
      match_refusals();
      advance();
    endfunction

    // Completion on channel, with the bytes subtracted from the message
    function void completion_taken(int channel, bit [63:0] data);
      bit [7:0] id;
      bit [31:0] bytes;
      ref_msg msg;
      id = data[39:32];
      bytes = data[31:0];
      count(REG_COMPLETIONS);
      msg = msgs[id];
      if (msg == null || id[7] != channel[0]) begin
        count(REG_CPL_DROPPED);
        return;
      end
      if (bytes > msg.remaining) begin
        count(REG_CPL_ERRORS);
        retire(msg);
      end else if (bytes == msg.remaining) begin
        retire(msg);
      end else begin
        msg.remaining -= bytes;
      end
    endfunction

    function void retire(ref_msg msg);
      msgs[msg.id] = null;
      msg.remaining = 0;
      msg.retired = 1;
      if (msg.entry != null) begin
        msg.entry.outstanding--;
        check_done(msg.entry);
      end
      match_unlinks();
    endfunction

    function void check_done(ref_entry entry);
      if (entry.exhausted && entry.outstanding == 0 && !entry.done) begin
        entry.done = 1;
        count(REG_UNLINKS);
        if (entry.renumber_pending)
          group_inexact[entry.renumber_group] = 1;
      end
    endfunction

    // The counter has entered quarter q: the entries live in quarter q-1 move to q's reserved block, in
    // posting order. The design moves them one at a time, so until STATUS bit 2 has been read as 0 a result
    // may carry either sequence. The model gives them their new numbers at once, which keeps their order
    // and what every header matches.
    function void enter_quarter(bit [1:0] quarter);
      int group;
      int moved;
      if (quarter == applied_quarter)
        return;
      applied_quarter = quarter;
      group = group_base.size();
      group_base.push_back({quarter, 30'd0});
      group_inexact.push_back(0);
      moved = 0;
      foreach (live[i])
        if (live[i].seq[31:30] == quarter - 2'd1) begin
          if (live[i].done)
            group_inexact[group] = 1;
          live[i].earlier_seqs.push_back(live[i].seq);
          live[i].seq = {quarter, 30'd0} + moved;
          live[i].renumber_pending = 1;
          live[i].renumber_group = group;
          live[i].seen_renumbered = 0;
          moved++;
        end
      if (moved > 0 && !renumber_counting)
        renumber_slots_known = 0;
      if (moved > 0) begin
        renumber_end = -1;
        renumber_end_how = "";
      end
    endfunction

    function bit renumbering();
      foreach (live[i])
        if (live[i].renumber_pending)
          return 1;
      return 0;
    endfunction

    // The bench counts the operations that the 1,024-cycle rule puts ahead of a header or post, from the
    // header slots it sees lost at the ports
    function void renumber_count_begin();
      renumber_counting = 1;
    endfunction

    function void renumber_slots_taken(int slots);
      counter[REG_RENUMBER_SLOTS - REG_HEADERS] += slots;
    endfunction

    // Once the bench stops counting, an engine that may still be at work leaves the counter unknown. The
    // engine takes no slot once STATUS bit 2 has fallen, so the count stays known once the
    // quarter before the counter's is empty.
    function void renumber_count_end();
      renumber_counting = 0;
      if (renumbering())
        renumber_slots_known = 0;
    endfunction

    // The bench times the end of renumbering: res_ready stays high and every header slot lost at the port
    // is a forced operation
    function void renumber_timing_begin();
      renumber_timing = 1;
      forced_counted.delete();
    endfunction

    function void renumber_timing_end();
      renumber_timing = 0;
    endfunction

    // A forced operation: the port refused a header at the given edge
    function void renumber_forced(longint refused);
      longint taken;
      taken = refused - 1;
      if (renumber_end >= 0 && taken > renumber_end) begin
        renumber_late(taken);
        return;
      end
      forced_counted.push_back(taken);
      counter[REG_RENUMBER_SLOTS - REG_HEADERS] += 1;
    endfunction

    function void renumber_late(longint taken);
      forced_late++;
      fail($sformatf("renumbering operation took a header slot at edge %0d, %0d after STATUS bit 2 fell at edge %0d (%s)",
                     taken, taken - renumber_end, renumber_end, renumber_end_how));
    endfunction

    // The forced operation refused at the given edge is the rewrite of the last entry of quarter q-1
    function void renumber_last_move(longint refused);
      renumber_end_at(refused - 1 + 7, "last move");
    endfunction

    // STATUS bit 2 falls at the given edge: headers taken from then on see every new number, and an
    // operation already counted after it is an error
    function void renumber_end_at(longint fall, string how);
      int i;
      renumber_end = fall;
      renumber_end_how = how;
      foreach (live[k])
        if (live[k].renumber_pending && !live[k].done) begin
          live[k].renumber_pending = 0;
          live[k].confirmed_cycle = fall;
        end
      i = 0;
      while (i < forced_counted.size()) begin
        if (forced_counted[i] > fall) begin
          renumber_late(forced_counted[i]);
          counter[REG_RENUMBER_SLOTS - REG_HEADERS] -= 1;
          forced_counted.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    // RENUMBER_SLOTS as it stands after the given edge, from the operations counted so far
    function bit [31:0] renumber_slots_after(longint after);
      bit [31:0] value;
      value = counter[REG_RENUMBER_SLOTS - REG_HEADERS];
      foreach (forced_counted[i])
        if (forced_counted[i] + 2 > after)
          value--;
      return value;
    endfunction

    // An entry still to be moved that unlinks in a header's result is the last of quarter q-1 when no
    // other entry of its group is left to move
    function bit renumber_last_entry(ref_entry entry);
      if (!entry.renumber_pending)
        return 0;
      foreach (live[i])
        if (live[i] != entry && live[i].renumber_pending && live[i].renumber_group == entry.renumber_group)
          return 0;
      return 1;
    endfunction

    // STATUS bit 2 has been read as 0: headers taken from now on see every new number
    function void renumber_confirmed();
      foreach (live[i])
        if (live[i].renumber_pending) begin
          live[i].renumber_pending = 0;
          live[i].confirmed_cycle = cycle;
        end
    endfunction

    // A sequence that a result or event of the entry may carry, for a header taken at the given cycle
    function bit seq_accepted(ref_entry entry, bit [31:0] value, longint taken, bit low_bits_only = 0);
      bit [31:0] mask;
      mask = low_bits_only ? 32'h0007_FFFF : 32'hFFFF_FFFF;
      if (((value ^ entry.seq) & mask) == 0)
        return 1;
      if (entry.renumber_pending || taken < entry.confirmed_cycle)
        foreach (entry.earlier_seqs[i])
          if (((value ^ entry.earlier_seqs[i]) & mask) == 0)
            return 1;
      if (entry.renumber_group >= 0 && group_inexact[entry.renumber_group]) begin
        bit [31:0] offset;
        offset = (value - group_base[entry.renumber_group]) & mask;
        if (offset < 1024 + list_slots && (low_bits_only || value[31:30] == group_base[entry.renumber_group][31:30]))
          return 1;
      end
      return 0;
    endfunction

    // A new number seen in a result: entries renumbered into one quarter keep their posting order
    function void renumber_seen(ref_entry entry, bit [31:0] value);
      if (entry.renumber_group < 0 || value[31:30] != group_base[entry.renumber_group][31:30]
          || value[29:0] >= 1024 + list_slots)
        return;
      entry.seen_seq = value;
      entry.seen_renumbered = 1;
      foreach (live[i])
        if (live[i] != entry && live[i].renumber_group == entry.renumber_group && live[i].seen_renumbered
            && (live[i].uid < entry.uid) != (live[i].seen_seq < value))
          fail($sformatf("renumbered sequences out of posting order: 0x%08h for %s, 0x%08h for %s", value,
                         entry.describe(), live[i].seen_seq, live[i].describe()));
    endfunction

    // A MIN_FREE write has been sent. The design applies it at some edge before its answer, and a header
    // uses the value in force when it enters stage 3, so every header from a few cycles before the request
    // to the answer may use either value. Such a header may leave its entry's exhaustion open, to be
    // settled by the next result on the entry or by its unlink event.
    function void min_free_sent(bit [31:0] data);
      min_free_racing = 1;
      racing_min_free = data;
      foreach (ops[i])
        if (ops[i].kind == OP_HEADER && ops[i].cycle + 8 >= cycle) begin
          ops[i].racing = 1;
          ops[i].racing_min_free = data;
        end
    endfunction

    function void min_free_settled();
      min_free_racing = 0;
    endfunction

    function void settle_exhaustion(ref_entry entry, bit exhausted);
      entry.exhaustion_open = 0;
      if (exhausted) begin
        entry.exhausted = 1;
        check_done(entry);
      end
    endfunction

    // A register write that takes effect between two requests. The counter gives every later post its
    // sequence and every later header its snapshot when they are taken, so a SEQUENCE write is judged and
    // loaded here, even while earlier headers still wait for their results. The write's place among the
    // requests only decides when the entries of the quarter before it are renumbered.
    function void write_taken(bit [7:0] address, bit [31:0] data);
      ref_op op;
      op = new();
      op.kind = OP_WRITE;
      op.address = address;
      op.data = data;
      op.cycle = cycle;
      if (address == REG_SEQUENCE) begin
        op.applied = sequence_write_allowed(data);
        if (op.applied)
          sequence_counter = data;
        else
          status[1] = 1;
      end
      ops.push_back(op);
      advance();
    endfunction

    // Process the arrival order as far as the observations allow
    function void advance();
      while (ops.size() > 0) begin
        ref_op op;
        bit [31:0] after;
        op = ops[0];
        if (op.kind == OP_HEADER) begin
          if (results.size() == 0)
            break;
          void'(ops.pop_front());
          check_result(op, results.pop_front());
        end else if (op.kind == OP_POST) begin
          decision_e decision;
          decision = decide_post(op.entry);
          if (decision == DECIDE_OPEN)
            break;
          void'(ops.pop_front());
          apply_post(op.entry, decision);
          after = next_sequence(op.entry.seq);
          enter_quarter(after[31:30]);
        end else begin
          void'(ops.pop_front());
          apply_write(op);
        end
      end
      if (ops.size() == 0 && results.size() > 0) begin
        fail($sformatf("result %h has no header", results[0].data));
        results.delete();
      end
      match_unlinks();
      forget_departed();
    endfunction

    function void forget_departed();
      longint oldest;
      oldest = cycle + 1;
      foreach (ops[i])
        if (ops[i].kind == OP_POST) begin
          oldest = ops[i].entry.taken;
          break;
        end
      while (departed.size() > 0 && departed[0].unlink_seen < oldest)
        void'(departed.pop_front());
    endfunction

    // Wildcard-list entries that may be live
    function int list_upper();
      int n;
      n = 0;
      foreach (live[i])
        if (live[i].maybe_live() && live[i].placement != PLACE_TABLE)
          n++;
      return n;
    endfunction

    function int set_of(ref_entry entry);
      if (!entry.exact)
        return -1;
      if (entry.handle_known && !entry.handle[10])
        return entry.handle[7:0];
      if (key_set.exists(entry.key))
        return key_set[entry.key];
      return -1;
    endfunction

    function int key_set_of(bit [63:0] key);
      if (key_set.exists(key))
        return key_set[key];
      return -1;
    endfunction

    // What a post's placement depends on, in one pass over the live entries, because with a full table
    // this is the model's main cost: the wildcard list's occupancy as far as it is known, the ways of the
    // post's set that are used for sure and that may be used, and the quarter rule (2 when a live entry
    // two quarters behind refuses the post for sure, 1 when one may still be live). Every entry in live
    // is placed and has not unlinked, so it may be live, and it is live for sure until it is done.
    function post_view_t post_view(ref_entry post);
      post_view_t view;
      int set;
      bit [1:0] behind;
      bit [1:0] behind_next;
      bit [31:0] next;
      view = '{default: 0};
      set = post.exact ? key_set_of(post.key) : -1;
      behind = post.seq[31:30] - 2'd2;
      next = next_sequence(post.seq);
      behind_next = next[31:30] - 2'd2;
      foreach (live[i]) begin
        ref_entry entry;
        entry = live[i];
        if (entry.placement != PLACE_TABLE) begin
          view.list_upper++;
          if (!entry.done && entry.placement == PLACE_LIST)
            view.list_lower++;
        end
        if (entry.seq[31:30] == behind || entry.seq[31:30] == behind_next) begin
          if (!entry.done)
            view.quarter = 2;
          else if (view.quarter == 0)
            view.quarter = 1;
        end else if (entry.renumber_pending && view.quarter == 0) begin
          foreach (entry.earlier_seqs[k])
            if (entry.earlier_seqs[k][31:30] == behind || entry.earlier_seqs[k][31:30] == behind_next)
              view.quarter = 1;
        end
        if (post.exact && entry.exact && entry.placement != PLACE_LIST) begin
          int other;
          other = set;
          if (entry.key != post.key && set >= 0)
            other = set_of(entry);
          if (set < 0 || other < 0 || other == set)
            view.set_maybe++;
          if (!entry.done && entry.placement == PLACE_TABLE
              && (entry.key == post.key || (set >= 0 && other == set)))
            view.set_surely++;
        end
      end
      foreach (departed[i]) begin
        ref_entry entry;
        entry = departed[i];
        if (entry.unlink_seen < post.taken)
          continue;
        if (entry.placement != PLACE_TABLE)
          view.list_upper++;
        if ((entry.seq[31:30] == behind || entry.seq[31:30] == behind_next) && view.quarter == 0)
          view.quarter = 1;
        if (post.exact && entry.exact && entry.placement != PLACE_LIST) begin
          int other;
          other = entry.key == post.key ? set : set_of(entry);
          if (set < 0 || other < 0 || other == set)
            view.set_maybe++;
        end
      end
      return view;
    endfunction

    // Placed or refused; open where the design's hash or unlink timing decides
    function decision_e decide_post(ref_entry entry);
      post_view_t view;
      bit certain_refuse;
      bit certain_place;
      enter_quarter(entry.seq[31:30]);
      if (!enable)
        return DECIDE_REFUSE;
      view = post_view(entry);
      viewed_post = entry;
      viewed = view;
      if (!entry.exact) begin
        certain_refuse = view.list_lower >= list_slots;
        certain_place = view.list_upper < list_slots;
      end else begin
        certain_refuse = view.list_lower >= list_slots && view.set_surely >= TABLE_WAYS;
        certain_place = view.list_upper < list_slots || view.set_maybe < TABLE_WAYS;
      end
      if (view.quarter == 2 || certain_refuse)
        return DECIDE_REFUSE;
      if (view.quarter == 0 && certain_place)
        return DECIDE_PLACE;
      return resolve_post(entry);
    endfunction

    // Where the hash or the moment a freed way or slot becomes usable decides, the model takes the
    // outcome it sees: the refusal event, or whether the next header is answered as disabled
    function decision_e resolve_post(ref_entry entry);
      int next_header;
      if (expected_refusals.size() == 0 && refusal_events.size() > 0)
        return refusal_events[0][31:13] == entry.seq[18:0] ? DECIDE_REFUSE : DECIDE_PLACE;
      next_header = -1;
      for (int i = 1; i < ops.size(); i++)
        if (ops[i].kind == OP_HEADER) begin
          next_header = i;
          break;
        end
      if (next_header < 0 || results.size() == 0)
        return DECIDE_OPEN;
      if (results[0].data[1:0] != ST_DISABLED)
        return DECIDE_PLACE;
      if (next_header == 1)
        return DECIDE_REFUSE;
      return DECIDE_OPEN;
    endfunction

    function void apply_post(ref_entry entry, decision_e decision);
      post_view_t view;

      // The view that decided the post still holds, as apply_post follows decide_post at once
      if (decision == DECIDE_REFUSE && !enable)
        view = '{default: 0};
      else if (entry == viewed_post)
        view = viewed;
      else
        view = post_view(entry);
      viewed_post = null;
      if (decision == DECIDE_REFUSE) begin
        if (enable && view.quarter == 0) begin
          ref_claim claim;
          claim = new();
          claim.post = entry;
          foreach (live[i])
            if (live[i].maybe_live())
              claim.present.push_back(live[i]);
          foreach (departed[i])
            if (departed[i].unlink_seen >= entry.taken)
              claim.present.push_back(departed[i]);
          claims.push_back(claim);
        end
        entry.refused = 1;
        expected_refusals.push_back(entry.seq);
        expected_codes.push_back(enable ? EV_DISABLED : EV_REFUSED);
        enable = 0;
        count(REG_REFUSALS);
        match_refusals();
        return;
      end

      entry.placed = 1;
      count(REG_POSTS);
      if (entry.exact) begin
        entry.table_possible = !(view.list_lower < list_slots && view.set_surely >= TABLE_WAYS);
        entry.list_possible = view.list_lower < list_slots && view.set_maybe >= TABLE_WAYS;
        if (!entry.list_possible)
          entry.placement = PLACE_TABLE;
        else if (!entry.table_possible)
          entry.placement = PLACE_LIST;
        begin
          ref_entry same[$];
          if (by_key.exists(entry.key))
            same = by_key[entry.key];
          same.push_back(entry);
          by_key[entry.key] = same;
        end
      end else begin
        entry.placement = PLACE_LIST;
        entry.table_possible = 0;
        wild.push_back(entry);
      end
      live.push_back(entry);
    endfunction

    function void apply_write(ref_op op);
      bit [7:0] address;
      bit [31:0] data;
      address = op.address;
      data = op.data;
      case (address)
        REG_CONTROL:  enable = data[0];
        REG_STATUS:   status &= ~data[1:0];
        REG_MIN_FREE: min_free = data;
        REG_SEED_LO:  seed_staged = data;
        REG_SEED_HI: begin
          if (live.size() == 0) begin
            seed = {data, seed_staged};
            key_set.delete();
          end else begin
            status[0] = 1;
          end
        end
        REG_SEQUENCE: begin
          if (op.applied)
            enter_quarter(data[31:30]);
        end
        default: begin
          if (is_counter(address))
            counter[address - REG_HEADERS] = 0;
          if (address == REG_RENUMBER_SLOTS)
            renumber_slots_known = renumber_counting || !renumbering();
        end
      endcase
    endfunction

    // A SEQUENCE write with entries live needs a value past the reserved block, not before the counter,
    // and in the quarter of every live entry or the one after it. An entry still being renumbered may be
    // in its old quarter. A post taken earlier that the model has not placed yet, behind a header that
    // waits for its result, was placed or refused before the design applied the write, and counts as live.
    function bit sequence_write_allowed(bit [31:0] value);
      bit [31:0] ahead;
      ref_entry present[$];
      present = live;
      foreach (ops[i])
        if (ops[i].kind == OP_POST)
          present.push_back(ops[i].entry);
      if (present.size() == 0)
        return 1;
      ahead = value - sequence_counter;
      if (value[29:0] < 2048 || ahead[31])
        return 0;
      foreach (present[i]) begin
        if (present[i].seq[31:30] != value[31:30] && present[i].seq[31:30] != value[31:30] - 2'd1)
          return 0;
        if (present[i].renumber_pending)
          foreach (present[i].earlier_seqs[k])
            if (present[i].earlier_seqs[k][31:30] != value[31:30]
                && present[i].earlier_seqs[k][31:30] != value[31:30] - 2'd1)
              return 0;
      end
      return 1;
    endfunction

    // Expected register content; mask gives the bits the specification defines
    function bit [31:0] read_value(bit [7:0] address, output bit [31:0] mask);
      mask = '1;
      case (address)
        REG_CONTROL: begin
          mask = 32'h1;
          return {31'b0, enable};
        end
        REG_STATUS: begin
          mask = renumbering() ? 32'h3 : 32'h7;
          return {30'b0, status};
        end
        REG_MIN_FREE: return min_free;
        REG_SEED_LO:  return seed[31:0];
        REG_SEED_HI:  return seed[63:32];
        REG_SEQUENCE: return sequence_counter;
        REG_IN_USE:   return live.size();
        REG_RENUMBER_SLOTS: begin
          if (!renumber_slots_known)
            mask = 0;
          return counter[REG_RENUMBER_SLOTS - REG_HEADERS];
        end
        default: begin
          if (is_counter(address))
            return counter[address - REG_HEADERS];
          return 0;
        end
      endcase
    endfunction

    // Oldest matching entry, as the specification selects it
    function ref_entry find_winner(ref_op op);
      ref_entry winner;
      ref_entry candidates[$];
      bit [63:0] key;
      winner = null;
      key = op.header[63:0];
      if (by_key.exists(key))
        candidates = by_key[key];
      foreach (candidates[i]) begin
        ref_entry entry;
        entry = candidates[i];
        if (!entry.exhausted && entry.hits(op.header[47:0], op.header[63:48], op.snapshot, op.posts_before)) begin
          // A handle that may be null is tested apart from any read through it:
          // a line-coverage build evaluates both sides of || and &&
          if (winner == null)
            winner = entry;
          else if (seq_before(entry.seq, winner.seq))
            winner = entry;
        end
      end
      foreach (wild[i]) begin
        ref_entry entry;
        entry = wild[i];
        if (!entry.exhausted && entry.hits(op.header[47:0], op.header[63:48], op.snapshot, op.posts_before)) begin
          // A handle that may be null is tested apart from any read through it:
          // a line-coverage build evaluates both sides of || and &&
          if (winner == null)
            winner = entry;
          else if (seq_before(entry.seq, winner.seq))
            winner = entry;
        end
      end
      return winner;
    endfunction

    function void check_result(ref_op op, ref_result result);
      bit [191:0] seen;
      bit [191:0] expected;
      ref_entry winner;
      bit [31:0] free_space;
      bit [31:0] length;
      bit [31:0] granted;
      bit [1:0] result_status;
      bit last;
      seen = result.data;
      expected = '0;
      expected[191:128] = op.header[159:96];
      length = op.header[95:64];

      if (!enable) begin
        expected[1:0] = ST_DISABLED;
        if (seen !== expected)
          fail($sformatf("header %h: result %h, expected disabled %h", op.header[159:0], seen, expected));
        drop_message(result);
        return;
      end

      // An entry whose exhaustion is open is settled by what this header got
      forever begin
        winner = find_winner(op);
        if (winner == null)
          break;
        if (!winner.exhaustion_open)
          break;
        settle_exhaustion(winner, !((seen[1:0] == ST_MATCHED || seen[1:0] == ST_TRUNCATED)
                                    && seen[127:96] == winner.seq));
      end
      if (winner == null) begin
        count(REG_MISSES);
        expected[1:0] = ST_NO_MATCH;
        if (seen !== expected)
          fail($sformatf("header %h: result %h, expected no match %h", op.header[159:0], seen, expected));
        drop_message(result);
        return;
      end

      // Reservation
      count(REG_MATCHES);
      free_space = winner.limit - winner.offset;
      if (length <= free_space) begin
        granted = length;
        result_status = ST_MATCHED;
      end else begin
        granted = free_space;
        result_status = ST_TRUNCATED;
        count(REG_TRUNCATIONS);
      end
      expected[1:0] = result_status;
      expected[63:32] = winner.offset;
      expected[95:64] = granted;
      expected[127:96] = seq_accepted(winner, seen[127:96], op.cycle) ? seen[127:96] : winner.seq;
      if (seen[127:96] != winner.seq || winner.renumber_group >= 0)
        renumber_seen(winner, seen[127:96]);
      expected[9:2] = granted == 0 ? 8'd0 : seen[9:2];
      expected[20:10] = seen[20:10];
      if (seen !== expected)
        fail($sformatf("header %h: result %h, expected %h from %s", op.header[159:0], seen, expected,
                       winner.describe()));
      check_handle(winner, seen[20:10], "result");

      winner.offset += granted;
      winner.results++;
      if (result_status == ST_TRUNCATED || free_space - granted < min_free) begin
        if (op.racing && free_space - granted >= op.racing_min_free && result_status != ST_TRUNCATED)
          winner.exhaustion_open = 1;
        else
          winner.exhausted = 1;
      end else if (op.racing && free_space - granted < op.racing_min_free) begin
        winner.exhaustion_open = 1;
      end
      if (granted != 0) begin
        if (result.msg == null) begin
          drop_message(result);
        end else begin
          result.msg.entry = winner;
          winner.outstanding++;
          if (result.msg.retired)
            winner.outstanding--;
        end
      end else begin
        drop_message(result);
      end
      last = renumber_timing && granted == 0 && winner.exhausted && winner.outstanding == 0 && !winner.done
          && renumber_last_entry(winner);
      check_done(winner);
      if (last)
        renumber_end_at(result.cycle, "unlink of the last entry");
    endfunction

    // A result that should not carry a message frees what result_taken set up
    function void drop_message(ref_result result);
      if (result.msg != null)
        if (msgs[result.msg.id] == result.msg)
          msgs[result.msg.id] = null;
    endfunction

    // The way or slot is the design's choice, so the model learns each handle at its first result and
    // checks one live entry per handle and a placement that the state allowed
    function void check_handle(ref_entry entry, bit [10:0] handle, string where);
      if (entry.handle_known) begin
        if (handle != entry.handle)
          fail($sformatf("%s gives handle 0x%03h, expected 0x%03h for %s", where, handle, entry.handle,
                         entry.describe()));
        return;
      end
      if (handle[10]) begin
        if (handle[9:4] != 0 || handle[3:0] >= list_slots)
          fail($sformatf("%s gives wildcard handle 0x%03h beyond the list", where, handle));
        if (!entry.list_possible)
          fail($sformatf("%s puts %s in the wildcard list, but its set had a free way", where,
                         entry.describe()));
        entry.placement = PLACE_LIST;
      end else begin
        if (!entry.exact)
          fail($sformatf("%s gives table handle 0x%03h to wildcard %s", where, handle, entry.describe()));
        else if (!entry.table_possible)
          fail($sformatf("%s puts %s in the table, but its set was full", where, entry.describe()));
        if (entry.exact) begin
          if (handle[7:0] != hash_set(entry.key, seed))
            fail($sformatf("%s puts key %h in set %0d, but the hash under seed %h gives set %0d", where,
                           entry.key, handle[7:0], seed, hash_set(entry.key, seed)));
          if (key_set.exists(entry.key) && key_set[entry.key] != handle[7:0])
            fail($sformatf("%s puts key %h in set %0d, earlier in set %0d", where, entry.key, handle[7:0],
                           key_set[entry.key]));
          key_set[entry.key] = handle[7:0];
        end
        entry.placement = PLACE_TABLE;
      end
      foreach (live[i])
        if (live[i] != entry && live[i].handle_known && live[i].handle == handle && !live[i].done)
          fail($sformatf("%s gives handle 0x%03h to %s, still held by %s", where, handle, entry.describe(),
                         live[i].describe()));
      entry.handle_known = 1;
      entry.handle = handle;
    endfunction

    // Refusal events leave in posting order
    function void match_refusals();
      while (expected_refusals.size() > 0 && refusal_events.size() > 0) begin
        bit [63:0] seen;
        bit [31:0] seq;
        bit [1:0] code;
        seen = refusal_events.pop_front();
        seq = expected_refusals.pop_front();
        code = expected_codes.pop_front();
        if (seen !== {32'h0, seq[18:0], 11'h0, code})
          fail($sformatf("refusal event %h, expected code %0d for the post of sequence 0x%08h", seen, code,
                         seq));
      end
    endfunction

    // Unlink events may leave in any order, and any time after their entry is exhausted and idle
    function void match_unlinks();
      int i;
      i = 0;
      while (i < unlink_events.size()) begin
        bit [63:0] seen;
        ref_entry found;
        int position;
        ref_entry early;
        seen = unlink_events[i];
        found = null;
        early = null;
        position = -1;
        foreach (live[j]) begin
          if (!seq_accepted(live[j], {13'b0, seen[31:13]}, cycle, 1))
            continue;
          if (live[j].exhaustion_open && live[j].outstanding == 0)
            settle_exhaustion(live[j], 1);
          if (!live[j].done) begin
            if (live[j].exhausted || live[j].exhaustion_open)
              early = live[j];
            continue;
          end
          if (found == null || (live[j].handle == seen[12:2] && live[j].offset == seen[63:32])) begin
            found = live[j];
            position = j;
          end
        end

        // An exhausted entry with messages in flight must not unlink yet
        if (found == null && early != null) begin
          fail($sformatf("unlink event %h for %s with %0d messages in flight", seen, early.describe(),
                         early.outstanding));
          unlink_events.delete(i);
          continue;
        end
        if (found == null) begin
          i++;
          continue;
        end
        if (seen[12:2] != found.handle || seen[63:32] != found.offset)
          fail($sformatf("unlink event %h: expected handle 0x%03h and final offset %0d for %s", seen,
                         found.handle, found.offset, found.describe()));
        unlink_events.delete(i);
        found.unlinked = 1;
        found.unlink_seen = cycle;
        live.delete(position);
        departed.push_back(found);
        forget(found);
      end
    endfunction

    function void forget(ref_entry entry);
      if (entry.exact && by_key.exists(entry.key)) begin
        ref_entry same[$];
        same = by_key[entry.key];
        foreach (same[i])
          if (same[i] == entry) begin
            same.delete(i);
            break;
          end
        if (same.size() == 0)
          by_key.delete(entry.key);
        else
          by_key[entry.key] = same;
      end else begin
        foreach (wild[i])
          if (wild[i] == entry) begin
            wild.delete(i);
            break;
          end
      end
    endfunction

    // Posts still open once the design has gone quiet were placed
    function void settle();
      while (ops.size() > 0 && ops[0].kind == OP_POST) begin
        ref_op op;
        decision_e decision;
        op = ops[0];
        decision = decide_post(op.entry);
        if (decision == DECIDE_OPEN)
          decision = DECIDE_PLACE;
        void'(ops.pop_front());
        apply_post(op.entry, decision);
        advance();
      end
      advance();
    endfunction

    // Everything sent has been answered and every exhausted, idle entry has unlinked
    function void check_quiet(string where);
      settle();

      // Quiet, with every message retired: an entry that was exhausted has unlinked by now
      foreach (live[i])
        if (live[i].exhaustion_open)
          settle_exhaustion(live[i], 0);
      if (ops.size() > 0)
        fail($sformatf("%s: %0d requests without their result", where, ops.size()));
      if (results.size() > 0)
        fail($sformatf("%s: %0d results not checked", where, results.size()));
      foreach (unlink_events[i])
        fail($sformatf("%s: unlink event %h matches no exhausted, idle entry", where, unlink_events[i]));
      unlink_events.delete();
      foreach (refusal_events[i])
        fail($sformatf("%s: refusal event %h was not expected", where, refusal_events[i]));
      refusal_events.delete();
      foreach (expected_refusals[i])
        fail($sformatf("%s: no event for the refused post of sequence 0x%08h", where, expected_refusals[i]));
      expected_refusals.delete();
      expected_codes.delete();
      foreach (live[i])
        if (live[i].done)
          fail($sformatf("%s: no unlink event for %s", where, live[i].describe()));
      check_claims();
    endfunction

    // Once handles are known, a refusal must have met a full list, and for an exact post a full set
    function void check_claims();
      int i;
      i = 0;
      while (i < claims.size()) begin
        ref_claim claim;
        int in_list;
        int in_set;
        int unknown_list;
        int unknown_set;
        int set;
        claim = claims[i];
        in_list = 0;
        in_set = 0;
        unknown_list = 0;
        unknown_set = 0;
        set = claim.post.exact ? key_set_of(claim.post.key) : -1;
        foreach (claim.present[j]) begin
          ref_entry entry;
          entry = claim.present[j];
          if (entry.placement == PLACE_LIST)
            in_list++;
          else if (entry.placement == PLACE_UNKNOWN)
            unknown_list++;
          if (entry.exact && entry.placement != PLACE_LIST) begin
            if (set_of(entry) < 0 || set < 0)
              unknown_set++;
            else if (set_of(entry) == set)
              in_set++;
          end
        end
        if (in_list + unknown_list < list_slots) begin
          fail($sformatf("post of sequence 0x%08h was refused with at most %0d wildcard-list entries live",
                         claim.post.seq, in_list + unknown_list));
          claims.delete(i);
        end else if (claim.post.exact && set >= 0 && in_set + unknown_set < TABLE_WAYS) begin
          fail($sformatf("post of sequence 0x%08h was refused with at most %0d ways of its set live",
                         claim.post.seq, in_set + unknown_set));
          claims.delete(i);
        end else if (unknown_list == 0 && (!claim.post.exact || (set >= 0 && unknown_set == 0))) begin
          claims.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    // Queries for the stimulus
    function int events_due();
      int n;
      n = expected_refusals.size() + ops.size();
      foreach (live[i])
        if (live[i].done)
          n++;
      return n;
    endfunction

    function int live_count();
      return live.size();
    endfunction

    function int live_with_key(bit [63:0] key);
      ref_entry same[$];
      if (!by_key.exists(key))
        return 0;
      same = by_key[key];
      return same.size();
    endfunction
  endclass

endpackage
