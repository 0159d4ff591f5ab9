// Two-stage bit synchronizer

module mle_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // The first stage takes the asynchronous input with no gate in front of it,
  // so only the second stage carries the synchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
