// Four-state reset check: no control output of wse_top may be unknown once the resets are asserted
`timescale 1ns/1ps

module wse_xcheck_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real RESET_NS = 200.0;
  localparam real DRIVE_NS = 1.0;
  localparam int  INPUT_BEATS = 256;
  localparam int  OUTPUT_BEATS = 128;
  localparam int  APB_TIMEOUT = 50;
  localparam int  RUN_CYCLES = 20000;
  localparam int  ERROR_LIMIT = 20;
  localparam string CASE_FILE = "tests/cases/one_marker.in.hex";

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  wse_top dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  int errors = 0;
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  bit apb_reading = 1'b0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $error("XCHECK %s at %0.1f ns", message, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

  // Port checks
  // Sampled on the falling edge, half a cycle clear of every register update.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(s_axis_tready)) fail("unknown control output s_axis_tready");
      if ($isunknown(m_axis_tvalid)) fail("unknown control output m_axis_tvalid");
      if ($isunknown(m_axis_tlast)) fail("unknown control output m_axis_tlast");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) fail("unknown m_axis_tdata with m_axis_tvalid");
      if (in_reset && s_axis_tready === 1'b1) fail("s_axis_tready high in reset");
      if (in_reset && m_axis_tvalid === 1'b1) fail("m_axis_tvalid high in reset");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready)) fail("unknown control output apb_pready");
      if ($isunknown(apb_pslverr)) fail("unknown control output apb_pslverr");
      if ($isunknown(irq)) fail("unknown control output irq");
      if (apb_reading && apb_pready === 1'b1 && $isunknown(apb_prdata)) fail("unknown apb_prdata on a read");
      if (in_reset && apb_pready === 1'b1) fail("apb_pready high in reset");
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > RUN_CYCLES) begin
      $error("XCHECK timeout after %0d clk cycles", RUN_CYCLES);
      $display("XCHECK FAIL");
      $finish;
    end
  end

  // APB master
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_reading = 1'b1;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("no apb_pready for the read of %h", address));
        break;
      end
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_reading = 1'b0;
    apb_paddr = 'x;
    $display("read %h: data %h, error %b", address, data, error);
  endtask

  // Input stream
  logic [64:0] input_beats [INPUT_BEATS];

  task automatic send_tile();
    int beat = 0;
    while (beat < INPUT_BEATS) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tlast <= input_beats[beat][64];
      s_axis_tdata <= input_beats[beat][63:0];
      @(posedge clk);
      if (s_axis_tready === 1'b1) beat++;
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    s_axis_tdata <= 'x;
  endtask

  // Output stream
  // Back-pressure one cycle in four, so that the skid buffer is used.
  int output_count = 0;
  bit output_last_seen = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (!in_reset && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        output_count++;
        if (m_axis_tlast === 1'b1) begin
          output_last_seen = 1'b1;
          if (output_count != OUTPUT_BEATS) fail($sformatf("m_axis_tlast on output beat %0d", output_count));
        end
      end
      m_axis_tready <= (cycle % 4) != 3;
    end
  end

  // Sequence
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    s_axis_tdata = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'bx;
    apb_paddr = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_pwdata = 'x;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;

    $readmemh(CASE_FILE, input_beats);
    foreach (input_beats[i]) begin
      if ($isunknown(input_beats[i])) begin
        $error("XCHECK cannot read beat %0d of %s", i, CASE_FILE);
        $display("XCHECK FAIL");
        $finish;
      end
    end

    // Reset at the minimum length
    // The resets go low before the first clock edge, because the RTL's
    // assertions are not disabled while a reset is unknown.
    #(2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    #(2.0 * PCLK_HALF_NS);
    checking = 1'b1;
    in_reset = 1'b1;
    #(RESET_NS - 2.0 * PCLK_HALF_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    in_reset = 1'b0;

    // Reads around one tile
    apb_read(12'h000, read_data, read_error);
    repeat (20) @(posedge pclk);
    apb_read(12'h000, read_data, read_error);
    if (read_data[31:8] !== 24'h5753_01 || read_error !== 1'b0) fail($sformatf("ID read as %h, error %b", read_data, read_error));
    apb_read(12'h004, read_data, read_error);

    fork
      send_tile();
      apb_read(12'h020, read_data, read_error);
    join
    wait (output_last_seen);
    repeat (50) @(posedge pclk);

    apb_read(12'h010, read_data, read_error);
    if (read_data !== 32'd1) fail($sformatf("TILES_IN read as %h", read_data));
    apb_read(12'h014, read_data, read_error);
    if (read_data !== 32'd1) fail($sformatf("TILES_OUT read as %h", read_data));
    apb_read(12'h00C, read_data, read_error);
    apb_read(12'hFFC, read_data, read_error);
    if (read_error !== 1'b1) fail("no apb_pslverr for an unmapped address");
    repeat (100) @(posedge clk);

    if (output_count != OUTPUT_BEATS) fail($sformatf("%0d output beats, expected %0d", output_count, OUTPUT_BEATS));
    $display("checked %0d clk cycles, %0d output beats", cycle, output_count);
    if (errors != 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "XCHECK %0d errors", errors);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
