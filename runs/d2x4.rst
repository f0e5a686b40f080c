Runs of the derivative in two rows of four
==========================================

Records of the derivative's layout runs (``derivative/derivative.mk``, the
top's variant 2x4, 8 threads), the newest last. Figures are in ps, setup
at SS and hold at FF. Up to the tree, they come from the flow's own timing
on placement parasitics with ideal clocks; from global routing on, on
global-route parasitics; after the detailed route, on the flow's
extraction. Sign-off's figures are marked as such and name their run.

The placement trials ran on working versions of ``derivative/floorplan.tcl``
between commits; each row says what differed from the one before. From
``grt-5`` on, the scripts are those of commit b98e8c7 or later.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Floorplan
     - Setup WNS / TNS (ns)
     - Finding
   * - place-1
     - The one-row top's fences (tile control, query intake, fabric,
       register file, output FIFO); middle channel and west end open
     - -1,727 / -304.6
     - 14,345 repair buffers in 5,910 nets. The interpolation and the sum
       tree drifted into the middle channel and the west end, between the
       pins of the two rows.
   * - place-2
     - Soft blockages over the middle channel and the west end below the
       north row
     - -1,637 / -212.3
     - The south row's sum stages split between the south strip, the
       middle channel and the north strip; one path ran down and up the
       centre channel twice.
   * - place-3
     - Fences for the south row's stage registers (middle channel) and
       for everything else's registers (north strip)
     - -3,369
     - 179,330 repair buffers: a fence keeps every other cell out, and the
       strip-wide fence kept the unnamed logic out of the strip.
   * - place-4
     - The south row's stages fenced in the middle channel with the logic
       that serves them alone (``cone``)
     - -247 / -28.1
     -
   * - place-5 to place-8
     - The tile control added to the middle channel; then fences for the
       register file, command, interpolation and final sum in the north
       strip
     - -268 to -743
     - Each fence pushed its neighbours outwards: the interpolation's slot
       store stood 430 um from the rest of its unit.
   * - place-8c, 8d
     - The one-row top's register file and FIFO fences shrunk (8c), then
       left out (8d)
     - -164 / -3.2; -14 / -0.14
     - The fewer fences in the north strip, the better.
   * - place-9
     - 8d with the south row's stages, the tile control, the south half's
       quad sum and broadcast stage in the middle channel, the slices'
       pins counting as inside the fence
     - -38 / -1.1
     - Global routing overflowed 8,102 times in the middle channel's
       centre (M2, M4, M6): the south half's broadcast stage fans out 66
       bits to four slices along the channel, and two pair sums of 100
       bits meet there.
   * - 2x4g, 2x4h
     - The south half's stages in the north strip's centre, the rest in
       the middle channel (g); with the tile control in its own box (h)
     - -230; -32
     - Overflow 3,736 (g) and 20,401 (h) in the middle channel and the
       centre channel.
   * - 2x4i
     - Every unit given a strip: broadcast and reduction of both rows in
       the lowest 15 um of the north strip, the tile control and all
       capture registers in the south strip, the middle channel kept for
       repeaters
     - -65 / -2.8
     - Overflow 8,660, vertical, in the channels between columns 0 and 1
       and 2 and 3, where repair put the repeaters of the nets that cross
       a row and the router followed them.
   * - 2x4j
     - 2x4i with hard blockages in the column channels
     - failed
     - DPL-0033: the channels' taps and end caps stood under the blockage.
   * - 2x4k
     - 2x4i with no rows in the column channels (``MACRO_ROWS_HALO_X``
       5.184 um)
     - GRT -497
     - Overflow 7: the crossing nets ran over the slices on M7, but with
       chains of up to twelve repair buffers at their two ends.

Global routing
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Change
     - Overflow, setup WNS
     - Finding
   * - grt-4
     - ``derivative/cross_row.tcl``: one BUFx12f repeater for each of the
       1,180 nets that cross a row, at the near end of a route straight
       over the other row, held from later repairs
     - 2
     - The legalizer put the repeaters in the fenced strips outside their
       fences, 200 um from their place.
   * - grt-5
     - The repeaters join the fence where they stand
     - 1, -209
     - South row's query vector -91 to -137 ps. The south side's clock
       branches came out 70 to 85 ps early: slices 4 to 7 at 1,100 to
       1,119 ps against 1,165 to 1,201 for the north row, and the south
       strip's registers at 1,488 against the north strip's 1,558 (late
       arrival at SS, on global routes).
   * - grt-6
     - ``derivative/clock_balance.tcl`` after the tree, on placement
       parasitics
     - \-
     - Placement parasitics price every clock wire as M5 and saw the two
       sides within 25 ps: nothing to balance.
   * - grt-7
     - The balance before the flow's global route, on global routes
     - 0, -108
     - Slices 4 to 7 moved to 1,217 to 1,251 ps (target 1,222), the south
       strip to 1,601 (north strip 1,577), with 20 BUFx4. The register
       file, left free, stood at the west end.
   * - grt-8
     - Register file fenced west of the centre above the stage band; the
       registers that open each capture with the tile control
     - 0, -89
     - The worst path is a scan shift path timed at 1.1 GHz in the flow's
       merged mode (slice 3's scan out to slice 4's scan in); the next is
       -25.

