// Unit testbench for wme_recon and wme_writeback with an AXI write slave model
module tb;
  import wme_pkg::*;

  localparam int MAX_BLOCKS = 512;
  localparam int MAX_TILES = 128;
  localparam int TIMEOUT = 100000;
  localparam int PHASE = 300;
  localparam int STALL_START = 800;
  localparam int STALL_END = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b1;

  always #5 clk = ~clk;

  // recon inputs
  logic pred_valid = 1'b0;
  logic pred_ready;
  block_t pred_block;
  logic [2:0] pred_row;
  diff_row_t pred;
  logic residual_valid = 1'b0;
  logic residual_ready;
  block_t residual_block;
  logic [2:0] residual_col;
  residual_col_t residual;

  // between the units
  logic edge_valid;
  block_t edge_block;
  diff_row_t edge_right;
  diff_row_t edge_bottom;
  logic tile_valid;
  logic tile_ready;
  block_t tile_block;
  logic [3:0] tile_slot;
  logic [4:0] tiles_drained;
  logic wbuf_read;
  logic [3:0] wbuf_slot;
  logic [4:0] wbuf_word;
  logic wbuf_grant;
  logic [63:0] wbuf_data;
  logic [3:0] written_pictures;
  logic write_error;

  // AXI write port
  logic axw_awvalid;
  logic axw_awready = 1'b0;
  logic [31:0] axw_awaddr;
  logic [7:0] axw_awlen;
  logic axw_wvalid;
  logic axw_wready = 1'b0;
  logic [63:0] axw_wdata;
  logic axw_wlast;
  logic axw_bvalid = 1'b0;
  logic axw_bready;
  logic [1:0] axw_bresp = 2'b00;

  logic [31:0] diff_base;
  logic [31:0] session_stride;
  logic [31:0] frame_size;

  wme_recon u_recon (
    .clk(clk),
    .rst(rst),
    .run(run),
    .scan_en(1'b0),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_block(pred_block),
    .pred_row(pred_row),
    .pred(pred),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_block(residual_block),
    .residual_col(residual_col),
    .residual(residual),
    .edge_valid(edge_valid),
    .edge_block(edge_block),
    .edge_right(edge_right),
    .edge_bottom(edge_bottom),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_block(tile_block),
    .tile_slot(tile_slot),
    .tiles_drained(tiles_drained),
    .wbuf_read(wbuf_read),
    .wbuf_slot(wbuf_slot),
    .wbuf_word(wbuf_word),
    .wbuf_grant(wbuf_grant),
    .wbuf_data(wbuf_data)
  );

  wme_writeback u_writeback (
    .clk(clk),
    .rst(rst),
    .run(run),
    .scan_en(1'b0),
    .reset_n_async(1'b1),
    .diff_base(diff_base),
    .session_stride(session_stride),
    .frame_size(frame_size),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_block(tile_block),
    .tile_slot(tile_slot),
    .tiles_drained(tiles_drained),
    .wbuf_read(wbuf_read),
    .wbuf_slot(wbuf_slot),
    .wbuf_word(wbuf_word),
    .wbuf_grant(wbuf_grant),
    .wbuf_data(wbuf_data),
    .written_pictures(written_pictures),
    .write_error(write_error),
    .axw_awvalid(axw_awvalid),
    .axw_awready(axw_awready),
    .axw_awaddr(axw_awaddr),
    .axw_awlen(axw_awlen),
    .axw_wvalid(axw_wvalid),
    .axw_wready(axw_wready),
    .axw_wdata(axw_wdata),
    .axw_wlast(axw_wlast),
    .axw_bvalid(axw_bvalid),
    .axw_bready(axw_bready),
    .axw_bresp(axw_bresp)
  );

  // vectors
  logic [31:0] parameter_memory [6];
  logic [112:0] block_memory [MAX_BLOCKS];
  logic [63:0] prediction_memory [MAX_BLOCKS * 8];
  logic [79:0] residual_memory [MAX_BLOCKS * 8];
  logic [63:0] difference_memory [MAX_BLOCKS * 8];
  logic [63:0] tile_memory [MAX_TILES * 33];
  int block_count;
  int tile_count;
  int picture_count;
  string cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/wme_recon";
    end
    $readmemh({cases, "/parameters.hex"}, parameter_memory);
    $readmemh({cases, "/blocks.hex"}, block_memory);
    $readmemh({cases, "/prediction.hex"}, prediction_memory);
    $readmemh({cases, "/residual.hex"}, residual_memory);
    $readmemh({cases, "/difference.hex"}, difference_memory);
    $readmemh({cases, "/tiles.hex"}, tile_memory);
    block_count = int'(parameter_memory[0]);
    tile_count = int'(parameter_memory[1]);
    picture_count = int'(parameter_memory[2]);
    diff_base = parameter_memory[3];
    session_stride = parameter_memory[4];
    frame_size = parameter_memory[5];
    if (block_count <= 0 || block_count > MAX_BLOCKS || tile_count <= 0 || tile_count > MAX_TILES) begin
      $display("FAIL bad vector counts %0d %0d", block_count, tile_count);
      $finish;
    end
  end

  function automatic block_t block_of(int index);
    return block_t'(block_memory[index]);
  endfunction

  // stimulus rates, changed every phase
  int run_percent;
  int pred_percent = 60;
  int residual_percent = 60;
  int aw_percent = 50;
  int w_percent = 50;
  int response_delay = 10;
  int slow_response;
  int error_percent;
  int slow_rates [3] = '{5, 50, 100};

  initial begin
    if (!$value$plusargs("run=%d", run_percent)) run_percent = 80;
    if (!$value$plusargs("error=%d", error_percent)) error_percent = 5;
    if (!$value$plusargs("slow_response=%d", slow_response)) slow_response = 40;
  end

  // gated-side bench state
  int cycle = 0;
  int gated = 0;
  int errors = 0;
  int pred_index = 0;
  int pred_row_index = 0;
  int residual_index = 0;
  int residual_col_index = 0;
  int edge_index = 0;
  int column_time [MAX_BLOCKS];
  int edge_latency_max = 0;
  int edge_latency_min = 1000;
  int held_max = 0;
  logic pred_showing = 1'b0;
  logic residual_showing = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cycle == 6) begin
      rst <= 1'b0;
    end
    if (cycle >= 6) begin
      run <= ($urandom_range(99) < run_percent);
    end
    if (cycle % PHASE == 0) begin
      pred_percent = slow_rates[$urandom_range(2)];
      residual_percent = slow_rates[$urandom_range(2)];
    end

    if (!rst && run) begin
      gated++;

      // prediction rows
      if (pred_showing && pred_ready) begin
        pred_showing = 1'b0;
        pred_row_index++;
        if (pred_row_index == 8) begin
          pred_row_index = 0;
          pred_index++;
        end
      end
      if (!pred_showing && pred_index < block_count && $urandom_range(99) < pred_percent) begin
        pred_showing = 1'b1;
        pred_block <= block_of(pred_index);
        pred_row <= 3'(pred_row_index);
        pred <= prediction_memory[8 * pred_index + pred_row_index];
      end
      pred_valid <= pred_showing;

      // residual columns
      if (residual_showing && residual_ready) begin
        residual_showing = 1'b0;
        residual_col_index++;
        if (residual_col_index == 8) begin
          column_time[residual_index] = gated;
          residual_col_index = 0;
          residual_index++;
        end
      end
      if (!residual_showing && residual_index < block_count && $urandom_range(99) < residual_percent) begin
        residual_showing = 1'b1;
        residual_block <= block_of(residual_index);
        residual_col <= 3'(residual_col_index);
        residual <= residual_memory[8 * residual_index + residual_col_index];
      end
      residual_valid <= residual_showing;

      // edges
      if (edge_valid) begin
        diff_row_t right;
        int latency;
        for (int r = 0; r < 8; r++) begin
          right[r] = difference_memory[8 * edge_index + r][63:56];
        end
        if (edge_index >= block_count) begin
          $display("FAIL unexpected edge");
          errors++;
        end else begin
          if (edge_block !== block_of(edge_index) || edge_right !== right
              || edge_bottom !== difference_memory[8 * edge_index + 7]) begin
            $display("FAIL block %0d edges: right %016x bottom %016x, expected %016x %016x",
                     edge_index, edge_right, edge_bottom, right, difference_memory[8 * edge_index + 7]);
            errors++;
          end
          latency = gated - column_time[edge_index];
          if (latency > edge_latency_max) edge_latency_max = latency;
          if (latency < edge_latency_min) edge_latency_min = latency;
        end
        edge_index++;
      end
    end
  end

  // tile slots held by reconstruction, seen from the write-back count; control outputs known
  always @(posedge clk) begin
    if (!rst && $isunknown({pred_ready, residual_ready, edge_valid, tile_valid, tile_ready, tiles_drained,
                            wbuf_read, wbuf_grant, written_pictures, write_error, axw_awvalid, axw_wvalid,
                            axw_bready})) begin
      $display("FAIL unknown control output");
      errors++;
    end
    if (!rst) begin
      int held;
      held = int'(5'(u_recon.tiles_filled - tiles_drained));
      if (held > 16) begin
        $display("FAIL %0d tile slots held", held);
        errors++;
      end
      if (held > held_max) held_max = held;
    end
  end

  // AXI write slave
  logic [31:0] aw_queue [MAX_TILES];
  logic [63:0] burst_data [MAX_TILES][32];
  int aw_count = 0;
  int burst_count = 0;
  int beat = 0;
  int response_index = 0;
  int response_due [MAX_TILES];
  int error_responses = 0;
  int error_pulses = 0;
  int checked_tiles = 0;
  int done_cycle = 0;
  logic aw_hold = 1'b0;
  logic w_hold = 1'b0;
  logic [31:0] aw_seen;
  logic [64:0] w_seen;

  always @(posedge clk) begin
    if (cycle % PHASE == PHASE / 2) begin
      aw_percent = slow_rates[$urandom_range(2)];
      w_percent = slow_rates[$urandom_range(2)];
      response_delay = ($urandom_range(1) == 0) ? 0 : slow_response;
    end
    if (write_error) begin
      error_pulses++;
    end

    // valid must hold, with stable payload, until taken
    if (aw_hold && (!axw_awvalid || axw_awaddr != aw_seen)) begin
      $display("FAIL address dropped or changed before awready");
      errors++;
    end
    if (w_hold && (!axw_wvalid || {axw_wlast, axw_wdata} != w_seen)) begin
      $display("FAIL write data dropped or changed before wready");
      errors++;
    end
    aw_hold = axw_awvalid && !axw_awready;
    aw_seen = axw_awaddr;
    w_hold = axw_wvalid && !axw_wready;
    w_seen = {axw_wlast, axw_wdata};

    if (axw_awvalid && axw_awready) begin
      if (axw_awlen != 8'd31) begin
        $display("FAIL awlen %0d", axw_awlen);
        errors++;
      end
      aw_queue[aw_count] = axw_awaddr;
      aw_count++;
    end
    if (axw_wvalid && axw_wready) begin
      if (axw_wlast !== (beat == 31)) begin
        $display("FAIL wlast %0d on beat %0d", axw_wlast, beat);
        errors++;
      end
      burst_data[burst_count][beat] = axw_wdata;
      beat++;
      if (beat == 32) begin
        beat = 0;
        burst_count++;
      end
    end

    // check each burst once both halves are in
    while (checked_tiles < aw_count && checked_tiles < burst_count) begin
      int bad;
      bad = 0;
      if (checked_tiles >= tile_count) begin
        $display("FAIL extra burst");
        errors++;
      end else begin
        if (aw_queue[checked_tiles] !== tile_memory[33 * checked_tiles][31:0]) begin
          $display("FAIL tile %0d address %08x expected %08x", checked_tiles, aw_queue[checked_tiles],
                   tile_memory[33 * checked_tiles][31:0]);
          errors++;
        end
        for (int i = 0; i < 32; i++) begin
          if (burst_data[checked_tiles][i] !== tile_memory[33 * checked_tiles + 1 + i]) begin
            bad++;
          end
        end
        if (bad != 0) begin
          $display("FAIL tile %0d: %0d words differ", checked_tiles, bad);
          errors++;
        end
      end
      response_due[checked_tiles] = cycle + $urandom_range(response_delay);
      checked_tiles++;
    end

    // in-order responses
    if (axw_bvalid && axw_bready) begin
      axw_bvalid <= 1'b0;
      response_index++;
    end else if (!axw_bvalid && response_index < checked_tiles && cycle >= response_due[response_index]) begin
      axw_bvalid <= 1'b1;
      if ($urandom_range(99) < error_percent) begin
        axw_bresp <= 2'b10;
        error_responses++;
      end else begin
        axw_bresp <= 2'b00;
      end
    end

    // a long write stall fills every tile slot
    axw_awready <= ($urandom_range(99) < aw_percent);
    axw_wready <= ($urandom_range(99) < w_percent) && (cycle < STALL_START || cycle >= STALL_END);

    // end of test
    // the last response retires and pulses a few cycles after its handshake
    if (!rst && done_cycle == 0 && response_index >= tile_count && edge_index >= block_count) begin
      done_cycle = cycle;
    end
    if (done_cycle != 0 && cycle >= done_cycle + 8) begin
      if (written_pictures != 4'(picture_count)) begin
        $display("FAIL written_pictures %0d expected %0d", written_pictures, picture_count);
        errors++;
      end
      if (tiles_drained != 5'(tile_count)) begin
        $display("FAIL tiles_drained %0d expected %0d", tiles_drained, tile_count);
        errors++;
      end
      if (error_pulses != error_responses) begin
        $display("FAIL %0d write_error pulses for %0d error responses", error_pulses, error_responses);
        errors++;
      end
      $display("blocks %0d, tiles %0d, pictures %0d, error responses %0d, cycles %0d",
               block_count, checked_tiles, picture_count, error_responses, cycle);
      $display("tile slots held at most %0d", held_max);
      $display("last column to edge, %0d to %0d cycles", edge_latency_min, edge_latency_max);
      $display("FIGURE recon_column_to_edge %0d", edge_latency_max);
      if (errors == 0 && checked_tiles == tile_count) begin
        $display("PASS");
      end else begin
        $display("FAIL %0d errors", errors);
      end
      $finish;
    end
    if (cycle > TIMEOUT) begin
      $display("FAIL timeout: pred %0d residual %0d edge %0d aw %0d bursts %0d responses %0d",
               pred_index, residual_index, edge_index, aw_count, burst_count, response_index);
      $finish;
    end
  end

endmodule
