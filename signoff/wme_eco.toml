include = "signoff/wme.limits.toml"
design = "eco/design.json"

[files]
synth = "build/wme_eco/synth/wme.v"
def = "build/wme_eco/final/wme.def"
gds = "build/wme_eco/final/wme.gds"

# Release 1.2 is a functional ECO on release 1.1's routed layout, which make still builds in
# build/wme from the committed RTL and scripts.
[frozen]
start = "build/wme/final/wme.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.2 changes the AHB request of the register crossing by an ECO on release 1.1's routed layout, whose pins, pin order, outline and placed cells went to the chip"

[[mode]]
name = "func"
sdc = ["constraints/wme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wme_shift.sdc"]

# Release 1.1 takes the power on the reference workload to 10% below release 1.0's 107.4 mW
# (run release-1.0), at the same mode, corner and period.
[[goal]]
figure = "power_mw"
max = 96.6

# The ECO's own targets, derived in the specification (ECO for release 1.2) from the size of the
# change: 11 cells of the edit, up to two hold cells at each of its four new or changed timing ends,
# and the repair of the three ends that release 1.1 leaves under the flow's hold margin with one
# neighbour each.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 54

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["axw_awlen"]
reason = "every write burst carries one 256-byte tile, 32 beats of 64 bits, so AWLEN is always 31"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer (NONSEQ, SEQ) from IDLE and BUSY by HTRANS[1] alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.clk_up"]
reason = "the AHB crossing's four-phase request and acknowledge, and the flag that tells the hclk side the clk domain is up, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_write", "u_regs.request_data", "u_regs.return_data", "u_regs.return_error"]
reason = "the access and its answer are held stable while the request or acknowledge is up, and the far side takes them only after its synchronizer has seen that edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset.sync_n", "u_axr_reset.sync_n", "u_axw_reset.sync_n", "u_regs.u_hclk_reset.sync_n"]
reason = "rst_n asserts each reset synchronizer asynchronously and is released through its two stages"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset.pipe"]
reason = "the clk reset synchronizer's output asserts asynchronously and its own distribution stage samples it; rst is then an ordinary timed net, and the release through both synchronizer stages is synchronous"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_ingress.par_ready_q", "u_merge.enc_valid"]
reason = "par_ready and enc_valid come from port registers that clear at the first clk edge after rst_n falls, so the running parser and re-encoder see a clocked change; the synchronizer output that clears them asserts asynchronously, and its release is synchronous and timed"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_regs.*"]
to = ["scan_out"]
reason = "the last flop of the hclk scan chain drives its scan output, which only shift mode uses, where both clocks come from one tester source"

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/wme_eco/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/wme_eco/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*_pin_order.txt"
built = "build/wme_eco/handoff/*_pin_order.txt"

# Each of the project's own checks is seen to fail on a planted fault below, on the ECO build
# (make eco-CHECK runs CHECK there, with the patched RTL). The hold-buffer report and the bad inputs
# of the floorplan, gating, stall, abstract and model checks also run in make signoff (the -bad
# targets).
[[fault]]
name = "upside_down_bank"
build = "sh tests/faults/upside_down_bank.sh build/wme_eco"
command = "make eco-check-targets TARGETS_DEF=build/wme_eco/final/wme.def"
says = "FAIL  macro_orientation"
needs = ["build/wme_eco/final/wme.def"]

[[fault]]
name = "ungated_register"
build = "sh tests/faults/ungated_register.sh build/wme_eco"
command = "make eco-check-gating TARGETS_DEF=build/wme_eco/final/wme.def"
says = "fit no group"
needs = ["build/wme_eco/final/wme.def"]

[[fault]]
name = "abstract_layer"
build = "sh tests/faults/abstract_layer.sh build/wme_eco"
command = "tclsh scripts/check_abstract.tcl build/wme_eco/handoff/wme.lef build/wme_eco/final/wme.def build/wme_eco/handoff/wme.v"
says = "FAIL  pins"
needs = ["build/wme_eco/final/wme.def", "build/wme_eco/handoff/wme.v"]

[[fault]]
name = "model_hold_arc"
build = "sh tests/faults/model_hold_arc.sh build/wme_eco/handoff/wme_ff.lib"
command = "make eco-check-timing-model"
says = "FAIL  par_level[0]"
needs = ["build/wme_eco/handoff/wme.v", "build/wme_eco/handoff/wme_ss.spef", "build/wme_eco/handoff/wme_ff.spef", "build/wme_eco/handoff/wme_ss.lib", "build/wme_eco/handoff/wme_ff.lib"]

[[fault]]
name = "stall_two_cycles"
build = "sh tests/faults/stall_two_cycles.sh"
command = "make eco-check-stall TARGETS_DEF=build/wme_eco/final/wme.def"
says = "not a one-cycle path"
needs = ["build/wme_eco/final/wme.def"]

[[fault]]
name = "swapped_scan_link"
build = "python3 tests/faults/swapped_scan_link.py build/wme_eco"
command = "make eco-scan-shift"
says = "chain 5: netlist has"
needs = ["build/wme_eco/final/wme.def", "build/wme_eco/scan_stitch/chains.txt"]

# The fault goes into rtl/, and make eco-rtl copies and patches it again; the netlists are the ECO
# build's, which the fault does not touch.
[[fault]]
name = "unreset_register"
build = "patch -p1 -i tests/faults/unreset_register.patch && make eco-rtl"
command = "make eco-reset-x"
says = "enc_valid failed"
needs = ["build/wme_eco/synth/wme.v", "build/wme_eco/handoff/wme.v"]
