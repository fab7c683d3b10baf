// Top-level testbench of wme against the vectors in tests/cases/<test>/.
`timescale 1ns/1ps

module wme_tb;

  // case capacity
  localparam int BEAT_DEPTH = 1 << 18;
  localparam int TILE_WORDS = 1 << 17;
  localparam int TILE_DEPTH = TILE_WORDS / 33;
  localparam int MEM_DEPTH = 1 << 17;
  localparam int SCRIPT_DEPTH = 1024;
  localparam int REGION_DEPTH = 64;
  localparam int BLOCK_DEPTH = 1 << 14;
  localparam int CONFIG_DEPTH = 32;

  // configuration words
  localparam int CFG_MAGIC = 0;
  localparam int CFG_MEM_BASE = 1;
  localparam int CFG_MEM_WORDS = 2;
  localparam int CFG_READ_LATENCY = 3;
  localparam int CFG_WRITE_LATENCY = 4;
  localparam int CFG_PAR_GAP = 5;
  localparam int CFG_ENC_STALL = 6;
  localparam int CFG_AXI_JITTER = 7;
  localparam int CFG_PAR_BEATS = 8;
  localparam int CFG_ENC_BEATS = 9;
  localparam int CFG_TILES = 10;
  localparam int CFG_SCRIPT = 11;
  localparam int CFG_REGIONS = 12;
  localparam int CFG_MAX_CYCLES = 13;
  localparam int CFG_FIGURES = 14;
  localparam int CFG_LOOP_INTRA_FIRST = 15;
  localparam int CFG_LOOP_INTRA_LAST = 16;
  localparam int CFG_LOOP_INTER_FIRST = 17;
  localparam int CFG_LOOP_INTER_LAST = 18;
  localparam int CFG_READ_ERRORS = 19;
  localparam int CFG_WRITE_ERRORS = 20;
  localparam int CFG_BLOCKS = 21;
  localparam int CFG_LOOP_INTRA_LIMIT = 22;
  localparam int CFG_LOOP_INTER_LIMIT = 23;
  localparam int CFG_PACE_FIRST = 24;
  localparam int CFG_PACE_LAST = 25;
  localparam int CFG_PACE_LIMIT = 26;
  localparam logic [31:0] MAGIC = 32'h574D4554;

  // script operations
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WRITE_ERR = 3;
  localparam int OP_READ_ERR = 4;
  localparam int OP_POLL = 5;
  localparam int OP_WAIT_PAR = 6;
  localparam int OP_HOLD_PAR = 7;
  localparam int OP_WAIT_ENC = 8;
  localparam int OP_WAIT_TILES = 9;
  localparam int OP_ENC_MODE = 10;
  localparam int OP_STALL_AT_PAR = 11;
  localparam int OP_WAIT_HCLK = 12;
  localparam int OP_CLK_RESET = 13;
  localparam int OP_AHB_RESET = 14;
  localparam int OP_RESTART = 15;
  localparam int OP_WRITE_READ = 16;
  localparam int OP_WRITE_ANY = 17;
  localparam int OP_READ_IF_OKAY = 18;
  localparam int OP_WAIT_DONE = 19;
  localparam int OP_SIZE_ERR = 20;
  localparam int OP_CUT_WRITE = 21;
  localparam int OP_READ_ONE_OF = 22;
  localparam int OP_PAUSE_CHECK = 23;
  localparam int OP_PAUSE_WATCH = 24;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam int MAX_READ_BURSTS = 16;
  localparam int AHB_GUARD = 4000;
  localparam int POLL_TRIES = 400;
  localparam int IDLE_LIMIT = 60000;
  localparam int TILE_SEARCH = 256;
  localparam int SETTLE_CYCLES = 400;
  localparam int MAX_REPORTED = 6;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic par_valid = 1'b0;
  logic par_ready;
  logic par_header = 1'b0;
  logic par_first = 1'b0;
  logic [63:0] par_level = '0;
  logic [5:0] par_qp = '0;
  logic par_intra = 1'b0;
  logic [3:0] par_mode = '0;
  logic [3:0] par_avail = '0;
  logic [13:0] par_mvx = '0;
  logic [11:0] par_mvy = '0;
  logic [7:0] par_mean = '0;

  logic enc_valid;
  logic enc_ready = 1'b0;
  logic enc_header;
  logic enc_first;
  logic [63:0] enc_level;
  logic [5:0] enc_qp;
  logic enc_intra;
  logic [3:0] enc_mode;
  logic [3:0] enc_avail;
  logic [13:0] enc_mvx;
  logic [11:0] enc_mvy;
  logic [7:0] enc_mean;

  logic axr_arvalid;
  logic axr_arready = 1'b0;
  logic [31:0] axr_araddr;
  logic [7:0] axr_arlen;
  logic axr_rvalid = 1'b0;
  logic axr_rready;
  logic [127:0] axr_rdata = '0;
  logic [1:0] axr_rresp = '0;
  logic axr_rlast = 1'b0;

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
  logic [1:0] axw_bresp = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // a single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  wme dut (.*);

  // case files
  logic [31:0] config_words [0:CONFIG_DEPTH-1];
  logic [127:0] par_beats [0:BEAT_DEPTH-1];
  logic [127:0] enc_beats [0:BEAT_DEPTH-1];
  logic [63:0] tile_words [0:TILE_WORDS-1];
  logic [127:0] script [0:SCRIPT_DEPTH-1];
  logic [63:0] regions [0:REGION_DEPTH-1];
  logic [127:0] mem [0:MEM_DEPTH-1];

  string test = "";
  string names [$];
  int case_index = 0;
  int cases_failed = 0;
  int unsigned seed = 1;
  real period_ns = 0.94118;
  bit loaded = 1'b0;

  int unsigned mem_base = 0;
  int read_latency = 128;
  int write_latency = 16;
  int par_gap = 0;
  int axi_jitter = 0;
  int par_total = 0;
  int enc_total = 0;
  int tile_total = 0;
  int script_total = 0;
  int region_total = 0;
  int read_error_total = 0;
  int write_error_total = 0;
  longint max_cycles = 0;
  int figure_flags = 0;
  int block_total = 0;

  // run state
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  longint first_error_cycle = -1;
  int unsigned random_par = 1;
  int unsigned random_enc = 2;
  int unsigned random_axi = 3;
  int unsigned random_data = 4;

  // parser side
  int par_count = 0;
  int par_limit = 32'h7FFFFFFF;
  bit par_taken = 1'b0;
  longint first_par_cycle = -1;
  int stall_at = -1;
  int stall_cycles = 0;
  int stall_left = 0;

  // encoder side
  int ready_mode = 1;
  int ready_stall = 0;
  bit enc_ready_q = 1'b0;
  int enc_ptr = 0;
  longint last_enc_cycle = -1;
  int enc_block_of [0:BEAT_DEPTH-1];
  longint block_time [0:BLOCK_DEPTH-1];
  bit enc_hold = 1'b0;
  logic [127:0] enc_held = '0;

  // reset windows
  bit quiet = 1'b0;
  int hreset_edges = 0;
  bit ahb_busy = 1'b0;
  bit ahb_waiting = 1'b0;
  int data_waits = 0;
  bit hold_axi = 1'b0;
  bit hold_response = 1'b0;
  bit paused = 1'b0;

  // AXI read model
  localparam int READ_QUEUE = 4096;
  logic [127:0] read_data [0:READ_QUEUE-1];
  logic [1:0] read_resp [0:READ_QUEUE-1];
  bit read_last [0:READ_QUEUE-1];
  longint read_due [0:READ_QUEUE-1];
  int read_head = 0;
  int read_count = 0;
  longint read_last_due = 0;
  bit read_taken = 1'b0;
  int read_bursts = 0;
  int read_open = 0;

  // AXI write model
  localparam int ADDRESS_QUEUE = 64;
  localparam int DATA_QUEUE = 2048;
  localparam int RESPONSE_QUEUE = 64;
  logic [31:0] aw_address [0:ADDRESS_QUEUE-1];
  logic [7:0] aw_length [0:ADDRESS_QUEUE-1];
  int aw_head = 0;
  int aw_count = 0;
  logic [63:0] w_data [0:DATA_QUEUE-1];
  bit w_last [0:DATA_QUEUE-1];
  int w_head = 0;
  int w_count = 0;
  int w_lasts = 0;
  logic [31:0] b_address [0:RESPONSE_QUEUE-1];
  logic [63:0] b_data [0:RESPONSE_QUEUE-1][0:31];
  logic [1:0] b_resp [0:RESPONSE_QUEUE-1];
  longint b_due [0:RESPONSE_QUEUE-1];
  int b_head = 0;
  int b_count = 0;
  bit b_taken = 1'b0;
  bit tile_matched [0:TILE_DEPTH-1];
  int tile_ptr = 0;

  // previous edge, for the hold checks
  bit prev_ar_wait = 1'b0;
  logic [39:0] prev_ar = '0;
  bit prev_aw_wait = 1'b0;
  logic [39:0] prev_aw = '0;
  bit prev_w_wait = 1'b0;
  logic [64:0] prev_w = '0;
  bit prev_rst_n = 1'b0;

  // figures
  real cycles_per_block = 0.0;

  // reporting

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    if (first_error_cycle < 0) first_error_cycle = cycle;
    if (errors <= MAX_REPORTED) $display("ERROR (cycle %0d): %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("note (cycle %0d): %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("run %s: %0d of %0d parser beats sent, %0d of %0d output beats checked, %0d of %0d tiles matched, %0d read bursts, %0d cycles",
             test, par_count, par_total, enc_ptr, enc_total, tile_ptr, tile_total, read_bursts, cycle);
    if (errors > MAX_REPORTED) $display("(%0d more failures not shown)", errors - MAX_REPORTED);
    if (names.size() > 1) begin
      $display("case %s: %s", test, errors == 0 ? "PASS" : "FAIL");
      if (errors != 0) cases_failed++;
      return;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return percent > 0 && (next_random(state) % 100) < percent;
  endfunction

  // a thread that outlives its case leaves the next one alone
  function automatic bit case_over(input int owner);
    return finished || owner != case_index;
  endfunction

  // beat format: level, sideband, first, header
  function automatic string describe_beat(input logic [127:0] beat);
    if (beat[114]) begin
      return $sformatf("header session %0d variant %0d picture %0d parity %0d intra_picture %0d size %0dx%0d (reserved %h)",
                       beat[4:0], beat[5], beat[21:6], beat[22], beat[23], beat[31:24], beat[38:32],
                       beat[63:39]);
    end
    return $sformatf("first %0d levels [%0d %0d %0d %0d] qp %0d intra %0d mode %0d avail %b mv (%0d, %0d) mean %0d",
                     beat[113], $signed(beat[15:0]), $signed(beat[31:16]), $signed(beat[47:32]),
                     $signed(beat[63:48]), beat[69:64], beat[70], beat[74:71], beat[78:75],
                     $signed(beat[92:79]), $signed(beat[104:93]), beat[112:105]);
  endfunction

  function automatic string locate_beat(input int index);
    int header;
    int pictures;
    int offset;
    int block;
    int width;
    header = index;
    while (header > 0 && !enc_beats[header][114]) header--;
    pictures = 0;
    for (int k = 0; k < header; k++) pictures += enc_beats[k][114];
    if (header == index) return $sformatf("header of picture %0d", pictures);
    offset = index - header - 1;
    block = offset / 16;
    width = enc_beats[header][31:24];
    if (width == 0) width = 1;
    return $sformatf("picture %0d (session %0d), block %0d = macroblock (%0d, %0d) block %0d, beat %0d",
                     pictures, enc_beats[header][4:0], block, (block / 4) % width, (block / 4) / width,
                     block % 4, offset % 16);
  endfunction

  // output stream check

  function automatic void check_output_beat();
    logic [127:0] got;
    logic [127:0] want;
    got = {13'b0, enc_header, enc_first, enc_mean, enc_mvy, enc_mvx, enc_avail, enc_mode, enc_intra,
           enc_qp, enc_level};
    if (quiet) fail($sformatf("output beat transferred while the block was in reset or not yet enabled: %s",
                              describe_beat(got)));
    if (enc_ptr >= enc_total) begin
      fail($sformatf("unexpected output beat after the last expected one: %s", describe_beat(got)));
      return;
    end
    want = enc_beats[enc_ptr];
    if (got !== want) begin
      fail($sformatf("output beat %0d mismatch at %s", enc_ptr, locate_beat(enc_ptr)));
      if (errors <= MAX_REPORTED) begin
        $display("    expected: %s", describe_beat(want));
        $display("    got:      %s", describe_beat(got));
      end
    end
    if (!want[114] && want[113] && enc_block_of[enc_ptr] < BLOCK_DEPTH)
      block_time[enc_block_of[enc_ptr]] = cycle;
    enc_ptr++;
    last_enc_cycle = cycle;
    last_progress = cycle;
  endfunction

  // external memory

  function automatic bit in_range(input int first, input int count, input logic [31:0] address,
                                  input int length);
    for (int k = first; k < first + count; k++) begin
      if (address >= regions[k][31:0] && longint'(address) + length <= longint'(regions[k][63:32]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // error ranges answer SLVERR and DECERR in turn
  function automatic logic [1:0] error_resp(input int first, input int count, input logic [31:0] address,
                                            input int length);
    for (int k = 0; k < count; k++) begin
      if (in_range(first + k, 1, address, length)) return (k % 2 == 0) ? 2'b10 : 2'b11;
    end
    return 2'b00;
  endfunction

  function automatic logic [1:0] read_errs(input logic [31:0] address);
    return error_resp(region_total, read_error_total, address, 16);
  endfunction

  function automatic logic [1:0] write_errs(input logic [31:0] address);
    return error_resp(region_total + read_error_total, write_error_total, address, 256);
  endfunction

  function automatic int word_index(input logic [31:0] address);
    return int'((address - mem_base) >> 4);
  endfunction

  function automatic void accept_read(input logic [31:0] address, input logic [7:0] length);
    int beats;
    longint due;
    logic [127:0] data;
    beats = int'(length) + 1;
    read_bursts++;
    if (address[3:0] != 0) fail($sformatf("AXI read address %h is not 16-byte aligned", address));
    if (({20'b0, address[11:0]} + beats * 16) > 4096)
      fail($sformatf("AXI read at %h of %0d beats crosses a 4 KB boundary", address, beats));
    if (beats > 16 || ({24'b0, address[7:0]} + beats * 16) > 256)
      fail($sformatf("AXI read at %h of %0d beats leaves its tile", address, beats));
    read_open++;
    if (read_open > MAX_READ_BURSTS)
      fail($sformatf("%0d AXI read bursts outstanding, over %0d", read_open, MAX_READ_BURSTS));
    if (!in_range(0, region_total, address, beats * 16)) begin
      fail($sformatf("AXI read at %h of %0d beats is outside every difference buffer", address, beats));
      return;
    end

    // a tile is read only once its write has its response
    begin
      int open;
      open = 0;
      for (int k = 0; k < aw_count; k++)
        if (aw_address[(aw_head + k) % ADDRESS_QUEUE][31:8] == address[31:8]) open++;
      for (int k = 0; k < b_count; k++)
        if (b_address[(b_head + k) % RESPONSE_QUEUE][31:8] == address[31:8]) open++;
      if (open > 0)
        fail($sformatf("AXI read at %h of a tile with %0d writes still waiting for their response", address, open));
    end
    if (read_count + beats > READ_QUEUE) begin
      fail("AXI read model overflow: too many beats outstanding");
      return;
    end
    for (int k = 0; k < beats; k++) begin
      logic [31:0] beat_address;
      int slot;
      beat_address = address + 32'(16 * k);
      slot = (read_head + read_count) % READ_QUEUE;
      due = cycle + read_latency + k;
      if (due <= read_last_due) due = read_last_due + 1;
      read_last_due = due;
      if (read_errs(beat_address) != 2'b00) begin
        data = {next_random(random_data), next_random(random_data), next_random(random_data),
                next_random(random_data)};
        read_resp[slot] = read_errs(beat_address);
      end else begin
        data = mem[word_index(beat_address)];
        read_resp[slot] = 2'b00;
      end
      read_data[slot] = data;
      read_last[slot] = (k == beats - 1);
      read_due[slot] = due;
      read_count++;
    end
  endfunction

  function automatic void finish_write_burst();
    logic [31:0] address;
    logic [7:0] length;
    logic [63:0] beat [0:31];
    int beats;
    int found;
    bit last_seen;
    int slot;

    address = aw_address[aw_head];
    length = aw_length[aw_head];
    aw_head = (aw_head + 1) % ADDRESS_QUEUE;
    aw_count--;
    beats = 0;
    last_seen = 1'b0;
    while (!last_seen && w_count > 0) begin
      if (beats < 32) beat[beats] = w_data[w_head];
      last_seen = w_last[w_head];
      w_head = (w_head + 1) % DATA_QUEUE;
      w_count--;
      beats++;
    end
    w_lasts--;
    last_progress = cycle;

    if (length != 8'd31) fail($sformatf("AXI write at %h has AWLEN %0d, not 31", address, length));
    if (beats != 32) begin
      fail($sformatf("AXI write at %h has %0d data beats up to WLAST, not 32", address, beats));
      return;
    end
    if (address[7:0] != 0) fail($sformatf("AXI write address %h is not a tile address", address));
    if (!in_range(0, region_total, address, 256)) begin
      fail($sformatf("AXI write at %h is outside every difference buffer", address));
      return;
    end

    // the tile it should be
    found = -1;
    for (int k = tile_ptr; k < tile_total && k < tile_ptr + TILE_SEARCH; k++) begin
      if (!tile_matched[k] && tile_words[33 * k][31:0] == address) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      if (tile_ptr < tile_total)
        fail($sformatf("AXI write to %h was not expected; next expected tile %0d is picture %0d macroblock (%0d, %0d) at %h",
                       address, tile_ptr, tile_words[33 * tile_ptr][63:56], tile_words[33 * tile_ptr][47:40],
                       tile_words[33 * tile_ptr][55:48], tile_words[33 * tile_ptr][31:0]));
      else
        fail($sformatf("AXI write to %h after every expected tile was written", address));
    end else begin
      for (int k = 0; k < 32; k++) begin
        logic [63:0] want;
        want = tile_words[33 * found + 1 + k];
        if (beat[k] !== want) begin
          fail($sformatf("tile %0d (picture %0d, macroblock (%0d, %0d), address %h) mismatch at row %0d pixels %0d..%0d: expected %h, got %h (bytes little-endian)",
                         found, tile_words[33 * found][63:56], tile_words[33 * found][47:40],
                         tile_words[33 * found][55:48], address, k / 2, 8 * (k % 2), 8 * (k % 2) + 7,
                         want, beat[k]));
          break;
        end
      end
      tile_matched[found] = 1'b1;
      while (tile_ptr < tile_total && tile_matched[tile_ptr]) tile_ptr++;
    end

    if (b_count >= RESPONSE_QUEUE) begin
      fail("AXI write response model overflow");
      return;
    end
    slot = (b_head + b_count) % RESPONSE_QUEUE;
    b_address[slot] = address;
    for (int k = 0; k < 32; k++) b_data[slot][k] = beat[k];
    b_resp[slot] = write_errs(address);
    b_due[slot] = cycle + write_latency;
    b_count++;
  endfunction

  function automatic void commit_write(input int slot);
    int index;
    if (b_resp[slot] != 2'b00) return;
    index = word_index(b_address[slot]);
    for (int row = 0; row < 16; row++) begin
      mem[index + row] = {b_data[slot][2 * row + 1], b_data[slot][2 * row]};
    end
  endfunction

  function automatic void clear_memory_side();
    read_head = 0;
    read_count = 0;
    read_open = 0;
    read_last_due = 0;
    aw_head = 0;
    aw_count = 0;
    w_head = 0;
    w_count = 0;
    w_lasts = 0;
    b_head = 0;
    b_count = 0;
  endfunction

  // clk domain: sample at the rising edge

  always @(posedge clk) begin
    bit reset_edge;
    cycle++;
    reset_edge = !rst_n;

    if (loaded && !finished) begin
      // parser
      par_taken = 1'b0;
      if (par_valid && par_ready) begin
        if (quiet) fail($sformatf("parser beat %0d transferred while the block was in reset or not yet enabled", par_count));
        if (paused) fail($sformatf("parser beat %0d transferred while ENABLE was 0", par_count));
        if (first_par_cycle < 0) first_par_cycle = cycle;
        par_count++;
        par_taken = 1'b1;
        last_progress = cycle;
      end
      if (quiet && par_ready) fail("par_ready high while the block was in reset or not yet enabled");
      if (paused && par_ready) fail("par_ready high while ENABLE was 0");
      if (quiet && enc_valid) fail("enc_valid high while the block was in reset or not yet enabled");

      // re-encoder, whose registered ready qualifies the transfer
      if (rst_n && prev_rst_n && enc_hold) begin
        logic [127:0] now;
        now = {13'b0, enc_header, enc_first, enc_mean, enc_mvy, enc_mvx, enc_avail, enc_mode, enc_intra,
               enc_qp, enc_level};
        if (!enc_valid || now !== enc_held)
          fail("enc_ beat changed or dropped before the re-encoder took it");
      end
      if (enc_valid && enc_ready_q) check_output_beat();
      if (enc_valid && !enc_ready_q) begin
        enc_hold = 1'b1;
        enc_held = {13'b0, enc_header, enc_first, enc_mean, enc_mvy, enc_mvx, enc_avail, enc_mode,
                    enc_intra, enc_qp, enc_level};
      end else begin
        enc_hold = 1'b0;
      end
      enc_ready_q = enc_ready;

      // AXI valid and ready outputs are cut by the reset at the pins
      if (!rst_n && (axr_arvalid || axr_rready || axw_awvalid || axw_wvalid || axw_bready))
        fail("an AXI valid or ready output is high while rst_n is low");

      // AXI handshake holds
      if (rst_n && prev_rst_n) begin
        if (prev_ar_wait && (!axr_arvalid || {axr_araddr, axr_arlen} !== prev_ar))
          fail("AXI read address changed or dropped before ARREADY");
        if (prev_aw_wait && (!axw_awvalid || {axw_awaddr, axw_awlen} !== prev_aw))
          fail("AXI write address changed or dropped before AWREADY");
        if (prev_w_wait && (!axw_wvalid || {axw_wlast, axw_wdata} !== prev_w))
          fail("AXI write data changed or dropped before WREADY");
      end
      prev_ar_wait = axr_arvalid && !axr_arready;
      prev_ar = {axr_araddr, axr_arlen};
      prev_aw_wait = axw_awvalid && !axw_awready;
      prev_aw = {axw_awaddr, axw_awlen};
      prev_w_wait = axw_wvalid && !axw_wready;
      prev_w = {axw_wlast, axw_wdata};

      // AXI read
      read_taken = 1'b0;
      if (axr_arvalid && axr_arready) begin
        if (quiet) fail("AXI read address transferred while the block was in reset or not yet enabled");
        accept_read(axr_araddr, axr_arlen);
        last_progress = cycle;
      end
      if (axr_rvalid && axr_rready) begin
        if (axr_rlast) read_open--;
        read_head = (read_head + 1) % READ_QUEUE;
        read_count--;
        read_taken = 1'b1;
        last_progress = cycle;
      end

      // AXI write
      b_taken = 1'b0;
      if (axw_awvalid && axw_awready) begin
        if (quiet) fail($sformatf("AXI write address %h transferred while the block was in reset or not yet enabled", axw_awaddr));
        if (aw_count < ADDRESS_QUEUE) begin
          aw_address[(aw_head + aw_count) % ADDRESS_QUEUE] = axw_awaddr;
          aw_length[(aw_head + aw_count) % ADDRESS_QUEUE] = axw_awlen;
          aw_count++;
        end else begin
          fail("AXI write address queue overflow");
        end
        last_progress = cycle;
      end
      if (axw_wvalid && axw_wready) begin
        if (quiet) fail("AXI write data transferred while the block was in reset or not yet enabled");
        if (w_count < DATA_QUEUE) begin
          w_data[(w_head + w_count) % DATA_QUEUE] = axw_wdata;
          w_last[(w_head + w_count) % DATA_QUEUE] = axw_wlast;
          w_count++;
          if (axw_wlast) w_lasts++;
          if (w_count > 32 && w_lasts == 0) fail("AXI write burst longer than 32 beats without WLAST");
        end else begin
          fail("AXI write data queue overflow");
        end
        last_progress = cycle;
      end
      while (aw_count > 0 && w_lasts > 0) finish_write_burst();
      if (axw_bvalid && axw_bready) begin
        commit_write(b_head);
        b_head = (b_head + 1) % RESPONSE_QUEUE;
        b_count--;
        b_taken = 1'b1;
        last_progress = cycle;
      end

      // the external agents share rst_n
      if (!rst_n) clear_memory_side();

      // watchdogs
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
        finish_run();
      end
      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles (parser beat %0d of %0d, output beat %0d of %0d, tile %0d of %0d, %0d read beats and %0d write responses outstanding)",
                       IDLE_LIMIT, par_count, par_total, enc_ptr, enc_total, tile_ptr, tile_total,
                       read_count, b_count));
        finish_run();
      end
      if (first_error_cycle >= 0 && (errors >= MAX_REPORTED || cycle > first_error_cycle + 2000))
        finish_run();
    end

    // no transfer from the edge after rst_n falls until software enables the block
    if (reset_edge) quiet = 1'b1;
    prev_rst_n = rst_n;
  end

  // clk domain: drive after the falling edge

  always @(negedge clk) begin
    if (loaded && !finished) begin
      if (!rst_n && (axr_arvalid || axr_rready || axw_awvalid || axw_wvalid || axw_bready))
        fail("an AXI valid or ready output is high while rst_n is low");

      // parser
      if (!(par_valid && !par_taken)) begin
        if (par_count < par_total && par_count < par_limit && !chance(random_par, par_gap)) begin
          logic [127:0] beat;
          beat = par_beats[par_count];
          par_valid = 1'b1;
          par_level = beat[63:0];
          par_qp = beat[69:64];
          par_intra = beat[70];
          par_mode = beat[74:71];
          par_avail = beat[78:75];
          par_mvx = beat[92:79];
          par_mvy = beat[104:93];
          par_mean = beat[112:105];
          par_first = beat[113];
          par_header = beat[114];
        end else begin
          par_valid = 1'b0;
          par_level = {next_random(random_data), next_random(random_data)};
          par_first = next_random(random_data) % 2 == 0;
          par_header = next_random(random_data) % 2 == 0;
        end
      end

      // A stall armed at a parser beat starts as that beat is sure to transfer at the next edge,
      // so the run registers fall right behind it and the beat waits in the port register.
      if (par_valid && par_ready && par_count == stall_at) begin
        stall_left = stall_cycles;
        stall_at = -1;
      end

      // re-encoder ready
      if (stall_left > 0) begin
        enc_ready = 1'b0;
        stall_left--;
      end else begin
        case (ready_mode)
          0: enc_ready = 1'b0;
          1: enc_ready = 1'b1;
          default: enc_ready = !chance(random_enc, ready_stall);
        endcase
      end

      // memory side
      if (!rst_n) begin
        axr_rvalid = 1'b0;
        axw_bvalid = 1'b0;
        axr_arready = 1'b0;
        axw_awready = 1'b0;
        axw_wready = 1'b0;
      end else begin
        axr_arready = !hold_axi && !chance(random_axi, axi_jitter);
        axw_awready = !chance(random_axi, axi_jitter);
        axw_wready = !hold_axi && !chance(random_axi, axi_jitter);
        if (!(axr_rvalid && !read_taken)) begin
          if (read_count > 0 && read_due[read_head] <= cycle + 1 && !chance(random_axi, axi_jitter)) begin
            axr_rvalid = 1'b1;
            axr_rdata = read_data[read_head];
            axr_rresp = read_resp[read_head];
            axr_rlast = read_last[read_head];
          end else begin
            axr_rvalid = 1'b0;
            axr_rlast = 1'b0;
          end
        end
        if (!(axw_bvalid && !b_taken)) begin
          if (b_count > 0 && b_due[b_head] <= cycle + 1 && !hold_response && !chance(random_axi, axi_jitter)) begin
            axw_bvalid = 1'b1;
            axw_bresp = b_resp[b_head];
          end else begin
            axw_bvalid = 1'b0;
          end
        end
      end
      read_taken = 1'b0;
      b_taken = 1'b0;
      par_taken = 1'b0;
    end
  end

  always @(negedge rst_n) begin
    #0.02;
    if (loaded && (axr_arvalid || axr_rready || axw_awvalid || axw_wvalid || axw_bready))
      fail("an AXI valid or ready output is still high just after rst_n fell");
  end

  // hclk domain: HREADYOUT stays high in reset

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges++;
      if (loaded && hreset_edges >= 2 && !ahb_hreadyout) fail("HREADYOUT low while hresetn is low");
    end else begin
      hreset_edges = 0;
      if (loaded && !ahb_busy && !ahb_hreadyout) fail("HREADYOUT low with no AHB access in its data phase");
    end
  end

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.94118;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // AHB master

  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size);
    int guard;
    @(negedge hclk);
    if (write) ahb_hwdata = {next_random(random_data)};
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (!ahb_hreadyout && guard < AHB_GUARD && hresetn);
    if (guard >= AHB_GUARD) fail($sformatf("AHB address phase at %h waited over %0d cycles", address, AHB_GUARD));
  endtask

  // waits for the end of a data phase; an ERROR must have its first cycle
  task automatic ahb_data_end(input logic [11:0] address, output bit error, output logic [31:0] data);
    int guard;
    bit low_seen;
    bit error_first;
    guard = 0;
    low_seen = 1'b0;
    error_first = 1'b0;
    ahb_waiting = 1'b1;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) break;
      low_seen = 1'b1;
      error_first = ahb_hresp;
      guard++;
      if (guard > AHB_GUARD) begin
        fail($sformatf("AHB data phase at %h waited over %0d cycles", address, AHB_GUARD));
        break;
      end
    end
    ahb_waiting = 1'b0;
    data_waits = guard;
    error = ahb_hresp;
    data = ahb_hrdata;
    if (error && !(low_seen && error_first))
      fail($sformatf("AHB ERROR at %h without its first cycle (HREADYOUT low with HRESP high)", address));
    last_progress = cycle;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            input logic [2:0] size, output bit error, output logic [31:0] data);
    ahb_busy = 1'b1;
    if (write && address == REG_CTRL && value[0]) begin
      quiet = 1'b0;
      paused = 1'b0;
    end
    ahb_address(write, address, size);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    if (write) ahb_hwdata = value;
    ahb_data_end(address, error, data);
    if (size == 3'd2 && (address == REG_ID || address == REG_STATUS) && data_waits > 0)
      fail($sformatf("AHB access to %h took %0d wait states", address, data_waits));
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    bit error;
    logic [31:0] data;
    ahb_access(1'b1, address, value, 3'd2, error, data);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR", value, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, error, data);
    if (error) fail($sformatf("AHB read of %h got ERROR", address));
  endtask

  // a write and its read-back in the next cycle, pipelined
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] value);
    bit error;
    logic [31:0] data;
    ahb_busy = 1'b1;
    ahb_address(1'b1, address, 3'd2);
    @(negedge hclk);
    ahb_hwdata = value;
    ahb_hwrite = 1'b0;
    ahb_data_end(address, error, data);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR", value, address));
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data_end(address, error, data);
    if (error) fail($sformatf("AHB read-back of %h got ERROR", address));
    else if (data !== value) fail($sformatf("AHB read-back of %h gave %h, expected %h", address, data, value));
    ahb_busy = 1'b0;
  endtask

  // hresetn falls in the data phase of a waited write
  task automatic ahb_cut_write(input logic [11:0] address, input logic [31:0] value, input int cycles);
    int waited;
    ahb_busy = 1'b1;
    ahb_address(1'b1, address, 3'd2);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    waited = 0;
    while (waited < cycles) begin
      @(posedge hclk);
      if (ahb_hreadyout) break;
      waited++;
    end
    if (waited < cycles) note($sformatf("the AHB write to %h ended after %0d cycles, before hresetn fell", address, waited));
    #0.9;
    hresetn = 1'b0;
    ahb_busy = 1'b0;
  endtask

  // rst_n falls between clk edges and rises just after an hclk edge, so the next AHB
  // access falls in the first hclk cycle after the release
  task automatic clk_reset_pin(input bit level, input int offset_ps);
    if (level) @(posedge hclk);
    else @(posedge clk);
    #(offset_ps / 1000.0);
    if (!level) begin
      note($sformatf("rst_n falls: parser valid %0d ready %0d, output valid %0d, %0d read beats, %0d write addresses, %0d write beats and %0d write responses outstanding, AXI valids ar %0d aw %0d w %0d, AHB %s",
                     par_valid, par_ready, enc_valid, read_count, aw_count, w_count, b_count, axr_arvalid,
                     axw_awvalid, axw_wvalid, ahb_busy ? "busy" : "idle"));
    end
    rst_n = level;
  endtask

  // Write responses are held until one is due, then read addresses and write data, and once
  // write data is offered the re-encoder drops ready. rst_n falls while an AHB access waits on
  // the clk domain, so every port has a transfer open.
  task automatic clk_reset_in_traffic(input int offset_ps, input int limit, input int owner);
    int waited;
    hold_response = 1'b1;
    waited = 0;
    while (b_count == 0 && waited < limit && !case_over(owner)) begin
      @(posedge clk);
      waited++;
    end
    if (case_over(owner)) return;
    hold_axi = 1'b1;
    while (!(axw_wvalid && (axr_arvalid || read_count > 0)) && waited < limit && !case_over(owner)) begin
      @(posedge clk);
      waited++;
    end
    if (case_over(owner)) return;
    ready_mode = 0;
    repeat (8) @(posedge clk);
    while (!ahb_waiting && waited < limit && !case_over(owner)) begin
      @(posedge clk);
      waited++;
    end
    if (case_over(owner)) return;
    if (waited >= limit) note("rst_n falls without every port busy");
    clk_reset_pin(1'b0, offset_ps);
    hold_axi = 1'b0;
    hold_response = 1'b0;
  endtask

  // the software side, in hclk

  task automatic run_script();
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    bit error;
    bit last_okay;
    int tries;
    last_okay = 1'b0;

    for (int pc = 0; pc < script_total; pc++) begin
      {op, a, b, c} = script[pc];
      case (op)
        OP_END: break;
        OP_WRITE: ahb_write(a[11:0], b);
        OP_READ: begin
          ahb_read(a[11:0], data);
          if ((data & c) !== (b & c))
            fail($sformatf("AHB read of %h gave %h, expected %h under mask %h", a[11:0], data, b, c));
        end
        OP_WRITE_ERR: begin
          ahb_access(1'b1, a[11:0], b, 3'd2, error, data);
          if (!error) fail($sformatf("AHB write to %h got OKAY, expected ERROR", a[11:0]));
        end
        OP_READ_ERR: begin
          ahb_access(1'b0, a[11:0], 32'h0, 3'd2, error, data);
          if (!error) fail($sformatf("AHB read of %h got OKAY, expected ERROR", a[11:0]));
        end
        OP_SIZE_ERR: begin
          ahb_access(c[0], a[11:0], 32'h0, b[2:0], error, data);
          if (!error) fail($sformatf("AHB %s of size %0d at %h got OKAY, expected ERROR",
                                     c[0] ? "write" : "read", b[2:0], a[11:0]));
        end
        OP_POLL: begin
          tries = 0;
          do begin
            ahb_read(a[11:0], data);
            tries++;
          end while ((data & c) !== (b & c) && tries < POLL_TRIES);
          if ((data & c) !== (b & c))
            fail($sformatf("AHB register %h stayed %h, expected %h under mask %h", a[11:0], data, b, c));
        end
        OP_WAIT_PAR: while (par_count < int'(a) && !finished) @(posedge hclk);
        OP_HOLD_PAR: begin
          if (a != 32'hFFFFFFFF && par_count > int'(a))
            fail($sformatf("script hold at parser beat %0d came after beat %0d", a, par_count));
          par_limit = (a == 32'hFFFFFFFF) ? 32'h7FFFFFFF : int'(a);
        end
        OP_WAIT_ENC: while (enc_ptr < int'(a) && !finished) @(posedge hclk);
        OP_WAIT_TILES: while ((tile_ptr < int'(a) || b_count > 0) && !finished) @(posedge hclk);
        OP_ENC_MODE: begin
          ready_mode = a;
          ready_stall = b;
        end
        OP_STALL_AT_PAR: begin
          if (par_count > int'(a)) fail($sformatf("script stall at parser beat %0d came after beat %0d", a, par_count));
          stall_at = a;
          stall_cycles = b;
        end
        OP_WAIT_HCLK: repeat (a) @(posedge hclk);
        OP_CLK_RESET: begin
          // a reset that comes later belongs to this case alone
          if (c[31]) begin
            fork
              begin
                automatic int offset = b;
                automatic int limit = c[15:0];
                automatic int owner = case_index;
                clk_reset_in_traffic(offset, limit, owner);
              end
            join_none
          end else if (c != 0) begin
            fork
              begin
                automatic bit level = a[0];
                automatic int offset = b;
                automatic real delay = c / 1000.0;
                automatic int owner = case_index;
                #(delay);
                if (!case_over(owner)) clk_reset_pin(level, offset);
              end
            join_none
          end else begin
            clk_reset_pin(a[0], b);
          end
        end
        OP_AHB_RESET: begin
          @(posedge hclk);
          if (a[0]) begin
            #0.1;
            hresetn = 1'b1;
          end else begin
            #(b / 1000.0);
            hresetn = 1'b0;
          end
        end
        OP_RESTART: begin
          enc_ptr = a;
          for (int k = tile_ptr; k < int'(b) && k < TILE_DEPTH; k++) tile_matched[k] = 1'b1;
          if (tile_ptr < int'(b)) tile_ptr = b;
          enc_hold = 1'b0;
        end
        OP_WRITE_READ: ahb_write_read(a[11:0], b);
        OP_WRITE_ANY: begin
          tries = 0;
          do begin
            ahb_access(1'b1, a[11:0], b, 3'd2, error, data);
            tries++;
          end while (c != 0 && rst_n && tries < POLL_TRIES);
          last_okay = !error;
          note($sformatf("AHB write to %h around the reset answered with HRESP %0d", a[11:0], error));
        end
        OP_READ_IF_OKAY: begin
          if (last_okay) begin
            ahb_read(a[11:0], data);
            if (data !== b) fail($sformatf("AHB write to %h answered OKAY but reads back %h, expected %h", a[11:0], data, b));
          end
        end
        OP_READ_ONE_OF: begin
          ahb_read(a[11:0], data);
          if (data !== b && data !== c)
            fail($sformatf("AHB read of %h after a cut write gave %h, expected %h or %h", a[11:0], data, b, c));
        end
        OP_CUT_WRITE: ahb_cut_write(a[11:0], b, c);
        OP_PAUSE_CHECK: begin
          int held;
          repeat (4) @(posedge hclk);
          held = par_count;
          repeat (a) @(posedge hclk);
          if (par_count != held)
            fail($sformatf("%0d parser beats moved while ENABLE was 0", par_count - held));
        end
        // par_ready stays low from here until software sets ENABLE again
        OP_PAUSE_WATCH: begin
          paused = 1'b1;
          note($sformatf("ENABLE is 0 from here, with enc_ready %0d and %0d cycles of its stall left",
                         enc_ready, stall_left));
        end
        OP_WAIT_DONE: begin
          while ((enc_ptr < enc_total || tile_ptr < tile_total || b_count > 0 || aw_count > 0 || w_count > 0)
                 && !finished)
            @(posedge hclk);
          repeat (SETTLE_CYCLES) @(posedge clk);
          if (!finished) report_figures();
        end
        default: fail($sformatf("unknown script operation %0d at entry %0d", op, pc));
      endcase
      if (finished) break;
    end
  endtask

  function automatic void report_figures();
    if (figure_flags[0]) begin
      if (first_par_cycle < 0 || last_enc_cycle < 0 || block_total == 0) begin
        fail("cycles per block: no traffic to measure");
      end else begin
        cycles_per_block = real'(last_enc_cycle - first_par_cycle) / real'(block_total);
        $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
      end
    end
    if (figure_flags[1]) begin
      int first;
      int last;
      real after_intra;
      real after_inter;
      first = config_words[CFG_LOOP_INTRA_FIRST];
      last = config_words[CFG_LOOP_INTRA_LAST];
      after_intra = real'(block_time[last] - block_time[first]) / real'(last - first);
      first = config_words[CFG_LOOP_INTER_FIRST];
      last = config_words[CFG_LOOP_INTER_LAST];
      after_inter = real'(block_time[last] - block_time[first]) / (real'(last - first) / 2.0) - 16.0;
      $display("FIGURE intra_after_intra_cycles %0.2f", after_intra);
      $display("FIGURE intra_after_inter_cycles %0.2f", after_inter);
      if (after_intra > 80.0) fail($sformatf("intra block after intra takes %0.2f cycles, over the 80-cycle loop", after_intra));
      if (after_inter > 80.0) fail($sformatf("intra block after inter takes %0.2f cycles, over the 80-cycle loop", after_inter));

      // measured loop, in hundredths of a cycle
      if (after_intra * 100.0 > real'(config_words[CFG_LOOP_INTRA_LIMIT]))
        fail($sformatf("intra block after intra takes %0.2f cycles, over the measured %0.2f",
                       after_intra, real'(config_words[CFG_LOOP_INTRA_LIMIT]) / 100.0));
      if (after_inter * 100.0 > real'(config_words[CFG_LOOP_INTER_LIMIT]))
        fail($sformatf("intra block after inter takes %0.2f cycles, over the measured %0.2f",
                       after_inter, real'(config_words[CFG_LOOP_INTER_LIMIT]) / 100.0));
    end
    if (figure_flags[2]) begin
      int first;
      int last;
      real pace;
      first = config_words[CFG_PACE_FIRST];
      last = config_words[CFG_PACE_LAST];
      pace = real'(block_time[last] - block_time[first]) / real'(last - first);
      $display("FIGURE inter_cycles_per_block %0.2f", pace);

      // limit in hundredths of a cycle
      if (pace * 100.0 > real'(config_words[CFG_PACE_LIMIT]))
        fail($sformatf("inter blocks %0d to %0d take %0.2f cycles a block, over the limit of %0.2f",
                       first, last, pace, real'(config_words[CFG_PACE_LIMIT]) / 100.0));
    end
  endfunction

  // load the case, then run its script

  function automatic bit load_case();
    string folder;
    int blocks;
    if (test == "") begin
      fail("no +test=NAME given");
      return 1'b0;
    end
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    if (config_words[CFG_MAGIC] !== MAGIC) begin
      fail($sformatf("%sconfig.hex is missing or not a case configuration", folder));
      return 1'b0;
    end
    mem_base = config_words[CFG_MEM_BASE];
    read_latency = config_words[CFG_READ_LATENCY];
    write_latency = config_words[CFG_WRITE_LATENCY];
    par_gap = config_words[CFG_PAR_GAP];
    ready_stall = config_words[CFG_ENC_STALL];
    ready_mode = ready_stall > 0 ? 2 : 1;
    axi_jitter = config_words[CFG_AXI_JITTER];
    par_total = config_words[CFG_PAR_BEATS];
    enc_total = config_words[CFG_ENC_BEATS];
    tile_total = config_words[CFG_TILES];
    script_total = config_words[CFG_SCRIPT];
    region_total = config_words[CFG_REGIONS];
    max_cycles = config_words[CFG_MAX_CYCLES];
    figure_flags = config_words[CFG_FIGURES];
    read_error_total = config_words[CFG_READ_ERRORS];
    write_error_total = config_words[CFG_WRITE_ERRORS];
    block_total = config_words[CFG_BLOCKS];
    if (par_total < 1 || enc_total < 1 || tile_total < 1 || script_total < 1 || region_total < 1
        || par_total > BEAT_DEPTH || enc_total > BEAT_DEPTH || 33 * tile_total > TILE_WORDS
        || script_total > SCRIPT_DEPTH || region_total + read_error_total + write_error_total > REGION_DEPTH
        || config_words[CFG_MEM_WORDS] > MEM_DEPTH || block_total > BLOCK_DEPTH) begin
      fail($sformatf("case %s has counts the bench cannot hold", test));
      return 1'b0;
    end

    // memory outside the buffers holds a pattern that the model never reads
    for (int k = 0; k < MEM_DEPTH; k++) mem[k] = {4{32'(k) * 32'h9E3779B1 ^ 32'hA5C3E10F}};
    // unused top bits mark entries that no file line filled
    par_beats[par_total - 1] = '1;
    enc_beats[enc_total - 1] = '1;
    tile_words[33 * tile_total - 33] = '1;
    $readmemh({folder, "par.hex"}, par_beats, 0, par_total - 1);
    $readmemh({folder, "enc.hex"}, enc_beats, 0, enc_total - 1);
    $readmemh({folder, "tiles.hex"}, tile_words, 0, 33 * tile_total - 1);
    $readmemh({folder, "script.hex"}, script, 0, script_total - 1);
    $readmemh({folder, "regions.hex"}, regions, 0, region_total + read_error_total + write_error_total - 1);
    $readmemh({folder, "memory.hex"}, mem);
    blocks = 0;
    for (int k = 0; k < enc_total; k++) begin
      enc_block_of[k] = blocks;
      if (!enc_beats[k][114] && enc_beats[k][113]) blocks++;
    end
    if (blocks != block_total || par_beats[par_total - 1][127:115] != 0 || enc_beats[enc_total - 1][127:115] != 0
        || tile_words[33 * tile_total - 33][39:33] != 0) begin
      fail($sformatf("case %s is incomplete: %0d blocks in its output file, %0d in its configuration",
                     test, blocks, block_total));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // bench state as at power-on, with the random streams seeded again
  function automatic void restart_bench();
    for (int k = 0; k < TILE_DEPTH; k++) tile_matched[k] = 1'b0;
    for (int k = 0; k < BLOCK_DEPTH; k++) block_time[k] = 0;
    for (int k = 0; k < CONFIG_DEPTH; k++) config_words[k] = '0;
    random_par = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    random_enc = 32'h7F4A7C15 ^ (seed * 32'hC2B2AE35);
    random_axi = 32'h165667B1 ^ (seed * 32'h27D4EB2F);
    random_data = 32'hD3A2646C ^ (seed * 32'h9E3779B1);
    if (random_par == 0) random_par = 1;
    if (random_enc == 0) random_enc = 1;
    if (random_axi == 0) random_axi = 1;
    if (random_data == 0) random_data = 1;

    errors = 0;
    finished = 1'b0;
    cycle = 0;
    last_progress = 0;
    first_error_cycle = -1;
    par_count = 0;
    par_limit = 32'h7FFFFFFF;
    par_taken = 1'b0;
    first_par_cycle = -1;
    stall_at = -1;
    stall_cycles = 0;
    stall_left = 0;
    ready_mode = 1;
    ready_stall = 0;
    enc_ready_q = 1'b0;
    enc_ptr = 0;
    last_enc_cycle = -1;
    enc_hold = 1'b0;
    enc_held = '0;
    ahb_busy = 1'b0;
    ahb_waiting = 1'b0;
    data_waits = 0;
    hold_axi = 1'b0;
    hold_response = 1'b0;
    paused = 1'b0;
    clear_memory_side();
    read_taken = 1'b0;
    read_bursts = 0;
    b_taken = 1'b0;
    tile_ptr = 0;
    prev_ar_wait = 1'b0;
    prev_ar = '0;
    prev_aw_wait = 1'b0;
    prev_aw = '0;
    prev_w_wait = 1'b0;
    prev_w = '0;
    cycles_per_block = 0.0;
  endfunction

  // Both resets fall again and every input returns to its power-on level, so the next case
  // starts as a run of its own.
  task automatic power_on_again();
    loaded = 1'b0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    par_valid = 1'b0;
    par_header = 1'b0;
    par_first = 1'b0;
    par_level = '0;
    par_qp = '0;
    par_intra = 1'b0;
    par_mode = '0;
    par_avail = '0;
    par_mvx = '0;
    par_mvy = '0;
    par_mean = '0;
    enc_ready = 1'b0;
    axr_arready = 1'b0;
    axr_rvalid = 1'b0;
    axr_rdata = '0;
    axr_rresp = '0;
    axr_rlast = 1'b0;
    axw_awready = 1'b0;
    axw_wready = 1'b0;
    axw_bvalid = 1'b0;
    axw_bresp = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    repeat (8) @(posedge clk);
  endtask

  // +test takes one case or a comma-separated list, each run from its own power-on
  initial begin
    string list;
    int start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", list)) list = "";
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > start) names.push_back(list.substr(start, k - 1));
        start = k + 1;
      end
    end
    if (names.size() == 0) names.push_back("");

    // power-on: both resets fall
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;

    foreach (names[index]) begin
      if (index > 0) power_on_again();
      case_index = index;
      test = names[index];
      restart_bench();
      if (load_case()) begin
        loaded = 1'b1;
        $display("run %s, seed %0d: %0d parser beats, %0d output beats, %0d tiles, clk period %0.5f ns",
                 test, seed, par_total, enc_total, tile_total, period_ns);
        run_script();
        if (enc_ptr != enc_total) fail($sformatf("script ended with %0d of %0d output beats checked", enc_ptr, enc_total));
        if (tile_ptr != tile_total) fail($sformatf("script ended with %0d of %0d tiles written", tile_ptr, tile_total));
      end
      finish_run();
    end

    // a single case has finished the run already
    if (names.size() > 1) begin
      $display("%0d cases, %0d failed", names.size(), cases_failed);
      if (cases_failed == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
