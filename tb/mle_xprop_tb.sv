// Four-state check that no control output is unknown once both domains are reset
`timescale 1ns / 1ps

module mle_xprop_tb;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  wire hdr_ready;
  wire post_ready;
  wire cpl0_ready;
  wire cpl1_ready;
  wire res_valid;
  wire [191:0] res_data;
  wire unlink_valid;
  wire [63:0] unlink_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [7:0] scan_out;
  int failures;

  mle dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (1'b0),
    .hdr_data       (256'h0),
    .hdr_ready      (hdr_ready),
    .post_valid     (1'b0),
    .post_data      (128'h0),
    .post_ready     (post_ready),
    .cpl0_valid     (1'b0),
    .cpl0_data      (64'h0),
    .cpl0_ready     (cpl0_ready),
    .cpl1_valid     (1'b0),
    .cpl1_data      (64'h0),
    .cpl1_ready     (cpl1_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b1),
    .unlink_valid   (unlink_valid),
    .unlink_data    (unlink_data),
    .unlink_ready   (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Core clock from +period_ns, 1.067 ns by default
  real period_ns = 1.067;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  task automatic check(string when);
    if ($isunknown({hdr_ready, post_ready, cpl0_ready, cpl1_ready, res_valid, unlink_valid})) begin
      failures++;
      $error("%s: core control output unknown (hdr_ready %b post_ready %b cpl_ready %b%b res_valid %b unlink_valid %b)",
             when, hdr_ready, post_ready, cpl1_ready, cpl0_ready, res_valid, unlink_valid);
    end
    if ($isunknown(ring_out_valid)) begin
      failures++;
      $error("%s: ring_out_valid unknown", when);
    end
  endtask

  // Reset held over several edges of both clocks, then released apart
  initial begin
    repeat (3) @(posedge ring_clk);
    repeat (2) @(negedge clk);
    check("in reset");
    ring_rst_n = 1;
    repeat (5) @(negedge clk);
    rst_n = 1;
    for (int i = 0; i < 60; i++) begin
      @(negedge clk);
      check($sformatf("cycle %0d after reset", i));
    end
    repeat (4) begin
      @(negedge ring_clk);
      check("ring cycle after reset");
    end
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish(0);
  end
endmodule
