// Output stream collector at the east end of the block.
// Unload credits go to the engine whose request carries the next tag due, one
// at a time, until the last word of that tile has come in. A word holds two
// labels of row 2p and two of row 2p+1, so the row 2p halves are gathered four
// words a beat and sent at once, while the row 2p+1 halves wait in their own
// store until that row's turn. Credits are held to the room in both stores.
module wse_collector #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     word_valid,
  input  logic                     word_last,
  input  logic [31:0]              word_data,
  input  logic [NUM_ENGINES-1:0]   unload_request,
  input  logic [3*NUM_ENGINES-1:0] unload_tag,
  output logic [NUM_ENGINES-1:0]   unload_credit,

  output logic [63:0]              m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  output logic                     tile_out_event
);

  // Room for 32 words of row 2p halves and 48 of row 2p+1 halves. The second
  // must cover the wait for a whole row pair (up to 18 cycles) plus the credit
  // round trip through the corridors, so that a tile unloads at a word a cycle.
  localparam int EVEN_QUADS = 8;
  localparam int ODD_QUADS = 12;
  localparam logic [6:0] EVEN_ROOM = 7'(4 * EVEN_QUADS);
  localparam logic [6:0] ODD_ROOM = 7'(4 * ODD_QUADS);

  // Grant and credits
  logic                   grant_active;
  logic [NUM_ENGINES-1:0] grant_engine;
  logic [2:0]             expected_tag;
  logic [8:0]             credits_issued;
  logic [6:0]             even_outstanding;
  logic [6:0]             odd_outstanding;

  // Label stores
  logic [63:0]            even_store [EVEN_QUADS];
  logic [63:0]            odd_store [ODD_QUADS];
  logic [1:0]             word_index;
  logic [2:0]             even_write_quad;
  logic [3:0]             odd_write_quad;
  logic [2:0]             even_read_quad;
  logic [3:0]             odd_read_quad;
  logic [3:0]             even_ready;

  // Output sequence
  logic                   sequence_odd;
  logic [1:0]             sequence_beat;
  logic [3:0]             sequence_pair;

  // Output registers and skid buffer
  logic [63:0]            skid_data;
  logic                   skid_valid;
  logic                   skid_last;

  // Grant
  logic [NUM_ENGINES-1:0] tag_match;
  logic [NUM_ENGINES-1:0] grant_next;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      tag_match[e] = unload_request[e] & (unload_tag[3*e +: 3] == expected_tag);
    end
  end

  always_comb begin
    grant_next = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (tag_match[e]) begin
        grant_next = '0;
        grant_next[e] = 1'b1;
      end
    end
  end

  logic credit_send;
  logic even_emit;
  logic odd_emit;
  logic tile_received;

  assign credit_send = grant_active & (credits_issued != 9'd256) & (even_outstanding < EVEN_ROOM) & (odd_outstanding < ODD_ROOM);
  assign tile_received = grant_active & word_valid & word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_active <= 1'b0;
      grant_engine <= '0;
      expected_tag <= 3'd0;
      credits_issued <= 9'd0;
      unload_credit <= '0;
    end else begin
      if (tile_received) begin
        grant_active <= 1'b0;
        expected_tag <= expected_tag + 3'd1;
      end else if (~grant_active & (|tag_match)) begin
        grant_active <= 1'b1;
        grant_engine <= grant_next;
        credits_issued <= 9'd0;
      end else if (credit_send) begin
        credits_issued <= credits_issued + 9'd1;
      end
      unload_credit <= grant_engine & {NUM_ENGINES{credit_send}};
    end
  end

  // Words counted against each store until their halves leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_outstanding <= 7'd0;
      odd_outstanding <= 7'd0;
    end else begin
      even_outstanding <= even_outstanding + {6'd0, credit_send} - {4'd0, even_emit, 2'b00};
      odd_outstanding <= odd_outstanding + {6'd0, credit_send} - {4'd0, odd_emit, 2'b00};
    end
  end

  // Store writes
  logic quad_complete;

  assign quad_complete = word_valid & (word_index == 2'd3);

  // Each lane is written through a constant select. A select by word_index
  // becomes a shift by a negative amount in the flattened netlist, and
  // simulating that in Verilator loses lanes 1 to 3.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_valid & (word_index == 2'(lane))) begin
        even_store[even_write_quad][16*lane +: 16] <= word_data[15:0];
        for (int q = 0; q < ODD_QUADS; q++) begin
          if (odd_write_quad == 4'(q)) begin
            odd_store[q][16*lane +: 16] <= word_data[31:16];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 2'd0;
      even_write_quad <= 3'd0;
      odd_write_quad <= 4'd0;
    end else if (word_valid) begin
      word_index <= word_index + 2'd1;
      if (word_index == 2'd3) begin
        even_write_quad <= even_write_quad + 3'd1;
        odd_write_quad <= (odd_write_quad == 4'(ODD_QUADS - 1)) ? 4'd0 : odd_write_quad + 4'd1;
      end
    end
  end

  // Beat sequence: four beats of row 2p, then four of row 2p+1
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;
  logic        upstream_ready;
  logic        source_push;

  assign source_valid = sequence_odd | (even_ready != 4'd0);
  logic [63:0] odd_beat;

  // The odd store has 12 entries, so its read mux is spelled out to keep the
  // unused pointer values defined
  always_comb begin
    odd_beat = 64'd0;
    for (int q = 0; q < ODD_QUADS; q++) begin
      if (odd_read_quad == 4'(q)) begin
        odd_beat = odd_store[q];
      end
    end
  end

  assign source_data = sequence_odd ? odd_beat : even_store[even_read_quad];
  assign source_last = sequence_odd & (sequence_beat == 2'd3) & (sequence_pair == 4'd15);
  assign upstream_ready = ~skid_valid;
  assign source_push = source_valid & upstream_ready;
  assign even_emit = source_push & ~sequence_odd;
  assign odd_emit = source_push & sequence_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_ready <= 4'd0;
      even_read_quad <= 3'd0;
      odd_read_quad <= 4'd0;
      sequence_odd <= 1'b0;
      sequence_beat <= 2'd0;
      sequence_pair <= 4'd0;
    end else begin
      even_ready <= even_ready + {3'd0, quad_complete} - {3'd0, even_emit};
      if (even_emit) begin
        even_read_quad <= even_read_quad + 3'd1;
      end
      if (odd_emit) begin
        odd_read_quad <= (odd_read_quad == 4'(ODD_QUADS - 1)) ? 4'd0 : odd_read_quad + 4'd1;
      end
      if (source_push) begin
        sequence_beat <= sequence_beat + 2'd1;
        if (sequence_beat == 2'd3) begin
          sequence_odd <= ~sequence_odd;
          if (sequence_odd) begin
            sequence_pair <= sequence_pair + 4'd1;
          end
        end
      end
    end
  end

  // Output register with skid buffer, so that m_axis_tready only loads flops
  logic output_free;

  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      tile_out_event <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= skid_valid | source_push;
        m_axis_tlast <= skid_valid ? skid_last : (source_push & source_last);
        skid_valid <= 1'b0;
      end else if (source_push) begin
        skid_valid <= 1'b1;
        skid_last <= source_last;
      end
      tile_out_event <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (source_push) begin
        m_axis_tdata <= source_data;
      end
    end
    if (~output_free & source_push) begin
      skid_data <= source_data;
    end
  end

endmodule
