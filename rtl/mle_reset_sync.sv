// Reset synchronizer: asserts at once, releases two clock edges after rst_in_n rises

module mle_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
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

  AO22x1_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
