B0 trial and ECO
================

B0 takes 10 ps of hold uncertainty and a 120 ps transition limit on A0's routed
slice and top. The trial (``make b0-trial-slice``, ``make b0-trial-top``) times
each routed A0 level under B0's constraints, one corner a session, and counts
what the ECO would have to touch. The ECO (``make b0-slice``, ``make b0-top``)
then repairs slew and hold on the routed database, with every A0 cell kept in
its place and the clock nets untouched, and routes the changed nets.

The A0 databases are those of sign-off runs cle_slice.4 and ongole_cle.2.

.. list-table:: Trial of B0's constraints on A0
   :header-rows: 1

   * - Figure
     - Slice, SS
     - Slice, FF
     - Top, SS
     - Top, FF
   * - Setup WNS (ps)
     - +18.2
     - +174.4
     - +11.2
     - +220.2
   * - Hold WNS (ps)
     - +28.7
     - +3.4
     - +29.4
     - +9.7
   * - Hold endpoints under 0
     - 0
     - 0
     - 0
     - 0
   * - Pins over 120 ps
     - 4
     - 0
     - 49
     - 0
   * - Instances to touch, estimated
     - 2
     - 1
     - 17
     - 0

Both levels lie far inside their budgets of 3% (892 instances of the slice's
29,755 and 1,200 of the top's 40,028), because A0 already repairs data nets to
120 ps and keeps 4 ps of hold in hand at both levels, and the slice's bank
clock advance is sized for 10 ps of hold uncertainty.

.. list-table:: ECO results
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Instances added
     - 11
     - 6
   * - Instances resized
     - 10
     - 41
   * - Instances moved or removed
     - 0
     - 0
   * - Share of instances changed
     - 0.07%
     - 0.12%
   * - Flops
     - 4,499 before and after
     - 7,012 before and after
   * - Clock nets changed
     - 0
     - 0
   * - Setup WNS after the ECO (ps)
     - +18.1
     - +11.0
   * - Hold WNS after the ECO (ps, 10 ps uncertainty)
     - +5.5
     - +9.7
   * - Pins over 120 ps after the ECO
     - 0
     - 0

The first ECO of the top repaired slew to 3% inside 120 ps and left two
rerouted pins over the limit after the detailed route. The stage failed on
them, and the margin is now 10%.

Flat timing of the B0 top with its eight B0 slices (``make check-flat-timing``
on the B0 databases and constraints) passes in both modes: setup +17.1 ps at SS
and hold +6.9 ps at FF. ``make check-targets`` on the B0 databases passes
(slice utilization 47.8%, hold buffers 3.0% and 6.6%, no SLVT).

Sign-off run cle_slice_b0.1 of the B0 slice, with B0's constraints and the
[frozen] table against A0's routed DEF, passed::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS cle_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +18.7 ps at SS, hold +6.5 ps at FF with 10 ps of
uncertainty, 21 instances changed (0.07%: 11 added, 10 resized, none moved),
utilization 47.8%, clock slew 44 ps.

Sign-off run ongole_cle_b0.1 of the B0 top, with the B0 slice's views and
GDS, passed::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS ongole_cle_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +12.9 ps at SS, hold +9.3 ps at FF with 10 ps of
uncertainty, port registers within 39.0 ps of the mean, 47 instances changed
(0.12%: 6 added, 41 resized, none moved).
