// Synchronous FIFO in flops with a registered head

module mle_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n_sync,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // The head word sits in its own register and the rest in a ring of
  // DEPTH-1 entries, so pop_data and empty come straight from flops.
  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    head_valid_q;
  logic [WIDTH-1:0]        head_q;
  logic [WIDTH-1:0]        ring_q [RING];
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    full_q;

  logic                    do_pop;
  logic                    do_push;
  logic                    ring_empty;
  logic                    head_from_ring;
  logic                    head_from_push;
  logic                    ring_write;
  logic [COUNT_BITS-1:0]   count_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_next;

  assign do_pop = pop & head_valid_q;
  assign do_push = push & (~full_q | do_pop);
  assign ring_empty = (count_q <= COUNT_BITS'(1));

  // Head and ring updates
  assign head_from_ring = do_pop & ~ring_empty;
  assign head_from_push = do_push & (~head_valid_q | (do_pop & ring_empty));
  assign ring_write = do_push & ~head_from_push;

  always_comb begin
    count_next = count_q;
    if (do_push && !do_pop) begin
      count_next = count_q + COUNT_BITS'(1);
    end else if (do_pop && !do_push) begin
      count_next = count_q - COUNT_BITS'(1);
    end
  end

  always_comb begin
    read_pointer_next = read_pointer_q;
    if (head_from_ring) begin
      if (read_pointer_q == POINTER_BITS'(RING - 1)) begin
        read_pointer_next = '0;
      end else begin
        read_pointer_next = read_pointer_q + POINTER_BITS'(1);
      end
    end
  end

  always_comb begin
    write_pointer_next = write_pointer_q;
    if (ring_write) begin
      if (write_pointer_q == POINTER_BITS'(RING - 1)) begin
        write_pointer_next = '0;
      end else begin
        write_pointer_next = write_pointer_q + POINTER_BITS'(1);
      end
    end
  end

  // Control flops
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head_valid_q <= 1'b0;
      count_q <= '0;
      full_q <= 1'b0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      head_valid_q <= (count_next != '0);
      count_q <= count_next;
      full_q <= (count_next == COUNT_BITS'(DEPTH));
      read_pointer_q <= read_pointer_next;
      write_pointer_q <= write_pointer_next;
    end
  end

  // Ring read
  // The ring need not be a power of two, so the read is an AND-OR over the
  // entries that exist rather than an index that could pass the end.
  logic [WIDTH-1:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING; entry++) begin
      if (read_pointer_q == POINTER_BITS'(entry)) begin
        ring_head = ring_head | ring_q[entry];
      end
    end
  end

  // Data flops
  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head_q <= ring_head;
    end else if (head_from_push) begin
      head_q <= push_data;
    end
  end

  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    always_ff @(posedge clk) begin
      if (ring_write && write_pointer_q == POINTER_BITS'(entry)) begin
        ring_q[entry] <= push_data;
      end
    end
  end

  assign pop_data = head_q;
  assign empty = ~head_valid_q;
  assign full = full_q;
  assign count = count_q;

endmodule
