// Configuration, status and event counters in the core domain, reached from
// the register ring through the ring node instantiated here. An access is
// picked up when the synchronized request rises, performed, and answered by
// raising the acknowledge, which falls again once the request has fallen.
// A SEED_HI or SEQUENCE write raises update_request for two cycles and is
// applied or refused at the end of the second, as update_window then says.

module mle_regs (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        cfg_enable,
  output logic [31:0] cfg_min_free,
  output logic [63:0] cfg_seed,
  output logic        cfg_sequence_load,
  output logic [31:0] cfg_sequence_value,

  input  logic        flow_disable,
  input  logic [31:0] sequence_now,
  input  logic [10:0] in_use_count,

  output logic        update_request,
  input  logic        update_window,
  input  logic        post_quiet,
  input  logic [3:0]  quarter_live,

  input  logic [3:0]  count_header,
  input  logic [3:0]  count_match,
  input  logic [3:0]  count_miss,
  input  logic [3:0]  count_truncation,
  input  logic [3:0]  count_post,
  input  logic [3:0]  count_refusal,
  input  logic [3:0]  count_unlink,
  input  logic [3:0]  count_reselect,
  input  logic [3:0]  count_retire_conflict,
  input  logic        count_renumber_slot,
  input  logic [1:0]  count_completions,
  input  logic [1:0]  count_dropped,
  input  logic [1:0]  count_errors
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_MIN_FREE = 8'h02;
  localparam logic [7:0] ADDRESS_SEED_LO = 8'h03;
  localparam logic [7:0] ADDRESS_SEED_HI = 8'h04;
  localparam logic [7:0] ADDRESS_SEQUENCE = 8'h05;
  localparam logic [7:0] ADDRESS_IN_USE = 8'h06;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;
  localparam logic [7:0] ADDRESS_RENUMBER_SLOTS = 8'h1C;
  localparam int COUNTERS = 12;

  localparam logic [29:0] RESERVE = 30'd2048;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // Ring node and crossing
  logic        request;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        request_sync;
  logic        acknowledge_q;
  logic [31:0] answer_data_q;
  logic [1:0]  answer_status_q;

  mle_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge_q),
    .answer_data     (answer_data_q),
    .answer_status   (answer_status_q)
  );

  mle_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .d          (request),
    .q          (request_sync)
  );

  // Access sequence
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_UPDATE_FIRST,
    ACCESS_UPDATE_SECOND,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state_q;
  logic [7:0]    access_address_q;
  logic [31:0]   access_data_q;
  logic          access_write_q;

  logic pick_up;
  assign pick_up = (access_state_q == ACCESS_IDLE) & request_sync & ~acknowledge_q;

  // Request fields are stable while the synchronized request is high
  always_ff @(posedge clk) begin
    if (pick_up) begin
      access_address_q <= request_address;
      access_data_q <= request_data;
      access_write_q <= request_write;
    end
  end

  // Decode
  logic decode;
  logic is_counter;
  logic known;
  logic is_update;
  logic [3:0] counter_index;
  logic is_renumber_slots;
  logic write_control;
  logic write_status;
  logic write_min_free;
  logic write_seed_low;
  logic [COUNTERS-1:0] clear_counter;

  assign decode = (access_state_q == ACCESS_DECODE);
  assign is_counter = (access_address_q >= ADDRESS_COUNTERS) & (access_address_q < ADDRESS_COUNTERS + 8'(COUNTERS));
  assign counter_index = 4'(access_address_q - ADDRESS_COUNTERS);
  assign is_renumber_slots = (access_address_q == ADDRESS_RENUMBER_SLOTS);
  assign known = is_counter | is_renumber_slots | (access_address_q <= ADDRESS_IN_USE);
  assign is_update = access_write_q & ((access_address_q == ADDRESS_SEED_HI) | (access_address_q == ADDRESS_SEQUENCE));

  assign write_control = decode & access_write_q & (access_address_q == ADDRESS_CONTROL);
  assign write_status = decode & access_write_q & (access_address_q == ADDRESS_STATUS);
  assign write_min_free = decode & access_write_q & (access_address_q == ADDRESS_MIN_FREE);
  assign write_seed_low = decode & access_write_q & (access_address_q == ADDRESS_SEED_LO);

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear_counter[index] = decode & access_write_q & is_counter & (counter_index == 4'(index));
    end
  end

  // Seed and sequence updates
  // With entries live a new sequence must keep out of the reserved block,
  // not go back, and leave every live entry in its quarter or the one before.
  logic        update_second;
  logic        apply_seed;
  logic        apply_sequence;
  logic        refuse_seed;
  logic        refuse_sequence;
  logic        sequence_window;
  logic [31:0] sequence_ahead;
  logic [1:0]  new_quarter;
  logic [3:0]  quarters_allowed;

  assign sequence_ahead = access_data_q - sequence_now;
  assign new_quarter = access_data_q[31:30];
  assign quarters_allowed = (4'b0001 << new_quarter) | (4'b0001 << (new_quarter - 2'd1));
  assign sequence_window = update_window
                         | (post_quiet & (access_data_q[29:0] >= RESERVE) & ~sequence_ahead[31]
                            & ((quarter_live & ~quarters_allowed) == 4'd0));

  assign update_second = (access_state_q == ACCESS_UPDATE_SECOND);
  assign apply_seed = update_second & update_window & (access_address_q == ADDRESS_SEED_HI);
  assign apply_sequence = update_second & sequence_window & (access_address_q == ADDRESS_SEQUENCE);
  assign refuse_seed = update_second & ~update_window & (access_address_q == ADDRESS_SEED_HI);
  assign refuse_sequence = update_second & ~sequence_window & (access_address_q == ADDRESS_SEQUENCE);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      access_state_q <= ACCESS_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (access_state_q)
        ACCESS_IDLE: begin
          if (pick_up) begin
            access_state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (is_update) begin
            access_state_q <= ACCESS_UPDATE_FIRST;
          end else begin
            access_state_q <= ACCESS_DONE;
            acknowledge_q <= 1'b1;
          end
        end
        ACCESS_UPDATE_FIRST: begin
          access_state_q <= ACCESS_UPDATE_SECOND;
        end
        ACCESS_UPDATE_SECOND: begin
          access_state_q <= ACCESS_DONE;
          acknowledge_q <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            access_state_q <= ACCESS_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Exactly the two update cycles
  logic update_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      update_request_q <= 1'b0;
    end else begin
      update_request_q <= (decode & is_update) | (access_state_q == ACCESS_UPDATE_FIRST);
    end
  end

  assign update_request = update_request_q;

  // CONTROL and STATUS
  // A flow-control disable in the same cycle as a CONTROL write wins, so
  // the overflow that caused it is never lost.
  logic       enable_q;
  logic [1:0] status_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      enable_q <= 1'b1;
      status_q <= 2'b00;
    end else begin
      if (flow_disable) begin
        enable_q <= 1'b0;
      end else if (write_control) begin
        enable_q <= access_data_q[0];
      end

      if (write_status) begin
        status_q <= status_q & ~access_data_q[1:0];
      end else begin
        status_q <= status_q | {refuse_sequence, refuse_seed};
      end
    end
  end

  // Configuration registers on gated clocks
  logic        min_free_clock;
  logic        seed_low_clock;
  logic        seed_clock;
  logic        sequence_clock;
  logic [31:0] min_free_q;
  logic [31:0] seed_low_staged_q;
  logic [63:0] seed_q;
  logic [31:0] sequence_value_q;

  mle_clock_gate u_min_free_gate (
    .clk         (clk),
    .enable      (write_min_free | ~rst_n_sync),
    .test_enable (scan_en),
    .gclk        (min_free_clock)
  );

  mle_clock_gate u_seed_low_gate (
    .clk         (clk),
    .enable      (write_seed_low | ~rst_n_sync),
    .test_enable (scan_en),
    .gclk        (seed_low_clock)
  );

  mle_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (apply_seed | ~rst_n_sync),
    .test_enable (scan_en),
    .gclk        (seed_clock)
  );

  mle_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (apply_sequence),
    .test_enable (scan_en),
    .gclk        (sequence_clock)
  );

  always_ff @(posedge min_free_clock) begin
    if (!rst_n_sync) begin
      min_free_q <= '0;
    end else begin
      min_free_q <= access_data_q;
    end
  end

  always_ff @(posedge seed_low_clock) begin
    if (!rst_n_sync) begin
      seed_low_staged_q <= '0;
    end else begin
      seed_low_staged_q <= access_data_q;
    end
  end

  always_ff @(posedge seed_clock) begin
    if (!rst_n_sync) begin
      seed_q <= '0;
    end else begin
      seed_q <= {access_data_q, seed_low_staged_q};
    end
  end

  always_ff @(posedge sequence_clock) begin
    sequence_value_q <= access_data_q;
  end

  logic sequence_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      sequence_load_q <= 1'b0;
    end else begin
      sequence_load_q <= apply_sequence;
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_min_free = min_free_q;
  assign cfg_seed = seed_q;
  assign cfg_sequence_load = sequence_load_q;
  assign cfg_sequence_value = sequence_value_q;

  // Event counters
  // Increments are registered first to keep the counter adders off the
  // sources' paths. A clear keeps the increment of its own cycle.
  logic [COUNTERS-1:0][3:0]  increment_q;
  logic [COUNTERS-1:0][31:0] counter_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      increment_q <= '0;
    end else begin
      increment_q <= {
        {2'b00, count_errors},
        {2'b00, count_dropped},
        {2'b00, count_completions},
        count_retire_conflict,
        count_reselect,
        count_unlink,
        count_refusal,
        count_post,
        count_truncation,
        count_miss,
        count_match,
        count_header
      };
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n_sync) begin
        counter_q[index] <= '0;
      end else if (clear_counter[index]) begin
        counter_q[index] <= 32'(increment_q[index]);
      end else begin
        counter_q[index] <= counter_q[index] + 32'(increment_q[index]);
      end
    end
  end

  // Renumbering slot counter
  // It was added to release 1.0 by an ECO, so it stands apart from the
  // counter array, whose clear and read decode stay as they were.
  logic        renumber_increment_q;
  logic        clear_renumber_slots;
  logic [31:0] renumber_slots_q;

  assign clear_renumber_slots = decode & access_write_q & is_renumber_slots;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      renumber_increment_q <= 1'b0;
      renumber_slots_q <= '0;
    end else begin
      renumber_increment_q <= count_renumber_slot;
      if (clear_renumber_slots) begin
        renumber_slots_q <= 32'(renumber_increment_q);
      end else begin
        renumber_slots_q <= renumber_slots_q + 32'(renumber_increment_q);
      end
    end
  end

  // Read data and answer
  logic [31:0] read_data;
  logic        renumbering;

  assign renumbering = quarter_live[sequence_now[31:30] - 2'd1];

  always_comb begin
    read_data = '0;
    case (access_address_q)
      ADDRESS_CONTROL: read_data = {31'd0, enable_q};
      ADDRESS_STATUS: read_data = {29'd0, renumbering, status_q};
      ADDRESS_MIN_FREE: read_data = min_free_q;
      ADDRESS_SEED_LO: read_data = seed_q[31:0];
      ADDRESS_SEED_HI: read_data = seed_q[63:32];
      ADDRESS_SEQUENCE: read_data = sequence_now;
      ADDRESS_IN_USE: read_data = {21'd0, in_use_count};
      ADDRESS_RENUMBER_SLOTS: read_data = renumber_slots_q;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (is_counter && counter_index == 4'(index)) begin
            read_data = counter_q[index];
          end
        end
      end
    endcase
  end

  // The answer holds from before the acknowledge rises until the next access
  always_ff @(posedge clk) begin
    if (decode) begin
      answer_status_q <= known ? STATUS_DONE : STATUS_NO_REGISTER;
      answer_data_q <= (access_write_q || !known) ? 32'd0 : read_data;
    end
  end

endmodule
