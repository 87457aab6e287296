module row_banks #(
  parameter int G = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                wr_en,
  input  logic [4:0]          wr_bank,
  input  logic [7:0]          wr_addr,
  input  logic [127:0]        wr_data,
  input  logic [G-1:0]        rd_valid,
  input  logic [G-1:0][4:0]   rd_bank,
  input  logic [G-1:0][7:0]   rd_addr,
  input  logic [G-1:0]        rd_half,
  output logic [G-1:0][63:0]  rd_data
);

  localparam int BANKS = 21;

  logic [BANKS-1:0]              write_hit;
  logic [G-1:0][BANKS-1:0]       lane_hit;
  logic [BANKS-1:0]              read_hit;
  logic [BANKS-1:0][7:0]         bank_addr;
  logic [BANKS-1:0][127:0]       bank_rdata;
  logic [G-1:0][2*BANKS-1:0]     lane_select;
  logic [G-1:0][63:0]            lane_word;

  // bank decode
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      write_hit[i] = wr_en && (wr_bank == 5'(i));
      read_hit[i] = 1'b0;
      for (int lane = 0; lane < G; lane++) begin
        lane_hit[lane][i] = rd_valid[lane] && (rd_bank[lane] == 5'(i));
        read_hit[i] = read_hit[i] | lane_hit[lane][i];
      end
    end
  end

  // bank address mux
  // The writer and the lanes never meet on one bank, so the addresses are merged by AND-OR without priority.
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      bank_addr[i] = {8{write_hit[i]}} & wr_addr;
      for (int lane = 0; lane < G; lane++) begin
        bank_addr[i] = bank_addr[i] | ({8{lane_hit[lane][i]}} & rd_addr[lane]);
      end
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : bank
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_hit[i] | read_hit[i]),
      .we    (write_hit[i]),
      .addr  (bank_addr[i]),
      .wdata (wr_data),
      .rdata (bank_rdata[i])
    );
  end

  // row select for the next cycle, one bit per bank and half
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < G; lane++) begin
      for (int i = 0; i < BANKS; i++) begin
        if (rst) begin
          lane_select[lane][2*i]   <= 1'b0;
          lane_select[lane][2*i+1] <= 1'b0;
        end else begin
          lane_select[lane][2*i]   <= lane_hit[lane][i] && !rd_half[lane];
          lane_select[lane][2*i+1] <= lane_hit[lane][i] && rd_half[lane];
        end
      end
    end
  end

  // row select into the lane register
  // A lane that did not issue has an all-zero select and reads 0, so no stale or unknown word gets through.
  always_comb begin
    for (int lane = 0; lane < G; lane++) begin
      lane_word[lane] = 64'd0;
      for (int i = 0; i < BANKS; i++) begin
        lane_word[lane] = lane_word[lane] | ({64{lane_select[lane][2*i]}} & bank_rdata[i][63:0]);
        lane_word[lane] = lane_word[lane] | ({64{lane_select[lane][2*i+1]}} & bank_rdata[i][127:64]);
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= lane_word;
  end

`ifndef SYNTHESIS
  // access rules
  // A random start can show the synchronized reset released before it has acted, so the rules
  // wait for the first reset. The flag's start value is declared, which a random start leaves alone.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    if (!rst && reset_seen) begin
      assert ((write_hit & read_hit) == '0);
      for (int lane = 0; lane < G; lane++) begin
        assert (!rd_valid[lane] || rd_bank[lane] < 5'(BANKS));
        for (int other = lane + 1; other < G; other++) begin
          assert (!(rd_valid[lane] && rd_valid[other] && rd_bank[lane] == rd_bank[other]));
        end
      end
      assert (!wr_en || wr_bank < 5'(BANKS));
    end
  end
`endif

endmodule
