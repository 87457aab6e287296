module splitter (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        waiting,
  input  logic [4:0]  width,
  input  logic [9:0]  height,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        port_ready,
  output logic        frame_start,
  output logic        at_boundary,
  output logic        out_valid,
  output logic [63:0] out_pixel,
  output logic [7:0]  out_mask,
  output logic        out_first,
  output logic        out_last,
  output logic        out_first_row,
  output logic        out_last_row,
  input  logic        out_ready
);

  // input position
  // the counts hold the pixels and rows after the current one and are loaded after the first of each,
  // so they need no reset and are only compared with zero
  logic        take;
  logic        first_column;
  logic        first_row;
  logic [11:0] columns_left;
  logic [11:0] rows_left;
  logic        last_column;
  logic        last_row;

  assign take         = in_valid && in_ready;
  assign last_column  = !first_column && columns_left == 12'd0;
  assign last_row     = !first_row && rows_left == 12'd0;
  assign at_boundary  = first_column && first_row;
  assign frame_start  = take && at_boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_column <= 1'b1;
      first_row    <= 1'b1;
    end else if (take) begin
      first_column <= last_column;
      if (last_column) begin
        first_row <= last_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      columns_left <= first_column ? {width - 5'd1, 7'h7e} : columns_left - 12'd1;
    end
    if (take && last_column) begin
      rows_left <= first_row ? {height - 10'd1, 2'b10} : rows_left - 12'd1;
    end
  end

  // held pixel and its copies
  logic [63:0] pixel;
  logic        pixel_first_row;
  logic        pixel_last_row;
  logic [3:0]  copies;
  logic [3:0]  copies_next;
  logic        item_valid;
  logic        item_ready;
  logic        send;

  assign item_valid = copies != 4'd0;
  assign send       = item_valid && item_ready;

  always_comb begin
    if (take) begin
      copies_next = (first_column || last_column) ? 4'd9 : 4'd1;
    end else if (send) begin
      copies_next = copies - 4'd1;
    end else begin
      copies_next = copies;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copies <= '0;
    end else begin
      copies <= copies_next;
    end
  end

  // loaded whenever a pixel may be taken, so that in_valid drives no data enables
  always_ff @(posedge clk) begin
    if (in_ready) begin
      pixel           <= in_data;
      pixel_first_row <= first_row;
      pixel_last_row  <= last_row;
    end
  end

  // window position of the item
  // owner is one-hot over the stripe whose core holds the item, bit 8 for the right halo, position counts
  // the owner's first 16 items and owner_left its items after the current one
  logic [8:0] owner;
  logic [4:0] position;
  logic [8:0] owner_left;
  logic       owner_end;
  logic       row_end;
  logic [7:0] item_mask;
  logic       item_first;
  logic       item_last;

  assign owner_end = position != 5'd0 && owner_left == 9'd0;
  assign row_end   = owner[8] && position == 5'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 9'd1;
      position  <= '0;
    end else if (send) begin
      if (row_end) begin
        owner <= 9'd1;
        position  <= '0;
      end else if (owner_end) begin
        owner <= owner << 1;
        position  <= '0;
      end else if (!position[4]) begin
        position <= position + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      owner_left <= (position == 5'd0) ? {width - 5'd1, 4'he} : owner_left - 9'd1;
    end
  end

  // the first 16 items of a stripe are also the right halo of the stripe before
  assign item_mask  = owner[7:0] | (position[4] ? 8'd0 : owner[8:1]);
  assign item_first = position == 5'd0 && !owner[8];
  assign item_last  = position == 5'd15 && !owner[0];

  skid_buffer #(
    .WIDTH (76)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (item_valid),
    .in_data   ({pixel, item_mask, item_first, item_last, pixel_first_row, pixel_last_row}),
    .in_ready  (item_ready),
    .out_valid (out_valid),
    .out_data  ({out_pixel, out_mask, out_first, out_last, out_first_row, out_last_row}),
    .out_ready (out_ready)
  );

  // input ready
  // the output buffer's spare entry is predicted one cycle ahead so that in_ready can be a register
  // port_ready is a second register with the same value, which drives only the port
  logic spare_next;
  logic free_next;
  logic boundary_next;
  logic ready_next;

  assign spare_next    = out_valid && !out_ready && (!item_ready || item_valid);
  assign free_next     = copies_next == 4'd0 || (copies_next == 4'd1 && !spare_next);
  assign boundary_next = take ? last_column && last_row : at_boundary;
  assign ready_next    = enable && !(waiting && boundary_next) && free_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready   <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      in_ready   <= ready_next;
      port_ready <= ready_next;
    end
  end

endmodule
