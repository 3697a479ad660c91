// Flooding unit of one engine. Pops are issued in list order into two window
// slots, each window is filled from the banks (or copied from the previous
// window when the pixels are neighbors), and pops are decided and committed one
// at a time. Every write is applied at once to both windows and posted to its
// bank's write buffer, and read data is patched from that buffer when it lands,
// so every neighbor test sees the labels and queued flags of all earlier pops.
// Pushes to levels above the current one are linked into their lists through
// the level table by a small push unit, while the head of the next nonempty
// level is prefetched so that a level change can be issued speculatively.
module wse_engine_flood (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  input  logic              mark_valid,
  input  logic [7:0]        mark_level,
  output logic [255:0]      nonempty,
  output logic [1:0]        bank_rw_en,
  output logic [1:0]        bank_rw_we,
  output logic [1:0][3:0]   bank_rw_wmask,
  output logic [1:0][8:0]   bank_rw_addr,
  output logic [1:0][31:0]  bank_rw_wdata,
  output logic [1:0]        bank_rd_en,
  output logic [1:0][8:0]   bank_rd_addr,
  input  logic [1:0][31:0]  bank_rw_rdata,
  input  logic [1:0][31:0]  bank_rd_rdata,
  output logic              table_rw_en,
  output logic [3:0]        table_rw_wmask,
  output logic [7:0]        table_rw_addr,
  output logic [31:0]       table_rw_wdata,
  output logic              table_rd_en,
  output logic [7:0]        table_rd_addr,
  input  logic [31:0]       table_rd_rdata
);

  localparam int QUEUE_DEPTH = 8;
  localparam int BUFFER_DEPTH = 8;

  // window position p is row p / 3 and column p % 3 around the pixel;
  // scan index n (NW, N, NE, W, E, SW, S, SE) maps to position scan_position(n)
  function automatic int scan_position(input int n);
    return (n < 4) ? n : n + 1;
  endfunction

  function automatic logic in_tile(input logic [9:0] pixel, input int p);
    logic [4:0] row;
    logic [4:0] column;
    row = pixel[9:5];
    column = pixel[4:0];
    return !(((p / 3) == 0) && (row == 5'd0)) &&
           !(((p / 3) == 2) && (row == 5'd31)) &&
           !(((p % 3) == 0) && (column == 5'd0)) &&
           !(((p % 3) == 2) && (column == 5'd31));
  endfunction

  function automatic logic [9:0] position_pixel(input logic [9:0] pixel, input int p);
    logic [4:0] row;
    logic [4:0] column;
    row = pixel[9:5] + 5'(p / 3) - 5'd1;
    column = pixel[4:0] + 5'(p % 3) - 5'd1;
    return {row, column};
  endfunction

  // ---------------------------------------------------------------------
  // state

  logic active;

  // current level and its list
  logic [7:0] level_current;
  logic       head_valid;
  logic [9:0] head_pixel;
  logic [9:0] tail_pixel;

  // pop slots and their windows
  logic [1:0]           slot_busy;
  logic [1:0]           slot_spec;
  logic [1:0]           slot_gen;
  logic [1:0][9:0]      slot_pixel;
  logic [1:0][7:0]      slot_level;
  logic [1:0][8:0]      slot_in_tile;
  logic [1:0][8:0]      win_have;
  logic [1:0][8:0][7:0] win_gray;
  logic [1:0][8:0][7:0] win_label;
  logic [1:0][8:0]      win_labelled;
  logic [1:0][8:0]      win_above;
  logic [1:0][8:0][9:0] win_next;
  logic [1:0][8:0]      win_queued;
  logic [1:0][8:0]      copy_mask;
  logic [1:0][2:0]      copy_row;
  logic [1:0][2:0]      copy_column;
  logic [1:0][8:0]      copy_center;
  logic                 last_valid;
  logic                 last_slot;
  logic                 prev_valid;

  // read sequencer
  logic [8:0] seq_need;
  logic [9:0] seq_pixel;
  logic       seq_slot;

  // read tags, ports 0 and 1 on bank 0 (read-write, read), 2 and 3 on bank 1
  logic [3:0]      tag1_valid;
  logic [3:0]      tag1_slot;
  logic [3:0]      tag1_gen;
  logic [3:0][3:0] tag1_pos;
  logic [3:0][9:0] tag1_pixel;
  logic [3:0]      tag2_valid;
  logic [3:0]      tag2_slot;
  logic [3:0]      tag2_gen;
  logic [3:0][1:0][8:0] tag2_target;
  logic [3:0][9:0] tag2_pixel;

  // decided pop being committed
  logic           commit_active;
  logic [9:0]     dec_pixel;
  logic [7:0][9:0] dec_neighbor;
  logic           contested;
  logic [7:0]     first_label;
  logic           dec_none;
  logic           dec_own_pending;
  logic [7:0]     dec_push;
  logic [7:0][7:0] dec_level;
  logic [7:0]     dec_current;

  // push queue toward the push unit
  logic [QUEUE_DEPTH-1:0][7:0] queue_level;
  logic [QUEUE_DEPTH-1:0][9:0] queue_pixel;
  logic [2:0]                  queue_read;
  logic [2:0]                  queue_write;
  logic [3:0]                  queue_count;
  logic [3:0]                  queue_count_next;
  // entries between the read and write pointers, one bit each
  logic [QUEUE_DEPTH-1:0]      queue_held;
  // queue_count != 0, >= QUEUE_DEPTH and >= QUEUE_DEPTH - 1, registered
  logic                        queue_busy;
  logic                        queue_full;
  logic                        queue_near_full;
  logic [1:0]                  queue_change;
  logic [3:0]                  queue_busy_after;
  logic [3:0]                  queue_full_after;
  logic [3:0]                  queue_near_full_after;

  // push unit stages
  logic       push1_valid;
  logic [7:0] push1_level;
  logic [9:0] push1_pixel;
  logic       push1_linked;
  logic       push1_from_table;
  logic [9:0] push1_forward;
  logic       push2_valid;
  logic [7:0] push2_level;
  logic [9:0] push2_pixel;
  logic       push2_linked;
  logic       push2_from_table;
  logic [9:0] push2_forward;

  // level change, from the prefetched head and tail
  logic       fetch_ready;
  logic       level_change;

  // prefetch of the next nonempty level
  logic       fetch_valid;
  logic [7:0] fetch_level;
  logic [9:0] fetch_head;
  logic [9:0] fetch_tail;
  logic       fetch1_valid;
  logic [7:0] fetch1_level;
  logic       fetch2_valid;
  logic [7:0] fetch2_level;

  // ---------------------------------------------------------------------
  // level search

  // The search result is registered. A level that the push unit has just opened
  // is missing from it for one more cycle, while that push is still in flight.
  logic       search_found;
  logic [7:0] search_level;
  logic       lowest_found;
  logic [7:0] lowest_level;

  wse_engine_level_search u_level_search (
    .nonempty (nonempty),
    .found    (lowest_found),
    .level    (lowest_level)
  );

  // Right after a level change the registered result still names the level just
  // taken, so the lowest level other than the prefetched one is kept as well.
  logic         beyond_found;
  logic [7:0]   beyond_level;
  logic         after_found;
  logic [7:0]   after_level;
  logic         level_changed;
  logic [255:0] beyond_nonempty;

  // The prefetched level is also kept as a group and a bit, each one-hot, so
  // that its mask needs no decode.
  logic [15:0] fetch_group;
  logic [15:0] fetch_bit;
  logic [255:0] fetch_mask;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      fetch_mask[i] = fetch_group[i / 16] && fetch_bit[i % 16];
    end
  end

  assign beyond_nonempty = nonempty & ~(fetch_valid ? fetch_mask : 256'd0);

  wse_engine_level_search u_level_search_beyond (
    .nonempty (beyond_nonempty),
    .found    (beyond_found),
    .level    (beyond_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_found <= 1'b0;
      search_level <= 8'd0;
      after_found <= 1'b0;
      after_level <= 8'd0;
      level_changed <= 1'b0;
    end else begin
      search_found <= lowest_found;
      search_level <= lowest_level;
      after_found <= beyond_found;
      after_level <= beyond_level;
      level_changed <= level_change;
    end
  end

  logic       target_found;
  logic [7:0] target_level;

  assign target_found = level_changed ? after_found : search_found;
  assign target_level = level_changed ? after_level : search_level;

  // ---------------------------------------------------------------------
  // write buffers

  logic [1:0]             buffer_drain;
  logic [1:0][8:0]        buffer_drain_addr;
  logic [1:0][23:0]       buffer_drain_data;
  logic [1:0][2:0]        buffer_drain_mask;
  logic [1:0][3:0]        buffer_count;
  logic [1:0][3:0]        buffer_insert_valid;
  logic [1:0][1:0][31:0]  landing_word;
  logic [1:0][1:0]        landing_labelled;
  logic [1:0]             port_read_rw;
  logic [1:0]             port_read_rd;
  logic [1:0][8:0]        port_addr_rw;
  logic [1:0][8:0]        port_addr_rd;

  // write events of this cycle, oldest first: push unit link, own write, push, current-level link
  logic [3:0]      event_valid;
  logic [3:0]      event_ready;
  logic            commit_go;
  logic [3:0][9:0] event_pixel;
  logic [3:0]      event_link;
  logic [3:0][7:0] event_label;
  logic [3:0][9:0] event_next;
  logic [3:0]      event_queued;
  logic [3:0][8:0] event_addr;
  logic [3:0][23:0] event_data;
  logic [3:0][2:0] event_mask;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      event_addr[e] = {event_pixel[e][9:6], event_pixel[e][4:0]};
      event_data[e] = {5'd0, event_queued[e], event_next[e], event_label[e]};
      event_mask[e] = event_link[e] ? 3'b110 : 3'b001;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [1:0][8:0] patch_addr_early;
    logic [1:0][8:0] patch_addr;

    always_comb begin
      for (int e = 0; e < 4; e++) begin
        buffer_insert_valid[b][e] = event_ready[e] && (event_pixel[e][5] == 1'(b));
      end
    end

    assign patch_addr_early[0] = {tag1_pixel[2*b][9:6], tag1_pixel[2*b][4:0]};
    assign patch_addr_early[1] = {tag1_pixel[2*b+1][9:6], tag1_pixel[2*b+1][4:0]};
    assign patch_addr[0] = {tag2_pixel[2*b][9:6], tag2_pixel[2*b][4:0]};
    assign patch_addr[1] = {tag2_pixel[2*b+1][9:6], tag2_pixel[2*b+1][4:0]};

    wse_engine_write_buffer u_write_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .insert_valid (buffer_insert_valid[b]),
      .insert_go    (commit_go),
      .insert_addr  (event_addr),
      .insert_data  (event_data),
      .insert_mask  (event_mask),
      .port_free    (!port_read_rw[b]),
      .read_valid   (port_read_rd[b]),
      .read_addr    (port_addr_rd[b]),
      .drain        (buffer_drain[b]),
      .drain_addr   (buffer_drain_addr[b]),
      .drain_data   (buffer_drain_data[b]),
      .drain_mask   (buffer_drain_mask[b]),
      .count        (buffer_count[b]),
      .patch_addr_early (patch_addr_early),
      .patch_addr   (patch_addr),
      .patch_in     ({bank_rd_rdata[b], bank_rw_rdata[b]}),
      .patch_out    (landing_word[b]),
      .patch_labelled (landing_labelled[b])
    );
  end

  // ---------------------------------------------------------------------
  // push unit: link pushes to levels above the current one through the table

  logic       push0_valid;
  logic [7:0] push0_level;
  logic [9:0] push0_pixel;
  logic       push0_hit1;
  logic       push0_hit2;
  logic       push0_read;
  logic       push0_advance;
  logic [3:0] push_inflight;
  logic       push_idle;
  logic [9:0] push2_old_tail;
  logic       table_write;

  assign push0_valid = queue_busy;
  // The head entry is kept in registers of its own, so that the table read
  // that it starts needs no select by the read pointer.
  logic [7:0] queue_head_level;
  logic [9:0] queue_head_pixel;

  assign push0_level = queue_head_level;
  assign push0_pixel = queue_head_pixel;
  assign push0_hit1 = push1_valid && (push1_level == push0_level);
  assign push0_hit2 = push2_valid && (push2_level == push0_level);
  assign push0_read = push0_valid && !push0_hit1 && !push0_hit2 && nonempty[push0_level];
  assign push_inflight = {3'd0, push1_valid} + {3'd0, push2_valid};

  // Every entry in flight may add one link to either bank, so its room is kept free.
  assign push0_advance = push0_valid &&
                         (buffer_count[0] + push_inflight < 4'(BUFFER_DEPTH)) &&
                         (buffer_count[1] + push_inflight < 4'(BUFFER_DEPTH));
  assign push_idle = !push0_valid && !push1_valid && !push2_valid;

  assign push2_old_tail = push2_from_table ? table_rd_rdata[25:16] : push2_forward;
  assign table_write = push2_valid;

  // The table word keeps the head in bits 9:0 and the tail in bits 25:16, so a
  // tail update is one write of the upper two bytes.
  assign table_rw_en = table_write;
  assign table_rw_addr = push2_level;
  assign table_rw_wmask = push2_linked ? 4'b1100 : 4'b1111;
  assign table_rw_wdata = {6'd0, push2_pixel, 6'd0, push2_pixel};

  assign event_valid[0] = push2_valid && push2_linked;
  assign event_ready[0] = event_valid[0];
  assign event_pixel[0] = push2_old_tail;
  assign event_link[0] = 1'b1;
  assign event_label[0] = 8'd0;
  assign event_next[0] = push2_pixel;
  assign event_queued[0] = 1'b1;

  // ---------------------------------------------------------------------
  // commit: own write and one push a cycle

  logic        commit_push;
  logic        second_push;
  logic [9:0]  second_pixel;
  logic [7:0]  second_level;
  logic        dual;
  logic [9:0]  commit_pixel;
  logic [7:0]  commit_level;
  logic        commit_current;
  logic [1:0][3:0] commit_bank_count;
  logic [7:0]  current_push;
  logic        current_pending;
  logic [2:0]  current_index;

  // The first two pushes are kept as one-hot masks, registered at the decide
  // and after each commit, and select the neighbor pixels registered at the
  // decide without a priority search in the commit cycle.
  logic [7:0] commit_first;
  logic [7:0] second_first;
  logic [7:0] commit_rest;

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  assign commit_rest = dec_push & ~commit_first & ~(dual ? second_first : 8'd0);
  assign commit_push = |dec_push;
  assign second_push = |second_first;

  always_comb begin
    commit_pixel = 10'd0;
    commit_level = 8'd0;
    second_pixel = 10'd0;
    second_level = 8'd0;
    for (int n = 0; n < 8; n++) begin
      if (commit_first[n]) begin
        commit_pixel = commit_pixel | dec_neighbor[n];
        commit_level = commit_level | dec_level[n];
      end
      if (second_first[n]) begin
        second_pixel = second_pixel | dec_neighbor[n];
        second_level = second_level | dec_level[n];
      end
    end
  end

  // Two pushes go in one cycle when both are for levels above the current one;
  // the second one's queued write then takes the link's place.
  assign dual = commit_push && second_push && !commit_current && !(|(second_first & dec_current)) &&
                !queue_near_full;
  // The level cannot change while a commit runs, so the comparison is made at the decide.
  assign commit_current = |(commit_first & dec_current);

  assign event_ready[1] = dec_own_pending;
  assign event_valid[1] = commit_go && event_ready[1];
  assign event_pixel[1] = dec_pixel;
  assign event_link[1] = dec_none;
  assign event_label[1] = contested ? 8'd0 : first_label;
  assign event_next[1] = 10'd0;
  assign event_queued[1] = 1'b0;

  assign event_ready[2] = commit_push;
  assign event_valid[2] = commit_go && event_ready[2];
  assign event_pixel[2] = commit_pixel;
  assign event_link[2] = 1'b1;
  assign event_label[2] = 8'd0;
  assign event_next[2] = 10'd0;
  assign event_queued[2] = 1'b1;

  assign event_ready[3] = commit_push && ((commit_current && head_valid) || dual);
  assign event_valid[3] = commit_go && event_ready[3];
  // A push at the current level links the old tail, and any other push can
  // only share its cycle as the second one, so the choice needs no room check.
  assign event_pixel[3] = commit_current ? tail_pixel : second_pixel;
  assign event_link[3] = 1'b1;
  assign event_label[3] = 8'd0;
  assign event_next[3] = commit_current ? commit_pixel : 10'd0;
  assign event_queued[3] = 1'b1;

  // Room in each buffer for this cycle's writes after the push unit's
  // reservations. The fill and the writes are added first and the push
  // unit's advance chooses between two limits, because it is found late.
  // A neighbor in the rows above and below lies in the other bank.
  logic [1:0][4:0] commit_fill;
  logic [1:0]      commit_fits;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      commit_bank_count[b] = {3'd0, dec_own_pending && (dec_pixel[5] == 1'(b))} +
                             {3'd0, commit_push && ((dec_pixel[5] ^ !(|(commit_first & 8'b0001_1000))) == 1'(b))} +
                             {3'd0, commit_push && commit_current && head_valid && (tail_pixel[5] == 1'(b))} +
                             {3'd0, dual && ((dec_pixel[5] ^ !(|(second_first & 8'b0001_1000))) == 1'(b))};
      commit_fill[b] = {1'b0, buffer_count[b]} + {1'b0, push_inflight} + {1'b0, commit_bank_count[b]};
      commit_fits[b] = push0_advance ? (commit_fill[b] < 5'(BUFFER_DEPTH)) : (commit_fill[b] <= 5'(BUFFER_DEPTH));
    end
  end

  assign commit_go = commit_active && (&commit_fits) &&
                     (!commit_push || commit_current || !queue_full);

  // pushes still to come at the current level, and the first of them
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      current_push[n] = dec_push[n] && (dec_level[n] == level_current);
    end
    current_index = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (current_push[n]) current_index = 3'(n);
    end
  end

  assign current_pending = commit_active && (|current_push);

  // ---------------------------------------------------------------------
  // decide the oldest undecided pop

  logic        decide_slot;
  logic        decide_ready;
  logic        decide_match;
  logic        decide;
  logic        squash;
  logic [8:0]  decide_in_tile;
  logic [7:0]  neighbor_labelled;
  logic        any_labelled;
  logic [7:0]  decide_first_label;
  logic        decide_contested;
  logic [7:0]  label_any;
  logic [7:0]  label_all;
  logic        decide_none;
  logic        own_labelled;
  logic [7:0]  decide_push;
  logic [7:0][7:0] decide_level;
  logic        decide_follow;
  logic [2:0]  decide_follow_index;
  logic [9:0]  decide_pixel;
  logic        spec_busy;
  logic        squash_early;
  logic        squash_late;
  logic        follow;

  // Four copies of the decide slot select the window words and the slot tests,
  // each for its own group.
  logic [3:0]      decide_copy;
  logic [8:0][7:0] decide_label;
  logic [8:0][7:0] decide_gray;
  logic [8:0]      decide_queued;
  logic [8:0]      decide_labelled;
  logic [8:0]      decide_above;

  assign decide_label = win_label[decide_copy[0]];
  assign decide_gray = win_gray[decide_copy[1]];
  assign decide_queued = win_queued[decide_copy[1]];
  assign decide_labelled = win_labelled[decide_copy[0]];
  assign decide_above = win_above[decide_copy[1]];
  assign decide_pixel = slot_pixel[decide_copy[2]];
  assign decide_in_tile = slot_in_tile[decide_copy[2]];
  // per-slot tests, chosen by slot afterwards
  logic [1:0] slot_full;
  logic [1:0] slot_at_head;
  logic [1:0] slot_at_tail;
  logic [1:0] slot_at_fetch_head;
  logic [1:0] slot_at_fetch_tail;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_full[s] = &win_have[s];
      slot_at_head[s] = (head_pixel == slot_pixel[s]) && (level_current == slot_level[s]);
      slot_at_tail[s] = (slot_pixel[s] == tail_pixel);
      slot_at_fetch_head[s] = (slot_pixel[s] == fetch_head) && (slot_level[s] == fetch_level);
      slot_at_fetch_tail[s] = (slot_pixel[s] == fetch_tail);
    end
  end

  assign decide_ready = active && (|slot_busy) && slot_full[decide_copy[3]] && !commit_active && head_valid;
  assign decide_match = slot_at_head[decide_copy[3]];
  assign decide = decide_ready && decide_match;

  // A speculative pop is always the youngest. It is dropped as soon as a push
  // to the current level is pending, when the decided tail refills its level,
  // or at its own decide when the level change went elsewhere.
  assign spec_busy = last_valid && slot_busy[last_slot] && slot_spec[last_slot];
  assign squash_early = spec_busy && current_pending;
  assign squash_late = decide_ready && !decide_match;
  assign squash = squash_late || squash_early || (spec_busy && follow);

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      neighbor_labelled[n] = decide_in_tile[scan_position(n)] && decide_labelled[scan_position(n)];
    end
    any_labelled = |neighbor_labelled;
    decide_first_label = 8'd0;
    for (int n = 7; n >= 0; n--) begin
      if (neighbor_labelled[n]) decide_first_label = decide_label[scan_position(n)];
    end
    // The labelled neighbors agree when the OR and the AND of their labels are
    // equal, which needs no first label.
    label_any = 8'd0;
    label_all = 8'hff;
    for (int n = 0; n < 8; n++) begin
      if (neighbor_labelled[n]) begin
        label_any = label_any | decide_label[scan_position(n)];
        label_all = label_all & decide_label[scan_position(n)];
      end
    end
    decide_contested = any_labelled && (label_any != label_all);
    own_labelled = decide_labelled[4];
    decide_none = !own_labelled && !any_labelled;
    for (int n = 0; n < 8; n++) begin
      decide_push[n] = !decide_none && decide_in_tile[scan_position(n)] && !decide_queued[scan_position(n)];
      if (decide_above[scan_position(n)]) begin
        decide_level[n] = decide_gray[scan_position(n)];
      end else begin
        decide_level[n] = level_current;
      end
    end
  // first push that refills the current level
    decide_follow = 1'b0;
    decide_follow_index = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (decide_push[n] && !decide_above[scan_position(n)]) begin
        decide_follow = 1'b1;
        decide_follow_index = 3'(n);
      end
    end
  end

  // ---------------------------------------------------------------------
  // issue: choose the next pop and its window

  // read schedule and window update signals, declared ahead of the issue that uses them
  logic [8:0]  sched_need;
  logic [9:0]  sched_pixel;
  logic        sched_slot;
  logic        own_bank;
  logic [8:0]  far_need;
  logic [8:0]  own_need;
  logic [3:0]  far_first;
  logic [3:0]  far_second;
  logic [3:0]  own_first;
  logic [3:0]  own_second;
  logic [3:0]  far_count;
  logic [3:0]  own_count;
  logic        own_both;
  logic [8:0]  sched_taken;
  logic [3:0]  read_valid;
  logic [3:0][3:0] read_pos;
  logic [1:0]           copy_go;
  logic                 copy_slot;
  logic [3:0]           land_valid;
  logic [3:0][31:0]     land_word;
  logic [1:0][8:0]      win_have_next;
  logic [1:0][8:0]      win_have_landed;
  logic [1:0][8:0][7:0] win_gray_next;
  logic [1:0][8:0][7:0] win_label_next;
  logic [1:0][8:0]      win_labelled_next;
  logic [1:0][8:0]      win_above_next;
  logic [3:0]           land_labelled;
  logic [1:0][8:0][9:0] win_next_next;
  logic [1:0][8:0]      win_queued_next;
  logic [1:0][8:0]      win_gray_above_fetch;

  logic        last_busy;
  logic        issue;
  logic [9:0]  issue_pixel;
  logic [7:0]  issue_level;
  logic        issue_spec;
  logic        issue_slot;
  logic [2:0]  issue_copy_row;
  logic [2:0]  issue_copy_column;
  logic [8:0]  issue_copy_center;
  logic [8:0]  issue_in_tile;
  logic [8:0]  issue_reuse;
  logic [8:0]  issue_need;

  // A push still on its way to a level at or below the prefetched one could change that level or come before it.
  logic       push_below;
  logic       fetch_open;

  always_comb begin
    push_below = (push1_valid && (push1_level <= fetch_level)) || (push2_valid && (push2_level <= fetch_level));
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_held[i] && (queue_level[i] <= fetch_level)) push_below = 1'b1;
    end
  end

  assign fetch_ready = fetch_valid && target_found && (fetch_level == target_level) && !push_below;

  // a new list opened by the push unit at the target level needs no table read
  assign fetch_open = table_write && !push2_linked && (push2_level == target_level);

  // The level may also change in the cycle that decides its tail, when that pop
  // has no unqueued neighbor and so cannot push anything.
  logic decide_quiet;

  always_comb begin
    decide_quiet = 1'b1;
    for (int n = 0; n < 8; n++) begin
      if (decide_in_tile[scan_position(n)] && !decide_queued[scan_position(n)]) decide_quiet = 1'b0;
    end
  end

  assign level_change = active && !commit_active && fetch_ready &&
                        (!head_valid || (decide && decide_quiet && slot_at_tail[decide_copy[3]]));

  // The issue view takes the early drop into account. A drop at the decide of
  // the speculative pop holds the issue for a cycle, and a tail that refills its
  // level overrides everything with its first such push.
  logic       view_last_slot;
  logic       view_last_valid;
  logic [1:0] view_busy;
  logic       spec_confirm;
  logic       seq_free;

  assign view_last_slot = squash_early ? !last_slot : last_slot;
  assign view_last_valid = squash_early ? prev_valid : last_valid;
  // a slot whose pop is decided in this cycle is free for the next pop, unless that pop was the last one
  assign view_busy = slot_busy & ~(squash_early ? (2'b01 << last_slot) : 2'b00) & ~((decide && (decide_slot != view_last_slot)) ? (2'b01 << decide_slot) : 2'b00);
  assign last_busy = view_busy[view_last_slot] && view_last_valid;
  assign seq_free = ((seq_need & ~sched_taken) == 9'd0) || squash_early;
  assign spec_confirm = level_change && slot_spec[view_last_slot] &&
                        slot_at_fetch_head[view_last_slot];
  assign follow = active && decide && decide_follow && slot_at_tail[decide_copy[3]] &&
                  ((last_slot == decide_slot) || spec_busy) && ((seq_need & ~sched_taken) == 9'd0 || spec_busy);

  // The center word of the last pop is taken from landing data or a copy when
  // it arrives in this cycle. No write of this cycle can change a next pointer
  // that is followed, so the writes are left out here.
  logic [1:0]      center_have;
  logic [1:0][9:0] center_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      center_have[s] = win_have_next[s][4];
      center_next[s] = win_next[s][4];
      if (copy_go[s] && copy_mask[s][4] && (copy_center[s] != 9'd0)) begin
        center_next[s] = 10'd0;
        for (int q = 0; q < 9; q++) begin
          if (copy_center[s][q]) center_next[s] = center_next[s] | win_next[1 - s][q];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (land_valid[k] && tag2_target[k][s][4]) begin
          center_next[s] = land_word[k][25:16];
        end
      end
    end
  end

  // candidates: 0 the list successor, 1 the committed head, 2 the prefetched
  // head, 3 the first pending push at the current level
  logic [3:0][9:0] candidate_pixel;
  logic [3:0][2:0] candidate_row;
  logic [3:0][2:0] candidate_column;
  logic [3:0][8:0] candidate_center;
  logic [3:0][8:0] candidate_in_tile;
  logic [3:0][8:0] candidate_reuse;

  // bit j: value is base + j - 2, inside the tile
  function automatic logic [4:0] offset_match(input logic [4:0] value, input logic [4:0] base);
    logic [4:0] match;
    for (int j = 0; j < 5; j++) begin
      int target;
      target = int'(base) + j - 2;
      match[j] = (target >= 0) && (target <= 31) && (value == 5'(target));
    end
    return match;
  endfunction

  function automatic logic [2:0] match_index(input logic [4:0] match);
    logic [2:0] index;
    index = 3'd0;
    for (int j = 0; j < 5; j++) begin
      if (match[j]) index = 3'(j);
    end
    return index;
  endfunction

  // Offsets of a window row or column that another window, two or fewer rows
  // or columns away, also holds, indexed by window row or column.
  localparam logic [2:0][4:0] SHARED_OFFSET = '{5'b00111, 5'b01110, 5'b11100};

  // Positions shared with the previous window are copied instead of read. The
  // offsets are found by equality with each slot as the previous one, and the
  // slot is chosen last, because the list successor lands late in the cycle.
  logic [3:0][9:0]       slot_candidate_pixel;
  logic [1:0][3:0][2:0]  slot_candidate_row;
  logic [1:0][3:0][2:0]  slot_candidate_column;
  logic [1:0][3:0][8:0]  slot_candidate_center;
  logic [1:0][3:0][8:0]  slot_candidate_reuse;

  assign candidate_pixel[0] = center_next[view_last_slot];
  assign candidate_pixel[1] = head_pixel;
  assign candidate_pixel[2] = fetch_head;
  assign candidate_pixel[3] = dec_neighbor[current_index];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 9; p++) begin
        candidate_in_tile[k][p] = in_tile(candidate_pixel[k], p);
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        logic [9:0] pixel;
        logic [4:0] row_match;
        logic [4:0] column_match;
        logic       near;
        pixel = (k == 0) ? center_next[s] : candidate_pixel[k];
        row_match = offset_match(pixel[9:5], slot_pixel[s][9:5]);
        column_match = offset_match(pixel[4:0], slot_pixel[s][4:0]);
        near = (|row_match) && (|column_match);
        slot_candidate_row[s][k] = match_index(row_match);
        slot_candidate_column[s][k] = match_index(column_match);
        // the previous window's position that holds this window's centre, one-hot
        slot_candidate_center[s][k] = 9'd0;
        for (int r = 0; r < 5; r++) begin
          for (int c = 0; c < 5; c++) begin
            if ((3 * r + c - 4 >= 0) && (3 * r + c - 4 < 9) && row_match[r] && column_match[c]) begin
              slot_candidate_center[s][k][3 * r + c - 4] = 1'b1;
            end
          end
        end
        for (int p = 0; p < 9; p++) begin
          slot_candidate_reuse[s][k][p] = near && in_tile(pixel, p) &&
                                          (|(row_match & SHARED_OFFSET[p / 3])) &&
                                          (|(column_match & SHARED_OFFSET[p % 3]));
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      candidate_row[k] = slot_candidate_row[view_last_slot][k];
      candidate_column[k] = slot_candidate_column[view_last_slot][k];
      candidate_center[k] = slot_candidate_center[view_last_slot][k];
      candidate_reuse[k] = view_last_valid ? slot_candidate_reuse[view_last_slot][k] : 9'd0;
    end
  end

  // the follow push, per direction from the decided pixel
  logic [7:0][9:0] follow_pixel;
  logic [7:0][8:0] follow_in_tile;
  logic [7:0][8:0] follow_reuse;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      follow_pixel[n] = position_pixel(decide_pixel, scan_position(n));
      for (int p = 0; p < 9; p++) begin
        int row;
        int column;
        row = p / 3 + scan_position(n) / 3 - 1;
        column = p % 3 + scan_position(n) % 3 - 1;
        follow_in_tile[n][p] = in_tile(follow_pixel[n], p);
        follow_reuse[n][p] = follow_in_tile[n][p] && (row >= 0) && (row <= 2) && (column >= 0) && (column <= 2);
      end
    end
  end

  // case flags, then one selection
  logic [3:0] pick;

  always_comb begin
    issue = 1'b0;
    pick = 4'b0000;
    issue_level = level_current;
    issue_spec = 1'b0;
    if (active && seq_free && !squash_late && (view_busy != 2'b11)) begin
      if (last_busy) begin
        if (slot_spec[view_last_slot] && !spec_confirm) begin
          issue = 1'b0;
        end else if (spec_confirm) begin
          // the level change of this cycle confirms the speculative pop, so follow its list
          issue = center_have[view_last_slot] && !slot_at_fetch_tail[view_last_slot];
          pick = 4'b0001;
          issue_level = fetch_level;
        end else if (!head_valid) begin
          // issued from a push that is not committed yet, so its successor is unknown
          issue = 1'b0;
        end else if (center_have[view_last_slot] && !slot_at_tail[view_last_slot]) begin
          issue = 1'b1;
          pick = 4'b0001;
        end else if (slot_at_tail[view_last_slot] && !current_pending && fetch_ready) begin
          issue = 1'b1;
          pick = 4'b0100;
          issue_level = fetch_level;
          issue_spec = !level_change;
        end
      end else begin
        if (head_valid) begin
          issue = 1'b1;
          pick = 4'b0010;
        end else if (current_pending) begin
          issue = 1'b1;
          pick = 4'b1000;
        end else if (fetch_ready) begin
          issue = 1'b1;
          pick = 4'b0100;
          issue_level = fetch_level;
          issue_spec = !level_change;
        end
      end
    end
    if (follow) begin
      issue = 1'b1;
      pick = 4'b0000;
      issue_level = level_current;
      issue_spec = 1'b0;
    end
  end

  always_comb begin
    issue_pixel = 10'd0;
    issue_copy_row = 3'd0;
    issue_copy_column = 3'd0;
    issue_copy_center = 9'd0;
    issue_in_tile = 9'd0;
    issue_reuse = 9'd0;
    for (int k = 0; k < 4; k++) begin
      if (pick[k]) begin
        issue_pixel = issue_pixel | candidate_pixel[k];
        issue_copy_row = issue_copy_row | candidate_row[k];
        issue_copy_column = issue_copy_column | candidate_column[k];
        issue_copy_center = issue_copy_center | candidate_center[k];
        issue_in_tile = issue_in_tile | candidate_in_tile[k];
        issue_reuse = issue_reuse | candidate_reuse[k];
      end
    end
    for (int n = 0; n < 8; n++) begin
      if (follow && (decide_follow_index == 3'(n))) begin
        issue_pixel = follow_pixel[n];
        issue_copy_row = 3'(scan_position(n) / 3 + 1);
        issue_copy_column = 3'(scan_position(n) % 3 + 1);
        issue_copy_center = 9'd1 << scan_position(n);
        issue_in_tile = follow_in_tile[n];
        issue_reuse = follow_reuse[n];
      end
    end
  end

  assign issue_slot = follow ? !decide_slot : !view_last_slot;
  assign issue_need = issue_in_tile & ~issue_reuse;

  // The oldest busy slot is kept in a register of its own, because it selects
  // every window word that the decide reads and is too slow to derive.
  logic [1:0] slot_busy_next;
  logic       last_slot_next;

  always_comb begin
    slot_busy_next = slot_busy;
    last_slot_next = last_slot;
    if (squash) begin
      slot_busy_next[last_slot] = 1'b0;
      last_slot_next = !last_slot;
    end
    if (decide) slot_busy_next[decide_slot] = 1'b0;
    if (issue) begin
      slot_busy_next[issue_slot] = 1'b1;
      last_slot_next = issue_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_slot <= 1'b0;
      decide_copy <= 4'b0000;
      copy_slot <= 1'b0;
    end else begin
      decide_slot <= (slot_busy_next == 2'b11) ? !last_slot_next : slot_busy_next[1];
      decide_copy <= {4{(slot_busy_next == 2'b11) ? !last_slot_next : slot_busy_next[1]}};
      copy_slot <= last_slot_next;
    end
  end

  // ---------------------------------------------------------------------
  // read scheduler: the far bank on both ports, the own bank on its read port


  // The reads of a dropped pop stop one cycle late; their data lands with a stale generation.
  assign sched_need = seq_need;
  assign sched_pixel = seq_pixel;
  assign sched_slot = seq_slot;
  assign own_bank = sched_pixel[5];
  assign far_need = sched_need & 9'b111_000_111;
  assign own_need = sched_need & 9'b000_111_000;

  always_comb begin
    logic [8:0] far_rest;
    logic [8:0] own_rest;
    int far_order[6];
    int own_order[3];
    far_order = '{1, 7, 0, 6, 2, 8};
    own_order = '{4, 3, 5};
    far_count = 4'd0;
    own_count = 4'd0;
    for (int p = 0; p < 9; p++) begin
      far_count = far_count + {3'd0, far_need[p]};
      own_count = own_count + {3'd0, own_need[p]};
    end
    far_first = 4'hf;
    for (int k = 5; k >= 0; k--) begin
      if (far_need[far_order[k]]) far_first = 4'(far_order[k]);
    end
    far_rest = far_need;
    if (far_first != 4'hf) far_rest[far_first] = 1'b0;
    far_second = 4'hf;
    for (int k = 5; k >= 0; k--) begin
      if (far_rest[far_order[k]]) far_second = 4'(far_order[k]);
    end
    own_first = 4'hf;
    for (int k = 2; k >= 0; k--) begin
      if (own_need[own_order[k]]) own_first = 4'(own_order[k]);
    end
    own_rest = own_need;
    if (own_first != 4'hf) own_rest[own_first] = 1'b0;
    own_second = 4'hf;
    for (int k = 2; k >= 0; k--) begin
      if (own_rest[own_order[k]]) own_second = 4'(own_order[k]);
    end
  end

  // The own read-write port reads only when the own row would take longer than
  // the far rows. A read-write port also gives up its read slot while its bank's
  // write buffer is more than half full, so that a busy bank still drains.
  logic far_both;
  logic [3:0] far_buffer;
  logic [3:0] own_buffer;

  assign far_buffer = own_bank ? buffer_count[0] : buffer_count[1];
  assign own_buffer = own_bank ? buffer_count[1] : buffer_count[0];
  assign own_both = (own_count > ((far_count + 4'd1) >> 1)) && (own_buffer <= 4'(BUFFER_DEPTH / 2));
  assign far_both = (far_buffer <= 4'(BUFFER_DEPTH / 2));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (1'(b) == own_bank) begin
        read_pos[2*b] = own_both ? own_second : 4'hf;
        read_pos[2*b+1] = own_first;
      end else begin
        read_pos[2*b] = far_both ? far_second : 4'hf;
        read_pos[2*b+1] = far_first;
      end
    end
    sched_taken = 9'd0;
    for (int k = 0; k < 4; k++) begin
      read_valid[k] = (read_pos[k] != 4'hf);
      if (read_valid[k]) sched_taken[read_pos[k]] = 1'b1;
    end
  end

  // The word address of every position is formed from the registered pixel
  // in parallel with the schedule, which then only selects one. Position 15
  // is the address that an idle port shows.
  logic [15:0][8:0] position_word;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [9:0] word;
      word = position_pixel(sched_pixel, p);
      position_word[p] = {word[9:6], word[4:0]};
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      port_read_rw[b] = read_valid[2*b];
      port_read_rd[b] = read_valid[2*b+1];
      port_addr_rw[b] = position_word[read_pos[2*b]];
      port_addr_rd[b] = position_word[read_pos[2*b+1]];
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_rw_en[b] = port_read_rw[b] || buffer_drain[b];
      bank_rw_we[b] = !port_read_rw[b] && buffer_drain[b];
      bank_rw_addr[b] = port_read_rw[b] ? port_addr_rw[b] : buffer_drain_addr[b];
      bank_rw_wmask[b] = {buffer_drain_mask[b], 1'b0};
      bank_rw_wdata[b] = {buffer_drain_data[b], 8'd0};
      bank_rd_en[b] = port_read_rd[b];
      bank_rd_addr[b] = port_addr_rd[b];
    end
  end

  // ---------------------------------------------------------------------
  // prefetch of the next level's head and tail on the table read port

  logic fetch_issue;

  assign fetch_issue = active && target_found && !push0_read &&
                       !(fetch_valid && (fetch_level == target_level)) &&
                       !(fetch1_valid && (fetch1_level == target_level)) &&
                       !(fetch2_valid && (fetch2_level == target_level)) &&
                       !(table_write && (push2_level == target_level));

  assign table_rd_en = (push0_advance && push0_read) || fetch_issue;
  assign table_rd_addr = (push0_advance && push0_read) ? push0_level : target_level;

  // ---------------------------------------------------------------------
  // window update: issue, copy, landing data, then this cycle's writes


  always_comb begin
    for (int s = 0; s < 2; s++) begin
      copy_go[s] = (copy_mask[s] != 9'd0) && (&win_have[1 - s]);
    end
    for (int k = 0; k < 4; k++) begin
      land_valid[k] = tag2_valid[k] && slot_busy[tag2_slot[k]] && (tag2_gen[k] == slot_gen[tag2_slot[k]]);
      land_word[k] = landing_word[k / 2][k % 2];
      land_labelled[k] = landing_labelled[k / 2][k % 2];
    end
  end

  // Window positions that the commit's pushes write. Each slot's offset from
  // the decided pixel is found from registers, so a push matches a position
  // by its direction alone, without an address compare after it is chosen.
  // Positions outside the tile may then differ from an address compare, which
  // does not matter because they are never used.
  logic [1:0][4:0]      dec_row_match;
  logic [1:0][4:0]      dec_column_match;
  logic [1:0][8:0][7:0] neighbor_at;
  logic [1:0][8:0]      commit_hit;
  logic [1:0][8:0]      second_hit;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      dec_row_match[s] = offset_match(dec_pixel[9:5], slot_pixel[s][9:5]);
      dec_column_match[s] = offset_match(dec_pixel[4:0], slot_pixel[s][4:0]);
      for (int p = 0; p < 9; p++) begin
        for (int n = 0; n < 8; n++) begin
          neighbor_at[s][p][n] = dec_row_match[s][p / 3 - scan_position(n) / 3 + 2] &&
                                 dec_column_match[s][p % 3 - scan_position(n) % 3 + 2];
        end
        commit_hit[s][p] = |(commit_first & neighbor_at[s][p]);
        second_hit[s][p] = |(second_first & neighbor_at[s][p]);
      end
    end
  end

  // window copy
  // Both slots share one copy network. A slot copies from the other one once
  // that window is full, and an older pop's window is full before a younger
  // pop can take the other slot, so only the slot of the last issue ever
  // copies. copy_slot is a copy of last_slot for the network's selects.
  typedef struct packed {
    logic [7:0] gray;
    logic [7:0] label;
    logic       labelled;
    logic [9:0] next;
    logic       queued;
    logic       above;
    logic       above_fetch;
  } window_word_t;

  logic [2:0]         shift_row;
  logic [2:0]         shift_column;
  window_word_t [8:0] copy_source;
  window_word_t [8:0] copy_rows;
  window_word_t [8:0] copy_word;

  assign shift_row = copy_row[copy_slot];
  assign shift_column = copy_column[copy_slot];

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      copy_source[p].gray = win_gray[!copy_slot][p];
      copy_source[p].label = win_label[!copy_slot][p];
      copy_source[p].labelled = win_labelled[!copy_slot][p];
      copy_source[p].next = win_next[!copy_slot][p];
      copy_source[p].queued = win_queued[!copy_slot][p];
      copy_source[p].above = win_above[!copy_slot][p];
      copy_source[p].above_fetch = win_gray_above_fetch[!copy_slot][p];
    end
  end

  // Rows first, then columns. Window row r takes source row r + shift_row - 2,
  // and only shifts that keep the source inside the window are ever used.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        copy_rows[3 * r + c] = '0;
        copy_word[3 * r + c] = '0;
        for (int q = 0; q < 3; q++) begin
          if (shift_row == 3'(q - r + 2)) copy_rows[3 * r + c] = copy_rows[3 * r + c] | copy_source[3 * q + c];
        end
      end
    end
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        for (int q = 0; q < 3; q++) begin
          if (shift_column == 3'(q - c + 2)) copy_word[3 * r + c] = copy_word[3 * r + c] | copy_rows[3 * r + q];
        end
      end
    end
  end

  always_comb begin
    logic [9:0] address;
    logic [3:0] hit;
    logic       link_go;
    logic       label_go;
    logic [9:0] link_next;
    logic       link_queued;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 9; p++) begin
        win_have_next[s][p] = win_have[s][p];
        win_gray_next[s][p] = win_gray[s][p];
        win_label_next[s][p] = win_label[s][p];
        win_labelled_next[s][p] = win_labelled[s][p];
        win_next_next[s][p] = win_next[s][p];
        win_queued_next[s][p] = win_queued[s][p];
        if (copy_go[s] && copy_mask[s][p]) begin
          win_gray_next[s][p] = copy_word[p].gray;
          win_label_next[s][p] = copy_word[p].label;
          win_labelled_next[s][p] = copy_word[p].labelled;
          win_next_next[s][p] = copy_word[p].next;
          win_queued_next[s][p] = copy_word[p].queued;
          win_have_next[s][p] = 1'b1;
        end
        for (int k = 0; k < 4; k++) begin
          if (land_valid[k] && tag2_target[k][s][p]) begin
            win_gray_next[s][p] = land_word[k][7:0];
            win_label_next[s][p] = land_word[k][15:8];
            win_labelled_next[s][p] = land_labelled[k];
            win_next_next[s][p] = land_word[k][25:16];
            win_queued_next[s][p] = land_word[k][26];
            win_have_next[s][p] = 1'b1;
          end
        end
        // This cycle's writes come last. They never share a word, so the
        // value is formed from the matches alone, and only the final select
        // waits for the commit's room check.
        address = position_pixel(slot_pixel[s], p);
        link_go = 1'b0;
        label_go = 1'b0;
        link_next = 10'd0;
        link_queued = 1'b0;
        for (int e = 0; e < 4; e++) begin
          case (e)
            2: hit[e] = commit_hit[s][p];
            3: hit[e] = commit_current ? (tail_pixel == address) : second_hit[s][p];
            default: hit[e] = (event_pixel[e] == address);
          endcase
          if (event_valid[e] && hit[e]) begin
            if (event_link[e]) link_go = 1'b1;
            else label_go = 1'b1;
          end
        end
        if (event_valid[0] && hit[0]) begin
          link_next = event_next[0];
          link_queued = event_queued[0];
        end else begin
          for (int e = 1; e < 4; e++) begin
            if (event_ready[e] && hit[e] && event_link[e]) begin
              link_next = link_next | event_next[e];
              link_queued = link_queued | event_queued[e];
            end
          end
        end
        if (link_go) begin
          win_next_next[s][p] = link_next;
          win_queued_next[s][p] = link_queued;
        end
        if (label_go) begin
          win_label_next[s][p] = event_label[1];
          win_labelled_next[s][p] = (event_label[1] != 8'd0);
        end
      end
    end
  end

  // Each word's gray is also compared with the level it will be decided at.
  // The level changes only to the prefetched one, so every source of a word
  // is compared with both levels, and the level change chooses last.
  logic [1:0][8:0] win_above_fetch_next;
  logic [3:0]      land_above;
  logic [3:0]      land_above_fetch;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 9; p++) begin
        win_gray_above_fetch[s][p] = (win_gray[s][p] > fetch_level);
      end
    end
    for (int k = 0; k < 4; k++) begin
      land_above[k] = (land_word[k][7:0] > level_current);
      land_above_fetch[k] = (land_word[k][7:0] > fetch_level);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 9; p++) begin
        win_above_next[s][p] = win_above[s][p];
        win_above_fetch_next[s][p] = win_gray_above_fetch[s][p];
        if (copy_go[s] && copy_mask[s][p]) begin
          win_above_next[s][p] = copy_word[p].above;
          win_above_fetch_next[s][p] = copy_word[p].above_fetch;
        end
        for (int k = 0; k < 4; k++) begin
          if (land_valid[k] && tag2_target[k][s][p]) begin
            win_above_next[s][p] = land_above[k];
            win_above_fetch_next[s][p] = land_above_fetch[k];
          end
        end
        if (level_change) win_above_next[s][p] = win_above_fetch_next[s][p];
      end
    end
  end

  // the center word of the last pop may land in the cycle its successor is chosen
  always_comb begin
    win_have_landed = win_have_next;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 9; p++) begin
        if (issue && (issue_slot == 1'(s))) begin
          win_have_landed[s][p] = !issue_in_tile[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    win_gray <= win_gray_next;
    win_label <= win_label_next;
    win_labelled <= win_labelled_next;
    win_above <= win_above_next;
    win_next <= win_next_next;
    win_queued <= win_queued_next;
  end

  // ---------------------------------------------------------------------
  // control registers

  logic flood_empty;
  logic [2:0] queue_write_next;

  assign flood_empty = active && !head_valid && !commit_active && push_idle && !target_found &&
                       (slot_busy == 2'b00) && (seq_need == 9'd0);
  assign done = flood_empty && (buffer_count[0] == 4'd0) && (buffer_count[1] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      win_have <= '0;
      slot_busy <= 2'b00;
      slot_spec <= 2'b00;
      slot_gen <= 2'b00;
      copy_mask <= '0;
      last_valid <= 1'b0;
      last_slot <= 1'b0;
      prev_valid <= 1'b0;
      seq_need <= 9'd0;
      tag1_valid <= 4'd0;
      tag2_valid <= 4'd0;
      commit_active <= 1'b0;
      dec_own_pending <= 1'b0;
      dec_push <= 8'd0;
      commit_first <= 8'd0;
      second_first <= 8'd0;
      head_valid <= 1'b0;
      head_pixel <= 10'd0;
      tail_pixel <= 10'd0;
      level_current <= 8'd0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      queue_held <= '0;
      queue_busy <= 1'b0;
      queue_full <= 1'b0;
      queue_near_full <= 1'b0;
      push1_valid <= 1'b0;
      push2_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      nonempty <= '0;
    end else begin
      if (start) active <= 1'b1;
      if (done) active <= 1'b0;

      // windows
      win_have <= win_have_landed;
      for (int s = 0; s < 2; s++) begin
        if (copy_go[s]) copy_mask[s] <= 9'd0;
      end

      // sequencer and read tags
      seq_need <= issue ? issue_need : (squash ? 9'd0 : (sched_need & ~sched_taken));
      for (int k = 0; k < 4; k++) begin
        tag1_valid[k] <= read_valid[k];
      end
      tag2_valid <= tag1_valid;

      // issue
      if (squash) begin
        slot_busy[last_slot] <= 1'b0;
        slot_gen[last_slot] <= !slot_gen[last_slot];
        copy_mask[last_slot] <= 9'd0;
        last_slot <= !last_slot;
        last_valid <= prev_valid;
        prev_valid <= 1'b0;
      end
      // commit
      if (commit_go) begin
        dec_own_pending <= 1'b0;
        dec_push <= commit_rest;
        commit_first <= lowest(commit_rest);
        second_first <= lowest(commit_rest & ~lowest(commit_rest));
        commit_active <= commit_rest != 8'd0;
        if (commit_push && commit_current) begin
          tail_pixel <= commit_pixel;
          if (!head_valid) begin
            head_valid <= 1'b1;
            head_pixel <= commit_pixel;
          end
        end
      end

      // decide
      if (decide) begin
        slot_busy[decide_slot] <= 1'b0;
        commit_active <= !own_labelled || (|decide_push);
        dec_own_pending <= !own_labelled;
        dec_push <= decide_push;
        commit_first <= lowest(decide_push);
        second_first <= lowest(decide_push & ~lowest(decide_push));
        if (slot_at_tail[decide_copy[3]]) begin
          head_valid <= 1'b0;
        end else begin
          head_pixel <= win_next[decide_copy[2]][4];
        end
      end

      // issue, into a slot that a decide of this cycle may have freed
      if (issue) begin
        slot_busy[issue_slot] <= 1'b1;
        slot_spec[issue_slot] <= issue_spec;
        copy_mask[issue_slot] <= issue_reuse;
        last_valid <= 1'b1;
        last_slot <= issue_slot;
        prev_valid <= view_last_valid;
      end

      // level change
      if (level_change) begin
        level_current <= fetch_level;
        head_valid <= 1'b1;
        head_pixel <= fetch_head;
        tail_pixel <= fetch_tail;
        for (int s = 0; s < 2; s++) begin
          if (slot_busy[s] && (slot_pixel[s] == fetch_head) && (slot_level[s] == fetch_level)) slot_spec[s] <= 1'b0;
        end
      end

      // push queue
      queue_write <= queue_write_next;
      if (push0_advance) queue_read <= queue_read + 3'd1;
      if (push0_advance) queue_held[queue_read] <= 1'b0;
      if (commit_go && commit_push && !commit_current) queue_held[queue_write] <= 1'b1;
      if (commit_go && dual) queue_held[queue_write + 3'd1] <= 1'b1;
      queue_count <= queue_count_next;
      queue_busy <= queue_busy_after[queue_change];
      queue_full <= queue_full_after[queue_change];
      queue_near_full <= queue_near_full_after[queue_change];

      // push unit
      push1_valid <= push0_advance;
      push2_valid <= push1_valid;

      // nonempty flags: set by the load and the push unit, cleared at a level change
      if (mark_valid) nonempty[mark_level] <= 1'b1;
      if (push0_advance) nonempty[push0_level] <= 1'b1;
      for (int i = 0; i < 256; i++) begin
        if (level_change && fetch_mask[i]) nonempty[i] <= 1'b0;
      end

      // prefetch
      fetch1_valid <= fetch_issue && !(push0_advance && push0_read);
      fetch2_valid <= fetch1_valid && !(table_write && (push2_level == fetch1_level));
      if (fetch2_valid && !(table_write && (push2_level == fetch2_level))) begin
        fetch_valid <= 1'b1;
      end
      if (fetch_open) fetch_valid <= 1'b1;
      if (level_change) fetch_valid <= 1'b0;
      if (start) begin
        fetch_valid <= 1'b0;
        head_valid <= 1'b0;
        last_valid <= 1'b0;
        prev_valid <= 1'b0;
      end
    end
  end

  assign queue_count_next = queue_count + {3'd0, commit_go && commit_push && !commit_current} +
                            {3'd0, commit_go && dual} - {3'd0, push0_advance};

  // The queue flags are found for each change of the count from registers,
  // and the change, known late, chooses (index: change plus one).

  assign queue_change = 2'd1 + {1'b0, commit_go && commit_push && !commit_current} +
                        {1'b0, commit_go && dual} - {1'b0, push0_advance};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] count;
      count = queue_count + 4'(c) - 4'd1;
      queue_busy_after[c] = (count != 4'd0);
      queue_full_after[c] = (count >= 4'(QUEUE_DEPTH));
      queue_near_full_after[c] = (count >= 4'(QUEUE_DEPTH - 1));
    end
  end
  assign queue_write_next = queue_write + {2'd0, commit_go && commit_push && !commit_current} + {2'd0, commit_go && dual};

  // datapath registers
  always_ff @(posedge clk) begin
    if (issue) begin
      slot_pixel[issue_slot] <= issue_pixel;
      slot_level[issue_slot] <= issue_level;
      slot_in_tile[issue_slot] <= issue_in_tile;
      copy_row[issue_slot] <= issue_copy_row;
      copy_column[issue_slot] <= issue_copy_column;
      copy_center[issue_slot] <= issue_copy_center;
    end
    if (issue) begin
      seq_pixel <= issue_pixel;
      seq_slot <= issue_slot;
    end
    for (int k = 0; k < 4; k++) begin
      tag1_slot[k] <= sched_slot;
      tag1_gen[k] <= slot_gen[sched_slot];
      tag1_pos[k] <= read_pos[k];
      tag1_pixel[k] <= position_pixel(sched_pixel, int'(read_pos[k]));
    end
    tag2_slot <= tag1_slot;
    tag2_gen <= tag1_gen;
    // slot and window position of each landing word, one-hot
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 2; t++) begin
        for (int p = 0; p < 9; p++) begin
          tag2_target[k][t][p] <= (tag1_slot[k] == 1'(t)) && (tag1_pos[k] == 4'(p));
        end
      end
    end
    tag2_pixel <= tag1_pixel;
    if (decide) begin
      dec_pixel <= decide_pixel;
      dec_neighbor <= follow_pixel;
      contested <= decide_contested;
      first_label <= decide_first_label;
      dec_none <= decide_none;
      dec_level <= decide_level;
      for (int n = 0; n < 8; n++) begin
        dec_current[n] <= (decide_level[n] == level_current);
      end
    end
    if (commit_go && dual) begin
      queue_level[queue_write + 3'd1] <= second_level;
      queue_pixel[queue_write + 3'd1] <= second_pixel;
    end
    if (commit_go && commit_push && !commit_current) begin
      queue_level[queue_write] <= commit_level;
      queue_pixel[queue_write] <= commit_pixel;
    end
    // A dual push never lands on the head: the queue is then neither empty nor near full.
    if (push0_advance) begin
      queue_head_level <= queue_level[queue_read + 3'd1];
      queue_head_pixel <= queue_pixel[queue_read + 3'd1];
    end
    if (commit_go && commit_push && !commit_current && (queue_read + {2'd0, push0_advance} == queue_write)) begin
      queue_head_level <= commit_level;
      queue_head_pixel <= commit_pixel;
    end
    if (push0_advance) begin
      push1_level <= push0_level;
      push1_pixel <= push0_pixel;
      push1_linked <= push0_hit1 || push0_hit2 || nonempty[push0_level];
      push1_from_table <= push0_read;
      push1_forward <= push0_hit1 ? push1_pixel : push2_pixel;
    end
    push2_level <= push1_level;
    push2_pixel <= push1_pixel;
    push2_linked <= push1_linked;
    push2_from_table <= push1_from_table;
    push2_forward <= push1_forward;
    fetch1_level <= target_level;
    fetch2_level <= fetch1_level;
    if (fetch_open) begin
      fetch_level <= push2_level;
      fetch_group <= 16'd1 << push2_level[7:4];
      fetch_bit <= 16'd1 << push2_level[3:0];
      fetch_head <= push2_pixel;
      fetch_tail <= push2_pixel;
    end else if (fetch2_valid && !(table_write && (push2_level == fetch2_level))) begin
      fetch_level <= fetch2_level;
      fetch_group <= 16'd1 << fetch2_level[7:4];
      fetch_bit <= 16'd1 << fetch2_level[3:0];
      fetch_head <= table_rd_rdata[9:0];
      fetch_tail <= table_rd_rdata[25:16];
    end else if (fetch_valid && table_write && (push2_level == fetch_level)) begin
      fetch_tail <= push2_pixel;
      if (!push2_linked) fetch_head <= push2_pixel;
    end
  end

  // no pixel is pushed while its queued flag is set
  for (genvar n = 0; n < 8; n++) begin : g_push_check
    assert property (@(posedge clk) disable iff (!rst_n) !(decide) || (!(decide_push[n] && decide_queued[scan_position(n)])));
  end

  // the registered decide slot is the oldest busy slot
  assert property (@(posedge clk) disable iff (!rst_n) decide_slot == ((slot_busy == 2'b11) ? !last_slot : slot_busy[1]));

  // the queue flags follow the count
  assert property (@(posedge clk) disable iff (!rst_n) (queue_busy == (queue_count != 4'd0)) &&
                   (queue_full == (queue_count >= 4'(QUEUE_DEPTH))) &&
                   (queue_near_full == (queue_count >= 4'(QUEUE_DEPTH - 1))));

  // the held entries are those counted
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_check
    logic [2:0] age;
    assign age = 3'(i) - queue_read;
    assert property (@(posedge clk) disable iff (!rst_n) queue_held[i] == ({1'b0, age} < queue_count));
  end

  // the head registers hold the entry at the read pointer
  assert property (@(posedge clk) disable iff (!rst_n) !queue_busy ||
                   ((queue_head_level == queue_level[queue_read]) && (queue_head_pixel == queue_pixel[queue_read])));

  // the push masks hold the lowest two pushes left
  assert property (@(posedge clk) disable iff (!rst_n) (commit_first == lowest(dec_push)) && (second_first == lowest(dec_push & ~lowest(dec_push))));

  // only the slot of the last issue copies, and a copy takes positions inside the window
  assert property (@(posedge clk) disable iff (!rst_n) (copy_slot == last_slot) && !copy_go[!copy_slot]);
  for (genvar s = 0; s < 2; s++) begin : g_copy_check
    for (genvar p = 0; p < 9; p++) begin : g_position
      assert property (@(posedge clk) disable iff (!rst_n) !(copy_go[s] && copy_mask[s][p]) ||
                       ((p / 3 + int'(copy_row[s]) - 2 >= 0) && (p / 3 + int'(copy_row[s]) - 2 < 3) &&
                        (p % 3 + int'(copy_column[s]) - 2 >= 0) && (p % 3 + int'(copy_column[s]) - 2 < 3)));
    end
  end

  // only a pop issued past a level change can be dropped
  assert property (@(posedge clk) disable iff (!rst_n) !(squash) || spec_busy);

endmodule
