module dof_engine (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        pix_in_valid,
  input  logic [63:0] pix_in_data,
  output logic        pix_in_ready,
  output logic        pix_out_valid,
  output logic [71:0] pix_out_data,
  input  logic        pix_out_ready,
  input  logic        ahb_hsel,
  // every access is a word access, so the size and the byte offset are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  // chains 8 to 11 hold the top's own flops and are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // open pins are the ends of the spine and the merge chain and the partitions' busy flags
  /* verilator lint_off PINCONNECTEMPTY */

  // pixel reset
  logic       rst_pix_sync_n;
  logic       rst_spread;
  logic [3:0] column_rst;
  logic       in_closed;
  logic       out_closed;

  reset_sync u_reset_pix (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_pix_sync_n)
  );

  // the reset reaches each column through a register at the middle of the die and one in the column,
  // so that no reset net crosses the die and every column enters and leaves reset at the same edge.
  // the ports are closed at once by their synchronizers, and then by copies of the column registers
  // that sit beside them, until the columns leave reset.
  always_ff @(posedge clk_pix) begin
    rst_spread <= !rst_pix_sync_n;
  end

  always_ff @(posedge clk_pix) begin
    column_rst <= {4{rst_spread}};
    in_closed  <= rst_spread;
    out_closed <= rst_spread;
  end

  // register file
  logic        cfg_req;
  logic [18:0] cfg_copy;
  logic        cfg_ack;
  logic        pixel_busy;
  logic        pixel_alive;
  logic        frame_parity_left;
  logic        frame_done_left;
  logic        frames_request;
  logic        frames_ack;
  logic        frames_toggle;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  ahb_regs u_regs (
    .clk            (clk_fab),
    .rst_n          (rst_fab_n),
    .scan_en        (scan_en),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr[11:2]),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .irq            (irq),
    .cfg_req        (cfg_req),
    .cfg_copy       (cfg_copy),
    .cfg_ack        (cfg_ack),
    .pixel_busy     (pixel_busy),
    .pixel_alive    (pixel_alive),
    .frames_request (frames_request),
    .frames_ack     (frames_ack),
    .frames_toggle  (frames_toggle)
  );

  // applied configuration
  logic       frame_start;
  logic       at_boundary;
  logic       split_ready;
  logic       waiting;
  logic       applied_enable;
  logic [4:0] applied_width;
  logic [9:0] applied_height;
  logic [2:0] applied_rings;

  cfg_receiver u_cfg (
    .clk            (clk_pix),
    .rst            (column_rst[0]),
    .cfg_req        (cfg_req),
    .cfg_copy       (cfg_copy),
    .cfg_ack        (cfg_ack),
    .alive          (pixel_alive),
    .frame_start    (frame_start),
    .frame_parity   (frame_parity_left),
    .frame_complete (frame_done_left),
    .frames_request (frames_request),
    .frames_ack     (frames_ack),
    .frames_toggle  (frames_toggle),
    .at_boundary    (at_boundary),
    .input_ready    (split_ready),
    .waiting        (waiting),
    .busy           (pixel_busy),
    .enable         (applied_enable),
    .width          (applied_width),
    .height         (applied_height),
    .rings          (applied_rings)
  );

  // splitter
  logic [3:0]       spine_valid;
  logic [3:0][63:0] spine_pixel;
  logic [3:0][7:0]  spine_mask;
  logic [3:0]       spine_first;
  logic [3:0]       spine_last;
  logic [3:0]       spine_first_row;
  logic [3:0]       spine_last_row;
  logic [3:0]       spine_ready;

  // ready comes from a register of its own beside the port and is held low while the pixel side is in reset
  logic port_ready;

  assign pix_in_ready = port_ready && rst_pix_sync_n && !in_closed;

  splitter u_split (
    .clk           (clk_pix),
    .rst           (column_rst[0]),
    .enable        (applied_enable),
    .waiting       (waiting),
    .width         (applied_width),
    .height        (applied_height),
    .in_valid      (pix_in_valid),
    .in_data       (pix_in_data),
    .in_ready      (split_ready),
    .port_ready    (port_ready),
    .frame_start   (frame_start),
    .at_boundary   (at_boundary),
    .out_valid     (spine_valid[0]),
    .out_pixel     (spine_pixel[0]),
    .out_mask      (spine_mask[0]),
    .out_first     (spine_first[0]),
    .out_last      (spine_last[0]),
    .out_first_row (spine_first_row[0]),
    .out_last_row  (spine_last_row[0]),
    .out_ready     (spine_ready[0])
  );

  // spine
  logic [7:0]       stripe_in_valid;
  logic [7:0][63:0] stripe_in_data;
  logic [7:0]       stripe_in_sof;
  logic [7:0]       stripe_in_eol;
  logic [7:0]       stripe_in_eof;
  logic [7:0]       stripe_in_ready;
  logic [3:0][2:0]  column_rings;

  spine_slice #(
    .COLUMN (0)
  ) u_slice0 (
    .clk           (clk_pix),
    .rst           (column_rst[0]),
    .rings_in      (applied_rings),
    .rings         (column_rings[0]),
    .in_valid      (spine_valid[0]),
    .in_pixel      (spine_pixel[0]),
    .in_mask       (spine_mask[0]),
    .in_first      (spine_first[0]),
    .in_last       (spine_last[0]),
    .in_first_row  (spine_first_row[0]),
    .in_last_row   (spine_last_row[0]),
    .in_ready      (spine_ready[0]),
    .out_valid     (spine_valid[1]),
    .out_pixel     (spine_pixel[1]),
    .out_mask      (spine_mask[1]),
    .out_first     (spine_first[1]),
    .out_last      (spine_last[1]),
    .out_first_row (spine_first_row[1]),
    .out_last_row  (spine_last_row[1]),
    .out_ready     (spine_ready[1]),
    .lower_valid   (stripe_in_valid[0]),
    .lower_data    (stripe_in_data[0]),
    .lower_sof     (stripe_in_sof[0]),
    .lower_eol     (stripe_in_eol[0]),
    .lower_eof     (stripe_in_eof[0]),
    .lower_ready   (stripe_in_ready[0]),
    .upper_valid   (stripe_in_valid[1]),
    .upper_data    (stripe_in_data[1]),
    .upper_sof     (stripe_in_sof[1]),
    .upper_eol     (stripe_in_eol[1]),
    .upper_eof     (stripe_in_eof[1]),
    .upper_ready   (stripe_in_ready[1])
  );

  spine_slice #(
    .COLUMN (1)
  ) u_slice1 (
    .clk           (clk_pix),
    .rst           (column_rst[1]),
    .rings_in      (column_rings[0]),
    .rings         (column_rings[1]),
    .in_valid      (spine_valid[1]),
    .in_pixel      (spine_pixel[1]),
    .in_mask       (spine_mask[1]),
    .in_first      (spine_first[1]),
    .in_last       (spine_last[1]),
    .in_first_row  (spine_first_row[1]),
    .in_last_row   (spine_last_row[1]),
    .in_ready      (spine_ready[1]),
    .out_valid     (spine_valid[2]),
    .out_pixel     (spine_pixel[2]),
    .out_mask      (spine_mask[2]),
    .out_first     (spine_first[2]),
    .out_last      (spine_last[2]),
    .out_first_row (spine_first_row[2]),
    .out_last_row  (spine_last_row[2]),
    .out_ready     (spine_ready[2]),
    .lower_valid   (stripe_in_valid[2]),
    .lower_data    (stripe_in_data[2]),
    .lower_sof     (stripe_in_sof[2]),
    .lower_eol     (stripe_in_eol[2]),
    .lower_eof     (stripe_in_eof[2]),
    .lower_ready   (stripe_in_ready[2]),
    .upper_valid   (stripe_in_valid[3]),
    .upper_data    (stripe_in_data[3]),
    .upper_sof     (stripe_in_sof[3]),
    .upper_eol     (stripe_in_eol[3]),
    .upper_eof     (stripe_in_eof[3]),
    .upper_ready   (stripe_in_ready[3])
  );

  spine_slice #(
    .COLUMN (2)
  ) u_slice2 (
    .clk           (clk_pix),
    .rst           (column_rst[2]),
    .rings_in      (column_rings[1]),
    .rings         (column_rings[2]),
    .in_valid      (spine_valid[2]),
    .in_pixel      (spine_pixel[2]),
    .in_mask       (spine_mask[2]),
    .in_first      (spine_first[2]),
    .in_last       (spine_last[2]),
    .in_first_row  (spine_first_row[2]),
    .in_last_row   (spine_last_row[2]),
    .in_ready      (spine_ready[2]),
    .out_valid     (spine_valid[3]),
    .out_pixel     (spine_pixel[3]),
    .out_mask      (spine_mask[3]),
    .out_first     (spine_first[3]),
    .out_last      (spine_last[3]),
    .out_first_row (spine_first_row[3]),
    .out_last_row  (spine_last_row[3]),
    .out_ready     (spine_ready[3]),
    .lower_valid   (stripe_in_valid[4]),
    .lower_data    (stripe_in_data[4]),
    .lower_sof     (stripe_in_sof[4]),
    .lower_eol     (stripe_in_eol[4]),
    .lower_eof     (stripe_in_eof[4]),
    .lower_ready   (stripe_in_ready[4]),
    .upper_valid   (stripe_in_valid[5]),
    .upper_data    (stripe_in_data[5]),
    .upper_sof     (stripe_in_sof[5]),
    .upper_eol     (stripe_in_eol[5]),
    .upper_eof     (stripe_in_eof[5]),
    .upper_ready   (stripe_in_ready[5])
  );

  spine_slice #(
    .COLUMN (3)
  ) u_slice3 (
    .clk           (clk_pix),
    .rst           (column_rst[3]),
    .rings_in      (column_rings[2]),
    .rings         (column_rings[3]),
    .in_valid      (spine_valid[3]),
    .in_pixel      (spine_pixel[3]),
    .in_mask       (spine_mask[3]),
    .in_first      (spine_first[3]),
    .in_last       (spine_last[3]),
    .in_first_row  (spine_first_row[3]),
    .in_last_row   (spine_last_row[3]),
    .in_ready      (spine_ready[3]),
    .out_valid     (),
    .out_pixel     (),
    .out_mask      (),
    .out_first     (),
    .out_last      (),
    .out_first_row (),
    .out_last_row  (),
    .out_ready     (1'b0),
    .lower_valid   (stripe_in_valid[6]),
    .lower_data    (stripe_in_data[6]),
    .lower_sof     (stripe_in_sof[6]),
    .lower_eol     (stripe_in_eol[6]),
    .lower_eof     (stripe_in_eof[6]),
    .lower_ready   (stripe_in_ready[6]),
    .upper_valid   (stripe_in_valid[7]),
    .upper_data    (stripe_in_data[7]),
    .upper_sof     (stripe_in_sof[7]),
    .upper_eol     (stripe_in_eol[7]),
    .upper_eof     (stripe_in_eof[7]),
    .upper_ready   (stripe_in_ready[7])
  );

  // partitions
  logic [7:0]       stripe_out_valid;
  logic [7:0][47:0] stripe_out_data;
  logic [7:0][8:0]  stripe_out_x;
  logic [7:0][11:0] stripe_out_y;
  logic [7:0]       stripe_out_eof;
  logic [7:0]       stripe_out_ready;
  logic [7:0][3:0]  stripe_scan_out;

  dof_stripe u_stripe0 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[0]),
    .in_data       (stripe_in_data[0]),
    .in_sof        (stripe_in_sof[0]),
    .in_eol        (stripe_in_eol[0]),
    .in_eof        (stripe_in_eof[0]),
    .in_ready      (stripe_in_ready[0]),
    .out_valid     (stripe_out_valid[0]),
    .out_data      (stripe_out_data[0]),
    .out_x         (stripe_out_x[0]),
    .out_y         (stripe_out_y[0]),
    .out_eof       (stripe_out_eof[0]),
    .out_ready     (stripe_out_ready[0]),
    .cfg_max_rings (column_rings[0]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[0][2:0], scan_in[0]}),
    .scan_out      (stripe_scan_out[0])
  );

  dof_stripe u_stripe1 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[1]),
    .in_data       (stripe_in_data[1]),
    .in_sof        (stripe_in_sof[1]),
    .in_eol        (stripe_in_eol[1]),
    .in_eof        (stripe_in_eof[1]),
    .in_ready      (stripe_in_ready[1]),
    .out_valid     (stripe_out_valid[1]),
    .out_data      (stripe_out_data[1]),
    .out_x         (stripe_out_x[1]),
    .out_y         (stripe_out_y[1]),
    .out_eof       (stripe_out_eof[1]),
    .out_ready     (stripe_out_ready[1]),
    .cfg_max_rings (column_rings[0]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[1][2:0], scan_in[1]}),
    .scan_out      (stripe_scan_out[1])
  );

  dof_stripe u_stripe2 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[2]),
    .in_data       (stripe_in_data[2]),
    .in_sof        (stripe_in_sof[2]),
    .in_eol        (stripe_in_eol[2]),
    .in_eof        (stripe_in_eof[2]),
    .in_ready      (stripe_in_ready[2]),
    .out_valid     (stripe_out_valid[2]),
    .out_data      (stripe_out_data[2]),
    .out_x         (stripe_out_x[2]),
    .out_y         (stripe_out_y[2]),
    .out_eof       (stripe_out_eof[2]),
    .out_ready     (stripe_out_ready[2]),
    .cfg_max_rings (column_rings[1]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[2][2:0], scan_in[2]}),
    .scan_out      (stripe_scan_out[2])
  );

  dof_stripe u_stripe3 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[3]),
    .in_data       (stripe_in_data[3]),
    .in_sof        (stripe_in_sof[3]),
    .in_eol        (stripe_in_eol[3]),
    .in_eof        (stripe_in_eof[3]),
    .in_ready      (stripe_in_ready[3]),
    .out_valid     (stripe_out_valid[3]),
    .out_data      (stripe_out_data[3]),
    .out_x         (stripe_out_x[3]),
    .out_y         (stripe_out_y[3]),
    .out_eof       (stripe_out_eof[3]),
    .out_ready     (stripe_out_ready[3]),
    .cfg_max_rings (column_rings[1]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[3][2:0], scan_in[3]}),
    .scan_out      (stripe_scan_out[3])
  );

  dof_stripe u_stripe4 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[4]),
    .in_data       (stripe_in_data[4]),
    .in_sof        (stripe_in_sof[4]),
    .in_eol        (stripe_in_eol[4]),
    .in_eof        (stripe_in_eof[4]),
    .in_ready      (stripe_in_ready[4]),
    .out_valid     (stripe_out_valid[4]),
    .out_data      (stripe_out_data[4]),
    .out_x         (stripe_out_x[4]),
    .out_y         (stripe_out_y[4]),
    .out_eof       (stripe_out_eof[4]),
    .out_ready     (stripe_out_ready[4]),
    .cfg_max_rings (column_rings[2]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[4][2:0], scan_in[4]}),
    .scan_out      (stripe_scan_out[4])
  );

  dof_stripe u_stripe5 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[5]),
    .in_data       (stripe_in_data[5]),
    .in_sof        (stripe_in_sof[5]),
    .in_eol        (stripe_in_eol[5]),
    .in_eof        (stripe_in_eof[5]),
    .in_ready      (stripe_in_ready[5]),
    .out_valid     (stripe_out_valid[5]),
    .out_data      (stripe_out_data[5]),
    .out_x         (stripe_out_x[5]),
    .out_y         (stripe_out_y[5]),
    .out_eof       (stripe_out_eof[5]),
    .out_ready     (stripe_out_ready[5]),
    .cfg_max_rings (column_rings[2]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[5][2:0], scan_in[5]}),
    .scan_out      (stripe_scan_out[5])
  );

  dof_stripe u_stripe6 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[6]),
    .in_data       (stripe_in_data[6]),
    .in_sof        (stripe_in_sof[6]),
    .in_eol        (stripe_in_eol[6]),
    .in_eof        (stripe_in_eof[6]),
    .in_ready      (stripe_in_ready[6]),
    .out_valid     (stripe_out_valid[6]),
    .out_data      (stripe_out_data[6]),
    .out_x         (stripe_out_x[6]),
    .out_y         (stripe_out_y[6]),
    .out_eof       (stripe_out_eof[6]),
    .out_ready     (stripe_out_ready[6]),
    .cfg_max_rings (column_rings[3]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[6][2:0], scan_in[6]}),
    .scan_out      (stripe_scan_out[6])
  );

  dof_stripe u_stripe7 (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (stripe_in_valid[7]),
    .in_data       (stripe_in_data[7]),
    .in_sof        (stripe_in_sof[7]),
    .in_eol        (stripe_in_eol[7]),
    .in_eof        (stripe_in_eof[7]),
    .in_ready      (stripe_in_ready[7]),
    .out_valid     (stripe_out_valid[7]),
    .out_data      (stripe_out_data[7]),
    .out_x         (stripe_out_x[7]),
    .out_y         (stripe_out_y[7]),
    .out_eof       (stripe_out_eof[7]),
    .out_ready     (stripe_out_ready[7]),
    .cfg_max_rings (column_rings[3]),
    .status_busy   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({stripe_scan_out[7][2:0], scan_in[7]}),
    .scan_out      (stripe_scan_out[7])
  );

  // scan chain k runs through the four chains of partition k
  assign scan_out[0]  = stripe_scan_out[0][3];
  assign scan_out[1]  = stripe_scan_out[1][3];
  assign scan_out[2]  = stripe_scan_out[2][3];
  assign scan_out[3]  = stripe_scan_out[3][3];
  assign scan_out[4]  = stripe_scan_out[4][3];
  assign scan_out[5]  = stripe_scan_out[5][3];
  assign scan_out[6]  = stripe_scan_out[6][3];
  assign scan_out[7]  = stripe_scan_out[7][3];
  assign scan_out[8]  = 1'b0;
  assign scan_out[9]  = 1'b0;
  assign scan_out[10] = 1'b0;
  assign scan_out[11] = 1'b0;

  // merge chain
  logic [3:0]       merge_valid;
  logic [3:0][47:0] merge_data;
  logic [3:0][11:0] merge_column;
  logic [3:0][11:0] merge_row;
  logic [3:0][2:0]  merge_stripe;
  logic [3:0]       merge_eof;
  logic             out_port_ready;
  logic             out_port_valid;
  logic [47:0]      out_port_data;
  logic [11:0]      out_port_column;
  logic [11:0]      out_port_row;
  logic [2:0]       out_port_stripe;
  logic             out_port_eof;
  logic [2:0]       merge_ready;
  logic [2:0][4:0]  merge_width;
  logic [3:0]       merge_parity;
  logic             frame_parity;
  logic [3:0]       merge_done;
  logic             frame_done;

  // frame completion reaches the left edge through the parity and done registers of the stages
  assign frame_parity_left = merge_parity[0];
  assign frame_done_left   = merge_done[0];

  merge_stage #(
    .COLUMN (0)
  ) u_merge0 (
    .clk         (clk_pix),
    .rst         (column_rst[0]),
    .width_in    (applied_width),
    .width       (merge_width[0]),
    .parity_in   (merge_parity[1]),
    .parity      (merge_parity[0]),
    .done_in     (merge_done[1]),
    .done        (merge_done[0]),
    .up_valid    (1'b0),
    .up_data     (48'd0),
    .up_column   (12'd0),
    .up_row      (12'd0),
    .up_stripe   (3'd0),
    .up_eof      (1'b0),
    .up_ready    (),
    .lower_valid (stripe_out_valid[0]),
    .lower_data  (stripe_out_data[0]),
    .lower_x     (stripe_out_x[0]),
    .lower_y     (stripe_out_y[0]),
    .lower_eof   (stripe_out_eof[0]),
    .lower_ready (stripe_out_ready[0]),
    .upper_valid (stripe_out_valid[1]),
    .upper_data  (stripe_out_data[1]),
    .upper_x     (stripe_out_x[1]),
    .upper_y     (stripe_out_y[1]),
    .upper_eof   (stripe_out_eof[1]),
    .upper_ready (stripe_out_ready[1]),
    .out_valid   (merge_valid[0]),
    .out_data    (merge_data[0]),
    .out_column  (merge_column[0]),
    .out_row     (merge_row[0]),
    .out_stripe  (merge_stripe[0]),
    .out_eof     (merge_eof[0]),
    .out_ready   (merge_ready[0])
  );

  merge_stage #(
    .COLUMN (1)
  ) u_merge1 (
    .clk         (clk_pix),
    .rst         (column_rst[1]),
    .width_in    (merge_width[0]),
    .width       (merge_width[1]),
    .parity_in   (merge_parity[2]),
    .parity      (merge_parity[1]),
    .done_in     (merge_done[2]),
    .done        (merge_done[1]),
    .up_valid    (merge_valid[0]),
    .up_data     (merge_data[0]),
    .up_column   (merge_column[0]),
    .up_row      (merge_row[0]),
    .up_stripe   (merge_stripe[0]),
    .up_eof      (merge_eof[0]),
    .up_ready    (merge_ready[0]),
    .lower_valid (stripe_out_valid[2]),
    .lower_data  (stripe_out_data[2]),
    .lower_x     (stripe_out_x[2]),
    .lower_y     (stripe_out_y[2]),
    .lower_eof   (stripe_out_eof[2]),
    .lower_ready (stripe_out_ready[2]),
    .upper_valid (stripe_out_valid[3]),
    .upper_data  (stripe_out_data[3]),
    .upper_x     (stripe_out_x[3]),
    .upper_y     (stripe_out_y[3]),
    .upper_eof   (stripe_out_eof[3]),
    .upper_ready (stripe_out_ready[3]),
    .out_valid   (merge_valid[1]),
    .out_data    (merge_data[1]),
    .out_column  (merge_column[1]),
    .out_row     (merge_row[1]),
    .out_stripe  (merge_stripe[1]),
    .out_eof     (merge_eof[1]),
    .out_ready   (merge_ready[1])
  );

  merge_stage #(
    .COLUMN (2)
  ) u_merge2 (
    .clk         (clk_pix),
    .rst         (column_rst[2]),
    .width_in    (merge_width[1]),
    .width       (merge_width[2]),
    .parity_in   (merge_parity[3]),
    .parity      (merge_parity[2]),
    .done_in     (merge_done[3]),
    .done        (merge_done[2]),
    .up_valid    (merge_valid[1]),
    .up_data     (merge_data[1]),
    .up_column   (merge_column[1]),
    .up_row      (merge_row[1]),
    .up_stripe   (merge_stripe[1]),
    .up_eof      (merge_eof[1]),
    .up_ready    (merge_ready[1]),
    .lower_valid (stripe_out_valid[4]),
    .lower_data  (stripe_out_data[4]),
    .lower_x     (stripe_out_x[4]),
    .lower_y     (stripe_out_y[4]),
    .lower_eof   (stripe_out_eof[4]),
    .lower_ready (stripe_out_ready[4]),
    .upper_valid (stripe_out_valid[5]),
    .upper_data  (stripe_out_data[5]),
    .upper_x     (stripe_out_x[5]),
    .upper_y     (stripe_out_y[5]),
    .upper_eof   (stripe_out_eof[5]),
    .upper_ready (stripe_out_ready[5]),
    .out_valid   (merge_valid[2]),
    .out_data    (merge_data[2]),
    .out_column  (merge_column[2]),
    .out_row     (merge_row[2]),
    .out_stripe  (merge_stripe[2]),
    .out_eof     (merge_eof[2]),
    .out_ready   (merge_ready[2])
  );

  merge_stage #(
    .COLUMN (3)
  ) u_merge3 (
    .clk         (clk_pix),
    .rst         (column_rst[3]),
    .width_in    (merge_width[2]),
    .width       (),
    .parity_in   (frame_parity),
    .parity      (merge_parity[3]),
    .done_in     (frame_done),
    .done        (merge_done[3]),
    .up_valid    (merge_valid[2]),
    .up_data     (merge_data[2]),
    .up_column   (merge_column[2]),
    .up_row      (merge_row[2]),
    .up_stripe   (merge_stripe[2]),
    .up_eof      (merge_eof[2]),
    .up_ready    (merge_ready[2]),
    .lower_valid (stripe_out_valid[6]),
    .lower_data  (stripe_out_data[6]),
    .lower_x     (stripe_out_x[6]),
    .lower_y     (stripe_out_y[6]),
    .lower_eof   (stripe_out_eof[6]),
    .lower_ready (stripe_out_ready[6]),
    .upper_valid (stripe_out_valid[7]),
    .upper_data  (stripe_out_data[7]),
    .upper_x     (stripe_out_x[7]),
    .upper_y     (stripe_out_y[7]),
    .upper_eof   (stripe_out_eof[7]),
    .upper_ready (stripe_out_ready[7]),
    .out_valid   (merge_valid[3]),
    .out_data    (merge_data[3]),
    .out_column  (merge_column[3]),
    .out_row     (merge_row[3]),
    .out_stripe  (merge_stripe[3]),
    .out_eof     (merge_eof[3]),
    .out_ready   (out_port_ready)
  );

  // output port
  // the last merge stage hands its pixels to a two-entry buffer beside the port, so that
  // pix_out_ready, which arrives late in the cycle, reaches three flops and no data enables
  port_fifo #(
    .WIDTH (76)
  ) u_port_out (
    .clk       (clk_pix),
    .rst       (column_rst[3]),
    .in_valid  (merge_valid[3]),
    .in_data   ({merge_row[3], merge_column[3], merge_data[3], merge_stripe[3], merge_eof[3]}),
    .in_ready  (out_port_ready),
    .out_valid (out_port_valid),
    .out_data  ({out_port_row, out_port_column, out_port_data, out_port_stripe, out_port_eof}),
    .out_ready (pix_out_ready)
  );

  // output
  // a frame completes only with pixels that passed the port, never with one held back by the reset
  frame_order u_order (
    .clk          (clk_pix),
    .rst          (column_rst[3]),
    .pixel_valid  (pix_out_valid),
    .pixel_ready  (pix_out_ready),
    .pixel_stripe (out_port_stripe),
    .pixel_eof    (out_port_eof),
    .parity       (frame_parity),
    .done         (frame_done)
  );

  // the output valid is gated by a synchronizer of its own beside the port, since u_reset_pix sits at the
  // clock entry on the far edge of the die
  logic rst_out_sync_n;

  reset_sync u_reset_out (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_out_sync_n)
  );

  assign pix_out_valid = out_port_valid && rst_out_sync_n && !out_closed;
  assign pix_out_data  = {out_port_row, out_port_column, out_port_data};

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
