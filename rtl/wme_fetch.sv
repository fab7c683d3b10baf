// Window manager and AXI4 read master of the window. Refill reads one tile
// column (the tiles of macroblock rows r-1, r and r+1) per macroblock in
// raster order, column f into window slot f mod 10, and runs at most six
// columns ahead of the oldest block still reading the window. A block whose
// edge-clamped region leaves the resident columns m-3..m+3 and rows r-1..r+1
// is a miss: its region's tile rows are read into the spare words, one region
// at a time, and the block goes to the window flagged. The unit runs on the
// free clock rather than the stall gate, with its queues and working registers
// behind gates of their own, so refill and miss reads go on while the pipeline
// is stalled.
module wme_fetch
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic reset_n_async,
  input  logic run,
  input  logic scan_en,

  input  logic [31:0] diff_base,
  input  logic [31:0] session_stride,
  input  logic [31:0] frame_size,

  input  logic inter_valid,
  output logic inter_ready,
  input  block_t inter_block,

  output logic fetch_valid,
  input  logic fetch_ready,
  output block_t fetch_block,
  output logic fetch_miss,
  input  logic [3:0] window_mb_done,
  input  logic [3:0] written_pictures,

  output logic refill_valid,
  input  logic refill_ready,
  output logic [1:0] refill_bank,
  output logic [7:0] refill_address,
  output logic [127:0] refill_data,

  output logic read_error,

  output logic axr_arvalid,
  input  logic axr_arready,
  output logic [31:0] axr_araddr,
  output logic [7:0] axr_arlen,
  input  logic axr_rvalid,
  output logic axr_rready,
  input  logic [127:0] axr_rdata,
  input  logic [1:0] axr_rresp,
  input  logic axr_rlast
);

  localparam int QUEUE_SLOTS = 4;
  localparam int FLIGHT_SLOTS = 4;
  localparam int TAG_SLOTS = 16;
  localparam int BEAT_SLOTS = 4;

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

  // descriptor intake, four steps a block
  logic intake_clock;
  logic intake_valid;
  logic [1:0] intake_step;
  block_t intake_block;
  logic intake_push;
  logic queue_full;

  assign inter_ready = ~intake_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
      intake_step <= '0;
    end else if (!intake_valid) begin
      if (inter_valid && run) begin
        intake_valid <= 1'b1;
        intake_step <= '0;
      end
    end else if (intake_step != 2'd3) begin
      intake_step <= intake_step + 2'd1;
    end else if (intake_push) begin
      intake_valid <= 1'b0;
    end
  end

  // The block loads only at the edge at which intake_valid rises, and not on every idle cycle,
  // since nothing reads it while the intake is idle.
  wme_clock_gate u_intake_gate (
    .clk(clk),
    .enable(run & (inter_valid & ~intake_valid)),
    .test_enable(scan_en),
    .gclk(intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake_block <= inter_block;
  end

  assign intake_push = intake_valid & (intake_step == 2'd3) & ~queue_full;

  // step clocks
  logic [2:0] step_clock;

  for (genvar step = 0; step < 3; step++) begin : g_step
    wme_clock_gate u_step_gate (
      .clk(clk),
      .enable(intake_valid & (intake_step == 2'(step))),
      .test_enable(scan_en),
      .gclk(step_clock[step])
    );
  end

  // step 0: origin, picture size, linear macroblock index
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
  logic [12:0] block_linear;
  logic [1:0] block_lead;
  logic [7:0] columns_right;

  assign motion_x = intake_block.side.mvx;
  assign motion_y = intake_block.side.mvy;
  assign full_step_x = motion_x[13:2];
  assign full_step_y = motion_y[11:2];
  assign block_x = {4'b0000, intake_block.mb_x, intake_block.blk[0], 3'b000};
  assign block_y = {4'b0000, intake_block.mb_y, intake_block.blk[1], 3'b000};
  assign columns_right = intake_block.picture.width_mbs - 8'd1 - 8'(intake_block.mb_x);

  always_ff @(posedge step_clock[0]) begin
    origin_x <= block_x + coordinate_t'(full_step_x);
    origin_y <= block_y + coordinate_t'(full_step_y);
    fraction_x <= motion_x[1:0];
    fraction_y <= motion_y[1:0];
    width_last <= {intake_block.picture.width_mbs - 8'd1, 4'hf};
    height_last <= {1'b0, intake_block.picture.height_mbs - 7'd1, 4'hf};
    block_linear <= 13'(intake_block.mb_y) * 13'(intake_block.picture.width_mbs)
                  + 13'(intake_block.mb_x);
    block_lead <= (columns_right > 8'd3) ? 2'd3 : columns_right[1:0];
  end

  // step 1: needed span, 13 pixels with a fraction, else 8
  coordinate_t span_left;
  coordinate_t span_right;
  coordinate_t span_top;
  coordinate_t span_bottom;
  logic [12:0] block_need;

  always_ff @(posedge step_clock[1]) begin
    span_left <= origin_x - ((fraction_x != 2'd0) ? 15'sd2 : 15'sd0);
    span_right <= origin_x + ((fraction_x != 2'd0) ? 15'sd10 : 15'sd7);
    span_top <= origin_y - ((fraction_y != 2'd0) ? 15'sd2 : 15'sd0);
    span_bottom <= origin_y + ((fraction_y != 2'd0) ? 15'sd10 : 15'sd7);
    block_need <= block_linear + 13'(block_lead);
  end

  // step 2: edge clamps
  logic [11:0] clamped_left;
  logic [11:0] clamped_right;
  logic [11:0] clamped_top;
  logic [11:0] clamped_bottom;

  always_ff @(posedge step_clock[2]) begin
    clamped_left <= clamp_coordinate(span_left, width_last);
    clamped_right <= clamp_coordinate(span_right, width_last);
    clamped_top <= clamp_coordinate(span_top, height_last);
    clamped_bottom <= clamp_coordinate(span_bottom, height_last);
  end

  // step 3: resident test
  logic [7:0] tile_left;
  logic [7:0] tile_right;
  logic [7:0] tile_top;
  logic [7:0] tile_bottom;
  logic [7:0] block_column;
  logic [7:0] block_row;
  logic block_miss;

  assign tile_left = 8'(clamped_left[10:4]);
  assign tile_right = 8'(clamped_right[10:4]);
  assign tile_top = 8'(clamped_top[10:4]);
  assign tile_bottom = 8'(clamped_bottom[10:4]);
  assign block_column = 8'(intake_block.mb_x);
  assign block_row = 8'(intake_block.mb_y);
  assign block_miss = (tile_left + 8'd3 < block_column) | (tile_right > block_column + 8'd3)
                    | (tile_top + 8'd1 < block_row) | (tile_bottom > block_row + 8'd1);

  // descriptor queue
  block_t queue_block [QUEUE_SLOTS];
  logic queue_miss [QUEUE_SLOTS];
  logic [12:0] queue_linear [QUEUE_SLOTS];
  logic [12:0] queue_need [QUEUE_SLOTS];
  logic [6:0] queue_column [QUEUE_SLOTS];
  logic queue_two_columns [QUEUE_SLOTS];
  logic [10:0] queue_top [QUEUE_SLOTS];
  logic [10:0] queue_bottom [QUEUE_SLOTS];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [2:0] queue_launch;
  logic block_pass;
  logic launch_step;

  assign queue_full = (3'(queue_write - queue_read) == 3'(QUEUE_SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_launch <= '0;
    end else begin
      if (intake_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (block_pass) begin
        queue_read <= queue_read + 3'd1;
      end
      if (launch_step) begin
        queue_launch <= queue_launch + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_SLOTS; entry++) begin : g_queue
    logic entry_clock;
    block_t entry_block;
    logic entry_miss;
    logic [12:0] entry_linear;
    logic [12:0] entry_need;
    logic [6:0] entry_column;
    logic entry_two_columns;
    logic [10:0] entry_top;
    logic [10:0] entry_bottom;

    wme_clock_gate u_queue_gate (
      .clk(clk),
      .enable(intake_push & (queue_write[1:0] == 2'(entry))),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_block <= intake_block;
      entry_miss <= block_miss;
      entry_linear <= block_linear;
      entry_need <= block_need;
      entry_column <= clamped_left[10:4];
      entry_two_columns <= (clamped_left[10:4] != clamped_right[10:4]);
      entry_top <= clamped_top[10:0];
      entry_bottom <= clamped_bottom[10:0];
    end

    assign queue_block[entry] = entry_block;
    assign queue_miss[entry] = entry_miss;
    assign queue_linear[entry] = entry_linear;
    assign queue_need[entry] = entry_need;
    assign queue_column[entry] = entry_column;
    assign queue_two_columns[entry] = entry_two_columns;
    assign queue_top[entry] = entry_top;
    assign queue_bottom[entry] = entry_bottom;
  end

  // picture state
  logic picture_clock;
  logic picture_active;
  logic base_busy;
  logic [2:0] base_step;
  logic [3:0] current_seq;
  logic [7:0] picture_width;
  logic [6:0] picture_height;
  logic [4:0] picture_session;
  logic [31:0] picture_base;
  logic [31:0] base_next;
  logic [31:0] stride_step;
  logic [15:0] row_bytes;
  logic picture_start;

  // columns landed in the window, and the miss region handshake counts
  logic [12:0] landed_columns;
  logic [1:0] miss_launched;
  logic [1:0] miss_landed;
  logic miss_busy;
  logic axi_idle;

  // blocks handed to the window whose reads are not finished
  logic flight_clock;
  logic [12:0] flight_linear [FLIGHT_SLOTS];
  logic flight_miss [FLIGHT_SLOTS];
  logic [2:0] flight_write;
  logic [2:0] flight_read;
  logic [3:0] done_seen;
  logic flight_retire;
  logic flight_empty;
  logic [12:0] last_linear;

  // head of the queue
  logic [1:0] head;
  logic head_valid;
  logic head_current;
  logic head_launched;
  logic head_landed;

  assign head = queue_read[1:0];
  assign head_valid = (queue_write != queue_read);
  assign head_current = picture_active & (queue_block[head].picture_seq == current_seq);
  assign head_launched = (queue_launch != queue_read);
  assign head_landed = queue_miss[head] ? (head_launched & (miss_landed == miss_launched))
                                        : (landed_columns > queue_need[head]);

  assign fetch_valid = head_valid & head_current & head_landed
                     & (3'(flight_write - flight_read) != 3'(FLIGHT_SLOTS));
  assign fetch_block = queue_block[head];
  assign fetch_miss = queue_miss[head];
  assign block_pass = fetch_valid & fetch_ready & run;

  assign flight_retire = (window_mb_done != done_seen);
  assign flight_empty = (flight_write == flight_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_write <= '0;
      flight_read <= '0;
      done_seen <= '0;
    end else begin
      if (block_pass) begin
        flight_write <= flight_write + 3'd1;
      end
      if (flight_retire) begin
        flight_read <= flight_read + 3'd1;
        done_seen <= done_seen + 4'd1;
      end
    end
  end

  wme_clock_gate u_flight_gate (
    .clk(clk),
    .enable(block_pass),
    .test_enable(scan_en),
    .gclk(flight_clock)
  );

  always_ff @(posedge flight_clock) begin
    flight_linear[flight_write[1:0]] <= queue_linear[head];
    flight_miss[flight_write[1:0]] <= queue_miss[head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_linear <= '0;
    end else if (picture_start) begin
      last_linear <= '0;
    end else if (block_pass) begin
      last_linear <= queue_linear[head];
    end
  end

  // macroblock being read, which bounds the refill lead
  logic [12:0] read_position;

  always_comb begin
    if (!flight_empty) begin
      read_position = flight_linear[flight_read[1:0]];
    end else if (head_valid && head_current) begin
      read_position = queue_linear[head];
    end else begin
      read_position = last_linear;
    end
  end

  // The limit lags the read position by a cycle, which only holds refill back.
  logic [12:0] refill_limit;

  always_ff @(posedge clk) begin
    refill_limit <= read_position + 13'd6;
  end

  // A new picture starts once every earlier picture is written back, the
  // window is empty and every read of the last picture has landed.
  assign picture_start = head_valid & ~head_current & ~base_busy & flight_empty & ~miss_busy & axi_idle
                       & (written_pictures == queue_block[head].picture_seq);
  assign base_next = picture_base + (picture_session[0] ? stride_step : 32'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      picture_active <= 1'b0;
      base_busy <= 1'b0;
      base_step <= '0;
    end else if (picture_start) begin
      picture_active <= 1'b0;
      base_busy <= 1'b1;
      base_step <= '0;
    end else if (base_busy) begin
      base_step <= base_step + 3'd1;
      if (base_step == 3'd4) begin
        base_busy <= 1'b0;
        picture_active <= 1'b1;
      end
    end else if (picture_active && written_pictures != current_seq) begin
      // The picture ends once it is written, so a later head whose 4-bit
      // number has wrapped round to current_seq still starts a new picture.
      picture_active <= 1'b0;
    end
  end

  // one gate for the picture registers, on the union of their loads
  wme_clock_gate u_picture_gate (
    .clk(clk),
    .enable(picture_start | base_busy),
    .test_enable(scan_en),
    .gclk(picture_clock)
  );

  always_ff @(posedge picture_clock) begin
    if (picture_start) begin
      current_seq <= queue_block[head].picture_seq;
      picture_width <= queue_block[head].picture.width_mbs;
      picture_height <= queue_block[head].picture.height_mbs;
      picture_session <= queue_block[head].picture.session;
      picture_base <= diff_base + (queue_block[head].picture.parity ? frame_size : 32'd0);
      stride_step <= session_stride;
    end else begin
      picture_base <= base_next;
      picture_session <= picture_session >> 1;
      stride_step <= stride_step << 1;
    end
  end

  assign row_bytes = {picture_width, 8'h00};

  // refill issue, one burst a tile
  logic issue_clock;
  logic [6:0] refill_row;
  logic [6:0] refill_column;
  logic [12:0] refill_linear;
  logic [3:0] refill_slot;
  logic [1:0] refill_tile;
  logic [31:0] refill_centre;
  logic [1:0] tile_first;
  logic [1:0] tile_last;
  logic refill_request;
  logic refill_load;
  logic miss_load;
  logic [31:0] refill_burst_address;

  assign tile_first = (refill_row == 7'd0) ? 2'd1 : 2'd0;
  assign tile_last = (refill_row == picture_height - 7'd1) ? 2'd1 : 2'd2;
  assign refill_request = picture_active & (refill_row != picture_height) & ~(head_valid & ~head_current)
                        & (refill_linear <= refill_limit);

  always_comb begin
    case (refill_tile)
      2'd0: refill_burst_address = refill_centre - 32'(row_bytes);
      2'd1: refill_burst_address = refill_centre;
      default: refill_burst_address = refill_centre + 32'(row_bytes);
    endcase
  end

  // one gate for the refill position and the burst tags, on the union of their loads
  wme_clock_gate u_issue_gate (
    .clk(clk),
    .enable(refill_load | miss_load | base_busy),
    .test_enable(scan_en),
    .gclk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (base_busy && base_step == 3'd4) begin
      refill_row <= '0;
      refill_column <= '0;
      refill_linear <= '0;
      refill_slot <= '0;
      refill_tile <= 2'd1;
      refill_centre <= base_next;
    end else if (refill_load) begin
      if (refill_tile == tile_last) begin
        refill_linear <= refill_linear + 13'd1;
        refill_centre <= refill_centre + 32'd256;
        refill_slot <= (refill_slot == 4'd9) ? 4'd0 : refill_slot + 4'd1;
        if (refill_column == 7'(picture_width - 8'd1)) begin
          refill_column <= '0;
          refill_row <= refill_row + 7'd1;
          refill_tile <= 2'd0;
        end else begin
          refill_column <= refill_column + 7'd1;
          refill_tile <= tile_first;
        end
      end else begin
        refill_tile <= refill_tile + 2'd1;
      end
    end
  end

  // miss region fetch
  typedef enum logic [1:0] {
    MISS_IDLE,
    MISS_INDEX,
    MISS_ADDRESS,
    MISS_BURSTS
  } miss_state_t;

  logic miss_clock;
  miss_state_t miss_state;
  logic [1:0] launch;
  logic launch_ready;
  logic miss_launch;
  logic [6:0] miss_column;
  logic miss_two_columns;
  logic [10:0] miss_top;
  logic [10:0] miss_bottom;
  logic [12:0] miss_linear;
  logic [31:0] miss_base;
  logic miss_second_column;
  logic miss_second_row;
  logic miss_two_rows;
  logic miss_last_burst;
  logic [31:0] miss_burst_address;
  logic [7:0] miss_burst_length;
  logic [3:0] miss_burst_row;

  assign launch = queue_launch[1:0];
  assign launch_ready = (queue_launch != queue_write);
  assign miss_launch = launch_ready & queue_miss[launch] & picture_active
                     & (queue_block[launch].picture_seq == current_seq) & ~miss_busy
                     & (miss_state == MISS_IDLE);
  assign launch_step = launch_ready & (~queue_miss[launch] | miss_launch);

  assign miss_two_rows = (miss_top[10:4] != miss_bottom[10:4]);
  assign miss_last_burst = (miss_second_column == miss_two_columns) & (miss_second_row == miss_two_rows);
  assign miss_burst_row = miss_second_row ? 4'd0 : miss_top[3:0];
  assign miss_burst_length = 8'(miss_two_rows & ~miss_second_row ? 4'd15 : miss_bottom[3:0]) - 8'(miss_burst_row);
  assign miss_burst_address = miss_base + (miss_second_column ? 32'd256 : 32'd0)
                            + (miss_second_row ? 32'(row_bytes) : 32'({miss_burst_row, 4'h0}));

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_state <= MISS_IDLE;
      miss_busy <= 1'b0;
      miss_launched <= '0;
    end else begin
      case (miss_state)
        MISS_IDLE: begin
          if (miss_launch) begin
            miss_state <= MISS_INDEX;
            miss_launched <= miss_launched + 2'd1;
          end
        end
        MISS_INDEX: miss_state <= MISS_ADDRESS;
        MISS_ADDRESS: miss_state <= MISS_BURSTS;
        default: begin
          if (miss_load && miss_last_burst) begin
            miss_state <= MISS_IDLE;
          end
        end
      endcase
      if (miss_launch) begin
        miss_busy <= 1'b1;
      end else if (flight_retire && flight_miss[flight_read[1:0]]) begin
        miss_busy <= 1'b0;
      end
    end
  end

  // one gate for the miss sequencer's registers, on the union of their loads
  wme_clock_gate u_miss_gate (
    .clk(clk),
    .enable(miss_launch | (miss_state != MISS_IDLE)),
    .test_enable(scan_en),
    .gclk(miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    case (miss_state)
      MISS_IDLE: begin
        miss_column <= queue_column[launch];
        miss_two_columns <= queue_two_columns[launch];
        miss_top <= queue_top[launch];
        miss_bottom <= queue_bottom[launch];
      end
      MISS_INDEX: begin
        miss_linear <= 13'(miss_top[10:4]) * 13'(picture_width) + 13'(miss_column);
        miss_second_column <= 1'b0;
        miss_second_row <= 1'b0;
      end
      MISS_ADDRESS: miss_base <= picture_base + {11'd0, miss_linear, 8'h00};
      default: begin
        if (miss_load) begin
          if (miss_two_rows && !miss_second_row) begin
            miss_second_row <= 1'b1;
          end else begin
            miss_second_row <= 1'b0;
            miss_second_column <= 1'b1;
          end
        end
      end
    endcase
  end

  // read address channel
  logic ar_valid;
  logic ar_accepted;
  logic ar_free;
  logic tag_room;

  // Handshakes inside take the registered valid and ready, so the reset gating's asynchronous
  // term reaches only the pins. The fabric shares rst_n and moves no beat while it is low.
  assign ar_accepted = ar_valid & axr_arready;
  // a new burst waits a cycle after the handshake, so arready drives only the valid flop
  assign ar_free = ~ar_valid;
  assign miss_load = ar_free & tag_room & (miss_state == MISS_BURSTS);
  assign refill_load = ar_free & tag_room & (miss_state != MISS_BURSTS) & refill_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (miss_load || refill_load) begin
      ar_valid <= 1'b1;
    end else if (ar_accepted) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      axr_araddr <= miss_burst_address;
      axr_arlen <= miss_burst_length;
    end else if (refill_load) begin
      axr_araddr <= refill_burst_address;
      axr_arlen <= 8'd15;
    end
  end

  assign axr_arvalid = ar_valid & reset_n_async;

  // burst tags in issue order
  logic tag_is_miss [TAG_SLOTS];
  logic [3:0] tag_slot [TAG_SLOTS];
  logic [3:0] tag_row [TAG_SLOTS];
  logic tag_column_end [TAG_SLOTS];
  logic tag_miss_end [TAG_SLOTS];
  logic [4:0] tag_write;
  logic [4:0] tag_read;
  logic tag_pop;

  assign tag_room = (5'(tag_write - tag_read) != 5'(TAG_SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (miss_load || refill_load) begin
        tag_write <= tag_write + 5'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 5'd1;
      end
    end
  end

  always_ff @(posedge issue_clock) begin
    if (miss_load) begin
      tag_is_miss[tag_write[3:0]] <= 1'b1;
      tag_slot[tag_write[3:0]] <= {3'b000, miss_second_column};
      tag_row[tag_write[3:0]] <= miss_second_row ? 4'(5'd16 - 5'(miss_top[3:0])) : 4'd0;
      tag_column_end[tag_write[3:0]] <= 1'b0;
      tag_miss_end[tag_write[3:0]] <= miss_last_burst;
    end else if (refill_load) begin
      tag_is_miss[tag_write[3:0]] <= 1'b0;
      tag_slot[tag_write[3:0]] <= refill_slot;
      tag_row[tag_write[3:0]] <= {2'b00, refill_tile};
      tag_column_end[tag_write[3:0]] <= (refill_tile == tile_last);
      tag_miss_end[tag_write[3:0]] <= 1'b0;
    end
  end

  // read data port register
  logic rready_q;
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_error;
  logic beat_last;
  logic [3:0] beat_count;

  assign axr_rready = rready_q & reset_n_async;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      beat_valid <= axr_rvalid & rready_q;
      read_error <= beat_valid & beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (axr_rvalid && rready_q) begin
      beat_data <= axr_rdata;
      beat_error <= (axr_rresp != 2'b00);
      beat_last <= axr_rlast;
    end
  end

  // window bank and address of the beat
  logic [3:0] tag_head;
  logic [5:0] window_line;
  logic [3:0] region_line;
  logic [1:0] beat_bank;
  logic [7:0] beat_address;

  assign tag_head = tag_read[3:0];
  assign window_line = {tag_row[tag_head][1:0], beat_count};
  assign region_line = tag_row[tag_head] + beat_count;
  assign tag_pop = beat_valid & beat_last;

  always_comb begin
    if (tag_is_miss[tag_head]) begin
      beat_bank = {tag_slot[tag_head][0], 1'b0} + region_line[1:0];
      beat_address = 8'd240 + 8'(region_line);
    end else begin
      beat_bank = {tag_slot[tag_head][0], 1'b0} + window_line[1:0];
      beat_address = {window_line, 2'b00} + 8'(window_line) + 8'(tag_slot[tag_head][3:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_last ? 4'd0 : beat_count + 4'd1;
    end
  end

  // beat queue towards the window; error beats are written as zero
  logic [127:0] queue_beat_data [BEAT_SLOTS];
  logic [1:0] queue_beat_bank [BEAT_SLOTS];
  logic [7:0] queue_beat_address [BEAT_SLOTS];
  logic queue_beat_column_end [BEAT_SLOTS];
  logic queue_beat_miss_end [BEAT_SLOTS];
  logic [2:0] beat_write;
  logic [2:0] beat_read;
  logic [2:0] beat_held;
  logic [2:0] beat_held_next;
  logic refill_pop;

  assign beat_held = 3'(beat_write - beat_read);
  assign refill_valid = (beat_held != '0);
  assign refill_pop = refill_valid & refill_ready & run;
  assign refill_bank = queue_beat_bank[beat_read[1:0]];
  assign refill_address = queue_beat_address[beat_read[1:0]];
  assign refill_data = queue_beat_data[beat_read[1:0]];
  assign beat_held_next = beat_held + 3'(beat_valid) - 3'(refill_pop);

  // Ready only while the queue has room for the beat in the port register and
  // one more. A beat is assumed on every ready cycle, so rvalid goes only to the port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write <= '0;
      beat_read <= '0;
      rready_q <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_write <= beat_write + 3'd1;
      end
      if (refill_pop) begin
        beat_read <= beat_read + 3'd1;
      end
      rready_q <= (4'(beat_held_next) + 4'(rready_q)) < 4'(BEAT_SLOTS);
    end
  end

  for (genvar entry = 0; entry < BEAT_SLOTS; entry++) begin : g_beat
    logic beat_clock;
    logic [127:0] entry_data;
    logic [1:0] entry_bank;
    logic [7:0] entry_address;
    logic entry_column_end;
    logic entry_miss_end;

    wme_clock_gate u_beat_gate (
      .clk(clk),
      .enable(beat_valid & (beat_write[1:0] == 2'(entry))),
      .test_enable(scan_en),
      .gclk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      entry_data <= beat_error ? 128'd0 : beat_data;
      entry_bank <= beat_bank;
      entry_address <= beat_address;
      entry_column_end <= beat_last & tag_column_end[tag_head];
      entry_miss_end <= beat_last & tag_miss_end[tag_head];
    end

    assign queue_beat_data[entry] = entry_data;
    assign queue_beat_bank[entry] = entry_bank;
    assign queue_beat_address[entry] = entry_address;
    assign queue_beat_column_end[entry] = entry_column_end;
    assign queue_beat_miss_end[entry] = entry_miss_end;
  end

  // landing counts
  always_ff @(posedge clk) begin
    if (rst) begin
      landed_columns <= '0;
      miss_landed <= '0;
    end else begin
      if (picture_start) begin
        landed_columns <= '0;
      end else if (refill_pop && queue_beat_column_end[beat_read[1:0]]) begin
        landed_columns <= landed_columns + 13'd1;
      end
      if (refill_pop && queue_beat_miss_end[beat_read[1:0]]) begin
        miss_landed <= miss_landed + 2'd1;
      end
    end
  end

  assign axi_idle = ~ar_valid & (tag_write == tag_read) & ~beat_valid & (beat_held == '0)
                  & (miss_state == MISS_IDLE);

endmodule
