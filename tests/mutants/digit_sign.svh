  // The mutant sets the sign of digit 2 of the reciprocal where the digit is zero. Its row is
  // then the inverted zero, and the sign bit in the constant row adds the one that makes it zero
  // again, so the carry-save pair of each product sums to the same value.
  always_comb begin
    if (cycle) begin
      for (int k = 0; k < 10; k++) begin
        if (k != 2) begin
          assert (gold.fore_digits[k] == gate.fore_digits[k]);
          assert (gold.back_digits[k] == gate.back_digits[k]);
        end
      end
      assert (gold.fore_digits[2][1:0] == gate.fore_digits[2][1:0]);
      assert (gold.back_digits[2][1:0] == gate.back_digits[2][1:0]);
      if (gold.fore_digits[2][2] != gate.fore_digits[2][2]) begin
        assert (gold.fore_digits[2][1:0] == 2'b00);
      end
      if (gold.back_digits[2][2] != gate.back_digits[2][2]) begin
        assert (gold.back_digits[2][1:0] == 2'b00);
      end
      assert (46'(gold.fore_sum + gold.fore_carry) == 46'(gate.fore_sum + gate.fore_carry));
      assert (46'(gold.back_sum + gold.back_carry) == 46'(gate.back_sum + gate.back_carry));
    end
  end
