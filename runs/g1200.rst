Runs of the 1.2 GHz speed grade
===============================

Records of the grade's runs, the newest last. Figures are in ps at SS for
setup and at FF for hold, unless a line says otherwise.

g1200-diag: A0's routed levels timed at 0.833 ns
------------------------------------------------

Before any change, A0's routed slice and top of release 1.0.1 (the layout of
commit 98ab6a5, as ``make signoff`` built it) were timed against the grade's
constraints, ``grade/cle_slice_1200.sdc`` and ``grade/ongole_cle_1200.sdc``:
0.833 ns, 27 ps of setup and 10 ps of hold uncertainty, 120 ps transition,
and, for this record only, the slice's single 60% port budget. The slice was
timed alone (``grade/slice_timing.tcl``) and the top flat with its eight
slices (``scripts/flat_timing.tcl``, func mode), with
``grade/violators.tcl`` listing every violating endpoint and
``grade/path_classes.py`` folding them into classes of path.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Setup TNS (ns)
     - Violating endpoints
     - Hold WNS
   * - Slice alone, SS / FF
     - -56.7
     - -5.1
     - 206
     - +28.7 (SS), +3.4 (FF)
   * - Top, flat, SS / FF
     - -58.5
     - -56.3
     - 2,369
     - +29.2 (SS), +6.9 (FF)

Hold holds at both corners with the grade's 10 ps. Setup misses by up to
59 ps, and not where the 1.0 reports pointed: the worst classes are the
arithmetic of ``u_interp`` and of the slices' dot lanes, each about 7% of
the period short, and the port paths at the top, whose budgets stay at the
1.1 GHz time while the period shrinks by 76 ps.

Classes of the flat top at SS, worst first (the eight slices folded
together, so a slice class counts eight times its endpoints):

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - ``u_interp.row_from_history$_DFF_P_``
     - ``u_interp.column_blend$_DFF_P_``
     - 44
     - -58.5
     - -1537
   * - ``u_slice_N/u_lane_buffer.g_lane.g_half.stored$_DFF_P_``
     - ``u_slice_N/g_lane.u_dot_lane.pair_sum$_DFF_P_``
     - 760
     - -56.7
     - -20742
   * - ``u_slice_N/u_qv_buffer.query_high$_DFF_P_``
     - ``u_slice_N/g_lane.u_dot_lane.pair_sum$_DFF_P_``
     - 352
     - -54.1
     - -9971
   * - ``u_interp.row_blend$_DFF_P_``
     - ``u_interp.column_blend$_DFF_P_``
     - 20
     - -50.6
     - -407
   * - ``u_interp.query_entry$_DFFE_PP_``
     - ``u_interp.row_blend$_DFF_P_``
     - 8
     - -45.9
     - -201
   * - ``u_interp.position$_DFFE_PP_``
     - ``u_interp.row_blend$_DFF_P_``
     - 31
     - -45.6
     - -793
   * - ``u_slice_N/u_qv_buffer.query_low$_DFF_P_``
     - ``u_slice_N/g_lane.u_dot_lane.pair_sum$_DFF_P_``
     - 128
     - -43.7
     - -3283
   * - ``u_slice_N/u_bank_N.u_macro``
     - ``u_slice_N/u_fill.above_sum$_DFF_P_``
     - 96
     - -42.2
     - -2092
   * - ``u_slice_N/g_lane.u_dot_lane.pair_sum$_DFF_P_``
     - ``u_slice_N/g_lane.u_dot_lane.partial_sum$_DFF_P_``
     - 104
     - -39.3
     - -2186
   * - ``qry_data``
     - ``u_intake.header$_DFF_P_``
     - 64
     - -30.1
     - -1174
   * - ``feat_data``
     - ``u_tile_ctrl.g_capture.captured$_DFF_P_``
     - 511
     - -29.2
     - -10575
   * - ``u_slice_N/u_fill.beat_y$_DFFE_PP_``
     - ``u_slice_N/u_fill.issued_sum$_DFF_P_``
     - 112
     - -28.5
     - -1724
   * - ``corr_ready``
     - ``u_out_fifo.corr_data$_DFFE_PP_``
     - 20
     - -26.8
     - -284
   * - ``corr_ready``
     - ``u_out_fifo.count$_DFF_P_``
     - 4
     - -24.8
     - -35
   * - ``feat_valid``
     - ``u_tile_ctrl.current$_DFF_P_``
     - 1
     - -24.3
     - -24
   * - ``feat_valid``
     - ``u_tile_ctrl.fill_valid$_DFF_P_``
     - 1
     - -24.2
     - -24
   * - 18 further classes
     -
     - 113
     - -23.0 at worst
     - -1226

