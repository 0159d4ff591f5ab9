// Shift-mode flush of every scan chain of the layout netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // In cycle n the clocks fall at 10n + 5 ns and rise at 10n + 10 ns. scan_in
  // changes at 10n + 2 ns, and scan_out is sampled at 10n + 4 ns and 10n + 9 ns,
  // so a chain's delay is counted in half-cycles.
  localparam int SEGMENT = LONGEST + 16;
  localparam int PATTERNS = 4;
  localparam int CYCLES = (PATTERNS + 1) * SEGMENT;
  localparam string PATTERN_NAME [PATTERNS + 1] = '{"zeros", "ones", "alternating", "random", "drain"};

  logic clk = 1'b1;
  logic ring_clk = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic hdr_ready, post_ready, cpl0_ready, cpl1_ready;
  logic res_valid, unlink_valid, ring_out_valid;
  logic [191:0] res_data;
  logic [63:0] unlink_data;
  logic [47:0] ring_out_data;

  mle dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .hdr_valid      (1'b0),
    .hdr_data       ('0),
    .hdr_ready      (hdr_ready),
    .post_valid     (1'b0),
    .post_data      ('0),
    .post_ready     (post_ready),
    .cpl0_valid     (1'b0),
    .cpl0_data      ('0),
    .cpl0_ready     (cpl0_ready),
    .cpl1_valid     (1'b0),
    .cpl1_data      ('0),
    .cpl1_ready     (cpl1_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b0),
    .unlink_valid   (unlink_valid),
    .unlink_data    (unlink_data),
    .unlink_ready   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][2 * CYCLES];

  // Patterns
  initial begin
    int unsigned state;
    state = SEED * 32'h9e37_79b9 + 32'h1234_5677;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle / SEGMENT)
          0: stimulus[chain][cycle] = 1'b0;
          1: stimulus[chain][cycle] = 1'b1;
          2: stimulus[chain][cycle] = 1'((cycle + chain) % 2);
          3: begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            stimulus[chain][cycle] = state[31];
          end
          default: stimulus[chain][cycle] = 1'b0;
        endcase
      end
    end
  end

  // Shift
  initial begin
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][2 * cycle] = scan_out[chain];
      end
      #1 {clk, ring_clk} = 2'b00;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][2 * cycle + 1] = scan_out[chain];
      end
      #1 {clk, ring_clk} = 2'b11;
      #1;
    end
    check();
    $finish;
  end

  // Compare each scan_out bit with the scan_in bit that entered its chain DELAY half-cycles earlier
  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared = 0;
      int mismatches = 0;
      int pattern_mismatches [PATTERNS + 1] = '{default: 0};
      for (int cycle = 0; 2 * cycle + DELAY[chain] < 2 * CYCLES; cycle++) begin
        bit expected = stimulus[chain][cycle] ^ INVERTED[chain];
        bit observed = response[chain][2 * cycle + DELAY[chain]];
        compared++;
        if (observed != expected) begin
          if (mismatches < 4) begin
            $display("mismatch chain %0d: bit %0d of the %s pattern left as %0b, %0b expected",
                     chain, cycle % SEGMENT, PATTERN_NAME[cycle / SEGMENT], observed, expected);
          end
          mismatches++;
          pattern_mismatches[cycle / SEGMENT]++;
        end
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches (zeros %0d, ones %0d, alternating %0d, random %0d)",
               chain, LENGTH[chain], compared, mismatches, pattern_mismatches[0], pattern_mismatches[1],
               pattern_mismatches[2], pattern_mismatches[3]);
      if (mismatches != 0 || compared < PATTERNS * SEGMENT) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL");
    end
  endtask

endmodule
