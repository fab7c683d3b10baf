=========================
Gentian-WME specification
=========================

Gentian-WME adds a forensic A/B watermark to the luma residual of an H.264
High stream (8-bit samples, 8x8 transform) on its way from the parser to the
re-encoder of the headend playout chip. Every 8x8 luma block gets a keyed
pseudo-random pattern in its quantized levels, scaled by a just-noticeable
difference (JND) strength and by a weight for each frequency. Later pictures
predict from the marked ones, so the block also keeps the reference difference
(watermarked minus original reconstruction) of every picture in external memory
and takes out of each new block the drift that this difference causes.

The block is one flat ASAP7 macro, level and top module ``wme``, clocked at
1.0625 GHz (941.18 ps) at SS, 0.63 V and 100 C, with hold met at FF as well.
The chip carries four of them, and each serves 22 sessions of 1080p60. Ports,
stream formats and registers are specified in the Gentian-WME interface
document. The reference model (``wme_model`` in the model folder) defines every
result, and the RTL matches it bit for bit.

Function
========

Levels in and out
-----------------

The parser sends four quantized levels a cycle (``LANES`` = 4), so a block takes
16 beats in zigzag scan order. Per block we emit, at every scan position, the
level ``sat16(L + W - Ld)``, where ``L`` is the incoming level, ``W`` the
watermark level and ``Ld`` the drift level. The difference ``dL = W - Ld`` is
formed in raster rows and reordered to zigzag only on the way out. Blocks and
picture headers leave in the order they came in.

Strength
--------

The JND stage turns three properties of the block into a strength ``S`` through
three programmable 16-entry tables::

   energy        = sum of |L| over scan positions 1 to 63
   energy index  = min(15, bit length of energy)
   luma index    = mean >> 4
   motion index  = min(15, (|mvx| + |mvy|) >> 4)
   S             = min(255, (T_luma * T_energy * T_motion) >> 12)

The luma and motion indexes come with the block's first beat, so their product
is formed while the levels arrive and only the energy term waits for the last
beat.

Mark
----

The key is ``KEY_B`` for variant B and ``KEY_A`` otherwise. The block seed
comes from the key, session, picture number, macroblock position and block index
through four rounds of xorshift32 and an add (``block_seed``), with a zero seed
replaced by 0x9E3779B9. Sixteen further xorshift32 steps give the signs, step k
covering raster positions 4k to 4k+3 from bits 0 to 3 of the new state (1 is
negative). The watermark level at raster position p is
``±((S * weight[p] + 512) >> 10)``. For example, S = 128 and a weight of 64
give W = ±8. The mark stage makes four values a cycle, one step of the
generator, so a block's W is complete 16 cycles after its strength.

Drift prediction
----------------

For an inter block the drift prediction ``P`` is the reference difference
interpolated with the standard's six-tap half-pel filter and quarter-pel
averaging (``interpolate_block``). Coordinates outside the picture read the
nearest edge pixel. For an intra block ``P`` is the standard's intra 8x8
prediction (ITU-T H.264, clause 8.3.2.2), applied to the new differences of the
neighbouring blocks, reference filtering included (``intra_predict``). DC
prediction without neighbours gives 0.

The drift levels are ``Ld = quantize(forward_transform(P), QP)``. The forward
transform runs its vertical pass first, so coefficient rows leave in raster
order and ``Ld``, ``dL`` and the dequantized rows stream straight into the
inverse transform's row pass without a transpose. Quantization rounds half away
from zero.

Reconstruction and write-back
-----------------------------

The new difference of a block is
``sat8(P + sat10(inverse_transform(dequantize(dL, QP))))``. It goes to the
write-back buffers, and its right column and bottom row go to the intra
predictor for later blocks. When block 3 of a macroblock is written, the
macroblock's 16x16 tile is queued for the AXI write master.

Two corner samples need care. When block 3 of macroblock n-1 stores its bottom
row, it overwrites the top-edge word that holds the top-left sample of block 0
of macroblock n. Likewise block 1 overwrites the left-column entry that holds
the top-left sample of block 2. The predictor saves both samples in registers
before the word or entry is written.

Pictures and header tokens
--------------------------

A header beat starts each picture and carries the session, A/B variant, picture
number, reference buffer parity, intra-picture flag and size in macroblocks.
The ingress counts macroblock positions from the header's width. Every block
descriptor carries its picture's header fields, a 4-bit block sequence number
``seq`` and a picture sequence number ``picture_seq``, so the tail of one
picture and the start of the next can be in flight together. The header itself
travels as a token between blocks on the level, strength, mark and output path.

The reference difference of a picture is read from buffer ``parity`` of its
session, and the new difference is written to buffer ``1 - parity``. The
reference may be the picture just before it in the stream, of either type, and
the block does not track which picture wrote which buffer, so the fetch unit
holds the first window refill of picture p until the write master
reports every earlier picture written (``written_pictures`` has reached p).
This drains the pipeline at every picture start. The rate section below counts
the cost. Picture numbers and the written count are 4 bits wide, so the ingress
holds a header while 15 pictures are begun and not yet written. With at most 15
pictures in flight, a picture's number equals the written count only when every
earlier picture is written. Only inter blocks reach the fetch unit, so it ends
its current picture once that picture is written, and the next inter block
starts a new picture whatever pictures without inter blocks came between.

Shadow tables and commit
------------------------

Software writes the JND tables, the weights and both keys into shadow copies and
then sets ``CTRL.COMMIT``. The ingress samples the request once, when it accepts
a header, and the header token carries the decision to every table. The JND
stage loads its three tables when the token passes it, and the mark stage loads
the weights and keys when the token passes it and then reports the commit done.
From the header's acceptance until that report the shadow is locked, and AHB
writes to it are held. Every picture is therefore marked with exactly one table
set, and a model that applies an update as a whole at the header that took it
gives the same levels.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``wme_ingress``
     - parser port register, header decode, macroblock counters, block
       descriptors, level writes into the coefficient delay, input throttle
   * - ``wme_jnd``
     - AC energy, table look-up and strength
   * - ``wme_mark``
     - block seed, keyed signs, weights and W
   * - ``wme_fetch``
     - window manager and AXI read master, refill, picture edges, miss fetch
   * - ``wme_window``
     - four window banks, bank select and alignment of one 13-pixel row a cycle
   * - ``wme_interp``
     - six-tap filter and quarter-pel averaging, one 8-pixel row a cycle
   * - ``wme_intra``
     - intra 8x8 prediction, left-column registers, top-edge line, corner
       samples
   * - ``wme_fdct``
     - in-order merge of inter and intra prediction rows, forward transform
   * - ``wme_quant``
     - quantization at the block's QP
   * - ``wme_merge``
     - dL, zigzag reorder, output level and the re-encoder port
   * - ``wme_dequant``
     - dequantization with flat scaling
   * - ``wme_idct``
     - inverse transform, rows first
   * - ``wme_recon``
     - new difference, edges, write-back buffers
   * - ``wme_writeback``
     - AXI write master, tile queue, write responses
   * - ``wme_regs``
     - AHB-Lite slave in ``hclk``, crossing into ``clk``, registers, shadow
       and commit
   * - ``wme_stall``
     - registered re-encoder ready and one stall register per region

