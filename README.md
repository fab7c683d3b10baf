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

The picture shows the signal wiring of the release 1.3 layout (run release-1.3);
`make route-picture` draws a layout's picture with `flow/route_picture.tcl`
into `final/wme_small.png` of its build folder, and `doc/layout.png` is that
file from the release run's build.

**Release 1.3 is commit 45f62d3** (tag release-1.3, run record release-1.3).
On a clean clone beside the project with an empty build folder, `make signoff
THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release` built the layout from
synthesis, ran the whole sign-off command on it with `--release`, which ended
in SIGNOFF PASS (31 passed, the lock and the record compared, all seven
planted faults caught), and then every own check (17 pass), and exited with 0.
Every stream stage, the AXI read and write units, the `clk` side of the
register file and each SRAM wrapper's held word load through a clock gate
whose enable is their own load condition (267 gates, 214 of them new), so that
1,009 of the 26,677 registers clock at the full rate on the reference
workload, against 20,513 in release 1.2. The block draws 62.7 mW there,
against 92.9 mW in release 1.2 and the goal of at most 86.0 mW. Release 1.2's
change to the register crossing stands in `rtl/wme_regs.sv` itself. The
outline, pins, pin order, LEF abstract, register map and scan ports are
release 1.2's, and each scan chain keeps its clock and `scan_out` polarity
(`flow/scan_frozen.txt`); the placed cells, the chains' contents, the GDS,
netlist, SPEF and timing models are new (`doc/integration.rst`, Changes in
release 1.3).

**Release 1.2 is commit fde1f68** (tag release-1.2, run record release-1.2).
It is release 1.1 with one functional change, made as an ECO on release 1.1's
routed layout: the AHB side of the register crossing raises a request to the
`clk` side only for an access that it took from the bus, so the chip may
assert either reset first at power-up. Its patch, ECO script and make targets
stay in `eco/`, and its sign-off configuration in `signoff/wme_eco.toml`,
outside the build and CI; they run at fde1f68. It is built from its tag: in a clean clone of tag release-1.2
with `build/` linked to an empty cache folder, `make signoff THREADS=4` builds
release 1.1's layout, the ECO on it and its package in `build/wme_eco`; run
record release-1.3 gives such a rebuild (run release-1.2-rebuilt), whose
final DEF equals the release 1.2 run's.

**Release 1.1 is commit 250d095** (tag release-1.1, run record release-1.1).
It clocks each SRAM only in the cycles that read or write it, which took the
power on the reference workload from 107.4 mW to 92.9 mW. **Release 1.0 is
commit 670f9ec** (tag release-1.0, run record release-1.0). Both stay
buildable: check out the tag in a clean clone, link `build/` to an empty cache
folder, and run `make THREADS=4 route gds views handoff` and `make signoff`.

## Power

| Group | Release 1.0 (run release-1.0, 670f9ec) | Release 1.2 (run release-1.2-rebuilt, fde1f68) | Release 1.3 (run release-1.3, 45f62d3) |
|---|---|---|---|
| Total, reference workload, TT | 107.4 mW | 92.9 mW | 62.7 mW (goal at most 86.0) |
| SRAMs, the kit's model | 26.8 mW | 12.5 mW | 12.4 mW |
| SRAMs, 3 mW each by the specification | 24.0 mW | 24.0 mW | 24.0 mW |
| Registers (sequential) | 32.9 mW | 33.0 mW | 12.9 mW |
| Clock tree and gates | 14.5 mW | 14.5 mW | 5.4 mW |
| Logic (combinational) | 9.2 mW | 9.0 mW | 8.1 mW |
| Of all the above, leakage | 1.2 mW | 1.2 mW | 1.2 mW |
| Registers at the full clock rate | 20,512 | 20,513 | 1,009 |

