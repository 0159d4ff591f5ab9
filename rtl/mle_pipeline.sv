// Headers and posts enter stage 1 in arrival order. A post is placed at
// stage 2, and a header reads the four ways at stage 2, compares them and the
// wildcard list at stage 3, takes the oldest hit and its reservations at stage
// 4 and has its offset carved by the reservation unit at stages 5 and 6. Only
// stage 4 waits for resources. When a header exhausts an entry that a younger
// header has already selected, that header selects again from the hits it
// carries into stage 5, and stages 0 to 4 hold for the cycle this takes.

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
  input  logic [1:0]        header_order,
  output logic              header_take,
  input  logic              post_valid,
  input  logic [159:0]      post_data,
  input  logic [1:0]        post_order,
  output logic              post_take,
  input  logic              post_arriving,
  input  logic              post_hold,
  input  logic [1:0]        counter_quarter,

  // Configuration
  input  logic              cfg_enable,
  input  logic [31:0]       cfg_min_free,
  input  logic [63:0]       cfg_seed,
  output logic              flow_disable,
  output logic              update_window,
  output logic              post_quiet,
  output logic [3:0]        quarter_live_out,
  output logic [10:0]       in_use_count,

  // Tracker
  input  logic              alloc_ready,
  input  logic [7:0]        alloc_id,
  output logic              alloc_take,
  output logic              init_valid,
  output logic [7:0]        init_id,
  output logic [31:0]       init_bytes,
  output logic [10:0]       init_handle,
  output logic              release_valid,
  output logic [7:0]        release_id,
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
  output logic [3:0]        count_reselect,
  output logic [3:0]        count_retire_conflict,
  output logic              count_renumber_slot
);

  localparam int CANDIDATES = 4 + WILDCARD_ENTRIES;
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
  logic        enable_effective;
  logic        lane_hold;

  // Stage 6 to earlier stages
  logic        exhaust6;
  logic        exhaust_hit6;
  logic [10:0] exhaust6_handle;

  // Flag writes land a cycle after they are decided, to keep the decode to
  // 1,024 flops off the stage-4 and stage-6 paths. Stages 3 and 4 mask
  // their hits with both the decided and the landing writes. The select
  // port takes stage-4 selections and new winners, the clear port takes
  // exhaustions and the new winner of a stage-5 header while stage 6 reselects.
  logic        flag_write_q;
  logic [10:0] flag_handle_q;
  logic        flag_clear_valid_q;
  logic        flag_clear_fresh_q;
  logic        clear_q;
  logic [10:0] clear_handle_q;
  logic        clear_valid_q;
  logic        clear_fresh_q;
  logic        clear_exhaustion_q;

  // Stage 4 to stage 3
  logic                  advance4;
  logic                  header_match4;
  logic [CANDIDATES-1:0] winner4;
  logic                  clear_valid4;
  logic                  clear_fresh4;
  logic [CANDIDATES-1:0] s4_fresh_q;
  logic [CANDIDATES-1:0] s4_exhausts_q;

  // New winners of stages 5 and 6 to stage 4
  logic        redo_clear_valid;
  logic        redo_clear_fresh;
  logic        pick_clear_valid5;
  logic        pick_clear_fresh5;
  logic [CANDIDATES-1:0] pick_clear4_valid;
  logic [CANDIDATES-1:0] pick_clear4_fresh;
  logic [10:0] pick_handle5;
  logic [10:0] redo_handle6;

  // Stage 0: arbitration
  logic       issue_header;
  logic       issue_post;
  logic       issue_engine;
  logic       post_first;
  logic       header_ready0;
  logic       post_ready0;
  logic       engine_first;
  logic       engine_request;
  logic       engine_urgent;
  logic       engine_rewrite;
  logic [7:0] engine_set;

  // A post goes first unless the header was taken at or before the post's
  // edge, which is when both carry the same post count. The post skid holds
  // two posts, so the head post is at most two posts older than the header,
  // and two bits of the count tell the cases apart.
  assign post_first = post_valid & (~header_valid | (post_order != header_order));

  // A renumbering operation takes a slot that no header or post wants, or
  // goes first once it has waited 1,024 cycles
  assign header_ready0 = header_valid & ~post_first;
  assign post_ready0 = post_first & ~post_hold;
  assign engine_first = engine_request & (engine_urgent | ~(header_ready0 | post_ready0));

  // An operation that the 1,024-cycle rule issues ahead of a waiting header
  // or post costs that header or post a slot (RENUMBER_SLOTS)
  logic renumber_slot0;
  assign renumber_slot0 = advance & engine_request & engine_urgent & (header_ready0 | post_ready0);

  assign issue_header = advance & header_ready0 & ~engine_first;
  assign issue_post = advance & post_ready0 & ~engine_first;
  assign issue_engine = advance & engine_first;

  assign header_take = issue_header;
  assign post_take = issue_post;

  // Opaque fields
  // Only stage 6 needs them, so they wait here in arrival order instead of
  // riding the stages. The head of the header skid is written into the tail
  // slot every cycle, whether or not it issues, to keep the stall off these
  // enables. At most six headers are in stages 1 to 6, so eight slots never
  // fill.
  logic [7:0][63:0] opaque_q;
  logic [2:0]       opaque_tail_q;
  logic [2:0]       opaque_head_q;
  logic             opaque_pop;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      opaque_tail_q <= 3'd0;
      opaque_head_q <= 3'd0;
    end else begin
      if (issue_header) begin
        opaque_tail_q <= opaque_tail_q + 3'd1;
      end
      if (opaque_pop) begin
        opaque_head_q <= opaque_head_q + 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_opaque
    always_ff @(posedge clk) begin
      if (header_valid && opaque_tail_q == 3'(slot)) begin
        opaque_q[slot] <= header_data[159:96];
      end
    end
  end

  // Stage 1: seeded hash
  logic        s1_valid_q;
  logic        s1_post_q;
  logic        s1_engine_q;
  logic        s1_rewrite_q;
  logic [63:0] s1_key_q;
  logic [31:0] s1_first_q;
  logic [31:0] s1_second_q;
  logic [31:0] s1_sequence_q;
  logic        live1;
  logic [7:0]  set1;

  assign live1 = s1_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s1_valid_q <= 1'b0;
    end else if (advance) begin
      s1_valid_q <= issue_header | issue_post | issue_engine;
    end
  end

  // Key with length and snapshot for a header, or with limit and ignore bits for a post
  always_ff @(posedge clk) begin
    if (advance) begin
      s1_engine_q <= issue_engine;
      s1_rewrite_q <= engine_rewrite;
      if (issue_engine) begin
        s1_post_q <= 1'b0;
        s1_key_q <= {56'd0, engine_set};
        s1_first_q <= 32'd0;
        s1_second_q <= 32'd0;
        s1_sequence_q <= 32'd0;
      end else if (issue_post) begin
        s1_post_q <= 1'b1;
        s1_key_q <= post_data[63:0];
        s1_first_q <= post_data[95:64];
        s1_second_q <= post_data[127:96];
        s1_sequence_q <= post_data[159:128];
      end else begin
        s1_post_q <= 1'b0;
        s1_key_q <= header_data[63:0];
        s1_first_q <= header_data[95:64];
        s1_second_q <= header_data[191:160];
        s1_sequence_q <= 32'd0;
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
  logic        s2_engine_q;
  logic        s2_rewrite_q;
  logic [63:0] s2_key_q;
  logic [31:0] s2_first_q;
  logic [31:0] s2_second_q;
  logic [31:0] s2_sequence_q;
  logic [7:0]  s2_set_q;
  logic        live2;

  assign live2 = s2_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s2_valid_q <= 1'b0;
    end else if (advance) begin
      s2_valid_q <= live1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_post_q <= s1_post_q;
      s2_engine_q <= s1_engine_q;
      s2_rewrite_q <= s1_rewrite_q;
      s2_key_q <= s1_key_q;
      s2_first_q <= s1_first_q;
      s2_second_q <= s1_second_q;
      s2_sequence_q <= s1_sequence_q;
      s2_set_q <= s1_engine_q ? s1_key_q[7:0] : set1;
    end
  end

  // Disabled status is fixed as a header passes stage 2, which keeps it in
  // arrival order with the posts that disable matching
  logic disabled2;
  logic header_go2;
  logic post_go2;

  assign disabled2 = ~enable_effective;
  assign header_go2 = live2 & ~s2_post_q & ~s2_engine_q & advance;
  assign post_go2 = live2 & s2_post_q & advance;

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
  logic        quarter_last2;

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

  // A post may not open the quarter that lies two quarters after a live one,
  // nor move the counter there. The post that takes the last value of a
  // quarter leaves the counter, and with it every later snapshot, in the next.
  assign quarter2 = s2_sequence_q[31:30];
  assign quarter_last2 = &s2_sequence_q[29:0];
  assign quarter_blocked = quarter_live[quarter2 + 2'd2] | (quarter_last2 & quarter_live[quarter2 + 2'd3]);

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

  // Renumbering operations at stage 2
  // A scan reads its set like a header. A rewrite writes the kept word into
  // its way, or the new sequence into its slot, only as it leaves stage 2.
  logic         scan_go2;
  logic         rewrite_go2;
  logic         rewrite_write2;
  logic         rewrite_ok;
  logic [10:0]  rewrite_handle;
  logic [127:0] rewrite_word;
  logic [31:0]  rewrite_sequence;

  assign scan_go2 = live2 & s2_engine_q & ~s2_rewrite_q & advance;
  assign rewrite_go2 = live2 & s2_engine_q & s2_rewrite_q & advance;
  assign rewrite_write2 = rewrite_go2 & rewrite_ok;

  // Match table
  logic [3:0][127:0] way_word;
  logic [127:0]      post_word;
  logic [127:0]      write_word2;
  logic              header_read2;
  logic              table_write2;

  assign header_read2 = header_go2 | scan_go2;
  assign table_write2 = post_go2 & place_table;
  assign post_word = {s2_first_q, s2_sequence_q, s2_key_q};
  assign write_word2 = s2_engine_q ? rewrite_word : post_word;

  // Sequence for a wildcard slot, selected by operation type alone
  logic [31:0] slot_sequence2;

  assign slot_sequence2 = s2_engine_q ? rewrite_sequence : s2_sequence_q;

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic write_here;
    assign write_here = (table_write2 & (free_way == 2'(way)))
                      | (rewrite_write2 & ~rewrite_handle[10] & (rewrite_handle[9:8] == 2'(way)));

    mle_sram_table u_way (
      .clk   (clk),
      .ce    (header_read2 | write_here),
      .we    (write_here),
      .addr  (s2_set_q),
      .wdata (write_word2),
      .rdata (way_word[way])
    );
  end

  // Stage 3: compare
  logic        s3_valid_q;
  logic        s3_post_q;
  logic        s3_scan_q;
  logic        s3_renumber_q;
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

  assign live3 = s3_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s3_valid_q <= live2;
    end
  end

  // Length plus MIN_FREE is formed once here and carried to stage 6, so a
  // MIN_FREE write in between cannot make the stages disagree
  always_ff @(posedge clk) begin
    if (advance) begin
      s3_post_q <= s2_post_q | (s2_engine_q & s2_rewrite_q);
      s3_scan_q <= s2_engine_q & ~s2_rewrite_q;
      s3_renumber_q <= s2_engine_q & s2_rewrite_q;
      s3_key_q <= s2_key_q;
      s3_snapshot_q <= s2_second_q;
      s3_length_q <= s2_first_q;
      s3_need_q <= {1'b0, s2_first_q} + {1'b0, cfg_min_free};
      s3_set_q <= s2_set_q;
      s3_disabled_q <= disabled2;
      s3_handle_q <= s2_engine_q ? rewrite_handle : post_handle2;
      s3_placed_q <= s2_engine_q ? rewrite_ok : ~refuse2;
      s3_refused_q <= ~s2_engine_q & refuse2;
      s3_code_q <= refuse_code2;
      s3_sequence_q <= s2_engine_q ? rewrite_sequence : s2_sequence_q;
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
  logic [WILDCARD_ENTRIES-1:0]                       wild_in_use;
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
  logic [CANDIDATES-1:0] reselect_clear4_valid;
  logic [CANDIDATES-1:0] reselect_clear4_fresh;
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
  logic [CANDIDATES-1:0] clear_entry3;

  assign landing_entry3 = entry_mask(flag_handle_q, s3_set_q);
  assign clear_entry3 = entry_mask(clear_handle_q, s3_set_q);
  assign landing_clear3_valid = ((flag_write_q & flag_clear_valid_q) ? landing_entry3 : '0)
                              | ((clear_q & clear_valid_q) ? clear_entry3 : '0);
  assign landing_clear3_fresh = ((flag_write_q & flag_clear_fresh_q) ? landing_entry3 : '0)
                              | ((clear_q & clear_fresh_q) ? clear_entry3 : '0);

  assign exhaust_clear3 = (exhaust6 ? entry_mask(exhaust6_handle, s3_set_q) : '0)
                        | landing_clear3_valid;
  assign exhaust_clear4 = (exhaust6 ? entry_mask(exhaust6_handle, s4_set) : '0)
                        | ((clear_q & clear_valid_q) ? entry_mask(clear_handle_q, s4_set) : '0);

  // New winners chosen at stages 5 and 6 while stage 4 holds
  assign reselect_clear4_valid = (redo_clear_valid ? entry_mask(redo_handle6, s4_set) : '0) | pick_clear4_valid;
  assign reselect_clear4_fresh = (redo_clear_fresh ? entry_mask(redo_handle6, s4_set) : '0) | pick_clear4_fresh;

  // Stage 4: oldest hit and reservations
  logic                                  s4_valid_q;
  logic                                  s4_post_q;
  logic                                  s4_renumber_q;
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

  assign live4 = s4_valid_q;
  assign s4_set = s4_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s4_valid_q <= 1'b0;
    end else if (advance) begin
      s4_valid_q <= live3 & ~s3_scan_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_post_q <= s3_post_q;
      s4_renumber_q <= s3_renumber_q;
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
      s4_hit_q <= s4_hit_q & ~exhaust_clear4 & ~reselect_clear4_valid;
      s4_fresh_q <= s4_fresh_q & ~reselect_clear4_fresh;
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

  assign stall = (live4 & ~(s4_post_q ? post_go4 : header_go4)) | lane_hold;
  assign advance = ~stall;
  assign advance4 = live4 & ~stall;

  assign clear_valid4 = matched4 & winner_fresh4 & winner_exhausts4;
  assign clear_fresh4 = matched4 & winner_fresh4;
  assign alloc_take = advance4 & matched4 & s4_length_nonzero_q;

  // Stage 5: offset-bank read
  // A header brings its hits, their order and their fresh bits from stage 4.
  // In a cycle in which it presents its read it picks its runner-up for
  // stage 6, and in a cycle in which it waits it picks its winner again.
  logic                                  s5_valid_q;
  logic                                  s5_post_q;
  logic                                  s5_renumber_q;
  logic                                  s5_matched_q;
  logic                                  s5_event_taken_q;
  logic [1:0]                            s5_status_q;
  logic [10:0]                           s5_handle_q;
  logic [31:0]                           s5_length_q;
  logic [32:0]                           s5_need_q;
  logic [31:0]                           s5_limit_q;
  logic [31:0]                           s5_sequence_q;
  logic [7:0]                            s5_id_q;
  logic                                  s5_id_taken_q;
  logic                                  s5_cleared_valid_q;
  logic                                  s5_placed_q;
  logic                                  s5_refused_q;
  logic [1:0]                            s5_code_q;
  logic [7:0]                            s5_set_q;
  logic [CANDIDATES-1:0]                 s5_hit_q;
  logic [CANDIDATES-1:0]                 s5_winner_q;
  logic [CANDIDATES-1:0]                 s5_fresh_q;
  logic [CANDIDATES-1:0]                 s5_exhausts_q;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] s5_older_q;
  logic [3:0][31:0]                      s5_way_sequence_q;
  logic [3:0][31:0]                      s5_way_limit_q;
  logic                                  s5_reselect_q;
  logic                                  s5_blocked_q;
  logic                                  live5;
  logic                                  present5;
  logic                                  hold5;

  // Stage 6 registers used by stage 5
  logic        s6_redo_q;
  logic        s6_first_q;
  logic        s6_blocked_q;
  logic [10:0] s6_handle_q;
  logic        s6_alt_matched_q;
  logic [10:0] s6_alt_handle_q;
  logic        s6_alt_fresh_q;
  logic        s6_alt_exhausts_q;

  assign live5 = s5_valid_q;
  assign present5 = live5 & ~s6_redo_q & ~s5_reselect_q & ~s5_blocked_q;
  assign hold5 = live5 & ~present5;
  assign lane_hold = s6_redo_q | (live5 & (s5_reselect_q | s5_blocked_q));

  // The first cycle of a stage-6 reselection clears the flags of its new
  // winner, and every header behind it sees that at once
  assign redo_handle6 = s6_alt_handle_q;
  assign redo_clear_fresh = s6_first_q & s6_alt_matched_q & s6_alt_fresh_q;
  assign redo_clear_valid = redo_clear_fresh & s6_alt_exhausts_q;

  // Stage-5 hits lose the entries exhausted at stage 6 and the new winner of
  // an older header that reselects. Clears by younger headers are not
  // applied, so a header never loses an entry to one that arrived after it.
  logic [CANDIDATES-1:0] exhaust_clear5;
  logic [CANDIDATES-1:0] redo_clear5_valid;
  logic [CANDIDATES-1:0] redo_clear5_fresh;
  logic [CANDIDATES-1:0] hits5;
  logic [CANDIDATES-1:0] fresh5;
  logic [CANDIDATES-1:0] candidates5;
  logic [CANDIDATES-1:0] pick5;

  assign exhaust_clear5 = (clear_q & clear_exhaustion_q) ? entry_mask(clear_handle_q, s5_set_q) : '0;
  assign redo_clear5_valid = redo_clear_valid ? entry_mask(redo_handle6, s5_set_q) : '0;
  assign redo_clear5_fresh = redo_clear_fresh ? entry_mask(redo_handle6, s5_set_q) : '0;
  assign hits5 = s5_hit_q & ~exhaust_clear5 & ~redo_clear5_valid;
  assign fresh5 = s5_fresh_q & ~redo_clear5_fresh;
  assign candidates5 = present5 ? (hits5 & ~s5_winner_q) : hits5;

  mle_oldest_select #(
    .CANDIDATES (CANDIDATES)
  ) u_select5 (
    .hits   (candidates5),
    .older  (s5_older_q),
    .winner (pick5)
  );

  logic        pick_any5;
  logic        pick_table5;
  logic [31:0] pick_sequence5;
  logic [31:0] pick_limit5;
  logic        pick_fresh5;
  logic        pick_exhausts5;
  logic        pick_changed5;

  always_comb begin
    pick_handle5 = '0;
    pick_sequence5 = '0;
    pick_limit5 = '0;
    for (int way = 0; way < 4; way++) begin
      if (pick5[way]) begin
        pick_handle5 = pick_handle5 | {1'b0, 2'(way), s5_set_q};
        pick_sequence5 = pick_sequence5 | s5_way_sequence_q[way];
        pick_limit5 = pick_limit5 | s5_way_limit_q[way];
      end
    end
    for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
      if (pick5[4 + slot]) begin
        pick_handle5 = pick_handle5 | {7'b1000000, 4'(slot)};
        pick_sequence5 = pick_sequence5 | wild_sequence[slot];
        pick_limit5 = pick_limit5 | wild_limit[slot];
      end
    end
  end

  assign pick_any5 = |pick5;
  assign pick_table5 = |pick5[3:0];
  assign pick_fresh5 = |(pick5 & fresh5);
  assign pick_exhausts5 = |(pick5 & s5_exhausts_q);

  // A waiting header treats its winner as stage 4 does. A winner that has
  // not changed clears nothing new, so the clears are not gated by a
  // change, which keeps a compare off the path to stage 4's hits.
  logic same_set54;

  assign same_set54 = (s5_set_q == s4_set_q);
  assign pick_changed5 = hold5 & s5_matched_q & (pick5 != s5_winner_q);
  assign pick_clear_fresh5 = hold5 & s5_matched_q & pick_fresh5;
  assign pick_clear_valid5 = pick_clear_fresh5 & pick_exhausts5;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      logic same_entry;
      same_entry = (index < 4) ? same_set54 : 1'b1;
      pick_clear4_fresh[index] = hold5 & s5_matched_q & pick5[index] & fresh5[index] & same_entry;
      pick_clear4_valid[index] = pick_clear4_fresh[index] & s5_exhausts_q[index];
    end
  end

  // Reselection triggers
  // The stage-6 exhaustion arrives late, so only registered flags and the
  // count take it. The header in stage 5 that presented its read reselects
  // from stage 6, and one that waits or has just left stage 4 does it in
  // stage 5.
  logic same5_present;
  logic same5_hold;
  logic same4;
  logic redo_trigger;
  logic reselect;

  assign same5_present = present5 & s5_matched_q & (s5_handle_q == s6_handle_q);
  assign same5_hold = hold5 & s5_matched_q & pick_any5 & (pick_handle5 == s6_handle_q);
  assign same4 = advance4 & matched4 & (winner_handle4 == s6_handle_q);
  assign redo_trigger = exhaust_hit6 & same5_present;
  assign reselect = exhaust_hit6 & (same5_present | same5_hold | same4);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s5_valid_q <= 1'b0;
      s5_reselect_q <= 1'b0;
      s5_blocked_q <= 1'b0;
    end else begin
      s5_valid_q <= hold5 | advance4;
      s5_reselect_q <= exhaust_hit6 & (same5_hold | same4);
      s5_blocked_q <= hold5 & pick_table5 & bank_busy[s5_set_q[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (hold5) begin
      if (s5_matched_q) begin
        s5_hit_q <= hits5;
        s5_fresh_q <= fresh5;
        s5_winner_q <= pick5;
        s5_matched_q <= pick_any5;
        s5_handle_q <= pick_handle5;
        s5_limit_q <= pick_limit5;
        s5_sequence_q <= pick_sequence5;
        if (pick_changed5) begin
          s5_cleared_valid_q <= pick_clear_valid5;
        end
      end
    end else begin
      s5_post_q <= s4_post_q;
      s5_renumber_q <= s4_renumber_q;
      s5_matched_q <= matched4;
      s5_event_taken_q <= matched4;
      s5_status_q <= s4_disabled_q ? 2'd3 : 2'd2;
      s5_handle_q <= s4_post_q ? s4_handle_q : winner_handle4;
      s5_length_q <= s4_length_q;
      s5_need_q <= s4_need_q;
      s5_limit_q <= winner_limit4;
      s5_sequence_q <= s4_post_q ? s4_sequence_q : winner_sequence4;
      s5_id_q <= alloc_id;
      s5_id_taken_q <= matched4 & s4_length_nonzero_q;
      s5_cleared_valid_q <= clear_valid4;
      s5_placed_q <= s4_placed_q;
      s5_refused_q <= s4_refused_q;
      s5_code_q <= s4_code_q;
      s5_set_q <= s4_set_q;
      s5_hit_q <= header_match4 ? s4_hit_q : '0;
      s5_winner_q <= winner4;
      s5_fresh_q <= s4_fresh_q;
      s5_exhausts_q <= s4_exhausts_q;
      s5_older_q <= s4_older_q;
      s5_way_sequence_q <= s4_way_sequence_q;
      s5_way_limit_q <= s4_way_limit_q;
    end
  end

  // Banks that a placed table post will write its initial word to, from
  // stage 3, stage 4, or stage 5 while it waits there. A retirement does not
  // claim them, so the post never waits.
  logic [7:0] post_bank_hold;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      post_bank_hold[bank] = (live3 & s3_post_q & s3_placed_q & ~s3_handle_q[10] & (s3_handle_q[2:0] == 3'(bank)))
                           | (live4 & s4_post_q & s4_placed_q & ~s4_handle_q[10] & (s4_handle_q[2:0] == 3'(bank)))
                           | (hold5 & s5_post_q & s5_placed_q & ~s5_handle_q[10] & (s5_handle_q[2:0] == 3'(bank)));
    end
  end

  // Stage 6: carve the offset, load the result
  // A header whose winner was exhausted while it was in stage 5 stays here
  // and presents its runner-up's read, then computes in the next cycle.
  logic        s6_valid_q;
  logic        s6_post_q;
  logic        s6_matched_q;
  logic        s6_event_taken_q;
  logic [1:0]  s6_status_q;
  logic [31:0] s6_length_q;
  logic [32:0] s6_need_q;
  logic [31:0] s6_sequence_q;
  logic [7:0]  s6_id_q;
  logic        s6_id_taken_q;
  logic        s6_cleared_valid_q;
  logic        s6_refused_q;
  logic [1:0]  s6_code_q;
  logic [31:0] s6_alt_limit_q;
  logic [31:0] s6_alt_sequence_q;
  logic        live6;
  logic        redo_present6;

  assign live6 = s6_valid_q;
  assign redo_present6 = s6_redo_q & ~s6_blocked_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s6_valid_q <= 1'b0;
      s6_redo_q <= 1'b0;
      s6_first_q <= 1'b0;
      s6_blocked_q <= 1'b0;
    end else begin
      s6_valid_q <= present5 | s6_redo_q;
      s6_redo_q <= redo_trigger | (s6_redo_q & s6_blocked_q);
      s6_first_q <= redo_trigger;
      if (present5) begin
        s6_blocked_q <= pick_table5 & bank_busy[s5_set_q[2:0]];
      end else begin
        s6_blocked_q <= s6_alt_matched_q & ~s6_alt_handle_q[10] & bank_busy[s6_alt_handle_q[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (present5) begin
      s6_post_q <= s5_post_q;
      s6_matched_q <= s5_matched_q;
      s6_event_taken_q <= s5_event_taken_q;
      s6_status_q <= s5_status_q;
      s6_handle_q <= s5_handle_q;
      s6_length_q <= s5_length_q;
      s6_need_q <= s5_need_q;
      s6_sequence_q <= s5_sequence_q;
      s6_id_q <= s5_id_q;
      s6_id_taken_q <= s5_id_taken_q;
      s6_cleared_valid_q <= s5_cleared_valid_q;
      s6_refused_q <= s5_refused_q;
      s6_code_q <= s5_code_q;
      s6_alt_matched_q <= pick_any5;
      s6_alt_handle_q <= pick_handle5;
      s6_alt_limit_q <= pick_limit5;
      s6_alt_sequence_q <= pick_sequence5;
      s6_alt_fresh_q <= pick_fresh5;
      s6_alt_exhausts_q <= pick_exhausts5;
    end else if (redo_present6) begin
      s6_matched_q <= s6_alt_matched_q;
      s6_handle_q <= s6_alt_handle_q;
      s6_sequence_q <= s6_alt_sequence_q;
      s6_cleared_valid_q <= s6_alt_matched_q & s6_alt_fresh_q & s6_alt_exhausts_q;
    end
  end

  // Header lane read: the reselected stage-6 header, or stage 5
  logic        op5_valid;
  logic        op5_init;
  logic        op5_renumber;
  logic [10:0] op5_handle;
  logic [31:0] op5_length;
  logic [31:0] op5_limit;
  logic [32:0] op5_need;

  assign op5_valid = redo_present6 ? s6_alt_matched_q : present5 & (s5_matched_q | (s5_post_q & s5_placed_q));
  assign op5_init = ~redo_present6 & s5_post_q & ~s5_renumber_q;
  assign op5_renumber = ~redo_present6 & s5_renumber_q;
  assign op5_handle = redo_present6 ? s6_alt_handle_q : s5_handle_q;
  assign op5_length = redo_present6 ? s6_length_q : s5_length_q;
  assign op5_limit = redo_present6 ? s6_alt_limit_q : s5_limit_q;
  assign op5_need = redo_present6 ? s6_need_q : s5_need_q;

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
  logic             move;
  logic [1:0]       move_from;
  logic [1:0]       move_to;

  // The first read of a reselected header is dropped at stage 6, so it
  // neither writes nor forwards
  mle_reservation #(
    .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
  ) u_reservation (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .op5_valid           (op5_valid),
    .op5_init            (op5_init),
    .op5_renumber        (op5_renumber),
    .op5_handle          (op5_handle),
    .op5_length          (op5_length),
    .op5_limit           (op5_limit),
    .op5_need            (op5_need),
    .op5_sequence        ({s5_sequence_q[31:30], s5_sequence_q[18:0]}),
    .op6_kill            (s6_first_q),
    .op6_offset          (offset6),
    .op6_granted         (granted6),
    .op6_truncated       (truncated6),
    .op6_exhausted       (exhausted6),
    .op6_nonzero         (nonzero6),
    .move_valid          (move),
    .move_from           (move_from),
    .move_to             (move_to),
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

  assign header6 = live6 & ~s6_post_q & ~s6_redo_q;
  assign matched6 = header6 & s6_matched_q;
  assign opaque_pop = header6;

  // An entry whose valid bit was cleared when it was selected cannot have
  // been selected by a younger header since
  assign exhaust6 = matched6 & exhausted6;
  assign exhaust6_handle = s6_handle_q;
  assign exhaust_hit6 = exhaust6 & ~s6_cleared_valid_q;

  // Flag ports
  // Select port: a stage-6 reselection's new winner in its first cycle, then
  // a waiting stage-5 header's new winner, then stage 4. Clear port: a
  // stage-6 exhaustion, or the stage-5 new winner while stage 6 reselects.
  logic        flag_port_enable;
  logic [10:0] flag_port_handle;
  logic        flag_clear_valid;
  logic        flag_clear_fresh;
  logic        clear_port_enable;
  logic [10:0] clear_port_handle;
  logic        clear_port_valid;
  logic        clear_port_fresh;

  always_comb begin
    if (s6_first_q) begin
      flag_port_enable = redo_clear_fresh;
      flag_port_handle = redo_handle6;
      flag_clear_valid = redo_clear_valid;
      flag_clear_fresh = redo_clear_fresh;
    end else if (hold5 && !s6_redo_q) begin
      flag_port_enable = pick_clear_fresh5;
      flag_port_handle = pick_handle5;
      flag_clear_valid = pick_clear_valid5;
      flag_clear_fresh = pick_clear_fresh5;
    end else begin
      flag_port_enable = advance4 & clear_fresh4;
      flag_port_handle = winner_handle4;
      flag_clear_valid = clear_valid4;
      flag_clear_fresh = clear_fresh4;
    end
  end

  assign clear_port_enable = exhaust6 | (s6_redo_q & pick_clear_fresh5);
  assign clear_port_handle = s6_redo_q ? pick_handle5 : exhaust6_handle;
  assign clear_port_valid = s6_redo_q ? pick_clear_valid5 : 1'b1;
  assign clear_port_fresh = s6_redo_q & pick_clear_fresh5;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      flag_write_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      flag_write_q <= flag_port_enable;
      clear_q <= clear_port_enable;
    end
  end

  always_ff @(posedge clk) begin
    flag_handle_q <= flag_port_handle;
    flag_clear_valid_q <= flag_clear_valid;
    flag_clear_fresh_q <= flag_clear_fresh;
    clear_handle_q <= clear_port_handle;
    clear_valid_q <= clear_port_valid;
    clear_fresh_q <= clear_port_fresh;
    clear_exhaustion_q <= ~s6_redo_q;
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
    result6[191:128] = opaque_q[opaque_head_q];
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

  assign result_free_next = result_free_q - 4'(result_take4) + 4'(result_pop);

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
  // A header that reserved an ID and ends with no message, a zero-length
  // grant or no match after a reselection, gives it back.
  logic        init_valid_q;
  logic [7:0]  init_id_q;
  logic [31:0] init_bytes_q;
  logic [10:0] init_handle_q;
  logic        release_q;
  logic [7:0]  release_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      init_valid_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      init_valid_q <= matched6 & nonzero6;
      release_q <= header6 & s6_id_taken_q & ~(s6_matched_q & nonzero6);
    end
  end

  always_ff @(posedge clk) begin
    init_id_q <= s6_id_q;
    init_bytes_q <= granted6;
    init_handle_q <= s6_handle_q;
    release_id_q <= s6_id_q;
  end

  assign init_valid = init_valid_q;
  assign init_id = init_id_q;
  assign init_bytes = init_bytes_q;
  assign init_handle = init_handle_q;
  assign release_valid = release_q;
  assign release_id = release_id_q;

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

  // The event slot taken at stage 4 comes back unless the entry unlinks
  logic give_back6;

  assign give_back6 = header6 & s6_event_taken_q & ~unlink[0];
  assign event_give_back[0] = 2'(give_back6);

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
    .clear_enable         (clear_q & ~clear_handle_q[10]),
    .clear_slot           (clear_handle_q[9:0]),
    .clear_valid          (clear_valid_q),
    .clear_fresh          (clear_fresh_q),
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
    .place_sequence       (slot_sequence2),
    .place_limit          (s2_first_q),
    .renumber_enable      (rewrite_write2 & rewrite_handle[10]),
    .renumber_slot        (rewrite_handle[3:0]),
    .select_enable        (flag_write_q & flag_handle_q[10]),
    .select_slot          (flag_handle_q[3:0]),
    .select_clear_valid   (flag_clear_valid_q),
    .select_clear_fresh   (flag_clear_fresh_q),
    .clear_enable         (clear_q & clear_handle_q[10]),
    .clear_slot           (clear_handle_q[3:0]),
    .clear_valid          (clear_valid_q),
    .clear_fresh          (clear_fresh_q),
    .unlink_enable        (unlink_wildcard),
    .unlink_slot          (unlink_wildcard_slot),
    .header_key           (s3_key_q),
    .header_snapshot      (s3_snapshot_q),
    .header_need          (s3_need_q),
    .hit                  (wild_hit3),
    .exhausts_fresh       (wild_exhausts3),
    .fresh                (wild_fresh),
    .in_use               (wild_in_use),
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

  // A rewrite moves its entry between quarters a cycle after stage 6
  logic       move_q;
  logic [1:0] move_from_q;
  logic [1:0] move_to_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      move_q <= 1'b0;
    end else begin
      move_q <= move;
    end
  end

  always_ff @(posedge clk) begin
    move_from_q <= move_from;
    move_to_q <= move_to;
  end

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
                                  + 11'(placed_q && placed_quarter_q == 2'(quarter))
                                  + 11'(move_q && move_to_q == 2'(quarter))
                                  - 11'(move_q && move_from_q == 2'(quarter)) - 11'(leaving);
      end
    end
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_live[quarter] = (quarter_count_q[quarter] != 11'd0);
    end
  end

  assign in_use_count = in_use_q;
  assign quarter_live_out = quarter_live;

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

  // A sequence write with entries live needs only the posts out of the way
  logic post_quiet_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      post_quiet_q <= 1'b0;
    end else begin
      post_quiet_q <= ~placed2 & ~placed_q & ~post_valid & ~post_arriving
                    & ~(s1_valid_q & s1_post_q) & ~(s2_valid_q & s2_post_q);
    end
  end

  assign post_quiet = post_quiet_q;

  // Quarters of the headers and posts still waiting or in flight
  // A header matters up to stage 3, where it compares, and a post until it
  // is placed. Past stage 3 a header carries its hits and never compares again.
  logic [3:0] pending_quarters;

  always_comb begin
    pending_quarters = 4'd0;
    if (header_valid) begin
      pending_quarters[header_data[191:190]] = 1'b1;
    end
    if (s1_valid_q && !s1_post_q && !s1_engine_q) begin
      pending_quarters[s1_second_q[31:30]] = 1'b1;
    end
    if (s2_valid_q && !s2_post_q && !s2_engine_q) begin
      pending_quarters[s2_second_q[31:30]] = 1'b1;
    end
    if (s3_valid_q && !s3_post_q && !s3_scan_q) begin
      pending_quarters[s3_snapshot_q[31:30]] = 1'b1;
    end
    if (post_valid) begin
      pending_quarters[post_data[159:158]] = 1'b1;
    end
    if (s1_valid_q && s1_post_q) begin
      pending_quarters[s1_sequence_q[31:30]] = 1'b1;
    end
    if (s2_valid_q && s2_post_q) begin
      pending_quarters[s2_sequence_q[31:30]] = 1'b1;
    end
  end

  // Renumbering engine
  logic scan3_go;
  logic engine_leave3;

  assign scan3_go = s3_valid_q & s3_scan_q & advance;
  assign engine_leave3 = s3_valid_q & (s3_scan_q | s3_renumber_q) & advance;

  mle_renumber #(
    .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
  ) u_renumber (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .counter_quarter  (counter_quarter),
    .quarter_count    (quarter_count_q),
    .pending_quarters (pending_quarters),
    .op_request       (engine_request),
    .op_urgent        (engine_urgent),
    .op_rewrite       (engine_rewrite),
    .op_set           (engine_set),
    .op_issue         (issue_engine),
    .scan2_go         (scan_go2),
    .scan2_set        (s2_set_q),
    .scan2_in_use     (set_in_use),
    .rewrite2_go      (rewrite_go2),
    .rewrite_ok       (rewrite_ok),
    .rewrite_handle   (rewrite_handle),
    .rewrite_word     (rewrite_word),
    .rewrite_sequence (rewrite_sequence),
    .scan3_go         (scan3_go),
    .op3_leave        (engine_leave3),
    .way_word         (way_word),
    .slot_in_use      (wild_in_use),
    .slot_sequence    (wild_sequence),
    .unlink_valid     (unlink_q),
    .unlink_handle    (unlink_handle_q),
    .place_valid      (placed2),
    .place_handle     (post_handle2)
  );


  // Checks
  // The header lane takes one read a cycle, so a reselecting stage 6 and
  // stage 5 never present together, and stage 4 never leaves while either
  // of them selects again, because the flag port and its masks are theirs.
  // The reset synchronizers have no reset of their own and read X until
  // clocked, so the checks stay off until rst_n_sync is a known 1.
  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !(present5 && redo_present6));
  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !(redo_trigger && s6_redo_q));
  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !(advance4 && (s6_redo_q || hold5)));
  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !(exhaust6 && s6_redo_q));

  // Results stay in arrival order: nothing is loaded while stage 6 reselects,
  // and a header that has presented its read leaves stage 6 next cycle.
  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) result_push |-> !s6_redo_q);
  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) redo_present6 |=> header6);

  // Counter increments
  // A retirement conflict is a cycle in which the stage-4 winner's bank is
  // claimed or a read moved by a reselection waits for a claim.
  logic retire_conflict4;
  logic retire_conflict56;
  logic miss6;

  assign miss6 = header6 & ~s6_matched_q & (s6_status_q == 2'd2);

  assign retire_conflict4 = live4 & ~s4_post_q & matched4 & bank_conflict4;
  assign retire_conflict56 = (s6_redo_q & s6_blocked_q) | (live5 & ~s6_redo_q & ~s5_reselect_q & s5_blocked_q);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count_match <= 4'd0;
      count_miss <= 4'd0;
      count_truncation <= 4'd0;
      count_post <= 4'd0;
      count_refusal <= 4'd0;
      count_unlink <= 4'd0;
      count_reselect <= 4'd0;
      count_retire_conflict <= 4'd0;
      count_renumber_slot <= 1'b0;
    end else begin
      count_match <= 4'(matched6);
      count_miss <= 4'(miss6);
      count_truncation <= 4'(matched6 & truncated6);
      count_post <= 4'(placed2);
      count_refusal <= 4'(post_go2 & refuse2);
      count_unlink <= 4'(unlink_total);
      count_reselect <= 4'(reselect);
      count_retire_conflict <= 4'(retire_conflict4 | retire_conflict56);
      count_renumber_slot <= renumber_slot0;
    end
  end

endmodule