Rate
====

The reference load is 22 sessions of 1920x1080 (1,088 coded lines) at 60
pictures a second, with one intra picture a second and 10% intra blocks in the
other pictures::

   blocks a picture   = 120 x 68 macroblocks x 4     = 32,640
   blocks a second    = 22 x 60 x 32,640             = 43.08 M
   cycles available   = 1,062.5 M / 43.08 M          = 24.66 a block
   intra share        = 1/60 + (59/60) x 10%         = 11.5%
   average needed     = 0.885 x 16 + 0.115 x 80      = 23.36 a block

An inter block takes 16 cycles at four lanes while the window refill keeps its
lead (see Reach and lead), and we charge an intra block the full intra loop
budget of 80 cycles. Against the target of 24 cycles a block, 0.64 cycles a
block are left (307 cycles a macroblock row, 20,890 a picture) for row and
picture starts, window misses and bank conflicts. The workload run of the
testbench measures the figure on a stream with the reference mix at full width.

The lane count must divide the 64 levels of a block, so it can be 2, 4 or 8.
With the intra block still charged 80 cycles, the average at each count is::

   2 lanes  = 0.885 x 32 + 0.115 x 80                  = 37.5 a block
   4 lanes  = 0.885 x 16 + 0.115 x 80                  = 23.4 a block
   8 lanes  = 0.885 x 16 + 0.115 x 80                  = 23.4 a block

Two lanes miss the 24.66 cycles available by half. At eight lanes a beat would
carry 128 bits, but the coefficient delay moves one 64-bit word in and one out
a cycle and the window gives one 8-pixel row a cycle, so an inter block still
takes 16 cycles while the level path doubles. Four is therefore the smallest
count that meets the rate, and the only one that gains from its width.

Row starts cost nothing in steady state. The window holds its tile columns in a
ring, and the refills for the first seven columns of the next row run under the
last seven macroblocks of the current one.

The ``inter_pace`` case of the testbench checks the steady inter pace on a 20x4
inter picture after an intra picture, with the parser and every ready never
holding back: its rows 1 to 3 must take at most 16.00 cycles a block. Both
transforms keep that pace because a block never waits for the previous one to
leave. The transpose shifts the old block's columns out alone only until the
new block's first row enters, and from then on shifts with the rows, so after
the eighth row it holds the new block whatever the gap before it. With its four
prediction slots full, the reconstruction lets row r of the next block's
prediction into the slot being written once that slot's row r has left.

A picture start costs the drain and the first refill, because the refill of the
new picture must wait until the old one is written. The write response latency
is not stated by the fabric yet, so we take it equal to the read latency. The
steps for a 1080p picture are (estimate):

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - last block, first beat to its tile queued for writing
     - 55
   * - last tile's address and 32 data beats
     - 33
   * - write response
     - 128
   * - first refill, address handshake to first beat
     - 129
   * - tile columns 0 to 3 of macroblock rows 0 and 1, eight tiles of 16 beats
     - 128
   * - first block, window read to its first level change
     - 25
   * - total, from the last block's first beat
     - about 500

In steady state the next block's first level change would come about 45 cycles
after that first beat, so a picture start loses about 450 cycles, or 0.014
cycles a block. That is about 2% of the margin. The rest, about 0.63 cycles a
block, covers bank conflicts and misses.

Bank conflicts cost nothing while the window refill keeps its lead. At the
fabric's 128 cycles of read latency they cost up to 0.07 cycles a block with
random vectors, and up to 0.9 when every block reads 13 rows of three words
(Reach and lead). Charged as above, such a stream would use more than the whole
margin. The intra loop measures 52 cycles rather than the 80 charged (run
release-1.4), though, so the reference mix would still run at about 0.885 x
16.9 + 0.115 x 52 = 21 cycles a block (estimate).

An isolated miss costs about 30 cycles at the mix's pace, so the rate holds with
about 2% of blocks missing one at a time. A run of misses costs about 170 cycles
each, so the rate holds with up to 0.37% of blocks (one in 270) missing back to
back.

Intra loop
==========

An intra block predicts from the new differences of its neighbours, so it can
only start its prediction once the block before it has stored its right column
and bottom row. The loop of an intra block runs from the acceptance of its first
beat at the parser port to the cycle its own edges are stored in ``wme_intra``,
with the block following its predecessor at the port without a gap. It must be
at most 80 cycles at four lanes.

Until the units' latencies are measured, the schedule below uses the plan's
stage latencies. They keep to at most two 20-bit additions a stage and two
stages for each 16x16 multiply, and the measured latencies replace them.

