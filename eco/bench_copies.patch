revised testbench: counts the copies that the pixel side receives after each pixel reset (run copies), and expects one copy after bring-up

--- a/tb/dof_engine_tb.sv
+++ b/tb/dof_engine_tb.sv
@@ -67,6 +67,19 @@ module dof_engine_tb;
   // the scenes run gives one while stripe 7 is in the middle of the resized frame.
   localparam int PULSE_OUTPUTS = 200;
 
+  // copies run. A trial is a bus script by clk_fab cycle, with a read of STATUS (of COMMIT once
+  // STATUS[1] has fallen) in every cycle that holds no write, so that the cycle of the fall is seen.
+  // A trial ends once COMMIT has read 0 for TRIAL_SETTLE cycles.
+  localparam int  TRIAL_LIMIT    = 3000;
+  localparam int  TRIAL_SETTLE   = 16;
+  localparam int  FABRIC_CYCLES  = 3;
+  localparam real LONG_RESET_NS  = 12.0;
+  localparam real SHORT_RESET_NS = 1.2;
+  localparam int  SWEEP_COMMIT   = 5;
+  localparam int  SWEEP_MARGIN   = 3;
+  localparam int  FALL_OFFSETS   = 3;
+  localparam int  COPY_FRAMES    = 64;
+
   logic        clk_pix;
   logic        rst_pix_n;
   logic        clk_fab;
@@ -206,6 +219,24 @@ module dof_engine_tb;
   real irq_clear_ns;
   bit  irq_seen;
 
+  // copies run: script, results and the copies seen at pix_in_ready
+  int          script_pixel_reset;
+  real         script_reset_ns;
+  int          script_fabric_reset;
+  int          script_cycle [$];
+  logic [11:0] script_address [$];
+  logic [31:0] script_value [$];
+  bit          script_traffic;
+  int          fall_first;
+  int          fall_last;
+  bit          sent_after_fabric;
+  bit          copy_watch;
+  int          copy_rises;
+  int          copy_falls;
+  bit          copy_level;
+  int          restart_frame;
+  bit          drained_before [int];
+
   function automatic int next_random(input int range);
     random_state = random_state ^ (random_state << 13);
     random_state = random_state ^ (random_state >> 17);
@@ -455,6 +486,20 @@ module dof_engine_tb;
     end
   end
 
