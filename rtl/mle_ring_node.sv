// Register ring node on ring_clk. Words not addressed to this node are passed
// on one cycle after they arrive, with a request's hop count reduced by one.
// A request with hop count 0 is held and handed to the core over a four-phase
// request and acknowledge crossing, and its answer goes out in the next cycle
// with no word to pass on. The crossing flops are cleared only by the core
// reset, so a ring reset lets an access in flight finish and drops its answer.

module mle_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        request,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] answer_data,
  input  logic [1:0]  answer_status
);

  localparam logic [5:0] STATUS_CORE_RESET = 6'd1;
  localparam logic [5:0] STATUS_BUSY = 6'd3;

  // Resets
  logic node_reset_n;
  logic core_up;

  mle_reset_sync u_node_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (node_reset_n)
  );

  mle_reset_sync u_core_reset (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_up)
  );

  // Incoming word
  logic       in_valid;
  logic       in_request;
  logic [5:0] in_hops;
  logic       for_node;
  logic       pass;
  logic [47:0] pass_word;

  assign in_valid = ring_in_valid & node_reset_n;
  assign in_request = in_valid & ~ring_in_data[47];
  assign in_hops = ring_in_data[45:40];
  assign for_node = in_request & (in_hops == 6'd0);
  assign pass = in_valid & ~for_node;

  always_comb begin
    pass_word = ring_in_data;
    if (!ring_in_data[47]) begin
      pass_word[45:40] = in_hops - 6'd1;
    end
  end

  // Access state
  logic        pending_q;
  logic        launched_q;
  logic        answer_ready_q;
  logic [7:0]  hold_address_q;
  logic [31:0] hold_data_q;
  logic        hold_write_q;
  logic [47:0] answer_word_q;

  // Crossing state
  logic        armed_q;
  logic        request_q;
  logic [7:0]  launch_address_q;
  logic [31:0] launch_data_q;
  logic        launch_write_q;
  logic        acknowledge_sync;

  mle_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk        (ring_clk),
    .rst_n_sync (core_up),
    .d          (acknowledge),
    .q          (acknowledge_sync)
  );

  logic crossing_idle;
  logic answer_now;
  logic accept;
  logic launch;
  logic capture;
  logic send_answer;
  logic [47:0] immediate_word;

  // Requests for this node while the core is down or an access is open are
  // answered in the slot that the request itself leaves empty.
  assign answer_now = for_node & (~core_up | pending_q);
  assign accept = for_node & core_up & ~pending_q;

  always_comb begin
    immediate_word = {1'b1, ring_in_data[46], STATUS_BUSY, ring_in_data[39:32], 32'd0};
    if (!core_up) begin
      immediate_word[45:40] = STATUS_CORE_RESET;
    end
  end

  assign crossing_idle = ~armed_q & ~request_q & ~acknowledge_sync;
  assign launch = pending_q & ~launched_q & crossing_idle & core_up;
  assign capture = request_q & acknowledge_sync;
  assign send_answer = answer_ready_q & ~pass & ~answer_now;

  // Ring side, cleared by the ring reset
  always_ff @(posedge ring_clk) begin
    if (!node_reset_n) begin
      pending_q <= 1'b0;
      launched_q <= 1'b0;
      answer_ready_q <= 1'b0;
    end else begin
      if (accept) begin
        pending_q <= 1'b1;
      end else if (send_answer) begin
        pending_q <= 1'b0;
      end

      if (launch) begin
        launched_q <= 1'b1;
      end else if (send_answer) begin
        launched_q <= 1'b0;
      end

      if (send_answer) begin
        answer_ready_q <= 1'b0;
      end else if (pending_q && !answer_ready_q && (capture ? launched_q : !core_up)) begin
        answer_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      hold_address_q <= ring_in_data[39:32];
      hold_data_q <= ring_in_data[31:0];
      hold_write_q <= ring_in_data[46];
    end
  end

  // A core reset that catches an open access answers it with status 1
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      answer_word_q <= {1'b1, hold_write_q, 4'd0, answer_status, hold_address_q, answer_data};
    end else if (!core_up && !answer_ready_q) begin
      answer_word_q <= {1'b1, hold_write_q, STATUS_CORE_RESET, hold_address_q, 32'd0};
    end
  end

  // Crossing side, cleared only by the core reset
  // Address and data are loaded one cycle before the request rises and stay
  // put until the acknowledge has fallen again.
  always_ff @(posedge ring_clk) begin
    if (!core_up) begin
      armed_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      armed_q <= launch;
      if (armed_q) begin
        request_q <= 1'b1;
      end else if (capture) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      launch_address_q <= hold_address_q;
      launch_data_q <= hold_data_q;
      launch_write_q <= hold_write_q;
    end
  end

  assign request = request_q;
  assign request_address = launch_address_q;
  assign request_data = launch_data_q;
  assign request_write = launch_write_q;

  // Output register
  logic        out_valid_q;
  logic [47:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (!node_reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pass | answer_now | answer_ready_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pass) begin
      out_data_q <= pass_word;
    end else if (answer_now) begin
      out_data_q <= immediate_word;
    end else if (answer_ready_q) begin
      out_data_q <= answer_word_q;
    end
  end

  assign ring_out_valid = out_valid_q & node_reset_n;
  assign ring_out_data = out_data_q;

endmodule
