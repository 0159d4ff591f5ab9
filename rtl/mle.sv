// Sakata-MLE receive match engine and buffer offset manager

module mle #(
  parameter int WILDCARD_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         hdr_ready,

  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_ready,

  input  logic         cpl0_valid,
  input  logic [63:0]  cpl0_data,
  output logic         cpl0_ready,
  input  logic         cpl1_valid,
  input  logic [63:0]  cpl1_data,
  output logic         cpl1_ready,

  output logic         res_valid,
  output logic [191:0] res_data,
  input  logic         res_ready,

  output logic         unlink_valid,
  output logic [63:0]  unlink_data,
  input  logic         unlink_ready,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Core reset
  // One synchronizer with three registered copies, so the core, the header
  // and post ports and the completion ports enter and leave reset at one
  // edge. The port copies drive small gating nets of their own rather than a
  // branch of the core reset tree, to keep the ready and valid paths short.
  logic rst_n_sync;
  logic rst_n_port;
  logic rst_n_completion;

  mle_reset_sync #(
    .COPIES (3)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n ({rst_n_completion, rst_n_port, rst_n_sync})
  );

  // Posting sequence
  // The first 2,048 values of each quarter are kept for renumbered entries,
  // so an increment into a new quarter jumps past them.
  logic        cfg_sequence_load;
  logic [31:0] cfg_sequence_value;
  logic [31:0] sequence_q;
  logic [31:0] sequence_next;
  logic        post_arriving;

  assign post_arriving = post_valid & post_ready;
  assign sequence_next = sequence_q + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      sequence_q <= 32'd0;
    end else if (cfg_sequence_load) begin
      sequence_q <= cfg_sequence_value;
    end else if (post_arriving) begin
      sequence_q <= (sequence_next[29:0] == 30'd0) ? {sequence_next[31:30], 30'd2048} : sequence_next;
    end
  end

  // Arrival order of posts
  // A SEQUENCE write loads the counter, so stage 0 cannot order a header and
  // a post by their sequence values. Both carry this count of posts taken
  // instead, which nothing loads.
  logic [1:0] post_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      post_count_q <= 2'd0;
    end else if (post_arriving) begin
      post_count_q <= post_count_q + 2'd1;
    end
  end

  // Port skid buffers
  // A header carries the sequence counter as its snapshot, a post as its own
  // sequence, and both the post count.
  logic         header_valid;
  logic [191:0] header_data;
  logic [1:0]   header_order;
  logic         header_take;
  logic         post_head_valid;
  logic [159:0] post_head_data;
  logic [1:0]   post_head_order;
  logic         post_take;
  logic         update_request;

  mle_skid #(
    .WIDTH (194)
  ) u_header_skid (
    .clk        (clk),
    .rst_n_sync (rst_n_port),
    .hold       (1'b0),
    .in_valid   (hdr_valid),
    .in_data    ({post_count_q, sequence_q, hdr_data[159:0]}),
    .in_ready   (hdr_ready),
    .out_valid  (header_valid),
    .out_data   ({header_order, header_data}),
    .out_ready  (header_take)
  );

  mle_skid #(
    .WIDTH (162)
  ) u_post_skid (
    .clk        (clk),
    .rst_n_sync (rst_n_port),
    .hold       (update_request),
    .in_valid   (post_valid),
    .in_data    ({post_count_q, sequence_q, post_data}),
    .in_ready   (post_ready),
    .out_valid  (post_head_valid),
    .out_data   ({post_head_order, post_head_data}),
    .out_ready  (post_take)
  );

  // Parser fields that the block does not use
  logic [95:0] unused_header_bits;
  assign unused_header_bits = hdr_data[255:160];

  // Tracker
  logic             cpl_enable;
  logic             alloc_ready;
  logic [7:0]       alloc_id;
  logic             alloc_take;
  logic             init_valid;
  logic [7:0]       init_id;
  logic [31:0]      init_bytes;
  logic [10:0]      init_handle;
  logic             release_valid;
  logic [7:0]       release_id;
  logic [1:0]       retire_valid;
  logic [1:0][10:0] retire_handle;
  logic [1:0]       count_completions;
  logic [1:0]       count_dropped;
  logic [1:0]       count_errors;

  mle_tracker u_tracker (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .rst_n_port        (rst_n_completion),
    .scan_en           (scan_en),
    .cpl0_valid        (cpl0_valid),
    .cpl0_data         (cpl0_data),
    .cpl0_ready        (cpl0_ready),
    .cpl1_valid        (cpl1_valid),
    .cpl1_data         (cpl1_data),
    .cpl1_ready        (cpl1_ready),
    .cpl_enable        (cpl_enable),
    .alloc_ready       (alloc_ready),
    .alloc_id          (alloc_id),
    .alloc_take        (alloc_take),
    .init_valid        (init_valid),
    .init_id           (init_id),
    .init_bytes        (init_bytes),
    .init_handle       (init_handle),
    .release_valid     (release_valid),
    .release_id        (release_id),
    .retire_valid      (retire_valid),
    .retire_handle     (retire_handle),
    .count_completions (count_completions),
    .count_dropped     (count_dropped),
    .count_errors      (count_errors)
  );

  // Header and post pipeline
  logic        cfg_enable;
  logic [31:0] cfg_min_free;
  logic [63:0] cfg_seed;
  logic        flow_disable;
  logic        update_window;
  logic        post_quiet;
  logic [3:0]  quarter_live;
  logic [10:0] in_use_count;
  logic [3:0]  count_header;
  logic [3:0]  count_match;
  logic [3:0]  count_miss;
  logic [3:0]  count_truncation;
  logic [3:0]  count_post;
  logic [3:0]  count_refusal;
  logic [3:0]  count_unlink;
  logic [3:0]  count_reselect;
  logic [3:0]  count_retire_conflict;
  logic        count_renumber_slot;

  mle_pipeline #(
    .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
  ) u_pipeline (
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .rst_n_port            (rst_n_port),
    .scan_en               (scan_en),
    .header_valid          (header_valid),
    .header_data           (header_data),
    .header_order          (header_order),
    .header_take           (header_take),
    .post_valid            (post_head_valid),
    .post_data             (post_head_data),
    .post_order            (post_head_order),
    .post_take             (post_take),
    .post_arriving         (post_arriving),
    .post_hold             (update_request),
    .counter_quarter       (sequence_q[31:30]),
    .cfg_enable            (cfg_enable),
    .cfg_min_free          (cfg_min_free),
    .cfg_seed              (cfg_seed),
    .flow_disable          (flow_disable),
    .update_window         (update_window),
    .post_quiet            (post_quiet),
    .quarter_live_out      (quarter_live),
    .in_use_count          (in_use_count),
    .alloc_ready           (alloc_ready),
    .alloc_id              (alloc_id),
    .alloc_take            (alloc_take),
    .init_valid            (init_valid),
    .init_id               (init_id),
    .init_bytes            (init_bytes),
    .init_handle           (init_handle),
    .release_valid         (release_valid),
    .release_id            (release_id),
    .retire_valid          (retire_valid),
    .retire_handle         (retire_handle),
    .cpl_enable            (cpl_enable),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .res_ready             (res_ready),
    .unlink_valid          (unlink_valid),
    .unlink_data           (unlink_data),
    .unlink_ready          (unlink_ready),
    .count_match           (count_match),
    .count_miss            (count_miss),
    .count_truncation      (count_truncation),
    .count_post            (count_post),
    .count_refusal         (count_refusal),
    .count_unlink          (count_unlink),
    .count_reselect        (count_reselect),
    .count_retire_conflict (count_retire_conflict),
    .count_renumber_slot   (count_renumber_slot)
  );

  // Headers taken
  logic header_arriving_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      header_arriving_q <= 1'b0;
    end else begin
      header_arriving_q <= hdr_valid & hdr_ready;
    end
  end

  assign count_header = 4'(header_arriving_q);

  // Registers, with the ring node inside
  logic [31:0] sequence_now;

  assign sequence_now = sequence_q;

  mle_regs u_regs (
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .rst_n                 (rst_n),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .cfg_enable            (cfg_enable),
    .cfg_min_free          (cfg_min_free),
    .cfg_seed              (cfg_seed),
    .cfg_sequence_load     (cfg_sequence_load),
    .cfg_sequence_value    (cfg_sequence_value),
    .flow_disable          (flow_disable),
    .sequence_now          (sequence_now),
    .in_use_count          (in_use_count),
    .update_request        (update_request),
    .update_window         (update_window),
    .post_quiet            (post_quiet),
    .quarter_live          (quarter_live),
    .count_header          (count_header),
    .count_match           (count_match),
    .count_miss            (count_miss),
    .count_truncation      (count_truncation),
    .count_post            (count_post),
    .count_refusal         (count_refusal),
    .count_unlink          (count_unlink),
    .count_reselect        (count_reselect),
    .count_retire_conflict (count_retire_conflict),
    .count_renumber_slot   (count_renumber_slot),
    .count_completions     (count_completions),
    .count_dropped         (count_dropped),
    .count_errors          (count_errors)
  );

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  logic [7:0] unused_scan_in;
  assign unused_scan_in = scan_in;

endmodule
