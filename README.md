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

The picture shows the signal wiring of the release 1.1 layout (run release-1.1);
`make route-picture` draws it with `flow/route_picture.tcl` into
`build/wme/final/wme_small.png`.

**Release 1.1 is commit 250d095** (tag release-1.1). It clocks each SRAM only in
the cycles that read or write it, which takes the power on the reference
workload from 107.4 mW to 92.9 mW against a target of 96.6 mW, and keeps every
target that release 1.0 met, with the same outline, pins, pin order and
register map. The scan chains were stitched again on the new layout, and the
`hclk` chain is now chain 12 (chain 11 in release 1.0), which the integration
notes give with each chain's polarity. Its layout and hand-off package were built from synthesis in an
empty build folder of a clean clone, and the whole sign-off command, run on them
with `--release`, ended in SIGNOFF PASS, with
the limits, the testbench and its locked data compared against the locked ones,
every recorded figure compared against `runs/signoff.csv`, the four committed
views equal to the ones built and all seven planted faults caught (run record
release-1.1). The package passed `make check-abstract` and `make
check-timing-model`, and three DRC draws passed on the layout. The table gives
each target against that run, with the commit it came from. What is still open
is listed under Open items below.

**Release 1.0 is commit 670f9ec** (tag release-1.0, run record release-1.0).
It stays buildable: check out the tag in a clean clone, link `build/` to an empty
cache folder, and run `make THREADS=4 route gds views handoff` and `make
signoff`.

## Power

| Group | Release 1.0 (run release-1.0, 670f9ec) | Release 1.1 (run release-1.1, 250d095) |
|---|---|---|
| Total, reference workload, TT | 107.4 mW | 92.9 mW (target at most 96.6) |
| SRAMs, the kit's model | 26.8 mW | 12.5 mW |
| SRAMs, 3 mW each by the specification | 24.0 mW | 24.0 mW |
| Registers (sequential) | 32.9 mW | 33.0 mW |
| Clock tree and gates | 14.5 mW | 14.5 mW |
| Logic (combinational) | 9.2 mW | 9.0 mW |
| Of all the above, leakage | 1.2 mW | 1.2 mW |

`make power-table` gives the same split by unit from a sign-off run, and the
specification (Power at the workload) names the cause of each share. The SRAM
figures rest on the kit's typical-only macro models and are estimates.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bit-exact against the model | 11 testbench runs pass | 11 of 11 pass, also on the synthesized and final netlists (gatesim 22 of 22) | release-1.1, 250d095 |
| Sustained cycles a block, reference mix | at most 24 | 23.1 | release-1.1, 250d095 |
| Intra loop at four lanes | at most 80 cycles | 52 after intra, 54 after inter | release-1.1, 250d095 |
| Power, reference workload at TT | at most 96.6 mW (release 1.1) | 92.9 mW | release-1.1, 250d095 |
| Setup at SS, 0.63 V, 100 C, 941.18 ps | slack at least +30 ps (sign-off margin) | +62.7 ps (clk, `axr_rvalid` into the AXI read beat register) | release-1.1, 250d095 |
| Hold at FF | slack at least +10 ps in func and shift (sign-off margin) | +13.4 ps func, +11.8 ps shift | release-1.1, 250d095 |
| Stall and broadcast in one cycle | every path timed in one cycle, slack at least 0 | stall registers +240.5 ps (clock-gate enables +335.1, SRAM enables +395.3), quantizer scale +69.1, strength +70.9, seed +534.6 ps at SS; no path under an exception | release-1.1, 250d095 (`check-stall`) |
| Clock gating throughout | every ungated register has a reason | 80.5% of 26,676 registers behind 53 gates (9 of them on the SRAM clocks); 8 ungated groups, each with its reason | release-1.1, 250d095 (`check-gating`) |
| Hold cells (no growth) | at most 8,149 | 3,244 cells, 209 um2, 0.11 mW | release-1.1, 250d095 (`report-hold-buffers`) |
| Registers, cell area (no growth) | at most 26,676 and 19,755 um2 | 26,676 and 19,486 um2 | release-1.1, 250d095 |
| Port registers from the mean clock arrival | within 30 ps | 22.5 ps (clk), 0.7 ps (hclk) | release-1.1, 250d095 |
| Clock insertion (plan) | about 300 ps | 295 ps clk, 321 ps hclk at SS | release-1.1, 250d095 |
| SLVT share of cells | at most 28% | 4.3% | release-1.1, 250d095 |
| Static IR drop per rail, 3 mW a SRAM | at most 3% | 1.30% | release-1.1, 250d095 |
| Die area (outline frozen at RTL freeze) | at most 59,720 um2 | 59,719.7 um2 (345.60 x 172.80 um box) | release-1.1, 250d095 |
| Pins, re-encoder pin order | as handed off in release 1.0 | LEF abstract and pin table equal release 1.0's | release-1.1, 250d095 |
| Placed cells | about 50,000 (plan) | 110,767 synthesized, 120,873 routed | release-1.1, 250d095 |
| Starting utilization over the L | 53% | 53.4% from the netlist frozen at cdfeed9, 55.5% routed | release-1.1, 250d095 |
| Router violations | none | 0 | release-1.1, 250d095 |
| LVS, equivalence and proof of the final netlist | pass | pass (equivalence with 1,358 of 81,045 compare points on random cycles, below) | release-1.1, 250d095 |
| DRC | no class beyond a stock block's | 0 markers in 126 of 630 windows, 0 in two more draws (seeds 5 and 6) | release-1.1, 250d095 |
| Clock-domain and reset crossings | each listed | 125 found, 4 listed with a reason and not proved | release-1.1, 250d095 |
| Lines and branches covered | at least 90% | 100%, 99.8% | release-1.1, 250d095 |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% (two survivors that change no output) | release-1.1, 250d095 |
| Scan: 16 chains through every flop | all shift | 16 chains, 3,072 checks, 0 failures | release-1.1, 250d095 |
| No control output unknown after reset | none | RTL passes; netlist fails one order outside the specification | release-1.1, 250d095 |
| Notch free of cells, wires and straps | none | 0, 0, 0 | release-1.1, 250d095 |
| Hand-off timing models against flat timing (own bound) | within 2 ps at every port and clock pin | setup at SS 0.71 ps, hold at FF 0.40 ps, insertion 0.21 ps at most; 3 ports on delay bounds listed apart | release-1.1, 250d095 (`check-timing-model`) |

