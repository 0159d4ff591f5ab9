// Oldest-hit select over the stage-4 candidates

module mle_oldest_select #(
  parameter int CANDIDATES = 12
) (
  input  logic [CANDIDATES-1:0]                 hits,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0] older,
  output logic [CANDIDATES-1:0]                 winner
);

  // older[i][j] is meaningful for i < j only and says i was posted first.
  // A candidate wins when it hits and every other hit is younger.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      winner[i] = hits[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & (~hits[j] | ~older[j][i]);
        end else if (j > i) begin
          winner[i] = winner[i] & (~hits[j] | older[i][j]);
        end
      end
    end
  end

endmodule
