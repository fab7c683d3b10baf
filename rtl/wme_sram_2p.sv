module wme_sram_2p (
  input  logic clk,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic [63:0] macro_data;
  logic read_pending;
  logic hold_clk;
  logic [63:0] held;

  // Each port draws its clock energy on every edge whatever its enable, so each is clocked only
  // in cycles that use it.
  wme_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gclk(read_clk)
  );

  wme_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_data),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // The macro output is undefined after a cycle without a read, so we keep the last word. The
  // pending flag must fall in the cycle after the read, so it stays on the free clock.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  wme_clock_gate u_hold_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_enable),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= macro_data;
  end

  assign read_data = read_pending ? macro_data : held;

endmodule