The sign-off margins (+30 ps setup, +10 ps hold) are the specification's own,
on top of the uncertainties, so that flat timing at the chip, which can read a
few picoseconds worse than the block alone, still closes. The power target is
release 1.1's own, 10% below release 1.0 on the same workload, mode, corner
and period, and the sign-off configuration holds it as a goal. The stall,
gating and hold-cell rows come from the project's own reports on the same
layout. DRC is judged on a sample of the die's 10 um windows, a fifth at a
time. The four-state reset check fails on the netlist when `rst_n` alone is the
first reset after power-up, which the interface document does not allow, so it
stays in as a listed miss. Figures on paths through the SRAMs rest on their
typical-only timing views and are estimates.

## Open items

Every target in the table is met on the release layout except the reset row
and the plan's cell count. What release 1.1 leaves open:

- The four-state reset check fails on the final netlist in one order:
  with `rst_n` alone first after power-up, `par_ready` stays unknown, since the
  AHB side of the crossing is still unknown. The interface document requires
  both resets at power-up. The miss stays in as a listed run (`signoff/pending`,
  row `reset-x`).
- The SRAM views are the kit's typical-only fakeram and fakeregfile macros, so
  the timing of paths through the SRAMs, their power (and so the power saved by
  gating their clocks) and their share of the IR drop are estimates.
- DRC is judged on samples: three draws of 126 of the 630 windows passed on
  the release layout, so 378 or fewer windows have been checked.
- The equivalence of the final netlist with the RTL leaves 1,358 of 81,045
  compare points, in the dequantizer's products, to 20,000
  random cycles.
- Two mutants of the RTL survive the testbench; neither changes an output, and
  neither has a test.
- Three ports end on `set_max_delay -ignore_clock_latency` bounds, which the
  Liberty models cannot express: the models read about 300 ps more setup slack
  than flat timing on `rst_n` and `scan_in[12]`, and 26 ps less on
  `scan_out[12]`. The chip must time these ports against the block's netlist
  (`doc/integration.rst`, Timing models).
- 20,512 of the 26,676 registers still see every clock edge, because the stage
  gates of the stream units open on the stall alone. Gating them on valid data
  would save up to about 8 mW and is not done (specification, Power at the
  workload).
- `make signoff` with its new summary lines was not run end to end on this
  release. Its parts were run one by one on the release layout: the build and
  package, the whole sign-off command and `make own-checks` (run record
  release-1.1).
- The plan's size of about 50,000 cells was an estimate; the design has 120,873
  cells routed (see below).

The RTL is frozen at commit cdfeed9, and with it the outline: side a =
172.80 um, die box 345.60 x 172.80 um, notch from (172.80, 86.40) to the
northeast corner. The planned size of about 50,000 cells was an estimate; the
frozen RTL synthesizes to 112,027 cells, and the specification derives the
outline from that count at 53.4% starting utilization and explains the count
unit by unit. Two RTL changes have been made since, for a finding of the
crossing check (d7cbaa6) and for power (a31e085, the SRAM clock gates), each
given with its reason in the specification. Since release 1.0 the pins stage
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
checks, the flow through global and detailed placement with its own checks (constraints
read without a warning, no unconstrained endpoint, power grid connected),
equivalence of the placed netlist with the RTL, the sign-off command's early
check on the placed layout, and the floorplan and clock gating checks, each
also seen to fail on a bad layout. It takes about 25 minutes on 4 threads.

`make route gds views` builds the routed layout, its GDS and the hand-off
views (LEF, Liberty at SS and FF, netlist, SPEF, constraints), and
`make signoff` builds those and the hand-off package, runs the whole
sign-off command on them (on `SIGNOFF_CORES` cores, `THREADS` by default) and
then the project's own checks (`reset-x`, `scan-shift`, `check-targets`,
`check-gating`, `check-stall`, `report-hold-buffers`, `check-abstract`,
`check-timing-model`, `power-table`, each also on a bad input where it can fail).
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
alone, since the netlist already fails one order (the listed miss above).

The project needs the sign-off command `signoff` and the tools named in
`tools/README.rst`.
