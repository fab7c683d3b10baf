// Keyed watermark levels, four raster positions a cycle.
// A block waits in the next-block register while its seed takes four rounds,
// which overlaps the 16 sign steps of the block before it. The issue stage
// then steps the xorshift state and multiplies the strength by the weights,
// and the output stage rounds and applies the signs. A header token with
// commit loads the active weights and keys as it enters the issue stage, after
// the last weight lookup of the block before it and before the seed of the
// block after it.
module wme_mark
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  table64_t weight_table,
  input  logic [63:0] key_a,
  input  logic [63:0] key_b,
  output logic commit_done,

  input  logic strength_valid,
  output logic strength_ready,
  input  logic strength_header,
  input  logic strength_commit,
  input  block_t strength_block,
  input  logic [7:0] strength,

  output logic mark_valid,
  input  logic mark_ready,
  output logic mark_header,
  output block_t mark_block,
  output logic [3:0] mark_index,
  output logic signed [LANES-1:0] [7:0] mark_w
);

  localparam logic [31:0] SEED_FOR_ZERO = 32'h9e37_79b9;

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // active weights and keys
  table64_t weight_active;
  logic [63:0] key_a_active;
  logic [63:0] key_b_active;

  // next block and its seed
  logic next_valid;
  logic next_header;
  logic next_commit;
  block_t next_block;
  logic [7:0] next_strength;
  logic [2:0] next_round;
  logic [31:0] next_state;
  logic [31:0] next_high;
  logic next_ready;
  logic strength_take;
  logic [63:0] key;

  assign strength_ready = !next_valid;
  assign strength_take = strength_valid & !next_valid;
  assign next_ready = next_valid & (next_header | next_round == 3'd4);
  assign key = strength_block.picture.variant ? key_b_active : key_a_active;

  // stages after the next-block register
  logic issue_valid;
  logic issue_header;
  block_t issue_block;
  logic [7:0] issue_strength;
  logic [31:0] issue_state;
  logic [3:0] issue_beat;
  logic [LANES-1:0] [7:0] issue_weight;
  logic issue_step;
  logic issue_done;
  logic issue_load;
  logic product_valid;
  logic product_header;
  logic [3:0] product_beat;
  logic [LANES-1:0] product_sign;
  logic [LANES-1:0] [15:0] product;
  logic product_free;
  logic output_free;
  logic [31:0] stepped_state;
  logic [3:0] following_beat;

  assign output_free = !mark_valid | mark_ready;
  assign product_free = !product_valid | output_free;
  assign issue_step = issue_valid & product_free;
  assign issue_done = issue_step & (issue_header | issue_beat == 4'd15);
  assign issue_load = next_ready & (!issue_valid | issue_done);
  assign stepped_state = xorshift32(issue_state);
  assign following_beat = issue_beat + 4'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (strength_take) begin
      next_valid <= 1'b1;
    end else if (issue_load) begin
      next_valid <= 1'b0;
    end
  end

  // next block and seed rounds
  logic next_clock;
  logic seed_clock;

  wme_clock_gate u_next_gate (
    .clk(clk),
    .enable(run & strength_take),
    .test_enable(scan_en),
    .gclk(next_clock)
  );

  wme_clock_gate u_seed_gate (
    .clk(clk),
    .enable(run & (strength_take | (next_valid & !next_header & next_round != 3'd4))),
    .test_enable(scan_en),
    .gclk(seed_clock)
  );

  always_ff @(posedge next_clock) begin
    next_header <= strength_header;
    next_commit <= strength_commit;
    next_block <= strength_block;
    next_strength <= strength;
    next_high <= key[63:32] ^ {27'd0, strength_block.picture.session};
  end

  always_ff @(posedge seed_clock) begin
    if (strength_take) begin
      next_round <= '0;
      next_state <= key[31:0] ^ {strength_block.picture.picture, strength_block.mb_y,
                                 strength_block.mb_x, strength_block.blk};
    end else begin
      next_round <= next_round + 3'd1;
      next_state <= xorshift32(next_state) + next_high;
    end
  end

  // commit point
  logic commit_load;
  logic commit_pulse;

  assign commit_load = issue_load & next_header & next_commit;

  always_ff @(posedge gclk) begin
    if (rst) begin
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= commit_load;
    end
  end

  // The weight gate opens whenever a commit token waits in the next-block register, because the
  // issue stage's ready comes from the merge. The load keeps its own condition.
  logic weight_clock;

  wme_clock_gate u_weight_gate (
    .clk(clk),
    .enable(run & ((next_valid & next_header & next_commit) | rst)),
    .test_enable(scan_en),
    .gclk(weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    if (rst) begin
      weight_active <= '0;
      key_a_active <= '0;
      key_b_active <= '0;
    end else if (commit_load) begin
      weight_active <= weight_table;
      key_a_active <= key_a;
      key_b_active <= key_b;
    end
  end

  // The pulse register holds through a stall, so the run gate keeps the
  // output to one clk cycle for the free-running register file.
  assign commit_done = commit_pulse & run;

  // issue: one xorshift step and four weights a cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
    end else if (issue_done) begin
      issue_valid <= 1'b0;
    end
  end

  // The gates from here to the output leave out the merge's ready, so their registers keep their
  // load conditions and hold while a gate is open.
  logic issue_block_clock;
  logic issue_clock;

  wme_clock_gate u_issue_block_gate (
    .clk(clk),
    .enable(run & next_ready),
    .test_enable(scan_en),
    .gclk(issue_block_clock)
  );

  wme_clock_gate u_issue_gate (
    .clk(clk),
    .enable(run & (next_ready | issue_valid)),
    .test_enable(scan_en),
    .gclk(issue_clock)
  );

  always_ff @(posedge issue_block_clock) begin
    if (issue_load) begin
      issue_header <= next_header;
      issue_block <= next_block;
      issue_strength <= next_strength;
    end
  end

  always_ff @(posedge issue_clock) begin
    if (issue_load) begin
      issue_state <= (next_state == 32'd0) ? SEED_FOR_ZERO : next_state;
      issue_beat <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        issue_weight[lane] <= weight_active[lane];
      end
    end else if (issue_step) begin
      issue_state <= stepped_state;
      issue_beat <= following_beat;
      for (int lane = 0; lane < LANES; lane++) begin
        issue_weight[lane] <= weight_active[{following_beat, 2'(lane)}];
      end
    end
  end

  // products
  always_ff @(posedge gclk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (issue_step) begin
      product_valid <= 1'b1;
    end else if (output_free) begin
      product_valid <= 1'b0;
    end
  end

  // a header token carries its picture fields in the product register
  logic product_clock;

  wme_clock_gate u_product_gate (
    .clk(clk),
    .enable(run & issue_valid),
    .test_enable(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (issue_step) begin
      product_header <= issue_header;
      product_beat <= issue_beat;
      product_sign <= stepped_state[LANES-1:0];
      if (issue_header) begin
        product <= {25'd0, issue_block.picture};
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          product[lane] <= issue_strength * issue_weight[lane];
        end
      end
    end
  end

  // rounding and sign
  logic [LANES-1:0] [6:0] magnitude;
  logic [63:0] product_bits;

  assign product_bits = product;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[lane] = 7'((17'(product[lane]) + 17'd512) >> 10);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else if (product_valid & output_free) begin
      mark_valid <= 1'b1;
    end else if (mark_ready) begin
      mark_valid <= 1'b0;
    end
  end

  // output and its descriptor
  logic output_clock;
  logic mark_block_clock;

  wme_clock_gate u_output_gate (
    .clk(clk),
    .enable(run & product_valid),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  wme_clock_gate u_mark_block_gate (
    .clk(clk),
    .enable(run & (product_valid & (product_header | product_beat == 4'd0))),
    .test_enable(scan_en),
    .gclk(mark_block_clock)
  );

  always_ff @(posedge output_clock) begin
    if (product_valid & output_free) begin
      mark_header <= product_header;
      mark_index <= product_beat;
      if (product_header) begin
        mark_w <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          mark_w[lane] <= product_sign[lane] ? 8'd0 - {1'b0, magnitude[lane]} : {1'b0, magnitude[lane]};
        end
      end
    end
  end

  // The issue stage still holds a block's descriptor when that block's first
  // step reaches the output, because the later steps wait behind it. The gate
  // is open only for a header or a first step, so the step needs no test here.
  always_ff @(posedge mark_block_clock) begin
    if (product_valid & output_free) begin
      if (product_header) begin
        mark_block <= '0;
        mark_block.picture <= product_bits[$bits(picture_t)-1:0];
      end else begin
        mark_block <= issue_block;
      end
    end
  end

endmodule