.. list-table:: Planned stage latencies (the plan's, not yet measured)
   :header-rows: 1
   :widths: 60 15 25

   * - Stage
     - Cycles
     - Note
   * - ingress, port register to descriptor and level stream
     - 1
     -
   * - JND, absolute sums and accumulation
     - 2
     - per beat
   * - JND, bit length and energy table
     - 1
     -
   * - JND, product with the early luma and motion product
     - 2
     - shift and clamp in stage 2
   * - mark, one generator step
     - 1
     - four W a cycle
   * - window, descriptor to first aligned row
     - 3
     - one SRAM read (estimate)
   * - interpolator, six-tap in both directions and averaging
     - 5
     - needs window row r+5 for P row r
   * - intra predictor, descriptor to first row
     - 3
     - top-edge read (estimate), filter, row
   * - intra predictor, stored edges to first row
     - 2
     - edges from registers
   * - forward transform, last P row to first vertical row
     - 2
     - all eight columns at once
   * - forward transform, horizontal pass
     - 2
     -
   * - quantizer
     - 3
     - two-stage multiply, round and sign
   * - merge
     - 1
     - waits for both W and Ld rows
   * - dequantizer
     - 3
     -
   * - inverse transform, row pass
     - 2
     -
   * - inverse transform, last row to first column
     - 2
     - then one column a cycle
   * - reconstruction, then edge store
     - 1 + 1
     -

Every block, inter or intra, that does not wait for its predecessor stores its
edges 54 cycles after its first beat, because its strength waits for its last
level and its W rows then come two cycles apart. For the predecessor, the inter drift path has its last Ld row at
cycle 35 of its own count and the intra path at cycle 25, both ahead of the last
W row at cycle 37. Cycles below count from the intra block's first beat.

.. list-table:: Intra loop schedule (planned latencies)
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - Intra after intra
     - Intra after inter
   * - predecessor's first beat
     - -16
     - -16
   * - predecessor's last P row
     - -5
     - 5
   * - predecessor's last Ld row
     - 9
     - 19
   * - predecessor's last W row, then last dL row
     - 21, 22
     - 21, 22
   * - predecessor's edges stored
     - 38
     - 38
   * - block's first beat
     - 0
     - 0
   * - block's strength
     - 21
     - 21
   * - block's last W row
     - 37
     - 37
   * - block's P rows
     - 40 to 47
     - 40 to 47
   * - vertical rows, coefficient rows
     - 49 to 56, 51 to 58
     - 49 to 56, 51 to 58
   * - Ld rows, dL rows
     - 54 to 61, 55 to 62
     - 54 to 61, 55 to 62
   * - dequantized rows, inverse row pass
     - 58 to 65, 60 to 67
     - 58 to 65, 60 to 67
   * - inverse columns
     - 69 to 76
     - 69 to 76
   * - new difference, edges stored
     - 77, 78
     - 77, 78
   * - loop, margin
     - 78, 2
     - 78, 2

Both cases give 78 cycles. The inter predecessor's drift path has only two
cycles in hand against its W, so each cycle that the window and interpolator
take beyond the plan lengthens the intra after inter case by one. The schedule
also needs the forward transform's vertical pass to work on all eight columns
at once, forming the butterfly sums of rows k and 7-k as the rows arrive. A
vertical pass that reads one column a cycle adds eight cycles and takes the
loop to 86.

The block's own part, from the predecessor's stored edges to its own, is 40
cycles, and only that part repeats in a run of intra blocks. An intra picture
therefore runs at about 40 cycles a block, and the 80 cycles charged in the
rate are an upper bound. The intra_loop run measures both cases.

Measured loop
-------------

The RTL's forward transform reads one column a cycle, and its latency is 18
cycles from the first P row to the first coefficient row, so the planned
schedule above does not hold as it stands. What the rate depends on is the
period of a run of intra blocks, each waiting for its predecessor's edges. The
testbench's ``intra_loop`` run measures it on the RTL: 52 cycles for an intra
block after an intra block and 52 after an inter block (run release-1.4),
against the 80 that the rate model charges. The case itself holds the loop to
the 52 and 54 cycles first measured (run record "First testbench runs"). The measured
unit latencies are 3 cycles from stored edges to the first P row, 18 in the
forward transform, 3 each in the quantizer and dequantizer, 11 in the inverse
transform and 1 from the last residual column to the stored edges.

Window
======

Geometry
--------

The window holds the reference difference around the current macroblock in
three macroblock rows (the row above, the current row and the row below) by ten
tile columns, 48 x 160 pixels or 7,680 bytes. A word holds eight pixels, so the
window is 20 words wide and 960 words in all. The four banks hold 1,024 words,
which leaves 64 spare words for one miss region.

Tile column c of the picture lives in window column c mod 10, and macroblock
row r in window row band r mod 3. Within the window a pixel at (x, y) sits in
word column ``w = x / 8``::

   bank    = (w + y) mod 4
   address = 5 * y + (w >> 2)           0 to 239

The 20 words of a row fall five to a bank, and ``w >> 2`` tells them apart. Both
ring sizes (20 words, 48 rows) are multiples of four, so the bank pattern
continues across the wrap. A 13-pixel row covers at most three neighbouring
words and so three different banks, which is what lets one aligned row leave
every cycle. A miss region uses its own coordinates (w' from 0 to 2, y' from 0
to 12), bank ``(w' + y') mod 4`` and address ``240 + y'``.

Reach and lead
--------------

Macroblock m reads tile columns m-3 to m+3. With the filter's two pixels on the
left and three on the right, a block reaches vectors whose whole-pixel part is
-46 to +45 horizontally and -14 to +13 vertically. A block whose vector
leaves this reach is a miss (see Misses), so the encoder's motion search must
stay within it for full rate.

The other three columns are the prefetch lead. The slot of column m-3 frees when
macroblock m has finished its reads, and it is refilled with column m+7, which
macroblock m+4 reads first. At the full inter pace of 64 cycles a macroblock
that leaves 3 x 64 = 192 cycles. If the column's 48 beats landed one a cycle,
after about four cycles of address and bank queueing, the refill would tolerate
about 140 cycles of AXI read latency. To cover that latency the read master
needs up to nine refill bursts outstanding.

Window reads have priority over the refill's bank writes, though, so a column
lands at the pace of the slots that the reads leave free (see Bank slots), and
the lead covers less latency than that count. With random quarter-pel vectors,
which read the bank table's average, a stream keeps 16 cycles a block up to 120
cycles of latency and takes 16.00 to 16.07 at the fabric's stated 128 cycles
from the address handshake to the first beat. When every block reads 13 rows of
three words, the reads take 10 slots a block in three of the banks and leave the
refill exactly the 6 that it needs there. The refill then has no spare slot in
those banks, so a column that lands late holds up the macroblocks that read it.
Such a stream keeps 16 cycles a block only up to 24 to 104 cycles of latency,
depending on its vectors, and at 128 cycles it takes up to 17 cycles a block.

.. list-table:: Inter pace against read latency, 20x4 inter picture after an
   intra picture, every ready high, macroblock rows 1 to 3 (run
   probes-release-1.4)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Reads of every block
     - Streams
     - Latency that keeps 16.00 in every stream
     - At 128 cycles
     - At 144 cycles
   * - random vectors within 10 pixels across and 3 or 10 down
     - 20
     - 120
     - 16.00 to 16.07
     - 16.29 to 16.52
   * - 13 rows of two words
     - 10
     - 128
     - 16.00
     - 16.13 to 16.23
   * - 13 rows of three words
     - 20
     - 24 (half of them up to 96)
     - 16.72 to 16.88
     - 17.08 to 17.23

Bank slots
----------

A block takes 16 cycles at the inter pace, which gives each single-port bank 16
slots a block.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Use
     - Words a block
     - Words a bank
   * - refill, one tile column (3 tiles, 96 words) a macroblock
     - 24
     - 6
   * - reads, 8 or 13 rows of up to three words
     - 16 to 39
     - at most 10
   * - worst case in one bank
     -
     - 16 of 16

Reads have priority, and refill takes the free slots through a short write queue
per bank. The worst case fills every slot of three banks and leaves the refill
no spare slot there to win back a late column, so a stream of such blocks can
lose pace at read latencies well under the fabric's 128 cycles (see Reach and
lead). Reads average 32 words a block for uniformly spread quarter-pel vectors
(13 rows in 15 of 16 cases), so the average leaves about two slots a bank. Intra
blocks read nothing and let the queues catch up.

Misses
------

A block whose region leaves the window is a miss. The ingress sees its vector
on the first beat, and the fetch unit queues inter descriptors ahead of the
window, so it launches the region's read as soon as the descriptor arrives. The
region, at most 13 rows over two tile columns, is 26 beats in up to four bursts
and lands in the spare words. Only one region is held at a time, so the next
miss waits until the window has read the previous region.

