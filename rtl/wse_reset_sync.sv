// Reset synchronizer: asynchronous assertion, release through two flops
module wse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Both stages are scan flops. In scan test the pin drives the domain reset
  // directly, so that a zero shifted through this pair never resets the domain.
  assign rst_n_sync = test_mode ? rst_n : reset_stage2;

endmodule
