Top level to GDS
================

The five-lane top was taken from placement to GDS in a series of layout runs
on the same RTL, then through its first whole sign-off run. Figures are at SS
from the flow's own reports unless a sign-off run is named.

Placement
---------

The first placement missed by 270 ps. The ``qry_ready`` register closed a loop
through the accept and the count of waiting lane cycles that the placer had
stretched from the north pins to the south strip and back (-205 ps). The
interpolator's blend (-77 ps), the pair sums of the reduction (-73 ps) and
``scan_out[0]`` (-63 ps), whose chain ended 600 um east of its pin, followed.

Three changes brought placement to -5.6 ps: the query intake fenced under its
pins, every scan chain of a strip running the strip's whole length so that it
ends at the west end, and synthesis of the top aimed at 88% of the period
(cells 21,375 to 22,150, estimated slack +17 to +85 ps). A first attempt with
a larger intake fence and the register file fence moved west made placement
worse (-339 ps), because the fences took the centre of the strip from the
interpolator.

Clock tree and routing
----------------------

The tree builder balances the top's registers with the slices' registers
inside them, so the top's flops are clocked about 340 ps after the slice pins
(550 ps at SS). Left free, it spent up to 147 ps of skew, which the clock
gates' branches turned against the interpolator's paths. Skew is now bounded
at 30 ps. The top then routed at -9.4 ps, and a repair on extracted wires after
the detailed route took it to +6.1 ps.

Renaming the scan nets (so that netlist, DEF and SPEF agree) changed the
placement slightly, and the routed top fell to -97 ps. The worst paths were
those of the reset register and of ``feat_ready`` to the enables of the clock
gates across the die, whose clocks run 100 to 240 ps ahead of their registers.
The RTL now gives the top's reset two cycles from one register (``settled``,
with an assertion), gives each feature capture gate a local copy of its enable,
and clears the three handshake registers from the synchronizer so that the
ports still drop within three cycles. The north strip was deepened from 30 um
to 45 um and the output FIFO fenced under its pins, after the FIFO had spread
through a channel into the south strip.

Hold buffers
------------

``make check-targets`` found hold buffers at 18.6% of the top's cell area
against 8%. The tree's lower nets came out up to 100 ps slower on global routes
than on the placement estimate, by branch, so hold buffers placed after the
tree were sized for skews that the routed tree did not have, and at the global
route the repair added 8,615 buffers while one endpoint stayed within 3 ps.
Hold is now repaired once, after the detailed route. The scan chains also keep
the registers behind one clock gate together, because a hop between gated
branches crossed their skew.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup (ps)
     - Hold buffers
     - Share of cell area
   * - Flow of e61ef10 (base of ongole_cle.1)
     - +6.0
     - 15,277
     - 18.6%
   * - Hold after routing
     - +7.9
     - 6,947
     - 8.2%
   * - Gated registers kept together on the chains (d49002d)
     - +6.9
     - 4,827
     - 6.1%
   * - Repair margins 15 ps setup, 8 ps hold (e871ece)
     - +18.8
     - 4,862
     - 6.2%
   * - Data nets repaired to 120 ps (6df3887)
     - +17.0
     - 5,308
     - 6.6%

Sign-off runs
-------------

Run ongole_cle.1 judged the routed top of e61ef10's flow with the RTL of
0f6268a. It was stopped in its DRC check, about half of whose windows had
run, once the layout it judged had been superseded. Of the other checks, 24
passed (LVS, routing, grid, placement, power, IR drop, equivalence, crossings,
coverage and mutants among them) and four failed::

    FAIL  structure  36 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  slack      setup/func/SS: -0.008807 ns, feat_data[332] to
                     u_tile_ctrl.g_capture[5].captured[12]$_DFF_P_/D; 87 of 15516 endpoints miss
    FAIL  gatesim    cle_lane_buffer.sv:129: Assertion failed in ... u_slice_3.u_lane_buffer
    FAIL  clocks     port_skew/func/SS/clk: 0.05299 ns (at most 0.04545); 111 of 695 port registers over

The unread AHB-Lite bits are now listed with their reason, the slice's
assertions arm only after a held reset (c6aae91), and the setup and port skew
misses came from hold buffers on the feature inputs and gated branches that
the later builds no longer have. A ``--only parasitics,slack,clocks,electrical``
run (trial-t2) on the build with hold repaired after routing and gated
registers kept together passed clocks (16 of 16) and missed setup by 3.3 ps
and hold by 0.2 ps, which the wider repair margins of e871ece address.

Runs ongole_cle.2 and ongole_cle.3 judged the top of 48f79f1's flow, which
routes at +17.0 ps in the flow's own report. Run 2 passed 27 checks, timing,
clocks (port registers within 38.8 ps of the mean), gatesim, DRC and LVS
among them. It failed mutants, whose RTL reader refused the event control that
then armed the slice's assertions, and levels, because the slice's last whole
run predated the RTL. After a586068 and the slice's run cle_slice.6, run 3 on
the same layout passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS ongole_cle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ongole_cle.3
   * - Setup WNS at SS
     - +12.9 ps
   * - Hold WNS at FF
     - +13.4 ps
   * - Port registers from the mean clock arrival
     - 38.8 ps (limit 45.5 ps)
   * - Clock latency and skew at SS
     - 869 ps, 79 ps
   * - Clock slew at TT
     - 39 ps
   * - IR drop (top's share)
     - 1.16% (limit 2.0%)
   * - Power of the whole block, workload
     - 487 mW, 474 mW of it in the macros
   * - DRC, router violations
     - 0, 0
