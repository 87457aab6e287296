  // The mutant holds bit 28 of the even pixel inverted until the odd pixel inverts it back,
  // so the two differ only between the pixels of a word, and never while a word is written.
  always_comb begin
    if (cycle) begin
      assert (gold.wr_data[127:29] == gate.wr_data[127:29]);
      assert (gold.wr_data[27:0] == gate.wr_data[27:0]);
      if (column[0]) begin
        assert (gold.wr_data[28] != gate.wr_data[28]);
      end
      if (gold.wr_data[28] != gate.wr_data[28]) begin
        assert (!gold.wr_en);
        assert (column[0] || column == 9'd0);
      end
    end
  end
