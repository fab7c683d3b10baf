Release 1.3
===========

Release 1.3 is commit 45f62d3. It is a new layout of the same block, built from synthesis on
the frozen floorplan and pins: every stream stage, the AXI read and write units, the ``clk``
side of the register file and each SRAM wrapper's held word load through a clock gate whose
enable is their own load condition (267 gates, 214 of them new), and release 1.2's change to
the register crossing stands in the RTL itself. The outline, pins, pin order, LEF abstract,
register map and scan ports are release 1.2's, and so is each scan chain's clock domain and
``scan_out`` polarity. The testbench, its cases and the model are those of release 1.0.

How it was run
--------------

Three commits came between the gated layout of run stream-gates and the release run, each
from a run of this session:

* The first release run, on a clean clone of 55dcd17, was stopped during its sign-off
  command, when the chains of its layout were traced against release 1.2's: scan
  stitching had given the chains their ports in order of their mean x, so the new
  placement had put the ``hclk`` chain on chain 10 and turned the polarity of chains 3, 4,
  10 and 12 (design review, row 37). 4ca795d and c4943a3 keep each chain's clock and
  polarity from a table of release 1.2's chains and compare every chain with it in
  ``scan-shift``. The layout was built again in the project folder, its models renewed
  (1b4f030) and the record renewed with ``--record --only bench,size,placement,routing,
  power,slack,constrained,exceptions`` (run chains-frozen, committed in c216e7d).
* The second release run, on a clean clone of 466ea89, ended in SIGNOFF FAIL on the
  crossings check alone (6 of 8 items). The ``hclk`` chain now ends on
  ``u_regs.request_data[19]``, and the AHB crossing's qualified entry, which names that
  register, took its path to ``scan_out[12]`` ahead of the entry that lists the chain's
  output. 087b66d puts that entry first. The crossings check alone then passed 8 of 8 on
  the same layout in the project folder. Every other check of that run passed (30 of
  them), and so did all 17 own checks.
* The third release run is the release run below, on a clean clone of 45f62d3, which
  differs from 466ea89 only in ``signoff/wme.toml`` and the specification. Its final DEF
  equals the second run's and the project folder's (MD5 3dbdae8b).

