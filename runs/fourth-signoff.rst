Fourth whole sign-off run
=========================

The third run passed with hold at FF of only +5.0 ps and 10,781 hold buffers. Since then
the specification sets sign-off margins of +30 ps setup at SS and +10 ps hold at FF in both
modes, and the flow reaches them at their causes (run record "Hold buffers"): the scan
chains are stitched after the clock tree, a leaf at a time; the SRAMs are clocked one buffer
stage early; hold is repaired with delay cells, before routing only where it fails, and to
13.5 ps in a new stage (``eco``) on the routed layout's own extraction; and each stage reads
its constraints again once its parasitics are in. The ``final`` stage reads the ``eco``
database.

The layout of 6d4607f was built from synthesis in an empty build folder of a clean clone, at
four threads (``make route gds views route-picture``, 19 minutes), and the whole sign-off
command ran on it with 12 cores and ``--record`` in 81 minutes.

Verdict
-------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  slack        42 of 42 items passed, 1746 s
    PASS  drc          3 of 3 items passed, 2146 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
            note: 54741 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2355 s
    PASS  clocks       16 of 16 items passed, 3588 s
    PASS  routing      5 of 5 items passed, 4042 s
    PASS  rtl          7 of 7 items passed, 4844 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.045715 hold_slack_ns=0.013571 ...
    SIGNOFF PASS wme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
    record

All 27 checks that apply passed, the outline's new goal among them (die area 59,719.7 um2,
at most 59,720). The lock check had nothing to compare in the clone, which lies outside the
project's usual folder. It passed in the working checkout on the same limits file
(``signoff run signoff/wme.toml --only lock``: 2 of 2 items), and CI runs it too. The record
check wrote the new figures to runs/signoff.csv, where setup, hold, cell area and wire length
moved by more than 2%.

Worst paths by group
--------------------

The five worst paths of each group in the sign-off timing reports (ps)::

    func, SS, setup
    clk            45.7  u_quant.lookup_scale[40] -> u_quant.product_high[68]
    clk            47.2  u_quant.lookup_scale[84] -> u_quant.product_high[137]
    clk            51.3  u_quant.lookup_scale[77] -> u_quant.product_low[142]
    clk            52.8  u_quant.lookup_scale[2] -> u_quant.product_low[22]
    clk            55.1  u_quant.lookup_scale[107] -> u_quant.product_low[190]
    hclk          569.5  ahb_haddr[6] -> u_regs.read_data_front[15]
    hclk          569.8  ahb_haddr[6] -> u_regs.read_data_front[11]
    hclk          571.0  ahb_haddr[6] -> u_regs.read_data_front[10]
    hclk          571.8  ahb_haddr[6] -> u_regs.read_data_front[8]
    hclk          572.3  ahb_haddr[6] -> u_regs.read_data_front[29]
    path delay     58.0  scan_in[11] -> u_regs.request_data[9]
    path delay    104.1  scan_en -> u_regs.u_up_sync.stage1
    path delay    108.9  scan_en -> u_regs.request_address[2]
    path delay    109.9  scan_en -> u_regs.request_data[28]
    path delay    110.1  scan_en -> u_regs.read_data_front[23]

    func, FF, hold
    clk            15.6  u_fdct.transpose[3][1][0] -> u_fdct.transpose[2][2][0]
    clk            15.6  axr_rdata[32] -> u_fetch.beat_data[32]
    clk            15.8  axr_rdata[113] -> u_fetch.beat_data[113]
    clk            16.0  u_fdct.horizontal_block[35] -> u_window.slot_block[3][35]
    clk            16.0  axr_rdata[77] -> u_fetch.beat_data[77]
    hclk           15.0  u_regs.read_data_front[10] -> u_regs.read_data_front[3]
    hclk           15.1  u_regs.read_data_front[3] -> u_regs.read_data_front[8]
    hclk           15.1  u_regs.read_data_front[17] -> u_regs.read_data_front[27]
    hclk           15.2  u_regs.read_data_front[18] -> u_regs.read_data_front[19]
    hclk           15.3  u_regs.read_data_front[26] -> u_regs.request_data[26]

    shift, FF, hold
    clk            13.6  u_fdct.transpose[3][1][0] -> u_fdct.transpose[2][2][0]
    clk            13.6  axr_rdata[32] -> u_fetch.beat_data[32]
    clk            13.8  axr_rdata[113] -> u_fetch.beat_data[113]
    clk            14.0  u_fdct.horizontal_block[35] -> u_window.slot_block[3][35]
    clk            14.0  axr_rdata[77] -> u_fetch.beat_data[77]
    hclk           15.0  u_regs.read_data_front[10] -> u_regs.read_data_front[3]
    hclk           15.1  u_regs.read_data_front[3] -> u_regs.read_data_front[8]
    hclk           15.1  u_regs.read_data_front[17] -> u_regs.read_data_front[27]
    hclk           15.2  u_regs.read_data_front[18] -> u_regs.read_data_front[19]
    hclk           15.3  u_regs.read_data_front[26] -> u_regs.request_data[26]

