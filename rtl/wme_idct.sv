// Inverse 8x8 transform of the dequantized change, bit-exact to the model's inverse_transform.
// Rows go through the row butterfly as they arrive and load a shift-register transpose. Once a block
// is loaded, its columns shift out one a cycle into the column butterfly while the next block's rows
// load behind them, because the shift direction alternates from block to block. The +32 of the final
// rounding rides on the DC coefficient, since the inverse butterfly passes d[0] unchanged to every output.
module wme_idct
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  logic scaled_valid,
  output logic scaled_ready,
  input  block_t scaled_block,
  input  logic [2:0] scaled_row,
  input  coef_row_t scaled_coefs,

  output logic residual_valid,
  input  logic residual_ready,
  output block_t residual_block,
  output logic [2:0] residual_col,
  output residual_col_t residual
);

  // word widths for 16-bit inputs (worst-case gains of the two passes):
  // row pass halves 18 bits, row results 19, column pass halves 21, column results 22
  typedef logic signed [21:0] work_t;
  typedef work_t [7:0] work_row_t;
  typedef logic signed [17:0] row_half_word_t;
  typedef logic signed [18:0] row_word_t;
  typedef logic signed [20:0] column_half_word_t;
  typedef row_half_word_t [7:0] row_half_t;
  typedef row_word_t [7:0] row_vector_t;
  typedef column_half_word_t [7:0] column_half_t;

  // inverse butterfly, first half: even part b0 b2 b4 b6, odd part a1 a3 a5 a7
  function automatic work_row_t inverse_first(input work_row_t d, input work_t bias);
    work_row_t half;
    half[0] = d[0] + d[4] + d[2] + (d[6] >>> 1) + bias;
    half[1] = d[0] - d[4] + (d[2] >>> 1) - d[6] + bias;
    half[2] = d[0] - d[4] - (d[2] >>> 1) + d[6] + bias;
    half[3] = d[0] + d[4] - d[2] - (d[6] >>> 1) + bias;
    half[4] = d[5] - d[3] - d[7] - (d[7] >>> 1);
    half[5] = d[1] + d[7] - d[3] - (d[3] >>> 1);
    half[6] = d[7] - d[1] + d[5] + (d[5] >>> 1);
    half[7] = d[3] + d[5] + d[1] + (d[1] >>> 1);
    return half;
  endfunction

  // second half: b1 b3 b5 b7 folded into the output sums
  function automatic work_row_t inverse_second(input work_row_t half);
    work_row_t x;
    x[0] = half[0] + half[7] - (half[4] >>> 2);
    x[1] = half[1] + (half[5] >>> 2) - half[6];
    x[2] = half[2] + half[5] + (half[6] >>> 2);
    x[3] = half[3] + half[4] + (half[7] >>> 2);
    x[4] = half[3] - half[4] - (half[7] >>> 2);
    x[5] = half[2] - half[5] - (half[6] >>> 2);
    x[6] = half[1] - (half[5] >>> 2) + half[6];
    x[7] = half[0] - half[7] + (half[4] >>> 2);
    return x;
  endfunction

  // stall and clocks
  logic advance;
  logic take;
  logic shift;
  logic flip;
  logic first_row;
  logic [2:0] load_count;
  logic [2:0] unload_column;
  logic unloading;
  logic row_valid;
  logic mode;
  logic column_valid;
  logic control_clock;
  logic row_clock;
  logic transpose_clock;
  logic column_clock;
  logic output_clock;

  assign advance = ~residual_valid | residual_ready;
  assign scaled_ready = advance;
  assign take = scaled_valid & scaled_ready;
  assign shift = row_valid | (unloading & load_count == 3'd0);
  assign flip = row_valid & load_count == 3'd7;
  assign first_row = scaled_row == 3'd0;

  wme_clock_gate u_control_gate (
    .clk(clk),
    .enable(run & (advance | rst)),
    .test_enable(scan_en),
    .gclk(control_clock)
  );

  wme_clock_gate u_row_gate (
    .clk(clk),
    .enable(run & take),
    .test_enable(scan_en),
    .gclk(row_clock)
  );

  wme_clock_gate u_transpose_gate (
    .clk(clk),
    .enable(run & advance & shift),
    .test_enable(scan_en),
    .gclk(transpose_clock)
  );

  wme_clock_gate u_column_gate (
    .clk(clk),
    .enable(run & advance & unloading & shift),
    .test_enable(scan_en),
    .gclk(column_clock)
  );

  wme_clock_gate u_output_gate (
    .clk(clk),
    .enable(run & advance & column_valid),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  // transpose control
  // Each shift takes the held row, if any, and sends out the oldest column of the previous block
  // while one is left. Those columns shift out alone only until the next block's first row enters,
  // and from then on the transpose shifts for rows alone, so that after the eighth row it holds
  // exactly the new block whatever the gap before it.
  always_ff @(posedge control_clock) begin
    if (rst) begin
      load_count <= 3'd0;
      unload_column <= 3'd0;
      unloading <= 1'b0;
      row_valid <= 1'b0;
      mode <= 1'b0;
      column_valid <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      row_valid <= take;
      if (row_valid) begin
        load_count <= load_count + 3'd1;
      end
      if (flip) begin
        mode <= ~mode;
        unloading <= 1'b1;
        unload_column <= 3'd0;
      end else if (shift & unloading) begin
        unloading <= unload_column != 3'd7;
        unload_column <= unload_column + 3'd1;
      end
      column_valid <= unloading & shift;
      residual_valid <= column_valid;
    end
  end

  // row pass, first half on the way in
  row_half_t row_half;
  block_t row_block;
  work_row_t row_in;
  work_row_t row_first;

  always_comb begin
    for (int col = 0; col < 8; col++) begin
      row_in[col] = work_t'(scaled_coefs[col]);
    end
    row_first = inverse_first(row_in, first_row ? work_t'(32) : work_t'(0));
  end

  always_ff @(posedge row_clock) begin
    row_block <= scaled_block;
    for (int index = 0; index < 8; index++) begin
      row_half[index] <= row_half_word_t'(row_first[index]);
    end
  end

  // row pass, second half into the transpose
  work_row_t row_half_wide;
  work_row_t row_second;
  row_vector_t row_result;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row_half_wide[index] = work_t'(row_half[index]);
    end
    row_second = inverse_second(row_half_wide);
    for (int col = 0; col < 8; col++) begin
      row_result[col] = row_word_t'(row_second[col]);
    end
  end

  // transpose: shift left with rows entering at column 7, or shift up with rows entering at row 7
  row_word_t transpose [8][8];
  row_vector_t column_out;
  block_t unload_block;

  for (genvar r = 0; r < 8; r++) begin : g_transpose_row
    for (genvar c = 0; c < 8; c++) begin : g_transpose_col
      row_word_t left_source;
      row_word_t up_source;

      if (c == 7) begin : g_right_edge
        assign left_source = row_result[r];
      end else begin : g_inner_left
        assign left_source = transpose[r][c+1];
      end

      if (r == 7) begin : g_bottom_edge
        assign up_source = row_result[c];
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
      column_out[index] = mode ? transpose[0][index] : transpose[index][0];
    end
  end

  always_ff @(posedge control_clock) begin
    if (advance & flip) begin
      unload_block <= row_block;
    end
  end

  // column pass, first half
  column_half_t column_half;
  block_t column_block;
  logic [2:0] column_index;
  work_row_t column_in;
  work_row_t column_first;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      column_in[index] = work_t'(column_out[index]);
    end
    column_first = inverse_first(column_in, work_t'(0));
  end

  always_ff @(posedge column_clock) begin
    column_block <= unload_block;
    column_index <= unload_column;
    for (int index = 0; index < 8; index++) begin
      column_half[index] <= column_half_word_t'(column_first[index]);
    end
  end

  // column pass, second half, shift by 6 and saturate to 10 bits
  work_row_t column_half_wide;
  work_row_t column_second;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      column_half_wide[index] = work_t'(column_half[index]);
    end
    column_second = inverse_second(column_half_wide);
  end

  always_ff @(posedge output_clock) begin
    residual_block <= column_block;
    residual_col <= column_index;
    for (int row = 0; row < 8; row++) begin
      if ((column_second[row] >>> 6) > work_t'(511)) begin
        residual[row] <= 10'sd511;
      end else if ((column_second[row] >>> 6) < work_t'(-512)) begin
        residual[row] <= 10'sh200;
      end else begin
        residual[row] <= residual_t'(column_second[row] >>> 6);
      end
    end
  end

endmodule
