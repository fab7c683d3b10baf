// rst_n alone as the first reset after power-up, then hresetn and the first register accesses
`timescale 1ns/1ps

module tb_power_up;

  localparam real CLK_HALF = 0.47059;
  localparam real HCLK_HALF = 1.25;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int ARM_CLK_CYCLES = 16;
  localparam int QUIET_HCLK_CYCLES = 24;
  localparam int MAX_WAIT_STATES = 32;
  localparam int MAX_REPORTED = 20;
  localparam int PHASES = 4;

  // written in the first cycle after hresetn; the low byte reads zero
  localparam logic [11:0] DIFF_BASE = 12'h010;
  localparam logic [31:0] DIFF_BASE_VALUE = 32'h2468_ACE5;
  localparam logic [11:0] STATUS = 12'h008;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic par_valid;
  logic par_ready;
  logic par_header;
  logic par_first;
  logic [63:0] par_level;
  logic [5:0] par_qp;
  logic par_intra;
  logic [3:0] par_mode;
  logic [3:0] par_avail;
  logic [13:0] par_mvx;
  logic [11:0] par_mvy;
  logic [7:0] par_mean;

  logic enc_valid;
  logic enc_ready;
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
  logic axr_arready;
  logic [31:0] axr_araddr;
  logic [7:0] axr_arlen;
  logic axr_rvalid;
  logic axr_rready;
  logic [127:0] axr_rdata;
  logic [1:0] axr_rresp;
  logic axr_rlast;

  logic axw_awvalid;
  logic axw_awready;
  logic [31:0] axw_awaddr;
  logic [7:0] axw_awlen;
  logic axw_wvalid;
  logic axw_wready;
  logic [63:0] axw_wdata;
  logic axw_wlast;
  logic axw_bvalid;
  logic axw_bready;
  logic [1:0] axw_bresp;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  wme dut (.*);

  always #(CLK_HALF) clk = ~clk;

  // hclk stops low, after a whole cycle
  bit hclk_on;

  initial begin
    forever begin
      wait (hclk_on);
      #(HCLK_HALF) hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
    end
  end

  // idle inputs
  // Write data are all ones while no transfer is in its data phase, so that a write which no
  // master made leaves ones in the register it hits.
  initial begin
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
    enc_ready = 1'b1;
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
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '1;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // failure record
  string phase;
  string state_name = "all-x";
  int checks;
  int failures;
  int failures_of[string];
  string first_failure_of[string];
  int failed_cases;
  string first_failure;
  bit case_failed;

  task automatic fail(input string name, input string what);
    failures++;
    case_failed = 1'b1;
    if (failures == 1) begin
      first_failure = $sformatf("%.3f ns, %s, state %s: %s", $realtime, phase, state_name, what);
    end
    if (!failures_of.exists(name)) begin
      failures_of[name] = 0;
      first_failure_of[name] = $sformatf("%.3f ns, %s, state %s", $realtime, phase, state_name);
    end
    failures_of[name]++;
    if (failures <= MAX_REPORTED) begin
      $error("%.3f ns, %s, state %s: %s", $realtime, phase, state_name, what);
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    checks++;
    if (value !== 1'b0) begin
      fail(name, $sformatf("%s is %b, must be 0", name, value));
    end
  endtask

  // control outputs, from the first clk edge in reset to the end
  bit watch_outputs;

  always @(negedge clk) begin
    if (watch_outputs) begin
      expect_low("par_ready", par_ready);
      expect_low("enc_valid", enc_valid);
      expect_low("axr_arvalid", axr_arvalid);
      expect_low("axw_awvalid", axw_awvalid);
      expect_low("axw_wvalid", axw_wvalid);
    end
  end

  // AHB outputs once hresetn has acted
  bit watch_ahb;

  always @(negedge hclk) begin
    if (watch_ahb) begin
      checks += 2;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("ahb_hreadyout/ahb_hresp", $sformatf("hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // AHB master, one transfer at a time
  // The address phase starts 0.1 ns after an hclk edge, and the task returns at the same point of
  // the edge that ends the data phase.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int wait_states;

    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    if (write) begin
      ahb_hwdata = data;
    end

    wait_states = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      if (ahb_hreadyout !== 1'b0 || wait_states == MAX_WAIT_STATES) begin
        fail($sformatf("access 0x%03h", address),
          $sformatf("access to 0x%03h: hreadyout %b after %0d wait states", address, ahb_hreadyout, wait_states));
        break;
      end
      wait_states++;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;

    @(posedge hclk);
    #0.1;
    ahb_hwdata = '1;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic response;

    transfer(1'b1, address, data, unused, response);
    checks++;
    if (response !== 1'b0) begin
      fail($sformatf("access 0x%03h", address), $sformatf("write of 0x%03h: hresp %b", address, response));
    end
  endtask

  task automatic read_word(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic response;

    transfer(1'b0, address, 'x, value, response);
    checks++;
    if (response !== 1'b0) begin
      fail($sformatf("access 0x%03h", address), $sformatf("read of 0x%03h: hresp %b", address, response));
    end else if (value !== expected) begin
      fail($sformatf("read 0x%03h", address),
        $sformatf("0x%03h reads %h, must be %h", address, value, expected));
    end
  endtask

  // every clk-domain register, at its reset value but for DIFF_BASE
  task automatic read_back();
    read_word(12'h004, '0);
    read_word(12'h00C, '0);
    read_word(DIFF_BASE, {DIFF_BASE_VALUE[31:8], 8'h00});
    read_word(12'h014, '0);
    read_word(12'h018, '0);
    read_word(12'h01C, '0);
    for (int address = 12'h100; address < 12'h130; address += 4) begin
      read_word(12'(address), '0);
    end
    for (int address = 12'h140; address < 12'h190; address += 4) begin
      read_word(12'(address), '0);
    end
    // CLK_RESET, set by hresetn
    read_word(STATUS, 32'h0000_0001);
  endtask

`ifdef POWER_UP_STATES
  // From the release of rst_n until hresetn the register file must take no access, not even a
  // read, because no master made one.
  bit watch_file;

  always @(posedge clk) begin
    if (watch_file) begin
      checks++;
      if (dut.u_regs.perform !== 1'b0) begin
        fail("clk register access", $sformatf("the register file takes an access to word 0x%03h (write %b)",
          dut.u_regs.command_address, dut.u_regs.command_write));
      end
    end
  end

  // powered-up states of the AHB half of the crossing
  localparam int ACCESSES = 4;
  localparam logic [9:0] ACCESS_ADDRESS [ACCESSES] = '{10'h001, 10'h004, 10'h063, 10'h004};
  localparam bit ACCESS_WRITE [ACCESSES] = '{1'b1, 1'b1, 1'b1, 1'b0};
`ifdef POWER_UP_PENDING
  localparam int PENDING_VALUES = 2;
`else
  localparam int PENDING_VALUES = 1;
`endif
  localparam int STATES = 8 * 2 * 4 * 2 * 4 * PENDING_VALUES * ACCESSES;
  localparam int CASES = STATES * PHASES;

  logic [2:0] front_state;
  logic request;
  logic [1:0] quiet;
  logic clk_down;
  logic [1:0] acknowledge;
  logic pending;
  int access;

  // Forced at a time with no hclk edge and released at once, so that each register keeps the
  // value until its next hclk edge. The request fields are set to the captured access, as a raise
  // would load them.
  task automatic power_up(input int index);
    int rest;

    front_state = 3'(index % 8);
    rest = index / 8;
    request = 1'(rest % 2);
    rest /= 2;
    quiet = 2'(rest % 4);
    rest /= 4;
    clk_down = 1'(rest % 2);
    rest /= 2;
    acknowledge = 2'(rest % 4);
    rest /= 4;
    pending = 1'(rest % PENDING_VALUES);
    rest /= PENDING_VALUES;
    access = rest;

    state_name = $sformatf("front_state %0d, request %b, quiet %0d, clk_down %b, acknowledge stages %b",
      front_state, request, quiet, clk_down, acknowledge);
`ifdef POWER_UP_PENDING
    state_name = $sformatf("%s, request_pending %b", state_name, pending);
`endif
    state_name = $sformatf("%s, access %s 0x%03h", state_name, ACCESS_WRITE[access] ? "write" : "read",
      {ACCESS_ADDRESS[access], 2'b00});

    force dut.u_regs.front_state = type(dut.u_regs.front_state)'(front_state);
    force dut.u_regs.request = request;
    force dut.u_regs.quiet = quiet;
    force dut.u_regs.clk_down = clk_down;
    force dut.u_regs.u_acknowledge_sync.stage1 = acknowledge[0];
    force dut.u_regs.u_acknowledge_sync.stage2 = acknowledge[1];
`ifdef POWER_UP_PENDING
    force dut.u_regs.request_pending = pending;
`endif
    force dut.u_regs.access_address = ACCESS_ADDRESS[access];
    force dut.u_regs.access_write = ACCESS_WRITE[access];
    force dut.u_regs.request_address = ACCESS_ADDRESS[access];
    force dut.u_regs.request_write = ACCESS_WRITE[access];
    force dut.u_regs.request_data = '1;

    release dut.u_regs.front_state;
    release dut.u_regs.request;
    release dut.u_regs.quiet;
    release dut.u_regs.clk_down;
    release dut.u_regs.u_acknowledge_sync.stage1;
    release dut.u_regs.u_acknowledge_sync.stage2;
`ifdef POWER_UP_PENDING
    release dut.u_regs.request_pending;
`endif
    release dut.u_regs.access_address;
    release dut.u_regs.access_write;
    release dut.u_regs.request_address;
    release dut.u_regs.request_write;
    release dut.u_regs.request_data;
  endtask
`else
  localparam int STATES = 1;
  localparam int CASES = 1;
  bit watch_file;
`endif

  // rst_n alone, hresetn, then the accesses
  // With hclk stopped, the phase sets where hclk starts within a clk cycle. The clk side takes a
  // request that stays high for one hclk cycle only where its first clk edge comes early enough.
  task automatic run_sequence(input bit hclk_stopped, input int phase_step);
    phase = "rst_n alone";
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    watch_outputs = 1'b1;
    if (hclk_stopped) begin
      #(2 * HCLK_HALF * RESET_HCLK_CYCLES);
    end else begin
      repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    end
    #0.3;
    rst_n = 1'b1;
    watch_file = 1'b1;
    phase = "rst_n released, no hresetn yet";

    repeat (ARM_CLK_CYCLES) @(posedge clk);
    if (hclk_stopped) begin
      #(0.1 + 2 * CLK_HALF * phase_step / PHASES);
      hclk_on = 1'b1;
      phase = "hclk started, no hresetn yet";
    end
    repeat (QUIET_HCLK_CYCLES) @(posedge hclk);

    #0.1;
    hresetn = 1'b0;
    watch_file = 1'b0;
    phase = "hresetn";
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);

    // first access in the first hclk cycle after the release
    #0.1;
    hresetn = 1'b1;
    watch_ahb = 1'b1;
    phase = "accesses after hresetn";
    write_word(DIFF_BASE, DIFF_BASE_VALUE);
    read_back();
  endtask

  initial begin
    string clock;
    bit hclk_stopped;

    if (!$value$plusargs("clock=%s", clock)) begin
      clock = "running";
    end
    case (clock)
      "running": hclk_stopped = 1'b0;
      "stopped": hclk_stopped = 1'b1;
      default: begin
        $error("unknown clock variant '%s'", clock);
        $finish;
      end
    endcase

`ifdef POWER_UP_STATES
    // Both resets first, so that the clk side and the rest of the hclk side are known. Each state
    // then starts from the end of the previous sequence, with rst_n falling before any hclk edge.
    hclk_on = 1'b1;
    phase = "both resets";
    state_name = "none";
    repeat (2) @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (QUIET_HCLK_CYCLES) @(posedge hclk);

    // With hclk running, the phase sets where rst_n falls within an hclk cycle.
    for (int index = 0; index < STATES; index++) begin
      for (int phase_step = 0; phase_step < PHASES; phase_step++) begin
        if (hclk_stopped) begin
          hclk_on = 1'b0;
          @(negedge hclk);
          #(HCLK_HALF);
        end else begin
          @(posedge hclk);
          #(0.1 + 2 * HCLK_HALF * phase_step / PHASES);
        end
        power_up(index);
        state_name = $sformatf("%s, phase %0d", state_name, phase_step);
        case_failed = 1'b0;
        run_sequence(hclk_stopped, phase_step);
        failed_cases += case_failed;
        if (case_failed && failed_cases <= MAX_REPORTED) begin
          $display("failed case: %s", state_name);
        end
      end
    end
`else
    hclk_on = !hclk_stopped;
    #(HCLK_HALF + 0.1);
    case_failed = 1'b0;
    run_sequence(hclk_stopped, 0);
    failed_cases += case_failed;
`endif

    $display("power-up: hclk %s, %0d cases (%0d states, %0d phases), %0d checks, %0d failures in %0d cases",
      clock, CASES, STATES, CASES / STATES, checks, failures, failed_cases);
`ifdef POWER_UP_STATES
`ifndef POWER_UP_PENDING
    $display("  request_pending is not in this RTL");
`endif
`endif
    if (failures > 0) begin
      $display("  first failure at %s", first_failure);
    end
    foreach (failures_of[name]) begin
      $display("  %s failed %0d times, first at %s", name, failures_of[name], first_failure_of[name]);
    end
    if (failures == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(CASES * 2000.0);
    $error("watchdog: the sequence did not end");
    $finish;
  end

endmodule
