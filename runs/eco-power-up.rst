ECO of the power-up crossing
============================

Release 1.1 left one own check failing: the four-state reset check in the order ``clk,ahb``,
where ``rst_n`` alone is the first reset after power-up, found ``par_ready`` unknown on the
synthesized netlist. The AHB half of the register crossing is reset by ``hresetn`` alone, and
until then its request can hold any value. A new directed case, ``make power-up``, showed the
hazard behind it on the RTL (commit cf90516, run on release 1.1's RTL and netlists):

====================================  ========  ===================================================
Run on release 1.1                    Result    First failure
====================================  ========  ===================================================
power-up, RTL, hclk running           pass      8,192 forced states of the AHB half
power-up, RTL, hclk stopped           FAIL      24 of 8,192 states; front_state 2, request 0,
                                                quiet 3, clk_down 0, a CTRL write in the address
                                                registers: the register file takes the write at
                                                the first hclk edge and ``par_ready`` rises
power-up, synthesized and final       FAIL      ``par_ready`` unknown at 30.1 ns
netlist, hclk running
reset-x ``clk,ahb``, synthesized      FAIL      ``par_ready`` unknown at 39.6 ns
reset-x, final netlist, every order   FAIL      ``scan_out`` unknown at 32.0 ns (below)
====================================  ========  ===================================================

The change (eco/wme_regs.patch, specification, ECO for release 1.2) lets the request rise only
with ``request_pending``, which an access taken from the bus sets, and with the ``clk`` reset
synchronizer's own output. It was made as an ECO on release 1.1's final database, and each run
below went from that database through ``eco/patch.tcl`` and the flow's ``eco``, ``final``,
GDS and view stages at four threads. The figures are the flow's own at the ``eco`` stage.

Runs
----

====  =========================================================  ======  =============  ========
Run   Patch                                                      Cells   Setup SS,      Reset
                                                                 added   hold FF func/  check,
                                                                         shift (ps)     netlists
====  =========================================================  ======  =============  ========
eco1  ``request_pending`` follows ``front_next``; ``clk_down``    17      +61.3,         FAIL
      drops the request after the raise                                  +13.7/+13.5
eco2  ``clk_down`` clears the request and ``request_pending``     18      +61.3,         pass
      first, with ``hresetn``                                            +13.7/+13.5
====  =========================================================  ======  =============  ========

eco1. The first form of the patch gave the same function, since ``front_next`` is never
``FRONT_REQUEST`` while ``clk_down`` is high, but the four-state check still failed on its
synthesized netlist (``par_ready`` unknown, 98 times in order ``clk,ahb``) and on the final
netlist. Synthesis folded ``clk_down`` into the decode of ``front_next``, which stays unknown
while ``front_state`` is, so ``request_pending`` never became known and the request followed
it. The netlist edit had the same weakness, with ``clk_down`` reaching ``request_pending``
only through the D pins of ``front_state``. The RTL simulation passed throughout, because an
``if`` on an unknown takes its ``else`` branch.

eco2. In the RTL the clear by ``clk_down`` now stands with ``hresetn`` as the first branch of
both registers, which synthesis keeps as the sync reset at the top of their logic. In the
netlist edit the gate of ``request_pending`` became an AOI211 whose fourth input is
``clk_down``, and the request's AND takes ``clk_down`` as before. The resynthesized netlist
and the final netlist then passed the four-state check in every order, and the power-up case
on the RTL (16,384 forced states and phases for each clock variant) and on both netlists.

The netlist edit is 11 cells (eco/patch.tcl's log)::

    eco: raise is _124499_ (AND5x1_ASAP7_75t_L), net _034753_, 1 loads
    eco: raise reaches the D pins of 44 request registers
    eco: clk_down loads through _170085_ (AO221x1_ASAP7_75t_L)
    eco: u_regs.request_pending$_SDFF_PP0_ follows u_regs.request$_SDFFE_PP0P_ on chain 12, ahead of
         u_regs.read_data_front\[4\]$_SDFFE_PP0P_
    eco: 11 cells added, 26 nets touched, 15 of them unwired
    eco: router violations 0

Every new cell sat within 5.8 um of its loads. The ``eco`` stage then found 4 ends under its
13.5 ps hold margin before repair (the worst the new ``request_pending`` D from the AHB
inputs, at +7.5 ps in both modes) and inserted 7 hold cells and resized 2 cells. One hold cell
went to ``request_pending``. The other six, and both resizes, went to ends of the quantizer,
the forward transform, the parser input ``par_level[14]`` and a scan input that release 1.1's
own layout leaves just under or at the margin (3 ends under 13.5 ps and 148 within 0.1 ps
above it in ``shift`` at FF, on the flow's extraction), because the stage reads every end
again. The targets of the ECO in the specification allow for them.

The sign-off command's frozen check on eco2, against release 1.1's final DEF::

    PASS  frozen       4 of 4 items passed, 405 s
    pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
    cells_added 18, cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 45

The LEF abstract and the pin table of eco2 equal release 1.1's byte for byte.

What else the runs found
------------------------

The reset check ran on the final netlist for the first time and failed every order on
``scan_out``, on release 1.1's layout too. Each bit is the last flop of a scan chain, which
need not have a reset, and in function mode it carries nothing. The check no longer counts
``scan_out`` as a control output (commit cf90516), and the integration notes tell the chip
not to use it in function mode.

With ``hclk`` stopped while ``rst_n`` is low, the netlists cannot pass from the all-x start
whatever the logic, since no ``hclk`` edge makes the request known before the ``clk`` side
leaves its reset. Those runs start from four random two-state states instead, and all passed.
The RTL run forces every state of the AHB half and is the full check of that case.
