// Reference-difference window of three macroblock rows by ten tile columns in
// four banks, and the row reader of the interpolator. Word (x/8, y) of the
// window lies in bank (x/8 + y) mod 4 at address 5y + x/32, so the two or
// three words of a 13-pixel row always come from different banks. A block
// flagged as a miss reads its region from the spare words 240..255 instead,
// where word u of region row v lies in bank (u + v) mod 4 at address 240 + v.
// Reads have priority, and refill words wait in a short queue per bank.
module wme_window
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  input  logic fetch_valid,
  output logic fetch_ready,
  input  block_t fetch_block,
  input  logic fetch_miss,
  output logic [3:0] window_mb_done,

  input  logic refill_valid,
  output logic refill_ready,
  input  logic [1:0] refill_bank,
  input  logic [7:0] refill_address,
  input  logic [127:0] refill_data,

  output logic window_valid,
  input  logic window_ready,
  output block_t window_block,
  output logic [3:0] window_row,
  output logic window_last,
  output diff_t [12:0] window_pixels
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS = 4;

  typedef logic signed [14:0] coordinate_t;

  function automatic logic [11:0] clamp_coordinate(input coordinate_t value, input logic [11:0] last);
    coordinate_t limit;
    limit = coordinate_t'({3'b000, last});
    if (value < 0) begin
      return '0;
    end
    if (value > limit) begin
      return last;
    end
    return value[11:0];
  endfunction

  function automatic logic [4:0] clamp_count(input coordinate_t value);
    if (value < 0) begin
      return '0;
    end
    if (value > 15'sd16) begin
      return 5'd16;
    end
    return value[4:0];
  endfunction

  // 16 = 1 mod 5, so the nibble sum keeps the residue mod 5
  function automatic logic [3:0] modulo10(input logic [12:0] value);
    logic [5:0] nibbles;
    logic [2:0] residue;
    nibbles = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]) + 6'(value[12]);
    residue = 3'(nibbles % 6'd5);
    if (residue[0] == value[0]) begin
      return 4'(residue);
    end
    return 4'(residue) + 4'd5;
  endfunction

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  logic advance;
  logic data_valid;
  logic [3:0] bank_read;
  logic [3:0] bank_write;

  // refill write queues
  logic [7:0] queue_address [4][QUEUE_DEPTH];
  logic [63:0] queue_data [4][QUEUE_DEPTH];
  logic [1:0] queue_head [4];
  logic [1:0] queue_tail [4];
  logic [2:0] queue_count [4];
  logic [1:0] refill_upper_bank;
  logic refill_take;
  logic [3:0] queue_push;

  assign refill_upper_bank = refill_bank + 2'd1;
  // ready when every queue has room, so ready does not wait for the beat's bank
  always_comb begin
    refill_ready = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (queue_count[bank] == 3'(QUEUE_DEPTH)) begin
        refill_ready = 1'b0;
      end
    end
  end

  assign refill_take = refill_valid & refill_ready;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      queue_push[bank] = refill_take & ((2'(bank) == refill_bank) | (2'(bank) == refill_upper_bank));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int bank = 0; bank < 4; bank++) begin
        queue_head[bank] <= '0;
        queue_tail[bank] <= '0;
        queue_count[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (queue_push[bank]) begin
          queue_tail[bank] <= queue_tail[bank] + 2'd1;
        end
        if (bank_write[bank]) begin
          queue_head[bank] <= queue_head[bank] + 2'd1;
        end
        queue_count[bank] <= queue_count[bank] + 3'(queue_push[bank]) - 3'(bank_write[bank]);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_clock;
      logic [7:0] entry_address;
      logic [63:0] entry_data;

      wme_clock_gate u_queue_gate (
        .clk(clk),
        .enable(run & (queue_push[bank] & (queue_tail[bank] == 2'(entry)))),
        .test_enable(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_address <= refill_address;
        entry_data <= (2'(bank) == refill_bank) ? refill_data[63:0] : refill_data[127:64];
      end

      assign queue_address[bank][entry] = entry_address;
      assign queue_data[bank][entry] = entry_data;
    end
  end

  // block slots
  block_t slot_block [SLOTS];
  logic slot_miss [SLOTS];
  logic [2:0] slot_wait [SLOTS][4];
  logic [2:0] accept_pointer;
  logic [2:0] geometry_pointer;
  logic [2:0] output_pointer;
  logic block_take;
  logic block_done;

  assign fetch_ready = (3'(accept_pointer - output_pointer) != 3'(SLOTS));
  assign block_take = fetch_valid & fetch_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      accept_pointer <= '0;
      output_pointer <= '0;
    end else begin
      if (block_take) begin
        accept_pointer <= accept_pointer + 3'd1;
      end
      if (block_done) begin
        output_pointer <= output_pointer + 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;
    block_t entry_block;
    logic entry_miss;

    wme_clock_gate u_slot_gate (
      .clk(clk),
      .enable(run & (block_take & (accept_pointer[1:0] == 2'(slot)))),
      .test_enable(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry_block <= fetch_block;
      entry_miss <= fetch_miss;
    end

    assign slot_block[slot] = entry_block;
    assign slot_miss[slot] = entry_miss;
  end

  // A block must not read before the refill words accepted ahead of it are
  // written, so it counts down the words then queued in each bank.
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bank = 0; bank < 4; bank++) begin
          slot_wait[slot][bank] <= '0;
        end
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (block_take && 2'(slot) == accept_pointer[1:0]) begin
            slot_wait[slot][bank] <= queue_count[bank] - 3'(bank_write[bank]);
          end else if (bank_write[bank] && slot_wait[slot][bank] != '0) begin
            slot_wait[slot][bank] <= slot_wait[slot][bank] - 3'd1;
          end
        end
      end
    end
  end

  // block geometry, one block at a time over six steps
  logic geometry_busy;
  logic [2:0] geometry_step;
  logic [1:0] geometry_slot;
  logic next_valid;
  logic next_take;
  block_t geometry_block;
  logic geometry_miss;

  assign geometry_block = slot_block[geometry_slot];
  assign geometry_miss = slot_miss[geometry_slot];

  always_ff @(posedge gclk) begin
    if (rst) begin
      geometry_busy <= 1'b0;
      geometry_step <= '0;
      geometry_pointer <= '0;
      next_valid <= 1'b0;
    end else begin
      if (!geometry_busy && !next_valid && geometry_pointer != accept_pointer) begin
        geometry_busy <= 1'b1;
        geometry_step <= '0;
        geometry_pointer <= geometry_pointer + 3'd1;
      end else if (geometry_busy) begin
        geometry_step <= geometry_step + 3'd1;
        if (geometry_step == 3'd5) begin
          geometry_busy <= 1'b0;
          next_valid <= 1'b1;
        end
      end
      if (next_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!geometry_busy) begin
      geometry_slot <= geometry_pointer[1:0];
    end
  end

  // step clocks
  logic [3:0] step_clock;

  for (genvar step = 0; step < 4; step++) begin : g_step
    wme_clock_gate u_step_gate (
      .clk(clk),
      .enable(run & (geometry_busy & (geometry_step == 3'(step)))),
      .test_enable(scan_en),
      .gclk(step_clock[step])
    );
  end

  // step 0: block origin plus full-pel motion
  logic signed [13:0] motion_x;
  logic signed [11:0] motion_y;
  logic signed [11:0] full_step_x;
  logic signed [9:0] full_step_y;
  coordinate_t block_x;
  coordinate_t block_y;
  coordinate_t origin_x;
  coordinate_t origin_y;
  logic [1:0] fraction_x;
  logic [1:0] fraction_y;
  logic [11:0] width_last;
  logic [11:0] height_last;
  logic [12:0] row_product;
  logic [6:0] block_mb_y;

  assign motion_x = geometry_block.side.mvx;
  assign motion_y = geometry_block.side.mvy;
  assign full_step_x = motion_x[13:2];
  assign full_step_y = motion_y[11:2];
  assign block_x = {4'b0000, geometry_block.mb_x, geometry_block.blk[0], 3'b000};
  assign block_y = {4'b0000, geometry_block.mb_y, geometry_block.blk[1], 3'b000};

  always_ff @(posedge step_clock[0]) begin
    origin_x <= block_x + coordinate_t'(full_step_x);
    origin_y <= block_y + coordinate_t'(full_step_y);
    fraction_x <= motion_x[1:0];
    fraction_y <= motion_y[1:0];
    width_last <= {geometry_block.picture.width_mbs - 8'd1, 4'hf};
    height_last <= {1'b0, geometry_block.picture.height_mbs - 7'd1, 4'hf};
    row_product <= 13'(geometry_block.mb_y) * 13'(geometry_block.picture.width_mbs);
    block_mb_y <= geometry_block.mb_y;
  end

  // step 1: needed span, 13 pixels with a fraction, else 8
  coordinate_t span_left;
  coordinate_t span_right;
  coordinate_t span_top;
  coordinate_t pixel_left;

  always_ff @(posedge step_clock[1]) begin
    span_left <= origin_x - ((fraction_x != 2'd0) ? 15'sd2 : 15'sd0);
    span_right <= origin_x + ((fraction_x != 2'd0) ? 15'sd10 : 15'sd7);
    span_top <= origin_y - ((fraction_y != 2'd0) ? 15'sd2 : 15'sd0);
    pixel_left <= origin_x - 15'sd2;
  end

  // step 2: edge clamps
  logic [11:0] clamped_left;
  logic [11:0] clamped_right;
  logic [11:0] clamped_top;
  logic [4:0] rise_from;
  logic [4:0] rise_until;

  always_ff @(posedge step_clock[2]) begin
    clamped_left <= clamp_coordinate(span_left, width_last);
    clamped_right <= clamp_coordinate(span_right, width_last);
    clamped_top <= clamp_coordinate(span_top, height_last);
    rise_from <= clamp_count(-span_top);
    rise_until <= clamp_count(coordinate_t'({3'b000, height_last}) - span_top);
  end

  // step 3: tile column, word span, pixel offset and first window row
  logic [12:0] linear_column;
  logic [1:0] word_low;
  logic [1:0] word_high;
  logic signed [6:0] pixel_offset;
  logic [5:0] right_limit;
  logic [5:0] first_row;
  coordinate_t column_offset;
  coordinate_t right_offset;

  assign column_offset = pixel_left - coordinate_t'({4'b0000, clamped_left[10:4], 4'b0000});
  assign right_offset = coordinate_t'({3'b000, width_last}) - coordinate_t'({4'b0000, clamped_left[10:4], 4'b0000});

  always_ff @(posedge step_clock[3]) begin
    linear_column <= row_product + 13'(clamped_left[10:4]);
    word_low <= {1'b0, clamped_left[3]};
    word_high <= 2'(clamped_right[10:3] - {clamped_left[10:4], 1'b0});
    if (column_offset < -15'sd16) begin
      pixel_offset <= -7'sd16;
    end else if (column_offset > 15'sd31) begin
      pixel_offset <= 7'sd31;
    end else begin
      pixel_offset <= 7'(column_offset);
    end
    right_limit <= (right_offset > 15'sd63) ? 6'd63 : 6'(right_offset);
    first_row <= geometry_miss ? 6'd0 : 6'(clamped_top + 12'd16 - {1'b0, block_mb_y, 4'b0000});
  end

  // Steps 4 and 5 and the block fields of the row issue share a gate, which keeps the copy of
  // the step registers into the issue registers within one gate. The enable is the union of
  // their loads (steps 4 and 5 are the busy steps with bit 2 set), so the loads stay below.
  logic issue_clock;

  wme_clock_gate u_issue_gate (
    .clk(clk),
    .enable(run & ((geometry_busy & geometry_step[2]) | next_take)),
    .test_enable(scan_en),
    .gclk(issue_clock)
  );

  // step 4: slot of the first column, per-pixel word and byte
  logic [3:0] first_slot;
  logic [7:0] first_address;
  logic [1:0] next_pixel_word [13];
  logic [2:0] next_pixel_byte [13];

  always_ff @(posedge issue_clock) begin
    if (geometry_busy && geometry_step == 3'd4) begin
      first_slot <= modulo10(linear_column);
      first_address <= geometry_miss ? 8'd240 : ({first_row, 2'b00} + 8'(first_row));
      for (int pixel = 0; pixel < 13; pixel++) begin
        logic signed [6:0] relative;
        relative = pixel_offset + 7'(pixel);
        if (relative < 0) begin
          relative = '0;
        end else if (relative > 7'({1'b0, right_limit})) begin
          relative = 7'({1'b0, right_limit});
        end
        next_pixel_word[pixel] <= relative[4:3];
        next_pixel_byte[pixel] <= relative[2:0];
      end
    end
  end

  // step 5: bank rotation and word address of each word of a row
  logic next_miss;
  logic [1:0] next_slot;
  logic [3:0] next_rows_last;
  logic [3:0] next_row_offset;
  logic [1:0] next_word_low;
  logic [1:0] next_word_high;
  logic [2:0] next_column_part [4];
  logic [7:0] next_address;
  logic [1:0] next_bank;
  logic [4:0] next_rise_from;
  logic [4:0] next_rise_until;

  always_ff @(posedge issue_clock) begin
    if (geometry_busy && geometry_step == 3'd5) begin
      next_miss <= geometry_miss;
      next_slot <= geometry_slot;
      next_rows_last <= (fraction_y != 2'd0) ? 4'd12 : 4'd7;
      next_row_offset <= (fraction_y != 2'd0) ? 4'd0 : 4'd2;
      next_word_low <= word_low;
      next_word_high <= word_high;
      for (int word = 0; word < 4; word++) begin
        logic [4:0] column;
        column = {first_slot, 1'b0} + 5'(word);
        if (column >= 5'd20) begin
          column = column - 5'd20;
        end
        next_column_part[word] <= geometry_miss ? 3'd0 : column[4:2];
      end
      next_address <= first_address;
      next_bank <= geometry_miss ? 2'd0 : 2'({first_slot[0], 1'b0} + first_row[1:0]);
      next_rise_from <= rise_from;
      next_rise_until <= rise_until;
    end
  end

  // row issue of the current block
  logic current_active;
  logic current_miss;
  logic [3:0] current_row;
  logic [3:0] current_rows_last;
  logic [3:0] current_row_offset;
  logic [1:0] current_word_low;
  logic [1:0] current_word_high;
  logic [2:0] current_column_part [4];
  logic [1:0] current_pixel_word [13];
  logic [2:0] current_pixel_byte [13];
  logic [7:0] current_address;
  logic [1:0] current_bank;
  logic [4:0] current_rise_from;
  logic [4:0] current_rise_until;
  logic next_clear;
  logic current_ending;
  logic current_rise;

  always_comb begin
    next_clear = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (slot_wait[next_slot][bank] != '0) begin
        next_clear = 1'b0;
      end
    end
  end

  assign current_ending = current_active & advance & (current_row == current_rows_last);
  assign next_take = next_valid & next_clear & (~current_active | current_ending);
  assign current_rise = (5'(current_row) >= current_rise_from) & (5'(current_row) < current_rise_until);

  always_ff @(posedge gclk) begin
    if (rst) begin
      current_active <= 1'b0;
    end else if (next_take) begin
      current_active <= 1'b1;
    end else if (current_ending) begin
      current_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (next_take) begin
      current_row <= '0;
      current_address <= next_address;
      current_bank <= next_bank;
    end else if (current_active && advance) begin
      current_row <= current_row + 4'd1;
      if (current_rise) begin
        current_address <= current_address + (current_miss ? 8'd1 : 8'd5);
        current_bank <= current_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge issue_clock) begin
    if (next_take) begin
      current_miss <= next_miss;
      current_rows_last <= next_rows_last;
      current_row_offset <= next_row_offset;
      current_word_low <= next_word_low;
      current_word_high <= next_word_high;
      current_column_part <= next_column_part;
      current_pixel_word <= next_pixel_word;
      current_pixel_byte <= next_pixel_byte;
      current_rise_from <= next_rise_from;
      current_rise_until <= next_rise_until;
    end
  end

  // access stage: bank addresses and byte selects of one row
  logic access_clock;
  logic access_valid;
  logic access_last;
  logic [3:0] access_row;
  logic [3:0] access_enable;
  logic [7:0] access_address [4];
  logic [4:0] access_select [13];

  // The data and output stages share the gate, which keeps the copies from stage to stage
  // within one gate. The enable is the union of the three loads, so the loads stay below.
  wme_clock_gate u_access_gate (
    .clk(clk),
    .enable(run & (advance & (current_active | access_valid | data_valid))),
    .test_enable(scan_en),
    .gclk(access_clock)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else if (advance) begin
      access_valid <= current_active;
    end
  end

  always_ff @(posedge access_clock) begin
    if (advance && current_active) begin
      access_last <= (current_row == current_rows_last);
      access_row <= current_row + current_row_offset;
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] word;
        word = 2'(bank) - current_bank;
        access_enable[bank] <= (word >= current_word_low) & (word <= current_word_high);
        access_address[bank] <= current_address + 8'(current_column_part[word]);
      end
      for (int pixel = 0; pixel < 13; pixel++) begin
        access_select[pixel] <= {current_bank + current_pixel_word[pixel], current_pixel_byte[pixel]};
      end
    end
  end

  // banks
  logic [63:0] bank_data [4];
  logic [3:0] bank_enable;
  logic [7:0] bank_address [4];
  logic [63:0] bank_write_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = access_valid & access_enable[bank] & advance;
      bank_write[bank] = (queue_count[bank] != '0) & ~bank_read[bank];
      bank_enable[bank] = run & (bank_read[bank] | bank_write[bank]);
      bank_address[bank] = bank_read[bank] ? access_address[bank]
                                           : queue_address[bank][queue_head[bank]];
      bank_write_data[bank] = queue_data[bank][queue_head[bank]];
    end
  end

  wme_sram_sp bank0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_data[0])
  );

  wme_sram_sp bank1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_data[1])
  );

  wme_sram_sp bank2 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_data[2])
  );

  wme_sram_sp bank3 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_data[3])
  );

  // reads of a block are finished once its last row is at the banks
  always_ff @(posedge gclk) begin
    if (rst) begin
      window_mb_done <= '0;
    end else if (access_valid && access_last && advance) begin
      window_mb_done <= window_mb_done + 4'd1;
    end
  end

  // data stage: bank outputs arrive, selects wait with them
  logic data_last;
  logic [3:0] data_row;
  logic [4:0] data_select [13];
  logic [255:0] data_words;
  diff_t [12:0] aligned;

  always_ff @(posedge gclk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else if (advance) begin
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge access_clock) begin
    if (advance && access_valid) begin
      data_last <= access_last;
      data_row <= access_row;
      data_select <= access_select;
    end
  end

  assign data_words = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};

  always_comb begin
    for (int pixel = 0; pixel < 13; pixel++) begin
      aligned[pixel] = data_words[8 * data_select[pixel] +: 8];
    end
  end

  // output register
  logic out_valid;

  assign advance = ~out_valid | window_ready;
  assign block_done = out_valid & window_ready & window_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= data_valid;
    end
  end

  always_ff @(posedge access_clock) begin
    if (advance && data_valid) begin
      window_pixels <= aligned;
      window_row <= data_row;
      window_last <= data_last;
    end
  end

  assign window_valid = out_valid;
  assign window_block = slot_block[output_pointer[1:0]];

endmodule