+  // with nothing offered, every applied copy with the enable set raises pix_in_ready, after a short
+  // fall if the engine was enabled already
+  always @(posedge clk_pix) begin
+    if (copy_watch) begin
+      if (pix_in_ready === 1'b1 && !copy_level) begin
+        copy_rises++;
+      end
+      if (pix_in_ready !== 1'b1 && copy_level) begin
+        copy_falls++;
+      end
+      copy_level = pix_in_ready === 1'b1;
+    end
+  end
+
   task automatic accept_input;
     input_taken = 1;
     last_activity = pix_cycle;
@@ -466,6 +511,9 @@ module dof_engine_tb;
     if (hold_watch && drive_pos == 1) begin
       watch_hold_input();
     end
+    if (drive_pixel == 0 && drive_pos > 0) begin
+      drained_before[drive_pos] = outputs_left(drive_pos - 1) == 0;
+    end
     drive_pixel++;
     if (drive_pixel == frame_pixels(schedule[drive_pos])) begin
       drive_pixel = 0;
@@ -870,17 +918,265 @@ module dof_engine_tb;
     offer_now();
   endtask
 
-  task automatic fabric_reset(input int cycles);
-    @(negedge clk_fab);
-    rst_fab_n = 1'b0;
-    ahb_idle();
+  task automatic note_fabric_reset;
     frames_since_fabric_reset = 0;
     irq_enable_shadow = 0;
     irq_enable_ns = $realtime;
     irq_clear_ns = $realtime;
+  endtask
+
+  task automatic fabric_reset(input int cycles);
+    @(negedge clk_fab);
+    rst_fab_n = 1'b0;
+    ahb_idle();
+    note_fabric_reset();
     repeat (cycles) @(negedge clk_fab);
   endtask
 
+  // copy trials
+  task automatic script_clear;
+    script_pixel_reset = -1;
+    script_reset_ns = LONG_RESET_NS;
+    script_fabric_reset = -1;
+    script_cycle.delete();
+    script_address.delete();
+    script_value.delete();
+  endtask
+
+  // writes are added in the order of their cycles
+  task automatic script_write(input int cycle, input logic [11:0] address, input logic [31:0] value);
+    script_cycle.push_back(cycle);
+    script_address.push_back(address);
+    script_value.push_back(value);
+  endtask
+
+  // rst_pix_n low for the given time; in traffic the input restarts with a new frame at the release
+  task automatic pixel_pulse(input real length_ns);
+    rst_pix_n = 1'b0;
+    drive_enable = 0;
+    pix_in_valid = 1'b0;
+    out_waiting = 0;
+    copy_watch = 0;
+    #(length_ns);
+    if (script_traffic) begin
+      restart_frame = drive_pos + 1;
+      for (int s = 0; s < 8; s++) begin
+        stripe_count[s] = 0;
+      end
+      check_pos = restart_frame;
+      drive_pos = restart_frame;
+      drive_pixel = 0;
+      drive_enable = 1;
+    end
+    copy_rises = 0;
+    copy_falls = 0;
+    copy_level = 0;
+    copy_watch = !script_traffic;
+    rst_pix_n = 1'b1;
+    if (script_traffic) begin
+      offer_now();
+    end
+  endtask
+
+  // The transfer of script cycle i has its data phase in cycle i. A reset placed in cycle i is
+  // asserted in the middle of that cycle, and a write in cycle i takes effect at its end.
+  task automatic run_script(input string what);
+    int          next_write;
+    int          kind;
+    int          next_kind;
+    logic [11:0] write_address;
+    logic [31:0] write_data;
+    int          last_high;
+    bit          high_seen;
+    bit          fabric_clear;
+    int          last_write;
+    int          quiet;
+    bit          done;
+
+    fall_first = -1;
+    fall_last = -1;
+    sent_after_fabric = 0;
+    next_write = 0;
+    kind = 0;
+    last_high = -1;
+    high_seen = 0;
+    fabric_clear = 0;
+    quiet = 0;
+    done = 0;
+    write_address = '0;
+    write_data = '0;
+    last_write = script_cycle.size() > 0 ? script_cycle[script_cycle.size() - 1] : -1;
+    last_activity = pix_cycle;
+
+    for (int i = 0; i <= TRIAL_LIMIT && !done; i++) begin
+      @(negedge clk_fab);
+      if (kind == 3) begin
+        ahb_hwdata = write_data;
+      end
+      if (i == script_pixel_reset + 1) begin
+        fork
+          pixel_pulse(script_reset_ns);
+        join_none
+      end
+      if (script_fabric_reset >= 0 && i == script_fabric_reset + 1) begin
+        rst_fab_n = 1'b0;
+        note_fabric_reset();
+        fabric_clear = 1;
+      end else if (script_fabric_reset >= 0 && i == script_fabric_reset + 1 + FABRIC_CYCLES) begin
+        rst_fab_n = 1'b1;
+      end
+
+      next_kind = 0;
+      if (!rst_fab_n) begin
+        ahb_idle();
+      end else if (next_write < script_cycle.size() && script_cycle[next_write] == i) begin
+        ahb_address(script_address[next_write], 1'b1, 3'd2);
+        next_kind = 3;
+      end else if (fall_last < 0) begin
+        ahb_address(REG_STATUS, 1'b0, 3'd2);
+        next_kind = 1;
+      end else begin
+        ahb_address(REG_COMMIT, 1'b0, 3'd2);
+        next_kind = 2;
+      end
+
+      // end of the data phase of cycle i - 1
+      @(posedge clk_fab);
+      if (kind == 3) begin
+        note_write(write_address, write_data);
+        if (write_address == REG_COMMIT) begin
+          fabric_clear = 0;
+        end
+      end else if (kind == 1) begin
+        if (ahb_hrdata[1]) begin
+          high_seen = 1;
+          last_high = i - 1;
+        end else if (high_seen && fall_last < 0) begin
+          fall_first = last_high + 1;
+          fall_last = i - 1;
+        end
+      end else if (kind == 2) begin
+        if (ahb_hrdata[0] !== 1'b0) begin
+          quiet = 0;
+          sent_after_fabric |= fabric_clear;
+        end else if (i - 1 > last_write) begin
+          quiet++;
+        end
+        done = quiet >= TRIAL_SETTLE;
+      end
+
+      kind = next_kind;
+      if (next_kind == 3) begin
+        write_address = script_address[next_write];
+        write_data = script_value[next_write];
+        next_write++;
+      end
+    end
+
+    @(negedge clk_fab);
+    if (kind == 3) begin
+      ahb_hwdata = write_data;
+    end
+    ahb_idle();
+    @(posedge clk_fab);
+    if (!done) begin
+      fail($sformatf("%s: no end within %0d clk_fab cycles (STATUS[1] fell in cycle %0d)", what, TRIAL_LIMIT, fall_last));
+    end
+  endtask
+
+  // the copies applied since the last pixel reset, as rises and falls of pix_in_ready
+  function automatic bit copies_seen(input bit enables [$]);
+    int rises;
+    int falls;
+    bit level;
+    rises = 0;
+    falls = 0;
+    level = 0;
+    foreach (enables[n]) begin
+      falls += level;
+      rises += enables[n];
+      level = enables[n];
+    end
+    copies_seen = copy_rises == rises && copy_falls == falls;
+  endfunction
+
+  task automatic expect_copies(input string what, input bit enables [$], input string single);
+    string list;
+    string extra;
+    list = "";
+    foreach (enables[n]) begin
+      list = {list, n > 0 ? ", " : "", $sformatf("%0d", enables[n])};
+    end
+    extra = "";
+    if (single != "") begin
+      extra = $sformatf(", so %s was applied %0d times", single, copy_rises);
+    end
+    if (!copies_seen(enables)) begin
+      fail($sformatf("%s: pix_in_ready rose %0d and fell %0d times after the pixel reset, expected the copies with the enables {%s}%s",
+                     what, copy_rises, copy_falls, list, extra));
+    end
+  endtask
+
+  // a copy with the given enable, sent and applied
+  task automatic settle_commit(input bit enable);
+    logic [31:0] data;
+    int polls;
+    ahb_write_sequence('{REG_CTRL, REG_COMMIT}, '{32'(enable), 32'd1});
+    polls = 0;
+    do begin
+      ahb_read(REG_COMMIT, data);
+      polls++;
+    end while (data !== 32'd0 && polls < TRIAL_LIMIT);
+    if (data !== 32'd0) begin
+      fail("COMMIT never read 0 after a commit");
+    end
+    fab_wait(TRIAL_SETTLE);
+    last_activity = pix_cycle;
+  endtask
+
+  // clk_fab cycles from the data phase of a commit until the first read of COMMIT at 0
+  task automatic measure_transfer(output int cycles);
+    cycles = 0;
+    @(negedge clk_fab);
+    ahb_address(REG_COMMIT, 1'b1, 3'd2);
+    @(negedge clk_fab);
+    ahb_hwdata = 32'd1;
+    ahb_address(REG_COMMIT, 1'b0, 3'd2);
+    @(posedge clk_fab);
+    for (int j = 1; j < TRIAL_LIMIT && cycles == 0; j++) begin
+      @(posedge clk_fab);
+      if (ahb_hrdata === 32'd0) begin
+        cycles = j;
+      end
+    end
+    @(negedge clk_fab);
+    ahb_idle();
+    @(posedge clk_fab);
+    if (cycles == 0) begin
+      fail("COMMIT never read 0 after a commit");
+    end
+    fab_wait(TRIAL_SETTLE);
+  endtask
+
+  // in traffic: a second copy during the first frame after the reset drains the engine after that frame
+  task automatic expect_drains(input string what, input int copies);
+    int first;
+    first = restart_frame;
+    wait_input(first + 1, 1);
+    if (drained_before[first + 1] && copies == 1) begin
+      fail($sformatf("%s: the first frame after the pixel reset was followed by a drain, so a second copy arrived during it", what));
+    end
+    if (!drained_before[first + 1] && copies > 1) begin
+      fail($sformatf("%s: the first frame after the pixel reset was not followed by a drain, so the second copy was missing", what));
+    end
+    if (copies > 1) begin
+      wait_input(first + 2, 1);
+      if (drained_before[first + 2]) begin
+        fail($sformatf("%s: the second frame after the pixel reset was followed by a drain, so a third copy arrived", what));
+      end
+    end
+  endtask
+
   // bring-up: both resets from time zero, fabric released first
   task automatic bring_up(input bit check_registers, input bit hold_input = 0);
     logic [31:0] data;
@@ -1222,15 +1518,248 @@ module dof_engine_tb;
     expect_irq(1, "after the restarted frame 1");
   endtask
 
+  // Configuration copies over pixel resets. Idle trials count the copies at pix_in_ready, each twice:
+  // with the older copy's enable clear, so that only the newer one shows, and with both set, so
+  // that every copy shows. Traffic trials then repeat each case with frames streaming.
+  task automatic scenario_copies;
+    int    transfer;
+    int    predicted;
+    int    low;
+    int    high;
+    int    commit_cycle;
+    int    before_rises;
+    string what;
+    string label;
+    bit    none [$];
+    int    both_seen;
+
+    bring_up(0, 1);
+    script_traffic = 0;
+
+    // reset in every cycle of a transfer, and a few either side
+    measure_transfer(transfer);
+    $display("a transfer lasts %0d clk_fab cycles from the commit until COMMIT reads 0", transfer);
+    for (int r = -SWEEP_MARGIN; r <= transfer + SWEEP_MARGIN; r++) begin
+      for (int length = 0; length < 2; length++) begin
+        for (int older = 0; older < 2; older++) begin
+          settle_commit(older);
+          script_clear();
+          script_write(1, REG_CTRL, 32'd1);
+          script_write(SWEEP_COMMIT, REG_COMMIT, 32'd1);
+          script_pixel_reset = SWEEP_COMMIT + r;
+          script_reset_ns = length ? SHORT_RESET_NS : LONG_RESET_NS;
+          what = $sformatf("pixel reset of %0.1f ns in cycle %0d of a transfer, older copy with the enable %0d",
+                           script_reset_ns, r, older);
+          run_script(what);
+          expect_copies(what, '{1'b1}, older ? "" : "the newest copy");
+        end
+      end
+    end
+
+    // A commit while the first copy waits for the pixel side. Then a commit in reset after a reset
+    // in each cycle of a transfer: the first copy comes again only if the pixel side had not
+    // acknowledged it, which the ports can't show, so at least one reset point must bring both.
+    for (int first = 0; first < 2; first++) begin
+      settle_commit(!first);
+      script_clear();
+      script_write(1, REG_CTRL, 32'(first));
+      script_pixel_reset = 2;
+      script_write(4, REG_COMMIT, 32'd1);
+      script_write(8, REG_CTRL, 32'd1);
+      script_write(9, REG_COMMIT, 32'd1);
+      what = $sformatf("second commit while the first copy waits for the pixel side, first copy with the enable %0d", first);
+      run_script(what);
+      expect_copies(what, '{1'(first), 1'b1}, first ? "" : "the second copy");
+    end
+    both_seen = 0;
+    for (int r = 0; r <= transfer; r++) begin
+      for (int first = 0; first < 2; first++) begin
+        settle_commit(!first);
+        script_clear();
+        script_write(1, REG_CTRL, 32'(first));
+        script_write(SWEEP_COMMIT, REG_COMMIT, 32'd1);
+        script_pixel_reset = SWEEP_COMMIT + r;
+        script_write(SWEEP_COMMIT + r + 2, REG_CTRL, 32'd1);
+        script_write(SWEEP_COMMIT + r + 3, REG_COMMIT, 32'd1);
+        what = $sformatf("pixel reset in cycle %0d of a transfer, then a commit in reset, first copy with the enable %0d", r, first);
+        run_script(what);
+        if (first && copies_seen('{1'b1, 1'b1})) begin
+          both_seen++;
+        end else begin
+          expect_copies(what, '{1'b1}, first ? "" : "the second copy");
+        end
+      end
+    end
+    $display("a pixel reset in a transfer and a commit in reset: both copies arrived after %0d of %0d reset points", both_seen, transfer + 1);
+    if (both_seen == 0) begin
+      fail("no pixel reset in a transfer brought the unacknowledged copy and then the one committed in reset");
+    end
+
+    // a commit at the fall of STATUS[1], placed from a trial with the reset alone
+    for (int k = -FALL_OFFSETS; k <= FALL_OFFSETS; k++) begin
+      for (int older = 0; older < 2; older++) begin
+        settle_commit(older);
+        script_clear();
+        script_pixel_reset = 2;
+        what = $sformatf("pixel reset with no commit in transit, copy with the enable %0d", older);
+        run_script(what);
+        expect_copies(what, '{1'(older)}, "");
+        predicted = fall_last;
+
+        script_clear();
+        script_write(1, REG_CTRL, 32'd1);
+        script_pixel_reset = 2;
+        commit_cycle = predicted + k;
+        script_write(commit_cycle, REG_COMMIT, 32'd1);
+        run_script($sformatf("commit %0d clk_fab cycles after the fall of STATUS[1]", k));
+        low = commit_cycle - fall_last;
+        high = commit_cycle - fall_first;
+        what = $sformatf("commit %0d clk_fab cycles after the fall of STATUS[1] (seen as %0d to %0d), older copy with the enable %0d",
+                         k, low, high, older);
+        if (older) begin
+          $display("commit at offset %0d from the measured fall of STATUS[1], seen as %0d to %0d: pix_in_ready rose %0d times",
+                   k, low, high, copy_rises);
+        end
+        if (high <= 0) begin
+          expect_copies(what, '{1'b1}, older ? "" : "the newest copy");
+        end else if (low > 0) begin
+          expect_copies(what, '{1'(older), 1'b1}, older ? "" : "the newest copy");
+        end else begin
+          fail($sformatf("%s: the commit cannot be placed against the fall", what));
+        end
+      end
+    end
+
+    // a fabric reset within a pixel reset or just after it, with and without a copy in transfer
+    for (int in_transfer = 0; in_transfer < 2; in_transfer++) begin
+      for (int after = 0; after < 2; after++) begin
+        settle_commit(1);
+        script_clear();
+        script_pixel_reset = 2;
+        script_reset_ns = after ? SHORT_RESET_NS : LONG_RESET_NS;
+        if (in_transfer) begin
+          script_write(1, REG_CTRL, 32'd1);
+          script_write(3, REG_COMMIT, 32'd1);
+        end
+        script_fabric_reset = after ? 4 : 5;
+        what = $sformatf("fabric reset %0d clk_fab cycles after a pixel reset of %0.1f ns, %0d copies in transfer",
+                         script_fabric_reset - script_pixel_reset, script_reset_ns, in_transfer);
+        run_script(what);
+        if (sent_after_fabric) begin
+          fail($sformatf("%s: COMMIT read 1 after the fabric reset with no commit since", what));
+        end
+        // a copy in transfer arrives once or not at all
+        before_rises = 0;
+        if (in_transfer && copy_rises == 1 && copy_falls == 0) begin
+          before_rises = 1;
+        end else begin
+          expect_copies(what, none, "");
+        end
+        settle_commit(1);
+        if (copy_rises != before_rises + 1 || copy_falls != before_rises) begin
+          fail($sformatf("%s: pix_in_ready rose %0d and fell %0d times after the next commit, expected 1 and %0d",
+                         what, copy_rises - before_rises, copy_falls, before_rises));
+        end
+      end
+    end
+
+    // each case alone with frames streaming
+    configure_and_commit(schedule[0]);
+    fab_wait(int'(CROSSING_NS / fab_period_ns));
+    script_traffic = 1;
+    drive_hold_pos = -1;
+    drive_enable = 1;
+
+    label = "in traffic, commit while the pixel side is in reset";
+    script_clear();
+    script_pixel_reset = 2;
+    script_write(4, REG_COMMIT, 32'd1);
+    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+    run_script(label);
+    expect_drains(label, 1);
+
+    label = "in traffic, pixel reset as the copy is launched";
+    script_clear();
+    script_write(2, REG_COMMIT, 32'd1);
+    script_pixel_reset = 3;
+    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+    run_script(label);
+    expect_drains(label, 1);
+
+    label = "in traffic, acknowledgment in flight at the pixel reset";
+    script_clear();
+    script_write(2, REG_COMMIT, 32'd1);
+    script_pixel_reset = 2 + transfer - 1;
+    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+    run_script(label);
+    expect_drains(label, 1);
+
+    label = "in traffic, second commit while the first copy waits for the pixel side";
+    script_clear();
+    script_pixel_reset = 2;
+    script_write(4, REG_COMMIT, 32'd1);
+    script_write(7, REG_COMMIT, 32'd1);
+    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+    run_script(label);
+    expect_drains(label, 2);
+
+    label = "in traffic, pixel reset shorter than a clk_fab cycle";
+    script_clear();
+    script_pixel_reset = 2;
+    script_reset_ns = SHORT_RESET_NS;
+    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+    run_script(label);
+    expect_drains(label, 1);
+
+    label = "in traffic, pixel reset with no commit";
+    script_clear();
+    script_pixel_reset = 2;
+    wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+    run_script(label);
+    expect_drains(label, 1);
+    predicted = fall_last;
+    for (int k = -2; k <= 2; k += 2) begin
+      label = $sformatf("in traffic, commit %0d clk_fab cycles after the fall of STATUS[1]", k);
+      script_clear();
+      script_pixel_reset = 2;
+      script_write(predicted + k, REG_COMMIT, 32'd1);
+      wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+      run_script(label);
+      expect_drains(label, predicted + k - fall_first > 0 ? 2 : 1);
+    end
+
+    // nothing is sent after a fabric reset until the next commit, whose width is written in the
+    // first cycle after the fabric reset
+    for (int after = 0; after < 2; after++) begin
+      script_clear();
+      script_pixel_reset = 2;
+      script_reset_ns = after ? SHORT_RESET_NS : LONG_RESET_NS;
+      script_fabric_reset = after ? 4 : 3;
+      label = $sformatf("in traffic, fabric reset %0d clk_fab cycles after a pixel reset of %0.1f ns",
+                        script_fabric_reset - script_pixel_reset, script_reset_ns);
+      script_write(script_fabric_reset + 1 + FABRIC_CYCLES, REG_WIDTH, 32'(frame_width[schedule[0]]));
+      wait_input(drive_pos, frame_pixels(schedule[0]) / 8);
+      run_script(label);
+      fab_wait(TRIAL_SETTLE);
+      if (sent_after_fabric || drive_pos != restart_frame || drive_pixel != 0) begin
+        fail($sformatf("%s: a copy was sent or a pixel taken with no commit since the fabric reset", label));
+      end
+      ahb_write_sequence('{REG_HEIGHT, REG_RINGS, REG_CTRL, REG_COMMIT},
+                         '{32'(frame_height[schedule[0]]), 32'(frame_rings[schedule[0]]), 32'd1, 32'd1});
+      expect_drains(label, 1);
+      wait_frames(restart_frame + 1);
+    end
+
+    drive_hold_pos = drive_pos + 1;
+    wait_frames(drive_hold_pos);
+    final_checks();
+  endtask
+
   // uneven stripes, and a write-1-to-clear that meets the frame completion
   task automatic scenario_uneven;
     int after_done;
 
-    // The copy committed in reset arrives twice, at the release and as the resend. The input waits for
-    // both, since a copy that arrives during frame 0 would drain the engine before frame 1.
-    bring_up(0, 1);
-    expect_register(REG_COMMIT, 32'd0, "both copies sent");
-    drive_hold_pos = -1;
+    bring_up(0);
 
     wait_outputs_left(0, 16);
     irq_seen = 0;
@@ -1330,6 +1859,18 @@ module dof_engine_tb;
     irq_enable_ns = 0.0;
     irq_clear_ns = 0.0;
     irq_seen = 0;
+    script_pixel_reset = -1;
+    script_reset_ns = LONG_RESET_NS;
+    script_fabric_reset = -1;
+    script_traffic = 0;
+    fall_first = -1;
+    fall_last = -1;
+    sent_after_fabric = 0;
+    copy_watch = 0;
+    copy_rises = 0;
+    copy_falls = 0;
+    copy_level = 0;
+    restart_frame = 0;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "small";
@@ -1339,7 +1880,7 @@ module dof_engine_tb;
     random_state = 32'h9E37_79B9 ^ seed;
     bursty_input = test_name == "stalls" || test_name == "uneven";
     hold_watch = test_name == "uneven";
-    hold_checks = test_name != "resets" && test_name != "stalls";
+    hold_checks = test_name != "resets" && test_name != "stalls" && test_name != "copies";
     output_stalls = test_name == "stalls" || test_name == "scenes";
     case_dir = "tests/cases";
     void'($value$plusargs("case_dir=%s", case_dir));
@@ -1347,6 +1888,7 @@ module dof_engine_tb;
     case (test_name)
       "scenes":   case_name = "engine_scenes";
       "resets":   case_name = "rings";
+      "copies":   case_name = "rings";
       "uneven":   case_name = "engine_uneven";
       "stalls":   case_name = "resize";
       default:    case_name = test_name;
@@ -1370,11 +1912,16 @@ module dof_engine_tb;
     if (test_name == "resets") begin
       schedule = '{0, 1};
     end
+    if (test_name == "copies") begin
+      schedule = {};
+      repeat (COPY_FRAMES) schedule.push_back(0);
+    end
     $display("run %s: case %s, %0d frame(s), clk_pix %0.4f ns, seed %0d", test_name, case_name, schedule.size(), pix_period_ns, seed);
 
     case (test_name)
       "scenes":   scenario_scenes();
       "resets":   scenario_resets();
+      "copies":   scenario_copies();
       "uneven":   scenario_uneven();
       "workload": scenario_workload();
       default:    scenario_plain();
