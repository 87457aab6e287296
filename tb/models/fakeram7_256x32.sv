module fakeram7_256x32 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [32-1:0] wd_in,
  output logic [32-1:0] rd_out
);

  logic [32-1:0] mem [0:255];

  // A write replaces the word and a read returns it as it was before the edge.
  // The output is unknown after a cycle without ce_in, as in the kit's model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
