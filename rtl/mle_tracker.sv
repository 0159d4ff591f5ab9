// Message tracker with one bank of 128 words (remaining bytes and entry
// handle) per completion channel. A completion is looked up a cycle before it
// is taken, reads its word at the take edge, subtracts in the next cycle with
// forwarding from the writes not yet in the bank, and writes back one cycle
// later, unless it retires the message and leaves that write slot to the init
// buffer, where new words wait until a first completion merges them or a free
// write slot carries them in. RETIRE_LATENCY is 2: a completion taken at edge
// n (skid output valid and cpl_enable both 1 before it) loads retire_valid at
// edge n + 2.

module mle_tracker (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             rst_n_port,
  input  logic             scan_en,

  input  logic             cpl0_valid,
  input  logic [63:0]      cpl0_data,
  output logic             cpl0_ready,
  input  logic             cpl1_valid,
  input  logic [63:0]      cpl1_data,
  output logic             cpl1_ready,
  input  logic             cpl_enable,

  output logic             alloc_ready,
  output logic [7:0]       alloc_id,
  input  logic             alloc_take,

  input  logic             init_valid,
  input  logic [7:0]       init_id,
  input  logic [31:0]      init_bytes,
  input  logic [10:0]      init_handle,

  input  logic             release_valid,
  input  logic [7:0]       release_id,

  output logic [1:0]       retire_valid,
  output logic [1:0][10:0] retire_handle,

  output logic [1:0]       count_completions,
  output logic [1:0]       count_dropped,
  output logic [1:0]       count_errors
);

  localparam int RETIRE_LATENCY = 2;
  localparam int ENTRIES = 16;

  // Lowest set bit as {found, index}, built as a tree
  function automatic logic [7:0] lowest_set(input logic [127:0] bits);
    logic [127:0]      any_set;
    logic [127:0][6:0] index;
    any_set = bits;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        if (any_set[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | (7'd1 << level);
        end
        any_set[node] = any_set[2 * node] | any_set[2 * node + 1];
      end
    end
    return {any_set[0], index[0]};
  endfunction

  // The same for the 16 buffer entries
  function automatic logic [4:0] lowest_entry(input logic [15:0] bits);
    logic [15:0]      any_set;
    logic [15:0][3:0] index;
    any_set = bits;
    index = '0;
    for (int level = 0; level < 4; level++) begin
      for (int node = 0; node < (8 >> level); node++) begin
        if (any_set[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | (4'd1 << level);
        end
        any_set[node] = any_set[2 * node] | any_set[2 * node + 1];
      end
    end
    return {any_set[0], index[0]};
  endfunction

  logic [1:0]        port_valid;
  logic [1:0][39:0]  port_data;
  logic [1:0]        port_ready;

  assign port_valid = {cpl1_valid, cpl0_valid};
  assign port_data = {cpl1_data[39:0], cpl0_data[39:0]};
  assign cpl0_ready = port_ready[0];
  assign cpl1_ready = port_ready[1];

  // Fields the block does not use
  logic [47:0] unused_fields;
  assign unused_fields = {cpl1_data[63:40], cpl0_data[63:40]};

  // Releases are checked against the pending IDs and registered first, to
  // keep the lookup off the allocation path. Only a pending ID is released.
  logic [1:0][127:0] pending_ids;
  logic              release_valid_q;
  logic [7:0]        release_id_q;
  logic              release_ok;

  assign release_ok = release_valid & pending_ids[release_id[7]][release_id[6:0]];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= release_ok;
    end
  end

  always_ff @(posedge clk) begin
    release_id_q <= release_id;
  end

  // Allocation state used by both banks
  logic             alloc_ready_q;
  logic [7:0]       alloc_id_q;
  logic [1:0]       take;
  logic [1:0][127:0] free_ids;
  logic [1:0][4:0]  occupancy_base;
  logic [1:0]       retire_q;
  logic [1:0][10:0] retire_handle_q;
  logic [1:0]       error_q;
  logic [1:0]       dropped_q;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    // Channel skid buffer
    // It is reset from the port synchronizer, so the ready output is gated
    // by a small net rather than the core reset tree. What it takes before
    // the core leaves reset waits there, because cpl_enable is still 0.
    logic        skid_valid;
    logic [39:0] skid_data;

    mle_skid #(
      .WIDTH (40)
    ) u_skid (
      .clk        (clk),
      .rst_n_sync (rst_n_port),
      .hold       (1'b0),
      .in_valid   (port_valid[channel]),
      .in_data    (port_data[channel]),
      .in_ready   (port_ready[channel]),
      .out_valid  (skid_valid),
      .out_data   (skid_data),
      .out_ready  (cpl_enable)
    );

    assign take[channel] = skid_valid & cpl_enable;

    // Tracker bank
    logic        write_enable;
    logic [6:0]  write_row;
    logic [63:0] write_word;
    logic [63:0] bank_word;

    mle_sram_bank u_bank (
      .clk   (clk),
      .ren   (take[channel]),
      .raddr (skid_data[38:32]),
      .wen   (write_enable),
      .waddr (write_row),
      .wdata (write_word),
      .rdata (bank_word)
    );

    // Per-ID state
    logic [127:0] pending_q;
    logic [127:0] live_q;

    // Init buffer
    logic [ENTRIES-1:0]       entry_valid_q;
    logic [ENTRIES-1:0][6:0]  entry_row_q;
    logic [ENTRIES-1:0][31:0] entry_bytes_q;
    logic [ENTRIES-1:0][10:0] entry_handle_q;

    // Stage 1 and 2 registers
    logic               s1_valid_q;
    logic               s1_bank_ok_q;
    logic               s1_live_q;
    logic               s1_same_previous_q;
    logic               s1_same_landing_q;
    logic [ENTRIES-1:0] s1_hit_q;
    logic [42:0]        s1_buffer_word_q;
    logic [6:0]         s1_row_q;
    logic [31:0]        s1_bytes_q;

    logic        s2_valid_q;
    logic        s2_dropped_q;
    logic [6:0]  s2_row_q;
    logic [31:0] s2_remaining_q;
    logic [10:0] s2_handle_q;
    logic        s2_equal_q;
    logic        s2_borrow_q;
    logic        s2_retire;
    logic        s2_write;

    assign s2_retire = s2_valid_q & (s2_equal_q | s2_borrow_q);
    assign s2_write = s2_valid_q & ~(s2_equal_q | s2_borrow_q);

    // Write that landed in the bank at the last edge
    logic [42:0] landed_word_q;

    // Look-ahead on the skid output
    // The completion waiting in the skid buffer is looked up a cycle before
    // it is taken, against the state as it stands after the take edge: the
    // live bit loses a retirement landing at that edge, and an init word that
    // arrives at that edge is not seen, so such a completion is dropped.
    logic [6:0]         next_row;
    logic [ENTRIES-1:0] next_hit;
    logic [42:0]        next_buffer_word;
    logic               next_live;
    logic               next_same_previous;
    logic               next_same_landing;

    assign next_row = skid_data[38:32];

    always_comb begin
      next_buffer_word = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        next_hit[entry] = entry_valid_q[entry] & (entry_row_q[entry] == next_row);
        if (next_hit[entry]) begin
          next_buffer_word = next_buffer_word | {entry_handle_q[entry], entry_bytes_q[entry]};
        end
      end
    end

    assign next_live = live_q[next_row] & ~(s2_retire & (s2_row_q == next_row));
    assign next_same_previous = s1_valid_q & (s1_row_q == next_row);
    assign next_same_landing = write_enable & (write_row == next_row);

    // Stage 1 registers
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        s1_valid_q <= 1'b0;
      end else begin
        s1_valid_q <= take[channel];
      end
    end

    always_ff @(posedge clk) begin
      s1_bank_ok_q <= (skid_data[39] == 1'(channel));
      s1_live_q <= next_live;
      s1_same_previous_q <= next_same_previous;
      s1_same_landing_q <= next_same_landing;
      s1_hit_q <= next_hit;
      s1_buffer_word_q <= next_buffer_word;
      s1_row_q <= next_row;
      s1_bytes_q <= skid_data[31:0];
    end

    // Forwarding and drop decision
    // A completion right behind one that retired the same message must be
    // dropped before the live bit clears, so the stage-2 retire is checked here.
    logic        s2_match;
    logic        drop;
    logic        operate;
    logic        use_alternate;
    logic [42:0] alternate_word;
    logic [42:0] base_word;
    logic [32:0] difference;
    logic        equal;

    assign s2_match = s1_same_previous_q & s2_valid_q;
    assign drop = ~s1_bank_ok_q | ~s1_live_q | (s2_match & s2_retire);
    assign operate = s1_valid_q & ~drop;

    always_comb begin
      if (s2_match) begin
        alternate_word = {s2_handle_q, s2_remaining_q};
      end else if (s1_same_landing_q) begin
        alternate_word = landed_word_q;
      end else begin
        alternate_word = s1_buffer_word_q;
      end
    end

    assign use_alternate = s2_match | s1_same_landing_q | (|s1_hit_q);
    assign base_word = use_alternate ? alternate_word : bank_word[42:0];

    // Subtract
    assign difference = {1'b0, base_word[31:0]} - {1'b0, s1_bytes_q};
    assign equal = (base_word[31:0] == s1_bytes_q);

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        s2_valid_q <= 1'b0;
        s2_dropped_q <= 1'b0;
      end else begin
        s2_valid_q <= operate;
        s2_dropped_q <= s1_valid_q & drop;
      end
    end

    always_ff @(posedge clk) begin
      s2_row_q <= s1_row_q;
      s2_remaining_q <= difference[31:0];
      s2_handle_q <= base_word[42:32];
      s2_equal_q <= equal;
      s2_borrow_q <= difference[32];
    end

    // Write port
    // A retiring or dropped completion leaves the slot to the lowest valid
    // buffer entry, which stays in the buffer until its write has landed.
    logic [4:0] candidate;
    logic       candidate_found;
    logic [3:0] candidate_index;
    logic       slot_write;

    assign candidate = lowest_entry(entry_valid_q);
    assign candidate_found = candidate[4];
    assign candidate_index = candidate[3:0];
    assign slot_write = ~s2_write & candidate_found;

    assign write_enable = s2_write | slot_write;

    always_comb begin
      if (s2_write) begin
        write_row = s2_row_q;
        write_word = {21'd0, s2_handle_q, s2_remaining_q};
      end else begin
        write_row = entry_row_q[candidate_index];
        write_word = {21'd0, entry_handle_q[candidate_index], entry_bytes_q[candidate_index]};
      end
    end

    always_ff @(posedge clk) begin
      landed_word_q <= write_word[42:0];
    end

    // Retirement line, RETIRE_LATENCY - 1 registers behind stage 2
    logic [RETIRE_LATENCY-2:0]       retire_line_q;
    logic [RETIRE_LATENCY-2:0][10:0] handle_line_q;

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        retire_line_q <= '0;
      end else begin
        retire_line_q[0] <= s2_retire;
        for (int stage = 1; stage < RETIRE_LATENCY - 1; stage++) begin
          retire_line_q[stage] <= retire_line_q[stage - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      handle_line_q[0] <= s2_handle_q;
      for (int stage = 1; stage < RETIRE_LATENCY - 1; stage++) begin
        handle_line_q[stage] <= handle_line_q[stage - 1];
      end
    end

    assign retire_q[channel] = retire_line_q[RETIRE_LATENCY - 2];
    assign retire_handle_q[channel] = handle_line_q[RETIRE_LATENCY - 2];

    // Counts
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        error_q[channel] <= 1'b0;
        dropped_q[channel] <= 1'b0;
      end else begin
        error_q[channel] <= s2_valid_q & s2_borrow_q;
        dropped_q[channel] <= s2_dropped_q;
      end
    end

    // Init arrival
    logic [4:0]         free_entry;
    logic [3:0]         free_index;
    logic               init_here;
    logic               init_accept;
    logic [ENTRIES-1:0] entry_load;

    assign free_entry = lowest_entry(~entry_valid_q);
    assign free_index = free_entry[3:0];
    // The ID of an init is always pending, since it was taken at stage 4 and
    // an ID is either released or initialized, never both. So the pending
    // bit is not looked up here, which keeps init_id off a 128-way mux.
    assign init_here = init_valid & (init_id[7] == 1'(channel));
    assign init_accept = init_here & free_entry[4];

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic        entry_clock;
      logic [6:0]  row_q;
      logic [31:0] bytes_q;
      logic [10:0] handle_q;

      assign entry_load[entry] = init_here & free_entry[4] & (free_index == 4'(entry));

      mle_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[entry]),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        row_q <= init_id[6:0];
        bytes_q <= init_bytes;
        handle_q <= init_handle;
      end

      assign entry_row_q[entry] = row_q;
      assign entry_bytes_q[entry] = bytes_q;
      assign entry_handle_q[entry] = handle_q;
    end

    // Buffer occupancy
    logic [ENTRIES-1:0] merge_clear;
    logic [ENTRIES-1:0] slot_clear;
    logic [ENTRIES-1:0] entry_valid_next;
    logic               merged;
    logic               slot_leaves;
    logic [1:0]         leaves;

    assign merge_clear = operate ? (s1_hit_q & entry_valid_q) : '0;
    assign slot_clear = slot_write ? ENTRIES'(1) << candidate_index : '0;
    assign entry_valid_next = (entry_valid_q & ~merge_clear & ~slot_clear) | (init_accept ? entry_load : '0);

    assign merged = |merge_clear;
    assign slot_leaves = slot_write & ~merge_clear[candidate_index];
    assign leaves = {1'b0, merged} + {1'b0, slot_leaves};

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        entry_valid_q <= '0;
      end else begin
        entry_valid_q <= entry_valid_next;
      end
    end

    // Releases
    logic         release_here;
    logic [127:0] release_clear;

    assign release_here = release_valid_q & (release_id_q[7] == 1'(channel));
    assign release_clear = release_here ? 128'(1) << release_id_q[6:0] : '0;

    // ID state update
    logic         take_here;
    logic [127:0] take_set;
    logic [127:0] init_set;
    logic [127:0] retire_clear;

    assign take_here = alloc_take & alloc_ready_q & (alloc_id_q[7] == 1'(channel));
    assign take_set = take_here ? 128'(1) << alloc_id_q[6:0] : '0;
    assign init_set = init_accept ? 128'(1) << init_id[6:0] : '0;
    assign retire_clear = s2_retire ? 128'(1) << s2_row_q : '0;

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        pending_q <= '0;
        live_q <= '0;
      end else begin
        pending_q <= (pending_q | take_set) & ~init_set & ~release_clear;
        live_q <= (live_q | init_set) & ~retire_clear;
      end
    end

    assign free_ids[channel] = ~pending_q & ~live_q;
    assign pending_ids[channel] = pending_q;

    // Words and reservations held against the buffer
    logic [4:0] occupancy_q;

    assign occupancy_base[channel] = occupancy_q - 5'(release_here) - 5'(leaves);

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        occupancy_q <= '0;
      end else begin
        occupancy_q <= occupancy_base[channel] + 5'(take_here);
      end
    end

    // Bank word bits above the handle are not used
    logic [20:0] unused_word;
    assign unused_word = bank_word[63:43];

  end

  // Allocation offer
  // The next offer is worked out both ways, as if the current one is taken
  // and as if it is not, so alloc_take only drives the last select.
  logic [1:0][7:0] first_free;
  logic [1:0][7:0] first_free_after_take;
  logic [1:0][4:0] occupancy_after_take;
  logic [1:0]      eligible;
  logic [1:0]      eligible_after_take;
  logic            bank_choice;
  logic            bank_choice_after_take;
  logic            offer_ready;
  logic            offer_ready_after_take;
  logic [7:0]      offer_id;
  logic [7:0]      offer_id_after_take;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [127:0] remaining_ids;
      remaining_ids = free_ids[bank];
      occupancy_after_take[bank] = occupancy_base[bank];
      if (alloc_ready_q && alloc_id_q[7] == 1'(bank)) begin
        remaining_ids[alloc_id_q[6:0]] = 1'b0;
        occupancy_after_take[bank] = occupancy_base[bank] + 5'd1;
      end
      first_free[bank] = lowest_set(free_ids[bank]);
      first_free_after_take[bank] = lowest_set(remaining_ids);
      eligible[bank] = first_free[bank][7] & (occupancy_base[bank] < 5'(ENTRIES));
      eligible_after_take[bank] = first_free_after_take[bank][7] & (occupancy_after_take[bank] < 5'(ENTRIES));
    end
  end

  // Emptier buffer first, bank 0 on a tie
  assign bank_choice = ~eligible[0] | (eligible[1] & (occupancy_base[1] < occupancy_base[0]));
  assign bank_choice_after_take = ~eligible_after_take[0] | (eligible_after_take[1] & (occupancy_after_take[1] < occupancy_after_take[0]));

  assign offer_ready = |eligible;
  assign offer_ready_after_take = |eligible_after_take;
  assign offer_id = {bank_choice, first_free[bank_choice][6:0]};
  assign offer_id_after_take = {bank_choice_after_take, first_free_after_take[bank_choice_after_take][6:0]};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      alloc_ready_q <= 1'b0;
    end else if (alloc_take) begin
      alloc_ready_q <= offer_ready_after_take;
    end else begin
      alloc_ready_q <= offer_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      alloc_id_q <= offer_id_after_take;
    end else begin
      alloc_id_q <= offer_id;
    end
  end

  assign alloc_ready = alloc_ready_q & rst_n_sync;
  assign alloc_id = alloc_id_q;

  // Retirements
  assign retire_valid = retire_q & {2{rst_n_sync}};
  assign retire_handle = retire_handle_q;

  // Counts per cycle, 0 to 2
  logic [1:0] count_completions_q;
  logic [1:0] count_dropped_q;
  logic [1:0] count_errors_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count_completions_q <= '0;
      count_dropped_q <= '0;
      count_errors_q <= '0;
    end else begin
      count_completions_q <= {1'b0, take[0]} + {1'b0, take[1]};
      count_dropped_q <= {1'b0, dropped_q[0]} + {1'b0, dropped_q[1]};
      count_errors_q <= {1'b0, error_q[0]} + {1'b0, error_q[1]};
    end
  end

  assign count_completions = count_completions_q;
  assign count_dropped = count_dropped_q;
  assign count_errors = count_errors_q;

endmodule