A region lands about 155 cycles after its launch (the latency and 26 beats).
The coefficient delay lets the ingress run ahead. With the delay full, the
ingress is seven blocks ahead of the merge stage and about five and a half
ahead of the window, which gives about 125 cycles of lead at the mix's average
of 23.4 cycles a block and about 85 at the pure inter pace. An isolated miss
therefore costs about 30 cycles at the mix's pace and about 70 in a run of
inter blocks. The next region can launch only after the window's 13 row reads,
so a stream of misses, such as vectors beyond the reach in every block, runs at
one block in about 170 cycles and stays bit-exact. These figures are estimates
at 128 cycles of latency.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 14 46

   * - Instances
     - Macro
     - Size (um)
     - Port use a block (16 cycles)
   * - ``u_window`` bank0 to bank3
     - fakeram_256x64
     - 16.72 x 42.0
     - at most 10 reads and 6 refill writes a bank, plus up to 10 region
       writes for a miss
   * - ``u_recon`` wbuf0, wbuf1
     - fakeram_256x64
     - 16.72 x 42.0
     - 8 writes from reconstruction and 8 reads by the write master on
       average, 32 a tile in a burst
   * - ``u_intra`` topline
     - fakeram_256x64
     - 16.72 x 42.0
     - 1 write (every block), up to 3 reads (intra blocks)
   * - ``u_ingress`` delay
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 16 writes and 16 reads, one a cycle on each port

The write-back buffers hold 16 tile slots of 32 words, slot s in buffer s[3] at
word ``s[2:0] * 32 + 2 * row + half``. The top-edge line holds one word for each
8-pixel column, 240 of its 256 at 1920 pixels. The coefficient delay holds eight
blocks of 16 beats at address ``{seq[2:0], beat}``. It moves a beat in and a
beat out every cycle, which a single-port 128x64 macro cannot do, so it uses
the kit's register file with separate read and write ports. Its shipped model
has the wrong ports, so the project's own behavioural model in ``sim/`` stands
in for it in simulation.

The SRAM Liberty views are typical only, with 218 ps access. Timing derates
them by 10% to 240 ps, and every figure that rests on them is an estimate. Each
wrapper keeps its last read word while the macro is idle, because the macro's
output is undefined after a cycle without a read and a stall idles every SRAM.

Word widths
===========

The fixed-point analysis in "Low power FFT processor design considerations for
OFDM communications" (chapter 3, "32-bit Floating Point to 16-bit Fixed Point
Conversion") shows two ways to handle the bit that each addition can add. The
processor there halves every stage's output to stay within Q15 and pays for it
in accuracy, while its butterfly lets the first adder's output grow by a bit and
carries the full width until the last adder. The standard fixes every rounding
inside our transforms (the ``>> 1`` and ``>> 2`` terms and the final
``(x + 32) >> 6``), so scaling is not open to us and we take the second approach
throughout. Every adder carries the full width that its inputs can produce, and
nothing is truncated except where the model truncates.

We bounded every node of ``forward8`` and ``inverse8`` over both passes with
affine arithmetic on the model's butterflies (each shift adds its floor error)
and checked that input sign patterns reach the bounds.

.. list-table:: Worst-case signed width over two passes (bits)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Transform and input
     - First pass out
     - Widest node
     - Second pass out
   * - forward8, 8-bit (P)
     - 11
     - 14
     - 14
   * - forward8, 16-bit
     - 19
     - 22
     - 22
   * - inverse8, 8-bit
     - 11
     - 14
     - 14
   * - inverse8, 16-bit (dequantized)
     - 19
     - 22
     - 22

Each case grows by six bits, three a pass. The design uses the first and last
rows. The forward transform of an 8-bit P reaches -8,192 (a flat block of -128)
and 8,160, so coefficients are 14 bits. The inverse transform takes 16-bit
dequantized values, which do reach their limits at high QP with large W. Its
row pass leaves 19 bits, its column pass needs 22 bits, and after
``(x + 32) >> 6`` the residual is 16 bits before it saturates to 10.

.. list-table:: Other widths
   :header-rows: 1
   :widths: 45 55

   * - Value
     - Width
   * - JND energy
     - 15 bits, saturating (the index is 15 from 2^14 up)
   * - JND product
     - 24 bits (255^3), 8 bits after the shift and clamp
   * - ``S * weight + 512``
     - 17 bits, W at most ±64 (8 bits signed)
   * - six-tap on 8-bit samples
     - 14 bits (-6,646 to 6,614)
   * - six-tap of six-tap (centre sample)
     - 20 bits (-345,272 to 344,248)
   * - quantizer product ``|c| * scale + half``
     - 28 bits (8,192 x 20,972 + 2^23)
   * - Ld
     - at most 1,638, 12 bits signed
   * - dL
     - at most 1,702, 12 bits signed
   * - ``L + dL`` before saturation
     - 17 bits
   * - dequantizer product, after the shift
     - below 2^20 and 2^18, 21 and 19 bits signed, then saturated to 16
   * - ``P + sat10(r)``
     - 11 bits before saturation

Stall and broadcast
===================

The re-encoder's ready is registered at the port in five flops placed at the
inner corner of the L, next to the re-encoder pins. One (``enc_ready_q``)
qualifies the output handshake, and the other four are the stall registers, one
for each floorplan region (``run_parser``, ``run_nw``, ``run_se``,
``run_sw``). When a stall register is 0, every pipeline register, transpose buffer and SRAM enable
in its region holds on that edge, with no skid buffer. The stall reaches the
pipeline as clock-gate enables, one gate for each stage group, whose enable is
the stage's own load condition: the data entering it is valid and its region's
stall register is 1. Registers that must see every edge (the port registers,
valid bits, pointers and counters that ``check-gating`` lists with their
reasons) stay on the free clock and qualify every transfer by the stall. Each
gate's enable, like the stall itself, must reach the gate in one cycle.

Each stall register loads ``enc_ready | rst``, so the pipeline runs while the
synchronous reset is asserted even if the re-encoder holds its ready low. The
path from a stall register to the clock gates at the far ends of the L is about
190 um and must close in one cycle, less the gate's setup and the earlier clock
of the gated branch.

Strength, quantizer scale and block seed are broadcast to all lanes from
registers loaded once a block, so they switch on block boundaries for every
lane at once.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 20 28

   * - Clock
     - Function
     - Shift
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 941.18 ps
     - 10 ns
     - 28 ps, 8 ps
     - everything but the AHB slave
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 10 ps
     - AHB slave, asynchronous to ``clk``

