  // The mutant's tile 4 loads at the falling edge the value that the original loads at the
  // next rising one, and its clock gate holds the enable of the same cycle.
  always_comb begin
    if (cycle) begin
      if (gold.g_tile[4].minimum != gate.g_tile[4].minimum
          || gold.g_tile[4].maximum != gate.g_tile[4].maximum) begin
        assert (!clk && gold.tile_load[4]);
        assert (gate.g_tile[4].minimum == gold.merged_min);
        assert (gate.g_tile[4].maximum == gold.merged_max);
      end
      if (!clk) begin
        assert (gate.g_tile[4].u_gate.u_icg.enable == gold.tile_load[4]);
      end
    end
  end
