// Intra 8x8 prediction of the difference from the new differences of neighbouring blocks.
// Every block's right column and bottom row come back from reconstruction in block order and are kept in
// left-column and bottom-row registers and in the top-edge line (one word per 8-pixel column). A waiting
// descriptor reads its top words early. Once the previous block's edges are stored we filter the neighbours,
// load one or two sample lines for the mode and shift them out one row a cycle.
module wme_intra
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  logic intra_valid,
  output logic intra_ready,
  input  block_t intra_block,

  input  logic edge_valid,
  input  block_t edge_block,
  input  diff_row_t edge_right,
  input  diff_row_t edge_bottom,

  output logic pred_valid,
  input  logic pred_ready,
  output block_t pred_block,
  output logic [2:0] pred_row,
  output diff_row_t pred
);

  typedef enum logic [2:0] {
    READ_NONE,
    READ_CORNER,
    READ_TOP,
    READ_TOP_RIGHT,
    READ_TOP_LEFT
  } read_tag_t;

  function automatic diff_t average3(diff_t a, diff_t b, diff_t c);
    logic signed [9:0] sum;
    sum = 10'(a) + 10'(b) + 10'(b) + 10'(c) + 10'sd2;
    return sum[9:2];
  endfunction

  function automatic diff_t average2(diff_t a, diff_t b);
    logic signed [8:0] sum;
    sum = 9'(a) + 9'(b) + 9'sd1;
    return sum[8:1];
  endfunction

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // neighbour store
  diff_row_t right0;
  diff_row_t right1;
  diff_row_t right2;
  diff_row_t right3;
  diff_row_t bottom0;
  diff_row_t bottom1;
  diff_t corner0;
  diff_t corner2;
  logic [3:0] last_seq;

  // waiting descriptor and its top words
  logic next_valid;
  block_t next_block;
  logic [3:0] previous_seq;
  logic [1:0] fetch_step;
  logic [1:0] fetch_count;
  diff_row_t next_top;
  diff_row_t next_top_right;
  diff_t next_top_left;
  read_tag_t read_tag;

  // filtered reference samples: left 7..0, corner, top 0..15
  logic reference_valid;
  block_t reference_block;
  diff_t reference [25];

  // row engine
  logic engine_busy;
  logic [2:0] engine_row;
  block_t engine_block;
  diff_t first_line [22];
  diff_t second_line [11];
  logic signed [10:0] sum_top;
  logic signed [10:0] sum_left;

  // top-edge line
  logic topline_enable;
  logic topline_write;
  logic [7:0] topline_address;
  logic [63:0] topline_data;

  wme_sram_sp topline (
    .clk(clk),
    .test_enable(scan_en),
    .enable(topline_enable),
    .write(topline_write),
    .address(topline_address),
    .write_data(edge_bottom),
    .read_data(topline_data)
  );

  // edge store and prefetch share the line, edges first
  logic edge_access;
  logic [3:0] pending;
  logic [9:0] pending_reach;
  logic hazard_free;
  logic fetch_issue;
  logic fetch_done;
  logic [7:0] fetch_address;

  assign edge_access = edge_valid & (edge_block.blk != 2'd0);
  assign pending = previous_seq - last_seq;
  assign pending_reach = 10'(pending) + 10'd5;

  // A top word of block s is written by a block at least 4 * width - 5 blocks earlier, so the read may
  // start while fewer blocks than that are still waiting for their edges.
  assign hazard_free = (pending == 4'd0) | (pending_reach < {next_block.picture.width_mbs, 2'b00});

  assign fetch_issue = next_valid & (fetch_step != fetch_count) & hazard_free & ~edge_access;
  assign fetch_done = (fetch_step == fetch_count) & (read_tag == READ_NONE | read_tag == READ_CORNER);

  always_comb begin
    fetch_address = {next_block.mb_x, 1'b0} + 8'(next_block.blk[0]) + 8'(fetch_step);
    if (fetch_step == 2'd2) begin
      fetch_address = {next_block.mb_x, 1'b0};
    end
  end

  assign topline_enable = run & (edge_access | fetch_issue);
  assign topline_write = edge_valid & edge_block.blk[1];
  assign topline_address = edge_access ? {edge_block.mb_x, edge_block.blk[0]} : fetch_address;

  // edge store, one clock gate for each block of the macroblock
  logic [3:0] edge_clock;

  for (genvar k = 0; k < 4; k++) begin : g_edge
    wme_clock_gate u_edge_gate (
      .clk(clk),
      .enable(run & edge_valid & edge_block.blk == 2'(k)),
      .test_enable(scan_en),
      .gclk(edge_clock[k])
    );
  end

  always_ff @(posedge edge_clock[0]) begin
    right0 <= edge_right;
    bottom0 <= edge_bottom;
  end

  always_ff @(posedge edge_clock[1]) begin
    right1 <= edge_right;
    bottom1 <= edge_bottom;
    corner2 <= right1[7];
  end

  always_ff @(posedge edge_clock[2]) begin
    right2 <= edge_right;
  end

  always_ff @(posedge edge_clock[3]) begin
    right3 <= edge_right;
  end

  logic sequence_clock;

  wme_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(run & (edge_valid | rst)),
    .test_enable(scan_en),
    .gclk(sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    last_seq <= rst ? 4'd15 : edge_block.seq;
  end

  // top words, one clock gate for each read
  logic corner_clock;
  logic top_clock;
  logic top_right_clock;
  logic top_left_clock;

  wme_clock_gate u_corner_gate (
    .clk(clk),
    .enable(run & read_tag == READ_CORNER),
    .test_enable(scan_en),
    .gclk(corner_clock)
  );

  wme_clock_gate u_top_gate (
    .clk(clk),
    .enable(run & read_tag == READ_TOP),
    .test_enable(scan_en),
    .gclk(top_clock)
  );

  wme_clock_gate u_top_right_gate (
    .clk(clk),
    .enable(run & read_tag == READ_TOP_RIGHT),
    .test_enable(scan_en),
    .gclk(top_right_clock)
  );

  wme_clock_gate u_top_left_gate (
    .clk(clk),
    .enable(run & read_tag == READ_TOP_LEFT),
    .test_enable(scan_en),
    .gclk(top_left_clock)
  );

  // block 3 will overwrite this word, which holds the next block 0's top-left sample
  always_ff @(posedge corner_clock) begin
    corner0 <= topline_data[63:56];
  end

  always_ff @(posedge top_clock) begin
    next_top <= topline_data;
  end

  always_ff @(posedge top_right_clock) begin
    next_top_right <= topline_data;
  end

  always_ff @(posedge top_left_clock) begin
    next_top_left <= topline_data[63:56];
  end

  // descriptor slot and prefetch
  logic edge_now;
  logic start;

  assign intra_ready = ~next_valid;
  assign edge_now = edge_valid & (edge_block.seq == previous_seq);
  assign start = next_valid & fetch_done & (pending == 4'd0 | edge_now) & ~reference_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_valid <= 1'b0;
      read_tag <= READ_NONE;
    end else begin
      if (intra_valid & ~next_valid) begin
        next_valid <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end

      if (edge_valid & edge_block.blk == 2'd1) begin
        read_tag <= READ_CORNER;
      end else if (fetch_issue) begin
        case (fetch_step)
          2'd0: read_tag <= READ_TOP;
          2'd1: read_tag <= READ_TOP_RIGHT;
          default: read_tag <= READ_TOP_LEFT;
        endcase
      end else begin
        read_tag <= READ_NONE;
      end
    end
  end

  logic descriptor_clock;

  wme_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(run & intra_valid & ~next_valid),
    .test_enable(scan_en),
    .gclk(descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    next_block <= intra_block;
    previous_seq <= intra_block.seq - 4'd1;
    case (intra_block.blk)
      2'd0: fetch_count <= 2'd2;
      2'd1: fetch_count <= 2'd3;
      default: fetch_count <= 2'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (intra_valid & ~next_valid) begin
      fetch_step <= 2'd0;
    end else if (fetch_issue) begin
      fetch_step <= fetch_step + 2'd1;
    end
  end

  // neighbours of the waiting block, with the previous block's edges taken straight from the input
  diff_row_t top;
  diff_row_t top_right;
  diff_row_t left;
  diff_t top_left;

  always_comb begin
    case (next_block.blk)
      2'd0: begin
        top = next_top;
        top_right = next_top_right;
        left = right1;
        top_left = corner0;
      end
      2'd1: begin
        top = next_top;
        top_right = next_top_right;
        left = edge_now ? edge_right : right0;
        top_left = next_top_left;
      end
      2'd2: begin
        top = bottom0;
        top_right = edge_now ? edge_bottom : bottom1;
        left = right3;
        top_left = edge_now ? right1[7] : corner2;
      end
      default: begin
        top = bottom1;
        top_right = '0;
        left = edge_now ? edge_right : right2;
        top_left = bottom0[7];
      end
    endcase
  end

  // substitution and reference filtering
  logic avail_left;
  logic avail_top;
  logic avail_top_right;
  logic avail_top_left;
  diff_t p_top [16];
  diff_t p_left [8];
  diff_t p_corner;
  diff_t filtered [25];

  assign avail_left = next_block.side.avail[AVAIL_LEFT];
  assign avail_top = next_block.side.avail[AVAIL_TOP];
  assign avail_top_right = next_block.side.avail[AVAIL_TOP_RIGHT];
  assign avail_top_left = next_block.side.avail[AVAIL_TOP_LEFT];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      p_top[i] = avail_top ? top[i] : '0;
      p_left[i] = avail_left ? left[i] : '0;
      if (avail_top_right) begin
        p_top[8 + i] = top_right[i];
      end else begin
        p_top[8 + i] = avail_top ? top[7] : '0;
      end
    end
    p_corner = avail_top_left ? top_left : '0;

    // top
    filtered[9] = average3(avail_top_left ? p_corner : p_top[0], p_top[0], p_top[1]);
    for (int x = 1; x < 15; x++) begin
      filtered[9 + x] = average3(p_top[x - 1], p_top[x], p_top[x + 1]);
    end
    filtered[24] = average3(p_top[14], p_top[15], p_top[15]);
    if (!avail_top) begin
      for (int x = 0; x < 16; x++) begin
        filtered[9 + x] = '0;
      end
    end

    // corner
    if (!avail_top_left) begin
      filtered[8] = '0;
    end else if (avail_top && avail_left) begin
      filtered[8] = average3(p_top[0], p_corner, p_left[0]);
    end else if (avail_top) begin
      filtered[8] = average3(p_corner, p_corner, p_top[0]);
    end else if (avail_left) begin
      filtered[8] = average3(p_corner, p_corner, p_left[0]);
    end else begin
      filtered[8] = p_corner;
    end

    // left, stored bottom first
    filtered[7] = average3(avail_top_left ? p_corner : p_left[0], p_left[0], p_left[1]);
    for (int y = 1; y < 7; y++) begin
      filtered[7 - y] = average3(p_left[y - 1], p_left[y], p_left[y + 1]);
    end
    filtered[0] = average3(p_left[6], p_left[7], p_left[7]);
    if (!avail_left) begin
      for (int y = 0; y < 8; y++) begin
        filtered[y] = '0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      reference_valid <= 1'b0;
    end else if (start) begin
      reference_valid <= 1'b1;
    end else if (!engine_busy) begin
      reference_valid <= 1'b0;
    end
  end

  logic reference_clock;

  wme_clock_gate u_reference_gate (
    .clk(clk),
    .enable(run & start),
    .test_enable(scan_en),
    .gclk(reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    reference <= filtered;
    reference_block <= next_block;
  end

  // two- and three-tap averages along the reference samples
  diff_t tap2 [24];
  diff_t tap3 [25];

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      tap2[k] = average2(reference[k], reference[k + 1]);
    end
    tap3[0] = average3(reference[0], reference[0], reference[1]);
    for (int k = 1; k < 24; k++) begin
      tap3[k] = average3(reference[k - 1], reference[k], reference[k + 1]);
    end
    tap3[24] = average3(reference[23], reference[24], reference[24]);
  end

  // line load by mode
  diff_t first_load [22];
  diff_t second_load [11];

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      first_load[i] = '0;
    end
    for (int i = 0; i < 11; i++) begin
      second_load[i] = '0;
    end

    case (reference_block.side.mode)
      4'd0: begin
        for (int i = 0; i < 16; i++) begin
          first_load[i] = reference[9 + i];
        end
      end
      4'd1: begin
        for (int i = 0; i < 8; i++) begin
          first_load[i] = reference[7 - i];
        end
      end
      4'd3: begin
        for (int i = 0; i < 15; i++) begin
          first_load[i] = tap3[10 + i];
        end
      end
      4'd4: begin
        for (int i = 0; i < 15; i++) begin
          first_load[i] = tap3[15 - i];
        end
      end
      4'd5: begin
        for (int i = 0; i < 8; i++) begin
          first_load[i] = tap2[15 - i];
          second_load[i] = tap3[15 - i];
        end
        for (int i = 8; i < 11; i++) begin
          first_load[i] = tap3[23 - 2 * i];
          second_load[i] = tap3[22 - 2 * i];
        end
      end
      4'd6: begin
        // sample x - 2y, even and odd columns interleaved
        for (int i = 0; i < 22; i += 2) begin
          first_load[i] = (i < 6) ? tap3[14 - i] : tap3[11 - i / 2];
          first_load[i + 1] = (i < 6) ? tap3[13 - i] : tap2[10 - i / 2];
        end
      end
      4'd7: begin
        for (int i = 0; i < 11; i++) begin
          first_load[i] = tap2[9 + i];
          second_load[i] = tap3[10 + i];
        end
      end
      4'd8: begin
        for (int i = 0; i < 14; i += 2) begin
          first_load[i] = tap2[6 - i / 2];
          first_load[i + 1] = tap3[6 - i / 2];
        end
        for (int i = 14; i < 22; i++) begin
          first_load[i] = reference[0];
        end
      end
      default: ;
    endcase
  end

  // Every row is a window of eight samples of a line, read forwards or backwards, and the lines shift
  // by zero, one or two samples after each row as the mode's direction needs.
  logic load;
  logic emit;
  logic [3:0] engine_mode;
  logic engine_top;
  logic engine_left;
  logic signed [11:0] dc_both;
  logic signed [11:0] dc_top;
  logic signed [11:0] dc_left;
  diff_t dc;
  diff_row_t row;
  logic signed [10:0] sum_top_next;
  logic signed [10:0] sum_left_next;

  assign load = reference_valid & ~engine_busy;
  assign emit = engine_busy & (~pred_valid | pred_ready);
  assign engine_mode = engine_block.side.mode;
  assign engine_top = engine_block.side.avail[AVAIL_TOP];
  assign engine_left = engine_block.side.avail[AVAIL_LEFT];

  always_comb begin
    sum_top_next = '0;
    sum_left_next = '0;
    for (int i = 0; i < 8; i++) begin
      sum_top_next = sum_top_next + 11'(reference[9 + i]);
      sum_left_next = sum_left_next + 11'(reference[i]);
    end
  end

  assign dc_both = 12'(sum_top) + 12'(sum_left) + 12'sd8;
  assign dc_top = 12'(sum_top) + 12'sd4;
  assign dc_left = 12'(sum_left) + 12'sd4;

  always_comb begin
    if (engine_top && engine_left) begin
      dc = dc_both[11:4];
    end else if (engine_left) begin
      dc = dc_left[10:3];
    end else if (engine_top) begin
      dc = dc_top[10:3];
    end else begin
      dc = '0;
    end
  end

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      case (engine_mode)
        4'd0, 4'd3, 4'd8: row[x] = first_line[x];
        4'd1: row[x] = first_line[0];
        4'd2: row[x] = dc;
        4'd4, 4'd6: row[x] = first_line[7 - x];
        4'd5: row[x] = engine_row[0] ? second_line[7 - x] : first_line[7 - x];
        4'd7: row[x] = engine_row[0] ? second_line[x] : first_line[x];
        default: row[x] = '0;
      endcase
    end
  end

  // The engine gate opens while a reference waits or the engine is busy, not on load | emit, because
  // emit carries the fdct's ready. The registers behind it keep their own conditions.
  logic engine_clock;

  wme_clock_gate u_engine_gate (
    .clk(clk),
    .enable(run & (reference_valid | engine_busy | rst)),
    .test_enable(scan_en),
    .gclk(engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (rst) begin
      engine_busy <= 1'b0;
      engine_row <= 3'd0;
    end else if (load) begin
      engine_busy <= 1'b1;
      engine_row <= 3'd0;
    end else if (emit) begin
      engine_busy <= (engine_row != 3'd7);
      engine_row <= engine_row + 3'd1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (load) begin
      first_line <= first_load;
      second_line <= second_load;
      engine_block <= reference_block;
      sum_top <= sum_top_next;
      sum_left <= sum_left_next;
    end else if (emit) begin
      case (engine_mode)
        4'd1, 4'd3, 4'd4: begin
          for (int i = 0; i < 21; i++) begin
            first_line[i] <= first_line[i + 1];
          end
        end
        4'd6, 4'd8: begin
          for (int i = 0; i < 20; i++) begin
            first_line[i] <= first_line[i + 2];
          end
        end
        4'd5, 4'd7: begin
          if (engine_row[0]) begin
            for (int i = 0; i < 10; i++) begin
              second_line[i] <= second_line[i + 1];
            end
          end else begin
            for (int i = 0; i < 21; i++) begin
              first_line[i] <= first_line[i + 1];
            end
          end
        end
        default: ;
      endcase
    end
  end

  // prediction rows out
  always_ff @(posedge gclk) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end else if (emit) begin
      pred_valid <= 1'b1;
    end else if (pred_ready) begin
      pred_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (emit) begin
      pred <= row;
      pred_row <= engine_row;
      pred_block <= engine_block;
    end
  end

endmodule
