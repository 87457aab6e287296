`timescale 1ps/1ps

module dof_engine_xcheck_tb;

  logic        clk_pix = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic [63:0] pix_in_data = '0;
  logic        pix_in_ready;
  logic        pix_out_valid;
  logic [71:0] pix_out_data;
  logic        pix_out_ready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [11:0] scan_out;
  int          errors = 0;
  int          checked = 0;

  always #333 clk_pix = !clk_pix;
  always #1250 clk_fab = !clk_fab;

  dof_engine dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_ready (pix_out_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out)
  );

  // control outputs, sampled once both resets have acted
  always @(negedge clk_pix) begin
    if (rst_pix_n && rst_fab_n) begin
      checked++;
      if ($isunknown({pix_in_ready, pix_out_valid, ahb_hreadyout, ahb_hresp, irq, scan_out})) begin
        errors++;
        $display("XCHECK unknown control output at %0t: pix_in_ready=%b pix_out_valid=%b hreadyout=%b hresp=%b irq=%b scan_out=%b",
                 $time, pix_in_ready, pix_out_valid, ahb_hreadyout, ahb_hresp, irq, scan_out);
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (8) @(posedge clk_pix);
    rst_pix_n = 1'b1;
    pix_in_valid = 1'b1;
    repeat (400) @(posedge clk_pix);
    if (checked == 0 || errors != 0) begin
      $display("XCHECK FAIL: %0d unknown samples of %0d", errors, checked);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d samples", checked);
    $finish;
  end

endmodule
