module line_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  input  logic         pix_eol,
  input  logic         pix_eof,
  output logic         accept_next,

  input  logic [4:0]   centre_row,
  input  logic         frame_done,
  output logic [4:0]   rows_written,
  output logic         frame_complete,
  output logic [11:0]  frame_height,
  output logic [8:0]   window_last,

  output logic         wr_en,
  output logic [4:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  input  logic         tile_rd_en,
  input  logic [7:0]   tile_rd_addr,
  output logic         tile_rd_grant,
  output logic [31:0]  tile_rd_data
);

  logic [8:0]  column;
  logic [4:0]  row_count;
  logic [4:0]  row_bank;
  logic [11:0] frame_row;
  logic        width_known;

  logic [8:0]  next_column;
  logic [4:0]  next_row_count;
  logic        next_width_known;
  logic [8:0]  next_window_last;
  logic [4:0]  row_lead;

  logic signed [15:0] coc;
  logic signed [15:0] segment_min;
  logic signed [15:0] segment_max;
  logic               segment_done;
  logic [4:0]         segment_tile;
  logic [1:0]         segment_row;
  logic [2:0]         segment_slot;
  logic               segment_eol;
  logic               segment_eof;

  logic [30:0][15:0]  tile_min;
  logic [30:0][15:0]  tile_max;
  logic [30:0]        tile_load;
  logic [30:0]        tile_clk;
  logic signed [15:0] stored_min;
  logic signed [15:0] stored_max;
  logic signed [15:0] merged_min;
  logic signed [15:0] merged_max;

  logic        tile_we;
  logic [7:0]  tile_waddr;
  logic [31:0] tile_wdata;
  logic        tile_ce;
  logic [7:0]  tile_addr;

  // position after the pixel in the port register
  always_comb begin
    next_column = column;
    next_row_count = row_count;
    next_width_known = width_known;
    next_window_last = window_last;
    if (pix_valid) begin
      if (pix_eol) begin
        next_column = '0;
        next_row_count = row_count + 5'd1;
        next_width_known = !pix_eof;
        if (!width_known) begin
          next_window_last = column;
        end
      end else begin
        next_column = column + 9'd1;
      end
    end
  end

  // input ready
  // A row w may be written only while w <= c + 12. The ready register acts two
  // pixels late, so the first pixel of a row can still arrive before its row is
  // allowed. That is harmless, because a word is written only with its odd
  // pixel, and the second pixel of the row is held back.
  assign row_lead = next_row_count - centre_row;
  assign accept_next = row_lead <= 5'd12;

  // row position
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      row_count <= '0;
      row_bank <= '0;
      frame_row <= '0;
      width_known <= 1'b0;
    end else begin
      column <= next_column;
      row_count <= next_row_count;
      width_known <= next_width_known;
      if (pix_valid && pix_eol) begin
        if (row_bank == 5'd20) begin
          row_bank <= '0;
        end else begin
          row_bank <= row_bank + 5'd1;
        end
        if (pix_eof) begin
          frame_row <= '0;
        end else begin
          frame_row <= frame_row + 12'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    window_last <= next_window_last;
    if (pix_valid && pix_eof) begin
      frame_height <= frame_row + 12'd1;
    end
  end

  // row bank write, two pixels a word
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= pix_valid && column[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      if (column[0]) begin
        wr_data[127:64] <= pix_data;
        wr_addr <= column[8:1];
        wr_bank <= row_bank;
      end else begin
        wr_data[63:0] <= pix_data;
      end
    end
  end

  // CoC range of the 16 pixels of a tile row segment
  assign coc = pix_data[63:48];

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      if (column[3:0] == 4'd0) begin
        segment_min <= coc;
        segment_max <= coc;
      end else begin
        if (coc < segment_min) begin
          segment_min <= coc;
        end
        if (coc > segment_max) begin
          segment_max <= coc;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_done <= 1'b0;
    end else begin
      segment_done <= pix_valid && column[3:0] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      segment_tile <= column[8:4];
      segment_row <= row_count[1:0];
      segment_slot <= row_count[4:2];
      segment_eol <= pix_eol;
      segment_eof <= pix_eof;
    end
  end

  // The tile's partial range is fetched when its segment starts, so that the
  // merge at the segment end is only a compare.
  always_ff @(posedge clk) begin
    if (pix_valid && column[3:0] == 4'd0) begin
      for (int tile = 0; tile < 31; tile++) begin
        if (column[8:4] == 5'(tile)) begin
          stored_min <= $signed(tile_min[tile]);
          stored_max <= $signed(tile_max[tile]);
        end
      end
    end
  end

  // merge a finished segment into its tile

  always_comb begin
    merged_min = segment_min;
    merged_max = segment_max;
    if (segment_row != 2'd0) begin
      if (stored_min < segment_min) begin
        merged_min = stored_min;
      end
      if (stored_max > segment_max) begin
        merged_max = stored_max;
      end
    end
  end

  // tile registers, one clock gate a tile
  for (genvar tile = 0; tile < 31; tile++) begin : g_tile
    assign tile_load[tile] = segment_done && segment_row != 2'd3 && segment_tile == 5'(tile);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (tile_load[tile]),
      .scan_en   (scan_en),
      .clk_gated (tile_clk[tile])
    );

    logic [15:0] minimum;
    logic [15:0] maximum;

    always_ff @(posedge tile_clk[tile]) begin
      minimum <= merged_min;
      maximum <= merged_max;
    end

    assign tile_min[tile] = minimum;
    assign tile_max[tile] = maximum;
  end

  // the fourth row of a tile row completes its tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_we <= 1'b0;
    end else begin
      tile_we <= segment_done && segment_row == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_done && segment_row == 2'd3) begin
      tile_waddr <= {segment_slot, segment_tile};
      tile_wdata <= {merged_max, merged_min};
    end
  end

  // rows and frame handed to the scheduler
  // A row counts as written with the tile write of its last segment, so a tile
  // read that the count allows always finds the new tile row.
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_written <= '0;
      frame_complete <= 1'b0;
    end else begin
      if (segment_done && segment_eol) begin
        rows_written <= rows_written + 5'd1;
      end
      if (segment_done && segment_eol && segment_eof) begin
        frame_complete <= 1'b1;
      end else if (frame_done) begin
        frame_complete <= 1'b0;
      end
    end
  end

  // tile macro, the writer first
  assign tile_ce = tile_we || tile_rd_en;
  assign tile_addr = tile_we ? tile_waddr : tile_rd_addr;
  assign tile_rd_grant = tile_rd_en && !tile_we;

  sram_256x32 u_tiles (
    .clk   (clk),
    .ce    (tile_ce),
    .we    (tile_we),
    .addr  (tile_addr),
    .wdata (tile_wdata),
    .rdata (tile_rd_data)
  );

endmodule
