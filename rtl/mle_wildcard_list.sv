// Wildcard list. Each slot holds an entry with ignore bits or any source, or
// an exact entry whose set was full, with its own handle {1'b1, 6'b0, slot}.
// Slots are compared against the header at stage 3 beside the four ways, and
// an age matrix kept at post time orders them, since a new post is always
// younger than every live entry.

module mle_wildcard_list #(
  parameter int WILDCARD_ENTRIES = 6
) (
  input  logic                                             clk,
  input  logic                                             rst_n_sync,
  input  logic                                             scan_en,

  output logic                                             free_found,
  output logic [3:0]                                       free_slot,

  input  logic                                             place_enable,
  input  logic [3:0]                                       place_slot,
  input  logic [63:0]                                      place_key,
  input  logic [31:0]                                      place_ignore,
  input  logic [31:0]                                      place_sequence,
  input  logic [31:0]                                      place_limit,

  input  logic                                             renumber_enable,
  input  logic [3:0]                                       renumber_slot,

  input  logic                                             select_enable,
  input  logic [3:0]                                       select_slot,
  input  logic                                             select_clear_valid,
  input  logic                                             select_clear_fresh,

  input  logic                                             clear_enable,
  input  logic [3:0]                                       clear_slot,
  input  logic                                             clear_valid,
  input  logic                                             clear_fresh,

  input  logic [2:0]                                       unlink_enable,
  input  logic [2:0][3:0]                                  unlink_slot,

  input  logic [63:0]                                      header_key,
  input  logic [31:0]                                      header_snapshot,
  input  logic [32:0]                                      header_need,
  output logic [WILDCARD_ENTRIES-1:0]                      hit,
  output logic [WILDCARD_ENTRIES-1:0]                      exhausts_fresh,
  output logic [WILDCARD_ENTRIES-1:0]                      fresh,
  output logic [WILDCARD_ENTRIES-1:0]                      in_use,
  output logic [WILDCARD_ENTRIES-1:0][WILDCARD_ENTRIES-1:0] older,
  output logic [WILDCARD_ENTRIES-1:0][31:0]                slot_sequence,
  output logic [WILDCARD_ENTRIES-1:0][31:0]                slot_limit
);

  logic [WILDCARD_ENTRIES-1:0]                       in_use_q;
  logic [WILDCARD_ENTRIES-1:0]                       valid_q;
  logic [WILDCARD_ENTRIES-1:0]                       fresh_q;
  logic [WILDCARD_ENTRIES-1:0][WILDCARD_ENTRIES-1:0] older_q;
  logic [WILDCARD_ENTRIES-1:0][63:0]                 key_q;
  logic [WILDCARD_ENTRIES-1:0][31:0]                 ignore_q;
  logic [WILDCARD_ENTRIES-1:0][31:0]                 sequence_q;
  logic [WILDCARD_ENTRIES-1:0][31:0]                 limit_q;

  // Lowest free slot
  always_comb begin
    free_found = 1'b0;
    free_slot = 4'd0;
    for (int slot = WILDCARD_ENTRIES - 1; slot >= 0; slot--) begin
      if (!in_use_q[slot]) begin
        free_found = 1'b1;
        free_slot = 4'(slot);
      end
    end
  end

  for (genvar slot = 0; slot < WILDCARD_ENTRIES; slot++) begin : g_slot
    logic place_here;
    logic renumber_here;
    logic select_here;
    logic clear_here;
    logic unlink_here;
    logic slot_clock;

    assign place_here = place_enable & (place_slot == 4'(slot));
    assign renumber_here = renumber_enable & (renumber_slot == 4'(slot));
    assign select_here = select_enable & (select_slot == 4'(slot));
    assign clear_here = clear_enable & (clear_slot == 4'(slot));
    assign unlink_here = (unlink_enable[0] & (unlink_slot[0] == 4'(slot)))
                       | (unlink_enable[1] & (unlink_slot[1] == 4'(slot)))
                       | (unlink_enable[2] & (unlink_slot[2] == 4'(slot)));

    // Entry fields
    // A renumbering rewrites only the sequence, which therefore has a gate
    // of its own. Its data comes already selected, so that the placement
    // decision reaches only the gate enables and not the data pins.
    logic sequence_clock;

    mle_clock_gate u_gate (
      .clk         (clk),
      .enable      (place_here),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    mle_clock_gate u_sequence_gate (
      .clk         (clk),
      .enable      (place_here | renumber_here),
      .test_enable (scan_en),
      .gclk        (sequence_clock)
    );

    logic [63:0] slot_key_q;
    logic [31:0] slot_ignore_q;
    logic [31:0] slot_sequence_q;
    logic [31:0] slot_limit_q;

    always_ff @(posedge slot_clock) begin
      slot_key_q <= place_key;
      slot_ignore_q <= place_ignore;
      slot_limit_q <= place_limit;
    end

    always_ff @(posedge sequence_clock) begin
      slot_sequence_q <= place_sequence;
    end

    assign key_q[slot] = slot_key_q;
    assign ignore_q[slot] = slot_ignore_q;
    assign sequence_q[slot] = slot_sequence_q;
    assign limit_q[slot] = slot_limit_q;

    // Flags
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        in_use_q[slot] <= 1'b0;
        valid_q[slot] <= 1'b0;
        fresh_q[slot] <= 1'b0;
      end else begin
        if (place_here) begin
          in_use_q[slot] <= 1'b1;
        end else if (unlink_here) begin
          in_use_q[slot] <= 1'b0;
        end

        if (place_here) begin
          valid_q[slot] <= 1'b1;
        end else if ((clear_here && clear_valid) || (select_here && select_clear_valid)) begin
          valid_q[slot] <= 1'b0;
        end

        if (place_here) begin
          fresh_q[slot] <= 1'b1;
        end else if ((clear_here && clear_fresh) || (select_here && select_clear_fresh)) begin
          fresh_q[slot] <= 1'b0;
        end
      end
    end

    // Age row and column, a new entry being younger than every other slot
    for (genvar other = 0; other < WILDCARD_ENTRIES; other++) begin : g_age
      if (other != slot) begin : g_pair
        always_ff @(posedge clk) begin
          if (!rst_n_sync) begin
            older_q[slot][other] <= 1'b0;
          end else if (place_here) begin
            older_q[slot][other] <= 1'b0;
          end else if (place_enable && place_slot == 4'(other)) begin
            older_q[slot][other] <= 1'b1;
          end
        end
      end else begin : g_self
        assign older_q[slot][other] = 1'b0;
      end
    end

    // Compare
    mle_entry_compare u_compare (
      .entry_tag       (key_q[slot][31:0]),
      .entry_context   (key_q[slot][47:32]),
      .entry_source    (key_q[slot][63:48]),
      .entry_ignore    (ignore_q[slot]),
      .entry_sequence  (sequence_q[slot]),
      .entry_limit     (limit_q[slot]),
      .entry_valid     (valid_q[slot]),
      .header_tag      (header_key[31:0]),
      .header_context  (header_key[47:32]),
      .header_source   (header_key[63:48]),
      .header_snapshot (header_snapshot),
      .header_need     (header_need),
      .hit             (hit[slot]),
      .exhausts_fresh  (exhausts_fresh[slot])
    );
  end

  assign fresh = fresh_q;
  assign in_use = in_use_q;
  assign older = older_q;
  assign slot_sequence = sequence_q;
  assign slot_limit = limit_q;

endmodule
