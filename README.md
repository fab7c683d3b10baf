# Gentian-WME

Gentian-WME is the forensic A/B watermark embedder of the headend playout chip.
It sits on the luma residual stream of H.264 High (8-bit, 8x8 transform)
between the parser and the re-encoder, adds a keyed pseudo-random pattern,
scaled by a just-noticeable-difference strength and a frequency weight, to the
quantized levels of every 8x8 block, and takes out the drift that the marks of
earlier pictures cause through prediction. It is one flat ASAP7 macro, level
and top module `wme`, for 1.0625 GHz at SS, with eight SRAM macros in an
L-shaped outline of 345.6 x 172.8 um less its northeast quarter.

![Routed layout](doc/layout.png)

The picture shows the signal wiring of the release 1.2 layout (run release-1.2);
`make route-picture` draws a layout's picture with `flow/route_picture.tcl`
into `final/wme_small.png` of its build folder.

**Release 1.2 is commit fde1f68** (tag release-1.2, run record release-1.2).
On a clean clone beside the project with an empty build folder, `make signoff
THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release` built release 1.1's layout
and the ECO on it from synthesis, ran the whole sign-off command on the ECO'd
layout with `--release`, which ended in SIGNOFF PASS (32 passed, the lock and
the record compared, all seven planted faults caught, `[frozen]` passed), and
then every own check, and exited with 0. It is release 1.1 with one functional change, made as an ECO on
release 1.1's routed layout. The AHB side of the register crossing now raises
a request to the `clk` side only for an access that it took from the bus, so
no state that it powered up in can change a register, and the chip may assert
either reset first at power-up (the interface document's Resets section). The
change is the patch `eco/wme_regs.patch` on a copy of the RTL, and
`eco/patch.tcl` edits release 1.1's final database (11 cells, found by name and
connection) before the flow's own repair, fill, GDS and view stages run on it.
The outline, pins, pin order and LEF abstract are release 1.1's, no placed cell
moved, and the timing models were written again. Its sign-off configuration was
`signoff/wme_eco.toml` (run records eco-power-up and release-1.2). Since
release 1.2 the change stands in `rtl/wme_regs.sv` itself, and the patch, the
ECO script and their targets have left the main line. Release 1.2 is built
from its tag: in a clean clone of tag release-1.2 with `build/` linked to an
empty cache folder, `make signoff THREADS=4` builds release 1.1's layout, the
ECO on it and its package in `build/wme_eco`.

**Release 1.3 is not made yet.** Main now gates every stream stage, the AXI
units, the `clk` side of the register file and the SRAM wrappers' held words
on their own load conditions (267 clock gates). Its layout, from synthesis on
the same floorplan and pins, draws 62.6 mW on the reference workload against
the goal of at most 86.0 mW, with setup +34.8 ps at SS, hold +10.2 ps at FF,
17,725 um2 of cells and 6,072 hold cells (run stream-gates, commit 4085bb1).
Only part of the sign-off command has run on it, and the `--release` run of a
clean clone has not, so the table below still gives release 1.2.

**Release 1.1 is commit 250d095** (tag release-1.1, run record release-1.1).
It clocks each SRAM only in the cycles that read or write it, which took the
power on the reference workload from 107.4 mW to 92.9 mW. **Release 1.0 is
commit 670f9ec** (tag release-1.0, run record release-1.0). Both stay
buildable: check out the tag in a clean clone, link `build/` to an empty cache
folder, and run `make THREADS=4 route gds views handoff` and `make signoff`.

## Power

| Group | Release 1.0 (run release-1.0, 670f9ec) | Release 1.1 (run release-1.1, 250d095) | Gated stages (run stream-gates, 4085bb1) |
|---|---|---|---|
| Total, reference workload, TT | 107.4 mW | 92.9 mW (target at most 96.6) | 62.6 mW (goal at most 86.0) |
| SRAMs, the kit's model | 26.8 mW | 12.5 mW | 12.4 mW |
| SRAMs, 3 mW each by the specification | 24.0 mW | 24.0 mW | 24.0 mW |
| Registers (sequential) | 32.9 mW | 33.0 mW | 12.8 mW |
| Clock tree and gates | 14.5 mW | 14.5 mW | 5.3 mW |
| Logic (combinational) | 9.2 mW | 9.0 mW | 8.0 mW |
| Of all the above, leakage | 1.2 mW | 1.2 mW | 1.2 mW |