Detailed route and sign-off checks
----------------------------------

The detailed route ends with no DRC violation in every run below (5 to 10
minutes of routing). Sign-off's figures come from ``signoff run
signoff/ongole_cle_2x4.toml --only timing,electrical`` on the routed top
(before the closing ECO), named by their output folder.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Run
     - Change
     - Flow's report
     - Sign-off
   * - route-1
     - grt-8 routed
     - setup -100 ps, 326 pins over their transition limit, up to 416 ps
     - not run. An output's route ran on from its repeater to registers
       up to 200 um aside in the strip, and a rule of twice the M7 width
       was written at the minimum width (taper).
   * - route-2
     - A second repeater at the far end of each output's route; the
       route's rule 0.16 um wide
     - setup -3.5 ps, one pin over
     - 2x4_te_1: setup -50.3 ps (``qry_data[282]`` to slice 4, behind
       hold buffers of 108 and 30 ps at SS that the routed repair put on
       the port's path), 759 endpoints; 47 ``bc_origin`` pins of the south
       row over the 110 to 116 ps that the slice's pins allow, up to
       161 ps; hold -2.3 ps
   * - route-3
     - A BUFx4f receiver beside each crossing input pin
     - setup 0, 25 pins over, one hold end
     - 2x4_te_2: setup -25.1 ps, 203 endpoints, 1.08 ns in all; 71 pins
       over 120 ps, the receivers' inputs, up to 220 ps where the
       legalizer had put a repeater 25 um aside and the route grew to
       230 um, and 122 ps on straight routes of 214 um; hold -66 ps at
       SS (``qry_valid`` to the query intake, clocked late against the
       mean arrival); port registers of the tile control 52 and 55 ps
       early at TT and FF, over the 45 ps allowed. Sign-off's extraction
       gave a 214 um route of the 0.16 um rule 2.9 kOhm, as at the
       minimum width.
   * - route-4
     - The repeaters by one slice's edge take six rows in turn; BUFx16f at
       the near end; the south strip balanced 20 ps later than the north
       strip at SS
     - setup -14.5 ps, 498 ends; hold -104 ps, 694 ends (``feat_valid``
       and ``feat_data`` into the south strip); 55 pins over
     - not run. The closing ECO (``make d2x4-eco``) stopped on its own
       rules: setup -13.8, hold -111.2, 55 pins over. The offset is taken
       back.
   * - route-5
     - route-4 without the south strip's offset
     - setup -41.6 ps, 772 ends; hold 568 ends; 48 pins over. The north
       strip's mean clock arrival rose from 1,572 to 1,860 ps at SS (global
       routes, before the balance) against route-3.
     - not run; the ECO stopped on its rules. The six rows and BUFx16f
       are taken back, and the two were not told apart.
   * - route-6
     - route-3's settings again (one row, BUFx12f, no offset)
     - as route-3: its DEF is byte for byte route-3's
     - ongole_cle_2x4.1 (whole run, below). The closing ECO (``make
       d2x4-eco``) repaired setup to +9.5 ps in its own view but stopped
       on its rules: hold -57.4 ps on two ends (``qry_valid`` to the query
       intake) and 25 pins over 120 ps, on the crossing routes that it
       may not touch.

The routed derivative, drawn by ``make d2x4-image IMAGE_STAGE=6_final
IMAGE_NETS=1 IMAGE_WIDTH=1600`` from route-6: the vertical lines over the
slices are the 1,180 crossing routes on M7, the north strip holds the
centre's units over the stage band, and the middle channel and the south
strip hold the repeaters, the tile control and the capture registers.

.. image:: ../doc/images/ongole_cle_2x4_routed.png
   :width: 100%

Trips to and from the slices
----------------------------

