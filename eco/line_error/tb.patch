diff -ru a/tb/ife_tb.sv b/tb/ife_tb.sv
--- a/tb/ife_tb.sv
+++ b/tb/ife_tb.sv
@@ -1401,7 +1401,7 @@
     write_register(ADDR_CHROMA_GAIN, 32'hFFFF_FFFF);
     check_register(ADDR_CHROMA_GAIN, 32'h0000_FFFF, "CHROMA_GAIN all ones");
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    check_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE all ones");
+    check_register(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
     write_register(ADDR_IRQ_ENABLE, 32'h2);
     check_register(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
     write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
@@ -2056,6 +2056,349 @@
     end
   endtask
 
+  // Line errors
+
+  // Beats of the line_error case and the flags that the model gives them
+  bit beat_user[$];
+  bit beat_last[$];
+  bit beat_pixel[$];
+  bit beat_line_error[$];
+  bit beat_frame_error[$];
+  longint beat_accepted[$];
+  int stream_first[int];
+  int stream_end[int];
+
+  task automatic load_beats(input string name, input int first, input int count);
+    string path;
+    int fd;
+    int user;
+    int last;
+    int pixel;
+    int line_error;
+    int frame_error;
+    int frame;
+    int pixels;
+    path = {case_dir, "/", name, "/beats.txt"};
+    fd = $fopen(path, "r");
+    if (fd == 0) abort_run({"cannot open ", path});
+    frame = first;
+    pixels = 0;
+    stream_first[frame] = 0;
+    while ($fscanf(fd, " %d %d %d %d %d", user, last, pixel, line_error, frame_error) == 5) begin
+      if (frame == first + count) abort_run({path, " holds more beats than its frames take"});
+      beat_user.push_back(user != 0);
+      beat_last.push_back(last != 0);
+      beat_pixel.push_back(pixel != 0);
+      beat_line_error.push_back(line_error != 0);
+      beat_frame_error.push_back(frame_error != 0);
+      beat_accepted.push_back(-1);
+      pixels = pixels + pixel;
+      if (pixels == frame_width[frame] * frame_height[frame]) begin
+        stream_end[frame] = beat_user.size();
+        frame = frame + 1;
+        pixels = 0;
+        if (frame < first + count) stream_first[frame] = beat_user.size();
+      end
+    end
+    $fclose(fd);
+    if (frame != first + count) abort_run($sformatf("%s ends in stream %0d of %0d", path, frame - first, count));
+    note($sformatf("beats of %s loaded: %0d beats in %0d streams", name, beat_user.size(), count));
+  endtask
+
+  // Drive the beats of one stream, dropped ones included, with the row gap after every W pixels
+  task automatic send_stream(input int frame);
+    int width;
+    int base;
+    int pixel_index;
+    bit accepted;
+    width = frame_width[frame];
+    base = frame_input_base[frame];
+    pixel_index = 0;
+    input_abort = 0;
+    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) beat_accepted[beat] = -1;
+    align_core();
+    note($sformatf("stream %s (%0dx%0d, %0d beats) starts", frame_name[frame], width, frame_height[frame],
+                   stream_end[frame] - stream_first[frame]));
+    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) begin
+      s_axis_tdata = beat_pixel[beat] ? input_words[base + pixel_index] : random_word() & 32'h0FFF_FFFF;
+      s_axis_tuser = beat_user[beat];
+      s_axis_tlast = beat_last[beat];
+      s_axis_tvalid = 1'b1;
+      wait_input_accept($sformatf("stream %s beat %0d", frame_name[frame], beat - stream_first[frame]), accepted);
+      if (!accepted) return;
+      beat_accepted[beat] = core_cycle;
+
+      // Record a pixel
+      if (beat_pixel[beat]) begin
+        accept_cycles.push_back(core_cycle);
+        if (pixel_index == 0) begin
+          input_row = 0;
+          sof_cycle = core_cycle;
+          expected_frames.push_back(frame);
+          frames_started = frames_started + 1;
+        end
+        pixel_index = pixel_index + 1;
+      end
+      #1;
+
+      // Keep the row gap
+      if (beat_pixel[beat] && pixel_index % width == 0) begin
+        input_row = pixel_index / width;
+        s_axis_tvalid = 1'b0;
+        s_axis_tuser = 1'b0;
+        s_axis_tlast = 1'b0;
+        repeat (ROW_BLANK) begin
+          @(posedge core_clk);
+          if (input_abort) return;
+        end
+        #1;
+      end
+    end
+    s_axis_tvalid = 1'b0;
+    s_axis_tuser = 1'b0;
+    s_axis_tlast = 1'b0;
+  endtask
+
+  // Expected status edges of one stream's flags
+  // A beat accepted on core edge k starts a two-cycle pulse on edge k + 2,
+  // unless it falls within the pulse of an earlier beat, and the first
+  // cfg_clk edge after that, an odd core edge, sets the status bit.
+  task automatic flag_edges(input int frame, input int bit_index, output longint edges[$]);
+    longint pulse_start;
+    longint accepted;
+    bit flag;
+    edges.delete();
+    pulse_start = -100;
+    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) begin
+      flag = bit_index == 2 ? beat_line_error[beat] : beat_frame_error[beat];
+      accepted = beat_accepted[beat];
+      if (flag && accepted >= 0 && accepted > pulse_start) begin
+        pulse_start = accepted + 2;
+        edges.push_back(pulse_start % 2 == 1 ? pulse_start + 2 : pulse_start + 1);
+      end
+    end
+  endtask
+
+  function automatic bit stream_flags(input int frame, input int bit_index);
+    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) begin
+      if (beat_accepted[beat] >= 0 && (bit_index == 2 ? beat_line_error[beat] : beat_frame_error[beat])) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Interrupt edges, by the core edge that changed irq
+  // Sample at the falling edge, where core_cycle still names the rising edge
+  // on which irq changed.
+  bit irq_watch = 0;
+  bit stream_running = 0;
+  logic irq_seen = 1'b0;
+  longint irq_rises[$];
+  longint irq_falls[$];
+
+  always @(negedge core_clk) begin
+    if (irq_watch && irq === 1'b1 && irq_seen !== 1'b1) irq_rises.push_back(core_cycle);
+    if (irq_watch && irq === 1'b0 && irq_seen === 1'b1) irq_falls.push_back(core_cycle);
+    irq_seen = irq;
+  end
+
+  // Send a stream with one status bit alone enabled, clear that bit on every
+  // rise of irq, and compare the rises with the model's flags and the falls
+  // with the clears
+  task automatic watched_stream(input int frame, input int bit_index);
+    logic [31:0] mask;
+    logic [31:0] status;
+    logic [31:0] expected_status;
+    longint expected[$];
+    longint clears[$];
+    mask = 32'(1) << bit_index;
+    write_register(ADDR_IRQ_ENABLE, mask);
+    write_register(ADDR_IRQ_STATUS, 32'h7);
+    commit_settings(frame);
+    check_irq(0, "before a watched stream");
+    irq_rises.delete();
+    irq_falls.delete();
+    irq_watch = 1;
+    stream_running = 1;
+    fork
+      begin
+        send_stream(frame);
+        wait_frames_checked();
+        wait_cfg(8);
+        stream_running = 0;
+      end
+      while (stream_running) begin
+        wait (irq === 1'b1 || !stream_running);
+        if (stream_running) begin
+          write_register(ADDR_IRQ_STATUS, mask);
+          clears.push_back(2 * write_handshake_cfg_cycle - 1);
+        end
+      end
+    join
+    irq_watch = 0;
+
+    // Compare the rises with the flags and the falls with the clears
+    flag_edges(frame, bit_index, expected);
+    if (irq_rises.size() != expected.size()) begin
+      report_error($sformatf("stream %s: irq rose %0d times with bit %0d alone enabled, the model flags %0d events",
+                             frame_name[frame], irq_rises.size(), bit_index, expected.size()));
+    end
+    for (int i = 0; i < irq_rises.size() && i < expected.size(); i++) begin
+      if (irq_rises[i] != expected[i]) begin
+        report_error($sformatf("stream %s: bit %0d event %0d set on core edge %0d, expected %0d", frame_name[frame],
+                               bit_index, i, irq_rises[i], expected[i]));
+      end
+      if (i > 0 && i <= clears.size() && expected[i] <= clears[i - 1] + 2) begin
+        report_error($sformatf("stream %s: event %0d comes before the bench can clear event %0d", frame_name[frame], i, i - 1));
+      end
+    end
+    if (irq_falls.size() != clears.size()) begin
+      report_error($sformatf("stream %s: irq fell %0d times for %0d clears", frame_name[frame], irq_falls.size(), clears.size()));
+    end
+    for (int i = 0; i < irq_falls.size() && i < clears.size(); i++) begin
+      if (irq_falls[i] != clears[i]) begin
+        report_error($sformatf("stream %s: irq fell on core edge %0d, the clear was on %0d", frame_name[frame],
+                               irq_falls[i], clears[i]));
+      end
+    end
+    note($sformatf("stream %s: %0d events of bit %0d, each on its expected edge, and %0d clears", frame_name[frame],
+                   expected.size(), bit_index, clears.size()));
+
+    // Check the other bits
+    expected_status = 32'h1;
+    if (bit_index == 2 && stream_flags(frame, 1)) expected_status = expected_status | 32'h2;
+    if (bit_index == 1 && stream_flags(frame, 2)) expected_status = expected_status | 32'h4;
+    read_register(ADDR_IRQ_STATUS, status);
+    if (status !== expected_status) begin
+      report_error($sformatf("stream %s: IRQ_STATUS 0x%0h, expected 0x%0h", frame_name[frame], status, expected_status));
+    end
+    check_irq(0, $sformatf("stream %s with bit %0d clear", frame_name[frame], bit_index));
+  endtask
+
+  task automatic run_line_error();
+    int first;
+    int count;
+    int started;
+    longint enable_edge;
+    longint expected[$];
+    load_case("line_error", first, count);
+    load_beats("line_error", first, count);
+    if (count < 5) abort_run("the line_error case needs five streams");
+    ready_mode = READY_ALWAYS;
+
+    // Read back IRQ_ENABLE bit 2
+    write_register(ADDR_IRQ_ENABLE, 32'h4);
+    check_register(ADDR_IRQ_ENABLE, 32'h4, "IRQ_ENABLE bit 2 alone");
+    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    check_register(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
+    write_register(ADDR_IRQ_ENABLE, 32'h3);
+    check_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE bit 2 cleared");
+    write_register(ADDR_IRQ_ENABLE, 32'h4, OKAY, 4'b1110);
+    check_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written without byte 0");
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
+    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS written with ones while clear");
+    check_irq(0, "nothing set");
+    note("IRQ_ENABLE bit 2 checked");
+
+    // Check every event's edge against the model
+    watched_stream(first, 2);
+    watched_stream(first + 2, 2);
+    watched_stream(first + 3, 2);
+    watched_stream(first + 4, 1);
+
+    // Clear bits 0 and 1 beside a set bit 2, then bit 2 alone
+    write_register(ADDR_IRQ_STATUS, 32'h0);
+    check_register(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after writing 0");
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFB);
+    check_register(ADDR_IRQ_STATUS, 32'h4, "LINE_ERROR kept by a clear of bits 0 and 1");
+    check_irq(0, "LINE_ERROR set with only FRAME_ERROR enabled");
+    write_register(ADDR_IRQ_ENABLE, 32'h4);
+    check_irq(1, "LINE_ERROR enabled while set");
+    write_register(ADDR_IRQ_ENABLE, 32'h3);
+    check_irq(0, "LINE_ERROR disabled while set");
+    write_register(ADDR_IRQ_ENABLE, 32'h4);
+    write_register(ADDR_IRQ_STATUS, 32'h4, OKAY, 4'b1110);
+    check_register(ADDR_IRQ_STATUS, 32'h4, "LINE_ERROR written without byte 0");
+    check_irq(1, "LINE_ERROR still set");
+    write_register(ADDR_IRQ_STATUS, 32'h4);
+    check_register(ADDR_IRQ_STATUS, 32'h0, "LINE_ERROR cleared");
+    check_irq(0, "LINE_ERROR cleared");
+    note("write-one clears of bit 2 checked");
+
+    // Core reset in mid-frame keeps bit 2, its enable and irq
+    write_register(ADDR_IRQ_ENABLE, 32'h4);
+    commit_settings(first);
+    started = frames_started;
+    fork
+      send_stream(first);
+      begin
+        wait (frames_started > started);
+        wait (irq === 1'b1);
+        wait (input_row >= 7);
+        wait_core(random_range(8, 80));
+        irq_falls.delete();
+        irq_watch = 1;
+        random_phase();
+        fork
+          pulse_resets(RESET_CORE);
+          check_register(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS during the core reset");
+        join
+      end
+    join
+    wait_core(200);
+    irq_watch = 0;
+    if (irq_falls.size() != 0) report_error("irq fell through a core reset with LINE_ERROR set");
+    check_irq(1, "LINE_ERROR after the core reset");
+    check_register(ADDR_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after the core reset");
+    check_register(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS after the core reset");
+    write_register(ADDR_IRQ_STATUS, 32'h4);
+    check_register(ADDR_IRQ_STATUS, 32'h2, "FRAME_ERROR kept by a clear of bit 2");
+    check_irq(0, "LINE_ERROR cleared after the core reset");
+    note("core reset in mid-frame checked");
+    watched_stream(first + 1, 2);
+
+    // A cfg reset in mid-frame clears bit 2 and its enable, and a later line error sets it again
+    write_register(ADDR_IRQ_STATUS, 32'h7);
+    write_register(ADDR_IRQ_ENABLE, 32'h4);
+    commit_settings(first + 2);
+    started = frames_started;
+    enable_edge = 0;
+    fork
+      send_stream(first + 2);
+      begin
+        wait (frames_started > started);
+        wait (irq === 1'b1);
+        check_register(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS before the cfg reset");
+        wait (input_row >= 4);
+        wait_core(random_range(8, 80));
+        random_phase();
+        pulse_resets(RESET_CFG);
+        check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS in the first cycle after cfg_rst_n");
+        check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cfg_rst_n");
+        check_irq(0, "after cfg_rst_n");
+        irq_rises.delete();
+        irq_watch = 1;
+        write_register(ADDR_IRQ_ENABLE, 32'h4);
+        enable_edge = 2 * write_handshake_cfg_cycle - 1;
+      end
+    join
+    wait_frames_checked();
+    wait_cfg(8);
+    irq_watch = 0;
+    flag_edges(first + 2, 2, expected);
+    while (expected.size() > 0 && expected[0] <= enable_edge) void'(expected.pop_front());
+    if (expected.size() == 0 || irq_rises.size() != 1 || irq_rises[0] != expected[0]) begin
+      report_error($sformatf("after the cfg reset: %0d rises of irq, the first on core edge %0d, expected one on %0d",
+                             irq_rises.size(), irq_rises.size() > 0 ? irq_rises[0] : -1, expected.size() > 0 ? expected[0] : -1));
+    end
+    check_register(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS at the end of the frame");
+    write_register(ADDR_IRQ_STATUS, 32'h4);
+    check_register(ADDR_IRQ_STATUS, 32'h3, "FRAME_DONE and FRAME_ERROR kept by a clear of bit 2");
+    check_irq(0, "LINE_ERROR cleared after the cfg reset");
+    write_register(ADDR_IRQ_STATUS, 32'h3);
+    check_register(ADDR_IRQ_STATUS, 32'h0, "all bits cleared");
+    note("cfg reset in mid-frame checked");
+  endtask
+
   // Main sequence
   initial begin
     string label;
@@ -2095,6 +2438,7 @@
       "cfg_reset": cycle_limit = 250000;
       "both_resets": cycle_limit = 250000;
       "features": cycle_limit = 250000;
+      "line_error": cycle_limit = 100000;
       default: abort_run({"unknown test ", test_name});
     endcase
     $display("[0] %s: seed %0d, core_clk period %0.3f ns, watchdog at %0d cycles", test_name, seed, period_ns, cycle_limit);
@@ -2129,6 +2473,7 @@
       "cfg_reset": run_cfg_reset();
       "both_resets": run_both_resets();
       "features": run_features();
+      "line_error": run_line_error();
       default: ;
     endcase
 
