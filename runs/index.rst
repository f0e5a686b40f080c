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

Records: place-1.rst, cle_slice.rst, ongole_cle.rst, b0.rst, and make_signoff.rst for
the runs that sign the design off.