The worst setup paths now run from the quantizer's scale registers, which the block's
descriptor loads once a block, into the two halves of the 16x15 products. That is the
broadcast of the quantizer scale, and it closes in one cycle with 45.7 ps to spare. The
hold paths are input ports at their least input delay of 0 and links inside the transposes,
each ending on the margin that the ``eco`` stage repaired to.

Before and after
----------------

================================================  ================  ================
Figure                                            third-signoff     fourth-signoff
================================================  ================  ================
Setup slack, func, SS                             +59.0 ps          +45.7 ps
Hold slack, func FF and shift FF                  +5.0, +5.0 ps     +15.0, +13.6 ps
Hold cells, their area and power (TT)             10,781, 877 um2,  8,149, 496 um2,
                                                  0.52 mW           0.26 mW
Cells synthesized, routed                         111,846, 129,413  111,846, 126,834
Cell area                                         20,220 um2        19,755 um2
Power, reference mix (TT)                         107.5 mW          107.4 mW
Static IR drop (TT, 0.7 V)                        1.60%             1.60%
Wire length                                       715 mm            758 mm
Clock arrival at SS, clk and hclk                 279, 307 ps       281, 310 ps
Port registers from the mean (own check, clk)     6.8 ps            16.0 ps
SLVT share                                        4.0%              5.8%
================================================  ================  ================

Setup lost 13 ps against the third run but keeps 15.7 ps over the new +30 ps margin. The
port registers spread more, and stay well inside 30 ps (the sign-off clocks check, which
measures at every corner, read 21.4 ps). The tree is now built before the chains are
stitched, and the SRAM clock buffers load its higher nets. Trial run hb6 against hb7 showed
that the second widens the spread of all registers from 12 to 30 ps at FF, and no run
separates the two effects on the port registers.

Hold cells by class, before (layout of 297fa4a) and after, with power at TT on the
reference mix from each run's power check::

    class                                before   um2     uW     after   um2     uW
    SRAM input                             1148   99.0  154.5       94    5.6   18.4
    clk and hclk crossing                    45    3.9    0.1        6    0.4    0.0
    input port                             1029   86.0   89.7      562   42.9   28.2
    register to register, other gate       1594  126.0   37.0     1279   81.3   20.2
    register to register, same gate           8    0.6    0.4       25    1.5    0.6
    scan input port to first flop            24    2.1    0.0       16    1.2    0.0
    scan link, other gate                  5423  447.6  158.7      447   29.7    8.0
    scan link, same gate, other leaf       1456  108.2   78.0      451   26.6   14.2
    scan link, same leaf                     54    3.9    2.6     5269  307.3  170.1
    total                                 10781  877.2  521.1     8149  496.4  259.7

