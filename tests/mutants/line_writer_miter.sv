module line_writer_miter (
  input logic        clk,
  input logic        rst,
  input logic        pix_valid,
  input logic [63:0] pix_data,
  input logic        pix_eol,
  input logic        pix_eof,
  input logic [4:0]  centre_row,
  input logic        frame_done,
  input logic        tile_rd_en,
  input logic [7:0]  tile_rd_addr
);

  clock_rule u_clock (.clk);

  line_writer gold (
    .clk, .rst, .scan_en (1'b0), .pix_valid, .pix_data, .pix_eol, .pix_eof,
    .accept_next (), .centre_row, .frame_done, .rows_written (), .frame_complete (),
    .frame_height (), .window_last (), .wr_en (), .wr_bank (), .wr_addr (), .wr_data (),
    .tile_rd_en, .tile_rd_addr, .tile_rd_grant (), .tile_rd_data ()
  );

  line_writer_mutant gate (
    .clk, .rst, .scan_en (1'b0), .pix_valid, .pix_data, .pix_eol, .pix_eof,
    .accept_next (), .centre_row, .frame_done, .rows_written (), .frame_complete (),
    .frame_height (), .window_last (), .wr_en (), .wr_bank (), .wr_addr (), .wr_data (),
    .tile_rd_en, .tile_rd_addr, .tile_rd_grant (), .tile_rd_data ()
  );

  logic cycle = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= 1'b1;
  end

  // common start, then a reset
  always_comb begin
    if (!cycle) begin
      assume (rst);
`include "same_start.svh"
    end
  end

  // raster frames: rows of one width per frame, 48 to 496 pixels in steps of 16, and a
  // multiple of 4 rows
  logic [8:0] column = '0;
  logic [8:0] width = '0;
  logic       width_known = 1'b0;
  logic [1:0] frame_row = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      width_known <= 1'b0;
      frame_row <= '0;
    end else if (pix_valid) begin
      column <= pix_eol ? 9'd0 : column + 9'd1;
      if (pix_eol) begin
        width_known <= !pix_eof;
        frame_row <= frame_row + 2'd1;
        if (!width_known) begin
          width <= column + 9'd1;
        end
      end
    end
  end

  always_comb begin
    if (pix_valid) begin
      assume (column <= 9'd495);
      assume (!pix_eol || (column[3:0] == 4'd15 && column >= 9'd47));
      assume (!width_known || pix_eol == (column == width - 9'd1));
      assume (!pix_eof || (pix_eol && frame_row == 2'd3));
    end
  end

  // what the row banks, the tile macro and the scheduler see
  always_comb begin
    assert (gold.accept_next == gate.accept_next);
    assert (gold.rows_written == gate.rows_written);
    assert (gold.frame_complete == gate.frame_complete);
    assert (gold.frame_height == gate.frame_height);
    assert (gold.window_last == gate.window_last);
    assert (gold.tile_rd_grant == gate.tile_rd_grant);
    assert (gold.wr_en == gate.wr_en);
    if (gold.wr_en) begin
      assert (gold.wr_bank == gate.wr_bank);
      assert (gold.wr_addr == gate.wr_addr);
      assert (gold.wr_data == gate.wr_data);
    end
    assert (gold.u_tiles.ce == gate.u_tiles.ce);
    assert (gold.u_tiles.we == gate.u_tiles.we);
    if (gold.u_tiles.ce) begin
      assert (gold.u_tiles.addr == gate.u_tiles.addr);
    end
    if (gold.u_tiles.we) begin
      assert (gold.u_tiles.wdata == gate.u_tiles.wdata);
    end
  end

`ifdef INVARIANTS
  // from the reset on
  always_comb begin
    if (cycle) begin
      assert (column == gold.column);
      assert (width_known == gold.width_known);
      assert (frame_row == gold.row_count[1:0]);
      if (width_known) begin
        assert (width == gold.window_last + 9'd1);
        assert (width[3:0] == 4'd0 && width >= 9'd48 && width <= 9'd496);
        assert (column < width);
      end
    end
`include "same_state.svh"
  end

`include "invariants.svh"
`endif

endmodule
