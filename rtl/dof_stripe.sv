module dof_stripe #(
  parameter int G = 4
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  output logic        in_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic [8:0]  out_x,
  output logic [11:0] out_y,
  output logic        out_eof,
  input  logic        out_ready,
  input  logic [2:0]  cfg_max_rings,
  output logic        status_busy,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst_n_sync;
  logic rst;

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_sof_q;
  logic        in_eol_q;
  logic        in_eof_q;
  logic        in_ready_q;
  logic        in_ready_d;
  logic        out_valid_q;
  logic [2:0]  cfg_max_rings_q;
  logic        pix_valid;
  logic        accept_next;

  logic [4:0]  rows_written;
  logic        frame_complete;
  logic [11:0] frame_height;
  logic [8:0]  window_last;
  logic [4:0]  centre_row;
  logic        frame_done;

  logic         wr_en;
  logic [4:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;

  logic        tile_rd_en;
  logic [7:0]  tile_rd_addr;
  logic        tile_rd_grant;
  logic [31:0] tile_rd_data;

  logic [G-1:0]      iss_valid;
  logic [G-1:0][4:0] iss_bank;
  logic [G-1:0][7:0] iss_addr;
  logic [G-1:0]      iss_half;
  logic [G-1:0][2:0] iss_ring;
  logic              iss_first;
  logic              iss_last;
  logic [8:0]        iss_x;
  logic [11:0]       iss_y;
  logic              iss_eof;
  logic [2:0]        max_rings;
  logic              reserve;
  logic              slot_free;

  logic [G-1:0][63:0] rd_data;

  logic        sum_valid;
  logic [26:0] sum_fr;
  logic [26:0] sum_fg;
  logic [26:0] sum_fb;
  logic [10:0] sum_fw;
  logic [19:0] sum_fc;
  logic [26:0] sum_br;
  logic [26:0] sum_bg;
  logic [26:0] sum_bb;
  logic [10:0] sum_bw;
  logic [8:0]  sum_x;
  logic [11:0] sum_y;
  logic        sum_eof;

  logic        norm_valid;
  logic [47:0] norm_rgb;
  logic [8:0]  norm_x;
  logic [11:0] norm_y;
  logic        norm_eof;
  logic        fifo_empty;

  logic [1:0] frames;
  logic [1:0] frames_next;

  // reset
  reset_sync u_reset_sync (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // both handshakes come straight from flops, so the partition's timing view has no arc from the reset
  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;

  // input port registers
  always_ff @(posedge clk_pix) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      in_ready_d <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_ready_q <= accept_next;
      in_ready_d <= in_ready;
    end
  end

  always_ff @(posedge clk_pix) begin
    in_data_q <= in_data;
    in_sof_q <= in_sof;
    in_eol_q <= in_eol;
    in_eof_q <= in_eof;
    cfg_max_rings_q <= cfg_max_rings;
  end

  assign pix_valid = in_valid_q && in_ready_d;

  // writer
  line_writer u_line_writer (
    .clk            (clk_pix),
    .rst            (rst),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_data       (in_data_q),
    .pix_eol        (in_eol_q),
    .pix_eof        (in_eof_q),
    .accept_next    (accept_next),
    .centre_row     (centre_row),
    .frame_done     (frame_done),
    .rows_written   (rows_written),
    .frame_complete (frame_complete),
    .frame_height   (frame_height),
    .window_last    (window_last),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .tile_rd_en     (tile_rd_en),
    .tile_rd_addr   (tile_rd_addr),
    .tile_rd_grant  (tile_rd_grant),
    .tile_rd_data   (tile_rd_data)
  );

  // scheduler
  scheduler #(
    .G (G)
  ) u_scheduler (
    .clk            (clk_pix),
    .rst            (rst),
    .cfg_max_rings  (cfg_max_rings_q),
    .max_rings      (max_rings),
    .rows_written   (rows_written),
    .frame_complete (frame_complete),
    .frame_height   (frame_height),
    .window_last    (window_last),
    .centre_row     (centre_row),
    .frame_done     (frame_done),
    .tile_rd_en     (tile_rd_en),
    .tile_rd_addr   (tile_rd_addr),
    .tile_rd_grant  (tile_rd_grant),
    .tile_rd_data   (tile_rd_data),
    .iss_valid      (iss_valid),
    .iss_bank       (iss_bank),
    .iss_addr       (iss_addr),
    .iss_half       (iss_half),
    .iss_ring       (iss_ring),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_x          (iss_x),
    .iss_y          (iss_y),
    .iss_eof        (iss_eof),
    .reserve        (reserve),
    .slot_free      (slot_free)
  );

  // row banks
  row_banks #(
    .G (G)
  ) u_row_banks (
    .clk      (clk_pix),
    .rst      (rst),
    .wr_en    (wr_en),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (iss_valid),
    .rd_bank  (iss_bank),
    .rd_addr  (iss_addr),
    .rd_half  (iss_half),
    .rd_data  (rd_data)
  );

  // gather lanes and combine
  gather_array #(
    .G (G)
  ) u_gather_array (
    .clk       (clk_pix),
    .rst       (rst),
    .scan_en   (scan_en),
    .iss_valid (iss_valid),
    .iss_ring  (iss_ring),
    .iss_first (iss_first),
    .iss_last  (iss_last),
    .iss_x     (iss_x),
    .iss_y     (iss_y),
    .iss_eof   (iss_eof),
    .rd_data   (rd_data),
    .max_rings (max_rings),
    .sum_valid (sum_valid),
    .sum_fr    (sum_fr),
    .sum_fg    (sum_fg),
    .sum_fb    (sum_fb),
    .sum_fw    (sum_fw),
    .sum_fc    (sum_fc),
    .sum_br    (sum_br),
    .sum_bg    (sum_bg),
    .sum_bb    (sum_bb),
    .sum_bw    (sum_bw),
    .sum_x     (sum_x),
    .sum_y     (sum_y),
    .sum_eof   (sum_eof)
  );

  // normalizer
  normalizer u_normalizer (
    .clk       (clk_pix),
    .rst       (rst),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_fr    (sum_fr),
    .sum_fg    (sum_fg),
    .sum_fb    (sum_fb),
    .sum_fw    (sum_fw),
    .sum_fc    (sum_fc),
    .sum_br    (sum_br),
    .sum_bg    (sum_bg),
    .sum_bb    (sum_bb),
    .sum_bw    (sum_bw),
    .sum_x     (sum_x),
    .sum_y     (sum_y),
    .sum_eof   (sum_eof),
    .out_valid (norm_valid),
    .out_rgb   (norm_rgb),
    .out_x     (norm_x),
    .out_y     (norm_y),
    .out_eof   (norm_eof)
  );

  // output FIFO and output port registers
  out_fifo u_out_fifo (
    .clk        (clk_pix),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (norm_valid),
    .push_rgb   (norm_rgb),
    .push_x     (norm_x),
    .push_y     (norm_y),
    .push_eof   (norm_eof),
    .reserve    (reserve),
    .slot_free  (slot_free),
    .empty      (fifo_empty),
    .out_valid  (out_valid_q),
    .out_data   (out_data),
    .out_x      (out_x),
    .out_y      (out_y),
    .out_eof    (out_eof),
    .out_ready  (out_ready)
  );

  // busy from the first accepted pixel to the last output pixel
  // A frame counts from its start-of-frame pixel until the scheduler has issued its
  // last row. The FIFO's reservations and output stage cover the pixels after that.
  always_comb begin
    frames_next = frames;
    if (pix_valid && in_sof_q) begin
      frames_next = frames_next + 2'd1;
    end
    if (frame_done) begin
      frames_next = frames_next - 2'd1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      frames <= '0;
      status_busy <= 1'b0;
    end else begin
      frames <= frames_next;
      status_busy <= (frames_next != 2'd0) || !fifo_empty;
    end
  end

  // The scan chains are stitched in the layout, after the flip-flops are swapped.
  assign scan_out = '0;

endmodule
