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

The picture shows the signal wiring of the release 1.4 layout (run release-1.4);
`make route-picture` draws a layout's picture with `flow/route_picture.tcl`
into `final/wme_small.png` of its build folder, and `doc/layout.png` is that
file from the release run's build.

**Release 1.4 is commit fd34274** (tag release-1.4, run record release-1.4). It
mends four faults of release 1.3's RTL (design review, rows 38 to 41) in a new
layout from synthesis on the same outline, pins and pin order. An inter picture
after 15 or more pictures without inter blocks refills its window again, a
picture's first refill waits for every earlier picture's writes however late
their responses come, `par_ready` stays low through a re-encoder stall once
`ENABLE` is cleared, and a steady inter block takes 16 cycles instead of 19.
The testbench has one more run, of six cases, each of which fails on release
1.3's RTL. On a clean clone beside the project with an empty build folder,
`make signoff THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release` built the
layout from synthesis, ran the whole sign-off command on it with `--release`,
which ended in SIGNOFF PASS (31 passed, the lock and the record compared, all
seven planted faults caught), and then every own check (17 pass), and exited
with 0. The LEF, pin table, register map, scan ports and each chain's clock and
polarity are release 1.3's; the placed cells, the chains' contents, the GDS,
netlist, SPEF and timing models are new (`doc/integration.rst`, Changes in
release 1.4).

**Release 1.3 is commit 45f62d3** (tag release-1.3, run record release-1.3).
It loads every stream stage, the AXI units, the `clk` side of the register
file and each SRAM wrapper's held word through a clock gate on its own load
condition, which took the power on the reference workload from 92.9 mW to
62.7 mW, and it holds each scan chain's clock and `scan_out` polarity to
release 1.2's (`flow/scan_frozen.txt`).

**Release 1.2 is commit fde1f68** (tag release-1.2, run record release-1.2). It
is release 1.1 with one functional change, made as an ECO on release 1.1's
routed layout: the AHB side of the register crossing raises a request to the
`clk` side only for an access that it took from the bus, so the chip may assert
either reset first at power-up. Its patch, ECO script and make targets stay in
`eco/`, and its sign-off configuration in `signoff/wme_eco.toml`, outside the
build and CI; they run at fde1f68. It is built from its tag: in a clean clone
of tag release-1.2 with `build/` linked to an empty cache folder, `make signoff
THREADS=4` builds release 1.1's layout, the ECO on it and its package in
`build/wme_eco`; run record release-1.3 gives such a rebuild (run
release-1.2-rebuilt), whose final DEF equals the release 1.2 run's.

**Release 1.1 is commit 250d095** (tag release-1.1, run record release-1.1).
It clocks each SRAM only in the cycles that read or write it, which took the
power on the reference workload from 107.4 mW to 92.9 mW. **Release 1.0 is
commit 670f9ec** (tag release-1.0, run record release-1.0). Both stay
buildable: check out the tag in a clean clone, link `build/` to an empty cache
folder, and run `make THREADS=4 route gds views handoff` and `make signoff`.

## Power

| Group | Release 1.0 (run release-1.0, 670f9ec) | Release 1.2 (run release-1.2-rebuilt, fde1f68) | Release 1.3 (run release-1.3, 45f62d3) | Release 1.4 (run release-1.4, fd34274) |
|---|---|---|---|---|
| Total, reference workload, TT | 107.4 mW | 92.9 mW | 62.7 mW | 65.7 mW (goal at most 86.0) |
| SRAMs, the kit's model | 26.8 mW | 12.5 mW | 12.4 mW | 13.9 mW |
| SRAMs, 3 mW each by the specification | 24.0 mW | 24.0 mW | 24.0 mW | 24.0 mW |
| Registers (sequential) | 32.9 mW | 33.0 mW | 12.9 mW | 13.4 mW |
| Clock tree and gates | 14.5 mW | 14.5 mW | 5.4 mW | 5.9 mW |
| Logic (combinational) | 9.2 mW | 9.0 mW | 8.1 mW | 8.6 mW |
| Of all the above, leakage | 1.2 mW | 1.2 mW | 1.2 mW | 1.2 mW |
| Registers at the full clock rate | 20,512 | 20,513 | 1,009 | 1,014 |
| Workload time, energy | | | 189.1 us, 11.9 uJ | 168.1 us, 11.0 uJ |

