// Quarter-pel interpolation of the reference difference for inter blocks.
// Every window row gets its horizontal six-tap sums and enters a six-row
// history. Once the sixth row of a block is in, each further row yields one
// P row from the vertical taps over the history, so a 13-row block gives
// rows 0..7 from its rows 5..12. A block without a vertical fraction comes as
// eight rows and each of them is used directly.
module wme_interp
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  logic window_valid,
  output logic window_ready,
  input  block_t window_block,
  input  logic [3:0] window_row,
  input  logic window_last,
  input  diff_t [12:0] window_pixels,

  output logic pred_valid,
  input  logic pred_ready,
  output block_t pred_block,
  output logic [2:0] pred_row,
  output diff_row_t pred
);

  typedef logic signed [8:0] pair_t;
  typedef logic signed [13:0] tap_t;
  typedef logic signed [14:0] tap_pair_t;
  typedef logic signed [19:0] wide_tap_t;

  typedef struct packed {
    diff_t [8:0] pixels;
    tap_t [7:0] taps;
  } history_t;

  // a - 5b + 20c over pair sums of the six taps
  function automatic tap_t combine_pairs(input pair_t outer, input pair_t middle, input pair_t inner);
    logic signed [15:0] sum;
    sum = 16'(outer) - (16'(middle) <<< 2) - 16'(middle) + (16'(inner) <<< 4) + (16'(inner) <<< 2);
    return sum[13:0];
  endfunction


  function automatic diff_t saturate8(input logic signed [15:0] value);
    if (value > 16'sd127) begin
      return 8'sd127;
    end
    if (value < -16'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // half-pel rounding of a single six-tap sum
  function automatic diff_t round_half(input tap_t value);
    logic signed [14:0] sum;
    sum = 15'(value) + 15'sd16;
    return saturate8(16'(sum >>> 5));
  endfunction

  // centre half-pel rounding of the six-tap sum of six-tap sums, given as two parts
  function automatic diff_t round_centre(input wide_tap_t low, input wide_tap_t high);
    logic signed [20:0] sum;
    sum = 21'(low) + 21'(high) + 21'sd512;
    return saturate8(16'(sum >>> 10));
  endfunction

  function automatic diff_t average(input diff_t a, input diff_t b);
    logic signed [9:0] sum;
    sum = 10'(a) + 10'(b) + 10'sd1;
    return sum[8:1];
  endfunction

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // the pipeline moves as one while the skid register is empty
  logic advance;
  logic accept;
  logic skid_valid;

  assign advance = ~skid_valid;
  assign window_ready = advance;
  assign accept = window_valid & advance;

  // block descriptors, one entry a block in flight
  block_t blocks [2];
  logic block_write;
  logic block_read;
  logic in_block;
  logic output_done;

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_block <= 1'b0;
      block_write <= 1'b0;
    end else if (accept) begin
      in_block <= ~window_last;
      if (!in_block) begin
        block_write <= ~block_write;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_block
    logic block_clock;
    block_t entry_block;

    wme_clock_gate u_block_gate (
      .clk(clk),
      .enable(run & (accept & ~in_block & (block_write == 1'(entry)))),
      .test_enable(scan_en),
      .gclk(block_clock)
    );

    always_ff @(posedge block_clock) begin
      entry_block <= window_block;
    end

    assign blocks[entry] = entry_block;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      block_read <= 1'b0;
    end else if (output_done) begin
      block_read <= ~block_read;
    end
  end

  assign pred_block = blocks[block_read];

  // row bookkeeping
  logic [1:0] x_fraction;
  logic [1:0] y_fraction;
  logic input_trigger;
  logic [2:0] input_row;

  assign x_fraction = window_block.side.mvx[1:0];
  assign y_fraction = window_block.side.mvy[1:0];
  assign input_trigger = (y_fraction == 2'd0) || (window_row >= 4'd5);
  assign input_row = (y_fraction == 2'd0) ? 3'(window_row - 4'd2) : 3'(window_row - 4'd5);

  // stage 1: pair sums of the horizontal taps
  logic stage1_clock;
  logic stage1_valid;
  logic stage1_trigger;
  logic [2:0] stage1_row;
  logic [3:0] stage1_fraction;
  diff_t [8:0] stage1_pixels;
  pair_t [7:0] stage1_outer;
  pair_t [7:0] stage1_middle;
  pair_t [7:0] stage1_inner;

  // Stages 1 and 2 share a gate, which keeps the copy of stage 1 into the history within one
  // gate. The enable is the union of their loads, so the loads stay below.
  wme_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(run & (advance & (window_valid | stage1_valid))),
    .test_enable(scan_en),
    .gclk(stage1_clock)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge stage1_clock) begin
    if (accept) begin
      stage1_trigger <= input_trigger;
      stage1_row <= input_row;
      stage1_fraction <= {x_fraction, y_fraction};
      for (int column = 0; column < 9; column++) begin
        stage1_pixels[column] <= window_pixels[column + 2];
      end
      for (int column = 0; column < 8; column++) begin
        stage1_outer[column] <= 9'(window_pixels[column]) + 9'(window_pixels[column + 5]);
        stage1_middle[column] <= 9'(window_pixels[column + 1]) + 9'(window_pixels[column + 4]);
        stage1_inner[column] <= 9'(window_pixels[column + 2]) + 9'(window_pixels[column + 3]);
      end
    end
  end

  // stage 2: horizontal six-tap sums into the row history
  history_t history [6];
  logic stage2_valid;
  logic [2:0] stage2_row;
  logic [3:0] stage2_fraction;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid & stage1_trigger;
    end
  end

  always_ff @(posedge stage1_clock) begin
    if (advance && stage1_valid) begin
      stage2_row <= stage1_row;
      stage2_fraction <= stage1_fraction;
      for (int age = 0; age < 5; age++) begin
        history[age] <= history[age + 1];
      end
      history[5].pixels <= stage1_pixels;
      for (int column = 0; column < 8; column++) begin
        history[5].taps[column] <= combine_pairs(stage1_outer[column], stage1_middle[column],
                                                 stage1_inner[column]);
      end
    end
  end

  // stage 3: pair sums of the vertical taps, picks of the full-pel rows
  logic stage3_clock;
  logic stage3_valid;
  logic [2:0] stage3_row;
  logic [3:0] stage3_fraction;
  pair_t [8:0] stage3_outer;
  pair_t [8:0] stage3_middle;
  pair_t [8:0] stage3_inner;
  tap_pair_t [7:0] stage3_wide_outer;
  tap_pair_t [7:0] stage3_wide_middle;
  tap_pair_t [7:0] stage3_wide_inner;
  diff_t [7:0] stage3_full;
  diff_t [7:0] stage3_right;
  diff_t [7:0] stage3_below;
  tap_t [7:0] stage3_across;
  tap_t [7:0] stage3_across_below;
  logic current_only;

  // without a vertical fraction the newest row is the output row
  assign current_only = (stage2_fraction[1:0] == 2'd0);

  wme_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(run & (advance & stage2_valid)),
    .test_enable(scan_en),
    .gclk(stage3_clock)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clock) begin
    stage3_row <= stage2_row;
    stage3_fraction <= stage2_fraction;
    for (int column = 0; column < 9; column++) begin
      stage3_outer[column] <= 9'(history[0].pixels[column]) + 9'(history[5].pixels[column]);
      stage3_middle[column] <= 9'(history[1].pixels[column]) + 9'(history[4].pixels[column]);
      stage3_inner[column] <= 9'(history[2].pixels[column]) + 9'(history[3].pixels[column]);
    end
    for (int column = 0; column < 8; column++) begin
      stage3_wide_outer[column] <= 15'(history[0].taps[column]) + 15'(history[5].taps[column]);
      stage3_wide_middle[column] <= 15'(history[1].taps[column]) + 15'(history[4].taps[column]);
      stage3_wide_inner[column] <= 15'(history[2].taps[column]) + 15'(history[3].taps[column]);
      stage3_full[column] <= current_only ? history[5].pixels[column] : history[2].pixels[column];
      stage3_right[column] <= current_only ? history[5].pixels[column + 1]
                                           : history[2].pixels[column + 1];
      stage3_below[column] <= history[3].pixels[column];
      stage3_across[column] <= current_only ? history[5].taps[column] : history[2].taps[column];
      stage3_across_below[column] <= history[3].taps[column];
    end
  end

  // stage 4: vertical six-tap sums, the centre sum in two parts, rounding of the horizontal half-pels
  logic stage4_clock;
  logic stage4_valid;
  logic [2:0] stage4_row;
  logic [3:0] stage4_fraction;
  tap_t [8:0] stage4_vertical;
  wide_tap_t [7:0] stage4_centre_low;
  wide_tap_t [7:0] stage4_centre_high;
  diff_t [7:0] stage4_full;
  diff_t [7:0] stage4_right;
  diff_t [7:0] stage4_below;
  diff_t [7:0] stage4_across;
  diff_t [7:0] stage4_across_below;

  wme_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(run & (advance & stage3_valid)),
    .test_enable(scan_en),
    .gclk(stage4_clock)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge stage4_clock) begin
    stage4_row <= stage3_row;
    stage4_fraction <= stage3_fraction;
    for (int column = 0; column < 9; column++) begin
      stage4_vertical[column] <= combine_pairs(stage3_outer[column], stage3_middle[column],
                                               stage3_inner[column]);
    end
    for (int column = 0; column < 8; column++) begin
      stage4_centre_low[column] <= 20'(stage3_wide_outer[column]) - 20'(stage3_wide_middle[column]);
      stage4_centre_high[column] <= (20'(stage3_wide_inner[column]) <<< 4) + (20'(stage3_wide_inner[column]) <<< 2)
                                  - (20'(stage3_wide_middle[column]) <<< 2);
      stage4_across[column] <= round_half(stage3_across[column]);
      stage4_across_below[column] <= round_half(stage3_across_below[column]);
    end
    stage4_full <= stage3_full;
    stage4_right <= stage3_right;
    stage4_below <= stage3_below;
  end

  // stage 5: rounding of the vertical and centre half-pels, operand choice
  logic stage5_clock;
  logic stage5_valid;
  logic [2:0] stage5_row;
  diff_t [7:0] stage5_first;
  diff_t [7:0] stage5_second;
  diff_t [8:0] vertical_half;
  diff_t [7:0] centre_half;

  wme_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(run & (advance & stage4_valid)),
    .test_enable(scan_en),
    .gclk(stage5_clock)
  );

  always_comb begin
    for (int column = 0; column < 9; column++) begin
      vertical_half[column] = round_half(stage4_vertical[column]);
    end
    for (int column = 0; column < 8; column++) begin
      centre_half[column] = round_centre(stage4_centre_low[column], stage4_centre_high[column]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else if (advance) begin
      stage5_valid <= stage4_valid;
    end
  end

  // a full or half-pel sample is averaged with itself
  always_ff @(posedge stage5_clock) begin
    stage5_row <= stage4_row;
    for (int column = 0; column < 8; column++) begin
      case (stage4_fraction)
        4'b00_00: begin
          stage5_first[column] <= stage4_full[column];
          stage5_second[column] <= stage4_full[column];
        end
        4'b00_01: begin
          stage5_first[column] <= stage4_full[column];
          stage5_second[column] <= vertical_half[column];
        end
        4'b00_10: begin
          stage5_first[column] <= vertical_half[column];
          stage5_second[column] <= vertical_half[column];
        end
        4'b00_11: begin
          stage5_first[column] <= stage4_below[column];
          stage5_second[column] <= vertical_half[column];
        end
        4'b01_00: begin
          stage5_first[column] <= stage4_full[column];
          stage5_second[column] <= stage4_across[column];
        end
        4'b01_01: begin
          stage5_first[column] <= stage4_across[column];
          stage5_second[column] <= vertical_half[column];
        end
        4'b01_10: begin
          stage5_first[column] <= vertical_half[column];
          stage5_second[column] <= centre_half[column];
        end
        4'b01_11: begin
          stage5_first[column] <= vertical_half[column];
          stage5_second[column] <= stage4_across_below[column];
        end
        4'b10_00: begin
          stage5_first[column] <= stage4_across[column];
          stage5_second[column] <= stage4_across[column];
        end
        4'b10_01: begin
          stage5_first[column] <= stage4_across[column];
          stage5_second[column] <= centre_half[column];
        end
        4'b10_10: begin
          stage5_first[column] <= centre_half[column];
          stage5_second[column] <= centre_half[column];
        end
        4'b10_11: begin
          stage5_first[column] <= centre_half[column];
          stage5_second[column] <= stage4_across_below[column];
        end
        4'b11_00: begin
          stage5_first[column] <= stage4_right[column];
          stage5_second[column] <= stage4_across[column];
        end
        4'b11_01: begin
          stage5_first[column] <= stage4_across[column];
          stage5_second[column] <= vertical_half[column + 1];
        end
        4'b11_10: begin
          stage5_first[column] <= centre_half[column];
          stage5_second[column] <= vertical_half[column + 1];
        end
        default: begin
          stage5_first[column] <= vertical_half[column + 1];
          stage5_second[column] <= stage4_across_below[column];
        end
      endcase
    end
  end

  // output register and skid register
  logic output_clock;
  diff_row_t averaged;
  logic out_valid;
  logic [2:0] out_row;
  diff_row_t out_pred;
  logic [2:0] skid_row;
  diff_row_t skid_pred;
  logic arriving;
  logic out_taken;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      averaged[column] = average(stage5_first[column], stage5_second[column]);
    end
  end

  assign arriving = stage5_valid & advance;
  assign out_taken = out_valid & pred_ready;
  assign output_done = out_taken & (out_row == 3'd7);

  // The enable leaves out pred_ready, which comes through the forward transform, so the
  // conditions on pred_ready stay below. The skid register shares the gate to keep its copy
  // into the output register within one gate.
  wme_clock_gate u_output_gate (
    .clk(clk),
    .enable(run & (skid_valid | stage5_valid)),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_valid && !pred_ready) begin
      if (arriving) begin
        skid_valid <= 1'b1;
      end
    end else if (skid_valid) begin
      out_valid <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= arriving;
    end
  end

  always_ff @(posedge output_clock) begin
    if (out_valid && !pred_ready) begin
      if (arriving) begin
        skid_row <= stage5_row;
        skid_pred <= averaged;
      end
    end else if (skid_valid) begin
      out_row <= skid_row;
      out_pred <= skid_pred;
    end else begin
      out_row <= stage5_row;
      out_pred <= averaged;
    end
  end

  assign pred_valid = out_valid;
  assign pred_row = out_row;
  assign pred = out_pred;

endmodule
