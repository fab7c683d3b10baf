// Forward 8x8 transform of the drift prediction, bit-exact to the model's forward_transform.
// P rows are taken in block order from whichever predictor holds the next sequence number, passed on
// to reconstruction and buffered in one of two banks. The vertical pass reads a full bank one column a
// cycle into a shift-register transpose, whose rows shift out one a cycle into the horizontal pass while
// the next block's columns load behind them (the shift direction alternates from block to block).
module wme_fdct
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  logic inter_pred_valid,
  output logic inter_pred_ready,
  input  block_t inter_pred_block,
  input  logic [2:0] inter_pred_row,
  input  diff_row_t inter_pred,

  input  logic intra_pred_valid,
  output logic intra_pred_ready,
  input  block_t intra_pred_block,
  input  logic [2:0] intra_pred_row,
  input  diff_row_t intra_pred,

  output logic pred_valid,
  input  logic pred_ready,
  output block_t pred_block,
  output logic [2:0] pred_row,
  output diff_row_t pred,

  output logic coef_valid,
  input  logic coef_ready,
  output block_t coef_block,
  output logic [2:0] coef_row,
  output coef_row_t coefs
);

  // word widths for 8-bit inputs (worst-case gains of the two passes):
  // vertical halves 10 bits, vertical results 11, horizontal halves 13, horizontal results 14
  typedef logic signed [13:0] work_t;
  typedef work_t [7:0] work_row_t;
  typedef work_t [11:0] work_half_t;
  typedef logic signed [9:0] vertical_half_word_t;
  typedef logic signed [10:0] vertical_word_t;
  typedef logic signed [12:0] horizontal_half_word_t;
  typedef vertical_half_word_t [11:0] vertical_half_t;
  typedef vertical_word_t [7:0] vertical_vector_t;
  typedef horizontal_half_word_t [11:0] horizontal_half_t;

  // forward butterfly, first half: b0 b1 b2 b3, then a4 a5 a6 a7 and their 1.5x copies
  function automatic work_half_t forward_first(input work_row_t p);
    work_half_t half;
    work_t a0;
    work_t a1;
    work_t a2;
    work_t a3;
    a0 = p[0] + p[7];
    a1 = p[1] + p[6];
    a2 = p[2] + p[5];
    a3 = p[3] + p[4];
    half[0] = a0 + a3;
    half[1] = a1 + a2;
    half[2] = a0 - a3;
    half[3] = a1 - a2;
    for (int index = 0; index < 4; index++) begin
      half[4 + index] = p[index] - p[7 - index];
      half[8 + index] = ((p[index] - p[7 - index]) >>> 1) + (p[index] - p[7 - index]);
    end
    return half;
  endfunction

  // second half: b4 to b7, then the outputs
  function automatic work_row_t forward_second(input work_half_t half);
    work_row_t x;
    work_t b4;
    work_t b5;
    work_t b6;
    work_t b7;
    b4 = half[5] + half[6] + half[8];
    b5 = half[4] - half[7] - half[10];
    b6 = half[4] + half[7] - half[9];
    b7 = half[5] - half[6] + half[11];
    x[0] = half[0] + half[1];
    x[1] = b4 + (b7 >>> 2);
    x[2] = half[2] + (half[3] >>> 1);
    x[3] = b5 + (b6 >>> 2);
    x[4] = half[0] - half[1];
    x[5] = b6 - (b5 >>> 2);
    x[6] = (half[2] >>> 1) - half[3];
    x[7] = (b4 >>> 2) - b7;
    return x;
  endfunction

  // input selection by sequence number
  logic input_clock;
  logic [3:0] expected_seq;
  logic fill_bank;
  logic [1:0] bank_full;
  logic room;
  logic inter_hit;
  logic intra_hit;
  logic take;
  logic take_last;
  block_t in_block;
  logic [2:0] in_row;
  diff_row_t in_pixels;

  assign room = ~bank_full[fill_bank] & (~pred_valid | pred_ready);
  assign inter_hit = inter_pred_valid & inter_pred_block.seq == expected_seq;
  assign intra_hit = intra_pred_valid & intra_pred_block.seq == expected_seq & ~inter_hit;
  assign inter_pred_ready = room & inter_hit;
  assign intra_pred_ready = room & intra_hit;
  assign take = room & (inter_hit | intra_hit);
  assign take_last = take & in_row == 3'd7;
  assign in_block = inter_hit ? inter_pred_block : intra_pred_block;
  assign in_row = inter_hit ? inter_pred_row : intra_pred_row;
  assign in_pixels = inter_hit ? inter_pred : intra_pred;

  wme_clock_gate u_input_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(input_clock)
  );

  // engine signals used by the banks
  logic advance;
  logic read_bank;
  logic read_start;
  logic read_column_valid;
  logic read_last;

  always_ff @(posedge input_clock) begin
    if (rst) begin
      expected_seq <= 4'd0;
      fill_bank <= 1'b0;
      bank_full <= 2'b00;
      pred_valid <= 1'b0;
    end else begin
      if (take_last) begin
        expected_seq <= expected_seq + 4'd1;
        fill_bank <= ~fill_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (take_last & fill_bank == 1'(bank)) begin
          bank_full[bank] <= 1'b1;
        end else if (read_last & read_bank == 1'(bank)) begin
          bank_full[bank] <= 1'b0;
        end
      end
      if (take) begin
        pred_valid <= 1'b1;
      end else if (pred_ready) begin
        pred_valid <= 1'b0;
      end
    end
  end

  // forwarded P row
  logic pred_clock;

  wme_clock_gate u_pred_gate (
    .clk(clk),
    .enable(run & take),
    .test_enable(scan_en),
    .gclk(pred_clock)
  );

  always_ff @(posedge pred_clock) begin
    pred_block <= in_block;
    pred_row <= in_row;
    pred <= in_pixels;
  end

  // prediction banks, one clock gate a row
  diff_row_t bank_rows [2][8];
  block_t bank_block [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic row_clock;
      diff_row_t row_pixels;

      wme_clock_gate u_row_gate (
        .clk(clk),
        .enable(run & take & fill_bank == 1'(bank) & in_row == 3'(row)),
        .test_enable(scan_en),
        .gclk(row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_pixels <= in_pixels;
      end

      assign bank_rows[bank][row] = row_pixels;

      if (row == 0) begin : g_block
        block_t row_block;

        always_ff @(posedge row_clock) begin
          row_block <= in_block;
        end

        assign bank_block[bank] = row_block;
      end
    end
  end

  // column read
  // Row 7 of a bank that is still filling comes straight from the input, so the vertical pass can
  // start in the cycle that takes the block's last row.
  logic [2:0] read_column;
  logic read_ready;
  work_row_t column_in;

  assign read_ready = bank_full[read_bank] | (take_last & fill_bank == read_bank);
  assign read_start = read_column == 3'd0 & read_ready;
  assign read_column_valid = read_start | read_column != 3'd0;
  assign read_last = advance & read_column == 3'd7;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      column_in[row] = work_t'(bank_rows[read_bank][row][read_column]);
    end
    if (bank_full[read_bank]) begin
      column_in[7] = work_t'(bank_rows[read_bank][7][read_column]);
    end else begin
      column_in[7] = work_t'(in_pixels[read_column]);
    end
  end

  // stall and engine clocks
  logic shift;
  logic flip;
  logic vertical_valid;
  logic [2:0] load_count;
  logic [2:0] unload_row;
  logic unloading;
  logic mode;
  logic horizontal_valid;
  logic control_clock;
  logic vertical_clock;
  logic transpose_clock;
  logic horizontal_clock;
  logic output_clock;

  assign advance = ~coef_valid | coef_ready;
  assign shift = vertical_valid | (unloading & load_count == 3'd0);
  assign flip = vertical_valid & load_count == 3'd7;

  wme_clock_gate u_control_gate (
    .clk(clk),
    .enable(run & (advance | rst)),
    .test_enable(scan_en),
    .gclk(control_clock)
  );

  wme_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(run & advance & read_column_valid),
    .test_enable(scan_en),
    .gclk(vertical_clock)
  );

  wme_clock_gate u_transpose_gate (
    .clk(clk),
    .enable(run & advance & shift),
    .test_enable(scan_en),
    .gclk(transpose_clock)
  );

  wme_clock_gate u_horizontal_gate (
    .clk(clk),
    .enable(run & advance & unloading & shift),
    .test_enable(scan_en),
    .gclk(horizontal_clock)
  );

  wme_clock_gate u_output_gate (
    .clk(clk),
    .enable(run & advance & horizontal_valid),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  // transpose control
  // Each shift takes the vertical result, if any, and sends out the oldest row of the previous
  // block while one is left. Those rows shift out alone only until the next block's first column
  // enters, and from then on the transpose shifts for columns alone, so that after the eighth
  // column it holds exactly the new block whatever the gap before it.
  always_ff @(posedge control_clock) begin
    if (rst) begin
      read_column <= 3'd0;
      read_bank <= 1'b0;
      vertical_valid <= 1'b0;
      load_count <= 3'd0;
      unload_row <= 3'd0;
      unloading <= 1'b0;
      mode <= 1'b0;
      horizontal_valid <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      if (read_column_valid) begin
        read_column <= read_column + 3'd1;
      end
      if (read_column == 3'd7) begin
        read_bank <= ~read_bank;
      end
      vertical_valid <= read_column_valid;
      if (vertical_valid) begin
        load_count <= load_count + 3'd1;
      end
      if (flip) begin
        mode <= ~mode;
        unloading <= 1'b1;
        unload_row <= 3'd0;
      end else if (shift & unloading) begin
        unloading <= unload_row != 3'd7;
        unload_row <= unload_row + 3'd1;
      end
      horizontal_valid <= unloading & shift;
      coef_valid <= horizontal_valid;
    end
  end

  // vertical pass, first half
  vertical_half_t vertical_half;
  block_t load_block;
  work_half_t column_first;

  assign column_first = forward_first(column_in);

  always_ff @(posedge vertical_clock) begin
    for (int index = 0; index < 12; index++) begin
      vertical_half[index] <= vertical_half_word_t'(column_first[index]);
    end
  end

  always_ff @(posedge control_clock) begin
    if (advance & read_start) begin
      load_block <= bank_block[read_bank];
    end
  end

  // vertical pass, second half into the transpose
  work_half_t vertical_half_wide;
  work_row_t column_second;
  vertical_vector_t column_result;

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      vertical_half_wide[index] = work_t'(vertical_half[index]);
    end
    column_second = forward_second(vertical_half_wide);
    for (int row = 0; row < 8; row++) begin
      column_result[row] = vertical_word_t'(column_second[row]);
    end
  end

  // transpose: shift left with columns entering at column 7, or shift up with columns entering at row 7
  vertical_word_t transpose [8][8];
  vertical_vector_t row_out;
  block_t unload_block;

  for (genvar r = 0; r < 8; r++) begin : g_transpose_row
    for (genvar c = 0; c < 8; c++) begin : g_transpose_col
      vertical_word_t left_source;
      vertical_word_t up_source;

      if (c == 7) begin : g_right_edge
        assign left_source = column_result[r];
      end else begin : g_inner_left
        assign left_source = transpose[r][c+1];
      end

      if (r == 7) begin : g_bottom_edge
        assign up_source = column_result[c];
      end else begin : g_inner_up
        assign up_source = transpose[r+1][c];
      end

      always_ff @(posedge transpose_clock) begin
        transpose[r][c] <= mode ? up_source : left_source;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row_out[index] = mode ? transpose[0][index] : transpose[index][0];
    end
  end

  always_ff @(posedge control_clock) begin
    if (advance & flip) begin
      unload_block <= load_block;
    end
  end

  // horizontal pass, first half
  horizontal_half_t horizontal_half;
  block_t horizontal_block;
  logic [2:0] horizontal_row;
  work_row_t row_in;
  work_half_t row_first;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row_in[index] = work_t'(row_out[index]);
    end
    row_first = forward_first(row_in);
  end

  always_ff @(posedge horizontal_clock) begin
    horizontal_block <= unload_block;
    horizontal_row <= unload_row;
    for (int index = 0; index < 12; index++) begin
      horizontal_half[index] <= horizontal_half_word_t'(row_first[index]);
    end
  end

  // horizontal pass, second half
  work_half_t horizontal_half_wide;
  work_row_t row_second;

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      horizontal_half_wide[index] = work_t'(horizontal_half[index]);
    end
    row_second = forward_second(horizontal_half_wide);
  end

  always_ff @(posedge output_clock) begin
    coef_block <= horizontal_block;
    coef_row <= horizontal_row;
    for (int col = 0; col < 8; col++) begin
      coefs[col] <= level_t'(row_second[col]);
    end
  end

endmodule
