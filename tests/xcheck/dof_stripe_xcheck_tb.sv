`timescale 1ps/1ps

module dof_stripe_xcheck_tb;

  logic        clk_pix = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [47:0] out_data;
  logic [8:0]  out_x;
  logic [11:0] out_y;
  logic        out_eof;
  logic        status_busy;
  logic [3:0]  scan_out;
  int          errors = 0;
  int          checked = 0;

  always #333 clk_pix = !clk_pix;

  dof_stripe dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (1'b0),
    .in_data       (64'h0),
    .in_sof        (1'b0),
    .in_eol        (1'b0),
    .in_eof        (1'b0),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_x         (out_x),
    .out_y         (out_y),
    .out_eof       (out_eof),
    .out_ready     (1'b1),
    .cfg_max_rings (3'd4),
    .status_busy   (status_busy),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  // control outputs, sampled once the reset has acted
  always @(negedge clk_pix) begin
    if (rst_pix_n) begin
      checked++;
      if ($isunknown({in_ready, out_valid, status_busy, scan_out})) begin
        errors++;
        $display("XCHECK unknown control output at %0t: in_ready=%b out_valid=%b status_busy=%b scan_out=%b",
                 $time, in_ready, out_valid, status_busy, scan_out);
      end
    end
  end

  initial begin
    repeat (8) @(posedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (400) @(posedge clk_pix);
    if (checked == 0 || errors != 0) begin
      $display("XCHECK FAIL: %0d unknown samples of %0d", errors, checked);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d samples", checked);
    $finish;
  end

endmodule
