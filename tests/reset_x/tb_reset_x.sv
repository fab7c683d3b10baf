// Unknowns on the control outputs of wme after each reset, from an all-x start
`timescale 1ns/1ps

module tb_reset_x;

  localparam real CLK_HALF = 0.47059;
  localparam real HCLK_HALF = 1.25;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int SETTLE_CYCLES = 48;
  localparam int MAX_REPORTED = 20;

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
  always #(HCLK_HALF) hclk = ~hclk;

  // idle inputs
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
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // state of each domain: reset seen at least once, in reset now, edges since the fall
  bit clk_reset_seen;
  bit ahb_reset_seen;
  bit clk_in_reset;
  bit ahb_in_reset;
  int clk_edges_in_reset;
  int ahb_edges_in_reset;
  string phase;

  int checks;
  int failures;
  int failures_of[string];
  string first_failure_of[string];

  task automatic fail(input string name, input string what);
    failures++;
    if (!failures_of.exists(name)) begin
      failures_of[name] = 0;
      first_failure_of[name] = $sformatf("%.3f ns, %s", $realtime, phase);
    end
    failures_of[name]++;
    if (failures <= MAX_REPORTED) begin
      $error("%.3f ns, %s: %s", $realtime, phase, what);
    end
  endtask

  task automatic expect_known(input string name, input logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      fail(name, $sformatf("%s is unknown (%b)", name, value));
    end
  endtask

  task automatic expect_value(input string name, input logic value, input logic wanted);
    checks++;
    if (value !== wanted) begin
      fail(name, $sformatf("%s is %b in reset, must be %b", name, value, wanted));
    end
  endtask

  task automatic check_axi_low();
    expect_value("axr_arvalid", axr_arvalid, 1'b0);
    expect_value("axr_rready", axr_rready, 1'b0);
    expect_value("axw_awvalid", axw_awvalid, 1'b0);
    expect_value("axw_wvalid", axw_wvalid, 1'b0);
    expect_value("axw_bready", axw_bready, 1'b0);
  endtask

  // clk domain outputs, sampled between edges
  // scan_out is left out, because on the stitched netlist each bit is the last flop of a chain,
  // which need not have a reset. It carries nothing in function mode, and the scan shift covers it.
  always @(negedge clk) begin
    if (clk_in_reset) begin
      check_axi_low();
      if (clk_edges_in_reset >= 1) begin
        expect_value("par_ready", par_ready, 1'b0);
        expect_value("enc_valid", enc_valid, 1'b0);
      end
    end else if (clk_reset_seen) begin
      expect_known("par_ready", 16'(par_ready));
      expect_known("enc_valid", 16'(enc_valid));
      expect_known("enc_header", 16'(enc_header));
      expect_known("enc_first", 16'(enc_first));
      expect_known("axr_arvalid", 16'(axr_arvalid));
      expect_known("axr_rready", 16'(axr_rready));
      expect_known("axw_awvalid", 16'(axw_awvalid));
      expect_known("axw_wvalid", 16'(axw_wvalid));
      expect_known("axw_wlast", 16'(axw_wlast));
      expect_known("axw_bready", 16'(axw_bready));
    end
  end

  always @(posedge clk) begin
    if (clk_in_reset) begin
      clk_edges_in_reset <= clk_edges_in_reset + 1;
    end
  end

  // AHB outputs
  always @(negedge hclk) begin
    if (ahb_in_reset) begin
      if (ahb_edges_in_reset >= 1) begin
        expect_value("ahb_hreadyout", ahb_hreadyout, 1'b1);
        expect_known("ahb_hresp", 16'(ahb_hresp));
      end
    end else if (ahb_reset_seen) begin
      expect_known("ahb_hreadyout", 16'(ahb_hreadyout));
      expect_known("ahb_hresp", 16'(ahb_hresp));
    end
  end

  always @(posedge hclk) begin
    if (ahb_in_reset) begin
      ahb_edges_in_reset <= ahb_edges_in_reset + 1;
    end
  end

  // The AXI pins drop with rst_n itself, not at a clock edge, so they are also checked just after the fall.
  task automatic reset(input string name, input bit clk_side, input bit ahb_side, input logic ready);
    phase = name;
    enc_ready = ready;
    @(posedge hclk);
    #0.1;
    if (ahb_side) begin
      hresetn = 1'b0;
      ahb_edges_in_reset = 0;
      ahb_in_reset = 1'b1;
    end
    if (clk_side) begin
      #0.13;
      rst_n = 1'b0;
      clk_edges_in_reset = 0;
      clk_in_reset = 1'b1;
      #0.01;
      check_axi_low();
    end

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.1;
    if (ahb_side) begin
      hresetn = 1'b1;
      ahb_in_reset = 1'b0;
      ahb_reset_seen = 1'b1;
    end
    if (clk_side) begin
      #0.2;
      rst_n = 1'b1;
      clk_in_reset = 1'b0;
      clk_reset_seen = 1'b1;
    end
    phase = {name, ", released"};
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // Each run starts from the all-x state; +order names the resets in turn.
  initial begin
    string order;

    if (!$value$plusargs("order=%s", order)) begin
      order = "both,clk,ahb,both_stalled";
    end
    repeat (4) @(posedge hclk);

    for (int start = 0; start < order.len(); ) begin
      automatic int stop = start;
      automatic string step;

      while (stop < order.len() && order[stop] != ",") begin
        stop++;
      end
      step = order.substr(start, stop - 1);
      case (step)
        "both": reset("rst_n and hresetn together", 1'b1, 1'b1, 1'b1);
        "both_stalled": reset("rst_n and hresetn together, enc_ready low", 1'b1, 1'b1, 1'b0);
        "clk": reset("rst_n alone", 1'b1, 1'b0, 1'b1);
        "clk_stalled": reset("rst_n alone, enc_ready low", 1'b1, 1'b0, 1'b0);
        "ahb": reset("hresetn alone", 1'b0, 1'b1, 1'b1);
        default: begin
          $error("unknown reset step '%s'", step);
          $finish;
        end
      endcase
      start = stop + 1;
    end

    $display("reset-x: order %s, %0d checks, %0d failures", order, checks, failures);
    foreach (failures_of[name]) begin
      $display("  %s failed %0d times, first at %s", name, failures_of[name], first_failure_of[name]);
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the sequence did not end");
    $finish;
  end

endmodule
