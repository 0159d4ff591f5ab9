// Headers and posts enter stage 1 in arrival order. A post is placed at
// stage 2, and a header reads the four ways at stage 2, compares them and the
// wildcard list at stage 3, takes the oldest hit and its reservations at stage
// 4 and has its offset carved by the reservation unit at stages 5 and 6. Only
// stage 4 can wait, and it holds stages 0 to 3 behind it. When a header
// exhausts an entry that a younger header has already selected, every younger
// header is squashed, its stage-4 work is undone, and it issues again from the
// header buffer.

module mle_pipeline #(
  parameter int WILDCARD_ENTRIES = 6
) (
  input  logic              clk,
  input  logic              rst_n_sync,
  input  logic              rst_n_port,
  input  logic              scan_en,

  // Stage 0: skid buffer heads
  input  logic              header_valid,
  input  logic [191:0]      header_data,
  output logic              header_take,
  input  logic              post_valid,
  input  logic [159:0]      post_data,
  output logic              post_take,
  input  logic              post_arriving,
  input  logic              post_hold,

  // Configuration
  input  logic              cfg_enable,
  input  logic [31:0]       cfg_min_free,
  input  logic [63:0]       cfg_seed,
  output logic              flow_disable,
  output logic              update_window,
  output logic [10:0]       in_use_count,

  // Tracker
  input  logic              alloc_ready,
  input  logic [7:0]        alloc_id,
  output logic              alloc_take,
  output logic              init_valid,
  output logic [7:0]        init_id,
  output logic [31:0]       init_bytes,
  output logic [10:0]       init_handle,
  output logic [2:0]        release_valid,
  output logic [2:0][7:0]   release_id,
  input  logic [1:0]        retire_valid,
  input  logic [1:0][10:0]  retire_handle,
  output logic              cpl_enable,

  // Results and events
  output logic              res_valid,
  output logic [191:0]      res_data,
  input  logic              res_ready,
  output logic              unlink_valid,
  output logic [63:0]       unlink_data,
  input  logic              unlink_ready,

  // Counter increments
  output logic [3:0]        count_match,
  output logic [3:0]        count_miss,
  output logic [3:0]        count_truncation,
  output logic [3:0]        count_post,
  output logic [3:0]        count_refusal,
  output logic [3:0]        count_unlink,
  output logic [3:0]        count_replay,
  output logic [3:0]        count_retire_conflict
);

  localparam int CANDIDATES = 4 + WILDCARD_ENTRIES;
  localparam int BUFFER = 8;
  localparam int RESULT_FIFO_DEPTH = 4;
  localparam int RESULT_DEPTH = RESULT_FIFO_DEPTH + 2;

  // Serial-number order of posting sequences
  function automatic logic earlier(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] distance;
    distance = second - first;
    return ~distance[31] & (distance != 32'd0);
  endfunction

  // Signals shared across stages
  logic        stall;
  logic        advance;
  logic        squash_q;
  logic [2:0]  squash_slot_q;
  logic        enable_effective;

  // Stage 6 to earlier stages
  logic        exhaust6;
  logic [10:0] exhaust6_handle;

  // Flag writes land a cycle after they are decided, to keep the decode to
  // 1,024 flops off the stage-4 and stage-6 paths. Stages 3 and 4 mask
  // their hits with both the decided and the landing writes.
  logic        flag_write_q;
  logic [10:0] flag_handle_q;
  logic        flag_clear_valid_q;
  logic        flag_clear_fresh_q;
  logic        flag_restore_valid_q;
  logic        flag_restore_fresh_q;
  logic        exhaust_q;
  logic [10:0] exhaust_handle_q;

  // Stage 4 to stage 3
  logic                  advance4;
  logic                  header_match4;
  logic [CANDIDATES-1:0] winner4;
  logic                  clear_valid4;
  logic                  clear_fresh4;
  logic [CANDIDATES-1:0] s4_fresh_q;
  logic [CANDIDATES-1:0] s4_exhausts_q;

  // Header buffer
  // Every header in flight keeps its fields here until it leaves stage 6, so a
  // squashed header can be issued again in order.
  logic [BUFFER-1:0][63:0] buffer_key_q;
  logic [BUFFER-1:0][31:0] buffer_length_q;
  logic [BUFFER-1:0][63:0] buffer_opaque_q;
  logic [BUFFER-1:0][31:0] buffer_snapshot_q;
  logic [BUFFER-1:0]       buffer_passed_q;
  logic [BUFFER-1:0]       buffer_disabled_q;
  logic [2:0]              issue_q;
  logic [2:0]              tail_q;
  logic [3:0]              buffer_count_q;

  logic [2:0] replay_slot;
  logic replaying;
  logic issue_replay;
  logic issue_header;
  logic issue_post;
  logic post_first;
  logic buffer_room;
  logic free_slot6;

  // The first squashed header issues again in the cycle after the squash
  assign replay_slot = squash_q ? squash_slot_q + 3'd1 : issue_q;
  assign replaying = (replay_slot != tail_q);
  assign buffer_room = (buffer_count_q != 4'(BUFFER));

  // A post goes first unless the header was taken at or before the post's edge
  assign post_first = post_valid & (~header_valid | (post_data[159:128] != header_data[191:160]));

  assign issue_replay = advance & replaying;
  assign issue_header = advance & ~squash_q & ~replaying & header_valid & ~post_first & buffer_room;
  assign issue_post = advance & ~squash_q & ~replaying & post_first & ~post_hold;

  assign header_take = issue_header;
  assign post_take = issue_post;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_q <= 3'd0;
      tail_q <= 3'd0;
      buffer_count_q <= 4'd0;
    end else begin
      if (issue_replay || issue_header) begin
        issue_q <= replay_slot + 3'd1;
      end else begin
        issue_q <= replay_slot;
      end
      if (issue_header) begin
        tail_q <= tail_q + 3'd1;
      end
      buffer_count_q <= buffer_count_q + 4'(issue_header) - 4'(free_slot6);
    end
  end

  // The head of the header skid is written into the free slot at the tail
  // every cycle, whether or not it issues, to keep the stall off these
  // enables. The slot only counts once the header issues.
  for (genvar slot = 0; slot < BUFFER; slot++) begin : g_buffer
    logic load;
    assign load = header_valid & buffer_room & (tail_q == 3'(slot));
    always_ff @(posedge clk) begin
      if (load) begin
        buffer_key_q[slot] <= header_data[63:0];
        buffer_length_q[slot] <= header_data[95:64];
        buffer_opaque_q[slot] <= header_data[159:96];
        buffer_snapshot_q[slot] <= header_data[191:160];
      end
    end
  end

  // Stage 1: seeded hash
  logic        s1_valid_q;
  logic        s1_post_q;
  logic [2:0]  s1_slot_q;
  logic [63:0] s1_key_q;
  logic [31:0] s1_first_q;
  logic [31:0] s1_second_q;
  logic [31:0] s1_sequence_q;
  logic        s1_passed_q;
  logic        s1_disabled_q;
  logic        live1;
  logic [7:0]  set1;

  assign live1 = s1_valid_q & ~(squash_q & ~s1_post_q);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s1_valid_q <= 1'b0;
    end else if (advance) begin
      s1_valid_q <= issue_replay | issue_header | issue_post;
    end else begin
      s1_valid_q <= live1;
    end
  end

  // Key with length and snapshot for a header, or with limit and ignore bits for a post
  always_ff @(posedge clk) begin
    if (advance) begin
      if (issue_post) begin
        s1_post_q <= 1'b1;
        s1_slot_q <= 3'd0;
        s1_key_q <= post_data[63:0];
        s1_first_q <= post_data[95:64];
        s1_second_q <= post_data[127:96];
        s1_sequence_q <= post_data[159:128];
        s1_passed_q <= 1'b0;
        s1_disabled_q <= 1'b0;
      end else if (issue_replay) begin
        s1_post_q <= 1'b0;
        s1_slot_q <= replay_slot;
        s1_key_q <= buffer_key_q[replay_slot];
        s1_first_q <= buffer_length_q[replay_slot];
        s1_second_q <= buffer_snapshot_q[replay_slot];
        s1_sequence_q <= 32'd0;
        s1_passed_q <= buffer_passed_q[replay_slot];
        s1_disabled_q <= buffer_disabled_q[replay_slot];
      end else begin
        s1_post_q <= 1'b0;
        s1_slot_q <= tail_q;
        s1_key_q <= header_data[63:0];
        s1_first_q <= header_data[95:64];
        s1_second_q <= header_data[191:160];
        s1_sequence_q <= 32'd0;
        s1_passed_q <= 1'b0;
        s1_disabled_q <= 1'b0;
      end
    end
  end

  mle_hash u_hash (
    .key  (s1_key_q),
    .seed (cfg_seed),
    .set  (set1)
  );

  // Stage 2: table access and post placement
  logic        s2_valid_q;
  logic        s2_post_q;
  logic [2:0]  s2_slot_q;
  logic [63:0] s2_key_q;
  logic [31:0] s2_first_q;
  logic [31:0] s2_second_q;
  logic [31:0] s2_sequence_q;
  logic        s2_passed_q;
  logic        s2_disabled_q;
  logic [7:0]  s2_set_q;
  logic        live2;

  assign live2 = s2_valid_q & ~(squash_q & ~s2_post_q);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s2_valid_q <= 1'b0;
    end else if (advance) begin
      s2_valid_q <= live1;
    end else begin
      s2_valid_q <= live2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_post_q <= s1_post_q;
      s2_slot_q <= s1_slot_q;
      s2_key_q <= s1_key_q;
      s2_first_q <= s1_first_q;
      s2_second_q <= s1_second_q;
      s2_sequence_q <= s1_sequence_q;
      s2_passed_q <= s1_passed_q;
      s2_disabled_q <= s1_disabled_q;
      s2_set_q <= set1;
    end
  end

  // Disabled status is fixed the first time a header passes stage 2, which
  // keeps it in arrival order with the posts that disable matching
  logic disabled2;
  logic header_go2;
  logic post_go2;

  assign disabled2 = s2_passed_q ? s2_disabled_q : ~enable_effective;
  assign header_go2 = live2 & ~s2_post_q & advance;
  assign post_go2 = live2 & s2_post_q & advance;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER; slot++) begin
      if (header_valid && buffer_room && tail_q == 3'(slot)) begin
        buffer_passed_q[slot] <= 1'b0;
      end else if (header_go2 && s2_slot_q == 3'(slot)) begin
        buffer_passed_q[slot] <= 1'b1;
        buffer_disabled_q[slot] <= disabled2;
      end
    end
  end

  // Post placement
  logic [3:0]  set_in_use;
  logic        wildcard_free;
  logic [3:0]  wildcard_free_slot;
  logic        exact2;
  logic        way_free;
  logic [1:0]  free_way;
  logic [3:0]  quarter_live;
  logic        quarter_blocked;
  logic        place_table;
  logic        place_wildcard;
  logic        refuse2;
  logic [1:0]  refuse_code2;
  logic [10:0] post_handle2;
  logic [1:0]  quarter2;

  assign exact2 = (s2_second_q == 32'd0) & (s2_key_q[63:48] != 16'hFFFF);

  always_comb begin
    way_free = 1'b0;
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!set_in_use[way]) begin
        way_free = 1'b1;
        free_way = 2'(way);
      end
    end
  end

  // A post may not open the quarter that lies two quarters after a live one
  assign quarter2 = s2_sequence_q[31:30];
  assign quarter_blocked = quarter_live[quarter2 + 2'd2];

  assign place_table = enable_effective & ~quarter_blocked & exact2 & way_free;
  assign place_wildcard = enable_effective & ~quarter_blocked & ~place_table & wildcard_free;
  assign refuse2 = ~place_table & ~place_wildcard;
  assign refuse_code2 = enable_effective ? 2'd2 : 2'd1;
  assign post_handle2 = place_table ? {1'b0, free_way, s2_set_q} : {7'b1000000, wildcard_free_slot};

  // Flow control
  logic flow_disable_q;
  logic disable_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      flow_disable_q <= 1'b0;
      disable_pending_q <= 1'b0;
    end else begin
      flow_disable_q <= post_go2 & refuse2 & enable_effective;
      if (post_go2 && refuse2 && enable_effective) begin
        disable_pending_q <= 1'b1;
      end else if (!cfg_enable) begin
        disable_pending_q <= 1'b0;
      end
    end
  end

  // The register takes a cycle or two to clear CONTROL.enable, so the
  // refusal also holds matching off here until it has
  assign enable_effective = cfg_enable & ~disable_pending_q;
  assign flow_disable = flow_disable_q;

  // Match table
  logic [3:0][127:0] way_word;
  logic [127:0]      post_word;
  logic              header_read2;
  logic              table_write2;

  assign header_read2 = header_go2;
  assign table_write2 = post_go2 & place_table;
  assign post_word = {s2_first_q, s2_sequence_q, s2_key_q};

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic write_here;
    assign write_here = table_write2 & (free_way == 2'(way));

    mle_sram_table u_way (
      .clk   (clk),
      .ce    (header_read2 | write_here),
      .we    (write_here),
      .addr  (s2_set_q),
      .wdata (post_word),
      .rdata (way_word[way])
    );
  end

  // Stage 3: compare
  logic        s3_valid_q;
  logic        s3_post_q;
  logic [2:0]  s3_slot_q;
  logic [63:0] s3_key_q;
  logic [31:0] s3_snapshot_q;
  logic [31:0] s3_length_q;
  logic [32:0] s3_need_q;
  logic [7:0]  s3_set_q;
  logic        s3_disabled_q;
  logic [10:0] s3_handle_q;
  logic        s3_placed_q;
  logic        s3_refused_q;
  logic [1:0]  s3_code_q;
  logic [31:0] s3_sequence_q;
  logic        live3;

  assign live3 = s3_valid_q & ~(squash_q & ~s3_post_q);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s3_valid_q <= live2;
    end else begin
      s3_valid_q <= live3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_post_q <= s2_post_q;
      s3_slot_q <= s2_slot_q;
      s3_key_q <= s2_key_q;
      s3_snapshot_q <= s2_second_q;
      s3_length_q <= s2_first_q;
      s3_need_q <= {1'b0, s2_first_q} + {1'b0, cfg_min_free};
      s3_set_q <= s2_set_q;
      s3_disabled_q <= disabled2;
      s3_handle_q <= post_handle2;
      s3_placed_q <= ~refuse2;
      s3_refused_q <= refuse2;
      s3_code_q <= refuse_code2;
      s3_sequence_q <= s2_sequence_q;
    end
  end

  // Table flags
  logic [3:0] table_valid3;
  logic [3:0] table_fresh3;

  // Way compares
  logic [3:0] way_hit3;
  logic [3:0] way_exhausts3;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    mle_entry_compare u_compare (
      .entry_tag       (way_word[way][31:0]),
      .entry_context   (way_word[way][47:32]),
      .entry_source    (way_word[way][63:48]),
      .entry_ignore    (32'd0),
      .entry_sequence  (way_word[way][95:64]),
      .entry_limit     (way_word[way][127:96]),
      .entry_valid     (table_valid3[way]),
      .header_tag      (s3_key_q[31:0]),
      .header_context  (s3_key_q[47:32]),
      .header_source   (s3_key_q[63:48]),
      .header_snapshot (s3_snapshot_q),
      .header_need     (s3_need_q),
      .hit             (way_hit3[way]),
      .exhausts_fresh  (way_exhausts3[way])
    );
  end

  // Wildcard list
  logic [WILDCARD_ENTRIES-1:0]                       wild_hit3;
  logic [WILDCARD_ENTRIES-1:0]                       wild_exhausts3;
  logic [WILDCARD_ENTRIES-1:0]                       wild_fresh;
  logic [WILDCARD_ENTRIES-1:0][WILDCARD_ENTRIES-1:0] wild_older;
  logic [WILDCARD_ENTRIES-1:0][31:0]                 wild_sequence;
  logic [WILDCARD_ENTRIES-1:0][31:0]                 wild_limit;

  // Pairwise age: ways among themselves and against the list by sequence,
  // list slots among themselves from the list's own age matrix
  logic [CANDIDATES-1:0][CANDIDATES-1:0] older3;

  always_comb begin
    older3 = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        older3[first][second] = earlier(way_word[first][95:64], way_word[second][95:64]);
      end
      for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
        older3[first][4 + slot] = earlier(way_word[first][95:64], wild_sequence[slot]);
      end
    end
    for (int first = 0; first < WILDCARD_ENTRIES; first++) begin
      for (int second = first + 1; second < WILDCARD_ENTRIES; second++) begin
        older3[4 + first][4 + second] = wild_older[first][second];
      end
    end
  end

  // Clears that land at this edge, applied to what stage 4 takes next
  logic [CANDIDATES-1:0] hit3;
  logic [CANDIDATES-1:0] fresh3;
  logic [CANDIDATES-1:0] exhausts3;
  logic [CANDIDATES-1:0] select_clear3_valid;
  logic [CANDIDATES-1:0] select_clear3_fresh;
  logic [CANDIDATES-1:0] exhaust_clear3;
  logic [CANDIDATES-1:0] exhaust_clear4;
  logic [7:0]            s4_set;
  logic                  same_set34;

  assign hit3 = {wild_hit3, way_hit3};
  assign fresh3 = {wild_fresh, table_fresh3};
  assign exhausts3 = {wild_exhausts3, way_exhausts3};
  assign same_set34 = (s4_set == s3_set_q);

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      logic same_entry;
      same_entry = (index < 4) ? same_set34 : 1'b1;
      select_clear3_fresh[index] = advance4 & header_match4 & winner4[index] & s4_fresh_q[index] & same_entry;
      select_clear3_valid[index] = select_clear3_fresh[index] & s4_exhausts_q[index];
    end
  end

  function automatic logic [CANDIDATES-1:0] entry_mask(input logic [10:0] handle, input logic [7:0] set);
    logic [CANDIDATES-1:0] mask;
    mask = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (index < 4) begin
        mask[index] = ~handle[10] & (handle[7:0] == set) & (handle[9:8] == 2'(index));
      end else begin
        mask[index] = handle[10] & (handle[3:0] == 4'(index - 4));
      end
    end
    return mask;
  endfunction

  logic [CANDIDATES-1:0] landing_clear3_valid;
  logic [CANDIDATES-1:0] landing_clear3_fresh;
  logic [CANDIDATES-1:0] landing_entry3;

  assign landing_entry3 = entry_mask(flag_handle_q, s3_set_q);
  assign landing_clear3_valid = (flag_write_q & flag_clear_valid_q) ? landing_entry3 : '0;
  assign landing_clear3_fresh = (flag_write_q & flag_clear_fresh_q) ? landing_entry3 : '0;

  assign exhaust_clear3 = (exhaust6 ? entry_mask(exhaust6_handle, s3_set_q) : '0)
                        | (exhaust_q ? entry_mask(exhaust_handle_q, s3_set_q) : '0)
                        | landing_clear3_valid;
  assign exhaust_clear4 = (exhaust6 ? entry_mask(exhaust6_handle, s4_set) : '0)
                        | (exhaust_q ? entry_mask(exhaust_handle_q, s4_set) : '0);

  // Stage 4: oldest hit and reservations
  logic                                  s4_valid_q;
  logic                                  s4_post_q;
  logic [2:0]                            s4_slot_q;
  logic [31:0]                           s4_length_q;
  logic                                  s4_length_nonzero_q;
  logic [32:0]                           s4_need_q;
  logic [7:0]                            s4_set_q;
  logic                                  s4_disabled_q;
  logic [CANDIDATES-1:0]                 s4_hit_q;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] s4_older_q;
  logic [3:0][31:0]                      s4_way_sequence_q;
  logic [3:0][31:0]                      s4_way_limit_q;
  logic [10:0]                           s4_handle_q;
  logic                                  s4_placed_q;
  logic                                  s4_refused_q;
  logic [1:0]                            s4_code_q;
  logic [31:0]                           s4_sequence_q;
  logic                                  live4;

  assign live4 = s4_valid_q & ~(squash_q & ~s4_post_q);
  assign s4_set = s4_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s4_valid_q <= 1'b0;
    end else if (advance) begin
      s4_valid_q <= live3;
    end else begin
      s4_valid_q <= live4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_post_q <= s3_post_q;
      s4_slot_q <= s3_slot_q;
      s4_length_q <= s3_length_q;
      s4_length_nonzero_q <= (s3_length_q != 32'd0);
      s4_need_q <= s3_need_q;
      s4_set_q <= s3_set_q;
      s4_disabled_q <= s3_disabled_q;
      s4_hit_q <= hit3 & ~select_clear3_valid & ~exhaust_clear3;
      s4_fresh_q <= fresh3 & ~select_clear3_fresh & ~landing_clear3_fresh;
      s4_exhausts_q <= exhausts3;
      s4_older_q <= older3;
      for (int way = 0; way < 4; way++) begin
        s4_way_sequence_q[way] <= way_word[way][95:64];
        s4_way_limit_q[way] <= way_word[way][127:96];
      end
      s4_handle_q <= s3_handle_q;
      s4_placed_q <= s3_placed_q;
      s4_refused_q <= s3_refused_q;
      s4_code_q <= s3_code_q;
      s4_sequence_q <= s3_sequence_q;
    end else begin
      s4_hit_q <= s4_hit_q & ~exhaust_clear4;
    end
  end

  // Oldest hit
  logic        hit_any4;
  logic        table_hit4;
  logic        matched4;
  logic [10:0] winner_handle4;
  logic [31:0] winner_sequence4;
  logic [31:0] winner_limit4;
  logic        winner_fresh4;
  logic        winner_exhausts4;

  mle_oldest_select #(
    .CANDIDATES (CANDIDATES)
  ) u_select (
    .hits   (s4_hit_q),
    .older  (s4_older_q),
    .winner (winner4)
  );

  assign hit_any4 = |s4_hit_q;
  assign table_hit4 = |s4_hit_q[3:0];
  assign header_match4 = ~s4_post_q & ~s4_disabled_q;
  assign matched4 = header_match4 & hit_any4;

  always_comb begin
    winner_handle4 = '0;
    winner_sequence4 = '0;
    winner_limit4 = '0;
    for (int way = 0; way < 4; way++) begin
      if (winner4[way]) begin
        winner_handle4 = winner_handle4 | {1'b0, 2'(way), s4_set_q};
        winner_sequence4 = winner_sequence4 | s4_way_sequence_q[way];
        winner_limit4 = winner_limit4 | s4_way_limit_q[way];
      end
    end
    for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
      if (winner4[4 + slot]) begin
        winner_handle4 = winner_handle4 | {7'b1000000, 4'(slot)};
        winner_sequence4 = winner_sequence4 | wild_sequence[slot];
        winner_limit4 = winner_limit4 | wild_limit[slot];
      end
    end
  end

  assign winner_fresh4 = |(winner4 & s4_fresh_q);
  assign winner_exhausts4 = |(winner4 & s4_exhausts_q);

  // A table way wins unless some wildcard hit is older than every table hit.
  // Only the pairwise age flops are used, not the winner, to keep the stall short.
  logic [WILDCARD_ENTRIES-1:0] wild_beats_table4;
  logic                        table_wins4;

  always_comb begin
    for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
      wild_beats_table4[slot] = s4_hit_q[4 + slot];
      for (int way = 0; way < 4; way++) begin
        wild_beats_table4[slot] = wild_beats_table4[slot] & ~(s4_hit_q[way] & s4_older_q[way][4 + slot]);
      end
    end
  end

  assign table_wins4 = table_hit4 & ~(|wild_beats_table4);

  // Go condition
  // It is built from flops only, because the stall fans out to every stage
  // behind. A post never waits for the offset banks, because the retirements
  // keep clear of the bank that its initial word goes to.
  logic        result_slot_ok;
  logic [2:0]  event_slot_ok;
  logic [7:0]  bank_busy;
  logic        bank_conflict4;
  logic        header_go4;
  logic        post_go4;

  assign bank_conflict4 = table_wins4 & bank_busy[s4_set_q[2:0]];

  assign header_go4 = result_slot_ok
                    & (~matched4 | (event_slot_ok[0] & (~s4_length_nonzero_q | alloc_ready) & ~bank_conflict4));
  assign post_go4 = ~s4_refused_q | event_slot_ok[0];

  assign stall = live4 & ~(s4_post_q ? post_go4 : header_go4);
  assign advance = ~stall;
  assign advance4 = live4 & ~stall;

  assign clear_valid4 = matched4 & winner_fresh4 & winner_exhausts4;
  assign clear_fresh4 = matched4 & winner_fresh4;
  assign alloc_take = advance4 & matched4 & s4_length_nonzero_q;

  // Banks that a placed table post in stage 3 or 4 will write its initial
  // word to. A retirement does not claim them, so the post never waits.
  logic [7:0] post_bank_hold;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      post_bank_hold[bank] = (live3 & s3_post_q & s3_placed_q & ~s3_handle_q[10] & (s3_handle_q[2:0] == 3'(bank)))
                           | (live4 & s4_post_q & s4_placed_q & ~s4_handle_q[10] & (s4_handle_q[2:0] == 3'(bank)));
    end
  end

  // Stage 5: offset-bank read
  logic        s5_valid_q;
  logic        s5_post_q;
  logic [2:0]  s5_slot_q;
  logic        s5_matched_q;
  logic [1:0]  s5_status_q;
  logic [10:0] s5_handle_q;
  logic [31:0] s5_length_q;
  logic [32:0] s5_need_q;
  logic [31:0] s5_limit_q;
  logic [31:0] s5_sequence_q;
  logic [7:0]  s5_id_q;
  logic        s5_id_taken_q;
  logic        s5_cleared_valid_q;
  logic        s5_cleared_fresh_q;
  logic        s5_placed_q;
  logic        s5_refused_q;
  logic [1:0]  s5_code_q;
  logic        live5;

  assign live5 = s5_valid_q & ~(squash_q & ~s5_post_q);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= advance4;
    end
  end

  always_ff @(posedge clk) begin
    s5_post_q <= s4_post_q;
    s5_slot_q <= s4_slot_q;
    s5_matched_q <= matched4;
    s5_status_q <= s4_disabled_q ? 2'd3 : 2'd2;
    s5_handle_q <= s4_post_q ? s4_handle_q : winner_handle4;
    s5_length_q <= s4_length_q;
    s5_need_q <= s4_need_q;
    s5_limit_q <= winner_limit4;
    s5_sequence_q <= s4_post_q ? s4_sequence_q : winner_sequence4;
    s5_id_q <= alloc_id;
    s5_id_taken_q <= matched4 & s4_length_nonzero_q;
    s5_cleared_valid_q <= clear_valid4;
    s5_cleared_fresh_q <= clear_fresh4;
    s5_placed_q <= s4_placed_q;
    s5_refused_q <= s4_refused_q;
    s5_code_q <= s4_code_q;
  end

  // Stage 6: carve the offset, load the result
  logic        s6_valid_q;
  logic        s6_post_q;
  logic [2:0]  s6_slot_q;
  logic        s6_matched_q;
  logic [1:0]  s6_status_q;
  logic [10:0] s6_handle_q;
  logic [31:0] s6_sequence_q;
  logic [7:0]  s6_id_q;
  logic        s6_id_taken_q;
  logic        s6_cleared_valid_q;
  logic        s6_cleared_fresh_q;
  logic        s6_refused_q;
  logic [1:0]  s6_code_q;
  logic        live6;

  assign live6 = s6_valid_q & ~(squash_q & ~s6_post_q);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s6_valid_q <= 1'b0;
    end else begin
      s6_valid_q <= live5;
    end
  end

  always_ff @(posedge clk) begin
    s6_post_q <= s5_post_q;
    s6_slot_q <= s5_slot_q;
    s6_matched_q <= s5_matched_q;
    s6_status_q <= s5_status_q;
    s6_handle_q <= s5_handle_q;
    s6_sequence_q <= s5_sequence_q;
    s6_id_q <= s5_id_q;
    s6_id_taken_q <= s5_id_taken_q;
    s6_cleared_valid_q <= s5_cleared_valid_q;
    s6_cleared_fresh_q <= s5_cleared_fresh_q;
    s6_refused_q <= s5_refused_q;
    s6_code_q <= s5_code_q;
  end

  // Reservation unit
  logic [31:0]      offset6;
  logic [31:0]      granted6;
  logic             truncated6;
  logic             exhausted6;
  logic             nonzero6;
  logic [2:0]       unlink;
  logic [2:0][10:0] unlink_handle;
  logic [2:0][20:0] unlink_sequence;
  logic [2:0][31:0] unlink_offset;
  logic [1:0]       retire_event_take;
  logic [1:0]       retire_event_return;

  mle_reservation #(
    .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
  ) u_reservation (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .op5_valid           (live5 & (s5_matched_q | (s5_post_q & s5_placed_q))),
    .op5_init            (s5_post_q),
    .op5_handle          (s5_handle_q),
    .op5_length          (s5_length_q),
    .op5_limit           (s5_limit_q),
    .op5_need            (s5_need_q),
    .op5_sequence        ({s5_sequence_q[31:30], s5_sequence_q[18:0]}),
    .op6_kill            (squash_q),
    .op6_offset          (offset6),
    .op6_granted         (granted6),
    .op6_truncated       (truncated6),
    .op6_exhausted       (exhausted6),
    .op6_nonzero         (nonzero6),
    .unlink_valid        (unlink),
    .unlink_handle       (unlink_handle),
    .unlink_sequence     (unlink_sequence),
    .unlink_offset       (unlink_offset),
    .retire_valid        (retire_valid),
    .retire_handle       (retire_handle),
    .cpl_enable          (cpl_enable),
    .bank_busy           (bank_busy),
    .post_bank_hold      (post_bank_hold),
    .retire_event_ok     (event_slot_ok[2:1]),
    .retire_event_take   (retire_event_take),
    .retire_event_return (retire_event_return)
  );

  logic header6;
  logic matched6;

  assign header6 = live6 & ~s6_post_q;
  assign matched6 = header6 & s6_matched_q;
  assign free_slot6 = header6;

  assign exhaust6 = matched6 & exhausted6;
  assign exhaust6_handle = s6_handle_q;

  // Replay when a younger header has already selected the entry just used up.
  // An entry whose valid bit was cleared at stage 4 cannot have been selected since.
  logic same5;
  logic same4;
  logic squash;

  assign same5 = live5 & ~s5_post_q & s5_matched_q & (s5_handle_q == s6_handle_q);
  assign same4 = advance4 & matched4 & (winner_handle4 == s6_handle_q);
  assign squash = exhaust6 & ~s6_cleared_valid_q & (same5 | same4);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      squash_q <= 1'b0;
    end else begin
      squash_q <= squash;
    end
  end

  always_ff @(posedge clk) begin
    squash_slot_q <= s6_slot_q;
  end

  // Squashed headers: the one now in stage 6 is undone at once, the one in
  // stage 5 in the next cycle, both through the stage-4 flag port
  logic        killed6;
  logic        killed5;
  logic        restore_pending_q;
  logic [10:0] restore_handle_q;
  logic        restore_valid_q;
  logic        restore_fresh_q;

  assign killed6 = squash_q & s6_valid_q & ~s6_post_q;
  assign killed5 = squash_q & s5_valid_q & ~s5_post_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      restore_pending_q <= 1'b0;
    end else begin
      restore_pending_q <= killed5 & (s5_cleared_valid_q | s5_cleared_fresh_q);
    end
  end

  always_ff @(posedge clk) begin
    restore_handle_q <= s5_handle_q;
    restore_valid_q <= s5_cleared_valid_q;
    restore_fresh_q <= s5_cleared_fresh_q;
  end

  logic        flag_port_enable;
  logic [10:0] flag_port_handle;
  logic        flag_clear_valid;
  logic        flag_clear_fresh;
  logic        flag_restore_valid;
  logic        flag_restore_fresh;

  always_comb begin
    if (killed6 && (s6_cleared_valid_q || s6_cleared_fresh_q)) begin
      flag_port_enable = 1'b1;
      flag_port_handle = s6_handle_q;
      flag_clear_valid = 1'b0;
      flag_clear_fresh = 1'b0;
      flag_restore_valid = s6_cleared_valid_q;
      flag_restore_fresh = s6_cleared_fresh_q;
    end else if (restore_pending_q) begin
      flag_port_enable = 1'b1;
      flag_port_handle = restore_handle_q;
      flag_clear_valid = 1'b0;
      flag_clear_fresh = 1'b0;
      flag_restore_valid = restore_valid_q;
      flag_restore_fresh = restore_fresh_q;
    end else begin
      flag_port_enable = advance4 & clear_fresh4;
      flag_port_handle = winner_handle4;
      flag_clear_valid = clear_valid4;
      flag_clear_fresh = clear_fresh4;
      flag_restore_valid = 1'b0;
      flag_restore_fresh = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      flag_write_q <= 1'b0;
      exhaust_q <= 1'b0;
    end else begin
      flag_write_q <= flag_port_enable;
      exhaust_q <= exhaust6;
    end
  end

  always_ff @(posedge clk) begin
    flag_handle_q <= flag_port_handle;
    flag_clear_valid_q <= flag_clear_valid;
    flag_clear_fresh_q <= flag_clear_fresh;
    flag_restore_valid_q <= flag_restore_valid;
    flag_restore_fresh_q <= flag_restore_fresh;
    exhaust_handle_q <= exhaust6_handle;
  end

  // Result
  logic [191:0] result6;
  logic         result_push;
  logic         result_pop;
  logic         fifo_empty;
  logic         fifo_pop;
  logic         fifo_push;
  logic [191:0] fifo_head;
  logic         unused_result_full;
  logic [$clog2(RESULT_FIFO_DEPTH+1)-1:0] unused_result_count;

  always_comb begin
    result6 = '0;
    result6[191:128] = buffer_opaque_q[s6_slot_q];
    if (s6_matched_q) begin
      result6[1:0] = truncated6 ? 2'd1 : 2'd0;
      result6[9:2] = nonzero6 ? s6_id_q : 8'd0;
      result6[20:10] = s6_handle_q;
      result6[63:32] = offset6;
      result6[95:64] = granted6;
      result6[127:96] = s6_sequence_q;
    end else begin
      result6[1:0] = s6_status_q;
    end
  end

  assign result_push = header6;

  // Result output register and spare
  // res_ready only enables the output register. A result enters the output
  // stage from the FIFO, or straight from stage 6 while the FIFO is empty,
  // whenever the spare is free, so the FIFO never waits on the port.
  logic         output_valid_q;
  logic [191:0] output_data_q;
  logic         spare_valid_q;
  logic [191:0] spare_data_q;
  logic         stage_room;
  logic         entering;
  logic [191:0] entering_data;
  logic         output_open;

  assign stage_room = ~spare_valid_q;
  assign fifo_pop = stage_room & ~fifo_empty;
  assign fifo_push = result_push & ~(stage_room & fifo_empty);
  assign entering = stage_room & (~fifo_empty | result_push);
  assign entering_data = fifo_empty ? result6 : fifo_head;

  mle_fifo #(
    .WIDTH (192),
    .DEPTH (RESULT_FIFO_DEPTH)
  ) u_results (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .push       (fifo_push),
    .push_data  (result6),
    .pop        (fifo_pop),
    .pop_data   (fifo_head),
    .empty      (fifo_empty),
    .full       (unused_result_full),
    .count      (unused_result_count)
  );

  assign res_valid = output_valid_q & rst_n_port;
  assign result_pop = res_valid & res_ready;
  assign output_open = ~output_valid_q | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      output_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (output_open) begin
      output_valid_q <= spare_valid_q | entering;
      spare_valid_q <= 1'b0;
    end else begin
      spare_valid_q <= spare_valid_q | entering;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      output_data_q <= spare_valid_q ? spare_data_q : entering_data;
    end
    if (entering && !output_open) begin
      spare_data_q <= entering_data;
    end
  end

  assign res_data = output_data_q;

  // Result slots are handed out at stage 4 and come back when a result leaves
  logic [3:0] result_free_q;
  logic       result_take4;

  assign result_take4 = advance4 & ~s4_post_q;

  logic [3:0] result_free_next;
  logic       result_slot_ok_q;

  assign result_free_next = result_free_q - 4'(result_take4) + 4'(result_pop) + 4'(killed6) + 4'(killed5);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      result_free_q <= 4'(RESULT_DEPTH);
      result_slot_ok_q <= 1'b1;
    end else begin
      result_free_q <= result_free_next;
      result_slot_ok_q <= (result_free_next != 4'd0);
    end
  end

  assign result_slot_ok = result_slot_ok_q;

  // Tracker init and releases
  logic        init_valid_q;
  logic [7:0]  init_id_q;
  logic [31:0] init_bytes_q;
  logic [10:0] init_handle_q;
  logic        release_zero_q;
  logic [7:0]  release_zero_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      init_valid_q <= 1'b0;
      release_zero_q <= 1'b0;
    end else begin
      init_valid_q <= matched6 & nonzero6;
      release_zero_q <= matched6 & s6_id_taken_q & ~nonzero6;
    end
  end

  always_ff @(posedge clk) begin
    init_id_q <= s6_id_q;
    init_bytes_q <= granted6;
    init_handle_q <= s6_handle_q;
    release_zero_id_q <= s6_id_q;
  end

  assign init_valid = init_valid_q;
  assign init_id = init_id_q;
  assign init_bytes = init_bytes_q;
  assign init_handle = init_handle_q;

  assign release_valid[0] = release_zero_q;
  assign release_id[0] = release_zero_id_q;
  assign release_valid[1] = killed6 & s6_id_taken_q;
  assign release_id[1] = s6_id_q;
  assign release_valid[2] = killed5 & s5_id_taken_q;
  assign release_id[2] = s5_id_q;

  // Events
  logic [2:0]       event_take;
  logic [2:0][1:0]  event_give_back;
  logic [2:0]       event_push;
  logic [2:0][63:0] event_data;
  logic             post6;

  assign post6 = live6 & s6_post_q;

  assign event_take[0] = advance4 & (matched4 | (s4_post_q & s4_refused_q));
  assign event_take[2:1] = retire_event_take;

  assign event_push[0] = (matched6 & unlink[0]) | (post6 & s6_refused_q);
  assign event_data[0] = post6 ? {32'd0, s6_sequence_q[18:0], 11'd0, s6_code_q}
                               : {unlink_offset[0], unlink_sequence[0][18:0], unlink_handle[0], 2'd0};
  logic give_back_done6;
  logic give_back_killed6;
  logic give_back_killed5;

  assign give_back_done6 = matched6 & ~unlink[0];
  assign give_back_killed6 = killed6 & s6_matched_q;
  assign give_back_killed5 = killed5 & s5_matched_q;
  assign event_give_back[0] = 2'(give_back_done6) + 2'(give_back_killed6) + 2'(give_back_killed5);

  for (genvar lane = 1; lane < 3; lane++) begin : g_retire_event
    assign event_push[lane] = unlink[lane];
    assign event_data[lane] = {unlink_offset[lane], unlink_sequence[lane][18:0], unlink_handle[lane], 2'd0};
    assign event_give_back[lane] = 2'(retire_event_return[lane-1]);
  end

  mle_event_queue u_events (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .rst_n_port   (rst_n_port),
    .slot_ok      (event_slot_ok),
    .take         (event_take),
    .give_back    (event_give_back),
    .push         (event_push),
    .push_data    (event_data),
    .unlink_valid (unlink_valid),
    .unlink_data  (unlink_data),
    .unlink_ready (unlink_ready)
  );

  // Slot flags
  logic             place_table_go;
  logic             place_wildcard_go;
  logic [2:0]       unlink_table;
  logic [2:0]       unlink_wildcard;
  logic [2:0][9:0]  unlink_table_slot;
  logic [2:0][3:0]  unlink_wildcard_slot;

  assign place_table_go = post_go2 & place_table;
  assign place_wildcard_go = post_go2 & place_wildcard;

  // A table placement lands in the flags a cycle late, away from the stage-2
  // decision. Until then both lookups see it through this register, so the
  // next post does not take the same way and the next header can match it.
  logic       place_pending_q;
  logic [9:0] place_pending_slot_q;
  logic [3:0] lookup_in_use;
  logic [3:0] lookup_valid;
  logic [3:0] lookup_fresh;
  logic [3:0] pending_way2;
  logic [3:0] pending_way3;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      place_pending_q <= 1'b0;
    end else begin
      place_pending_q <= place_table_go;
    end
  end

  always_ff @(posedge clk) begin
    place_pending_slot_q <= {free_way, s2_set_q};
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      pending_way2[way] = place_pending_q & (place_pending_slot_q[7:0] == s2_set_q) & (place_pending_slot_q[9:8] == 2'(way));
      pending_way3[way] = place_pending_q & (place_pending_slot_q[7:0] == s3_set_q) & (place_pending_slot_q[9:8] == 2'(way));
    end
  end

  assign set_in_use = lookup_in_use | pending_way2;
  assign table_valid3 = lookup_valid | pending_way3;
  assign table_fresh3 = lookup_fresh | pending_way3;

  // Unlinks free their slots and leave the counts a cycle later
  logic [2:0]       unlink_q;
  logic [2:0][10:0] unlink_handle_q;
  logic [2:0][1:0]  unlink_quarter_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      unlink_q <= 3'b000;
    end else begin
      unlink_q <= unlink;
    end
  end

  always_ff @(posedge clk) begin
    unlink_handle_q <= unlink_handle;
    for (int lane = 0; lane < 3; lane++) begin
      unlink_quarter_q[lane] <= unlink_sequence[lane][20:19];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      unlink_table[lane] = unlink_q[lane] & ~unlink_handle_q[lane][10];
      unlink_wildcard[lane] = unlink_q[lane] & unlink_handle_q[lane][10];
      unlink_table_slot[lane] = unlink_handle_q[lane][9:0];
      unlink_wildcard_slot[lane] = unlink_handle_q[lane][3:0];
    end
  end

  mle_slot_flags u_flags (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .lookup_free_set      (s2_set_q),
    .lookup_in_use        (lookup_in_use),
    .lookup_match_set     (s3_set_q),
    .lookup_valid         (lookup_valid),
    .lookup_fresh         (lookup_fresh),
    .place_enable         (place_pending_q),
    .place_slot           (place_pending_slot_q),
    .select_enable        (flag_write_q & ~flag_handle_q[10]),
    .select_slot          (flag_handle_q[9:0]),
    .select_clear_valid   (flag_clear_valid_q),
    .select_clear_fresh   (flag_clear_fresh_q),
    .select_restore_valid (flag_restore_valid_q),
    .select_restore_fresh (flag_restore_fresh_q),
    .exhaust_enable       (exhaust_q & ~exhaust_handle_q[10]),
    .exhaust_slot         (exhaust_handle_q[9:0]),
    .unlink_enable        (unlink_table),
    .unlink_slot          (unlink_table_slot)
  );

  mle_wildcard_list #(
    .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
  ) u_wildcard (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (scan_en),
    .free_found           (wildcard_free),
    .free_slot            (wildcard_free_slot),
    .place_enable         (place_wildcard_go),
    .place_slot           (wildcard_free_slot),
    .place_key            (s2_key_q),
    .place_ignore         (s2_second_q),
    .place_sequence       (s2_sequence_q),
    .place_limit          (s2_first_q),
    .select_enable        (flag_write_q & flag_handle_q[10]),
    .select_slot          (flag_handle_q[3:0]),
    .select_clear_valid   (flag_clear_valid_q),
    .select_clear_fresh   (flag_clear_fresh_q),
    .select_restore_valid (flag_restore_valid_q),
    .select_restore_fresh (flag_restore_fresh_q),
    .exhaust_enable       (exhaust_q & exhaust_handle_q[10]),
    .exhaust_slot         (exhaust_handle_q[3:0]),
    .unlink_enable        (unlink_wildcard),
    .unlink_slot          (unlink_wildcard_slot),
    .header_key           (s3_key_q),
    .header_snapshot      (s3_snapshot_q),
    .header_need          (s3_need_q),
    .hit                  (wild_hit3),
    .exhausts_fresh       (wild_exhausts3),
    .fresh                (wild_fresh),
    .older                (wild_older),
    .slot_sequence        (wild_sequence),
    .slot_limit           (wild_limit)
  );

  // Live-entry counts
  logic [10:0]      in_use_q;
  logic [3:0][10:0] quarter_count_q;
  logic [1:0]       unlink_total;
  logic             placed2;
  logic             placed_q;
  logic [1:0]       placed_quarter_q;

  // Placements are counted a cycle late too. The quarter test of the next
  // post cannot miss it, because consecutive sequences are never two quarters apart.
  assign placed2 = place_table_go | place_wildcard_go;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      placed_q <= 1'b0;
    end else begin
      placed_q <= placed2;
    end
  end

  always_ff @(posedge clk) begin
    placed_quarter_q <= quarter2;
  end
  assign unlink_total = 2'(unlink_q[0]) + 2'(unlink_q[1]) + 2'(unlink_q[2]);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      in_use_q <= 11'd0;
      quarter_count_q <= '0;
    end else begin
      in_use_q <= in_use_q + 11'(placed_q) - 11'(unlink_total);
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [1:0] leaving;
        leaving = 2'(unlink_q[0] && unlink_quarter_q[0] == 2'(quarter))
                + 2'(unlink_q[1] && unlink_quarter_q[1] == 2'(quarter))
                + 2'(unlink_q[2] && unlink_quarter_q[2] == 2'(quarter));
        quarter_count_q[quarter] <= quarter_count_q[quarter]
                                  + 11'(placed_q && placed_quarter_q == 2'(quarter)) - 11'(leaving);
      end
    end
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_live[quarter] = (quarter_count_q[quarter] != 11'd0);
    end
  end

  assign in_use_count = in_use_q;

  // Seed and sequence writes need an empty table and no post ahead of stage 3
  logic update_window_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      update_window_q <= 1'b0;
    end else begin
      update_window_q <= (in_use_q == 11'd0) & ~placed2 & ~placed_q & ~post_valid & ~post_arriving
                       & ~(s1_valid_q & s1_post_q) & ~(s2_valid_q & s2_post_q);
    end
  end

  assign update_window = update_window_q;

  // Counter increments
  logic retire_conflict4;
  logic miss6;

  assign miss6 = header6 & ~s6_matched_q & (s6_status_q == 2'd2);

  assign retire_conflict4 = live4 & ~s4_post_q & matched4 & bank_conflict4;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count_match <= 4'd0;
      count_miss <= 4'd0;
      count_truncation <= 4'd0;
      count_post <= 4'd0;
      count_refusal <= 4'd0;
      count_unlink <= 4'd0;
      count_replay <= 4'd0;
      count_retire_conflict <= 4'd0;
    end else begin
      count_match <= 4'(matched6);
      count_miss <= 4'(miss6);
      count_truncation <= 4'(matched6 & truncated6);
      count_post <= 4'(placed2);
      count_refusal <= 4'(post_go2 & refuse2);
      count_unlink <= 4'(unlink_total);
      count_replay <= 4'(squash);
      count_retire_conflict <= 4'(retire_conflict4);
    end
  end

endmodule
