// Cycle accounting of the engines, tile by tile, from inside the flooding unit
`timescale 1ns/1ps

// Engine and flooding unit signals
// Every name inside an engine is taken from this block, so that a change of
// the engine's pipeline needs changes here only. E is an engine instance and
// F its flooding unit.
`define ENGINE(n)               dut.u_engine``n
`define FLOOD_OF(E)             E.u_flood
`define PHASE(E)                E.phase
`define TILE_CYCLES(E)          E.tile_cycles
`define LOAD_STEP(E)            E.load_step
`define UNLOAD_SEND(E)          E.unload_send
`define FLOOD_ACTIVE(F)         F.active
`define ISSUE(F)                F.issue
`define ISSUE_FOLLOW(F)         (F.follow || F.pick[3])
`define ISSUE_REUSED(F)         (F.issue_reuse != 9'd0)
`define DECIDE(F)               F.decide
`define DECIDE_PIXEL(F)         F.decide_pixel
`define DECIDE_NONE(F)          F.decide_none
`define SQUASH(F)               F.squash
`define LEVEL_CHANGE(F)         F.level_change
`define READS_PENDING(F)        !F.seq_free
`define READ_PORT_WITHHELD(F)   (((F.far_count >= 4'd2) && !F.far_both) || \
                                 ((F.own_count > ((F.far_count + 4'd1) >> 1)) && \
                                  (F.own_buffer > 4'(F.BUFFER_DEPTH / 2))))
`define SLOTS_FULL(F)           (F.view_busy == 2'b11)
`define COMMIT_ACTIVE(F)        F.commit_active
`define COMMIT_BLOCKED(F)       (F.commit_active && !(&F.commit_fits))
`define LAST_BUSY(F)            F.last_busy
`define LAST_SPECULATIVE(F)     (F.slot_spec[F.view_last_slot] && !F.spec_confirm)
`define HEAD_VALID(F)           F.head_valid
`define SUCCESSOR_LANDED(F)     F.center_have[F.view_last_slot]
`define LAST_AT_TAIL(F)         F.slot_at_tail[F.view_last_slot]
`define PUSH_PENDING(F)         F.current_pending
`define FETCH_READY(F)          F.fetch_ready
`define BUFFER_DRAIN(F)         (F.buffer_drain[0] + F.buffer_drain[1])
`define PORT_READ(F)            ((|F.port_read_rw) || (|F.port_read_rd))
`define LANDING(F)              ((|F.tag1_valid) || (|F.tag2_valid))
`define COPY(F)                 (|F.copy_go)
`define COMMIT_GO(F)            F.commit_go
`define PUSHES(F)               ({1'b0, F.commit_go && F.commit_push} + {1'b0, F.commit_go && F.dual})
`define PUSH_UNIT(F)            (F.push0_advance || F.push1_valid || F.push2_valid)
`define FETCH_ISSUE(F)          F.fetch_issue
`define FETCH_BUSY(F)           (F.fetch_issue || F.fetch1_valid || F.fetch2_valid)

// Flood cycles are sorted into one class each, in this order of precedence.
typedef enum int {
  C_ISSUE,
  C_SQUASH,
  C_BANK,
  C_WINDOW,
  C_DRAIN,
  C_COMMIT,
  C_LEVEL,
  C_SERIAL,
  C_SUCCESSOR,
  C_OTHER,
  C_SECOND,
  C_TAIL,
  C_CLASSES
} cycle_class_t;

module wse_cycle_probe (
  input logic       clk,
  input logic [1:0] phase,
  input logic [12:0] tile_cycles,
  input logic       load_step,
  input logic       unload_send,
  input logic       active,
  input logic       issue,
  input logic       issue_follow,
  input logic       issue_reused,
  input logic       decide,
  input logic [9:0] decide_pixel,
  input logic       decide_none,
  input logic       squash,
  input logic       level_change,
  input logic       reads_pending,
  input logic       read_port_withheld,
  input logic       slots_full,
  input logic       commit_active,
  input logic       commit_blocked,
  input logic       last_busy,
  input logic       last_speculative,
  input logic       head_valid,
  input logic       successor_landed,
  input logic       last_at_tail,
  input logic       push_pending,
  input logic       fetch_ready,
  input logic [1:0] buffer_drains,
  input logic       port_read,
  input logic       landing,
  input logic       copy,
  input logic       commit_go,
  input logic [1:0] pushes,
  input logic       push_unit,
  input logic       fetch_issue,
  input logic       fetch_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] FLOOD = 2'd2;
  localparam logic [1:0] UNLOAD = 2'd3;

  // tile counts
  int load;
  int flood;
  int unload;
  int pops;
  int issues;
  int serial;
  int level_changes;
  int squashes;
  int second_pops;
  int requeues;
  int full_windows;
  int withheld;
  int blocked_commits;
  int drains;
  int longest;
  int classes [C_CLASSES];

  // busy cycles of each part of the flooding unit
  int read_cycles;
  int landing_cycles;
  int copies;
  int commit_cycles;
  int pushed;
  int drain_cycles;
  int push_unit_cycles;
  int fetch_issues;
  int fetch_cycles;
  int idle [$];
  int interval [C_CLASSES];
  bit decided [1024];
  bit last_issue_full;

  // result of the last tile, for the bench to print
  bit finished = 1'b0;
  int result_counts [15];
  int result_units [11];
  int result_classes [C_CLASSES];
  int result_engine_cycles;

  logic [1:0] phase_before = IDLE;

  task automatic clear_tile();
    load = 0;
    flood = 0;
    unload = 0;
    pops = 0;
    issues = 0;
    serial = 0;
    level_changes = 0;
    squashes = 0;
    second_pops = 0;
    requeues = 0;
    full_windows = 0;
    withheld = 0;
    blocked_commits = 0;
    drains = 0;
    longest = 0;
    read_cycles = 0;
    landing_cycles = 0;
    copies = 0;
    commit_cycles = 0;
    pushed = 0;
    drain_cycles = 0;
    push_unit_cycles = 0;
    fetch_issues = 0;
    fetch_cycles = 0;
    idle.delete();
    for (int k = 0; k < C_CLASSES; k++) begin
      classes[k] = 0;
      interval[k] = 0;
    end
    for (int p = 0; p < 1024; p++) decided[p] = 1'b0;
  endtask

  function automatic cycle_class_t flood_class();
    if (!active) return C_TAIL;
    if (issue) return C_ISSUE;
    if (squash) return C_SQUASH;
    if (reads_pending) return read_port_withheld ? C_BANK : C_WINDOW;
    if (slots_full) begin
      if (commit_blocked) return C_DRAIN;
      if (commit_active) return C_COMMIT;
      return C_WINDOW;
    end
    if (last_busy) begin
      if (last_speculative) return C_LEVEL;
      if (!head_valid) return C_SERIAL;
      if (!successor_landed) return C_SUCCESSOR;
      if (last_at_tail && push_pending) return C_SERIAL;
      if (last_at_tail && !fetch_ready) return C_LEVEL;
      if (commit_blocked) return C_DRAIN;
      return C_OTHER;
    end
    if (commit_blocked) return C_DRAIN;
    if (!head_valid && !push_pending && !fetch_ready) return C_LEVEL;
    if (commit_active) return C_COMMIT;
    return C_OTHER;
  endfunction

  always @(posedge clk) begin
    cycle_class_t kind;
    if (phase_before == IDLE && phase == LOAD) begin
      clear_tile();
      load = 1;
    end
    case (phase)
      LOAD: if (load_step) load++;
      FLOOD: begin
        flood++;
        kind = flood_class();
        interval[kind]++;
        // A dropped pop is always the youngest. Its issue cycle moves to the
        // squash class and its window read is taken back.
        if (squash) begin
          squashes++;
          if (last_issue_full) full_windows--;
          last_issue_full = 1'b0;
          if (interval[C_ISSUE] > 0) interval[C_ISSUE]--;
          else classes[C_ISSUE]--;
          interval[C_SQUASH]++;
        end
        if (issue) begin
          issues++;
          if (issue_follow) serial++;
          if (!issue_reused) full_windows++;
          last_issue_full = !issue_reused;
        end
        if (level_change) level_changes++;
        if (reads_pending && read_port_withheld) withheld++;
        if (commit_blocked) blocked_commits++;
        drains += int'(buffer_drains);

        // activity of each part
        if (port_read) read_cycles++;
        if (landing && !port_read) landing_cycles++;
        if (copy) copies++;
        if (commit_go) commit_cycles++;
        pushed += int'(pushes);
        if (buffer_drains != 2'd0) drain_cycles++;
        if (push_unit) push_unit_cycles++;
        if (fetch_issue) fetch_issues++;
        if (fetch_busy) fetch_cycles++;
        if (!(issue || decide || squash || level_change || port_read || landing || copy || commit_go ||
              buffer_drains != 2'd0 || push_unit || fetch_busy))
          idle.push_back(flood);

        // A pop and the cycles since the pop before belong to the second pop
        // class when the pixel was popped before.
        if (decide) begin
          int gap;
          gap = 0;
          for (int k = 0; k < C_CLASSES; k++) gap += interval[k];
          if (gap > longest) longest = gap;
          pops++;
          if (decide_none) requeues++;
          if (decided[decide_pixel]) begin
            second_pops++;
            for (int k = 0; k < C_CLASSES; k++) classes[C_SECOND] += interval[k];
          end else begin
            for (int k = 0; k < C_CLASSES; k++) classes[k] += interval[k];
          end
          decided[decide_pixel] = 1'b1;
          for (int k = 0; k < C_CLASSES; k++) interval[k] = 0;
        end
      end
      UNLOAD: if (unload_send) unload++;
      default: ;
    endcase

    if (phase_before == UNLOAD && phase == IDLE) begin
      for (int k = 0; k < C_CLASSES; k++) classes[C_TAIL] += interval[k];
      result_counts = '{load, flood, unload, pops, issues, serial, level_changes, squashes, second_pops,
                        requeues, full_windows, withheld, blocked_commits, drains, longest};
      result_classes = classes;
      // the last two flood cycles wait for the registered buffer counts and for done
      while (idle.size() != 0 && idle[$] >= flood - 1) void'(idle.pop_back());
      result_units = '{read_cycles, landing_cycles, copies, commit_cycles, pushed, drain_cycles, push_unit_cycles,
                       fetch_issues, fetch_cycles, idle.size(), idle.size() != 0 ? idle[0] : 0};
      result_engine_cycles = int'(tile_cycles);
      finished = 1'b1;
    end
    phase_before = phase;
  end

endmodule

module wse_cycle_tb;

  localparam int IN_BEATS_PER_TILE = 256;
  localparam int OUT_BEATS_PER_TILE = 128;
  localparam int MAX_IN_BEATS = 262144;
  localparam int MAX_OUT_BEATS = 131072;
  localparam int TILE_WATCHDOG = 40000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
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
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // probes
  `define PROBE(n) \
    wse_cycle_probe probe``n ( \
      .clk                (clk), \
      .phase              (`PHASE(`ENGINE(n))), \
      .tile_cycles        (`TILE_CYCLES(`ENGINE(n))), \
      .load_step          (`LOAD_STEP(`ENGINE(n))), \
      .unload_send        (`UNLOAD_SEND(`ENGINE(n))), \
      .active             (`FLOOD_ACTIVE(`FLOOD_OF(`ENGINE(n)))), \
      .issue              (`ISSUE(`FLOOD_OF(`ENGINE(n)))), \
      .issue_follow       (`ISSUE_FOLLOW(`FLOOD_OF(`ENGINE(n)))), \
      .issue_reused       (`ISSUE_REUSED(`FLOOD_OF(`ENGINE(n)))), \
      .decide             (`DECIDE(`FLOOD_OF(`ENGINE(n)))), \
      .decide_pixel       (`DECIDE_PIXEL(`FLOOD_OF(`ENGINE(n)))), \
      .decide_none        (`DECIDE_NONE(`FLOOD_OF(`ENGINE(n)))), \
      .squash             (`SQUASH(`FLOOD_OF(`ENGINE(n)))), \
      .level_change       (`LEVEL_CHANGE(`FLOOD_OF(`ENGINE(n)))), \
      .reads_pending      (`READS_PENDING(`FLOOD_OF(`ENGINE(n)))), \
      .read_port_withheld (`READ_PORT_WITHHELD(`FLOOD_OF(`ENGINE(n)))), \
      .slots_full         (`SLOTS_FULL(`FLOOD_OF(`ENGINE(n)))), \
      .commit_active      (`COMMIT_ACTIVE(`FLOOD_OF(`ENGINE(n)))), \
      .commit_blocked     (`COMMIT_BLOCKED(`FLOOD_OF(`ENGINE(n)))), \
      .last_busy          (`LAST_BUSY(`FLOOD_OF(`ENGINE(n)))), \
      .last_speculative   (`LAST_SPECULATIVE(`FLOOD_OF(`ENGINE(n)))), \
      .head_valid         (`HEAD_VALID(`FLOOD_OF(`ENGINE(n)))), \
      .successor_landed   (`SUCCESSOR_LANDED(`FLOOD_OF(`ENGINE(n)))), \
      .last_at_tail       (`LAST_AT_TAIL(`FLOOD_OF(`ENGINE(n)))), \
      .push_pending       (`PUSH_PENDING(`FLOOD_OF(`ENGINE(n)))), \
      .fetch_ready        (`FETCH_READY(`FLOOD_OF(`ENGINE(n)))), \
      .buffer_drains      (`BUFFER_DRAIN(`FLOOD_OF(`ENGINE(n)))), \
      .port_read          (`PORT_READ(`FLOOD_OF(`ENGINE(n)))), \
      .landing            (`LANDING(`FLOOD_OF(`ENGINE(n)))), \
      .copy               (`COPY(`FLOOD_OF(`ENGINE(n)))), \
      .commit_go          (`COMMIT_GO(`FLOOD_OF(`ENGINE(n)))), \
      .pushes             (`PUSHES(`FLOOD_OF(`ENGINE(n)))), \
      .push_unit          (`PUSH_UNIT(`FLOOD_OF(`ENGINE(n)))), \
      .fetch_issue        (`FETCH_ISSUE(`FLOOD_OF(`ENGINE(n)))), \
      .fetch_busy         (`FETCH_BUSY(`FLOOD_OF(`ENGINE(n)))) \
    );

  `PROBE(0)
  `PROBE(1)
  `PROBE(2)

  // clocks and reset
  always #5.0 clk = ~clk;
  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  int errors = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // case files
  logic [67:0] input_beats [0:MAX_IN_BEATS-1];
  logic [67:0] output_beats [0:MAX_OUT_BEATS-1];
  int input_count;
  int output_count;

  task automatic load_case(input string folder, input string name, output bit ok);
    logic [31:0] info [0:1];
    ok = 1'b0;
    info[0] = '1;
    info[1] = '1;
    $readmemh({folder, "/", name, ".info.hex"}, info);
    if (info[0] == '1 || info[1] == '1 || info[0] == 0 || info[0] > MAX_IN_BEATS || info[1] > MAX_OUT_BEATS
        || info[0] != 2 * info[1] || info[1] % OUT_BEATS_PER_TILE != 0) begin
      fail($sformatf("case %s: info file missing, or not whole tiles (%h %h)", name, info[0], info[1]));
      return;
    end
    input_count = int'(info[0]);
    output_count = int'(info[1]);
    for (int i = 0; i < input_count; i++) input_beats[i] = '1;
    for (int i = 0; i < output_count; i++) output_beats[i] = '1;
    $readmemh({folder, "/", name, ".in.hex"}, input_beats, 0, input_count - 1);
    $readmemh({folder, "/", name, ".out.hex"}, output_beats, 0, output_count - 1);
    for (int i = 0; i < input_count; i++)
      if (input_beats[i][67:65] != 0 || input_beats[i][64] != (i % IN_BEATS_PER_TILE == IN_BEATS_PER_TILE - 1)) begin
        fail($sformatf("case %s: input beat %0d missing or framed irregularly", name, i));
        return;
      end
    for (int i = 0; i < output_count; i++)
      if (output_beats[i][67:65] != 0) begin
        fail($sformatf("case %s: output beat %0d missing", name, i));
        return;
      end
    ok = 1'b1;
  endtask

  // One tile alone: every beat in, every label word out and compared.
  int beats_seen;
  int expected_first;
  bit tile_mismatch;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if ({m_axis_tlast, m_axis_tdata} !== output_beats[expected_first + beats_seen][64:0] && !tile_mismatch) begin
        tile_mismatch = 1'b1;
        fail($sformatf("output beat %0d: expected %h, seen %h", beats_seen,
                       output_beats[expected_first + beats_seen][64:0], {m_axis_tlast, m_axis_tdata}));
      end
      beats_seen++;
    end
  end

  task automatic run_tile(input int tile);
    longint start;
    beats_seen = 0;
    expected_first = tile * OUT_BEATS_PER_TILE;
    tile_mismatch = 1'b0;
    start = cycle;
    for (int b = 0; b < IN_BEATS_PER_TILE; b++) begin
      @(posedge clk);
      #1.0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_beats[tile * IN_BEATS_PER_TILE + b][63:0];
      s_axis_tlast = input_beats[tile * IN_BEATS_PER_TILE + b][64];
      do @(posedge clk); while (s_axis_tready !== 1'b1);
      #1.0;
      s_axis_tvalid = 1'b0;
    end
    while (beats_seen < OUT_BEATS_PER_TILE && cycle - start < longint'(TILE_WATCHDOG)) @(posedge clk);
    if (beats_seen < OUT_BEATS_PER_TILE) fail($sformatf("tile %0d: %0d of %0d output beats", tile, beats_seen,
                                                        OUT_BEATS_PER_TILE));
    repeat (20) @(posedge clk);
  endtask

  task automatic report(input string name);
    int engine_number = -1;
    int counts [15];
    int classes [C_CLASSES];
    int units [11];
    int engine_cycles;
    int total;
    int sum;
    if (probe0.finished) begin
      engine_number = 0;
      counts = probe0.result_counts;
      classes = probe0.result_classes;
      units = probe0.result_units;
      engine_cycles = probe0.result_engine_cycles;
      probe0.finished = 1'b0;
    end else if (probe1.finished) begin
      engine_number = 1;
      counts = probe1.result_counts;
      classes = probe1.result_classes;
      units = probe1.result_units;
      engine_cycles = probe1.result_engine_cycles;
      probe1.finished = 1'b0;
    end else if (probe2.finished) begin
      engine_number = 2;
      counts = probe2.result_counts;
      classes = probe2.result_classes;
      units = probe2.result_units;
      engine_cycles = probe2.result_engine_cycles;
      probe2.finished = 1'b0;
    end
    if (engine_number < 0) begin
      fail($sformatf("%s: no engine finished the tile", name));
      return;
    end
    total = counts[0] + counts[1] + counts[2];
    sum = 0;
    for (int k = 0; k < C_CLASSES; k++) sum += classes[k];
    if (total != engine_cycles)
      fail($sformatf("%s: %0d cycles counted, the engine counts %0d", name, total, engine_cycles));
    if (sum != counts[1]) fail($sformatf("%s: classes add up to %0d of %0d flood cycles", name, sum, counts[1]));
    $display("TILE %s engine %0d cycles %0d load %0d flood %0d unload %0d pops %0d issues %0d serial_pops %0d level_changes %0d squashes %0d second_pops %0d requeues %0d full_windows %0d withheld %0d blocked %0d drains %0d longest %0d",
             name, engine_number, total, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5],
             counts[6], counts[7], counts[8], counts[9], counts[10], counts[11], counts[12], counts[13],
             counts[14]);
    $display("CLASSES %s issue %0d squash %0d bank %0d window %0d drain %0d commit %0d level %0d serial %0d successor %0d other %0d second %0d tail %0d",
             name, classes[C_ISSUE], classes[C_SQUASH], classes[C_BANK], classes[C_WINDOW], classes[C_DRAIN],
             classes[C_COMMIT], classes[C_LEVEL], classes[C_SERIAL], classes[C_SUCCESSOR], classes[C_OTHER],
             classes[C_SECOND], classes[C_TAIL]);
    check_units(name, counts, units);
  endtask

  // The flood bound holds only if every flood cycle but the last two shows
  // some part at work and no part is busy for longer than its events allow.
  task automatic check_units(input string name, input int counts [15], input int units [11]);
    int pops;
    int issues;
    int squashes;
    int changes;
    int pushes;
    int bound;
    pops = counts[3];
    issues = counts[4];
    changes = counts[6];
    squashes = counts[7];
    pushes = units[4];
    bound = 5 + 13 * pops + 11 * squashes + 9 * pushes + 7 * changes;
    $display("UNITS %s read %0d landing %0d copies %0d commit %0d pushes %0d drain_cycles %0d push_unit %0d fetches %0d fetch %0d idle %0d flood_bound %0d",
             name, units[0], units[1], units[2], units[3], units[4], units[5], units[6], units[7], units[8], units[9],
             bound);
    if (units[9] != 0)
      fail($sformatf("%s: %0d flood cycles with no part at work, the first at flood cycle %0d", name, units[9],
                     units[10]));
    if (issues != pops + squashes) fail($sformatf("%s: %0d issues, not pops plus squashes", name, issues));
    if (units[0] > 6 * issues) fail($sformatf("%s: %0d read cycles over 6 an issue", name, units[0]));
    if (units[1] > 2 * issues) fail($sformatf("%s: %0d landing cycles over 2 an issue", name, units[1]));
    if (units[2] > issues) fail($sformatf("%s: %0d copies over 1 an issue", name, units[2]));
    if (units[3] > pops + pushes) fail($sformatf("%s: %0d commit cycles over pops plus pushes", name, units[3]));
    if (counts[13] > pops + 2 * pushes) fail($sformatf("%s: %0d drains over pops plus two a push", name, counts[13]));
    if (units[6] > 3 * pushes) fail($sformatf("%s: %0d push unit cycles over 3 a push", name, units[6]));
    if (units[7] > 1 + pushes + 2 * changes)
      fail($sformatf("%s: %0d fetches over 1 plus pushes plus 2 a level change", name, units[7]));
    if (units[8] > 3 * units[7]) fail($sformatf("%s: %0d fetch cycles over 3 a fetch", name, units[8]));
    if (squashes > pops || changes > 256)
      fail($sformatf("%s: %0d squashes and %0d level changes for %0d pops", name, squashes, changes, pops));
    if (counts[1] > bound) fail($sformatf("%s: flood of %0d cycles over its bound %0d", name, counts[1], bound));
  endtask

  // main
  string folder = "tests/cases";
  string list = "";
  string names [$];

  initial begin
    bit ok;
    string name;
    int start;
    void'($value$plusargs("cases=%s", folder));
    if (!$value$plusargs("case=%s", list)) list = "spiral_levels";

    // comma-separated case names
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);

    foreach (names[n]) begin
      load_case(folder, names[n], ok);
      if (!ok) continue;
      for (int t = 0; t < output_count / OUT_BEATS_PER_TILE; t++) begin
        run_tile(t);
        report(output_count == OUT_BEATS_PER_TILE ? names[n] : $sformatf("%s.%0d", names[n], t));
      end
    end
    if (errors != 0) $display("CYCLES FAIL, %0d errors", errors);
    else $display("CYCLES PASS");
    $finish;
  end

endmodule
