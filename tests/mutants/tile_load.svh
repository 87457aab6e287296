  // A tile register of the mutant runs ahead of the original only while its own segment is open,
  // until the original loads it in the cycle after the segment's last pixel.
  // It may also differ where it is written again before it is read for a second row: past the
  // position in the first row of a tile row, or beyond the frame's width.
  for (genvar tile = 0; tile < 31; tile++) begin : g_tile_rule
    always_comb begin
      if (cycle && (gold.g_tile[tile].minimum != gate.g_tile[tile].minimum
                    || gold.g_tile[tile].maximum != gate.g_tile[tile].maximum)) begin
        assert ((gold.segment_tile == 5'(tile) && gold.segment_row != 2'd3
                 && (column[3:0] != 4'd0 || gold.segment_done))
                || (frame_row == 2'd0 && column < 9'(16 * tile + 16))
                || (width_known && width <= 9'(16 * tile)));
      end
    end
  end

  always_comb begin
    if (cycle) begin
      // a pixel taken in the first cycle of a reset can leave the range of a dead tile behind,
      // which the next pixel, a segment start, replaces
      if (gold.stored_min != gate.stored_min || gold.stored_max != gate.stored_max) begin
        assert (gold.segment_row == 2'd0 || (column == 9'd0 && frame_row == 2'd0 && !gold.segment_done));
      end
      if (column != 9'd0) begin
        assert (gold.segment_tile == 5'((column - 9'd1) >> 4));
        assert (gold.segment_row == frame_row);
      end else if (frame_row != 2'd0) begin
        assert (gold.segment_tile == 5'((width - 9'd1) >> 4));
        assert (gold.segment_row == frame_row - 2'd1);
      end
    end
  end
