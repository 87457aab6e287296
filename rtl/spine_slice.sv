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
  input  logic        out_ready,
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

  // held item
  logic        item_valid;
  logic        item_release;
  logic [63:0] item_pixel;
  logic [7:0]  item_mask;
  logic        item_first;
  logic        item_last;
  logic        item_first_row;
  logic        item_last_row;

  skid_buffer #(
    .WIDTH (76)
  ) u_input (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   ({in_pixel, in_mask, in_first, in_last, in_first_row, in_last_row}),
    .in_ready  (in_ready),
    .out_valid (item_valid),
    .out_data  ({item_pixel, item_mask, item_first, item_last, item_first_row, item_last_row}),
    .out_ready (item_release)
  );

  // targets
  logic lower_target;
  logic upper_target;
  logic onward_target;
  logic lower_done;
  logic upper_done;
  logic onward_done;
  logic lower_finished;
  logic upper_finished;
  logic onward_finished;

  assign lower_target  = item_mask[LOWER];
  assign upper_target  = item_mask[UPPER];
  assign onward_target = (item_mask & BEYOND) != 8'd0;

  assign lower_valid = item_valid && lower_target && !lower_done;
  assign upper_valid = item_valid && upper_target && !upper_done;
  assign out_valid   = item_valid && onward_target && !onward_done;

  assign lower_finished  = !lower_target || lower_done || lower_ready;
  assign upper_finished  = !upper_target || upper_done || upper_ready;
  assign onward_finished = !onward_target || onward_done || out_ready;
  assign item_release    = item_valid && lower_finished && upper_finished && onward_finished;

  always_ff @(posedge clk) begin
    if (rst || item_release) begin
      lower_done  <= 1'b0;
      upper_done  <= 1'b0;
      onward_done <= 1'b0;
    end else begin
      lower_done  <= lower_done || (lower_valid && lower_ready);
      upper_done  <= upper_done || (upper_valid && upper_ready);
      onward_done <= onward_done || (out_valid && out_ready);
    end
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

  assign out_pixel     = item_pixel;
  assign out_mask      = item_mask;
  assign out_first     = item_first;
  assign out_last      = item_last;
  assign out_first_row = item_first_row;
  assign out_last_row  = item_last_row;

endmodule
