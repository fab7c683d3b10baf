Release 1.2
===========

Release 1.2 is commit fde1f68. It is release 1.1 with one functional change, made as an ECO
on release 1.1's routed layout: the AHB side of the register crossing raises a request only
for an access that it took from the bus, so that no state that it powered up in reaches the
``clk`` register file (run record "ECO of the power-up crossing"). The testbench, its cases
and the model are those of release 1.0.

723d62e was cloned into a fresh folder beside the project folder, so that the lock check
compares, and ``make signoff THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` ran there as
one target from an empty build folder. It built release 1.1's layout from synthesis, the
ECO's patched RTL, its synthesis and the ECO'd layout with its GDS, views and hand-off package
in 30 minutes, ran the whole sign-off command on the ECO'd layout with ``--release`` and then
every own check. The record had been renewed beforehand on the same layout built in the
project folder (``--record`` with ``--only bench,size,placement,routing,power,slack,exceptions,
constrained``, 65 minutes), and committed as fde1f68, which the clone took by a fast-forward
while make was still building. fde1f68 changes only ``runs/signoff.csv`` against 723d62e,
which no build step reads, and the ECO'd DEF of the clone equals the project folder's (MD5
aaf63e1b), as does release 1.1's final DEF (06bdc700, also equal to the release 1.1 run's).
The release run is thus also the record's comparison on the recorded layout, in the other
order from record, then release.

Verdict
-------

``signoff run signoff/wme_eco.toml -j 12 --release``, run by ``make signoff``, from the log::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  lock         2 of 2 items passed, 3 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  bench        15 of 15 items passed, 114 s
    PASS  structure    7 of 7 items passed, 172 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 187 s
    PASS  placement    4 of 4 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 502 s
    PASS  crossings    8 of 8 items passed, 508 s
    PASS  equiv        6 of 6 items passed, 600 s
    PASS  frozen       4 of 4 items passed, 903 s
    PASS  gatesim      22 of 22 items passed, 1222 s
    PASS  lvs          7 of 7 items passed, 1289 s
    PASS  grid         7 of 7 items passed, 1487 s
    PASS  parasitics   3 of 3 items passed, 1918 s
    PASS  electrical   19 of 19 items passed, 1918 s
    PASS  macros       11 of 11 items passed, 1924 s
    PASS  slack        42 of 42 items passed, 1940 s
    PASS  corners      11 of 11 items passed, 1940 s
    PASS  mutants      2 of 2 items passed, 2427 s
    PASS  power        4 of 4 items passed, 2437 s
    PASS  drc          3 of 3 items passed, 2506 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2837 s
    PASS  exceptions   3 of 3 items passed, 3830 s
    PASS  constrained  19 of 19 items passed, 3832 s
    PASS  clocks       16 of 16 items passed, 3833 s
    PASS  sdc          21 of 21 items passed, 3834 s
    PASS  routing      5 of 5 items passed, 4132 s
    PASS  rtl          7 of 7 items passed, 5210 s
            note: not a full proof: 1357 of 81048 compare points rest on 20000 random cycles (u_dequant.product[100], u_dequant.product[101], u_dequant.product[102] and 1354 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 889 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wme_eco: 32 passed; not applicable: antenna, levels

The report marks the run as a release run. The lock check compared the limits file, the
testbench and its 126 locked files (0 missing or changed). The frozen check compared the
ECO'd layout with release 1.1's final DEF: pins, pin order, outline and placement unchanged,
and the goals held its figures to the specification's targets::

    goals cells_added       18 (at most 25)
    goals cells_removed     0 (at most 0)
    goals cells_moved       0 (at most 0)
    goals cells_resized     2 (at most 14)
    goals nets_rerouted     45 (at most 54)
    goals power_mw          92.932 (at most 96.6)
    goals bench_cycles_per_block  23.1 (at most 24)
    goals die_area_um2      59720 (at most 59720)

The record check found every one of the 16 recorded figures equal to the record run's. The
four committed views (LEF, both Liberty models, pin table) equal the ones just built, and the
seven faults were each caught on the ECO build::

    upside_down_bank    exited with 2 and printed 'FAIL  macro_orientation'
    ungated_register    exited with 2 and printed 'fit no group'
    abstract_layer      exited with 1 and printed 'FAIL  pins'
    model_hold_arc      exited with 2 and printed 'FAIL  par_level[0]'
    stall_two_cycles    exited with 2 and printed 'not a one-cycle path'
    swapped_scan_link   exited with 2 and printed 'chain 5: netlist has'
    unreset_register    exited with 2 and printed 'enc_valid failed'

The unreset_register fault is now judged on the RTL and both netlists, since the netlists
pass the four-state check. The equivalence with the resynthesized patched RTL is a full proof,
and the one with the patched RTL leaves 1,357 of 81,048 compare points in the dequantizer's
products to random cycles, as in release 1.1. The static drop was 1.30% (9.08 mV) on VDD and
1.28% on VSS. The crossings check lists no new crossing. The ``rst_n`` bound now also covers
the path through the test-mode mux of the reset synchronizer into the raise, so the excepted
endpoints rose from 448 to 612, and the exceptions check passed them.

Before and after
----------------

=====================================  ==============  ==============
Figure                                 release-1.1     release-1.2
=====================================  ==============  ==============
setup at SS (func)                     +62.7 ps        +62.7 ps
hold at FF, func                       +13.4 ps        +13.5 ps
hold at FF, shift                      +11.8 ps        +12.2 ps
power, reference workload, TT          92.93 mW        92.93 mW
cells routed                           120,873         120,891
registers                              26,676          26,677
cell area                              19,485.8 um2    19,487.3 um2
hold cells (``report-hold-buffers``)   3,244           3,251
wire length                            753,317 um      753,595 um
static IR drop, VDD                    1.30%           1.30%
mean clock arrival at SS, clk / hclk   295.1 / 321.1   295.1 / 321.5
port registers from the mean, clk      22.5 ps         22.5 ps
SLVT share                             4.3%            4.3%
cycles a block, reference mix          23.1            23.1
=====================================  ==============  ==============

The hold figures rose because the ``eco`` stage repaired the three ends that release 1.1 left
under its 13.5 ps margin (run record "ECO of the power-up crossing").

Worst paths by group
--------------------

The worst paths of each group in the sign-off timing reports (ps)::

    func, SS, setup
    clk            62.7  axr_rvalid -> u_fetch.beat_data[62]
    clk            63.6  axr_rvalid -> u_fetch.beat_data[5]
    clk            64.4  axr_rvalid -> u_fetch.beat_data[53]
    clk            65.1  axr_rvalid -> u_fetch.beat_data[50]
    clk            65.8  axr_rvalid -> u_fetch.beat_data[60]
    hclk          584.3  ahb_haddr[4] -> u_regs.read_data_front[8]
    hclk          584.8  ahb_haddr[4] -> u_regs.read_data_front[30]
    hclk          587.2  ahb_haddr[4] -> u_regs.read_data_front[21]
    path delay     93.2  scan_en -> u_regs.request_pending
    path delay     94.3  scan_en -> u_regs.read_data_front[6]
    path delay     94.5  scan_en -> u_regs.request

    func, FF, hold
    clk            14.2  axr_rdata[109] -> u_fetch.beat_data[109]
    clk            14.3  axr_rdata[78] -> u_fetch.beat_data[78]
    hclk           13.5  u_regs.u_hclk_reset.sync_n[0] -> u_regs.u_hclk_reset.sync_n[1]
    hclk           13.6  u_regs.request_address[8] -> u_regs.read_data_front[28]
    hclk           13.8  u_regs.front_state[0] -> u_regs.access_address[0]

    shift, FF, hold
    clk            12.2  axr_rdata[109] -> u_fetch.beat_data[109]
    clk            12.3  axr_rdata[78] -> u_fetch.beat_data[78]
    hclk           13.5  u_regs.u_hclk_reset.sync_n[0] -> u_regs.u_hclk_reset.sync_n[1]
    hclk           13.6  u_regs.request_address[8] -> u_regs.read_data_front[28]

The worst paths are release 1.1's. The new register appears only in the path delay group of
the scan enable in func mode, where its bound has 93.2 ps, and none of the change's paths is
among the worst setup or hold paths of its clock.

DRC draws
---------

======================  =======  ===========  =======  =========================
Draw                    Windows  Time         Markers  Stock-block markers, not
                                                       judged
======================  =======  ===========  =======  =========================
release run (no seed)   126      in the run   0        55,174 in 12 rules
``--seed 7``, 6 cores   126      31 minutes   0        56,191 in 13 rules
``--seed 8``, 4 cores   126      41 minutes   0        57,370 in 13 rules
======================  =======  ===========  =======  =========================

The draws with seeds 7 and 8 ran in the project folder on the same layout (equal DEF), each
with its own output folder, beside the release run. Seeds 2 to 6 were drawn on the layouts of
releases 1.0 and 1.1. Draws may overlap, so 378 or fewer of the 630 windows have been checked
on this layout.

make signoff and the own checks
-------------------------------

``make signoff`` then ran every own check on the ECO build with the release run's power
table, and ended with this summary and exit status 0::

    SIGNOFF PASS wme_eco: 32 passed; not applicable: antenna, levels
    pass  reset-x
    pass  power-up
    pass  power-up-bad
    pass  scan-shift
    pass  check-targets
    pass  check-gating
    pass  check-gating-bad
    pass  check-stall
    pass  check-stall-bad
    pass  report-hold-buffers
    pass  report-hold-buffers-bad
    pass  check-abstract
    pass  check-abstract-bad
    pass  check-timing-model
    pass  check-timing-model-bad
    pass  power-table
    pass  power-table-bad
    signoff passed: SIGNOFF PASS, own checks 17 pass, 0 open, 0 FAIL

The four-state reset check passed on the patched RTL, its synthesized netlist and the final
netlist in all three orders, ``clk,ahb`` included, so ``signoff/pending`` holds no row. The
power-up case passed on the RTL (16,384 forced states and phases with ``hclk`` running and as
many with it stopped), on both netlists from all-x with ``hclk`` running and from four random
two-state starts with it stopped, and failed release 1.1's RTL on a write that no master made,
as it must. The scan shift passed through all 16 chains (3,072 checks, 0 failures), with the
``hclk`` chain of 99 flops still chain 12 and still true. ``check-targets``: SLVT 4.3% (5,192 of
120,891 cells), port registers within 22.5 ps (clk) and 0.8 ps (hclk) of the mean arrival,
utilization 55.5% over the L. ``check-gating``: 80.5% of 26,677 registers behind 53 gates.
``check-stall``: worst +69.1 ps (the quantizer scale), as in release 1.1.
``report-hold-buffers``: 3,251 hold cells, 209.4 um2, 0.11 mW. ``check-abstract`` passed every
item (646 ports, 0 pins differ). ``check-timing-model`` on the renewed models::

    setup at SS  ports 631  median 0.17 ps  largest 0.72 ps  within 2.0 ps 631
    hold  at FF  ports 631  median 0.15 ps  largest 0.40 ps  within 2.0 ps 631

``power-table`` matched the run's 92.932 mW to 0.000 mW. Each bad input failed as it must.

CI
--

``make ci`` passed from clean clones of f024a0c and 580e768 with an empty HOME, in about 25
minutes each: lock (N/A without the locked folder beside it), the function checks on the
patched RTL (mutants 96.7% and 95.0%, the same two survivors), the reset and power-up checks on
that RTL with their bad inputs, release 1.1's flow through placement, its equivalence, the
early sign-off and the floorplan and gating checks.

Not run
-------

The record was renewed before the release run, on the same layout in the project folder,
and not after it on the clone's. The other 252 of the 630 DRC windows were not drawn. The
review's findings 26, 27 and 29 (design review) have no test in the project.
