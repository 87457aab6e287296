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

  logic [10:0] seed;
  logic [13:0] group_error;
  logic [13:0] error;
  logic [10:0] stored_seed;
  logic [13:0] stored_error;
  logic [31:0] scaled;

  // seed lookup and E - 2^21 for the full N
  assign {seed, group_error} = SEEDS[mantissa[9:2]];
  assign error = group_error - 14'(mantissa[1:0]) * 14'(seed);

  always_ff @(posedge clk) begin
    stored_seed <= seed;
    stored_error <= error;
  end

  // Y = T * E >> 12, with E - 2^21 signed
  assign scaled = {stored_seed, 21'd0} + 32'(signed'({1'b0, stored_seed}) * signed'(stored_error));

  always_ff @(posedge clk) begin
    inverse <= scaled[31:12];
  end

endmodule
