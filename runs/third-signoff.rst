Third whole sign-off run
========================

Two changes followed the second run. The AXI masters now take their inner handshakes from
the registered valid and ready (d7cbaa6), so the reset gating's asynchronous term reaches the
pins and no register, and the grid keeps its M5-to-M8 via stacks to five cut rows (297fa4a),
which shrinks the M6 pads that failed M6.W.2. The layout of 297fa4a was rebuilt from
synthesis at four threads, and the whole sign-off command ran on it with 12 cores and
``--record`` in 96 minutes.

Verdict
-------

::

    PASS  crossings    8 of 8 items passed, 662 s
    PASS  slack        42 of 42 items passed, 2509 s
    PASS  drc          3 of 3 items passed, 2758 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
            note: 54436 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 3067 s
    PASS  rtl          7 of 7 items passed, 5696 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

All 28 checks that apply passed. The record check compared nothing, because this run wrote
the first row of runs/signoff.csv. A second DRC draw on the same layout
(``--only drc --seed 1``, another 126 windows) also passed.

Before and after
----------------

================================================  ================  ================
Figure                                            second-signoff    third-signoff
================================================  ================  ================
DRC markers beyond a stock block's                428 (M6.W.2)      0
Crossings found, of them listed and not proved    366, 245          125, 4
Setup slack, func, SS                             +30.2 ps          +59.0 ps
Hold slack, func FF and shift FF                  +10.0, +8.1 ps    +5.0, +5.0 ps
Clock arrival at SS, clk and hclk                 332, 337 ps       279, 307 ps
Static IR drop (TT, 0.7 V)                        1.10%             1.60%
Power, reference mix (TT)                         107.0 mW          107.5 mW
Cells synthesized, placed                         112,019, 131,264  111,846, 129,413
Cell area, wire length                            20,378 um2,       20,220 um2,
                                                  729 mm            715 mm
================================================  ================  ================

The five-row stacks raised the IR drop by half a point, still well inside 3%. Hold at FF is
the thinnest figure at +5.0 ps, where the flow repaired to a 10 ps margin before routing,
and flat timing at the chip can read a few picoseconds worse than the block alone.

The same two mutants survived as in the second run (26 in the window's row clamp, 108 in
the write-back unit's response reset). Neither changes an output, for the reasons given in
that run's record, and neither is answered with a test.

Own checks
----------

On this layout the scan shift passed through all 16 chains (3,072 checks, 0 failures), SLVT
share is 4.0%, the clk port registers lie within 6.8 ps of their mean arrival (279 ps) and
the hclk ones within 2.6 ps, utilization is 57.1% over the L and 58.6% over its core, and
every floorplan item passed (pins by side, macro orientation, routing layers, the notch free
of cells, straps and wires, every flop a scan flop on a chain). The four-state reset check
passed on the RTL in every order and on the netlist in every order but ``rst_n`` alone
first after power-up, which the interface does not allow. That run stays in as a listed
miss.

Release bars
------------

The same layout then went through ``signoff run signoff/wme.toml -j 12 --release`` in 85
minutes, which applies the release bars and compares the figures with runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
