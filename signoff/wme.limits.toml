# Gentian-WME, level wme: limits of the block implementation specification

kind = "block"
kit = "asap7"

# the plan's estimate of 50,000 placed cells, doubled; synthesized cells may
# reach 1.5 times this setting
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 3 mW per SRAM at full rate
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# compute clock, 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# AHB fabric clock, 400 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# parser, adjacent
[[timing.port]]
name = ["par_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# re-encoder, adjacent in the notch
[[timing.port]]
name = ["enc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# AXI4 read and write, far fabric router
[[timing.port]]
name = ["axr_*", "axw_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite control port
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# test pins, from the tester through the chip
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# resets, if timed as inputs
[[timing.port]]
name = ["rst_n", "hresetn"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["clk", "hclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# sustained average on the reference mix
[[goal]]
figure = "bench_cycles_per_block"
max = 24.0

# outline fixed at RTL freeze: die box 345.60 x 172.80 um, side a = 172.80 um,
# from 53% starting utilization over the L
[[goal]]
figure = "die_area_um2"
max = 59720.0
