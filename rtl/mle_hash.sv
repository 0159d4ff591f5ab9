// Seeded set hash of an entry key

module mle_hash (
  input  logic [63:0] key,
  input  logic [63:0] seed,
  output logic [7:0]  set
);

  logic [63:0] mixed;
  logic [63:0] chi;
  logic [63:0] spread;

  assign mixed = key ^ seed;

  // Keccak-style chi step gives the nonlinearity, so collisions move with the seed
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      chi[bit_index] = mixed[bit_index] ^ (~mixed[(bit_index + 1) % 64] & mixed[(bit_index + 2) % 64]);
    end
  end

  assign spread = chi ^ {chi[40:0], chi[63:41]};

  // Fold to eight bits
  always_comb begin
    set = 8'd0;
    for (int lane = 0; lane < 8; lane++) begin
      set = set ^ spread[lane * 8 +: 8];
    end
  end

endmodule
