// Tile unload: four labels a word from both ports of both banks, one word per credit
module wse_engine_unload (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             credit,
  output logic             request,
  output logic             valid,
  output logic [31:0]      data,
  output logic             last,
  output logic             tile_done,
  output logic             send,
  output logic             busy,
  output logic [1:0]       bank_rw_en,
  output logic [1:0][8:0]  bank_rw_addr,
  output logic [1:0]       bank_rd_en,
  output logic [1:0][8:0]  bank_rd_addr,
  input  logic [1:0][31:0] bank_rw_rdata,
  input  logic [1:0][31:0] bank_rd_rdata
);

  logic       active;
  logic [7:0] word;
  logic [9:0] credits;
  logic       stage1_valid;
  logic       stage1_last;

  // Credits may arrive before the request is seen, so they are counted at all times.
  assign send = active && (credits != 10'd0);

  // word w holds columns 2(w mod 16) and the next one of row pair w / 16
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_rw_en[b] = send;
      bank_rd_en[b] = send;
      bank_rw_addr[b] = {word[7:4], word[3:0], 1'b0};
      bank_rd_addr[b] = {word[7:4], word[3:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 8'd0;
      credits <= 10'd0;
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      valid <= 1'b0;
      last <= 1'b0;
      tile_done <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) active <= 1'b1;
      if (send && (word == 8'd255)) active <= 1'b0;
      if (send) word <= word + 8'd1;
      credits <= credits + {9'd0, credit} - {9'd0, send};
      stage1_valid <= send;
      stage1_last <= send && (word == 8'd255);
      valid <= stage1_valid;
      last <= stage1_last;
      tile_done <= stage1_last;
      if (start) request <= 1'b1;
      if (stage1_last) request <= 1'b0;
    end
  end

  // labels of (2p, c), (2p, c+1), (2p+1, c), (2p+1, c+1); zero between words
  assign data = valid ? {bank_rd_rdata[1][15:8], bank_rw_rdata[1][15:8], bank_rd_rdata[0][15:8], bank_rw_rdata[0][15:8]} : 32'd0;

  assign busy = active || stage1_valid || valid || request;

endmodule
