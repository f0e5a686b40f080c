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
