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

