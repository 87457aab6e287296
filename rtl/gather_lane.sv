module gather_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [2:0]  sample_ring,
  input  logic [63:0] sample,
  input  logic [15:0] centre_coc,
  input  logic [15:0] centre_magnitude,
  input  logic [2:0]  ring_limit,
  output logic        done,
  output logic [26:0] fore_red,
  output logic [26:0] fore_green,
  output logic [26:0] fore_blue,
  output logic [10:0] fore_weight,
  output logic [19:0] fore_cover,
  output logic [26:0] back_red,
  output logic [26:0] back_green,
  output logic [26:0] back_blue,
  output logic [10:0] back_weight
);

  // weight in sixteenths of a magnitude on ring k (1 to 4)
  function automatic logic [4:0] ring_weight(input logic [15:0] magnitude, input logic [2:0] ring);
    logic [11:0] coarse;
    logic [11:0] edge_start;
    coarse = magnitude[15:4];
    edge_start = 12'({ring, 1'b0}) - 12'd1;
    if (coarse > edge_start) begin
      ring_weight = 5'd16;
    end else if (coarse == edge_start) begin
      ring_weight = {1'b0, magnitude[3:0]};
    end else begin
      ring_weight = 5'd0;
    end
  endfunction

  logic gated_clk;
  logic gate_enable;

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [2:0]  s1_ring;
  logic [47:0] s1_colour;
  logic [15:0] s1_coc;
  logic [4:0]  s1_own_weight;
  logic [8:0]  s1_factor;

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_fore;
  logic [4:0]  s2_weight;
  logic [8:0]  s2_factor;
  logic [47:0] s2_colour;

  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic        s3_fore;
  logic [4:0]  s3_weight;
  logic [12:0] s3_cover;
  logic [19:0] s3_red;
  logic [19:0] s3_green;
  logic [19:0] s3_blue;

  logic [15:0] sample_coc;
  logic [15:0] sample_magnitude;
  logic [2:0]  sample_level;
  logic [2:0]  sample_rings;
  logic [8:0]  sample_factor;
  logic [4:0]  centre_weight;
  logic        s1_nearer;
  logic [4:0]  back_limit;
  logic        add_fore;
  logic        add_back;

  assign gate_enable = sample_valid | sample_first | s1_valid | s1_first | s2_valid | s2_first | s3_valid | s3_first;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (gated_clk)
  );

  // stage 1: own magnitude, ring count and coverage factor
  assign sample_coc = sample[63:48];
  assign sample_magnitude = sample_coc[15] ? 16'd0 - sample_coc : sample_coc;

  always_comb begin
    if (sample_magnitude >= 16'd113) begin
      sample_level = 3'd4;
    end else if (sample_magnitude >= 16'd81) begin
      sample_level = 3'd3;
    end else if (sample_magnitude >= 16'd49) begin
      sample_level = 3'd2;
    end else if (sample_magnitude >= 16'd17) begin
      sample_level = 3'd1;
    end else begin
      sample_level = 3'd0;
    end
  end

  assign sample_rings = sample_level < ring_limit ? sample_level : ring_limit;

  // round(4096 / S(m)); m = 0 never meets a non-zero weight
  always_comb begin
    case (sample_rings)
      3'd1:    sample_factor = 9'd455;
      3'd2:    sample_factor = 9'd164;
      3'd3:    sample_factor = 9'd84;
      3'd4:    sample_factor = 9'd51;
      default: sample_factor = 9'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    s1_ring <= sample_ring;
    s1_colour <= sample[47:0];
    s1_coc <= sample_coc;
    s1_own_weight <= ring_weight(sample_magnitude, sample_ring);
    s1_factor <= sample_factor;
  end

  // stage 2: side and weight against the centre
  // centre_coc and centre_magnitude belong to the pixel one cycle after its first group enters the lane
  assign centre_weight = ring_weight(centre_magnitude, s1_ring);
  assign s1_nearer = signed'(s1_coc) < signed'(centre_coc);
  assign back_limit = s1_own_weight < centre_weight ? s1_own_weight : centre_weight;

  always_ff @(posedge gated_clk) begin
    s2_factor <= s1_factor;
    s2_colour <= s1_colour;
    if (s1_ring == 3'd0) begin
      s2_fore <= 1'b0;
      s2_weight <= 5'd16;
    end else if (s1_nearer) begin
      s2_fore <= 1'b1;
      s2_weight <= s1_own_weight;
    end else begin
      s2_fore <= 1'b0;
      s2_weight <= back_limit;
    end
  end

  // stage 3: weighted terms
  always_ff @(posedge gated_clk) begin
    s3_fore <= s2_fore;
    s3_weight <= s2_weight;
    s3_cover <= 13'(s2_weight) * 13'(s2_factor);
    s3_red <= 20'(s2_weight) * 20'(s2_colour[15:0]);
    s3_green <= 20'(s2_weight) * 20'(s2_colour[31:16]);
    s3_blue <= 20'(s2_weight) * 20'(s2_colour[47:32]);
  end

  // stage 4: accumulators, cleared by the first group of a pixel
  assign add_fore = s3_valid && s3_fore;
  assign add_back = s3_valid && !s3_fore;

  always_ff @(posedge gated_clk) begin
    fore_red <= (s3_first ? 27'd0 : fore_red) + (add_fore ? 27'(s3_red) : 27'd0);
    fore_green <= (s3_first ? 27'd0 : fore_green) + (add_fore ? 27'(s3_green) : 27'd0);
    fore_blue <= (s3_first ? 27'd0 : fore_blue) + (add_fore ? 27'(s3_blue) : 27'd0);
    fore_weight <= (s3_first ? 11'd0 : fore_weight) + (add_fore ? 11'(s3_weight) : 11'd0);
    fore_cover <= (s3_first ? 20'd0 : fore_cover) + (add_fore ? 20'(s3_cover) : 20'd0);
    back_red <= (s3_first ? 27'd0 : back_red) + (add_back ? 27'(s3_red) : 27'd0);
    back_green <= (s3_first ? 27'd0 : back_green) + (add_back ? 27'(s3_green) : 27'd0);
    back_blue <= (s3_first ? 27'd0 : back_blue) + (add_back ? 27'(s3_blue) : 27'd0);
    back_weight <= (s3_first ? 11'd0 : back_weight) + (add_back ? 11'(s3_weight) : 11'd0);
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      done <= 1'b0;
    end else begin
      s1_valid <= sample_valid;
      s1_first <= sample_first;
      s1_last <= sample_last;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last <= s2_last;
      done <= s3_last;
    end
  end

endmodule
