// Hazard bench of one bank's write buffer, checked against the patch rule R1
//
// A read issued in cycle t is taken by the SRAM at the edge that ends t, read at the next falling
// edge and registered beside the macro, so its word lands in t+2, with its address on
// patch_addr_early in t+1 and on patch_addr in t+2. A drain in cycle d is written at the falling
// edge of d+1, so the read sees the drains of cycles before t, and the landed word must hold every
// write inserted up to t+1.
`timescale 1ns/1ps

module wse_write_buffer_tb;

  localparam int DEPTH = 8;
  localparam int WORDS = 512;
  localparam int RANDOM_WORDS = 6;
  localparam int TRACE_LINES = 8;
  localparam int PRINTED_ERRORS = 10;

  localparam int LABEL = 0;
  localparam int LINK = 1;
  localparam int CLEAR = 2;

  // hazard kinds, each counted in the directed part and in the random part
  localparam int K_INSERT_ON_DRAIN = 0;
  localparam int K_INSERT_IN_FLIGHT = 1;
  localparam int K_READ_AFTER_DRAIN = 2;
  localparam int K_DRAIN_IN_FLIGHT = 3;
  localparam int K_DRAIN_AT_LANDING = 4;
  localparam int K_LANDING_PATCHED = 5;
  localparam int K_MASK_PAIR = 6;
  localparam int K_LABEL_LINK_CLEAR = 7;
  localparam int K_GO_LOW = 8;
  localparam int K_GO_HIGH = 9;
  localparam int K_FULL_PORT_READ = 10;
  localparam int K_FULL_DRAIN = 11;
  localparam int K_READ_BLOCKS_DRAIN = 12;
  localparam int K_DUAL_LANDING = 13;
  localparam int KINDS = 14;

  function automatic string kind_name(input int kind);
    case (kind)
      K_INSERT_ON_DRAIN:   return "insert_on_drain";
      K_INSERT_IN_FLIGHT:  return "insert_in_flight";
      K_READ_AFTER_DRAIN:  return "read_after_drain";
      K_DRAIN_IN_FLIGHT:   return "drain_in_flight";
      K_DRAIN_AT_LANDING:  return "drain_at_landing";
      K_LANDING_PATCHED:   return "landing_patched";
      K_MASK_PAIR:         return "mask_pair";
      K_LABEL_LINK_CLEAR:  return "label_link_clear";
      K_GO_LOW:            return "go_low";
      K_GO_HIGH:           return "go_high";
      K_FULL_PORT_READ:    return "full_port_read";
      K_FULL_DRAIN:        return "full_drain";
      K_READ_BLOCKS_DRAIN: return "read_blocks_drain";
      K_DUAL_LANDING:      return "dual_landing";
      default:             return "unknown";
    endcase
  endfunction

  // clock and reset
  real period_ns = 10.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = !clk;
  end

  // buffer ports
  logic [3:0]       insert_valid = '0;
  logic             insert_go = 1'b0;
  logic [3:0][8:0]  insert_addr = '0;
  logic [3:0][23:0] insert_data = '0;
  logic [3:0][2:0]  insert_mask = '0;
  logic             port_free = 1'b1;
  logic             read_valid = 1'b0;
  logic [8:0]       read_addr = '0;
  logic             drain;
  logic [8:0]       drain_addr;
  logic [23:0]      drain_data;
  logic [2:0]       drain_mask;
  logic [3:0]       count;
  logic [1:0][8:0]  patch_addr_early;
  logic [1:0][8:0]  patch_addr;
  logic [1:0][31:0] patch_in;
  logic [1:0][31:0] patch_out;
  logic [1:0]       patch_labelled;

  // address of the read-write port's own read, used while port_free is low
  logic [8:0] rw_addr = '0;

  wse_engine_write_buffer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .insert_valid     (insert_valid),
    .insert_go        (insert_go),
    .insert_addr      (insert_addr),
    .insert_data      (insert_data),
    .insert_mask      (insert_mask),
    .port_free        (port_free),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .drain            (drain),
    .drain_addr       (drain_addr),
    .drain_data       (drain_data),
    .drain_mask       (drain_mask),
    .count            (count),
    .patch_addr_early (patch_addr_early),
    .patch_addr       (patch_addr),
    .patch_in         (patch_in),
    .patch_out        (patch_out),
    .patch_labelled   (patch_labelled)
  );

  // bank, wired as the flooding unit wires it
  logic        bank_rw_en;
  logic        bank_rw_we;
  logic [8:0]  bank_rw_addr;
  logic [31:0] bank_rw_rdata;
  logic [31:0] bank_rd_rdata;

  assign bank_rw_en = !port_free || drain;
  assign bank_rw_we = port_free && drain;
  assign bank_rw_addr = port_free ? drain_addr : rw_addr;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!bank_rw_en),
    .web0   (!bank_rw_we),
    .wmask0 ({drain_mask, 1'b0}),
    .addr0  (bank_rw_addr),
    .din0   ({drain_data, 8'd0}),
    .dout0  (bank_rw_rdata),
    .clk1   (clk),
    .csb1   (!read_valid),
    .addr1  (read_addr),
    .dout1  (bank_rd_rdata)
  );

  // read data registers beside the macro, and the read tags
  always_ff @(posedge clk) begin
    patch_in <= {bank_rd_rdata, bank_rw_rdata};
    patch_addr_early <= {read_addr, rw_addr};
    patch_addr <= patch_addr_early;
  end

  // random numbers
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int n);
    return int'(next_random() % 32'(n));
  endfunction

  // reference state
  // ideal holds every write inserted so far, array_model the drains that reached the bank.
  logic [31:0] ideal [WORDS];
  logic [31:0] array_model [WORDS];
  int          last_drain [WORDS];
  int          last_insert [WORDS];
  int          last_kind [WORDS];
  int          chain_step [WORDS];

  // reads in flight, one cycle after issue (1) and landing (2), port 0 read-write and port 1 read
  logic [1:0]      flight1_valid = '0;
  logic [1:0][8:0] flight1_addr;
  logic [1:0][31:0] flight1_seen;
  logic [1:0]      flight1_collided;
  int              flight1_cycle [2];
  logic [1:0]      flight2_valid = '0;
  logic [1:0][8:0] flight2_addr;
  logic [1:0][31:0] flight2_seen;
  logic [1:0]      flight2_collided;
  int              flight2_cycle [2];

  int cycle = 0;
  bit checking = 1'b0;
  bit random_part = 1'b0;
  int errors = 0;
  int landings = 0;
  int patched_landings = 0;
  int fault_landing = 0;
  int directed_hits [KINDS];
  int random_hits [KINDS];
  string trace [TRACE_LINES];
  int trace_count = 0;
  bit trace_printed = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void hit(input int kind);
    if (random_part) random_hits[kind]++;
    else directed_hits[kind]++;
  endfunction

  function automatic string word_text(input logic [31:0] word);
    return $sformatf("%02h/%03h/%0d", word[15:8], word[25:16], word[26]);
  endfunction

  function automatic void print_trace();
    int first;
    if (trace_printed) return;
    trace_printed = 1'b1;
    $display("trace of the last cycles (label/next/queued):");
    first = (trace_count > TRACE_LINES) ? trace_count - TRACE_LINES : 0;
    for (int k = first; k < trace_count; k++) $display("  %s", trace[k % TRACE_LINES]);
  endfunction

  // The trace of a failing cycle is printed once that cycle's line is complete.
  bit in_check = 1'b0;
  int cycle_errors = 0;

  function automatic void fail(input string text);
    errors++;
    cycle_errors++;
    if (errors <= PRINTED_ERRORS) $error("cycle %0d: %s", cycle, text);
    if (!in_check) print_trace();
  endfunction

  function automatic logic [31:0] apply_write(input logic [31:0] word, input logic [23:0] data,
                                              input logic [2:0] mask);
    logic [31:0] result;
    result = word;
    if (mask[0]) result[15:8] = data[7:0];
    if (mask[1]) result[23:16] = data[15:8];
    if (mask[2]) result[31:24] = data[23:16];
    return result;
  endfunction

  function automatic int write_kind(input logic [23:0] data, input logic [2:0] mask);
    if (mask == 3'b001) return LABEL;
    return data[18] ? LINK : CLEAR;
  endfunction

  // checks of one cycle, made in the middle of the cycle while every input is steady
  always @(negedge clk) begin
    if (checking) check_cycle();
  end

  function automatic void check_cycle();
    bit drained;
    int held_words;
    int held_word;
    int room;
    int inserted;
    string line;
    logic [31:0] expected;
    logic [31:0] seen_out;
    logic [1:0][8:0] issue_addr;
    logic [1:0] issue_valid;

    in_check = 1'b1;
    cycle_errors = 0;
    drained = port_free && drain;
    line = $sformatf("cycle %0d count %0d", cycle, count);

    if ($isunknown({drain, count}) || (drain && ($isunknown({drain_addr, drain_mask}) ||
        (drain_mask[0] && $isunknown(drain_data[7:0])) || (drain_mask[1] && $isunknown(drain_data[15:8])) ||
        (drain_mask[2] && $isunknown(drain_data[23:16])))))
      fail($sformatf("unknown drain or count: drain %b addr %h mask %b data %h count %h", drain, drain_addr,
                     drain_mask, drain_data, count));
    if (count > 4'(DEPTH)) fail($sformatf("count %0d over the depth of %0d", count, DEPTH));

    // landing words
    for (int p = 0; p < 2; p++) begin
      if (!flight2_valid[p]) continue;
      expected = ideal[flight2_addr[p]];
      seen_out = patch_out[p];
      landings++;
      if (expected !== flight2_seen[p]) begin
        patched_landings++;
        hit(K_LANDING_PATCHED);
        if (patched_landings == fault_landing) begin
          seen_out[15:8] = ~seen_out[15:8];
          $display("fault: label byte of patched landing %0d inverted in the checker's view", fault_landing);
        end
      end
      line = {line, $sformatf(" | land%0d %h got %s want %s", p, flight2_addr[p], word_text(patch_out[p]),
                              word_text(expected))};
      if (!flight2_collided[p] && (patch_in[p] !== flight2_seen[p]))
        fail($sformatf("bench model: port %0d read of %h in cycle %0d gave %h, the array held %h", p,
                       flight2_addr[p], flight2_cycle[p], patch_in[p], flight2_seen[p]));
      if (seen_out !== expected)
        fail($sformatf("patched word of port %0d, address %h, read in cycle %0d, patched landing %0d: %h (%s), want %h (%s), array gave %h",
                       p, flight2_addr[p], flight2_cycle[p], patched_landings, seen_out, word_text(seen_out),
                       expected, word_text(expected), flight2_seen[p]));
      if (patch_labelled[p] !== (expected[15:8] != 8'd0))
        fail($sformatf("patch_labelled of port %0d is %b for label %h at %h", p, patch_labelled[p],
                       expected[15:8], flight2_addr[p]));
      if (drained && (drain_addr == flight2_addr[p])) hit(K_DRAIN_AT_LANDING);
    end
    if ((&flight2_valid) && (flight2_addr[0] == flight2_addr[1])) hit(K_DUAL_LANDING);

    // drains
    for (int p = 0; p < 2; p++) begin
      if (flight1_valid[p] && drained && (drain_addr == flight1_addr[p])) hit(K_DRAIN_IN_FLIGHT);
    end
    if (drained) line = {line, $sformatf(" | drain %h mask %b data %h", drain_addr, drain_mask, drain_data)};
    else if (drain) line = {line, " | drain held by the port"};
    if (drained && read_valid && (drain_addr == read_addr))
      fail($sformatf("drain of %h while the read port reads it", drain_addr));

    // count against the words whose writes have not reached the bank
    held_words = 0;
    held_word = -1;
    for (int a = 0; a < WORDS; a++) begin
      if (array_model[a] !== ideal[a]) begin
        held_words++;
        held_word = a;
      end
    end
    if (held_words > int'(count))
      fail($sformatf("count %0d is below the %0d words that still wait for their writes", count, held_words));
    if (count == 4'(DEPTH) && !port_free) hit(K_FULL_PORT_READ);
    if (count == 4'(DEPTH) && drained) hit(K_FULL_DRAIN);

    // reads issued in this cycle
    issue_valid = {read_valid, !port_free};
    issue_addr = {read_addr, rw_addr};
    if (!port_free) line = {line, $sformatf(" | rw read %h", rw_addr)};
    if (read_valid) line = {line, $sformatf(" | rd read %h", read_addr)};
    for (int p = 0; p < 2; p++) begin
      if (issue_valid[p] && (last_drain[issue_addr[p]] == cycle - 1)) hit(K_READ_AFTER_DRAIN);
    end
    if (read_valid && port_free && (held_words == 1) && (held_word == int'(read_addr))) hit(K_READ_BLOCKS_DRAIN);

    // writes of this cycle
    room = DEPTH - int'(count);
    inserted = 0;
    if ((insert_valid[3:1] != 3'd0) && !insert_go) hit(K_GO_LOW);
    if ((insert_valid[3:1] != 3'd0) && insert_go) hit(K_GO_HIGH);
    for (int s = 0; s < 4; s++) begin
      logic [8:0] a;
      int kind;
      if (!insert_valid[s]) continue;
      a = insert_addr[s];
      if (s > 0 && !insert_go) begin
        line = {line, $sformatf(" | held back %0d:%h", s, a)};
        continue;
      end
      inserted++;
      kind = write_kind(insert_data[s], insert_mask[s]);
      line = {line, $sformatf(" | write %0d:%h mask %b data %h", s, a, insert_mask[s], insert_data[s])};
      for (int t = 0; t < s; t++) begin
        if (insert_valid[t] && (t == 0 || insert_go) && insert_addr[t] == a)
          fail($sformatf("bench: writes %0d and %0d of one cycle share word %h", t, s, a));
      end
      if (insert_data[s][23:19] != 5'd0) fail($sformatf("bench: write %0d sets bits above 26", s));
      if (drained && (drain_addr == a)) hit(K_INSERT_ON_DRAIN);
      for (int p = 0; p < 2; p++) begin
        if ((flight1_valid[p] && flight1_addr[p] == a) || (issue_valid[p] && issue_addr[p] == a))
          hit(K_INSERT_IN_FLIGHT);
      end
      if (last_insert[a] == cycle - 1 && last_kind[a] != kind) hit(K_MASK_PAIR);
      if (kind == LABEL) chain_step[a] = 1;
      else if (last_insert[a] == cycle - 1 && kind == LINK && chain_step[a] == 1) chain_step[a] = 2;
      else if (last_insert[a] == cycle - 1 && kind == CLEAR && chain_step[a] == 2) begin
        hit(K_LABEL_LINK_CLEAR);
        chain_step[a] = 0;
      end else chain_step[a] = 0;
      last_insert[a] = cycle;
      last_kind[a] = kind;
    end
    if (inserted > room) fail($sformatf("bench: %0d writes with room for %0d", inserted, room));

    trace[trace_count % TRACE_LINES] = line;
    trace_count++;
    if (cycle_errors > 0) print_trace();
    in_check = 1'b0;

    // state after the edge that ends this cycle
    for (int p = 0; p < 2; p++) begin
      flight2_valid[p] = flight1_valid[p];
      flight2_addr[p] = flight1_addr[p];
      flight2_seen[p] = flight1_seen[p];
      flight2_collided[p] = flight1_collided[p];
      flight2_cycle[p] = flight1_cycle[p];
      flight1_valid[p] = issue_valid[p];
      flight1_addr[p] = issue_addr[p];
      flight1_seen[p] = array_model[issue_addr[p]];
      flight1_collided[p] = drained && (p == 1) && (drain_addr == read_addr);
      flight1_cycle[p] = cycle;
    end
    if (drained) begin
      array_model[drain_addr] = apply_write(array_model[drain_addr], drain_data, drain_mask);
      last_drain[drain_addr] = cycle;
    end
    for (int s = 0; s < 4; s++) begin
      if (insert_valid[s] && (s == 0 || insert_go))
        ideal[insert_addr[s]] = apply_write(ideal[insert_addr[s]], insert_data[s], insert_mask[s]);
    end
  endfunction

  // driving, one cycle at a time
  // Inputs change 1 ns after the rising edge. Writes are chosen after the port inputs, so that a
  // sequence can aim a write at the word that drains in the same cycle.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    insert_valid = '0;
    insert_go = 1'b0;
    for (int s = 0; s < 4; s++) begin
      insert_addr[s] = 9'(next_random());
      insert_data[s] = 24'(next_random());
      insert_mask[s] = 3'(next_random());
    end
    port_free = 1'b1;
    rw_addr = 9'(next_random());
    read_valid = 1'b0;
    read_addr = 9'(next_random());
  endtask

  task automatic settle();
    #1;
  endtask

  task automatic put(input int slot, input logic [8:0] addr, input int kind);
    insert_valid[slot] = 1'b1;
    insert_addr[slot] = addr;
    case (kind)
      LABEL: begin
        insert_mask[slot] = 3'b001;
        insert_data[slot] = {16'd0, 8'(next_random() | 32'h1)};
      end
      LINK: begin
        insert_mask[slot] = 3'b110;
        insert_data[slot] = {5'd0, 1'b1, 10'(next_random()), 8'd0};
      end
      default: begin
        insert_mask[slot] = 3'b110;
        insert_data[slot] = 24'd0;
      end
    endcase
  endtask

  task automatic read_rw(input logic [8:0] addr);
    port_free = 1'b0;
    rw_addr = addr;
  endtask

  task automatic read_rd(input logic [8:0] addr);
    read_valid = 1'b1;
    read_addr = addr;
  endtask

  function automatic int room();
    return DEPTH - int'(count);
  endfunction

  // Drains until the buffer is empty, then every word must hold its writes.
  task automatic flush(input string name);
    int waited;
    waited = 0;
    while (count != 4'd0 && waited < 4 * DEPTH) begin
      next_cycle();
      waited++;
    end
    repeat (3) next_cycle();
    if (count != 4'd0) fail($sformatf("%s: buffer holds %0d entries after %0d free cycles", name, count, waited));
    for (int a = 0; a < WORDS; a++) begin
      if (array_model[a] !== ideal[a])
        fail($sformatf("%s: word %h reached the bank as %h, the writes give %h", name, a, array_model[a], ideal[a]));
      if (u_macro.mem[a] !== array_model[a])
        fail($sformatf("%s: bench model: bank word %h is %h, the drains give %h", name, a, u_macro.mem[a],
                       array_model[a]));
    end
  endtask

  // directed sequences
  logic [8:0] words [8];

  task automatic choose_words();
    for (int k = 0; k < 8; k++) begin
      bit fresh;
      do begin
        words[k] = 9'(next_random());
        fresh = 1'b1;
        for (int j = 0; j < k; j++) if (words[j] == words[k]) fresh = 1'b0;
      end while (!fresh);
    end
  endtask

  // A write is aimed at the word that drains in the same cycle, while the read port reads the
  // word drained one cycle before.
  task automatic write_on_drain();
    logic [8:0] drained_word;
    bit have_drained;
    choose_words();
    next_cycle();
    read_rw(words[4]);
    put(0, words[0], LINK);
    put(1, words[1], LABEL);
    put(2, words[2], LINK);
    put(3, words[3], CLEAR);
    insert_go = 1'b1;
    have_drained = 1'b0;
    for (int k = 0; k < 16; k++) begin
      next_cycle();
      if (have_drained) read_rd(drained_word);
      settle();
      if (drain && count < 4'(DEPTH)) begin
        put(1 + k % 3, drain_addr, k % 3);
        insert_go = 1'b1;
        drained_word = drain_addr;
        have_drained = 1'b1;
      end
    end
    flush("write_on_drain");
  endtask

  // Waits with the port free until the buffer drains the word, at most a few cycles.
  task automatic wait_drain(input logic [8:0] addr);
    for (int k = 0; k < 4; k++) begin
      next_cycle();
      settle();
      if (drain && drain_addr == addr) return;
    end
  endtask

  // A write whose read is in flight, with the drain before the read, between read and
  // landing, and in the landing cycle.
  task automatic read_in_flight();
    for (int variant = 0; variant < 3; variant++) begin
      choose_words();

      // drain just before the read
      next_cycle();
      read_rw(words[1]);
      put(0, words[0], LINK);
      wait_drain(words[0]);
      next_cycle();
      read_rd(words[0]);
      put(1 + variant, words[0], LABEL);
      insert_go = 1'b1;
      next_cycle();
      read_rw(words[0]);
      put(variant == 0 ? 0 : variant, words[0], LINK);
      insert_go = 1'b1;
      next_cycle();
      flush("read_after_drain");

      // drain between read and landing
      next_cycle();
      read_rw(words[1]);
      put(0, words[2], LINK);
      next_cycle();
      read_rw(words[1]);
      read_rd(words[2]);
      next_cycle();
      if (variant > 0) begin
        put(variant, words[2], LABEL);
        insert_go = 1'b1;
      end
      next_cycle();
      flush("drain_in_flight");

      // drain in the landing cycle
      next_cycle();
      read_rw(words[1]);
      put(1 + variant, words[3], LINK);
      insert_go = 1'b1;
      next_cycle();
      read_rw(words[3]);
      read_rd(words[3]);
      next_cycle();
      read_rw(words[1]);
      put(variant == 0 ? 0 : variant, words[3], LABEL);
      insert_go = 1'b1;
      next_cycle();
      next_cycle();
      flush("drain_at_landing");
    end
  endtask

  // Label, link and queued clear of one word in consecutive cycles, with the port busy and free.
  task automatic mask_sequence();
    for (int variant = 0; variant < 2; variant++) begin
      choose_words();
      for (int step = 0; step < 3; step++) begin
        next_cycle();
        if (variant == 0) read_rw(words[0]);
        if (variant == 1 || step != 1) read_rd(words[0]);
        put(step == 1 ? 2 : 1, words[0], step);
        put(step == 1 ? 0 : 3, words[1], step);
        insert_go = 1'b1;
      end
      next_cycle();
      read_rd(words[0]);
      next_cycle();
      read_rw(words[1]);
      read_rd(words[0]);
      flush("mask_sequence");
    end
  endtask

  // Writes 1 to 3 with insert_go low, also where they would not fit, then high.
  task automatic go_low_high();
    choose_words();
    for (int k = 0; k < 6; k++) begin
      next_cycle();
      read_rd(words[k % 4]);
      if (k % 2 == 0) read_rw(words[(k + 1) % 4]);
      if (room() >= 1) put(0, words[4 + k % 4], LINK);
      put(1, words[0], k % 2 == 0 ? LABEL : CLEAR);
      put(2, words[1], LINK);
      put(3, words[2], LINK);
      insert_go = (k >= 3) && (room() >= 4);
    end
    next_cycle();
    flush("go_low_high");

    // fill to seven entries with the port busy, then writes that do not fit
    for (int k = 0; k < 4; k++) begin
      next_cycle();
      read_rw(words[k]);
      if (room() >= 2) begin
        put(1, words[2 * k], LABEL);
        put(2, words[2 * k + 1], LINK);
        insert_go = 1'b1;
      end else if (room() >= 1) begin
        put(0, words[2 * k], LINK);
      end
    end
    for (int k = 0; k < 3; k++) begin
      next_cycle();
      read_rw(words[0]);
      read_rd(words[1 + k]);
      put(1, words[1], CLEAR);
      put(2, words[3], LINK);
      put(3, words[5], LINK);
      insert_go = 1'b0;
    end
    next_cycle();
    flush("go_low_full");
  endtask

  // A full buffer that drains while reads take the read-write port.
  task automatic full_buffer();
    choose_words();
    for (int k = 0; k < 6; k++) begin
      int slots;
      next_cycle();
      read_rw(words[k]);
      read_rd(words[(k + 3) % 8]);
      slots = (room() < 4) ? room() : 4;
      for (int s = 0; s < slots; s++) put(s, words[(2 * k + s) % 8], s == 1 ? LABEL : LINK);
      insert_go = 1'b1;
    end
    for (int k = 0; k < 16; k++) begin
      next_cycle();
      if (k % 3 != 2) read_rw(words[k % 8]);
      read_rd(words[(k + 5) % 8]);
      settle();
      if (room() >= 2) begin
        put(1, words[(k + 1) % 8], k % 2 == 0 ? LABEL : CLEAR);
        put(2, words[(k + 2) % 8], LINK);
        insert_go = 1'b1;
      end else if (room() >= 1) begin
        put(0, words[(k + 6) % 8], LINK);
      end
    end
    flush("full_buffer");
  endtask

  // The read port reads the only word that the buffer could drain.
  task automatic read_blocks_drain();
    choose_words();
    next_cycle();
    read_rw(words[1]);
    put(0, words[0], LINK);
    for (int k = 0; k < 3; k++) begin
      next_cycle();
      read_rd(words[0]);
    end
    next_cycle();
    next_cycle();
    flush("read_blocks_drain");

    // the older of two words is read
    next_cycle();
    read_rw(words[1]);
    put(1, words[2], LABEL);
    insert_go = 1'b1;
    next_cycle();
    read_rw(words[1]);
    put(2, words[3], LINK);
    insert_go = 1'b1;
    for (int k = 0; k < 3; k++) begin
      next_cycle();
      read_rd(words[2]);
    end
    flush("read_blocks_drain_two");
  endtask

  // Both ports land the same word, with its write draining in flight and another arriving.
  task automatic dual_landing();
    choose_words();
    next_cycle();
    read_rw(words[1]);
    put(0, words[0], LINK);
    next_cycle();
    read_rw(words[0]);
    read_rd(words[0]);
    next_cycle();
    put(1, words[0], LABEL);
    insert_go = 1'b1;
    next_cycle();
    read_rw(words[0]);
    read_rd(words[0]);
    next_cycle();
    put(0, words[0], LINK);
    next_cycle();
    read_rw(words[0]);
    read_rd(words[0]);
    next_cycle();
    next_cycle();
    flush("dual_landing");
  endtask

  // random traffic on a few words
  task automatic random_traffic(input int cycles);
    logic [8:0] pool [RANDOM_WORDS];
    int free_percent;
    choose_words();
    for (int k = 0; k < RANDOM_WORDS; k++) pool[k] = words[k];
    free_percent = 50;
    for (int n = 0; n < cycles; n++) begin
      int order [RANDOM_WORDS];
      int wanted;
      if (n % 64 == 0) begin
        case (pick(4))
          0: free_percent = 10;
          1: free_percent = 40;
          2: free_percent = 70;
          default: free_percent = 95;
        endcase
      end
      next_cycle();
      if (pick(100) >= free_percent) read_rw(pool[pick(RANDOM_WORDS)]);
      if (pick(100) < 60) read_rd(pool[pick(RANDOM_WORDS)]);
      settle();

      // distinct words for the four slots, one of them the word that drains now
      for (int k = 0; k < RANDOM_WORDS; k++) order[k] = k;
      for (int k = RANDOM_WORDS - 1; k > 0; k--) begin
        int j;
        int swap;
        j = pick(k + 1);
        swap = order[k];
        order[k] = order[j];
        order[j] = swap;
      end
      if (drain && pick(3) == 0) begin
        for (int k = 0; k < RANDOM_WORDS; k++) begin
          if (pool[order[k]] == drain_addr) begin
            int j;
            int swap;
            j = pick(4);
            swap = order[k];
            order[k] = order[j];
            order[j] = swap;
            break;
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (pick(100) < (s == 0 ? 30 : 40)) begin
          if (s == 1) put(s, pool[order[s]], pick(5) < 3 ? LABEL : CLEAR);
          else put(s, pool[order[s]], LINK);
          if (s == 1 && pick(8) == 0) insert_data[s][7:0] = 8'd0;
        end
      end
      if (insert_valid[0] && room() < 1) insert_valid[0] = 1'b0;
      wanted = int'(insert_valid[0]) + int'(insert_valid[1]) + int'(insert_valid[2]) + int'(insert_valid[3]);
      insert_go = (wanted <= room()) && (pick(100) < 80);
    end
  endtask

  // run
  initial begin
    int seed;
    int cycles;
    bit missed;
    seed = 1;
    cycles = 4000;
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("cycles=%d", cycles)) begin end
    if ($value$plusargs("fault=%d", fault_landing)) begin end
    random_state = 32'(seed) * 32'h9e3779b9 + 32'h1;
    for (int k = 0; k < 8; k++) void'(next_random());

    for (int a = 0; a < WORDS; a++) begin
      ideal[a] = {5'd0, 27'(next_random())};
      array_model[a] = ideal[a];
      u_macro.mem[a] = ideal[a];
      last_drain[a] = -10;
      last_insert[a] = -10;
      last_kind[a] = LABEL;
      chain_step[a] = 0;
    end
    for (int k = 0; k < KINDS; k++) begin
      directed_hits[k] = 0;
      random_hits[k] = 0;
    end

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    next_cycle();
    checking = 1'b1;

    write_on_drain();
    read_in_flight();
    mask_sequence();
    go_low_high();
    full_buffer();
    read_blocks_drain();
    dual_landing();
    random_part = 1'b1;
    random_traffic(cycles);
    flush("random");
    @(posedge clk);
    checking = 1'b0;

    $display("seed %0d, %0d cycles, %0d landings, %0d of them patched", seed, cycle, landings, patched_landings);
    $display("hazard              directed    random");
    missed = 1'b0;
    for (int k = 0; k < KINDS; k++) begin
      string name;
      name = kind_name(k);
      while (name.len() < 19) name = {name, " "};
      $display("%s %9d %9d", name, directed_hits[k], random_hits[k]);
      if (directed_hits[k] + random_hits[k] == 0) begin
        $error("hazard %s was never hit", kind_name(k));
        missed = 1'b1;
      end
    end
    if (errors > 0 || missed) begin
      if (errors > PRINTED_ERRORS) $display("%0d errors, the first %0d printed", errors, PRINTED_ERRORS);
      $display("WB FAIL");
    end else begin
      $display("WB PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 1.0e6);
    $error("watchdog: no end after 1,000,000 cycles");
    $display("WB FAIL");
    $finish;
  end

endmodule
