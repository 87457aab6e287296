module normalizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic [26:0] sum_fr,
  input  logic [26:0] sum_fg,
  input  logic [26:0] sum_fb,
  input  logic [10:0] sum_fw,
  input  logic [19:0] sum_fc,
  input  logic [26:0] sum_br,
  input  logic [26:0] sum_bg,
  input  logic [26:0] sum_bb,
  input  logic [10:0] sum_bw,
  input  logic [8:0]  sum_x,
  input  logic [11:0] sum_y,
  input  logic        sum_eof,
  output logic        out_valid,
  output logic [47:0] out_rgb,
  output logic [8:0]  out_x,
  output logic [11:0] out_y,
  output logic        out_eof
);

  // sum_valid to out_valid
  localparam int LATENCY = 10;

  // the reciprocal takes stages 2 to 5
  localparam int INVERSE_STAGE = 5;
  localparam int BLEND_STAGE = 9;

  // channels 0 to 2 are the foreground R, G, B and 3 to 5 the background R, G, B
  localparam int CHANNELS = 6;

  function automatic logic [3:0] leading_zeros(input logic [10:0] value);
    leading_zeros = 4'd11;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(10 - i);
      end
    end
  endfunction

  logic gated_clk;
  logic gate_enable;

  logic [LATENCY-1:0]       stage_valid;
  logic [LATENCY-1:0][21:0] stage_position;

  logic [CHANNELS-1:0][26:0] sums;
  logic [3:0]                fore_zeros;
  logic [3:0]                back_zeros;
  logic [9:0]                fore_mantissa;
  logic [9:0]                back_mantissa;
  logic [19:0]               fore_inverse;
  logic [19:0]               back_inverse;

  logic [INVERSE_STAGE:1][CHANNELS-1:0][26:0] aligned;
  logic [INVERSE_STAGE+1:1]                   fore_none;
  logic [BLEND_STAGE-1:1][16:0]               coverage;

  logic [CHANNELS-1:0][19:0]      inverse;
  logic [CHANNELS-1:0][3:0][31:0] product;
  logic [CHANNELS-1:0][46:0]      rounded;
  logic [CHANNELS-1:0][15:0]      quotient;

  logic [2:0][16:0]      difference;
  logic [2:0][15:0]      back_quotient;
  logic [2:0][2:0][22:0] share;
  logic [2:0][15:0]      base;
  logic [2:0][33:0]      blend;

  assign gate_enable = sum_valid | (|stage_valid[LATENCY-2:0]);

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (gated_clk)
  );

  // valid and position
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], sum_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_position <= {stage_position[LATENCY-2:0], {sum_eof, sum_y, sum_x}};
  end

  assign out_valid = stage_valid[LATENCY-1];
  assign {out_eof, out_y, out_x} = stage_position[LATENCY-1];

  // stage 1: weights and colour sums shifted by the weight's leading zeros
  // The shift puts every quotient in bits 45 to 30 of the product. A colour sum never exceeds
  // 65535 times its weight, so the shifted sum still fits 27 bits.
  assign sums = {sum_bb, sum_bg, sum_br, sum_fb, sum_fg, sum_fr};
  assign fore_zeros = leading_zeros(sum_fw);
  assign back_zeros = leading_zeros(sum_bw);

  always_ff @(posedge gated_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      aligned[1][channel] <= sums[channel] << (channel < 3 ? fore_zeros : back_zeros);
    end
    fore_mantissa <= 10'(sum_fw << fore_zeros);
    back_mantissa <= 10'(sum_bw << back_zeros);
    fore_none[1] <= sum_fw == 11'd0;
    coverage[1] <= sum_fc > 20'd65536 ? 17'd65536 : 17'(sum_fc);
  end

  // stages 2 to 5: reciprocals
  reciprocal u_fore_reciprocal (
    .clk      (gated_clk),
    .mantissa (fore_mantissa),
    .inverse  (fore_inverse)
  );

  reciprocal u_back_reciprocal (
    .clk      (gated_clk),
    .mantissa (back_mantissa),
    .inverse  (back_inverse)
  );

  always_ff @(posedge gated_clk) begin
    for (int stage = 2; stage <= INVERSE_STAGE; stage++) begin
      aligned[stage] <= aligned[stage-1];
    end
    for (int stage = 2; stage <= INVERSE_STAGE + 1; stage++) begin
      fore_none[stage] <= fore_none[stage-1];
    end
    for (int stage = 2; stage < BLEND_STAGE; stage++) begin
      coverage[stage] <= coverage[stage-1];
    end
  end

  // stage 6: colour times reciprocal in four slices of the reciprocal
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      inverse[channel] = channel < 3 ? fore_inverse : back_inverse;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int slice = 0; slice < 4; slice++) begin
        product[channel][slice] <= 32'(aligned[INVERSE_STAGE][channel]) * 32'(inverse[channel][5*slice +: 5]);
      end
    end
  end

  // stage 7: rounded quotients, 0 for an empty foreground
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rounded[channel] = 47'(1 << 29);
      for (int slice = 0; slice < 4; slice++) begin
        rounded[channel] = rounded[channel] + (47'(product[channel][slice]) << (5 * slice));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      quotient[channel] <= channel < 3 && fore_none[INVERSE_STAGE+1] ? 16'd0 : rounded[channel][45:30];
    end
  end

  // stage 8: foreground minus background
  always_ff @(posedge gated_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      difference[channel] <= {1'b0, quotient[channel]} - {1'b0, quotient[channel+3]};
      back_quotient[channel] <= quotient[channel+3];
    end
  end

  // stage 9: difference times coverage in three slices of the coverage
  always_ff @(posedge gated_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int slice = 0; slice < 3; slice++) begin
        share[channel][slice] <= 23'(signed'(difference[channel]) * signed'({1'b0, 6'(coverage[BLEND_STAGE-1] >> (6 * slice))}));
      end
      base[channel] <= back_quotient[channel];
    end
  end

  // stage 10: (a * FQ + (65536 - a) * BQ + 32768) >> 16, taken as BQ plus a times the difference
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      blend[channel] = {2'b00, base[channel], 16'd0} + 34'd32768;
      for (int slice = 0; slice < 3; slice++) begin
        blend[channel] = blend[channel] + 34'(signed'(share[channel][slice]) <<< (6 * slice));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      out_rgb[16*channel +: 16] <= blend[channel][31:16];
    end
  end

  // range of the sums
  always_ff @(posedge clk) begin
    if (!rst && sum_valid) begin
      assert (sum_bw != 11'd0);
      assert (28'(sum_fr) <= 28'(sum_fw) * 28'd65535);
      assert (28'(sum_fg) <= 28'(sum_fw) * 28'd65535);
      assert (28'(sum_fb) <= 28'(sum_fw) * 28'd65535);
      assert (28'(sum_br) <= 28'(sum_bw) * 28'd65535);
      assert (28'(sum_bg) <= 28'(sum_bw) * 28'd65535);
      assert (28'(sum_bb) <= 28'(sum_bw) * 28'd65535);
    end
  end

endmodule
