include = "signoff/wme.limits.toml"
design = "design.json"

[files]
synth = "build/wme/synth/wme.v"
def = "build/wme/final/wme.def"
gds = "build/wme/final/wme.gds"

[[mode]]
name = "func"
sdc = ["constraints/wme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wme_shift.sdc"]

# Release 1.3 gates the stream stages on their valid data and takes the power on the reference
# workload to 7.5% below release 1.2's 92.9 mW (run release-1.2), at the same mode, corner and period.
[[goal]]
figure = "power_mw"
max = 86.0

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
scheme = "other"
modes = ["func"]
from = ["u_regs.*"]
to = ["scan_out"]
reason = "the last flop of the hclk scan chain drives its scan output, which only shift mode uses, where both clocks come from one tester source; the entry stands first, so that the AHB crossing's entries do not take this path when the last flop is one of their registers"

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

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/wme/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/wme/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*_pin_order.txt"
built = "build/wme/handoff/*_pin_order.txt"

# Each of the project's own checks is seen to fail on a planted fault below, on the ECO build
# (make CHECK runs CHECK there, with the patched RTL). The hold-buffer report and the bad inputs
# of the floorplan, gating, stall, abstract and model checks also run in make signoff (the -bad
# targets).
[[fault]]
name = "upside_down_bank"
build = "sh tests/faults/upside_down_bank.sh"
command = "make check-targets TARGETS_DEF=build/wme/final/wme.def"
says = "FAIL  macro_orientation"
needs = ["build/wme/final/wme.def"]

[[fault]]
name = "ungated_register"
build = "sh tests/faults/ungated_register.sh"
command = "make check-gating TARGETS_DEF=build/wme/final/wme.def"
says = "fit no group"
needs = ["build/wme/final/wme.def"]

[[fault]]
name = "abstract_layer"
build = "sh tests/faults/abstract_layer.sh"
command = "tclsh scripts/check_abstract.tcl build/wme/handoff/wme.lef build/wme/final/wme.def build/wme/handoff/wme.v"
says = "FAIL  pins"
needs = ["build/wme/final/wme.def", "build/wme/handoff/wme.v"]

[[fault]]
name = "model_hold_arc"
build = "sh tests/faults/model_hold_arc.sh"
command = "make check-timing-model"
says = "FAIL  par_level[0]"
needs = ["build/wme/handoff/wme.v", "build/wme/handoff/wme_ss.spef", "build/wme/handoff/wme_ff.spef", "build/wme/handoff/wme_ss.lib", "build/wme/handoff/wme_ff.lib"]

[[fault]]
name = "stall_two_cycles"
build = "sh tests/faults/stall_two_cycles.sh"
command = "make check-stall TARGETS_DEF=build/wme/final/wme.def"
says = "not a one-cycle path"
needs = ["build/wme/final/wme.def"]

[[fault]]
name = "swapped_scan_link"
build = "python3 tests/faults/swapped_scan_link.py"
command = "make scan-shift"
says = "chain 5: netlist has"
needs = ["build/wme/final/wme.def", "build/wme/scan_stitch/chains.txt"]

# The fault goes into rtl/, and make rtl copies and patches it again; the netlists are the ECO
# build's, which the fault does not touch.
[[fault]]
name = "unreset_register"
build = "patch -p1 -i tests/faults/unreset_register.patch"
command = "make reset-x"
says = "enc_valid failed"
needs = ["build/wme/synth/wme.v", "build/wme/handoff/wme.v"]
