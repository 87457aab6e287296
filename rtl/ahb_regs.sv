module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [9:0]  haddr,
  // idle and busy differ from the two transfer types in bit 1 alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        irq,
  output logic        cfg_req,
  output logic [18:0] cfg_copy,
  input  logic        cfg_ack,
  input  logic        pixel_busy,
  input  logic        pixel_alive,
  output logic        frames_request,
  input  logic        frames_ack,
  input  logic        frames_toggle
);

  localparam int CTRL       = 0;
  localparam int WIDTH      = 1;
  localparam int HEIGHT     = 2;
  localparam int RINGS      = 3;
  localparam int COMMIT     = 4;
  localparam int STATUS     = 5;
  localparam int FRAMES     = 6;
  localparam int IRQ_STATUS = 7;
  localparam int IRQ_ENABLE = 8;

  logic        access;
  logic [8:0]  select;
  logic [8:0]  write_select;
  logic [8:0]  read_select;

  // address phase
  assign access = hsel && htrans[1] && hready;

  always_comb begin
    select = '0;
    if (haddr[9:4] == 6'd0 && haddr[3:0] <= 4'd8) begin
      select[haddr[3:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
      read_select  <= '0;
    end else begin
      write_select <= (access && hwrite) ? select : '0;
      read_select  <= (access && !hwrite) ? select : '0;
    end
  end

  // range limits of the staged fields
  logic [4:0] width_value;
  logic [9:0] height_value;
  logic [2:0] rings_value;

  always_comb begin
    if (hwdata[31:12] != '0 || hwdata[11:7] > 5'd30) begin
      width_value = 5'd30;
    end else if (hwdata[11:7] < 5'd2) begin
      width_value = 5'd2;
    end else begin
      width_value = hwdata[11:7];
    end
  end

  always_comb begin
    if (hwdata[31:12] != '0 || hwdata[11:2] > 10'd540) begin
      height_value = 10'd540;
    end else if (hwdata[11:2] < 10'd4) begin
      height_value = 10'd4;
    end else begin
      height_value = hwdata[11:2];
    end
  end

  always_comb begin
    if (hwdata[31:3] != '0 || hwdata[2:0] > 3'd4) begin
      rings_value = 3'd4;
    end else begin
      rings_value = hwdata[2:0];
    end
  end

  // staged fields
  logic       staged_load;
  logic       staged_clk;
  logic       enable;
  logic [4:0] width;
  logic [9:0] height;
  logic [2:0] rings;

  assign staged_load = !rst_n || write_select[CTRL] || write_select[WIDTH] || write_select[HEIGHT] || write_select[RINGS];

  clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (staged_load),
    .scan_en   (scan_en),
    .clk_gated (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      width  <= 5'd30;
      height <= 10'd540;
      rings  <= 3'd4;
    end else begin
      if (write_select[CTRL]) begin
        enable <= hwdata[0];
      end
      if (write_select[WIDTH]) begin
        width <= width_value;
      end
      if (write_select[HEIGHT]) begin
        height <= height_value;
      end
      if (write_select[RINGS]) begin
        rings <= rings_value;
      end
    end
  end

  // commit and handshake
  logic        commit;
  logic [18:0] held;
  logic        pending;
  logic        copy_valid;
  logic        ack_seen;
  logic        alive_seen;
  logic        alive_before;
  logic        resend;
  logic        launch;

  assign commit = write_select[COMMIT] && hwdata[0];
  // after a pixel reset the last copy goes again only if none is in transfer or held, since the pixel
  // side takes a request only once it shows alive, and so that request is taken after the reset
  assign resend = alive_seen && !alive_before && copy_valid && !pending && !cfg_req;
  assign launch = pending && !cfg_req && !ack_seen;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (ack_seen)
  );

  sync_2ff u_alive_sync (
    .clk (clk),
    .d   (pixel_alive),
    .q   (alive_seen)
  );

  always_ff @(posedge clk) begin
    if (commit) begin
      held <= {enable, width, height, rings};
    end
  end

  always_ff @(posedge clk) begin
    alive_before <= alive_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      copy_valid <= 1'b0;
    end else if (commit) begin
      pending    <= 1'b1;
      copy_valid <= 1'b1;
    end else if (resend) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (launch) begin
      cfg_req <= 1'b1;
    end else if (ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  // the copy has no reset, so a fabric reset cannot disturb it while the pixel side samples it
  always_ff @(posedge clk) begin
    if (launch) begin
      cfg_copy <= held;
    end
  end

  // status and frame events
  logic        busy_seen;
  logic        frames_ack_seen;
  logic        frames_seen;
  logic        frames_counting;
  logic        frames_reference;
  logic        frame_event;
  logic [31:0] frames;
  logic        irq_status;
  logic        irq_enable;

  sync_2ff u_busy_sync (
    .clk (clk),
    .d   (pixel_busy),
    .q   (busy_seen)
  );

  sync_2ff u_frames_ack_sync (
    .clk (clk),
    .d   (frames_ack),
    .q   (frames_ack_seen)
  );

  sync_2ff u_frames_sync (
    .clk (clk),
    .d   (frames_toggle),
    .q   (frames_seen)
  );

  // the request is dropped in reset and raised again once the pixel side has answered the drop, and
  // so cleared its toggle. Counting starts a cycle after the acknowledge, since the toggle, which changes
  // at the same pixel edge, may resolve a cycle later in its own synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_request  <= 1'b0;
      frames_counting <= 1'b0;
    end else begin
      if (!frames_ack_seen) begin
        frames_request <= 1'b1;
      end
      frames_counting <= frames_request && frames_ack_seen;
    end
  end

  always_ff @(posedge clk) begin
    frames_reference <= frames_counting && frames_seen;
  end

  assign frame_event = frames_counting && frames_seen != frames_reference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_event) begin
      frames <= frames + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
    end else if (frame_event) begin
      irq_status <= 1'b1;
    end else if (write_select[IRQ_STATUS] && hwdata[0]) begin
      irq_status <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (write_select[IRQ_ENABLE]) begin
      irq_enable <= hwdata[0];
    end
  end

  assign irq = irq_status && irq_enable;

  // data phase read
  assign hrdata = ({32{read_select[CTRL]}}       & {31'd0, enable})
                | ({32{read_select[WIDTH]}}      & {20'd0, width, 7'd0})
                | ({32{read_select[HEIGHT]}}     & {20'd0, height, 2'd0})
                | ({32{read_select[RINGS]}}      & {29'd0, rings})
                | ({32{read_select[COMMIT]}}     & {31'd0, pending || cfg_req})
                | ({32{read_select[STATUS]}}     & {30'd0, !alive_seen, busy_seen})
                | ({32{read_select[FRAMES]}}     & frames)
                | ({32{read_select[IRQ_STATUS]}} & {31'd0, irq_status})
                | ({32{read_select[IRQ_ENABLE]}} & {31'd0, irq_enable});

endmodule