Release 1.1 (run release-1.1) drew the same 92.9 mW as release 1.2, with the
same split. `make power-table` gives the split by unit from a sign-off run;
run record release-1.3 holds both releases' tables by unit, and the
specification (Power at the workload) names the cause of each share. The SRAM
figures rest on the kit's typical-only macro models and are estimates, and
glitch power is left out, since the activity comes from a run without cell
delays.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bit-exact against the model | 11 testbench runs pass | 11 of 11 pass on the RTL, also on the synthesized and final netlists (gatesim 22 of 22) | release-1.3, 45f62d3 |
| Sustained cycles a block, reference mix | at most 24 | 23.1 | release-1.3, 45f62d3 |
| Intra loop at four lanes | at most 80 cycles | 52 after intra, 54 after inter | release-1.3, 45f62d3 |
| Power, reference workload at TT | at most 86.0 mW (release 1.3 goal) | 62.7 mW (release 1.2: 92.9 mW) | release-1.3, 45f62d3 |
| Setup at SS, 0.63 V, 100 C, 941.18 ps | slack at least +30 ps (sign-off margin) | +43.0 ps (clk, `axw_awready` into the write-back unit's address pointer); +47.0 ps on the `set_max_delay` bounds | release-1.3, 45f62d3 |
| Hold at FF | slack at least +10 ps in func and shift (sign-off margin) | +12.1 ps func, +10.1 ps shift | release-1.3, 45f62d3 |
| Stall and broadcast in one cycle | every path timed in one cycle, slack at least 0 | stall registers +211.1 ps (clock-gate enables; SRAM enables +270.4, registers +315.4), all 267 gate enables +109.6, quantizer scale +69.1, strength +73.0, seed +521.0 ps at SS; no path under an exception | release-1.3, 45f62d3 (`check-stall`) |
| Clock gating throughout | every register that sees every edge has its reason | 96.4% of 26,677 registers behind 267 gates on data; 959 see every edge by structure, in groups each with its reason; 1,009 clock at the full rate on the workload | release-1.3, 45f62d3 (`check-gating`, `power-table`) |
| No growth beyond the gates | at most 26,677 registers and 19,700 um2 of cells; hold cells against release 1.2's 3,251 | 26,677, 17,724.6 um2; 5,593 hold cells (354 um2, 0.12 mW; cause in run record release-1.3) | release-1.3, 45f62d3 (`report-hold-buffers`) |
| Scan chains kept | 16 chains, each with release 1.2's ports, clock and polarity, the `hclk` chain chain 12 | all 16 equal `flow/scan_frozen.txt`; the `hclk` chain is chain 12, 99 flops, true | release-1.3, 45f62d3 (`scan-shift`) |
| Port registers from the mean clock arrival | within 30 ps | 22.2 ps (clk), 2.3 ps (hclk) | release-1.3, 45f62d3 (`check-targets`) |
| Clock insertion (plan) | about 300 ps | 318 ps clk, 339 ps hclk at SS (mean) | release-1.3, 45f62d3 (`check-targets`) |
| SLVT share of cells | at most 28% | 3.1% | release-1.3, 45f62d3 |
| Static IR drop per rail, 3 mW a SRAM | at most 3% | 1.26% | release-1.3, 45f62d3 |
| Die area (outline frozen at RTL freeze) | at most 59,720 um2 | 59,719.7 um2 (345.60 x 172.80 um box) | release-1.3, 45f62d3 |
| Pins, re-encoder pin order | as handed off in release 1.0 | LEF abstract and pin table equal release 1.2's and 1.0's | release-1.3, 45f62d3 |
| Placed cells | about 50,000 (plan) | 91,216 synthesized, 103,118 routed | release-1.3, 45f62d3 |
| Starting utilization over the L | 53% | 53.4% from the netlist frozen at cdfeed9, 51.5% routed | release-1.3, 45f62d3 (`check-targets`) |
| Router violations | none | 0 | release-1.3, 45f62d3 |
| LVS, equivalence and proof of the final netlist | pass | pass (equivalence with the RTL leaves 1,343 of 81,048 compare points to random cycles, below) | release-1.3, 45f62d3 |
| DRC | no class beyond a stock block's | 0 markers in 126 of 630 windows, 0 in two more draws (seeds 9 and 10) | release-1.3, 45f62d3 |
| Clock-domain and reset crossings | each listed | 8 of 8 items pass, 3 listed with a reason and not proved | release-1.3, 45f62d3 |
| Lines and branches covered | at least 90% | 100%, 99.5% | release-1.3, 45f62d3 |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% (three survivors without a better test, below) | release-1.3, 45f62d3 |
| Scan: 16 chains through every flop | all shift | 16 chains (the `hclk` chain 99 flops), 3,072 checks, 0 failures | release-1.3, 45f62d3 (`scan-shift`) |
| No control output unknown after reset | none | RTL, synthesized and final netlist pass in every order (`reset-x`) | release-1.3, 45f62d3 |
| No clk register changed by a powered-up AHB side | none, in every reset order | 16,384 forced states and phases for each clock variant on the RTL, both netlists from all-x and four random starts pass; release 1.1's RTL fails (`power-up-bad`) | release-1.3, 45f62d3 (`power-up`) |
| Notch free of cells, wires and straps | none | 0, 0, 0 | release-1.3, 45f62d3 (`check-targets`) |
| Hand-off timing models against flat timing (own bound) | within 2 ps at every port and clock pin | setup at SS 0.90 ps, hold at FF 0.38 ps, insertion 0.28 ps at most; 4 ports on delay bounds listed apart | release-1.3, 45f62d3 (`check-timing-model`) |

The sign-off margins (+30 ps setup, +10 ps hold) are the specification's own,
on top of the uncertainties, so that flat timing at the chip, which can read a
few picoseconds worse than the block alone, still closes. The power goal of
release 1.3 is 7.5% below release 1.2's 92.9 mW on the same workload, mode,
corner and period, and the no-growth bars are release 1.2's figures with about
1% of cell area for the gates and enables; `signoff/wme.toml` holds the power
as a goal. Every figure comes from run release-1.3: the sign-off command's
`--release` run and the own checks of `make signoff` on the layout of
45f62d3, built in a clean clone. Run chains-frozen gave the same figures on
the same layout in the project folder. DRC is judged on a sample of the die's
10 um windows, a fifth at a time. Figures on paths through the SRAMs rest on
their typical-only timing views and are estimates.

## Open items

Every target in the table is met on the release 1.3 layout except the plan's
cell count. What release 1.3 leaves open:

- The SRAM views are the kit's typical-only fakeram and fakeregfile macros, so
  the timing of paths through the SRAMs, their power (and so the power saved by
  gating their clocks) and their share of the IR drop are estimates.
- DRC is judged on samples of 126 of the die's 630 windows a draw.
- The equivalence of the final netlist with the RTL leaves about 1,350 of
  81,000 compare points, in the dequantizer's products, to 20,000 random
  cycles.
- Three mutants of the RTL survive the testbench, whose cases are locked.
  The one at `wme_writeback.sv` line 341 takes the reset off the write
  response ready register; `axw_bready` is still held low by its own reset
  synchronizer while `rst_n` is low, and rises a cycle or two earlier after
  the release, when the fabric, reset with the block, has no response to
  give, so no output that the interface document defines can tell it from
  the design (read from the RTL, not simulated). The two in the clamps at
  `wme_fetch.sv` line 64 (a negative right edge of the fetched span) and
  `wme_window.sv` line 60 (the rows still to rise) were not analysed, and
  have no better test.
- Four ports end on `set_max_delay -ignore_clock_latency` bounds, which the
  Liberty models cannot express: the models read about 320 to 340 ps more setup
  slack than flat timing on `rst_n` and `scan_in[12]`, 11.6 ps more on
  `scan_en` and 19 ps less on `scan_out[12]`. The chip must time these ports
  against the block's netlist (`doc/integration.rst`, Timing models).
- Hold closes at FF by 10.1 ps in shift, 0.1 ps above the margin, and the hold
  cells grew from 3,251 to 5,593, because about 1,700 bits pass between leaves
  of different gates (run record release-1.3).
- The scan chains keep release 1.2's ports, clocks and polarities, but their
  contents are new, so a test program must take its patterns from the new
  chain list.
- With `hclk` stopped while `rst_n` is low, the power-up case runs on the
  netlists from four random two-state starts only; a four-state start keeps
  the stopped domain unknown whatever the logic. The RTL run forces every
  powered-up state of the AHB side.
- Two findings of the review of release 1.2's change (design review, rows 26
  and 27) are answered in the interface document, not in logic, and have no
  test: an `rst_n` pulse shorter than four `clk` cycles is not allowed, because
  it can leave the `clk` domain partly reset, and `STATUS` read in the first
  `hclk` cycle after a stopped `hclk` starts again can show the bits from
  before the stop. The review's forced splits of a raise cut by `rst_n` (row
  29) ran in the reviewer's own simulation, not in the project's tests.
