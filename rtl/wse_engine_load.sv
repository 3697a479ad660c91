// Tile load: writes each pixel pair and puts markers at the head of their level lists
module wse_engine_load (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             pair_valid,
  input  logic [31:0]      pair_data,
  output logic             pair_pop,
  output logic             step,
  output logic             done,
  input  logic [255:0]     nonempty,
  output logic             mark_valid,
  output logic [7:0]       mark_level,
  output logic [1:0]       bank_we,
  output logic [8:0]       bank_addr,
  output logic [1:0][31:0] bank_wdata,
  output logic             table_we,
  output logic [3:0]       table_wmask,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_wdata,
  output logic             table_rd_en,
  output logic [7:0]       table_rd_addr,
  input  logic [31:0]      table_rd_rdata
);

  // pair being taken apart
  logic [8:0] pair_count;
  logic       second_half;
  logic [7:0] gray0;
  logic [7:0] gray1;
  logic [7:0] marker0;
  logic [7:0] marker1;
  logic       is_marker0;
  logic       is_marker1;
  logic       split;
  logic [9:0] pixel0;
  logic [9:0] pixel1;

  assign gray0 = pair_data[7:0];
  assign marker0 = pair_data[15:8];
  assign gray1 = pair_data[23:16];
  assign marker1 = pair_data[31:24];
  assign is_marker0 = (marker0 != 8'd0);
  assign is_marker1 = (marker1 != 8'd0);
  assign pixel0 = {pair_count[8:5], 1'b0, pair_count[4:0]};
  assign pixel1 = {pair_count[8:5], 1'b1, pair_count[4:0]};

  // Two markers of different levels need two table writes, so the pair takes two cycles.
  assign split = is_marker0 && is_marker1 && (gray0 != gray1);

  // work of this cycle
  logic       write0;
  logic       write1;
  logic       list_op;
  logic [7:0] list_level;
  logic [9:0] list_head;
  logic [9:0] list_tail;

  logic all_taken;

  assign step = enable && pair_valid && !all_taken;
  assign pair_pop = step && (!split || second_half);
  assign write0 = step && !(split && second_half);
  assign write1 = step && (!split || second_half);

  always_comb begin
    list_op = 1'b0;
    list_level = gray0;
    list_head = pixel0;
    list_tail = pixel0;
    if (split) begin
      list_op = step;
      list_level = second_half ? gray1 : gray0;
      list_head = second_half ? pixel1 : pixel0;
      list_tail = list_head;
    end else if (is_marker0 && is_marker1) begin
      list_op = step;
      list_head = pixel1;
    end else if (is_marker0) begin
      list_op = step;
    end else if (is_marker1) begin
      list_op = step;
      list_level = gray1;
      list_head = pixel1;
      list_tail = pixel1;
    end
  end

  // old head of the level: from a list operation still in flight, the table, or none
  logic       stage1_valid;
  logic       stage1_list;
  logic [7:0] stage1_level;
  logic [9:0] stage1_head;
  logic       stage2_valid;
  logic       stage2_list;
  logic [7:0] stage2_level;
  logic [9:0] stage2_head;
  logic       hit1;
  logic       hit2;
  logic       read_old;

  // The hits and the nonempty flag are found for both gray values at once and
  // chosen by the pair's markers, so that neither waits for the level select.
  logic       list_second;
  logic [1:0] hit1_gray;
  logic [1:0] hit2_gray;
  logic [1:0] nonempty_gray;
  logic       list_nonempty;

  assign list_second = split ? second_half : (!is_marker0 && is_marker1);
  assign hit1_gray[0] = stage1_valid && stage1_list && (stage1_level == gray0);
  assign hit1_gray[1] = stage1_valid && stage1_list && (stage1_level == gray1);
  assign hit2_gray[0] = stage2_valid && stage2_list && (stage2_level == gray0);
  assign hit2_gray[1] = stage2_valid && stage2_list && (stage2_level == gray1);
  assign nonempty_gray[0] = nonempty[gray0];
  assign nonempty_gray[1] = nonempty[gray1];
  assign hit1 = hit1_gray[list_second];
  assign hit2 = hit2_gray[list_second];
  assign list_nonempty = nonempty_gray[list_second];
  assign read_old = list_op && !hit1 && !hit2 && list_nonempty;

  assign table_rd_en = read_old;
  assign table_rd_addr = list_level;
  assign mark_valid = list_op;
  assign mark_level = list_level;

  assign done = all_taken && !stage1_valid && !stage2_valid;

  // pipeline to the write stage, two cycles behind, when the table data lands
  logic [1:0]       stage1_write;
  logic [8:0]       stage1_addr;
  logic [1:0][15:0] stage1_pixel;
  logic [1:0]       stage1_link;
  logic             stage1_linked;
  logic             stage1_from_table;
  logic [9:0]       stage1_forward;
  logic [9:0]       stage1_tail;
  logic [9:0]       stage1_pair0;
  logic [1:0]       stage2_write;
  logic [8:0]       stage2_addr;
  logic [1:0][15:0] stage2_pixel;
  logic [1:0]       stage2_link;
  logic             stage2_linked;
  logic             stage2_from_table;
  logic [9:0]       stage2_forward;
  logic [9:0]       stage2_tail;
  logic [9:0]       stage2_pair0;
  logic [9:0]       old_head;
  logic [1:0][9:0]  next_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 9'd0;
      second_half <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      all_taken <= 1'b0;
    end else begin
      if (pair_pop) pair_count <= pair_count + 9'd1;
      if (pair_pop && (pair_count == 9'd511)) all_taken <= 1'b1;
      if (done) all_taken <= 1'b0;
      if (step && split) second_half <= !second_half;
      stage1_valid <= step;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_write <= {write1, write0};
    stage1_addr <= pair_count;
    stage1_pixel <= pair_data;
    stage1_list <= list_op;
    stage1_level <= list_level;
    stage1_head <= list_head;
    stage1_tail <= list_tail;
    stage1_linked <= hit1 || hit2 || list_nonempty;
    stage1_from_table <= read_old;
    stage1_forward <= hit1 ? stage1_head : stage2_head;
    stage1_link <= {is_marker1 && (!split || second_half), is_marker0 && !(split && second_half)};
    stage1_pair0 <= pixel0;
    stage2_write <= stage1_write;
    stage2_addr <= stage1_addr;
    stage2_pixel <= stage1_pixel;
    stage2_list <= stage1_list;
    stage2_level <= stage1_level;
    stage2_head <= stage1_head;
    stage2_tail <= stage1_tail;
    stage2_linked <= stage1_linked;
    stage2_from_table <= stage1_from_table;
    stage2_forward <= stage1_forward;
    stage2_link <= stage1_link;
    stage2_pair0 <= stage1_pair0;
  end

  // A marker points at the old head of its level; of two markers of one level
  // the second points at the first.
  assign old_head = stage2_from_table ? table_rd_rdata[9:0] : stage2_forward;

  always_comb begin
    next_pointer[0] = old_head;
    next_pointer[1] = old_head;
    if (stage2_link == 2'b11) next_pointer[1] = stage2_pair0;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_wdata[b] = {5'd0, stage2_link[b], next_pointer[b], stage2_pixel[b]};
    end
  end

  assign bank_we = stage2_valid ? stage2_write : 2'b00;
  assign bank_addr = stage2_addr;

  assign table_we = stage2_valid && stage2_list;
  assign table_addr = stage2_level;
  assign table_wmask = stage2_linked ? 4'b0011 : 4'b1111;
  assign table_wdata = {6'd0, stage2_tail, 6'd0, stage2_head};

endmodule