Port budgets count from the mean clock arrival at the block's registers, since
the chip balances its tree to them. Every port lands in or leaves from a
register placed near its pins, within 30 ps of the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Path
     - External delay
     - Budget in the block
   * - ``par_`` input to its register, register to ``par_ready``
     - 330 ps
     - 583 ps
   * - register to ``enc_`` outputs, ``enc_ready`` to its register
     - 375 ps
     - 538 ps
   * - ``axr_`` and ``axw_`` inputs and outputs
     - 515 ps
     - 398 ps
   * - ``ahb_`` inputs and outputs
     - 1.25 ns
     - 1,175 ps
   * - window bank read to the filter input register
     - 240 ps access (estimate)
     - 673 ps

Each budget is the period less the external delay (or access) and the setup
uncertainty, before derate and skew. Long arithmetic is pipelined until placed
timing at SS, with scan flops, clock gates, 5% OCV and uncertainty, is within
5% of the period, which leaves about 550 ps of logic a stage. SLVT cells are at
most 28% of the total. Synthesis maps to LVT, and only timing repair may use
SLVT.

Reset
-----

``rst_n`` resets the ``clk`` domain through ``wme_reset_sync``, which has two
synchronizer stages with asynchronous assertion and then two distribution
stages that make the synchronous reset ``rst`` an ordinary timed net. A fall of ``rst_n`` takes
effect as follows:

* The AXI valid and ready outputs are ANDed with the synchronizer output and
  drop at once. The handshakes inside the fetch and write-back units are taken
  from the registered valid and ready, so this asynchronous term reaches the
  pins and no register.
* ``par_ready`` and ``enc_valid`` come from clocked port registers, which
  clear at the first ``clk`` edge after the fall, so the neighbours never see
  them change between edges.
* ``rst`` reaches the logic at the second edge, and the stall registers are
  forced to 1 from the third, so every gated register takes its reset.

After ``rst_n`` rises, ``rst`` falls at the fourth ``clk`` edge. Only control
state is reset (valid bits, counters, pointers, state machines, flags), and the
datapath goes without reset. No flop outside the synchronizers has an
asynchronous reset, because the kit's scan flops have none. Every control
output of the top is known after reset in a four-state simulation.

``hresetn`` resets the AHB slave. AHB releases it in step with ``hclk``, so the
slave's front end takes it directly as a synchronous reset. The outcome of a
reset of each domain alone is specified in the interface document.

Until ``hresetn`` has acted, the AHB half of the crossing holds whatever state
it powered up in. From release 1.2 that state cannot reach the ``clk`` side.
A request rises only when ``request_pending`` is set, which an access taken
from the bus sets as it enters ``FRONT_REQUEST``, and when the ``hclk``
domain's copy of the ``rst_n`` synchronizer shows the ``clk`` domain up.
``rst_n`` clears that synchronizer asynchronously, so this also holds when
``hclk`` is stopped during the reset. ``clk_down`` then clears the request and
``request_pending`` in any state. Both clears come first in their registers'
logic, so that a four-state simulation of the netlist from an unknown state
shows them known as soon as ``clk_down`` is. For example, a front end that
powered up in ``FRONT_REQUEST`` with ``quiet`` at 3 and ``clk_down`` at 0 no
longer raises a request at the first ``hclk`` edge after a stopped clock
starts, because ``clk_reset_n_seen`` is still 0 there, and from the next edge
``clk_down`` ends the access with ERROR.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both clock
pins at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses
each reset synchronizer so that the reset pins act directly. Every flop is on
one of 16 scan chains (``scan_in[i]`` to ``scan_out[i]``), except the first
stages of the two-flop synchronizers and the reset synchronizers' own flops.
The chains are stitched once the clock tree is built. The flops of one leaf of
the tree stay together on a chain, in order from the latest clock arrival at FF
to the earliest, and the leaves follow a space-filling curve over the L. A link
between two leaves can see their whole skew at FF, while a link inside a leaf
captures no later than it launches, so this order leaves few scan links that
need a hold cell for skew. The RTL ties ``scan_out`` low until the chains are
stitched. Every clock gate has its test enable on ``scan_en``, so shift clocks
every flop.

The two clock trees are separate on the chip and nothing balances them against
each other, so no chain passes between the domains: fifteen chains hold the
``clk`` flops (1,771 to 1,773 each) and one holds the 99 ``hclk`` flops. Shift
timing then does not depend on the skew between the two clock pins, and no
lock-up latch is needed.

Clock gates sit one level above the registers of each stage. The ``clk`` tree
has about 300 ps of insertion and 30 ps of skew at the port registers, with the
SRAM clock pins on the register tree. ``clk`` enters on the south edge below
the inner corner.

