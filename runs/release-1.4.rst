Release 1.4
===========

Release 1.4 is commit fd34274. It mends four faults of release 1.3's RTL (design review,
rows 38 to 41) and is a new layout from synthesis on the frozen outline, pins and pin
order. The testbench takes a comma-separated list of cases in one run, and its twelfth run
holds the six new cases, each seen to fail on release 1.3's RTL.

The faults and their mends
--------------------------

================================  =====================================  ==========================
Fault on release 1.3's RTL        Mend                                   Case, failure on 1.3
================================  =====================================  ==========================
an inter picture 16 or 32         the fetch unit ends its picture once   ``refill_gap_16``,
pictures after the last one       that picture is written (1908693)      ``refill_gap_32``: wrong
with inter blocks takes the old                                          levels at picture 16 and
window and parity                                                        32, no read;
                                                                         ``refill_gap_3x2``: hang
                                                                         after five blocks
16 one-tile pictures waiting for  the ingress holds a header while 15    ``write_latency``: a read
their write responses let the     pictures are begun and not written     of a tile with 7 writes
next refill overtake their        (f4146b2)                              unanswered, then wrong
writes                                                                   levels
``ENABLE`` cleared in a stall     the registered ready also loads in a   ``pause_in_stall``: parser
leaves ``par_ready`` high for a   stall once ``ENABLE`` is 0 (a4965c3)   beat 854 moved while
cycle when the stall ends                                                ``ENABLE`` was 0
an inter block takes 19 cycles    both transforms shift the old block    ``inter_pace``: 19.00
                                  out alone only until the new block's   cycles a block, over 16.00
                                  first row (15a4e16, e3c5233); the
                                  reconstruction hands a full slot's
                                  rows over as they are written
                                  (a1d7947)
================================  =====================================  ==========================

With both transforms mended the pace was 16.50 cycles a block. The rest was the
reconstruction's ring of four prediction slots: a slot was freed only after its block's
eighth row was written, so each block held one for about 66 cycles against the 64 that four
blocks take at 16 cycles each. The pace went 19.00, 17.00 (inverse transform), 16.50
(forward transform) and 16.00 (reconstruction) on ``inter_pace``.

Each test was seen to fail on release 1.3's RTL and to pass on the mended RTL, and the
mends were merged only after the existing eleven runs stayed bit-exact. The stream unit
bench needed the ingress's new written-picture input tied to its own count, since it has no
write-back; its random run had timed out on the 16th header (8c9c260). The
reconstruction's unit bench has one more run, with write responses up to 1,500 cycles late,
which fails a slot hand-over that opens on any written row and which its other runs and the
top-level runs pass (efc30b8).

Record run
----------

