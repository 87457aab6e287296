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

  // sum_valid to out_valid, for every pixel
  localparam int LATENCY = 11;

  // A pixel in lane k arrived k cycles ago. A blurred pixel sends its channels R, G and B through
  // the arithmetic in three successive cycles. Each step below names the lane of the pixel when
  // its R channel is at that step, or when a register of the pixel loads.
  localparam int FORE_AMOUNT = 2;
  localparam int BACK_AMOUNT = 3;
  localparam int FORE_DIGITS = 3;
  localparam int BACK_DIGITS = 4;
  localparam int FORE_STREAM = 3;
  localparam int BACK_STREAM = 4;
  localparam int COVERAGE_DIGITS = 6;
  localparam int BLEND_SUM = 8;

  // quotient product: ten radix-4 digits of the reciprocal, its top bit, which is always 1, and
  // one row of constants
  localparam int PRODUCT_DIGITS = 10;
  localparam int PRODUCT_ROWS = 12;
  localparam int PRODUCT_WIDTH = 46;
  localparam int BLEND_DIGITS = 9;
  localparam int BLEND_ROWS = 11;
  localparam int BLEND_WIDTH = 32;

  // Each radix-4 row carries its sign bit inverted. One constant per product takes the sign
  // weights back and adds the rounding term.
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_CONSTANT = product_constant();
  localparam logic [BLEND_WIDTH-1:0] BLEND_CONSTANT = blend_constant();

  function automatic logic [PRODUCT_WIDTH-1:0] product_constant();
    product_constant = PRODUCT_WIDTH'(1) << 29;
    for (int k = 0; k < PRODUCT_DIGITS; k++) begin
      product_constant = product_constant - (PRODUCT_WIDTH'(1) << (28 + 2 * k));
    end
  endfunction

  function automatic logic [BLEND_WIDTH-1:0] blend_constant();
    blend_constant = BLEND_WIDTH'(32768);
    for (int k = 0; k < BLEND_DIGITS; k++) begin
      blend_constant = blend_constant - (BLEND_WIDTH'(1) << (17 + 2 * k));
    end
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [10:0] value);
    leading_zeros = 4'd11;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(10 - i);
      end
    end
  endfunction

  // radix-4 digit {negative, two, one} of three multiplier bits
  function automatic logic [2:0] booth(input logic [2:0] bits);
    booth[0] = bits[1] ^ bits[0];
    booth[1] = bits == 3'b011 || bits == 3'b100;
    booth[2] = bits[2] && !(bits[1] && bits[0]);
  endfunction

  // rows added in carry-save form, three into two at each level
  function automatic logic [1:0][47:0] compress(input logic [15:0][47:0] rows, input int count);
    logic [15:0][47:0] work;
    logic [47:0]       a;
    logic [47:0]       b;
    logic [47:0]       c;
    int                left;
    int                next;
    work = rows;
    left = count;
    while (left > 2) begin
      next = 0;
      for (int i = 0; i + 2 < left; i += 3) begin
        a = work[i];
        b = work[i+1];
        c = work[i+2];
        work[next] = a ^ b ^ c;
        work[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int i = left - left % 3; i < left; i++) begin
        work[next] = work[i];
        next++;
      end
      left = next;
    end
    compress = {work[1], work[0]};
  endfunction

  // A blurred pixel comes at least three cycles after the pixel before it, so the two lane slots
  // ahead of its own are empty. They carry its other operands until the channel streams take
  // them. Its own slot holds bits 19 to 4 of the background sums, as a sharp pixel's does.
  typedef struct packed {
    logic [21:0] position;
    logic [15:0] back_blue;
    logic [15:0] back_green;
    logic [15:0] back_red;
  } own_slot_t;

  typedef struct packed {
    logic        spare;
    logic [3:0]  fore_shift;
    logic [10:0] back_red_rest;
    logic [26:0] fore_green;
    logic [26:0] fore_red;
  } first_spare_t;

  typedef struct packed {
    logic [3:0]  back_shift;
    logic [10:0] back_blue_rest;
    logic [10:0] back_green_rest;
    logic [16:0] coverage;
    logic [26:0] fore_blue;
  } second_spare_t;

  logic sharp;
  logic slow_arrival;
  logic pipe_enable;
  logic pipe_clk;
  logic capture_clk;
  logic lookup_clk;
  logic fore_amount_clk;
  logic back_amount_clk;
  logic fore_digits_clk;
  logic back_digits_clk;
  logic coverage_digits_clk;

  logic [3:0]    fore_zeros;
  logic [3:0]    back_zeros;
  logic [16:0]   coverage;
  first_spare_t  first_spare;
  second_spare_t second_spare;

  logic [LATENCY:1]       lane_valid;
  logic [LATENCY:1]       lane_slow;
  logic                   second_used;
  logic [LATENCY:1][69:0] lane_stored;
  logic [LATENCY:1][69:0] lane;
  logic [LATENCY:1][69:0] lane_next;
  own_slot_t     [LATENCY:1] own_view;
  first_spare_t  [LATENCY:1] first_view;
  second_spare_t [LATENCY:1] second_view;

  logic [9:0]  back_mantissa;
  logic [9:0]  lookup;
  logic [19:0] inverse;

  logic [PRODUCT_DIGITS-1:0][2:0] inverse_digits;
  logic [PRODUCT_DIGITS-1:0][2:0] fore_digits;
  logic [PRODUCT_DIGITS-1:0][2:0] back_digits;
  logic [3:0]                     fore_amount;
  logic [3:0]                     back_amount;
  logic [26:0]                    back_red;
  logic [26:0]                    back_green;
  logic [26:0]                    back_blue;
  logic [26:0]                    fore_channel;
  logic [26:0]                    back_channel;
  logic [26:0]                    fore_stream;
  logic [26:0]                    back_stream;

  logic [15:0][47:0]        fore_rows;
  logic [15:0][47:0]        back_rows;
  logic [1:0][47:0]         fore_compressed;
  logic [1:0][47:0]         back_compressed;
  logic [PRODUCT_WIDTH-1:0] fore_sum;
  logic [PRODUCT_WIDTH-1:0] fore_carry;
  logic [PRODUCT_WIDTH-1:0] back_sum;
  logic [PRODUCT_WIDTH-1:0] back_carry;
  logic [PRODUCT_WIDTH-1:0] fore_total;
  logic [PRODUCT_WIDTH-1:0] back_total;
  logic [15:0]              fore_quotient;
  logic [15:0]              back_quotient;
  logic [16:0]              difference;

  logic [BLEND_DIGITS-1:0][2:0] coverage_next;
  logic [BLEND_DIGITS-1:0][2:0] coverage_digits;
  logic [15:0][47:0]            blend_rows;
  logic [1:0][47:0]             blend_compressed;
  logic [BLEND_WIDTH-1:0]       blend_sum;
  logic [BLEND_WIDTH-1:0]       blend_carry;
  logic [BLEND_WIDTH-1:0]       blend_total;
  logic [15:0]                  blended;

  // A pixel with no foreground and the centre alone is sharp, and its output is BR / 16,
  // BG / 16 and BB / 16 exactly, so it skips the arithmetic.
  assign sharp = sum_fw == 11'd0 && sum_bw == 11'd16;
  assign slow_arrival = sum_valid && !sharp;

  // clock gates
  assign pipe_enable = sum_valid | (|lane_valid[LATENCY-1:1]);

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .clk_gated (pipe_clk)
  );

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (slow_arrival),
    .scan_en   (scan_en),
    .clk_gated (capture_clk)
  );

  clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (slow_arrival | lane_slow[1]),
    .scan_en   (scan_en),
    .clk_gated (lookup_clk)
  );

  clock_gate u_fore_amount_gate (
    .clk       (clk),
    .enable    (lane_slow[FORE_AMOUNT]),
    .scan_en   (scan_en),
    .clk_gated (fore_amount_clk)
  );

  clock_gate u_back_amount_gate (
    .clk       (clk),
    .enable    (lane_slow[BACK_AMOUNT]),
    .scan_en   (scan_en),
    .clk_gated (back_amount_clk)
  );

  clock_gate u_fore_digits_gate (
    .clk       (clk),
    .enable    (lane_slow[FORE_DIGITS]),
    .scan_en   (scan_en),
    .clk_gated (fore_digits_clk)
  );

  clock_gate u_back_digits_gate (
    .clk       (clk),
    .enable    (lane_slow[BACK_DIGITS]),
    .scan_en   (scan_en),
    .clk_gated (back_digits_clk)
  );

  clock_gate u_coverage_digits_gate (
    .clk       (clk),
    .enable    (lane_slow[COVERAGE_DIGITS]),
    .scan_en   (scan_en),
    .clk_gated (coverage_digits_clk)
  );

  // slots at arrival
  assign fore_zeros = leading_zeros(sum_fw);
  assign back_zeros = leading_zeros(sum_bw);
  assign coverage = sum_fc > 20'd65536 ? 17'd65536 : 17'(sum_fc);

  assign first_spare = {1'b0, fore_zeros, sum_br[26:20], sum_br[3:0], sum_fg, sum_fr};
  assign second_spare = {back_zeros, sum_bb[26:20], sum_bb[3:0], sum_bg[26:20], sum_bg[3:0], coverage, sum_fb};

  // lane of every pixel: position and the sharp colour, or a blurred pixel's operands and later
  // its results
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_slow <= '0;
      second_used <= 1'b0;
    end else begin
      lane_valid <= {lane_valid[LATENCY-1:1], sum_valid};
      lane_slow <= {lane_slow[LATENCY-1:1], slow_arrival};
      second_used <= slow_arrival | lane_valid[1];
    end
  end

  // Even stages store the complement, so each flop's inverted output feeds the next stage and
  // the lane needs no inverters. Stages 2 and 3 take the spare slots whenever the slot behind
  // them is unused, so that the choice comes from flops and not from the arriving sums.
  always_comb begin
    for (int k = 1; k <= LATENCY; k++) begin
      lane[k] = k % 2 == 1 ? lane_stored[k] : ~lane_stored[k];
    end
  end

  always_comb begin
    lane_next[1] = {sum_eof, sum_y, sum_x, sum_bb[19:4], sum_bg[19:4], sum_br[19:4]};
    lane_next[2] = lane_valid[1] ? lane[1] : first_spare;
    lane_next[3] = second_used ? lane[2] : second_spare;
    for (int k = 4; k <= LATENCY; k++) begin
      lane_next[k] = lane[k-1];
    end
    if (lane_slow[BLEND_SUM]) begin
      lane_next[BLEND_SUM+1][15:0] = blended;
    end
    if (lane_slow[BLEND_SUM+1]) begin
      lane_next[BLEND_SUM+2][31:16] = blended;
    end
    if (lane_slow[BLEND_SUM+2]) begin
      lane_next[BLEND_SUM+3][47:32] = blended;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int k = 1; k <= LATENCY; k++) begin
      lane_stored[k] <= k % 2 == 1 ? lane_next[k] : ~lane_next[k];
    end
  end

  assign own_view = lane;
  assign first_view = lane;
  assign second_view = lane;

  assign out_valid = lane_valid[LATENCY];
  assign {out_eof, out_y, out_x, out_rgb} = lane[LATENCY];

  // one reciprocal for both weights, the foreground's first
  always_ff @(posedge capture_clk) begin
    back_mantissa <= 10'(sum_bw << back_zeros);
  end

  always_ff @(posedge lookup_clk) begin
    lookup <= lane_slow[1] ? back_mantissa : 10'(sum_fw << fore_zeros);
  end

  reciprocal u_reciprocal (
    .clk      (pipe_clk),
    .mantissa (lookup),
    .inverse  (inverse)
  );

  always_comb begin
    logic [20:0] bits;
    bits = {inverse, 1'b0};
    for (int k = 0; k < PRODUCT_DIGITS; k++) begin
      inverse_digits[k] = booth(bits[2*k+2 -: 3]);
    end
  end

  always_ff @(posedge fore_digits_clk) begin
    fore_digits <= inverse_digits;
  end

  always_ff @(posedge back_digits_clk) begin
    back_digits <= inverse_digits;
  end

  // channel streams, shifted by the weight's leading zeros so that every quotient lies in bits
  // 45 to 30 of its product
  always_ff @(posedge fore_amount_clk) begin
    fore_amount <= first_view[FORE_AMOUNT+1].fore_shift;
  end

  always_ff @(posedge back_amount_clk) begin
    back_amount <= second_view[BACK_AMOUNT+2].back_shift;
  end

  assign back_red = {first_view[BACK_STREAM+1].back_red_rest[10:4], own_view[BACK_STREAM].back_red,
                     first_view[BACK_STREAM+1].back_red_rest[3:0]};
  assign back_green = {second_view[BACK_STREAM+3].back_green_rest[10:4], own_view[BACK_STREAM+1].back_green,
                       second_view[BACK_STREAM+3].back_green_rest[3:0]};
  assign back_blue = {second_view[BACK_STREAM+4].back_blue_rest[10:4], own_view[BACK_STREAM+2].back_blue,
                      second_view[BACK_STREAM+4].back_blue_rest[3:0]};

  always_comb begin
    fore_channel = ({27{lane_slow[FORE_STREAM]}} & first_view[FORE_STREAM+1].fore_red)
                 | ({27{lane_slow[FORE_STREAM+1]}} & first_view[FORE_STREAM+2].fore_green)
                 | ({27{lane_slow[FORE_STREAM+2]}} & second_view[FORE_STREAM+4].fore_blue);
    back_channel = ({27{lane_slow[BACK_STREAM]}} & back_red)
                 | ({27{lane_slow[BACK_STREAM+1]}} & back_green)
                 | ({27{lane_slow[BACK_STREAM+2]}} & back_blue);
  end

  always_ff @(posedge pipe_clk) begin
    fore_stream <= fore_channel << fore_amount;
    back_stream <= back_channel << back_amount;
  end

  // quotient products in carry-save form
  always_comb begin
    logic [27:0] magnitude;
    fore_rows = '0;
    back_rows = '0;
    fore_rows[PRODUCT_DIGITS] = 48'(fore_stream) << (2 * PRODUCT_DIGITS);
    back_rows[PRODUCT_DIGITS] = 48'(back_stream) << (2 * PRODUCT_DIGITS);
    fore_rows[PRODUCT_DIGITS+1] = 48'(PRODUCT_CONSTANT);
    back_rows[PRODUCT_DIGITS+1] = 48'(PRODUCT_CONSTANT);
    for (int k = 0; k < PRODUCT_DIGITS; k++) begin
      magnitude = ({28{fore_digits[k][0]}} & {1'b0, fore_stream}) | ({28{fore_digits[k][1]}} & {fore_stream, 1'b0});
      fore_rows[k] = 48'({~fore_digits[k][2], magnitude ^ {28{fore_digits[k][2]}}}) << (2 * k);
      fore_rows[PRODUCT_DIGITS+1][2*k] = fore_digits[k][2];
      magnitude = ({28{back_digits[k][0]}} & {1'b0, back_stream}) | ({28{back_digits[k][1]}} & {back_stream, 1'b0});
      back_rows[k] = 48'({~back_digits[k][2], magnitude ^ {28{back_digits[k][2]}}}) << (2 * k);
      back_rows[PRODUCT_DIGITS+1][2*k] = back_digits[k][2];
    end
  end

  assign fore_compressed = compress(fore_rows, PRODUCT_ROWS);
  assign back_compressed = compress(back_rows, PRODUCT_ROWS);

  always_ff @(posedge pipe_clk) begin
    fore_sum <= fore_compressed[0][PRODUCT_WIDTH-1:0];
    fore_carry <= fore_compressed[1][PRODUCT_WIDTH-1:0];
    back_sum <= back_compressed[0][PRODUCT_WIDTH-1:0];
    back_carry <= back_compressed[1][PRODUCT_WIDTH-1:0];
  end

  // rounded quotients and their difference
  // A colour sum never exceeds 65535 times its weight (asserted below), so a quotient never
  // exceeds 65535 and needs no clamp.
  assign fore_total = fore_sum + fore_carry;
  assign back_total = back_sum + back_carry;

  always_ff @(posedge pipe_clk) begin
    fore_quotient <= fore_total[45:30];
    back_quotient <= back_total[45:30];
    difference <= {1'b0, fore_quotient} - {1'b0, back_total[45:30]};
  end

  // (a * FQ + (65536 - a) * BQ + 32768) >> 16, taken as BQ plus a times the difference
  always_comb begin
    logic [18:0] bits;
    bits = {1'b0, second_view[COVERAGE_DIGITS+2].coverage, 1'b0};
    for (int k = 0; k < BLEND_DIGITS; k++) begin
      coverage_next[k] = booth(bits[2*k+2 -: 3]);
    end
  end

  always_ff @(posedge coverage_digits_clk) begin
    coverage_digits <= coverage_next;
  end

  always_comb begin
    logic [17:0] magnitude;
    blend_rows = '0;
    blend_rows[BLEND_DIGITS] = 48'(BLEND_CONSTANT);
    blend_rows[BLEND_DIGITS+1] = 48'({back_quotient, 16'd0});
    for (int k = 0; k < BLEND_DIGITS; k++) begin
      magnitude = ({18{coverage_digits[k][0]}} & 18'(signed'(difference))) | ({18{coverage_digits[k][1]}} & {difference, 1'b0});
      magnitude = magnitude ^ {18{coverage_digits[k][2]}};
      blend_rows[k] = 48'({~magnitude[17], magnitude[16:0]}) << (2 * k);
      blend_rows[BLEND_DIGITS][2*k] = coverage_digits[k][2];
    end
  end

  assign blend_compressed = compress(blend_rows, BLEND_ROWS);

  always_ff @(posedge pipe_clk) begin
    blend_sum <= blend_compressed[0][BLEND_WIDTH-1:0];
    blend_carry <= blend_compressed[1][BLEND_WIDTH-1:0];
  end

  assign blend_total = blend_sum + blend_carry;
  assign blended = blend_total[31:16];

  // range of the sums and arrival rules
  always_ff @(posedge clk) begin
    if (!rst && sum_valid) begin
      assert (sum_bw != 11'd0);
      assert (28'(sum_fr) <= 28'(sum_fw) * 28'd65535);
      assert (28'(sum_fg) <= 28'(sum_fw) * 28'd65535);
      assert (28'(sum_fb) <= 28'(sum_fw) * 28'd65535);
      assert (28'(sum_br) <= 28'(sum_bw) * 28'd65535);
      assert (28'(sum_bg) <= 28'(sum_bw) * 28'd65535);
      assert (28'(sum_bb) <= 28'(sum_bw) * 28'd65535);
      assert (sum_fw != 11'd0 || sum_fc == 20'd0);
    end
    if (!rst && sum_valid && sharp) begin
      assert (sum_br[3:0] == 4'd0 && sum_bg[3:0] == 4'd0 && sum_bb[3:0] == 4'd0);
    end
    // A blurred pixel takes at least three issue cycles, so it comes three cycles or more after
    // the pixel before it. Its spare slots, the channel streams and the reciprocal are then free.
    if (!rst && slow_arrival) begin
      assert (!lane_valid[1] && !second_used);
    end
    if (!rst && (lane_slow[FORE_DIGITS] || lane_slow[BACK_DIGITS])) begin
      assert (inverse[19]);
    end
  end

endmodule
