Hold buffers
============

The signed-off layout of 297fa4a held 10,781 hold buffers, 8% of its 129,413 cells, and met
hold at FF by only +5.0 ps in sign-off. We classed every buffer by the path it sits on
(``make report-hold-buffers``, which follows each buffer's chain to its start and end points
and reads the clock leaf and gate of each register), changed the flow at each cause, and
judged each change on the routed layout's own extraction. Each run below was built from
synthesis at four threads in a build folder of its own. The scripts are those of the commit
named in ``runs.csv``, with the settings that the run's line gives.

The layout of 297fa4a
---------------------

::

    class                                buffers   area um2   power uW
    SRAM input                              1148       99.0      154.5
    clk and hclk crossing                     45        3.9        0.1
    input port                              1029       86.0       89.7
    register to register, other gate        1594      126.0       37.0
    register to register, same gate            8        0.6        0.4
    scan input port to first flop             24        2.1        0.0
    scan link, other gate                   5423      447.6      158.7
    scan link, same gate, other leaf        1456      108.2       78.0
    scan link, same leaf                      54        3.9        2.6
    total                                  10781      877.2      521.1

Power is that of the release run's power check on the same layout (TT, reference mix).
Two thirds of the buffers sat on scan links between flops on different leaves or gates of
the tree. The chains were stitched by location before the tree was built, so a link often
joined two leaves whose clocks differ by up to 18 ps at FF, and a link with a late capture
clock fails hold. The SRAMs' inputs need 50 ps of hold and took one or more buffers each.
Input ports have a least input delay of 0 against the mean clock arrival, so each needs about
25 ps of its own.

Runs
----

====  ==========================================================  ========  =========  ========
Run   Change against the one before                               Hold      Hold       Area
                                                                  cells     FF func,   (um^2)
                                                                            shift, ps
====  ==========================================================  ========  =========  ========
hb1   chains after the tree, a leaf at a time along the curve;    4,090     +10.1,     336
      SRAMs clocked one stage early; hold to 10 ps before         (global   +10.0
      routing (stopped at global routing)                         route)    estimate
hb2   delay cells for hold; hold to 14 ps before routing and      10,375    +15.1,     626
      13.5 ps on the routed layout (stage ``eco``)                          +14.1
hb3   as hb2, but 10 ps before routing and 14 ps after            9,731     +14.8,     586
                                                                            +14.2
hb4   as hb3 with 13.5 ps after routing, and each leaf's flops    7,569     +14.5,     461
      ordered from the latest clock arrival to the earliest                 +12.8
hb5   as hb4 with the tree's skew limit at 15 ps in place of 30   7,242     +14.5,     443
                                                                            +14.3
hb6   as hb4, hold repaired before routing only where it fails    6,393     +14.4,     400
      and not at global routing; SRAMs on the leaf's own level              +13.5
hb7   as hb6 with the SRAMs clocked one stage early again         5,993     +14.6,     372
                                                                            +12.8
====  ==========================================================  ========  =========  ========

Hold figures are the flow's own extraction after the ``eco`` stage at FF, except hb1's. Global
routing ended each run with 2 to 10 gcell edges over the adjusted capacity, all with free
tracks, which ``runs.csv`` counts as no overflow, as for the earlier runs.

What each change did
--------------------

Stitching after the tree, a leaf at a time (hb1), took the scan links that need a buffer from
6,933 to 662 at the old 10 ps margin. Clocking the SRAMs one buffer stage early took their
input buffers from 1,148 to 235. Delay cells cut the cells inserted at the same 10 ps margin
after the tree from 2,174 (hb1) to 1,699 (hb3), since one gives the delay of two or three
buffers.

The new margin then showed a floor. A link between two flops of one leaf has 10 to 14 ps of
hold slack at FF with no skew at all, so a 13.5 ps margin on the routed layout put a delay
cell on 5,671 of them (hb3). Ordering each leaf's flops from the latest clock to the earliest
(hb4) makes every link inside a leaf capture no later than it launches, and took that class
to 3,448.

The estimates before routing read the clocks late. At global routing the mean clock arrival
at FF was 190 ps against 169 ps in the routed layout's extraction, and the port registers
spread 20 ps against 10, so the hold repair there added 1,720 cells (hb4). Repairing hold
before routing only where it fails, and not at global routing, leaves the whole margin to the
routed layout: hb7 ended with 1,576 fewer hold cells than hb4 at the same margin.

A skew limit of 15 ps (hb5) gave 4% fewer hold cells but raised the insertion delay by 37 ps
at FF and the SLVT share from 3.8% to 9.3%, so it was not kept. Clocking the SRAMs one stage
early loads the higher nets of the tree with the SRAMs' wires, which spreads the registers'
arrivals at FF from 12 ps (hb6) to 30 ps (hb7). The port registers stay within 12 ps of the
mean, and hb7 needs 400 fewer hold cells than hb6, so hb7 is the flow that landed.

The ``eco`` stage's first hold pass left a few ends short of the margin (shift at +12.8 ps in
hb4 and hb7), so the landed stage runs the hold repair twice. Each ``eco`` stage placed its
new cells among locked ones and routed their nets again with no router violation, in about
four minutes.

A sign-off timing run (``--only slack``) on hb7's final layout first read hold at FF of
+2.6 ps in func and -6.2 ps in shift, the figures from before the ``eco`` stage: the
``final`` stage still read the detailed-routing database, so the new cells never reached the
DEF. It now reads the ``eco`` database. The shift miss ran from ``scan_in[11]`` into the first
flop of the ``hclk`` chain, whose input delay counts from the mean ``clk`` arrival. The stages
had read their constraints before their parasitics, so the reference register of the port
budgets was chosen on other wires than those it was timed on. Each stage now reads its
constraints again once its parasitics are in.

The classes of the landed flow, on the layout that was signed off, are in the record of the
fourth sign-off run.
