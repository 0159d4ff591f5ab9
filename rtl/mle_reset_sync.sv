// Reset synchronizer: two flops on the clock, then registered copies of the
// second one. Assertion and release both reach the copies at the third clock
// edge after rst_in_n changes, and every copy changes at that same edge.

module mle_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              stage1;
  logic              stage2;
  logic [COPIES-1:0] copy_q;

  // The raw input reaches only the first stage
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  always_ff @(posedge clk) begin
    copy_q <= {COPIES{stage2}};
  end

  // Scan bypass so the tester controls reset
  // Built from kit cells so that synthesis cannot turn the select into a
  // hazard-covered mux, whose cover term lets the raw reset reach the logic
  // in functional mode, where scan_mode is held at 0.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_select_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    AO22x1_ASAP7_75t_R u_select (
      .A1 (scan_mode),
      .A2 (rst_in_n),
      .B1 (scan_mode_n),
      .B2 (copy_q[index]),
      .Y  (rst_out_n[index])
    );
  end

endmodule
