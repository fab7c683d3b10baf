// AXI4 write master for finished new-difference tiles, one 32-beat burst of 64-bit words a tile.
// A tile from reconstruction gets its address over three cycles and joins a queue with an entry for every
// tile slot. The address is issued first, then the tile's words are read from the write-back buffers into
// a small data queue behind the W port, and responses, which come back in order, retire the queue entries.
module wme_writeback
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,
  input  logic reset_n_async,

  input  logic [31:0] diff_base,
  input  logic [31:0] session_stride,
  input  logic [31:0] frame_size,

  input  logic tile_valid,
  output logic tile_ready,
  input  block_t tile_block,
  input  logic [3:0] tile_slot,
  output logic [4:0] tiles_drained,

  output logic wbuf_read,
  output logic [3:0] wbuf_slot,
  output logic [4:0] wbuf_word,
  input  logic wbuf_grant,
  input  logic [63:0] wbuf_data,

  output logic [3:0] written_pictures,
  output logic write_error,

  output logic axw_awvalid,
  input  logic axw_awready,
  output logic [31:0] axw_awaddr,
  output logic [7:0] axw_awlen,
  output logic axw_wvalid,
  input  logic axw_wready,
  output logic [63:0] axw_wdata,
  output logic axw_wlast,
  input  logic axw_bvalid,
  output logic axw_bready,
  input  logic [1:0] axw_bresp
);

  localparam int QUEUE_DEPTH = 16;
  localparam int DATA_DEPTH = 4;

  // port registers
  logic awvalid_q;
  logic wvalid_q;
  logic bready_q;

  assign axw_awvalid = awvalid_q & reset_n_async;
  assign axw_wvalid = wvalid_q & reset_n_async;
  assign axw_bready = bready_q & reset_n_async;
  assign axw_awlen = 8'd31;

  logic address_take;
  logic data_take;
  logic response_take;

  // Handshakes inside take the registered valid and ready, so the reset gating's asynchronous
  // term reaches only the pins. The fabric shares rst_n and moves no beat while it is low.
  assign address_take = awvalid_q & axw_awready;
  assign data_take = wvalid_q & axw_wready;
  assign response_take = axw_bvalid & bready_q;

  // tile address, three stages
  logic tile_take;
  logic [1:0] address_stage;
  block_t pending_block;
  logic [3:0] pending_slot;
  logic pending_last;
  logic [31:0] session_offset;
  logic [14:0] tile_index;
  logic [31:0] base_sum;
  logic [31:0] tile_offset;

  assign tile_take = tile_valid & tile_ready & run;

  // These gates take no run term. The stream's transfers (tile_take, wbuf_grant) carry it already,
  // and the address stages after a take must advance through a stall as they did on the free clock.
  logic address_clock;
  logic pending_clock;
  logic offset_clock;
  logic sum_clock;

  wme_clock_gate u_address_gate (
    .clk(clk),
    .enable(tile_take | address_stage != 2'd0 | rst),
    .test_enable(scan_en),
    .gclk(address_clock)
  );

  wme_clock_gate u_pending_gate (
    .clk(clk),
    .enable(tile_take),
    .test_enable(scan_en),
    .gclk(pending_clock)
  );

  wme_clock_gate u_offset_gate (
    .clk(clk),
    .enable(address_stage == 2'd1),
    .test_enable(scan_en),
    .gclk(offset_clock)
  );

  wme_clock_gate u_sum_gate (
    .clk(clk),
    .enable(address_stage == 2'd2),
    .test_enable(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge address_clock) begin
    address_stage <= rst ? 2'd0 : address_stage + 2'd1;
  end

  always_ff @(posedge pending_clock) begin
    pending_block <= tile_block;
    pending_slot <= tile_slot;
  end

  // offsets of the session and of the tile
  always_ff @(posedge offset_clock) begin
    session_offset <= 32'(pending_block.picture.session) * session_stride;
    tile_index <= 15'(pending_block.mb_y) * 15'(pending_block.picture.width_mbs) + 15'(pending_block.mb_x);
    pending_last <= (8'(pending_block.mb_x) == pending_block.picture.width_mbs - 8'd1)
                  & (pending_block.mb_y == pending_block.picture.height_mbs - 7'd1);
  end

  // new differences go to the buffer the picture does not read
  always_ff @(posedge sum_clock) begin
    base_sum <= diff_base + session_offset;
    tile_offset <= (pending_block.picture.parity ? 32'd0 : frame_size) + {9'd0, tile_index, 8'd0};
  end

  // tile queue
  logic [31:0] queue_address [QUEUE_DEPTH];
  logic [3:0] queue_slot [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [4:0] push_pointer;
  logic [4:0] address_pointer;
  logic [4:0] read_pointer;
  logic [4:0] response_pointer;
  logic push;
  logic [4:0] queue_count;
  logic [1:0] next_stage;

  assign push = address_stage == 2'd3;
  assign queue_count = push_pointer - response_pointer;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clock;
    logic [31:0] entry_address;
    logic [3:0] entry_slot;
    logic entry_last;

    wme_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & push_pointer[3:0] == 4'(i)),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_address <= base_sum + tile_offset;
      entry_slot <= pending_slot;
      entry_last <= pending_last;
    end

    assign queue_address[i] = entry_address;
    assign queue_slot[i] = entry_slot;
    assign queue_last[i] = entry_last;
  end

  // a tile is taken only with the address stages idle and a queue entry free
  logic response_retire;

  always_comb begin
    next_stage = address_stage;
    if (tile_take || address_stage != 2'd0) begin
      next_stage = address_stage + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= (next_stage == 2'd0) & (queue_count + 5'(push) - 5'(response_retire) < 5'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge address_clock) begin
    if (rst) begin
      push_pointer <= 5'd0;
    end else if (push) begin
      push_pointer <= push_pointer + 5'd1;
    end
  end

  // address channel
  always_ff @(posedge clk) begin
    if (rst) begin
      address_pointer <= 5'd0;
      awvalid_q <= 1'b0;
    end else begin
      if ((!awvalid_q || address_take) && address_pointer != push_pointer) begin
        awvalid_q <= 1'b1;
        address_pointer <= address_pointer + 5'd1;
      end else if (address_take) begin
        awvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!awvalid_q || address_take) && address_pointer != push_pointer) begin
      axw_awaddr <= queue_address[address_pointer[3:0]];
    end
  end

  // buffer reads for tiles whose address is out
  logic [2:0] data_count;
  logic read_pending;
  logic read_last;
  logic data_push;
  logic data_pop;

  assign wbuf_read = (read_pointer != address_pointer) & ({1'b0, data_count} + 4'(read_pending) < 4'(DATA_DEPTH));
  assign wbuf_slot = queue_slot[read_pointer[3:0]];

  logic read_clock;

  wme_clock_gate u_read_gate (
    .clk(clk),
    .enable(wbuf_grant | rst),
    .test_enable(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= wbuf_grant;
    end
  end

  always_ff @(posedge read_clock) begin
    wbuf_word <= rst ? 5'd0 : wbuf_word + 5'd1;
  end

  always_ff @(posedge read_clock) begin
    if (rst) begin
      read_pointer <= 5'd0;
      tiles_drained <= 5'd0;
    end else if (wbuf_word == 5'd31) begin
      read_pointer <= read_pointer + 5'd1;
      tiles_drained <= tiles_drained + 5'd1;
    end
  end

  always_ff @(posedge read_clock) begin
    if (wbuf_grant) begin
      read_last <= wbuf_word == 5'd31;
    end
  end

  // data queue
  logic [63:0] data_word [DATA_DEPTH];
  logic data_last [DATA_DEPTH];
  logic [2:0] data_write_pointer;
  logic [2:0] data_read_pointer;

  assign data_push = read_pending;
  assign data_count = data_write_pointer - data_read_pointer;
  assign data_pop = (!wvalid_q || data_take) && data_count != 3'd0;

  for (genvar i = 0; i < DATA_DEPTH; i++) begin : g_data
    logic entry_clock;
    logic [63:0] entry_word;
    logic entry_last;

    wme_clock_gate u_entry_gate (
      .clk(clk),
      .enable(data_push & data_write_pointer[1:0] == 2'(i)),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= wbuf_data;
      entry_last <= read_last;
    end

    assign data_word[i] = entry_word;
    assign data_last[i] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_write_pointer <= 3'd0;
      data_read_pointer <= 3'd0;
      wvalid_q <= 1'b0;
    end else begin
      if (data_push) begin
        data_write_pointer <= data_write_pointer + 3'd1;
      end
      if (data_pop) begin
        data_read_pointer <= data_read_pointer + 3'd1;
        wvalid_q <= 1'b1;
      end else if (data_take) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop) begin
      axw_wdata <= data_word[data_read_pointer[1:0]];
    end
  end

  // wlast is a control output, so it resets like wvalid
  always_ff @(posedge clk) begin
    if (rst) begin
      axw_wlast <= 1'b0;
    end else if (data_pop) begin
      axw_wlast <= data_last[data_read_pointer[1:0]];
    end
  end

  // responses, registered at the port
  logic response_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q <= 1'b0;
      response_retire <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      response_retire <= response_take;
    end
  end

  always_ff @(posedge clk) begin
    if (response_take) begin
      response_error <= axw_bresp != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_error <= 1'b0;
    end else begin
      write_error <= response_retire & response_error;
    end
  end

  logic response_clock;

  wme_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_retire | rst),
    .test_enable(scan_en),
    .gclk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_pointer <= rst ? 5'd0 : response_pointer + 5'd1;
  end

  always_ff @(posedge response_clock) begin
    if (rst) begin
      written_pictures <= 4'd0;
    end else if (queue_last[response_pointer[3:0]]) begin
      written_pictures <= written_pictures + 4'd1;
    end
  end

endmodule