Release 1.1 (run release-1.1) drew the same 92.9 mW as release 1.2, with the
same split. Release 1.4 runs the workload in 11% less time than release 1.3, so
it draws more power for less energy (release 1.3's time is its workload run's
200,952 cycles, rerun on its tag, and its energy that time at 62.7 mW). `make
power-table` gives the split by unit from a sign-off run; run record
release-1.3 holds both releases' tables by unit, and the specification (Power
at the workload) names the cause of each share. The SRAM figures rest on the
kit's typical-only macro models and are estimates, and glitch power is left
out, since the activity comes from a run without cell delays.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bit-exact against the model | 12 testbench runs pass (17 cases) | 12 of 12 pass on the RTL, also on the synthesized and final netlists (gatesim 24 of 24); the six cases of the twelfth run each fail on release 1.3's RTL | release-1.4, fd34274 |
| Sustained cycles a block, reference mix | at most 24 | 20.5 (release 1.3: 23.1) | release-1.4, fd34274 |
| Inter block pace at four lanes | 16 cycles a block (64 levels / 4 lanes) | 16.00 (`inter_pace`; release 1.3: 19.00). At 128 cycles of read latency, 20 streams with random vectors take 16.00 to 16.07, and 20 in which every block reads 13 rows of three words take 16.72 to 16.88 | release-1.4, fd34274; probes-release-1.4 on the same RTL |
| Intra loop at four lanes | at most 80 cycles | 52 after intra, 52 after inter | release-1.4, fd34274 |
| Power, reference workload at TT | at most 86.0 mW (release 1.3 goal) | 65.7 mW (release 1.3: 62.7 mW over 11% more time) | release-1.4, fd34274 |
| Setup at SS, 0.63 V, 100 C, 941.18 ps | slack at least +30 ps (sign-off margin) | +42.3 ps (clk, the mark stage's strength into its product); +53.9 ps on the `set_max_delay` bounds | release-1.4, fd34274 |
| Hold at FF | slack at least +10 ps in func and shift (sign-off margin) | +13.1 ps func, +11.2 ps shift | release-1.4, fd34274 |
| Stall and broadcast in one cycle | every path timed in one cycle, slack at least 0 | stall registers +247.9 ps (clock-gate enables; SRAM enables +312.6, registers +322.4), all 267 gate enables +128.5, quantizer scale +51.1, strength +42.3, seed +507.2 ps at SS; no path under an exception | release-1.4, fd34274 (`check-stall`) |
| Clock gating throughout | every register that sees every edge has its reason | 96.4% of 26,685 registers behind 267 gates on data; 959 see every edge by structure, in groups each with its reason; 1,014 clock at the full rate on the workload | release-1.4, fd34274 (`check-gating`, `power-table`) |
| Registers, cell area and hold cells | (no bar) | 26,685 registers, 17,703.9 um2 of cells; 5,403 hold cells (341.9 um2, 0.13 mW) (release 1.3: 26,677, 17,724.6 um2, 5,593) | release-1.4, fd34274 (`report-hold-buffers`) |
| Scan chains kept | 16 chains, each with release 1.2's ports, clock and polarity, the `hclk` chain chain 12 | all 16 equal `flow/scan_frozen.txt`; the `hclk` chain is chain 12, 99 flops, true | release-1.4, fd34274 (`scan-shift`) |
| Port registers from the mean clock arrival | within 30 ps | 18.5 ps (clk), 1.2 ps (hclk) | release-1.4, fd34274 (`check-targets`) |
| Clock insertion (plan) | about 300 ps | 314 ps clk, 335 ps hclk at SS (mean) | release-1.4, fd34274 (`check-targets`) |
| SLVT share of cells | at most 28% | 7.6% | release-1.4, fd34274 |
| Static IR drop per rail, 3 mW a SRAM | at most 3% | 1.35% | release-1.4, fd34274 |
| Die area (outline frozen at RTL freeze) | at most 59,720 um2 | 59,719.7 um2 (345.60 x 172.80 um box) | release-1.4, fd34274 |
| Pins, re-encoder pin order | as handed off in release 1.0 | LEF abstract and pin table equal release 1.3's and 1.0's | release-1.4, fd34274 |
| Placed cells | about 50,000 (plan) | 90,785 synthesized, 103,578 routed | release-1.4, fd34274 |
| Starting utilization over the L | 53% | 53.4% from the netlist frozen at cdfeed9, 51.5% routed | release-1.4, fd34274 (`check-targets`) |
| Router violations | none | 0 | release-1.4, fd34274 |
| LVS, equivalence and proof of the final netlist | pass | pass (equivalence with the RTL leaves 1,373 of 81,072 compare points to random cycles, below) | release-1.4, fd34274 |
| DRC | no class beyond a stock block's | 0 markers in 126 of 630 windows, 0 in two more draws (seeds 11 and 12) | release-1.4, fd34274 |
| Clock-domain and reset crossings | each listed | 8 of 8 items pass, 3 listed with a reason and not proved | release-1.4, fd34274 |
| Lines and branches covered | at least 90% | 99.5%, 98.9% (the merge's skid entry, which no input reaches, is the main gap) | release-1.4, fd34274 |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% (four survivors, below) | release-1.4, fd34274 |
| Scan: 16 chains through every flop | all shift | 16 chains (the `hclk` chain 99 flops), 3,072 checks, 0 failures | release-1.4, fd34274 (`scan-shift`) |
| No control output unknown after reset | none | RTL, synthesized and final netlist pass in every order (`reset-x`) | release-1.4, fd34274 |
| No clk register changed by a powered-up AHB side | none, in every reset order | 16,384 forced states and phases for each clock variant on the RTL, both netlists from all-x and four random starts pass; release 1.1's RTL fails (`power-up-bad`) | release-1.4, fd34274 (`power-up`) |
| Notch free of cells, wires and straps | none | 0, 0, 0 | release-1.4, fd34274 (`check-targets`) |
| Hand-off timing models against flat timing (own bound) | within 2 ps at every port and clock pin | setup at SS 0.76 ps, hold at FF 0.41 ps, insertion 0.21 ps at most; 4 ports on delay bounds listed apart | release-1.4, fd34274 (`check-timing-model`) |

The sign-off margins (+30 ps setup, +10 ps hold) are the specification's own, on
top of the uncertainties, so that flat timing at the chip, which can read a few
picoseconds worse than the block alone, still closes. The power goal of release
1.3 is 7.5% below release 1.2's 92.9 mW on the same workload, mode, corner and
period; `signoff/wme.toml` holds it as a goal. Every figure comes from run
release-1.4: the sign-off command's `--release` run and the own checks of `make
signoff` on the layout of fd34274, built in a clean clone. The inter pace of
streams other than `inter_pace` comes from run probes-release-1.4, simulations
of release 1.4's RTL outside the testbench's runs. Run pace-and-pictures gave
the same figures on the same layout in the project folder. DRC is judged on a
sample of the die's 10 um windows, a fifth at a time. Figures on paths through
the SRAMs rest on their typical-only timing views and are estimates.

## Open items

Every target in the table is met on the release 1.4 layout except the plan's
cell count, and at the fabric's read latency not every inter stream keeps the
pace of 16 cycles a block (below). What release 1.4 leaves open:

- The SRAM views are the kit's typical-only fakeram and fakeregfile macros, so
  the timing of paths through the SRAMs, their power (and so the power saved by
  gating their clocks) and their share of the IR drop are estimates.
- DRC is judged on samples of 126 of the die's 630 windows a draw.
- The equivalence of the final netlist with the RTL leaves about 1,370 of
  81,000 compare points, in the dequantizer's products, to 20,000 random
  cycles.
- Four mutants of the RTL survive the testbench. The one at `wme_merge.sv` line
  221 ties the guard of the merge's skid entry to 1. Since the transforms no
  longer wait for each other, no input of the block fills that entry: a trace
  with the write-back held back for 2,500 cycles a tile found the forward
  transform stopped before the change stream could back up, and the top-level
  case written for it passed on the mutant, so it was not kept. The stream unit
  bench (`tests/unit/wme_stream`), which holds the dequantizer's ready low at
  random, fails the mutant; it is not one of the sign-off command's runs. The
  one at `wme_writeback.sv` line 341 takes the reset off the write response
  ready register; `axw_bready` is still held low by its own reset synchronizer
  while `rst_n` is low, and rises a cycle or two earlier after the release,
  when the fabric, reset with the block, has no response to give, so no output
  that the interface document defines can tell it from the design (read from
  the RTL, not simulated). The two in the clamps at `wme_fetch.sv` line 64 (a
  negative right edge of the fetched span) and `wme_window.sv` line 60 (the
  rows still to rise) were not analysed, and have no better test.
- Four ports end on `set_max_delay -ignore_clock_latency` bounds, which the
  Liberty models cannot express: the models read about 315 to 335 ps more
  setup slack than flat timing on `rst_n` and `scan_in[12]`, 23 ps less on
  `scan_out[12]` and 0.2 ps more on `axr_rready`. The chip must time these
  ports against the block's netlist (`doc/integration.rst`, Timing models).
- Hold closes at FF by 11.2 ps in shift, and the 5,403 hold cells stay far
  above release 1.2's 3,251, because many bits pass between leaves of
  different gates (run record release-1.3).
- The scan chains keep release 1.2's ports, clocks and polarities, but their
  contents change with each layout, so a test program must take its patterns
  from the new chain list.
- The inter pace is checked by the testbench on one stream (`inter_pace`,
  16.00). At the fabric's 128 cycles of read latency the window refill has
  little lead left at 16 cycles a block, so other streams with random vectors
  take 16.00 to 16.07 cycles a block. When every block reads 13 rows of three
  words, the reads leave the refill no spare bank slot, and such streams take
  up to 17 (16.72 to 16.88 in 20 streams, run probes-release-1.4,
  specification, Reach and lead). The probe streams are not testbench cases.
- A header waits inside the port while 15 earlier pictures are not all
  written, so a picture sent without all its macroblocks, which the interface
  forbids, stops the input for good after 15 of them.
- Run in the simulator of `tools/README.rst`, the `reset_clk` and `reset_ahb`
  cases fail on a `STATUS` poll around a reset (`reset_clk` with release 1.3's
  testbench too, run by hand); the sign-off command runs the testbench in
  Verilator, where they pass, and the cause was not analysed.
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
  103,578 cells routed (see below).

The RTL is frozen at commit cdfeed9, and with it the outline: side a = 172.80
um, die box 345.60 x 172.80 um, notch from (172.80, 86.40) to the northeast
corner. The planned size of about 50,000 cells was an estimate; the frozen RTL
synthesizes to 112,027 cells, and the specification derives the outline from
that count at 53.4% starting utilization and explains the count unit by unit.
Five RTL changes have been made since, each given with its reason in the
specification: for a finding of the crossing check (d7cbaa6), for power
(a31e085, the SRAM clock gates), release 1.2's change to the register crossing,
made as an ECO and taken into the RTL in e3e2874, release 1.3's clock gates on
the data (997e8ec), and release 1.4's mends of the fetch, ingress, transforms
and reconstruction (f4146b2, 1908693, a4965c3, 15a4e16, e3c5233 and a1d7947).
Since release 1.0 the pins stage holds every pin where release 1.0 placed it
(`flow/pins_frozen.txt`, written by `make freeze-pins`), so the abstract that
went to the chip stands. Since release 1.3 scan stitching gives each chain the
clock and `scan_out` polarity that release 1.2's chain of the same ports had
(`flow/scan_frozen.txt`, written by `make freeze-scan` from release 1.2's final
layout), and `scan-shift` compares every chain with that table.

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
bad input), the flow through global and detailed placement with its own checks
(constraints read without a warning, no unconstrained endpoint, power grid
connected), equivalence of the placed netlist with the RTL, the sign-off
command's early check on the placed layout, the floorplan and scan check
(utilization, keep-outs, pin sides, macro orientation, routing layers, and the
flow's chain count and chain table against 16 chains, each on one clock) and
the clock gating check, each also seen to fail on a bad layout or setting. It
takes about 25 minutes on 4 threads.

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
