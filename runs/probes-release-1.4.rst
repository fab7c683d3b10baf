Probes on release 1.4
=====================

Two probes ran on release 1.4's RTL (fd34274, unchanged at 8de5055) to check what the
documents say about the window refill at long read latency and about a header that meets
15 unwritten pictures. Neither probe is a testbench case, and neither runs in CI or in the
sign-off command. Both used the testbench of ``tb/wme_tb.sv`` and the case writer of
``tests/generate.py`` unchanged, built by hand in Verilator 5.046 from the RTL, the SRAM
models and the testbench of ``design.json``::

    verilator --binary -j 8 --timing -Wno-fatal -Wno-lint -Wno-style --top-module wme_tb \
        -O2 -CFLAGS -O2 -Mdir obj <rtl files of design.json> sim/*.sv tb/wme_tb.sv

Inter pace against read latency
-------------------------------

Each probe stream is the ``inter_pace`` stream with its read latency and vectors changed:
an intra picture of 20x4 macroblocks, then an inter picture of 20x4 with no intra
macroblock, the parser valid and every ready high, write responses 128 cycles after the last
data beat. The pace is the testbench's ``FIGURE inter_cycles_per_block`` over macroblock
rows 1 to 3. The pace limit is raised to 30.00 so that every probe passes and prints its
figure. Four kinds of vectors were drawn, all inside the window's reach, so no block is a
miss:

=======  ===========================================================================
Kind     Vector of each block
=======  ===========================================================================
wide     random quarter-pel, -10 to +10 pixels both ways (as ``inter_pace``)
near     random quarter-pel, -10 to +10 pixels across and -3 to +3 down
two      both fractions non-zero, whole-pixel x of 2 to 5 modulo 8 in -46 to +45, y in
         -14 to +13, so each of the 13 rows spans two words
three    as two, but x of 6, 7, 0 or 1 modulo 8, so each of the 13 rows spans three words
=======  ===========================================================================

The probes were written by the script below into a scratch folder holding
``tests/cases``, and each was run as ``obj/Vwme_tb +test=<kind>_<seed>_<latency>
+seed=<seed>`` from that folder, 13 at a time. Kinds wide, near and two ran with seeds 1 to
10, and three with seeds 1 to 20, at read latencies of 32 to 144 cycles in steps of 8, and
three also at 16 and 24. All 790 runs printed ``BENCH PASS``, so every stream stayed
bit-exact. The pace at each latency:

=======  =======  ==============================  ===============  ===============
Kind     Streams  Latency that keeps 16.00 in     At 128 cycles    At 144 cycles
                  every stream
=======  =======  ==============================  ===============  ===============
wide     10       120 (3 of 10 at 128)            16.00 to 16.07   16.31 to 16.46
near     10       120 (1 of 10 at 128)            16.00 to 16.07   16.29 to 16.52
two      10       128 (2 of 10 at 136)            16.00            16.13 to 16.23
three    20       24                              16.72 to 16.88   17.08 to 17.23
=======  =======  ==============================  ===============  ===============

The three-word streams differ widely below 128 cycles. The highest latency up to which each
of the 20 kept 16.00 was::

    24, 24, 40, 56, 56, 72, 88, 88, 88, 88, 96, 96, 96, 96, 96, 96, 96, 96, 96, 104

In the three-word streams each block reads 39 words, 10 in three of the banks and 9 in the
fourth, and the refill of one tile column needs 6 words a bank a block. Three banks are then
full in every block, so the refill has no spare slot there and its columns land only as fast
as the stream reads them. A column that lands late holds up the macroblocks that read it.
Timing the first beats of the inter picture's blocks (to the ns, so to within a cycle)
showed this in three-word stream 7 at 32 cycles: macroblock 17 of row 1 took 69 cycles,
macroblocks 1, 2 and 11 to 17 of row 2 took 67 to 76, and every other macroblock of rows 1
to 3 took 64. The two-word streams read 26 words a block, and the random ones about 32,
which leaves the refill spare slots in every bank. They keep 16.00 up to 120 or 128 cycles,
short of the 140 that the specification counts for beats landing one a cycle, because the
reads still delay some of the refill's writes.

Script of the probes, run as ``pace_probe.py KIND SEED LATENCY FOLDER PROJECT``::

    import sys
    from pathlib import Path

    sys.path.insert(0, sys.argv[5] + "/tests")
    import generate as g


    def whole_with(rng, low, high, residues):
        while True:
            value = rng.randint(low, high)
            if value % 8 in residues:
                return value


    def make(kind, seed, latency, folder):
        sessions = {0: (20, 4)}
        name = f"{kind}_{seed}_{latency}"
        case = g.Case(name, seed, g.layout_for(sessions), sessions, read_latency=latency,
                      write_latency=128)
        case.fill_buffers()
        rng = case.rng
        tables = g.typical_tables(rng)
        case.power_on()
        case.program(tables)
        number = rng.randint(0, 0xFFF0)

        # 13 rows of three words need a whole-pixel x of 6, 7, 0 or 1 modulo 8, two words 2 to 5
        def motion(mb_x, mb_y, blk):
            if kind == "wide":
                return rng.randint(-40, 40), rng.randint(-40, 40)
            if kind == "near":
                return rng.randint(-40, 40), rng.randint(-12, 12)
            residues = (6, 7, 0, 1) if kind == "three" else (2, 3, 4, 5)
            x = whole_with(rng, -46, 45, residues)
            y = rng.randint(-14, 13)
            return 4 * x + rng.randint(1, 3), 4 * y + rng.randint(1, 3)

        picture = g.ws.Picture(0, 0, number, 0, 1, 20, 4)
        case.add_picture(picture, g.PictureSpec(rng, picture).blocks(), tables)
        picture = g.ws.Picture(0, 1, number + 1, 1, 0, 20, 4)
        case.add_picture(picture, g.PictureSpec(rng, picture, motion=motion).blocks(), tables)

        first = case.pictures[1][3] + 20 * 4
        case.figures = g.FIGURE_INTER_PACE
        case.pace = (first, first + 3 * 20 * 4 - 1, 3000)
        case.finish()
        case.write(Path(folder) / "tests" / "cases" / name)
        return name


    print(make(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]))

The header wait
---------------

A scratch copy of the testbench printed every header handshake on the parser port and every
change of ``par_ready``, with the ingress's count of open pictures
(``dut.u_ingress.pictures_open``), and ran the ``write_latency`` case. That case sends 17
one-macroblock pictures back to back with write responses 30,000 cycles after each tile's
last beat. The lines around the 15th and 16th headers (time in ps, one ``clk`` cycle is
941 ps, printed to the ns)::

    PROBE 3498000 header taken, open 14
    PROBE 3499000 par_ready 0, open 14, valid 1 header 0
    PROBE 3500000 par_ready 1, open 15, valid 1 header 0
    ...
    PROBE 3703000 header taken, open 15
    PROBE 3703000 par_ready 0, open 15, valid 1 header 0
    PROBE 29279000 par_ready 1, open 15, valid 1 header 0

The 16th header moved at the port while 15 pictures were open, ``par_ready`` was low from the
next edge, and it rose again only once the first picture was written, about 27,000 cycles
later. A header taken with 14 pictures open cost one cycle of ``par_ready`` low. The
interface document (Parser stream) now says so.

Not run
-------

The time with ``axr_rready`` low was not counted. The three-word streams were not run with
intra blocks among the inter ones, nor on the reference mix, so the figure of about 21
cycles a block for such a mix in the specification is an estimate. Stalls of the re-encoder,
parser gaps and AXI jitter were not probed. The header wait was probed only on the
``write_latency`` case's fixed response latency.