In the clone beside the project folder, with ``build/`` linked to an empty cache folder,
``make signoff THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` ran as one target. It
built the layout from synthesis with its GDS, views, picture and hand-off package, ran the
whole sign-off command with ``--release`` and then every own check.

Verdict
-------

``signoff run signoff/wme.toml -j 12 --release``, run by ``make signoff``, from the log::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 62 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  crossings    8 of 8 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  placement    4 of 4 items passed, 553 s
    PASS  grid         7 of 7 items passed, 702 s
    PASS  parasitics   3 of 3 items passed, 728 s
    PASS  electrical   19 of 19 items passed, 728 s
    PASS  slack        42 of 42 items passed, 731 s
    PASS  corners      11 of 11 items passed, 731 s
    PASS  gatesim      22 of 22 items passed, 802 s
    PASS  macros       11 of 11 items passed, 889 s
    PASS  rtl          7 of 7 items passed, 1002 s
            note: not a full proof: 1343 of 81048 compare points rest on 20000 random cycles (u_dequant.product[100], u_dequant.product[101], u_dequant.product[102] and 1340 more)
    PASS  power        4 of 4 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1085 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1354 s
    PASS  routing      5 of 5 items passed, 1492 s
    PASS  exceptions   3 of 3 items passed, 1525 s
    PASS  constrained  19 of 19 items passed, 1526 s
    PASS  clocks       16 of 16 items passed, 1526 s
    PASS  sdc          21 of 21 items passed, 1526 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 337 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wme: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run.

Goals and faults
----------------

The goals held the power, the cycles a block and the die to their bars::

    goals bench_cycles_per_block  23.1 (at most 24)
    goals die_area_um2            59720 (at most 59720)
    goals power_mw                62.729 (at most 86)

The record check found every recorded figure within 2% of run chains-frozen's. The lock
check compared the limits file, the testbench and its 126 locked files (0 missing or
changed). The four committed views (LEF, both Liberty models, pin table) equal the ones
just built, and the seven planted faults were each caught on the new build::

    abstract_layer      exited with 1 and printed 'FAIL  pins'
    unreset_register    exited with 2 and printed 'enc_valid failed'
    swapped_scan_link   exited with 2 and printed 'chain 5: netlist has'
    ungated_register    exited with 2 and printed 'fit no group'
    model_hold_arc      exited with 2 and printed 'FAIL  par_level[0]'
    stall_two_cycles    exited with 2 and printed 'not a one-cycle path'
    upside_down_bank    exited with 2 and printed 'FAIL  macro_orientation'

The ``rebuilt`` check found the committed LEF and pin table equal to the built ones and 0
entries of either Liberty model different. The ``[frozen]`` check has nothing to compare, since release 1.3 is a new layout and
the configuration freezes no placement. The pins stage still holds every pin where release
1.0 placed it, and ``check-abstract`` compares the LEF with the layout and the netlist.

Before and after
----------------

Release 1.2's figures are from its release run (run release-1.2) and, for power by unit and
the hold cells by class, from release 1.2 rebuilt from its tag (run release-1.2-rebuilt,
below).

=====================================  ==============  ==============
Figure                                 release-1.2     release-1.3
=====================================  ==============  ==============
setup at SS (func)                     +62.7 ps        +43.0 ps
hold at FF, func                       +13.5 ps        +12.1 ps
hold at FF, shift                      +12.2 ps        +10.1 ps
power, reference workload, TT          92.93 mW        62.73 mW
registers at the full rate             20,513          1,009
clock gates                            53              267
cells synthesized                      110,653         91,216
cells placed and routed                120,891         103,118
registers                              26,677          26,677
cell area                              19,487.3 um2    17,724.6 um2
hold cells (``report-hold-buffers``)   3,251           5,593
wire length                            753,595 um      694,522 um
static IR drop, VDD                    1.30%           1.26%
mean clock arrival at SS, clk / hclk   295.1 / 321.5   317.9 / 339.0
port registers from the mean, clk      22.5 ps         22.2 ps
SLVT share                             4.3%            3.1%
utilization over the L                 55.5%           51.5%
cycles a block, reference mix          23.1            23.1
=====================================  ==============  ==============

The registers stay at 26,677 and the cell area at 17,725 um2 is under the bar of 19,700,
because the hold multiplexers that the exact enables replace outweigh the new gates. The
worst setup paths are port paths into the AXI units, as in release 1.2: ``axw_awready``
through its input buffer, a hold cell and six gates into the write-back unit's address
pointer, and ``axr_rvalid`` into the fetch unit's beat registers. The cause of their
19.7 ps loss against release 1.2 was not traced.

Power by group and by unit
--------------------------

``make power-table`` on the release run and on run release-1.2-rebuilt (mW)::

    group                     release-1.2  release-1.3
    total                          92.932       62.729
      SRAM instances               12.452       12.424
      fixed SRAM, 3 mW each        24.000       24.000
      sequential                   33.015       12.872
      clock                        14.458        5.353
      combinational                 9.006        8.080
      leakage (in the above)        1.210        1.202

    unit              registers  full rate 1.2  full rate 1.3   mW 1.2   mW 1.3
    u_window               2594           2594            118    9.414    6.863
    u_ingress               838            838            135    5.196    4.522
    u_recon                2526           2526             11    5.582    3.039
    u_interp               3561           3561             10    5.499    2.842
    u_idct                 1787             50             50    2.279    2.290
    u_fdct                 2762              8              8    1.674    1.696
    u_merge                2967           2967            144    3.891    1.139
    u_quant                1050              0              0    0.803    0.792
    u_fetch                2169           2169            267    2.855    0.608
    u_dequant               623              0              0    0.525    0.532
    u_mark                 1012           1012              5    1.480    0.442
    u_intra                1536           1536              9    2.172    0.330
    u_writeback            1151           1151            116    1.517    0.272
    u_jnd                   728            728              7    0.964    0.105
    u_regs                 1360           1360            116    1.734    0.104
    clock tree                -              -              -   14.322    5.052
    unnamed logic             -              -              -    6.565    6.516
    repair cells              -              -              -    2.247    1.340
    hold cells                -              -              -    0.110    0.122

The table's sum matched the run's total to 0.000 mW in both runs. The 1,009 registers at
the full rate are those that ``check-gating`` lists as seeing every edge (959 by
structure: synchronizers, the reset pipeline, the stall registers, the ``hclk`` side, the
port registers and the valid bits, pointers and counters that other units clear in any
cycle), and the registers behind the nine stall-only gates, which the workload never
closes. The transforms and quantizers gated on their data before release 1.3 and are
unchanged. The clock tree fell from 14.3 to 5.1 mW, since the tree below a closed gate
stops with it.

Worst paths by group
--------------------

The worst paths of each group in the sign-off timing reports (ps)::

    func, SS, setup
    path delay     47.0  scan_in[12] -> u_regs.read_data_front[23]
    path delay     77.5  scan_en -> u_regs.read_data_front[26]
    path delay     90.5  scan_en -> u_regs.request_data[19]
    path delay     91.8  scan_en -> u_regs.request_address[2]
    path delay     92.0  scan_en -> u_regs.request_write
    clk            43.0  axw_awready -> u_writeback.address_pointer[2]
    clk            50.6  axr_rvalid -> u_fetch.beat_error
    clk            50.8  axw_awready -> u_writeback.address_pointer[1]
    clk            54.2  axr_rvalid -> u_fetch.beat_data[102]
    clk            56.4  u_idct.column_half[84] -> u_idct.residual[41]
    hclk          566.7  ahb_hsel -> u_regs.read_data_front[27]
    hclk          568.8  ahb_hsel -> u_regs.read_data_front[11]
    hclk          570.6  ahb_hsel -> u_regs.read_data_front[7]
    hclk          570.8  ahb_hsel -> u_regs.read_data_front[16]
    hclk          571.2  ahb_hsel -> u_regs.read_data_front[5]

    func, FF, hold
    clk            12.1  u_merge.emit_beat[2] -> u_ingress.delay.u_macro
    clk            12.9  u_recon.edge_bottom[57] -> u_intra.topline.u_macro
    clk            13.1  u_recon.edge_bottom[48] -> u_intra.topline.u_macro
    clk            13.3  u_merge.g_entry[0].g_row[0].g_block.row_block[27] -> u_merge.enc_side[23]
    clk            13.5  u_merge.g_entry[0].g_row[0].g_block.row_block[48] -> u_merge.enc_side[44]
    hclk           13.0  ahb_hwdata[21] -> u_regs.request_data[21]
    hclk           13.7  u_regs.request_data[6] -> u_regs.request_data[4]
    hclk           14.2  ahb_hwdata[2] -> u_regs.request_data[2]
    hclk           14.3  u_regs.request_write -> u_regs.request_data[13]
    hclk           14.4  u_regs.u_hclk_reset.sync_n[0] -> u_regs.u_hclk_reset.sync_n[1]

    shift, FF, hold
    clk            10.1  u_merge.emit_beat[2] -> u_ingress.delay.u_macro
    clk            10.9  u_recon.edge_bottom[57] -> u_intra.topline.u_macro
    clk            11.1  u_recon.edge_bottom[48] -> u_intra.topline.u_macro
    clk            11.3  u_merge.g_entry[0].g_row[0].g_block.row_block[27] -> u_merge.enc_side[23]
    clk            11.5  u_merge.g_entry[0].g_row[0].g_block.row_block[48] -> u_merge.enc_side[44]
    hclk           13.0  ahb_hwdata[21] -> u_regs.request_data[21]
    hclk           13.7  u_regs.request_data[6] -> u_regs.request_data[4]
    hclk           14.2  ahb_hwdata[2] -> u_regs.request_data[2]
    hclk           14.3  u_regs.request_write -> u_regs.request_data[13]
    hclk           14.4  u_regs.u_hclk_reset.sync_n[0] -> u_regs.u_hclk_reset.sync_n[1]

The ``clk`` setup paths are port paths into the AXI units through hold cells, and the
first register-to-register path is in the inverse transform at +56.4 ps. The path delay
group holds the bounded ports in func mode: ``scan_in[12]`` to the first flop of the
``hclk`` chain, which now lies 47.0 ps inside its bound, and ``scan_en`` into the ``hclk``
registers. The worst hold ends in func and in shift are SRAM inputs of the coefficient delay
and of the top-edge line; shift reads 2.0 ps less there than func.

Hold cells
----------

``report-hold-buffers`` on both layouts:

==================================  ===========  ===========
Class                               release-1.2  release-1.3
==================================  ===========  ===========
SRAM input                          79           46
SRAM output                         1            10
clk and hclk crossing               41           46
input port                          501          524
register to register, other gate    884          1,879
register to register, same gate     17           6
scan input port to first flop       16           14
scan link, other gate               382          980
scan link, same gate, other leaf    231          59
scan link, same leaf                1,099        2,029
total                               3,251        5,593
area                                209.4 um2    354.4 um2
==================================  ===========  ===========

The growth is in the classes between gates. About 1,700 bits pass from one gated group into
the next, and the two ends of each such path sit on leaves of different gates, whose
arrivals differ at FF, so hold repair buffers them; the scan links follow the same leaves.
The hold cells draw 0.12 mW. Run stream-gates, with the chains stitched in the old order,
had 6,072.

Scan chains
-----------

``scan-shift`` traced every chain of the final netlist, compared its clock and polarity with
``flow/scan_frozen.txt`` (written by ``make freeze-scan`` from release 1.2's final layout,
rebuilt from its tag) and shifted 192 bits through each::

    chain  3 clk  length  1772 ... scan_out true
    chain  9 clk  length  1772 ... scan_out true
    chain 12 hclk length    99 ... scan_out true
    (the other 13 chains: clk, 1,771 flops, scan_out inverted)
    scan-shift: 16 chains, 3072 checks, 0 failures

as release 1.2 had them. The ``hclk`` chain keeps 99 flops and is true through an inverter
ahead of its ``scan_out`` buffer (``scan_polarity_12``), since 99 inverting flops alone
would turn it. ``scan-shift-bad`` failed a copy of the table with chain 12 turned, on chain
12 alone, and a netlist with one flop taken out of chain 5, on chain 5 alone. The traced
chains of the first release run's layout failed the table on chains 3, 4, 10 and 12.

DRC draws
---------

======================  =======  ===========  =======  =========================
Draw                    Windows  Time         Markers  Stock-block markers, not
                                                       judged
======================  =======  ===========  =======  =========================
release run (no seed)   126      in the run   0        56,766 in 13 rules
``--seed 9``, 6 cores   126      14 minutes   0        58,367 in 13 rules
``--seed 10``, 6 cores  126      14 minutes   0        57,235 in 13 rules
======================  =======  ===========  =======  =========================

The draws with seeds 9 and 10 ran in the project folder on the same layout (equal DEF),
side by side, before the release run. Seeds 2 to 8 were drawn on the layouts of releases
1.0 to 1.2. Draws may overlap, so 378 or fewer of the 630 windows have been checked on this
layout.

make signoff and the own checks
-------------------------------

``make signoff`` then ran every own check on the clone's build with the release run's power
table, and ended with this summary and exit status 0, 56 minutes after it started
(18:57 to 19:53 UTC)::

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

The four-state reset check passed on the RTL, its synthesized netlist and the final netlist
in all three orders. The power-up case passed on the RTL (16,384 forced states and phases
with ``hclk`` running and as many with it stopped) and on both netlists, and failed release
1.1's crossing, as it must. ``check-targets``: SLVT 3.1% (3,185 of 103,118 cells), port
registers within 22.2 ps (clk) and 2.3 ps (hclk) of the mean arrival, utilization 51.5%
over the L, the notch empty. ``check-gating``: 96.4% of 26,677 registers behind a gate on
data, 437 behind nine stall-only gates and 522 on a free clock, each group with its reason,
and every gate's test enable is ``scan_en``. ``check-stall``: all 267 gate enables and every
stall, strength, scale and seed path timed in one cycle, worst +69.1 ps (the quantizer scale),
and +109.6 ps on the gate enables. ``check-abstract``: 646 ports, 0 pins differ.
``check-timing-model`` on the renewed models::

    setup at SS  ports 631  median 0.25 ps  largest 0.90 ps  within 2.0 ps 631
    hold  at FF  ports 631  median 0.17 ps  largest 0.38 ps  within 2.0 ps 631

    port                 flat    model model-flat   (setup at SS, on set_max_delay bounds)
    rst_n              199.52   536.85   337.33
    scan_en             80.89    92.48    11.59
    scan_in[12]         50.68   368.93   318.25
    scan_out[12]       433.67   414.48   -19.19

``power-table`` matched the run's 62.729 mW to 0.000 mW. Each bad input failed as it must.

Release 1.2 rebuilt from its tag
--------------------------------

To measure the 'before' columns by unit, tag release-1.2 was cloned beside the project and
built with ``make route gds views handoff eco-layout THREADS=4`` from an empty build folder
(run release-1.2-rebuilt). Its ECO'd final DEF equals the release 1.2 run's (MD5
aaf63e1b), its four committed views equal the ones built, and the sign-off command's power
check alone (``--only power``) read 92.932 mW, as in the release 1.2 run. The power table by
unit above and the hold-cell classes are from that build. Its chain trace wrote
``flow/scan_frozen.txt``.

Not run
-------

The record was renewed on the project folder's layout before the release run, not on the
clone's after it; the DEFs are equal. The other 252 of the 630 DRC windows were not drawn.
Three mutants survive the testbench (mutants check: 28 of 30, and 19 of 20 of the control
mutants, with 2 proved equivalent and 1 set aside by the command's rule). The one at
``wme_writeback.sv`` line 341 takes the reset off the write response ready register; read
from the RTL, the port stays low while ``rst_n`` is low, through its own reset synchronizer,
and rises a cycle or two early after the release, when the fabric has no response to give,
so no output that the interface document defines tells it apart. It was not simulated. The
two in the clamps at ``wme_fetch.sv`` line 64 and ``wme_window.sv`` line 60 were not
analysed, and no mutant has a better test, since the testbench and its cases are locked. The review's findings 26, 27 and 29 (design review) have no test in the project.
Glitch power is left out of every power figure, since the activity comes from a run without
cell delays.
