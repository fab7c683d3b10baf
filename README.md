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

The picture shows the signal wiring of run fourth-signoff; `make route-picture`
draws it (`flow/route_picture.tcl`) into `build/wme/final/wme_small.png`.

**The layout of commit 6d4607f is signed off**: the whole sign-off command,
run on a layout rebuilt from synthesis in an empty build folder, ended in
SIGNOFF PASS (run record fourth-signoff). The table gives each target against
that run, with the run record in `runs/` and the commit it came from. The
project's own open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bit-exact against the model | 11 testbench runs pass | 11 of 11 pass, also on the synthesized and final netlists (gatesim 22 of 22) | fourth-signoff, 6d4607f |
| Sustained cycles a block, reference mix | at most 24 | 23.1 | fourth-signoff, 6d4607f |
| Intra loop at four lanes | at most 80 cycles | 52 after intra, 54 after inter | fourth-signoff, 6d4607f |
| Setup at SS, 0.63 V, 100 C, 941.18 ps | slack at least +30 ps (sign-off margin) | +45.7 ps (clk, the quantizer scale into its products) | fourth-signoff, 6d4607f |
| Hold at FF | slack at least +10 ps in func and shift (sign-off margin) | +15.0 ps func, +13.6 ps shift | fourth-signoff, 6d4607f |
| Stall and broadcast in one cycle | every path timed in one cycle, slack at least 0 | stall registers +284.3 ps (clock-gate enables +391.7, SRAM enables +435.3), quantizer scale +45.7, strength +57.2, seed +539.5 ps at SS; no path under an exception | fourth-signoff, 6d4607f (`check-stall`) |
| Clock gating throughout | every ungated register has a reason | 80.5% of 26,676 registers behind 44 gates; 8 ungated groups, each with its reason | fourth-signoff, 6d4607f (`check-gating`) |
| Hold cells (no target) | as few as the margin allows | 8,149 cells, 496 um2, 0.26 mW (10,781, 877 um2, 0.52 mW before) | fourth-signoff, 6d4607f (`report-hold-buffers`) |
| Port registers from the mean clock arrival | within 30 ps | 16.0 ps (clk), 2.7 ps (hclk) | fourth-signoff, 6d4607f |
| Clock insertion (plan) | about 300 ps | 281 ps clk, 310 ps hclk at SS | fourth-signoff, 6d4607f |
| SLVT share of cells | at most 28% | 5.8% | fourth-signoff, 6d4607f |
| Static IR drop per rail, 3 mW a SRAM | at most 3% | 1.60% | fourth-signoff, 6d4607f |
| Die area (outline frozen at RTL freeze) | at most 59,720 um2 | 59,719.7 um2 (345.60 x 172.80 um box) | fourth-signoff, 6d4607f |
| Placed cells | about 50,000 (plan) | 111,846 synthesized, 126,834 routed | fourth-signoff, 6d4607f |
| Starting utilization over the L | 53% | 53.4% from the frozen netlist, 56.1% routed | fourth-signoff, 6d4607f |
| Router violations | none | 0 | fourth-signoff, 6d4607f |
| LVS, equivalence and proof of the final netlist | pass | pass | fourth-signoff, 6d4607f |
| DRC | no class beyond a stock block's | 0 markers in 126 of 630 windows, 0 in two more draws | fourth-signoff, 6d4607f |
| Clock-domain and reset crossings | each listed | 125 found, 4 listed with a reason and not proved | fourth-signoff, 6d4607f |
| Lines and branches covered | at least 90% | 100%, 99.8% | fourth-signoff, 6d4607f |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% (two survivors that change no output) | fourth-signoff, 6d4607f |
| Scan: 16 chains through every flop | all shift | 16 chains, 3,072 checks, 0 failures | fourth-signoff, 6d4607f |
| No control output unknown after reset | none | RTL passes; netlist fails one order outside the specification | fourth-signoff, 6d4607f |
| Notch free of cells, wires and straps | none | 0, 0, 0 | fourth-signoff, 6d4607f |

The sign-off margins (+30 ps setup, +10 ps hold) are the specification's own,
on top of the uncertainties, so that flat timing at the chip, which can read a
few picoseconds worse than the block alone, still closes. The stall, gating
and hold-cell rows come from the project's own reports on the same layout.
DRC is judged on a sample of the die's 10 um windows, a fifth at a time. The
four-state reset check fails on the netlist when `rst_n` alone is the first
reset after power-up, which the interface document does not allow, so it stays
in as a listed miss. Figures on paths through the SRAMs rest on their
typical-only timing views and are estimates.

The RTL is frozen at commit cdfeed9, and with it the outline: side a =
172.80 um, die box 345.60 x 172.80 um, notch from (172.80, 86.40) to the
northeast corner. The planned size of about 50,000 cells was an estimate; the
frozen RTL synthesizes to 112,027 cells, and the specification derives the
outline from that count at 53.4% starting utilization and explains the count
unit by unit. One RTL change has been made since, for a finding of the
crossing check (d7cbaa6, given with its reason in the specification).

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
`check-timing-model`, each also on a bad input where it can fail).
`make unit-cells` counts cells by unit. Results go to `build/`, which should
be a link to a cache folder.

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
