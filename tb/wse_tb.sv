// Self-checking top-level testbench of wse_top
`timescale 1ns/1ps

module wse_tb;

  localparam int ENGINES = 3;
  localparam int IN_BEATS_PER_TILE = 256;
  localparam int OUT_BEATS_PER_TILE = 128;
  localparam int CYCLE_LIMIT = 4600;
  localparam int CYCLE_FLOOR = 512;
  localparam int LOAD_LIMIT = 1024 + 64;
  localparam int MAX_IN_BEATS = 32768;
  localparam int MAX_OUT_BEATS = 16384;
  localparam real RESET_NS = 200.0;
  localparam real PCLK_HALF_NS = 10.0;
  localparam int OUTPUT_WATCHDOG = 200000;
  localparam int APB_TIMEOUT = 1000;
  localparam int APB_MIN_CYCLES = 4;
  localparam real APB_DRIVE_NS = 4.0;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ENGINE_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TILES_IN = 12'h010;
  localparam logic [11:0] ADDR_TILES_OUT = 12'h014;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_NO_MARKER_TILES = 12'h01C;
  localparam logic [11:0] ADDR_ENGINE_BUSY = 12'h020;
  localparam logic [11:0] ADDR_CYCLES_LAST = 12'h024;
  localparam logic [11:0] ADDR_CYCLES_MAX = 12'h028;
  localparam int REGISTERS = 11;
  localparam logic [31:0] ID_VALUE = {16'h5753, 8'h01, 8'(ENGINES)};
  localparam logic [31:0] ENABLE_ALL = (32'd1 << ENGINES) - 1;
  localparam logic [31:0] LAST_ENGINE = 32'd1 << (ENGINES - 1);

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  real clk_period = 10.0;
  real pclk_phase = 3.3;
  longint budget_cycles = 2000000;

  bit options_ready = 1'b0;

  // random numbers
  // A local xorshift keeps every simulator on the same sequence for a seed.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // clocks
  initial begin
    wait (options_ready);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (options_ready);
    #(pclk_phase);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  longint cycle = 0;
  longint pclk_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // error count and end of run
  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("run %s: %0d errors, %0d clk cycles", test_name, errors, cycle);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  // reset state seen by the checkers
  bit stream_armed = 1'b0;
  bit apb_armed = 1'b0;
  int core_reset_edges = 0;
  int core_reset_pclk_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
    if (!rst_n && core_reset_edges >= 1) stream_armed <= 1'b1;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_reset_edges <= apb_reset_edges + 1;
    else apb_reset_edges <= 0;
    if (!rst_n) core_reset_pclk_edges <= core_reset_pclk_edges + 1;
    else core_reset_pclk_edges <= 0;
    if (!presetn && apb_reset_edges >= 1) apb_armed <= 1'b1;
  end

  // case files
  logic [67:0] input_beats [0:MAX_IN_BEATS-1];
  logic [67:0] output_beats [0:MAX_OUT_BEATS-1];
  int input_count = 0;
  int output_count = 0;
  string loaded_case = "";

  task automatic load_case(input string name, output bit ok);
    logic [31:0] info [0:1];
    ok = 1'b0;
    info[0] = '1;
    info[1] = '1;
    for (int i = 0; i < MAX_IN_BEATS; i++) input_beats[i] = '1;
    for (int i = 0; i < MAX_OUT_BEATS; i++) output_beats[i] = '1;
    $readmemh({case_folder, "/", name, ".info.hex"}, info);
    if (info[0] == '1 || info[1] == '1 || info[0] == 0 || info[1] == 0
        || info[0] > MAX_IN_BEATS || info[1] > MAX_OUT_BEATS
        || info[1] % OUT_BEATS_PER_TILE != 0) begin
      fail($sformatf("case %s: info file missing or out of range (%h %h)", name, info[0], info[1]));
      return;
    end
    input_count = int'(info[0]);
    output_count = int'(info[1]);
    $readmemh({case_folder, "/", name, ".in.hex"}, input_beats, 0, input_count - 1);
    $readmemh({case_folder, "/", name, ".out.hex"}, output_beats, 0, output_count - 1);
    for (int i = 0; i < input_count; i++)
      if (input_beats[i][67:65] != 0) begin
        fail($sformatf("case %s: input beat %0d missing or malformed", name, i));
        return;
      end
    for (int i = 0; i < output_count; i++)
      if (output_beats[i][67:65] != 0) begin
        fail($sformatf("case %s: output beat %0d missing or malformed", name, i));
        return;
      end
    for (int i = 0; i < output_count; i++)
      if (output_beats[i][64] != ((i % OUT_BEATS_PER_TILE) == OUT_BEATS_PER_TILE - 1)) begin
        fail($sformatf("case %s: expected TLAST out of place at output beat %0d", name, i));
        return;
      end
    loaded_case = name;
    ok = 1'b1;
  endtask

  // A case can be sent tile by tile only when its input is framed regularly.
  function automatic bit regular_case();
    if (input_count != 2 * output_count) return 1'b0;
    for (int i = 0; i < input_count; i++)
      if (input_beats[i][64] != ((i % IN_BEATS_PER_TILE) == IN_BEATS_PER_TILE - 1)) return 1'b0;
    return 1'b1;
  endfunction

  // Framing rule applied to the loaded input beats.
  int framed_tiles;
  int framed_errors;
  int framed_no_marker;

  task automatic frame_loaded_case();
    int beat = 0;
    bit dropping = 1'b0;
    bit marked = 1'b0;
    framed_tiles = 0;
    framed_errors = 0;
    framed_no_marker = 0;
    for (int i = 0; i < input_count; i++) begin
      if (dropping) begin
        if (input_beats[i][64]) dropping = 1'b0;
        continue;
      end
      for (int lane = 0; lane < 4; lane++)
        if (input_beats[i][16 * lane + 8 +: 8] != 0) marked = 1'b1;
      if (input_beats[i][64] || beat == IN_BEATS_PER_TILE - 1) begin
        framed_tiles++;
        if (beat != IN_BEATS_PER_TILE - 1) framed_errors++;
        else if (!input_beats[i][64]) begin
          framed_errors++;
          dropping = 1'b1;
        end
        if (!marked) framed_no_marker++;
        beat = 0;
        marked = 1'b0;
      end else begin
        beat++;
      end
    end
    if (beat != 0 || dropping) fail($sformatf("case %s ends inside a tile", loaded_case));
  endtask

  // expected output
  typedef struct packed {
    logic [15:0] tile;
    logic [7:0] beat;
    logic last;
    logic [63:0] data;
  } expected_beat_t;

  expected_beat_t expected_beats [$];
  int tiles_pushed = 0;
  string tile_owner [int];
  longint last_progress = 0;

  task automatic expect_case_tile(input int tile_of_case, input string owner);
    expected_beat_t entry;
    tile_owner[tiles_pushed] = owner;
    for (int b = 0; b < OUT_BEATS_PER_TILE; b++) begin
      entry.tile = 16'(tiles_pushed);
      entry.beat = 8'(b);
      entry.last = output_beats[tile_of_case * OUT_BEATS_PER_TILE + b][64];
      entry.data = output_beats[tile_of_case * OUT_BEATS_PER_TILE + b][63:0];
      expected_beats.push_back(entry);
    end
    tiles_pushed++;
    last_progress = cycle;
  endtask

  // A tile whose pixels all sit at one level with a single marker label comes
  // out with that label everywhere, and one without a marker comes out all 0.
  task automatic expect_uniform_tile(input logic [7:0] label, input string owner);
    expected_beat_t entry;
    tile_owner[tiles_pushed] = owner;
    for (int b = 0; b < OUT_BEATS_PER_TILE; b++) begin
      entry.tile = 16'(tiles_pushed);
      entry.beat = 8'(b);
      entry.last = (b == OUT_BEATS_PER_TILE - 1);
      entry.data = {8{label}};
      expected_beats.push_back(entry);
    end
    tiles_pushed++;
    last_progress = cycle;
  endtask

  // input stream
  int gap_percent = 0;
  int long_gap_percent = 0;
  bit source_abort = 1'b0;
  bit source_busy = 1'b0;

  // The source samples s_axis_tready at the clock edge and drives the next
  // beat a fifth of a period later, so no input changes at an edge.
  real source_time = -1.0;

  task automatic drive_idle_input();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {random32(), random32()};
    s_axis_tlast = random32() & 1;
  endtask

  task automatic next_input_slot();
    @(posedge clk);
    #(clk_period / 5.0);
    source_time = $realtime;
  endtask

  task automatic align_source();
    if ($realtime != source_time) next_input_slot();
  endtask

  task automatic send_beat(input logic last, input logic [63:0] data, output bit sent);
    sent = 1'b0;
    if (gap_percent != 0) begin
      if (long_gap_percent != 0 && chance(long_gap_percent)) begin
        drive_idle_input();
        repeat (20 + random_below(200)) begin
          next_input_slot();
          if (source_abort) return;
        end
      end
      while (chance(gap_percent)) begin
        drive_idle_input();
        next_input_slot();
        if (source_abort) return;
      end
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    do begin
      @(posedge clk);
      if (source_abort) begin
        #(clk_period / 5.0);
        drive_idle_input();
        return;
      end
    end while (s_axis_tready !== 1'b1);
    #(clk_period / 5.0);
    source_time = $realtime;
    sent = 1'b1;
  endtask

  task automatic send_case_beats(input int first, input int count, output bit complete);
    bit sent;
    complete = 1'b0;
    source_busy = 1'b1;
    align_source();
    for (int i = first; i < first + count; i++) begin
      send_beat(input_beats[i][64], input_beats[i][63:0], sent);
      if (!sent) begin
        source_busy = 1'b0;
        return;
      end
    end
    drive_idle_input();
    source_busy = 1'b0;
    complete = 1'b1;
  endtask

  // A short tile: gray 0 everywhere sent, the marker on pixel 0, TLAST on the
  // last beat sent; fewer than 256 beats is a framing error padded at gray 255.
  task automatic send_uniform_tile(input logic [7:0] marker, input int beats, output bit complete);
    bit sent;
    complete = 1'b0;
    source_busy = 1'b1;
    align_source();
    for (int i = 0; i < beats; i++) begin
      send_beat(i == beats - 1, i == 0 ? {48'd0, marker, 8'd0} : 64'd0, sent);
      if (!sent) begin
        source_busy = 1'b0;
        return;
      end
    end
    drive_idle_input();
    source_busy = 1'b0;
    complete = 1'b1;
  endtask

  // Sends whole tiles of the loaded case in turn until count or an abort.
  int case_tiles = 0;
  int next_case_tile = 0;
  int stream_tiles_sent = 0;
  bit stream_running = 1'b0;
  bit stream_stop = 1'b0;

  task automatic stream_case_tiles(input int count);
    bit complete;
    stream_running = 1'b1;
    for (int n = 0; n < count && !source_abort && !stream_stop; n++) begin
      expect_case_tile(next_case_tile, $sformatf("%s tile %0d", loaded_case, next_case_tile));
      send_case_beats(next_case_tile * IN_BEATS_PER_TILE, IN_BEATS_PER_TILE, complete);
      if (!complete) break;
      next_case_tile = (next_case_tile + 1) % case_tiles;
      stream_tiles_sent++;
    end
    stream_running = 1'b0;
  endtask

  // input monitor with the framing rule, for counter checks
  longint enable_zero_from = -1;
  int monitor_beat = 0;
  bit monitor_dropping = 1'b0;
  bit monitor_marked = 1'b0;
  longint tile_in_cycles [$];
  longint framing_error_cycles [$];
  longint no_marker_cycles [$];
  longint tile_start_cycles [$];
  longint tile_out_cycles [$];
  longint input_beats_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      monitor_beat = 0;
      monitor_dropping = 1'b0;
      monitor_marked = 1'b0;
    end else if (stream_armed && s_axis_tvalid && s_axis_tready === 1'b1) begin
      input_beats_seen++;
      if (monitor_dropping) begin
        if (s_axis_tlast) monitor_dropping = 1'b0;
      end else begin
        if (monitor_beat == 0) begin
          tile_start_cycles.push_back(cycle);
          if (enable_zero_from >= 0 && cycle > enable_zero_from) fail("tile accepted with ENGINE_ENABLE at 0");
        end
        for (int lane = 0; lane < 4; lane++)
          if (s_axis_tdata[16 * lane + 8 +: 8] != 0) monitor_marked = 1'b1;
        if (s_axis_tlast || monitor_beat == IN_BEATS_PER_TILE - 1) begin
          tile_in_cycles.push_back(cycle);
          if (monitor_beat != IN_BEATS_PER_TILE - 1) framing_error_cycles.push_back(cycle);
          else if (!s_axis_tlast) begin
            framing_error_cycles.push_back(cycle);
            monitor_dropping = 1'b1;
          end
          if (!monitor_marked) no_marker_cycles.push_back(cycle);
          monitor_beat = 0;
          monitor_marked = 1'b0;
        end else begin
          monitor_beat++;
        end
      end
    end
  end

  function automatic int count_between(ref longint events [$], input longint first, input longint last);
    int n = 0;
    foreach (events[i]) if (events[i] >= first && events[i] <= last) n++;
    return n;
  endfunction

  task automatic clear_event_history();
    tile_in_cycles.delete();
    framing_error_cycles.delete();
    no_marker_cycles.delete();
    tile_start_cycles.delete();
    tile_out_cycles.delete();
  endtask

  // output sink and stream checks
  int ready_percent = 100;
  bit m_axis_ready_random = 1'b0;
  bit output_held = 1'b0;
  logic [64:0] output_held_beat;
  int mismatched_tile = -1;
  longint output_beats_taken = 0;

  always @(posedge clk) begin
    expected_beat_t want;

    if (stream_armed && !rst_n && core_reset_edges >= 1) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not low during rst_n");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during rst_n");
    end

    if (!rst_n) begin
      output_held = 1'b0;
    end else if (stream_armed) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata}))
        fail("m_axis_tdata or m_axis_tlast unknown while m_axis_tvalid is high");

      if (output_held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== output_held_beat))
        fail($sformatf("output beat changed before m_axis_tready: held %h, now valid %b %h",
                       output_held_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));

      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        output_held = 1'b0;
        output_beats_taken++;
        last_progress = cycle;
        if (m_axis_tlast) tile_out_cycles.push_back(cycle);
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected output beat %h", {m_axis_tlast, m_axis_tdata}));
        end else begin
          want = expected_beats.pop_front();
          if ({m_axis_tlast, m_axis_tdata} !== {want.last, want.data} && mismatched_tile != int'(want.tile)) begin
            mismatched_tile = int'(want.tile);
            fail($sformatf("%s, output beat %0d: expected %b %h, seen %b %h", tile_owner[int'(want.tile)],
                           want.beat, want.last, want.data, m_axis_tlast, m_axis_tdata));
          end else if ({m_axis_tlast, m_axis_tdata} !== {want.last, want.data}) begin
            errors++;
          end
        end
      end else if (m_axis_tvalid === 1'b1) begin
        output_held = 1'b1;
        output_held_beat = {m_axis_tlast, m_axis_tdata};
      end else begin
        output_held = 1'b0;
      end
    end

    m_axis_tready <= m_axis_ready_random ? chance(50) : (ready_percent >= 100) ? 1'b1 : chance(ready_percent);
  end

  // watchdog
  always @(posedge clk) begin
    if (!finished && expected_beats.size() != 0 && cycle - last_progress > OUTPUT_WATCHDOG) begin
      fail($sformatf("no output beat for %0d cycles, %0d beats still expected", OUTPUT_WATCHDOG,
                     expected_beats.size()));
      finish_run();
    end
    if (!finished && cycle > budget_cycles) begin
      fail($sformatf("run exceeded its budget of %0d cycles", budget_cycles));
      finish_run();
    end
  end

  task automatic wait_output_drained();
    while (expected_beats.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // APB checks
  int irq_low_required = 0;

  always @(posedge pclk) begin
    if (apb_armed && !presetn && apb_reset_edges >= 1) begin
      if (apb_pready !== 1'b0) fail("apb_pready not low during presetn");
      if (irq !== 1'b0) fail("irq not low during presetn");
    end
    if (apb_armed && presetn) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if ($isunknown(irq)) fail("irq unknown");
      if (apb_psel && apb_penable && apb_pready !== 1'b1 && apb_pslverr === 1'b1)
        fail("apb_pslverr high without apb_pready");
    end
    if (stream_armed && apb_armed && !rst_n && core_reset_pclk_edges >= 5 && irq !== 1'b0)
      fail("irq still high four pclk cycles into rst_n");
    if (irq_low_required != 0 && apb_armed && irq !== 1'b0) fail("irq high while its enable is clear");
  end

  // APB master
  typedef struct {
    bit done;
    bit error;
    logic [31:0] data;
    int cycles;
    longint start_cycle;
    longint end_cycle;
    real start_time;
    real end_time;
  } apb_result_t;

  // Starts the setup phase at once when immediate is set, so that the call can
  // place it in the first pclk cycle after a reset ends; otherwise at the next
  // edge. An access is abandoned, as a master reset by presetn would, when
  // presetn is seen low.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input bit immediate, output apb_result_t result);
    result.done = 1'b0;
    result.error = 1'b0;
    result.data = '0;
    result.cycles = 0;
    if (!immediate) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    result.start_cycle = cycle;
    result.start_time = $realtime;
    if (!presetn) return;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : random32();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    result.cycles = 1;
    #(APB_DRIVE_NS);
    if (!presetn) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      result.cycles++;
      if (!presetn) break;
      if (apb_pready === 1'b1) begin
        result.done = 1'b1;
        result.error = apb_pslverr;
        result.data = apb_prdata;
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at address %h", address));
        if (!write && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at address %h", address));
        break;
      end
      if (result.cycles > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h not answered in %0d pclk cycles", address, APB_TIMEOUT));
        break;
      end
    end
    result.end_cycle = cycle;
    result.end_time = $realtime;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = random32();
    apb_pwdata = random32();
  endtask

  task automatic check_normal(input apb_result_t result, input string what);
    if (!result.done) fail($sformatf("%s: access abandoned", what));
    else if (result.error) fail($sformatf("%s: unexpected PSLVERR", what));
    else if (result.cycles < APB_MIN_CYCLES)
      fail($sformatf("%s: completed in %0d pclk cycles, fewer than %0d", what, result.cycles, APB_MIN_CYCLES));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_access(1'b1, address, data, 1'b0, result);
    check_normal(result, $sformatf("write %h to %h", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_access(1'b0, address, '0, 1'b0, result);
    check_normal(result, $sformatf("read of %h", address));
    data = result.data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  // Waits for irq to reach a level within the given pclk cycles.
  task automatic expect_irq(input logic level, input int limit, input string what);
    for (int i = 0; i <= limit; i++) begin
      if (irq === level) return;
      @(posedge pclk);
    end
    fail($sformatf("%s: irq not %b within %0d pclk cycles", what, level, limit));
  endtask

  // resets
  // With a random start, both resets last exactly the minimum length from a
  // random time, while every input wanders; the inputs settle to idle just
  // before the release.
  task automatic initial_reset(input bit random_start);
    real asserted;
    real settle;
    #(random_start ? 1.0 + random_below(1700) / 100.0 : 1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    asserted = $realtime;
    if (random_start) begin
      settle = asserted + RESET_NS - 2.0 * PCLK_HALF_NS;
      while ($realtime < settle) begin
        next_input_slot();
        s_axis_tvalid = random32() & 1;
        s_axis_tdata = {random32(), random32()};
        s_axis_tlast = random32() & 1;
        apb_psel = random32() & 1;
        apb_penable = random32() & 1;
        apb_pwrite = random32() & 1;
        apb_paddr = random32();
        apb_pwdata = random32();
        m_axis_ready_random = 1'b1;
      end
    end
    drive_idle_input();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    m_axis_ready_random = 1'b0;
    #(asserted + (random_start ? RESET_NS : 300.0) - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
  endtask

  // Asserts rst_n now for exactly the minimum length; the stream source
  // gives up its tile and the expected output of tiles in flight is dropped.
  task automatic pulse_core_reset(input bit with_apb_reset);
    rst_n = 1'b0;
    if (with_apb_reset) presetn = 1'b0;
    source_abort = 1'b1;
    #(RESET_NS / 2.0);
    if (source_busy || stream_running) fail("stream source still busy in rst_n");
    expected_beats.delete();
    clear_event_history();
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    if (with_apb_reset) presetn = 1'b1;
    source_abort = 1'b0;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  // Moves to a random point inside a pclk cycle, clear of both clock edges.
  task automatic random_phase();
    @(posedge pclk);
    #(1.0 + random_below(1700) / 100.0);
  endtask

  function automatic string access_kind(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Register table
  logic [11:0] register_address [REGISTERS] = '{ADDR_ID, ADDR_ENGINE_ENABLE, ADDR_IRQ_ENABLE, ADDR_STATUS,
      ADDR_TILES_IN, ADDR_TILES_OUT, ADDR_FRAMING_ERRORS, ADDR_NO_MARKER_TILES, ADDR_ENGINE_BUSY,
      ADDR_CYCLES_LAST, ADDR_CYCLES_MAX};
  logic [31:0] register_reset [REGISTERS] = '{ID_VALUE, ENABLE_ALL, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
      32'h0, 32'h0, 32'h0};
  logic [31:0] register_writable [REGISTERS] = '{32'h0, ENABLE_ALL, 32'h1, 32'h0, 32'hFFFF_FFFF,
      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h1FFF};
  string register_name [REGISTERS] = '{"ID", "ENGINE_ENABLE", "IRQ_ENABLE", "STATUS", "TILES_IN", "TILES_OUT",
      "FRAMING_ERRORS", "NO_MARKER_TILES", "ENGINE_BUSY", "CYCLES_LAST", "CYCLES_MAX"};

  task automatic check_reset_values(input string when);
    for (int r = 0; r < REGISTERS; r++)
      reg_expect(register_address[r], register_reset[r], $sformatf("%s after %s", register_name[r], when));
  endtask

  // Sends one case alone and checks its output beat by beat.
  task automatic run_case_alone(input string name, output bit ok);
    bit complete;
    load_case(name, ok);
    if (!ok) return;
    for (int t = 0; t < output_count / OUT_BEATS_PER_TILE; t++)
      expect_case_tile(t, $sformatf("%s tile %0d", name, t));
    send_case_beats(0, input_count, complete);
    wait_output_drained();
  endtask

  task automatic read_cycles(input string name, output int cycles_max);
    logic [31:0] maximum;
    logic [31:0] last;
    reg_read(ADDR_CYCLES_MAX, maximum);
    reg_read(ADDR_CYCLES_LAST, last);
    if (maximum[31:13] != 0 || last[31:13] != 0)
      fail($sformatf("%s: cycle registers have bits above 12 set (%h, %h)", name, maximum, last));
    cycles_max = int'(maximum[12:0]);
  endtask

  // A tile over the cycle limit is reported in the figures, not failed, since
  // the bench judges function and the sign-off goals judge the figures.
  function automatic string limit_note(input int cycles);
    if (cycles > CYCLE_LIMIT) return " over the limit";
    return "";
  endfunction

  // run: workload
  task automatic run_workload();
    bit ok;
    bit complete;
    longint start;
    int tiles;
    int cycles_max;
    load_case("workload", ok);
    if (!ok) return;
    if (!regular_case()) fail("workload: input is not whole tiles with TLAST on beat 255");
    tiles = output_count / OUT_BEATS_PER_TILE;
    frame_loaded_case();
    budget_cycles = cycle + 64'(tiles) * 20000 + 200000;
    for (int t = 0; t < tiles; t++) expect_case_tile(t, $sformatf("workload tile %0d", t));
    start = cycle;
    send_case_beats(0, input_count, complete);
    wait_output_drained();
    $display("workload: %0d tiles in %0d cycles", tiles, tile_out_cycles[$] - start);
    read_cycles("workload", cycles_max);
    $display("FIGURE tile_cycles_max %0d", cycles_max);
    if (cycles_max < CYCLE_FLOOR) fail($sformatf("workload: tile_cycles_max %0d under %0d", cycles_max, CYCLE_FLOOR));
    reg_expect(ADDR_TILES_IN, tiles, "TILES_IN after the workload");
    reg_expect(ADDR_TILES_OUT, tiles, "TILES_OUT after the workload");
    reg_expect(ADDR_FRAMING_ERRORS, framed_errors, "FRAMING_ERRORS after the workload");
    reg_expect(ADDR_NO_MARKER_TILES, framed_no_marker, "NO_MARKER_TILES after the workload");
    reg_expect(ADDR_ENGINE_BUSY, 0, "ENGINE_BUSY after the workload");
  endtask

  // run: directed
  // The engines are identical and start each tile alike, so every tile must
  // take the same number of cycles on each of them. Each tile runs once on
  // every engine, with ENGINE_ENABLE selecting it.
  task automatic run_directed();
    string names [19] = '{"ramp", "serpentine", "spiral", "stripes", "checkerboard", "all_markers",
                          "one_marker", "no_marker", "flat0", "flat255", "serpentine_levels", "spiral_levels",
                          "slow_serpentine_marked", "slow_serpentine_walls", "slow_spiral_marked",
                          "slow_spiral_walls", "slow_diagonal_marked", "dense_markers", "r3_pair"};
    int largest = 0;
    int cycles_max;
    int first_engine_cycles;
    logic [31:0] last;
    bit ok;
    budget_cycles = 1500000;
    foreach (names[i]) begin
      for (int e = 0; e < ENGINES; e++) begin
        reg_write(ADDR_ENGINE_ENABLE, 32'd1 << e);
        reg_write(ADDR_CYCLES_MAX, 0);
        run_case_alone(names[i], ok);
        if (!ok) break;
        if (output_count != OUT_BEATS_PER_TILE) fail($sformatf("%s: not a single tile", names[i]));
        read_cycles(names[i], cycles_max);
        reg_read(ADDR_CYCLES_LAST, last);
        if (last[12:0] != cycles_max)
          fail($sformatf("%s: CYCLES_LAST %0d differs from CYCLES_MAX %0d", names[i], last[12:0], cycles_max));
        if (cycles_max < CYCLE_FLOOR)
          fail($sformatf("%s on engine %0d: %0d cycles, under %0d", names[i], e, cycles_max, CYCLE_FLOOR));
        if (e == 0) begin
          first_engine_cycles = cycles_max;
          $display("tile %s cycles %0d%s", names[i], cycles_max, limit_note(cycles_max));
        end else if (cycles_max != first_engine_cycles) begin
          fail($sformatf("%s on engine %0d: %0d cycles, engine 0 took %0d", names[i], e, cycles_max,
                         first_engine_cycles));
        end
        if (cycles_max > largest) largest = cycles_max;
      end
    end
    reg_write(ADDR_ENGINE_ENABLE, ENABLE_ALL);
    $display("FIGURE directed_cycles_max %0d", largest);
  endtask

  // run: review
  task automatic run_review();
    string names [4] = '{"r1_neighbors", "r2_tail", "r3_order", "basin"};
    bit ok;
    budget_cycles = 400000;
    foreach (names[i]) begin
      run_case_alone(names[i], ok);
      if (ok) $display("case %s: %0d tiles compared", names[i], output_count / OUT_BEATS_PER_TILE);
    end
  endtask

  // run: rough
  task automatic run_rough();
    bit ok;
    bit complete;
    int tiles;
    int cycles_max;
    load_case("rough", ok);
    if (!ok) return;
    if (!regular_case()) fail("rough: input is not whole tiles with TLAST on beat 255");
    tiles = output_count / OUT_BEATS_PER_TILE;
    budget_cycles = cycle + 64'(tiles) * 20000 + 200000;
    for (int t = 0; t < tiles; t++) expect_case_tile(t, $sformatf("rough tile %0d", t));
    send_case_beats(0, input_count, complete);
    wait_output_drained();
    read_cycles("rough", cycles_max);
    $display("rough: %0d tiles, cycles_max %0d%s", tiles, cycles_max, limit_note(cycles_max));
    reg_expect(ADDR_TILES_OUT, tiles, "TILES_OUT after the rough tiles");
  endtask

  // run: stalls
  task automatic run_stalls();
    bit ok;
    bit complete;
    int tiles;
    load_case("workload", ok);
    if (!ok) return;
    tiles = output_count / OUT_BEATS_PER_TILE;
    budget_cycles = cycle + 64'(tiles) * 40000 + 200000;
    gap_percent = 20 + random_below(40);
    long_gap_percent = 1;
    ready_percent = 30 + random_below(50);
    $display("stalls: input gaps %0d%%, output ready %0d%%", gap_percent, ready_percent);
    for (int t = 0; t < tiles; t++) expect_case_tile(t, $sformatf("workload tile %0d", t));
    send_case_beats(0, input_count, complete);
    wait_output_drained();
    ready_percent = 100;
    gap_percent = 0;
    reg_expect(ADDR_TILES_IN, tiles, "TILES_IN after the workload");
    reg_expect(ADDR_TILES_OUT, tiles, "TILES_OUT after the workload");
  endtask

  // run: framing
  task automatic run_framing();
    bit ok;
    bit complete;
    logic [31:0] status;
    int tiles;
    budget_cycles = 600000;
    load_case("framing", ok);
    if (!ok) return;
    frame_loaded_case();
    if (framed_tiles * OUT_BEATS_PER_TILE != output_count)
      fail($sformatf("framing: %0d tiles framed, %0d expected", framed_tiles, output_count / OUT_BEATS_PER_TILE));
    if (framed_errors == 0) fail("framing: the case has no framing error");
    tiles = framed_tiles;

    // case with the interrupt disabled
    irq_low_required = 1;
    for (int t = 0; t < tiles; t++) expect_case_tile(t, $sformatf("framing tile %0d", t));
    send_case_beats(0, input_count, complete);
    wait_output_drained();
    reg_expect(ADDR_TILES_IN, tiles, "TILES_IN after the framing case");
    reg_expect(ADDR_TILES_OUT, tiles, "TILES_OUT after the framing case");
    reg_expect(ADDR_FRAMING_ERRORS, framed_errors, "FRAMING_ERRORS after the framing case");
    reg_expect(ADDR_NO_MARKER_TILES, framed_no_marker, "NO_MARKER_TILES after the framing case");
    reg_expect(ADDR_STATUS, 1, "STATUS after the framing case");
    $display("framing: %0d tiles, %0d framing errors, %0d without a marker", tiles, framed_errors, framed_no_marker);
    repeat (8) @(posedge pclk);
    irq_low_required = 0;

    // interrupt follows enable and clear
    reg_write(ADDR_IRQ_ENABLE, 1);
    expect_irq(1'b1, 5, "IRQ_ENABLE set with STATUS.FRAMING");
    reg_write(ADDR_STATUS, 0);
    reg_expect(ADDR_STATUS, 1, "STATUS after writing 0");
    if (irq !== 1'b1) fail("irq fell after writing 0 to STATUS");
    reg_write(ADDR_STATUS, 1);
    expect_irq(1'b0, 5, "STATUS.FRAMING cleared");
    reg_expect(ADDR_STATUS, 0, "STATUS after the clear");

    // a framing error with the interrupt already enabled
    expect_uniform_tile(8'h2C, "short tile of 3 beats");
    send_uniform_tile(8'h2C, 3, complete);
    wait_output_drained();
    expect_irq(1'b1, 8, "framing error with IRQ_ENABLE set");
    reg_expect(ADDR_FRAMING_ERRORS, framed_errors + 1, "FRAMING_ERRORS after a short tile");
    reg_write(ADDR_IRQ_ENABLE, 0);
    expect_irq(1'b0, 5, "IRQ_ENABLE cleared");
    reg_expect(ADDR_STATUS, 1, "STATUS with the interrupt disabled");

    // a long tile: 256 beats without TLAST and three more to drop, then a normal tile
    expect_uniform_tile(8'h00, "long tile without a marker");
    send_uniform_tile(8'h00, IN_BEATS_PER_TILE + 3, complete);
    expect_uniform_tile(8'h41, "tile after the dropped beats");
    send_uniform_tile(8'h41, IN_BEATS_PER_TILE, complete);
    wait_output_drained();
    reg_expect(ADDR_FRAMING_ERRORS, framed_errors + 2, "FRAMING_ERRORS after a long tile");
    reg_expect(ADDR_TILES_IN, tiles + 3, "TILES_IN after the extra tiles");
    reg_expect(ADDR_TILES_OUT, tiles + 3, "TILES_OUT after the extra tiles");
    reg_expect(ADDR_NO_MARKER_TILES, framed_no_marker + 1, "NO_MARKER_TILES after the extra tiles");
    reg_write(ADDR_STATUS, 1);
    reg_expect(ADDR_STATUS, 0, "STATUS after the last clear");
  endtask

  // Writes a counter while events that increment it may happen, then reads it
  // back after a while. The write lands somewhere inside its APB access and
  // the read samples somewhere inside its own, so the read value must lie
  // between the written value plus the events certainly after the write and
  // before the read, and the written value plus every event that could fall
  // between them.
  int counter_trials = 0;

  task automatic counter_trial(input logic [11:0] address, input string name, ref longint events [$],
                               input int read_delay);
    logic [31:0] written;
    logic [31:0] seen;
    apb_result_t write_result;
    apb_result_t read_result;
    int low;
    int high;
    int increment;
    written = random32();
    if (chance(25)) written = 32'hFFFF_FFFF - random_below(3);
    apb_access(1'b1, address, written, 1'b0, write_result);
    check_normal(write_result, $sformatf("write of %s during traffic", name));
    repeat (read_delay) @(posedge clk);
    apb_access(1'b0, address, '0, 1'b0, read_result);
    check_normal(read_result, $sformatf("read of %s during traffic", name));
    seen = read_result.data;
    increment = int'(seen - written);
    // Events reach a counter a few cycles after the pins; sixteen cycles cover it.
    low = count_between(events, write_result.end_cycle + 1, read_result.start_cycle - 16);
    high = count_between(events, write_result.start_cycle - 16, read_result.end_cycle);
    counter_trials++;
    if (increment < low || increment > high)
      fail($sformatf("%s written %h during traffic read back %h: increment %0d outside %0d to %0d",
                     name, written, seen, increment, low, high));
  endtask

  // run: registers
  task automatic run_registers();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] unmapped [12] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h404,
                                   12'h808, 12'h810, 12'h828, 12'hFFC, 12'hFFF};
    logic [31:0] snapshot [REGISTERS];
    logic [31:0] data;
    apb_result_t result;
    bit complete;
    bit ok;
    budget_cycles = 1500000;

    // reset values
    check_reset_values("reset");

    // read and write
    for (int r = 0; r < REGISTERS; r++) begin
      if (register_address[r] == ADDR_STATUS) continue;
      foreach (patterns[p]) begin
        reg_write(register_address[r], patterns[p]);
        reg_expect(register_address[r],
                   register_writable[r] != 0 ? (patterns[p] & register_writable[r]) : register_reset[r],
                   $sformatf("%s after writing %h", register_name[r], patterns[p]));
      end
      if (register_writable[r] != 0) reg_write(register_address[r], register_reset[r]);
    end
    check_reset_values("restoring every register");

    // byte address bits 1 and 0
    for (int b = 1; b < 4; b++) reg_expect(ADDR_ID + 12'(b), ID_VALUE, $sformatf("ID at byte offset %0d", b));
    reg_write(ADDR_IRQ_ENABLE + 12'd3, 1);
    reg_expect(ADDR_IRQ_ENABLE, 1, "IRQ_ENABLE written at byte offset 3");
    reg_write(ADDR_TILES_OUT + 12'd2, 32'h1234_5678);
    reg_expect(ADDR_TILES_OUT + 12'd1, 32'h1234_5678, "TILES_OUT written and read at byte offsets");
    reg_write(ADDR_IRQ_ENABLE, 0);
    reg_write(ADDR_TILES_OUT, 0);

    // unmapped addresses
    for (int r = 0; r < REGISTERS; r++) begin
      if (register_writable[r] != 0) reg_write(register_address[r], random32() & register_writable[r]);
      reg_read(register_address[r], snapshot[r]);
    end
    foreach (unmapped[u]) begin
      apb_access(1'b0, unmapped[u], '0, 1'b0, result);
      if (!result.done || !result.error || result.data !== 0)
        fail($sformatf("read of unmapped %h: done %b PSLVERR %b data %h", unmapped[u], result.done, result.error,
                       result.data));
      apb_access(1'b1, unmapped[u], 32'hFFFF_FFFF, 1'b0, result);
      if (!result.done || !result.error)
        fail($sformatf("write to unmapped %h: done %b PSLVERR %b", unmapped[u], result.done, result.error));
      apb_access(1'b1, unmapped[u], 32'h0, 1'b0, result);
    end
    for (int r = 0; r < REGISTERS; r++)
      reg_expect(register_address[r], snapshot[r], $sformatf("%s after unmapped writes", register_name[r]));
    for (int r = 0; r < REGISTERS; r++)
      if (register_writable[r] != 0) reg_write(register_address[r], register_reset[r]);

    // write one to clear
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 0, "STATUS written with ones while clear");
    expect_uniform_tile(8'h11, "short tile of 1 beat");
    send_uniform_tile(8'h11, 1, complete);
    wait_output_drained();
    reg_expect(ADDR_STATUS, 1, "STATUS after a framing error");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 1, "STATUS after writing ones to other bits");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 1, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 0, "STATUS after writing 1");
    reg_expect(ADDR_FRAMING_ERRORS, 1, "FRAMING_ERRORS after a short tile");
    reg_expect(ADDR_NO_MARKER_TILES, 0, "NO_MARKER_TILES after a marked tile");

    // counters written while traffic increments them
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          logic [7:0] label;
          label = chance(50) ? 8'h00 : 8'(1 + random_below(255));
          expect_uniform_tile(label, $sformatf("short tile %0d", n));
          send_uniform_tile(label, 1 + random_below(4), complete);
        end
      end
      begin
        repeat (300) @(posedge clk);
        for (int n = 0; n < 6; n++) begin
          counter_trial(ADDR_TILES_IN, "TILES_IN", tile_in_cycles, random_below(1500));
          counter_trial(ADDR_FRAMING_ERRORS, "FRAMING_ERRORS", framing_error_cycles, random_below(1500));
          counter_trial(ADDR_NO_MARKER_TILES, "NO_MARKER_TILES", no_marker_cycles, random_below(1500));
          counter_trial(ADDR_TILES_OUT, "TILES_OUT", tile_out_cycles, random_below(1500));
        end
      end
    join
    wait_output_drained();

    // CYCLES_MAX written while tiles finish
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          expect_uniform_tile(8'h77, $sformatf("full tile %0d", n));
          send_uniform_tile(8'h77, IN_BEATS_PER_TILE, complete);
        end
      end
      begin
        repeat (200) @(posedge clk);
        reg_write(ADDR_CYCLES_MAX, 32'hFFFF_FFFF);
        repeat (1500) @(posedge clk);
        reg_expect(ADDR_CYCLES_MAX, 32'h1FFF, "CYCLES_MAX written to 8191 during traffic");
      end
    join
    wait_output_drained();
    reg_expect(ADDR_CYCLES_MAX, 32'h1FFF, "CYCLES_MAX written to 8191 after traffic");
    reg_write(ADDR_CYCLES_MAX, 0);
    expect_uniform_tile(8'h78, "full tile after CYCLES_MAX cleared");
    send_uniform_tile(8'h78, IN_BEATS_PER_TILE, complete);
    wait_output_drained();
    reg_read(ADDR_CYCLES_MAX, data);
    if (data < CYCLE_FLOOR || data >= 32'h1FFF)
      fail($sformatf("CYCLES_MAX %0d after one tile behind a write of 0", data));
    reg_expect(ADDR_CYCLES_LAST, data, "CYCLES_LAST after one tile");

    // first access after each reset
    reg_write(ADDR_FRAMING_ERRORS, 32'hC0DE_0001);
    random_phase();
    pulse_apb_reset();
    apb_access(1'b0, ADDR_FRAMING_ERRORS, '0, 1'b1, result);
    check_normal(result, "read in the first pclk cycle after presetn");
    if (result.data !== 32'hC0DE_0001) fail($sformatf("first read after presetn returned %h", result.data));
    random_phase();
    pulse_apb_reset();
    apb_access(1'b1, ADDR_IRQ_ENABLE, 1, 1'b1, result);
    check_normal(result, "write in the first pclk cycle after presetn");
    reg_expect(ADDR_IRQ_ENABLE, 1, "IRQ_ENABLE written in the first cycle after presetn");
    reg_expect(ADDR_FRAMING_ERRORS, 32'hC0DE_0001, "FRAMING_ERRORS across presetn");
    first_access_after_core_reset(1'b0);
    first_access_after_core_reset(1'b1);
    check_reset_values("rst_n");
    $display("registers: %0d counter trials", counter_trials);
  endtask

  // The core leaves reset within two clk edges of rst_n rising. The APB side
  // learns of it through its own synchronizer, so accesses that start within
  // three pclk edges after that may still be refused; they must then carry
  // PSLVERR and read data 0, and a refused access must be followed by a good one.
  task automatic first_access_after_core_reset(input bit write);
    apb_result_t result;
    real release_time;
    real settled_time;
    bit served = 1'b0;
    random_phase();
    pulse_core_reset(1'b0);
    release_time = $realtime;
    settled_time = release_time + 2.0 * clk_period + 3.0 * 2.0 * PCLK_HALF_NS;
    #(2.0 * clk_period);
    for (int attempt = 0; attempt < 8 && !served; attempt++) begin
      apb_access(write, write ? ADDR_TILES_IN : ADDR_ID, 32'h600D_0000 + attempt, attempt == 0, result);
      if (!result.done) fail("access after rst_n abandoned");
      else if (!result.error) begin
        check_normal(result, "first good access after rst_n");
        if (!write && result.data !== ID_VALUE) fail($sformatf("first read after rst_n returned %h", result.data));
        if (write) reg_expect(ADDR_TILES_IN, 32'h600D_0000 + attempt, "TILES_IN written first after rst_n");
        served = 1'b1;
      end else begin
        if (result.data !== 0) fail($sformatf("refused access after rst_n returned data %h", result.data));
        if (result.start_time > settled_time)
          fail($sformatf("access %0.1f ns after rst_n rose still refused", result.start_time - release_time));
      end
    end
    if (!served) fail("no access served after rst_n");
    if (write) reg_write(ADDR_TILES_IN, 0);
  endtask

  // An access still open when rst_n falls must end with PSLVERR and read
  // data 0. The APB side sees rst_n through a synchronizer of up to three
  // pclk edges, so an access that ends within that window may also end
  // normally, with its own data.
  task automatic check_cut_by_core_reset(input apb_result_t result, input real reset_time, input bit write,
                                         input logic [31:0] expected, input string what);
    if (!result.done) begin
      fail($sformatf("%s: access abandoned", what));
    end else if (result.end_time < reset_time) begin
      check_normal(result, what);
      if (!write && result.data !== expected) fail($sformatf("%s: read %h, expected %h", what, result.data, expected));
    end else if (result.error) begin
      if (result.data !== 0) fail($sformatf("%s: PSLVERR with read data %h", what, result.data));
    end else if (result.end_time - reset_time > 6.0 * PCLK_HALF_NS) begin
      fail($sformatf("%s: completed without PSLVERR %0.1f ns after rst_n fell", what,
                     result.end_time - reset_time));
    end else begin
      check_normal(result, what);
      if (!write && result.data !== expected) fail($sformatf("%s: read %h, expected %h", what, result.data, expected));
    end
  endtask

  // run: resets
  task automatic core_reset_with_access(input bit with_apb_reset, input string what);
    apb_result_t result;
    logic [31:0] value_before;
    real reset_time;
    int offset;
    reg_read(ADDR_FRAMING_ERRORS, value_before);
    offset = random_below(3);
    fork
      apb_access(1'b0, ADDR_FRAMING_ERRORS, '0, 1'b0, result);
      begin
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #(1.0 + random_below(1700) / 100.0);
        reset_time = $realtime;
        pulse_core_reset(with_apb_reset);
      end
    join
    if (with_apb_reset) begin
      if (result.done && !result.error && result.data !== value_before)
        fail($sformatf("%s: read cut by both resets returned %h", what, result.data));
    end else begin
      check_cut_by_core_reset(result, reset_time, 1'b0, value_before, what);
    end
  endtask

  task automatic access_during_core_reset(input bit write);
    apb_result_t result;
    fork
      pulse_core_reset(1'b0);
      begin
        #(RESET_NS / 4.0);
        apb_access(write, write ? ADDR_IRQ_ENABLE : ADDR_ID, 32'h1, 1'b0, result);
        if (!result.done || !result.error || (!write && result.data !== 0))
          fail($sformatf("%s during rst_n: done %b PSLVERR %b data %h", access_kind(write), result.done,
                         result.error, result.data));
      end
    join
  endtask

  task automatic wait_core_served();
    apb_result_t result;
    #(2.0 * clk_period);
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_access(1'b0, ADDR_ID, '0, 1'b0, result);
      if (result.done && !result.error) begin
        if (result.data !== ID_VALUE) fail($sformatf("first read after rst_n returned %h", result.data));
        return;
      end
    end
    fail("no access served after rst_n");
  endtask

  task automatic raise_irq(input logic [7:0] label);
    bit complete;
    reg_write(ADDR_IRQ_ENABLE, 1);
    expect_uniform_tile(label, "short tile for the interrupt");
    send_uniform_tile(label, 2, complete);
    expect_irq(1'b1, 400, "framing error with IRQ_ENABLE set");
  endtask

  // rst_n in the middle of an all_markers tile, whose load stalls on every
  // pair, so that the input is backed up and the loading engine has spent its
  // load credits. Every engine must then take its turn again and give the
  // right labels.
  task automatic reset_with_input_backed_up();
    bit ok;
    int beat;
    load_case("all_markers", ok);
    if (!ok) return;
    case_tiles = 1;
    next_case_tile = 0;
    beat = 64 + random_below(128);
    fork
      stream_case_tiles(1000);
      begin
        do @(posedge clk);
        while (!(monitor_beat >= beat && s_axis_tvalid && s_axis_tready === 1'b0));
        #(clk_period / 3.0);
        pulse_core_reset(1'b0);
      end
    join
    load_case("workload", ok);
    if (!ok) return;
    case_tiles = output_count / OUT_BEATS_PER_TILE;
    next_case_tile = random_below(case_tiles);
    repeat (20) @(posedge clk);
    stream_case_tiles(2 * ENGINES);
    wait_output_drained();
    reg_expect(ADDR_TILES_OUT, 2 * ENGINES, "TILES_OUT after rst_n with the input backed up");

    // The first tiles after the reset each find a free engine, which loads a
    // tile in at most 1,024 cycles. The margin covers the corridor.
    for (int t = 0; t < ENGINES; t++)
      if (tile_in_cycles[t] - tile_start_cycles[t] > LOAD_LIMIT)
        fail($sformatf("tile %0d after rst_n took %0d cycles to enter, over %0d", t,
                       tile_in_cycles[t] - tile_start_cycles[t], LOAD_LIMIT));
  endtask

  task automatic run_resets();
    logic [31:0] reference;
    logic [31:0] data;
    logic [31:0] tiles_before;
    logic [31:0] errors_before;
    apb_result_t result;
    bit ok;
    budget_cycles = 1500000;
    load_case("workload", ok);
    if (!ok) return;
    if (!regular_case()) fail("workload: input is not whole tiles with TLAST on beat 255");
    case_tiles = output_count / OUT_BEATS_PER_TILE;
    next_case_tile = random_below(case_tiles);
    check_reset_values("a reset from a random start");

    for (int round = 0; round < 2; round++) begin
      // presetn alone, in mid-traffic and in mid-write
      reference = random32();
      reg_write(ADDR_NO_MARKER_TILES, reference);
      raise_irq(8'h30 + 8'(round));
      wait_output_drained();
      reg_read(ADDR_TILES_IN, tiles_before);
      reg_read(ADDR_FRAMING_ERRORS, errors_before);
      fork
        stream_case_tiles(3);
        begin
          repeat (300 + random_below(1200)) @(posedge clk);
          fork
            apb_access(1'b1, ADDR_FRAMING_ERRORS, 32'hFACE_0000 + round, 1'b0, result);
            begin
              @(posedge pclk);
              repeat (random_below(4)) @(posedge pclk);
              #(1.0 + random_below(1700) / 100.0);
              pulse_apb_reset();
            end
          join
          apb_access(1'b0, ADDR_NO_MARKER_TILES, '0, 1'b1, result);
          check_normal(result, "read in the first pclk cycle after presetn");
          if (result.data !== reference)
            fail($sformatf("NO_MARKER_TILES %h across presetn, expected %h", result.data, reference));
          expect_irq(1'b1, 10, "irq back after presetn with STATUS.FRAMING set");
          reg_read(ADDR_FRAMING_ERRORS, data);
          if (data !== 32'hFACE_0000 + round && data !== errors_before)
            fail($sformatf("FRAMING_ERRORS %h after a write cut by presetn", data));
          reg_expect(ADDR_IRQ_ENABLE, 1, "IRQ_ENABLE across presetn");
        end
      join
      wait_output_drained();
      reg_read(ADDR_TILES_IN, data);
      if (data != tiles_before + 3) fail($sformatf("TILES_IN %0d after presetn, expected %0d", data, tiles_before + 3));

      // rst_n alone, in mid-traffic and in mid-read
      fork
        stream_case_tiles(1000);
        begin
          repeat (300 + random_below(1500)) @(posedge clk);
          core_reset_with_access(1'b0, "rst_n alone");
        end
      join
      wait_core_served();
      check_reset_values("rst_n in mid-traffic");
      if (irq !== 1'b0) fail("irq high after rst_n");
      access_during_core_reset(1'b0);
      wait_core_served();
      access_during_core_reset(1'b1);
      wait_core_served();
      reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE written during rst_n");
      fork
        stream_case_tiles(2);
      join
      wait_output_drained();
      reg_expect(ADDR_TILES_IN, 2, "TILES_IN after rst_n and two tiles");
      reg_expect(ADDR_TILES_OUT, 2, "TILES_OUT after rst_n and two tiles");

      // both together, in mid-traffic and in mid-read
      reg_write(ADDR_NO_MARKER_TILES, random32());
      raise_irq(8'h50 + 8'(round));
      fork
        stream_case_tiles(1000);
        begin
          repeat (300 + random_below(1500)) @(posedge clk);
          core_reset_with_access(1'b1, "both resets");
        end
      join
      apb_access(1'b0, ADDR_ID, '0, 1'b1, result);
      check_normal(result, "read in the first pclk cycle after both resets");
      if (result.data !== ID_VALUE) fail($sformatf("first read after both resets returned %h", result.data));
      check_reset_values("both resets");
      if (irq !== 1'b0) fail("irq high after both resets");
      fork
        stream_case_tiles(2);
      join
      wait_output_drained();
      reg_expect(ADDR_TILES_OUT, 2, "TILES_OUT after both resets and two tiles");
      reg_write(ADDR_TILES_IN, 0);
      reg_write(ADDR_TILES_OUT, 0);
    end

    // rst_n with the input backed up
    repeat (3) reset_with_input_backed_up();
  endtask

  // run: crossings
  int crossings_cut = 0;
  int crossings_refused = 0;
  // One access cut by a reset at the given pclk cycle of the transfer. The
  // register must then hold the old or the new value (its reset value after
  // rst_n), and the next accesses must complete in full with their own data.
  task automatic crossing_trial(input bit write, input bit core_reset, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other;
    logic [31:0] data;
    apb_result_t result;
    apb_result_t next;
    string what;
    bit reset_before_end;
    real reset_time;
    string reset_name;
    reset_name = "presetn";
    if (core_reset) reset_name = "rst_n";
    what = $sformatf("%s cut by %s at pclk cycle %0d", access_kind(write), reset_name,
                     offset);
    old_value = random32();
    new_value = ~old_value;
    other = random32();
    reg_write(ADDR_FRAMING_ERRORS, old_value);
    reg_write(ADDR_TILES_OUT, other);
    fork
      apb_access(write, ADDR_FRAMING_ERRORS, new_value, 1'b0, result);
      begin
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #(1.0 + random_below(1700) / 100.0);
        reset_time = $realtime;
        reset_before_end = !result.done;
        if (reset_before_end) crossings_cut++;
        if (core_reset) pulse_core_reset(1'b0);
        else pulse_apb_reset();
      end
    join

    if (core_reset) begin
      check_cut_by_core_reset(result, reset_time, write, old_value, what);
      if (result.error) crossings_refused++;
      wait_core_served();
      reg_expect(ADDR_FRAMING_ERRORS, 0, $sformatf("FRAMING_ERRORS after a %s", what));
      apb_access(1'b1, ADDR_TILES_OUT, other, 1'b0, next);
      check_normal(next, $sformatf("write after a %s", what));
      reg_expect(ADDR_TILES_OUT, other, $sformatf("TILES_OUT written after a %s", what));
    end else begin
      if (result.done && !reset_before_end) begin
        check_normal(result, what);
        if (!write && result.data !== old_value) fail($sformatf("%s: read %h, expected %h", what, result.data, old_value));
      end
      apb_access(1'b0, ADDR_TILES_OUT, '0, 1'b1, next);
      check_normal(next, $sformatf("first read after a %s", what));
      if (next.data !== other)
        fail($sformatf("first read after a %s returned %h, expected %h", what, next.data, other));
      reg_read(ADDR_FRAMING_ERRORS, data);
      if (!write && data !== old_value) fail($sformatf("FRAMING_ERRORS %h after a %s", data, what));
      if (write && data !== old_value && data !== new_value)
        fail($sformatf("FRAMING_ERRORS %h after a %s, neither old %h nor new %h", data, what, old_value, new_value));
      if (write && result.done && !reset_before_end && data !== new_value)
        fail($sformatf("FRAMING_ERRORS %h after a completed %s", data, what));
    end
    reg_write(ADDR_FRAMING_ERRORS, other ^ 32'h0F0F_0F0F);
    reg_expect(ADDR_FRAMING_ERRORS, other ^ 32'h0F0F_0F0F, $sformatf("FRAMING_ERRORS rewritten after a %s", what));
  endtask

  task automatic run_crossings();
    apb_result_t result;
    int length;
    int trials = 0;
    budget_cycles = 1500000;
    apb_access(1'b0, ADDR_ID, '0, 1'b0, result);
    check_normal(result, "first read");
    length = result.cycles;
    for (int core_reset = 0; core_reset < 2; core_reset++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset <= length + 1; offset++)
          repeat (2) begin
            crossing_trial(write, core_reset, offset);
            trials++;
          end
    $display("crossings: %0d trials over a %0d-cycle access, %0d cut by the reset, %0d ended with PSLVERR",
             trials, length, crossings_cut, crossings_refused);
  endtask

  // run: enable

  task automatic sample_busy(input logic [31:0] allowed, input int samples, input bit busy_required,
                             input string what);
    logic [31:0] busy;
    bit seen = 1'b0;
    repeat (samples) begin
      repeat (100 + random_below(400)) @(posedge clk);
      reg_read(ADDR_ENGINE_BUSY, busy);
      if ((busy & ~allowed) != 0) fail($sformatf("%s: ENGINE_BUSY %h outside %h", what, busy, allowed));
      if (busy != 0) seen = 1'b1;
    end
    if (busy_required && !seen) fail($sformatf("%s: ENGINE_BUSY never set", what));
  endtask

  // Waits until every tile that had entered by now has left.
  task automatic wait_tiles_out();
    int target;
    target = tile_in_cycles.size();
    while (tile_out_cycles.size() < target) @(posedge clk);
  endtask

  task automatic change_enable(input logic [31:0] mask);
    apb_result_t result;
    apb_access(1'b1, ADDR_ENGINE_ENABLE, mask, 1'b0, result);
    check_normal(result, $sformatf("ENGINE_ENABLE write of %h", mask));
    if (mask == 0) enable_zero_from = result.end_cycle;
  endtask

  task automatic run_enable();
    bit ok;
    int tiles_sent_before;
    budget_cycles = 1500000;
    load_case("workload", ok);
    if (!ok) return;
    if (!regular_case()) fail("workload: input is not whole tiles with TLAST on beat 255");
    case_tiles = output_count / OUT_BEATS_PER_TILE;
    next_case_tile = 0;
    fork
      stream_case_tiles(10000);
      begin
        sample_busy(ENABLE_ALL, 6, 1'b1, "all engines");

        repeat (random_below(500)) @(posedge clk);
        change_enable(32'h05);
        reg_expect(ADDR_ENGINE_ENABLE, 32'h05, "ENGINE_ENABLE");
        tiles_sent_before = stream_tiles_sent;
        wait_tiles_out();
        sample_busy(32'h05, 6, 1'b1, "engines 0 and 2");
        if (stream_tiles_sent == tiles_sent_before) fail("no tile taken with ENGINE_ENABLE at 05");

        repeat (random_below(500)) @(posedge clk);
        change_enable(32'h00);
        tiles_sent_before = stream_tiles_sent;
        wait_tiles_out();
        repeat (3000) @(posedge clk);
        sample_busy(32'h00, 3, 1'b0, "no engine");
        if (tile_in_cycles.size() != tile_start_cycles.size() || s_axis_tvalid !== 1'b1)
          fail("input not stalled at a tile start with ENGINE_ENABLE at 0");
        $display("enable: input stalled at a tile start, %0d tiles out", tile_out_cycles.size());

        enable_zero_from = -1;
        change_enable(LAST_ENGINE);
        repeat (2000) @(posedge clk);
        if (stream_tiles_sent == tiles_sent_before) fail("no tile taken with only the last engine enabled");
        wait_tiles_out();
        sample_busy(LAST_ENGINE, 4, 1'b1, "last engine");

        change_enable(ENABLE_ALL);
        tiles_sent_before = stream_tiles_sent;
        sample_busy(ENABLE_ALL, 4, 1'b1, "all engines again");
        if (stream_tiles_sent == tiles_sent_before) fail("no tile taken after ENGINE_ENABLE restored");
        stream_stop = 1'b1;
      end
    join
    stream_stop = 1'b0;
    wait_output_drained();
    $display("enable: %0d tiles in, %0d tiles out", tile_in_cycles.size(), tile_out_cycles.size());
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 10.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    void'(random32());
    pclk_phase = 2.1 + random_below(500) / 100.0;
    options_ready = 1'b1;
    drive_idle_input();
    initial_reset(test_name == "resets");
    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "review": run_review();
      "stalls": run_stalls();
      "rough": run_rough();
      "framing": run_framing();
      "registers": run_registers();
      "resets": run_resets();
      "crossings": run_crossings();
      "enable": run_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_output_drained();
    finish_run();
  end

endmodule
