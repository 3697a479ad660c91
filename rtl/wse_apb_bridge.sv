// APB3 slave in the pclk domain that passes each access to the core clock.
// An access raises a request level after loading address, direction and write
// data into hold flops, and ends when the synchronized acknowledge comes back,
// taking read data from core flops that hold still until the request falls.
// While the bridge sees the core in reset (core_ready, a pclk synchronizer of
// rst_n), accesses end at once with an error and a pending request is
// dropped. A new request then waits until the acknowledge is low.
module wse_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error,

  input  logic        irq_request,
  output logic        irq
);

  logic acknowledge_sync;
  logic irq_sync;
  logic bridge_enable;
  logic setup_phase;
  logic access_waiting;
  logic start;

  wse_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  wse_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (irq_request),
    .q     (irq_sync)
  );

  assign setup_phase = apb_psel & ~apb_penable;
  assign access_waiting = apb_psel & apb_penable & ~apb_pready;

  // bridge_enable keeps the hold flops still during and just after our own
  // reset, while the core may still act on a request that the reset cut off.
  assign start = access_waiting & ~request & ~acknowledge_sync & core_ready & bridge_enable;

  // Hold flops
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_address <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // Handshake and response
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_enable <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      irq <= 1'b0;
    end else begin
      bridge_enable <= 1'b1;
      irq <= irq_sync;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      // Core in reset: answer in the access phase itself, without a request
      if (~core_ready) begin
        request <= 1'b0;
        if (setup_phase | access_waiting) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end
      end else if (request) begin
        if (acknowledge_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= read_error;
          apb_prdata <= read_data;
        end
      end else if (start) begin
        request <= 1'b1;
      end
    end
  end

endmodule
