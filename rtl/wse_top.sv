// Lesath-WSE top level: dispatcher, engines, corridors, collector and registers.
// Tiles enter at the west end, where the dispatcher hands each one to a free
// engine over the input corridor, and leave at the east end, where the
// collector restores their order from the output corridor. Every signal that
// runs along the block is registered once per engine slice. The register file
// sits with the dispatcher and is reached from the APB clock domain through
// the bridge.
module wse_top #(
  parameter int NUM_ENGINES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  // Every block of the core releases from a synchronizer of its own next to
  // it, so that no release has to cross the die within a cycle. All of them
  // assert at once from the pin.
  logic dispatcher_rst_n;
  logic registers_rst_n;
  logic collector_rst_n;
  logic [NUM_ENGINES-1:0] slice_rst_n;
  logic apb_rst_n;
  logic core_ready_apb;

  wse_reset_sync u_dispatcher_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (dispatcher_rst_n)
  );

  wse_reset_sync u_registers_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (registers_rst_n)
  );

  wse_reset_sync u_collector_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (collector_rst_n)
  );

  wse_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // The bridge's view of the core reset. It changes only at a pclk edge, so
  // that every bridge flop takes one decision at a time, and no reset clears
  // it, so that the bridge knows the core's state right after presetn. The
  // fall reaches the bridge within three pclk edges of rst_n, and the rise
  // after the core's own synchronizer has released, since pclk is the slower
  // clock.
  wse_reset_monitor u_core_reset_apb_sync (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ready     (core_ready_apb)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Corridor links, index k on the west side of slice k. The input bus out of
  // the last slice and the unload credits out of the first slice are not read
  // any further, although their flops still serve those slices' own engines.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENGINES:0]                      pair_valid;
  logic [NUM_ENGINES:0][2:0]                 pair_engine;
  logic [NUM_ENGINES:0][2:0]                 pair_tag;
  logic [NUM_ENGINES:0][31:0]                pair_data;
  logic [NUM_ENGINES:0][NUM_ENGINES-1:0]     unload_credit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_ENGINES:0]                      word_valid;
  logic [NUM_ENGINES:0]                      word_last;
  logic [NUM_ENGINES:0][31:0]                word_data;
  logic [NUM_ENGINES:0][NUM_ENGINES-1:0]     request;
  logic [NUM_ENGINES:0][3*NUM_ENGINES-1:0]   request_tag;
  logic [NUM_ENGINES:0][NUM_ENGINES-1:0]     load_credit;
  logic [NUM_ENGINES:0][NUM_ENGINES-1:0]     tile_done;
  logic [NUM_ENGINES:0][12:0]                tile_cycles;
  logic [NUM_ENGINES:0]                      tile_out;

  // Engine ports
  logic [NUM_ENGINES-1:0]                    engine_load_valid;
  logic [NUM_ENGINES-1:0][31:0]              engine_load_data;
  logic [NUM_ENGINES-1:0][2:0]               engine_load_tag;
  logic [NUM_ENGINES-1:0]                    engine_load_credit;
  logic [NUM_ENGINES-1:0]                    engine_unload_request;
  logic [NUM_ENGINES-1:0][2:0]               engine_unload_tag;
  logic [NUM_ENGINES-1:0]                    engine_unload_credit;
  logic [NUM_ENGINES-1:0]                    engine_unload_valid;
  logic [NUM_ENGINES-1:0][31:0]              engine_unload_data;
  logic [NUM_ENGINES-1:0]                    engine_unload_last;
  logic [NUM_ENGINES-1:0]                    engine_tile_done;
  logic [NUM_ENGINES-1:0][12:0]              engine_tile_cycles;

  // Register file links
  logic [NUM_ENGINES-1:0] engine_enable;
  logic [NUM_ENGINES-1:0] engine_busy;
  logic                   tile_in_event;
  logic                   framing_event;
  logic                   no_marker_event;
  logic                   bridge_request;
  logic [9:0]             hold_address;
  logic                   hold_write;
  logic [31:0]            hold_wdata;
  logic                   bridge_acknowledge;
  logic [31:0]            read_data;
  logic                   read_error;
  logic                   irq_request;

  // West end
  wse_dispatcher #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatcher (
    .clk             (clk),
    .rst_n           (dispatcher_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .engine_enable   (engine_enable),
    .load_credit     (load_credit[0]),
    .tile_done       (tile_done[0]),
    .engine_busy     (engine_busy),
    .pair_valid      (pair_valid[0]),
    .pair_engine     (pair_engine[0]),
    .pair_tag        (pair_tag[0]),
    .pair_data       (pair_data[0]),
    .tile_in_event   (tile_in_event),
    .framing_event   (framing_event),
    .no_marker_event (no_marker_event)
  );

  wse_registers #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_registers (
    .clk             (clk),
    .rst_n           (registers_rst_n),
    .scan_en         (scan_en),
    .request         (bridge_request),
    .hold_address    (hold_address),
    .hold_write      (hold_write),
    .hold_wdata      (hold_wdata),
    .acknowledge     (bridge_acknowledge),
    .read_data       (read_data),
    .read_error      (read_error),
    .irq_request     (irq_request),
    .tile_in_event   (tile_in_event),
    .framing_event   (framing_event),
    .no_marker_event (no_marker_event),
    .tile_out_event  (tile_out[0]),
    .tile_done       (tile_done[0]),
    .tile_cycles     (tile_cycles[0]),
    .engine_busy     (engine_busy),
    .engine_enable   (engine_enable)
  );

  wse_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .core_ready   (core_ready_apb),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .request      (bridge_request),
    .hold_address (hold_address),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .acknowledge  (bridge_acknowledge),
    .read_data    (read_data),
    .read_error   (read_error),
    .irq_request  (irq_request),
    .irq          (irq)
  );

  // Nothing enters the output corridor from the west
  assign word_valid[0] = 1'b0;
  assign word_last[0] = 1'b0;
  assign word_data[0] = 32'd0;
  assign request[0] = '0;
  assign request_tag[0] = '0;

  // Nothing enters the return corridor from the east but unload credits and tile counts
  assign load_credit[NUM_ENGINES] = '0;
  assign tile_done[NUM_ENGINES] = '0;
  assign tile_cycles[NUM_ENGINES] = 13'd0;

  // Engine slices
  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_slice
    wse_reset_sync u_reset_sync (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rst_n_sync (slice_rst_n[k])
    );

    wse_corridor_stage #(
      .NUM_ENGINES (NUM_ENGINES),
      .INDEX       (k)
    ) u_stage (
      .clk                   (clk),
      .rst_n                 (slice_rst_n[k]),
      .west_pair_valid       (pair_valid[k]),
      .west_pair_engine      (pair_engine[k]),
      .west_pair_tag         (pair_tag[k]),
      .west_pair_data        (pair_data[k]),
      .east_pair_valid       (pair_valid[k+1]),
      .east_pair_engine      (pair_engine[k+1]),
      .east_pair_tag         (pair_tag[k+1]),
      .east_pair_data        (pair_data[k+1]),
      .west_word_valid       (word_valid[k]),
      .west_word_last        (word_last[k]),
      .west_word_data        (word_data[k]),
      .west_request          (request[k]),
      .west_request_tag      (request_tag[k]),
      .east_word_valid       (word_valid[k+1]),
      .east_word_last        (word_last[k+1]),
      .east_word_data        (word_data[k+1]),
      .east_request          (request[k+1]),
      .east_request_tag      (request_tag[k+1]),
      .east_unload_credit    (unload_credit[k+1]),
      .east_load_credit      (load_credit[k+1]),
      .east_tile_done        (tile_done[k+1]),
      .east_tile_cycles      (tile_cycles[k+1]),
      .east_tile_out         (tile_out[k+1]),
      .west_unload_credit    (unload_credit[k]),
      .west_load_credit      (load_credit[k]),
      .west_tile_done        (tile_done[k]),
      .west_tile_cycles      (tile_cycles[k]),
      .west_tile_out         (tile_out[k]),
      .engine_load_valid     (engine_load_valid[k]),
      .engine_load_data      (engine_load_data[k]),
      .engine_load_tag       (engine_load_tag[k]),
      .engine_load_credit    (engine_load_credit[k]),
      .engine_unload_request (engine_unload_request[k]),
      .engine_unload_tag     (engine_unload_tag[k]),
      .engine_unload_credit  (engine_unload_credit[k]),
      .engine_unload_valid   (engine_unload_valid[k]),
      .engine_unload_data    (engine_unload_data[k]),
      .engine_unload_last    (engine_unload_last[k]),
      .engine_tile_done      (engine_tile_done[k]),
      .engine_tile_cycles    (engine_tile_cycles[k])
    );
  end

  // Engines. They are instanced by hand rather than in the loop above, because
  // a generate scope would become part of their flattened names, and the
  // floorplan finds the engines and their macros as u_engineN. Engines 3 and 4
  // exist only when NUM_ENGINES asks for them, inside scopes g_engine3 and
  // g_engine4; NUM_ENGINES is 3 to 5.
  wse_engine u_engine0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .load_valid     (engine_load_valid[0]),
    .load_data      (engine_load_data[0]),
    .load_tag       (engine_load_tag[0]),
    .load_credit    (engine_load_credit[0]),
    .unload_request (engine_unload_request[0]),
    .unload_tag     (engine_unload_tag[0]),
    .unload_credit  (engine_unload_credit[0]),
    .unload_valid   (engine_unload_valid[0]),
    .unload_data    (engine_unload_data[0]),
    .unload_last    (engine_unload_last[0]),
    .tile_done      (engine_tile_done[0]),
    .tile_cycles    (engine_tile_cycles[0])
  );

  wse_engine u_engine1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .load_valid     (engine_load_valid[1]),
    .load_data      (engine_load_data[1]),
    .load_tag       (engine_load_tag[1]),
    .load_credit    (engine_load_credit[1]),
    .unload_request (engine_unload_request[1]),
    .unload_tag     (engine_unload_tag[1]),
    .unload_credit  (engine_unload_credit[1]),
    .unload_valid   (engine_unload_valid[1]),
    .unload_data    (engine_unload_data[1]),
    .unload_last    (engine_unload_last[1]),
    .tile_done      (engine_tile_done[1]),
    .tile_cycles    (engine_tile_cycles[1])
  );

  wse_engine u_engine2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .load_valid     (engine_load_valid[2]),
    .load_data      (engine_load_data[2]),
    .load_tag       (engine_load_tag[2]),
    .load_credit    (engine_load_credit[2]),
    .unload_request (engine_unload_request[2]),
    .unload_tag     (engine_unload_tag[2]),
    .unload_credit  (engine_unload_credit[2]),
    .unload_valid   (engine_unload_valid[2]),
    .unload_data    (engine_unload_data[2]),
    .unload_last    (engine_unload_last[2]),
    .tile_done      (engine_tile_done[2]),
    .tile_cycles    (engine_tile_cycles[2])
  );

  if (NUM_ENGINES > 3) begin : g_engine3
      wse_engine u_engine3 (
        .clk            (clk),
        .rst_n          (slice_rst_n[3]),
        .scan_en        (scan_en),
        .load_valid     (engine_load_valid[3]),
        .load_data      (engine_load_data[3]),
        .load_tag       (engine_load_tag[3]),
        .load_credit    (engine_load_credit[3]),
        .unload_request (engine_unload_request[3]),
        .unload_tag     (engine_unload_tag[3]),
        .unload_credit  (engine_unload_credit[3]),
        .unload_valid   (engine_unload_valid[3]),
        .unload_data    (engine_unload_data[3]),
        .unload_last    (engine_unload_last[3]),
        .tile_done      (engine_tile_done[3]),
        .tile_cycles    (engine_tile_cycles[3])
      );
  end

  if (NUM_ENGINES > 4) begin : g_engine4
      wse_engine u_engine4 (
        .clk            (clk),
        .rst_n          (slice_rst_n[4]),
        .scan_en        (scan_en),
        .load_valid     (engine_load_valid[4]),
        .load_data      (engine_load_data[4]),
        .load_tag       (engine_load_tag[4]),
        .load_credit    (engine_load_credit[4]),
        .unload_request (engine_unload_request[4]),
        .unload_tag     (engine_unload_tag[4]),
        .unload_credit  (engine_unload_credit[4]),
        .unload_valid   (engine_unload_valid[4]),
        .unload_data    (engine_unload_data[4]),
        .unload_last    (engine_unload_last[4]),
        .tile_done      (engine_tile_done[4]),
        .tile_cycles    (engine_tile_cycles[4])
      );
  end

  // East end
  wse_collector #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_collector (
    .clk            (clk),
    .rst_n          (collector_rst_n),
    .word_valid     (word_valid[NUM_ENGINES]),
    .word_last      (word_last[NUM_ENGINES]),
    .word_data      (word_data[NUM_ENGINES]),
    .unload_request (request[NUM_ENGINES]),
    .unload_tag     (request_tag[NUM_ENGINES]),
    .unload_credit  (unload_credit[NUM_ENGINES]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .tile_out_event (tile_out[NUM_ENGINES])
  );

endmodule
