=====================
Gentian-WME interface
=====================

Gentian-WME sits between the parser and the re-encoder on a valid/ready stream
of quantized luma levels, keeps its difference frames in external memory
through two AXI4 masters, and is set up by software over an AHB-Lite slave.
Every port lands in or leaves from a register next to its pin, and the top has
no ports other than those listed here. The figures behind the sizes are
derived in the Gentian-WME specification.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - compute clock, every port except AHB
   * - ``hclk``
     - in
     - 1
     - AHB clock, asynchronous to ``clk``, and below half its frequency
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, released in step with ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizers, 0 in function
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Parser stream
=============

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Description
   * - ``par_valid``
     - in
     - 1
     - beat valid
   * - ``par_ready``
     - out
     - 1
     - beat accepted, from a register
   * - ``par_header``
     - in
     - 1
     - header beat
   * - ``par_first``
     - in
     - 1
     - first beat of a block
   * - ``par_level``
     - in
     - 64
     - four 16-bit levels, or the header fields
   * - ``par_qp``
     - in
     - 6
     - QP, 0 to 51
   * - ``par_intra``
     - in
     - 1
     - intra block
   * - ``par_mode``
     - in
     - 4
     - intra 8x8 prediction mode, 0 to 8 as numbered by the standard
   * - ``par_avail``
     - in
     - 4
     - neighbour availability (bit 0 left, 1 top, 2 top-right, 3 top-left)
   * - ``par_mvx``
     - in
     - 14
     - horizontal motion vector, signed quarter pels
   * - ``par_mvy``
     - in
     - 12
     - vertical motion vector, signed quarter pels
   * - ``par_mean``
     - in
     - 8
     - mean of the block's original luma

A beat moves at a ``clk`` edge where ``par_valid`` and ``par_ready`` are both
high, and the parser holds the beat while it is valid and not taken. A block is
16 beats with ``par_first`` on the first. Beat k carries zigzag scan positions
4k to 4k+3 of the standard's 8x8 frame scan, position 4k+i in lane i
(``par_level[16i+15:16i]``), as signed levels. The sideband (``par_qp`` to
``par_mean``) belongs to the block's first beat and is ignored on the others.
The vector also enters the strength's motion index for intra blocks.

Blocks come in macroblock raster order, four 8x8 blocks a macroblock in the
standard's order (0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right), with
one vector for each 8x8 block and one reference picture. Every macroblock of a
picture is sent, and a skipped one comes as four inter blocks with zero levels
and their vectors. Pictures are at most 120 macroblocks wide and 68 high.

A header beat (``par_header`` = 1, ``par_first`` ignored) starts each picture,
and ``par_level`` then holds the picture fields (``wme_pkg::picture_t``).

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``session``
     - session index, selects the difference buffers
   * - 5
     - ``variant``
     - A/B variant, 1 selects ``KEY_B``
   * - 21:6
     - ``picture``
     - picture number, enters the block seed
   * - 22
     - ``parity``
     - buffer that holds the reference difference
   * - 23
     - ``intra_picture``
     - intra picture
   * - 31:24
     - ``width_mbs``
     - width in macroblocks, 1 to 120
   * - 38:32
     - ``height_mbs``
     - height in macroblocks, 1 to 68
   * - 63:39
     -
     - reserved, zero

Inside the block the header travels as a token between the blocks, so the
header beat leaves on ``enc_`` after every block of the previous picture and
before the first block of its own. The header does not wait for a block behind
it, so a header that took a commit ends the shadow lock on its own.

While 15 earlier pictures are begun and not all written, that is, while the last
write response of each is still to come, the port takes a header beat and holds
it, and ``par_ready`` is low from the next ``clk`` edge until one of them is
written. No beat moves in between. After a header taken with 14 such pictures,
``par_ready`` is low for one cycle while the header passes on. Only very small
pictures or very slow write responses meet this. A ``COMMIT`` request applies at
that header's handshake, as for any header (see Where requests meet), and the
commit keeps the shadow lock while the header waits. A picture must bring all
its macroblocks, because one that stops short is never written and so counts
against the 15 for good.

The ingress follows its own beat count on malformed input, so the 15 beats
after a block's first beat are taken as levels whatever ``par_header`` and
``par_first`` say, and a beat between blocks that carries neither flag is
dropped.

