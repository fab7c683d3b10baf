Release 1.1
===========

Release 1.1 is commit 250d095. It clocks each SRAM only in the cycles that read or write it,
repairs hold on the routed layout only where it misses the margin, repairs setup there to the
sign-off margin, and holds every pin where release 1.0 placed it (run record "SRAM clock
gates"). The RTL changed in the SRAM wrappers alone, and the testbench, its cases and the
model are those of release 1.0.

18e7265 was cloned into a fresh folder beside the project folder, so that the lock check
compares, and ``make THREADS=4 route gds views route-picture handoff`` built the layout from
synthesis in an empty build folder, its GDS, the views and the hand-off package in about
19 minutes. The two timing models of that build were committed (ccede97), and the LEF and
the pin table equalled release 1.0's. ``signoff run signoff/wme.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained --record -j 11`` then
renewed ``runs/signoff.csv`` on that layout (65 minutes), which was committed as 250d095.
Neither commit touches an input of the layout, so the layout built from 18e7265 is the
layout of 250d095. The whole sign-off command then ran on it with ``--release`` and 12 cores
in 102 minutes, while the project's own checks and a DRC draw ran beside it on the remaining cores.

Verdict
-------

``signoff run signoff/wme.toml --release -j 12``, from the report's summary lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  bench        15 of 15 items passed, 106 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  placement    4 of 4 items passed, 307 s
    PASS  grid         7 of 7 items passed, 364 s
    PASS  crossings    8 of 8 items passed, 443 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  lvs          7 of 7 items passed, 1168 s
    PASS  gatesim      22 of 22 items passed, 1342 s
    PASS  macros       11 of 11 items passed, 1799 s
    PASS  electrical   19 of 19 items passed, 2124 s
    PASS  parasitics   3 of 3 items passed, 2131 s
    PASS  corners      11 of 11 items passed, 2145 s
    PASS  slack        42 of 42 items passed, 2145 s
    PASS  power        4 of 4 items passed, 2171 s
    PASS  drc          3 of 3 items passed, 2381 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2452 s
    PASS  ir           2 of 2 items passed, 2812 s
    PASS  exceptions   3 of 3 items passed, 4025 s
    PASS  constrained  19 of 19 items passed, 4027 s
    PASS  clocks       16 of 16 items passed, 4028 s
    PASS  sdc          21 of 21 items passed, 4029 s
    PASS  routing      5 of 5 items passed, 4322 s
    PASS  rtl          7 of 7 items passed, 5221 s
            note: not a full proof: 1358 of 81045 compare points rest on 20000 random cycles (u_dequant.product[100], u_dequant.product[101], u_dequant.product[102] and 1355 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 864 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wme: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run, with no check left out. The lock check compared
the limits file, the testbench and the 126 files of its locked data with the locked ones
(0 missing or changed) and found every pending row on the locked list. The record check
compared all 16 figures with ``runs/signoff.csv``, and each equals the figure of the record
run: setup +62.7 ps at SS, hold +11.8 ps at FF, 19,486 um2 of cells, 753 mm of wire,
92.9 mW, 23.1 cycles a block. The goals check held the power to 96.6 mW, the rate to 24
cycles a block and the die to the frozen outline. The four committed views equal the ones
just built. The seven faults were each caught::

    upside_down_bank    exited with 2 and printed 'FAIL  macro_orientation'
    ungated_register    exited with 2 and printed 'fit no group'
    abstract_layer      exited with 1 and printed 'FAIL  pins'
    model_hold_arc      exited with 2 and printed 'FAIL  par_level[0]'
    stall_two_cycles    exited with 2 and printed 'not a one-cycle path'
    swapped_scan_link   exited with 2 and printed 'chain 5: netlist has'
    unreset_register    exited with 2 and printed 'enc_valid failed'

The equivalence of the final netlist with the RTL is a proof except for 1,358 of 81,045
compare points in the dequantizer's products, which rest on 20,000 random cycles, as in the
earlier runs. The static drop was 1.30% (9.1 mV) on VDD and 1.28% on VSS.

Power
-----

=========================  ===========  ===========
Group (mW)                 release-1.0  release-1.1
=========================  ===========  ===========
total                      107.4        92.9
SRAMs, the kit's model     26.8         12.5
SRAMs, 3 mW each           24.0         24.0
registers (sequential)     32.9         33.0
clock tree and gates       14.5         14.5
logic (combinational)      9.2          9.0
of all these, leakage      1.2          1.2
=========================  ===========  ===========

The figure is the power check's, on the workload of release 1.0 (test ``workload``, seed 1),
mode ``func``, corner TT and the signed-off period. The SRAM figures rest on the kit's
typical-only models and are estimates.

Worst paths by group
--------------------

The five worst paths of each group in the sign-off timing reports (ps)::

    func, SS, setup
    clk            62.7  axr_rvalid -> u_fetch.beat_data[62]
    clk            63.6  axr_rvalid -> u_fetch.beat_data[5]
    clk            64.4  axr_rvalid -> u_fetch.beat_data[53]
    clk            65.1  axr_rvalid -> u_fetch.beat_data[50]
    clk            65.8  axr_rvalid -> u_fetch.beat_data[60]
    hclk          584.7  ahb_haddr[4] -> u_regs.read_data_front[8]
    hclk          585.1  ahb_haddr[4] -> u_regs.read_data_front[30]
    hclk          587.4  ahb_haddr[4] -> u_regs.read_data_front[21]
    hclk          588.0  ahb_haddr[4] -> u_regs.read_data_front[4]
    hclk          588.7  ahb_haddr[4] -> u_regs.read_data_front[22]
    path delay     72.1  scan_in[12] -> u_regs.read_data_front[1]
    path delay     94.3  scan_en -> u_regs.read_data_front[6]
    path delay     94.6  scan_en -> u_regs.read_data_front[7]
    path delay     94.6  scan_en -> u_regs.request_data[28]
    path delay     95.2  scan_en -> u_regs.request

    func, FF, hold
    clk            13.8  axr_rdata[109] -> u_fetch.beat_data[109]
    clk            13.8  axr_rdata[65] -> u_fetch.beat_data[65]
    clk            13.9  axr_rdata[78] -> u_fetch.beat_data[78]
    clk            13.9  axr_rdata[80] -> u_fetch.beat_data[80]
    clk            13.9  scan_in[10] -> u_mark.product[17]
    hclk           13.4  u_regs.u_hclk_reset.sync_n[0] -> u_regs.u_hclk_reset.sync_n[1]
    hclk           13.6  u_regs.front_state[0] -> u_regs.access_address[0]
    hclk           13.6  u_regs.request_address[8] -> u_regs.read_data_front[28]
    hclk           14.0  u_regs.clk_down -> u_regs.u_up_sync.stage2
    hclk           15.0  u_regs.request -> u_regs.read_data_front[4]

    shift, FF, hold
    clk            11.8  axr_rdata[109] -> u_fetch.beat_data[109]
    clk            11.8  axr_rdata[65] -> u_fetch.beat_data[65]
    clk            11.9  axr_rdata[78] -> u_fetch.beat_data[78]
    clk            11.9  axr_rdata[80] -> u_fetch.beat_data[80]
    clk            11.9  scan_in[10] -> u_mark.product[17]
    hclk           13.4  u_regs.u_hclk_reset.sync_n[0] -> u_regs.u_hclk_reset.sync_n[1]
    hclk           13.6  u_regs.front_state[0] -> u_regs.access_address[0]
    hclk           13.6  u_regs.request_address[8] -> u_regs.read_data_front[28]
    hclk           14.0  u_regs.clk_down -> u_regs.u_up_sync.stage2
    hclk           15.0  u_regs.request -> u_regs.read_data_front[4]

Setup now binds on the AXI read input paths, as on the layout of the third sign-off run, with
32.7 ps over the +30 ps margin. The quantizer scale's broadcast, worst in release 1.0 at
+45.7 ps, has +69.1 ps (``check-stall``), since the routed setup repair now aims at +30 ps.
Hold binds on the AXI read inputs at their least input delay, whose capture clock the SRAM
gates' load on the upper tree nets made later (run record "SRAM clock gates"), with 1.8 ps
over the +10 ps margin in shift mode. The path delay group holds the scan ports' bounds in
func mode.

DRC draws
---------

======================  =======  ===========  =======  =========================
Draw                    Windows  Time         Markers  Stock-block markers, not
                                                       judged
======================  =======  ===========  =======  =========================
release run (no seed)   126      40 minutes   0        55,171 in 12 rules
``--seed 5``, 4 cores   126      46 minutes   0        55,019 in 12 rules
``--seed 6``, 3 cores   126      56 minutes   0        56,513 in 12 rules
======================  =======  ===========  =======  =========================

Each draw ran ``signoff run signoff/wme.toml --only drc --seed N`` with its own output folder
on the release layout, and each passed its 3 items (GDS wires, GDS cells, deck). Seeds 2 to 4
were drawn on release 1.0's layout. The seed 5 draw shared the machine with the record run and
the seed 6 draw with the release run. Draws may overlap, so 378 or fewer of the 630 windows
have been checked on this layout.

Hand-off checks and own checks on the release layout
----------------------------------------------------

``make own-checks`` ran in the same folder on the same layout, with the record run's SS
parasitics and power table (``POWER_RUN``, ``POWER_TSV`` and ``STALL_SPEF`` pointing into
``build/signoff/record``), while the release run had not yet started. Its summary::

    open  reset-x  (signoff/pending: reset-x)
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

The scan shift passed through all 16 chains (3,072 checks, 0 failures). The ``hclk`` chain is
now chain 12, and chains 3, 9 and 12 give their bits true (release 1.0: chain 11, and 4, 9
and 11), which the integration notes give. ``check-targets``: SLVT 4.3% (5,192 of 120,873
cells), clk port registers within 22.5 ps of their mean arrival of 295.1 ps and hclk ones
within 0.7 ps of 321.1 ps, utilization 55.5% over the L and 56.9% over its core, and every
floorplan item passed. ``check-gating``: 80.5% of 26,676 registers behind 53 gates.
``check-stall``: every stall and broadcast path timed in one cycle, worst +69.1 ps (the
quantizer scale). ``report-hold-buffers``: 3,244 hold cells, 209.0 um2, 0.11 mW. The
four-state reset check passed on the RTL in every order and on the netlist in all but the
listed one (``rst_n`` alone first after power-up, ``par_ready`` unknown).

``make check-abstract`` passed every item (646 ports, 0 pins differ), and failed both bad
abstracts. ``make check-timing-model`` timed both Liberty models in a context of ports::

    setup at SS  ports 631  median 0.16 ps  largest 0.71 ps  within 2.0 ps 631
    hold  at FF  ports 631  median 0.15 ps  largest 0.40 ps  within 2.0 ps 631

    setup at SS on set_max_delay -ignore_clock_latency bounds, listed and not compared
    port                 flat    model model-flat
    rst_n              165.92   480.71   314.79
    scan_in[12]         73.63   373.94   300.31
    scan_out[12]       409.67   383.44   -26.23

and failed the FF model with the hold arc of ``par_level[0]`` raised by 20 ps (``FAIL
par_level[0]  hold at ff: flat 26.62, model 6.52, -20.10 ps``). ``make power-table`` on the
record run added its instance table (68.931 mW) to the 24.0 mW of the eight SRAMs and matched
the power check's 92.931 mW, and failed the truncated table.

CI
--

``make ci`` passed from a clean clone of ccede97 with an empty HOME, in about 24 minutes:
lock (N/A without the locked folder beside it), function (design, bench, coverage, mutants
96.7% and 95.0%), flow through placement, equivalence of the placed netlist, early sign-off
and the floorplan and gating checks.

Not run
-------

``make signoff`` as one target was not run on this release. Its parts were: the build and
package, the whole sign-off command and every own check, the last on the record run's
parasitics and power table of the same layout. The other 252 of the 630 DRC windows were
not drawn.
