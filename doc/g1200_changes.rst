Ongole-CLE 1.2 GHz speed grade
==============================

The 1.2 GHz speed grade is a third build of Ongole-CLE beside A0 and B0, for
the SoC's upper bin. It runs the core clock at 0.833 ns and closes on B0's
hold uncertainty (10 ps) and transition limit (120 ps). It is built from A0's
RTL in A0's outlines, with A0's pins and supply connections, so you place it
where A0 stands. Its constraints are in ``grade/``, its sign-off
configurations are ``signoff/cle_slice_1200.toml`` and
``signoff/ongole_cle_1200.toml``, and ``make handoff-grade`` collects its
views under ``build/handoff/G1200``.

.. image:: images/ongole_cle_1200_routed.png
   :width: 800

The grade's routed top, drawn by ``make grade-image-top`` from the database
that the make signoff run of 97a207e judged (ongole_cle_1200.6).

The tables in this note are written by ``make grade-note`` into
``doc/g1200_changes_list.rst`` from the A0 and grade netlists and the sign-off
runs below. Do not edit them by hand.

.. include:: g1200_changes_list.rst
   :start-after: .. g1200-note runs begins
   :end-before: .. g1200-note runs ends

Both grade runs, cle_slice_1200.7 and ongole_cle_1200.6 of the make signoff
run of 97a207e, end in SIGNOFF PASS, and the project's checks of the grade
(flat timing of the top with its eight slices, scan shift and the targets)
pass in the same run. The grade is signed off in release 1.1.2 on the
register crossing's mended RTL (``runs/make_signoff.rst``).

RTL and cycles
--------------

The grade changes no RTL. Its bench runs at 0.833 ns give 52 cycles a query
and 23 cycles from a query to its first correlation, as at 1.1 GHz, so no
pipeline stage was added, and the issue hold, the output FIFO and the
latency are A0's.

.. include:: g1200_changes_list.rst
   :start-after: .. g1200-note bench begins
   :end-before: .. g1200-note bench ends

Constraints and timing
----------------------

Both levels are synthesized again against the grade's constraints, and laid
out with A0's floorplan, power grid and scripts. The top's port budgets keep
their time in nanoseconds. The slice's budgets are set by group from flat
timing of A0's top at 0.833 ns, with minimum input delays from the shortest
trips at FF (*Ongole-CLE specification*, 1.2 GHz speed grade). Flat timing
of the top counts the port budgets from the top's registers, as sign-off
does.

The slice closes in the flow, and a closing ECO on its routed database
adds one buffer for a net that sign-off found 0.5 ps over the 120 ps
transition limit.

The top closes in the flow, without a closing ECO. Its floorplan puts the
eight ``capture_open`` registers, which enable the feature columns' clock
gates, in the tile control's fence at the south centre
(``grade/top_floorplan.tcl``). ``feat_valid`` then reaches them over a short
path, and the up to 650 um to a column's gate lie on the path from the
register to the gate, which has the whole period. The routed repair keeps
20 ps of setup and 4 ps of hold in hand, and closes every end within its
reach even where it cannot close the worst. Its SLVT cells with the most
setup slack then go back to the LVT cells of the same footprint, which keeps
every wire, until the top holds 24% SLVT (``grade/vt_share.tcl``; 1,084 cells,
none of them with less than 30 ps of slack). The closing ECO and the input
ports' threshold swaps that closed release 1.1.1's top stay in
``grade/grade.mk``, outside the build.

An input delay gets no common-path credit, so each port path at the top
pays the derate on both clock paths, and the window between setup at SS and
hold at FF is a few picoseconds wide on the feature inputs
(``runs/crossing.rst``).

.. include:: g1200_changes_list.rst
   :start-after: .. g1200-note timing begins
   :end-before: .. g1200-note timing ends

Threshold voltages and hold buffers
-----------------------------------

A0 uses RVT and LVT cells only. The grade's slice closes without SLVT cells.
The top's repairs may use SLVT, and they place it on the paths that they
repair. The SLVT share script then takes the top back to 24%, under the
specification's 25%, and its hold buffers stay below 8% of the cell area.

.. include:: g1200_changes_list.rst
   :start-after: .. g1200-note mix begins
   :end-before: .. g1200-note mix ends

Clock tree
----------

The trees are built with A0's settings at both levels. The top's insertion
delay and the port-register window are in the table below and in
*Ongole-CLE integration notes*, 1.2 GHz speed grade.

.. include:: g1200_changes_list.rst
   :start-after: .. g1200-note clock begins
   :end-before: .. g1200-note clock ends

Placement and area
------------------

The floorplans are A0's, but the top's fence of the tile control also holds
the eight capture enables. The top's four ``clk`` scan chains take equal
shares of its registers, so its placement differs from A0's. The slice's
utilization rises above the outline's basis of 48%, because synthesis at
0.833 ns adds cells and the repairs at the shorter period add buffers and
sizes.

.. include:: g1200_changes_list.rst
   :start-after: .. g1200-note area begins
   :end-before: .. g1200-note area ends

Power
-----

Power is reported for the sustained workload at each build's own clock, with
the eight slices in the top's figure.

.. include:: g1200_changes_list.rst
   :start-after: .. g1200-note power begins
   :end-before: .. g1200-note power ends