The layout of the merged RTL was built in the project folder with ``make route gds views
route-picture handoff THREADS=4`` and judged by the whole sign-off command with ``--record``
(run pace-and-pictures). Every check passed but ``rebuilt``, whose two Liberty models
differed by one group each from the committed ones (release 1.3's); f42715d renews them,
and fd34274 commits the record. The 17 own checks then passed on the same build, and CI
(``.ci/run`` with an empty ``HOME``) passed on a clean clone of fd34274 in 12 minutes, and
again on 67f0001, after the documents of the release, in 14 minutes.

Release run
-----------

In a clone of fd34274 beside the project folder, with ``build/`` linked to an empty cache
folder, ``make signoff THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` ran as one target
(run release-1.4). It built the layout from synthesis with its GDS, views, picture and
hand-off package, ran the whole sign-off command with ``--release`` and then every own check.
Its final DEF equals the project folder's (MD5 ab3d6665). From the log::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  structure    7 of 7 items passed, 72 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 76 s
    PASS  placement    4 of 4 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  crossings    8 of 8 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 518 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  electrical   19 of 19 items passed, 751 s
    PASS  parasitics   3 of 3 items passed, 755 s
    PASS  corners      11 of 11 items passed, 759 s
    PASS  slack        42 of 42 items passed, 764 s
    PASS  macros       11 of 11 items passed, 1243 s
    PASS  gatesim      24 of 24 items passed, 1262 s
    PASS  rtl          7 of 7 items passed, 1274 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  power        4 of 4 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 1892 s
    PASS  exceptions   3 of 3 items passed, 1959 s
    PASS  constrained  19 of 19 items passed, 1960 s
    PASS  clocks       16 of 16 items passed, 1961 s
    PASS  sdc          21 of 21 items passed, 1961 s
    PASS  routing      5 of 5 items passed, 2059 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 379 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wme: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run. The goals read::

    goals bench_cycles_per_block  20.51 (at most 24)
    goals die_area_um2            59720 (at most 59720)
    goals power_mw                65.712 (at most 86)

The record check found all 19 recorded figures within 2% of run pace-and-pictures', among
them the new ``bench_inter_cycles_per_block`` (16). The lock compared the limits file and the
124 files locked by checksum; the testbench itself is no longer locked. The four committed
views equal the ones just built, and the seven planted faults were each caught on the new
build.

``make signoff`` then ran every own check on the clone's build with the release run's power
table, and ended with this summary and exit status 0, 68 minutes after it started (03:36 to
04:45 UTC)::

    SIGNOFF PASS wme: 31 passed; not applicable: frozen, antenna, levels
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

``check-targets``: SLVT 7.6% (7,835 of 103,578 cells), port registers within 18.5 ps (clk)
and 1.2 ps (hclk) of the mean arrival, utilization 51.5% over the L, the notch empty, and the
flow's scan settings and every stitched chain on its table clock. ``check-gating``: 96.4% of
26,685 registers behind a gate on data, 437 behind nine stall-only gates and 522 on a free
clock. ``check-stall``: every gate enable and every stall, strength, scale and seed path timed
in one cycle, worst +42.3 ps (the strength into the mark stage's product). ``check-abstract``:
646 ports, 0 pins differ. ``check-timing-model`` on the renewed models::

    setup at SS  ports 631  median 0.18 ps  largest 0.76 ps  within 2.0 ps 631
    hold  at FF  ports 631  median 0.18 ps  largest 0.41 ps  within 2.0 ps 631

    port                 flat    model model-flat   (setup at SS, on set_max_delay bounds)
    axr_rready         175.36   175.54     0.18
    rst_n              175.36   508.65   333.29
    scan_in[12]         57.09   372.10   315.01
    scan_out[12]       407.66   384.47   -23.19

``axr_rready`` joins the bounded ports because its worst path is now the one from ``rst_n``
through the AXI read reset synchronizer's asynchronous output; ``scan_en`` is compared again.
``power-table`` matched the run's 65.712 mW to 0.000 mW. Each bad input failed as it must.

Before and after
----------------

Release 1.3's figures are from its release run (run release-1.3), except the workload time,
which is its workload run's 200,952 cycles, rerun this time on tag release-1.3 with
``signoff run --only bench``.

=====================================  ==============  ==============
Figure                                 release-1.3     release-1.4
=====================================  ==============  ==============
cycles a block, reference mix          23.1            20.51
cycles a block, steady inter           19.00           16.00
intra loop after intra / after inter   52 / 54         52 / 52
setup at SS (func)                     +43.0 ps        +42.3 ps
hold at FF, func                       +12.1 ps        +13.1 ps
hold at FF, shift                      +10.1 ps        +11.2 ps
power, reference workload, TT          62.73 mW        65.71 mW
workload time                          189.1 us        168.1 us
workload energy                        11.86 uJ        11.05 uJ
registers at the full rate             1,009           1,014
cells synthesized                      91,216          90,785
cells placed and routed                103,118         103,578
registers                              26,677          26,685
cell area                              17,724.6 um2    17,703.9 um2
hold cells (``report-hold-buffers``)   5,593           5,403
wire length                            694,522 um      668,857 um
static IR drop, VDD                    1.26%           1.35%
mean clock arrival at SS, clk / hclk   317.9 / 339.0   313.9 / 334.7
port registers from the mean, clk      22.2 ps         18.5 ps
SLVT share                             3.1%            7.6%
lines, branches covered                100%, 99.5%     99.5%, 98.9%
mutants caught, all / control          93.3%, 95.0%    93.3%, 90.0%
=====================================  ==============  ==============

The eight new registers are the transforms' row and column counts. The power rose by
3.0 mW because the same workload finishes in 11% less time, and its energy fell by 7%. The
SLVT share rose from 3.1% to 7.6% (7,835 of 103,578 cells), all of it placed by repair; the
worst setup path moved from the AXI write port into the mark stage's strength product. Both
were not traced further.

Worst paths by group
--------------------

The worst paths of each group in the sign-off timing reports of run pace-and-pictures (ps)::

    func, SS, setup
    path delay      53.9  scan_in[12] -> u_regs.read_data_front[12]
    path delay      83.8  scan_en -> u_regs.request_data[10]
    path delay      84.6  scan_en -> u_regs.request_data[31]
    clk             42.3  u_mark.issue_strength[2] -> u_mark.product[14]
    clk             43.6  u_dequant.scaled_coefs[48] -> u_idct.row_half[89]
    clk             45.4  u_dequant.scaled_coefs[64] -> u_idct.row_half[17]
    clk             45.4  axr_rvalid -> u_fetch.beat_data[70]
    hclk           607.6  ahb_haddr[8] -> u_regs.read_data_front[22]

    func, FF, hold
    clk             13.2  axr_arready -> u_fetch.ar_valid
    clk             13.5  u_writeback.response_pointer[3] -> u_recon.g_slot[3].g_row[4].row_pixels[5]
    clk             13.5  u_quant.product_block[37] -> u_quant.drift_block[37]
    hclk            13.1  u_regs.access_address[1] -> u_regs.hresp

    shift, FF, hold
    clk             11.2  axr_arready -> u_fetch.ar_valid
    clk             11.5  u_writeback.response_pointer[3] -> u_recon.g_slot[3].g_row[4].row_pixels[5]
    hclk            13.1  u_regs.access_address[1] -> u_regs.hresp

The new wire from the write master's picture count to the ingress, which the header hold
reads, is not among the worst paths. The path from the write master's response pointer to
the reconstruction's slot rows is the reconstruction's new slot hand-over, at +11.5 ps of
hold in shift.

Hold cells
----------

``report-hold-buffers`` on the release layout::

    class                                buffers   area um2
    SRAM input                                10        0.6
    clk and hclk crossing                     46        3.9
    input port                               455       37.8
    register to register, other gate        1910      118.1
    register to register, same gate            3        0.2
    scan input port to first flop             18        1.3
    scan link, other gate                   1560       98.2
    scan link, same gate, other leaf          83        4.9
    scan link, same leaf                    1318       76.9
    total                                   5403      341.9

Scan chains
-----------

``scan-shift`` traced every chain of the final netlist against ``flow/scan_frozen.txt`` and
shifted 192 bits through each: chains 3 and 9 hold 1,772 flops and are true, chain 12 holds
the 99 ``hclk`` flops and is true through its inverter, chains 0, 10, 11 and 13 hold 1,773
and the others 1,771, all inverted. ``scan-shift: 16 chains, 3072 checks, 0 failures``.

Mutants
-------

The mutants check passed with 28 of 30 and 18 of 20 control mutants caught. Four survive:
``wme_fetch.sv`` line 64 and ``wme_window.sv`` line 60 (not analysed), ``wme_writeback.sv``
line 341 (the write response ready's reset, as in release 1.3) and, new, ``wme_merge.sv``
line 221, ``change_room`` stuck at 1, the guard of the merge's skid entry. Release 1.3's RTL
caught it through its slower inverse transform, which held the dequantizer's ready low. A
trace of a case with write responses 2,500 cycles late (12x3 inter pictures with the
reference intra share) filled the write master's queue for 11,817 cycles and made a residual
wait 7,167 cycles, but the dequantizer's ready was never low: in every waiting cycle the
waiting block's last prediction row stood in the forward transform, which takes no new row
meanwhile, so no later change row exists. That case passed on the mutant and was not kept.
The stream unit bench, whose dequantizer ready is low at random, fails the mutant (change row
682 out of order) and passes the design. Coverage leaves the skid's lines in the merge
uncovered for the same reason.

DRC draws
---------

======================  =======  ===========  =======  =========================
Draw                    Windows  Time         Markers  Stock-block markers, not
                                                       judged
======================  =======  ===========  =======  =========================
release run (no seed)   126      in the run   0        54,708 in 13 rules
``--seed 11``, 3 cores  126      24 minutes   0        58,239 in 13 rules
``--seed 12``, 3 cores  126      31 minutes   0        56,282 in 12 rules
======================  =======  ===========  =======  =========================

The draws with seeds 11 and 12 ran in the project folder on the same layout (equal DEF),
beside the release run. Seeds 2 to 10 were drawn on earlier layouts. Draws may overlap, so
378 or fewer of the 630 windows have been checked on this layout.

Not run
-------

The record was renewed on the project folder's layout before the release run, not on the
clone's after it; the DEFs are equal. The other 252 or more of the 630 DRC windows were not drawn. The pace was checked on one stream; three
inter streams made outside the project's cases ran at 16.00 to 16.04 cycles a block, and the
rest is the window refill's thin lead at that pace. In the simulator of ``tools/README.rst``
the ``reset_clk`` and ``reset_ahb`` cases fail on a ``STATUS`` poll around a reset
(``reset_clk``: register 008 stayed 0, expected 3; ``reset_ahb``: stayed 1, expected 3),
``reset_clk`` with release 1.3's testbench too, each run by hand; the sign-off command runs
the testbench in Verilator, where they pass, and the cause was not analysed. Glitch power is left out of every power figure.
