// Reservation arithmetic on one offset word

module mle_offset_update (
  input  logic [31:0] offset,
  input  logic [8:0]  count,
  input  logic        exhausted,
  input  logic [31:0] length,
  input  logic        length_nonzero,
  input  logic [31:0] limit,
  input  logic [32:0] room,
  input  logic [33:0] floor,
  output logic        truncated,
  output logic        exhausted_next,
  output logic        granted_nonzero,
  output logic [31:0] granted,
  output logic [31:0] offset_next,
  output logic [8:0]  count_next
);

  logic        short_of_floor;
  logic [31:0] free_space;
  logic [31:0] advanced;

  // room is limit - length and floor is limit - length - MIN_FREE, both
  // signed and worked out a stage early, so the two limit tests are plain
  // compares of the offset that run beside the add
  assign truncated = $signed({2'b00, offset}) > $signed({room[32], room});
  assign short_of_floor = $signed({2'b00, offset}) > $signed(floor);

  assign advanced = offset + length;
  assign free_space = limit - offset;

  assign exhausted_next = exhausted | truncated | short_of_floor;
  assign granted = truncated ? free_space : length;
  assign offset_next = truncated ? limit : advanced;
  assign granted_nonzero = truncated ? (limit != offset) : length_nonzero;
  assign count_next = count + {8'd0, granted_nonzero};

endmodule
