// Reconstruction of the new difference sat8(P + r) and the write-back buffers.
// P rows of every block wait in a small ring of block slots until the block's residual columns arrive.
// Each column rotates the slot's rows by one sample and puts the new difference at the top, so after
// column 7 the slot holds the new block in raster order, its edges go to intra prediction and its rows
// are written into the block's quarter of a tile slot in wbuf0 or wbuf1.
module wme_recon
  import wme_pkg::*;
#(
  parameter int DEPTH = 4
)
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  logic pred_valid,
  output logic pred_ready,
  input  block_t pred_block,
  input  logic [2:0] pred_row,
  input  diff_row_t pred,

  input  logic residual_valid,
  output logic residual_ready,
  input  block_t residual_block,
  input  logic [2:0] residual_col,
  input  residual_col_t residual,

  output logic edge_valid,
  output block_t edge_block,
  output diff_row_t edge_right,
  output diff_row_t edge_bottom,

  output logic tile_valid,
  input  logic tile_ready,
  output block_t tile_block,
  output logic [3:0] tile_slot,
  input  logic [4:0] tiles_drained,

  input  logic wbuf_read,
  input  logic [3:0] wbuf_slot,
  input  logic [4:0] wbuf_word,
  output logic wbuf_grant,
  output logic [63:0] wbuf_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  function automatic diff_t saturate8(diff_t p, residual_t r);
    logic signed [10:0] sum;
    sum = 11'(p) + 11'(r);
    if (sum > 11'sd127) begin
      return 8'sd127;
    end else if (sum < -11'sd128) begin
      return -8'sd128;
    end
    return sum[7:0];
  endfunction

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // block slots
  diff_row_t slot_rows [DEPTH][8];
  block_t slot_block [DEPTH];
  logic [INDEX_BITS:0] pred_pointer;
  logic [INDEX_BITS:0] column_pointer;
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS-1:0] pred_index;
  logic [INDEX_BITS-1:0] column_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [2:0] write_row;
  logic ring_full;

  assign pred_index = pred_pointer[INDEX_BITS-1:0];
  assign column_index = column_pointer[INDEX_BITS-1:0];
  assign write_index = write_pointer[INDEX_BITS-1:0];

  // With the ring full, P row r of the next block enters the slot being written once row r has been
  // written out, which lets four slots keep the inter pace. The test takes the registered row count
  // alone, to keep the write master's ready out of this path.
  assign ring_full = (pred_pointer ^ write_pointer) == {1'b1, INDEX_BITS'(0)};
  assign pred_ready = ~ring_full | pred_row < write_row;
  assign residual_ready = column_pointer != pred_pointer;

  logic pred_take;
  logic residual_take;

  assign pred_take = pred_valid & pred_ready;
  assign residual_take = residual_valid & residual_ready;

  // new difference of one column, whose P samples are always sample 0 of the slot's rows
  diff_row_t column_new;
  diff_row_t bottom_next;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      column_new[r] = saturate8(slot_rows[column_index][r][0], residual[r]);
    end
    for (int x = 0; x < 7; x++) begin
      bottom_next[x] = slot_rows[column_index][7][x + 1];
    end
    bottom_next[7] = column_new[7];
  end

  // slot rows and descriptors, one clock gate a row
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic column_load;
    logic block_clock;
    block_t descriptor;

    assign column_load = residual_take & column_index == INDEX_BITS'(i);

    for (genvar r = 0; r < 8; r++) begin : g_row
      logic pred_load;
      logic row_clock;
      diff_row_t row_pixels;

      assign pred_load = pred_take & pred_index == INDEX_BITS'(i) & pred_row == 3'(r);

      wme_clock_gate u_row_gate (
        .clk(clk),
        .enable(run & (pred_load | column_load)),
        .test_enable(scan_en),
        .gclk(row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_pixels <= column_load ? {column_new[r], row_pixels[7:1]} : pred;
      end

      assign slot_rows[i][r] = row_pixels;
    end

    wme_clock_gate u_block_gate (
      .clk(clk),
      .enable(run & column_load),
      .test_enable(scan_en),
      .gclk(block_clock)
    );

    always_ff @(posedge block_clock) begin
      descriptor <= residual_block;
    end

    assign slot_block[i] = descriptor;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pred_pointer <= '0;
      column_pointer <= '0;
    end else begin
      if (pred_take && pred_row == 3'd7) begin
        pred_pointer <= pred_pointer + 1'b1;
      end
      if (residual_take && residual_col == 3'd7) begin
        column_pointer <= column_pointer + 1'b1;
      end
    end
  end

  // edges
  always_ff @(posedge gclk) begin
    if (rst) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= residual_take & (residual_col == 3'd7);
    end
  end

  logic edge_clock;

  wme_clock_gate u_edge_gate (
    .clk(clk),
    .enable(run & residual_take & residual_col == 3'd7),
    .test_enable(scan_en),
    .gclk(edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    edge_block <= residual_block;
    edge_right <= column_new;
    edge_bottom <= bottom_next;
  end

  // write-back of finished blocks, one row a cycle
  logic [4:0] tiles_filled;
  logic [4:0] tiles_held;
  block_t write_block;
  logic write_ready;
  logic slot_free;
  logic tile_free;
  logic write_go;
  logic tile_load;
  logic [3:0] write_slot;
  logic [7:0] write_address;
  logic [63:0] write_data;

  assign write_block = slot_block[write_index];
  assign write_ready = write_pointer != column_pointer;
  assign tiles_held = tiles_filled - tiles_drained;
  assign slot_free = (write_block.blk != 2'd0) | (tiles_held != 5'd16);
  assign tile_free = ~(write_block.blk == 2'd3 && write_row == 3'd7) | ~tile_valid | tile_ready;
  assign write_go = write_ready & slot_free & tile_free;
  assign tile_load = write_go & write_block.blk == 2'd3 & write_row == 3'd7;
  assign write_slot = tiles_filled[3:0];
  assign write_address = {write_slot[2:0], write_block.blk[1], write_row, write_block.blk[0]};
  assign write_data = slot_rows[write_index][write_row];

  logic write_clock;

  wme_clock_gate u_write_gate (
    .clk(clk),
    .enable(run & (write_go | rst)),
    .test_enable(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_row <= rst ? 3'd0 : write_row + 3'd1;
  end

  always_ff @(posedge write_clock) begin
    if (rst) begin
      write_pointer <= '0;
      tiles_filled <= 5'd0;
    end else if (write_row == 3'd7) begin
      write_pointer <= write_pointer + 1'b1;
      if (write_block.blk == 2'd3) begin
        tiles_filled <= tiles_filled + 5'd1;
      end
    end
  end

  // tile_slot copies tiles_filled, so it stays on the write gate to avoid hold cells on the copy
  always_ff @(posedge write_clock) begin
    if (tile_load) begin
      tile_slot <= write_slot;
    end
  end

  // finished tiles
  always_ff @(posedge gclk) begin
    if (rst) begin
      tile_valid <= 1'b0;
    end else if (tile_load) begin
      tile_valid <= 1'b1;
    end else if (tile_ready) begin
      tile_valid <= 1'b0;
    end
  end

  logic tile_clock;

  wme_clock_gate u_tile_gate (
    .clk(clk),
    .enable(run & tile_load),
    .test_enable(scan_en),
    .gclk(tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_block <= write_block;
  end

  // buffer macros, where a read waits while we write the same macro
  logic write_enable0;
  logic write_enable1;
  logic read_enable0;
  logic read_enable1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic read_select;

  assign write_enable0 = run & write_go & ~write_slot[3];
  assign write_enable1 = run & write_go & write_slot[3];
  assign wbuf_grant = run & wbuf_read & ~(write_go & (write_slot[3] == wbuf_slot[3]));
  assign read_enable0 = wbuf_grant & ~wbuf_slot[3];
  assign read_enable1 = wbuf_grant & wbuf_slot[3];

  wme_sram_sp wbuf0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_enable0 | read_enable0),
    .write(write_enable0),
    .address(write_enable0 ? write_address : {wbuf_slot[2:0], wbuf_word}),
    .write_data(write_data),
    .read_data(read_data0)
  );

  wme_sram_sp wbuf1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_enable1 | read_enable1),
    .write(write_enable1),
    .address(write_enable1 ? write_address : {wbuf_slot[2:0], wbuf_word}),
    .write_data(write_data),
    .read_data(read_data1)
  );

  always_ff @(posedge gclk) begin
    if (wbuf_grant) begin
      read_select <= wbuf_slot[3];
    end
  end

  assign wbuf_data = read_select ? read_data1 : read_data0;

endmodule
