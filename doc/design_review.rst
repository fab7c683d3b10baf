=============
Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan and who worked concrete cases through it.
Every fault they showed is listed below with its failing case, its severity, the
fix now in the specification or the reason for none, and the run that covers
it (a testbench run by name, or the timing runs). Rows 17 to 21 come from a
third reading, of the signed-off layout and its run records, for what a chip
team would ask back before taking the block. Row 22 is the change that gates
the SRAM clocks for power, which answers the SRAM row of the power table in the
specification, and rows 23 and 24 come from a fourth reading, of that change,
by a reviewer who had only the requirements, the plan and the change. Row 25
is the release 1.2 change to the register crossing, and rows 26 to 29 come
from a fifth reading, of that change, by a reviewer who had only the
requirements, the interface document's register and reset sections and the
change, and who worked the crossing through in simulation of its own. Row 30
is the release 1.3 change, which gates the stream stages, the AXI units and
the ``clk`` side of the register file on their own load conditions, and rows 31
to 36 come from a sixth reading, of that change before its RTL, by a reviewer
who had only the requirements, the specification's pipeline, stall and clock
gating sections, the interface document's stream section and the proposed
enables. That review's own notes were not kept, so the severities of rows 31
to 36 were given again when the rows were written, from the failing case.
Row 37 was found when the gated layout's scan chains were traced against
release 1.2's before its release run. Rows 38 to 41 are faults of release
1.3's RTL, and each has a testbench case that fails on that RTL. The cases
share one run, which takes a comma-separated list of cases and starts each
from its own power-on.

