// Image fusion engine testbench

`timescale 1ns / 1ps

module ife_tb;

  // Register map
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h04;
  localparam logic [7:0] ADDR_CHROMA_GAIN = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h14;
  localparam logic [7:0] ADDR_INFO = 8'h18;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] RESET_FRAME_SIZE = 32'h0320_0500;
  localparam logic [31:0] RESET_CHROMA_GAIN = 32'h0000_8020;
  localparam logic [15:0] INFO_TAG = 16'h1FE0;

  // Protocol figures
  localparam int ROW_BLANK = 64;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int RELEASE_EDGES = 2;
  localparam int QUIET_EDGES = 3;

  // Sink modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_LOW = 4;

  // Reset selections
  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;
  localparam int RESET_BOTH = 3;

  localparam int PRINT_LIMIT = 8;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int TRANSFER_TIMEOUT = 200;
  localparam int STALL_TIMEOUT = 200000;

  // Ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ife_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  string expected_file = "expected_l3.hex";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  longint cycle_limit = 1000000;
  real period_ns = 11.764;
  int levels = 3;
  int engine_delay = 13;
  bit monitors_armed = 0;
  bit run_finished = 0;
  int error_count = 0;

  // Clocks
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime cfg_edge_time = 0.0;

  // Generate both clocks from one process so that the cfg_clk rising edge and
  // every second core_clk rising edge fall in the same time step.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_cycle = core_cycle + 1;
      core_edge_time = $realtime;
      if (!cfg_clk) begin
        cfg_cycle = cfg_cycle + 1;
        cfg_edge_time = $realtime;
      end
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < unsigned'(percent);
  endfunction

  // Reporting
  task automatic report_error(input string message);
    if (run_finished) return;
    error_count = error_count + 1;
    if (error_count <= ERROR_PRINT_LIMIT) $display("ERROR [%0d] %s", core_cycle, message);
    if (error_count == ERROR_PRINT_LIMIT) $display("ERROR further errors are counted only");
  endtask

  task automatic note(input string message);
    $display("[%0d] %s: %s", core_cycle, test_name, message);
  endtask

  task automatic abort_run(input string reason);
    $display("[%0d] %s: %0d errors before the abort", core_cycle, test_name, error_count);
    run_finished = 1;
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  // Clock alignment
  task automatic align_core();
    realtime since;
    since = $realtime - core_edge_time;
    if (since < 0.5) begin
      #1;
    end else if (since > 1.5) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic align_cfg();
    realtime since;
    since = $realtime - cfg_edge_time;
    if (since < 0.5) begin
      #1;
    end else if (since > 1.5) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  task automatic wait_core(input longint cycles);
    if (cycles <= 0) return;
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic wait_cfg(input int cycles);
    if (cycles <= 0) return;
    repeat (cycles) @(posedge cfg_clk);
    #1;
  endtask

  task automatic wait_until_core(input longint cycle);
    while (core_cycle < cycle) @(posedge core_clk);
  endtask

  // Test data
  string frame_name[$];
  int frame_width[$];
  int frame_height[$];
  int frame_gain_min[$];
  int frame_gain_max[$];
  int frame_input_base[$];
  int frame_output_base[$];
  logic [31:0] input_words[$];
  logic [23:0] expected_words[$];

  task automatic load_case(input string name, output int first, output int count);
    string path;
    int fd;
    int width;
    int height;
    int gain_min;
    int gain_max;
    int pixels;
    int input_start;
    int output_start;
    logic [31:0] word;
    first = frame_width.size();
    count = 0;
    pixels = 0;
    input_start = input_words.size();
    output_start = expected_words.size();

    // Read the frame list
    path = {case_dir, "/", name, "/params.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) abort_run({"cannot open ", path});
    while ($fscanf(fd, " %d %d %d %d", width, height, gain_min, gain_max) == 4) begin
      if (width % 8 != 0 || width < 32 || width > 1280 || height % 4 != 0 || height < 16 || height > 1024) begin
        abort_run($sformatf("%s frame %0d has an illegal size %0dx%0d", path, count, width, height));
      end
      frame_name.push_back($sformatf("%s#%0d", name, count));
      frame_width.push_back(width);
      frame_height.push_back(height);
      frame_gain_min.push_back(gain_min);
      frame_gain_max.push_back(gain_max);
      frame_input_base.push_back(input_start + pixels);
      frame_output_base.push_back(output_start + pixels);
      pixels = pixels + width * height;
      count = count + 1;
    end
    $fclose(fd);
    if (count == 0) abort_run({"no frames in ", path});

    // Read input pixels
    path = {case_dir, "/", name, "/input.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) abort_run({"cannot open ", path});
    while ($fscanf(fd, " %h", word) == 1) input_words.push_back(word);
    $fclose(fd);
    if (input_words.size() - input_start != pixels) begin
      abort_run($sformatf("%s holds %0d words, params.txt needs %0d", path, input_words.size() - input_start, pixels));
    end

    // Read expected output pixels
    path = {case_dir, "/", name, "/", expected_file};
    fd = $fopen(path, "r");
    if (fd == 0) abort_run({"cannot open ", path});
    while ($fscanf(fd, " %h", word) == 1) expected_words.push_back(word[23:0]);
    $fclose(fd);
    if (expected_words.size() - output_start != pixels) begin
      abort_run($sformatf("%s holds %0d words, params.txt needs %0d", path, expected_words.size() - output_start, pixels));
    end
    note($sformatf("case %s loaded: %0d frames, %0d pixels, expected from %s", name, count, pixels, expected_file));
  endtask

  function automatic logic [31:0] frame_size_word(input int frame);
    return {5'd0, 11'(frame_height[frame]), 5'd0, 11'(frame_width[frame])};
  endfunction

  function automatic logic [31:0] chroma_gain_word(input int frame);
    return {16'd0, 8'(frame_gain_max[frame]), 8'(frame_gain_min[frame])};
  endfunction

  function automatic int flush_cycles(input int frame);
    return (engine_delay + 1) * (frame_width[frame] + ROW_BLANK);
  endfunction

  // AXI4-Lite master
  bit axil_lock = 0;
  bit cfg_abort = 0;
  int response_delay_max = 0;
  longint write_handshake_cfg_cycle = 0;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit completed);
    int cycles;
    int delay;
    bit accepted;
    completed = 0;
    accepted = 0;
    response = 2'b11;
    while (axil_lock) @(posedge cfg_clk);
    axil_lock = 1;
    align_cfg();

    // Present address and data together
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    cycles = 0;
    while (!cfg_abort && !accepted && cycles < TRANSFER_TIMEOUT) begin
      @(posedge cfg_clk);
      if (!cfg_abort && s_axil_awready && s_axil_wready) begin
        accepted = 1;
        write_handshake_cfg_cycle = cfg_cycle;
      end
      cycles = cycles + 1;
    end
    if (!accepted) begin
      if (!cfg_abort) report_error($sformatf("write to 0x%02h not accepted in %0d cfg cycles", address, TRANSFER_TIMEOUT));
      #1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      axil_lock = 0;
      return;
    end
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // Take the response
    delay = response_delay_max > 0 ? random_range(0, response_delay_max) : 0;
    while (delay > 0 && !cfg_abort) begin
      @(posedge cfg_clk);
      #1;
      delay = delay - 1;
    end
    if (!cfg_abort) s_axil_bready = 1'b1;
    cycles = 0;
    while (!cfg_abort && !completed && cycles < TRANSFER_TIMEOUT) begin
      @(posedge cfg_clk);
      if (!cfg_abort && s_axil_bvalid) begin
        response = s_axil_bresp;
        completed = 1;
      end
      cycles = cycles + 1;
    end
    if (!completed && !cfg_abort) report_error($sformatf("no write response for 0x%02h", address));
    #1;
    s_axil_bready = 1'b0;
    axil_lock = 0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed);
    int cycles;
    int delay;
    bit accepted;
    completed = 0;
    accepted = 0;
    response = 2'b11;
    data = 32'hDEAD_BEEF;
    while (axil_lock) @(posedge cfg_clk);
    axil_lock = 1;
    align_cfg();

    // Present the address
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    cycles = 0;
    while (!cfg_abort && !accepted && cycles < TRANSFER_TIMEOUT) begin
      @(posedge cfg_clk);
      if (!cfg_abort && s_axil_arready) accepted = 1;
      cycles = cycles + 1;
    end
    if (!accepted) begin
      if (!cfg_abort) report_error($sformatf("read of 0x%02h not accepted in %0d cfg cycles", address, TRANSFER_TIMEOUT));
      #1;
      s_axil_arvalid = 1'b0;
      axil_lock = 0;
      return;
    end
    #1;
    s_axil_arvalid = 1'b0;

    // Take the data
    delay = response_delay_max > 0 ? random_range(0, response_delay_max) : 0;
    while (delay > 0 && !cfg_abort) begin
      @(posedge cfg_clk);
      #1;
      delay = delay - 1;
    end
    if (!cfg_abort) s_axil_rready = 1'b1;
    cycles = 0;
    while (!cfg_abort && !completed && cycles < TRANSFER_TIMEOUT) begin
      @(posedge cfg_clk);
      if (!cfg_abort && s_axil_rvalid) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        completed = 1;
      end
      cycles = cycles + 1;
    end
    if (!completed && !cfg_abort) report_error($sformatf("no read data for 0x%02h", address));
    #1;
    s_axil_rready = 1'b0;
    axil_lock = 0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [1:0] expected_response = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit completed;
    axil_write(address, data, strobe, response, completed);
    if (completed && response !== expected_response) begin
      report_error($sformatf("write 0x%08h to 0x%02h (strobe %04b): response %0d, expected %0d",
                             data, address, strobe, response, expected_response));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axil_read(address, data, response, completed);
    if (completed && response !== OKAY) report_error($sformatf("read of 0x%02h: response %0d", address, response));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", label, address, value, expected));
    end
  endtask

  task automatic check_reset_values(input string label);
    check_register(ADDR_CONTROL, 32'h0, label);
    check_register(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, label);
    check_register(ADDR_CHROMA_GAIN, RESET_CHROMA_GAIN, label);
    check_register(ADDR_IRQ_STATUS, 32'h0, label);
    check_register(ADDR_IRQ_ENABLE, 32'h0, label);
    check_register(ADDR_FRAME_COUNT, 32'h0, label);
    check_register(ADDR_INFO, {INFO_TAG, 4'd0, 4'(engine_delay), 4'd0, 4'(levels)}, label);
  endtask

  // Compare irq, which follows status and enable on the same edge
  task automatic check_irq(input bit expected, input string label);
    if (irq !== expected) report_error($sformatf("%s: irq is %0b, expected %0b", label, irq, expected));
  endtask

  task automatic wait_commit_clear();
    logic [31:0] value;
    longint start;
    start = core_cycle;
    forever begin
      read_register(ADDR_CONTROL, value);
      if (!value[0]) return;
      if (core_cycle - start > STALL_TIMEOUT) abort_run("COMMIT never cleared");
    end
  endtask

  task automatic wait_status_bit(input int position, input string label);
    logic [31:0] value;
    longint start;
    start = core_cycle;
    forever begin
      read_register(ADDR_IRQ_STATUS, value);
      if (value[position]) return;
      if (core_cycle - start > STALL_TIMEOUT) abort_run({label, ": status bit never set"});
    end
  endtask

  // Write a frame's settings and request the shadow load
  task automatic commit_settings(input int frame);
    wait_commit_clear();
    write_register(ADDR_FRAME_SIZE, frame_size_word(frame));
    write_register(ADDR_CHROMA_GAIN, chroma_gain_word(frame));
    write_register(ADDR_CONTROL, 32'h1);
  endtask

  // Output checker state
  int expected_frames[$];
  bit out_active = 0;
  int out_frame = 0;
  int out_index = 0;
  int frame_mismatches = 0;
  int mismatch_total = 0;
  int frames_checked = 0;
  int frames_abandoned = 0;
  longint pixels_checked = 0;
  longint max_latency = 0;
  longint last_output_cycle = 0;
  bit check_row_delay = 0;
  bit out_stalled = 0;
  logic [23:0] held_data = '0;
  logic held_user = 1'b0;
  logic held_last = 1'b0;

  int core_quiet = 0;

  // Input source
  bit input_abort = 0;
  bit strict_source = 0;
  int input_gap_percent = 0;
  int row_gap = ROW_BLANK;
  bit random_row_gap = 0;
  int junk_beats = 0;
  int inject_early_tlast_row = -1;
  int inject_late_tlast_row = -1;
  int inject_tuser_pixel = -1;
  int last_beat_gap = 0;
  int ready_drops = 0;
  int frames_started = 0;
  longint sof_cycle = 0;
  int input_row = 0;
  longint input_row_start[$];
  longint accept_cycles[$];
  longint active_pixels = 0;
  longint active_cycles = 0;
  longint max_line_cycles = 0;
  longint min_line_cycles = 0;
  int strict_stalls = 0;

  task automatic wait_input_accept(input string place, output bit accepted);
    int stalled;
    stalled = 0;
    accepted = 0;
    forever begin
      @(posedge core_clk);
      if (input_abort) begin
        #1;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        return;
      end
      if (s_axis_tready) begin
        accepted = 1;
        return;
      end
      stalled = stalled + 1;
      if (strict_source && stalled == 1) begin
        strict_stalls = strict_stalls + 1;
        report_error({"source stalled at ", place});
      end
      if (stalled > STALL_TIMEOUT) abort_run({"input beat never accepted at ", place});
    end
  endtask

  task automatic send_frame(input int frame);
    int width;
    int height;
    int base;
    int index;
    int gap;
    bit last;
    bit accepted;
    longint row_first;
    longint previous_row_first;
    width = frame_width[frame];
    height = frame_height[frame];
    base = frame_input_base[frame];
    input_abort = 0;
    row_first = 0;
    previous_row_first = 0;
    align_core();
    note($sformatf("frame %s (%0dx%0d) input starts", frame_name[frame], width, height));

    // Offer beats without a start flag
    while (junk_beats > 0) begin
      s_axis_tdata = random_word() & 32'h0FFF_FFFF;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tvalid = 1'b1;
      wait_input_accept("a beat ahead of the frame", accepted);
      if (!accepted) return;
      junk_beats = junk_beats - 1;
      #1;
    end

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        index = y * width + x;

        // Insert random valid gaps
        while (input_gap_percent > 0 && chance(input_gap_percent)) begin
          s_axis_tvalid = 1'b0;
          @(posedge core_clk);
          #1;
          if (input_abort) return;
        end

        // Idle cycles before the frame's last beat, with s_axis_tready watched
        if (last_beat_gap > 0 && y == height - 1 && x == width - 1) begin
          s_axis_tvalid = 1'b0;
          s_axis_tuser = 1'b0;
          s_axis_tlast = 1'b0;
          for (int i = 0; i < last_beat_gap; i++) begin
            @(posedge core_clk);
            if (input_abort) return;
            if (s_axis_tready !== 1'b1) begin
              ready_drops = ready_drops + 1;
              report_error($sformatf("s_axis_tready low in idle cycle %0d of %0d before the last beat of frame %s",
                                     i + 1, last_beat_gap, frame_name[frame]));
            end
          end
          #1;
        end

        // Drive one beat
        last = (x == width - 1);
        if (y == inject_early_tlast_row) last = (x == width - 2);
        if (y == inject_late_tlast_row) last = 1'b0;
        if (inject_late_tlast_row >= 0 && y == inject_late_tlast_row + 1 && x == 0) last = 1'b1;
        s_axis_tdata = input_words[base + index];
        s_axis_tuser = (index == 0) || (index == inject_tuser_pixel);
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        wait_input_accept($sformatf("frame %s (x %0d, y %0d)", frame_name[frame], x, y), accepted);
        if (!accepted) return;

        // Record the acceptance
        accept_cycles.push_back(core_cycle);
        if (index == 0) begin
          expected_frames.push_back(frame);
          frames_started = frames_started + 1;
          sof_cycle = core_cycle;
          input_row = 0;
          input_row_start.delete();
        end
        if (x == 0) begin
          previous_row_first = row_first;
          row_first = core_cycle;
          input_row_start.push_back(core_cycle);
          if (y > 0) begin
            if (row_first - previous_row_first > max_line_cycles) max_line_cycles = row_first - previous_row_first;
            if (min_line_cycles == 0 || row_first - previous_row_first < min_line_cycles) begin
              min_line_cycles = row_first - previous_row_first;
            end
          end
        end
        if (x == width - 1) begin
          active_pixels = active_pixels + width;
          active_cycles = active_cycles + (core_cycle - row_first + 1);
          input_row = y + 1;
        end
        #1;
      end

      // Keep the row gap
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      gap = random_row_gap ? random_range(0, 2 * ROW_BLANK) : row_gap;
      if (gap > 0) begin
        repeat (gap) begin
          @(posedge core_clk);
          if (input_abort) return;
        end
        #1;
      end
    end
  endtask

  // Stream frames with settings committed a frame ahead
  task automatic stream_frames(input int frames[$], input int blanking, input bit commit_mid_frame);
    int started;
    int gap;
    commit_settings(frames[0]);
    for (int i = 0; i < frames.size(); i++) begin
      started = frames_started;
      fork
        send_frame(frames[i]);
        begin
          if (i + 1 < frames.size()) begin
            wait (frames_started > started);
            if (commit_mid_frame) wait (input_row >= frame_height[frames[i]] / 2);
            commit_settings(frames[i + 1]);
          end
        end
      join
      if (i + 1 < frames.size()) begin
        gap = blanking >= 0 ? blanking : flush_cycles(frames[i]);
        wait_core(gap);
      end
    end
    wait_frames_checked();
  endtask

  // Output checker
  task automatic check_output_beat();
    int width;
    int height;
    int x;
    int y;
    logic [23:0] expected;
    longint accepted;
    if (!out_active) begin
      if (expected_frames.size() == 0) begin
        report_error($sformatf("output beat 0x%06h with no frame in flight", m_axis_tdata));
        return;
      end
      out_frame = expected_frames.pop_front();
      out_index = 0;
      out_active = 1;
      frame_mismatches = 0;
      note($sformatf("frame %s output starts", frame_name[out_frame]));
    end
    width = frame_width[out_frame];
    height = frame_height[out_frame];
    x = out_index % width;
    y = out_index / width;

    // Compare pixel and flags
    expected = expected_words[frame_output_base[out_frame] + out_index];
    if (m_axis_tdata !== expected) begin
      frame_mismatches = frame_mismatches + 1;
      mismatch_total = mismatch_total + 1;
      if (mismatch_total <= PRINT_LIMIT) begin
        $display("MISMATCH [%0d] frame %s (x %0d, y %0d): expected F %0d C %0d (0x%06h), got F %0d C %0d (0x%06h)",
                 core_cycle, frame_name[out_frame], x, y, expected[9:0], expected[17:10], expected,
                 m_axis_tdata[9:0], m_axis_tdata[17:10], m_axis_tdata);
      end
    end
    if (m_axis_tuser !== (out_index == 0)) begin
      report_error($sformatf("frame %s (x %0d, y %0d): tuser %0b", frame_name[out_frame], x, y, m_axis_tuser));
    end
    if (m_axis_tlast !== (x == width - 1)) begin
      report_error($sformatf("frame %s (x %0d, y %0d): tlast %0b", frame_name[out_frame], x, y, m_axis_tlast));
    end

    // Measure latency
    if (accept_cycles.size() == 0) begin
      report_error($sformatf("frame %s (x %0d, y %0d) left before its input arrived", frame_name[out_frame], x, y));
    end else begin
      accepted = accept_cycles.pop_front();
      if (core_cycle - accepted > max_latency) max_latency = core_cycle - accepted;
    end

    // Check that output row y leaves while input row y + D arrives
    if (check_row_delay && x == 0 && y + engine_delay + 1 < height) begin
      if (input_row_start.size() <= y + engine_delay ||
          (input_row_start.size() > y + engine_delay + 1 && core_cycle >= input_row_start[y + engine_delay + 1])) begin
        report_error($sformatf("frame %s output row %0d does not leave during input row %0d",
                               frame_name[out_frame], y, y + engine_delay));
      end
    end

    out_index = out_index + 1;
    pixels_checked = pixels_checked + 1;
    if (out_index == width * height) begin
      out_active = 0;
      frames_checked = frames_checked + 1;
      last_output_cycle = core_cycle;
      if (frame_mismatches > 0) begin
        report_error($sformatf("frame %s: %0d of %0d pixels differ", frame_name[out_frame], frame_mismatches, width * height));
      end
      note($sformatf("frame %s output checked: %0d pixels, %0d mismatches", frame_name[out_frame], width * height,
                     frame_mismatches));
    end
  endtask

  always @(posedge core_clk) begin
    if (monitors_armed && core_rst_n) begin
      if (out_stalled) begin
        if (!m_axis_tvalid) begin
          report_error("m_axis_tvalid fell before the beat was taken");
        end else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last) begin
          report_error("m_axis beat changed while stalled");
        end
      end
      if (m_axis_tvalid && m_axis_tready) check_output_beat();
      out_stalled = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
    end else begin
      out_stalled = 0;
    end
  end

  task automatic wait_frames_checked();
    longint last_count;
    longint last_change;
    last_count = pixels_checked;
    last_change = core_cycle;
    while (expected_frames.size() > 0 || out_active) begin
      @(posedge core_clk);
      if (pixels_checked != last_count) begin
        last_count = pixels_checked;
        last_change = core_cycle;
      end
      if (core_cycle - last_change > STALL_TIMEOUT) begin
        abort_run($sformatf("no output for %0d cycles, %0d frames outstanding", STALL_TIMEOUT,
                            expected_frames.size() + out_active));
      end
    end
    #1;
  endtask

  // Output sink
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int stretch = 0;

  initial begin
    m_axis_tready = 1'b0;
    forever begin
      @(posedge core_clk);
      #1;
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = chance(ready_percent);
        READY_STRETCHES: begin
          if (stretch <= 0) begin
            m_axis_tready = !m_axis_tready;
            stretch = m_axis_tready ? random_range(1, 300) : random_range(100, 2500);
          end
          stretch = stretch - 1;
        end
        READY_TOGGLE: m_axis_tready = !m_axis_tready;
        default: m_axis_tready = 1'b0;
      endcase
    end
  end

  // Outputs under core reset

  // A reset stays in effect through the second edge after its release, and
  // the ports are registers, so their outputs are low up to the third edge.
  always @(posedge core_clk) begin
    if (!core_rst_n || core_quiet > 0) begin
      if (monitors_armed && (s_axis_tready || m_axis_tvalid)) begin
        report_error($sformatf("core reset: s_axis_tready %0b m_axis_tvalid %0b while in reset or within %0d edges of release",
                               s_axis_tready, m_axis_tvalid, QUIET_EDGES));
      end
      core_quiet = core_rst_n ? core_quiet - 1 : QUIET_EDGES;
    end
  end

  // Register port protocol
  int cfg_edges_since_reset = 100;
  bit cfg_effect_previous = 1;
  logic previous_awvalid = 1'b0;
  logic previous_wvalid = 1'b0;
  logic previous_arvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic previous_rready = 1'b0;
  logic previous_awready = 1'b0;
  logic previous_arready = 1'b0;
  logic previous_bvalid = 1'b0;
  logic previous_rvalid = 1'b0;
  bit response_held = 0;
  bit data_held = 0;
  logic [1:0] held_bresp = '0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;

  // Predict every ready and valid of the port from the edge before
  always @(posedge cfg_clk) begin
    logic expected_awready;
    logic expected_arready;
    logic expected_bvalid;
    logic expected_rvalid;
    logic expected_irq_low;
    if (!cfg_rst_n) begin
      expected_awready = 1'b0;
      expected_arready = 1'b0;
      expected_bvalid = 1'b0;
      expected_rvalid = 1'b0;
      expected_irq_low = 1'b1;
    end else begin
      expected_awready = !cfg_effect_previous && previous_awvalid && previous_wvalid && !previous_bvalid && !previous_awready;
      expected_arready = !cfg_effect_previous && previous_arvalid && !previous_rvalid && !previous_arready;
      expected_bvalid = !cfg_effect_previous && ((previous_awvalid && previous_awready) || (previous_bvalid && !previous_bready));
      expected_rvalid = !cfg_effect_previous && ((previous_arvalid && previous_arready) || (previous_rvalid && !previous_rready));
      expected_irq_low = cfg_effect_previous;
    end
    if (monitors_armed) begin
      if (s_axil_awready !== expected_awready || s_axil_wready !== expected_awready) begin
        report_error($sformatf("awready %0b wready %0b, expected %0b", s_axil_awready, s_axil_wready, expected_awready));
      end
      if (s_axil_arready !== expected_arready) report_error($sformatf("arready %0b, expected %0b", s_axil_arready, expected_arready));
      if (s_axil_bvalid !== expected_bvalid) report_error($sformatf("bvalid %0b, expected %0b", s_axil_bvalid, expected_bvalid));
      if (s_axil_rvalid !== expected_rvalid) report_error($sformatf("rvalid %0b, expected %0b", s_axil_rvalid, expected_rvalid));
      if (expected_irq_low && irq !== 1'b0) report_error("irq high while cfg_rst_n is in effect");

      // Check responses hold until taken
      if (cfg_rst_n && response_held && s_axil_bvalid && s_axil_bresp !== held_bresp) report_error("bresp changed before it was taken");
      if (cfg_rst_n && data_held && s_axil_rvalid && (s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp)) begin
        report_error("read data changed before it was taken");
      end
    end
    response_held = s_axil_bvalid && !s_axil_bready;
    data_held = s_axil_rvalid && !s_axil_rready;
    held_bresp = s_axil_bresp;
    held_rdata = s_axil_rdata;
    held_rresp = s_axil_rresp;

    // Track the reset window
    if (!cfg_rst_n) cfg_edges_since_reset = 0;
    else if (cfg_edges_since_reset < 100) cfg_edges_since_reset = cfg_edges_since_reset + 1;
    cfg_effect_previous = !cfg_rst_n || cfg_edges_since_reset <= RELEASE_EDGES;
    previous_awvalid = s_axil_awvalid;
    previous_wvalid = s_axil_wvalid;
    previous_arvalid = s_axil_arvalid;
    previous_bready = s_axil_bready;
    previous_rready = s_axil_rready;
    previous_awready = s_axil_awready;
    previous_arready = s_axil_arready;
    previous_bvalid = s_axil_bvalid;
    previous_rvalid = s_axil_rvalid;
  end

  // Interrupt edges
  longint irq_rise_cycle = 0;
  bit irq_previous = 0;

  always @(posedge core_clk) begin
    if (irq && !irq_previous) irq_rise_cycle = core_cycle;
    irq_previous = irq;
  end

  // Run watchdog
  initial begin
    wait (monitors_armed);
    wait_until_core(cycle_limit);
    abort_run($sformatf("watchdog: %s ran past %0d core cycles", test_name, cycle_limit));
  end

  // Resets
  bit keep_request = 0;
  longint release_cycle = 0;

  // Assert the selected resets now and release them on the first edge of
  // their own clock, plus 1 ns, at which they have been low for four periods.
  task automatic pulse_resets(input int which);
    realtime start;
    real own_period;
    int edges;
    start = $realtime;
    own_period = (which & RESET_CFG) != 0 ? 2.0 * period_ns : period_ns;
    if ((which & RESET_CORE) != 0) begin
      core_rst_n = 1'b0;
      input_abort = 1;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      expected_frames.delete();
      accept_cycles.delete();
      if (out_active) frames_abandoned = frames_abandoned + 1;
      out_active = 0;
    end
    if ((which & RESET_CFG) != 0) begin
      cfg_rst_n = 1'b0;
      cfg_abort = 1;
      if (!keep_request) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
      end
    end
    if (which == RESET_BOTH) note("both resets asserted");
    else if (which == RESET_CORE) note("core_rst_n asserted");
    else note("cfg_rst_n asserted");

    // Hold for the minimum length
    edges = 0;
    while (edges < MIN_RESET_CYCLES || $realtime + 1.0 - start < MIN_RESET_CYCLES * own_period - 0.001) begin
      if ((which & RESET_CFG) != 0) @(posedge cfg_clk);
      else @(posedge core_clk);
      edges = edges + 1;
    end
    release_cycle = core_cycle;
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_abort = 0;
    note("reset released");
  endtask

  // Assert at a random point a little after a clock edge, so that the
  // assertion is asynchronous but still followed by exactly four edges.
  task automatic random_phase();
    #(0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0);
  endtask

  // Frame done across a reset

  // Repeat one frame from an idle engine and assert the reset a fixed number
  // of core cycles after its start beat, sweeping that number across the
  // last output pixel and the rise of irq, so that the reset lands on every
  // cycle of the frame-done pulse and of its capture in the cfg domain. The
  // frame's timing repeats exactly, so the status edge of the reference frame
  // tells which outcomes are fixed: a core reset after that edge keeps the
  // event, one asserted four or more cycles before it loses the frame, and a
  // cfg reset keeps the event only if it is out of effect by then.
  task automatic sweep_frame_done(input int frame, input int which);
    longint reference_last;
    longint reference_irq;
    longint status_edge;
    longint release_offset;
    int checked_before;
    bit fixed;
    bit expected;
    longint low_offset;
    longint high_offset;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] later;
    int started;
    bit seen;
    bit previous_seen;
    bit first_attempt;
    string outcomes;
    ready_mode = READY_ALWAYS;
    input_gap_percent = 0;
    row_gap = ROW_BLANK;

    // Measure a reference frame
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_IRQ_STATUS, 32'h3);
    commit_settings(frame);
    @(posedge cfg_clk);
    irq_rise_cycle = 0;
    send_frame(frame);
    wait_frames_checked();
    wait_status_bit(0, "reference frame");
    wait_cfg(4);
    reference_last = last_output_cycle - sof_cycle;
    reference_irq = irq_rise_cycle - sof_cycle;
    status_edge = reference_irq - 1;
    if (irq_rise_cycle == 0 || reference_irq < reference_last - 40) abort_run("reference frame: irq did not rise after the last pixel");
    low_offset = reference_last - ((which & RESET_CFG) != 0 ? 24 : 8);
    high_offset = reference_irq + 3;
    note($sformatf("frame-done sweep: last pixel at +%0d, irq at +%0d, reset at +%0d to +%0d", reference_last,
                   reference_irq, low_offset, high_offset));

    outcomes = "";
    previous_seen = (which == RESET_CFG);
    first_attempt = 1;
    for (longint offset = low_offset; offset <= high_offset; offset++) begin

      // Start from a clean status
      if (which != RESET_CORE) begin
        write_register(ADDR_FRAME_SIZE, frame_size_word(frame));
        write_register(ADDR_CHROMA_GAIN, chroma_gain_word(frame));
      end
      write_register(ADDR_IRQ_ENABLE, 32'h1);
      write_register(ADDR_IRQ_STATUS, 32'h3);
      read_register(ADDR_FRAME_COUNT, count);
      @(posedge cfg_clk);
      started = frames_started;
      checked_before = frames_checked;
      fork
        send_frame(frame);
        begin
          wait (frames_started > started);
          wait_until_core(sof_cycle + offset);
          #0.5;
          pulse_resets(which);
        end
      join
      wait_frames_checked();
      wait_cfg(8);
      release_offset = release_cycle - sof_cycle;
      if (frames_checked > checked_before && last_output_cycle - sof_cycle != reference_last) begin
        report_error($sformatf("reset at +%0d: last pixel at +%0d, the reference frame had +%0d", offset,
                               last_output_cycle - sof_cycle, reference_last));
      end

      // Read the outcome
      read_register(ADDR_IRQ_STATUS, status);
      read_register(ADDR_FRAME_COUNT, later);
      if (which == RESET_CORE) later = later - count;
      seen = status[0];
      outcomes = {outcomes, seen ? "1" : "0"};
      if (later !== 32'(seen)) begin
        report_error($sformatf("reset at +%0d: FRAME_DONE %0b but FRAME_COUNT advanced by %0d", offset, seen, later));
      end
      case (which)
        RESET_CORE: begin
          fixed = offset >= status_edge || offset <= status_edge - 4;
          expected = offset >= status_edge;
        end
        RESET_CFG: begin
          fixed = 1;
          expected = status_edge > release_offset + 2 * RELEASE_EDGES;
        end
        default: begin
          fixed = 1;
          expected = 0;
        end
      endcase
      if (fixed && seen != expected) begin
        report_error($sformatf("reset at +%0d (status edge +%0d, release +%0d): FRAME_DONE %0b, expected %0b", offset,
                               status_edge, release_offset, seen, expected));
      end
      if (!first_attempt && which == RESET_CORE && previous_seen && !seen) begin
        report_error($sformatf("core reset at +%0d: frame done lost after a later reset kept it", offset));
      end
      if (!first_attempt && which == RESET_CFG && !previous_seen && seen) begin
        report_error($sformatf("cfg reset at +%0d: frame done seen after an earlier reset lost it", offset));
      end
      previous_seen = seen;
      first_attempt = 0;

      // Check no event arrives late
      write_register(ADDR_IRQ_ENABLE, 32'h3);
      check_irq(seen, $sformatf("reset at +%0d", offset));
      wait_cfg(40);
      read_register(ADDR_IRQ_STATUS, later);
      if (later[1:0] !== status[1:0]) begin
        report_error($sformatf("reset at +%0d: status moved from 0x%0h to 0x%0h with no frame", offset, status[1:0], later[1:0]));
      end
    end
    note({"frame-done sweep outcomes (1 = seen): ", outcomes});

    // Run one clean frame
    write_register(ADDR_IRQ_STATUS, 32'h3);
    read_register(ADDR_FRAME_COUNT, count);
    commit_settings(frame);
    send_frame(frame);
    wait_frames_checked();
    wait_status_bit(0, "frame after the sweep");
    check_register(ADDR_FRAME_COUNT, count + 1, "frame after the sweep");
  endtask

  // Figures

  task automatic print_figures();
    real pixels_per_clock;
    pixels_per_clock = active_cycles > 0 ? real'(active_pixels) / real'(active_cycles) : 0.0;
    $display("FIGURE pixels_per_clock %0.4f", pixels_per_clock);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE line_cycles %0d", max_line_cycles);
    if (pixels_per_clock < 1.0) report_error($sformatf("pixels_per_clock %0.4f is below 1.0", pixels_per_clock));
    if (max_latency > 20 * max_line_cycles + 40) begin
      report_error($sformatf("latency %0d exceeds 20 lines of %0d plus 40 cycles", max_latency, max_line_cycles));
    end
  endtask

  task automatic check_no_frame_error(input string label);
    logic [31:0] status;
    read_register(ADDR_IRQ_STATUS, status);
    if (status[1]) report_error({label, ": FRAME_ERROR set without a framing error"});
  endtask

  // Runs

  task automatic run_workload();
    int first;
    int count;
    int frames[$];
    logic [31:0] value;
    load_case("workload", first, count);
    for (int i = 0; i < count; i++) frames.push_back(first + i);

    // R1, A6: full 1280-pixel lines at the minimum blanking
    ready_mode = READY_ALWAYS;
    strict_source = 1;
    row_gap = ROW_BLANK;
    check_row_delay = 1;
    active_pixels = 0;
    active_cycles = 0;
    max_line_cycles = 0;
    max_latency = 0;
    stream_frames(frames, -1, 0);
    strict_source = 0;

    // Report the figures
    note($sformatf("%0d pixels in active lines over %0d cycles, line period %0d to %0d cycles, %0d stalls",
                   active_pixels, active_cycles, min_line_cycles, max_line_cycles, strict_stalls));
    print_figures();
    if (max_line_cycles != frame_width[first] + ROW_BLANK) begin
      report_error($sformatf("line period %0d, expected %0d at the minimum blanking", max_line_cycles, frame_width[first] + ROW_BLANK));
    end

    // Check the frame counters
    wait_cfg(8);
    check_register(ADDR_FRAME_COUNT, count, "workload");
    read_register(ADDR_IRQ_STATUS, value);
    if (value[1:0] !== 2'b01) report_error($sformatf("workload: IRQ_STATUS 0x%0h, expected 0x1", value));
  endtask

  task automatic run_random();
    int first;
    int count;
    int frames[$];
    int pick;
    int swap;
    load_case("random", first, count);

    // Shuffle the frames and use each twice
    for (int i = 0; i < 2 * count; i++) frames.push_back(first + (i % count));
    for (int i = frames.size() - 1; i > 0; i--) begin
      pick = random_range(0, i);
      swap = frames[i];
      frames[i] = frames[pick];
      frames[pick] = swap;
    end

    ready_mode = READY_RANDOM;
    ready_percent = random_range(40, 90);
    input_gap_percent = random_range(5, 40);
    random_row_gap = 1;
    response_delay_max = 3;
    note($sformatf("sink ready %0d%%, source gaps %0d%%", ready_percent, input_gap_percent));

    // Stream with random blanking
    commit_settings(frames[0]);
    for (int i = 0; i < frames.size(); i++) begin
      int started;
      started = frames_started;
      fork
        send_frame(frames[i]);
        begin
          if (i + 1 < frames.size()) begin
            wait (frames_started > started);
            wait_core(random_range(0, 2000));
            commit_settings(frames[i + 1]);
          end
        end
      join
      wait_core(random_range(0, flush_cycles(frames[i])));
    end
    wait_frames_checked();
    wait_cfg(8);
    check_register(ADDR_FRAME_COUNT, frames.size(), "random");
    check_no_frame_error("random");
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    int frames[$];
    load_case("random", first, count);

    // A1: long stretches of back-pressure
    ready_mode = READY_STRETCHES;
    frames.push_back(first);
    if (count > 1) frames.push_back(first + 1);
    note("sink ready in long stretches");
    stream_frames(frames, -1, 0);

    // Stall through the flush, then toggle
    for (int i = 0; i < count && i < 2; i++) begin
      int stall;
      int started;
      ready_mode = READY_ALWAYS;
      commit_settings(first + i);
      started = frames_started;
      fork
        send_frame(first + i);
        begin
          wait (frames_started > started);
          wait (input_row == frame_height[first + i]);
          stall = flush_cycles(first + i) + random_range(500, 2000);
          note($sformatf("sink stalls for %0d cycles from the last input row", stall));
          ready_mode = READY_LOW;
          wait_core(stall);
          note("sink toggles every cycle");
          ready_mode = READY_TOGGLE;
        end
      join
      wait_frames_checked();
    end

    // Toggle for a whole frame
    ready_mode = READY_TOGGLE;
    frames.delete();
    frames.push_back(first);
    note("sink toggles every cycle for a whole frame");
    stream_frames(frames, -1, 0);
    ready_mode = READY_ALWAYS;
    wait_cfg(8);
    check_register(ADDR_FRAME_COUNT, 32'(frames_checked), "back-pressure");
    check_no_frame_error("back-pressure");
  endtask

  // Present a read and a write of one register in the same cycle
  task automatic same_cycle_access(input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_value,
                                   output logic [1:0] write_response);
    bit read_done;
    bit write_done;
    bit address_done;
    bit write_taken;
    int cycles;
    longint read_edge;
    longint write_edge;
    while (axil_lock) @(posedge cfg_clk);
    axil_lock = 1;
    align_cfg();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    read_done = 0;
    write_done = 0;
    address_done = 0;
    write_taken = 0;
    read_value = 32'hDEAD_BEEF;
    write_response = 2'b11;
    cycles = 0;
    while (!(read_done && write_done) && cycles < TRANSFER_TIMEOUT) begin
      @(posedge cfg_clk);
      if (s_axil_arvalid && s_axil_arready) address_done = 1;
      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) write_taken = 1;
      if (s_axil_rvalid && !read_done) begin
        read_value = s_axil_rdata;
        read_done = 1;
        read_edge = cfg_cycle;
      end
      if (s_axil_bvalid && !write_done) begin
        write_response = s_axil_bresp;
        write_done = 1;
        write_edge = cfg_cycle;
      end
      cycles = cycles + 1;
      #1;
      if (address_done) s_axil_arvalid = 1'b0;
      if (write_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (read_done) s_axil_rready = 1'b0;
      if (write_done) s_axil_bready = 1'b0;
    end
    if (!(read_done && write_done)) report_error("same-cycle read and write did not complete");
    else if (read_edge != write_edge) report_error("rvalid and bvalid of a same-cycle read and write rose apart");
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    axil_lock = 0;
  endtask

  task automatic run_registers();
    int small_frame;
    int count;
    logic [31:0] value;
    logic [31:0] snapshot[7];
    logic [31:0] read_value;
    logic [1:0] response;
    logic [7:0] unknown[7];
    string outcomes;
    int cycles;
    bit completed;
    int handshake;
    int clear_offset;
    load_case("small", small_frame, count);
    response_delay_max = 2;

    // Check reset values
    check_reset_values("power-up");
    note("reset values checked");

    // Check writable fields and the stored limits
    write_register(ADDR_FRAME_SIZE, 32'h0040_0060);
    check_register(ADDR_FRAME_SIZE, 32'h0040_0060, "FRAME_SIZE plain");
    write_register(ADDR_FRAME_SIZE, {5'd0, 11'd21, 5'd0, 11'd1005});
    check_register(ADDR_FRAME_SIZE, {5'd0, 11'd20, 5'd0, 11'd1000}, "FRAME_SIZE rounded down");
    write_register(ADDR_FRAME_SIZE, {5'd0, 11'd2047, 5'd0, 11'd2047});
    check_register(ADDR_FRAME_SIZE, {5'd0, 11'd1024, 5'd0, 11'd1280}, "FRAME_SIZE upper limits");
    write_register(ADDR_FRAME_SIZE, {5'd0, 11'd1028, 5'd0, 11'd1288});
    check_register(ADDR_FRAME_SIZE, {5'd0, 11'd1024, 5'd0, 11'd1280}, "FRAME_SIZE just over the limits");
    write_register(ADDR_FRAME_SIZE, {5'd0, 11'd15, 5'd0, 11'd31});
    check_register(ADDR_FRAME_SIZE, {5'd0, 11'd16, 5'd0, 11'd32}, "FRAME_SIZE lower limits");
    write_register(ADDR_FRAME_SIZE, 32'h0);
    check_register(ADDR_FRAME_SIZE, {5'd0, 11'd16, 5'd0, 11'd32}, "FRAME_SIZE zero");
    write_register(ADDR_FRAME_SIZE, 32'hFFFF_FFFF);
    check_register(ADDR_FRAME_SIZE, {5'd0, 11'd1024, 5'd0, 11'd1280}, "FRAME_SIZE all ones");
    write_register(ADDR_CHROMA_GAIN, 32'h1234_5678);
    check_register(ADDR_CHROMA_GAIN, 32'h0000_5678, "CHROMA_GAIN");
    write_register(ADDR_CHROMA_GAIN, 32'hFFFF_FFFF);
    check_register(ADDR_CHROMA_GAIN, 32'h0000_FFFF, "CHROMA_GAIN all ones");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    check_register(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_register(ADDR_CONTROL, 32'h0, "CONTROL without COMMIT");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    write_register(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    check_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT is read-only");
    write_register(ADDR_INFO, 32'h0);
    check_register(ADDR_INFO, {INFO_TAG, 4'd0, 4'(engine_delay), 4'd0, 4'(levels)}, "INFO is read-only");
    note("read and write checked");

    // Check byte strobes
    write_register(ADDR_FRAME_SIZE, 32'h0100_0100);
    write_register(ADDR_FRAME_SIZE, 32'hAAAA_AA48, OKAY, 4'b0001);
    check_register(ADDR_FRAME_SIZE, 32'h0100_0148, "FRAME_SIZE byte 0");
    write_register(ADDR_FRAME_SIZE, 32'h5555_FA55, OKAY, 4'b0010);
    check_register(ADDR_FRAME_SIZE, 32'h0100_0248, "FRAME_SIZE byte 1");
    write_register(ADDR_FRAME_SIZE, 32'h5560_5555, OKAY, 4'b0100);
    check_register(ADDR_FRAME_SIZE, 32'h0160_0248, "FRAME_SIZE byte 2");
    write_register(ADDR_FRAME_SIZE, 32'hFA55_5555, OKAY, 4'b1000);
    check_register(ADDR_FRAME_SIZE, 32'h0260_0248, "FRAME_SIZE byte 3");
    write_register(ADDR_FRAME_SIZE, 32'h0, OKAY, 4'b0000);
    check_register(ADDR_FRAME_SIZE, 32'h0260_0248, "FRAME_SIZE no strobe");
    write_register(ADDR_CHROMA_GAIN, 32'h0000_8020);
    write_register(ADDR_CHROMA_GAIN, 32'h0000_4011, OKAY, 4'b0010);
    check_register(ADDR_CHROMA_GAIN, 32'h0000_4020, "CHROMA_GAIN byte 1");
    write_register(ADDR_CHROMA_GAIN, 32'h0000_4011, OKAY, 4'b0001);
    check_register(ADDR_CHROMA_GAIN, 32'h0000_4011, "CHROMA_GAIN byte 0");
    write_register(ADDR_CHROMA_GAIN, 32'hFFFF_0000, OKAY, 4'b1100);
    check_register(ADDR_CHROMA_GAIN, 32'h0000_4011, "CHROMA_GAIN upper bytes");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0303, OKAY, 4'b0010);
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE byte 1");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0001, OKAY, 4'b0001);
    check_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE byte 0");
    write_register(ADDR_CONTROL, 32'h0000_0101, OKAY, 4'b0010);
    check_register(ADDR_CONTROL, 32'h0, "CONTROL byte 1");
    note("byte strobes checked");

    // Check unknown addresses
    for (int i = 0; i < 7; i++) read_register(8'(4 * i), snapshot[i]);
    unknown = '{8'h1C, 8'h20, 8'h24, 8'h40, 8'h7C, 8'h80, 8'hFC};
    foreach (unknown[i]) begin
      write_register(unknown[i], 32'hFFFF_FFFF, SLVERR);
      axil_read(unknown[i], value, response, completed);
      if (completed && (response !== SLVERR || value !== 32'h0)) begin
        report_error($sformatf("read of unknown 0x%02h: response %0d, data 0x%08h", unknown[i], response, value));
      end
    end
    for (int i = 0; i < 7; i++) check_register(8'(4 * i), snapshot[i], "after writes to unknown addresses");
    note("unknown addresses checked");

    // Check address bits 1 and 0 are ignored
    check_register(8'h05, snapshot[1], "FRAME_SIZE at 0x05");
    check_register(8'h07, snapshot[1], "FRAME_SIZE at 0x07");
    check_register(8'h1A, snapshot[6], "INFO at 0x1A");
    write_register(8'h0B, 32'h0000_3322);
    check_register(ADDR_CHROMA_GAIN, 32'h0000_3322, "CHROMA_GAIN written at 0x0B");
    write_register(8'h19, 32'h0);
    check_register(ADDR_INFO, snapshot[6], "INFO after a write at 0x19");
    write_register(8'h1E, 32'h0, SLVERR);
    note("address aliases checked");

    // Check shadowed writes while COMMIT is pending
    write_register(ADDR_FRAME_SIZE, frame_size_word(small_frame));
    write_register(ADDR_CHROMA_GAIN, chroma_gain_word(small_frame));
    write_register(ADDR_CONTROL, 32'h0000_0001, OKAY, 4'b0001);
    check_register(ADDR_CONTROL, 32'h1, "COMMIT pending");
    write_register(ADDR_FRAME_SIZE, 32'h0040_0060, SLVERR);
    write_register(ADDR_CHROMA_GAIN, 32'h0000_1111, SLVERR);
    write_register(ADDR_FRAME_SIZE, 32'h0040_0060, SLVERR, 4'b0001);
    check_register(ADDR_FRAME_SIZE, frame_size_word(small_frame), "FRAME_SIZE after a refused write");
    check_register(ADDR_CHROMA_GAIN, chroma_gain_word(small_frame), "CHROMA_GAIN after a refused write");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_CONTROL, 32'h1);
    check_register(ADDR_CONTROL, 32'h1, "COMMIT written twice");
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL, 32'h1, "COMMIT after writing 0");
    note("shadowed writes checked");

    // Run a frame to consume COMMIT
    send_frame(small_frame);
    wait_frames_checked();
    wait_status_bit(0, "first frame");
    check_register(ADDR_CONTROL, 32'h0, "COMMIT after the start of frame");
    check_register(ADDR_FRAME_COUNT, 32'h1, "one frame");
    check_register(ADDR_IRQ_STATUS, 32'h1, "FRAME_DONE after one frame");

    // Check the interrupt and W1C
    check_irq(0, "FRAME_DONE with the interrupt disabled");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    check_irq(0, "FRAME_DONE with only FRAME_ERROR enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1, "FRAME_DONE enabled");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing the other bit");
    write_register(ADDR_IRQ_STATUS, 32'h1, OKAY, 4'b0010);
    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a write without byte 0");
    check_irq(1, "FRAME_DONE still set");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    check_irq(0, "FRAME_DONE cleared");
    junk_beats = 2;
    fork
      send_frame(small_frame);
      begin
        wait_status_bit(1, "dropped beats");
        check_register(ADDR_IRQ_STATUS, 32'h2, "FRAME_ERROR from dropped beats");
        check_irq(0, "FRAME_ERROR with only FRAME_DONE enabled");
        write_register(ADDR_IRQ_ENABLE, 32'h2);
        check_irq(1, "FRAME_ERROR enabled");
        write_register(ADDR_IRQ_STATUS, 32'h2);
        check_irq(0, "FRAME_ERROR cleared");
        write_register(ADDR_IRQ_ENABLE, 32'h0);
      end
    join
    wait_frames_checked();
    wait_status_bit(0, "second frame");
    note("interrupt and W1C checked");

    // Read and write one register in the same cycle
    same_cycle_access(ADDR_FRAME_SIZE, 32'h0040_0060, read_value, response);
    if (read_value !== frame_size_word(small_frame)) begin
      report_error($sformatf("same-cycle read of FRAME_SIZE returned 0x%08h, expected the old value 0x%08h", read_value,
                             frame_size_word(small_frame)));
    end
    if (response !== OKAY) report_error("same-cycle write of FRAME_SIZE refused");
    check_register(ADDR_FRAME_SIZE, 32'h0040_0060, "FRAME_SIZE after the same-cycle write");
    same_cycle_access(ADDR_IRQ_STATUS, 32'h1, read_value, response);
    if (read_value !== 32'h1) report_error($sformatf("same-cycle read of IRQ_STATUS returned 0x%08h, expected 0x1", read_value));
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the same-cycle W1C");
    note("same-cycle read and write checked");

    // Present the write channels apart
    align_cfg();
    axil_lock = 1;
    s_axil_awaddr = ADDR_IRQ_ENABLE;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    wait_cfg(6);
    s_axil_wvalid = 1'b1;
    cycles = 0;
    while (!(s_axil_awready && s_axil_wready) && cycles < TRANSFER_TIMEOUT) begin
      @(posedge cfg_clk);
      cycles = cycles + 1;
    end
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_cfg(4);
    s_axil_bready = 1'b0;
    axil_lock = 0;
    check_register(ADDR_IRQ_ENABLE, 32'h1, "write with the address first");
    align_cfg();
    axil_lock = 1;
    s_axil_wdata = 32'h2;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    wait_cfg(6);
    s_axil_awaddr = ADDR_IRQ_ENABLE;
    s_axil_awvalid = 1'b1;
    cycles = 0;
    while (!(s_axil_awready && s_axil_wready) && cycles < TRANSFER_TIMEOUT) begin
      @(posedge cfg_clk);
      cycles = cycles + 1;
    end
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_cfg(4);
    s_axil_bready = 1'b0;
    axil_lock = 0;
    check_register(ADDR_IRQ_ENABLE, 32'h2, "write with the data first");

    // Hold a write response and offer another write
    align_cfg();
    axil_lock = 1;
    s_axil_awaddr = ADDR_IRQ_ENABLE;
    s_axil_wdata = 32'h3;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles = cycles + 1;
    end while (!(s_axil_awready && s_axil_wready) && cycles < TRANSFER_TIMEOUT);
    #1;
    s_axil_wdata = 32'h0;
    wait_cfg(10);
    if (!s_axil_bvalid) report_error("no write response while bready is low");
    s_axil_bready = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles = cycles + 1;
    end while (!(s_axil_awready && s_axil_wready) && cycles < TRANSFER_TIMEOUT);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_cfg(4);
    s_axil_bready = 1'b0;
    axil_lock = 0;
    check_register(ADDR_IRQ_ENABLE, 32'h0, "second write after a held response");
    note("write channel order checked");

    // S1, A3: COMMIT written on the clearing edge

    // COMMIT clears on the first cfg edge after the load, which follows the
    // accepting edge, so the bench can place a COMMIT write's handshake on
    // every cfg edge around that one and knows which attempt hits it. What it
    // cannot see is the load itself: a second load takes the same values,
    // since shadowed writes are refused meanwhile, so "loads again" shows only
    // as COMMIT being consumed by the next frame.
    response_delay_max = 0;
    outcomes = "";
    write_register(ADDR_FRAME_SIZE, frame_size_word(small_frame));
    write_register(ADDR_CHROMA_GAIN, chroma_gain_word(small_frame));
    for (int offset = -2; offset <= 3; offset++) begin
      read_register(ADDR_CONTROL, value);
      if (!value[0]) write_register(ADDR_CONTROL, 32'h1);
      start_frame_with_write(small_frame, offset, ADDR_CONTROL, 32'h1, handshake, clear_offset, response);
      read_register(ADDR_CONTROL, value);
      outcomes = {outcomes, $sformatf(" %0d:%0d", handshake - clear_offset, value[0])};
      if (value[0] !== (handshake >= clear_offset)) begin
        report_error($sformatf("COMMIT written %0d cfg edges from its clearing edge: reads %0b", handshake - clear_offset, value[0]));
      end
      if (value[0]) begin
        send_frame(small_frame);
        wait_frames_checked();
        check_register(ADDR_CONTROL, 32'h0, "COMMIT consumed by the next frame");
      end
    end
    note({"COMMIT write against its clearing edge (edge:COMMIT)", outcomes});

    // Shadowed writes on the clearing edge are still refused
    outcomes = "";
    for (int offset = -1; offset <= 3; offset++) begin
      write_register(ADDR_CONTROL, 32'h1);
      start_frame_with_write(small_frame, offset, ADDR_FRAME_SIZE, frame_size_word(small_frame), handshake, clear_offset, response);
      outcomes = {outcomes, $sformatf(" %0d:%0d", handshake - clear_offset, response)};
      if (response !== (handshake <= clear_offset ? SLVERR : OKAY)) begin
        report_error($sformatf("FRAME_SIZE written %0d cfg edges from the COMMIT clear: response %0d", handshake - clear_offset, response));
      end
    end
    note({"shadowed write against the COMMIT clear (edge:response)", outcomes});
    wait_cfg(8);
    check_register(ADDR_FRAME_COUNT, 32'(frames_checked), "frame count");
  endtask

  // Start a frame from an idle engine with a write whose handshake falls the
  // given number of cfg edges after the edge that accepts the start beat
  task automatic start_frame_with_write(input int frame, input int offset, input logic [7:0] address, input logic [31:0] data,
                                        output int handshake, output int clear_offset, output logic [1:0] response);
    longint base;
    longint clear_edge;
    bit completed;
    @(posedge cfg_clk);
    base = cfg_cycle + 6;
    response = 2'b11;
    fork
      begin
        wait_until_core(2 * base - 2);
        #1;
        send_frame(frame);
      end
      begin
        while (cfg_cycle < base + offset - 2) @(posedge cfg_clk);
        #1;
        axil_write(address, data, 4'hF, response, completed);
      end
    join
    wait_frames_checked();
    if (sof_cycle != 2 * base - 1) report_error($sformatf("start beat accepted at core edge %0d, offered for %0d", sof_cycle, 2 * base - 1));

    // Find the clearing edge: the first cfg edge after the load
    clear_edge = sof_cycle + 2;
    if (clear_edge % 2 == 0) clear_edge = clear_edge + 1;
    handshake = int'(write_handshake_cfg_cycle - (sof_cycle + 1) / 2);
    clear_offset = int'((clear_edge + 1) / 2 - (sof_cycle + 1) / 2);
    if (handshake != offset) report_error($sformatf("write handshake %0d cfg edges after the start beat, presented for %0d", handshake, offset));
  endtask

  task automatic run_update();
    int first;
    int count;
    int frames[$];
    int other;
    load_case("update", first, count);
    for (int i = 0; i < count; i++) frames.push_back(first + i);
    ready_mode = READY_ALWAYS;

    // R5: back-to-back at the minimum blanking, committed in mid-frame
    note("back-to-back frames at the minimum vertical blanking, each committed in mid-frame");
    stream_frames(frames, -1, 1);

    // Driver flow on the frame-done interrupt
    note("settings written in the vertical blanking after the interrupt");
    write_register(ADDR_IRQ_STATUS, 32'h3);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(0, "interrupt before the driver flow");
    for (int i = 0; i < count; i++) begin
      commit_settings(first + i);
      send_frame(first + i);
      wait (irq == 1'b1);
      note("frame-done interrupt");
      write_register(ADDR_IRQ_STATUS, 32'h1);
      check_irq(0, "interrupt after W1C");
      wait_frames_checked();
    end

    // R11: settings written without COMMIT are not loaded
    other = first;
    for (int i = 0; i < count; i++) begin
      if (frame_size_word(first + i) != frame_size_word(first + count - 1)) other = first + i;
    end
    note($sformatf("settings of %s written without COMMIT ahead of %s", frame_name[other], frame_name[first + count - 1]));
    wait_commit_clear();
    write_register(ADDR_CHROMA_GAIN, chroma_gain_word(other));
    write_register(ADDR_FRAME_SIZE, frame_size_word(other));
    send_frame(first + count - 1);
    wait_frames_checked();
    write_register(ADDR_CONTROL, 32'h1);
    send_frame(other);
    wait_frames_checked();
    wait_cfg(8);
    check_register(ADDR_FRAME_COUNT, 32'(frames_checked), "update");
    check_no_frame_error("update");
  endtask

  // Run one frame and check it completes and is counted
  task automatic clean_frame(input int frame, input string label);
    logic [31:0] count;
    read_register(ADDR_FRAME_COUNT, count);
    commit_settings(frame);
    send_frame(frame);
    wait_frames_checked();
    wait_cfg(8);
    check_register(ADDR_FRAME_COUNT, count + 1, label);
  endtask

  task automatic run_core_reset();
    int small_frame;
    int count;
    int random_first;
    int random_count;
    int other;
    int point;
    int started;
    int update_first;
    int update_count;
    int handshake;
    int clear_offset;
    logic [1:0] response;
    logic [31:0] count_before;
    logic [31:0] status_before;
    load_case("small", small_frame, count);
    load_case("random", random_first, random_count);
    ready_mode = READY_ALWAYS;
    write_register(ADDR_IRQ_ENABLE, 32'h1);

    for (int attempt = 0; attempt < 3; attempt++) begin
      other = random_first + random_range(0, random_count - 1);
      commit_settings(small_frame);
      write_register(ADDR_IRQ_STATUS, 32'h3);
      read_register(ADDR_FRAME_COUNT, count_before);
      read_register(ADDR_IRQ_STATUS, status_before);

      // Pick a point well ahead of the frame's end
      point = random_range(200, (frame_height[small_frame] + engine_delay / 2) * (frame_width[small_frame] + ROW_BLANK));
      note($sformatf("core reset %0d cycles after the start beat, then %s", point, frame_name[other]));
      started = frames_started;
      fork
        send_frame(small_frame);

        // Write the next frame's settings without COMMIT
        begin
          wait (frames_started > started);
          wait_commit_clear();
          write_register(ADDR_FRAME_SIZE, frame_size_word(other));
          write_register(ADDR_CHROMA_GAIN, chroma_gain_word(other));
        end

        // Reset, then offer the start beat as the reset ends
        begin
          wait (frames_started > started);
          wait_until_core(sof_cycle + point);
          random_phase();
          fork
            begin
              pulse_resets(RESET_CORE);
              send_frame(other);
            end
            check_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE during core reset");
          join
        end
      join

      // Check the first frame after the reset used the unshadowed settings
      note($sformatf("start beat offered at the release, accepted %0d edges later", sof_cycle - release_cycle));
      wait_frames_checked();
      wait_status_bit(0, "frame after the core reset");
      check_register(ADDR_FRAME_COUNT, count_before + 1, "frame count after the core reset");
      check_register(ADDR_FRAME_SIZE, frame_size_word(other), "FRAME_SIZE kept through the core reset");
      check_register(ADDR_CHROMA_GAIN, chroma_gain_word(other), "CHROMA_GAIN kept through the core reset");
      check_register(ADDR_CONTROL, 32'h0, "COMMIT after the core reset");
      if (status_before !== 32'h0) report_error("status not clear before the core reset");
    end

    // A4: a write on the accepting edge is in the first frame, a later one is not
    load_case("update", update_first, update_count);
    other = update_first;
    for (int i = 0; i < update_count; i++) begin
      if (frame_width[update_first + i] != frame_width[small_frame]) other = update_first + i;
    end
    write_register(ADDR_FRAME_SIZE, frame_size_word(other));
    write_register(ADDR_CHROMA_GAIN, chroma_gain_word(small_frame));
    #0.5;
    pulse_resets(RESET_CORE);
    wait_core(8);
    note("FRAME_SIZE written on the edge that accepts the first start beat after the reset");
    start_frame_with_write(small_frame, 0, ADDR_FRAME_SIZE, frame_size_word(small_frame), handshake, clear_offset, response);
    if (response !== OKAY) report_error("FRAME_SIZE write on the accepting edge refused");
    #0.5;
    pulse_resets(RESET_CORE);
    wait_core(8);
    note("FRAME_SIZE written one cfg edge after the accepting edge");
    start_frame_with_write(small_frame, 1, ADDR_FRAME_SIZE, frame_size_word(other), handshake, clear_offset, response);
    if (response !== OKAY) report_error("FRAME_SIZE write after the accepting edge refused");
    check_register(ADDR_FRAME_SIZE, frame_size_word(other), "FRAME_SIZE written after the accepting edge");

    // R6: core reset across the frame-done event
    sweep_frame_done(small_frame, RESET_CORE);
  endtask

  task automatic run_cfg_reset();
    int small_frame;
    int count;
    int point;
    int started;
    int cycles;
    longint base;
    logic [31:0] value;
    ready_mode = READY_ALWAYS;
    load_case("small", small_frame, count);

    for (int attempt = 0; attempt < 3; attempt++) begin

      // Reset the register file in mid-frame and mid-transfer
      commit_settings(small_frame);
      write_register(ADDR_IRQ_ENABLE, 32'h1);
      point = random_range(20, frame_height[small_frame] * (frame_width[small_frame] + ROW_BLANK));
      note($sformatf("cfg reset %0d cycles after the start beat, transfer kind %0d", point, attempt));
      started = frames_started;
      fork
        send_frame(small_frame);
        begin
          wait (frames_started > started);
          wait_until_core(sof_cycle + point - 2 * random_range(1, 4));
          response_delay_max = 20;
          if (attempt == 0) write_register(ADDR_IRQ_ENABLE, 32'h3);
          else if (attempt == 1) read_register(ADDR_FRAME_SIZE, value);
          else write_register(ADDR_CHROMA_GAIN, 32'h0000_1234);
          response_delay_max = 0;
        end
        begin
          wait (frames_started > started);
          wait_until_core((sof_cycle + point) | 1);
          random_phase();
          pulse_resets(RESET_CFG);
          check_register(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, "access in the first cycle after cfg_rst_n");
        end
      join

      // Check defaults and that the frame finishes with its shadows
      check_register(ADDR_CONTROL, 32'h0, "after cfg reset");
      check_register(ADDR_CHROMA_GAIN, RESET_CHROMA_GAIN, "after cfg reset");
      check_register(ADDR_IRQ_STATUS, 32'h0, "after cfg reset");
      check_register(ADDR_IRQ_ENABLE, 32'h0, "after cfg reset");
      check_register(ADDR_FRAME_COUNT, 32'h0, "after cfg reset");
      check_register(ADDR_INFO, {INFO_TAG, 4'd0, 4'(engine_delay), 4'd0, 4'(levels)}, "after cfg reset");
      check_irq(0, "after cfg reset");
      wait_frames_checked();
      wait_status_bit(0, "frame finished after the cfg reset");
      check_register(ADDR_FRAME_COUNT, 32'h1, "frame count after the cfg reset");
      write_register(ADDR_IRQ_STATUS, 32'h1);
    end

    // Hold a read request through a cfg reset
    write_register(ADDR_FRAME_SIZE, frame_size_word(small_frame));
    while (axil_lock) @(posedge cfg_clk);
    axil_lock = 1;
    align_cfg();
    s_axil_araddr = ADDR_FRAME_SIZE;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    keep_request = 1;
    #0.5;
    pulse_resets(RESET_CFG);
    keep_request = 0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles = cycles + 1;
    end while (!s_axil_arready && cycles < TRANSFER_TIMEOUT);
    note($sformatf("read request held through the reset accepted %0d cfg edges after the release", cycles));
    #1;
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      cycles = cycles + 1;
    end while (!s_axil_rvalid && cycles < TRANSFER_TIMEOUT);
    if (s_axil_rdata !== RESET_FRAME_SIZE) report_error($sformatf("read held through cfg reset returned 0x%08h", s_axil_rdata));
    #1;
    s_axil_rready = 1'b0;
    axil_lock = 0;

    // R7: cfg reset 0.5 ns before each core edge around a start beat
    for (int offset = -3; offset <= 3; offset++) begin
      int lead;
      commit_settings(small_frame);
      align_core();
      base = core_cycle;
      lead = 2 * random_range(2, 6);
      fork
        begin
          wait_core(lead);
          send_frame(small_frame);
        end
        begin
          wait_until_core(base + lead + offset);
          #(period_ns - 0.5);
          pulse_resets(RESET_CFG);
        end
      join
      wait_frames_checked();
      note($sformatf("cfg reset 0.5 ns before edge %0d from the start beat: frame checked", offset));
    end

    // R6: cfg reset across the frame-done event
    sweep_frame_done(small_frame, RESET_CFG);
  endtask

  task automatic run_both_resets();
    int small_frame;
    int count;
    int random_first;
    int random_count;
    int frame;
    int point;
    int started;
    logic [31:0] value;
    ready_mode = READY_ALWAYS;
    load_case("small", small_frame, count);
    load_case("random", random_first, random_count);

    for (int attempt = 0; attempt < 4; attempt++) begin

      // Reset both domains from a random state
      frame = random_first + random_range(0, random_count - 1);
      commit_settings(frame);
      write_register(ADDR_IRQ_ENABLE, 32'h3);
      ready_mode = chance(50) ? READY_RANDOM : READY_ALWAYS;
      input_gap_percent = random_range(0, 20);
      point = random_range(1, (frame_height[frame] + engine_delay + 1) * (frame_width[frame] + ROW_BLANK));
      note($sformatf("both resets %0d cycles after the start beat of %s", point, frame_name[frame]));
      started = frames_started;
      fork
        send_frame(frame);
        begin
          wait (frames_started > started);
          wait_until_core(sof_cycle + point - 2 * random_range(1, 5));
          response_delay_max = 6;
          if (chance(50)) write_register(ADDR_IRQ_ENABLE, 32'h1);
          else read_register(ADDR_FRAME_COUNT, value);
          response_delay_max = 0;
        end
        begin
          wait (frames_started > started);
          wait_until_core((sof_cycle + point) | 1);
          random_phase();
          pulse_resets(RESET_BOTH);
          check_register(ADDR_INFO, {INFO_TAG, 4'd0, 4'(engine_delay), 4'd0, 4'(levels)},
                         "access in the first cycle after both resets");
        end
      join
      ready_mode = READY_ALWAYS;
      input_gap_percent = 0;

      // Check defaults, then a frame that must match
      wait_frames_checked();
      check_register(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, "FRAME_SIZE after both resets");
      check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
      check_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after both resets");
      check_irq(0, "after both resets");
      clean_frame(frame, "frame after both resets");
      check_register(ADDR_IRQ_STATUS, 32'h1, "status after the frame");
    end

    // R6: both resets across the frame-done event
    sweep_frame_done(small_frame, RESET_BOTH);
  endtask

  // Idle cycles before the last beat of a frame
  // Interface description, Video input and Blanking: s_axis_tready is low only
  // while the output is stalled, at the end of a row or during the flush, so a
  // source with ROW_BLANK idle cycles between rows and idle cycles before the
  // frame's last beat is never stalled, and the ready stays high while it waits.
  task automatic last_beat_gaps();
    int first;
    int count;
    int frames[$];
    int gaps[$];
    load_case("small", first, count);
    frames.push_back(first);
    gaps = '{1, 2, 5};
    ready_mode = READY_ALWAYS;
    strict_source = 1;
    row_gap = ROW_BLANK;
    foreach (gaps[i]) begin
      last_beat_gap = gaps[i];
      note($sformatf("%0d idle cycles before the last beat", last_beat_gap));
      stream_frames(frames, -1, 0);
    end
    last_beat_gap = 0;
    strict_source = 0;
    note($sformatf("%0d source stalls, %0d idle cycles with s_axis_tready low", strict_stalls, ready_drops));
    check_no_frame_error("last_beat_gap");
  endtask

  task automatic run_features();
    int first;
    int count;
    int small_frame;
    int small_count;
    int frames[$];
    logic [31:0] value;
    load_case("features", first, count);
    for (int i = 0; i < count; i++) frames.push_back(first + i);
    load_case("identity", first, count);
    for (int i = 0; i < count; i++) frames.push_back(first + i);
    load_case("small", small_frame, small_count);
    ready_mode = READY_ALWAYS;

    // R2, R9, R10: features and identity frames
    stream_frames(frames, -1, 0);
    check_no_frame_error("features");

    // Framing errors
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    for (int kind = 0; kind < 5; kind++) begin
      write_register(ADDR_IRQ_STATUS, 32'h3);
      check_irq(0, "before a framing error");
      case (kind)
        0: inject_early_tlast_row = 3;
        1: inject_late_tlast_row = 5;
        2: inject_tuser_pixel = 7 * frame_width[small_frame] + 9;
        3: junk_beats = 5;
        default: ;
      endcase
      note($sformatf("framing error kind %0d", kind));
      commit_settings(small_frame);
      send_frame(small_frame);
      wait_frames_checked();
      inject_early_tlast_row = -1;
      inject_late_tlast_row = -1;
      inject_tuser_pixel = -1;
      junk_beats = 0;
      wait_cfg(8);
      read_register(ADDR_IRQ_STATUS, value);
      if (kind < 4 && value[1:0] !== 2'b11) report_error($sformatf("framing error kind %0d: IRQ_STATUS 0x%0h, expected 0x3", kind, value));
      if (kind == 4 && value[1:0] !== 2'b01) report_error($sformatf("clean frame: IRQ_STATUS 0x%0h, expected 0x1", value));
      check_irq(kind < 4, "FRAME_ERROR interrupt");
    end

    // Idle cycles before the last beat of a frame
    last_beat_gaps();
  endtask

  // Line errors

  // Beats of the line_error case and the flags that the model gives them
  bit beat_user[$];
  bit beat_last[$];
  bit beat_pixel[$];
  bit beat_line_error[$];
  bit beat_frame_error[$];
  longint beat_accepted[$];
  int stream_first[int];
  int stream_end[int];

  task automatic load_beats(input string name, input int first, input int count);
    string path;
    int fd;
    int user;
    int last;
    int pixel;
    int line_error;
    int frame_error;
    int frame;
    int pixels;
    path = {case_dir, "/", name, "/beats.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) abort_run({"cannot open ", path});
    frame = first;
    pixels = 0;
    stream_first[frame] = 0;
    while ($fscanf(fd, " %d %d %d %d %d", user, last, pixel, line_error, frame_error) == 5) begin
      if (frame == first + count) abort_run({path, " holds more beats than its frames take"});
      beat_user.push_back(user != 0);
      beat_last.push_back(last != 0);
      beat_pixel.push_back(pixel != 0);
      beat_line_error.push_back(line_error != 0);
      beat_frame_error.push_back(frame_error != 0);
      beat_accepted.push_back(-1);
      pixels = pixels + pixel;
      if (pixels == frame_width[frame] * frame_height[frame]) begin
        stream_end[frame] = beat_user.size();
        frame = frame + 1;
        pixels = 0;
        if (frame < first + count) stream_first[frame] = beat_user.size();
      end
    end
    $fclose(fd);
    if (frame != first + count) abort_run($sformatf("%s ends in stream %0d of %0d", path, frame - first, count));
    note($sformatf("beats of %s loaded: %0d beats in %0d streams", name, beat_user.size(), count));
  endtask

  // Drive the beats of one stream, dropped ones included, with the row gap after every W pixels
  task automatic send_stream(input int frame);
    int width;
    int base;
    int pixel_index;
    bit accepted;
    width = frame_width[frame];
    base = frame_input_base[frame];
    pixel_index = 0;
    input_abort = 0;
    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) beat_accepted[beat] = -1;
    align_core();
    note($sformatf("stream %s (%0dx%0d, %0d beats) starts", frame_name[frame], width, frame_height[frame],
                   stream_end[frame] - stream_first[frame]));
    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) begin
      s_axis_tdata = beat_pixel[beat] ? input_words[base + pixel_index] : random_word() & 32'h0FFF_FFFF;
      s_axis_tuser = beat_user[beat];
      s_axis_tlast = beat_last[beat];
      s_axis_tvalid = 1'b1;
      wait_input_accept($sformatf("stream %s beat %0d", frame_name[frame], beat - stream_first[frame]), accepted);
      if (!accepted) return;
      beat_accepted[beat] = core_cycle;

      // Record a pixel
      if (beat_pixel[beat]) begin
        accept_cycles.push_back(core_cycle);
        if (pixel_index == 0) begin
          input_row = 0;
          sof_cycle = core_cycle;
          expected_frames.push_back(frame);
          frames_started = frames_started + 1;
        end
        pixel_index = pixel_index + 1;
      end
      #1;

      // Keep the row gap
      if (beat_pixel[beat] && pixel_index % width == 0) begin
        input_row = pixel_index / width;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        repeat (ROW_BLANK) begin
          @(posedge core_clk);
          if (input_abort) return;
        end
        #1;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Expected status edges of one stream's flags
  // A beat accepted on core edge k starts a two-cycle pulse on edge k + 2,
  // unless it falls within the pulse of an earlier beat, and the first
  // cfg_clk edge after that, an odd core edge, sets the status bit.
  task automatic flag_edges(input int frame, input int bit_index, output longint edges[$]);
    longint pulse_start;
    longint accepted;
    bit flag;
    edges.delete();
    pulse_start = -100;
    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) begin
      flag = bit_index == 2 ? beat_line_error[beat] : beat_frame_error[beat];
      accepted = beat_accepted[beat];
      if (flag && accepted >= 0 && accepted > pulse_start) begin
        pulse_start = accepted + 2;
        edges.push_back(pulse_start % 2 == 1 ? pulse_start + 2 : pulse_start + 1);
      end
    end
  endtask

  function automatic bit stream_flags(input int frame, input int bit_index);
    for (int beat = stream_first[frame]; beat < stream_end[frame]; beat++) begin
      if (beat_accepted[beat] >= 0 && (bit_index == 2 ? beat_line_error[beat] : beat_frame_error[beat])) return 1;
    end
    return 0;
  endfunction

  // Interrupt edges, by the core edge that changed irq
  // Sample at the falling edge, where core_cycle still names the rising edge
  // on which irq changed.
  bit irq_watch = 0;
  bit stream_running = 0;
  logic irq_seen = 1'b0;
  longint irq_rises[$];
  longint irq_falls[$];

  always @(negedge core_clk) begin
    if (irq_watch && irq === 1'b1 && irq_seen !== 1'b1) irq_rises.push_back(core_cycle);
    if (irq_watch && irq === 1'b0 && irq_seen === 1'b1) irq_falls.push_back(core_cycle);
    irq_seen = irq;
  end

  // Send a stream with one status bit alone enabled, clear that bit on every
  // rise of irq, and compare the rises with the model's flags and the falls
  // with the clears
  task automatic watched_stream(input int frame, input int bit_index);
    logic [31:0] mask;
    logic [31:0] status;
    logic [31:0] expected_status;
    longint expected[$];
    longint clears[$];
    mask = 32'(1) << bit_index;
    write_register(ADDR_IRQ_ENABLE, mask);
    write_register(ADDR_IRQ_STATUS, 32'h7);
    commit_settings(frame);
    check_irq(0, "before a watched stream");
    irq_rises.delete();
    irq_falls.delete();
    irq_watch = 1;
    stream_running = 1;
    fork
      begin
        send_stream(frame);
        wait_frames_checked();
        wait_cfg(8);
        stream_running = 0;
      end
      while (stream_running) begin
        wait (irq === 1'b1 || !stream_running);
        if (stream_running) begin
          write_register(ADDR_IRQ_STATUS, mask);
          clears.push_back(2 * write_handshake_cfg_cycle - 1);
        end
      end
    join
    irq_watch = 0;

    // Compare the rises with the flags and the falls with the clears
    flag_edges(frame, bit_index, expected);
    if (irq_rises.size() != expected.size()) begin
      report_error($sformatf("stream %s: irq rose %0d times with bit %0d alone enabled, the model flags %0d events",
                             frame_name[frame], irq_rises.size(), bit_index, expected.size()));
    end
    for (int i = 0; i < irq_rises.size() && i < expected.size(); i++) begin
      if (irq_rises[i] != expected[i]) begin
        report_error($sformatf("stream %s: bit %0d event %0d set on core edge %0d, expected %0d", frame_name[frame],
                               bit_index, i, irq_rises[i], expected[i]));
      end
      if (i > 0 && i <= clears.size() && expected[i] <= clears[i - 1] + 2) begin
        report_error($sformatf("stream %s: event %0d comes before the bench can clear event %0d", frame_name[frame], i, i - 1));
      end
    end
    if (irq_falls.size() != clears.size()) begin
      report_error($sformatf("stream %s: irq fell %0d times for %0d clears", frame_name[frame], irq_falls.size(), clears.size()));
    end
    for (int i = 0; i < irq_falls.size() && i < clears.size(); i++) begin
      if (irq_falls[i] != clears[i]) begin
        report_error($sformatf("stream %s: irq fell on core edge %0d, the clear was on %0d", frame_name[frame],
                               irq_falls[i], clears[i]));
      end
    end
    note($sformatf("stream %s: %0d events of bit %0d, each on its expected edge, and %0d clears", frame_name[frame],
                   expected.size(), bit_index, clears.size()));

    // Check the other bits
    expected_status = 32'h1;
    if (bit_index == 2 && stream_flags(frame, 1)) expected_status = expected_status | 32'h2;
    if (bit_index == 1 && stream_flags(frame, 2)) expected_status = expected_status | 32'h4;
    read_register(ADDR_IRQ_STATUS, status);
    if (status !== expected_status) begin
      report_error($sformatf("stream %s: IRQ_STATUS 0x%0h, expected 0x%0h", frame_name[frame], status, expected_status));
    end
    check_irq(0, $sformatf("stream %s with bit %0d clear", frame_name[frame], bit_index));
  endtask

  task automatic run_line_error();
    int first;
    int count;
    int started;
    longint enable_edge;
    longint expected[$];
    load_case("line_error", first, count);
    load_beats("line_error", first, count);
    if (count < 5) abort_run("the line_error case needs five streams");
    ready_mode = READY_ALWAYS;

    // Read back IRQ_ENABLE bit 2
    write_register(ADDR_IRQ_ENABLE, 32'h4);
    check_register(ADDR_IRQ_ENABLE, 32'h4, "IRQ_ENABLE bit 2 alone");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    check_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE bit 2 cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h4, OKAY, 4'b1110);
    check_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written without byte 0");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS written with ones while clear");
    check_irq(0, "nothing set");
    note("IRQ_ENABLE bit 2 checked");

    // Check every event's edge against the model
    watched_stream(first, 2);
    watched_stream(first + 2, 2);
    watched_stream(first + 3, 2);
    watched_stream(first + 4, 1);

    // Clear bits 0 and 1 beside a set bit 2, then bit 2 alone
    write_register(ADDR_IRQ_STATUS, 32'h0);
    check_register(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after writing 0");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFB);
    check_register(ADDR_IRQ_STATUS, 32'h4, "LINE_ERROR kept by a clear of bits 0 and 1");
    check_irq(0, "LINE_ERROR set with only FRAME_ERROR enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h4);
    check_irq(1, "LINE_ERROR enabled while set");
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    check_irq(0, "LINE_ERROR disabled while set");
    write_register(ADDR_IRQ_ENABLE, 32'h4);
    write_register(ADDR_IRQ_STATUS, 32'h4, OKAY, 4'b1110);
    check_register(ADDR_IRQ_STATUS, 32'h4, "LINE_ERROR written without byte 0");
    check_irq(1, "LINE_ERROR still set");
    write_register(ADDR_IRQ_STATUS, 32'h4);
    check_register(ADDR_IRQ_STATUS, 32'h0, "LINE_ERROR cleared");
    check_irq(0, "LINE_ERROR cleared");
    note("write-one clears of bit 2 checked");

    // Core reset in mid-frame keeps bit 2, its enable and irq
    write_register(ADDR_IRQ_ENABLE, 32'h4);
    commit_settings(first);
    started = frames_started;
    fork
      send_stream(first);
      begin
        wait (frames_started > started);
        wait (irq === 1'b1);
        wait (input_row >= 7);
        wait_core(random_range(8, 80));
        irq_falls.delete();
        irq_watch = 1;
        random_phase();
        fork
          pulse_resets(RESET_CORE);
          check_register(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS during the core reset");
        join
      end
    join
    wait_core(200);
    irq_watch = 0;
    if (irq_falls.size() != 0) report_error("irq fell through a core reset with LINE_ERROR set");
    check_irq(1, "LINE_ERROR after the core reset");
    check_register(ADDR_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after the core reset");
    check_register(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS after the core reset");
    write_register(ADDR_IRQ_STATUS, 32'h4);
    check_register(ADDR_IRQ_STATUS, 32'h2, "FRAME_ERROR kept by a clear of bit 2");
    check_irq(0, "LINE_ERROR cleared after the core reset");
    note("core reset in mid-frame checked");
    watched_stream(first + 1, 2);

    // A cfg reset in mid-frame clears bit 2 and its enable, and a later line error sets it again
    write_register(ADDR_IRQ_STATUS, 32'h7);
    write_register(ADDR_IRQ_ENABLE, 32'h4);
    commit_settings(first + 2);
    started = frames_started;
    enable_edge = 0;
    fork
      send_stream(first + 2);
      begin
        wait (frames_started > started);
        wait (irq === 1'b1);
        check_register(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS before the cfg reset");
        wait (input_row >= 4);
        wait_core(random_range(8, 80));
        random_phase();
        pulse_resets(RESET_CFG);
        check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS in the first cycle after cfg_rst_n");
        check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cfg_rst_n");
        check_irq(0, "after cfg_rst_n");
        irq_rises.delete();
        irq_watch = 1;
        write_register(ADDR_IRQ_ENABLE, 32'h4);
        enable_edge = 2 * write_handshake_cfg_cycle - 1;
      end
    join
    wait_frames_checked();
    wait_cfg(8);
    irq_watch = 0;
    flag_edges(first + 2, 2, expected);
    while (expected.size() > 0 && expected[0] <= enable_edge) void'(expected.pop_front());
    if (expected.size() == 0 || irq_rises.size() != 1 || irq_rises[0] != expected[0]) begin
      report_error($sformatf("after the cfg reset: %0d rises of irq, the first on core edge %0d, expected one on %0d",
                             irq_rises.size(), irq_rises.size() > 0 ? irq_rises[0] : -1, expected.size() > 0 ? expected[0] : -1));
    end
    check_register(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS at the end of the frame");
    write_register(ADDR_IRQ_STATUS, 32'h4);
    check_register(ADDR_IRQ_STATUS, 32'h3, "FRAME_DONE and FRAME_ERROR kept by a clear of bit 2");
    check_irq(0, "LINE_ERROR cleared after the cfg reset");
    write_register(ADDR_IRQ_STATUS, 32'h3);
    check_register(ADDR_IRQ_STATUS, 32'h0, "all bits cleared");
    note("cfg reset in mid-frame checked");
  endtask

  // Main sequence
  initial begin
    string label;

    // Drive every input
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Read the run settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5679;
    case (test_name)
      "workload": cycle_limit = 400000;
      "random": cycle_limit = 300000;
      "backpressure": cycle_limit = 400000;
      "registers": cycle_limit = 250000;
      "update": cycle_limit = 250000;
      "core_reset": cycle_limit = 250000;
      "cfg_reset": cycle_limit = 250000;
      "both_resets": cycle_limit = 250000;
      "features": cycle_limit = 250000;
      "line_error": cycle_limit = 100000;
      "last_beat_gap": cycle_limit = 50000;
      default: abort_run({"unknown test ", test_name});
    endcase
    $display("[0] %s: seed %0d, core_clk period %0.3f ns, watchdog at %0d cycles", test_name, seed, period_ns, cycle_limit);

    // Reset both domains
    wait_cfg(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    monitors_armed = 1;
    note("power-up reset released");

    // R8: read the engine's depth
    begin
      logic [31:0] info;
      read_register(ADDR_INFO, info);
      levels = int'(info[3:0]);
      engine_delay = int'(info[11:8]);
      note($sformatf("INFO 0x%08h: LEVELS %0d, D %0d", info, levels, engine_delay));
      if (info[31:16] !== INFO_TAG || info[15:12] !== 4'd0 || info[7:4] !== 4'd0) report_error($sformatf("INFO 0x%08h: bad fixed fields", info));
      if (levels != 2 && levels != 3) abort_run($sformatf("INFO gives LEVELS %0d", levels));
      if (engine_delay != (levels == 3 ? 13 : 5)) report_error($sformatf("INFO gives D %0d at LEVELS %0d", engine_delay, levels));
      expected_file = levels == 3 ? "expected_l3.hex" : "expected_l2.hex";
    end

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "update": run_update();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_resets": run_both_resets();
      "features": run_features();
      "line_error": run_line_error();
      "last_beat_gap": last_beat_gaps();
      default: ;
    endcase

    // Check nothing is left over
    wait_frames_checked();
    wait_core(200);
    note($sformatf("%0d frames checked, %0d pixels, %0d mismatches, %0d frames abandoned by reset", frames_checked,
                   pixels_checked, mismatch_total, frames_abandoned));
    run_finished = 1;
    if (error_count == 0 && mismatch_total == 0 && frames_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d pixel mismatches, %0d frames checked", error_count, mismatch_total, frames_checked);
    end
    $finish;
  end

endmodule
