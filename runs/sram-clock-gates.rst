SRAM clock gates
================

Release 1.0 drew 107.4 mW on the reference workload (run release-1.0). ``make power-table``
on that run split it by group and unit (the tables stand in the specification, Power at the
workload). The largest share that the design can change was the SRAMs' own 26.8 mW. The kit's
model charges 1.345 pJ on each clock edge whatever the enable, and the simulation of the
workload gave these enable duties:

==========================  ======  =========
Macro                       Enable  mW
==========================  ======  =========
window banks (each)         46%     2.86
write-back buffers (each)   34%     2.86
top-edge line               4%      2.86
coefficient delay, read     69%     2.86
coefficient delay, write    69%     2.86
==========================  ======  =========

Clocking each macro only in cycles that use it should save about 14.4 mW. Each SRAM wrapper
now clocks its macro through an ICG enabled by the macro's enable (one a port for the
register file), with ``scan_en`` as the test enable (commit a31e085). The wrapper's held word
stays on the free clock. The bench's 15 runs passed on the new RTL. Each run below was built
from synthesis at four threads, and the figures at the ``eco`` stage are the flow's own. sg1
and sg2 ran the tree stage of a31e085's RTL with the gate's cell and lead that their lines
give, before the tree stage of e7ca838 landed.

Runs
----

====  ==========================================================  ========  ===========  =========
Run   Change against the one before                               Hold      Setup SS,    Hold FF
                                                                  cells     hold FF      SRAM
                                                                            (ps, eco)    inputs
====  ==========================================================  ========  ===========  =========
sg1   RTL gates, ICGx2 hung where the SRAM lead buffer stood      8,844     +44.8,       623
                                                                            +16.2/+14.4
sg2   gates sized to ICGx5 and hung two levels above the leaf     8,833     +29.7,       219
                                                                            +15.8/+14.7
sg3   hold repaired on the routed layout only where it misses     3,853     +30.4,       176
      the margin; setup repaired there to +30 ps                            +13.7/+13.4
sg4   pins held at release 1.0's places (commit ccede97)          3,244     +61.3,       79
                                                                            +13.6/+13.4
====  ==========================================================  ========  ===========  =========

Hold at FF is given for func and shift.

sg1. The ICGx2 drives the macro's 25 fF clock pin much more slowly than the BUFx12 that
stood there. At FF the window bank 0 clock arrived at 222 ps against 170 ps on the release
layout, so the lead that had kept the SRAM inputs nearly free of hold cells was gone, and
``report-hold-buffers`` counted 623 buffers on SRAM inputs against 94. The review of the
change (design review, row 23) found the same in a trial swap on the release layout.

sg2. ICGx5 on the net two levels above the nearest leaf brought the SRAM inputs back to
219 hold cells. The total barely moved, and the worst setup on the flow's extraction fell to
+29.7 ps. That path is the quantizer scale into its products, launched at 329.9 ps and
captured at 280.6 ps at SS, the path that the release run also had worst.

sg3. The hold repair on the routed layout had padded every end that met its 13.5 ps margin
narrowly, against coupling and variation, which no limit asks for. Repairing only the ends
that miss the margin (the router's option, kept with the tools) took the hold cells from
8,833 to 3,853. Setup repair on the routed layout now aims at the specification's +30 ps,
where it had aimed at 0. The sign-off command run with ``--only power,slack,electrical``
on this layout gave::

    PASS  electrical   19 of 19 items passed, 1590 s
    PASS  slack        42 of 42 items passed, 1596 s
    PASS  power        4 of 4 items passed, 1753 s

    power  93.1 mW (instance table 69.1 mW, plus 24.0 mW for the eight SRAMs)
    setup  +36.4 ps func SS
    hold   +12.8 ps func FF, +10.8 ps shift FF

sg4. The new netlist moved the AHB and AXI pins by up to 2 um inside their regions, since
the placer's choice there follows the netlist. The pins stage now moves every pin to where
the pin table of release 1.0's layout has it (``flow/pins_frozen.txt``, written by ``make
freeze-pins``), and the LEF abstract and the pin table of this layout equal release 1.0's.
Only the two timing models changed. Its hold cells by class::

    class                                buffers   area um2
    SRAM input                                79        4.7
    SRAM output                                1        0.1
    clk and hclk crossing                     41        2.6
    input port                               500       38.7
    register to register, other gate         881       58.2
    register to register, same gate           17        1.0
    scan input port to first flop             16        1.3
    scan link, other gate                    382       24.8
    scan link, same gate, other leaf         231       13.7
    scan link, same leaf                    1096       63.9
    total                                   3244      209.0