By the classes that the plan named:

- Reads from the banks: -42.2 ps, but only into the pooling sums
  (``u_fill.above_sum``, 12 endpoints a slice). The reads into the lane
  buffers meet 0.833 ns.
- ``fill_data`` and ``bc_*`` at the slice's ports: with one 60% budget the
  slice alone misses ``fill_data`` to ``beat_data`` by 12.2 ps (four
  endpoints); flat, neither misses.
- The broadcast and return trips: ``u_reduce.g_slice.returned`` into the
  pair sums, -13.7 ps; the broadcast itself does not appear.
- ``u_interp``: the worst class, -58.5 ps (``row_from_history`` to
  ``column_blend``), then ``row_blend`` to ``column_blend`` and
  ``query_entry`` and ``position`` to ``row_blend`` (-45 to -51 ps).
- ``feat_valid`` to the capture registers: -24.3 ps; ``feat_data`` to the
  capture registers, -29.2 ps on 511 endpoints, is the larger part.
- The dot lanes inside each slice (``stored`` and ``query_high`` to
  ``pair_sum``, -56.7 ps), which the plan did not name, are the largest
  class by endpoints.

Outside trips of the slice's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``grade/port_trips.tcl`` split the worst flat path through each group of
slice ports at the slice's boundary, in each of the eight placements,
counting from the mean clock arrival at the slice's registers: the longest
trip at SS (setup) and the shortest at FF (hold).

.. list-table::
   :header-rows: 1

   * - Group
     - Longest trip, SS
     - Worst placement
     - Shortest trip, FF
   * - ``qv_data*``
     - 549.8
     - ``u_slice_7``
     - 23.6
   * - ``bc_*``
     - 512.0
     - ``u_slice_7``
     - 56.6
   * - ``fill_start``
     - 485.8
     - ``u_slice_7``
     - 81.3
   * - ``rst_n``
     - 459.1
     - ``u_slice_7``
     - 48.4
   * - ``fill_valid``
     - 456.2
     - ``u_slice_7``
     - 70.3
   * - ``ps_*`` (out)
     - 388.2
     - ``u_slice_7``
     - 1.0
   * - ``fill_busy`` (out)
     - 376.3
     - ``u_slice_0``
     - 22.4
   * - ``fill_data*``
     - 230.7
     - ``u_slice_3``
     - 47.6

An output's trip runs from its last pin inside the slice to the capturing
register's data pin, without that register's setup time. The query vector
and broadcast, not the fill control, have the longest trips: they leave the
centre on the north side and reach u_slice_7's far corner.

Slice trials
------------

Each trial is the slice's netlist from synthesis against
``grade/cle_slice_1200.sdc`` (22,398 cells against A0's 21,357, with no
SLVT cell), laid out by ``make grade-gds-slice`` in A0's outline with A0's
floorplan, pins and settings, 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage
     - Setup WNS
     - Hold
     - Result
   * - g1200-slice-1
     - one 60% budget (500 ps) on every slice port
     - global route
     - +5.9
     - not timed
     - 22 gcell edges over, all with free tracks; 49% utilization
   * - g1200-slice-2
     - budgets by group, ``qv_data*`` and ``bc_*`` at 68%
     - routed
     - -36.3 (4 ends)
     - met
     - ``bc_valid`` into the query buffer's clock gates: the gates take
       the clock 97 ps before the mean and need 64 ps of setup
   * - g1200-slice-3
     - ``bc_*`` back to 60%, ``qv_data*`` alone at 68%
     - routed
     - met
     - met
     - no DRC, no slew or capacitance fault; 34,357 cells of 4,698 um2,
       48.9% of the core, no SLVT, 2,024 hold buffers (3.52% of the cell
       area)

