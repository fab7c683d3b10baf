=============================
Gentian-WME integration notes
=============================

Gentian-WME is delivered as one flat ASAP7 macro, ``wme``, for the headend
playout chip, which carries four of them. The chip places the re-encoder in
the notch of the block's L-shaped outline, runs the parser beside its west
edge and reaches the fabric and the AHB bus on its south edge. This note lists
what the chip must provide and what the block's views assume. Port names,
stream formats and registers are in the interface document, and the sizes
behind them are derived in the specification.

Changes in release 1.4
======================

Release 1.4 is a new layout from synthesis on the same floorplan and pins,
with four faults of release 1.3's RTL mended (design review, rows 38 to 41).
The register map and the ports are unchanged. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - function
     - an inter picture after 15 or more pictures without inter blocks now
       refills its window and waits for earlier writes; a picture's first
       refill waits for every earlier picture's write responses however late
       they come; ``par_ready`` stays low through a re-encoder stall once
       ``ENABLE`` is cleared
   * - parser port
     - while 15 earlier pictures are not all written, the port takes a
       header beat and holds it, with ``par_ready`` low from the next edge
       until one of them is written (interface, Parser stream)
   * - rate
     - an inter block takes 16 cycles in steady state (19 in release 1.3)
       while the window refill keeps its lead (see the known weaknesses);
       the reference workload runs at 20.5 cycles a block (23.1)
   * - outline, pins, pin order, LEF abstract
     - none; the LEF and the pin table equal release 1.3's
   * - placed cells, GDS, netlist, SPEF, Liberty models
     - new: 103,578 cells placed, 17,704 um2 of cells
   * - scan
     - the same 16 chains, clocks and polarities; the chains' contents are
       new, so patterns must be generated again from the new chain list
   * - ports timed on the netlist
     - ``rst_n``, ``scan_in[12]``, ``scan_out[12]`` and ``axr_rready`` (see
       Timing models)
   * - power
     - 65.7 mW on the reference workload (62.7 mW in release 1.3), because
       the same work takes 11% less time; the workload's energy fell from
       11.9 uJ to 11.0 uJ

Changes in release 1.3
======================

Release 1.3 is a new layout of the same block, built from synthesis on the
same floorplan and pins (specification, Power at the workload). Every stream
stage, the AXI read and write units, the ``clk`` side of the register file and
each SRAM wrapper's held word load through a clock gate whose enable is their
own load condition, which takes the power on the reference workload from
92.9 mW to 62.7 mW. The function, the register map and the ports are
unchanged, and release 1.2's change to the register crossing stands in the
RTL. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - outline, pins, pin order, LEF abstract
     - none; the LEF and the pin table equal release 1.2's
   * - placed cells, GDS, netlist, SPEF
     - new: 103,118 cells placed (120,891 in release 1.2), 17,725 um2 of
       cells
   * - Liberty models at SS and FF
     - new; the clock insertion rose by about 20 ps (see Clocks and timing)
   * - scan
     - the same 16 chains on the same ports, each with release 1.2's clock
       and ``scan_out`` polarity, the ``hclk`` chain still chain 12 with 99
       flops; the flops in each chain and their order are new, so patterns
       must be generated again from the new chain list
   * - ports timed on the netlist
     - ``scan_en`` joins ``rst_n``, ``scan_in[12]`` and ``scan_out[12]`` (see
       Timing models)
   * - power
     - 62.7 mW on the reference workload (92.9 mW in release 1.2)
   * - hand-off package
     - built by ``make handoff`` under ``build/wme/handoff/`` again, as before
       release 1.2
   * - resets
     - unchanged from release 1.2

Changes in release 1.2
======================

Release 1.2 is release 1.1 with one functional change, made as an ECO on its
routed layout (specification, ECO for release 1.2). The AHB side of the
register crossing now raises a request only for an access that it took from
the bus, so the chip may assert either reset first at power-up (see Resets).
For the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - outline, pins, pin order, LEF abstract
     - none; the LEF and the pin table equal release 1.1's
   * - placed cells
     - 18 added (11 for the change, 7 hold cells) and 2 resized, none moved
       or removed, on the sign-off command's frozen check
   * - GDS, netlist, SPEF
     - new, with the cells above and 45 nets routed again
   * - Liberty models at SS and FF
     - written again from the new layout
   * - scan
     - the ``hclk`` chain (chain 12) holds 99 flops, one more, with the same
       polarity
   * - resets
     - either order at power-up; ``rst_n`` low for at least four ``clk``
       cycles

Outline and pins
================

