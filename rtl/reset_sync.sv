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

  // scan drives the reset straight from the port. Both stages are cleared while rst_n is low, so
  // "stage1 or (test_mode and rst_n)" equals rst_n in test mode and stage1 otherwise. Written as
  // that sum it has no term in rst_n without test_mode (a choice between the two can be mapped with
  // the consensus term rst_n & stage1, which the case analysis on test_mode can't disable), and
  // with test_mode held at 0 no path runs from rst_n through it into the logic behind. The bypass
  // stays a cell of its own.
  (* keep *) logic bypass;

  assign bypass = stage1 | (test_mode & rst_n);
  assign rst_n_sync = bypass;

endmodule