.. list-table::
   :header-rows: 1
   :widths: 4 5 35 8 32 16

   * - No.
     - Review
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - 1
     - In an intra picture at macroblock row 1, column 1, block 3 of the
       macroblock to the left overwrites the top-edge word that holds block
       0's top-left sample before block 0 predicts. Block 1 does the same to
       block 2's top-left in the left column. Every mode reads that sample
       through the reference filter, so the levels and all later pictures
       differ from the model.
     - high
     - Both corner samples are saved in registers before the word or entry
       that holds them is written.
     - intra_corners
   * - 2
     - 1
     - With bank = (x/8) mod 4 a tile column's 96 refill words fall into two
       banks. A motion boundary (+16.25 next to +0.25) puts 104 reads on those
       two banks in 128 cycles, and the refill falls 24 words behind for about
       24 macroblocks.
     - medium
     - Bank = (x/8 + y) mod 4. Refill costs 6 words a bank a block and reads
       at most 10.
     - motion_boundary
   * - 3
     - 1
     - At eight lanes a beat is 128 bits, but the coefficient delay moves 64
       bits in and 64 out a cycle, so a block still takes 16 cycles while the
       datapath doubles.
     - medium
     - Four lanes for this memory set. The trial cell count corrects the
       planned size instead of the lane count.
     - workload, trial synthesis
   * - 4
     - 1
     - The header of picture n+1 of another session is decoded one cycle after
       the last beat of picture n. The last blocks of picture n then get the
       new session's tables, number and variant at the JND and mark stages,
       and their tiles go to the other session's buffer.
     - high
     - The header travels as a token, every block carries its own picture
       fields, and tables switch from their shadows only at a commit that the
       token carries.
     - sessions
   * - 5
     - 1
     - ``rst_n`` pulses for 20 cycles in mid-picture with ``hresetn`` high.
       The parser resumes at beat 6 of a block, tiles go to reset-value
       addresses, and the re-encoder loses its framing.
     - high
     - After a ``clk`` reset the block waits for ``ENABLE``, a sticky status
       bit reports the reset, the ingress discards beats up to the next
       header, and the AXI agents share ``rst_n``.
     - reset_clk
   * - 6
     - 1
     - ``hresetn`` rises just after an ``hclk`` edge. The slave's flops are
       still in reset behind a synchronizer while HREADYOUT is 1, so a write
       in the first cycle completes OKAY and is lost.
     - high
     - The AHB front end takes ``hresetn`` directly as a synchronous reset, so
       the first access is taken, and an access to a ``clk``-domain register
       waits in its data phase. HREADYOUT follows row 16.
     - reset_ahb
   * - 7
     - 1
     - ``rst_n`` falls 200 ps before an edge with a parser beat offered.
       ``par_ready`` comes from a synchronously reset flop behind the
       synchronizer, so the beat moves into an ingress under reset.
     - high
     - The port outputs drop on the synchronizer's asynchronously asserted
       output (the AXI ones at once, ``par_ready`` and ``enc_valid`` at the
       next edge, see row 13). The synchronous reset is a timed net two
       stages deep.
     - reset_clk, timing runs
   * - 8
     - 1
     - With a reach of -60 to +44 pixels only two of ten columns are lead. A
       slot frees about 63 cycles into macroblock m and is read at about cycle
       194, so 48 beats must arrive within 131 cycles, which holds only below
       about 83 cycles of read latency.
     - high
     - Reach m-3 to m+3 with three lead columns, which cover about 140
       cycles if the beats land one a cycle, and the fabric is asked for at
       most 128. Reads take the bank slots first, so at 16 cycles a block the
       pace holds up to about 120 cycles with random vectors and only 24 to
       104 when every block reads 13 rows of three words (specification,
       Reach and lead).
     - latency, workload
   * - 9
     - 1
     - One session in 22 tilts 16.5 pixels a picture, so half its inter blocks
       leave the vertical reach. Each miss stalls for the read latency and
       about 25 cycles, raising the average to about 25.9 cycles a block.
     - high
     - The miss fetch starts from the ingress, so the coefficient delay's lead
       hides most of an isolated miss (about 30 cycles remain at the mix's
       pace). The reach is the encoder's search range, and vectors beyond it
       stay exact at the rate that the specification derives.
     - misses
   * - 10
     - 1
     - With the forward row pass first, Ld leaves by columns while the inverse
       transform takes rows first, so the loop hides a transpose and takes 78
       cycles for intra after intra and 84 after inter.
     - medium
     - The forward transform runs its vertical pass first, in the model and the
       RTL. The specification's schedule gives 78 cycles in both cases.
     - intra_loop
   * - 11
     - 1
     - Counting 300 ps of insertion from an ideal external clock leaves 83 ps
       for the AXI outputs against their 515 ps output delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       block's registers, so insertion cancels and about 370 ps remain, with
       port registers within 30 ps of that arrival.
     - timing runs
   * - 12
     - 2
     - The re-encoder holds ``enc_ready`` low through a reset. Every stage's
       clock gate stays off, so the synchronous reset never lands, and stale
       beats leave when ready returns.
     - high
     - The stall registers load ``enc_ready | rst``, so every gate runs while
       the reset is asserted.
     - reset_clk
   * - 13
     - 2
     - ``rst_n`` falls just before an edge. ``par_ready`` and ``enc_valid``,
       gated asynchronously at the pins, change inside the setup window of the
       running parser and re-encoder, which can then disagree about whether
       the beat moved.
     - high
     - Both come from clocked port registers that clear at the first edge
       after the fall. Only the AXI valids and readies drop at once, since
       the AXI agents share ``rst_n``.
     - reset_clk, timing runs
   * - 14
     - 2
     - A commit reaches the ``clk`` domain after the header token has passed
       the JND stage but before it reaches the mark stage, so the picture gets
       new weights with old JND tables. Shadow writes in that gap can land in
       either set.
     - high
     - The commit is sampled once when the header enters the ingress and
       carried in the token. Shadow writes are held from then until the last
       table has switched.
     - sessions
   * - 15
     - 2
     - A scan chain passes from an ``hclk`` flop to a ``clk`` flop. On the chip
       the two trees are not balanced, and with ``clk`` 200 ps late the chain
       skips a bit. Block-level hold and the shift simulation both drive the
       two pins together and pass.
     - high
     - Every chain stays within one clock domain: fifteen chains of ``clk``
       flops and one of ``hclk`` flops. No chain crosses, so shift timing does
       not depend on the skew between the clock pins, and no lock-up latch is
       needed.
     - scan-shift check, floorplan check (chain trace)
   * - 16
     - 2
     - ``hresetn`` rises while ``rst_n`` is still low, and HREADYOUT is held
       low until the crossing leaves reset. The first access never completes,
       so software on that bus cannot go on to release ``rst_n``.
     - high
     - HREADYOUT is high in reset and when idle, wait states come only in the
       data phase of an accepted access, and an access to the ``clk`` domain
       in reset gets ERROR.
     - reset_ahb
   * - 17
     - 3
     - Hold at FF is +5.0 ps in both modes at sign-off (third sign-off run).
       The flow repairs hold to 10 ps before routing and not after, and the
       sign-off extraction reads hold about 3 ps worse than the flow's. Flat
       timing at the chip can read a block's inner hold a few picoseconds
       worse, which would leave the chip a hold miss.
     - medium
     - The specification asks for at least +10 ps of hold at FF in both modes
       and +30 ps of setup at SS. A scripted stage (``eco``) repairs hold and
       setup on the routed layout's extraction, in both modes at SS and FF,
       places only the new cells and routes their nets again with no new
       router violation.
     - fourth sign-off run
   * - 18
     - 3
     - The routed layout holds 10,781 hold buffers (877 um^2, 8% of the cells).
       Of these, 6,879 sit on scan links between flops on different leaves
       or gates, 1,148 on SRAM inputs, 1,029 on inputs and 1,594 on paths
       between differently gated registers.
     - medium
     - Scan chains are stitched after the tree, a leaf at a time and inside a
       leaf from the latest clock to the earliest. SRAMs are clocked one
       buffer stage early. Hold is repaired with delay cells, and before
       routing only where it fails, since the clock estimates there read late.
     - ``report-hold-buffers`` before and after (run records "Hold buffers" and fourth sign-off run)
   * - 19
     - 3
     - The requirements ask that the stall and broadcast nets meet timing in
       one cycle, and no run gives a figure for them or shows that no
       exception covers them.
     - low
     - ``check-stall`` reports SS setup from ``enc_ready_q``, the four stall
       registers and the strength, quantizer scale and seed registers to every
       load, names the endpoints at the far ends of the L, and fails on a path
       that is not timed in one cycle.
     - ``check-stall``, ``check-stall-bad``
   * - 20
     - 3
     - Clock gating throughout has no figure: neither the share of registers
       behind a gate nor the reason for each ungated group is written down.
     - low
     - ``check-gating`` counts registers behind a gate and the gates, and
       fails on an ungated register outside the listed groups, each of which
       has its reason.
     - ``check-gating``, ``check-gating-bad``
   * - 21
     - 3
     - The specification gives no rate at 2 and 8 lanes, and no count by unit
       that explains 112,000 cells against the planned 50,000.
     - low
     - The rate section derives 37.5 cycles a block at 2 lanes and 23.4 at 4
       and 8, so 4 is the smallest count that meets the rate. A table of cells
       and registers by unit comes from a synthesis that keeps the units'
       levels.
     - ``unit-cells``
   * - 22
     - 4
     - On the reference workload the eight SRAMs draw 26.8 mW (release 1.0,
       run release-1.0) besides the 3 mW each that the specification adds,
       because the kit's model charges 1.345 pJ on every clock edge whatever
       the enable. The window banks are enabled in 46% of the cycles, the
       write-back buffers in 34%, the top-edge line in 4% and each port of
       the coefficient delay in 69%.
     - medium
     - Each SRAM wrapper clocks its macro through a clock gate of its own,
       enabled by the macro's enable (the register file has one for each
       port), with ``scan_en`` as the test enable. The wrapper's held word
       stays on the free clock.
     - all bench runs (every SRAM access passes the gated clock, and the
       outputs stay bit-exact) and the power check of release 1.1
   * - 23
     - 4
     - The SRAM clocks are gated in their wrappers, and the RTL's ICGx2 hung
       where the lead buffer stood drives the 25 fF macro clock pin 14 ps
       slower at FF (41 against 27 ps). Hold at FF from
       ``u_recon.edge_bottom[57]`` to the top-edge line's ``wd_in[57]`` falls
       from 16.1 to 5.2 ps, 20 SRAM input pins fall under +10 ps, and the
       lead that kept the SRAM inputs nearly free of hold cells is gone.
     - medium
     - The tree stage sizes each SRAM gate to ICGx5 and hangs it two levels
       above the nearest leaf, so the macros keep a lead on their registers.
     - ``report-hold-buffers`` (class SRAM input) and the sign-off run of
       release 1.1
   * - 24
     - 4
     - With the SRAM clocks gated, the specification, the clock gating
       check's reason for the wrapper registers and row 18 still describe a
       free-running SRAM clock on a buffer of its own, and no document says
       that the macro clocks are gated.
     - low
     - The specification describes the gates, their cell and lead and the
       measured arrival, and the check's reason says that the wrapper loads
       the held word while the macro's gate may be shut.
     - ``check-gating``
   * - 25
     - 5
     - ``rst_n`` alone is the first reset after power-up and ``hclk`` is
       stopped while it is low. The AHB side powered up in
       ``FRONT_REQUEST`` with ``quiet`` = 3, ``clk_down`` = 0 and no
       acknowledge seen, so at the first ``hclk`` edge it raises a request
       for whatever address and data its registers hold, and the ``clk``
       side, out of reset and armed, performs a write that no master made
       (16 of 8,192 powered-up states in the reviewer's sweep of release
       1.1). With ``hclk`` running, a request left high from power-up holds
       the ``clk`` side unarmed until ``hresetn`` (3,552 of 8,192), and the
       netlist leaves ``par_ready`` unknown in the four-state check.
     - medium
     - A request rises only with ``request_pending``, set by an access taken
       from the bus, and with the ``clk`` reset synchronizer's own output,
       which ``rst_n`` clears at once. ``clk_down`` clears the request and
       ``request_pending`` in any state. Made as an ECO on release 1.1's
       routed layout (specification, ECO for release 1.2).
     - ``power-up`` (RTL in every powered-up state of the AHB side, netlists
       from all-x), ``reset-x`` order ``clk,ahb`` on the synthesized and
       final netlists
   * - 26
     - 5
     - ``rst_n`` pulses for 1.0 ns. ``CLK_IN_RESET`` clears, sets again one
       cycle later as the short low pulse of ``clk_up`` arrives, and clears
       again, so a ``DIFF_BASE`` write whose address phase comes right after
       the first clear gets ERROR and does not land. Pulses under about
       2.8 ns show it, in release 1.1 too.
     - medium
     - The interface requires ``rst_n`` low for at least four ``clk``
       cycles (3.8 ns) and does not allow a shorter pulse, which can leave
       the ``clk`` domain partly reset. No logic change.
     - not tested; the reviewer's sweep found no double clear from 2.8 ns
       up
   * - 27
     - 5
     - ``hclk`` stops with a ``STATUS`` read in its address phase, ``rst_n``
       pulses during the stop, and ``hclk`` starts again. The read returns
       the bits from before the stop (0), and the next ``clk``-domain access
       gets ERROR. Release 1.1 does the same.
     - low
     - The interface says that ``STATUS`` is valid from the third ``hclk``
       cycle after the clock starts again. No logic change, because putting
       the synchronizer output into the status word would add a second
       asynchronous use of it.
     - not tested
   * - 28
     - 5
     - The interface still said that the AHB side could raise a request from
       its powered-up state and required both resets at power-up.
     - low
     - The interface's Resets section gives the outcome of each order after
       power-up, and the integration notes drop the rule.
     - ``power-up``
   * - 29
     - 5
     - ``rst_n`` falls inside the setup window of an edge where the request
       would rise, and the registers that the raise loads (``front_state``,
       ``request``, ``request_pending``, the request fields) split. The
       comment at ``clk_down`` still said that every decision sees one value
       of the synchronizer output. Every split that the reviewer forced (448
       runs) ended with ERROR to the master and no write after the ``clk``
       reset, because ``clk_down`` is 1 at the next edge and the ``clk`` side
       is in reset before it can take the request.
     - low
     - The comments at ``clk_down`` and at the raise give the reason the
       split is safe. No logic change.
     - not tested in the project; the reviewer's forced splits
   * - 30
     - 6
     - On the reference workload 20,512 of the 26,677 registers see every
       clock edge, because the stage gates of the stream units open on the
       stall alone, which the workload never asserts, and the AXI units and
       the register file have no gate, while the stream is idle in about 31%
       of the cycles.
     - medium
     - Each stream stage loads through a gate that opens when the data
       entering it is valid and the stream is not stalled, the AXI units gate
       on their beats and the ``clk`` side of the register file on its
       accesses (specification, Power at the workload). 267 gates, 214 of
       them new, every one behind the clock-gate wrapper.
     - power check and ``power-table``, ``check-gating``, ``check-stall``
   * - 31
     - 6
     - A gate on the port registers moves their clock pins off the mean
       arrival of the free clock, so the parser, re-encoder and AXI port
       registers would leave the 30 ps port skew window.
     - medium
     - The port registers keep the free clock, and ``check-gating`` lists
       them as groups that see every edge, with that reason.
     - sign-off port skew, ``check-targets`` (port skew), ``check-gating``
   * - 32
     - 6
     - The gating check knew only the stall-gated groups, so a register that
       lost its data gate, or a new control register on the free clock, would
       have passed unnoticed.
     - low
     - ``check-gating`` counts every register on the free clock or behind a
       gate whose enable is a stall register alone, and fails when one fits
       no named group with a reason. Its bad input adds a gate whose test
       enable is not ``scan_en``.
     - ``check-gating``, ``check-gating-bad``
   * - 33
     - 6
     - About 1,700 bits are copied from one gated group into another, and
       each such path now starts and ends on leaves of different gates, whose
       clock arrivals differ. Hold repair must then buffer them.
     - low
     - No logic change. ``report-hold-buffers`` gives the hold cells by class
       against release 1.2's 3,251, and the run record gives the cause of the
       growth.
     - ``report-hold-buffers``, hold at FF in ``func`` and ``shift``
   * - 34
     - 6
     - The proposal's register counts and shares were wrong in several units
       (the interpolator's history at 1,111 bits, the intra unit's next block
       at about 110, the window's held word behind a gate open 20% of the
       cycles, the strength unit's refusals), so its saving could not be
       judged from them.
     - low
     - The counts were taken from the synthesized netlist, and the
       specification gives the power table by unit from the routed layout's
       power check in place of the estimates.
     - ``power-table``
   * - 35
     - 6
     - ``wme_writeback`` had no ``scan_en`` port, so a gate inside it would
       have had its test enable tied low, and its registers would not shift
       in scan mode.
     - medium
     - The unit takes ``scan_en`` from the top, and ``check-gating`` fails
       any gate whose test enable does not come from the ``scan_en`` port.
     - ``check-gating``, ``scan-shift``
   * - 36
     - 6
     - An enable that opens in more cycles than the stage loads (valid or
       stall, in place of valid and not stall) leaves every output equal, so
       no test could tell it from the design, and the mutant that forces it
       would survive.
     - low
     - Each gate's enable is the stage's exact load condition and the hold
       multiplexers behind it are removed, so a stage loads only through its
       gate and a wrong enable changes the data.
     - mutants on the RTL (93.3%, survivors listed in the README)
   * - 37
     - layout
     - Scan stitching gave the chains their ports in order of their mean x, so
       the new placement of the gated layout put the ``hclk`` chain on chain
       10 in place of 12, and its chain lengths turned the polarity of chains
       3, 4, 10 and 12 at ``scan_out``. A test program written for release
       1.2 would have shifted the wrong domain and read four chains inverted.
     - high
     - Stitching takes each chain's clock and polarity from a table of
       release 1.2's chains (``flow/scan_frozen.txt``, written by ``make
       freeze-scan``): the ``clk`` chains get lengths of the polarity's
       parity, and the ``hclk`` chain, whose 99 flops are odd, an inverter
       ahead of its ``scan_out`` buffer. ``scan-shift`` compares every chain
       with the table.
     - ``scan-shift``, ``scan-shift-bad``
   * - 38
     - RTL
     - An inter picture 16 or 32 pictures after the last picture with inter
       blocks carries the same 4-bit picture number, and the fetch unit sees
       only inter blocks, so it takes the new picture for its current one. The
       picture waits for no earlier write, keeps the old base, size and parity
       and refills nothing. A 2x1 picture predicts from the old window, and a
       3x2 picture hangs after five blocks.
     - high
     - The fetch unit ends its picture once that picture is written, so the
       next inter picture starts anew whatever came between.
     - refill_gap_16, refill_gap_32, refill_gap_3x2
   * - 39
     - RTL
     - With 16 one-macroblock pictures waiting for their write responses
       (30,000 cycles each), the written count p - 16 equals picture p's 4-bit
       number, and p's first refill reads the tile that picture p - 1 has
       still to write.
     - high
     - The ingress holds a header while 15 pictures are begun and not
       written, so the 4-bit numbers compare exactly.
     - write_latency
   * - 40
     - RTL
     - ``CTRL`` = 0 written during a re-encoder stall leaves the registered
       ``par_ready`` at 1, because it loads only while the stream runs. When
       the stall ends, ``par_ready`` is high for one cycle and a beat moves
       while ``ENABLE`` is 0.
     - medium
     - The registered ready also loads during a stall once ``ENABLE`` is 0.
     - pause_in_stall
   * - 41
     - RTL
     - A steady inter stream leaves a block every 19 cycles against 16. The
       inverse and forward transforms start a loading slot only in the cycle
       that ends the previous one, and the next block's first row usually
       comes a cycle later, so a whole slot is lost every other block.
     - medium
     - In both transforms old rows leave on any shift until the next
       block's first row, and the forward transform starts its column read
       as soon as a bank is full, so a block never waits for an unloading
       slot. With the prediction ring full, the reconstruction takes the
       next block's P rows as the slot being written frees them.
     - inter_pace (``FIGURE inter_cycles_per_block``, limit 16.00)
