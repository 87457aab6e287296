`timescale 1ns/1ps

module dof_engine_tb;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_WIDTH      = 12'h004;
  localparam logic [11:0] REG_HEIGHT     = 12'h008;
  localparam logic [11:0] REG_RINGS      = 12'h00C;
  localparam logic [11:0] REG_COMMIT     = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_FRAMES     = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int IN_WORDS    = 131072;
  localparam int OUT_WORDS   = 16384;
  localparam int MAX_FRAMES  = 8;
  localparam int MAX_ERRORS  = 20;
  localparam int HANG_CYCLES = 60000;

  localparam logic [63:0] IN_FILL  = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [71:0] OUT_FILL = 72'hFF_FFFF_FFFF_FFFF_FFFF;

  // counters and irq are judged this long after a frame completes, which covers the crossing with margin
  localparam real CROSSING_NS = 50.0;

  // merge shares: after a long output stall every partition has a full output FIFO, and the
  // first SHARE_PIXELS outputs must then come about equally from the eight stripes. The workload
  // stalls after SHARE_ROWS rows, where every stripe is at four rings and before the rows of its figure.
  localparam int SHARE_STALL  = 1000;
  localparam int SHARE_PIXELS = 128;
  localparam int SHARE_SLACK  = 6;
  localparam int SHARE_ROWS   = 4;

  // A partition takes window row w while w <= c + 12, c being its centre row, which is never below the
  // row of its last output pixel. While every stripe allows the next input row, pix_in_ready may be
  // low only for the 8 halo cycles of a row edge and the hops back through the spine. The first pixel
  // of a frame is left out, since a copy that arrived during the frame before holds it until the drain.
  localparam int ROW_LEAD   = 12;
  localparam int HOLD_GRACE = 16;

  // Merge-entry hold, in the uneven run. Stripe 2 alone takes four rings in frame 0, from row 4 on.
  // The spine hands items over in raster order and a partition takes row w only while w <= c + 12, so
  // stripes 0 and 1 get row 11 of frame 1 (row 27 as rows count on) only once stripe 2 has taken row
  // 26 and started its centre row 14. Stripes 0 and 1 have then sent all of frame 0, and their first
  // pixel of frame 1, at two rings at most, reaches its merge entry within ENTRY_CYCLES of the input
  // pixel that ends their window row 11 (about 70 cycles are seen). Stripe 2 still has its row 15 to
  // send, 32 pixels with bank collisions at over 21 cycles each. Every cycle from then until frame 0
  // completes at the port is one in which the entry holds a pixel of frame 1, which check_output
  // fails if it leaves early.
  localparam int SLOW_STRIPE  = 2;
  localparam int HOLD_ROW     = 11;
  localparam int ENTRY_CYCLES = 200;
  localparam int HOLD_MIN     = 200;

  // the uneven run goes on with frame 0 of the sizes case, which has the configuration of its two
  // frames. in stripe 4 a tile column of three rings meets one of four where rows clamp and banks
  // collide, so the sequencer stalls on the last group of a pixel at a change of ring count.
  localparam string MORE_CASE  = "sizes";
  localparam int    MORE_FRAME = 0;

  // in test mode the reset synchronizers pass rst_pix_n straight on and every other flip-flop has a
  // synchronous reset or none, so a low pulse between two rising edges of clk_pix resets nothing.
  // the scenes run gives one while stripe 7 is in the middle of the resized frame.
  localparam int PULSE_OUTPUTS = 200;

  // copies run. A trial is a bus script by clk_fab cycle, with a read of STATUS (of COMMIT once
  // STATUS[1] has fallen) in every cycle that holds no write, so that the cycle of the fall is seen.
  // A trial ends once COMMIT has read 0 for TRIAL_SETTLE cycles.
  localparam int  TRIAL_LIMIT    = 3000;
  localparam int  TRIAL_SETTLE   = 16;
  localparam int  FABRIC_CYCLES  = 3;
  localparam real LONG_RESET_NS  = 12.0;
  localparam real SHORT_RESET_NS = 1.2;
  localparam int  SWEEP_COMMIT   = 5;
  localparam int  SWEEP_MARGIN   = 3;
  localparam int  FALL_OFFSETS   = 3;
  localparam int  COPY_FRAMES    = 64;

  logic        clk_pix;
  logic        rst_pix_n;
  logic        clk_fab;
  logic        rst_fab_n;
  logic        pix_in_valid;
  logic [63:0] pix_in_data;
  logic        pix_in_ready;
  logic        pix_out_valid;
  logic [71:0] pix_out_data;
  logic        pix_out_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  dof_engine dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_ready (pix_out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // single-slave bus
  assign ahb_hready = ahb_hreadyout;

  // run settings
  string test_name;
  string case_name;
  string case_dir;
  int    seed;
  bit    bursty_input;
  bit    output_stalls;
  real   pix_period_ns;
  real   fab_period_ns;
  bit    clocks_stopped;
  real   timeout_us;

  // case data
  logic [31:0] case_words [0:31];
  logic [63:0] in_words [0:IN_WORDS-1];
  logic [71:0] out_words [0:8*OUT_WORDS-1];
  int frame_count;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_rings [MAX_FRAMES];
  int frame_in_base [MAX_FRAMES];
  int frame_out_base [MAX_FRAMES][8];
  int in_total;
  int out_total [8];
  logic [63:0] more_in [0:IN_WORDS-1];
  logic [71:0] more_out [0:OUT_WORDS-1];

  // frames in the order they are sent, as case frame numbers
  int schedule [$];

  int  error_count;
  bit  finished;
  int  pix_cycle;
  int  last_activity;
  bit  checks_live;
  int  random_state;

  // input driver
  bit  drive_enable;
  int  drive_pos;
  int  drive_pixel;
  int  drive_hold_pos;
  int  burst_left;
  int  gap_left;
  bit  input_taken;
  int  ready_left;
  int  pixels_in;

  // output checker
  int  check_pos;
  int  stripe_count [8];
  int  frames_done;
  int  frames_since_fabric_reset;
  real last_done_ns;
  bit  out_waiting;
  logic [71:0] out_waiting_data;
  int  row8_first_cycle;
  int  stripes_past_steady;
  int  last_row_cycle;

  // input hold-back, in runs with one configuration and no reset
  bit  hold_checks;
  int  held_cycles;
  int  stripe_last_row [8];

  // merge-entry hold
  bit  hold_watch;
  int  entry_ready_cycle [8];
  int  stripe_done_cycle [8];

  // merge shares
  bit  hold_output;
  bit  share_counting;
  int  share_seen;
  int  share_count [8];

  // fabric-side shadows for the irq monitor
  bit  irq_enable_shadow;
  real irq_enable_ns;
  real irq_clear_ns;
  bit  irq_seen;

  // copies run: script, results and the copies seen at pix_in_ready
  int          script_pixel_reset;
  real         script_reset_ns;
  int          script_fabric_reset;
  int          script_cycle [$];
  logic [11:0] script_address [$];
  logic [31:0] script_value [$];
  bit          script_traffic;
  int          fall_first;
  int          fall_last;
  bit          sent_after_fabric;
  bit          copy_watch;
  int          copy_rises;
  int          copy_falls;
  bit          copy_level;
  int          restart_frame;
  bit          drained_before [int];

  function automatic int next_random(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = int'(unsigned'(random_state) % unsigned'(range));
  endfunction

  function automatic int frame_pixels(input int frame);
    frame_pixels = frame_width[frame] * frame_height[frame];
  endfunction

  function automatic int stripe_pixels(input int frame);
    stripe_pixels = frame_width[frame] / 8 * frame_height[frame];
  endfunction

  task automatic report_summary;
    $display("run %s case %s: %0d frame(s) completed, %0d input pixels, %0d error(s)",
             test_name, case_name, frames_done, pixels_in, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (error_count >= MAX_ERRORS && !finished) begin
      report_summary();
    end
  endtask

  // clocks, both held low while stopped
  initial begin
    clk_pix = 1'b0;
    clocks_stopped = 0;
    pix_period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    forever begin
      #(pix_period_ns / 2.0);
      if (clk_pix || !clocks_stopped) begin
        clk_pix = ~clk_pix;
      end
    end
  end

  // the fabric clock starts out of phase with the pixel clock
  initial begin
    clk_fab = 1'b0;
    fab_period_ns = 2.5;
    #0.37;
    forever begin
      #(fab_period_ns / 2.0);
      if (clk_fab || !clocks_stopped) begin
        clk_fab = ~clk_fab;
      end
    end
  end

  // test mode changes only with the clocks stopped
  always @(test_mode or scan_en) begin
    if (checks_live && !(clocks_stopped && !clk_pix && !clk_fab)) begin
      fail("test_mode or scan_en changed with a clock running");
    end
  end

  // case files
  task automatic load_case;
    string path;

    for (int i = 0; i < 32; i++) begin
      case_words[i] = 32'd0;
    end
    for (int i = 0; i < IN_WORDS; i++) begin
      in_words[i] = IN_FILL;
    end
    for (int i = 0; i < 8 * OUT_WORDS; i++) begin
      out_words[i] = OUT_FILL;
    end

    path = {case_dir, "/", case_name, "/case.hex"};
    $readmemh(path, case_words);
    frame_count = int'(case_words[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      fail($sformatf("%s gives %0d frames", path, frame_count));
      report_summary();
    end

    in_total = 0;
    for (int s = 0; s < 8; s++) begin
      out_total[s] = 0;
    end
    for (int f = 0; f < frame_count; f++) begin
      frame_width[f] = int'(case_words[1 + 3 * f]);
      frame_height[f] = int'(case_words[2 + 3 * f]);
      frame_rings[f] = int'(case_words[3 + 3 * f]);
      frame_in_base[f] = in_total;
      in_total += frame_pixels(f);
      for (int s = 0; s < 8; s++) begin
        frame_out_base[f][s] = out_total[s];
        out_total[s] += stripe_pixels(f);
      end
    end
    if (in_total > IN_WORDS || out_total[0] > OUT_WORDS) begin
      fail($sformatf("case %s is larger than the bench's memories", case_name));
      report_summary();
    end

    path = {case_dir, "/", case_name, "/engine_in.hex"};
    $readmemh(path, in_words);
    if (in_words[in_total - 1] === IN_FILL || in_words[in_total] !== IN_FILL) begin
      fail($sformatf("%s does not hold %0d pixels", path, in_total));
    end
    for (int s = 0; s < 8; s++) begin
      path = $sformatf("%s/%s/engine_out_s%0d.hex", case_dir, case_name, s);
      $readmemh(path, out_words, s * OUT_WORDS);
      if (out_words[s * OUT_WORDS + out_total[s] - 1] === OUT_FILL || out_words[s * OUT_WORDS + out_total[s]] !== OUT_FILL) begin
        fail($sformatf("%s does not hold %0d pixels", path, out_total[s]));
      end
    end
  endtask

  // one frame of another case, appended to the frames of the case
  task automatic append_frame(input string name, input int source);
    string path;
    logic [31:0] words [0:31];
    int count;
    int f;
    int in_base;
    int out_base;

    for (int i = 0; i < 32; i++) begin
      words[i] = 32'd0;
    end
    path = {case_dir, "/", name, "/case.hex"};
    $readmemh(path, words);
    count = int'(words[0]);
    f = frame_count;
    if (source >= count || f >= MAX_FRAMES) begin
      fail($sformatf("%s has no frame %0d, or the bench has no room for it", path, source));
      report_summary();
    end
    frame_width[f] = int'(words[1 + 3 * source]);
    frame_height[f] = int'(words[2 + 3 * source]);
    frame_rings[f] = int'(words[3 + 3 * source]);
    in_base = 0;
    out_base = 0;
    for (int g = 0; g < source; g++) begin
      in_base += int'(words[1 + 3 * g]) * int'(words[2 + 3 * g]);
      out_base += int'(words[1 + 3 * g]) / 8 * int'(words[2 + 3 * g]);
    end
    if (in_total + frame_pixels(f) > IN_WORDS || out_total[0] + stripe_pixels(f) > OUT_WORDS) begin
      fail($sformatf("frame %0d of case %s does not fit the bench's memories", source, name));
      report_summary();
    end

    for (int i = 0; i < IN_WORDS; i++) begin
      more_in[i] = IN_FILL;
    end
    path = {case_dir, "/", name, "/engine_in.hex"};
    $readmemh(path, more_in);
    if (more_in[in_base + frame_pixels(f) - 1] === IN_FILL) begin
      fail($sformatf("%s does not hold frame %0d", path, source));
    end
    frame_in_base[f] = in_total;
    for (int i = 0; i < frame_pixels(f); i++) begin
      in_words[in_total + i] = more_in[in_base + i];
    end
    in_total += frame_pixels(f);

    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < OUT_WORDS; i++) begin
        more_out[i] = OUT_FILL;
      end
      path = $sformatf("%s/%s/engine_out_s%0d.hex", case_dir, name, s);
      $readmemh(path, more_out);
      if (more_out[out_base + stripe_pixels(f) - 1] === OUT_FILL) begin
        fail($sformatf("%s does not hold frame %0d", path, source));
      end
      frame_out_base[f][s] = out_total[s];
      for (int i = 0; i < stripe_pixels(f); i++) begin
        out_words[s * OUT_WORDS + out_total[s] + i] = more_out[out_base + i];
      end
      out_total[s] += stripe_pixels(f);
    end
    frame_count++;
  endtask

  // pixel side: sampling at the rising edge
  always @(posedge clk_pix) begin
    pix_cycle++;

    // nothing passes either port in reset
    if (!rst_pix_n && checks_live) begin
      if (pix_in_ready !== 1'b0) begin
        fail("pix_in_ready is not 0 while rst_pix_n is low");
      end
      if (pix_out_valid !== 1'b0) begin
        fail("pix_out_valid is not 0 while rst_pix_n is low");
      end
    end

    if (checks_live) begin
      if ($isunknown(pix_in_ready) || $isunknown(pix_out_valid)) begin
        fail("pix_in_ready or pix_out_valid is unknown");
      end else if (pix_out_valid && $isunknown(pix_out_data)) begin
        fail("pix_out_data is unknown while pix_out_valid is 1");
      end
    end

    // a valid output must stay with its data until taken
    if (out_waiting && rst_pix_n) begin
      if (pix_out_valid !== 1'b1 || pix_out_data !== out_waiting_data) begin
        fail($sformatf("pix_out_valid fell or pix_out_data changed before the transfer (held %h, now valid %b data %h)",
                       out_waiting_data, pix_out_valid, pix_out_data));
      end
    end
    out_waiting = rst_pix_n && pix_out_valid === 1'b1 && pix_out_ready === 1'b0;
    out_waiting_data = pix_out_data;

    if (hold_checks && drive_pixel > 0 && pix_in_valid && pix_in_ready === 1'b0 && row_buffers_open()) begin
      held_cycles++;
      if (held_cycles == HOLD_GRACE + 1) begin
        fail($sformatf("pix_in_ready held low for %0d cycles at input frame %0d pixel %0d, with every stripe's row buffer open",
                       held_cycles, drive_pos, drive_pixel));
      end
    end else begin
      held_cycles = 0;
    end

    if (pix_in_valid && pix_in_ready === 1'b1) begin
      accept_input();
    end
    if (checks_live && pix_out_valid === 1'b1 && pix_out_ready) begin
      check_output(pix_out_data);
    end

    if (checks_live && pix_cycle - last_activity > HANG_CYCLES) begin
      fail($sformatf("no pixel moved for %0d cycles (input frame %0d pixel %0d, output frame %0d)",
                     HANG_CYCLES, drive_pos, drive_pixel, check_pos));
      report_summary();
    end
  end

  // with nothing offered, every applied copy with the enable set raises pix_in_ready, after a short
  // fall if the engine was enabled already
  always @(posedge clk_pix) begin
    if (copy_watch) begin
      if (pix_in_ready === 1'b1 && !copy_level) begin
        copy_rises++;
      end
      if (pix_in_ready !== 1'b1 && copy_level) begin
        copy_falls++;
      end
      copy_level = pix_in_ready === 1'b1;
    end
  end

  task automatic accept_input;
    input_taken = 1;
    last_activity = pix_cycle;
    pixels_in++;
    if (drive_pos >= schedule.size()) begin
      fail("pixel taken that the bench did not offer");
      return;
    end
    if (hold_watch && drive_pos == 1) begin
      watch_hold_input();
    end
    if (drive_pixel == 0 && drive_pos > 0) begin
      drained_before[drive_pos] = outputs_left(drive_pos - 1) == 0;
    end
    drive_pixel++;
    if (drive_pixel == frame_pixels(schedule[drive_pos])) begin
      drive_pixel = 0;
      drive_pos++;
    end
  endtask

  task automatic check_output(input logic [71:0] data);
    int frame;
    int column;
    int row;
    int stripe;
    int index;
    bit complete;
    logic [71:0] expected;

    last_activity = pix_cycle;
    column = int'(data[59:48]);
    row = int'(data[71:60]);
    if (check_pos >= schedule.size()) begin
      fail($sformatf("output pixel after the last frame: column %0d row %0d", column, row));
      return;
    end
    frame = schedule[check_pos];
    if (column >= frame_width[frame]) begin
      fail($sformatf("output column %0d outside frame %0d of width %0d", column, check_pos, frame_width[frame]));
      return;
    end
    stripe = column / (frame_width[frame] / 8);
    index = stripe_count[stripe];
    if (index >= stripe_pixels(frame)) begin
      fail($sformatf("stripe %0d sent column %0d row %0d before frame %0d left every stripe", stripe, column, row, check_pos));
      return;
    end

    expected = out_words[stripe * OUT_WORDS + frame_out_base[frame][stripe] + index];
    if (data !== expected) begin
      fail($sformatf("frame %0d stripe %0d pixel %0d: got column %0d row %0d rgb %h, expected column %0d row %0d rgb %h",
                     check_pos, stripe, index, column, row, data[47:0],
                     int'(expected[59:48]), int'(expected[71:60]), expected[47:0]));
    end
    stripe_count[stripe] = index + 1;
    if (check_pos == 0 && stripe_count[stripe] == stripe_pixels(frame)) begin
      stripe_done_cycle[stripe] = pix_cycle;
    end
    stripe_last_row[stripe] = running_row(check_pos, row);
    if (share_counting && share_seen < SHARE_PIXELS) begin
      share_count[stripe]++;
      share_seen++;
    end

    if (row == 8 && row8_first_cycle < 0) begin
      row8_first_cycle = pix_cycle;
    end
    if (row == frame_height[frame] - 9) begin
      last_row_cycle = pix_cycle;
    end
    if (index == frame_width[frame] / 8 * (frame_height[frame] - 8)) begin
      stripes_past_steady++;
    end

    complete = 1;
    for (int s = 0; s < 8; s++) begin
      if (stripe_count[s] != stripe_pixels(frame)) begin
        complete = 0;
      end
    end
    if (complete) begin
      if (hold_watch && check_pos == 0) begin
        judge_hold();
      end
      for (int s = 0; s < 8; s++) begin
        stripe_count[s] = 0;
      end
      check_pos++;
      frames_done++;
      frames_since_fabric_reset++;
      last_done_ns = $realtime;
      $display("frame %0d (%0dx%0d, ring limit %0d) left the engine at %0.1f ns",
               check_pos - 1, frame_width[frame], frame_height[frame], frame_rings[frame], $realtime);
    end
  endtask

  // the last window column of each stripe in row HOLD_ROW of frame 1
  task automatic watch_hold_input;
    int width;
    int column;
    int last;
    width = frame_width[schedule[1]];
    column = drive_pixel % width;
    if (drive_pixel / width == HOLD_ROW) begin
      for (int s = 0; s < 8; s++) begin
        last = (s + 1) * (width / 8) + 7;
        if (column == (last < width ? last : width - 1)) begin
          entry_ready_cycle[s] = pix_cycle + ENTRY_CYCLES;
        end
      end
    end
  endtask

  task automatic judge_hold;
    int held [8];
    for (int s = 0; s < 8; s++) begin
      held[s] = 0;
      if (s != SLOW_STRIPE && entry_ready_cycle[s] >= 0) begin
        held[s] = pix_cycle - (entry_ready_cycle[s] > stripe_done_cycle[s] ? entry_ready_cycle[s] : stripe_done_cycle[s]);
        held[s] = held[s] > 0 ? held[s] : 0;
      end
    end
    $display("cycles that the merge entries held frame 1 before frame 0 completed, stripes 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
             held[0], held[1], held[2], held[3], held[4], held[5], held[6], held[7]);
    if (held[0] < HOLD_MIN || held[1] < HOLD_MIN) begin
      fail($sformatf("frame 1 of stripes 0 and 1 waited fewer than %0d cycles at the merge entries, so the run did not reach the hold",
                     HOLD_MIN));
    end
  endtask

  // rows count on across frames, as in the partitions
  function automatic int running_row(input int pos, input int row);
    running_row = row;
    for (int p = 0; p < pos && p < schedule.size(); p++) begin
      running_row += frame_height[schedule[p]];
    end
  endfunction

  function automatic bit row_buffers_open;
    int next_row;
    row_buffers_open = 0;
    if (drive_pos < schedule.size()) begin
      next_row = running_row(drive_pos, drive_pixel / frame_width[schedule[drive_pos]]);
      row_buffers_open = 1;
      for (int s = 0; s < 8; s++) begin
        if (next_row > stripe_last_row[s] + ROW_LEAD) begin
          row_buffers_open = 0;
        end
      end
    end
  endfunction

  function automatic int outputs_left(input int pos);
    outputs_left = 0;
    if (pos >= check_pos && pos < schedule.size()) begin
      outputs_left = 8 * stripe_pixels(schedule[pos]);
      if (pos == check_pos) begin
        for (int s = 0; s < 8; s++) begin
          outputs_left -= stripe_count[s];
        end
      end
    end
  endfunction

  // pixel side: driving at the falling edge
  always @(negedge clk_pix) begin
    drive_input();
    drive_output_ready();
  end

  // ready windows of 1 to 80 cycles between stalls of 1 to 30
  task automatic drive_output_ready;
    if (hold_output) begin
      pix_out_ready = 1'b0;
    end else if (!output_stalls) begin
      pix_out_ready = 1'b1;
    end else if (ready_left > 0) begin
      ready_left--;
    end else begin
      pix_out_ready = !pix_out_ready;
      ready_left = pix_out_ready ? next_random(80) : next_random(30);
    end
  endtask

  // bursts of 1 to 64 new pixels with gaps of up to 12 cycles between them
  task automatic drive_input;
    bit held;
    bit offer;

    held = pix_in_valid && !input_taken;
    input_taken = 0;
    if (!drive_enable || drive_pos >= schedule.size() || drive_pos == drive_hold_pos) begin
      pix_in_valid = 1'b0;
      return;
    end

    offer = 1;
    if (bursty_input && !held) begin
      if (gap_left > 0) begin
        gap_left--;
        offer = 0;
      end else begin
        if (burst_left == 0) begin
          burst_left = 1 + next_random(64);
        end
        burst_left--;
        if (burst_left == 0) begin
          gap_left = next_random(13);
        end
      end
    end

    pix_in_valid = offer;
    pix_in_data = in_words[frame_in_base[schedule[drive_pos]] + drive_pixel];
  endtask

  task automatic offer_now;
    pix_in_valid = drive_enable && drive_pos < schedule.size() && drive_pos != drive_hold_pos;
    pix_in_data = in_words[frame_in_base[schedule[drive_pos < schedule.size() ? drive_pos : 0]] + drive_pixel];
  endtask

  // fabric side: bus checks and the irq monitor
  always @(posedge clk_fab) begin
    if (rst_fab_n && checks_live) begin
      if (ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout is not 1");
      end
      if (ahb_hresp !== 1'b0) begin
        fail("ahb_hresp is not OKAY");
      end
      if ($isunknown(irq)) begin
        fail("irq is unknown");
      end else if (irq) begin
        irq_seen = 1;
        if (!irq_enable_shadow && $realtime - irq_enable_ns > 4.0 * fab_period_ns) begin
          fail("irq is 1 while IRQ_ENABLE is 0");
        end
        if (last_done_ns < irq_clear_ns - CROSSING_NS && $realtime - irq_clear_ns > 4.0 * fab_period_ns) begin
          fail("irq is 1 with no frame completed since IRQ_STATUS was cleared");
        end
      end
    end
  end

  // timing tasks: the bench drives between edges
  task automatic pix_step(input int cycles);
    repeat (cycles) @(posedge clk_pix);
    #(pix_period_ns * 0.2);
  endtask

  task automatic fab_wait(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  // bus master
  task automatic ahb_address(input logic [11:0] address, input bit write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    if (address[11:2] == REG_IRQ_STATUS[11:2] && data[0]) begin
      irq_clear_ns = $realtime;
    end
    if (address[11:2] == REG_IRQ_ENABLE[11:2]) begin
      irq_enable_shadow = data[0];
      irq_enable_ns = $realtime;
    end
  endtask

  task automatic ahb_write_sized(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    @(negedge clk_fab);
    ahb_address(address, 1'b1, size);
    @(negedge clk_fab);
    ahb_idle();
    ahb_hwdata = data;
    @(posedge clk_fab);
    note_write(address, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_write_sized(address, data, 3'd2);
  endtask

  task automatic ahb_read_sized(input logic [11:0] address, input logic [2:0] size, output logic [31:0] data);
    @(negedge clk_fab);
    ahb_address(address, 1'b0, size);
    @(negedge clk_fab);
    ahb_idle();
    @(posedge clk_fab);
    data = ahb_hrdata;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_read_sized(address, 3'd2, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // consecutive writes, each address phase beside the previous data phase
  task automatic ahb_write_sequence(input logic [11:0] addresses [$], input logic [31:0] values [$]);
    @(negedge clk_fab);
    ahb_address(addresses[0], 1'b1, 3'd2);
    for (int i = 0; i < addresses.size(); i++) begin
      @(negedge clk_fab);
      if (i + 1 < addresses.size()) begin
        ahb_address(addresses[i + 1], 1'b1, 3'd2);
      end else begin
        ahb_idle();
      end
      ahb_hwdata = values[i];
      @(posedge clk_fab);
      note_write(addresses[i], values[i]);
    end
  endtask

  task automatic configure(input int frame, input bit enable);
    ahb_write_sequence('{REG_WIDTH, REG_HEIGHT, REG_RINGS, REG_CTRL},
                       '{32'(frame_width[frame]), 32'(frame_height[frame]), 32'(frame_rings[frame]), 32'(enable)});
  endtask

  task automatic commit;
    ahb_write(REG_COMMIT, 32'd1);
  endtask

  task automatic configure_and_commit(input int frame);
    ahb_write_sequence('{REG_WIDTH, REG_HEIGHT, REG_RINGS, REG_CTRL, REG_COMMIT},
                       '{32'(frame_width[frame]), 32'(frame_height[frame]), 32'(frame_rings[frame]), 32'd1, 32'd1});
  endtask

  // counters after the crossings have settled
  task automatic expect_frames(input int frames, input string what);
    logic [31:0] data;
    fab_wait(int'(CROSSING_NS / fab_period_ns));
    ahb_read(REG_FRAMES, data);
    if (data !== 32'(frames)) begin
      fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, data, frames));
    end
  endtask

  task automatic expect_irq(input bit status, input string what);
    logic [31:0] data;
    fab_wait(int'(CROSSING_NS / fab_period_ns));
    ahb_read(REG_IRQ_STATUS, data);
    if (data !== {31'd0, status}) begin
      fail($sformatf("%s: IRQ_STATUS reads %h, expected %0d", what, data, status));
    end
    fab_wait(2);
    if (irq !== (status & irq_enable_shadow)) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, status & irq_enable_shadow));
    end
  endtask

  task automatic clear_irq;
    ahb_write(REG_IRQ_STATUS, 32'd1);
  endtask

  // waits
  task automatic wait_input(input int pos, input int pixels);
    while (drive_pos < pos || (drive_pos == pos && drive_pixel < pixels)) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic wait_frames(input int pos);
    while (check_pos < pos) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic wait_outputs_left(input int pos, input int pixels);
    while (check_pos <= pos && outputs_left(pos) > pixels) begin
      @(posedge clk_fab);
    end
  endtask

  // resets
  task automatic pixel_reset_assert;
    @(posedge clk_pix);
    #(pix_period_ns * 0.3);
    rst_pix_n = 1'b0;
    drive_enable = 0;
    pix_in_valid = 1'b0;
    out_waiting = 0;
  endtask

  // rst_pix_n rises between edges, with a pixel offered from that moment
  task automatic pixel_reset_release(input int restart_pos);
    @(posedge clk_pix);
    #(pix_period_ns * 0.2);
    for (int s = 0; s < 8; s++) begin
      stripe_count[s] = 0;
    end
    check_pos = restart_pos;
    drive_pos = restart_pos;
    drive_pixel = 0;
    drive_enable = 1;
    rst_pix_n = 1'b1;
    offer_now();
  endtask

  task automatic note_fabric_reset;
    frames_since_fabric_reset = 0;
    irq_enable_shadow = 0;
    irq_enable_ns = $realtime;
    irq_clear_ns = $realtime;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    ahb_idle();
    note_fabric_reset();
    repeat (cycles) @(negedge clk_fab);
  endtask

  // copy trials
  task automatic script_clear;
    script_pixel_reset = -1;
    script_reset_ns = LONG_RESET_NS;
    script_fabric_reset = -1;
    script_cycle.delete();
    script_address.delete();
    script_value.delete();
  endtask

  // writes are added in the order of their cycles
  task automatic script_write(input int cycle, input logic [11:0] address, input logic [31:0] value);
    script_cycle.push_back(cycle);
    script_address.push_back(address);
    script_value.push_back(value);
  endtask

  // rst_pix_n low for the given time; in traffic the input restarts with a new frame at the release
  task automatic pixel_pulse(input real length_ns);
    rst_pix_n = 1'b0;
    drive_enable = 0;
    pix_in_valid = 1'b0;
    out_waiting = 0;
    copy_watch = 0;
    #(length_ns);
    if (script_traffic) begin
      restart_frame = drive_pos + 1;
      for (int s = 0; s < 8; s++) begin
        stripe_count[s] = 0;
      end
      check_pos = restart_frame;
      drive_pos = restart_frame;
      drive_pixel = 0;
      drive_enable = 1;
    end
    copy_rises = 0;
    copy_falls = 0;
    copy_level = 0;
    copy_watch = !script_traffic;
    rst_pix_n = 1'b1;
    if (script_traffic) begin
      offer_now();
    end
  endtask

  // The transfer of script cycle i has its data phase in cycle i. A reset placed in cycle i is
  // asserted in the middle of that cycle, and a write in cycle i takes effect at its end.
  task automatic run_script(input string what);
    int          next_write;
    int          kind;
    int          next_kind;
    logic [11:0] write_address;
    logic [31:0] write_data;
    int          last_high;
    bit          high_seen;
    bit          fabric_clear;
    int          last_write;
    int          quiet;
    bit          done;

    fall_first = -1;
    fall_last = -1;
    sent_after_fabric = 0;
    next_write = 0;
    kind = 0;
    last_high = -1;
    high_seen = 0;
    fabric_clear = 0;
    quiet = 0;
    done = 0;
    write_address = '0;
    write_data = '0;
    last_write = script_cycle.size() > 0 ? script_cycle[script_cycle.size() - 1] : -1;
    last_activity = pix_cycle;

    for (int i = 0; i <= TRIAL_LIMIT && !done; i++) begin
      @(negedge clk_fab);
      if (kind == 3) begin
        ahb_hwdata = write_data;
      end
      if (i == script_pixel_reset + 1) begin
        fork
          pixel_pulse(script_reset_ns);
        join_none
      end
      if (script_fabric_reset >= 0 && i == script_fabric_reset + 1) begin
        rst_fab_n = 1'b0;
        note_fabric_reset();
        fabric_clear = 1;
      end else if (script_fabric_reset >= 0 && i == script_fabric_reset + 1 + FABRIC_CYCLES) begin
        rst_fab_n = 1'b1;
      end

      next_kind = 0;
      if (!rst_fab_n) begin
        ahb_idle();
      end else if (next_write < script_cycle.size() && script_cycle[next_write] == i) begin
        ahb_address(script_address[next_write], 1'b1, 3'd2);
        next_kind = 3;
      end else if (fall_last < 0) begin
        ahb_address(REG_STATUS, 1'b0, 3'd2);
        next_kind = 1;
      end else begin
        ahb_address(REG_COMMIT, 1'b0, 3'd2);
        next_kind = 2;
      end

      // end of the data phase of cycle i - 1
      @(posedge clk_fab);
      if (kind == 3) begin
        note_write(write_address, write_data);
        if (write_address == REG_COMMIT) begin
          fabric_clear = 0;
        end
      end else if (kind == 1) begin
        if (ahb_hrdata[1]) begin
          high_seen = 1;
          last_high = i - 1;
        end else if (high_seen && fall_last < 0) begin
          fall_first = last_high + 1;
          fall_last = i - 1;
        end
      end else if (kind == 2) begin
        if (ahb_hrdata[0] !== 1'b0) begin
          quiet = 0;
          sent_after_fabric |= fabric_clear;
        end else if (i - 1 > last_write) begin
          quiet++;
        end
        done = quiet >= TRIAL_SETTLE;
      end

      kind = next_kind;
      if (next_kind == 3) begin
        write_address = script_address[next_write];
        write_data = script_value[next_write];
        next_write++;
      end
    end

    @(negedge clk_fab);
    if (kind == 3) begin
      ahb_hwdata = write_data;
    end
    ahb_idle();
    @(posedge clk_fab);
    if (!done) begin
      fail($sformatf("%s: no end within %0d clk_fab cycles (STATUS[1] fell in cycle %0d)", what, TRIAL_LIMIT, fall_last));
    end
  endtask

  // the copies applied since the last pixel reset, as rises and falls of pix_in_ready
  function automatic bit copies_seen(input bit enables [$]);
    int rises;
    int falls;
    bit level;
    rises = 0;
    falls = 0;
    level = 0;
    foreach (enables[n]) begin
      falls += level;
      rises += enables[n];
      level = enables[n];
    end
    copies_seen = copy_rises == rises && copy_falls == falls;
  endfunction

  task automatic expect_copies(input string what, input bit enables [$], input string single);
    string list;
    string extra;
    list = "";
    foreach (enables[n]) begin
      list = {list, n > 0 ? ", " : "", $sformatf("%0d", enables[n])};
    end
    extra = "";
    if (single != "") begin
      extra = $sformatf(", so %s was applied %0d times", single, copy_rises);
    end
    if (!copies_seen(enables)) begin
      fail($sformatf("%s: pix_in_ready rose %0d and fell %0d times after the pixel reset, expected the copies with the enables {%s}%s",
                     what, copy_rises, copy_falls, list, extra));
    end
  endtask

  // a copy with the given enable, sent and applied
  task automatic settle_commit(input bit enable);
    logic [31:0] data;
    int polls;
    ahb_write_sequence('{REG_CTRL, REG_COMMIT}, '{32'(enable), 32'd1});
    polls = 0;
    do begin
      ahb_read(REG_COMMIT, data);
      polls++;
    end while (data !== 32'd0 && polls < TRIAL_LIMIT);
    if (data !== 32'd0) begin
      fail("COMMIT never read 0 after a commit");
    end
    fab_wait(TRIAL_SETTLE);
    last_activity = pix_cycle;
  endtask

  // clk_fab cycles from the data phase of a commit until the first read of COMMIT at 0
  task automatic measure_transfer(output int cycles);
    cycles = 0;
    @(negedge clk_fab);
    ahb_address(REG_COMMIT, 1'b1, 3'd2);
    @(negedge clk_fab);
    ahb_hwdata = 32'd1;
    ahb_address(REG_COMMIT, 1'b0, 3'd2);
    @(posedge clk_fab);
    for (int j = 1; j < TRIAL_LIMIT && cycles == 0; j++) begin
      @(posedge clk_fab);
      if (ahb_hrdata === 32'd0) begin
        cycles = j;
      end
    end
    @(negedge clk_fab);
    ahb_idle();
    @(posedge clk_fab);
    if (cycles == 0) begin
      fail("COMMIT never read 0 after a commit");
    end
    fab_wait(TRIAL_SETTLE);
  endtask

  // in traffic: a second copy during the first frame after the reset drains the engine after that frame
  task automatic expect_drains(input string what, input int copies);
    int first;
    first = restart_frame;
    wait_input(first + 1, 1);
    if (drained_before[first + 1] && copies == 1) begin
      fail($sformatf("%s: the first frame after the pixel reset was followed by a drain, so a second copy arrived during it", what));
    end
    if (!drained_before[first + 1] && copies > 1) begin
      fail($sformatf("%s: the first frame after the pixel reset was not followed by a drain, so the second copy was missing", what));
    end
    if (copies > 1) begin
      wait_input(first + 2, 1);
      if (drained_before[first + 2]) begin
        fail($sformatf("%s: the second frame after the pixel reset was followed by a drain, so a third copy arrived", what));
      end
    end
  endtask

  // bring-up: both resets from time zero, fabric released first
  task automatic bring_up(input bit check_registers, input bit hold_input = 0);
    logic [31:0] data;

    // the design's assertions wait until the resets have reached every register, since the
    // registers start at random in the gate-level runs
    $assertoff;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    ahb_idle();
    ahb_haddr = 12'd0;
    ahb_hwdata = 32'd0;
    pix_in_valid = 1'b0;
    pix_in_data = 64'd0;
    pix_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 12'd0;

    repeat (6) @(negedge clk_fab);
    $asserton;
    rst_fab_n = 1'b1;
    checks_live = 1;
    last_activity = pix_cycle;

    if (check_registers) begin
      register_checks();
    end

    ahb_write(REG_IRQ_ENABLE, 32'd1);
    configure_and_commit(schedule[0]);

    // a commit made while the pixel side is in reset waits for it
    fab_wait(10);
    expect_register(REG_COMMIT, 32'd1, "commit while the pixel side is in reset");
    expect_register(REG_STATUS, 32'd2, "pixel side in reset");

    drive_hold_pos = hold_input ? 0 : -1;
    pixel_reset_release(0);
    last_activity = pix_cycle;

    fab_wait(int'(CROSSING_NS / fab_period_ns));
    ahb_read(REG_STATUS, data);
    if (data[1] !== 1'b0) begin
      fail($sformatf("STATUS reads %h after the pixel reset ended", data));
    end
    expect_register(REG_COMMIT, 32'd0, "commit acknowledged after the pixel reset");
  endtask

  // reset values, ranges and access sizes
  task automatic register_checks;
    logic [31:0] data;

    expect_register(REG_CTRL, 32'd0, "reset value");
    expect_register(REG_WIDTH, 32'd3840, "reset value");
    expect_register(REG_HEIGHT, 32'd2160, "reset value");
    expect_register(REG_RINGS, 32'd4, "reset value");
    expect_register(REG_COMMIT, 32'd0, "reset value");
    expect_register(REG_STATUS, 32'd2, "reset value");
    expect_register(REG_FRAMES, 32'd0, "reset value");
    expect_register(REG_IRQ_STATUS, 32'd0, "reset value");
    expect_register(REG_IRQ_ENABLE, 32'd0, "reset value");
    expect_register(12'h024, 32'd0, "unlisted address");
    expect_register(12'hFFC, 32'd0, "unlisted address");

    ahb_write(REG_WIDTH, 32'd1000);
    expect_register(REG_WIDTH, 32'd896, "WIDTH rounded down to a multiple of 128");
    ahb_write(REG_WIDTH, 32'd100);
    expect_register(REG_WIDTH, 32'd256, "WIDTH limited to 256");
    ahb_write(REG_WIDTH, 32'd4095);
    expect_register(REG_WIDTH, 32'd3840, "WIDTH limited to 3840");
    ahb_write(REG_HEIGHT, 32'd1083);
    expect_register(REG_HEIGHT, 32'd1080, "HEIGHT rounded down to a multiple of 4");
    ahb_write(REG_HEIGHT, 32'd3);
    expect_register(REG_HEIGHT, 32'd16, "HEIGHT limited to 16");
    ahb_write(REG_HEIGHT, 32'd4095);
    expect_register(REG_HEIGHT, 32'd2160, "HEIGHT limited to 2160");
    ahb_write(REG_WIDTH, 32'h0000_1000);
    expect_register(REG_WIDTH, 32'd3840, "WIDTH of 0x1000");
    ahb_write(REG_HEIGHT, 32'h8000_0010);
    expect_register(REG_HEIGHT, 32'd2160, "HEIGHT with bit 31 set");
    ahb_write(REG_RINGS, 32'd7);
    expect_register(REG_RINGS, 32'd4, "RINGS above 4");
    ahb_write(REG_RINGS, 32'h0000_0008);
    expect_register(REG_RINGS, 32'd4, "RINGS of 8");
    ahb_write(REG_RINGS, 32'd2);
    expect_register(REG_RINGS, 32'd2, "RINGS");

    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'd0, "CTRL unused bits");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'd1, "IRQ_ENABLE unused bits");
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    expect_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE cleared");
    ahb_write(REG_FRAMES, 32'h1234_5678);
    expect_register(REG_FRAMES, 32'd0, "FRAMES is read-only");
    ahb_write(12'h024, 32'hFFFF_FFFF);
    expect_register(12'h024, 32'd0, "write to an unlisted address");
    expect_register(REG_CTRL, 32'd0, "CTRL after a write to an unlisted address");

    // byte and halfword accesses act on the whole addressed word
    ahb_write_sized(12'h006, 32'd640, 3'd0);
    expect_register(REG_WIDTH, 32'd640, "byte write to WIDTH");
    ahb_read_sized(12'h007, 3'd0, data);
    if (data !== 32'd640) begin
      fail($sformatf("byte read of WIDTH gives %h", data));
    end
    ahb_write_sized(12'h00A, 32'd32, 3'd1);
    ahb_read_sized(12'h008, 3'd1, data);
    if (data !== 32'd32) begin
      fail($sformatf("halfword access to HEIGHT gives %h", data));
    end

    // back-to-back writes, then a read in the next address phase
    ahb_write_sequence('{REG_WIDTH, REG_HEIGHT, REG_RINGS}, '{32'd512, 32'd64, 32'd1});
    expect_register(REG_RINGS, 32'd1, "read after back-to-back writes");
    expect_register(REG_WIDTH, 32'd512, "read after back-to-back writes");
    expect_register(REG_HEIGHT, 32'd64, "read after back-to-back writes");

    // staged fields alone send nothing
    expect_register(REG_COMMIT, 32'd0, "staged writes without a commit");
  endtask

  // frames in schedule order, each new configuration committed a quarter into the frame before
  task automatic run_schedule;
    for (int pos = 1; pos < schedule.size(); pos++) begin
      int frame;
      int previous;
      frame = schedule[pos];
      previous = schedule[pos - 1];
      if (frame_width[frame] != frame_width[previous] || frame_height[frame] != frame_height[previous] ||
          frame_rings[frame] != frame_rings[previous]) begin
        wait_input(pos - 1, frame_pixels(previous) / 4);
        configure_and_commit(frame);
      end
    end
    wait_frames(schedule.size());
  endtask

  task automatic final_checks;
    logic [31:0] data;
    expect_frames(frames_since_fabric_reset, "after the last frame");
    fab_wait(int'(CROSSING_NS / fab_period_ns));
    ahb_read(REG_STATUS, data);
    if (data !== 32'd0) begin
      fail($sformatf("STATUS reads %h with every frame out", data));
    end
  endtask

  // output stall once frame pos has sent the given number of pixels, then the stripes of the next outputs
  task automatic check_merge_shares(input int pos, input int pixels);
    wait_outputs_left(pos, 8 * stripe_pixels(schedule[pos]) - pixels);
    @(negedge clk_pix);
    hold_output = 1;
    pix_step(SHARE_STALL);
    for (int s = 0; s < 8; s++) begin
      share_count[s] = 0;
    end
    share_seen = 0;
    share_counting = 1;
    @(negedge clk_pix);
    hold_output = 0;
    while (share_seen < SHARE_PIXELS) begin
      @(posedge clk_pix);
    end
    share_counting = 0;
    $display("outputs after a stall of %0d cycles, by stripe 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", SHARE_STALL,
             share_count[0], share_count[1], share_count[2], share_count[3],
             share_count[4], share_count[5], share_count[6], share_count[7]);
    for (int s = 0; s < 8; s++) begin
      if (share_count[s] < SHARE_PIXELS / 8 - SHARE_SLACK || share_count[s] > SHARE_PIXELS / 8 + SHARE_SLACK) begin
        fail($sformatf("stripe %0d sent %0d of the first %0d outputs after a stall, expected %0d to %0d",
                       s, share_count[s], SHARE_PIXELS, SHARE_PIXELS / 8 - SHARE_SLACK, SHARE_PIXELS / 8 + SHARE_SLACK));
      end
    end
  endtask

  // both clocks stop low, test_mode changes, and they start again
  task automatic set_test_mode(input logic value);
    clocks_stopped = 1;
    #(2.0 * fab_period_ns);
    test_mode = value;
    #(2.0 * fab_period_ns);
    clocks_stopped = 0;
  endtask

  // a low pulse on rst_pix_n in test mode that spans no rising edge of clk_pix, in frame 1
  task automatic test_mode_pulse;
    while (check_pos == 1 && stripe_count[7] < PULSE_OUTPUTS) begin
      @(posedge clk_pix);
    end
    if (check_pos != 1) begin
      fail("frame 1 was out before the reset pulse in test mode");
    end
    @(posedge clk_pix);
    #(pix_period_ns * 0.3);
    rst_pix_n = 1'b0;
    #(pix_period_ns * 0.15);
    rst_pix_n = 1'b1;
  endtask

  // scenarios

  task automatic scenario_plain;
    bring_up(test_name == "small");
    fab_wait(200);
    expect_register(REG_STATUS, 32'd1, "engine busy within a frame");
    run_schedule();
    final_checks();
    expect_irq(1, "after the last frame");
    clear_irq();
    expect_irq(0, "after IRQ_STATUS was cleared");
  endtask

  // register checks, then commits during the first frame: the newest commit wins, and staged writes
  // after it stay staged
  task automatic scenario_scenes;
    logic [31:0] data;
    bring_up(1);

    wait_input(0, frame_pixels(schedule[0]) / 8);
    expect_register(REG_STATUS, 32'd1, "engine busy within a frame");
    ahb_write_sequence('{REG_WIDTH, REG_HEIGHT, REG_RINGS, REG_COMMIT}, '{32'd512, 32'd32, 32'd1, 32'd1});
    fab_wait(int'(CROSSING_NS / fab_period_ns));
    expect_register(REG_COMMIT, 32'd0, "first copy received while the frame runs");

    // the third copy is committed while the second is still in transfer
    ahb_write_sequence('{REG_WIDTH, REG_HEIGHT, REG_RINGS, REG_COMMIT, REG_HEIGHT, REG_COMMIT},
                       '{32'(frame_width[schedule[1]]), 32'(frame_height[schedule[1]] + 4), 32'(frame_rings[schedule[1]]), 32'd1,
                         32'(frame_height[schedule[1]]), 32'd1});
    ahb_write_sequence('{REG_WIDTH, REG_HEIGHT, REG_RINGS, REG_CTRL}, '{32'd1024, 32'd64, 32'd3, 32'd0});

    // The resized frame is sharp and would leave at the port's rate, so it runs without stalls. It
    // enters test mode with scan_en low, where every reset synchronizer passes rst_pix_n straight on,
    // and leaves it after the pulse.
    wait_frames(1);
    output_stalls = 0;
    set_test_mode(1'b1);
    expect_frames(1, "after the first frame");
    test_mode_pulse();
    pix_step(8);
    set_test_mode(1'b0);
    wait_frames(2);
    final_checks();
    ahb_read(REG_WIDTH, data);
    if (data !== 32'd1024) begin
      fail($sformatf("staged WIDTH reads %0d, expected 1024", data));
    end
    expect_register(REG_CTRL, 32'd0, "staged CTRL");
    expect_irq(1, "after the last frame");
    clear_irq();
    expect_irq(0, "after IRQ_STATUS was cleared");
  endtask

  // a fabric reset in mid-frame, then pixel resets: idle with no commit since, idle with a commit in
  // reset, and one clk_pix cycle long in mid-traffic with a resend
  task automatic scenario_resets;
    logic [31:0] data;
    bit seen_in_reset;
    bring_up(0);
    drive_hold_pos = 1;

    // a copy in transfer during the fabric reset must arrive whole or not at all
    wait_input(0, frame_pixels(schedule[0]) / 3);
    configure_and_commit(schedule[0]);
    fabric_reset(3);

    // a transfer in the first cycle after rst_fab_n rises
    rst_fab_n = 1'b1;
    ahb_address(REG_IRQ_ENABLE, 1'b1, 3'd2);
    @(negedge clk_fab);
    ahb_idle();
    ahb_hwdata = 32'd1;
    @(posedge clk_fab);
    note_write(REG_IRQ_ENABLE, 32'd1);
    expect_register(REG_IRQ_ENABLE, 32'd1, "write in the first cycle after the fabric reset");

    expect_register(REG_CTRL, 32'd0, "CTRL after the fabric reset");
    expect_register(REG_WIDTH, 32'd3840, "WIDTH after the fabric reset");
    expect_register(REG_HEIGHT, 32'd2160, "HEIGHT after the fabric reset");
    expect_register(REG_RINGS, 32'd4, "RINGS after the fabric reset");
    expect_register(REG_FRAMES, 32'd0, "FRAMES after the fabric reset");
    expect_register(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the fabric reset");

    // the pixel side finishes with the configuration that it holds
    wait_frames(1);
    expect_frames(1, "frame completed after the fabric reset");
    expect_irq(1, "after the fabric reset");
    clear_irq();
    expect_irq(0, "after IRQ_STATUS was cleared");

    // nothing is committed since the fabric reset, so the engine stays disabled
    pixel_reset_assert();
    pix_step(10);
    drive_hold_pos = -1;
    pixel_reset_release(1);
    pix_step(600);
    if (drive_pos != 1 || drive_pixel != 0) begin
      fail("pixel taken after a pixel reset with no commit since the fabric reset");
    end
    expect_register(REG_STATUS, 32'd0, "disabled engine");

    // a commit made in reset reaches the pixel side when it leaves reset
    pixel_reset_assert();
    fab_wait(4);
    configure_and_commit(schedule[1]);
    fab_wait(int'(CROSSING_NS / fab_period_ns));
    expect_register(REG_STATUS, 32'd2, "pixel side in reset");
    expect_register(REG_COMMIT, 32'd1, "commit while the pixel side is in reset");
    pixel_reset_release(1);

    // with frame 1 streaming in and out, stage a ring limit without a commit and reset the pixel side
    wait_outputs_left(1, 8 * stripe_pixels(schedule[1]) - 100);
    if (drive_pos != 1) begin
      $display("note: frame 1 was all in when the pixel reset came");
    end
    // the reset is shorter than a clk_fab cycle, and STATUS[1] must still show it
    ahb_write(REG_RINGS, 32'd0);
    pixel_reset_assert();
    pixel_reset_release(1);
    seen_in_reset = 0;
    for (int i = 0; i < 6 && !seen_in_reset; i++) begin
      ahb_read(REG_STATUS, data);
      seen_in_reset = data[1];
    end
    if (!seen_in_reset) begin
      fail("STATUS[1] never showed a pixel reset of one clk_pix cycle");
    end

    // the restarted frame must use the committed ring limit
    fab_wait(int'(CROSSING_NS / fab_period_ns));
    expect_register(REG_STATUS, 32'd1, "after the pixel reset ended");
    expect_register(REG_RINGS, 32'd0, "staged RINGS kept over a pixel reset");
    expect_register(REG_FRAMES, 32'd1, "FRAMES kept over a pixel reset");
    expect_register(REG_IRQ_ENABLE, 32'd1, "IRQ_ENABLE kept over a pixel reset");
    expect_irq(0, "dropped frame");
    wait_frames(2);
    final_checks();
    expect_irq(1, "after the restarted frame 1");
  endtask

  // Configuration copies over pixel resets. Idle trials count the copies at pix_in_ready, each twice:
  // with the older copy's enable clear, so that only the newer one shows, and with both set, so
  // that every copy shows. Traffic trials then repeat each case with frames streaming.
  task automatic scenario_copies;
    int    transfer;
    int    predicted;
    int    low;
    int    high;
    int    commit_cycle;
    int    before_rises;
    string what;
    string label;
    bit    none [$];
    int    both_seen;

    bring_up(0, 1);
    script_traffic = 0;

    // reset in every cycle of a transfer, and a few either side
    measure_transfer(transfer);
    $display("a transfer lasts %0d clk_fab cycles from the commit until COMMIT reads 0", transfer);
    for (int r = -SWEEP_MARGIN; r <= transfer + SWEEP_MARGIN; r++) begin
      for (int length = 0; length < 2; length++) begin
        for (int older = 0; older < 2; older++) begin
          settle_commit(older);
          script_clear();
          script_write(1, REG_CTRL, 32'd1);
          script_write(SWEEP_COMMIT, REG_COMMIT, 32'd1);
          script_pixel_reset = SWEEP_COMMIT + r;
          script_reset_ns = length ? SHORT_RESET_NS : LONG_RESET_NS;
          what = $sformatf("pixel reset of %0.1f ns in cycle %0d of a transfer, older copy with the enable %0d",
                           script_reset_ns, r, older);
          run_script(what);
          expect_copies(what, '{1'b1}, older ? "" : "the newest copy");
        end
      end
    end

    // A commit while the first copy waits for the pixel side. Then a commit in reset after a reset
    // in each cycle of a transfer: the first copy comes again only if the pixel side had not
    // acknowledged it, which the ports can't show, so at least one reset point must bring both.
    for (int first = 0; first < 2; first++) begin
      settle_commit(!first);
      script_clear();
      script_write(1, REG_CTRL, 32'(first));
      script_pixel_reset = 2;
      script_write(4, REG_COMMIT, 32'd1);
      script_write(8, REG_CTRL, 32'd1);
      script_write(9, REG_COMMIT, 32'd1);
      what = $sformatf("second commit while the first copy waits for the pixel side, first copy with the enable %0d", first);
      run_script(what);
      expect_copies(what, '{1'(first), 1'b1}, first ? "" : "the second copy");
    end
    both_seen = 0;
    for (int r = 0; r <= transfer; r++) begin
      for (int first = 0; first < 2; first++) begin
        settle_commit(!first);
        script_clear();
        script_write(1, REG_CTRL, 32'(first));
        script_write(SWEEP_COMMIT, REG_COMMIT, 32'd1);
        script_pixel_reset = SWEEP_COMMIT + r;
        script_write(SWEEP_COMMIT + r + 2, REG_CTRL, 32'd1);
        script_write(SWEEP_COMMIT + r + 3, REG_COMMIT, 32'd1);
        what = $sformatf("pixel reset in cycle %0d of a transfer, then a commit in reset, first copy with the enable %0d", r, first);
        run_script(what);
        if (first && copies_seen('{1'b1, 1'b1})) begin
          both_seen++;
        end else begin
          expect_copies(what, '{1'b1}, first ? "" : "the second copy");
        end
      end
    end
    $display("a pixel reset in a transfer and a commit in reset: both copies arrived after %0d of %0d reset points", both_seen, transfer + 1);
    if (both_seen == 0) begin
      fail("no pixel reset in a transfer brought the unacknowledged copy and then the one committed in reset");
    end

    // a commit at the fall of STATUS[1], placed from a trial with the reset alone
    for (int k = -FALL_OFFSETS; k <= FALL_OFFSETS; k++) begin
      for (int older = 0; older < 2; older++) begin
        settle_commit(older);
        script_clear();
        script_pixel_reset = 2;
        what = $sformatf("pixel reset with no commit in transit, copy with the enable %0d", older);
        run_script(what);
        expect_copies(what, '{1'(older)}, "");
        predicted = fall_last;

        script_clear();
        script_write(1, REG_CTRL, 32'd1);
        script_pixel_reset = 2;
        commit_cycle = predicted + k;
        script_write(commit_cycle, REG_COMMIT, 32'd1);
        run_script($sformatf("commit %0d clk_fab cycles after the fall of STATUS[1]", k));
        low = commit_cycle - fall_last;
        high = commit_cycle - fall_first;
        what = $sformatf("commit %0d clk_fab cycles after the fall of STATUS[1] (seen as %0d to %0d), older copy with the enable %0d",
                         k, low, high, older);
        if (older) begin
          $display("commit at offset %0d from the measured fall of STATUS[1], seen as %0d to %0d: pix_in_ready rose %0d times",
                   k, low, high, copy_rises);
        end
        if (high <= 0) begin
          expect_copies(what, '{1'b1}, older ? "" : "the newest copy");
        end else if (low > 0) begin
          expect_copies(what, '{1'(older), 1'b1}, older ? "" : "the newest copy");
        end else begin
          fail($sformatf("%s: the commit cannot be placed against the fall", what));
        end
      end
    end

    // a fabric reset within a pixel reset or just after it, with and without a copy in transfer
    for (int in_transfer = 0; in_transfer < 2; in_transfer++) begin
      for (int after = 0; after < 2; after++) begin
        settle_commit(1);
        script_clear();
        script_pixel_reset = 2;
        script_reset_ns = after ? SHORT_RESET_NS : LONG_RESET_NS;
        if (in_transfer) begin
          script_write(1, REG_CTRL, 32'd1);
          script_write(3, REG_COMMIT, 32'd1);
        end
        script_fabric_reset = after ? 4 : 5;
        what = $sformatf("fabric reset %0d clk_fab cycles after a pixel reset of %0.1f ns, %0d copies in transfer",
                         script_fabric_reset - script_pixel_reset, script_reset_ns, in_transfer);
        run_script(what);
        if (sent_after_fabric) begin
          fail($sformatf("%s: COMMIT read 1 after the fabric reset with no commit since", what));
        end
        // a copy in transfer arrives once or not at all
        before_rises = 0;
        if (in_transfer && copy_rises == 1 && copy_falls == 0) begin
          before_rises = 1;
        end else begin
          expect_copies(what, none, "");
        end
        settle_commit(1);
        if (copy_rises != before_rises + 1 || copy_falls != before_rises) begin
          fail($sformatf("%s: pix_in_ready rose %0d and fell %0d times after the next commit, expected 1 and %0d",
                         what, copy_rises - before_rises, copy_falls, before_rises));
        end
      end
    end

    // each case alone with frames streaming
    configure_and_commit(schedule[0]);
    fab_wait(int'(CROSSING_NS / fab_period_ns));
    script_traffic = 1;
    drive_hold_pos = -1;
    drive_enable = 1;

    label = "in traffic, commit while the pixel side is in reset";
    script_clear();
    script_pixel_reset = 2;
    script_write(4, REG_COMMIT, 32'd1);
    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
    run_script(label);
    expect_drains(label, 1);

    label = "in traffic, pixel reset as the copy is launched";
    script_clear();
    script_write(2, REG_COMMIT, 32'd1);
    script_pixel_reset = 3;
    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
    run_script(label);
    expect_drains(label, 1);

    label = "in traffic, acknowledgment in flight at the pixel reset";
    script_clear();
    script_write(2, REG_COMMIT, 32'd1);
    script_pixel_reset = 2 + transfer - 1;
    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
    run_script(label);
    expect_drains(label, 1);

    label = "in traffic, second commit while the first copy waits for the pixel side";
    script_clear();
    script_pixel_reset = 2;
    script_write(4, REG_COMMIT, 32'd1);
    script_write(7, REG_COMMIT, 32'd1);
    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
    run_script(label);
    expect_drains(label, 2);

    label = "in traffic, pixel reset shorter than a clk_fab cycle";
    script_clear();
    script_pixel_reset = 2;
    script_reset_ns = SHORT_RESET_NS;
    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
    run_script(label);
    expect_drains(label, 1);

    label = "in traffic, pixel reset with no commit";
    script_clear();
    script_pixel_reset = 2;
    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
    run_script(label);
    expect_drains(label, 1);
    predicted = fall_last;
    for (int k = -2; k <= 2; k += 2) begin
      label = $sformatf("in traffic, commit %0d clk_fab cycles after the fall of STATUS[1]", k);
      script_clear();
      script_pixel_reset = 2;
      script_write(predicted + k, REG_COMMIT, 32'd1);
      wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
      run_script(label);
      expect_drains(label, predicted + k - fall_first > 0 ? 2 : 1);
    end

    // nothing is sent after a fabric reset until the next commit, whose width is written in the
    // first cycle after the fabric reset
    for (int after = 0; after < 2; after++) begin
      script_clear();
      script_pixel_reset = 2;
      script_reset_ns = after ? SHORT_RESET_NS : LONG_RESET_NS;
      script_fabric_reset = after ? 4 : 3;
      label = $sformatf("in traffic, fabric reset %0d clk_fab cycles after a pixel reset of %0.1f ns",
                        script_fabric_reset - script_pixel_reset, script_reset_ns);
      script_write(script_fabric_reset + 1 + FABRIC_CYCLES, REG_WIDTH, 32'(frame_width[schedule[0]]));
      wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
      run_script(label);
      fab_wait(TRIAL_SETTLE);
      if (sent_after_fabric || drive_pos != restart_frame || drive_pixel != 0) begin
        fail($sformatf("%s: a copy was sent or a pixel taken with no commit since the fabric reset", label));
      end
      ahb_write_sequence('{REG_HEIGHT, REG_RINGS, REG_CTRL, REG_COMMIT},
                         '{32'(frame_height[schedule[0]]), 32'(frame_rings[schedule[0]]), 32'd1, 32'd1});
      expect_drains(label, 1);
      wait_frames(restart_frame + 1);
    end

    drive_hold_pos = drive_pos + 1;
    wait_frames(drive_hold_pos);
    final_checks();
  endtask

  // uneven stripes, and a write-1-to-clear that meets the frame completion
  task automatic scenario_uneven;
    int after_done;

    bring_up(0);

    wait_outputs_left(0, 16);
    irq_seen = 0;
    after_done = 0;
    @(negedge clk_fab);
    ahb_address(REG_IRQ_STATUS, 1'b1, 3'd2);
    while (after_done < 40) begin
      @(negedge clk_fab);
      ahb_hwdata = 32'd1;
      if (check_pos >= 1) begin
        after_done++;
      end
      if (after_done == 40) begin
        ahb_idle();
      end
      @(posedge clk_fab);
      note_write(REG_IRQ_STATUS, 32'd1);
    end
    if (!irq_seen) begin
      fail("a frame completion met continuous IRQ_STATUS clears and irq never rose");
    end
    expect_frames(1, "after frame 0");

    wait_frames(schedule.size());
    final_checks();
    expect_irq(1, "after the last frame");
  endtask

  // the run ends once every stripe has passed the steady-state rows
  task automatic scenario_workload;
    real cycles_per_pixel;
    int pixels;
    bring_up(0);
    check_merge_shares(0, frame_width[schedule[0]] * SHARE_ROWS);
    while (stripes_past_steady < 8) begin
      @(posedge clk_fab);
    end
    pixels = frame_width[schedule[0]] * (frame_height[schedule[0]] - 16);
    if (row8_first_cycle < 0 || last_row_cycle <= row8_first_cycle) begin
      fail("no steady-state rows were seen");
    end else begin
      cycles_per_pixel = real'(last_row_cycle - row8_first_cycle + 1) / real'(pixels);
      $display("rows 8 to %0d: %0d pixels in %0d cycles", frame_height[schedule[0]] - 9, pixels, last_row_cycle - row8_first_cycle + 1);
      $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
    end
  endtask

  // watchdog on simulated time
  initial begin
    timeout_us = 1000.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1000.0);
    fail($sformatf("run exceeded %0.0f us of simulated time", timeout_us));
    report_summary();
  end

  initial begin
    error_count = 0;
    finished = 0;
    pix_cycle = 0;
    last_activity = 0;
    checks_live = 0;
    drive_enable = 0;
    drive_pos = 0;
    drive_pixel = 0;
    drive_hold_pos = -1;
    burst_left = 0;
    gap_left = 0;
    input_taken = 0;
    ready_left = 0;
    pixels_in = 0;
    check_pos = 0;
    for (int s = 0; s < 8; s++) begin
      stripe_count[s] = 0;
    end
    frames_done = 0;
    frames_since_fabric_reset = 0;
    last_done_ns = -1.0e9;
    out_waiting = 0;
    out_waiting_data = 72'd0;
    row8_first_cycle = -1;
    stripes_past_steady = 0;
    last_row_cycle = -1;
    hold_output = 0;
    held_cycles = 0;
    for (int s = 0; s < 8; s++) begin
      stripe_last_row[s] = -1;
    end
    share_counting = 0;
    share_seen = 0;
    hold_watch = 0;
    for (int s = 0; s < 8; s++) begin
      entry_ready_cycle[s] = -1;
      stripe_done_cycle[s] = -1;
    end
    irq_enable_shadow = 0;
    irq_enable_ns = 0.0;
    irq_clear_ns = 0.0;
    irq_seen = 0;
    script_pixel_reset = -1;
    script_reset_ns = LONG_RESET_NS;
    script_fabric_reset = -1;
    script_traffic = 0;
    fall_first = -1;
    fall_last = -1;
    sent_after_fabric = 0;
    copy_watch = 0;
    copy_rises = 0;
    copy_falls = 0;
    copy_level = 0;
    restart_frame = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "small";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    bursty_input = test_name == "stalls" || test_name == "uneven";
    hold_watch = test_name == "uneven";
    hold_checks = test_name != "resets" && test_name != "stalls" && test_name != "copies";
    output_stalls = test_name == "stalls" || test_name == "scenes";
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));

    case (test_name)
      "scenes":   case_name = "engine_scenes";
      "resets":   case_name = "rings";
      "copies":   case_name = "rings";
      "uneven":   case_name = "engine_uneven";
      "stalls":   case_name = "resize";
      default:    case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));

    load_case();
    if (test_name == "uneven") begin
      append_frame(MORE_CASE, MORE_FRAME);
      if (frame_width[frame_count - 1] != frame_width[0] || frame_height[frame_count - 1] != frame_height[0] ||
          frame_rings[frame_count - 1] != frame_rings[0]) begin
        fail($sformatf("frame %0d of case %s has another configuration than case %s", MORE_FRAME, MORE_CASE, case_name));
      end
    end
    for (int f = 0; f < frame_count; f++) begin
      schedule.push_back(f);
    end
    if (test_name == "edges") begin
      schedule = '{0};
    end
    if (test_name == "resets") begin
      schedule = '{0, 1};
    end
    if (test_name == "copies") begin
      schedule = {};
      repeat (COPY_FRAMES) schedule.push_back(0);
    end
    $display("run %s: case %s, %0d frame(s), clk_pix %0.4f ns, seed %0d", test_name, case_name, schedule.size(), pix_period_ns, seed);

    case (test_name)
      "scenes":   scenario_scenes();
      "resets":   scenario_resets();
      "copies":   scenario_copies();
      "uneven":   scenario_uneven();
      "workload": scenario_workload();
      default:    scenario_plain();
    endcase

    fab_wait(20);
    report_summary();
  end

endmodule
