// Two-entry skid buffer with a registered ready

module mle_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             hold,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             ready_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;

  logic pop;
  logic out_open;
  logic spare_open;
  logic out_from_spare;
  logic out_valid_next;
  logic spare_valid_next;

  assign in_ready = ready_q & rst_n_sync;
  assign pop = out_valid_q & out_ready;

  // Slot selection
  // The data enables are decoded from flops and out_ready only, never from
  // in_valid, to keep the input port path down to one mux in front of a flop.
  assign out_from_spare = pop & spare_valid_q;
  assign out_open = ready_q & (~out_valid_q | (pop & ~spare_valid_q));
  assign spare_open = ready_q & out_valid_q & ~pop;

  assign out_valid_next = (out_valid_q & ~pop) | out_from_spare | (out_open & in_valid);
  assign spare_valid_next = (spare_valid_q & ~pop) | (spare_open & in_valid);

  // Control flops
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next & ~hold;
      out_valid_q <= out_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  // Data flops
  always_ff @(posedge clk) begin
    if (out_from_spare) begin
      out_data_q <= spare_data_q;
    end else if (out_open) begin
      out_data_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_open) begin
      spare_data_q <= in_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
