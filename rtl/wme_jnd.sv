// Just-noticeable-difference strength of each block.
// The AC energy is summed over the block's 16 level beats, then a short
// sequence forms the three table indexes, looks them up and multiplies the
// entries in two steps. Header tokens keep their place in the stream, and a
// token with commit loads the active tables from the shadow copies as it
// leaves, after the blocks before it have read the old ones.
module wme_jnd
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  table16_t luma_table,
  input  table16_t energy_table,
  input  table16_t motion_table,

  input  logic level_valid,
  output logic level_ready,
  input  logic level_header,
  input  logic level_commit,
  input  logic level_first,
  input  block_t level_block,
  input  level_t [LANES-1:0] level_values,

  output logic strength_valid,
  input  logic strength_ready,
  output logic strength_header,
  output logic strength_commit,
  output block_t strength_block,
  output logic [7:0] strength
);

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // input beat: magnitudes summed in pairs
  logic level_take;
  logic [3:0] beat_count;
  logic [3:0] beat;
  logic [LANES-1:0] [15:0] magnitude;
  logic input_valid;
  logic input_header;
  logic input_commit;
  logic input_first;
  logic input_last;
  logic [16:0] input_pair0;
  logic [16:0] input_pair1;
  logic input_advance;
  block_t held_block;
  logic compute_valid;
  logic input_clock;
  logic held_clock;

  assign beat = level_first ? 4'd0 : beat_count;
  assign input_advance = !(input_last | input_header) | !compute_valid;
  assign level_ready = !input_valid | input_advance;
  assign level_take = level_valid & level_ready;

  // scan position 0 (the DC level) is left out of the energy
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (level_values[lane][15]) begin
        magnitude[lane] = 16'd0 - level_values[lane];
      end else begin
        magnitude[lane] = level_values[lane];
      end
    end
    if (level_first) begin
      magnitude[0] = '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      input_valid <= 1'b0;
      beat_count <= '0;
    end else begin
      input_valid <= level_take | (input_valid & !input_advance);
      if (level_take & !level_header) begin
        beat_count <= beat + 4'd1;
      end
    end
  end

  // beat registers, and the descriptor of the last beat or header
  wme_clock_gate u_input_gate (
    .clk(clk),
    .enable(run & level_take),
    .test_enable(scan_en),
    .gclk(input_clock)
  );

  wme_clock_gate u_held_gate (
    .clk(clk),
    .enable(run & (level_take & (level_header | beat == 4'd15))),
    .test_enable(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge input_clock) begin
    input_header <= level_header;
    input_commit <= level_commit;
    input_first <= level_first & !level_header;
    input_last <= !level_header & (beat == 4'd15);
    input_pair0 <= {1'b0, magnitude[0]} + {1'b0, magnitude[1]};
    input_pair1 <= {1'b0, magnitude[2]} + {1'b0, magnitude[3]};
  end

  always_ff @(posedge held_clock) begin
    held_block <= level_block;
  end

  // energy, at most 63 x 32768 < 2^21
  logic [20:0] energy;
  logic [20:0] energy_sum;
  logic energy_clock;

  assign energy_sum = (input_first ? 21'd0 : energy) + {4'd0, input_pair0} + {4'd0, input_pair1};

  wme_clock_gate u_energy_gate (
    .clk(clk),
    .enable(run & (input_valid & input_advance & !input_header)),
    .test_enable(scan_en),
    .gclk(energy_clock)
  );

  always_ff @(posedge energy_clock) begin
    energy <= energy_sum;
  end

  // motion index of the held block
  logic [13:0] mvx_magnitude;
  logic [11:0] mvy_magnitude;
  logic [14:0] motion_sum;
  logic [3:0] held_motion_index;

  always_comb begin
    mvx_magnitude = held_block.side.mvx[13] ? 14'd0 - held_block.side.mvx : held_block.side.mvx;
    mvy_magnitude = held_block.side.mvy[11] ? 12'd0 - held_block.side.mvy : held_block.side.mvy;
    motion_sum = {1'b0, mvx_magnitude} + {3'd0, mvy_magnitude};
    if (motion_sum[14:8] != 7'd0) begin
      held_motion_index = 4'd15;
    end else begin
      held_motion_index = motion_sum[7:4];
    end
  end

  // strength sequence: lookup, first product, second product
  logic compute_header;
  logic compute_commit;
  logic [1:0] compute_step;
  logic [20:0] compute_energy;
  logic [3:0] compute_motion_index;
  block_t compute_block;
  logic compute_load;
  logic compute_leave;
  logic output_free;
  logic compute_clock;
  logic lookup_clock;

  assign compute_load = input_valid & input_advance & (input_last | input_header);
  assign output_free = !strength_valid | strength_ready;
  assign compute_leave = compute_valid & (compute_header | compute_step == 2'd2) & output_free;

  always_ff @(posedge gclk) begin
    if (rst) begin
      compute_valid <= 1'b0;
    end else if (compute_load) begin
      compute_valid <= 1'b1;
    end else if (compute_leave) begin
      compute_valid <= 1'b0;
    end
  end

  wme_clock_gate u_compute_gate (
    .clk(clk),
    .enable(run & compute_load),
    .test_enable(scan_en),
    .gclk(compute_clock)
  );

  wme_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(run & (compute_load | (compute_valid & compute_step != 2'd2))),
    .test_enable(scan_en),
    .gclk(lookup_clock)
  );

  always_ff @(posedge compute_clock) begin
    compute_header <= input_header;
    compute_commit <= input_commit;
    compute_energy <= energy_sum;
    compute_motion_index <= held_motion_index;
    compute_block <= held_block;
  end

  always_ff @(posedge lookup_clock) begin
    compute_step <= compute_load ? 2'd0 : compute_step + 2'd1;
  end

  // energy index, the bit length capped at 15
  logic [3:0] energy_index;

  always_comb begin
    energy_index = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (compute_energy[bit_index]) begin
        energy_index = 4'(bit_index + 1);
      end
    end
    if (compute_energy[20:15] != 6'd0) begin
      energy_index = 4'd15;
    end
  end

  // active tables
  table16_t luma_active;
  table16_t energy_active;
  table16_t motion_active;
  logic [7:0] luma_entry;
  logic [7:0] energy_entry;
  logic [7:0] motion_entry;
  logic [15:0] first_product;
  logic [23:0] full_product;
  logic table_clock;

  wme_clock_gate u_table_gate (
    .clk(clk),
    .enable(run & ((compute_leave & compute_header & compute_commit) | rst)),
    .test_enable(scan_en),
    .gclk(table_clock)
  );

  always_ff @(posedge table_clock) begin
    luma_active <= rst ? '0 : luma_table;
    energy_active <= rst ? '0 : energy_table;
    motion_active <= rst ? '0 : motion_table;
  end

  // The lookup gate opens for every step of the sequence, so the entries and the product keep
  // their own step conditions.
  always_ff @(posedge lookup_clock) begin
    if (compute_valid & compute_step == 2'd0) begin
      luma_entry <= luma_active[compute_block.side.mean[7:4]];
      energy_entry <= energy_active[energy_index];
      motion_entry <= motion_active[compute_motion_index];
    end
    if (compute_valid & compute_step == 2'd1) begin
      first_product <= luma_entry * energy_entry;
    end
  end

  assign full_product = first_product * motion_entry;

  // strength stream
  always_ff @(posedge gclk) begin
    if (rst) begin
      strength_valid <= 1'b0;
    end else if (compute_leave) begin
      strength_valid <= 1'b1;
    end else if (strength_ready) begin
      strength_valid <= 1'b0;
    end
  end

  logic strength_clock;

  wme_clock_gate u_strength_gate (
    .clk(clk),
    .enable(run & compute_leave),
    .test_enable(scan_en),
    .gclk(strength_clock)
  );

  always_ff @(posedge strength_clock) begin
    strength_header <= compute_header;
    strength_commit <= compute_commit;
    strength_block <= compute_block;
    if (compute_header) begin
      strength <= '0;
    end else if (full_product[23:20] != 4'd0) begin
      strength <= 8'd255;
    end else begin
      strength <= full_product[19:12];
    end
  end

endmodule