Each SRAM clock pin sits behind a clock gate of its own in the SRAM wrapper,
enabled by the macro's enable, so a macro is clocked only in cycles that read
or write it (the register file has a gate for each port). The kit's model
charges its clock energy on every edge whatever the enable, so this saves
about 14 mW on the reference workload. The tree stage sizes these gates to
ICGx5 and drives each from two levels above the nearest leaf, so the SRAMs are
clocked ahead of the registers around them (about 20 to 40 ps at FF on the
tree's estimates in run sg4). Their inputs need 50 ps of hold, which took
1,148 hold buffers on their address and data pins while they were clocked with
their leaf, and their input paths have over 100 ps of setup slack to give.
Their read data leave earlier by the same amount. The wrapper's held word loads
in the cycle after a read, so it sits behind a gate of its own whose enable is
the wrapper's read flag (``read_pending``), which stays on the free clock.

Timing margins
--------------

Sign-off must show setup slack of at least +30 ps at SS and hold slack of at
least +10 ps at FF, in both modes, on top of the uncertainties above. At the
chip, flat timing across the block's border can read a block's inner hold a
few picoseconds worse than the block alone, so a block that just meets hold
leaves that risk to the chip.

Before routing, the flow repairs hold only where it fails. The estimates of the
clock wires there read the registers' clocks up to 20 ps later than the routed
layout's extraction, so a margin on them buys hold cells that the routed layout
does not need. The margin is taken after detailed routing, on the flow's own
extraction, at 13.5 ps, because the sign-off extraction has read hold up to
3 ps worse than the flow's. Only the ends under the margin are repaired, and
ends that meet it get no padding. Setup is repaired there to +30 ps, since a
repair aimed at 0 leaves a path that meets timing only what the sizer's area
recovery leaves it. Hold is repaired with the kit's delay cells
(HB1xp67 to HB4xp67). At FF and a light load HB4xp67 gives 29 ps against the
11 ps of a BUFx2, in 1.4 times its area.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle less its northeast quarter, which the re-encoder
occupies. With side a, the box is 2a by a and the L has an area of 1.5 a^2. At
53% utilization (cells and macros over the L) the plan's estimate gives::

   cells   = 10,000 scan flops x 0.36 + 40,000 others x 0.09  = 7,250 um^2
   macros  = 7 x 16.72 x 42.0 + 8.36 x 33.6                  = 5,197 um^2
   L area  = (7,250 + 5,197) / 0.53                          = 23,490 um^2
   a       = sqrt(23,490 / 1.5)                              = 125 um

The box would then be about 250 x 125 um and the notch 125 x 62.5 um. The first
synthesis of the whole RTL at four lanes (run record "First placement") came
out at more than twice the planned size, so the planned size is corrected here
and the function stays whole::

   cells   = 110,128, of which 26,390 registers             (synthesis, SS)
   area    = 18,476 um^2 with scan flops in place of plain ones
   L area  = (18,476 + 5,197) / 0.53                         = 44,666 um^2
   a       = sqrt(44,666 / 1.5)                              = 172.56 um

We round a up to eight cell rows, a = 172.80 um. The die is 345.60 x 172.80 um,
the core lies 1.08 um inside it, and the notch runs from (172.80, 86.40) to the
die's northeast corner. Most of the growth over the plan is in registers: the
block descriptor (109 bits) travels with every row through the transforms, the
prediction buffer holds four blocks, the merge stage keeps two 64-entry level
change buffers, and the tables exist as shadow and active copies.

.. list-table:: Outline from the first synthesis
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Plan's estimate
     - Measured
   * - cells
     - 50,000
     - 110,128
   * - registers
     - 10,000
     - 26,390
   * - cell area with scan flops (um^2)
     - 7,250
     - 18,476
   * - side a (um)
     - 125
     - 172.80

RTL freeze and the frozen outline
---------------------------------

The RTL is frozen at commit cdfeed9. From then on an RTL change needs a reason
from a report, a review or a failing test. The netlist of the frozen RTL gives::

   cells   = 112,027, of which 26,668 registers                (synthesis, SS)
   area    = 18,736 um^2 with scan flops in place of plain ones
   a       = sqrt((18,736 + 5,197) / 0.53 / 1.5)              = 173.50 um

On the grid of eight rows (2.16 um) the nearest sides are 172.80 um (53.4%)
and 174.96 um (52.1%). We keep 172.80 um, the one nearer 53%, so the outline
is frozen as:

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - side a
     - 172.80 um
   * - die box
     - (0, 0) to (345.60, 172.80) um
   * - core
     - 1.08 um inside the die box, rows of the north half stopping 1.08 um
       short of the notch
   * - notch (re-encoder)
     - (172.80, 86.40) to (345.60, 172.80) um
   * - L area, core of the L
     - 44,790 um^2, 43,675 um^2

Two RTL changes have been made since the freeze. The crossing check of the
first whole sign-off run found the AXI pin gating's asynchronous reset term
reaching 242 registers of the fetch and write-back units through their
handshakes, which could only be listed and not proved. Those handshakes are now
taken from the registered valid and ready, and the term reaches the pins alone.
For release 1.1 each SRAM wrapper clocks its macro through a clock gate of its
own, which answers the SRAM row of the power table (Power at the workload, and
design review row 22). The gates add no port or register and leave the outline as it is.
The netlist then has 111,854 cells, of which 26,676 registers, and the outline
stands. Release 1.2 changes the AHB request of ``wme_regs`` by an ECO on
release 1.1's routed layout, with the RTL change as a patch (ECO for release
1.2), which adds one register.

Size by unit
------------

The plan's 50,000 cells (10,000 flops and 40,000 other cells) assumed a datapath
four samples wide. Only the level path is that wide. The drift and
reconstruction paths work on one 8-pixel row a cycle, because the window gives
one row a cycle and both transforms take whole rows, so they are twice the
plan's width and add the row buffers of the transposes. They hold 74,428 cells,
64% of the block. The level path (ingress, JND, mark and merge) holds 21,934,
and the AXI masters, the AHB slave with its tables and the stall registers hold
19,328 with the top level's own cells. Registers are 26,906 against the plan's
10,000. Each row carries the 109-bit block descriptor through the transforms,
the merge stage keeps two 64-level change buffers, and every table has a shadow
and an active copy.

The table comes from ``make unit-cells``, a second synthesis of the frozen RTL
that keeps each unit's own level. Optimization stops at those borders, so its
total is 3.4% above the flat netlist, which is the one laid out. Area includes
the SRAMs.

