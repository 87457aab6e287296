module reciprocal (
  input  logic        clk,
  input  logic [9:0]  mantissa,
  output logic [19:0] inverse
);

  // Each entry holds the seed T and E - 2^21 at the lowest N of its group of four, so E = 2^22 - N * T
  // takes only a multiple of T from 0 to 3. E stays within 2^21 - 2407 and 2^21 + 4432, which 14 bits hold.
  typedef logic [255:0][24:0] seed_table_t;

  function automatic seed_table_t seed_table();
    int divisor;
    int seed;
    for (int i = 0; i < 256; i++) begin
      divisor = 1024 + 4 * i + 2;
      seed = (2097152 + divisor / 2) / divisor;
      seed_table[i] = {11'(seed), 14'(2097152 - (1024 + 4 * i) * seed)};
    end
  endfunction

  localparam seed_table_t SEEDS = seed_table();

  logic [10:0] r1_seed;
  logic [13:0] r1_error;
  logic [1:0]  r1_step;
  logic [10:0] r2_seed;
  logic [13:0] r2_error;
  logic [10:0] r3_seed;
  logic [17:0] r3_low;
  logic [17:0] r3_high;
  logic [31:0] scaled;

  // seed lookup
  always_ff @(posedge clk) begin
    {r1_seed, r1_error} <= SEEDS[mantissa[9:2]];
    r1_step <= mantissa[1:0];
  end

  // E - 2^21 for the full N
  always_ff @(posedge clk) begin
    r2_seed <= r1_seed;
    r2_error <= r1_error - 14'(r1_step) * 14'(r1_seed);
  end

  // T * (E - 2^21) in two slices of the error
  always_ff @(posedge clk) begin
    r3_seed <= r2_seed;
    r3_low <= 18'(r2_seed) * 18'(r2_error[6:0]);
    r3_high <= 18'(signed'({1'b0, r2_seed}) * signed'(r2_error[13:7]));
  end

  // Y = T * E >> 12
  assign scaled = {r3_seed, 21'd0} + 32'(signed'(r3_high) <<< 7) + 32'(r3_low);

  always_ff @(posedge clk) begin
    inverse <= scaled[31:12];
  end

endmodule
