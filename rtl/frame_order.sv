module frame_order (
  input  logic       clk,
  input  logic       rst,
  input  logic       pixel_valid,
  input  logic       pixel_ready,
  input  logic [2:0] pixel_stripe,
  input  logic       pixel_eof,
  output logic       parity,
  output logic       done
);

  // the end of a stripe is registered first, because the port's ready arrives late in the cycle
  logic       stripe_end;
  logic [2:0] end_stripe;

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_end <= 1'b0;
    end else begin
      stripe_end <= pixel_valid && pixel_ready && pixel_eof;
    end
  end

  always_ff @(posedge clk) begin
    end_stripe <= pixel_stripe;
  end

  logic [7:0] ended;
  logic [7:0] ended_next;

  assign ended_next = ended | (8'd1 << end_stripe);

  // parity toggles once the eighth stripe has sent the end of the frame, and done pulses with it
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= stripe_end && ended_next == 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ended  <= '0;
      parity <= 1'b0;
    end else if (stripe_end) begin
      if (ended_next == 8'hff) begin
        ended  <= '0;
        parity <= !parity;
      end else begin
        ended <= ended_next;
      end
    end
  end

endmodule