Release 1.2 draws 92.9 mW on the same workload (run release-1.2), with the same
split: the change adds one register on `hclk` and 18 cells.
`make power-table` gives the same split by unit from a sign-off run, and the
specification (Power at the workload) names the cause of each share. The SRAM
figures rest on the kit's typical-only macro models and are estimates.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bit-exact against the model | 11 testbench runs pass | 11 of 11 pass on the patched RTL, also on the synthesized and final netlists (gatesim 22 of 22) | release-1.2, fde1f68 |
| Sustained cycles a block, reference mix | at most 24 | 23.1 | release-1.2, fde1f68 |
| Intra loop at four lanes | at most 80 cycles | 52 after intra, 54 after inter | release-1.2, fde1f68 |
| Power, reference workload at TT | at most 96.6 mW (release 1.1) | 92.9 mW | release-1.2, fde1f68 |
| Setup at SS, 0.63 V, 100 C, 941.18 ps | slack at least +30 ps (sign-off margin) | +62.7 ps (clk, `axr_rvalid` into the AXI read beat register) | release-1.2, fde1f68 |
| Hold at FF | slack at least +10 ps in func and shift (sign-off margin) | +13.5 ps func, +12.2 ps shift | release-1.2, fde1f68 |
| Stall and broadcast in one cycle | every path timed in one cycle, slack at least 0 | stall registers +240.5 ps (clock-gate enables +335.1, SRAM enables +395.2), quantizer scale +69.1, strength +70.9, seed +534.6 ps at SS; no path under an exception | release-1.2, fde1f68 (`check-stall`) |
| Clock gating throughout | every ungated register has a reason | 80.5% of 26,677 registers behind 53 gates (9 of them on the SRAM clocks); 8 ungated groups, each with its reason | release-1.2, fde1f68 (`check-gating`) |
| No growth beyond the change (ECO) | at most 26,677 registers, 19,489 um2 of cells, 3,258 hold cells | 26,677, 19,487.3 um2, 3,251 hold cells (209 um2, 0.11 mW) | release-1.2, fde1f68 (`report-hold-buffers`) |
| ECO's frozen figures | pins, pin order, outline and placement unchanged; at most 25 cells added, 14 resized, 54 nets routed again, none moved or removed | all four unchanged; 18 added, 2 resized, 45 nets, 0 moved, 0 removed | release-1.2, fde1f68 (frozen) |
| Port registers from the mean clock arrival | within 30 ps | 22.5 ps (clk), 0.8 ps (hclk) | release-1.2, fde1f68 (`check-targets`) |
| Clock insertion (plan) | about 300 ps | 295 ps clk, 322 ps hclk at SS | release-1.2, fde1f68 (`check-targets`) |
| SLVT share of cells | at most 28% | 4.3% | release-1.2, fde1f68 |
| Static IR drop per rail, 3 mW a SRAM | at most 3% | 1.30% | release-1.2, fde1f68 |
| Die area (outline frozen at RTL freeze) | at most 59,720 um2 | 59,719.7 um2 (345.60 x 172.80 um box) | release-1.2, fde1f68 |
| Pins, re-encoder pin order | as handed off in release 1.0 | LEF abstract and pin table equal release 1.1's and 1.0's | release-1.2, fde1f68 |
| Placed cells | about 50,000 (plan) | 110,653 synthesized, 120,891 routed | release-1.2, fde1f68 |
| Starting utilization over the L | 53% | 53.4% from the netlist frozen at cdfeed9, 55.5% routed | release-1.2, fde1f68 (`check-targets`) |
| Router violations | none | 0 | release-1.2, fde1f68 |
| LVS, equivalence and proof of the final netlist | pass | pass (equivalence with the patched RTL leaves 1,357 of 81,048 compare points to random cycles, below) | release-1.2, fde1f68 |
| DRC | no class beyond a stock block's | 0 markers in 126 of 630 windows, 0 in two more draws (seeds 7 and 8) | release-1.2, fde1f68 |
| Clock-domain and reset crossings | each listed | 8 of 8 items pass, 4 listed with a reason and not proved | release-1.2, fde1f68 |
| Lines and branches covered | at least 90% | 100%, 99.8% | release-1.2, fde1f68 |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% (two survivors that change no output) | release-1.2, fde1f68 |
| Scan: 16 chains through every flop | all shift | 16 chains (the `hclk` chain 99 flops), 3,072 checks, 0 failures | release-1.2, fde1f68 (`scan-shift`) |
| No control output unknown after reset | none | RTL, synthesized and final netlist pass in every order (`reset-x`) | release-1.2, fde1f68 |
| No clk register changed by a powered-up AHB side | none, in every reset order | 16,384 forced states and phases for each clock variant on the RTL, both netlists from all-x and four random starts pass; release 1.1's RTL fails (`power-up-bad`) | release-1.2, fde1f68 (`power-up`) |
| Notch free of cells, wires and straps | none | 0, 0, 0 | release-1.2, fde1f68 (`check-targets`) |
| Hand-off timing models against flat timing (own bound) | within 2 ps at every port and clock pin | setup at SS 0.72 ps, hold at FF 0.40 ps, insertion 0.21 ps at most; 3 ports on delay bounds listed apart | release-1.2, fde1f68 (`check-timing-model`) |

