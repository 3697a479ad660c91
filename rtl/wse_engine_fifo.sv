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
  logic [3:0]        read_following;

  // The word at the read pointer is kept in a register of its own, so that the
  // load decodes it straight from a flop rather than through the entry mux.
  logic [31:0] head;

  assign valid = (count != 5'd0);
  assign data = head;
  assign read_following = read_pointer + 4'd1;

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

  // next head: a word written into the slot that the read pointer moves to, else the stored one
  logic push_to_head;
  logic push_to_following;

  assign push_to_head = push && (write_pointer == read_pointer);
  assign push_to_following = push && (write_pointer == read_following);

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= push_to_following ? push_data : entry[read_following];
    end else if (push_to_head) begin
      head <= push_data;
    end
  end

  // the sender holds one credit per free entry
  assert property (@(posedge clk) disable iff (!rst_n) !(push) || ((count != 5'd16) || pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop) || (valid));

endmodule
