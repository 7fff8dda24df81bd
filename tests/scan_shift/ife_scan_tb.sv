// Scan shift through every chain

`timescale 1ns / 1ps

module ife_scan_tb;

  localparam real PERIOD = 50.0;
  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 8192;

  logic test_clk = 1'b0;
  wire core_clk = test_clk;
  wire cfg_clk = test_clk;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [23:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ife_top dut (.*);

  // Drive one test clock on both clock ports
  always #(PERIOD / 2) test_clk = ~test_clk;

  int out_port [CHAINS];
  int length [CHAINS];
  int inverted [CHAINS];
  logic [7:0] pattern [MAX_CYCLES];
  logic [7:0] response [MAX_CYCLES];

  int file;
  int chain;
  int port;
  int flops;
  int flip;
  int longest;
  int cycles;
  int seed;
  int errors;
  int failed;
  string chain_file;

  initial begin
    // Read the traced chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: FAIL, no +chains file");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      out_port[chain] = -1;
      length[chain] = -1;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot read %s", chain_file);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d %d\n", chain, port, flops, flip) == 4) begin
      out_port[chain] = port;
      length[chain] = flops;
      inverted[chain] = flip;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);

    // Shift a random pattern through every chain at once
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end
    $display("scan_shift: shifting %0d cycles at %0.1f ns, scan_en and test_mode high", cycles, PERIOD);
    seed = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      response[cycle] = scan_out;
      pattern[cycle] = $random(seed);
      scan_in = pattern[cycle];
      if (cycle % 256 == 0) begin
        $display("scan_shift: cycle %0d, scan_out %b", cycle, scan_out);
      end
    end

    // Compare each chain's output with its input, delayed by its length
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      port = out_port[chain];
      if (length[chain] < 0) begin
        $display("scan_shift: FAIL chain %0d did not trace to a scan output, so it is not simulated", chain);
        failed++;
        continue;
      end
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (response[cycle][port] !== (pattern[cycle - length[chain]][chain] ^ 1'(inverted[chain]))) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan_shift: ok   chain %0d, %0d bits through %0d flops to scan_out[%0d]",
                 chain, cycles - length[chain], length[chain], port);
      end else begin
        $display("scan_shift: FAIL chain %0d, %0d of %0d bits wrong at scan_out[%0d]",
                 chain, errors, cycles - length[chain], port);
        failed++;
      end
    end

    // Give the verdict
    if (failed == 0) begin
      $display("scan_shift: simulation PASS");
    end else begin
      $display("scan_shift: simulation FAIL on %0d chains", failed);
    end
    $finish;
  end

endmodule