The sign-off margins (+30 ps setup, +10 ps hold) are the specification's own,
on top of the uncertainties, so that flat timing at the chip, which can read a
few picoseconds worse than the block alone, still closes. The power target is
release 1.1's own, 10% below release 1.0 on the same workload, mode, corner
and period, and the sign-off configuration holds it as a goal. The ECO's
targets are derived in the specification (ECO for release 1.2) and held as
goals of `signoff/wme_eco.toml`. Every figure comes from run release-1.2:
the sign-off command's `--release` run and the own checks of `make signoff`
on the ECO'd layout of fde1f68, built in a clean clone. Run eco2 gave the same
figures on the same layout in the project folder. DRC is judged on a sample of the die's 10 um
windows, a fifth at a time. Figures on paths through the SRAMs rest on their
typical-only timing views and are estimates.

## Open items

Every target in the table is met on the ECO'd layout except the plan's cell
count. What release 1.2 leaves open:

- The SRAM views are the kit's typical-only fakeram and fakeregfile macros, so
  the timing of paths through the SRAMs, their power (and so the power saved by
  gating their clocks) and their share of the IR drop are estimates.
- DRC is judged on samples of 126 of the die's 630 windows a draw.
- The equivalence of the final netlist with the RTL leaves about 1,350 of
  81,000 compare points, in the dequantizer's products, to 20,000 random
  cycles.
- Two mutants of the RTL survive the testbench; neither changes an output, and
  neither has a test.
- Three ports end on `set_max_delay -ignore_clock_latency` bounds, which the
  Liberty models cannot express: the models read about 300 ps more setup slack
  than flat timing on `rst_n` and `scan_in[12]`, and 26 ps less on
  `scan_out[12]`. The chip must time these ports against the block's netlist
  (`doc/integration.rst`, Timing models).
- With `hclk` stopped while `rst_n` is low, the power-up case runs on the
  netlists from four random two-state starts only; a four-state start keeps
  the stopped domain unknown whatever the logic. The RTL run forces every
  powered-up state of the AHB side.
- Two findings of the review of the change (design review, rows 26 and 27)
  are answered in the interface document, not in logic, and have no test: an
  `rst_n` pulse shorter than four `clk` cycles can make `CLK_IN_RESET` clear
  twice, and `STATUS` read in the first `hclk` cycle after a stopped `hclk`
  starts again can show the bits from before the stop. The review's forced
  splits of a raise cut by `rst_n` (row 29) ran in the reviewer's own
  simulation, not in the project's tests.
- The ECO's `eco` stage reads every end again, so 6 of its 7 hold cells and
  both resized cells went to ends of release 1.1 that lay at the stage's
  13.5 ps margin, not to the change (run record eco-power-up). The targets of
  the ECO allow for them.
- In release 1.2, 20,512 of the 26,677 registers see every clock edge. Main
  gates them on their data (62.6 mW, run stream-gates), but that layout has
  not had the whole sign-off command nor a release run. On its RTL three
  mutants survive the testbench (`wme_fetch.sv` line 64, `wme_window.sv` line
  60, `wme_writeback.sv` line 341) and have no better test yet, and its hold
  cells grew from 3,251 to 6,072 (cause in run record stream-gates).
