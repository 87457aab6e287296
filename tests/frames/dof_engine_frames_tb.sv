`timescale 1ns/1ps

module dof_engine_frames_tb;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_WIDTH      = 12'h004;
  localparam logic [11:0] REG_HEIGHT     = 12'h008;
  localparam logic [11:0] REG_RINGS      = 12'h00C;
  localparam logic [11:0] REG_COMMIT     = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_FRAMES     = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;

  // the smallest frame the registers take
  localparam int WIDTH        = 256;
  localparam int HEIGHT       = 16;
  localparam int FRAME_PIXELS = WIDTH * HEIGHT;

  localparam int SPACINGS      = 21;
  localparam int SETTLE_CYCLES = 40;
  localparam int MAX_ERRORS    = 60;

  // a frame completing more than four clk_fab cycles after rst_fab_n rises must be counted; one
  // cycle is added for the pixel edge on which the frame completes
  localparam int COUNT_CYCLES = 5;

  // a frame-done event reaches irq within six clk_fab cycles of the frame's last output pixel
  localparam int IRQ_CYCLES = 6;

  // reset edges in the clk_pix cycle
  localparam real EDGE_MARGIN = 0.05;
  localparam real FALL_STEP = 0.6180339887;
  localparam real RISE_STEP = 0.7548776662;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real   pix_ns;
  real   fab_ns;
  real   fab_ns_after;
  real   fab_start;
  int    seed;
  real   timeout_us;
  string checks;
  string stage;
  real   stage_deadline;
  int    error_count;
  bit    monitor_on;

  // pixel side
  int  in_index;
  int  frames_to_send;
  int  out_index;
  bit  hold_last;
  bit  seen [FRAME_PIXELS];
  int  frames_done;
  real done_ns [$];
  int  done_edges [$];

  // every frame carries the same input, so each output pixel must repeat the first complete frame's
  // value at its position. This checks consistency between frames and models none of the arithmetic.
  logic [47:0] reference [FRAME_PIXELS];
  bit          reference_known;

  // fabric side
  real fabric_fall_ns;
  real fabric_fall_before_ns;
  real fabric_rise_ns;
  real irq_clear_ns;
  bit  irq_enabled;
  bit  offset_known;
  int  frames_offset;

  // irq watch
  int  fab_edges;
  real fab_edge_ns;
  bit  fab_reset_seen;
  int  irq_clear_edge;
  bit  irq_watch;
  bit  irq_wrong;
  bit  irq_before;
  bit  enabled_before;
  int  irq_latency;

  // clock phase and reset placement
  int unsigned random_state;
  real         fab_move;
  int          fab_move_cycles;
  real         fall_start;
  real         rise_start;
  real         reset_fab_phase;
  int          fall_bins [8];
  int          phase_bins [8];

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  function automatic string counts_text(input int counts [8]);
    counts_text = $sformatf("%0d", counts[0]);
    for (int i = 1; i < 8; i++) begin
      counts_text = $sformatf("%s %0d", counts_text, counts[i]);
    end
  endfunction

  task automatic finish_run;
    $display("clk_pix %0.4f ns, clk_fab %0.4f ns, checks %s: %0d frames completed, %0d error(s)",
             pix_ns, fab_ns, checks, frames_done, error_count);
    $display("pixel resets by eighth of the clk_pix cycle %s, of the clk_fab cycle %s",
             counts_text(fall_bins), counts_text(phase_bins));
    $display("irq rose at most %0d clk_fab edges after the frame's last pixel", irq_latency);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s)", error_count);
    end
    $finish;
  endtask

  // watchdogs
  always @(posedge clk_fab) begin
    if (stage_deadline > 0.0 && $realtime > stage_deadline) begin
      fail($sformatf("timed out: %s", stage));
      finish_run();
    end
  end

  initial begin
    timeout_us = 1000.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1000.0);
    fail($sformatf("run exceeded %0.0f us of simulated time in %s", timeout_us, stage));
    finish_run();
  end

  task automatic expect_within(input string what, input real ns);
    stage = what;
    stage_deadline = $realtime + ns;
  endtask

  task automatic expect_done;
    stage_deadline = 0.0;
  endtask

  // a frame from an empty engine, with the resend and drain after a reset
  function automatic real frame_ns;
    frame_ns = 4.0 * real'(FRAME_PIXELS) * pix_ns + 100.0 * fab_ns;
  endfunction

  // output monitor
  task automatic clear_seen;
    for (int i = 0; i < FRAME_PIXELS; i++) begin
      seen[i] = 0;
    end
  endtask

  task automatic take_output;
    int column;
    int row;

    column = int'(pix_out_data[59:48]);
    row = int'(pix_out_data[71:60]);
    if ($isunknown(pix_out_data[71:48]) || column >= WIDTH || row >= HEIGHT) begin
      fail($sformatf("output pixel at column %0d row %0d is outside the frame", column, row));
    end else if (seen[row * WIDTH + column]) begin
      fail($sformatf("output pixel at column %0d row %0d left twice in one frame", column, row));
    end else begin
      seen[row * WIDTH + column] = 1;
      check_data(row * WIDTH + column, column, row);
    end

    out_index++;
    if (out_index == FRAME_PIXELS) begin
      out_index = 0;
      clear_seen();
      frames_done++;
      reference_known = 1;
      done_ns.push_back($realtime);
      done_edges.push_back(fab_edge_ns == $realtime ? fab_edges - 1 : fab_edges);
    end
  endtask

  task automatic check_data(input int position, input int column, input int row);
    logic [47:0] data;

    data = pix_out_data[47:0];
    if ($isunknown(data)) begin
      fail($sformatf("%s: output pixel at column %0d row %0d has data %h", stage, column, row, data));
    end else if (!reference_known) begin
      reference[position] = data;
    end else if (data !== reference[position]) begin
      fail($sformatf("%s: output pixel %0d of frame %0d, column %0d row %0d, is %h, %h in the first complete frame",
                     stage, out_index, frames_done + 1, column, row, data, reference[position]));
    end
  endtask

  always @(posedge clk_pix) begin
    if (monitor_on) begin
      if (!rst_pix_n) begin
        if (pix_out_valid !== 1'b0 || pix_in_ready !== 1'b0) begin
          fail($sformatf("pix_out_valid %b and pix_in_ready %b while rst_pix_n is low", pix_out_valid, pix_in_ready));
        end
      end else if ($isunknown(pix_out_valid) || $isunknown(pix_in_ready)) begin
        fail("pix_out_valid or pix_in_ready is unknown");
      end else begin
        if (pix_out_valid && pix_out_ready) begin
          take_output();
        end
        if (pix_in_valid && pix_in_ready) begin
          in_index++;
          if (in_index == FRAME_PIXELS) begin
            in_index = 0;
            frames_to_send--;
          end
        end
      end
    end
  end

  // input driver and output hold, between edges
  always @(negedge clk_pix) begin
    pix_in_valid = monitor_on && rst_pix_n && frames_to_send > 0;
    pix_in_data = {16'd0, 16'(in_index * 7), 16'(in_index * 3), 16'(in_index)};
    pix_out_ready = !(hold_last && out_index == FRAME_PIXELS - 1);
  end

  // bus master, with read data sampled just before the edge that ends the data phase
  task automatic bus_idle;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic bus_address(input logic [11:0] address, input bit write);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge clk_fab);
    bus_address(address, 1'b1);
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = value;
    @(posedge clk_fab);
    if (address == REG_IRQ_STATUS && value[0]) begin
      irq_clear_ns = $realtime;
      irq_clear_edge = fab_edge_ns == $realtime ? fab_edges : fab_edges + 1;
    end
    if (address == REG_IRQ_ENABLE) begin
      irq_enabled = value[0];
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk_fab);
    bus_address(address, 1'b0);
    @(negedge clk_fab);
    bus_idle();
    #(fab_ns * 0.4);
    value = ahb_hrdata;
    @(posedge clk_fab);
  endtask

  task automatic settle;
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
  endtask

  // counts against the completions seen at the port. a completion after rst_fab_n falls may be
  // counted, and one more than COUNT_CYCLES after it rises must be. after a mismatch the value read
  // becomes the new base, so that each later check covers only the frames since.
  function automatic int completions_after(input real ns);
    completions_after = 0;
    foreach (done_ns[i]) begin
      if (done_ns[i] > ns) begin
        completions_after++;
      end
    end
  endfunction

  task automatic check_counts(input string what);
    logic [31:0] frames;
    logic [31:0] status;
    real certain_ns;
    int lower;
    int upper;
    bit must_set;
    bit may_set;

    certain_ns = fabric_rise_ns + COUNT_CYCLES * fab_ns;
    bus_read(REG_FRAMES, frames);
    lower = completions_after(certain_ns);
    upper = completions_after(fabric_fall_ns);
    if ($isunknown(frames)) begin
      fail($sformatf("%s: FRAMES reads %h", what, frames));
    end else if (offset_known) begin
      if (frames !== 32'(lower + frames_offset)) begin
        fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, frames, lower + frames_offset));
        frames_offset = int'(frames) - lower;
      end
    end else if (frames < 32'(lower) || frames > 32'(upper)) begin
      if (lower == upper) begin
        fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, frames, lower));
      end else begin
        fail($sformatf("%s: FRAMES reads %0d, expected %0d to %0d", what, frames, lower, upper));
      end
      frames_offset = int'(frames) - lower;
      offset_known = 1;
    end else begin
      frames_offset = int'(frames) - lower;
      offset_known = 1;
    end

    bus_read(REG_IRQ_STATUS, status);
    must_set = completions_after(certain_ns > irq_clear_ns ? certain_ns : irq_clear_ns) > 0;
    may_set = completions_after(fabric_fall_ns > irq_clear_ns ? fabric_fall_ns : irq_clear_ns) > 0;
    if (status[31:1] !== 31'd0 || $isunknown(status[0])) begin
      fail($sformatf("%s: IRQ_STATUS reads %h", what, status));
    end else if (must_set && !status[0]) begin
      fail($sformatf("%s: IRQ_STATUS reads 0 after a frame completed", what));
    end else if (!may_set && status[0]) begin
      fail($sformatf("%s: IRQ_STATUS reads 1 with no frame completed since it was cleared", what));
    end

    @(negedge clk_fab);
    if (irq !== (status[0] & irq_enabled)) begin
      fail($sformatf("%s: irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq, status[0], irq_enabled));
    end
  endtask

  // irq in every clk_fab cycle. The event of a frame completing after edge k arrives at one of the
  // edges k + 1 to k + IRQ_CYCLES, and a clear at edge c leaves the bit set by an event at c or later.
  always @(posedge clk_fab) begin
    fab_edges++;
    fab_edge_ns = $realtime;
    fab_reset_seen = !rst_fab_n;
  end

  always @(negedge clk_fab) begin
    if (irq_watch) begin
      watch_irq();
    end
  end

  task automatic irq_fault(input string message);
    if (!irq_wrong) begin
      fail($sformatf("%s: %s", stage, message));
    end
    irq_wrong = 1;
  endtask

  task automatic watch_irq;
    real certain_ns;
    real fall_ns;
    bit  must_set;
    bit  may_set;
    int  last;

    // rst_fab_n may have fallen at this same falling edge, and it takes effect only at the next rising one
    fall_ns = fabric_fall_ns < fab_edge_ns ? fabric_fall_ns : fabric_fall_before_ns;
    certain_ns = fabric_rise_ns + COUNT_CYCLES * fab_ns;
    must_set = 0;
    may_set = 0;
    for (int i = done_ns.size() - 1; i >= 0; i--) begin
      if (done_ns[i] <= fall_ns || done_edges[i] + IRQ_CYCLES < irq_clear_edge) begin
        break;
      end
      if (done_edges[i] < fab_edges) begin
        may_set = 1;
      end
      if (done_ns[i] > certain_ns && done_edges[i] + 1 >= irq_clear_edge &&
          done_edges[i] + IRQ_CYCLES <= fab_edges) begin
        must_set = 1;
      end
    end

    if ($isunknown(irq)) begin
      irq_fault($sformatf("irq is %b", irq));
    end else if (fab_reset_seen) begin
      if (irq) begin
        irq_fault("irq is 1 with rst_fab_n low");
      end else begin
        irq_wrong = 0;
      end
    end else if (irq && !(may_set && irq_enabled)) begin
      irq_fault(irq_enabled ? "irq is 1 with no frame completed since IRQ_STATUS was cleared"
                            : "irq is 1 with IRQ_ENABLE 0");
    end else if (!irq && must_set && irq_enabled) begin
      irq_fault($sformatf("irq is 0 %0d clk_fab edges after a counted frame completed", IRQ_CYCLES));
    end else begin
      irq_wrong = 0;
    end

    if (irq === 1'b1 && !irq_before && enabled_before && done_edges.size() > 0) begin
      last = fab_edges - done_edges[done_edges.size() - 1];
      if (last <= 2 * IRQ_CYCLES && last > irq_latency) begin
        irq_latency = last;
      end
    end
    irq_before = irq === 1'b1;
    enabled_before = irq_enabled;
  endtask

  task automatic clear_irq(input string what);
    logic [31:0] status;
    bus_write(REG_IRQ_STATUS, 32'd1);
    bus_read(REG_IRQ_STATUS, status);
    if (status !== 32'd0) begin
      fail($sformatf("%s: IRQ_STATUS reads %h after the clear", what, status));
    end
    @(negedge clk_fab);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq is %b after the clear", what, irq));
    end
  endtask

  task automatic enable_irq;
    bus_write(REG_IRQ_ENABLE, 32'd1);
  endtask

  // waits on the port
  task automatic wait_frames(input int count, input string what);
    expect_within(what, real'(count - frames_done) * frame_ns());
    wait (frames_done >= count);
    expect_done();
  endtask

  task automatic send_frames(input int count, input string what);
    int target;
    target = frames_done + count;
    frames_to_send = count;
    wait_frames(target, what);
  endtask

  task automatic expect_quiet(input int count, input string what);
    if (frames_done != count) begin
      fail($sformatf("%s: another frame completed during the checks", what));
    end
  endtask

  // the last output pixel of the frame in flight waits at the port
  task automatic hold_last_pixel(input string what);
    if (out_index == FRAME_PIXELS - 1) begin
      fail($sformatf("%s: the last pixel was out before the hold", what));
    end
    hold_last = 1;
    expect_within(what, frame_ns());
    wait (out_index == FRAME_PIXELS - 1);
    expect_done();
    repeat (10) @(posedge clk_pix);
    if (pix_out_valid !== 1'b1) begin
      fail($sformatf("%s: pix_out_valid fell with the last pixel not taken", what));
    end
  endtask

  // seeded xorshift
  function automatic real random_unit;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    random_unit = real'(random_state) / 4294967296.0;
  endfunction

  // irrational steps from a seeded start spread the trials evenly over the cycle, clear of the edges
  function automatic real spread(input real start, input real step, input int k);
    real x;
    x = start + step * real'(k);
    spread = EDGE_MARGIN + (1.0 - 2.0 * EDGE_MARGIN) * (x - $floor(x));
  endfunction

  // clk_fab moves by a seeded fraction of its period, spread over four cycles so that each cycle stays
  // within 100 to 400 MHz: later at the faster clocks, earlier at the slower ones. The bus must be idle,
  // since a shortened low phase would put the read sample past the edge.
  task automatic move_fabric_phase;
    real offset;
    offset = random_unit() * fab_ns;
    fab_move = fab_ns * 1.25 <= 10.0 ? offset : offset - fab_ns;
    fab_move_cycles = 4;
    wait (fab_move_cycles == 0);
  endtask

  // rst_pix_n falls a fraction of a period after the current edge. With cycles 0 it rises before
  // the next edge, at the fraction rise; otherwise it stays low over that many edges and rises
  // the fraction rise after the last.
  task automatic pixel_reset(input real fall, input int cycles, input real rise);
    #(fall * pix_ns);
    rst_pix_n = 1'b0;
    reset_fab_phase = ($realtime - fab_edge_ns) / fab_ns;
    fall_bins[int'($floor(fall * 8.0))]++;
    phase_bins[reset_fab_phase >= 1.0 ? 7 : int'($floor(reset_fab_phase * 8.0))]++;
    pix_in_valid = 1'b0;
    in_index = 0;
    out_index = 0;
    clear_seen();
    if (cycles == 0) begin
      #((rise - fall) * pix_ns);
    end else begin
      repeat (cycles) @(posedge clk_pix);
      #(rise * pix_ns);
    end
    rst_pix_n = 1'b1;
  endtask

  // a pulse between two edges falls in the first part of the cycle so that it has room to last
  task automatic random_reset(input int cycles);
    real fall;
    real rise;
    fall = EDGE_MARGIN + (1.0 - 2.0 * EDGE_MARGIN) * random_unit();
    if (cycles == 0) begin
      fall = EDGE_MARGIN + 0.6 * (fall - EDGE_MARGIN);
      rise = fall + EDGE_MARGIN + (1.0 - 3.0 * EDGE_MARGIN - fall) * random_unit();
    end else begin
      rise = EDGE_MARGIN + (1.0 - 2.0 * EDGE_MARGIN) * random_unit();
    end
    pixel_reset(fall, cycles, rise);
  endtask

  task automatic idle_reset(input int cycles, input string what);
    stage = what;
    move_fabric_phase();
    @(posedge clk_pix);
    random_reset(cycles);
    settle();
    check_counts(what);
  endtask

  // rst_fab_n low over the given number of clk_fab edges, with a held last pixel let go after
  // release_after cycles unless that is 0
  task automatic fabric_reset(input int cycles, input int release_after);
    int last;
    last = cycles > release_after ? cycles : release_after;
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    bus_idle();
    fabric_fall_before_ns = fabric_fall_ns;
    fabric_fall_ns = $realtime;
    for (int c = 1; c <= last; c++) begin
      @(negedge clk_fab);
      if (!rst_fab_n && irq !== 1'b0) begin
        fail($sformatf("irq is %b while rst_fab_n is low", irq));
      end
      if (c == cycles) begin
        rst_fab_n = 1'b1;
        fabric_rise_ns = $realtime;
        offset_known = 0;
        irq_enabled = 0;
        irq_clear_ns = 0.0;
        irq_clear_edge = 0;
      end
      if (c == release_after) begin
        hold_last = 0;
      end
    end
  endtask

  // both resets, then the configuration of every frame
  task automatic bring_up;
    logic [31:0] status;

    $assertoff;
    monitor_on = 0;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    bus_idle();
    ahb_haddr = 12'd0;
    ahb_hwdata = 32'd0;
    pix_in_valid = 1'b0;
    pix_in_data = 64'd0;
    pix_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 12'd0;
    in_index = 0;
    frames_to_send = 0;
    out_index = 0;
    hold_last = 0;
    clear_seen();
    irq_enabled = 0;
    irq_clear_ns = 0.0;
    irq_clear_edge = 0;
    irq_wrong = 0;
    offset_known = 0;
    frames_offset = 0;
    fabric_fall_ns = $realtime;
    fabric_fall_before_ns = $realtime;

    repeat (8) @(negedge clk_fab);
    $asserton;
    rst_fab_n = 1'b1;
    fabric_rise_ns = $realtime;
    irq_watch = 1;
    @(posedge clk_pix);
    #(0.3 * pix_ns);
    rst_pix_n = 1'b1;
    monitor_on = 1;

    expect_within("pixel side out of reset", 1000.0 * pix_ns + 20.0 * fab_ns);
    status = 32'd2;
    while (status[1] !== 1'b0) begin
      bus_read(REG_STATUS, status);
    end
    expect_done();

    bus_write(REG_CTRL, 32'd1);
    bus_write(REG_WIDTH, 32'(WIDTH));
    bus_write(REG_HEIGHT, 32'(HEIGHT));
    bus_write(REG_RINGS, 32'd0);
    bus_write(REG_COMMIT, 32'd1);
    enable_irq();
    clear_irq("bring-up");
    check_counts("bring-up");
  endtask

  // frames stream back to back, and rst_pix_n falls d edges after the edge of a frame's last output
  // pixel, low over 1 to 40 edges or, where the length is 0, for part of one cycle between two edges.
  // A reset over one edge that falls late and rises early is shorter than a cycle too.
  function automatic int reset_cycles(input int spacing);
    case (spacing)
      0: reset_cycles = 1;    1: reset_cycles = 40;   2: reset_cycles = 2;
      3: reset_cycles = 17;   4: reset_cycles = 5;    5: reset_cycles = 33;
      6: reset_cycles = 9;    7: reset_cycles = 0;    8: reset_cycles = 26;
      9: reset_cycles = 3;    10: reset_cycles = 12;  11: reset_cycles = 38;
      12: reset_cycles = 6;   13: reset_cycles = 21;  14: reset_cycles = 1;
      15: reset_cycles = 30;  16: reset_cycles = 0;   17: reset_cycles = 14;
      18: reset_cycles = 4;   19: reset_cycles = 35;  default: reset_cycles = 24;
    endcase
  endfunction

  task automatic spacing_trials;
    string what;
    int target;
    real fall;
    real rise;

    frames_to_send = 1 << 20;
    for (int d = 0; d < SPACINGS; d++) begin
      fall = spread(fall_start, FALL_STEP, d);
      if (reset_cycles(d) == 0) begin
        fall = EDGE_MARGIN + 0.6 * (fall - EDGE_MARGIN);
        rise = fall + EDGE_MARGIN + (1.0 - 3.0 * EDGE_MARGIN - fall) * random_unit();
        what = $sformatf("spacing %0d, reset between edges from %0.3f to %0.3f of the clk_pix cycle",
                         d, fall, rise);
      end else begin
        rise = spread(rise_start, RISE_STEP, d);
        what = $sformatf("spacing %0d, reset over %0d clk_pix edges, falling %0.3f after the edge and rising %0.3f after the last",
                         d, reset_cycles(d), fall, rise);
      end
      move_fabric_phase();
      target = frames_done + 1;
      wait_frames(target, what);
      if ($realtime != done_ns[done_ns.size() - 1]) begin
        fail($sformatf("%s: the bench missed the edge of the last pixel", what));
      end
      repeat (d) @(posedge clk_pix);
      pixel_reset(fall, reset_cycles(d), rise);
      what = $sformatf("%s, %0.3f of the clk_fab cycle", what, reset_fab_phase);
      settle();
      check_counts(what);
      clear_irq(what);
      expect_quiet(target, what);
    end
  endtask

  // pixel resets with no frame in flight, after odd and even frame counts
  task automatic idle_resets;
    frames_to_send = 1;
    wait_frames(frames_done + 1, "one frame");
    settle();
    check_counts("one frame");
    clear_irq("one frame");
    idle_reset(0, "short idle reset after one frame");
    idle_reset(40, "long idle reset with no frame since the last reset");

    send_frames(2, "two frames");
    settle();
    check_counts("two frames");
    clear_irq("two frames");
    idle_reset(40, "long idle reset after two frames");
    idle_reset(1, "one-cycle idle reset with no frame since the last reset");
  endtask

  // pixel resets in the middle of a frame
  task automatic dropped_frames;
    move_fabric_phase();
    frames_to_send = 1;
    expect_within("input of a dropped frame", frame_ns());
    wait (in_index >= 100);
    expect_done();
    random_reset(3);
    settle();
    check_counts("reset after 100 input pixels");

    move_fabric_phase();
    frames_to_send = 1;
    expect_within("output of a dropped frame", frame_ns());
    wait (out_index >= FRAME_PIXELS / 2);
    expect_done();
    random_reset(20);
    settle();
    check_counts("reset in the middle of the output");

    move_fabric_phase();
    frames_to_send = 1;
    hold_last_pixel("reset with the last output pixel held");
    random_reset(1);
    hold_last = 0;
    settle();
    check_counts("reset with the last output pixel held");
  endtask

  // fabric resets, with frames streaming back to back and the last pixel held where a frame must
  // complete at a set time
  task automatic fabric_resets;
    int target;

    fabric_reset(1, 0);
    settle();
    check_counts("one-cycle fabric reset, idle");
    enable_irq();

    frames_to_send = 7;
    target = frames_done + 1;
    wait_frames(target, "first frame after a fabric reset");
    settle();
    check_counts("first frame after a fabric reset");
    expect_quiet(target, "first frame after a fabric reset");

    target++;
    wait_frames(target, "fabric reset just after a frame completed");
    fabric_reset(1, 0);
    settle();
    check_counts("fabric reset just after a frame completed");
    enable_irq();
    expect_quiet(target, "fabric reset just after a frame completed");

    target++;
    hold_last_pixel("frame completing in a long fabric reset");
    fabric_reset(30, 10);
    settle();
    check_counts("frame completing in a long fabric reset");
    enable_irq();
    expect_quiet(target, "frame completing in a long fabric reset");

    target++;
    hold_last_pixel("frame completing 2 cycles after a fabric reset");
    fabric_reset(1, 3);
    settle();
    check_counts("frame completing 2 cycles after a fabric reset");
    enable_irq();
    expect_quiet(target, "frame completing 2 cycles after a fabric reset");

    target++;
    hold_last_pixel("frame completing 6 cycles after a fabric reset");
    fabric_reset(1, 7);
    settle();
    check_counts("frame completing 6 cycles after a fabric reset");
    enable_irq();
    clear_irq("frame completing 6 cycles after a fabric reset");
    expect_quiet(target, "frame completing 6 cycles after a fabric reset");

    for (int f = 0; f < 2; f++) begin
      target++;
      wait_frames(target, "frames after the fabric resets");
      settle();
      check_counts("frames after the fabric resets");
      clear_irq("frames after the fabric resets");
      expect_quiet(target, "frames after the fabric resets");
    end

    fabric_reset(30, 0);
    settle();
    check_counts("long fabric reset, idle");
    enable_irq();

    // seven frames since the last pixel reset
    idle_reset(40, "long idle reset after seven frames");
  endtask

  initial begin
    pix_ns = 0.625;
    void'($value$plusargs("period_ns=%f", pix_ns));
    void'($value$plusargs("pix_ns=%f", pix_ns));
    fab_ns = 2.5;
    void'($value$plusargs("fab_ns=%f", fab_ns));
    fab_ns_after = 0.0;
    void'($value$plusargs("fab_ns_after=%f", fab_ns_after));
    checks = "all";
    void'($value$plusargs("checks=%s", checks));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) begin
      random_state = 32'h2545f491;
    end
    fall_start = random_unit();
    rise_start = random_unit();
    fab_start = random_unit() * fab_ns;

    error_count = 0;
    monitor_on = 0;
    stage = "bring-up";
    stage_deadline = 0.0;
    frames_done = 0;
    reference_known = 0;
    fab_edges = 0;
    fab_edge_ns = 0.0;
    fab_move = 0.0;
    fab_move_cycles = 0;
    irq_watch = 0;
    irq_before = 0;
    enabled_before = 0;
    irq_latency = 0;

    // the fabric clock starts at a seeded offset from the pixel clock
    clk_pix = 1'b0;
    clk_fab = 1'b0;
    fork
      forever begin
        #(pix_ns - $floor(pix_ns * 500.0 + 0.5) / 1000.0);
        clk_pix = 1'b1;
        #($floor(pix_ns * 500.0 + 0.5) / 1000.0);
        clk_pix = 1'b0;
      end
      begin
        #(fab_start);
        forever begin
          if (fab_move_cycles > 0) begin
            #(fab_ns - $floor(fab_ns * 500.0 + 0.5) / 1000.0 + fab_move / 4.0);
            fab_move_cycles--;
          end else begin
            #(fab_ns - $floor(fab_ns * 500.0 + 0.5) / 1000.0);
          end
          clk_fab = 1'b1;
          #($floor(fab_ns * 500.0 + 0.5) / 1000.0);
          clk_fab = 1'b0;
        end
      end
    join_none

    // a second pass, after both resets, runs the checks at another clk_fab period
    for (int pass = 0; pass < (fab_ns_after > 0.0 ? 2 : 1); pass++) begin
      if (pass == 1) begin
        irq_watch = 0;
        monitor_on = 0;
        rst_pix_n = 1'b0;
        rst_fab_n = 1'b0;
        @(negedge clk_fab);
        fab_ns = fab_ns_after;
      end
      $display("clk_pix %0.4f ns, clk_fab %0.4f ns, checks %s", pix_ns, fab_ns, checks);
      bring_up();
      if (checks != "events") begin
        spacing_trials();
      end
      if (checks != "spacing") begin
        idle_resets();
        dropped_frames();
        fabric_resets();
      end
    end
    finish_run();
  end

endmodule
