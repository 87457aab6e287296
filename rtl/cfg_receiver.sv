module cfg_receiver (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic [18:0] cfg_copy,
  output logic        cfg_ack,
  output logic        alive,
  input  logic        frame_start,
  input  logic        frame_parity,
  input  logic        frame_complete,
  input  logic        frames_request,
  output logic        frames_ack,
  output logic        frames_toggle,
  input  logic        at_boundary,
  input  logic        input_ready,
  output logic        waiting,
  output logic        busy,
  output logic        enable,
  output logic [4:0]  width,
  output logic [9:0]  height,
  output logic [2:0]  rings
);

  // handshake
  logic        req_seen;
  logic        req_live;
  logic        capture;
  logic [17:0] received;
  logic        received_enable;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_seen)
  );

  // a request is taken only once alive has risen, so that the fabric sees alive before any
  // acknowledgment after a pixel reset and knows that the copy arrived after it
  assign req_live = req_seen && alive;
  assign capture = req_live && !cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (capture) begin
      cfg_ack <= 1'b1;
    end else if (!req_live) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      {received_enable, received} <= cfg_copy;
    end
  end

  // alive stays low for 32 cycles after the reset, so that the fabric sees even a short reset
  logic [4:0] alive_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      alive_count <= '0;
      alive       <= 1'b0;
    end else if (!alive) begin
      alive_count <= alive_count + 5'd1;
      alive       <= alive_count == 5'd31;
    end
  end

  // frame done toggle
  // the toggle and its acknowledge have no pixel reset, so that a frame which has passed the port is
  // counted whenever the reset comes. The fabric clears the toggle by dropping its request after its
  // own reset, and counts again once the acknowledge has returned.
  logic frames_request_seen;

  sync_2ff u_frames_request_sync (
    .clk (clk),
    .d   (frames_request),
    .q   (frames_request_seen)
  );

  always_ff @(posedge clk) begin
    frames_ack <= frames_request_seen;
    if (!frames_request_seen) begin
      frames_toggle <= 1'b0;
    end else if (frame_complete) begin
      frames_toggle <= !frames_toggle;
    end
  end

  // frames in flight
  logic       parity_before;
  logic       frame_done;
  logic [1:0] frames;
  logic       idle;
  logic       apply;

  assign frame_done = frame_parity != parity_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_before <= 1'b0;
      frames        <= '0;
    end else begin
      parity_before <= frame_parity;
      frames        <= frames + {1'b0, frame_start} - {1'b0, frame_done};
    end
  end

  // the count stays below four: a frame is taken only after the one before has entered the partitions,
  // and they hold parts of two frames at most
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(frames == 2'd3 && frame_start && !frame_done));
    end
  end

  assign idle = frames == 2'd0 && at_boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= !idle;
    end
  end

  // apply between frames
  // input_ready is checked so that no pixel is taken in the cycle the configuration changes
  assign apply = waiting && idle && !input_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (capture) begin
      waiting <= 1'b1;
    end else if (apply) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (apply) begin
      enable <= received_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      {width, height, rings} <= received;
    end
  end

endmodule
