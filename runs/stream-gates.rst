Stream stages gated on their data
=================================

Release 1.2 drew 92.9 mW on the reference workload, and 20,512 of its 26,677
registers saw every clock edge, because the stage gates of the stream units
opened on the stall alone. The RTL of 997e8ec gates every stream stage, the AXI
read and write units, the ``clk`` side of the register file and each SRAM
wrapper's held word on its own load condition (267 gates, 214 new), and drops
the hold multiplexers that the exact enables replace. The checks of 0956e78
count the registers that still see every edge and time every gate's enable in
one cycle. The layout was built from synthesis on the frozen floorplan and
pins at four threads (``make route gds views route-picture handoff``, 8
minutes), and its Liberty models came out byte for byte equal to those of an
earlier build of the same commit.

The sign-off command ran on this layout with ``--record`` and ``--only
bench,size,placement,routing,power,slack,constrained,exceptions`` (run
stream-gates, the record committed in 4085bb1)::

    PASS  bench        15 of 15 items passed, 56 s
    PASS  slack        42 of 42 items passed, 542 s
    PASS  power        4 of 4 items passed, 756 s
    PASS  routing      5 of 5 items passed, 1003 s
    figures: ... synth_cells=91216 ... cell_area_um2=17725 ... power_mw=62.614
      setup_slack_ns=0.03479 hold_slack_ns=0.010226
    SIGNOFF PARTIAL wme (not signed off): 8 passed; not applicable: record

Power by group (``make power-table`` on that run)
-------------------------------------------------

==================================  ===========  =============  ========
Group (mW)                          release-1.2  stream-gates   Change
==================================  ===========  =============  ========
total                               92.9         62.6           -30.3
SRAMs, the kit's model              12.5         12.4           -0.1
SRAMs, 3 mW each                    24.0         24.0           0
registers (sequential)              33.0         12.8           -20.2
clock tree and gates                14.5         5.3            -9.2
logic (combinational)               9.0          8.0            -1.0
of all these, leakage               1.2          1.2            0
==================================  ===========  =============  ========

The release 1.2 split is release 1.1's (run release-1.1), which release 1.2
kept within 0.01 mW. The saving is more than the 8 mW that the idle share of
the stream suggested, because a stage's gate also closes inside a busy block
whenever its data is not valid, and the tree below a closed gate stops with
it. 1,009 registers still clock at the full rate on the workload, 267 of them
in ``u_fetch``, 144 in ``u_merge`` and 135 in ``u_ingress``, most of them port
registers, which keep the free clock to stay within 30 ps of the mean
arrival. The specification (Power at the workload) gives the table by unit.

Timing, size and hold cells
---------------------------

Setup at SS is +34.8 ps (release 1.2 +62.7), on ``axr_rvalid`` into
``u_fetch.beat_data``, an input port path through hold buffers. Hold at FF is
+12.2 ps in ``func`` and +10.2 ps in ``shift`` (bars +30 and +10). Cells fell
from 110,653 to 91,216 synthesized and from 120,891 to 103,658 placed, and cell
area from 19,487 to 17,725 um2, since the removed hold multiplexers outweigh
the gates.

``report-hold-buffers`` counts 6,072 hold cells (383.3 um2) against release
1.2's 3,251 (209.4 um2). The growth is in three classes: register to register
through another gate (884 to 1,956), scan links through another gate (382 to
986) and scan links on the same leaf (1,099 to 2,357); input ports went from
501 to 572. About 1,700 bits pass from one gated group into the next, and the
two ends of each such path sit on leaves of different gates, whose arrivals
differ at FF, so hold repair buffers them. The scan links follow the same
leaves. The cells draw 0.14 mW.

Own checks on this layout
-------------------------

On this layout and its RTL, ``check-gating`` passed (959 registers see every
edge, each in a group with its reason; every gate's test enable is
``scan_en``) and ``check-timing-model`` passed after a fix to the check, below.
On an earlier build of the same commit, whose views equal these, ``check-targets``
(port skew 22.8 ps), ``check-stall`` (267 gate enables, worst slack 107.8 ps
at ``u_recon.wbuf0.u_gate``), ``check-abstract``, ``scan-shift``, ``reset-x``
and ``power-up`` on the RTL and both netlists passed, and each bad input
failed. Mutants on the RTL: 93.3% of all and 95.0% of control (28 of 30), with
three survivors (below).

``check-timing-model`` first failed on ``scan_en``: flat timing read 78.26 ps
of setup slack and the model 93.68. The flat worst path runs to the ``hclk``
register file's scan enables under the ``clk`` to ``hclk`` bound
(``set_max_delay -ignore_clock_latency``), which the model's arcs cannot show,
while the check took a port as bounded only where the model's worst path was.
The check now compares setup on the paths that end on a check (flat timing
reads them with the bounds made false) and lists every port whose worst path
on either side ends on a bound. ``scan_en``'s check paths agree within 0.2 ps.
The bad model still fails.

What was not run
----------------

The whole sign-off command was not run on this layout, so the netlist
simulations, equivalence, crossings, the power grid and IR drop, DRC, LVS,
antennas, the planted faults and the rebuilt views are not judged here, and
the release run of a clean clone was not made. Three mutants survive the
locked testbench: ``wme_fetch.sv`` line 64 (a ``value < 0`` term stuck at 0 in
``clamped_right``), ``wme_window.sv`` line 60 (a constant bit of
``rise_until``) and ``wme_writeback.sv`` line 341 (the reset of
``response_retire`` stuck at 0). None has a better test yet.