The slice closes without SLVT. Its utilization rises from A0's 47.8% to
48.9%, above the outline's basis of 48%: synthesis at 0.833 ns adds 1,041
cells, and the repairs at the shorter period add buffers and sizes
(4,698 um2 of cells against A0's 4,315 um2).

Top trials
----------

The top's netlist comes from synthesis against ``grade/ongole_cle_1200.sdc``
(22,230 cells, aimed at 88% of the period as for A0); each trial reads the
grade's slice views of g1200-slice-3 unless it says otherwise. The top's
hold is repaired only on the routed tree with extracted wires, as in A0.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage
     - Setup WNS / TNS
     - Hold buffers
     - Result
   * - g1200-top-1
     - A0's settings, views of g1200-slice-1
     - global route
     - -194.9 / -7.59 ns, 217 ends
     - not repaired
     - worst: ``u_broadcast.g_half[0].origin`` to ``g_slice[0].origin``,
       740 ps of buffered wire with the launch 158 ps later than the
       capture, behind ``g_half[0]``'s clock gate
   * - g1200-top-2
     - views of g1200-slice-3
     - global route
     - -80.7 / -2.99 ns, 168 ends
     - not repaired
     - the port paths and ``u_interp`` stay short
   * - g1200-top-slvt
     - SLVT allowed to the repairs
     - global route
     - -2.2 / -3.4 ps, 2 ends
     - not repaired
     - 23.4% SLVT cells at global route
   * - g1200-top-3
     - SLVT allowed, as g1200-top-slvt, to GDS
     - routed
     - flow: met; flat SS: -3.5, one end (``corr_ready`` to
       ``u_out_fifo.count[3]``)
     - 6,820, 8.37% of the cell area (limit 8%)
     - flat FF hold +9.0; 19.3% SLVT; no DRC. Stopped: over the hold
       buffer limit and the 7.5% stop

g1200-top-3's routed tree missed hold by 132 ps on 1,731 ends before the
repair, against A0's 93 ps, and the repair inserted 6,516 buffers in its
first pass (A0: 5,263). Timed at global route, the hold misses fall into
the top's input ports far more than into the tree:

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Ends
     - Worst hold (ps)
   * - ``corr_ready``
     - ``u_out_fifo.beat_sent``
     - 512
     - -106.2
   * - ``qry_data``
     - ``u_intake.header``
     - 371
     - -132.3
   * - ``u_broadcast.bc_valid``
     - ``u_reduce.g_slice.returned``
     - 118
     - -49.9
   * - ``feat_data``
     - ``u_tile_ctrl.g_capture.captured``
     - 64
     - -112.1
   * - ``u_broadcast.half_valid``
     - ``u_broadcast.bc_valid``
     - 54
     - -31.9

The ports' minimum input delay is zero from the mean clock arrival, as the
specification's budgets give it, so every port register whose clock comes
late needs buffers. The grade's hold uncertainty of 10 ps, 4 ps above A0's,
adds to each of these ends, and the routed repair kept A0's 8 ps margin on
top of it.

g1200-top-4: route margins and balanced scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT allowed as in g1200-top-3, the routed repair's hold margin cut from
A0's 8 ps to 4 ps (the grade's 10 ps uncertainty plus 4 ps is A0's 6 plus 8)
and its setup margin raised to 20 ps, and the top's clk chains balanced
(``SCAN_BALANCE=1``: 1,706 or 1,707 top registers a chain, the longest chain
10,507 shift cycles against 11,037).

- Flow: setup and hold met in both corners, no DRC; the routed tree missed
  hold by 93.0 ps before the repair, which inserted 5,503 buffers.
- ``make check-targets``: 15.9% SLVT, 5,529 hold buffers, 6.86% of the
  cell area.
- Sign-off ``--only slack,clocks,electrical,corners``: setup met; hold
  missed by 10.9 ps at FF (7 ends), 8.0 ps at TT and 2.9 ps at SS, all on
  ``qry_valid`` into ``u_intake.qry_ready``. Clocks pass: the port
  registers lie within 39.1, 34.7 and 31.3 ps of the mean at SS, TT and FF
  (limit 41.65 ps), and the mean insertion is 859, 619 and 479 ps.

The hold miss is the ports' derate spread: an input delay counts from the
reference register's early arrival, with no common-path credit, and the
capturing register's late arrival lies 60 ps above its early one at FF, so
each port path at the top pays about a tenth of the 460 ps insertion. The
routed repair's own view, one session of both corners with its quick
extraction, saw the path met by its 4 ps.

The closing ECO
~~~~~~~~~~~~~~~

``make grade-eco-top`` runs the ECO script of B0 on g1200-top-4's routed
database: cells added and resized in free sites only, the touched nets
rerouted, the tree and every other cell left in place.

.. list-table::
   :header-rows: 1

   * - Trial
     - Margins, hold / setup (ps)
     - Cells changed
     - Hold buffers
     - Sign-off slack at SS / FF (ps)
     - Flat timing at SS
   * - g1200-eco-1
     - 8 / 3
     - 786 added, 27 resized (1.91%)
     - 6,314, 7.83%
     - setup -16.1 (190 ends, ``feat_data`` into the capture registers);
       hold +8.0
     - setup -17.1 (191 ends), hold +22.5
   * - g1200-eco-2
     - 8 / 20
     - 660 added, 48 resized (1.66%)
     - 6,188, 7.70%
     - setup -2.8 (28 ends); hold +8.0
     - setup -1.0 (3 ends), hold +22.5
   * - g1200-eco-3
     - 8 / 30
     - 630 added, 97 resized (1.71%)
     - 6,158, 7.62%
     - setup +6.2, hold +8.0, every mode and corner
     - setup +10.1, hold +22.5; FF: setup +175.4, hold +8.5

g1200-eco-3 is the grade's top. Its hold buffers take 7.62% of the cell
area, under the specification's 8% but over the 7.5% at which a trial of
the tree is stopped; the padding of the port paths, 629 buffers, is the
cost of the derate spread above. SLVT stays at 15.7%.

Flat timing's reference
~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing`` read the top's constraints with all eight slices
flat, so the SDC's reference register was the one nearest the mean of all
42,088 registers, the slices' too: 798.2 ps at SS against the top's own
825.0 ps, 26.8 ps earlier (2.2 ps at FF; the flow's extraction). The
specification counts the budgets from the mean at the top's registers, which
is the figure that sign-off reports. On g1200-eco-1 the two references
disagreed both ways: flat timing failed two outputs' setup by 6.7 ps and
two inputs' hold by 11.2 ps at SS, which sign-off passed, and passed the 190
input setups that sign-off failed. Flat timing now sets every port delay
again against the top's register nearest the top's mean
(``FLAT_PORT_REFERENCE=top``, the default), and found 191 failing setup
ends on g1200-eco-1 against sign-off's 190.

Sign-off runs of the grade
--------------------------

Both runs judged the layout described above (the slice g1200-slice-3 as
rebuilt with the scan-shift minimums, byte-identical in its views, and the
top g1200-eco-3), one at a time on this session's machine. Neither is
signed off.

ongole_cle_1200.1 (``signoff run signoff/ongole_cle_1200.toml -j 11``, 1 h
49 min, 19.6 GB at most) passed 29 checks, setup +6.2 ps and hold +8.0 ps
among them, and the clocks check with the port registers within 39.2 ps of
the mean (limit 41.65 ps):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail cle_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ongole_cle_1200: run once with --record, and commit it
   SIGNOFF FAIL ongole_cle_1200 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

It ran before the slice's own run, so its power (13.9 mW) and IR drop
(0.25%) count the top's own cells only. It has to run again after the
slice's run, with ``--record``.

cle_slice_1200.1 (``signoff run signoff/cle_slice_1200.toml -j 12
--record``) passed 28 checks and wrote its 14 figures to
``runs/signoff.csv``: setup +13.6 ps at SS, hold +8.8 ps at FF, IR drop
0.26%, 64.8 mW for the workload at 1.2 GHz (A0: 59.2 mW at 1.1 GHz), 48.9%
utilization, and mutants 96.7% / 100%:

.. code-block:: text

   FAIL  exceptions   ...
           2 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment):
           set_case_analysis at grade/cle_slice_1200.sdc:31, set_case_analysis at grade/cle_slice_1200.sdc:33
   SIGNOFF FAIL cle_slice_1200 (not signed off): 28 passed; failed: exceptions; not applicable: antenna, rebuilt, levels, faults, record

The grade's constraints had lost the comments of the two scan-enable case
analyses that A0's carry. They are back, and ``signoff run
signoff/cle_slice_1200.toml --only exceptions,sdc`` on the restored file
passed both checks (3 of 3 and 22 of 22 items). The whole run is to be
repeated in the next make signoff.

Rebuild from the committed scripts
----------------------------------

The grade was built again from commit 8ec20e5 on a new machine with an
empty build folder (``make grade-synth-slice grade-synth-top grade-gds-slice
grade-abstract-slice grade-gds-top grade-eco-top``, eight layout threads).
A0's slice from the same checkout reproduced release 1.0.1: its sign-off
run passed 29 checks with the record check comparing every figure equal to
``runs/signoff.csv``.

The grade did not reproduce the layout judged above. Its slice netlist has
22,175 cells (22,167 counted as sign-off counts them) against the 22,390 of
the netlist behind cle_slice_1200.1. Synthesis gives the same netlist at 1
to 12 threads and for the constraints of commits a9dfce2, f1dd154 and
9396113, so the netlist judged above came from inputs that no commit holds.
The slice built from this netlist closes in the flow (setup +17.3 ps,
hold +9.1 ps). The top built on its views gets its routed repair's 5,516
hold buffers in the first pass against 5,503, and the closing ECO then
failed its own rule:

.. code-block:: text

   B0 ECO: A0 with B0 constraints: setup WNS -14.06 ps (120 ends), hold WNS 2.02 ps (0 ends), 0 slew violations
   B0 ECO: B0 routed: setup WNS -9.05 ps (8 ends), hold WNS 0.69 ps (0 ends), 0 slew violations
   B0 ECO: FAULT: setup misses by 9.05 ps after the ECO

``signoff run --only slack,corners`` on the routed top before the ECO
missed setup by 21.2 ps at SS on 260 ends and held hold by 2.1 ps at FF.
The misses are all input ports: ``feat_data`` into
``u_tile_ctrl.g_capture[N].captured`` and ``qry_data`` into the slices'
``qv_data``. The worst feature path carries four RVT delay cells that the
routed repair put in for hold, 278 ps at SS and 96 ps at FF. Its capture
register in column 7 takes the clock 19 ps before the budgets' reference
register at SS and 41 ps after it at FF, so the window between setup at SS
and hold at FF is a few ps wide, as G-7 describes.

A delay cell of SLVT slows less from FF to SS than an RVT one (1.65 times
for HB3xp67 against 1.97 in the kit's tables), so the hold delay that FF
needs costs less setup at SS. ``grade/port_vt.tcl`` swaps the buffers and
delay cells along each input port's chain for the SLVT cells of the same
footprint, which keeps every wire, one cell at a time and the slowest
first, until the port has its setup at the slow corner timed alone. A
second pass at the fast corner alone takes swaps back where hold falls
short. The trials judged each database with sign-off's slack check (setup
at SS, hold at FF, both modes), ``make check-flat-timing`` and
``make check-targets``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off slack, setup / hold
     - Flat timing at SS
     - Hold buffers, SLVT
   * - g1200-eco-4
     - ECO as committed (hold 8, setup 30)
     - ECO stopped, setup -9.05 in its own view
     - not run
     - not counted
   * - g1200-eco-5
     - the ECO's buffers SLVT
     - -11.5 (134 ends) / +1.7
     - not run
     - 7.34%, 14.3% before the ECO
   * - g1200-eco-6
     - every chain of every port swapped whole (3,644 cells)
     - ECO stopped: 6,338 cells changed, over its 3% budget
     - not run
     - not counted
   * - g1200-eco-7
     - swaps before the ECO up to 15 ps at SS (821 cells)
     - +2.2 / -1.4 (4 ends, ``qry_data`` into ``u_slice_7``)
     - not run
     - 7.58%, 16.0%
   * - g1200-eco-8
     - the ECO keeps 20 ps of setup, not 30
     - +2.7 / +0.8
     - -1.15 (2 ends)
     - 7.74%, 16.2%
   * - g1200-eco-9
     - swaps up to 20 ps (1,003 cells)
     - not run
     - -0.87 (1 end)
     - 8.00%, 17.0%; stopped
   * - g1200-eco-10
     - back to 15 ps; the ECO pads hold to 4 ps
     - +2.7 / +0.9
     - -1.60 (2 ends)
     - 7.57%, 16.0%
   * - g1200-eco-11
     - swaps after the ECO up to 8 ps at SS, taken back under 3 ps of hold
       at FF (8 swapped, none taken back)
     - +2.7 / -1.0 (6 ends, ``feat_data`` into column 7)
     - pass, +2.18
     - 7.57%, 16.0%
   * - g1200-eco-12
     - taken back under 8 ps of hold (all 8)
     - +2.7 / +0.9
     - -1.60 (2 ends)
     - 7.57%, 16.0%
   * - g1200-eco-13
     - the ECO pads hold to 2 ps; taken back under 6 ps (7 of 8)
     - +2.4 / +0.7
     - -1.20 (2 ends)
     - 7.46%, 15.8%
   * - g1200-eco-14
     - after the swaps, a mix of RVT, LVT and SLVT over the chain of each
       port short of 8 ps at SS (24 cells on 7 ports)
     - +2.4 / +0.7
     - pass, +2.59
     - 7.46%, 15.8%

g1200-eco-13 is commit b85ab9d. The ECO's session of both corners counts
the port budgets from the register that suits both corners best, not from
the slow corner's own, and so saw the ports' setup 7 to 12 ps above
sign-off's; its 20 ps of setup covers that. The fast corner alone, in the
flow's extraction, saw the swapped ports' hold up to 4 ps above sign-off's
(g1200-eco-11), so a swap stays only with 6 ps of hold. Every picosecond of
padding on these paths costs about three of setup at SS, so the ECO pads
hold to 2 ps, where its own view lay within 2 ps of sign-off's.

Two feature inputs of column 7 stay open in flat timing:

.. code-block:: text

   flat:       -1.20  feat_data[484] -> u_tile_ctrl.g_capture[7].captured[36]$_DFF_P_  (clk)
   flat:       -0.50  feat_data[486] -> u_tile_ctrl.g_capture[7].captured[38]$_DFF_P_  (clk)

Their paths are equal in both views, and flat timing counts the budget from
a register 4 ps later at SS (879.7 ps against 875.6 ps): its reference is
the register nearest the mean of the top's 6,825 edge-triggered registers
of ``clk``, while the constraints' own choice, at the slow corner alone on
the top with the slices as their models, picks another register. Timed that
way on a24dbc5's top, the mean of the top's 6,833 rising-edge registers,
midway between early and late arrival, is 824.9 ps; flat timing's reference
(``u_interp.g_slot[26].stored[7]``) lies at 825.6 ps and the constraints'
(``u_broadcast.g_slice[3].entry``) at 822.3 ps, so the two choices of the
mean's register differ by 3.3 ps before any difference of extraction. Sign-off's hold at FF leaves no room to swap
another delay cell on these two paths (g1200-eco-11). A fix has to change
the column-7 capture registers' clock arrival across the corners, or the
delay composition of those two paths.

Vt mixes on the port chains (g1200-eco-14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The swaps move one cell's whole delay between the corners: on
``feat_data[484]`` the swap of its HB3xp67 took 31 ps off setup at SS and
12 ps off hold at FF, so the hold pass had to take it back. Timed in the
flow's extraction at each corner alone, the chain of that port
(``input444`` HB2xp67, then ``hold27052`` HB3xp67 SLVT, ``hold27053``
HB3xp67, ``hold27054`` HB2xp67 and ``hold34078`` BUFx2 SLVT) had 2.84 ps of
setup at SS and 13.68 ps of hold at FF. The cells' delays do not scale
alike between the corners: the kit's tables give an RVT HB3xp67 1.93 times
its FF delay at SS and an SLVT one 1.67 times, and the first cell of a
chain, which drives the wire from the pin, gains most from SLVT at SS. A mix
of thresholds over the chain can therefore move setup and hold apart as well
as trade them.

Two passes of ``grade/port_vt.tcl`` now follow the swaps (``grade-eco-top``
in ``grade/grade.mk``). At the slow corner alone, every port still short of
8 ps of setup has each choice of RVT, LVT and SLVT over up to six cells of
its chain timed (3 to 243 mixes a port, 1,704 in all, 2 s), with setup and
hold at SS, into a table. At the fast corner alone each mix's hold is timed;
a mix that leaves hold under 6 ps at either corner is dropped, and of the
rest the one with the largest margin over both aims, 8 ps of setup at SS and
8 ps of hold at FF, is kept (then the fewest changed cells, then the fewest
SLVT cells). Every cell keeps its footprint and pins, so no wire changes.
On the top as built for a24dbc5 (the stages up to the swaps
unchanged), the passes chose (flow's extraction,
``port_vt_mix_choices.txt``):

.. code-block:: text

   port            setup at SS      hold at FF      cells changed
   feat_data[484]   2.84 -> 11.95   13.68 -> 11.16   4
   feat_data[485]   4.45 -> 11.27   13.03 -> 11.16   3
   feat_data[486]   3.54 -> 12.37   13.45 -> 10.98   4
   feat_data[489]   4.96 -> 11.36   13.17 -> 11.30   3
   feat_data[490]   4.53 -> 11.56   13.50 -> 11.54   3
   feat_data[491]   4.67 -> 11.53   13.59 -> 11.67   3
   feat_data[455]   6.67 -> 12.16   13.50 -> 12.17   4
   corr_ready       6.63 (one cell, no better mix)

On ``feat_data[484]`` the kept mix makes the first cell and
``hold27054`` SLVT, ``hold27052`` RVT and the last buffer LVT: the sum of
setup and hold rose from 16.5 to 23.1 ps. Judged as before (trial
g1200-eco-14, sign-off's checks parasitics, electrical, slack, corners and
clocks run with ``--only`` into a folder of its own):

* ``make check-flat-timing`` passes in both modes at both corners: setup
  +2.59 ps at SS (``corr_ready``, whose chain is one SLVT buffer), the
  column 7 feature inputs +7.2 ps and more, hold +9.13 ps at FF inside the
  slices;
* sign-off's slack check passes, setup +2.38 ps at SS on ``feat_data[336]``
  into column 5 and hold +0.72 ps at FF, both unchanged; the column 7
  feature inputs now have +19.0 to +20.9 ps of setup at SS and +5.6 to
  +7.4 ps of hold at FF (before: +11.6 to +13.7 and +7.7 to +8.7);
* ``make check-targets`` passes: hold buffers 7.46% of the cell area, SLVT
  6,739 of 42,740 cells (15.8%).

The closing ECO of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the make signoff run of b85ab9d (``runs/make_signoff.rst``) the grade's
slice passed 28 checks and failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 456 s
           fail slew/func/SS: 2 pins over; worst _32609_/SN 0.1205 ns (at most 0.12), _32610_/A 0.1205 ns (at most 0.12)
   SIGNOFF FAIL cle_slice_1200 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The net is a full adder's SN output (FAx1) into an INVx4, 122.0 ps in the
flow's own extraction. The routed slice has no repair of transition after
routing, which the top's routed repair gives it. ``make grade-eco-slice``
now runs B0's ECO script on the routed slice, as on the top, into the
variant g1200e: it added one buffer on that net and changed nothing else
(hold 2 ps and setup 0 ps of margin, both already met). The slice's timing
views then differ only in the slice's area (15,802.088 against 15,802.161
um\ :sup:`2`), and the top rebuilt on them has a byte-identical routed DEF.
The grade top's run of that make signoff was stopped, since its levels
check needs a passing slice run; both grade runs were repeated on commit
a24dbc5.

Sign-off runs of a24dbc5
------------------------

Both grade runs were repeated on commit a24dbc5, in the session's own
checkout, whose build the committed targets had made from an empty folder:
the slice first, on 8 threads beside the B0 top's run of the make signoff
lanes, then the top on 8 threads once the slice's run had ended. Both ended
in SIGNOFF PASS and wrote their figures to ``runs/signoff.csv``.

.. code-block:: text

   cle_slice_1200.3 (1,294 s to its last check)
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=22167 die_area_um2=33580
     core_area_um2=32790 cell_area_um2=4794.6 wire_length_um=3.5411e+05 power_mw=65.374
     period_ns=0.833 setup_slack_ns=0.023765 hold_slack_ns=0.008947 timed_endpoints=20190
     exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cle_slice_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   ongole_cle_1200.3 (4,228 s)
   figures: bench_query_cycles=52 bench_latency_cycles=23 synth_cells=22222 die_area_um2=3.6887e+05
     core_area_um2=3.652e+05 cell_area_um2=5977.2 wire_length_um=5.9105e+05 power_mw=536.98
     period_ns=0.833 setup_slack_ns=0.002384 hold_slack_ns=0.000724 timed_endpoints=31248
     exceptions=10 excepted_endpoints=1876 max_delays_ns=13.333 multicycles=3
   SIGNOFF PASS ongole_cle_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's port registers lie within 34.1, 27.7 and 25.0 ps of the mean at
SS, TT and FF (limit 41.65 ps); the static IR drop is 0.23% in the slice
and 1.28% at the top; the top's power with its eight slices is 537 mW for
the workload at 1.2 GHz. The project's checks on the same databases:
``make check-scan`` passes on both levels (4 and 5 chains, the longest top
chain 10,507 cycles), ``make check-targets`` passes on both (slice 49.2%
utilization, no SLVT, hold buffers 3.49%; top 15.8% SLVT, hold buffers
7.46%), and ``make check-flat-timing`` fails at SS in functional mode on
the two feature inputs above (setup -1.20 ps, hold +22.4 ps at SS; +9.13 ps
of hold at FF, +186 ps of setup at FF, and both corners of shift mode
pass). The grade is therefore not signed off: its flat timing and the
fill-pair case stood in the pending list, then kept in
``signoff/pending`` (from release 1.1.1 on it is ``tb/pending``).

Make signoff of 69e8974
-----------------------

``make signoff SIGNOFF_RUN_ARGS=--record`` from a fresh clone of 69e8974
rebuilt the grade with the threshold mixes (the routed top's DEF
byte-identical to g1200-eco-14's) and passed all 25 steps
(``runs/make_signoff.rst``). The grade's runs cle_slice_1200.4 and
ongole_cle_1200.4 ended in SIGNOFF PASS with the figures of
cle_slice_1200.3 and ongole_cle_1200.3 (the top's power 536.983 against
536.984 mW), and the grade's flat timing, scan and targets checks passed:
flat setup +2.59 ps at SS, hold +9.13 ps at FF, hold buffers 7.46% and SLVT
15.8% at the top.