- Glitch power is left out of every power figure.
- The plan's size of about 50,000 cells was an estimate; the design has
  103,118 cells routed (see below).

The RTL is frozen at commit cdfeed9, and with it the outline: side a =
172.80 um, die box 345.60 x 172.80 um, notch from (172.80, 86.40) to the
northeast corner. The planned size of about 50,000 cells was an estimate; the
frozen RTL synthesizes to 112,027 cells, and the specification derives the
outline from that count at 53.4% starting utilization and explains the count
unit by unit. Four RTL changes have been made since, each given with its
reason in the specification: for a finding of the crossing check (d7cbaa6), for power
(a31e085, the SRAM clock gates), release 1.2's change to the register
crossing, made as an ECO and taken into the RTL in e3e2874, and release 1.3's
clock gates on the data (997e8ec). Since release 1.0 the pins stage
holds every pin where release 1.0 placed it (`flow/pins_frozen.txt`, written by
`make freeze-pins`), so the abstract that went to the chip stands. Since
release 1.3 scan stitching gives each chain the clock and `scan_out` polarity
that release 1.2's chain of the same ports had (`flow/scan_frozen.txt`,
written by `make freeze-scan` from release 1.2's final layout), and
`scan-shift` compares every chain with that table.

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
check on the placed layout, the floorplan and scan check (utilization,
keep-outs, pin sides, macro orientation, routing layers, and the flow's chain
count and chain table against 16 chains, each on one clock) and the clock
gating check, each also seen to fail on a bad layout or setting. It takes
about 25 minutes on 4 threads.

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
