// One flooding engine. A tile arrives as 512 pixel pairs through a 16-entry
// FIFO and is written into two row-interleaved pixel banks, with each marker put
// on the list of its gray level in the level table. The flooding unit then pops
// the lowest nonempty level until every list is empty, and the labels leave as
// 256 words of four against credits from the collector; the engine's clock is
// gated off while it has nothing to do.
module wse_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_valid,
  input  logic [31:0] load_data,
  input  logic [2:0]  load_tag,
  output logic        load_credit,
  output logic        unload_request,
  output logic [2:0]  unload_tag,
  input  logic        unload_credit,
  output logic        unload_valid,
  output logic [31:0] unload_data,
  output logic        unload_last,
  output logic        tile_done,
  output logic [12:0] tile_cycles
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    LOAD   = 2'd1,
    FLOOD  = 2'd2,
    UNLOAD = 2'd3
  } phase_t;

  phase_t      phase;
  logic        gclk;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_pop;
  logic        clock_enable;
  logic        unload_busy;

  // clock gate
  assign clock_enable = (phase != IDLE) || load_valid || unload_credit || fifo_valid || load_credit || unload_busy;

  wse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // input FIFO
  wse_engine_fifo u_fifo (
    .clk       (gclk),
    .rst_n     (rst_n),
    .push      (load_valid),
    .push_data (load_data),
    .pop       (fifo_pop),
    .valid     (fifo_valid),
    .data      (fifo_data),
    .credit    (load_credit)
  );

  // tile tag, taken from the first pair of each tile
  logic [8:0] pairs_in;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_in <= 9'd0;
      unload_tag <= 3'd0;
    end else if (load_valid) begin
      pairs_in <= pairs_in + 9'd1;
      if (pairs_in == 9'd0) unload_tag <= load_tag;
    end
  end

  // macros and their output registers
  logic [1:0]       bank_rw_en;
  logic [1:0]       bank_rw_we;
  logic [1:0][3:0]  bank_rw_wmask;
  logic [1:0][8:0]  bank_rw_addr;
  logic [1:0][31:0] bank_rw_wdata;
  logic [1:0][31:0] bank_rw_rdata;
  logic [1:0]       bank_rd_en;
  logic [1:0][8:0]  bank_rd_addr;
  logic [1:0][31:0] bank_rd_rdata;
  logic [1:0][31:0] bank_rw_q;
  logic [1:0][31:0] bank_rd_q;
  logic             table_rw_en;
  logic             table_rw_we;
  logic [3:0]       table_rw_wmask;
  logic [7:0]       table_rw_addr;
  logic [31:0]      table_rw_wdata;
  logic [31:0]      table_rw_rdata;
  logic             table_rd_en;
  logic [7:0]       table_rd_addr;
  logic [31:0]      table_rd_rdata;
  logic [31:0]      table_rd_q;

  wse_sram_512x32 u_bank0 (
    .clk      (gclk),
    .rw_en    (bank_rw_en[0]),
    .rw_we    (bank_rw_we[0]),
    .rw_wmask (bank_rw_wmask[0]),
    .rw_addr  (bank_rw_addr[0]),
    .rw_wdata (bank_rw_wdata[0]),
    .rw_rdata (bank_rw_rdata[0]),
    .rd_en    (bank_rd_en[0]),
    .rd_addr  (bank_rd_addr[0]),
    .rd_rdata (bank_rd_rdata[0])
  );

  wse_sram_512x32 u_bank1 (
    .clk      (gclk),
    .rw_en    (bank_rw_en[1]),
    .rw_we    (bank_rw_we[1]),
    .rw_wmask (bank_rw_wmask[1]),
    .rw_addr  (bank_rw_addr[1]),
    .rw_wdata (bank_rw_wdata[1]),
    .rw_rdata (bank_rw_rdata[1]),
    .rd_en    (bank_rd_en[1]),
    .rd_addr  (bank_rd_addr[1]),
    .rd_rdata (bank_rd_rdata[1])
  );

  wse_sram_256x32 u_table (
    .clk      (gclk),
    .rw_en    (table_rw_en),
    .rw_we    (table_rw_we),
    .rw_wmask (table_rw_wmask),
    .rw_addr  (table_rw_addr),
    .rw_wdata (table_rw_wdata),
    .rw_rdata (table_rw_rdata),
    .rd_en    (table_rd_en),
    .rd_addr  (table_rd_addr),
    .rd_rdata (table_rd_rdata)
  );

  // Read data arrives late after the falling edge, so it goes straight into registers.
  always_ff @(posedge gclk) begin
    bank_rw_q <= bank_rw_rdata;
    bank_rd_q <= bank_rd_rdata;
    table_rd_q <= table_rd_rdata;
  end

  // load
  logic             load_enable;
  logic             load_done;
  logic             load_step;
  logic             mark_valid;
  logic [7:0]       mark_level;
  logic [255:0]     nonempty;
  logic [1:0]       load_bank_we;
  logic [8:0]       load_bank_addr;
  logic [1:0][31:0] load_bank_wdata;
  logic             load_table_we;
  logic [3:0]       load_table_wmask;
  logic [7:0]       load_table_addr;
  logic [31:0]      load_table_wdata;
  logic             load_table_rd_en;
  logic [7:0]       load_table_rd_addr;

  assign load_enable = (phase == IDLE) || (phase == LOAD);

  wse_engine_load u_load (
    .clk            (gclk),
    .rst_n          (rst_n),
    .enable         (load_enable),
    .pair_valid     (fifo_valid),
    .pair_data      (fifo_data),
    .pair_pop       (fifo_pop),
    .step           (load_step),
    .done           (load_done),
    .nonempty       (nonempty),
    .mark_valid     (mark_valid),
    .mark_level     (mark_level),
    .bank_we        (load_bank_we),
    .bank_addr      (load_bank_addr),
    .bank_wdata     (load_bank_wdata),
    .table_we       (load_table_we),
    .table_wmask    (load_table_wmask),
    .table_addr     (load_table_addr),
    .table_wdata    (load_table_wdata),
    .table_rd_en    (load_table_rd_en),
    .table_rd_addr  (load_table_rd_addr),
    .table_rd_rdata (table_rd_q)
  );

  // flood
  logic             flood_done;
  logic [1:0]       flood_rw_en;
  logic [1:0]       flood_rw_we;
  logic [1:0][3:0]  flood_rw_wmask;
  logic [1:0][8:0]  flood_rw_addr;
  logic [1:0][31:0] flood_rw_wdata;
  logic [1:0]       flood_rd_en;
  logic [1:0][8:0]  flood_rd_addr;
  logic             flood_table_we;
  logic [3:0]       flood_table_wmask;
  logic [7:0]       flood_table_addr;
  logic [31:0]      flood_table_wdata;
  logic             flood_table_rd_en;
  logic [7:0]       flood_table_rd_addr;

  wse_engine_flood u_flood (
    .clk            (gclk),
    .rst_n          (rst_n),
    .start          (load_done),
    .done           (flood_done),
    .mark_valid     (mark_valid),
    .mark_level     (mark_level),
    .nonempty       (nonempty),
    .bank_rw_en     (flood_rw_en),
    .bank_rw_we     (flood_rw_we),
    .bank_rw_wmask  (flood_rw_wmask),
    .bank_rw_addr   (flood_rw_addr),
    .bank_rw_wdata  (flood_rw_wdata),
    .bank_rd_en     (flood_rd_en),
    .bank_rd_addr   (flood_rd_addr),
    .bank_rw_rdata  (bank_rw_q),
    .bank_rd_rdata  (bank_rd_q),
    .table_rw_en    (flood_table_we),
    .table_rw_wmask (flood_table_wmask),
    .table_rw_addr  (flood_table_addr),
    .table_rw_wdata (flood_table_wdata),
    .table_rd_en    (flood_table_rd_en),
    .table_rd_addr  (flood_table_rd_addr),
    .table_rd_rdata (table_rd_q)
  );

  // unload
  logic             unload_send;
  logic [1:0]       unload_rw_en;
  logic [1:0][8:0]  unload_rw_addr;
  logic [1:0]       unload_rd_en;
  logic [1:0][8:0]  unload_rd_addr;

  wse_engine_unload u_unload (
    .clk           (gclk),
    .rst_n         (rst_n),
    .start         (flood_done),
    .credit        (unload_credit),
    .request       (unload_request),
    .valid         (unload_valid),
    .data          (unload_data),
    .last          (unload_last),
    .tile_done     (tile_done),
    .send          (unload_send),
    .busy          (unload_busy),
    .bank_rw_en    (unload_rw_en),
    .bank_rw_addr  (unload_rw_addr),
    .bank_rd_en    (unload_rd_en),
    .bank_rd_addr  (unload_rd_addr),
    .bank_rw_rdata (bank_rw_q),
    .bank_rd_rdata (bank_rd_q)
  );

  // port ownership by phase
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      case (phase)
        LOAD, IDLE: begin
          bank_rw_en[b] = load_bank_we[b];
          bank_rw_we[b] = load_bank_we[b];
          bank_rw_wmask[b] = 4'b1111;
          bank_rw_addr[b] = load_bank_addr;
          bank_rw_wdata[b] = load_bank_wdata[b];
          bank_rd_en[b] = 1'b0;
          bank_rd_addr[b] = load_bank_addr;
        end
        FLOOD: begin
          bank_rw_en[b] = flood_rw_en[b];
          bank_rw_we[b] = flood_rw_we[b];
          bank_rw_wmask[b] = flood_rw_wmask[b];
          bank_rw_addr[b] = flood_rw_addr[b];
          bank_rw_wdata[b] = flood_rw_wdata[b];
          bank_rd_en[b] = flood_rd_en[b];
          bank_rd_addr[b] = flood_rd_addr[b];
        end
        default: begin
          bank_rw_en[b] = unload_rw_en[b];
          bank_rw_we[b] = 1'b0;
          bank_rw_wmask[b] = 4'b0000;
          bank_rw_addr[b] = unload_rw_addr[b];
          bank_rw_wdata[b] = flood_rw_wdata[b];
          bank_rd_en[b] = unload_rd_en[b];
          bank_rd_addr[b] = unload_rd_addr[b];
        end
      endcase
    end
    if (phase == FLOOD) begin
      table_rw_en = flood_table_we;
      table_rw_wmask = flood_table_wmask;
      table_rw_addr = flood_table_addr;
      table_rw_wdata = flood_table_wdata;
      table_rd_en = flood_table_rd_en;
      table_rd_addr = flood_table_rd_addr;
    end else begin
      table_rw_en = load_table_we;
      table_rw_wmask = load_table_wmask;
      table_rw_addr = load_table_addr;
      table_rw_wdata = load_table_wdata;
      table_rd_en = load_table_rd_en;
      table_rd_addr = load_table_rd_addr;
    end
    table_rw_we = table_rw_en;
  end

  // phase
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: if (fifo_pop) phase <= LOAD;
        LOAD: if (load_done) phase <= FLOOD;
        FLOOD: if (flood_done) phase <= UNLOAD;
        default: if (tile_done) phase <= IDLE;
      endcase
    end
  end

  // tile cycles: load cycles with a pair waiting, every flood cycle, unload cycles with a credit
  logic count_cycle;

  assign count_cycle = ((phase == LOAD) && load_step) || (phase == FLOOD) || unload_send;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tile_cycles <= 13'd0;
    end else if ((phase == IDLE) && fifo_pop) begin
      tile_cycles <= 13'd1;
    end else if (count_cycle && (tile_cycles != 13'h1fff)) begin
      tile_cycles <= tile_cycles + 13'd1;
    end
  end

endmodule