The die box is 345.60 x 172.80 um. The northeast quarter, from (172.80, 86.40)
to the box's northeast corner, belongs to the re-encoder and holds no cell,
wire, supply strap or pin of the block. The LEF abstract is L-shaped.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - west, north half
     - parser (``par_``)
   * - notch, vertical inner edge
     - ``enc_level[0]`` to ``enc_level[63]`` on M4, going north from
       1.98 um above the inner corner, 0.576 um apart
   * - notch, horizontal inner edge
     - on M5, going east from 1.98 um beside the inner corner, 0.672 um
       apart: ``enc_valid``, ``enc_ready``, ``enc_header``, ``enc_first``,
       ``enc_intra``, ``enc_qp``, ``enc_mode``, ``enc_avail``, ``enc_mvx``,
       ``enc_mvy``, ``enc_mean``, each bus least significant bit first
   * - south, under the window banks
     - AXI read master (``axr_``)
   * - south, under the write-back buffers
     - AXI write master (``axw_``)
   * - south, west end
     - AHB slave (``ahb_``), ``hclk``, ``hresetn``
   * - south, east of the write-back buffers
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south, below the inner corner
     - ``clk``

Every re-encoder pin lies within 40 um of the inner corner (the last ones at
38.27 um and 36.92 um). The re-encoder's pin order is the table
``handoff/wme_pin_order.txt``, which ``make handoff`` writes from the routed
layout: each of the 117 pins in order, with its direction, edge, layer and
distance from the inner corner. Signal pins are on M4 where the edge runs
vertically and on M5 where it runs horizontally. The supply pins are the M9
straps of the block's grid.

Clocks and timing
=================

``clk`` runs at 1.0625 GHz and ``hclk`` at 400 MHz, asynchronous to each
other. The port budgets of the interface document count from the mean clock
arrival at the block's registers. The chip must therefore balance its clock
tree to that arrival, and not to the pin itself. The timing views carry the
exact insertion. In the release 1.4 sign-off run the mean arrival was
(release 1.3 in brackets):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 313.9 ps (317.9)
     - 234.8 ps (237.5)
     - 190.2 ps (191.8)
   * - ``hclk``
     - 334.7 ps (339.0)
     - 247.3 ps (251.0)
     - 195.5 ps (198.7)

The port registers sit within 30 ps of the mean arrival (18.5 ps at SS in that
run). The clock gates of release 1.3 sit ahead of the leaves, so the gated
registers see a later arrival than the port registers, which keep the free
clock. The SRAM clocks are gated and clocked about 20 to 40 ps before the
registers at FF, which the timing views already contain. Hold inside the block
closes with at least 10 ps to spare at FF in both modes (11.2 ps in shift and
13.1 ps in func in the release 1.4 sign-off run), which leaves room for the few picoseconds
by which flat timing at the chip can read worse than the block alone. The
chip's own hold check should still include the block's paths.

In scan shift both clock pins are driven by the tester at 100 MHz, with
``scan_en`` and ``test_mode`` at 1. Every scan chain stays within one clock
domain, so shift timing does not depend on the skew between the two clock
pins. Fifteen chains hold 1,771 to 1,773 ``clk`` flops each and one holds the
99 ``hclk`` flops (98 before release 1.2). Every scan flop inverts, and repair can add inverter pairs,
so each chain's ``scan_out`` shows its bits either true or inverted. In the
release 1.1, 1.2 and 1.3 layouts the ``hclk`` chain is chain 12, and chains 3, 9 and 12 give
their bits true while the others invert them. Since release 1.3 scan stitching
holds each chain's clock and polarity to a table of release 1.2's chains
(``flow/scan_frozen.txt``): the true ``clk`` chains, 3 and 9, hold an even
number of flops, and the ``hclk`` chain is true through an inverter ahead of
its ``scan_out`` buffer. Which flops a chain holds, and in what order, follows
the placement and changes with each new layout. ``scan_out`` carries the last
flop of each chain, so in function mode it is undefined after reset and must
not be used. Release 1.0 had the ``hclk``
chain on chain 11 and chains 4, 9 and 11 true, so a test program written for
it must take the new assignment. The chain list of the shipped layout is
``build/wme/scan_stitch/chains.txt``, and ``make scan-shift`` shifts a
pattern through every chain of its routed netlist and compares each chain's
clock and polarity with the table.

Fabric
======

