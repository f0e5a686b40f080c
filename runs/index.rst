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

Records: place-1.rst, cle_slice.rst.
