// Another domain's reset as this clock domain sees it. The reset pin passes a
// two-flop synchronizer that no reset clears, so the level changes only at an
// edge of this clock, on assertion and on release alike, and it still holds
// the other domain's state right after this domain's own reset. With
// test_mode at 1 the pin passes straight through, as in wse_reset_sync.
module wse_reset_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ready
);

  logic monitor_stage1;
  logic monitor_stage2;

  always_ff @(posedge clk) begin
    monitor_stage1 <= rst_n;
    monitor_stage2 <= monitor_stage1;
  end

  assign ready = test_mode ? rst_n : monitor_stage2;

endmodule
