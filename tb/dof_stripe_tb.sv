`timescale 1ns/1ps

module dof_stripe_tb;

  localparam int IN_WORDS    = 32768;
  localparam int OUT_WORDS   = 32768;
  localparam int MAX_FRAMES  = 8;
  localparam int MAX_ROWS    = 1024;
  localparam int MAX_ERRORS  = 20;
  localparam int HANG_CYCLES = 20000;

  // status_busy follows the ports through a register on each side
  localparam int BUSY_LAG = 4;

  // The release passes two synchronizer stages, and in_ready is registered at its pin.
  // In test mode the synchronizer passes rst_pix_n straight through.
  localparam int RELEASE_EDGES = 3;
  localparam int TEST_RELEASE_EDGES = 1;

  // row timing
  // A row start costs at most ROW_OVERHEAD cycles. The first row of a tile row also scans the
  // tile macro, five reads for each tile column and for one column more, plus SCAN_OVERHEAD.
  localparam int ISSUE_TO_OUTPUT = 23;
  localparam int INPUT_TO_ISSUE  = 16;
  localparam int ROW_OVERHEAD    = 8;
  localparam int SCAN_OVERHEAD   = 4;

  localparam logic [67:0] IN_FILL  = 68'hF_FFFF_FFFF_FFFF_FFFF;
  localparam logic [71:0] OUT_FILL = 72'hFF_FFFF_FFFF_FFFF_FFFF;

  logic        clk_pix;
  logic        rst_pix_n;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_eof;
  logic        in_ready;
  logic        out_valid;
  logic [47:0] out_data;
  logic [8:0]  out_x;
  logic [11:0] out_y;
  logic        out_eof;
  logic        out_ready;
  logic [2:0]  cfg_max_rings;
  logic        status_busy;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  dof_stripe dut (
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .in_eof        (in_eof),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_x         (out_x),
    .out_y         (out_y),
    .out_eof       (out_eof),
    .out_ready     (out_ready),
    .cfg_max_rings (cfg_max_rings),
    .status_busy   (status_busy),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test_name;
  string case_name;
  string case_dir;
  int    seed;
  bit    stalls;
  real   pix_period_ns;
  bit    clock_stopped;
  real   timeout_us;

  logic [31:0] case_words [0:31];
  logic [67:0] in_words [0:IN_WORDS-1];
  logic [71:0] out_words [0:OUT_WORDS-1];
  int frame_count;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_rings [MAX_FRAMES];
  int frame_in_base [MAX_FRAMES];
  int frame_out_base [MAX_FRAMES];
  int frame_row_base [MAX_FRAMES];
  logic [31:0] row_issue [0:MAX_ROWS-1];
  int input_row_done [MAX_ROWS];

  int schedule [$];

  int  error_count;
  bit  finished;
  int  cycle;
  int  last_activity;
  bit  checks_live;
  int  reset_edges;
  int  release_edges;
  int  release_limit;
  bit  test_release;
  int  random_state;

  // input driver
  bit  drive_enable;
  int  drive_pos;
  int  drive_pixel;
  int  gap_left;
  bit  input_taken;
  int  ready_left;
  int  pixels_in;

  // output checker
  int  check_pos;
  int  check_pixel;
  int  frames_done;
  bit  out_waiting;
  logic [69:0] out_waiting_word;

  // frames between the first accepted pixel and the last output pixel
  int  frames_open;
  int  busy_changed;

  // row timing, in runs without stalls or resets
  bit  timing_checks;
  int  previous_row_done;
  int  rows_timed;
  int  frame_issue_cycles;
  int  frame_row_cycles;
  int  frame_row_bound;

  function automatic int next_random(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    next_random = int'(unsigned'(random_state) % unsigned'(range));
  endfunction

  function automatic int window_pixels(input int frame);
    window_pixels = (frame_width[frame] / 8 + 16) * frame_height[frame];
  endfunction

  function automatic int core_pixels(input int frame);
    core_pixels = frame_width[frame] / 8 * frame_height[frame];
  endfunction

  function automatic int window_width(input int frame);
    window_width = frame_width[frame] / 8 + 16;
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

  initial begin
    clk_pix = 1'b0;
    clock_stopped = 0;
    pix_period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    forever begin
      #(pix_period_ns / 2.0);
      if (clk_pix || !clock_stopped) begin
        clk_pix = ~clk_pix;
      end
    end
  end

  task automatic load_case;
    string path;
    int in_total;
    int out_total;
    int rows_total;

    for (int i = 0; i < 32; i++) begin
      case_words[i] = 32'd0;
    end
    for (int i = 0; i < IN_WORDS; i++) begin
      in_words[i] = IN_FILL;
    end
    for (int i = 0; i < OUT_WORDS; i++) begin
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
    out_total = 0;
    rows_total = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_width[f] = int'(case_words[1 + 3 * f]);
      frame_height[f] = int'(case_words[2 + 3 * f]);
      frame_rings[f] = int'(case_words[3 + 3 * f]);
      frame_in_base[f] = in_total;
      frame_out_base[f] = out_total;
      frame_row_base[f] = rows_total;
      in_total += window_pixels(f);
      out_total += core_pixels(f);
      rows_total += frame_height[f];
    end
    if (in_total >= IN_WORDS || out_total >= OUT_WORDS || rows_total >= MAX_ROWS) begin
      fail($sformatf("case %s is larger than the bench's memories", case_name));
      report_summary();
    end

    path = {case_dir, "/", case_name, "/stripe_in.hex"};
    $readmemh(path, in_words);
    if (in_words[in_total - 1] === IN_FILL || in_words[in_total] !== IN_FILL) begin
      fail($sformatf("%s does not hold %0d pixels", path, in_total));
    end
    path = {case_dir, "/", case_name, "/stripe_out.hex"};
    $readmemh(path, out_words);
    if (out_words[out_total - 1] === OUT_FILL || out_words[out_total] !== OUT_FILL) begin
      fail($sformatf("%s does not hold %0d pixels", path, out_total));
    end

    for (int i = 0; i < MAX_ROWS; i++) begin
      row_issue[i] = 32'hFFFF_FFFF;
    end
    path = {case_dir, "/", case_name, "/stripe_cycles.hex"};
    $readmemh(path, row_issue);
    if (row_issue[rows_total - 1] === 32'hFFFF_FFFF || row_issue[rows_total] !== 32'hFFFF_FFFF) begin
      fail($sformatf("%s does not hold %0d rows", path, rows_total));
    end
  endtask

  // sampling at the rising edge
  always @(posedge clk_pix) begin
    logic [69:0] word;
    cycle++;

    // the port registers clear at the first edge of the reset
    if (!rst_pix_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < RELEASE_EDGES + 2) begin
        release_edges++;
      end
    end
    release_limit = test_release ? TEST_RELEASE_EDGES : RELEASE_EDGES;
    if (checks_live && rst_pix_n && release_edges <= release_limit && in_ready !== 1'b0) begin
      fail($sformatf("in_ready is %b at edge %0d after rst_pix_n rose", in_ready, release_edges));
    end
    if (checks_live && rst_pix_n && release_edges == release_limit + 1 && in_ready !== 1'b1) begin
      fail($sformatf("in_ready is %b at edge %0d after rst_pix_n rose (test mode %b)", in_ready, release_edges, test_release));
    end
    if (reset_edges >= 2 && checks_live) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready is not 0 in reset");
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid is not 0 in reset");
      end
    end

    if (checks_live && rst_pix_n) begin
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(status_busy)) begin
        fail("in_ready, out_valid or status_busy is unknown");
      end else if (out_valid && ($isunknown(out_data) || $isunknown(out_x) || $isunknown(out_y) || $isunknown(out_eof))) begin
        fail("an output is unknown while out_valid is 1");
      end
    end

    // busy from the first accepted pixel to the last output pixel
    if (checks_live && rst_pix_n && reset_edges == 0 && cycle - busy_changed >= BUSY_LAG) begin
      if (status_busy !== (frames_open > 0)) begin
        fail($sformatf("status_busy is %b with %0d frame(s) in the partition", status_busy, frames_open));
      end
    end

    // Registers start random in gate runs, so no output is judged before the reset has acted.
    word = {out_eof, out_y, out_x, out_data};
    if (out_waiting && rst_pix_n) begin
      if (out_valid !== 1'b1 || word !== out_waiting_word) begin
        fail($sformatf("out_valid fell or the output changed before the transfer (held %h, now valid %b word %h)",
                       out_waiting_word, out_valid, word));
      end
    end
    out_waiting = checks_live && rst_pix_n && out_valid === 1'b1 && out_ready === 1'b0;
    out_waiting_word = word;

    if (in_valid && in_ready === 1'b1) begin
      accept_input();
    end
    if (checks_live && out_valid === 1'b1 && out_ready) begin
      check_output(word);
    end

    if (checks_live && cycle - last_activity > HANG_CYCLES) begin
      fail($sformatf("no pixel moved for %0d cycles (input frame %0d pixel %0d, output frame %0d pixel %0d)",
                     HANG_CYCLES, drive_pos, drive_pixel, check_pos, check_pixel));
      report_summary();
    end
  end

  task automatic accept_input;
    input_taken = 1;
    last_activity = cycle;
    pixels_in++;
    if (drive_pos >= schedule.size()) begin
      fail("pixel taken that the bench did not offer");
      return;
    end
    if (drive_pixel == 0) begin
      frames_open++;
      busy_changed = cycle;
    end
    if ((drive_pixel + 1) % window_width(schedule[drive_pos]) == 0) begin
      input_row_done[frame_row_base[schedule[drive_pos]] + drive_pixel / window_width(schedule[drive_pos])] = cycle;
    end
    drive_pixel++;
    if (drive_pixel == window_pixels(schedule[drive_pos])) begin
      drive_pixel = 0;
      drive_pos++;
    end
  endtask

  task automatic check_output(input logic [69:0] word);
    int frame;
    logic [71:0] expected;

    last_activity = cycle;
    if (check_pos >= schedule.size()) begin
      fail($sformatf("output after the last frame: x %0d y %0d", word[56:48], word[68:57]));
      return;
    end
    frame = schedule[check_pos];
    expected = out_words[frame_out_base[frame] + check_pixel];
    if ({2'b00, word} !== expected) begin
      fail($sformatf("frame %0d pixel %0d: got x %0d y %0d eof %b rgb %h, expected x %0d y %0d eof %b rgb %h",
                     check_pos, check_pixel, word[56:48], word[68:57], word[69], word[47:0],
                     expected[56:48], expected[68:57], expected[69], expected[47:0]));
    end
    if ((check_pixel + 1) % (frame_width[frame] / 8) == 0) begin
      check_row_time(frame, check_pixel / (frame_width[frame] / 8));
    end
    check_pixel++;
    if (check_pixel == core_pixels(frame)) begin
      check_pixel = 0;
      check_pos++;
      frames_done++;
      $display("frame %0d (%0dx%0d, ring limit %0d) left the partition at %0.1f ns",
               check_pos - 1, frame_width[frame], frame_height[frame], frame_rings[frame], $realtime);
      if (timing_checks) begin
        $display("frame %0d rows 1 to %0d: %0d issue cycles, %0d taken, bound %0d",
                 check_pos - 1, frame_height[frame] - 1, frame_issue_cycles, frame_row_cycles, frame_row_bound);
      end
    end
    if (word[69]) begin
      frames_open--;
      busy_changed = cycle;
    end
  endtask

  // Row y of a frame leaves at least its issue cycles after row y - 1, and at most its issue cycles
  // and the row and tile-scan overheads after the later of the previous row's last issue and the
  // arrival of the last input row that it needs.
  task automatic check_row_time(input int frame, input int y);
    int height;
    int needed;
    int issue;
    int start;
    int overhead;
    int bound;

    if (!timing_checks) begin
      return;
    end
    height = frame_height[frame];
    issue = int'(row_issue[frame_row_base[frame] + y]);
    if (y == 0) begin
      previous_row_done = cycle;
      frame_issue_cycles = 0;
      frame_row_cycles = 0;
      frame_row_bound = 0;
      return;
    end

    needed = 4 * (y / 4) + 11;
    if (needed > height - 1) begin
      needed = height - 1;
    end
    start = previous_row_done - ISSUE_TO_OUTPUT;
    if (input_row_done[frame_row_base[frame] + needed] + INPUT_TO_ISSUE > start) begin
      start = input_row_done[frame_row_base[frame] + needed] + INPUT_TO_ISSUE;
    end
    overhead = ROW_OVERHEAD;
    if (y % 4 == 0) begin
      overhead += 5 * (window_width(frame) / 16 + 1) + SCAN_OVERHEAD;
    end
    bound = start + overhead + issue + ISSUE_TO_OUTPUT;

    if (cycle - previous_row_done < issue) begin
      fail($sformatf("frame %0d row %0d left %0d cycles after the row before, under its %0d issue cycles",
                     check_pos, y, cycle - previous_row_done, issue));
    end
    if (cycle > bound) begin
      fail($sformatf("frame %0d row %0d left %0d cycles after the row before, %0d over its bound (%0d issue cycles)",
                     check_pos, y, cycle - previous_row_done, cycle - bound, issue));
    end
    rows_timed++;
    frame_issue_cycles += issue;
    frame_row_cycles += cycle - previous_row_done;
    frame_row_bound += bound - previous_row_done;
    previous_row_done = cycle;
  endtask

  // driving at the falling edge
  always @(negedge clk_pix) begin
    drive_input();
    drive_output_ready();
  end

  // ready windows of 1 to 80 cycles between stalls of 1 to 60
  task automatic drive_output_ready;
    if (!stalls) begin
      out_ready = 1'b1;
    end else if (ready_left > 0) begin
      ready_left--;
    end else begin
      out_ready = !out_ready;
      ready_left = out_ready ? next_random(80) : next_random(60);
    end
  endtask

  // a frame with another ring limit waits until the partition is idle
  function automatic bit frame_may_start;
    frame_may_start = 1;
    if (drive_pixel == 0 && drive_pos > 0) begin
      if (frame_rings[schedule[drive_pos]] != frame_rings[schedule[drive_pos - 1]]) begin
        frame_may_start = check_pos == drive_pos && status_busy === 1'b0;
      end
    end
  endfunction

  // after one new pixel in sixteen, a gap of up to 39 cycles
  task automatic drive_input;
    logic [67:0] word;
    bit held;
    bit offer;

    held = in_valid && !input_taken;
    input_taken = 0;
    if (!drive_enable || drive_pos >= schedule.size()) begin
      in_valid = 1'b0;
      return;
    end

    offer = held;
    if (!held && frame_may_start()) begin
      if (stalls && gap_left > 0) begin
        gap_left--;
      end else begin
        offer = 1;
        if (stalls && next_random(16) == 0) begin
          gap_left = next_random(40);
        end
      end
    end
    if (offer && drive_pixel == 0) begin
      cfg_max_rings = 3'(frame_rings[schedule[drive_pos]]);
    end

    word = in_words[frame_in_base[schedule[drive_pos]] + drive_pixel];
    in_valid = offer;
    in_data = word[63:0];
    in_sof = word[64];
    in_eol = word[65];
    in_eof = word[66];
  endtask

  task automatic pix_step(input int cycles);
    repeat (cycles) @(posedge clk_pix);
    #(pix_period_ns * 0.2);
  endtask

  task automatic reset_assert;
    @(posedge clk_pix);
    #(pix_period_ns * 0.3);
    rst_pix_n = 1'b0;
    drive_enable = 0;
    in_valid = 1'b0;
    out_waiting = 0;
    frames_open = 0;
    busy_changed = cycle;
  endtask

  // rst_pix_n rises between edges with the first pixel of a frame offered
  task automatic reset_release(input int restart_pos);
    logic [67:0] word;
    @(posedge clk_pix);
    #(pix_period_ns * 0.2);
    check_pos = restart_pos;
    check_pixel = 0;
    drive_pos = restart_pos;
    drive_pixel = 0;
    drive_enable = 1;
    rst_pix_n = 1'b1;
    busy_changed = cycle;
    last_activity = cycle;
    cfg_max_rings = 3'(frame_rings[schedule[restart_pos]]);
    word = in_words[frame_in_base[schedule[restart_pos]]];
    in_valid = 1'b1;
    in_data = word[63:0];
    in_sof = word[64];
    in_eol = word[65];
    in_eof = word[66];
  endtask

  task automatic wait_frames(input int pos);
    while (check_pos < pos) begin
      @(posedge clk_pix);
    end
  endtask

  task automatic bring_up;
    rst_pix_n = 1'b1;
    in_valid = 1'b0;
    in_data = 64'd0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_eof = 1'b0;
    out_ready = 1'b1;
    cfg_max_rings = 3'(frame_rings[schedule[0]]);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;

    // the reset falls after time zero so that an asynchronous reset sees an edge. The design's
    // assertions wait until the reset has reached every register, since they start at random.
    $assertoff;
    #(pix_period_ns * 1.3);
    rst_pix_n = 1'b0;
    pix_step(4);
    $asserton;
    checks_live = 1;
    pix_step(6);
    reset_release(0);
  endtask

  task automatic reset_when(input int outputs, input bit in_test_mode);
    while (check_pos == 0 && check_pixel < outputs) begin
      @(posedge clk_pix);
    end
    reset_assert();
    pix_step(6);

    // test_mode may change only with the clock stopped
    if (in_test_mode) begin
      clock_stopped = 1;
      #(pix_period_ns * 2.0);
      test_mode = 1'b1;
      test_release = 1;
      #(pix_period_ns * 2.0);
      clock_stopped = 0;
    end

    pix_step(6);
    if (status_busy !== 1'b0) begin
      fail("status_busy is not 0 in reset");
    end
    reset_release(0);
  endtask

  // a reset while the frame still streams in, then one that enters test mode while it drains
  task automatic scenario_reset;
    bring_up();
    reset_when(8, 0);
    if (drive_pos != 0) begin
      fail("the first reset came after the whole frame was in");
    end
    reset_when(core_pixels(schedule[0]) / 2, 1);
    wait_frames(schedule.size());
  endtask

  initial begin
    timeout_us = 500.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1000.0);
    fail($sformatf("run exceeded %0.0f us of simulated time", timeout_us));
    report_summary();
  end

  initial begin
    error_count = 0;
    finished = 0;
    cycle = 0;
    last_activity = 0;
    checks_live = 0;
    reset_edges = 0;
    release_limit = RELEASE_EDGES;
    test_release = 0;
    drive_enable = 0;
    drive_pos = 0;
    drive_pixel = 0;
    gap_left = 0;
    input_taken = 0;
    ready_left = 0;
    pixels_in = 0;
    check_pos = 0;
    check_pixel = 0;
    frames_done = 0;
    out_waiting = 0;
    out_waiting_word = 70'd0;
    frames_open = 0;
    busy_changed = 0;
    release_edges = 0;
    previous_row_done = 0;
    rows_timed = 0;
    frame_issue_cycles = 0;
    frame_row_cycles = 0;
    frame_row_bound = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "small";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ seed;
    stalls = test_name == "stalls";
    timing_checks = !stalls && test_name != "reset";
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));

    case (test_name)
      "stalls": case_name = "small";
      "reset":  case_name = "small";
      "rings":  case_name = "rings_s5";
      "sizes":  case_name = "sizes_s7";
      "uneven": case_name = "uneven_s2";
      "wide":   case_name = "wide_s4";
      default:  case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));

    load_case();
    for (int f = 0; f < frame_count; f++) begin
      schedule.push_back(f);
    end
    if (test_name == "reset") begin
      schedule.push_back(0);
    end
    $display("run %s: case %s, %0d frame(s), clk_pix %0.4f ns, seed %0d", test_name, case_name, schedule.size(), pix_period_ns, seed);

    if (test_name == "reset") begin
      scenario_reset();
    end else begin
      bring_up();
      wait_frames(schedule.size());
    end

    pix_step(2 * BUSY_LAG);
    if (status_busy !== 1'b0) begin
      fail("status_busy is not 0 after the last frame");
    end
    if (timing_checks) begin
      $display("row timing: %0d rows checked", rows_timed);
      if (rows_timed == 0) begin
        fail("no row was timed");
      end
    end
    report_summary();
  end

endmodule
