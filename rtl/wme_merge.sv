// Level change and output levels.
// Watermark rows from the mark stream are paired in order with the drift rows
// of the same block, and dL = W - Ld goes to the dequantizer and into one of
// two scan-ordered block buffers. A full buffer is emitted as 16 beats: the
// coefficient delay is read, the zigzag lanes are selected, then sat16(L + dL)
// is formed into the port register. Header tokens wait in their own register
// until the blocks ahead of them have been emitted.
module wme_merge
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic reset_n_async,
  input  logic run,
  input  logic scan_en,
  input  logic enc_ready_q,

  input  logic mark_valid,
  output logic mark_ready,
  input  logic mark_header,
  input  block_t mark_block,
  input  logic [3:0] mark_index,
  input  logic signed [LANES-1:0] [7:0] mark_w,

  input  logic drift_valid,
  output logic drift_ready,
  input  block_t drift_block,
  input  logic [2:0] drift_row,
  input  coef_row_t drift_levels,

  output logic delay_read,
  output logic [6:0] delay_address,
  input  logic [63:0] delay_data,
  output logic delay_free,

  output logic change_valid,
  input  logic change_ready,
  output block_t change_block,
  output logic [2:0] change_row,
  output coef_row_t change_levels,

  output logic block_emitted,

  output logic enc_valid,
  output logic enc_header,
  output logic enc_first,
  output logic [63:0] enc_level,
  output logic [5:0] enc_qp,
  output logic enc_intra,
  output logic [3:0] enc_mode,
  output logic [3:0] enc_avail,
  output logic [13:0] enc_mvx,
  output logic [11:0] enc_mvy,
  output logic [7:0] enc_mean
);

  // H.264 8x8 frame zigzag scan: raster position of each scan index
  localparam logic [5:0] RASTER_OF_SCAN [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // watermark rows: the even transfer waits for its odd half
  logic [LANES-1:0] [7:0] w_low;
  logic w_low_valid;
  logic [7:0] [7:0] w_rows [2];
  logic w_write;
  logic w_read;
  logic [1:0] w_count;
  logic mark_take;
  logic header_take;
  logic header_pending;
  logic header_room;

  assign header_room = (w_count == 2'd0) & !w_low_valid & !header_pending;
  assign mark_ready = mark_header ? header_room : (!mark_index[0] | w_count != 2'd2);
  assign mark_take = mark_valid & mark_ready;
  assign header_take = mark_take & mark_header;

  always_ff @(posedge gclk) begin
    if (rst) begin
      w_low_valid <= 1'b0;
      w_write <= 1'b0;
    end else if (mark_take & !mark_header) begin
      w_low_valid <= !mark_index[0];
      if (mark_index[0]) begin
        w_write <= !w_write;
      end
    end
  end

  // An even beat is always taken and an odd one whenever an entry is free (w_count below 2), so
  // these enables equal the loads.
  logic low_clock;

  wme_clock_gate u_low_gate (
    .clk(clk),
    .enable(run & (mark_valid & !mark_header & !mark_index[0])),
    .test_enable(scan_en),
    .gclk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    w_low <= mark_w;
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_w_row
    logic w_clock;
    logic [7:0] [7:0] row_w;

    wme_clock_gate u_w_gate (
      .clk(clk),
      .enable(run & (mark_valid & !mark_header & mark_index[0] & w_count != 2'd2 & w_write == 1'(entry))),
      .test_enable(scan_en),
      .gclk(w_clock)
    );

    always_ff @(posedge w_clock) begin
      row_w <= {mark_w, w_low};
    end

    assign w_rows[entry] = row_w;
  end

  // pairing with the drift rows
  logic fire;
  logic change_room;
  logic [1:0] full;
  logic write_entry;
  logic read_entry;
  logic [7:0] [7:0] w_row;
  coef_row_t change_new;

  assign w_row = w_rows[w_read];
  assign drift_ready = (w_count != 2'd0) & change_room & !full[write_entry];
  assign fire = drift_valid & drift_ready;

  // |Ld| stays below 2^15 - 64 (the quantizer's output of an 8-bit difference
  // is under 2^12), so W - Ld needs no saturation at 16 bits.
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      change_new[column] = {{8{w_row[column][7]}}, w_row[column]} - drift_levels[column];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      w_read <= 1'b0;
      w_count <= '0;
    end else begin
      if (fire) begin
        w_read <= !w_read;
      end
      w_count <= w_count + {1'b0, mark_take & !mark_header & mark_index[0]} - {1'b0, fire};
    end
  end

  // block buffers, one clock gate a raster row, and the descriptor of each
  coef_row_t change_rows [2][8];
  level_t [1:0] [63:0] change_buffer;
  block_t entry_block [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic row_clock;
      coef_row_t row_change;

      wme_clock_gate u_row_gate (
        .clk(clk),
        .enable(run & (fire & write_entry == 1'(entry) & drift_row == 3'(row))),
        .test_enable(scan_en),
        .gclk(row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_change <= change_new;
      end

      assign change_rows[entry][row] = row_change;

      if (row == 0) begin : g_block
        block_t row_block;

        always_ff @(posedge row_clock) begin
          row_block <= drift_block;
        end

        assign entry_block[entry] = row_block;
      end
    end
  end

  // scan order view of the buffers
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int scan = 0; scan < 64; scan++) begin
        change_buffer[entry][scan] = change_rows[entry][RASTER_OF_SCAN[scan][5:3]][RASTER_OF_SCAN[scan][2:0]];
      end
    end
  end

  // change stream, output register and one skid entry
  logic change_skid_valid;
  logic change_pop;
  logic change_entry;
  logic skid_entry;
  logic [2:0] skid_row;
  coef_row_t skid_levels;

  assign change_room = !change_skid_valid;
  assign change_pop = change_valid & change_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      change_valid <= 1'b0;
      change_skid_valid <= 1'b0;
    end else if (change_pop | !change_valid) begin
      change_valid <= change_skid_valid | fire;
      change_skid_valid <= change_skid_valid & fire;
    end else if (fire) begin
      change_skid_valid <= 1'b1;
    end
  end

  // Both gates leave out the dequantizer's ready, so the registers keep the ready term of their
  // loads. A fire always finds the skid empty, and with the skid empty the change gate opens only
  // for a fire.
  logic change_clock;
  logic change_skid_clock;

  wme_clock_gate u_change_gate (
    .clk(clk),
    .enable(run & (fire | change_skid_valid)),
    .test_enable(scan_en),
    .gclk(change_clock)
  );

  wme_clock_gate u_change_skid_gate (
    .clk(clk),
    .enable(run & (fire & change_valid)),
    .test_enable(scan_en),
    .gclk(change_skid_clock)
  );

  always_ff @(posedge change_clock) begin
    if (change_pop | !change_valid) begin
      if (change_skid_valid) begin
        change_entry <= skid_entry;
        change_row <= skid_row;
        change_levels <= skid_levels;
      end else begin
        change_entry <= write_entry;
        change_row <= drift_row;
        change_levels <= change_new;
      end
    end
  end

  always_ff @(posedge change_skid_clock) begin
    if (fire & ((change_valid & !change_pop) | change_skid_valid)) begin
      skid_entry <= write_entry;
      skid_row <= drift_row;
      skid_levels <= change_new;
    end
  end

  // A buffer is reused only after its block's 16 beats, so the rows still
  // waiting in the change stream always find their descriptor in place.
  assign change_block = entry_block[change_entry];

  // header token
  picture_t header_picture;
  logic [1:0] header_ahead;
  logic header_go;
  logic block_go;
  logic [3:0] emit_beat;
  logic emit_last;
  logic [1:0] full_next;

  assign header_go = header_pending & (header_ahead == 2'd0);
  assign block_go = !header_go & full[read_entry];
  assign emit_last = block_go & (emit_beat == 4'd15);

  always_comb begin
    full_next = full;
    if (emit_last) begin
      full_next[read_entry] = 1'b0;
    end
    if (fire & drift_row == 3'd7) begin
      full_next[write_entry] = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      full <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      emit_beat <= '0;
      header_pending <= 1'b0;
      header_ahead <= '0;
    end else begin
      full <= full_next;
      if (fire & drift_row == 3'd7) begin
        write_entry <= !write_entry;
      end
      if (block_go) begin
        emit_beat <= emit_beat + 4'd1;
      end
      if (emit_last) begin
        read_entry <= !read_entry;
      end
      if (header_take) begin
        header_pending <= 1'b1;
        header_ahead <= {1'b0, full_next[0]} + {1'b0, full_next[1]};
      end else if (header_go) begin
        header_pending <= 1'b0;
      end else if (header_pending & emit_last) begin
        header_ahead <= header_ahead - 2'd1;
      end
    end
  end

  logic header_clock;

  wme_clock_gate u_header_gate (
    .clk(clk),
    .enable(run & (mark_valid & mark_header & header_room)),
    .test_enable(scan_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_picture <= mark_block.picture;
  end

  // delay read, slot seq[2:0]
  assign delay_read = block_go;
  assign delay_address = {entry_block[read_entry].seq[2:0], emit_beat};

  always_ff @(posedge gclk) begin
    if (rst) begin
      delay_free <= 1'b0;
    end else begin
      delay_free <= emit_last;
    end
  end

  // stage 1: read in flight, zigzag select
  logic select_valid;
  logic select_header;
  logic [3:0] select_beat;
  logic select_entry;
  logic [63:0] select_change;

  always_ff @(posedge gclk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= header_go | block_go;
    end
  end

  always_ff @(posedge gclk) begin
    select_header <= header_go;
    select_beat <= emit_beat;
    select_entry <= read_entry;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_change[16*lane +: 16] = change_buffer[select_entry][{select_beat, 2'(lane)}];
    end
  end

  // stage 2: levels from the delay, the sum is formed into the port register
  logic sum_valid;
  logic sum_header;
  logic sum_first;
  logic sum_last;
  logic sum_entry;
  logic [63:0] sum_level;
  logic [63:0] sum_change;
  logic [63:0] saturated;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= select_valid;
    end
  end

  // The sum stage is read only under sum_valid, so it loads only when the select stage is valid,
  // and the stale value it holds between beats is never used.
  logic sum_clock;

  wme_clock_gate u_sum_gate (
    .clk(clk),
    .enable(run & select_valid),
    .test_enable(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_header <= select_header;
    sum_first <= !select_header & (select_beat == 4'd0);
    sum_last <= !select_header & (select_beat == 4'd15);
    sum_entry <= select_entry;
    sum_level <= delay_data;
    sum_change <= select_header ? {25'd0, header_picture} : select_change;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [16:0] total;
      total = 17'($signed(sum_level[16*lane +: 16])) + 17'($signed(sum_change[16*lane +: 16]));
      if (total > 17'sd32767) begin
        saturated[16*lane +: 16] = 16'h7fff;
      end else if (total < -17'sd32768) begin
        saturated[16*lane +: 16] = 16'h8000;
      end else begin
        saturated[16*lane +: 16] = total[15:0];
      end
    end
  end

  // re-encoder port register
  // It stays on the run gate with the other port registers to keep their clock arrival.
  logic enc_last;
  sideband_t enc_side;

  always_ff @(posedge clk) begin
    if (!reset_n_async | rst) begin
      enc_valid <= 1'b0;
    end else if (run) begin
      enc_valid <= sum_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      enc_header <= 1'b0;
      enc_first <= 1'b0;
      enc_last <= 1'b0;
    end else begin
      enc_header <= sum_valid & sum_header;
      enc_first <= sum_valid & sum_first;
      enc_last <= sum_valid & sum_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      enc_level <= sum_header ? sum_change : saturated;
      if (sum_header) begin
        enc_side <= '0;
      end else if (sum_first) begin
        enc_side <= entry_block[sum_entry].side;
      end
    end
  end

  assign enc_qp = enc_side.qp;
  assign enc_intra = enc_side.intra;
  assign enc_mode = enc_side.mode;
  assign enc_avail = enc_side.avail;
  assign enc_mvx = enc_side.mvx;
  assign enc_mvy = enc_side.mvy;
  assign enc_mean = enc_side.mean;

  // a block counts as emitted when its last beat transfers
  assign block_emitted = enc_valid & enc_ready_q & enc_last;

endmodule
