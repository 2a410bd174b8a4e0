..
   ============================================================
   17_eco1_own_checks.rst : the top's own checks on ECO 1
   ============================================================

===========================================
Run 17: the top's own checks on ECO 1
===========================================

1. Result
=========

The project's own checks of the top were repeated on the routed top with
ECO 1 by ``make own-checks-eco1``, in a checkout that holds the ECO's stage,
its bench patch and these checks together. The database was the first one
that the ECO stage wrote in ``build/gdec_eco1`` (its routed DEF's SHA-1
begins with c9d2e5e), with the routed slice of release 1.0 inside each
slice. The four-state run and the random-start resets ran on the patched RTL
and benches in ``build/gdec_eco1/src``. Every check passed, and the whole
target took 2 min 20 s. The main lines are given below.

.. code-block:: text

   floorplan   irq on M4, 0.12 um from the west edge at y 143.820 um, 23 passed, 0 failed
   floorplan   chain scan_in[19]  725 flip-flops, 708 in the reference and 17 added
   cells       hold buffer area 3.16% of 8892.6 um2 (under 7%), SLVT share 1.20% of 55240 cells (at most 28%)
   clock       ECO flip-flops clocked by hclk 17 (= 17), skew among hclk flip-flops 7.4 ps SS, 7.9 ps FF
   flat        FLAT TIMING func SS, func FF, shift SS, shift FF PASS; BOUNDARY TIMING PASS
   scan flush  20 chains passed, chain 19 725 flip-flops, inverting
   xcheck      18692 checks over 4051 core and 1352 fabric cycles after reset, 0 unknown
   xcheck      IRQ_STATUS 0x0000000f, irq 1
   random      six random start states passed, with the interrupt model's checks

2. Figures before and after
===========================

The table below compares the figures of the top of release 1.0 (run 15,
repeated on the same build) with those of the top with ECO 1 (ps where not
stated). Flat timing is setup at SS and hold at FF unless stated.

=========================================  ============  ============
Figure                                     gdec          gdec_eco1
=========================================  ============  ============
Flat setup, functional mode                +20.1         +20.1
Flat setup at FF, functional mode          +227.2        +221.4
Flat setup captured by hclk                +594.3        +547.5
Flat hold, both modes                      +5.8          +5.8
Flat setup, shift mode                     +267.3        +267.4
Worst boundary hold                        +15.1         +15.0
Hold of scan_en into chain 19              +1.6          +1.0
Insertion of clk, SS                       520.5         520.6
Insertion of hclk, SS                      159.9         162.1
Skew among hclk flip-flops, SS             6.0           7.4
Hold buffer area                           3.17%         3.16%
SLVT share                                 1.19%         1.20%
Cells                                      55,075        55,240
Chain 19                                   708           725
Four-state checks                          17,306        18,692
=========================================  ============  ============

The worst path captured by ``hclk`` now runs from ``u_regfile.phase_number[8]``
to ``ahb_hrdata[13]``, through the read multiplexer that IRQ_STATUS and
IRQ_ENABLE widened. The clk figures moved by 0.1 ps because the new wires
beside the west edge add coupling to the clock trunk (its first net rose from
6.152 to 6.202 fF). That moved the mean clock arrival, and the flat timing's
port budgets then counted from another reference flip-flop, in ``u_slice0``
behind a clock gate instead of ``u_port`` in the spine. At FF this takes
5.8 ps from the AXI outputs (``u_axi.arid[1]`` to ``axi_arid[1]``), which are
now the worst paths at that corner. The 17 new flip-flops arrive 144.4 to
151.3 ps after the ``hclk`` pin at SS. The leaf that takes the ``irq`` flip-flop
also clocks ``u_regfile.hresp``, whose clock now arrives 0.4 ps later with a
slower edge that adds 0.2 ps of hold time, so the hold of ``scan_en`` into the
register file's chain fell from +1.6 to +1.0 ps at FF.

3. Checks seen to fail
======================

Each check was given one bad input and failed, as listed below.

========================  ==================================================  ==========================================
Target                    Bad input                                           Result
========================  ==================================================  ==========================================
check-floorplan-eco1      the routed top of release 1.0 as the ECO's DEF      no irq port, chain 19 708 of 725
check-cells-eco1          ``CELLS_DEF`` with every LVT cell renamed SLVT      SLVT share 100.00%
clock-report-eco1         the routed top of release 1.0 as the ECO's          ECO flip-flops clocked by hclk 0 (= 17)
flat-timing-eco1          ``FLAT_SPEF_FAULT=htree_tap_u_slice2_out:50000``    hold at FF -30.4 ps, BOUNDARY TIMING FAIL
scan-flush-eco1           ``SCAN_FAULT=19:tie``                               chain 19 134 of 256 bits wrong
scan-flush-eco1           the routed top of release 1.0 as the ECO's          chain 19 708 flip-flops, 725 wanted
xcheck-eco1               ``XCHECK_ARGS=+force_irq_x=100``                    irq unknown at hclk cycle 101
xcheck-eco1               mutant ``irq_no_reset`` of the ECO's bench          irq unknown while hresetn is low
bench-random-eco1         the same mutant                                     all six random start states fail
========================  ==================================================  ==========================================

The mutant, which drops the reset of the ``irq`` flip-flop, was added to the
patches through ``ECO1_PATCHES`` on make's command line. With the faulty
parasitics the flat timing ended as below.

.. code-block:: text

   FF   hold at FF, all clocks: WNS -30.4 ps, TNS -881.6 ps on 51 endpoints
   func, u_slice2, spine to slice: hold FF slack -30.4 ps
   shift, u_slice2, spine to slice: hold FF slack -30.4 ps
   BOUNDARY TIMING FAIL

4. Not checked
==============

The equivalence of the ECO's netlist and its sign-off run are not part of
this run. Flat timing covers SS and FF only, as for the top. A later database
of the ECO must be checked again with ``make own-checks-eco1``.
