// AHB-Lite register slave and the clk register file behind it.
// The hclk front end answers ID and STATUS itself and passes every other word access to the
// register file over a four-phase request/acknowledge handshake, with wait states until the
// acknowledge returns. We hold shadow table writes while a commit is between ingress and the
// mark stage, so a picture never sees half of a table set.
module wme_regs
  import wme_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  input  logic clk,
  input  logic rst,
  output logic enable,
  output logic [31:0] diff_base,
  output logic [31:0] session_stride,
  output logic [31:0] frame_size,
  output table16_t luma_table,
  output table16_t energy_table,
  output table16_t motion_table,
  output table64_t weight_table,
  output logic [63:0] key_a,
  output logic [63:0] key_b,
  output logic commit_request,
  input  logic commit_taken,
  input  logic commit_done,
  input  logic read_error,
  input  logic write_error,
  input  logic block_emitted
);

  localparam logic [31:0] ID_VALUE = 32'h574D_4501;

  // register file word indexes
  localparam int CTRL = 0;
  localparam int ERROR = 1;
  localparam int DIFF_BASE = 2;
  localparam int SESSION_STRIDE = 3;
  localparam int FRAME_SIZE = 4;
  localparam int BLOCK_COUNT = 5;
  localparam int LUMA = 6;
  localparam int WEIGHT = 18;
  localparam int KEY = 34;
  localparam int WORDS = 38;

  // clk domain reset as seen from hclk
  logic clk_reset_n_seen;
  logic clk_up;
  logic clk_up_seen;
  logic clk_down;

  wme_reset_sync u_hclk_reset (
    .clk(hclk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(clk_reset_n_seen),
    .reset_out()
  );

  wme_sync u_up_sync (
    .clk(hclk),
    .d(clk_up),
    .q(clk_up_seen)
  );

  // One flop takes the asynchronous assertion so that the decisions below see one value of it.
  // Only the raise also reads the synchronizer output itself.
  always_ff @(posedge hclk) begin
    clk_down <= !clk_reset_n_seen || !clk_up_seen;
  end

  // handshake signals
  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_data;
  logic acknowledge;
  logic acknowledge_seen;
  logic [31:0] return_data;
  logic return_error;

  wme_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // address phase decode
  logic access;
  logic word_access;
  logic id_access;
  logic status_access;

  assign access = hsel && htrans[1] && hready;
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign id_access = haddr[11:2] == 10'h000;
  assign status_access = haddr[11:2] == 10'h002;

  // front end states
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_LOCAL,
    FRONT_REQUEST,
    FRONT_WAIT,
    FRONT_RESPONSE,
    FRONT_ERROR,
    FRONT_ERROR_END
  } front_state_t;

  front_state_t front_state;
  front_state_t front_next;
  logic [9:0] access_address;
  logic access_write;
  logic [1:0] quiet;
  logic request_pending;
  logic raise;
  logic clk_reset_sticky;
  logic clk_reset_sticky_next;
  logic status_clear;
  logic [31:0] status_word;
  logic [31:0] read_data_front;

  // A new request waits until the request has been low for three cycles and the acknowledge
  // is low. After hresetn cuts a handshake the clk side can still acknowledge the old request,
  // and with clk at more than twice the hclk rate that shows in acknowledge_seen in time.
  // Until hresetn has acted, this half can hold any state, so a request also needs an access
  // that the bus made (request_pending) and the clk reset synchronizer's own output, which
  // rst_n clears at once even while hclk is stopped. rst_n can fall inside the setup window of
  // a raise and split the registers that it loads. Every split ends alike: clk_down is 1 at the
  // next edge, so FRONT_REQUEST and FRONT_WAIT go to FRONT_ERROR and the request drops, and the
  // clk side is in reset before it can take the request.
  assign raise = front_state == FRONT_REQUEST && request_pending && clk_reset_n_seen && !clk_down
    && quiet == 2'd3 && !acknowledge_seen;

  always_comb begin
    front_next = FRONT_IDLE;
    case (front_state)
      FRONT_REQUEST: begin
        if (clk_down) begin
          front_next = FRONT_ERROR;
        end else if (raise) begin
          front_next = FRONT_WAIT;
        end else begin
          front_next = FRONT_REQUEST;
        end
      end
      FRONT_WAIT: begin
        if (acknowledge_seen) begin
          front_next = return_error ? FRONT_ERROR : FRONT_RESPONSE;
        end else if (clk_down) begin
          front_next = FRONT_ERROR;
        end else begin
          front_next = FRONT_WAIT;
        end
      end
      FRONT_ERROR: begin
        front_next = FRONT_ERROR_END;
      end
      default: begin
        if (access) begin
          if (!word_access) begin
            front_next = FRONT_ERROR;
          end else if (id_access || status_access) begin
            front_next = FRONT_LOCAL;
          end else if (clk_down) begin
            front_next = FRONT_ERROR;
          end else begin
            front_next = FRONT_REQUEST;
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      front_state <= FRONT_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      front_state <= front_next;
      hreadyout <= !(front_next == FRONT_REQUEST || front_next == FRONT_WAIT || front_next == FRONT_ERROR);
      hresp <= front_next == FRONT_ERROR || front_next == FRONT_ERROR_END;
    end
  end

  // address phase capture
  always_ff @(posedge hclk) begin
    if (access) begin
      access_address <= haddr[11:2];
      access_write <= hwrite;
    end
  end

  // request
  // clk_down drops the request in any state. It comes first, with hresetn, though a raise
  // never meets it, so that the request is known as soon as clk_down is, even in a four-state
  // simulation of the netlist from an unknown state.
  always_ff @(posedge hclk) begin
    if (!hresetn || clk_down) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (front_state == FRONT_WAIT && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Set by an access that enters FRONT_REQUEST and held while it waits there, so it follows
  // front_state in every state that hresetn reaches. clk_down clears it first for the same
  // reason as the request.
  always_ff @(posedge hclk) begin
    if (!hresetn || clk_down) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= front_next == FRONT_REQUEST && (access || request_pending);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || request) begin
      quiet <= 2'd0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
  end

  // Request fields load only when the request rises, so they stay put while a cut request
  // may still be seen high in clk.
  always_ff @(posedge hclk) begin
    if (raise) begin
      request_address <= access_address;
      request_write <= access_write;
      request_data <= hwdata;
    end
  end

  // Status reads take the sticky bit's next value, so that a read right behind a clearing
  // write returns the cleared bit.
  assign status_clear = front_state == FRONT_LOCAL && access_write && access_address == 10'h002 && hwdata[0];
  assign clk_reset_sticky_next = clk_down || (clk_reset_sticky && !status_clear);
  assign status_word = {30'd0, clk_down, clk_reset_sticky_next};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clk_reset_sticky <= 1'b1;
    end else begin
      clk_reset_sticky <= clk_reset_sticky_next;
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_data_front <= '0;
    end else if (front_next == FRONT_LOCAL) begin
      read_data_front <= id_access ? ID_VALUE : status_word;
    end else if (front_state == FRONT_WAIT && acknowledge_seen) begin
      read_data_front <= return_data;
    end
  end

  assign hrdata = read_data_front;

  // clk register file
  logic request_seen;
  logic armed;

  wme_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge clk) begin
    clk_up <= !rst;
  end

  // A request still high from before a clk reset is ignored until it has been seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // register file states
  typedef enum logic [1:0] {
    FILE_IDLE,
    FILE_DECODE,
    FILE_ACCESS,
    FILE_DONE
  } file_state_t;

  file_state_t file_state;
  logic [9:0] command_address;
  logic command_write;
  logic [31:0] command_data;
  logic [WORDS-1:0] decoded;
  logic [WORDS-1:0] select;
  logic command_mapped;
  logic command_shadow;
  logic [1:0] commits_in_flight;
  logic shadow_locked;
  logic held;
  logic perform;
  logic [WORDS-1:0] write_enable;

  assign shadow_locked = commits_in_flight != 2'd0;
  assign held = command_write && command_shadow && shadow_locked;
  assign perform = file_state == FILE_ACCESS && request_seen && !held;
  assign write_enable = select & {WORDS{perform && command_write}};

  always_ff @(posedge clk) begin
    if (rst) begin
      file_state <= FILE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (file_state)
        FILE_IDLE: begin
          if (armed && request_seen) begin
            file_state <= FILE_DECODE;
          end
        end
        FILE_DECODE: begin
          file_state <= request_seen ? FILE_ACCESS : FILE_IDLE;
        end
        FILE_ACCESS: begin
          if (!request_seen) begin
            file_state <= FILE_IDLE;
          end else if (!held) begin
            file_state <= FILE_DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            file_state <= FILE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // clock gates of the register file
  // Apart from the handshake, the file's registers load only during an access, on a block or at
  // reset, so each group runs on a gate that opens for exactly those cycles.
  logic command_load;
  logic command_clock;
  logic decode_clock;
  logic return_clock;
  logic count_clock;

  assign command_load = file_state == FILE_IDLE && request_seen;

  wme_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_load),
    .test_enable(scan_en),
    .gclk(command_clock)
  );

  wme_clock_gate u_decode_gate (
    .clk(clk),
    .enable(file_state == FILE_DECODE),
    .test_enable(scan_en),
    .gclk(decode_clock)
  );

  wme_clock_gate u_return_gate (
    .clk(clk),
    .enable(perform),
    .test_enable(scan_en),
    .gclk(return_clock)
  );

  wme_clock_gate u_count_gate (
    .clk(clk),
    .enable(rst || block_emitted),
    .test_enable(scan_en),
    .gclk(count_clock)
  );

  // command capture across the crossing
  // Only the decode and access states read the command, and the file leaves the idle state only
  // in a cycle with request_seen, so the capture loads in idle cycles with request_seen alone. The
  // request's fields are held stable while it is up.
  always_ff @(posedge command_clock) begin
    command_address <= request_address;
    command_write <= request_write;
    command_data <= request_data;
  end

  // address decode
  always_comb begin
    decoded = '0;
    if (command_address[9:3] == 7'h00) begin
      case (command_address[2:0])
        3'd1: decoded[CTRL] = 1'b1;
        3'd3: decoded[ERROR] = 1'b1;
        3'd4: decoded[DIFF_BASE] = 1'b1;
        3'd5: decoded[SESSION_STRIDE] = 1'b1;
        3'd6: decoded[FRAME_SIZE] = 1'b1;
        3'd7: decoded[BLOCK_COUNT] = 1'b1;
        default: ;
      endcase
    end
    if (command_address[9:4] == 6'h04 && command_address[3:2] != 2'd3) begin
      decoded[LUMA + int'(command_address[3:0])] = 1'b1;
    end
    if (command_address[9:4] == 6'h05) begin
      decoded[WEIGHT + int'(command_address[3:0])] = 1'b1;
    end
    if (command_address[9:2] == 8'h18) begin
      decoded[KEY + int'(command_address[1:0])] = 1'b1;
    end
  end

  always_ff @(posedge decode_clock) begin
    select <= decoded;
    command_mapped <= |decoded;
    command_shadow <= |decoded[WORDS-1:LUMA];
  end

  // control and commit
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (write_enable[CTRL]) begin
      enable <= command_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_request <= 1'b0;
    end else if (write_enable[CTRL] && command_data[1]) begin
      commit_request <= 1'b1;
    end else if (commit_taken) begin
      commit_request <= 1'b0;
    end
  end

  // Count commits between ingress and the mark stage, because a short picture can put a
  // second commit token in flight before the first one is done.
  always_ff @(posedge clk) begin
    if (rst) begin
      commits_in_flight <= 2'd0;
    end else if (commit_taken && !commit_done) begin
      commits_in_flight <= commits_in_flight + 2'd1;
    end else if (commit_done && !commit_taken && shadow_locked) begin
      commits_in_flight <= commits_in_flight - 2'd1;
    end
  end

  // error flags
  logic [1:0] error_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 2'b00;
    end else begin
      error_flags[0] <= read_error || (error_flags[0] && !(write_enable[ERROR] && command_data[0]));
      error_flags[1] <= write_error || (error_flags[1] && !(write_enable[ERROR] && command_data[1]));
    end
  end

  // buffer addresses, 256-byte aligned
  logic [23:0] diff_base_high;
  logic [23:0] session_stride_high;
  logic [23:0] frame_size_high;
  logic [FRAME_SIZE:DIFF_BASE] address_clock;

  for (genvar word = DIFF_BASE; word <= FRAME_SIZE; word++) begin : g_address_gate
    wme_clock_gate u_gate (
      .clk(clk),
      .enable(rst || write_enable[word]),
      .test_enable(scan_en),
      .gclk(address_clock[word])
    );
  end

  always_ff @(posedge address_clock[DIFF_BASE]) begin
    diff_base_high <= rst ? '0 : command_data[31:8];
  end

  always_ff @(posedge address_clock[SESSION_STRIDE]) begin
    session_stride_high <= rst ? '0 : command_data[31:8];
  end

  always_ff @(posedge address_clock[FRAME_SIZE]) begin
    frame_size_high <= rst ? '0 : command_data[31:8];
  end

  assign diff_base = {diff_base_high, 8'h00};
  assign session_stride = {session_stride_high, 8'h00};
  assign frame_size = {frame_size_high, 8'h00};

  // block count
  logic [31:0] block_count;

  always_ff @(posedge count_clock) begin
    if (rst) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + 32'd1;
    end
  end

  // shadow tables and keys
  logic [11:0][31:0] jnd_words;
  logic [15:0][31:0] weight_words;
  logic [3:0][31:0] key_words;

  // one gate a word, open for its writes and the reset
  logic [WORDS-1:LUMA] table_clock;

  for (genvar word = LUMA; word < WORDS; word++) begin : g_table_gate
    wme_clock_gate u_gate (
      .clk(clk),
      .enable(rst || write_enable[word]),
      .test_enable(scan_en),
      .gclk(table_clock[word])
    );
  end

  for (genvar w = 0; w < 12; w++) begin : g_jnd_word
    always_ff @(posedge table_clock[LUMA + w]) begin
      jnd_words[w] <= rst ? '0 : command_data;
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_weight_word
    always_ff @(posedge table_clock[WEIGHT + w]) begin
      weight_words[w] <= rst ? '0 : command_data;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_key_word
    always_ff @(posedge table_clock[KEY + w]) begin
      key_words[w] <= rst ? '0 : command_data;
    end
  end

  assign luma_table = jnd_words[3:0];
  assign energy_table = jnd_words[7:4];
  assign motion_table = jnd_words[11:8];
  assign weight_table = weight_words;
  assign key_a = key_words[1:0];
  assign key_b = key_words[3:2];

  // read back
  logic [WORDS-1:0][31:0] file_words;
  logic [31:0] selected_word;

  assign file_words = {
    key_words,
    weight_words,
    jnd_words,
    block_count,
    frame_size,
    session_stride,
    diff_base,
    {30'd0, error_flags},
    {30'd0, commit_request || shadow_locked, enable}
  };

  always_comb begin
    selected_word = '0;
    for (int i = 0; i < WORDS; i++) begin
      selected_word = selected_word | (file_words[i] & {32{select[i]}});
    end
  end

  // Returned data stay put from the acknowledge until the request falls.
  always_ff @(posedge return_clock) begin
    return_data <= selected_word;
    return_error <= !command_mapped;
  end

endmodule
