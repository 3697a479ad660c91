// One engine slice of the input, output and return corridors
module wse_corridor_stage #(
  parameter int NUM_ENGINES = 3,
  parameter int INDEX = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Input bus, running east
  input  logic                       west_pair_valid,
  input  logic [2:0]                 west_pair_engine,
  input  logic [2:0]                 west_pair_tag,
  input  logic [31:0]                west_pair_data,
  output logic                       east_pair_valid,
  output logic [2:0]                 east_pair_engine,
  output logic [2:0]                 east_pair_tag,
  output logic [31:0]                east_pair_data,

  // Output bus and unload requests, running east
  input  logic                       west_word_valid,
  input  logic                       west_word_last,
  input  logic [31:0]                west_word_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_ENGINES-1:0]     west_request,
  input  logic [3*NUM_ENGINES-1:0]   west_request_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       east_word_valid,
  output logic                       east_word_last,
  output logic [31:0]                east_word_data,
  output logic [NUM_ENGINES-1:0]     east_request,
  output logic [3*NUM_ENGINES-1:0]   east_request_tag,

  // Credits and status, running west
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_ENGINES-1:0]     east_unload_credit,
  input  logic [NUM_ENGINES-1:0]     east_load_credit,
  input  logic [NUM_ENGINES-1:0]     east_tile_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]                east_tile_cycles,
  input  logic                       east_tile_out,
  output logic [NUM_ENGINES-1:0]     west_unload_credit,
  output logic [NUM_ENGINES-1:0]     west_load_credit,
  output logic [NUM_ENGINES-1:0]     west_tile_done,
  output logic [12:0]                west_tile_cycles,
  output logic                       west_tile_out,

  // Engine of this slice
  output logic                       engine_load_valid,
  output logic [31:0]                engine_load_data,
  output logic [2:0]                 engine_load_tag,
  input  logic                       engine_load_credit,
  input  logic                       engine_unload_request,
  input  logic [2:0]                 engine_unload_tag,
  output logic                       engine_unload_credit,
  input  logic                       engine_unload_valid,
  input  logic [31:0]                engine_unload_data,
  input  logic                       engine_unload_last,
  input  logic                       engine_tile_done,
  input  logic [12:0]                engine_tile_cycles
);

  // Input bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_pair_valid <= 1'b0;
    end else begin
      east_pair_valid <= west_pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_pair_valid) begin
      east_pair_engine <= west_pair_engine;
      east_pair_tag <= west_pair_tag;
      east_pair_data <= west_pair_data;
    end
  end

  assign engine_load_valid = east_pair_valid & (east_pair_engine == 3'(INDEX));
  assign engine_load_data = east_pair_data;
  assign engine_load_tag = east_pair_tag;

  // Output bus, merged by OR since one engine unloads at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_word_valid <= 1'b0;
      east_word_last <= 1'b0;
    end else begin
      east_word_valid <= west_word_valid | engine_unload_valid;
      east_word_last <= west_word_last | (engine_unload_valid & engine_unload_last);
    end
  end

  always_ff @(posedge clk) begin
    east_word_data <= west_word_data | (engine_unload_data & {32{engine_unload_valid}});
  end

  // Per-engine bits are registered only where they carry something: requests
  // of this engine and those to the west, load credits and tile ends of this
  // engine and those to the east, and unload credits of this engine and those
  // to the west. The other bits are tied to 0.
  for (genvar j = 0; j < NUM_ENGINES; j++) begin : g_engine_bit
    if (j <= INDEX) begin : g_request
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          east_request[j] <= 1'b0;
        end else begin
          east_request[j] <= (j == INDEX) ? engine_unload_request : west_request[j];
        end
      end

      always_ff @(posedge clk) begin
        east_request_tag[3*j +: 3] <= (j == INDEX) ? engine_unload_tag : west_request_tag[3*j +: 3];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          west_unload_credit[j] <= 1'b0;
        end else begin
          west_unload_credit[j] <= east_unload_credit[j];
        end
      end
    end else begin : g_no_request
      assign east_request[j] = 1'b0;
      assign east_request_tag[3*j +: 3] = 3'd0;
      assign west_unload_credit[j] = 1'b0;
    end

    if (j >= INDEX) begin : g_return
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          west_load_credit[j] <= 1'b0;
          west_tile_done[j] <= 1'b0;
        end else begin
          west_load_credit[j] <= (j == INDEX) ? engine_load_credit : east_load_credit[j];
          west_tile_done[j] <= (j == INDEX) ? engine_tile_done : east_tile_done[j];
        end
      end
    end else begin : g_no_return
      assign west_load_credit[j] = 1'b0;
      assign west_tile_done[j] = 1'b0;
    end
  end

  // Tile cycles and the output tile count, running west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_tile_out <= 1'b0;
    end else begin
      west_tile_out <= east_tile_out;
    end
  end

  always_ff @(posedge clk) begin
    west_tile_cycles <= east_tile_cycles | (engine_tile_cycles & {13{engine_tile_done}});
  end

  assign engine_unload_credit = west_unload_credit[INDEX];

endmodule
