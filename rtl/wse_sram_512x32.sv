// Pixel bank, one OpenRAM 512x32 macro with a read-write and a read port
module wse_sram_512x32 (
  input  logic        clk,
  input  logic        rw_en,
  input  logic        rw_we,
  input  logic [3:0]  rw_wmask,
  input  logic [8:0]  rw_addr,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!rw_en),
    .web0   (!rw_we),
    .wmask0 (rw_wmask),
    .addr0  (rw_addr),
    .din0   (rw_wdata),
    .dout0  (rw_rdata),
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_rdata)
  );

  // The cell gives no defined data for a read and a write of one address in one cycle.
  assert property (@(posedge clk) !(rw_en && rw_we && rd_en && (rw_addr == rd_addr)));

endmodule
