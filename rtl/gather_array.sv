module gather_array #(
  parameter int G = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [G-1:0]       iss_valid,
  input  logic [G-1:0][2:0]  iss_ring,
  input  logic               iss_first,
  input  logic               iss_last,
  input  logic [8:0]         iss_x,
  input  logic [11:0]        iss_y,
  input  logic               iss_eof,
  input  logic [G-1:0][63:0] rd_data,
  input  logic [2:0]         max_rings,
  output logic               sum_valid,
  output logic [26:0]        sum_fr,
  output logic [26:0]        sum_fg,
  output logic [26:0]        sum_fb,
  output logic [10:0]        sum_fw,
  output logic [19:0]        sum_fc,
  output logic [26:0]        sum_br,
  output logic [26:0]        sum_bg,
  output logic [26:0]        sum_bb,
  output logic [10:0]        sum_bw,
  output logic [8:0]         sum_x,
  output logic [11:0]        sum_y,
  output logic               sum_eof
);

  // iss_last to sum_valid
  localparam int LATENCY = 8;
  localparam int LANE_LATENCY = 4;

  // the combine adds four operands in two levels, missing lanes read 0
  localparam int OPERANDS = 4;

  logic [G-1:0]       tag1_valid;
  logic [G-1:0][2:0]  tag1_ring;
  logic               tag1_first;
  logic               tag1_last;
  logic [G-1:0]       tag2_valid;
  logic [G-1:0][2:0]  tag2_ring;
  logic               tag2_first;
  logic               tag2_last;

  logic [15:0] centre_coc;
  logic [15:0] centre_magnitude;
  logic [15:0] head_coc;
  logic [2:0]  ring_limit;

  logic [G-1:0]       lane_done;
  logic [G-1:0][26:0] lane_fore_red;
  logic [G-1:0][26:0] lane_fore_green;
  logic [G-1:0][26:0] lane_fore_blue;
  logic [G-1:0][10:0] lane_fore_weight;
  logic [G-1:0][19:0] lane_fore_cover;
  logic [G-1:0][26:0] lane_back_red;
  logic [G-1:0][26:0] lane_back_green;
  logic [G-1:0][26:0] lane_back_blue;
  logic [G-1:0][10:0] lane_back_weight;

  logic [OPERANDS-1:0][26:0] fore_red;
  logic [OPERANDS-1:0][26:0] fore_green;
  logic [OPERANDS-1:0][26:0] fore_blue;
  logic [OPERANDS-1:0][10:0] fore_weight;
  logic [OPERANDS-1:0][19:0] fore_cover;
  logic [OPERANDS-1:0][26:0] back_red;
  logic [OPERANDS-1:0][26:0] back_green;
  logic [OPERANDS-1:0][26:0] back_blue;
  logic [OPERANDS-1:0][10:0] back_weight;

  logic [1:0][26:0] pair_fore_red;
  logic [1:0][26:0] pair_fore_green;
  logic [1:0][26:0] pair_fore_blue;
  logic [1:0][10:0] pair_fore_weight;
  logic [1:0][19:0] pair_fore_cover;
  logic [1:0][26:0] pair_back_red;
  logic [1:0][26:0] pair_back_green;
  logic [1:0][26:0] pair_back_blue;
  logic [1:0][10:0] pair_back_weight;
  logic             pair_valid;

  logic [LATENCY-1:0]       last_stage;
  logic [LATENCY-1:0][21:0] position_stage;

  logic tail_clk;
  logic tail_enable;

  // tag delay to meet the row data
  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= '0;
      tag1_first <= 1'b0;
      tag1_last <= 1'b0;
      tag2_valid <= '0;
      tag2_first <= 1'b0;
      tag2_last <= 1'b0;
    end else begin
      tag1_valid <= iss_valid;
      tag1_first <= iss_first;
      tag1_last <= iss_last;
      tag2_valid <= tag1_valid;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
    end
  end

  always_ff @(posedge clk) begin
    tag1_ring <= iss_ring;
    tag2_ring <= tag1_ring;
  end

  assign ring_limit = max_rings > 3'd4 ? 3'd4 : max_rings;

  // centre broadcast, held for the later groups of the pixel
  assign head_coc = rd_data[0][63:48];

  always_ff @(posedge clk) begin
    if (tag2_first) begin
      centre_coc <= head_coc;
      centre_magnitude <= head_coc[15] ? 16'd0 - head_coc : head_coc;
    end
  end

  for (genvar lane = 0; lane < G; lane++) begin : lanes
    gather_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .sample_valid     (tag2_valid[lane]),
      .sample_first     (tag2_first),
      .sample_last      (tag2_last),
      .sample_ring      (tag2_ring[lane]),
      .sample           (rd_data[lane]),
      .centre_coc       (centre_coc),
      .centre_magnitude (centre_magnitude),
      .ring_limit       (ring_limit),
      .done             (lane_done[lane]),
      .fore_red         (lane_fore_red[lane]),
      .fore_green       (lane_fore_green[lane]),
      .fore_blue        (lane_fore_blue[lane]),
      .fore_weight      (lane_fore_weight[lane]),
      .fore_cover       (lane_fore_cover[lane]),
      .back_red         (lane_back_red[lane]),
      .back_green       (lane_back_green[lane]),
      .back_blue        (lane_back_blue[lane]),
      .back_weight      (lane_back_weight[lane])
    );
  end

  // combine operands
  always_comb begin
    fore_red = '0;
    fore_green = '0;
    fore_blue = '0;
    fore_weight = '0;
    fore_cover = '0;
    back_red = '0;
    back_green = '0;
    back_blue = '0;
    back_weight = '0;
    for (int lane = 0; lane < G; lane++) begin
      fore_red[lane] = lane_fore_red[lane];
      fore_green[lane] = lane_fore_green[lane];
      fore_blue[lane] = lane_fore_blue[lane];
      fore_weight[lane] = lane_fore_weight[lane];
      fore_cover[lane] = lane_fore_cover[lane];
      back_red[lane] = lane_back_red[lane];
      back_green[lane] = lane_back_green[lane];
      back_blue[lane] = lane_back_blue[lane];
      back_weight[lane] = lane_back_weight[lane];
    end
  end

  // position and last flag from the issue to the sums
  always_ff @(posedge clk) begin
    if (rst) begin
      last_stage <= '0;
    end else begin
      last_stage <= {last_stage[LATENCY-2:0], iss_last};
    end
  end

  assign tail_enable = iss_last | (|last_stage[LATENCY-2:0]);

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_enable),
    .scan_en   (scan_en),
    .clk_gated (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    position_stage <= {position_stage[LATENCY-2:0], {iss_eof, iss_y, iss_x}};
  end

  // combine, first level
  always_ff @(posedge tail_clk) begin
    for (int half = 0; half < 2; half++) begin
      pair_fore_red[half] <= fore_red[2*half] + fore_red[2*half+1];
      pair_fore_green[half] <= fore_green[2*half] + fore_green[2*half+1];
      pair_fore_blue[half] <= fore_blue[2*half] + fore_blue[2*half+1];
      pair_fore_weight[half] <= fore_weight[2*half] + fore_weight[2*half+1];
      pair_fore_cover[half] <= fore_cover[2*half] + fore_cover[2*half+1];
      pair_back_red[half] <= back_red[2*half] + back_red[2*half+1];
      pair_back_green[half] <= back_green[2*half] + back_green[2*half+1];
      pair_back_blue[half] <= back_blue[2*half] + back_blue[2*half+1];
      pair_back_weight[half] <= back_weight[2*half] + back_weight[2*half+1];
    end
  end

  // combine, second level
  always_ff @(posedge tail_clk) begin
    sum_fr <= pair_fore_red[0] + pair_fore_red[1];
    sum_fg <= pair_fore_green[0] + pair_fore_green[1];
    sum_fb <= pair_fore_blue[0] + pair_fore_blue[1];
    sum_fw <= pair_fore_weight[0] + pair_fore_weight[1];
    sum_fc <= pair_fore_cover[0] + pair_fore_cover[1];
    sum_br <= pair_back_red[0] + pair_back_red[1];
    sum_bg <= pair_back_green[0] + pair_back_green[1];
    sum_bb <= pair_back_blue[0] + pair_back_blue[1];
    sum_bw <= pair_back_weight[0] + pair_back_weight[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pair_valid <= lane_done[0];
      sum_valid <= pair_valid;
    end
  end

  assign {sum_eof, sum_y, sum_x} = position_stage[LATENCY-1];

  // issue rules and alignment
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!iss_first || (iss_valid[0] && iss_ring[0] == 3'd0));
      assert (lane_done == {G{lane_done[0]}});
      assert (lane_done[0] == last_stage[LANE_LATENCY + 1]);
      assert (sum_valid == last_stage[LATENCY - 1]);
    end
  end

endmodule
