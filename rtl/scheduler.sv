module scheduler #(
  parameter int G = 3
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [2:0]        cfg_max_rings,
  output logic [2:0]        max_rings,

  input  logic [4:0]        rows_written,
  input  logic              frame_complete,
  input  logic [11:0]       frame_height,
  input  logic [8:0]        window_last,
  output logic [4:0]        centre_row,
  output logic              frame_done,

  output logic              tile_rd_en,
  output logic [7:0]        tile_rd_addr,
  input  logic              tile_rd_grant,
  input  logic [31:0]       tile_rd_data,

  output logic [G-1:0]      iss_valid,
  output logic [G-1:0][4:0] iss_bank,
  output logic [G-1:0][7:0] iss_addr,
  output logic [G-1:0]      iss_half,
  output logic [G-1:0][2:0] iss_ring,
  output logic              iss_first,
  output logic              iss_last,
  output logic [8:0]        iss_x,
  output logic [11:0]       iss_y,
  output logic              iss_eof,

  output logic              reserve,
  input  logic              slot_free
);

  typedef enum logic [2:0] {
    ROW_WAIT,
    ROW_SETUP,
    ROW_SCAN,
    ROW_START,
    ROW_RUN,
    ROW_DRAIN
  } row_state_t;

  row_state_t state;

  logic [4:0]  centre_bank;
  logic [11:0] row;
  logic        first_row;
  logic        last_row;
  logic [8:0]  last_column;
  logic [4:0]  tile_columns;
  logic [4:0]  tile_rows_inside;

  logic [16:0][4:0] bank_map;
  logic [16:0]      top_clamp;
  logic [16:0]      bottom_clamp;

  logic [30:0][2:0] ring_count;
  logic [3:0]       limit_code;

  logic [8:0]  column;
  logic [8:0]  window_column;
  logic [8:0]  next_window_column;
  logic [2:0]  next_rings;
  logic [6:0]  group_count;
  logic [2:0]  rings;

  logic [G-1:0]      table_valid;
  logic [G-1:0][4:0] table_column;
  logic [G-1:0][4:0] table_row;
  logic [G-1:0][2:0] table_ring;
  logic              table_last;

  logic              stage1_valid;
  logic [G-1:0]      stage1_lane_valid;
  logic [G-1:0][4:0] stage1_column;
  logic [G-1:0][4:0] stage1_row;
  logic [G-1:0][2:0] stage1_ring;
  logic              stage1_first;
  logic              stage1_last;
  logic              stage1_eof;
  logic [8:0]        stage1_x;

  logic [G-1:0][4:0]   lane_bank;
  logic [G-1:0]        lane_top;
  logic [G-1:0]        lane_bottom;
  logic [G-1:0][8:0]   lane_window_column;

  logic                stage2_valid;
  logic [G-1:0]        pending;
  logic [G-1:0][4:0]   stage2_bank;
  logic [G-1:0][7:0]   stage2_addr;
  logic [G-1:0]        stage2_half;
  logic [G-1:0][2:0]   stage2_ring;
  logic [G-1:0]        stage2_top;
  logic [G-1:0]        stage2_bottom;
  logic                first_pending;
  logic                stage2_last;
  logic                stage2_eof;
  logic [8:0]          stage2_x;

  logic [G-1:0] blocked;
  logic [G-1:0] issue_mask;
  logic         fire;
  logic         advance2;
  logic         load2;
  logic         load1;
  logic         sequence_fire;
  logic         last_pixel;

  logic [4:0] rows_ahead;
  logic       rows_ready;
  logic       drained;
  logic       row_end;

  logic       scan_step_taken;
  logic       scan_last_request;
  logic [4:0] scan_next_column;
  logic [2:0] scan_next_step;
  logic [2:0] scan_next_slot;
  logic       scan_request;
  logic [4:0] scan_column;
  logic [2:0] scan_step;
  logic       scan_real;
  logic       scan_row_inside;
  logic       response_valid;
  logic       response_real;
  logic       response_column_end;
  logic [4:0] response_column;
  logic [3:0] tile_code;
  logic       code_valid;
  logic       code_column_end;
  logic [4:0] code_column;
  logic [3:0] code;
  logic [3:0] column_accumulator;
  logic [3:0] column_code;
  logic [3:0] previous_code;
  logic [3:0] second_previous_code;
  logic [3:0] neighbourhood_code;
  logic       scan_finished;

  function automatic logic [4:0] bank_plus(input logic [4:0] bank, input logic [3:0] offset);
    logic [5:0] sum;
    sum = {1'b0, bank} + {2'b0, offset};
    if (sum >= 6'd21) begin
      sum = sum - 6'd21;
    end
    return sum[4:0];
  endfunction

  function automatic logic [2:0] code_rings(input logic [3:0] code_in);
    if (code_in[3]) begin
      return 3'd4;
    end else if (code_in[2]) begin
      return 3'd3;
    end else if (code_in[1]) begin
      return 3'd2;
    end else if (code_in[0]) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  // ring limit
  always_ff @(posedge clk) begin
    if (cfg_max_rings > 3'd4) begin
      max_rings <= 3'd4;
    end else begin
      max_rings <= cfg_max_rings;
    end
  end

  assign limit_code[0] = max_rings >= 3'd1;
  assign limit_code[1] = max_rings >= 3'd2;
  assign limit_code[2] = max_rings >= 3'd3;
  assign limit_code[3] = max_rings >= 3'd4;

  // row start condition
  // Rows up to min(4t + 11, H - 1) of the frame must be in the banks. Until the
  // frame is complete its height is unknown, but then every row up to 4t + 11 exists.
  assign rows_ahead = rows_written - centre_row;
  assign rows_ready = frame_complete || (rows_ahead >= 5'd12 - {3'd0, centre_row[1:0]});

  assign drained = !stage1_valid && !stage2_valid;
  assign row_end = (state == ROW_DRAIN) && drained;
  assign frame_done = row_end && last_row;

  // row control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ROW_WAIT;
      centre_row <= '0;
      centre_bank <= '0;
      row <= '0;
      first_row <= 1'b1;
      last_row <= 1'b0;
    end else begin
      case (state)
        ROW_WAIT: begin
          if (rows_ready) begin
            state <= ROW_SETUP;
          end
        end
        ROW_SETUP: begin
          last_row <= frame_complete && (row == frame_height - 12'd1);
          if (row[1:0] == 2'd0) begin
            state <= ROW_SCAN;
          end else begin
            state <= ROW_START;
          end
        end
        ROW_SCAN: begin
          if (scan_finished) begin
            state <= ROW_START;
          end
        end
        ROW_START: begin
          state <= ROW_RUN;
        end
        ROW_RUN: begin
          if (sequence_fire && table_last && last_pixel) begin
            state <= ROW_DRAIN;
          end
        end
        ROW_DRAIN: begin
          if (drained) begin
            state <= ROW_WAIT;
            centre_row <= centre_row + 5'd1;
            centre_bank <= bank_plus(centre_bank, 4'd1);
            first_row <= last_row;
            if (last_row) begin
              row <= '0;
            end else begin
              row <= row + 12'd1;
            end
          end
        end
        default: begin
          state <= ROW_WAIT;
        end
      endcase
    end
  end

  // frame geometry, taken when row 0 starts
  always_ff @(posedge clk) begin
    if (state == ROW_SETUP && first_row) begin
      last_column <= window_last - 9'd16;
      tile_columns <= window_last[8:4] + 5'd1;
    end
  end

  // tile rows t - 2 to t + 2 that lie inside the frame
  always_ff @(posedge clk) begin
    if (state == ROW_SETUP) begin
      tile_rows_inside[0] <= row[11:2] >= 10'd2;
      tile_rows_inside[1] <= row[11:2] >= 10'd1;
      tile_rows_inside[2] <= 1'b1;
      tile_rows_inside[3] <= !frame_complete || (row[11:2] + 10'd1 < frame_height[11:2]);
      tile_rows_inside[4] <= !frame_complete || (row[11:2] + 10'd2 < frame_height[11:2]);
    end
  end

  // bank map of the row offsets -8 to 8 after the vertical clamp
  always_ff @(posedge clk) begin
    if (state == ROW_SETUP) begin
      if (first_row) begin
        for (int offset = 0; offset <= 8; offset++) begin
          bank_map[offset] <= centre_bank;
        end
        for (int offset = 9; offset <= 16; offset++) begin
          bank_map[offset] <= bank_plus(centre_bank, 4'(offset - 8));
        end
      end else begin
        for (int offset = 0; offset < 16; offset++) begin
          bank_map[offset] <= bank_map[offset+1];
        end
        if (!frame_complete || (row + 12'd8 < frame_height)) begin
          bank_map[16] <= bank_plus(bank_map[16], 4'd1);
        end
      end
    end
  end

  // tile scan requests
  // One read a step, five steps a tile column, and one more column of empty
  // steps so that the last column sees its right neighbour as zero.
  assign scan_step_taken = scan_request && (!scan_real || tile_rd_grant);
  assign scan_last_request = (scan_column == tile_columns) && (scan_step == 3'd4);

  always_comb begin
    if (scan_step == 3'd4) begin
      scan_next_column = scan_column + 5'd1;
      scan_next_step = 3'd0;
    end else begin
      scan_next_column = scan_column;
      scan_next_step = scan_step + 3'd1;
    end
    if (state == ROW_WAIT) begin
      scan_next_column = '0;
      scan_next_step = '0;
    end
  end

  assign scan_next_slot = centre_row[4:2] + scan_next_step - 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_request <= 1'b0;
    end else if (state == ROW_SETUP && row[1:0] == 2'd0) begin
      scan_request <= 1'b1;
    end else if (scan_step_taken && scan_last_request) begin
      scan_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ROW_WAIT) || scan_step_taken) begin
      scan_column <= scan_next_column;
      scan_step <= scan_next_step;
      tile_rd_addr <= {scan_next_slot, scan_next_column};
    end
  end

  // A step reads only a tile row inside the frame and a column inside the window.
  always_comb begin
    scan_row_inside = 1'b0;
    for (int step = 0; step < 5; step++) begin
      if (scan_step == 3'(step)) begin
        scan_row_inside = tile_rows_inside[step];
      end
    end
    scan_real = (scan_column != tile_columns) && scan_row_inside;
  end

  assign tile_rd_en = scan_request && scan_real;

  // tile scan results
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      response_valid <= scan_step_taken;
      code_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step_taken) begin
      response_real <= scan_real;
      response_column_end <= scan_step == 3'd4;
      response_column <= scan_column;
    end
  end

  // The tile magnitude is kept as a thermometer code of the ring thresholds
  // 17, 49, 81 and 113, so that the largest of several is their OR.
  always_comb begin
    tile_code[0] = ($signed(tile_rd_data[15:0]) <= -16'sd17) || ($signed(tile_rd_data[31:16]) >= 16'sd17);
    tile_code[1] = ($signed(tile_rd_data[15:0]) <= -16'sd49) || ($signed(tile_rd_data[31:16]) >= 16'sd49);
    tile_code[2] = ($signed(tile_rd_data[15:0]) <= -16'sd81) || ($signed(tile_rd_data[31:16]) >= 16'sd81);
    tile_code[3] = ($signed(tile_rd_data[15:0]) <= -16'sd113) || ($signed(tile_rd_data[31:16]) >= 16'sd113);
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      code <= response_real ? tile_code : 4'd0;
      code_column_end <= response_column_end;
      code_column <= response_column;
    end
  end

  assign column_code = column_accumulator | code;
  assign neighbourhood_code = (second_previous_code | previous_code | column_code) & limit_code;
  assign scan_finished = code_valid && code_column_end && (code_column == tile_columns);

  always_ff @(posedge clk) begin
    if (state == ROW_WAIT) begin
      column_accumulator <= '0;
      previous_code <= '0;
      second_previous_code <= '0;
    end else if (code_valid) begin
      if (code_column_end) begin
        column_accumulator <= '0;
        previous_code <= column_code;
        second_previous_code <= previous_code;
      end else begin
        column_accumulator <= column_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 31; index++) begin
      if (code_valid && code_column_end && code_column == 5'(index + 1)) begin
        ring_count[index] <= code_rings(neighbourhood_code);
      end
    end
  end

  // Offsets that clamp to the first or the last row of the frame share a bank.
  // Within a group the row offsets differ, so only these can collide.
  always_ff @(posedge clk) begin
    if (state == ROW_START) begin
      for (int offset = 0; offset <= 16; offset++) begin
        top_clamp[offset] <= bank_map[offset] == bank_map[0];
        bottom_clamp[offset] <= bank_map[offset] == bank_map[16];
      end
    end
  end

  // pixel sequencer
  assign next_window_column = window_column + 9'd1;

  always_comb begin
    next_rings = '0;
    for (int tile = 0; tile < 31; tile++) begin
      if (next_window_column[8:4] == 5'(tile)) begin
        next_rings = ring_count[tile];
      end
    end
  end
  assign last_pixel = column == last_column;
  assign sequence_fire = (state == ROW_RUN) && load1;

  always_ff @(posedge clk) begin
    if (state == ROW_START) begin
      column <= '0;
      window_column <= 9'd8;
      group_count <= '0;
      rings <= ring_count[0];
    end else if (sequence_fire) begin
      if (table_last) begin
        column <= column + 9'd1;
        window_column <= next_window_column;
        group_count <= '0;
        rings <= next_rings;
      end else begin
        group_count <= group_count + 7'd1;
      end
    end
  end

  issue_table #(
    .G (G)
  ) u_issue_table (
    .rings       (rings),
    .rotation    (column[0] ^ row[0]),
    .group_index (group_count),
    .lane_valid  (table_valid),
    .lane_column (table_column),
    .lane_row    (table_row),
    .lane_ring   (table_ring),
    .last        (table_last)
  );

  // stage 1: table entry
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (load1) begin
      stage1_valid <= sequence_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      stage1_lane_valid <= table_valid;
      stage1_column <= table_column;
      stage1_row <= table_row;
      stage1_ring <= table_ring;
      stage1_first <= group_count == 7'd0;
      stage1_last <= table_last;
      stage1_eof <= last_row && last_pixel;
      stage1_x <= column;
    end
  end

  // stage 2: banks, addresses and bank collisions
  always_comb begin
    for (int lane = 0; lane < G; lane++) begin
      lane_bank[lane] = '0;
      lane_top[lane] = 1'b0;
      lane_bottom[lane] = 1'b0;
      for (int offset = 0; offset <= 16; offset++) begin
        if (stage1_row[lane] == 5'(offset)) begin
          lane_bank[lane] = bank_map[offset];
          lane_top[lane] = top_clamp[offset];
          lane_bottom[lane] = bottom_clamp[offset];
        end
      end
      lane_window_column[lane] = stage1_x + {4'd0, stage1_column[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      pending <= '0;
      first_pending <= 1'b0;
    end else if (load2) begin
      stage2_valid <= stage1_valid;
      pending <= stage1_valid ? stage1_lane_valid : '0;
      first_pending <= stage1_valid && stage1_first;
    end else if (fire) begin
      pending <= pending & blocked;
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load2) begin
      for (int lane = 0; lane < G; lane++) begin
        stage2_bank[lane] <= lane_bank[lane];
        stage2_addr[lane] <= lane_window_column[lane][8:1];
        stage2_half[lane] <= lane_window_column[lane][0];
      end
      stage2_ring <= stage1_ring;
      stage2_top <= lane_top;
      stage2_bottom <= lane_bottom;
      stage2_last <= stage1_last;
      stage2_eof <= stage1_eof;
      stage2_x <= stage1_x;
    end
  end

  // collision split
  // A lane waits while a lower lane of its group that is still pending reads the
  // same clamped row, so lane 0 always goes first and the lanes of a cycle never
  // share a bank.
  always_comb begin
    blocked = '0;
    for (int lane = 1; lane < G; lane++) begin
      for (int other = 0; other < lane; other++) begin
        if (pending[other] && stage2_top[other] && stage2_top[lane]) begin
          blocked[lane] = 1'b1;
        end
        if (pending[other] && stage2_bottom[other] && stage2_bottom[lane]) begin
          blocked[lane] = 1'b1;
        end
      end
    end
  end

  assign issue_mask = pending & ~blocked;
  assign fire = stage2_valid && (!first_pending || slot_free);
  assign advance2 = fire && ((pending & blocked) == '0);
  assign load2 = !stage2_valid || advance2;
  assign load1 = !stage1_valid || load2;

  // The reservation is taken in the cycle that decides the issue, so that
  // slot_free already counts it when the next pixel is decided.
  assign reserve = fire && first_pending;

  // issue registers
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= '0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
    end else begin
      iss_valid <= fire ? issue_mask : '0;
      iss_first <= fire && first_pending;
      iss_last <= advance2 && stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    iss_bank <= stage2_bank;
    iss_addr <= stage2_addr;
    iss_half <= stage2_half;
    iss_ring <= stage2_ring;
    iss_x <= stage2_x;
    iss_eof <= stage2_eof;
  end

  // The row register changes only after the last issue of the row has left.
  assign iss_y = row;

endmodule
