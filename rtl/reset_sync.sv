module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage0;
  logic stage1;

  // asynchronous assertion, release two edges after rst_n rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // scan drives the reset straight from the port. The bypass stays a cell of its own, so that
  // with test_mode held at 0 no path runs from rst_n through it into the logic behind. It is
  // written as gates: a choice would also pass rst_n where both arms agree, and synthesis keeps
  // that term, which the case analysis on test_mode can't disable.
  (* keep *) logic bypass;

  assign bypass = (test_mode & rst_n) | (!test_mode & stage1);
  assign rst_n_sync = bypass;

endmodule
