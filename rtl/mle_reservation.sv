// The reservation unit holds the offset word (offset, outstanding count,
// exhausted flag and sequence bits) of every live entry, in eight 1R1W banks
// for table entries and in flops for wildcard slots. Three lanes update them,
// the header lane (stages 5 and 6) and one retirement lane per completion
// channel, each reading at one edge and computing the new word in the next
// cycle. The word reaches its bank through a write register, and a read on a
// handle with a write not yet landed takes that word instead. Retirements
// claim their bank a cycle ahead, a header on that bank waits and a
// retirement waits for a post on its bank, so no bank serves two lanes in one
// cycle.

module mle_reservation #(
  parameter int WILDCARD_ENTRIES = 6,
  parameter int RETIRE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n_sync,

  // Header lane, stage 5
  input  logic             op5_valid,
  input  logic             op5_init,
  input  logic             op5_renumber,
  input  logic [10:0]      op5_handle,
  input  logic [31:0]      op5_length,
  input  logic [31:0]      op5_limit,
  input  logic [32:0]      op5_need,
  input  logic [20:0]      op5_sequence,
  input  logic             op6_kill,

  // Header lane, stage 6 results
  output logic [31:0]      op6_offset,
  output logic [31:0]      op6_granted,
  output logic             op6_truncated,
  output logic             op6_exhausted,
  output logic             op6_nonzero,

  // Renumbering: the entry moves between quarters unless it has unlinked
  output logic             move_valid,
  output logic [1:0]       move_from,
  output logic [1:0]       move_to,

  // Unlinks: lane 0 header, lanes 1 and 2 retirements
  output logic [2:0]       unlink_valid,
  output logic [2:0][10:0] unlink_handle,
  output logic [2:0][20:0] unlink_sequence,
  output logic [2:0][31:0] unlink_offset,

  // Retirements from the tracker
  input  logic [1:0]       retire_valid,
  input  logic [1:0][10:0] retire_handle,
  output logic             cpl_enable,
  output logic [7:0]       bank_busy,
  input  logic [7:0]       post_bank_hold,

  // Event slots of the retirement lanes
  input  logic [1:0]       retire_event_ok,
  output logic [1:0]       retire_event_take,
  output logic [1:0]       retire_event_return
);

  localparam int SLOT_BITS = (WILDCARD_ENTRIES > 8) ? 4 : 3;
  localparam int COUNT_BITS = $clog2(RETIRE_DEPTH + 1);

  // Tracker retirements can still land for five edges after cpl_enable falls
  // (four already in the tracker or at its output, one taken with it), so a
  // channel is enabled only while its queue has room for all of them.
  localparam int RETIRE_MARGIN = 5;

  // Word layout
  function automatic logic [63:0] make_word(input logic [20:0] sequence_bits, input logic exhausted,
                                            input logic [8:0] count, input logic [31:0] offset);
    return {1'b0, sequence_bits, exhausted, count, offset};
  endfunction

  // Retirement queues and claims
  // A retirement claims its bank a cycle before its read, so the header that
  // would read that bank in the same cycle sees the claim in a flop and waits.
  logic [1:0]                 queue_empty;
  logic [1:0][10:0]           queue_head;
  logic [1:0][COUNT_BITS-1:0] queue_count;
  logic [1:0]                 issue;
  logic                       same_bank;
  logic [1:0]                 claim_valid_q;
  logic [1:0][10:0]           claim_handle_q;
  logic [1:0][7:0]            claim_bank_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_queue
    logic unused_full;

    mle_fifo #(
      .WIDTH (11),
      .DEPTH (RETIRE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .push       (retire_valid[lane]),
      .push_data  (retire_handle[lane]),
      .pop        (issue[lane]),
      .pop_data   (queue_head[lane]),
      .empty      (queue_empty[lane]),
      .full       (unused_full),
      .count      (queue_count[lane])
    );

  end

  // A retirement issued now writes its bank in the same cycle as a post that
  // is in stage 3 or 4 now, so it waits for such a post instead of the post
  // waiting for it.
  logic [1:0] post_blocks;

  for (genvar lane = 0; lane < 2; lane++) begin : g_post_block
    assign post_blocks[lane] = ~queue_head[lane][10] & post_bank_hold[queue_head[lane][2:0]];
  end

  assign same_bank = ~queue_head[0][10] & ~queue_head[1][10] & (queue_head[0][2:0] == queue_head[1][2:0]);
  assign issue[0] = ~queue_empty[0] & retire_event_ok[0] & ~post_blocks[0];
  assign issue[1] = ~queue_empty[1] & retire_event_ok[1] & ~post_blocks[1] & ~(issue[0] & same_bank);
  assign retire_event_take = issue;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      claim_valid_q <= 2'b00;
      claim_bank_q <= '0;
    end else begin
      claim_valid_q <= issue;
      for (int lane = 0; lane < 2; lane++) begin
        for (int bank = 0; bank < 8; bank++) begin
          claim_bank_q[lane][bank] <= issue[lane] & ~queue_head[lane][10] & (queue_head[lane][2:0] == 3'(bank));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    claim_handle_q <= queue_head;
  end

  assign bank_busy = claim_bank_q[0] | claim_bank_q[1];

  logic cpl_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cpl_enable_q <= 1'b0;
    end else begin
      cpl_enable_q <= (queue_count[0] <= COUNT_BITS'(RETIRE_DEPTH - RETIRE_MARGIN))
                    & (queue_count[1] <= COUNT_BITS'(RETIRE_DEPTH - RETIRE_MARGIN));
    end
  end

  assign cpl_enable = cpl_enable_q;

  // Lane registers
  // Lane 0 is the header lane, lanes 1 and 2 the retirement lanes.
  // The read stage (R) presents the bank address, and the write stage (W)
  // gets the word, updates it and loads it into the write register.
  logic [2:0]       read_valid;
  logic [2:0][10:0] read_handle;
  logic [2:0]       read_uses_bank;

  logic [1:0]       retire_read_valid_q;
  logic [1:0][10:0] retire_read_handle_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      retire_read_valid_q <= 2'b00;
    end else begin
      retire_read_valid_q <= claim_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    retire_read_handle_q <= claim_handle_q;
  end

  assign read_valid = {retire_read_valid_q, op5_valid & ~op5_init};
  assign read_handle = {retire_read_handle_q, op5_handle};

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      read_uses_bank[lane] = read_valid[lane] & ~read_handle[lane][10];
    end
  end

  // Write stage registers
  logic [2:0]       write_valid_q;
  logic             write_init_q;
  logic             write_renumber_q;
  logic [2:0][10:0] write_handle_q;
  logic [2:0][2:0]  forward_q;
  logic [2:0][2:0]  forward_old_q;
  logic [2:0][7:0]  target_bank_q;
  logic [2:0][WILDCARD_ENTRIES-1:0] target_slot_q;
  logic [31:0]      length_q;
  logic             length_nonzero_q;
  logic [31:0]      limit_q;
  logic [32:0]      room_q;
  logic [33:0]      floor_q;
  logic [20:0]      init_sequence_q;

  logic [2:0]       write_live;
  logic [2:0]       writes_bank;
  logic [2:0][63:0] write_word;

  // Write registers
  // The word computed at W is written to its bank from here in the next
  // cycle. The one before stays for one more cycle, because a read at the
  // same edge as its write returns the old word.
  logic [2:0]       pending_valid_q;
  logic [2:0][10:0] pending_handle_q;
  logic [2:0][7:0]  pending_bank_q;
  logic [2:0][63:0] pending_word_q;
  logic [2:0][63:0] landing_word_q;

  // Forwarding selects, worked out at the read stage from handles only, for
  // the write now at W and the one now in the write register
  logic [2:0][2:0] forward_next;
  logic [2:0][2:0] forward_old_next;

  always_comb begin
    for (int reader = 0; reader < 3; reader++) begin
      for (int writer = 0; writer < 3; writer++) begin
        forward_next[reader][writer] = read_uses_bank[reader] & writes_bank[writer]
                                     & (read_handle[reader] == write_handle_q[writer]);
        forward_old_next[reader][writer] = read_uses_bank[reader] & pending_valid_q[writer]
                                         & (read_handle[reader] == pending_handle_q[writer]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_valid_q <= 3'b000;
    end else begin
      write_valid_q <= {retire_read_valid_q, op5_valid};
    end
  end

  // Bank and slot selects are decoded a stage early, to keep a decoder out
  // of the stage-6 paths
  always_ff @(posedge clk) begin
    write_init_q <= op5_init;
    write_renumber_q <= op5_renumber;
    write_handle_q <= read_handle;
    forward_q <= forward_next;
    forward_old_q <= forward_old_next;
    for (int lane = 0; lane < 3; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        target_bank_q[lane][bank] <= ~read_handle[lane][10] & (read_handle[lane][2:0] == 3'(bank));
      end
      for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
        target_slot_q[lane][slot] <= read_handle[lane][10] & (read_handle[lane][SLOT_BITS-1:0] == SLOT_BITS'(slot));
      end
    end
    length_q <= op5_length;
    length_nonzero_q <= (op5_length != 32'd0);
    limit_q <= op5_limit;
    room_q <= {1'b0, op5_limit} - {1'b0, op5_length};
    floor_q <= {2'b00, op5_limit} - {1'b0, op5_need};
    init_sequence_q <= op5_sequence;
  end

  // A killed header op neither writes nor forwards. A post init and a
  // renumbering always land.
  assign write_live[0] = write_valid_q[0] & (write_init_q | write_renumber_q | ~op6_kill);
  assign write_live[2:1] = write_valid_q[2:1];

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      writes_bank[lane] = write_live[lane] & ~write_handle_q[lane][10];
    end
  end

  // Offset banks
  logic [7:0]       bank_read_enable;
  logic [7:0][6:0]  bank_read_row;
  logic [7:0]       bank_write_enable;
  logic [7:0][6:0]  bank_write_row;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_read_data;

  always_comb begin
    bank_read_enable = 8'd0;
    bank_read_row = '0;
    bank_write_enable = 8'd0;
    bank_write_row = '0;
    bank_write_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (read_uses_bank[lane] && read_handle[lane][2:0] == 3'(bank)) begin
          bank_read_enable[bank] = 1'b1;
          bank_read_row[bank] = bank_read_row[bank] | read_handle[lane][9:3];
        end
        if (pending_valid_q[lane] && pending_bank_q[lane][bank]) begin
          bank_write_enable[bank] = 1'b1;
          bank_write_row[bank] = bank_write_row[bank] | pending_handle_q[lane][9:3];
          bank_write_data[bank] = bank_write_data[bank] | pending_word_q[lane];
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    mle_sram_bank u_bank (
      .clk   (clk),
      .ren   (bank_read_enable[bank]),
      .raddr (bank_read_row[bank]),
      .wen   (bank_write_enable[bank]),
      .waddr (bank_write_row[bank]),
      .wdata (bank_write_data[bank]),
      .rdata (bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pending_valid_q <= 3'b000;
    end else begin
      pending_valid_q <= writes_bank;
    end
  end

  always_ff @(posedge clk) begin
    pending_handle_q <= write_handle_q;
    pending_bank_q <= target_bank_q;
    pending_word_q <= write_word;
    landing_word_q <= pending_word_q;
  end

  // Wildcard offset words
  logic [WILDCARD_ENTRIES-1:0][63:0] wildcard_word_q;

  // Base word of each lane
  logic [2:0][63:0] base_word;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      base_word[lane] = '0;
      if (|forward_q[lane]) begin
        for (int writer = 0; writer < 3; writer++) begin
          base_word[lane] = base_word[lane] | (forward_q[lane][writer] ? pending_word_q[writer] : 64'd0);
        end
      end else if (|forward_old_q[lane]) begin
        for (int writer = 0; writer < 3; writer++) begin
          base_word[lane] = base_word[lane] | (forward_old_q[lane][writer] ? landing_word_q[writer] : 64'd0);
        end
      end else begin
        for (int bank = 0; bank < 8; bank++) begin
          base_word[lane] = base_word[lane] | (target_bank_q[lane][bank] ? bank_read_data[bank] : 64'd0);
        end
        if (lane != 0) begin
          for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
            base_word[lane] = base_word[lane] | (target_slot_q[lane][slot] ? wildcard_word_q[slot] : 64'd0);
          end
        end
      end
    end
  end

  // The header lane works out a wildcard word in a copy of its arithmetic
  // that reads the slot flops only, to keep the bank outputs and forwarding
  // muxes out of the wildcard merge
  logic [63:0] wildcard_base;

  always_comb begin
    wildcard_base = '0;
    for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
      wildcard_base = wildcard_base | (target_slot_q[0][slot] ? wildcard_word_q[slot] : 64'd0);
    end
  end

  // Header lane update
  logic        header_exhausted;
  logic        header_nonzero;
  logic [31:0] header_offset_next;
  logic [8:0]  header_count_next;
  logic        header_truncated;
  logic [31:0] header_granted;
  logic        wildcard_exhausted;
  logic        wildcard_nonzero;
  logic [31:0] wildcard_offset_next;
  logic [8:0]  unused_wildcard_count;
  logic        wildcard_truncated;
  logic [31:0] wildcard_granted;
  logic        header_on_wildcard;

  assign header_on_wildcard = write_handle_q[0][10];

  mle_offset_update u_wildcard_update (
    .offset          (wildcard_base[31:0]),
    .count           (wildcard_base[40:32]),
    .exhausted       (wildcard_base[41]),
    .length          (length_q),
    .length_nonzero  (length_nonzero_q),
    .limit           (limit_q),
    .room            (room_q),
    .floor           (floor_q),
    .truncated       (wildcard_truncated),
    .exhausted_next  (wildcard_exhausted),
    .granted_nonzero (wildcard_nonzero),
    .granted         (wildcard_granted),
    .offset_next     (wildcard_offset_next),
    .count_next      (unused_wildcard_count)
  );

  mle_offset_update u_update (
    .offset          (base_word[0][31:0]),
    .count           (base_word[0][40:32]),
    .exhausted       (base_word[0][41]),
    .length          (length_q),
    .length_nonzero  (length_nonzero_q),
    .limit           (limit_q),
    .room            (room_q),
    .floor           (floor_q),
    .truncated       (header_truncated),
    .exhausted_next  (header_exhausted),
    .granted_nonzero (header_nonzero),
    .granted         (header_granted),
    .offset_next     (header_offset_next),
    .count_next      (header_count_next)
  );

  assign op6_offset = header_on_wildcard ? wildcard_base[31:0] : base_word[0][31:0];
  assign op6_granted = header_on_wildcard ? wildcard_granted : header_granted;
  assign op6_truncated = header_on_wildcard ? wildcard_truncated : header_truncated;
  assign op6_exhausted = header_on_wildcard ? wildcard_exhausted : header_exhausted;
  assign op6_nonzero = header_on_wildcard ? wildcard_nonzero : header_nonzero;

  always_comb begin
    if (write_init_q) begin
      write_word[0] = make_word(init_sequence_q, 1'b0, 9'd0, 32'd0);
    end else if (write_renumber_q) begin
      write_word[0] = make_word(init_sequence_q, base_word[0][41], base_word[0][40:32], base_word[0][31:0]);
    end else begin
      write_word[0] = make_word(base_word[0][62:42], header_exhausted, header_count_next, header_offset_next);
    end
  end

  // A word that is exhausted with no message out belongs to an entry that
  // has already unlinked, so its count is not moved. For a slot the flops
  // before this cycle's merge decide, and a retirement that unlinks the slot
  // in this cycle reports the new sequence instead.
  logic [63:0] renumber_base;

  assign renumber_base = header_on_wildcard ? wildcard_base : base_word[0];
  assign move_valid = write_live[0] & write_renumber_q & ~(renumber_base[41] & (renumber_base[40:32] == 9'd0));
  assign move_from = renumber_base[62:61];
  assign move_to = init_sequence_q[20:19];

  // Retirement lane update
  logic [1:0][8:0] retire_count_next;

  for (genvar lane = 1; lane < 3; lane++) begin : g_retire_word
    assign retire_count_next[lane-1] = base_word[lane][40:32] - 9'd1;
    assign write_word[lane] = make_word(base_word[lane][62:42], base_word[lane][41],
                                        retire_count_next[lane-1], base_word[lane][31:0]);
  end

  // Wildcard words merge every lane that meets a slot in one cycle, since
  // flops need no bank slot. A header changes the offset and the flag, and
  // each lane moves the count.
  // A renumbering on lane 0 changes only the sequence bits, so it neither
  // reports an unlink nor hides one from the retirement lanes.
  logic [2:0][WILDCARD_ENTRIES-1:0] lane_on_slot;
  logic [2:0][WILDCARD_ENTRIES-1:0] lane_counts;
  logic [WILDCARD_ENTRIES-1:0]      renumber_on_slot;
  logic [WILDCARD_ENTRIES-1:0]      slot_unlinks;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
        lane_on_slot[lane][slot] = write_live[lane] & target_slot_q[lane][slot];
        lane_counts[lane][slot] = lane_on_slot[lane][slot] & ((lane != 0) | ~write_renumber_q);
      end
    end
    renumber_on_slot = lane_on_slot[0] & {WILDCARD_ENTRIES{write_renumber_q}};
  end

  for (genvar slot = 0; slot < WILDCARD_ENTRIES; slot++) begin : g_wildcard
    logic        header_here;
    logic        init_here;
    logic        any_here;
    logic        exhausted_next;
    logic [8:0]  count_next;
    logic [31:0] offset_next;
    logic [8:0]  count_up;
    logic [8:0]  count_down;

    assign init_here = lane_on_slot[0][slot] & write_init_q;
    assign header_here = lane_counts[0][slot] & ~write_init_q;
    assign any_here = |{lane_counts[2][slot], lane_counts[1][slot], lane_counts[0][slot]};

    assign count_up = {8'd0, header_here & wildcard_nonzero};
    assign count_down = {8'd0, lane_on_slot[1][slot]} + {8'd0, lane_on_slot[2][slot]};
    assign count_next = wildcard_word_q[slot][40:32] + count_up - count_down;
    assign exhausted_next = header_here ? wildcard_exhausted : wildcard_word_q[slot][41];
    assign offset_next = header_here ? wildcard_offset_next : wildcard_word_q[slot][31:0];

    // The count reaches 0 when it equals the decrements less the increment
    logic count_zero;
    logic [8:0] count_now;

    assign count_now = wildcard_word_q[slot][40:32];
    assign count_zero = ((count_now == 9'd0) & (count_up == count_down))
                      | ((count_now == 9'd1) & (count_down == count_up + 9'd1))
                      | ((count_now == 9'd2) & (count_down == 9'd2) & (count_up == 9'd0));
    assign slot_unlinks[slot] = any_here & ~init_here & exhausted_next & count_zero;

    always_ff @(posedge clk) begin
      if (init_here) begin
        wildcard_word_q[slot] <= make_word(init_sequence_q, 1'b0, 9'd0, 32'd0);
      end else if (any_here || renumber_on_slot[slot]) begin
        wildcard_word_q[slot] <= make_word(renumber_on_slot[slot] ? init_sequence_q : wildcard_word_q[slot][62:42],
                                           exhausted_next, count_next, offset_next);
      end
    end
  end

  // Unlink detection
  // A wildcard unlink is reported once, by the lowest lane on the slot. A
  // retirement lane reports one only when no header is on the slot, so its
  // own word holds the final offset.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      logic [WILDCARD_ENTRIES-1:0] reported;
      reported = lane_counts[lane] & slot_unlinks;
      for (int earlier = 0; earlier < lane; earlier++) begin
        reported = reported & ~lane_counts[earlier];
      end
      unlink_handle[lane] = write_handle_q[lane];
      unlink_sequence[lane] = base_word[lane][62:42];
      if (write_handle_q[lane][10]) begin
        unlink_valid[lane] = (lane != 0 || !write_init_q) && (|reported);
        if (lane == 0) begin
          unlink_sequence[lane] = wildcard_base[62:42];
          unlink_offset[lane] = wildcard_offset_next;
        end else begin
          if (|(target_slot_q[lane] & renumber_on_slot)) begin
            unlink_sequence[lane] = init_sequence_q;
          end
          unlink_offset[lane] = base_word[lane][31:0];
        end
      end else if (lane == 0) begin
        unlink_valid[lane] = write_live[lane] & ~write_init_q & ~write_renumber_q & header_exhausted & ~header_nonzero
                           & (base_word[lane][40:32] == 9'd0);
        unlink_offset[lane] = header_offset_next;
      end else begin
        unlink_valid[lane] = write_live[lane] & base_word[lane][41] & (base_word[lane][40:32] == 9'd1);
        unlink_offset[lane] = base_word[lane][31:0];
      end
    end
  end

  assign retire_event_return = write_valid_q[2:1] & ~unlink_valid[2:1];

endmodule
