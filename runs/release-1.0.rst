Release 1.0
===========

Release 1.0 is commit 670f9ec. It adds to the signed-off layout of 6d4607f (run record
fourth-signoff) the timing-model check, Liberty models written with each cell input timed
alone, and four more planted faults, so that each of the project's own checks is seen to
fail on a bad input in every whole sign-off run. Nothing that feeds the layout changed.

670f9ec was cloned into a fresh folder beside the project folder, so that the lock check
compares, with an empty build folder. ``make THREADS=4 route gds views route-picture
handoff`` built the layout from synthesis, its GDS, the views and the hand-off package in
16 minutes. The whole sign-off command then ran on it with ``--release`` and 12 cores in
111 minutes, while the project's own checks and the first extra DRC draw ran beside it on
the remaining cores.

Verdict
-------

``signoff run signoff/wme.toml --release -j 12``, from the report's summary lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 105 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  bench        15 of 15 items passed, 123 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  placement    4 of 4 items passed, 358 s
    PASS  crossings    8 of 8 items passed, 501 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  grid         7 of 7 items passed, 888 s
    PASS  lvs          7 of 7 items passed, 1131 s
    PASS  gatesim      22 of 22 items passed, 1301 s
    PASS  macros       11 of 11 items passed, 1606 s
    PASS  electrical   19 of 19 items passed, 2060 s
    PASS  parasitics   3 of 3 items passed, 2070 s
    PASS  slack        42 of 42 items passed, 2082 s
    PASS  corners      11 of 11 items passed, 2082 s
    PASS  power        4 of 4 items passed, 2131 s
    PASS  mutants      2 of 2 items passed, 2431 s
    PASS  drc          3 of 3 items passed, 2451 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2744 s
    PASS  exceptions   3 of 3 items passed, 4229 s
    PASS  constrained  19 of 19 items passed, 4232 s
    PASS  clocks       16 of 16 items passed, 4232 s
    PASS  sdc          21 of 21 items passed, 4233 s
    PASS  routing      5 of 5 items passed, 4981 s
    PASS  rtl          7 of 7 items passed, 5657 s
            note: not a full proof: 1348 of 81036 compare points rest on 20000 random
            cycles (u_dequant.product[100], u_dequant.product[101], u_dequant.product[102]
            and 1345 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 997 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wme: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run, with no check left out. The lock check compared
the limits file with the locked one (0 of 1 locked files missing or changed). The record
check compared all 16 figures with runs/signoff.csv, and each equals the figure recorded by
fourth-signoff: setup +45.7 ps at SS, hold +13.6 ps at FF, 19,755 um2 of cells, 758 mm of
wire, 107.4 mW, 23.1 cycles a block. The four committed views (LEF, both Liberty models, the
re-encoder pin table) equal the ones just built. The seven faults were each caught::

    upside_down_bank    exited with 2 and printed 'FAIL  macro_orientation'
    ungated_register    exited with 2 and printed 'fit no group'
    abstract_layer      exited with 1 and printed 'FAIL  pins'
    model_hold_arc      exited with 2 and printed 'FAIL  par_level[0]'
    stall_two_cycles    exited with 2 and printed 'not a one-cycle path'
    swapped_scan_link   exited with 2 and printed 'chain 5: netlist has'
    unreset_register    exited with 2 and printed 'enc_valid failed'

The equivalence of the final netlist with the RTL is a proof except for 1,348 of 81,036
compare points in the dequantizer's products, which rest on 20,000 random cycles; the check
passes with that note, as in the earlier runs.

Worst paths by group
--------------------

The five worst paths of each group in the sign-off timing reports (ps)::

    func, SS, setup
    clk            45.7  u_quant.lookup_scale[40] -> u_quant.product_high[68]
    clk            47.2  u_quant.lookup_scale[84] -> u_quant.product_high[137]
    clk            51.3  u_quant.lookup_scale[77] -> u_quant.product_low[142]
    clk            52.8  u_quant.lookup_scale[2] -> u_quant.product_low[22]
    clk            55.1  u_quant.lookup_scale[107] -> u_quant.product_low[190]
    hclk          569.5  ahb_haddr[6] -> u_regs.read_data_front[15]
    hclk          569.8  ahb_haddr[6] -> u_regs.read_data_front[11]
    hclk          571.0  ahb_haddr[6] -> u_regs.read_data_front[10]
    hclk          571.8  ahb_haddr[6] -> u_regs.read_data_front[8]
    hclk          572.3  ahb_haddr[6] -> u_regs.read_data_front[29]
    path delay     58.0  scan_in[11] -> u_regs.request_data[9]
    path delay    104.1  scan_en -> u_regs.u_up_sync.stage1
    path delay    108.9  scan_en -> u_regs.request_address[2]
    path delay    109.9  scan_en -> u_regs.request_data[28]
    path delay    110.1  scan_en -> u_regs.read_data_front[23]

    func, FF, hold
    clk            15.6  u_fdct.transpose[3][1][0] -> u_fdct.transpose[2][2][0]
    clk            15.6  axr_rdata[32] -> u_fetch.beat_data[32]
    clk            15.8  axr_rdata[113] -> u_fetch.beat_data[113]
    clk            16.0  u_fdct.horizontal_block[35] -> u_window.slot_block[3][35]
    clk            16.0  axr_rdata[77] -> u_fetch.beat_data[77]
    hclk           15.0  u_regs.read_data_front[10] -> u_regs.read_data_front[3]
    hclk           15.1  u_regs.read_data_front[3] -> u_regs.read_data_front[8]
    hclk           15.1  u_regs.read_data_front[17] -> u_regs.read_data_front[27]
    hclk           15.2  u_regs.read_data_front[18] -> u_regs.read_data_front[19]
    hclk           15.3  u_regs.read_data_front[26] -> u_regs.request_data[26]

    shift, FF, hold
    clk            13.6  u_fdct.transpose[3][1][0] -> u_fdct.transpose[2][2][0]
    clk            13.6  axr_rdata[32] -> u_fetch.beat_data[32]
    clk            13.8  axr_rdata[113] -> u_fetch.beat_data[113]
    clk            14.0  u_fdct.horizontal_block[35] -> u_window.slot_block[3][35]
    clk            14.0  axr_rdata[77] -> u_fetch.beat_data[77]
    hclk           15.0  u_regs.read_data_front[10] -> u_regs.read_data_front[3]
    hclk           15.1  u_regs.read_data_front[3] -> u_regs.read_data_front[8]
    hclk           15.1  u_regs.read_data_front[17] -> u_regs.read_data_front[27]
    hclk           15.2  u_regs.read_data_front[18] -> u_regs.read_data_front[19]
    hclk           15.3  u_regs.read_data_front[26] -> u_regs.request_data[26]

The paths are those of fourth-signoff, path for path and to the tenth of a picosecond. Setup
binds on the quantizer scale's broadcast into the 16x15 products, with 15.7 ps over the
+30 ps sign-off margin; hold binds on input ports at their least input delay and on links
inside the transposes, at the margin that the ``eco`` stage repaired to. The path delay
group holds the scan ports' bounds in func mode, which the sign-off timer reads against
``set_max_delay``.

DRC draws
---------

======================  =======  ===========  =======  =========================
Draw                    Windows  Time         Markers  Stock-block markers, not
                                                       judged
======================  =======  ===========  =======  =========================
release run (no seed)   126      41 minutes   0        54,741 in 13 rules
``--seed 3``, 2 cores   126      90 minutes   0        54,302 in 13 rules
``--seed 4``, 12 cores  126      21 minutes   0        53,835 in 13 rules
======================  =======  ===========  =======  =========================

Each draw ran ``signoff run signoff/wme.toml --only drc --seed N`` with its own output folder
on the release layout, and each passed its 3 items (GDS wires, GDS cells, deck). The seed 3
draw shared the machine with the release run. A first seed 4 draw on 3 cores was stopped
after 8 minutes, once the release run had ended, and started again on 12. Draws may
overlap, so 378 or fewer of the 630 windows have been checked on this layout.

Hand-off checks on the release package
--------------------------------------

On the package that ``make handoff`` built in the same folder:

``make check-abstract`` passed every item, and failed both bad abstracts::

    pass  supplies             LEF VDD VSS, DEF VDD VSS
    pass  ports                646 in the LEF, 646 in the DEF, 646 in the netlist
    pass  pins                 0 differ
    pass  outline              SIZE 345.6 BY 172.8
    pass  obstructions         layers not covered over the L:
    pass  notch_free           layers with an obstruction in the notch:
    0 failed

``make check-timing-model`` (six minutes) timed both Liberty models in the context of ports
and compared them with the flat netlist and its SPEF::

    setup at SS  ports 631  median 0.16 ps  largest 0.70 ps  within 2.0 ps 631
    hold  at FF  ports 631  median 0.10 ps  largest 0.42 ps  within 2.0 ps 631

    setup at SS on set_max_delay -ignore_clock_latency bounds, listed and not compared
    port                 flat    model model-flat
    rst_n              165.92   466.33   300.41
    scan_in[11]         56.70   342.66   285.96
    scan_out[11]       411.86   389.50   -22.36

    clock insertion without the derates (ps)
    clock corner  flat min model min  flat max model max
    clk   SS        230.97    231.11    308.37    308.49
    hclk  SS        301.47    301.46    314.25    314.24
    clk   FF        139.94    140.00    182.80    182.96
    hclk  FF        175.27    175.29    183.72    183.76

    the models agree with flat timing within 2.0 ps

``make check-timing-model-bad`` then failed the FF model with the hold arc of
``par_level[0]`` raised by 20 ps (``FAIL  par_level[0]  hold at ff: flat 28.04, model 7.94,
-20.10 ps``), as it must. What remains below 2 ps is the models' own table lookup of the
port drivers and loads. The three listed ports end on bounds that leave the clock insertion
out, while a Liberty check arc holds it (doc/integration.rst, Timing models).

Own checks on the release layout
--------------------------------

With the release run's SS parasitics and power table, the project's own checks of
``make signoff`` gave the figures of fourth-signoff again: the scan shift passed through all
16 chains (3,072 checks, 0 failures); SLVT share 5.8% (7,384 of 126,834 cells); clk port
registers within 16.0 ps of their mean arrival of 280.9 ps and hclk ones within 2.7 ps of
309.6 ps; utilization 56.1% over the L and 57.5% over its core; every floorplan item passed;
21,462 of 26,676 registers (80.5%) behind 44 clock gates, and every ungated one in its listed
group; every stall and broadcast path timed in one cycle, worst +45.7 ps (quantizer scale),
stall registers +284.3 ps; 8,149 hold cells of 496.4 um2 and 259.7 uW at TT. The gating,
stall, hold-cell and abstract checks each failed their bad inputs, as they must.

The four-state reset check passed on the RTL in every order and on the netlist in two of
three; it failed, as before, on the netlist with ``rst_n`` alone first after power-up
(``par_ready failed 108 times, first at 39.564 ns``), which the interface does not allow.
That run stays in as the listed miss in signoff/pending.

CI (``make ci``) passed from a clean clone of 670f9ec with an empty HOME, on this machine, in
about 22 minutes.

What was not run
----------------

DRC is judged on a sample of the die's 10 um windows, 378 or fewer of 630 on this layout.
Paths through the SRAMs, their power and their share of the IR drop rest on the kit's
typical-only SRAM views and are estimates. The equivalence check leaves 1,348 compare points
to random simulation. The two surviving mutants (26 in the window's row clamp, 108 in the
write-back unit's response reset) change no output and have no test. No flat timing of the
block inside a chip was run; the timing-model check stands in for the chip's view of it.