Hold cells on links between leaves and gates fell from 6,879 to 898, and the SRAM inputs need
a twelfth of their cells. The new margin costs 5,269 delay cells on links inside a leaf, whose
own hold slack at FF is 10 to 14 ps with no skew. Wire length grew by 6%. The chains now
follow the tree's leaves and, inside a leaf, the clock arrivals rather than the shortest path,
and no run measured how much of the growth that accounts for.

Stall and broadcast
-------------------

``make check-stall`` on this layout, with the sign-off run's SS parasitics::

    pass  enc_ready_q                1 registers, 33 endpoints, 0 not timed in one cycle
    pass    register                 worst setup slack   405.3 ps at u_regs.block_count[21]$_DFFE_PP_/D
          far west endpoint at ( 28.1,  73.3) um, slack   514.8 ps: u_regs.block_count[2]$_DFFE_PP_/D
          far east endpoint at (100.4,  75.2) um, slack   788.9 ps: u_fetch.refill_centre[20]$_DFFE_PP_/SI
    pass  run_parser                 1 registers, 2 endpoints, 0 not timed in one cycle
    pass    output port              worst setup slack   444.9 ps at par_ready
    pass    register                 worst setup slack   796.0 ps at u_stall.run_nw$_SDFF_PP1_/SI
          far west endpoint at (  0.0,  89.1) um, slack   444.9 ps: par_ready
          far east endpoint at ( 26.6,  91.4) um, slack   796.0 ps: u_stall.run_nw$_SDFF_PP1_/SI
    pass  run_nw                     1 registers, 13 endpoints, 0 not timed in one cycle
    pass    clock-gate enable        worst setup slack   476.8 ps at u_merge.u_gate.u_cell/ENA
    pass    SRAM enable              worst setup slack   526.2 ps at u_ingress.delay.u_macro/wen_in
    pass    register                 worst setup slack   597.7 ps at u_merge.enc_valid$_DFFE_PP_/D
          far west endpoint at ( 20.9,  72.0) um, slack   578.4 ps: u_mark.u_gate.u_cell/ENA
          far east endpoint at ( 82.6,  93.5) um, slack   597.7 ps: u_merge.enc_valid$_DFFE_PP_/D
    pass  run_se                     1 registers, 135 endpoints, 0 not timed in one cycle
    pass    register                 worst setup slack   284.3 ps at u_fetch.landed_columns[4]$_DFFE_PP_/D
    pass    clock-gate enable        worst setup slack   391.7 ps at u_quant.u_product_gate.u_cell/ENA
    pass    SRAM enable              worst setup slack   477.7 ps at u_window.bank0.u_macro/ce_in
          far west endpoint at (114.6, 142.7) um, slack   391.7 ps: u_quant.u_product_gate.u_cell/ENA
          far east endpoint at (323.9,  24.7) um, slack   507.3 ps: u_window.bank3.read_pending$_DFF_P_/D
    pass  run_sw                     1 registers, 95 endpoints, 0 not timed in one cycle
    pass    register                 worst setup slack   403.9 ps at u_writeback.read_pointer[1]$_DFFE_PP_/D
    pass    SRAM data or address     worst setup slack   415.4 ps at u_recon.wbuf1.u_macro/addr_in[3]
    pass    SRAM enable              worst setup slack   435.3 ps at u_recon.wbuf1.u_macro/ce_in
    pass    clock-gate enable        worst setup slack   477.8 ps at u_intra.u_gate.u_cell/ENA
          far west endpoint at ( 35.6,  31.7) um, slack   424.1 ps: u_writeback.read_pointer[2]$_DFFE_PP_/D
          far east endpoint at (156.8,  56.3) um, slack   477.8 ps: u_intra.u_gate.u_cell/ENA
    pass  strength                   8 registers, 69 endpoints, 0 not timed in one cycle
    pass    register                 worst setup slack    57.2 ps at u_mark.product[30]$_DFFE_PP_/D
    pass  quantizer_scale            128 registers, 504 endpoints, 0 not timed in one cycle
    pass    register                 worst setup slack    45.7 ps at u_quant.product_high[68]$_DFF_P_/D
    pass  block_seed                 32 registers, 68 endpoints, 0 not timed in one cycle
    pass    register                 worst setup slack   539.5 ps at u_mark.issue_state[6]$_DFFE_PP_/D
    pass  stall to clock-gate enable reached by the four stall registers
    pass  stall to SRAM enable       reached by the four stall registers

