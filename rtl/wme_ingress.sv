// Parser port, picture header decode and block assembly.
// Every accepted beat is classified at the port, held in the port register
// and then pushed to the level stream (with its block descriptor), into the
// coefficient delay and, on the first beat of a block, to the inter or intra
// descriptor stream. par_ready is a register, so we throttle one beat ahead:
// the port register plus a two-entry level output always have room for the
// beat that may arrive while par_ready is falling.
//
// Malformed input: block boundaries follow our own beat count. Inside a block
// the next 15 beats are taken as levels whatever par_header and par_first say.
// Between blocks a header beat starts a picture, a beat with par_first starts a
// block and any other beat is dropped. After reset every beat up to the first
// header is dropped.
module wme_ingress
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic reset_n_async,
  input  logic run,
  input  logic run_parser,
  input  logic scan_en,
  input  logic enable,
  input  logic commit_request,
  output logic commit_taken,
  input  logic [3:0] written_pictures,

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

  output logic level_valid,
  input  logic level_ready,
  output logic level_header,
  output logic level_commit,
  output logic level_first,
  output block_t level_block,
  output level_t [LANES-1:0] level_values,

  output logic inter_valid,
  input  logic inter_ready,
  output block_t inter_block,
  output logic intra_valid,
  input  logic intra_ready,
  output block_t intra_block,

  input  logic delay_read,
  input  logic [6:0] delay_address,
  output logic [63:0] delay_data,
  input  logic delay_free
);

  logic gclk;

  wme_clock_gate u_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // port classification
  logic par_ready_q;
  logic par_take;
  logic hunting;
  logic [3:0] arrive_beat;
  logic arrive_header;
  logic arrive_start;
  logic arrive_level;
  logic arrive_keep;

  assign par_ready = par_ready_q & run_parser;
  assign par_take = par_valid & par_ready_q;

  always_comb begin
    arrive_header = par_header & (arrive_beat == 4'd0);
    arrive_start = !par_header & par_first & !hunting & (arrive_beat == 4'd0);
    arrive_level = arrive_start | (arrive_beat != 4'd0);
    arrive_keep = arrive_header | arrive_level;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      hunting <= 1'b1;
      arrive_beat <= 4'd0;
    end else if (par_take) begin
      if (arrive_header) begin
        hunting <= 1'b0;
      end
      if (arrive_level) begin
        arrive_beat <= arrive_beat + 4'd1;
      end
    end
  end

  // port register
  // These take the parser pins, so they stay on the run gate and keep the clock arrival of the
  // other port registers.
  logic port_valid;
  logic port_header;
  logic port_commit;
  logic [3:0] port_beat;
  logic [63:0] port_level;
  sideband_t port_side;
  logic port_go;
  logic port_push;
  logic port_start;

  always_ff @(posedge gclk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (par_take & arrive_keep) | (port_valid & !port_push);
    end
  end

  always_ff @(posedge gclk) begin
    if (par_take) begin
      port_header <= arrive_header;
      port_commit <= arrive_header & commit_request;
      port_beat <= arrive_beat;
      port_level <= par_level;
      port_side.mean <= par_mean;
      port_side.mvy <= par_mvy;
      port_side.mvx <= par_mvx;
      port_side.avail <= par_avail;
      port_side.mode <= par_mode;
      port_side.intra <= par_intra;
      port_side.qp <= par_qp;
    end
  end

  // picture and block position
  picture_t picture;
  logic [3:0] picture_seq;
  logic first_pending;
  logic [6:0] mb_x;
  logic [6:0] mb_y;
  logic [1:0] blk;
  logic [3:0] next_seq;
  block_t current;
  block_t started;
  logic [3:0] occupancy;
  logic slot_free;
  logic descriptor_free;
  logic level_room;
  logic push_header;
  logic push_start;
  logic push_level;
  logic [3:0] pictures_open;
  logic pictures_full;

  always_comb begin
    started.picture = picture;
    started.picture_seq = picture_seq;
    started.first_of_picture = first_pending;
    started.mb_x = mb_x;
    started.mb_y = mb_y;
    started.blk = blk;
    started.side = port_side;
    started.seq = next_seq;
  end

  // A header waits while 15 pictures are begun and not yet written. The fetch unit compares
  // 4-bit picture numbers against the written count, which is exact only with at most 15 in flight.
  assign pictures_open = picture_seq + 4'd1 - written_pictures;
  assign pictures_full = (pictures_open == 4'd15);

  assign port_start = !port_header & (port_beat == 4'd0);
  assign slot_free = occupancy != 4'd8;
  assign descriptor_free = port_side.intra ? !intra_valid : !inter_valid;
  // The header hold stays off push_start and push_level, which keeps written_pictures, a wire
  // from the write master, off the block and slot paths.
  assign port_go = port_valid & level_room & (!port_start | (slot_free & descriptor_free));
  assign port_push = port_go & !(port_header & pictures_full);
  assign push_header = port_push & port_header;
  assign push_start = port_go & port_start;
  assign push_level = port_go & !port_header;

  // picture, block position and descriptors
  // The block gate opens for every header and block start, so the picture and the descriptors keep
  // their own conditions.
  logic block_clock;

  wme_clock_gate u_block_gate (
    .clk(clk),
    .enable(run & (push_header | push_start | rst)),
    .test_enable(scan_en),
    .gclk(block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (rst) begin
      picture_seq <= 4'hf;
      first_pending <= 1'b0;
      mb_x <= '0;
      mb_y <= '0;
      blk <= '0;
      next_seq <= '0;
    end else if (push_header) begin
      picture_seq <= picture_seq + 4'd1;
      first_pending <= 1'b1;
      mb_x <= '0;
      mb_y <= '0;
      blk <= '0;
    end else begin
      first_pending <= 1'b0;
      next_seq <= next_seq + 4'd1;
      blk <= blk + 2'd1;
      if (blk == 2'd3) begin
        if ({1'b0, mb_x} + 8'd1 >= picture.width_mbs) begin
          mb_x <= '0;
          mb_y <= mb_y + 7'd1;
        end else begin
          mb_x <= mb_x + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge block_clock) begin
    if (push_header) begin
      picture <= port_level[$bits(picture_t)-1:0];
    end
    if (push_start) begin
      current <= started;
    end
  end

  // coefficient delay slots, freed by the merge oldest first
  always_ff @(posedge gclk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {3'd0, push_start} - {3'd0, delay_free};
    end
  end

  // The commit request is sampled when the parser hands over the header, not when the header
  // leaves the port register, because a stall can hold it there while software writes again.
  assign commit_taken = par_take & arrive_header & commit_request & run;

  // level stream, output register and one skid entry
  typedef struct packed {
    logic header;
    logic commit;
    logic first;
    block_t block;
    logic [63:0] values;
  } level_entry_t;

  level_entry_t pushed;
  level_entry_t level_out;
  level_entry_t level_skid;
  logic level_out_valid;
  logic level_skid_valid;
  logic level_pop;
  logic level_out_valid_next;
  logic level_skid_valid_next;

  always_comb begin
    pushed.header = port_header;
    pushed.commit = port_header & port_commit;
    pushed.first = port_start;
    pushed.values = port_level;
    if (port_header) begin
      pushed.block = '0;
      pushed.block.picture = port_level[$bits(picture_t)-1:0];
      pushed.block.picture_seq = picture_seq + 4'd1;
      pushed.block.seq = next_seq;
    end else if (port_start) begin
      pushed.block = started;
    end else begin
      pushed.block = current;
    end
  end

  assign level_room = !level_skid_valid;
  assign level_pop = level_out_valid & level_ready;

  always_comb begin
    level_out_valid_next = level_out_valid;
    level_skid_valid_next = level_skid_valid;
    if (level_pop | !level_out_valid) begin
      level_out_valid_next = level_skid_valid | port_push;
      level_skid_valid_next = level_skid_valid & port_push;
    end else if (port_push) begin
      level_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      level_out_valid <= 1'b0;
      level_skid_valid <= 1'b0;
    end else begin
      level_out_valid <= level_out_valid_next;
      level_skid_valid <= level_skid_valid_next;
    end
  end

  // output register and skid data
  // A push always finds the skid empty, so the skid takes a push exactly when the output register
  // is full and the JND does not take it.
  logic level_clock;
  logic skid_clock;

  wme_clock_gate u_level_gate (
    .clk(clk),
    .enable(run & ((level_skid_valid | port_push) & (!level_out_valid | level_ready))),
    .test_enable(scan_en),
    .gclk(level_clock)
  );

  wme_clock_gate u_level_skid_gate (
    .clk(clk),
    .enable(run & (port_push & level_out_valid & !level_ready)),
    .test_enable(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge level_clock) begin
    level_out <= level_skid_valid ? level_skid : pushed;
  end

  always_ff @(posedge skid_clock) begin
    level_skid <= pushed;
  end

  assign level_valid = level_out_valid;
  assign level_header = level_out.header;
  assign level_commit = level_out.commit;
  assign level_first = level_out.first;
  assign level_block = level_out.block;
  assign level_values = level_out.values;

  // block descriptors for the drift path
  logic inter_valid_next;
  logic intra_valid_next;

  assign inter_valid_next = (inter_valid & !inter_ready) | (push_start & !port_side.intra);
  assign intra_valid_next = (intra_valid & !intra_ready) | (push_start & port_side.intra);

  always_ff @(posedge gclk) begin
    if (rst) begin
      inter_valid <= 1'b0;
      intra_valid <= 1'b0;
    end else begin
      inter_valid <= inter_valid_next;
      intra_valid <= intra_valid_next;
    end
  end

  always_ff @(posedge block_clock) begin
    if (push_start & !port_side.intra) begin
      inter_block <= started;
    end
    if (push_start & port_side.intra) begin
      intra_block <= started;
    end
  end

  // registered par_ready, decided from the state after this edge
  logic port_valid_next;
  logic port_start_next;
  logic port_header_next;
  logic port_intra_next;
  logic [3:0] occupancy_next;
  logic start_ok_next;
  logic ready_next;

  always_comb begin
    port_valid_next = (par_take & arrive_keep) | (port_valid & !port_push);
    if (par_take) begin
      port_start_next = arrive_start;
      port_header_next = arrive_header;
      port_intra_next = par_intra;
    end else begin
      port_start_next = port_start;
      port_header_next = port_header;
      port_intra_next = port_side.intra;
    end
    occupancy_next = occupancy + {3'd0, push_start} - {3'd0, delay_free};
    start_ok_next = (occupancy_next != 4'd8) & (port_intra_next ? !intra_valid_next : !inter_valid_next);
    // A header may wait once 14 pictures are open, as one more can begin at this edge.
    ready_next = enable & !rst & !(level_skid_valid_next & port_valid_next)
               & !(port_valid_next & port_start_next & !start_ok_next)
               & !(port_valid_next & port_header_next & (pictures_open[3:1] == 3'b111));
  end

  // The ready also clears during a stall once ENABLE is 0, or it would rise again with
  // run_parser when the stall ends.
  always_ff @(posedge clk) begin
    if (!reset_n_async) begin
      par_ready_q <= 1'b0;
    end else if (run || !enable) begin
      par_ready_q <= ready_next;
    end
  end

  // coefficient delay, slot seq[2:0] and beat
  logic [6:0] write_address;

  assign write_address = port_start ? {next_seq[2:0], 4'd0} : {current.seq[2:0], port_beat};

  wme_sram_2p delay (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(delay_read & run),
    .read_address(delay_address),
    .read_data(delay_data),
    .write_enable(push_level & run),
    .write_address(write_address),
    .write_data(port_level)
  );

endmodule