.. list-table:: Cells by unit (synthesis with the units' levels kept, SS)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells
     - Registers
     - Clock gates
     - Area (um^2)
   * - ``wme_window``
     - 13,962
     - 2,686
     - 1
     - 4,614
   * - ``wme_interp``
     - 14,964
     - 3,561
     - 1
     - 2,215
   * - ``wme_intra``
     - 8,290
     - 1,536
     - 1
     - 1,857
   * - ``wme_fdct``
     - 7,333
     - 2,762
     - 23
     - 1,306
   * - ``wme_quant``
     - 7,177
     - 1,050
     - 4
     - 1,016
   * - ``wme_dequant``
     - 3,706
     - 623
     - 4
     - 528
   * - ``wme_idct``
     - 7,866
     - 1,787
     - 5
     - 1,201
   * - ``wme_recon``
     - 11,130
     - 2,526
     - 1
     - 3,023
   * - ``wme_ingress``
     - 3,077
     - 881
     - 1
     - 723
   * - ``wme_jnd``
     - 3,308
     - 728
     - 1
     - 466
   * - ``wme_mark``
     - 4,467
     - 1,012
     - 1
     - 643
   * - ``wme_merge``
     - 11,082
     - 2,967
     - 1
     - 1,614
   * - ``wme_fetch``
     - 9,385
     - 2,264
     - 0
     - 1,340
   * - ``wme_writeback``
     - 4,876
     - 1,151
     - 0
     - 692
   * - ``wme_regs``
     - 4,915
     - 1,359
     - 0
     - 720
   * - ``wme_stall``
     - 11
     - 5
     - 0
     - 2
   * - top level
     - 141
     - 8
     - 0
     - 15
   * - all units
     - 115,690
     - 26,906
     - 44
     - 21,973
   * - flat netlist
     - 111,854
     - 26,676
     - 44
     - 21,885

The notch holds no cell, wire or supply strap, and the LEF abstract is
L-shaped. Signals route up to M7, and M8 and M9 carry power.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Region
     - Contents
     - Pins
   * - northwest quadrant
     - ingress, JND and mark, coefficient delay in mid-quadrant, merge at the
       east side
     - parser on the west edge, re-encoder on the notch's west inner edge
       near the corner
   * - southeast arm
     - window banks flush with the south edge as two mirrored pairs with pins
       facing shared channels, fetch and interpolator above them, forward
       transform and quantizer next to the inner corner
     - AXI read on the south edge under the banks' channels, re-encoder on
       the notch's south inner edge near the corner
   * - southwest quadrant
     - intra predictor and top-edge line near the inner corner, dequantizer,
       inverse transform and reconstruction, write-back buffers flush with
       the south edge, AHB slave and registers at the west end
     - AXI write, AHB, clocks, resets and test on the south edge
   * - inner corner
     - the registers of ``enc_ready`` (the output handshake copy and the four
       stall registers)
     -

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 40 15 45

   * - Edge
     - Pins
     - Interfaces
   * - west (172.8 um)
     - 117
     - parser
   * - notch inner edges, within about 40 um of the corner
     - 117
     - re-encoder, in the published pin order
   * - south (345.6 um)
     - 412
     - AXI read (175), AXI write (113), AHB (86), clocks and resets (4),
       test (34)

Macros keep R0 or MY so their M4 pins stay on a vertical edge, and they face the
logic they serve across channels of at least 10 um.

Power
-----

The grid has M1 and M2 rails under the cell rows, M5 and M6 straps, and an M8
and M9 mesh whose M9 straps are the block's supply pins. M7 carries signals
only and is crossed by stacked vias. Each macro is joined by M5 straps over its
M4 supply pins. The static IR drop is at most 3% on each rail (19 mV at 0.63 V)
at the workload's power, with 3 mW for each SRAM (24 mW for the eight). The
analysis feeds the supply at the block's M9 pins. The chip's own grid drop adds
to this, so the chip budgets its share above those pins.

Power at the workload
---------------------

The sign-off command's power check simulates the final netlist on the
reference workload (test ``workload``, seed 1, 189.3 us) and reads the power at
TT in the ``func`` mode at the signed-off period. Release 1.0 drew 107.4 mW
there (run release-1.0). ``make power-table`` splits a run's figure by group
and by unit from the command's instance table, and fails when the table does
not add up to the figure.

.. list-table:: Release 1.0 by group (run release-1.0)
   :header-rows: 1
   :widths: 40 15 15

   * - Group
     - mW
     - Share
   * - SRAM macros, the kit's model
     - 26.8
     - 25.0%
   * - SRAM macros, 3 mW each added by the specification
     - 24.0
     - 22.3%
   * - registers (sequential)
     - 32.9
     - 30.7%
   * - clock tree and gates
     - 14.5
     - 13.5%
   * - logic (combinational)
     - 9.2
     - 8.5%
   * - of all the above, leakage
     - 1.2
     - 1.1%

.. list-table:: Release 1.0 by unit, the largest (run release-1.0)
   :header-rows: 1
   :widths: 30 15 20 15

   * - Unit or class
     - Registers
     - Registers at the full clock rate
     - mW
   * - ``u_window`` (4 SRAMs)
     - 2,594
     - 2,594
     - 15.5
   * - clock tree
     - 0
     - 0
     - 14.4
   * - ``u_recon`` (2 SRAMs)
     - 2,526
     - 2,526
     - 9.3
   * - ``u_ingress`` (coefficient delay)
     - 838
     - 838
     - 7.0
   * - unnamed logic of the flat netlist
     - 0
     - 0
     - 6.6
   * - ``u_interp``
     - 3,561
     - 3,561
     - 5.5
   * - ``u_intra`` (top-edge line)
     - 1,536
     - 1,536
     - 4.9
   * - ``u_merge``
     - 2,967
     - 2,967
     - 3.9
   * - ``u_fetch``
     - 2,169
     - 2,169
     - 2.9

The causes behind the large shares are these:

* The kit's SRAM model charges 1.345 pJ on each clock edge whatever the
  enable, so each macro drew 2.86 mW (the register file 5.71 mW on two clock
  pins) though the window banks are enabled in 46% of the cycles, the
  write-back buffers in 34%, the top-edge line in 4% and each port of the
  coefficient delay in 69%.
* 20,512 of the 26,676 registers see every clock edge, at about 1.3 uW each
  (27.8 mW). The stage gates of the stream units open on the stall alone,
  which the workload never asserts, and the AXI units and the register file
  have no gate. Only the transforms and the quantizers gate on their data.
* The clock tree's 1,225 buffers (mostly BUFx12) drive those registers on
  every edge. They fall with the registers that are gated below them.
* The 8,149 hold cells drew 0.26 mW, so they matter for area, not power.

Release 1.1 gates each SRAM clock with the macro's enable, in the wrapper,
which answers the first cause. It draws 92.9 mW on the same workload (run
release-1.1), with 12.5 mW in the SRAMs' own model, against a target of
96.6 mW, 10% below release 1.0. The same release repairs hold on the routed
layout only where it misses the margin, which took the hold cells from 8,149
to 3,244 (0.11 mW). Release 1.2 draws the same 92.9 mW (run release-1.2).

Release 1.3 answers the second cause. Every stream stage loads through a gate
whose enable is its own load condition (Stall and broadcast), the AXI read and
write units gate on their beats, the ``clk`` side of the register file on its
accesses, and each SRAM wrapper's held word on its read flag. That takes 267
clock gates, 214 of them new, and removes the hold multiplexers that the
enables replace. No register is added, so the registers stay at 26,677. The
stream was idle in about 31% of the cycles, which bounded the saving at
roughly 8 mW for the registers, but the gates also close while a stage's data
is not valid inside a busy block, and the clock tree below each closed gate
stops too. On the release 1.3 layout (run release-1.3) the same check reads
62.7 mW, against the target of at most 86.0 mW:

.. list-table:: Release 1.2 and release 1.3 by group (runs release-1.2-rebuilt and release-1.3)
   :header-rows: 1
   :widths: 40 15 15

   * - Group
     - Release 1.2, mW
     - Release 1.3, mW
   * - SRAM macros, the kit's model
     - 12.5
     - 12.4
   * - SRAM macros, 3 mW each added by the specification
     - 24.0
     - 24.0
   * - registers (sequential)
     - 33.0
     - 12.9
   * - clock tree and gates
     - 14.5
     - 5.4
   * - logic (combinational)
     - 9.0
     - 8.1
   * - of all the above, leakage
     - 1.2
     - 1.2

The release 1.2 split was measured on release 1.2 rebuilt from its tag (run
release-1.2-rebuilt) and equals release 1.1's (run release-1.1) to 0.01 mW,
because release 1.2 added one register and 18 cells to that layout.

.. list-table:: Release 1.3 by unit, the largest (runs release-1.2-rebuilt and release-1.3)
   :header-rows: 1
   :widths: 30 12 16 16 13 13

   * - Unit or class
     - Registers
     - At the full clock rate, release 1.2
     - At the full clock rate, release 1.3
     - Release 1.2, mW
     - Release 1.3, mW
   * - ``u_window`` (4 SRAMs)
     - 2,594
     - 2,594
     - 118
     - 9.4
     - 6.9
   * - unnamed logic of the flat netlist
     - 0
     - 0
     - 0
     - 6.6
     - 6.5
   * - clock tree
     - 0
     - 0
     - 0
     - 14.3
     - 5.1
   * - ``u_ingress`` (coefficient delay)
     - 838
     - 838
     - 135
     - 5.2
     - 4.5
   * - ``u_recon`` (2 SRAMs)
     - 2,526
     - 2,526
     - 11
     - 5.6
     - 3.0
   * - ``u_interp``
     - 3,561
     - 3,561
     - 10
     - 5.5
     - 2.8
   * - ``u_merge``
     - 2,967
     - 2,967
     - 144
     - 3.9
     - 1.1
   * - ``u_fetch``
     - 2,169
     - 2,169
     - 267
     - 2.9
     - 0.6

The release 1.2 columns were measured on release 1.2 rebuilt from its tag (run
release-1.2-rebuilt: the same final DEF as the release 1.2 run, and the power
check read 92.932 mW again). There 20,513 registers clock within 0.1% of their
port's rate, and each unit above had the same count at the full rate as in
release 1.0's table, since those units gated no register on data before release
1.3, and release 1.1 and 1.2 changed only the SRAM clocks and the ``hclk`` side.
In release 1.3, 1,009 registers clock within 0.1% of their port's rate on the
workload. ``check-gating`` finds 959 that see every edge by structure (522 on
the free clock, 437 behind nine gates on a stall register alone) and gives each
group its reason: synchronizers, the reset pipeline, the stall registers, the
``hclk`` side, the port registers, which keep the free clock to stay within
30 ps of the mean arrival, and the valid bits, pointers and counters that other
units clear in any cycle.

What the change adds stays within the bars that release 1.2's figures set.
Registers stay at 26,677. Cell area falls from 19,487 to 17,725 um2 against a
bar of 19,700 um2 (19,487 and about 1% for gates and enables), because the
removed hold multiplexers outweigh the 214 gates. The hold cells rise from
3,251 to 5,593 (354 um2, 0.12 mW), because about 1,700 bits now pass between
leaves of different gates, whose clock arrivals differ (run release-1.3; run
record stream-gates gives the classes).

ECO for release 1.2
===================

Release 1.2 changes the AHB request of the register crossing so that no
powered-up state of the AHB side can reach the ``clk`` register file (Reset,
above). Release 1.1 was already with the chip, so the change is made as an ECO
on its routed layout, which keeps the outline, the pins and their order, every
placed cell and so the LEF abstract.

At release 1.2, ``rtl/`` and ``flow/`` stayed as release 1.1 had them, so
``make route`` built release 1.1's layout in ``build/wme``. The RTL change is the patch
``eco/wme_regs.patch``, which ``make eco-rtl`` applied to a copy in
``build/wme_eco/rtl``, and ``make eco-synth`` synthesized that copy as release
1.1's RTL was synthesized. ``make eco-layout`` then ran ``eco/patch.tcl`` on
release 1.1's final database and the flow's own stages from ``eco`` on, in
``build/wme_eco``, to GDS and the hand-off views. The patch script finds every
object by register name or by connection, checks the logic that it expects
there and stops otherwise, takes out the fill, places each new cell on free
sites next to its loads while every other cell is locked, and routes only the
nets whose pins changed. The ``eco`` stage then repairs hold and setup on the
extracted layout as it did for release 1.1, and the final stage fills again.

After release 1.2 the change went into ``rtl/wme_regs.sv`` as it stood in the
patch, and ``eco/``, the ECO's sign-off configuration and its make targets left
the main line, so the next layout has the change from synthesis. Release 1.2
is still built from its tag.

The edit
--------

The changed RTL differs from release 1.1's in one register and its next-state
logic, two more terms of the raise and one more clear of the request. On the
netlist that is 11 cells of 1.30 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Cell
     - Kind
     - Function
   * - ``eco_clk_reset_low_ao22``
     - AO22x1
     - not ``clk_reset_n_seen``, from the inputs of the gate that feeds
       ``clk_down``
   * - ``eco_access_n_nand3``
     - NAND3x1
     - not ``access``, from the buffered ``ahb_hsel``, ``ahb_htrans[1]`` and
       ``ahb_hready``
   * - ``eco_next_bits_0_2_low_nor2``, ``eco_next_request_n_nand2``
     - NOR2x1, NAND2x1
     - not (``front_next == FRONT_REQUEST``), from the D pins of
       ``front_state``, which hold ``hresetn`` already
   * - ``eco_clk_down_inv``
     - INVx1
     - ``clk_down``
   * - ``eco_pending_d_aoi211``
     - AOI211xp5
     - next state of ``request_pending``, cleared first by ``clk_down``
   * - ``u_regs.request_pending``
     - SDFHx1
     - the new register, on the ``hclk`` clock leaf and scan enable of
       ``u_regs.request``
   * - ``eco_raise_old_n_inv``, ``eco_raise_nor3``
     - INVx1, NOR3x1
     - the new raise, release 1.1's raise and ``request_pending`` and
       ``clk_reset_n_seen``, which takes every load of the old one
   * - ``eco_request_d_and2``
     - AND2x2
     - ``clk_down`` clears the request, at its D pin
   * - ``eco_scan_pending_inv``
     - INVx1
     - scan link from the new register to the next flop of chain 12

The new register joins the ``hclk`` scan chain (chain 12) right after
``u_regs.request``, and the inverter on its way out keeps the chain's
polarity, so chain 12 grows from 98 to 99 flops and every other link stays as
it was. The edit touches 26 nets, 11 of them new.

Targets of the ECO
------------------

The ECO keeps every target of release 1.1 on the changed layout. Its own
targets bound the change, as goals of its sign-off configuration
(``signoff/wme_eco.toml``) on the figures of the frozen check:

* Cells added, at most 25. The edit adds 11. Hold repair may add up to two
  cells at each of the four timing ends that the change creates or changes
  (the D and scan input of ``request_pending``, the D of ``u_regs.request``
  behind its new AND, and the scan input after the new inverter), so 8. The
  ``eco`` stage reads every end again, and release 1.1's layout leaves 3 ends
  under the stage's 13.5 ps hold margin in ``shift`` at FF (on the flow's
  extraction; 148 more lie within 0.1 ps above it), because the repair stops
  at the margin. A cell inserted at one of those three loads the net that it
  shares with its neighbours, which can then fall under the margin as well, so
  we allow one more cell for each, 6 in all.
* Cells resized, at most 14, one for each of the 14 ends above, where the
  repair may resize a driver in place of inserting a cell.
* Cells moved and removed, none. Every cell of release 1.1 is locked while the
  new ones are placed, and the fill is placed again by the final stage (the
  frozen check does not count fill).
* Nets routed again, at most 54: the edit's 26 and two for each of the 14
  repairs, the net that is split or whose driver changes and the new one.

The same sums bound what the change may add elsewhere: registers at most
26,677 (release 1.1's 26,676 and ``request_pending``), hold cells at most
3,258 (3,244 and 14), and cell area at most 19,489 um2 (19,486, the edit's
1.30 um2 and 14 delay cells of at most 0.10 um2, the area of HB4xp67).
