// Input stream dispatcher at the west end of the block.
// Beats are taken at the pins into a two-entry queue. On the way in, the beat
// count is checked against TLAST, and each new tile gets a sequence tag and the
// lowest free enabled engine. Even rows then wait in a row buffer, and each beat
// of an odd row is joined with it into four pixel pairs that go east one a cycle
// against the credits of the tile's engine.
module wse_dispatcher #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  input  logic [NUM_ENGINES-1:0] engine_enable,
  input  logic [NUM_ENGINES-1:0] load_credit,
  input  logic [NUM_ENGINES-1:0] tile_done,
  output logic [NUM_ENGINES-1:0] engine_busy,

  output logic                   pair_valid,
  output logic [2:0]             pair_engine,
  output logic [2:0]             pair_tag,
  output logic [31:0]            pair_data,

  output logic                   tile_in_event,
  output logic                   framing_event,
  output logic                   no_marker_event
);

  localparam logic [15:0] PAD_PIXEL = 16'h00FF;
  localparam logic [4:0] CREDITS = 5'd16;

  // Pin side state
  logic                   input_ready;
  logic [7:0]             input_beat;
  logic                   dropping;
  logic [2:0]             next_tag;
  logic [NUM_ENGINES-1:0] busy;
  logic [2:0]             selected_engine;

  // Beat queue
  logic [63:0]            queue_data [2];
  logic [1:0]             queue_first;
  logic [1:0]             queue_early;
  logic [2:0]             queue_engine [2];
  logic [2:0]             queue_tag [2];
  logic                   queue_write_pointer;
  logic                   queue_read_pointer;
  logic [1:0]             queue_count;

  // Pair former
  logic [7:0]             fill_beat;
  logic                   padding;
  logic [2:0]             tile_engine;
  logic [2:0]             tile_tag;
  logic [63:0]            row_buffer [8];
  logic                   emit_valid;
  logic [1:0]             emit_index;
  logic [2:0]             emit_engine;
  logic [2:0]             emit_tag;
  logic [31:0]            emit_pairs [4];
  logic [4:0]             credit_count [NUM_ENGINES];

  // Event pipeline
  logic                   beat_marker;
  logic                   beat_end;
  logic                   beat_framing;
  logic                   marker_seen;

  // Pin handshake and framing
  logic accept;
  logic push;
  logic tile_start;
  logic beat_final;
  logic tile_end;
  logic early_end;
  logic missing_last;
  logic [7:0] input_beat_next;
  logic dropping_next;

  assign accept = s_axis_tvalid & input_ready;
  assign push = accept & ~dropping;
  assign tile_start = (input_beat == 8'd0) & ~dropping;
  assign beat_final = (input_beat == 8'd255);
  assign tile_end = push & (s_axis_tlast | beat_final);
  assign early_end = push & s_axis_tlast & ~beat_final;
  assign missing_last = push & beat_final & ~s_axis_tlast;

  always_comb begin
    input_beat_next = input_beat;
    dropping_next = dropping;
    if (accept & dropping) begin
      dropping_next = ~s_axis_tlast;
    end else if (tile_end) begin
      input_beat_next = 8'd0;
      dropping_next = missing_last;
    end else if (push) begin
      input_beat_next = input_beat + 8'd1;
    end
  end

  // Engine choice for the next tile start
  logic [NUM_ENGINES-1:0] start_grant;
  logic [NUM_ENGINES-1:0] busy_next;
  logic [NUM_ENGINES-1:0] free_next;
  logic [2:0]             selected_engine_next;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      start_grant[e] = push & tile_start & (selected_engine == 3'(e));
    end
  end

  assign busy_next = (busy | start_grant) & ~tile_done;
  assign free_next = ~busy_next & engine_enable;

  always_comb begin
    selected_engine_next = 3'd0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (free_next[e]) begin
        selected_engine_next = 3'(e);
      end
    end
  end

  // Ready for the next cycle
  logic       pop;
  logic [1:0] queue_count_next;
  logic       input_ready_next;

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  // The queue must have room, and a tile start needs a free engine. The input
  // pins arrive late in the cycle, so the ready is formed for each outcome of
  // this cycle's beat (none, dropped, queued) from registers, and the beat
  // chooses among them last. A queued beat leaves a tile start behind exactly
  // when it carries TLAST.
  logic [NUM_ENGINES-1:0] free_idle;
  logic [NUM_ENGINES-1:0] free_queued;
  logic                   room_idle;
  logic                   room_queued;
  logic                   ready_idle;
  logic                   ready_dropped;
  logic                   ready_queued;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      free_idle[e] = ~(busy[e] & ~tile_done[e]) & engine_enable[e];
      free_queued[e] = ~((busy[e] | (tile_start & (selected_engine == 3'(e)))) & ~tile_done[e]) & engine_enable[e];
    end
  end

  assign room_idle = (queue_count - {1'b0, pop}) != 2'd2;
  assign room_queued = (queue_count + 2'd1 - {1'b0, pop}) != 2'd2;
  assign ready_idle = room_idle & (~tile_start | (|free_idle));
  assign ready_dropped = room_idle & (~((input_beat == 8'd0) & s_axis_tlast) | (|free_idle));
  assign ready_queued = room_queued & (~s_axis_tlast | (|free_queued));
  assign input_ready_next = ~accept ? ready_idle : (dropping ? ready_dropped : ready_queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_ready <= 1'b0;
      input_beat <= 8'd0;
      dropping <= 1'b0;
      next_tag <= 3'd0;
      busy <= '0;
      selected_engine <= 3'd0;
    end else begin
      input_ready <= input_ready_next;
      input_beat <= input_beat_next;
      dropping <= dropping_next;
      busy <= busy_next;
      selected_engine <= selected_engine_next;
      if (push & tile_start) begin
        next_tag <= next_tag + 3'd1;
      end
    end
  end

  assign s_axis_tready = input_ready;
  assign engine_busy = busy;

  // Beat queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_write_pointer] <= s_axis_tdata;
      queue_engine[queue_write_pointer] <= selected_engine;
      queue_tag[queue_write_pointer] <= next_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_first <= 2'b00;
      queue_early <= 2'b00;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_first[queue_write_pointer] <= tile_start;
        queue_early[queue_write_pointer] <= early_end;
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (pop) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
      queue_count <= queue_count_next;
    end
  end

  // Source beat: queue head, or padding after an early TLAST
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_first;
  logic        source_early;
  logic        odd_row;
  logic [2:0]  row_beat;
  logic        emit_send;
  logic        emitter_free;
  logic        take;

  assign source_valid = padding | (queue_count != 2'd0);
  assign source_data = padding ? {4{PAD_PIXEL}} : queue_data[queue_read_pointer];
  assign source_first = ~padding & queue_first[queue_read_pointer];
  assign source_early = ~padding & queue_early[queue_read_pointer];
  assign odd_row = fill_beat[3];
  assign row_beat = fill_beat[2:0];

  // Credits of the emitter's engine
  logic emit_credit;

  always_comb begin
    emit_credit = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (emit_engine == 3'(e)) begin
        emit_credit = credit_count[e] != 5'd0;
      end
    end
  end

  assign emit_send = emit_valid & emit_credit;
  assign emitter_free = ~emit_valid | (emit_send & (emit_index == 2'd3));
  assign take = source_valid & (~odd_row | emitter_free);
  assign pop = take & ~padding;

  // Pair former
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat <= 8'd0;
      padding <= 1'b0;
      tile_engine <= 3'd0;
      tile_tag <= 3'd0;
      emit_valid <= 1'b0;
      emit_index <= 2'd0;
      emit_engine <= 3'd0;
      emit_tag <= 3'd0;
    end else begin
      if (take) begin
        fill_beat <= fill_beat + 8'd1;
        if (source_early) begin
          padding <= 1'b1;
        end else if (fill_beat == 8'd255) begin
          padding <= 1'b0;
        end
        if (source_first) begin
          tile_engine <= queue_engine[queue_read_pointer];
          tile_tag <= queue_tag[queue_read_pointer];
        end
      end

      if (take & odd_row) begin
        emit_valid <= 1'b1;
        emit_index <= 2'd0;
        emit_engine <= tile_engine;
        emit_tag <= tile_tag;
      end else if (emit_send) begin
        emit_index <= emit_index + 2'd1;
        if (emit_index == 2'd3) begin
          emit_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~odd_row) begin
      row_buffer[row_beat] <= source_data;
    end
    if (take & odd_row) begin
      for (int i = 0; i < 4; i++) begin
        emit_pairs[i] <= {source_data[16*i +: 16], row_buffer[row_beat][16*i +: 16]};
      end
    end
  end

  // Load credits per engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_count[e] <= CREDITS;
      end
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (emit_send & (emit_engine == 3'(e)) & ~load_credit[e]) begin
          credit_count[e] <= credit_count[e] - 5'd1;
        end else if (load_credit[e] & ~(emit_send & (emit_engine == 3'(e)))) begin
          credit_count[e] <= credit_count[e] + 5'd1;
        end
      end
    end
  end

  // Pair output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= emit_send;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_send) begin
      pair_engine <= emit_engine;
      pair_tag <= emit_tag;
      pair_data <= emit_pairs[emit_index];
    end
  end

  // Tile events, two cycles after the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_marker <= 1'b0;
      beat_end <= 1'b0;
      beat_framing <= 1'b0;
      marker_seen <= 1'b0;
      tile_in_event <= 1'b0;
      framing_event <= 1'b0;
      no_marker_event <= 1'b0;
    end else begin
      beat_marker <= push & (|{s_axis_tdata[63:56], s_axis_tdata[47:40], s_axis_tdata[31:24], s_axis_tdata[15:8]});
      beat_end <= tile_end;
      beat_framing <= early_end | missing_last;
      marker_seen <= ~beat_end & (marker_seen | beat_marker);
      tile_in_event <= beat_end;
      framing_event <= beat_framing;
      no_marker_event <= beat_end & ~(marker_seen | beat_marker);
    end
  end

endmodule