At the full inter pace the window prefetch tolerates about 120 cycles of read
latency with random vectors, but only 24 to 104 cycles when every block reads 13
rows of three words, and such a stream takes up to 17 cycles a block at 128
cycles (specification, Reach and lead). The fabric must return the first beat of
a read burst within 128 ``clk`` cycles (120 ns) of the address handshake, with
the following beats one a cycle, and must accept at least 16 outstanding read
bursts of one ID. Write responses are expected within the same 128 cycles,
because a picture's first window refill waits for the write responses of the
picture before it. Bursts are INCR of the full data width and never cross a 4 KB
boundary, since every transfer lies inside one 256-byte tile. ``ARSIZE``,
``ARBURST``, ``AWSIZE``, ``AWBURST`` and ``WSTRB`` are not ports and take the
fabric's defaults.

Encoder settings
================

The headend encoder's motion search must keep luma motion vectors within the
window's reach, about -46 to +45 pixels horizontally and -14 to +13 pixels
vertically. A vector beyond the reach is handled exactly by the miss path but
at a lower rate (the testbench's ``misses`` run, with many such vectors,
measured 69.6 cycles a block against 24 on the reference mix). Every
macroblock must be sent, skipped ones as inter blocks with zero levels, and
chroma goes to the re-encoder on its own path.

Resets
======

Since release 1.2 either reset may come first at power-up, alone, and the
rule of release 1.1 that the chip assert both at power-up no longer stands.
The interface document gives the outcome of each order. The ``clk``-domain
ports are undefined until ``rst_n`` has acted, and the AHB outputs until
``hresetn`` has, so the chip still asserts ``hresetn`` before the first AHB
access, as AHB requires. ``rst_n`` may assert asynchronously and must be held
for at least four ``clk`` cycles (3.8 ns). ``hclk`` may be stopped while
``rst_n`` is low. The AXI fabric ports that the block talks to must share ``rst_n``,
because the block drops its AXI valid and ready outputs at once and the
protocol resets both ends together. ``hresetn`` must be released in step with
``hclk``, as AHB requires. After a ``clk`` reset software must program the
registers and tables again, commit them and set ``ENABLE``, and each session
should restart with an intra picture, because the difference buffers of the
interrupted picture are left partly written.

Power
=====

The static IR drop limit of 3% on each rail covers the block alone, fed at its
M9 supply pins. The chip's own grid drop adds to it, so the chip must budget
its share above those pins. Each SRAM is taken at 3 mW at full rate. In the
release 1.4 sign-off run the block drew 65.7 mW at TT on the reference mix
(1.2 mW of it leakage, 5.9 mW in the clock network, 37.9 mW in the SRAMs, of
which 24.0 mW is the 3 mW a macro), and the static drop was 1.35%. Release
1.3 drew 62.7 mW, release 1.2 92.9 mW and release 1.0 107.4 mW on the same
workload, which release 1.4 finishes in 11% less time. The SRAM
clocks are gated by their enables and the stream stages by their valid data,
so the power follows the load: a workload with more window misses or intra
blocks draws more, and an idle block draws little beyond its free-running
port registers, clock root and leakage.

Hand-off views
==============

The package is built by ``make handoff`` under ``build/wme/handoff/`` (in
release 1.2 it was the ECO'd layout's, under ``build/wme_eco/handoff/``): the GDS,
the L-shaped LEF abstract, the final netlist without fill and tap cells,
Liberty timing models at SS and FF (each written with one corner loaded, from
constraints without driving cells), SPEF for each corner (the kit has one set
of extraction rules, so the two are equal), the constraints of both modes as
read behind the tree, the re-encoder pin table and a manifest with each
file's size, checksum, generator and commit. The GDS holds the SRAM macros as
black boxes, since the kit has no layout for them. The LEF, both Liberty
models and the pin table are also committed in ``handoff/``, and every whole
sign-off run compares them with the ones just built. ``make check-abstract``
holds the LEF to the routed layout and the netlist (ports, directions, edges,
layers, the L-shaped outline and a notch free of obstructions).

Timing models
=============

The Liberty models are written by the router's ``write_timing_model`` with one
corner loaded, from the functional constraints less their driving cells (a
driving cell on the clock port would be counted into every arc). The router
times the inputs of a cell that share one net as switching together by
default, where the sign-off timer takes each input alone; on the block's few
cells with tied inputs that made the models up to 10 ps pessimistic, so the
models are written with each input timed alone. Each input arc holds the
clock insertion and the derates of the constraints, so a chip that uses the
model applies its own derates to its own cells only.

``make check-timing-model`` times the block as one instance of each model in a
context of ports with the constraints' clocks, drivers, loads, derates and
port budgets, and compares it with the flat netlist and its SPEF at the same
corner. The budgets take their reference from a register inside the block at
the mean clock arrival, so in the context each budget is moved by that
register's arrival in flat timing (late for setup, early for hold). On the
release 1.4 layout (run release-1.4) the two agree as follows.

