module wme_sram_sp (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;
  logic [63:0] macro_data;
  logic read_pending;
  logic hold_clk;
  logic [63:0] held;

  // The macro draws its clock energy on every edge whatever its enable, so it is clocked only in
  // cycles that read or write.
  wme_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gclk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // The macro output is undefined after a cycle without a read, so we keep the last word. The
  // pending flag must fall in the cycle after the read, so it stays on the free clock.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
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
