Slice sign-off runs
===================

Run cle_slice.1 was the first whole run of the routed five-lane slice. All
layout, timing and deck checks passed (setup +36 ps at SS, hold +7 ps at FF,
0 router and DRC violations, LVS clean, utilization 48.3%). The function
checks failed because the top RTL was still four-lane at the time.

Run cle_slice.3 followed a flow change set: one site row between the two bank
rows (four M4 spacing violations at the abutment), pins kept inside the core
span, the tree built to an 80 ps clock-path slew (gated registers reached
64 to 70 ps at TT against the 60 ps limit), bank clock taps searched over the
whole tree, the bc_entry clock-gate enables moved one level down the tree
(25 to 41 ps setup misses), and M5 straps at 1.8 um pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - cle_slice.1
     - cle_slice.3
   * - Setup WNS at SS (ps)
     - +36
     - +18
   * - Hold WNS at FF (ps)
     - +7
     - +7
   * - Utilization
     - 48.3%
     - 47.8%
   * - Placed cells
     - 29,956
     - 29,747
   * - Power (mW)
     - not run
     - 59.2
   * - IR drop
     - not run
     - 0.22%

Lines from the run 3 report::

    SIGNOFF FAIL cle_slice (not signed off): 26 passed; failed: gatesim, record
    gatesim: fails from seed2, ones: Assertion failed ... slice returns differ
             from the copy of the lane schedule

The gatesim failure came from top-level assertions that were armed before the
reset had acted from a random start. They now act only once both resets are
released (commit 5b96a50). The slice has not been run again since.
Coverage reached 100% of lines and 97.7% of branches, and mutants 96.7% and
95.0% in control logic.

Runs 4 to 6
-----------

The slice's layout has not changed since run 3. Rebuilt from the committed
flow, it gives the same DEF and netlist, byte for byte. Runs 4 to 6 followed the
top's RTL, which the slice's bench runs inside.

Run cle_slice.4 failed gatesim again, on an assertion of the query intake that
still used the intake's own reset: it fired at time 0 from the random start.
The intake's and interpolator's assertions now act on ``checks_on`` as the
others do (0f6268a). The run also wrote the slice's first row of
``runs/signoff.csv``. Run cle_slice.5 passed all 22 gate-level runs and every
other check, and failed only on the pending row of gatesim, which had nothing
left to cover. With the row removed, run cle_slice.6 on a586068 gave the
slice's first SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS cle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 3's: setup +18.2 ps at SS, hold +6.9 ps at FF,
utilization 47.8%, 59.2 mW, IR drop 0.22%, with coverage of 100% of lines and
98.1% of branches.
