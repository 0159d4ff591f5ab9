// Seeded set hash of an entry key. The key is XORed with the seed and mixed
// by two rounds, each a rotate-and-XOR spread followed by a Keccak-style chi
// step, and every set bit is the parity of the mixed word under its own fixed
// mask of 16 bits. The chi steps are the nonlinear part, so the collisions of
// structured keys (sequential tags, contexts or sources) move with the seed.

module mle_hash (
  input  logic [63:0] key,
  input  logic [63:0] seed,
  output logic [7:0]  set
);

  // Fold masks, pseudorandom and linearly independent, 16 bits set in each
  localparam logic [7:0][63:0] FOLD_MASK = {
    64'h8095_0801_1201_7504,
    64'h010C_0808_4881_40BD,
    64'h1000_1008_1A43_5CA1,
    64'h4481_0228_401C_B030,
    64'h10D0_0298_4500_3031,
    64'h4000_8342_F08C_2480,
    64'h5806_6600_8140_0845,
    64'h8511_4002_08C1_1382
  };

  function automatic logic [63:0] rotate_left(input logic [63:0] word, input int amount);
    return (word << amount) | (word >> (64 - amount));
  endfunction

  function automatic logic [63:0] spread(input logic [63:0] word, input int first, input int second);
    return word ^ rotate_left(word, first) ^ rotate_left(word, second);
  endfunction

  function automatic logic [63:0] chi(input logic [63:0] word);
    logic [63:0] result;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      result[bit_index] = word[bit_index] ^ (~word[(bit_index + 1) % 64] & word[(bit_index + 2) % 64]);
    end
    return result;
  endfunction

  // Mixing rounds
  logic [63:0] seeded;
  logic [63:0] round1;
  logic [63:0] round2;

  assign seeded = key ^ seed;
  assign round1 = chi(spread(seeded, 19, 41));
  assign round2 = chi(spread(round1, 7, 50));

  // Fold to eight bits
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      set[bit_index] = ^(round2 & FOLD_MASK[bit_index]);
    end
  end

endmodule
