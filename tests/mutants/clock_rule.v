module clock_rule (input clk);

  // one clock edge a solver step, starting high
  (* gclk *) reg step;
  reg last = 1'b0;

  always @(posedge step) begin
    last <= clk;
  end

  always @* begin
    assume (clk != last);
  end

endmodule
