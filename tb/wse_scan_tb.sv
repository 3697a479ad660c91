// Scan shift simulation of the stitched wse_top netlist, all eight chains at once
`timescale 1ns/1ps

module wse_scan_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam int  EXTRA_CYCLES = 16;
  localparam int  MAX_CYCLES = 32768;
  localparam int  MIN_MATCH = 64;

  logic        shift_clock = 1'b0;
  logic        clk;
  logic        pclk;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Both domains shift on one 40 ns clock, since no chain mixes them
  always #(SHIFT_HALF_NS) shift_clock = ~shift_clock;
  assign clk = shift_clock;
  assign pclk = shift_clock;

  wse_top dut (.*);

  int  chain_length [CHAINS];
  int  chain_invert [CHAINS];
  bit  pattern [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];
  int  cycles;
  int  seed = 1;
  bit  setup_ok = 1'b1;
  bit  all_pass = 1'b1;

  // Shortest length at which the received stream repeats the pattern, or -1
  function automatic int matching_length(int chain);
    for (int lag = 0; lag <= cycles - MIN_MATCH; lag++) begin
      bit same = 1'b1;
      for (int cycle = lag; cycle < cycles && same; cycle++)
        if (received[chain][cycle] !== (pattern[chain][cycle - lag] ^ chain_invert[chain][0])) same = 1'b0;
      if (same) return lag;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int length;
    int invert;
    int mismatches;
    int unknown;
    int first;
    int found;
    string verdict;

    longest = 0;

    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      invert = 0;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert) || length < 1) begin
        $display("chain %0d: no length or inversion given", chain);
        setup_ok = 1'b0;
      end
      chain_length[chain] = length;
      chain_invert[chain] = invert;
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    cycles = 2 * (longest + EXTRA_CYCLES);
    if (cycles > MAX_CYCLES) begin
      $display("chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      setup_ok = 1'b0;
    end
    if (!setup_ok) begin
      $display("SCAN FAIL");
      $fatal(1, "scan bench set-up failed");
    end

    // Patterns
    // 0011 repeated for the first half, random bits for the second, so that
    // the random half tells apart lengths that differ by a multiple of four.
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = (cycle < cycles / 2) ? cycle[1] : 1'($urandom);

    // Shift
    // scan_in changes and scan_out is sampled on the falling edge, half a
    // period from the shift edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length[chain];
      mismatches = 0;
      unknown = 0;
      first = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if ($isunknown(received[chain][cycle])) unknown++;
        if (received[chain][cycle] !== (pattern[chain][cycle - length] ^ chain_invert[chain][0])) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d  length %0d  pass  (%0d bits compared)", chain, length, cycles - length);
      end else begin
        found = matching_length(chain);
        verdict = "no length matches";
        if (found >= 0) verdict = $sformatf("output matches a length of %0d", found);
        all_pass = 1'b0;
        $display("chain %0d  length %0d  FAIL  %0d of %0d bits wrong, %0d unknown, first at shift %0d, %s",
                 chain, length, mismatches, cycles - length, unknown, first, verdict);
      end
    end

    if (!all_pass) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
