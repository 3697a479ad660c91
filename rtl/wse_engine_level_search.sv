// Lowest set bit of the 256-bit nonempty register, as 16 groups of 16
module wse_engine_level_search (
  input  logic [255:0] nonempty,
  output logic         found,
  output logic [7:0]   level
);

  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;
  logic [3:0]       group;

  // lowest bit within each group
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |nonempty[16*g +: 16];
      group_low[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (nonempty[16*g + b]) group_low[g] = 4'(b);
      end
    end
  end

  // lowest nonempty group
  always_comb begin
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) group = 4'(g);
    end
  end

  assign found = |group_any;
  assign level = {group, group_low[group]};

endmodule