Every path from ``enc_ready_q``, the four stall registers and the strength, quantizer scale
and seed registers is timed to the next ``clk`` edge: none falls under a multicycle path or a
delay bound. The stall's loads reach both far ends of the L: ``run_nw`` drives the mark
stage's clock gate near the west edge (20.9, 72.0 um), ``run_sw`` the write-back unit's
registers at the west end of the south half (35.6, 31.7 um), and ``run_se`` the bank 3
wrapper at the east end of the south arm (323.9, 24.7 um). Every load, clock-gate and SRAM
enables included, has at least 284 ps to spare. A copy of the functional
constraints with a two-cycle path from ``run_se`` failed the check, as it must.

Own checks
----------

On this layout the scan shift passed through all 16 chains (3,072 checks, 0 failures), SLVT
share is 5.8%, the clk port registers lie within 16.0 ps of their mean arrival (281 ps) and
the hclk ones within 2.7 ps, utilization is 56.1% over the L and 57.5% over its core, and
every floorplan item passed (pins by side, macro orientation, routing layers, the notch free
of cells, straps and wires, every flop a scan flop on a chain). ``check-gating`` found 21,462
of 26,676 registers (80.5%) behind 44 clock gates, and every ungated register in one of the
eight listed groups: 14 synchronizer flops, 2 of the reset distribution, 5 stall registers,
2 port handshake registers, 2,169 of the AXI read side, 1,151 of the AXI write side, 520 in
the SRAM wrappers and 1,351 in the AHB slave and registers. The clock gating and hold-cell
reports each failed their bad layout, as they must. The four-state reset check passed on the
RTL in every order and on the netlist in every order but ``rst_n`` alone first after
power-up, which the interface does not allow. That run stays in as a listed miss.

The SRAM clock pins lead the mean register arrival at FF (170.6 ps) by 16 to 27 ps, read in
the router's timer on this layout with the sign-off run's FF parasitics.

The same two mutants survived as in the earlier runs (26 in the window's row clamp, 108 in the
write-back unit's response reset). Neither changes an output, and neither is answered with a
test.

Hand-off checks on the same layout
----------------------------------

After the run, ``make handoff`` (2976911) built the package from this layout in 24 seconds.
``make check-abstract`` passed every item (646 signal ports alike in the LEF, the DEF and the
netlist, by direction, layer and edge; supplies VDD and VSS; the 345.6 x 172.8 um box;
obstructions on M1 to M7 over both arms and none in the notch) and failed both bad abstracts.
With the committed views and the fault entries in place, two partial runs of the sign-off
command on this layout passed::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  faults       3 of 3 items passed, 608 s

The three faults are a window bank turned upside down (caught by ``check-targets``), a
quantizer register clocked from the port (``check-gating``) and a re-encoder pin moved to
another layer in the abstract (``check-abstract``).

What was not run
----------------

DRC is judged on a sample of the die's 10 um windows. Two more draws on the same layout
(``--only drc --seed 1`` and ``--seed 2``, 126 windows each, 17 and 29 minutes) also passed,
so 378 or fewer of the 630 windows have been checked (draws may overlap). No ``--release`` run was made on this layout. Figures on
paths through the SRAMs rest on their typical-only timing views and are estimates, and so
are the SRAMs' share of the power and IR drop. The four-state reset check's miss stays in
signoff/pending.

The stall excerpt above comes from the script of e15a5f9, and its bad input failed with that
script too. The script of 6d4607f, which ran first on this layout, gave the same figures,
with far endpoints for every group and one path search for each endpoint.

CI (``make ci``) passed from a clean clone of e15a5f9 with an empty HOME in 21 minutes.
