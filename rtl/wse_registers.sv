// Register file in the core clock domain.
// An APB access arrives as a request level from the bridge, synchronized here.
// The address is decoded into registered selects in the first cycle that the
// synchronized request is seen, and the access is done in the cycle after,
// with read data and the error flag loaded at the same edge as the acknowledge,
// which then follows the request back down. Address, direction and write data
// come from bridge flops that hold still while the request is high.
module wse_registers #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic [9:0]             hold_address,
  input  logic                   hold_write,
  input  logic [31:0]            hold_wdata,
  output logic                   acknowledge,
  output logic [31:0]            read_data,
  output logic                   read_error,
  output logic                   irq_request,

  input  logic                   tile_in_event,
  input  logic                   framing_event,
  input  logic                   no_marker_event,
  input  logic                   tile_out_event,
  input  logic [NUM_ENGINES-1:0] tile_done,
  input  logic [12:0]            tile_cycles,
  input  logic [NUM_ENGINES-1:0] engine_busy,
  output logic [NUM_ENGINES-1:0] engine_enable
);

  localparam logic [31:0] ID_VALUE = {16'h5753, 8'h01, 8'(NUM_ENGINES)};
  localparam logic [NUM_ENGINES-1:0] ENABLE_RESET = '1;

  logic        request_sync;
  logic        request_seen;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        access;
  logic        access_write;
  logic        tile_finished;

  logic        irq_enable_framing;
  logic        status_framing;
  logic [31:0] tiles_in;
  logic [31:0] tiles_out;
  logic [31:0] framing_errors;
  logic [31:0] no_marker_tiles;
  logic [12:0] cycles_last;
  logic [12:0] cycles_max;

  wse_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_seen & ~acknowledge;
  assign access_write = access & held_write;
  assign tile_finished = |tile_done;

  // Address decode
  logic select_id;
  logic select_engine_enable;
  logic select_irq_enable;
  logic select_status;
  logic select_tiles_in;
  logic select_tiles_out;
  logic select_framing_errors;
  logic select_no_marker_tiles;
  logic select_engine_busy;
  logic select_cycles_last;
  logic select_cycles_max;
  logic select_any;

  // The selects, direction and write data load only at the edge after the
  // synchronized request rises, on a clock gated by that rise, so that
  // nothing from the pclk domain reaches a register of ours except under
  // the synchronizer's control. The bridge flops have long settled by then.
  logic request_rise;
  logic held_clk;

  assign request_rise = request_sync & ~request_seen;

  wse_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= hold_write;
    held_wdata <= hold_wdata;
    select_id <= hold_address == 10'h000;
    select_engine_enable <= hold_address == 10'h001;
    select_irq_enable <= hold_address == 10'h002;
    select_status <= hold_address == 10'h003;
    select_tiles_in <= hold_address == 10'h004;
    select_tiles_out <= hold_address == 10'h005;
    select_framing_errors <= hold_address == 10'h006;
    select_no_marker_tiles <= hold_address == 10'h007;
    select_engine_busy <= hold_address == 10'h008;
    select_cycles_last <= hold_address == 10'h009;
    select_cycles_max <= hold_address == 10'h00A;
    select_any <= hold_address <= 10'h00A;
  end

  // Write strobes
  logic write_engine_enable;
  logic write_irq_enable;
  logic write_status;
  logic write_tiles_in;
  logic write_tiles_out;
  logic write_framing_errors;
  logic write_no_marker_tiles;
  logic write_cycles_max;

  assign write_engine_enable = access_write & select_engine_enable;
  assign write_irq_enable = access_write & select_irq_enable;
  assign write_status = access_write & select_status;
  assign write_tiles_in = access_write & select_tiles_in;
  assign write_tiles_out = access_write & select_tiles_out;
  assign write_framing_errors = access_write & select_framing_errors;
  assign write_no_marker_tiles = access_write & select_no_marker_tiles;
  assign write_cycles_max = access_write & select_cycles_max;

  // Counters take the written value plus an event of the same cycle. Both
  // sums are formed from registers and the write strobe chooses between them.
  logic [31:0] tiles_in_next;
  logic [31:0] tiles_out_next;
  logic [31:0] framing_errors_next;
  logic [31:0] no_marker_tiles_next;
  logic [12:0] cycles_max_base;

  assign tiles_in_next = write_tiles_in ? held_wdata + {31'd0, tile_in_event} : tiles_in + {31'd0, tile_in_event};
  assign tiles_out_next = write_tiles_out ? held_wdata + {31'd0, tile_out_event} : tiles_out + {31'd0, tile_out_event};
  assign framing_errors_next = write_framing_errors ? held_wdata + {31'd0, framing_event} :
                               framing_errors + {31'd0, framing_event};
  assign no_marker_tiles_next = write_no_marker_tiles ? held_wdata + {31'd0, no_marker_event} :
                                no_marker_tiles + {31'd0, no_marker_event};
  assign cycles_max_base = write_cycles_max ? held_wdata[12:0] : cycles_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable <= ENABLE_RESET;
      irq_enable_framing <= 1'b0;
      status_framing <= 1'b0;
      tiles_in <= 32'd0;
      tiles_out <= 32'd0;
      framing_errors <= 32'd0;
      no_marker_tiles <= 32'd0;
      cycles_last <= 13'd0;
      cycles_max <= 13'd0;
    end else begin
      if (write_engine_enable) begin
        engine_enable <= held_wdata[NUM_ENGINES-1:0];
      end
      if (write_irq_enable) begin
        irq_enable_framing <= held_wdata[0];
      end

      // A set in the cycle of a clearing write wins
      status_framing <= framing_event | (status_framing & ~(write_status & held_wdata[0]));

      tiles_in <= tiles_in_next;
      tiles_out <= tiles_out_next;
      framing_errors <= framing_errors_next;
      no_marker_tiles <= no_marker_tiles_next;

      if (tile_finished) begin
        cycles_last <= tile_cycles;
      end
      if (tile_finished & (tile_cycles > cycles_max_base)) begin
        cycles_max <= tile_cycles;
      end else begin
        cycles_max <= cycles_max_base;
      end
    end
  end

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_engine_enable) begin
      read_value[NUM_ENGINES-1:0] = engine_enable;
    end
    if (select_irq_enable) begin
      read_value[0] = irq_enable_framing;
    end
    if (select_status) begin
      read_value[0] = status_framing;
    end
    if (select_tiles_in) begin
      read_value = tiles_in;
    end
    if (select_tiles_out) begin
      read_value = tiles_out;
    end
    if (select_framing_errors) begin
      read_value = framing_errors;
    end
    if (select_no_marker_tiles) begin
      read_value = no_marker_tiles;
    end
    if (select_engine_busy) begin
      read_value[NUM_ENGINES-1:0] = engine_busy;
    end
    if (select_cycles_last) begin
      read_value[12:0] = cycles_last;
    end
    if (select_cycles_max) begin
      read_value[12:0] = cycles_max;
    end
  end

  // Handshake and read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_seen;
    end
  end

  // The read flops have no reset, because the bridge takes them only after it
  // has seen the acknowledge. A core reset then cannot change them under it.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= (held_write | ~select_any) ? 32'd0 : read_value;
      read_error <= ~select_any;
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_request <= 1'b0;
    end else begin
      irq_request <= status_framing & irq_enable_framing;
    end
  end

endmodule