Chroma does not enter the block. At four lanes the chroma of a 4:2:0 macroblock
would add 8 beats to every luma block and break the rate, so the parser forwards
chroma to the re-encoder on its own path.

Re-encoder stream
=================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Description
   * - ``enc_valid``
     - out
     - 1
     - beat valid, from a register
   * - ``enc_ready``
     - in
     - 1
     - re-encoder ready, registered at the port
   * - ``enc_header``
     - out
     - 1
     - header beat
   * - ``enc_first``
     - out
     - 1
     - first beat of a block, 0 on a header beat
   * - ``enc_level``
     - out
     - 64
     - four output levels, or ``{25'b0, picture_t}`` on a header beat
   * - ``enc_qp``, ``enc_intra``, ``enc_mode``, ``enc_avail``, ``enc_mvx``,
       ``enc_mvy``, ``enc_mean``
     - out
     - 6, 1, 4, 4, 14, 12, 8
     - the block's sideband on every beat of the block, zero on header beats

The output stream has the parser's format, with each level replaced by
``sat16(L + W - Ld)``. Header beats come out unchanged.

The re-encoder's ready is registered at the port, and a beat moves at a ``clk``
edge where ``enc_valid`` and that registered copy are both high. The re-encoder
therefore takes one more beat after it drops ready.

.. list-table:: Example, ready dropped for the edge at t
   :header-rows: 1
   :widths: 20 20 20 40

   * - Edge
     - ``enc_ready``
     - copy used at the edge
     - Beat
   * - t-1
     - 1
     - 1
     - moves
   * - t
     - 0
     - 1
     - moves, the one extra beat
   * - t+1
     - 1
     - 0
     - held
   * - t+2
     - 1
     - 1
     - moves

The registered copy also drives the stall of the whole pipeline, so the block
holds every stage while the re-encoder is not ready.

AXI4 read master
================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Description
   * - ``axr_arvalid``
     - out
     - 1
     - address valid
   * - ``axr_arready``
     - in
     - 1
     - address ready
   * - ``axr_araddr``
     - out
     - 32
     - byte address
   * - ``axr_arlen``
     - out
     - 8
     - beats less one
   * - ``axr_rvalid``
     - in
     - 1
     - read data valid
   * - ``axr_rready``
     - out
     - 1
     - read data ready
   * - ``axr_rdata``
     - in
     - 128
     - one tile row of 16 pixels
   * - ``axr_rresp``
     - in
     - 2
     - response
   * - ``axr_rlast``
     - in
     - 1
     - last beat of a burst

The read master refills the window a tile at a time in 16-beat bursts
(``axr_arlen`` = 15), and fetches a miss region as up to four bursts of 1 to 13
consecutive rows of one tile. ARSIZE, ARBURST, ARID and the other AXI4 read
signals are absent and taken at the fabric's defaults, full width (16 bytes) and
INCR with a single ID, so data return in order. The master keeps at most 16
bursts outstanding, and for full rate the fabric must accept 13 (nine refill
bursts and four for one miss region). The fabric must return the first beat at most 128 ``clk`` cycles after the address handshake, and
``axr_rlast`` must mark each burst's last beat. The master may drop
``axr_rready`` while its bank write queues are full.

A beat with an error response (SLVERR or DECERR) is taken as zero pixels, and
``ERROR.READ_ERROR`` is set. The stream stays in step, and the blocks that use
those pixels predict from zero differences.

At the reference load the window reads every tile three times (once for each
row whose window holds it), 768 bytes a macroblock, or 8.27 GB/s for 10.77 M
macroblocks a second.

AXI4 write master
=================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Description
   * - ``axw_awvalid``
     - out
     - 1
     - address valid
   * - ``axw_awready``
     - in
     - 1
     - address ready
   * - ``axw_awaddr``
     - out
     - 32
     - tile address
   * - ``axw_awlen``
     - out
     - 8
     - always 31
   * - ``axw_wvalid``
     - out
     - 1
     - write data valid
   * - ``axw_wready``
     - in
     - 1
     - write data ready
   * - ``axw_wdata``
     - out
     - 64
     - one tile word, eight pixels
   * - ``axw_wlast``
     - out
     - 1
     - last beat of the tile
   * - ``axw_bvalid``
     - in
     - 1
     - write response valid
   * - ``axw_bready``
     - out
     - 1
     - write response ready
   * - ``axw_bresp``
     - in
     - 2
     - write response

Each completed macroblock is written as one tile, a 32-beat burst of words 0 to
31 (``axw_awlen`` = 31, 256 bytes). AWSIZE, AWBURST, WSTRB, AWID and the other
AXI4 write signals are absent and taken at the fabric's defaults, full width
(8 bytes), INCR and every byte written. A picture counts as written when its
last tile's response has arrived. The picture-start figure in the specification
assumes that write responses return within the read latency. An error response
sets ``ERROR.WRITE_ERROR``, and the picture still counts as written. Writes take
256 bytes a macroblock, 2.76 GB/s at the reference load.

Difference frames
=================

A difference frame holds signed 8-bit differences as 16x16 macroblock tiles of
256 bytes, in raster order of macroblocks. Tile address::

   diff_base + session * session_stride + buffer * frame_size
             + (mb_y * width_mbs + mb_x) * 256

A picture reads its reference from ``buffer = parity`` and writes its new
difference to ``buffer = 1 - parity``. Inside a tile, pixel x of row y is the
byte at offset 16y + x.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Layout
   * - write word (64 bits)
     - word 2y + (x >= 8), pixel x mod 8 in bits 8(x mod 8)+7 to 8(x mod 8),
       little-endian
   * - read beat (128 bits)
     - beat y holds row y, pixel x in bits 8x+7 to 8x

``FRAME_SIZE`` must be at least ``width_mbs * height_mbs * 256`` and
``SESSION_STRIDE`` at least twice ``FRAME_SIZE``. For example a 1080p buffer is
120 x 68 x 256 = 2,088,960 bytes, and 22 sessions with two buffers each take
91.9 MB. The three address registers are 256-byte aligned, so every burst is
one aligned tile or part of one and never crosses a 4 KB boundary. Pixels
outside the picture read the nearest edge pixel, so no tile outside the picture
is ever read.

AHB-Lite slave
==============

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, word only
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - 1
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - error response
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

The slave takes an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Only aligned word accesses (``ahb_hsize`` = 2) are
served. Any other size or an unaligned address gets the two-cycle ERROR
response at once, whatever the address. An aligned word access to an unmapped
address gets it after the crossing's wait states, and a write then changes
nothing. ``ID`` and ``STATUS`` live in the ``hclk`` domain and answer with no
wait state. The other registers live in the ``clk`` domain behind a four-phase
request and acknowledge crossing, and an access to one of them waits in its
data phase until the crossing completes, about four ``hclk`` cycles (estimate).
Read data are held until the crossing is acknowledged. ``ahb_hreadyout`` is
high in reset and when idle, and goes low only in the data phase of an accepted
access.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 15 17 10 12 8 38

   * - Offset
     - Name
     - Access
     - Reset
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x574D4501
     - hclk
     - block identity
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - clk
     - bit 0 ``ENABLE``, bit 1 ``COMMIT``
   * - 0x008
     - ``STATUS``
     - W1C, RO
     - 1, 0
     - hclk
     - bit 0 ``CLK_RESET`` (sticky), bit 1 ``CLK_IN_RESET``
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - clk
     - bit 0 ``READ_ERROR``, bit 1 ``WRITE_ERROR``, both sticky
   * - 0x010
     - ``DIFF_BASE``
     - RW
     - 0
     - clk
     - base of the difference frames, bits 31:8
   * - 0x014
     - ``SESSION_STRIDE``
     - RW
     - 0
     - clk
     - distance between sessions, bits 31:8
   * - 0x018
     - ``FRAME_SIZE``
     - RW
     - 0
     - clk
     - distance between a session's two buffers, bits 31:8
   * - 0x01C
     - ``BLOCK_COUNT``
     - RO
     - 0
     - clk
     - blocks whose last beat has moved on ``enc_``, wraps at 2^32
   * - 0x100 to 0x10C
     - ``LUMA_TABLE``
     - RW
     - 0
     - clk
     - 16 luma entries, shadowed
   * - 0x110 to 0x11C
     - ``ENERGY_TABLE``
     - RW
     - 0
     - clk
     - 16 energy entries, shadowed
   * - 0x120 to 0x12C
     - ``MOTION_TABLE``
     - RW
     - 0
     - clk
     - 16 motion entries, shadowed
   * - 0x140 to 0x17C
     - ``WEIGHTS``
     - RW
     - 0
     - clk
     - 64 frequency weights by raster position, shadowed
   * - 0x180, 0x184
     - ``KEY_A``
     - RW
     - 0
     - clk
     - key for variant A, low word then high word, shadowed
   * - 0x188, 0x18C
     - ``KEY_B``
     - RW
     - 0
     - clk
     - key for variant B, low word then high word, shadowed

Table entries are bytes, entry 4w+i in bits 8i+7 to 8i of the table's word w.
Weight entry p belongs to raster position p (row p / 8, column p mod 8). The
low 8 bits of the three address registers read zero and ignore writes.
Reserved bits read zero, and writes to read-only registers or bits are ignored
with an OKAY response.

``ENABLE`` resets to 0 with the ``clk`` domain. ``par_ready`` is low at every
``clk`` edge after the data phase of the write that clears ``ENABLE``, until
software sets it again, so clearing it pauses the input like backpressure while
the blocks already taken complete, and setting it again resumes with the beat
the parser holds. After a ``clk`` reset the ingress discards every beat up to
the first header, so the first picture starts clean.

Writing 1 to ``COMMIT`` requests a commit, and writing 0 has no effect.
``COMMIT`` reads 1 while a request is pending and while the shadow is locked.
The ingress takes the request when it accepts the next header, and the lock then
lasts until the mark stage has loaded the new weights and keys. Reads of the
shadowed registers return the shadow copies.

``CLK_RESET`` is set while the ``clk`` domain is in reset and by ``hresetn``,
because the slave cannot see what the ``clk`` domain did meanwhile, and it stays
set until software writes 1 to it. ``CLK_IN_RESET`` is 1 from the fall of
``rst_n`` until the ``clk`` domain's own reset has ended, as seen in ``hclk``.
``READ_ERROR`` and ``WRITE_ERROR`` are set by error responses on the AXI masters
and cleared by writing 1.

The address, table and key registers clear with the ``clk`` domain, and so do
the active table copies in the JND and mark stages. After every ``clk`` reset
software therefore writes the addresses, tables and keys, requests a commit and
then sets ``ENABLE``, and the first header takes the commit. ``DIFF_BASE``,
``SESSION_STRIDE`` and ``FRAME_SIZE`` are used directly by the masters, so
software changes them only while ``ENABLE`` is 0 and no picture is in flight.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - window refill of picture p against the write-back of an earlier
       picture
     - the refill waits until every earlier picture is written (the last tile
       of each has its response), so a picture never reads a tile that an
       earlier one has still to write
   * - write-back of picture p into a buffer that an earlier picture reads
     - never meet, since every read of the earlier picture precedes the first
       refill of picture p, and that precedes p's first write
   * - window read and refill write in one bank in the same cycle
     - the read goes first and the refill waits in its bank queue
   * - refill of a window column against its last reader
     - the refill starts only after that macroblock has finished its reads
   * - two misses in flight
     - the second region is fetched after the window has read the first
   * - coefficient delay read and write of the same slot
     - never meet, because a slot is written again only after the merge
       stage has freed it
   * - reconstruction write and write-back read of one write-back buffer in
       the same cycle
     - the reconstruction write goes first and the read follows in a later
       cycle
   * - reconstruction of a tile slot against its read-out
     - never meet, because a slot is reused only after the write master has
       read it out
   * - top-edge write of block s-1 against the prediction reads of block s
     - the write comes first, because block s is predicted only after block
       s-1's edges are stored, and the corner samples are saved before the
       word that holds them is written
   * - AHB write to a shadowed register while the shadow is locked
     - held in its data phase until the lock clears, which a stall of the
       re-encoder prolongs
   * - ``COMMIT`` request against the acceptance of a header
     - a request that reaches the ``clk`` domain before the edge that accepts
       the header applies at that header, otherwise at the next one
   * - error response against a write of 1 to the same ``ERROR`` bit, or a
       ``clk`` reset against a write of 1 to ``CLK_RESET``, in one cycle
     - the bit stays set
   * - AHB access to a ``clk``-domain register while that domain is in reset
     - two-cycle ERROR response, and a write changes nothing
   * - header of picture p+1 against the blocks of picture p in flight
     - every block keeps its own picture's fields and tables, and the order
       on ``enc_`` is the order on ``par_``

Resets
======

Each reset acts on its own domain, and either may be applied alone, at
power-up or later. Until a domain's reset has acted once, its outputs are
undefined: the ``clk``-domain ports until ``rst_n``, and ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` until ``hresetn``. ``rst_n`` must be held low
for at least four ``clk`` cycles (3.8 ns), and ``hresetn`` as AHB requires. A
shorter pulse is not allowed, because it can leave the ``clk`` domain partly
reset.

Power-up
--------

Whatever state the AHB side of the crossing powered up in, the ``clk``
register file takes no access that the bus did not make. The AHB side raises a
request only for an access that it took from the bus in an address phase, and
only while the ``clk`` domain is up, as the reset synchronizer of ``rst_n`` in
the ``hclk`` domain shows. ``rst_n`` clears that synchronizer at once, even
while ``hclk`` is stopped. A powered-up state that looks like a waiting access
therefore never reaches the ``clk`` side, and a request left high from
power-up drops while the ``clk`` domain is down.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Order after power-up
     - Outcome
   * - ``rst_n`` and ``hresetn`` together, or overlapping
     - both domains come out of reset as below, and the first access after
       ``hresetn`` rises waits until the ``clk`` domain is up, or gets ERROR
       while it is in reset
   * - ``rst_n`` first, ``hresetn`` later
     - the ``clk`` domain resets and stays disabled (``par_ready`` low, AXI
       masters idle) with every register at its reset value, whatever the
       AHB outputs do meanwhile. ``hclk`` may run or be stopped while
       ``rst_n`` is low. The access in the first ``hclk`` cycle after
       ``hresetn`` rises then works as usual.
   * - ``hresetn`` first, ``rst_n`` later
     - ``ID`` and ``STATUS`` work from the first access after ``hresetn``.
       The ``clk`` domain and its registers are undefined until ``rst_n`` has
       acted, so software accesses them only after ``rst_n`` has been
       asserted and released. ``CLK_IN_RESET`` means nothing until
       ``rst_n`` has first been asserted.

Release 1.1 required both resets at power-up, because its AHB side could raise
a request from its powered-up state. That rule does not stand from release
1.2.

Reset of the clk domain alone
-----------------------------

When ``rst_n`` falls, the AXI valid and ready outputs drop at once, and
``par_ready`` and ``enc_valid`` drop at the first ``clk`` edge after the fall.
A parser beat that moves at that edge is dropped, and the beat that moves on
``enc_`` at that edge is the last the re-encoder sees of the interrupted block. The AXI agents of the fabric share
``rst_n`` and are reset with the block, so no transfer is left open. The reset
clears the pipeline, the sequence and picture counters, ``ENABLE``, a pending
or locked commit, ``ERROR``, ``BLOCK_COUNT`` and the address, table and key
registers. It works whatever the re-encoder does with ``enc_ready``.

Meanwhile the AHB side sets ``STATUS.CLK_RESET``, shows ``CLK_IN_RESET``, and
answers every ``clk``-domain access with ERROR. ``ID`` and ``STATUS`` work as
usual. An access already waiting on the crossing when the reset starts ends
with ERROR, and a write it carried may or may not have landed.

If ``hclk`` is stopped while ``rst_n`` pulses, ``STATUS`` is valid from the
third ``hclk`` cycle after the clock starts again. A read in the first cycle
can still return the bits from before the stop, and the next access to a
``clk``-domain register then gets ERROR while the slave catches up.

After ``rst_n`` rises the block stays disabled until software sets ``ENABLE``,
and then starts at the next header. ``CLK_IN_RESET`` clears only once the
``clk`` side of the crossing is out of reset, and the first access after that
works as usual. The difference buffers of the interrupted picture are left
partly written, so a session should restart with an intra picture to avoid
predicting from them.

Reset of the hclk domain alone
------------------------------

While ``hresetn`` is low the slave takes no access and holds
``ahb_hreadyout`` high. The ``clk`` domain keeps running with every register,
table and key. A write that the reset cuts may or may not land, and never
lands twice. ``STATUS.CLK_RESET`` is set.

The access in the first ``hclk`` cycle after ``hresetn`` rises is taken. An
access to ``ID`` or ``STATUS`` completes at once, and an access to a
``clk``-domain register waits in its data phase until the crossing completes.
If the ``clk`` domain is still in reset, the access gets ERROR.
