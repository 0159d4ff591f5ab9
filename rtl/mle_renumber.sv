// Sequence renumbering. While the posting counter is in quarter q and
// quarter q-1 still holds live entries, each move scans the 256 sets through
// the pipeline and the wildcard slots from their flops for the youngest
// entry of quarter q-1, then rewrites it with base(q) + c - 1, where c is the
// live count of quarter q-1. The count only falls, so the numbers given fall
// too and the moved entries keep their order ahead of every post of q.

module mle_renumber #(
  parameter int WILDCARD_ENTRIES = 6
) (
  input  logic                              clk,
  input  logic                              rst_n_sync,

  // Counter, live counts and the quarters still in flight
  input  logic [1:0]                        counter_quarter,
  input  logic [3:0][10:0]                  quarter_count,
  input  logic [3:0]                        pending_quarters,

  // Stage 0
  output logic                              op_request,
  output logic                              op_urgent,
  output logic                              op_rewrite,
  output logic [7:0]                        op_set,
  input  logic                              op_issue,

  // Stage 2
  input  logic                              scan2_go,
  input  logic [7:0]                        scan2_set,
  input  logic [3:0]                        scan2_in_use,
  input  logic                              rewrite2_go,
  output logic                              rewrite_ok,
  output logic [10:0]                       rewrite_handle,
  output logic [127:0]                      rewrite_word,
  output logic [31:0]                       rewrite_sequence,

  // Stage 3
  input  logic                              scan3_go,
  input  logic                              op3_leave,
  input  logic [3:0][127:0]                 way_word,

  // Wildcard slots
  input  logic [WILDCARD_ENTRIES-1:0]       slot_in_use,
  input  logic [WILDCARD_ENTRIES-1:0][31:0] slot_sequence,

  // Unlinks in the cycle before their flag clears land, and placements
  input  logic [2:0]                        unlink_valid,
  input  logic [2:0][10:0]                  unlink_handle,
  input  logic                              place_valid,
  input  logic [10:0]                       place_handle
);

  localparam int SETS = 256;
  localparam logic [9:0] URGENT_WAIT = 10'd1023;
  localparam logic [11:0] FLOOR_START = 12'd2048;

  typedef enum logic [2:0] {
    PHASE_WAIT,
    PHASE_SCAN,
    PHASE_SLOTS,
    PHASE_NUMBER,
    PHASE_REWRITE
  } phase_t;

  phase_t phase_q;

  // Quarters
  logic [1:0] quarter_q;
  logic [1:0] source;
  logic [3:0] counter_onehot;
  logic       quarter_moved;
  logic       hold_q;
  logic       active;

  assign source = quarter_q - 2'd1;
  assign counter_onehot = 4'b0001 << counter_quarter;
  assign quarter_moved = (counter_quarter != quarter_q);
  assign active = (quarter_count[source] != 11'd0);

  // A header or post from another quarter that is still waiting or in
  // flight holds the engine. The flag is registered. A new item of that kind
  // can only appear at a quarter change, which a rewrite checks at stage 2
  // without delay.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      quarter_q <= 2'd0;
      hold_q <= 1'b0;
    end else begin
      quarter_q <= counter_quarter;
      hold_q <= |(pending_quarters & ~counter_onehot);
    end
  end

  // Kept entry and the candidate merged into it a cycle later
  logic         best_valid_q;
  logic [127:0] best_word_q;
  logic [10:0]  best_handle_q;
  logic         candidate_valid_q;
  logic [127:0] candidate_word_q;
  logic [10:0]  candidate_handle_q;

  // Watch on the kept entry and the candidate
  // Placements are watched a cycle late, to keep the stage-2 placement
  // logic off the rewrite's write enable. A placement cannot reach the kept
  // handle before its unlink does in any case.
  logic        place_valid_q;
  logic [10:0] place_handle_q;
  logic        best_hit;
  logic        candidate_hit;
  logic        watch_hit;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      place_valid_q <= 1'b0;
    end else begin
      place_valid_q <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_handle_q <= place_handle;
  end

  always_comb begin
    best_hit = 1'b0;
    candidate_hit = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      best_hit = best_hit | (unlink_valid[lane] & (unlink_handle[lane] == best_handle_q));
      candidate_hit = candidate_hit | (unlink_valid[lane] & (unlink_handle[lane] == candidate_handle_q));
    end
  end

  assign watch_hit = (best_valid_q & (best_hit | (place_valid_q & (place_handle_q == best_handle_q))))
                   | (candidate_valid_q & (candidate_hit | (place_valid_q & (place_handle_q == candidate_handle_q))));

  logic restart;

  assign restart = quarter_moved | watch_hit | hold_q;

  // Unlinks on the set of a scan
  function automatic logic [3:0] set_unlinks(input logic [7:0] set, input logic [2:0] valid,
                                              input logic [2:0][10:0] handle);
    logic [3:0] mask;
    mask = 4'd0;
    for (int lane = 0; lane < 3; lane++) begin
      for (int way = 0; way < 4; way++) begin
        if (valid[lane] && !handle[lane][10] && handle[lane][7:0] == set && handle[lane][9:8] == 2'(way)) begin
          mask[way] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // In-use flags of the scan at stage 3
  // They are read at stage 2 and masked with every unlink that has not
  // landed, for as long as the scan waits at stage 3.
  logic [7:0] scan3_set_q;
  logic [3:0] scan3_in_use_q;
  logic [3:0] scan3_in_use;

  always_ff @(posedge clk) begin
    if (scan2_go) begin
      scan3_set_q <= scan2_set;
      scan3_in_use_q <= scan2_in_use & ~set_unlinks(scan2_set, unlink_valid, unlink_handle);
    end else begin
      scan3_in_use_q <= scan3_in_use;
    end
  end

  assign scan3_in_use = scan3_in_use_q & ~set_unlinks(scan3_set_q, unlink_valid, unlink_handle);

  // Youngest way of quarter q-1 in the set
  // Live entries never share a sequence, and the lower way wins a tie of
  // stale words so that the select stays one-hot.
  logic [3:0]   way_candidate;
  logic [3:0]   way_youngest;
  logic [127:0] set_word;
  logic [1:0]   set_way;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_candidate[way] = scan3_in_use[way] & (way_word[way][95:94] == source);
    end
    for (int way = 0; way < 4; way++) begin
      way_youngest[way] = way_candidate[way];
      for (int other = 0; other < 4; other++) begin
        if (other < way) begin
          way_youngest[way] = way_youngest[way] & (~way_candidate[other] | (way_word[way][93:64] > way_word[other][93:64]));
        end else if (other > way) begin
          way_youngest[way] = way_youngest[way] & (~way_candidate[other] | (way_word[way][93:64] >= way_word[other][93:64]));
        end
      end
    end
    set_word = '0;
    set_way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      if (way_youngest[way]) begin
        set_word = set_word | way_word[way];
        set_way = set_way | 2'(way);
      end
    end
  end

  // Wildcard slot checked in this cycle
  logic [3:0]  slot_q;
  logic        slot_candidate;
  logic [31:0] slot_word_sequence;
  logic        slot_unlinks;

  always_comb begin
    slot_candidate = 1'b0;
    slot_word_sequence = '0;
    slot_unlinks = 1'b0;
    for (int slot = 0; slot < WILDCARD_ENTRIES; slot++) begin
      if (slot_q == 4'(slot)) begin
        slot_candidate = slot_in_use[slot] & (slot_sequence[slot][31:30] == source);
        slot_word_sequence = slot_sequence[slot];
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      slot_unlinks = slot_unlinks | (unlink_valid[lane] & (unlink_handle[lane] == {7'b1000000, slot_q}));
    end
  end

  // Pass control
  logic [8:0]  issued_q;
  logic [8:0]  received_q;
  logic [2:0]  in_flight_q;
  logic [11:0] floor_q;
  logic [31:0] rewrite_sequence_q;
  logic        scan_take;
  logic        pass_start;
  logic        younger;

  assign scan_take = scan3_go & (phase_q == PHASE_SCAN);
  assign pass_start = (phase_q == PHASE_WAIT) & (in_flight_q == 3'd0) & ~restart & active;
  assign younger = candidate_valid_q & (~best_valid_q | (candidate_word_q[93:64] > best_word_q[93:64]));

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      phase_q <= PHASE_WAIT;
      issued_q <= '0;
      received_q <= '0;
      slot_q <= '0;
      in_flight_q <= '0;
      best_valid_q <= 1'b0;
      candidate_valid_q <= 1'b0;
    end else begin
      in_flight_q <= in_flight_q + 3'(op_issue) - 3'(op3_leave);

      if (pass_start) begin
        phase_q <= PHASE_SCAN;
        issued_q <= '0;
        received_q <= '0;
        slot_q <= '0;
        best_valid_q <= 1'b0;
        candidate_valid_q <= 1'b0;
      end else if (restart) begin
        phase_q <= PHASE_WAIT;
        best_valid_q <= 1'b0;
        candidate_valid_q <= 1'b0;
      end else begin
        // Merge the last candidate, then take the next
        if (younger) begin
          best_valid_q <= 1'b1;
        end
        candidate_valid_q <= 1'b0;

        case (phase_q)
          PHASE_SCAN: begin
            issued_q <= issued_q + 9'(op_issue);
            if (scan_take) begin
              received_q <= received_q + 9'd1;
              candidate_valid_q <= |way_youngest;
            end
            if (received_q == 9'(SETS)) begin
              phase_q <= PHASE_SLOTS;
            end
          end
          PHASE_SLOTS: begin
            if (slot_q == 4'(WILDCARD_ENTRIES)) begin
              phase_q <= PHASE_NUMBER;
            end else begin
              candidate_valid_q <= slot_candidate & ~slot_unlinks;
              slot_q <= slot_q + 4'd1;
            end
          end
          PHASE_NUMBER: begin
            phase_q <= best_valid_q ? PHASE_REWRITE : PHASE_WAIT;
          end
          PHASE_REWRITE: begin
            if (op_issue) begin
              phase_q <= PHASE_WAIT;
            end
          end
          default: begin
          end
        endcase
      end

      // A pass ends as soon as its source quarter is empty, ahead of every
      // other branch. Only the state goes back to waiting: the other
      // pass registers are cleared by the next pass start and read by
      // nothing while the engine waits. A pass starts only with the count
      // above zero, so this never meets pass_start.
      if (!active) begin
        phase_q <= PHASE_WAIT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (younger) begin
      best_word_q <= candidate_word_q;
      best_handle_q <= candidate_handle_q;
    end
    if (phase_q == PHASE_SLOTS) begin
      candidate_word_q <= {32'd0, slot_word_sequence, 64'd0};
      candidate_handle_q <= {7'b1000000, slot_q};
    end else begin
      candidate_word_q <= set_word;
      candidate_handle_q <= {1'b0, set_way, scan3_set_q};
    end
  end

  // New number
  // The count includes the kept entry, whose unlink would have cleared it.
  logic [10:0] number;

  assign number = quarter_count[source] - 11'd1;

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_NUMBER) begin
      rewrite_sequence_q <= {quarter_q, 19'd0, number};
    end
  end

  // The numbers given in one quarter must fall. A rewrite that would break
  // this is not made, which can only follow a counting fault.
  logic rewrite_given;
  logic below_floor;

  assign below_floor = ({1'b0, rewrite_sequence_q[10:0]} < floor_q);
  assign rewrite_ok = best_valid_q & ~best_hit & (counter_quarter == quarter_q)
                    & (rewrite_sequence_q[31:30] == counter_quarter) & ~hold_q & below_floor;
  assign rewrite_given = rewrite2_go & rewrite_ok;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      floor_q <= FLOOR_START;
    end else if (quarter_moved) begin
      floor_q <= FLOOR_START;
    end else if (rewrite_given) begin
      floor_q <= {1'b0, rewrite_sequence_q[10:0]};
    end
  end

  assign rewrite_handle = best_handle_q;
  assign rewrite_sequence = rewrite_sequence_q;
  assign rewrite_word = {best_word_q[127:96], rewrite_sequence_q, best_word_q[63:0]};

  // Issue
  // An operation that has waited 1,024 cycles goes ahead of headers and posts.
  logic [9:0] wait_q;

  assign op_request = ~hold_q & (((phase_q == PHASE_SCAN) & ~issued_q[8]) | (phase_q == PHASE_REWRITE));
  assign op_urgent = (wait_q == URGENT_WAIT);
  assign op_rewrite = (phase_q == PHASE_REWRITE);
  assign op_set = op_rewrite ? best_handle_q[7:0] : issued_q[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      wait_q <= '0;
    end else if (op_issue || !op_request) begin
      wait_q <= '0;
    end else if (!op_urgent) begin
      wait_q <= wait_q + 10'd1;
    end
  end

  // Invariants
  // The clamp by the floor never acts, no rewrite passes stage 2 while a
  // header or post of another quarter is in flight, a placement never meets
  // the kept handle, and a kept entry is always counted in its quarter.
  // The reset synchronizers have no reset of their own and read X until
  // clocked, so the checks stay off until rst_n_sync is a known 1.
  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
    (rewrite2_go && best_valid_q && !best_hit && !hold_q && counter_quarter == quarter_q
     && rewrite_sequence_q[31:30] == counter_quarter) |-> below_floor);

  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
    rewrite_given |-> ((pending_quarters & ~counter_onehot) == 4'd0));

  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
    !(best_valid_q && place_valid_q && place_handle_q == best_handle_q));

  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
    (phase_q == PHASE_NUMBER && best_valid_q) |-> active);

  assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
    in_flight_q <= 3'd3);

endmodule
