Runs
====

Figures are from the sign-off reports where a run reached them, else from the
flow's own reports. WNS and hold are at SS and FF, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - slice, four lanes
     - placement
     - +52
     - 0
     - not timed
     - 9 edges, free tracks
     - not run
     - not recorded
   * - place-1
     - top, four lanes
     - placement
     - -957 (merged), -542 (func)
     - -1,885 ns
     - not timed
     - 17 edges, free tracks
     - not run
     - 5,043
   * - cle_slice.1
     - slice, five lanes
     - sign-off
     - +36
     - 0
     - +7
     - 0
     - 0
     - 4,344
   * - cle_slice.3
     - slice, five lanes
     - sign-off
     - +18
     - 0
     - +7
     - 0
     - 0
     - 4,315
   * - cle_slice.4
     - slice, five lanes
     - sign-off (gatesim open, record written)
     - +18
     - 0
     - +7
     - 0
     - 0
     - 4,315
   * - ongole_cle.1
     - top, flow of e61ef10
     - sign-off, stopped in DRC
     - -8.8
     - -0.23 ns
     - met
     - 0
     - not run
     - 6,709
   * - trial-t2
     - top, hold repaired after routing
     - sign-off --only timing
     - -3.3
     - -0.008 ns
     - -0.2
     - 0
     - not run
     - 5,827
   * - ongole_cle.2
     - top, 48f79f1
     - sign-off (mutants, levels failed)
     - +12.9
     - 0
     - +13.4
     - 0
     - 0
     - 5,840
   * - cle_slice.6
     - slice, a586068
     - SIGNOFF PASS
     - +18
     - 0
     - +7
     - 0
     - 0
     - 4,315
   * - ongole_cle.3
     - top, 48f79f1
     - SIGNOFF PASS
     - +12.9
     - 0
     - +13.4
     - 0
     - 0
     - 5,840
   * - cle_slice_b0.1
     - B0 slice, 707c981
     - SIGNOFF PASS
     - +18.7
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 4,316
   * - ongole_cle_b0.1
     - B0 top, 707c981
     - SIGNOFF PASS
     - +12.9
     - 0
     - +9.3 (10 ps)
     - 0
     - 0
     - 5,841

   * - cle_slice.7
     - slice, make signoff of 5253e14
     - SIGNOFF PASS
     - +18.2
     - 0
     - +6.9
     - 0
     - 0
     - 4,315
   * - ongole_cle.4
     - top, make signoff of 5253e14
     - SIGNOFF PASS
     - +12.9
     - 0
     - +13.4
     - 0
     - 0
     - 5,840
   * - cle_slice_b0.2
     - B0 slice, make signoff of 5253e14
     - SIGNOFF PASS
     - +18.7
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 4,316
   * - ongole_cle_b0.2
     - B0 top, make signoff of 5253e14
     - SIGNOFF PASS
     - +12.9
     - 0
     - +9.3 (10 ps)
     - 0
     - 0
     - 5,840
   * - cle_slice.8
     - slice, make signoff of 98ab6a5
     - SIGNOFF PASS
     - +18.2
     - 0
     - +6.9
     - 0
     - 0
     - 4,315
   * - ongole_cle.5
     - top, make signoff of 98ab6a5
     - SIGNOFF PASS
     - +12.9
     - 0
     - +13.4
     - 0
     - 0
     - 5,840
   * - cle_slice_b0.3
     - B0 slice, make signoff of 98ab6a5
     - SIGNOFF PASS
     - +18.7
     - 0
     - +6.5 (10 ps)
     - 0
     - 0
     - 4,316
   * - ongole_cle_b0.3
     - B0 top, make signoff of 98ab6a5
     - SIGNOFF PASS
     - +12.9
     - 0
     - +9.3 (10 ps)
     - 0
     - 0
     - 5,840
   * - g1200-diag
     - A0's routed top at 0.833 ns, flat
     - timed only
     - -58.5
     - -56.3 ns
     - +6.9
     - not routed again
     - not run
     - 5,840
   * - g1200-slice-1
     - grade slice, one 60% budget
     - global route
     - +5.9
     - 0
     - not timed
     - 22 edges, free tracks
     - not run
     - not recorded
   * - g1200-slice-2
     - grade slice, budgets by group
     - routed
     - -36.3
     - -0.08 ns
     - met
     - 0
     - 0
     - not recorded
   * - g1200-slice-3
     - grade slice, bc at 60%
     - routed; sign-off slack and clocks
     - +13.6
     - 0
     - +8.8
     - 0
     - 0
     - 4,698
   * - g1200-top-1
     - grade top, A0's settings
     - global route
     - -194.9
     - -7.59 ns
     - not repaired
     - 17 edges, free tracks
     - not run
     - not recorded
   * - g1200-top-2
     - grade top, views of g1200-slice-3
     - global route
     - -80.7
     - -2.99 ns
     - not repaired
     - not recorded
     - not run
     - not recorded
   * - g1200-top-slvt
     - grade top, SLVT allowed
     - global route
     - -2.2
     - -3.4 ps
     - not repaired
     - not recorded
     - not run
     - not recorded
   * - g1200-top-3
     - grade top, SLVT, to GDS
     - routed; flat timing
     - -3.5 (flat)
     - -3.5 ps
     - +9.0 (flat); 8.37% hold buffers
     - 0
     - 0
     - 6,105
   * - g1200-top-4
     - grade top, route margins 20/4 ps, balanced scan
     - routed; sign-off slack and clocks
     - met
     - 0
     - -10.9 (sign-off)
     - 0
     - 0
     - 5,987
   * - g1200-eco-1
     - grade top, closing ECO 8/3 ps
     - ECO; sign-off slack
     - -16.1
     - -1.58 ns
     - +8.0
     - 0
     - 0
     - 6,050
   * - g1200-eco-2
     - grade top, closing ECO 8/20 ps
     - ECO; sign-off slack
     - -2.8
     - -25 ps
     - +8.0
     - 0
     - 0
     - 6,042
   * - g1200-eco-3
     - grade top, closing ECO 8/30 ps
     - ECO; sign-off slack, flat timing
     - +6.2
     - 0
     - +8.0
     - 0
     - 0
     - 6,037
   * - g1200-eco-4
     - grade top rebuilt from 8ec20e5, ECO as committed
     - ECO, stopped
     - -9.1 (ECO's view)
     - not timed
     - +0.7 (ECO's view)
     - 0
     - not run
     - not counted
   * - g1200-eco-5
     - grade top, ECO buffers SLVT
     - ECO; sign-off slack
     - -11.5
     - -0.42 ns
     - +1.7
     - 0
     - not run
     - 5,971
   * - g1200-eco-6
     - grade top, every port chain swapped to SLVT
     - ECO, stopped (6,338 cells)
     - +22.3 (ECO's view)
     - not timed
     - +8.5 (ECO's view)
     - 0
     - not run
     - not counted
   * - g1200-eco-7
     - grade top, swaps to 15 ps before the ECO
     - ECO; sign-off slack
     - +2.2
     - 0
     - -1.4
     - 0
     - not run
     - 5,985
   * - g1200-eco-8
     - grade top, ECO keeps 20 ps of setup
     - ECO; sign-off slack, flat timing
     - +2.7
     - 0
     - +0.8
     - 0
     - not run
     - not recorded
   * - g1200-eco-10
     - grade top, ECO pads hold to 4 ps
     - ECO; sign-off slack, flat timing
     - +2.7
     - 0
     - +0.9
     - 0
     - not run
     - not recorded
   * - g1200-eco-11
     - grade top, swaps after the ECO, 3 ps hold guard
     - ECO; sign-off slack, flat timing
     - +2.7
     - 0
     - -1.0
     - 0
     - not run
     - not recorded
   * - g1200-eco-13
     - grade top, ECO pads hold to 2 ps, 6 ps hold guard (b85ab9d)
     - ECO; sign-off slack, flat timing
     - +2.4
     - 0
     - +0.7
     - 0
     - not run
     - not recorded
   * - cle_slice_1200.2
     - grade slice, routed (make signoff of b85ab9d)
     - sign-off, failed electrical (120.5 ps on one net)
     - +23.8
     - 0
     - +8.9
     - 0
     - 0
     - 4,795
   * - ongole_cle_1200.2
     - grade top (make signoff of b85ab9d)
     - sign-off, stopped
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - 5,977
   * - cle_slice_1200.3
     - grade slice after its closing ECO (a24dbc5)
     - sign-off, SIGNOFF PASS
     - +23.8
     - 0
     - +8.9
     - 0
     - 0
     - 4,795
   * - ongole_cle_1200.3
     - grade top (a24dbc5)
     - sign-off, SIGNOFF PASS
     - +2.4
     - 0
     - +0.7
     - 0
     - 0
     - 5,977
   * - g1200-eco-14
     - grade top with threshold mixes on its port chains (091a898); sign-off
       checks parasitics, electrical, slack, corners and clocks only
     - sign-off, SIGNOFF PARTIAL (5 of 5 checks pass); flat timing pass
     - +2.4 (flat +2.6)
     - 0
     - +0.7
     - 0
     - not run
     - 5,977
   * - cle_slice.9, ongole_cle.6
     - A0 (make signoff of b85ab9d)
     - sign-off, SIGNOFF PASS
     - +18.2 / +12.9
     - 0
     - +6.9 / +13.4
     - 0
     - 0
     - 4,315 / 5,840
   * - cle_slice_b0.4, ongole_cle_b0.4
     - B0 (make signoff of b85ab9d)
     - sign-off, SIGNOFF PASS
     - +18.7 / +12.9
     - 0
     - +6.5 / +9.3
     - 0
     - 0
     - 4,316 / 5,840
   * - cle_slice.10, ongole_cle.7
     - A0 (make signoff of 69e8974, release 1.1)
     - sign-off, SIGNOFF PASS
     - +18.2 / +12.9
     - 0
     - +6.9 / +13.4
     - 0
     - 0
     - 4,315 / 5,840
   * - cle_slice_b0.5, ongole_cle_b0.5
     - B0 (make signoff of 69e8974, release 1.1)
     - sign-off, SIGNOFF PASS
     - +18.7 / +12.9
     - 0
     - +6.5 / +9.3
     - 0
     - 0
     - 4,316 / 5,840
   * - cle_slice_1200.4, ongole_cle_1200.4
     - 1.2 GHz grade (make signoff of 69e8974, release 1.1)
     - sign-off, SIGNOFF PASS; flat timing pass
     - +23.8 / +2.4 (flat +2.6)
     - 0
     - +8.9 / +0.7
     - 0
     - 0
     - 4,795 / 5,977
   * - cle_slice.11, ongole_cle.8
     - A0 (make signoff of baa2e8a, release 1.1.1)
     - sign-off, SIGNOFF PASS
     - +18.2 / +12.9
     - 0
     - +6.9 / +13.4
     - 0
     - 0
     - 4,315 / 5,840
   * - cle_slice_b0.6, ongole_cle_b0.6
     - B0 (make signoff of baa2e8a, release 1.1.1)
     - sign-off, SIGNOFF PASS
     - +18.7 / +12.9
     - 0
     - +6.5 / +9.3
     - 0
     - 0
     - 4,316 / 5,840
   * - cle_slice_1200.5, ongole_cle_1200.5
     - 1.2 GHz grade (make signoff of baa2e8a, release 1.1.1)
     - sign-off, SIGNOFF PASS; flat timing pass
     - +23.8 / +2.4 (flat +2.6)
     - 0
     - +8.9 / +0.7
     - 0
     - 0
     - 4,795 / 5,977
   * - place-8d, 2x4i, route-3
     - derivative in two rows (runs/d2x4.rst): placement without the
       one-row fences; every unit in a strip; crossing routes with
       repeaters
     - placement; global route; detailed route
     - -14; -65 (overflow 8,660); flow 0
     - -0.14 ns; -2.8 ns; 0
     - not timed; not timed; one end
     - -; 8,660 edges; 25 edges at most
     - not run; not run; 0
     - not recorded
   * - ongole_cle_2x4.1
     - derivative, route-6 (route-3 rebuilt byte for byte)
     - sign-off, SIGNOFF FAIL (slack, electrical, clocks, record)
     - -25.1
     - -1.08 ns
     - -66.0
     - 25 edges at most
     - 0
     - 6,178
   * - a0-1 to a0-15
     - A0 top on the crossing's mended RTL (runs/crossing.rst)
     - sign-off's slack checks, a0-1 to a0-14
     - -66.7 (a0-1) to +9.0 (a0-15)
     - -0.28 ns (a0-1)
     - -7.5 (a0-9) to +10.3 (a0-15)
     - 0
     - 0
     - 6,004 (a0-15)
   * - cle_slice.12, ongole_cle.9
     - A0 (make signoff of 97e308b, the crossing's mend)
     - sign-off, SIGNOFF PASS; flat timing pass
     - +18.2 / +9.0 (flat +9.6)
     - 0
     - +6.9 / +10.3
     - 0
     - 0
     - 4,315 / 6,004
   * - cle_slice_b0.7, ongole_cle_b0.7
     - B0 (97e308b; the top's run by hand beside make signoff)
     - sign-off, SIGNOFF PASS
     - +18.7 / +8.1 (flat +2.2)
     - 0
     - +6.5 / +6.0
     - 0
     - 0
     - 4,316 / 6,009
   * - cle_slice_1200.6
     - grade's slice (make signoff of 97e308b); the grade's top not closed
       (runs/crossing.rst, g-1 and g-2)
     - sign-off, SIGNOFF PASS
     - +23.8
     - 0
     - +8.9
     - 0
     - 0
     - 4,795
   * - g-2 to g-5
     - grade top on the crossing's mended RTL (runs/crossing.rst)
     - sign-off's slack checks
     - -36.6 (g-2) to +10.8 (g-5)
     - -1.67 ns (g-2) to 0
     - -3.2 (g-2) to +0.2 (g-5)
     - 0
     - 0
     - 6,340 (g-5)
   * - cle_slice.13, ongole_cle.10
     - A0 (make signoff of 97a207e, release 1.1.2; the layouts of 97e308b)
     - sign-off, SIGNOFF PASS; flat timing pass
     - +18.2 / +9.0 (flat +9.6)
     - 0
     - +6.9 / +10.3
     - 0
     - 0
     - 4,315 / 6,004
   * - cle_slice_b0.8, ongole_cle_b0.8
     - B0 (make signoff of 97a207e)
     - sign-off, SIGNOFF PASS; flat timing pass
     - +18.7 / +8.1 (flat +2.2)
     - 0
     - +6.5 / +6.0
     - 0
     - 0
     - 4,316 / 6,009
   * - cle_slice_1200.7, ongole_cle_1200.6
     - grade (make signoff of 97a207e; the top of g-5)
     - sign-off, SIGNOFF PASS; flat timing pass
     - +23.8 / +10.8 (flat +14.1)
     - 0
     - +8.9 / +0.2
     - 0
     - 0
     - 4,795 / 6,340

Records: place-1.rst, cle_slice.rst, ongole_cle.rst, b0.rst, g1200.rst for the
1.2 GHz grade, crossing.rst for the layouts of the register crossing's mend, and
make_signoff.rst for the runs that sign the design off; d2x4.rst for
the derivative in two rows of four.
