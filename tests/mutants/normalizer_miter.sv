module normalizer_miter (
  input logic        clk,
  input logic        rst,
  input logic        sum_valid,
  input logic [26:0] sum_fr,
  input logic [26:0] sum_fg,
  input logic [26:0] sum_fb,
  input logic [10:0] sum_fw,
  input logic [19:0] sum_fc,
  input logic [26:0] sum_br,
  input logic [26:0] sum_bg,
  input logic [26:0] sum_bb,
  input logic [10:0] sum_bw,
  input logic [8:0]  sum_x,
  input logic [11:0] sum_y,
  input logic        sum_eof
);

  clock_rule u_clock (.clk);

  normalizer gold (
    .clk, .rst, .scan_en (1'b0), .sum_valid, .sum_fr, .sum_fg, .sum_fb, .sum_fw, .sum_fc,
    .sum_br, .sum_bg, .sum_bb, .sum_bw, .sum_x, .sum_y, .sum_eof,
    .out_valid (), .out_rgb (), .out_x (), .out_y (), .out_eof ()
  );

  normalizer_mutant gate (
    .clk, .rst, .scan_en (1'b0), .sum_valid, .sum_fr, .sum_fg, .sum_fb, .sum_fw, .sum_fc,
    .sum_br, .sum_bg, .sum_bb, .sum_bw, .sum_x, .sum_y, .sum_eof,
    .out_valid (), .out_rgb (), .out_x (), .out_y (), .out_eof ()
  );

  logic cycle = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= 1'b1;
  end

  // common start, then a reset
  always_comb begin
    if (!cycle) begin
      assume (rst);
`include "same_start.svh"
    end
  end

  // what the output FIFO sees
  always_comb begin
    assert (gold.out_valid == gate.out_valid);
    assert (gold.out_rgb == gate.out_rgb);
    assert (gold.out_x == gate.out_x);
    assert (gold.out_y == gate.out_y);
    assert (gold.out_eof == gate.out_eof);
  end

`ifdef INVARIANTS
  always_comb begin
`include "same_state.svh"
  end

`include "invariants.svh"
`endif

endmodule
