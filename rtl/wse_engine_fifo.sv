// Input FIFO of pixel pairs, 16 entries, one credit returned per pair taken
module wse_engine_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        valid,
  output logic [31:0] data,
  output logic        credit
);

  logic [15:0][31:0] entry;
  logic [3:0]        read_pointer;
  logic [3:0]        write_pointer;
  logic [4:0]        count;

  assign valid = (count != 5'd0);
  assign data = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
      credit <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 4'd1;
      if (pop) read_pointer <= read_pointer + 4'd1;
      count <= count + {4'd0, push} - {4'd0, pop};
      credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) entry[write_pointer] <= push_data;
  end

  // the sender holds one credit per free entry
  assert property (@(posedge clk) disable iff (!rst_n) !(push) || ((count != 5'd16) || pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop) || (valid));

endmodule