=========================  =====  =================  ==================
Compared                   Ports  Median difference  Largest difference
=========================  =====  =================  ==================
Setup slack at SS          631    0.18 ps            0.76 ps
Hold slack at FF           631    0.18 ps            0.41 ps
Clock insertion, 2 clocks  8      0.08 ps            0.21 ps
=========================  =====  =================  ==================

The insertion in the models' clock tree path arcs is the earliest and latest
register without derates (clk 238.6 to 338.6 ps at SS and 142.3 to 205.9 ps at
FF, hclk 329.6 to 341.8 ps and 193.0 to 199.7 ps). With the derates flat timing
reads clk 226.7 to 355.6 ps at SS and 135.1 to 216.2 ps at FF.

Four ports are listed apart, because their worst setup paths end on
``set_max_delay -ignore_clock_latency`` bounds, which leave the clock insertion
out, while a Liberty check arc holds it. In the release 1.4 layout the worst
path of ``axr_rready`` is the one from ``rst_n`` through the AXI read reset
synchronizer's asynchronous output, under the bound of ``rst_n``, and the
model agrees with it within 0.2 ps; ``scan_en`` is compared again. The check compares the
setup of every port on the paths that end on a Liberty check, with the bounds
set aside on the flat side, and lists these four with their worst paths.

================  ===============  ================  ==================
Port              Flat setup (SS)  Model setup (SS)  Model less flat
================  ===============  ================  ==================
``axr_rready``    175.4 ps         175.5 ps          +0.2 ps
``rst_n``         175.4 ps         508.7 ps          +333.3 ps
``scan_in[12]``   57.1 ps          372.1 ps          +315.0 ps
``scan_out[12]``  407.7 ps         384.5 ps          -23.2 ps
================  ===============  ================  ==================

The check fails when any other port or clock differs by more than 2 ps, and
it fails a copy of the FF model whose hold arc of ``par_level[0]`` is raised by
20 ps. Every whole sign-off run plants that copy as a fault.

Known weaknesses
================

* The SRAM views are the kit's fakeram and fakeregfile macros, whose Liberty is
  typical only, so every figure that rests on them is an estimate: the
  timing of paths into and out of the SRAMs, their power and their share of
  the IR drop.
* The timing models carry the block's clock insertion in every arc, so the
  four ports whose worst paths the constraints bound with ``set_max_delay
  -ignore_clock_latency`` (``rst_n``, ``axr_rready``, and ``scan_in[12]`` and
  ``scan_out[12]`` of the hclk scan chain in func mode) can read up to 333 ps
  more setup slack from the model than in flat timing. Time these four on the
  flat netlist (see Timing models).
* DRC is judged on a sample of the die's 10 um windows. Three draws of 126 of
  the 630 windows each have passed on the release 1.4 layout, so 378 or fewer
  windows have been checked.
* The equivalence of the final netlist with the RTL leaves 1,373 of 81,072
  compare points, in the dequantizer's products, to random simulation.
* With ``hclk`` stopped while ``rst_n`` is low, the power-up case runs on the
  netlists from four random two-state starts only, since a four-state start
  keeps the stopped domain unknown whatever the logic. The RTL run forces the
  AHB side into every powered-up state instead.
* Four mutants of the RTL survive the testbench (``wme_fetch.sv`` line 64,
  ``wme_window.sv`` line 60, ``wme_writeback.sv`` line 341, ``wme_merge.sv``
  line 221). The third changes ``axw_bready`` only in the cycles just after
  ``rst_n`` rises. The fourth removes the guard of the merge's skid entry,
  which no input of the block can fill, because the forward transform stops
  before the change stream backs up; the stream unit bench, which holds the
  dequantizer's ready low at random, catches it. The first two were not
  analysed.
* Hold closes at FF by 11.2 ps in shift and 13.1 ps in func. The margin costs
  5,403 delay cells (3,251 in release 1.2), since many bits pass between
  leaves of different clock gates, and 1,318 of them sit on scan links inside
  a clock leaf.
* A header waits inside the port while 15 earlier pictures are not all
  written, so a picture sent without all its macroblocks, which is never
  written, stops the input for good after 15 such pictures.
* At the fabric's 128 cycles of read latency the window refill has little
  lead left at 16 cycles a block. Inter streams with random vectors within 10
  pixels take 16.00 to 16.07 cycles a block. A stream in which every block
  reads 13 rows of three words leaves the refill no spare bank slot and takes
  up to 17 (16.72 to 16.88 in 20 streams). Both figures come from run
  probes-release-1.4 (specification, Reach and lead).