The sign-off figures of sg4 are those of the release 1.1 run record. Its power, from the
sign-off command's power check (``--only`` run with ``--record``, the same layout and workload
as release 1.0) and ``make power-table``, against release 1.0:

==================================  ===========  ===========  ========
Group (mW)                          release-1.0  sg4          Change
==================================  ===========  ===========  ========
total                               107.4        92.9         -14.5
SRAMs, the kit's model              26.8         12.5         -14.3
SRAMs, 3 mW each                    24.0         24.0         0
registers (sequential)              32.9         33.0         +0.1
clock tree and gates                14.5         14.5         0
logic (combinational)               9.2          9.0          -0.2
hold cells (in the groups above)    0.26         0.11         -0.15
==================================  ===========  ===========  ========

The SRAM gates gave 14.3 mW, close to the 14.4 mW that the enable duties predicted, and the
hold repair that stops at the margin 0.15 mW. Both stay. The clock tree did not move, since
the nine SRAM gates took the places of the nine lead buffers in the tree.

What moved between the third and fourth sign-off runs
------------------------------------------------------

Worst setup at SS went from +59.0 ps (third sign-off run, 297fa4a) to +45.7 ps (fourth,
6d4607f, the release 1.0 layout), and the clk port registers' spread about the mean arrival
from 6.8 to 16.0 ps. We rebuilt 297fa4a at four threads, checked that its synthesized netlist
and placed DEF equal the release build's byte for byte and that it reproduces the third run's
figures, and timed both final layouts at SS as the sign-off timer does.

The worst path is a different path on each layout. The AXI read input paths that limited
the third layout gained slack: ``axr_rvalid`` to ``u_fetch.beat_data[36]`` went from +59.0 to
+132.1 ps, because the new flow repairs hold before routing only where it fails (one HB3xp67
of 57.5 ps in place of four buffers of 94.2 ps), and because its capture clock arrives
10.7 ps later (below). The quantizer scale broadcast, ``u_quant.lookup_scale[40]`` to
``u_quant.product_high[68]``, lost 46.4 ps (+92.1 to +45.7), 45.1 ps of it in the data path
with its clocks unchanged. In the release build the setup repair at global routing, which
runs with a margin of 0, put six cells of that adder tail back from SLVT to LVT and stopped
at +30.1 ps on its estimates, while in the third build the same command made four more of
them SLVT and ended at +53.5 ps. With no margin, a path that meets timing keeps only what the
sizer's area recovery leaves it.

The spread comes from the SRAM clock lead (``macro_clock_lead 1``, commit b1e6f2d). The four
window bank buffers moved onto ``clknet_4_1_0_clk``, whose driver went from 3 to 7 loads, and
the two write-back buffers onto ``clknet_leaf_10_clk`` (2 to 4 loads). The 137 port registers
below the first net arrive 9.1 to 12.3 ps later and the 28 below the second 12.4 to 15.7 ps
later, so ``u_fetch.axr_arlen[5]`` went from 285.6 to 296.9 ps, 16.0 ps from a mean that
moved by only 1.8 ps. The same load moved the AXI read paths' capture clock.

The same paths move again in this release. The SRAM gates hang two levels above the leaf
and load those higher nets, and the routed setup repair now aims at +30 ps. No rebuild with
one of these changes alone was made, and only func at SS was compared.

Not run
-------

The sign-off command's clock, constraint and layout checks ran on sg4 in the release run
only. The AXI read input ports' hold cost of the later capture clock was not measured. The
SRAM figures rest on typical-only macro models and are estimates.
