// Unlink queue. Each of the three event sources (the header/post pipeline and
// the two retirement lanes) has its own FIFO, because all three can raise an
// event in one cycle. A source reserves a slot before the operation that may
// raise the event starts, then either pushes into the slot or returns it, so
// a push always finds room. The FIFO heads take turns at the output register.

module mle_event_queue #(
  parameter int PIPELINE_DEPTH = 6,
  parameter int RETIRE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             rst_n_port,

  output logic [2:0]       slot_ok,
  input  logic [2:0]       take,
  input  logic [2:0][1:0]  give_back,
  input  logic [2:0]       push,
  input  logic [2:0][63:0] push_data,

  output logic             unlink_valid,
  output logic [63:0]      unlink_data,
  input  logic             unlink_ready
);

  logic [2:0]       source_empty;
  logic [2:0][63:0] source_head;
  logic [2:0]       source_pop;
  logic             output_valid_q;
  logic [63:0]      output_data_q;
  logic             spare_valid_q;
  logic [63:0]      spare_data_q;
  logic [1:0]       turn_q;
  logic             output_open;
  logic             fetch;
  logic [63:0]      fetch_data;

  // unlink_ready only enables the output register. The FIFOs are popped into
  // a spare register by flops alone, to keep the port off their logic.
  assign output_open = ~output_valid_q | unlink_ready;

  // Events and returned slots reach the FIFOs a cycle late, off the stage-6
  // paths. The slots are already reserved, so the delay needs no room check.
  logic [2:0]       push_q;
  logic [2:0][63:0] push_data_q;

  logic [2:0][1:0]  give_back_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      push_q <= 3'b000;
      give_back_q <= '0;
    end else begin
      push_q <= push;
      give_back_q <= give_back;
    end
  end

  always_ff @(posedge clk) begin
    push_data_q <= push_data;
  end

  // A retirement lane holds its slot from the issue of the retirement until
  // its event leaves the FIFO, six cycles at the least and one or two more
  // while the other lane has the port. Eight slots let one lane retire every
  // cycle, which a single busy completion channel asks for.
  localparam int RETIRE_COUNT_BITS = $clog2(RETIRE_DEPTH + 1);

  logic [1:0][RETIRE_COUNT_BITS-1:0] retire_free;

  for (genvar source = 0; source < 3; source++) begin : g_source
    localparam int DEPTH = (source == 0) ? PIPELINE_DEPTH : RETIRE_DEPTH;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic                  unused_full;
    logic [COUNT_BITS-1:0] unused_count;
    logic [COUNT_BITS-1:0] free_q;
    logic [COUNT_BITS-1:0] free_next;

    mle_fifo #(
      .WIDTH (64),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .push       (push_q[source]),
      .push_data  (push_data_q[source]),
      .pop        (source_pop[source]),
      .pop_data   (source_head[source]),
      .empty      (source_empty[source]),
      .full       (unused_full),
      .count      (unused_count)
    );

    // Free slots, neither filled nor reserved
    logic slot_ok_q;

    assign free_next = free_q - COUNT_BITS'(take[source]) + COUNT_BITS'(give_back_q[source])
                     + COUNT_BITS'(source_pop[source]);

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        free_q <= COUNT_BITS'(DEPTH);
        slot_ok_q <= 1'b1;
      end else begin
        free_q <= free_next;
        slot_ok_q <= (free_next != '0);
      end
    end

    assign slot_ok[source] = slot_ok_q;

    if (source > 0) begin : g_retire_free
      assign retire_free[source - 1] = free_q;
    end
  end

  // Pick of a FIFO head
  // The pipeline FIFO has the first claim in one turn of three and the
  // retirement lanes in the other two. Between the lanes, the one with fewer
  // free slots goes first, and they alternate on a tie. A lane that retires
  // every cycle then gets its slots back sooner than its share of the turns
  // would allow while the other lane's slots lie unused.
  logic [2:0] pick;
  logic [2:0] ready_source;
  logic [2:0] lane_pick;
  logic       second_lane_first;
  logic       last_lane_q;

  assign ready_source = ~source_empty;

  assign second_lane_first = (retire_free[1] < retire_free[0]) | ((retire_free[1] == retire_free[0]) & ~last_lane_q);

  always_comb begin
    if (ready_source[1] && ready_source[2]) begin
      lane_pick = second_lane_first ? 3'b100 : 3'b010;
    end else begin
      lane_pick = {ready_source[2], ready_source[1], 1'b0};
    end
  end

  always_comb begin
    if (turn_q == 2'd0 && ready_source[0]) begin
      pick = 3'b001;
    end else if (|ready_source[2:1]) begin
      pick = lane_pick;
    end else begin
      pick = {2'b00, ready_source[0]};
    end
  end

  assign source_pop = spare_valid_q ? 3'b000 : pick;
  assign fetch = |source_pop;
  assign fetch_data = (pick[0] ? source_head[0] : 64'd0)
                    | (pick[1] ? source_head[1] : 64'd0)
                    | (pick[2] ? source_head[2] : 64'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      output_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      turn_q <= 2'd0;
      last_lane_q <= 1'b0;
    end else begin
      if (output_open) begin
        output_valid_q <= spare_valid_q | fetch;
        spare_valid_q <= spare_valid_q & fetch;
      end else begin
        spare_valid_q <= spare_valid_q | fetch;
      end
      if (fetch) begin
        turn_q <= (turn_q == 2'd2) ? 2'd0 : turn_q + 2'd1;
      end
      if (source_pop[1] || source_pop[2]) begin
        last_lane_q <= source_pop[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      output_data_q <= spare_valid_q ? spare_data_q : fetch_data;
    end
    if (fetch && (spare_valid_q || !output_open)) begin
      spare_data_q <= fetch_data;
    end
  end

  assign unlink_valid = output_valid_q & rst_n_port;
  assign unlink_data = output_data_q;

endmodule
