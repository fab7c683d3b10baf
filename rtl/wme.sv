module wme
  import wme_pkg::*;
(
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,

  input  logic par_valid,
  output logic par_ready,
  input  logic par_header,
  input  logic par_first,
  input  logic [63:0] par_level,
  input  logic [5:0] par_qp,
  input  logic par_intra,
  input  logic [3:0] par_mode,
  input  logic [3:0] par_avail,
  input  logic [13:0] par_mvx,
  input  logic [11:0] par_mvy,
  input  logic [7:0] par_mean,

  output logic enc_valid,
  input  logic enc_ready,
  output logic enc_header,
  output logic enc_first,
  output logic [63:0] enc_level,
  output logic [5:0] enc_qp,
  output logic enc_intra,
  output logic [3:0] enc_mode,
  output logic [3:0] enc_avail,
  output logic [13:0] enc_mvx,
  output logic [11:0] enc_mvy,
  output logic [7:0] enc_mean,

  output logic axr_arvalid,
  input  logic axr_arready,
  output logic [31:0] axr_araddr,
  output logic [7:0] axr_arlen,
  input  logic axr_rvalid,
  output logic axr_rready,
  input  logic [127:0] axr_rdata,
  input  logic [1:0] axr_rresp,
  input  logic axr_rlast,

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
  input  logic [1:0] axw_bresp,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic clk_reset_n;
  logic rst;

  wme_reset_sync u_clk_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(clk_reset_n),
    .reset_out(rst)
  );

  // own synchronizers for the AXI pin gating, placed by their pins
  logic axr_reset_n;
  logic axw_reset_n;

  wme_reset_sync u_axr_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(axr_reset_n),
    .reset_out()
  );

  wme_reset_sync u_axw_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(axw_reset_n),
    .reset_out()
  );

  // stall registers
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

  // register file
  logic enable;
  logic [31:0] diff_base;
  logic [31:0] session_stride;
  logic [31:0] frame_size;
  table16_t luma_table;
  table16_t energy_table;
  table16_t motion_table;
  table64_t weight_table;
  logic [63:0] key_a;
  logic [63:0] key_b;
  logic commit_request;
  logic commit_taken;
  logic commit_done;
  logic read_error;
  logic write_error;
  logic block_emitted;

  wme_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .diff_base(diff_base),
    .session_stride(session_stride),
    .frame_size(frame_size),
    .luma_table(luma_table),
    .energy_table(energy_table),
    .motion_table(motion_table),
    .weight_table(weight_table),
    .key_a(key_a),
    .key_b(key_b),
    .commit_request(commit_request),
    .commit_taken(commit_taken),
    .commit_done(commit_done),
    .read_error(read_error),
    .write_error(write_error),
    .block_emitted(block_emitted)
  );

  // ingress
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
  logic [3:0] written_pictures;

  wme_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .reset_n_async(clk_reset_n),
    .run(run_nw),
    .run_parser(run_parser),
    .scan_en(scan_en),
    .enable(enable),
    .commit_request(commit_request),
    .commit_taken(commit_taken),
    .written_pictures(written_pictures),
    .par_valid(par_valid),
    .par_ready(par_ready),
    .par_header(par_header),
    .par_first(par_first),
    .par_level(par_level),
    .par_qp(par_qp),
    .par_intra(par_intra),
    .par_mode(par_mode),
    .par_avail(par_avail),
    .par_mvx(par_mvx),
    .par_mvy(par_mvy),
    .par_mean(par_mean),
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

  // strength
  logic strength_valid;
  logic strength_ready;
  logic strength_header;
  logic strength_commit;
  block_t strength_block;
  logic [7:0] strength;

  wme_jnd u_jnd (
    .clk(clk),
    .rst(rst),
    .run(run_nw),
    .scan_en(scan_en),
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

  // watermark levels
  logic mark_valid;
  logic mark_ready;
  logic mark_header;
  block_t mark_block;
  logic [3:0] mark_index;
  logic signed [LANES-1:0] [7:0] mark_w;

  wme_mark u_mark (
    .clk(clk),
    .rst(rst),
    .run(run_nw),
    .scan_en(scan_en),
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

  // window refill and miss fetch
  logic refill_valid;
  logic refill_ready;
  logic [7:0] refill_address;
  logic [1:0] refill_bank;
  logic [127:0] refill_data;
  logic fetch_valid;
  logic fetch_ready;
  block_t fetch_block;
  logic fetch_miss;
  logic [3:0] window_mb_done;

  wme_fetch u_fetch (
    .clk(clk),
    .rst(rst),
    .reset_n_async(axr_reset_n),
    .run(run_se),
    .scan_en(scan_en),
    .diff_base(diff_base),
    .session_stride(session_stride),
    .frame_size(frame_size),
    .inter_valid(inter_valid),
    .inter_ready(inter_ready),
    .inter_block(inter_block),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_block(fetch_block),
    .fetch_miss(fetch_miss),
    .window_mb_done(window_mb_done),
    .written_pictures(written_pictures),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_bank(refill_bank),
    .refill_address(refill_address),
    .refill_data(refill_data),
    .read_error(read_error),
    .axr_arvalid(axr_arvalid),
    .axr_arready(axr_arready),
    .axr_araddr(axr_araddr),
    .axr_arlen(axr_arlen),
    .axr_rvalid(axr_rvalid),
    .axr_rready(axr_rready),
    .axr_rdata(axr_rdata),
    .axr_rresp(axr_rresp),
    .axr_rlast(axr_rlast)
  );

  // window banks and row alignment
  logic window_valid;
  logic window_ready;
  block_t window_block;
  logic [3:0] window_row;
  logic window_last;
  diff_t [12:0] window_pixels;

  wme_window u_window (
    .clk(clk),
    .rst(rst),
    .run(run_se),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_block(fetch_block),
    .fetch_miss(fetch_miss),
    .window_mb_done(window_mb_done),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_bank(refill_bank),
    .refill_address(refill_address),
    .refill_data(refill_data),
    .window_valid(window_valid),
    .window_ready(window_ready),
    .window_block(window_block),
    .window_row(window_row),
    .window_last(window_last),
    .window_pixels(window_pixels)
  );

  // quarter-pel interpolation
  logic inter_pred_valid;
  logic inter_pred_ready;
  block_t inter_pred_block;
  logic [2:0] inter_pred_row;
  diff_row_t inter_pred;

  wme_interp u_interp (
    .clk(clk),
    .rst(rst),
    .run(run_se),
    .scan_en(scan_en),
    .window_valid(window_valid),
    .window_ready(window_ready),
    .window_block(window_block),
    .window_row(window_row),
    .window_last(window_last),
    .window_pixels(window_pixels),
    .pred_valid(inter_pred_valid),
    .pred_ready(inter_pred_ready),
    .pred_block(inter_pred_block),
    .pred_row(inter_pred_row),
    .pred(inter_pred)
  );

  // intra prediction of the difference
  logic intra_pred_valid;
  logic intra_pred_ready;
  block_t intra_pred_block;
  logic [2:0] intra_pred_row;
  diff_row_t intra_pred;
  logic edge_valid;
  block_t edge_block;
  diff_row_t edge_right;
  diff_row_t edge_bottom;

  wme_intra u_intra (
    .clk(clk),
    .rst(rst),
    .run(run_sw),
    .scan_en(scan_en),
    .intra_valid(intra_valid),
    .intra_ready(intra_ready),
    .intra_block(intra_block),
    .edge_valid(edge_valid),
    .edge_block(edge_block),
    .edge_right(edge_right),
    .edge_bottom(edge_bottom),
    .pred_valid(intra_pred_valid),
    .pred_ready(intra_pred_ready),
    .pred_block(intra_pred_block),
    .pred_row(intra_pred_row),
    .pred(intra_pred)
  );

  // forward transform
  logic coef_valid;
  logic coef_ready;
  block_t coef_block;
  logic [2:0] coef_row;
  coef_row_t coefs;
  logic pred_valid;
  logic pred_ready;
  block_t pred_block;
  logic [2:0] pred_row;
  diff_row_t pred;

  wme_fdct u_fdct (
    .clk(clk),
    .rst(rst),
    .run(run_se),
    .scan_en(scan_en),
    .inter_pred_valid(inter_pred_valid),
    .inter_pred_ready(inter_pred_ready),
    .inter_pred_block(inter_pred_block),
    .inter_pred_row(inter_pred_row),
    .inter_pred(inter_pred),
    .intra_pred_valid(intra_pred_valid),
    .intra_pred_ready(intra_pred_ready),
    .intra_pred_block(intra_pred_block),
    .intra_pred_row(intra_pred_row),
    .intra_pred(intra_pred),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_block(pred_block),
    .pred_row(pred_row),
    .pred(pred),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_block(coef_block),
    .coef_row(coef_row),
    .coefs(coefs)
  );

  // drift levels
  logic drift_valid;
  logic drift_ready;
  block_t drift_block;
  logic [2:0] drift_row;
  coef_row_t drift_levels;

  wme_quant u_quant (
    .clk(clk),
    .rst(rst),
    .run(run_se),
    .scan_en(scan_en),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_block(coef_block),
    .coef_row(coef_row),
    .coefs(coefs),
    .drift_valid(drift_valid),
    .drift_ready(drift_ready),
    .drift_block(drift_block),
    .drift_row(drift_row),
    .drift_levels(drift_levels)
  );

  // output levels and level change
  logic change_valid;
  logic change_ready;
  block_t change_block;
  logic [2:0] change_row;
  coef_row_t change_levels;

  wme_merge u_merge (
    .clk(clk),
    .rst(rst),
    .reset_n_async(clk_reset_n),
    .run(run_nw),
    .scan_en(scan_en),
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

  // dequantization
  logic scaled_valid;
  logic scaled_ready;
  block_t scaled_block;
  logic [2:0] scaled_row;
  coef_row_t scaled_coefs;

  wme_dequant u_dequant (
    .clk(clk),
    .rst(rst),
    .run(run_sw),
    .scan_en(scan_en),
    .change_valid(change_valid),
    .change_ready(change_ready),
    .change_block(change_block),
    .change_row(change_row),
    .change_levels(change_levels),
    .scaled_valid(scaled_valid),
    .scaled_ready(scaled_ready),
    .scaled_block(scaled_block),
    .scaled_row(scaled_row),
    .scaled_coefs(scaled_coefs)
  );

  // inverse transform
  logic residual_valid;
  logic residual_ready;
  block_t residual_block;
  logic [2:0] residual_col;
  residual_col_t residual;

  wme_idct u_idct (
    .clk(clk),
    .rst(rst),
    .run(run_sw),
    .scan_en(scan_en),
    .scaled_valid(scaled_valid),
    .scaled_ready(scaled_ready),
    .scaled_block(scaled_block),
    .scaled_row(scaled_row),
    .scaled_coefs(scaled_coefs),
    .residual_valid(residual_valid),
    .residual_ready(residual_ready),
    .residual_block(residual_block),
    .residual_col(residual_col),
    .residual(residual)
  );

  // reconstruction and write-back buffers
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

  wme_recon u_recon (
    .clk(clk),
    .rst(rst),
    .run(run_sw),
    .scan_en(scan_en),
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

  // write-back
  wme_writeback u_writeback (
    .clk(clk),
    .rst(rst),
    .run(run_sw),
    .scan_en(scan_en),
    .reset_n_async(axw_reset_n),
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

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
