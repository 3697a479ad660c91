// Posted write buffer of one pixel bank, drained on the free read-write port
module wse_engine_write_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       insert_valid,
  input  logic             insert_go,
  input  logic [3:0][8:0]  insert_addr,
  input  logic [3:0][23:0] insert_data,
  input  logic [3:0][2:0]  insert_mask,
  input  logic             port_free,
  input  logic             read_valid,
  input  logic [8:0]       read_addr,
  output logic             drain,
  output logic [8:0]       drain_addr,
  output logic [23:0]      drain_data,
  output logic [2:0]       drain_mask,
  output logic [3:0]       count,
  input  logic [1:0][8:0]  patch_addr_early,
  input  logic [1:0][8:0]  patch_addr,
  input  logic [1:0][31:0] patch_in,
  output logic [1:0][31:0] patch_out,
  output logic [1:0]       patch_labelled
);

  localparam int DEPTH = 8;

  // The flooding unit writes only bits 8 to 26 (label, next, queued) and
  // leaves bits 27 to 31 at zero, so an entry keeps the low 19 bits of its
  // data and drains and patches the rest as zero.
  localparam int KEPT = 19;

  // Entries hold bytes 1 to 3 of a word (label, next, queued). A write to a word
  // that already waits is merged into its entry, so every word has at most one
  // entry and the entries need no order. The writes of one cycle never share a word.
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][8:0]  entry_addr;
  logic [DEPTH-1:0][KEPT-1:0] entry_data;
  logic [DEPTH-1:0][2:0]  entry_mask;
  logic [DEPTH-1:0][1:0]  entry_age;
  logic [DEPTH-1:0]       entry_valid_next;
  logic [DEPTH-1:0][8:0]  entry_addr_next;
  logic [DEPTH-1:0][KEPT-1:0] entry_data_next;
  logic [DEPTH-1:0][2:0]  entry_mask_next;

  // Address matches with the words that land in the next cycle, found one
  // cycle ahead from the next entry addresses, so that the patch of landing
  // data needs no address compare.
  logic [1:0][DEPTH-1:0] entry_match;
  logic [1:0]            log_match;

  // last drained write, still unseen by a read issued in the cycle before it
  logic        log_valid;
  logic [8:0]  log_addr;
  logic [KEPT-1:0] log_data;
  logic [2:0]  log_mask;

  function automatic logic [31:0] apply(input logic [31:0] word, input logic [23:0] data, input logic [2:0] mask);
    logic [31:0] result;
    result = word;
    if (mask[0]) result[15:8] = data[7:0];
    if (mask[1]) result[23:16] = data[15:8];
    if (mask[2]) result[31:24] = data[23:16];
    return result;
  endfunction

  // An entry at least two cycles old is drained first, since a link to a
  // just-pushed pixel often follows soon. The drain waits a cycle when the read
  // port reads that word in the same cycle.
  logic [DEPTH-1:0] drain_settled;
  logic [DEPTH-1:0] drain_oldest;
  logic [DEPTH-1:0] drain_candidate;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      drain_settled[i] = entry_valid[i] && entry_age[i][1];
    end
    drain_oldest = (drain_settled != '0) ? drain_settled : entry_valid;
    drain_candidate = drain_oldest & (~drain_oldest + 1'b1);
  end

  always_comb begin
    drain_addr = 9'd0;
    drain_data = 24'd0;
    drain_mask = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (drain_candidate[i]) begin
        drain_addr = entry_addr[i];
        drain_data = 24'(entry_data[i]);
        drain_mask = entry_mask[i];
      end
    end
  end

  assign drain = port_free && (|drain_candidate) && !(read_valid && (read_addr == drain_addr));

  // the four lowest free entries, for the writes of this cycle in rank order
  logic [3:0][DEPTH-1:0] free_rank;

  // Each rank is found from the count of free entries below, all in parallel.
  always_comb begin
    logic [3:0] below;
    below = 4'd0;
    free_rank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int r = 0; r < 4; r++) begin
        free_rank[r][i] = !entry_valid[i] && (below == 4'(r));
      end
      below = below + {3'd0, !entry_valid[i]};
    end
  end

  // Merge into a waiting entry or take a free one; the entry being drained
  // takes no merge. Two signals come late: insert_go, since writes 1 to 3
  // count only with it, and the drain, which follows the read schedule of the
  // same cycle. The entries are therefore updated for each of the four cases,
  // with the drain candidate taken as drained or not, and the two late
  // signals only select among them. Write 0 takes the same entry whether
  // insert_go is high or not, so insert_go chooses only for the entries that
  // writes 1 to 3 take.
  logic [1:0][1:0][DEPTH-1:0]       variant_valid;
  logic [1:0][1:0][DEPTH-1:0][8:0]  variant_addr;
  logic [1:0][1:0][DEPTH-1:0][KEPT-1:0] variant_data;
  logic [1:0][1:0][DEPTH-1:0][2:0]  variant_mask;
  logic [1:0][DEPTH-1:0]            variant_taken;
  logic [1:0][1:0][1:0][DEPTH-1:0]  variant_match;
  logic [1:0][DEPTH-1:0]            entry_match_next;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [DEPTH-1:0] drained;
      drained = (d == 1) ? drain_candidate : '0;
      for (int v = 0; v < 2; v++) begin
        logic [1:0] rank;
        variant_valid[d][v] = entry_valid & ~drained;
        variant_addr[d][v] = entry_addr;
        variant_data[d][v] = entry_data;
        variant_mask[d][v] = entry_mask;
        variant_taken[d] = '0;
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < DEPTH; i++) begin
            variant_match[d][v][p][i] = (entry_addr[i] == patch_addr_early[p]);
          end
        end
        rank = 2'd0;
        for (int k = 0; k < 4; k++) begin
          logic [DEPTH-1:0] hit;
          logic [DEPTH-1:0] take;
          logic             write;
          write = insert_valid[k] && ((k == 0) || (v == 1));
          for (int i = 0; i < DEPTH; i++) begin
            hit[i] = entry_valid[i] && !drained[i] && (entry_addr[i] == insert_addr[k]);
          end
          take = (|hit) ? hit : free_rank[rank];
          if (!write) take = '0;
          if (write) rank = rank + 2'd1;
          if (k != 0) variant_taken[d] = variant_taken[d] | take;
          for (int i = 0; i < DEPTH; i++) begin
            if (take[i]) begin
              variant_valid[d][v][i] = 1'b1;
              variant_addr[d][v][i] = insert_addr[k];
              for (int p = 0; p < 2; p++) begin
                variant_match[d][v][p][i] = (insert_addr[k] == patch_addr_early[p]);
              end
              if (!hit[i]) variant_mask[d][v][i] = 3'd0;
              if (insert_mask[k][0]) variant_data[d][v][i][7:0] = insert_data[k][7:0];
              if (insert_mask[k][1]) variant_data[d][v][i][15:8] = insert_data[k][15:8];
              if (insert_mask[k][2]) variant_data[d][v][i][KEPT-1:16] = insert_data[k][KEPT-1:16];
              variant_mask[d][v][i] = variant_mask[d][v][i] | insert_mask[k];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [1:0] late;
      for (int d = 0; d < 2; d++) begin
        late[d] = insert_go && variant_taken[d][i];
      end
      entry_valid_next[i] = drain ? variant_valid[1][late[1]][i] : variant_valid[0][late[0]][i];
      entry_addr_next[i] = drain ? variant_addr[1][late[1]][i] : variant_addr[0][late[0]][i];
      entry_data_next[i] = drain ? variant_data[1][late[1]][i] : variant_data[0][late[0]][i];
      entry_mask_next[i] = drain ? variant_mask[1][late[1]][i] : variant_mask[0][late[0]][i];
      for (int p = 0; p < 2; p++) begin
        entry_match_next[p][i] = drain ? variant_match[1][late[1]][p][i] : variant_match[0][late[0]][p][i];
      end
    end
  end

  // writes of this cycle, which never share a word
  logic [3:0] inserted;
  logic [3:0] incoming;
  logic       repeated;

  always_comb begin
    incoming = 4'd0;
    repeated = 1'b0;
    for (int k = 0; k < 4; k++) begin
      inserted[k] = insert_valid[k] && ((k == 0) || insert_go);
      incoming = incoming + {3'd0, inserted[k]};
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < k; j++) begin
        if (inserted[k] && inserted[j] && (insert_addr[k] == insert_addr[j])) repeated = 1'b1;
      end
    end
  end

  // The occupancy seen upstream is registered: the valid entries plus every
  // write of the cycle, an upper bound that is recomputed in each cycle.
  logic [3:0] occupied;

  always_comb begin
    occupied = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      occupied = occupied + {3'd0, entry_valid[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      count <= 4'd0;
      log_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      count <= occupied + incoming;
      log_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && (entry_age[i] != 2'd3)) begin
        entry_age[i] <= entry_age[i] + 2'd1;
      end else if (!entry_valid[i]) begin
        entry_age[i] <= 2'd0;
      end
    end
    entry_addr <= entry_addr_next;
    entry_data <= entry_data_next;
    entry_mask <= entry_mask_next;
    log_addr <= drain_addr;
    for (int p = 0; p < 2; p++) begin
      entry_match[p] <= entry_match_next[p];
      log_match[p] <= (drain_addr == patch_addr_early[p]);
    end
    log_data <= drain_data[KEPT-1:0];
    log_mask <= drain_mask;
  end

  // Patch read data with every write the array had not taken when it was read:
  // the last drained write first, then the one waiting entry of that word.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [31:0] word;
      logic [KEPT-1:0] match_data;
      logic [2:0]  match_mask;
      word = patch_in[p];
      if (log_valid && log_match[p]) begin
        word = apply(word, 24'(log_data), log_mask);
      end
      match_data = '0;
      match_mask = 3'd0;
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && entry_match[p][i]) begin
          match_data = match_data | entry_data[i];
          match_mask = match_mask | entry_mask[i];
        end
      end
      patch_out[p] = apply(word, 24'(match_data), match_mask);
    end
  end

  // Whether the patched label is nonzero, formed beside the patch from each
  // source's own flag, so that the decide needs no wide OR after the patch.
  logic [DEPTH-1:0] entry_labelled;
  logic             log_labelled;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_labelled[i] = (entry_data[i][7:0] != 8'd0);
    end
    log_labelled = (log_data[7:0] != 8'd0);
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic labelled;
      logic match_labelled;
      logic match_label_mask;
      labelled = (patch_in[p][15:8] != 8'd0);
      if (log_valid && log_match[p] && log_mask[0]) begin
        labelled = log_labelled;
      end
      match_labelled = 1'b0;
      match_label_mask = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && entry_match[p][i]) begin
          match_labelled = match_labelled | entry_labelled[i];
          match_label_mask = match_label_mask | entry_mask[i][0];
        end
      end
      if (match_label_mask) labelled = match_labelled;
      patch_labelled[p] = labelled;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (occupied + incoming <= 4'(DEPTH)) && !repeated);

  // nothing is written above the kept bits
  for (genvar k = 0; k < 4; k++) begin : g_insert_check
    assert property (@(posedge clk) disable iff (!rst_n) !insert_valid[k] || (insert_data[k][23:KEPT] == '0));
  end


endmodule