- On main, `scan_en` joins the ports whose worst setup path ends on a
  `set_max_delay` bound (78.3 ps flat, 93.7 ps in the models), which the chip
  must time against the netlist.
- The plan's size of about 50,000 cells was an estimate; the design has 120,891
  cells routed (see below).

The RTL is frozen at commit cdfeed9, and with it the outline: side a =
172.80 um, die box 345.60 x 172.80 um, notch from (172.80, 86.40) to the
northeast corner. The planned size of about 50,000 cells was an estimate; the
frozen RTL synthesizes to 112,027 cells, and the specification derives the
outline from that count at 53.4% starting utilization and explains the count
unit by unit. Two RTL changes have been made since, for a finding of the
crossing check (d7cbaa6) and for power (a31e085, the SRAM clock gates), each
given with its reason in the specification, and release 1.2 adds a third as an
ECO with its patch in `eco/`. Since release 1.0 the pins stage
holds every pin where release 1.0 placed it (`flow/pins_frozen.txt`, written by
`make freeze-pins`), so the abstract that went to the chip stands.

## Documents

- `doc/specification.rst`: function, rate, intra loop, window, word widths,
  clocks, floorplan and power, with the sizes derived.
- `doc/interface.rst`: ports, stream format, register map, memory layout,
  reset behaviour and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip must provide, the re-encoder pin
  order, the hand-off package and the known weaknesses.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something. Each row names the commit that holds its RTL and scripts;
  a run made before its scripts landed names the commit where they landed.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks on the RTL, the reset and power-up checks on the RTL (each also on its
bad input), the flow through global and detailed placement with its own checks (constraints
read without a warning, no unconstrained endpoint, power grid connected),
equivalence of the placed netlist with the RTL, the sign-off command's early
check on the placed layout, and the floorplan and clock gating checks, each
also seen to fail on a bad layout. It takes about 25 minutes on 4 threads.

`make route gds views` builds the routed layout, its GDS and the hand-off
views (LEF, Liberty at SS and FF, netlist, SPEF, constraints) in `build/wme`.
`make signoff` builds them and the hand-off package, runs the whole sign-off
command on the layout with `signoff/wme.toml` (on `SIGNOFF_CORES` cores,
`THREADS` by default, and with `SIGNOFF_FLAGS`, for example `--release`), and
then the project's own checks on that layout and the RTL (`reset-x`,
`power-up`, `scan-shift`, `check-targets`, `check-gating`, `check-stall`,
`report-hold-buffers`, `check-abstract`, `check-timing-model`, `power-table`,
each also on a bad input where it can fail).
Every own check runs even after another has failed, and `make own-checks` runs
them alone on an existing build. The output ends with a summary of the sign-off
command's verdict line, one line for each own check (`pass`, `FAIL`, or `open`
for a failed check that `signoff/pending` lists under its name) and a closing
line. `make signoff` exits with 0 only when the verdict is SIGNOFF PASS and
every own check passed or is open. Any other verdict, a missing verdict or a
`FAIL` fails it. `make unit-cells` counts cells by unit. Results go to
`build/`, which should be a link to a cache folder.

`make handoff` gathers the package for chip integration in `build/wme/handoff/`
(GDS, LEF, netlist, Liberty and SPEF at SS and FF, constraints, the
re-encoder pin table and a manifest); `doc/integration.rst` describes it. The
LEF, both Liberty models and the pin table are committed in `handoff/`, and
each whole sign-off run compares them with a new build. `make check-abstract`
holds the LEF to the layout and the netlist, and `make check-timing-model`
times the Liberty models in a context of ports against the flat netlist and its
SPEF (setup at SS, hold at FF, clock insertion). The sign-off configuration
plants seven faults in copies of the project (`tests/faults/`), one for each
of the floorplan, clock gating, abstract, timing model, stall, scan shift and
reset checks, and each must be caught. The reset fault is judged on the RTL
and on both netlists.

The project needs the sign-off command `signoff` and the tools named in
`tools/README.rst`.
