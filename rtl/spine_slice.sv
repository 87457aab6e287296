module spine_slice #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  rings_in,
  output logic [2:0]  rings,
  input  logic        in_valid,
  input  logic [63:0] in_pixel,
  input  logic [7:0]  in_mask,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_first_row,
  input  logic        in_last_row,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_pixel,
  output logic [7:0]  out_mask,
  output logic        out_first,
  output logic        out_last,
  output logic        out_first_row,
  output logic        out_last_row,
  // the last column sends nothing onward
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        out_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        lower_valid,
  output logic [63:0] lower_data,
  output logic        lower_sof,
  output logic        lower_eol,
  output logic        lower_eof,
  input  logic        lower_ready,
  output logic        upper_valid,
  output logic [63:0] upper_data,
  output logic        upper_sof,
  output logic        upper_eol,
  output logic        upper_eof,
  input  logic        upper_ready
);

  localparam int LOWER = 2 * COLUMN;
  localparam int UPPER = LOWER + 1;
  localparam logic [7:0] BEYOND = 8'(16'h00ff << (UPPER + 1));

  // ring limit, one register per column
  always_ff @(posedge clk) begin
    rings <= rings_in;
  end

  // arrival entries
  // the hop from the column before ends in two entries written alternately, so that its wires meet
  // nothing but the entry enables
  logic [1:0]       full;
  logic [1:0]       full_next;
  logic [1:0][75:0] entry;
  logic             write_side;
  logic             read_side;
  logic             read_pixel_side;
  logic             push;
  logic             item_valid;
  logic             item_release;

  assign push = in_valid && in_ready;

  always_comb begin
    full_next = full;
    if (push) begin
      full_next[write_side] = 1'b1;
    end
    if (item_release) begin
      full_next[read_side] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full            <= '0;
      write_side      <= 1'b0;
      read_side       <= 1'b0;
      read_pixel_side <= 1'b0;
      in_ready        <= 1'b0;
    end else begin
      full            <= full_next;
      write_side      <= write_side ^ push;
      read_side       <= read_side ^ item_release;
      read_pixel_side <= read_pixel_side ^ item_release;
      in_ready        <= full_next != 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_side] <= {in_pixel, in_mask, in_first, in_last, in_first_row, in_last_row};
    end
  end

  // held item
  // read_pixel_side is a copy of read_side that selects only the pixel, so that the select of the
  // mask and flags, which steer the handshakes, has few loads
  logic [1:0][63:0] entry_pixel;
  logic [63:0]      item_pixel;
  logic [7:0]       item_mask;
  logic             item_first;
  logic             item_last;
  logic             item_first_row;
  logic             item_last_row;

  assign entry_pixel[0] = entry[0][75:12];
  assign entry_pixel[1] = entry[1][75:12];
  assign item_valid     = full[read_side];
  assign item_pixel     = entry_pixel[read_pixel_side];
  assign {item_mask, item_first, item_last, item_first_row, item_last_row} = entry[read_side][11:0];

  // targets
  logic lower_target;
  logic upper_target;
  logic lower_done;
  logic upper_done;
  logic lower_finished;
  logic upper_finished;
  logic onward_finished;

  assign lower_target = item_mask[LOWER];
  assign upper_target = item_mask[UPPER];

  assign lower_valid = item_valid && lower_target && !lower_done;
  assign upper_valid = item_valid && upper_target && !upper_done;

  assign lower_finished = !lower_target || lower_done || lower_ready;
  assign upper_finished = !upper_target || upper_done || upper_ready;
  assign item_release   = item_valid && lower_finished && upper_finished && onward_finished;

  always_ff @(posedge clk) begin
    if (rst || item_release) begin
      lower_done <= 1'b0;
      upper_done <= 1'b0;
    end else begin
      lower_done <= lower_done || (lower_valid && lower_ready);
      upper_done <= upper_done || (upper_valid && upper_ready);
    end
  end

  // onward register
  // the item leaves for the next column from a register of its own, so the wires start at flops
  // and the ready from the next column only enables it
  if (BEYOND != 8'd0) begin : g_onward

    logic onward_target;
    logic onward_done;
    logic onward_free;
    logic onward_load;

    assign onward_target   = (item_mask & BEYOND) != 8'd0;
    assign onward_free     = !out_valid || out_ready;
    assign onward_load     = item_valid && onward_target && !onward_done && onward_free;
    assign onward_finished = !onward_target || onward_done || onward_free;

    always_ff @(posedge clk) begin
      if (rst || item_release) begin
        onward_done <= 1'b0;
      end else begin
        onward_done <= onward_done || onward_load;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else if (onward_free) begin
        out_valid <= onward_load;
      end
    end

    always_ff @(posedge clk) begin
      if (onward_load) begin
        out_pixel     <= item_pixel;
        out_mask      <= item_mask;
        out_first     <= item_first;
        out_last      <= item_last;
        out_first_row <= item_first_row;
        out_last_row  <= item_last_row;
      end
    end

  end else begin : g_end

    assign onward_finished = 1'b1;
    assign out_valid       = 1'b0;
    assign out_pixel       = '0;
    assign out_mask        = '0;
    assign out_first       = 1'b0;
    assign out_last        = 1'b0;
    assign out_first_row   = 1'b0;
    assign out_last_row    = 1'b0;

  end

  // window flags
  // an item in two windows is the first column of the upper stripe and the last column of the lower one
  logic [9:0] mask_wide;

  assign mask_wide = {1'b0, item_mask, 1'b0};

  assign lower_data = item_pixel;
  assign lower_sof  = item_first && item_first_row && !mask_wide[UPPER + 1];
  assign lower_eol  = item_last && !mask_wide[LOWER];
  assign lower_eof  = lower_eol && item_last_row;

  assign upper_data = item_pixel;
  assign upper_sof  = item_first && item_first_row && !mask_wide[UPPER + 2];
  assign upper_eol  = item_last && !mask_wide[UPPER];
  assign upper_eof  = upper_eol && item_last_row;

endmodule