``make d2x4-trips STAGE=...`` times, for each of the eight slices and each
group of its pins, the worst setup at SS and hold at FF through the group,
with the slices as their timing views (``derivative/trips.tcl``). The flat
timing of the one-row top (``scripts/flat_timing.tcl``) reads a routed top's
SPEF, so it was not run on a placement; it is not yet run on the routed
derivative either. Worst of the eight slices, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, global route of route-2
     - Hold, global route of route-2
     - Setup, route-6
     - Hold, route-6
   * - ``qv_data`` (query vector)
     - -10.5 (u_slice_1)
     - -29.7 (u_slice_3)
     - 13.9 (u_slice_2)
     - 10.1 (u_slice_0)
   * - ``bc_*``
     - 51.4 (u_slice_7)
     - 49.3 (u_slice_4)
     - 193.6 (u_slice_3)
     - 35.9 (u_slice_5)
   * - ``rst_n``
     - 153.3 (u_slice_3)
     - 74.8 (u_slice_6)
     - 240.5 (u_slice_4)
     - 41.4 (u_slice_6)
   * - ``fill_data``
     - 143.9 (u_slice_5)
     - 28.8 (u_slice_7)
     - 71.4 (u_slice_1)
     - 27.3 (u_slice_7)
   * - ``fill_valid``
     - 29.1 (u_slice_3)
     - 90.5 (u_slice_5)
     - 20.0 (u_slice_0)
     - 48.2 (u_slice_6)
   * - ``fill_start``
     - 66.3 (u_slice_3)
     - 81.7 (u_slice_5)
     - 127.5 (u_slice_3)
     - 39.3 (u_slice_6)
   * - ``ps_*`` (out)
     - -35.6 (u_slice_7)
     - -53.5 (u_slice_2)
     - 27.4 (u_slice_7)
     - 35.4 (u_slice_6)
   * - ``fill_busy`` (out)
     - 107.6 (u_slice_4)
     - 52.2 (u_slice_2)
     - 140.0 (u_slice_4)
     - 116.6 (u_slice_1)

At global route, before any hold repair, the query vector's window between
setup and hold was 9 to 35 ps wide for every slice of both rows: the
south row's is no narrower than the north row's, so the RTL's fallback
(a register stage on the south row's vector) was not taken. In the flow's
view of route-6 every group meets both; sign-off's view of the same
database (below) does not.

Slice output loads
------------------

``make d2x4-slice-loads STAGE=6_final`` (``derivative/slice_loads.tcl``)
reads the load of every output pin of the eight slices from route-6's
extraction at SS: 808 pins, the worst 12.39 fF at ``u_slice_3/ps_data[16]``,
and three over the 10 fF that the slice was closed with, all partial-sum
outputs of the north row (``u_slice_3/ps_data[16]``,
``u_slice_1/ps_data[22]`` 10.42 fF, ``u_slice_0/ps_data[19]`` 10.23 fF),
which drive their capture registers in the strip without a repeater. The
south row's outputs drive a repeater beside the pin: 9.90 fF at most. The
report fails on these three.

Sign-off of route-6
-------------------

``signoff run signoff/ongole_cle_2x4.toml -j 14`` on route-6's routed top,
kept as ``build/signoff-runs/ongole_cle_2x4.1``, took 40 minutes: SIGNOFF
FAIL, with 26 checks passed and four failed, before the rows of
``tb/pending`` were written. With them the same failures stand open.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - slack
     - setup -25.1 ps at SS, ``qry_data[257]`` to ``u_slice_4/qv_data[1]``,
       203 of 15,516 endpoints, 1.08 ns in all; hold -66.0 ps at SS,
       -54.0 at TT and -43.1 at FF, ``qry_valid`` to
       ``u_intake.qry_ready``
   * - electrical
     - 71 pins over 120 ps at SS, 54 at TT, 48 at FF, the worst
       ``cross_row4035/A`` at 219.8 ps
   * - clocks
     - port skew 52.0 ps at TT and 55.1 ps at FF against 45.45 allowed,
       ``u_tile_ctrl.fill_valid``, 23 of 695 port registers over
   * - record
     - ``runs/signoff.csv`` has no row of the derivative
   * - passed
     - lock, size, structure, placement, design, parasitics, corners,
       crossings, equiv, grid, bench, macros, coverage, rtl, routing,
       power, lvs, gatesim, ir, exceptions, constrained, sdc, mutants, drc,
       levels (on cle_slice_b0's run of the same GDS, SIGNOFF PASS) and
       goals; frozen, antenna, rebuilt and faults not applicable

Its figures beside B0's top (ongole_cle_b0.6): 22,485 cells in the
synthesis netlist, the same netlist as B0's, cell area 6,177.8 um2 against 5,840.4, wire
length 761,720 um against 605,081, power in the workload 488.46 mW against
486.97, die area 339,367 um2 against 368,867 (the derivative's goal at
most 360,000), 52 cycles a query and
23 to the first correlation (goals at most 52 and 24). The repairs used no
SLVT cell (the derivative's cells are RVT and LVT). The share of hold
buffers in the cell area was not measured.
