Second whole sign-off run
=========================

The layout of commit efed7b4 (the notch corner closed, RTL frozen at cdfeed9) was rebuilt at
four threads through routing, GDS and the hand-off views in 16 minutes, and the whole
sign-off command then ran on it with 12 cores (``signoff run signoff/wme.toml -j 12``). It
finished in 110 minutes, most of them in the proof of the final netlist against the RTL
(``rtl``, 109 minutes). This is the first run with a verdict.

Verdict
-------

::

    FAIL  drc          3 of 4 items passed, 3236 s
            fail rule/M6.W.2: 428 of 'Max. vertical width of M6 : 640nm' at (271.57, 20.03)
            in wme, (271.38, 25.43) in wme, (271.57, 41.63) in wme and 425 more; stock blocks
            have none
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wme: run once with --record, and commit it
    SIGNOFF FAIL wme (not signed off): 27 passed; failed: drc, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, size, bench, structure, coverage, placement,
crossings, equiv, grid, lvs, gatesim, electrical, parasitics, corners, slack, macros, power,
mutants, ir, exceptions, constrained, clocks, sdc, routing, rtl and goals.

The DRC markers all sit in the power grid. Each 1.6 um M8 strap is reached from the M5 straps
by stacked vias, and pdngen filled the whole crossing with a 14-row cut array, which leaves
an M6 pad 1.5 um tall where the deck allows 640 nm. Five rows give 0.49 um pads, so the grid
now keeps the stacks to five rows (297fa4a). The record check failed only because no run had
yet been recorded.

Figures
-------

==========================================  ==========  ================
Figure                                      Limit       This run
==========================================  ==========  ================
Setup slack, func, SS                       0           +30.2 ps
Hold slack, func, FF                        0           +10.0 ps
Hold slack, shift, FF                       0           +8.1 ps
Clock arrival at SS, clk and hclk           none        332 ps, 337 ps
Port skew (sign-off's measure)              none        19.0 ps
Static IR drop (TT, 0.7 V)                  3%          1.10%
Power, reference mix (TT)                   none        107.0 mW
Cells synthesized, placed                   100,000     112,019, 131,264
Lines and branches covered                  90%         100%, 99.8%
Mutants caught, all and control             85%, 70%    96.7%, 95.0%
==========================================  ==========  ================

Two mutants survived, and no bench can catch either. Survivor 26 raises the window's
clamped count of rows above the picture's bottom edge from 16 to 20 whenever that edge lies
more than 16 rows below the window's top, which is the usual case. The count is compared
only with a row number of at most 12, so both values give the same rows. Survivor 108 drops the reset of ``response_retire`` in the write-back unit. That
flop copies the write response handshake, whose ``bready`` register is itself cleared by
``rst``, and the fabric holds ``bvalid`` low while ``rst_n`` is low, so it reads zero from
the first cycle of reset on. Both are listed as weaknesses of the mutant bars and not
answered with a test.

The project's own checks on this layout passed but the known one: scan shift through all
16 chains (3,072 checks, 0 failures), SLVT share 3.5%, clk port registers within 7.6 ps of
the mean and hclk within 1.6 ps, utilization 57.5% over the L and 58.9% over its core, and
every floorplan item including the notch (0 cells, straps and wire points). The four-state
reset check failed as before on the netlist in the order ``rst_n`` alone first after
power-up, which the interface does not allow.
