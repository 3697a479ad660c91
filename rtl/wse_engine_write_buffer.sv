// Posted write buffer of one pixel bank, drained in order on the free read-write port
module wse_engine_write_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       insert_valid,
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
  input  logic [1:0][8:0]  patch_addr,
  input  logic [1:0][31:0] patch_in,
  output logic [1:0][31:0] patch_out
);

  localparam int DEPTH = 8;

  // Entries hold bytes 1 to 3 of a word (label, next, queued); entry 0 is the oldest.
  logic [DEPTH-1:0][8:0]  entry_addr;
  logic [DEPTH-1:0][23:0] entry_data;
  logic [DEPTH-1:0][2:0]  entry_mask;
  logic [DEPTH-1:0][8:0]  entry_addr_next;
  logic [DEPTH-1:0][23:0] entry_data_next;
  logic [DEPTH-1:0][2:0]  entry_mask_next;
  logic [3:0]             count_next;

  // last drained write, still unseen by a read issued in the cycle before it
  logic        log_valid;
  logic [8:0]  log_addr;
  logic [23:0] log_data;
  logic [2:0]  log_mask;

  function automatic logic [31:0] apply(input logic [31:0] word, input logic [23:0] data, input logic [2:0] mask);
    logic [31:0] result;
    result = word;
    if (mask[0]) result[15:8] = data[7:0];
    if (mask[1]) result[23:16] = data[15:8];
    if (mask[2]) result[31:24] = data[23:16];
    return result;
  endfunction

  // drain, never onto an address that the read port reads in the same cycle
  assign drain = port_free && (count != 4'd0) && !(read_valid && (read_addr == entry_addr[0]));
  assign drain_addr = entry_addr[0];
  assign drain_data = entry_data[0];
  assign drain_mask = entry_mask[0];

  // Shift on drain and append new writes in age order. A write to a word that
  // already waits here is merged into its youngest entry, unless an earlier
  // write of the same cycle also goes to that word; the entry being drained
  // takes no merge.
  always_comb begin
    logic [3:0] slot;
    logic       merged;
    logic       repeated;
    for (int i = 0; i < DEPTH; i++) begin
      if (drain && (i < DEPTH - 1)) begin
        entry_addr_next[i] = entry_addr[i + 1];
        entry_data_next[i] = entry_data[i + 1];
        entry_mask_next[i] = entry_mask[i + 1];
      end else begin
        entry_addr_next[i] = entry_addr[i];
        entry_data_next[i] = entry_data[i];
        entry_mask_next[i] = entry_mask[i];
      end
    end
    slot = count - {3'd0, drain};
    for (int k = 0; k < 4; k++) begin
      repeated = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (insert_valid[j] && (insert_addr[j] == insert_addr[k])) repeated = 1'b1;
      end
      merged = 1'b0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!merged && !repeated && insert_valid[k] && (4'(i) < count) && !(drain && (i == 0)) && (entry_addr[i] == insert_addr[k])) begin
          merged = 1'b1;
          for (int m = 0; m < DEPTH; m++) begin
            if (m == i - (drain ? 1 : 0)) begin
              if (insert_mask[k][0]) entry_data_next[m][7:0] = insert_data[k][7:0];
              if (insert_mask[k][1]) entry_data_next[m][15:8] = insert_data[k][15:8];
              if (insert_mask[k][2]) entry_data_next[m][23:16] = insert_data[k][23:16];
              entry_mask_next[m] = entry_mask_next[m] | insert_mask[k];
            end
          end
        end
      end
      if (insert_valid[k] && !merged) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (slot == 4'(i)) begin
            entry_addr_next[i] = insert_addr[k];
            entry_data_next[i] = insert_data[k];
            entry_mask_next[i] = insert_mask[k];
          end
        end
        slot = slot + 4'd1;
      end
    end
    count_next = slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      log_valid <= 1'b0;
    end else begin
      count <= count_next;
      log_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    entry_addr <= entry_addr_next;
    entry_data <= entry_data_next;
    entry_mask <= entry_mask_next;
    log_addr <= entry_addr[0];
    log_data <= entry_data[0];
    log_mask <= entry_mask[0];
  end

  // patch read data with every write the array had not taken when it was read
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      patch_out[p] = patch_in[p];
      if (log_valid && (log_addr == patch_addr[p])) begin
        patch_out[p] = apply(patch_out[p], log_data, log_mask);
      end
      for (int i = 0; i < DEPTH; i++) begin
        if ((4'(i) < count) && (entry_addr[i] == patch_addr[p])) begin
          patch_out[p] = apply(patch_out[p], entry_data[i], entry_mask[i]);
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) count_next <= 4'(DEPTH));

endmodule
