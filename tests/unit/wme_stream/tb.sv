// Stream units (ingress, JND, mark, merge) against the model's vectors
`timescale 1ns / 1ps

module tb;
  import wme_pkg::*;

  localparam int FLAG_RESET = 1;
  localparam int FLAG_COMMIT = 2;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // resets
  logic rst_n;
  logic clk_reset_n;
  logic rst;

  wme_reset_sync u_clk_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(1'b0),
    .reset_n_out(clk_reset_n),
    .reset_out(rst)
  );

  // stall
  logic enc_ready;
  logic enc_ready_q;
  logic run_parser;
  logic run_nw;
  logic run_se;
  logic run_sw;

  wme_stall u_stall (
    .clk(clk),
    .rst(rst),
    .enc_ready(enc_ready),
    .enc_ready_q(enc_ready_q),
    .run_parser(run_parser),
    .run_nw(run_nw),
    .run_se(run_se),
    .run_sw(run_sw)
  );

  // register file stand-in
  logic enable;
  table16_t luma_table;
  table16_t energy_table;
  table16_t motion_table;
  table64_t weight_table;
  logic [63:0] key_a;
  logic [63:0] key_b;
  logic commit_request;
  logic commit_taken;
  logic commit_done;
  logic block_emitted;

  // parser port
  logic par_valid;
  logic par_ready;
  logic par_header;
  logic par_first;
  logic [63:0] par_level;
  sideband_t par_side;

  // streams
  logic level_valid;
  logic level_ready;
  logic level_header;
  logic level_commit;
  logic level_first;
  block_t level_block;
  level_t [LANES-1:0] level_values;
  logic inter_valid;
  logic inter_ready;
  block_t inter_block;
  logic intra_valid;
  logic intra_ready;
  block_t intra_block;
  logic delay_read;
  logic [6:0] delay_address;
  logic [63:0] delay_data;
  logic delay_free;
  logic strength_valid;
  logic strength_ready;
  logic strength_header;
  logic strength_commit;
  block_t strength_block;
  logic [7:0] strength;
  logic mark_valid;
  logic mark_ready;
  logic mark_header;
  block_t mark_block;
  logic [3:0] mark_index;
  logic signed [LANES-1:0] [7:0] mark_w;
  logic drift_valid;
  logic drift_ready;
  block_t drift_block;
  logic [2:0] drift_row;
  coef_row_t drift_levels;
  logic change_valid;
  logic change_ready;
  block_t change_block;
  logic [2:0] change_row;
  coef_row_t change_levels;

  // re-encoder port
  logic enc_valid;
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

  wme_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .reset_n_async(clk_reset_n),
    .run(run_nw),
    .run_parser(run_parser),
    .scan_en(1'b0),
    .enable(enable),
    .commit_request(commit_request),
    .commit_taken(commit_taken),
    // no write-back here, so every begun picture counts as written
    .written_pictures(u_ingress.picture_seq + 4'd1),
    .par_valid(par_valid),
    .par_ready(par_ready),
    .par_header(par_header),
    .par_first(par_first),
    .par_level(par_level),
    .par_qp(par_side.qp),
    .par_intra(par_side.intra),
    .par_mode(par_side.mode),
    .par_avail(par_side.avail),
    .par_mvx(par_side.mvx),
    .par_mvy(par_side.mvy),
    .par_mean(par_side.mean),
    .level_valid(level_valid),
    .level_ready(level_ready),
    .level_header(level_header),
    .level_commit(level_commit),
    .level_first(level_first),
    .level_block(level_block),
    .level_values(level_values),
    .inter_valid(inter_valid),
    .inter_ready(inter_ready),
    .inter_block(inter_block),
    .intra_valid(intra_valid),
    .intra_ready(intra_ready),
    .intra_block(intra_block),
    .delay_read(delay_read),
    .delay_address(delay_address),
    .delay_data(delay_data),
    .delay_free(delay_free)
  );

  wme_jnd u_jnd (
    .clk(clk),
    .rst(rst),
    .run(run_nw),
    .scan_en(1'b0),
    .luma_table(luma_table),
    .energy_table(energy_table),
    .motion_table(motion_table),
    .level_valid(level_valid),
    .level_ready(level_ready),
    .level_header(level_header),
    .level_commit(level_commit),
    .level_first(level_first),
    .level_block(level_block),
    .level_values(level_values),
    .strength_valid(strength_valid),
    .strength_ready(strength_ready),
    .strength_header(strength_header),
    .strength_commit(strength_commit),
    .strength_block(strength_block),
    .strength(strength)
  );

  wme_mark u_mark (
    .clk(clk),
    .rst(rst),
    .run(run_nw),
    .scan_en(1'b0),
    .weight_table(weight_table),
    .key_a(key_a),
    .key_b(key_b),
    .commit_done(commit_done),
    .strength_valid(strength_valid),
    .strength_ready(strength_ready),
    .strength_header(strength_header),
    .strength_commit(strength_commit),
    .strength_block(strength_block),
    .strength(strength),
    .mark_valid(mark_valid),
    .mark_ready(mark_ready),
    .mark_header(mark_header),
    .mark_block(mark_block),
    .mark_index(mark_index),
    .mark_w(mark_w)
  );

  wme_merge u_merge (
    .clk(clk),
    .rst(rst),
    .reset_n_async(clk_reset_n),
    .run(run_nw),
    .scan_en(1'b0),
    .enc_ready_q(enc_ready_q),
    .mark_valid(mark_valid),
    .mark_ready(mark_ready),
    .mark_header(mark_header),
    .mark_block(mark_block),
    .mark_index(mark_index),
    .mark_w(mark_w),
    .drift_valid(drift_valid),
    .drift_ready(drift_ready),
    .drift_block(drift_block),
    .drift_row(drift_row),
    .drift_levels(drift_levels),
    .delay_read(delay_read),
    .delay_address(delay_address),
    .delay_data(delay_data),
    .delay_free(delay_free),
    .change_valid(change_valid),
    .change_ready(change_ready),
    .change_block(change_block),
    .change_row(change_row),
    .change_levels(change_levels),
    .block_emitted(block_emitted),
    .enc_valid(enc_valid),
    .enc_header(enc_header),
    .enc_first(enc_first),
    .enc_level(enc_level),
    .enc_qp(enc_qp),
    .enc_intra(enc_intra),
    .enc_mode(enc_mode),
    .enc_avail(enc_avail),
    .enc_mvx(enc_mvx),
    .enc_mvy(enc_mvy),
    .enc_mean(enc_mean)
  );

  // vectors
  string case_folder;
  bit rate_mode;
  int beat_count;
  int set_count;
  int enc_count;
  int change_count;
  int strength_count;
  int descriptor_count;

  int par_flags [];
  bit par_header_bit [];
  bit par_first_bit [];
  logic [63:0] par_level_word [];
  logic [48:0] par_side_word [];
  logic [127:0] set_luma [];
  logic [127:0] set_energy [];
  logic [127:0] set_motion [];
  logic [511:0] set_weight [];
  logic [63:0] set_key_a [];
  logic [63:0] set_key_b [];
  int enc_segment [];
  bit enc_header_bit [];
  bit enc_first_bit [];
  logic [63:0] enc_level_word [];
  logic [48:0] enc_side_word [];
  int change_segment [];
  logic [3:0] change_seq_word [];
  logic [2:0] change_row_word [];
  logic [127:0] change_levels_word [];
  int strength_segment [];
  bit strength_header_bit [];
  logic [38:0] strength_value [];
  int descriptor_segment [];
  logic [112:0] descriptor_word [];
  bit descriptor_intra [];

  task automatic read_vectors();
    int fd;
    int fields;
    string path;
    logic [511:0] a;
    logic [511:0] b;
    logic [511:0] c;
    logic [511:0] d;
    logic [511:0] e;
    logic [511:0] f;

    path = {case_folder, "/counts.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    fields = $fscanf(fd, "%d %d %d %d %d %d", beat_count, set_count, enc_count, change_count,
                     strength_count, descriptor_count);
    $fclose(fd);
    if (fields != 6) begin
      $fatal(1, "bad counts in %s", path);
    end

    par_flags = new[beat_count];
    par_header_bit = new[beat_count];
    par_first_bit = new[beat_count];
    par_level_word = new[beat_count];
    par_side_word = new[beat_count];
    fd = $fopen({case_folder, "/par.txt"}, "r");
    for (int index = 0; index < beat_count; index++) begin
      fields = $fscanf(fd, "%h %h %h %h %h", a, b, c, d, e);
      if (fields != 5) begin
        $fatal(1, "bad parser line %0d", index);
      end
      par_flags[index] = int'(a[31:0]);
      par_header_bit[index] = b[0];
      par_first_bit[index] = c[0];
      par_level_word[index] = d[63:0];
      par_side_word[index] = e[48:0];
    end
    $fclose(fd);

    set_luma = new[set_count];
    set_energy = new[set_count];
    set_motion = new[set_count];
    set_weight = new[set_count];
    set_key_a = new[set_count];
    set_key_b = new[set_count];
    fd = $fopen({case_folder, "/tables.txt"}, "r");
    for (int index = 0; index < set_count; index++) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h", a, b, c, d, e, f);
      if (fields != 6) begin
        $fatal(1, "bad table line %0d", index);
      end
      set_luma[index] = a[127:0];
      set_energy[index] = b[127:0];
      set_motion[index] = c[127:0];
      set_weight[index] = d;
      set_key_a[index] = e[63:0];
      set_key_b[index] = f[63:0];
    end
    $fclose(fd);

    enc_segment = new[enc_count];
    enc_header_bit = new[enc_count];
    enc_first_bit = new[enc_count];
    enc_level_word = new[enc_count];
    enc_side_word = new[enc_count];
    fd = $fopen({case_folder, "/enc.txt"}, "r");
    for (int index = 0; index < enc_count; index++) begin
      fields = $fscanf(fd, "%h %h %h %h %h", a, b, c, d, e);
      if (fields != 5) begin
        $fatal(1, "bad output line %0d", index);
      end
      enc_segment[index] = int'(a[31:0]);
      enc_header_bit[index] = b[0];
      enc_first_bit[index] = c[0];
      enc_level_word[index] = d[63:0];
      enc_side_word[index] = e[48:0];
    end
    $fclose(fd);

    change_segment = new[change_count];
    change_seq_word = new[change_count];
    change_row_word = new[change_count];
    change_levels_word = new[change_count];
    fd = $fopen({case_folder, "/change.txt"}, "r");
    for (int index = 0; index < change_count; index++) begin
      fields = $fscanf(fd, "%h %h %h %h", a, b, c, d);
      if (fields != 4) begin
        $fatal(1, "bad change line %0d", index);
      end
      change_segment[index] = int'(a[31:0]);
      change_seq_word[index] = b[3:0];
      change_row_word[index] = c[2:0];
      change_levels_word[index] = d[127:0];
    end
    $fclose(fd);

    strength_segment = new[strength_count];
    strength_header_bit = new[strength_count];
    strength_value = new[strength_count];
    fd = $fopen({case_folder, "/strength.txt"}, "r");
    for (int index = 0; index < strength_count; index++) begin
      fields = $fscanf(fd, "%h %h %h", a, b, c);
      if (fields != 3) begin
        $fatal(1, "bad strength line %0d", index);
      end
      strength_segment[index] = int'(a[31:0]);
      strength_header_bit[index] = b[0];
      strength_value[index] = c[38:0];
    end
    $fclose(fd);

    descriptor_segment = new[descriptor_count];
    descriptor_word = new[descriptor_count];
    descriptor_intra = new[descriptor_count];
    fd = $fopen({case_folder, "/descriptor.txt"}, "r");
    for (int index = 0; index < descriptor_count; index++) begin
      fields = $fscanf(fd, "%h %h %h", a, b, c);
      if (fields != 3) begin
        $fatal(1, "bad descriptor line %0d", index);
      end
      descriptor_segment[index] = int'(a[31:0]);
      descriptor_word[index] = b[112:0];
      descriptor_intra[index] = c[0];
    end
    $fclose(fd);
  endtask

  // drift levels, the same hash as the vector script
  function automatic logic signed [15:0] drift_level(int unsigned picture, int unsigned mb_x,
                                                      int unsigned mb_y, int unsigned blk,
                                                      int unsigned position);
    int unsigned value;
    value = (picture * 32'h9e3779b1) ^ (mb_x << 20) ^ (mb_y << 12) ^ (blk << 8) ^ position;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a2d39;
    value = value ^ (value >> 15);
    if ((value & 15) == 0) begin
      return 16'(int'((value >> 8) % 60001) - 30000);
    end
    return 16'(int'((value >> 8) % 201) - 100);
  endfunction

  // random helper, percent chance
  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // testbench state
  int cycle;
  int errors;
  int segment;
  int par_index;
  int enc_index;
  int change_index;
  int strength_index;
  int inter_index;
  int intra_index;
  int reset_phase;
  int reset_wait;
  int reset_beat;
  bit reset_n_seen;
  bit enable_seen;
  bit commit_armed;
  int commits_taken;
  int commits_done;
  int blocks_emitted;
  int blocks_out;
  int output_beat;
  int lost_enc;
  bit have_descriptor [16];
  block_t descriptor_store [16];
  int drift_seq;
  int drift_row_count;
  int first_par_cycle;
  int first_enc_cycle;
  int header_par_cycle;
  int header_enc_cycle;
  int last_first_cycle;
  int gap_errors;
  int finish_wait;
  bit control_known;

  task automatic error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit done_all();
    return par_index >= beat_count && enc_index >= enc_count && change_index >= change_count
        && strength_index >= strength_count;
  endfunction

  task automatic next_inter();
    while (inter_index < descriptor_count && descriptor_intra[inter_index]) begin
      inter_index++;
    end
  endtask

  task automatic next_intra();
    while (intra_index < descriptor_count && !descriptor_intra[intra_index]) begin
      intra_index++;
    end
  endtask

  task automatic start_segment(int number);
    segment = number;
    while (enc_index < enc_count && enc_segment[enc_index] < segment) begin
      enc_index++;
      lost_enc++;
    end
    while (change_index < change_count && change_segment[change_index] < segment) begin
      change_index++;
    end
    while (strength_index < strength_count && strength_segment[strength_index] < segment) begin
      strength_index++;
    end
    while (inter_index < descriptor_count && descriptor_segment[inter_index] < segment) begin
      inter_index++;
    end
    while (intra_index < descriptor_count && descriptor_segment[intra_index] < segment) begin
      intra_index++;
    end
    next_inter();
    next_intra();
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    rate_mode = $test$plusargs("rate");
    read_vectors();
    cycle = 0;
    errors = 0;
    segment = 0;
    par_index = 0;
    enc_index = 0;
    change_index = 0;
    strength_index = 0;
    inter_index = 0;
    intra_index = 0;
    next_inter();
    next_intra();
    reset_phase = 1;
    reset_wait = 4;
    reset_beat = -1;
    commit_armed = 0;
    commits_taken = 0;
    commits_done = 0;
    blocks_emitted = 0;
    blocks_out = 0;
    output_beat = 0;
    lost_enc = 0;
    drift_seq = 0;
    drift_row_count = 0;
    first_par_cycle = -1;
    first_enc_cycle = -1;
    header_par_cycle = -1;
    header_enc_cycle = -1;
    last_first_cycle = -1;
    gap_errors = 0;
    finish_wait = -1;
    control_known = 0;
    for (int index = 0; index < 16; index++) begin
      have_descriptor[index] = 0;
    end
    rst_n = 1'b0;
    enable = 1'b0;
    commit_request = 1'b0;
    luma_table = '0;
    energy_table = '0;
    motion_table = '0;
    weight_table = '0;
    key_a = '0;
    key_b = '0;
    par_valid = 1'b0;
    par_header = 1'b0;
    par_first = 1'b0;
    par_level = '0;
    par_side = '0;
    enc_ready = 1'b1;
    inter_ready = 1'b0;
    intra_ready = 1'b0;
    drift_valid = 1'b0;
    drift_block = '0;
    drift_row = '0;
    drift_levels = '0;
    change_ready = 1'b0;
  end

  always @(posedge clk) begin
    logic par_take;
    logic enc_take;
    logic inter_take;
    logic intra_take;
    logic drift_take;
    logic change_take;
    logic strength_take;
    block_t expected_block;
    block_t stored;

    cycle++;

    // transfers at this edge
    par_take = par_valid & par_ready;
    enc_take = enc_valid & enc_ready_q;
    inter_take = inter_valid & inter_ready & run_se;
    intra_take = intra_valid & intra_ready & run_sw;
    drift_take = drift_valid & drift_ready & run_se;
    change_take = change_valid & change_ready & run_sw;
    strength_take = strength_valid & strength_ready & run_nw;

    // ports stay closed through reset and until enabled
    if (par_take & (!reset_n_seen | !enable_seen)) begin
      error("parser beat taken in reset or while disabled");
    end
    if (enc_valid & !reset_n_seen) begin
      error("enc_valid high in reset");
    end

    // control outputs known once the first reset is over
    if (control_known) begin
      if ($isunknown({par_ready, enc_valid, enc_header, enc_first, commit_taken, commit_done, block_emitted,
                      level_valid, level_ready, inter_valid, intra_valid, strength_valid, strength_ready,
                      mark_valid, mark_ready, drift_ready, change_valid, delay_read, delay_free})) begin
        error("unknown control output");
      end
    end
    if (!rst && reset_phase == 4) begin
      control_known = 1;
    end

    // parser beats
    if (par_take) begin
      if (first_par_cycle < 0 && par_first_bit[par_index] && !par_header_bit[par_index]) begin
        first_par_cycle = cycle;
      end
      if (header_par_cycle < 0 && par_header_bit[par_index]) begin
        header_par_cycle = cycle;
      end
      par_index++;
    end

    // output beats
    if (enc_take) begin
      if (enc_index >= enc_count || enc_segment[enc_index] != segment) begin
        error("extra output beat");
      end else begin
        if (enc_header !== enc_header_bit[enc_index] || enc_first !== enc_first_bit[enc_index]
            || enc_level !== enc_level_word[enc_index]
            || {enc_mean, enc_mvy, enc_mvx, enc_avail, enc_mode, enc_intra, enc_qp} !== enc_side_word[enc_index]) begin
          error($sformatf("output beat %0d: got h%0d f%0d %h side %h, expected h%0d f%0d %h side %h",
                          enc_index, enc_header, enc_first, enc_level,
                          {enc_mean, enc_mvy, enc_mvx, enc_avail, enc_mode, enc_intra, enc_qp},
                          enc_header_bit[enc_index], enc_first_bit[enc_index],
                          enc_level_word[enc_index], enc_side_word[enc_index]));
        end
        enc_index++;
      end
      if (enc_header) begin
        if (header_enc_cycle < 0) begin
          header_enc_cycle = cycle;
        end
        last_first_cycle = -1;
      end
      if (!enc_header) begin
        output_beat = enc_first ? 1 : output_beat + 1;
        if (output_beat == 16) begin
          blocks_out++;
        end
      end
      if (enc_first) begin
        if (first_enc_cycle < 0) begin
          first_enc_cycle = cycle;
        end
        if (rate_mode && last_first_cycle >= 0 && cycle - last_first_cycle != 16) begin
          gap_errors++;
          error($sformatf("block start %0d cycles after the previous one", cycle - last_first_cycle));
        end
        last_first_cycle = cycle;
      end
    end
    if (block_emitted) begin
      blocks_emitted++;
    end

    // strength stream
    if (strength_take) begin
      if (strength_index >= strength_count || strength_segment[strength_index] != segment) begin
        error("extra strength token");
      end else begin
        if (strength_header !== strength_header_bit[strength_index]
            || (strength_header ? 39'(strength_block.picture) : 39'(strength)) !== strength_value[strength_index]) begin
          error($sformatf("strength %0d: got h%0d %h, expected h%0d %h", strength_index,
                          strength_header, strength_header ? 39'(strength_block.picture) : 39'(strength),
                          strength_header_bit[strength_index], strength_value[strength_index]));
        end
        strength_index++;
      end
    end

    // descriptors into the drift source
    if (inter_take) begin
      if (inter_index >= descriptor_count || descriptor_segment[inter_index] != segment) begin
        error("extra inter descriptor");
      end else begin
        expected_block = descriptor_word[inter_index];
        if (inter_block !== expected_block) begin
          error($sformatf("inter descriptor %0d: got %h expected %h", inter_index, inter_block, expected_block));
        end
        inter_index++;
        next_inter();
      end
      have_descriptor[inter_block.seq] = 1;
      descriptor_store[inter_block.seq] = inter_block;
    end
    if (intra_take) begin
      if (intra_index >= descriptor_count || descriptor_segment[intra_index] != segment) begin
        error("extra intra descriptor");
      end else begin
        expected_block = descriptor_word[intra_index];
        if (intra_block !== expected_block) begin
          error($sformatf("intra descriptor %0d: got %h expected %h", intra_index, intra_block, expected_block));
        end
        intra_index++;
        next_intra();
      end
      have_descriptor[intra_block.seq] = 1;
      descriptor_store[intra_block.seq] = intra_block;
    end

    // drift rows
    if (drift_take) begin
      drift_row_count++;
      if (drift_row_count == 8) begin
        drift_row_count = 0;
        have_descriptor[drift_seq] = 0;
        drift_seq = (drift_seq + 1) % 16;
      end
    end

    // change rows
    if (change_take) begin
      if (change_index >= change_count || change_segment[change_index] != segment) begin
        error("extra change row");
      end else begin
        if (change_block.seq !== change_seq_word[change_index] || change_row !== change_row_word[change_index]
            || change_levels !== change_levels_word[change_index]) begin
          error($sformatf("change row %0d: got seq %0d row %0d %h, expected seq %0d row %0d %h",
                          change_index, change_block.seq, change_row, change_levels,
                          change_seq_word[change_index], change_row_word[change_index],
                          change_levels_word[change_index]));
        end
        change_index++;
      end
    end

    // register file stand-in
    if (commit_taken) begin
      commits_taken++;
      commit_armed = 0;
      commit_request <= 1'b0;
      if (!commit_request) begin
        error("commit_taken without a request");
      end
    end
    if (commit_done) begin
      commits_done++;
      if (commits_done > commits_taken) begin
        error("commit_done without a commit");
      end
    end

    // reset sequence: rst_n low for a few cycles, then enable after rst falls
    if (reset_phase == 1) begin
      rst_n <= 1'b0;
      enable <= 1'b0;
      commit_request <= 1'b0;
      commit_armed = 0;
      reset_wait--;
      if (reset_wait == 0) begin
        rst_n <= 1'b1;
        reset_phase = 2;
      end
    end else if (reset_phase == 2) begin
      if (rst) begin
        reset_phase = 3;
        if (reset_beat >= 0) begin
          start_segment(segment + 1);
        end
      end
    end else if (reset_phase == 3) begin
      if (!rst) begin
        reset_phase = 4;
        reset_wait = 3 + ($urandom % 5);
      end
    end else if (reset_phase == 4) begin
      reset_wait--;
      if (reset_wait == 0) begin
        enable <= 1'b1;
        reset_phase = 0;
      end
    end
    if (rst) begin
      commits_taken = 0;
      commits_done = 0;
      drift_seq = 0;
      drift_row_count = 0;
      for (int index = 0; index < 16; index++) begin
        have_descriptor[index] = 0;
      end
    end

    // parser driver
    if (par_take || !par_valid) begin
      par_valid <= 1'b0;
      if (par_index < beat_count) begin
        if ((par_flags[par_index] & FLAG_RESET) != 0 && reset_beat != par_index && reset_phase == 0) begin
          reset_beat = par_index;
          reset_phase = 1;
          reset_wait = 3 + ($urandom % 6);
        end
        if ((par_flags[par_index] & FLAG_COMMIT) != 0 && par_header_bit[par_index] && !commit_armed
            && reset_phase == 0) begin
          if (commits_taken == commits_done && !commit_request) begin
            luma_table <= set_luma[par_flags[par_index] >> 8];
            energy_table <= set_energy[par_flags[par_index] >> 8];
            motion_table <= set_motion[par_flags[par_index] >> 8];
            weight_table <= set_weight[par_flags[par_index] >> 8];
            key_a <= set_key_a[par_flags[par_index] >> 8];
            key_b <= set_key_b[par_flags[par_index] >> 8];
            commit_request <= 1'b1;
            commit_armed = 1;
          end
        end
        if (((par_flags[par_index] & FLAG_COMMIT) == 0 || !par_header_bit[par_index] || commit_armed)
            && (rate_mode || chance(80))) begin
          par_valid <= 1'b1;
        end
        par_header <= par_header_bit[par_index];
        par_first <= par_first_bit[par_index];
        par_level <= par_level_word[par_index];
        par_side <= par_side_word[par_index];
      end
    end

    // re-encoder ready, 30% low
    enc_ready <= rate_mode || chance(70);

    // descriptor sinks and change sink
    inter_ready <= rate_mode || chance(80);
    intra_ready <= rate_mode || chance(80);
    change_ready <= rate_mode || chance(80);

    // drift source, block order by seq
    if (rst) begin
      drift_valid <= 1'b0;
    end else if (drift_take || !drift_valid) begin
      drift_valid <= 1'b0;
      if (have_descriptor[drift_seq] && (rate_mode || chance(85))) begin
        stored = descriptor_store[drift_seq];
        drift_valid <= 1'b1;
        drift_block <= stored;
        drift_row <= 3'(drift_row_count);
        for (int column = 0; column < 8; column++) begin
          drift_levels[column] <= drift_level(32'(stored.picture.picture), 32'(stored.mb_x), 32'(stored.mb_y),
                                              32'(stored.blk), 32'(8 * drift_row_count + column));
        end
      end
    end

    reset_n_seen = clk_reset_n;
    enable_seen = enable;

    // end of test
    if (finish_wait < 0 && done_all() && reset_phase == 0) begin
      finish_wait = 300;
    end
    if (finish_wait > 0) begin
      finish_wait--;
      if (finish_wait == 0) begin
        if (commits_taken != commits_done) begin
          error($sformatf("%0d commits taken but %0d done", commits_taken, commits_done));
        end
        if (blocks_emitted != blocks_out) begin
          error($sformatf("block_emitted counted %0d, output blocks %0d", blocks_emitted, blocks_out));
        end
        $display("case %s: %0d cycles, %0d parser beats, %0d output beats checked (%0d lost in reset), %0d change rows, %0d strengths",
                 case_folder, cycle, par_index, enc_index - lost_enc, lost_enc, change_index, strength_index);
        if (rate_mode) begin
          $display("latency: first block beat in to out %0d cycles, header in to out %0d cycles",
                   first_enc_cycle - first_par_cycle, header_enc_cycle - header_par_cycle);
          $display("rate: %0d blocks out, %0d gaps", blocks_out, gap_errors);
        end
        if (errors == 0) begin
          $display("PASS");
        end else begin
          $display("FAIL: %0d errors", errors);
        end
        $finish;
      end
    end
    if (cycle > 400000) begin
      $display("FAIL: time-out at cycle %0d (parser %0d/%0d, output %0d/%0d, change %0d/%0d, strength %0d/%0d)",
               cycle, par_index, beat_count, enc_index, enc_count, change_index, change_count,
               strength_index, strength_count);
      $finish;
    end
  end

endmodule
