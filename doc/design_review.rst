Ongole-CLE design review
========================

Each finding below is a concrete case that failed against the block's plan,
with its fix in the specification and the test or run that covers it.
Testbench runs are named by their plusargs (``+test=NAME``), and layout and
timing runs are recorded under ``runs/``.

The State column gives the result on the frozen RTL. Testbench results come
from sign-off runs top-bench.3 and top-bench.4, in which all 11 runs pass with
the RTL assertions enabled. Slice layout results come from sign-off runs
cle_slice.4 and cle_slice.5, and the top's from ongole_cle.2, with the
project's own checks (``make check-flat-timing``, ``make check-targets``) on the
same databases. B0 results come from the trial and ECO stages recorded in
``runs/b0.rst``. The make signoff run of 5253e14 (``runs/make_signoff.rst``)
repeated the sign-off runs and the project's checks on the released design,
with 12 testbench runs, and all passed. DR-23 to DR-26 concern the released
repository, and their states come from that run. DR-27 concerns release
1.0.1, and its state comes from the make signoff run of 98ab6a5. G-1 to G-10
concern the 1.2 GHz speed grade; their states come from the grade's trials
and sign-off runs recorded in ``runs/g1200.rst``, and the make signoff run of
69e8974, which signs release 1.1 off, repeated every grade run and check
that they name with the same figures (cle_slice_1200.4 and
ongole_cle_1200.4 for cle_slice_1200.3 and ongole_cle_1200.3). G-10's state
comes from runs of both fill pair cases on release 1.1.1's candidate.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Query A is accepted at cycle 0 and issues at cycles 6 to 69. Query B,
       accepted at cycle 1, has its vector leave the five-stage delay line at
       cycle 6 while its command waits until cycle 64, so its entry takes the
       port's bits of cycle 64, or, with the command queued, its first beat
       leaves at cycle 83. A skid entry fails the same way.
     - serious
     - No skid entry. ``qry_ready`` is a register raised only when as many lane
       cycles of the running query are left as there are cycles from an accept
       to its first lane cycle, and cleared on the accept, so every query has
       the same latency of 23 cycles. The command carries the buffer entry.
     - workload (latency of all 100 queries), gaps, slice assertion that a
       command never writes the entry of a running or pending query
     - passes: workload, gaps (seeds 1 and 2), top-bench.3. Latency 23 cycles.
   * - DR-2
     - The tile stayed in LOADING until the last pooled word was written, at
       least four cycles after beat 3,072, and ``feat_ready`` followed the state.
       An encoder already presenting the next tile lost its first beats, and
       every later tile was shifted without a flag.
     - serious
     - Tile control counts beats and drops ``feat_ready`` from the cycle after
       the 3,072nd. A POOLING state follows LOADING.
     - next_tile
     - passes: next_tile, top-bench.3
   * - DR-3
     - With both vectors at -128 in all 64 channels the scaled dot product is
       131,072, four times the 16-bit maximum, so the strongest match wrapped to
       a negative value. A self-correlation at an RMS channel value of 64
       already reaches 32,768.
     - serious
     - 19 integer bits through interpolation, a stated rounding and saturation
       to 16 bits, in the interface and in the reference model.
     - saturation
     - passes: saturation, top-bench.3 (2,228 correlations saturated high and
       1,673 low)
   * - DR-4
     - The return nets alone are 96 wires a slice over 2,816 um of trips. With
       repeaters spaced for 160 ps, 768 to 1,344 segments lie between 120 and
       160 ps, against a B0 budget of about 540 instances at the top.
     - serious
     - A0 spaces the repeaters of the long broadcast and return nets for
       120 ps.
     - B0 trial timing run on the first routed A0 top, counting violations
       against 3% of its instances
     - passes: B0 trial on ongole_cle.2's top, 49 pins over 120 ps at SS and no
       hold miss, 17 instances to touch against 1,200 (runs/b0.rst)
   * - DR-5
     - With the macros' clock advance sized for 6 ps, the 1,104 macro inputs of
       a slice sit near zero hold slack, and B0's 4 ps more need about 1,104
       fixes against a budget of about 780. An ``ICGx1`` driving 16 flops gives
       a 147 ps clock slew at SS, which only a tree change could mend.
     - serious
     - A0 builds its clock trees to 120 ps and sizes the macro clock advance
       for 10 ps of hold uncertainty.
     - B0 trial timing run on the first routed A0 slice
     - passes: B0 trial on cle_slice.4's slice, hold +3.4 ps at FF with 10 ps,
       4 pins over 120 ps, 2 instances to touch against 892; clock slew 44 ps
       (runs/b0.rst)
   * - DR-6
     - LOAD waited until no query was in flight. Under a steady stream each
       query is accepted before the previous one's beats are out, so LOAD never
       took effect and the encoder stalled.
     - moderate
     - A LOAD write closes admission at once (DRAINING). Queries accepted before
       it are answered from the old tile.
     - load_stream
     - passes: load_stream, top-bench.3 (two queries in flight at the LOAD)
   * - DR-7
     - With five lanes and the 2 x 2 walk, a query at pixel (32, 24) with zero
       flow puts (36, 22) and (29, 24) in bank 2 at words 92 and 99 in one
       cycle, and takes 62 cycles instead of 52. With three lanes the worst case
       is 88 against 86.
     - moderate
     - For a lane count other than four, the scheduler fetches 2 x 4 windows of
       one row pair into a lane buffer, which never conflict, and the latency
       table is redone. Five lanes are built this way.
     - workload with random flows measures 52 cycles a query, scheduler
       assertion on each window's banks
     - passes: workload, top-bench.3 (52 cycles between successive accepts)
   * - DR-8
     - A ``qry_data`` register inside ``u_slice_0`` has at least 420 ps of clock
       latency at SS, so with a minimum input delay of 0 its hold slack is
       -47 ps at best, and balancing the centre to it breaks the north outputs.
       Clocking the centre early and the far slices late would break the 5%
       port-register skew rule.
     - moderate
     - A balanced clock spine along the north strip, balanced to the slices'
       insertion delay. The slice's port budgets come from its worst placement.
     - Clock report of the port registers at every corner, flat timing of every
       port
     - passes: ongole_cle.2 clocks, port registers within 38.8 ps of the mean
       (limit 45 ps); flat timing setup +17.5 ps (SS), hold +10.9 ps (FF)
   * - DR-9
     - The issue hold counted the beats of whole queries in flight, 49, more
       than the output FIFO holds.
     - lesser
     - The hold compares the stored beats with the 17 that lane cycles already
       started can still deliver, and holds at 15 of 32.
     - gaps (long and random ``corr_ready`` stalls), FIFO overflow assertion
     - passes: gaps (seeds 1 and 2), top-bench.3
   * - DR-10
     - The pooling read-back needs read data in the south band, where the fill
       unit sat.
     - lesser
     - The fill and pooling unit sits in the channels beside the macro pins.
     - Placement of the fill and pooling unit in the routed slice, and the
       slice's routing check
     - passes: cle_slice.4 (1,150 of the 1,154 u_fill cells in channels W and E,
       0 router violations)
   * - DR-11
     - A register behind a clock gate whose enable is low never sees the
       synchronous reset, and stays unknown in the four-state run.
     - lesser
     - The reset is ORed into every gate's enable.
     - Four-state reset check (``make check-reset``), with both resets applied
       from power-up while every register is unknown
     - passes: make check-reset on 127fb37 (see below)
   * - DR-12
     - An AHB access during a core-only reset waited out the whole reset.
     - lesser
     - The ``hclk`` side answers with ERROR from its synchronized copy of the
       core reset.
     - core_reset (an access during the reset and one in the first cycle
       after)
     - passes: core_reset (seeds 1 and 2), top-bench.3
   * - DR-13
     - After a one-cycle fabric reset while the acknowledge was high, the first
       access could complete on the stale acknowledge.
     - lesser
     - The ``hclk`` side waits for the synchronized acknowledge to be low before
       its first request (see DR-22 and R-1).
     - fabric_reset, which reads a different register after the reset (see
       below), and its last section at 10 ns (abandoned handshakes, R-1)
     - passes: fabric_reset at 0.909 ns, and at 10 ns with a second seed.
       On the interface without the 16-cycle wait the run at 10 ns fails
       with 11 errors (R-1)
   * - DR-14
     - A stream of fewer than 3,072 beats left the tile in LOADING with no way
       out but a core reset.
     - lesser
     - A LOAD in LOADING or POOLING aborts the fill (see DR-19).
     - abort (a partial fill, LOAD, then a full fill)
     - passes: abort, top-bench.3 (a partial fill of 1,214 beats)
   * - DR-15
     - A core reset in mid-fill leaves the encoder holding a beat that the next
       LOAD would take as pixel 0.
     - lesser
     - The integration notes require the encoder's stream to be restarted
       before LOAD is written.
     - core_reset (a reset in mid-fill, following that rule)
     - passes: core_reset (seeds 1 and 2), top-bench.3
   * - DR-16
     - A 10% derate on the typical-only macros is mild beside the standard
       cells' TT-to-SS slowdown of about 1.45.
     - lesser
     - The SDC derates the macros by the cells' measured corner ratios, 1.52
       late at SS and 0.69 early at FF with OCV.
     - The constraints, their derivation in the specification, and
       ``make check-derate``, which measures the ratios from the kit's Liberty
       and checks both SDC files
     - passes: make check-derate on 127fb37 (largest SS/TT ratio 1.443, smallest
       FF/TT ratio 0.726)
   * - DR-17
     - Sizing A0 at exactly 48% would leave B0 above it if 48% were a maximum.
     - lesser
     - The target is measured on the routed A0 slice, and B0's change to it is
       reported.
     - ``make check-targets`` on both steppings
     - passes: 47.8% in A0 (cle_slice.4) and in B0 (make check-targets on the
       B0 slice)
   * - DR-18
     - Scan hops between neighbouring slices cross the top's clock skew.
     - lesser
     - The hops are timed in shift mode at FF and repaired.
     - Shift-mode hold at FF in ``make check-flat-timing``
     - passes: flat timing of ongole_cle.2's top, shift mode at FF, hold +10.9 ps and
       0 violating endpoints
   * - DR-19
     - A LOAD written during LOADING restarted the fill at pixel 0 and took a
       beat from the middle of the encoder's stream as pixel 0.
     - moderate
     - A LOAD in LOADING or POOLING aborts the fill to EMPTY with ``feat_ready``
       low. Software restarts the stream and writes LOAD again.
     - abort
     - passes: abort, top-bench.3 (LOAD in LOADING and in POOLING)
   * - DR-20
     - An issue hold during just-in-time admission lets a command arrive before
       the previous query has finished issuing, and a third query then
       overwrites a vector still in use.
     - serious
     - Each slice scheduler has one pending-command register. ``qry_ready`` stays
       low while an accepted query has not yet started its first lane cycle.
     - gaps, slice assertion on the entry written, intake and scheduler
       assertions on a waiting command
     - passes: gaps (seeds 1 and 2), top-bench.3
   * - DR-21
     - An AHB write in the first cycles after ``hresetn`` rose was lost behind
       the two-flop reset synchronizer, with an OKAY response.
     - moderate
     - ``hresetn`` is used directly as the synchronous reset of the ``hclk``
       logic, since AMBA releases it synchronously.
     - fabric_reset (a read in the first cycle after each of three fabric
       resets)
     - passes: fabric_reset, top-bench.3
   * - DR-22
     - A fabric reset during a crossing could change the address and data while
       the core captured them, so a write could land in another register.
     - moderate
     - The crossing's address, data and write flag registers have no reset and
       load only when a request starts. After a fabric reset the interface
       waits 16 ``hclk`` cycles and then for the synchronized acknowledge to
       be low (R-1).
     - fabric_reset, and the crossing check of sign-off on the load enable of
       the crossing registers (see below)
     - passes: fabric_reset (top-bench.4) and the crossing check of
       ongole_cle.2 (8 of 8 items); see below for what neither sees
   * - DR-23
     - Chip integration places ``ongole_cle``, but the hand-off held an
       abstract LEF and Liberty views only for ``cle_slice``, and one SPEF and
       one SDC a level.
     - serious
     - The top's abstract LEF and its Liberty at SS, TT and FF are written
       from the routed top and its extracted wires, one corner a session, for
       A0 and B0. ``make handoff`` adds SPEF under each corner's name and the
       SDC of each mode, and fails on any missing file.
     - ``make handoff``
     - passes: 13 files a level for A0 and 15 for B0 from the databases of
       the make signoff run of 5253e14. The top's clock-to-output on
       ``corr_valid`` reads 1,041 ps in the slow view and 555 ps in the fast
   * - DR-24
     - The integration notes gave what the SoC must do at the ports, but not
       what chip-level layout needs: insertion delay, clock pin load, supply
       straps, the block's own IR drop, pin sides and blockages.
     - moderate
     - A section on physical integration in ``doc/integration.rst``, with its
       tables generated from named sign-off runs and the routed top.
     - ``make physical-figures``, which fails on a missing report or on runs
       that do not belong together
     - passes on cle_slice.7 and ongole_cle.4. ``clk`` reaches the top's
       registers at 869 ps (mean) at SS, and the IR drop of slice and top
       together is 1.39% against 3%
   * - DR-25
     - DR-13's wait for the acknowledge to fall had no test that needed it,
       because at 1.1 GHz the 8-cycle drain hides it.
     - moderate
     - The specification sets the core clock range of the register crossing
       (100 MHz to 1.1 GHz), and fabric_reset also runs at 10 ns with a
       second seed.
     - fabric_reset at 10 ns with a second seed, whose last section sweeps a
       one-cycle fabric reset and a two-cycle core reset over a read's data
       phase (R-1)
     - passes: the bench of commit 2dc896a, 16 of 16 items. On the interface
       without the 16-cycle wait, fabric_reset at 10 ns fails (R-1)
   * - DR-26
     - CI ran its twelve steps one after another, 55 minutes beside a whole
       sign-off run.
     - lesser
     - CI runs its independent steps in three lanes within 15 cores, and
       prints each step's time.
     - ``.ci/run`` on an idle machine
     - passes: 12 of 12 steps in 572 s from a fresh clone with an empty
       build folder and an empty HOME, at commit 6c0305f. The bench lane
       took 521 s and the slice's equivalence 531 s. Two short layout
       sessions of one thread ran beside it in its first minute
   * - DR-27
     - Seven mutants survived the testbench in the make signoff run of 1.0
       with no test that killed them, and the review table misdescribed the
       slice's survivor at ``cle_fill.sv:197`` as a lost reset term.
     - moderate
     - No change to the design or to the mutant draw. The four-state reset
       check also requires every clock gate to open in reset. New assertions
       fix the slice's outputs through its reset and ``write_valid`` after a
       reset edge, and the specification states them. Assertions in the fill
       unit, proved for any inputs, show that the fill survivor changes no
       write.
     - The survivors' table below, each row with its test and its case
     - closed in make signoff of 98ab6a5: six survivors are killed by a
       named test in a case run, and one (slice, 9) is shown unreachable.
       The slice's mutant check now catches 102 itself (100% of control
       mutants); the top's figures stay at 86.7% and 95.0%. In make signoff
       of b85ab9d ``case-fill-pair`` failed: the proof of the edited fill
       unit stopped first at the pair assertion of ``cle_fill.sv`` line 212,
       not at the level 2 assertion that the case names, and a rerun gave
       the same. G-10 gives the cause, and from release 1.1.1 on the case
       accepts either of the two assertions
   * - G-1
     - The 1.2 GHz grade has 24 cycles from a query to its first correlation
       and the RTL takes 23. A pipeline stage added for timing would move the
       issue hold and the output FIFO's room, and a second one would break the
       bound.
     - moderate
     - No cycle added: the grade closes on the 1.1 GHz RTL, so the issue
       hold, the FIFO depth and the latency stay as specified.
     - ``signoff run --only lock,design,bench`` of
       ``signoff/ongole_cle_1200.toml``, all 12 runs at 0.833 ns, the gaps
       runs with the FIFO overflow assertion
     - closed: 52 cycles a query, 23 cycles of latency; CI runs the same
       bench (``ci-bench-1200``)
   * - G-2
     - The SoC balances its tree to the block's published insertion delay; a
       grade that changes the tree without a note would skew it.
     - serious
     - The grade keeps A0's tree builder and settings; its insertion is
       published beside A0's in the grade's integration figures.
     - The clocks check of each grade sign-off run
     - closed: the mean over all registers is 847.2, 612.9 and 476.6 ps at
       SS, TT and FF, within 4 ps of A0's, and the top's own registers lie
       25 to 27 ps earlier than A0's; both are published in the grade's
       integration note (ongole_cle_1200.3 with cle_slice_1200.3,
       ``make grade-physical-figures``)
   * - G-3
     - One 60% budget at 0.833 ns gives every slice port 500 ps outside.
       Flat timing of A0's top at 0.833 ns puts the query vector's trip to
       ``u_slice_7`` at 550 ps and the fill data's at 231 ps, and a budget of
       68% on the broadcast left ``bc_valid`` 36 ps short at the query
       buffer's clock gates, which take the clock 97 ps early.
     - serious
     - Budgets by group in ``grade/cle_slice_1200.sdc``: ``qv_data`` 68%,
       ``bc``, ``rst_n`` and the fill control 60%, ``fill_data`` 36%,
       ``ps`` 54%, ``fill_busy`` 60%; minimum input delays from the shortest
       trip at FF (20 or 40 ps), in functional mode and scan shift alike.
     - ``grade/port_trips.tcl`` on flat timing (``runs/g1200.rst``); the
       slice's sign-off at SS and FF; flat timing of the top
     - closed: cle_slice_1200.3 meets every budget in both modes (setup
       +23.8 ps, hold +8.9 ps); the first slice check in scan shift failed
       hold by 22 ps at the ports while its minimums were zero there, and
       they now hold in both modes
   * - G-4
     - The top's hold buffers may take 8% of its cell area, about 1,180
       buffers above A0's count. A repair against the pre-route tree once
       took 18.6%.
     - serious
     - Hold is repaired only on the routed tree with extracted wires, with 4 ps
       in hand instead of A0's 8 (the grade's 10 ps uncertainty already holds
       4 ps more), and the closing ECO pads only the ends that miss 2 ps.
     - ``make check-targets`` on every trial (``runs/g1200.rst``)
     - closed at 7.46% (6,156 buffers) after the closing ECO of b85ab9d; the
       routed trial with A0's margins took 8.37% and was stopped, and swaps
       up to 20 ps at the ports took 8.00% (g1200-eco-9); on the mended RTL the top closes without the ECO at 5.57% (R-5)
   * - G-5
     - At 0.833 ns the port registers must lie within 41.6 ps of the mean
       clock arrival; A0's top had them within 38.8 ps of a 45 ps limit.
     - moderate
     - The grade keeps A0's tree settings and checks the window on every
       tree trial.
     - The clocks check of sign-off
     - closed in ongole_cle_1200.3: 34.1, 27.7 and 25.0 ps at SS, TT and FF;
       on the mended RTL 34.1, 18.9 and 15.4 ps (ongole_cle_1200.6)
   * - G-6
     - Flat timing of the top counted the port budgets from the mean of all
       42,088 registers, the slices' too, while the specification counts
       them from the top's registers, as sign-off does: 26.8 ps apart at SS
       in the grade. On the grade's first ECO flat timing failed paths that
       sign-off passed and passed 190 that it failed.
     - moderate
     - ``scripts/flat_timing.tcl`` sets every port delay again against the
       top's register nearest the top's mean.
     - ``make check-flat-timing`` on A0, B0 and the grade;
       ``make case-flat-timing``
     - closed: A0 and B0 pass flat timing from the top's registers in make
       signoff of b85ab9d; the grade's top misses it by 1.20 ps on two
       feature inputs (G-8)
   * - G-7
     - The top's port paths pay the derate on both clock paths, about 60 ps
       at FF, since an input delay has no common-path credit. The routed
       repair, in one session of both corners and with its quick
       extraction, saw them met while sign-off found hold 11 ps short and,
       once padded, setup 16 ps short at SS.
     - moderate
     - The ports' delay cells are swapped to SLVT, whose delay varies less
       between the corners, and the grade's closing ECO pads hold with SLVT
       buffers (``grade/port_vt.tcl``, ``grade-eco-top`` in
       ``grade/grade.mk``).
     - Sign-off slack of every ECO trial (``runs/g1200.rst``)
     - closed in sign-off's slack: setup +2.4 ps and hold +0.7 ps in every
       mode and corner (g1200-eco-13); g1200-eco-3, whose netlist no commit
       rebuilds, had +6.2 and +8.0. On the mended RTL the routed repair closes
       the ports without the swaps or the ECO, with 10.8 ps of setup and
       0.2 ps of hold at sign-off (R-5)
   * - G-8
     - The closing ECO times both corners in one session, where the port
       budgets count from the register that suits both corners, not from
       each corner's own as at sign-off. Its view of the input ports' setup
       at SS lay 7 to 12 ps above sign-off's, and the rebuilt top's ECO left
       134 ends 11.5 ps short at sign-off.
     - moderate
     - ``grade/port_vt.tcl`` times each corner alone: before the ECO it
       swaps delay cells until every port has 15 ps of setup at SS, after
       it until 8 ps, and takes a swap back where hold at FF falls under
       6 ps. The ECO keeps 20 ps of setup in its own view. Then each port
       still short of 8 ps gets the mix of RVT, LVT and SLVT over its chain
       with the largest margin over 8 ps of setup at SS and 8 ps of hold at
       FF.
     - Sign-off slack, ``make check-flat-timing`` and ``make check-targets``
       on each trial (``runs/g1200.rst``, g1200-eco-4 to -14)
     - closed in trial g1200-eco-14 (091a898) and in make signoff of
       69e8974: flat timing passes with setup +2.59 ps at SS (it missed by
       1.20 ps on two feature inputs of column 7 in g1200-eco-13);
       ongole_cle_1200.4 passes with setup +2.4 ps and hold +0.7 ps; the
       ECO and the swaps are left out of the build since R-5
   * - G-9
     - The grade's routed slice has no repair of transition after routing.
       One net, a full adder's SN output into an INVx4, reached 120.5 ps
       at SS against the 120 ps limit in the slice's sign-off run of make
       signoff b85ab9d.
     - moderate
     - ``make grade-eco-slice`` runs B0's ECO script on the routed slice
       with its slew margin; it added one buffer. The top reads the closed
       slice's views.
     - The electrical check of the slice's sign-off run
     - closed in cle_slice_1200.3: no pin over 120 ps
   * - G-10
     - ``make case-fill-pair`` expected the proof of the fill unit, edited so
       that level 2 pairs also wait for a cycle without a beat, to fail at
       the level 2 assertion (``cle_fill.sv`` line 317). The edit also
       breaks the pair assertion of the generate loop (line 212), and the
       proof reported line 212 in three of six runs of the same input, the
       make signoff run of b85ab9d among them, so the case failed about half
       the time.
     - minor
     - Cause, found in the proof's own files: the model that the proof
       engine reads (``model/design_aiger.aig``) was byte-identical in every
       run, whatever the copy's path. The engine (ABC's PDR, with its anytime
       schedule over several properties) works on one property for a slice
       of wall-clock time, sets it aside when the slice runs out ("Timing out
       on output 3 in frame 45") and comes back to it in a later pass. The
       frame at which a slice runs out follows the machine's load (output 2
       at frame 63 in one run, 65 in another), so the search takes another
       path and finds the counterexample of either property first. The case
       now passes when the proof fails at line 212 or line 317 and at no
       other assertion. A proof that passes, fails elsewhere, times out or
       leaves no readable log fails it. ``make case-fill-pair-level2`` keeps
       proving the same edit with the line 212 assertion taken out, and pins
       the level 2 assertion alone.
     - Both cases in make signoff and in CI (``case-fill-pairs``)
     - closed in release 1.1.1: 10 runs of each case side by side on the
       release candidate baa2e8a all passed. ``case-fill-pair`` reported
       line 212 in five and line 317 in five, and ``case-fill-pair-level2``
       line 317 in all ten. The changed case failed on a comment-only edit
       (the proof passed) and on an edit that breaks the third assertion
       alone (line 319)

Register crossing and core reset distribution
---------------------------------------------

R-1 to R-5 were found after release 1.1.1, R-1 to R-3 by review of the
RTL, constraints and sign-off flow against the specification and R-4 and R-5
by the layout runs of their mend (``runs/crossing.rst``). The top levels of
A0, B0 and the grade were laid out again on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R-1
     - An access after an abandoned register handshake completed on that
       handshake's acknowledge. At a fabric reset, or when a core reset
       ended a waiting access with ERROR, the core's synchronizer still
       passed the dropped request for two ``clk`` edges, and at 100 MHz
       the acknowledge rose up to 20 ns after the drop, past the 8-cycle
       wait. A read then returned another register's value, and a write
       completed with OKAY without acting.
     - serious
     - The interface waits 16 ``hclk`` cycles from the drop in both cases,
       then for the synchronized acknowledge to be low. The specification
       derives the slowest core clock that the wait covers, 10.8 ns.
     - fabric_reset at 10 ns with a second seed, whose last section sweeps
       a one-cycle fabric reset and a two-cycle core reset over a read's
       data phase
     - passes: the bench of commit 2dc896a, 16 of 16 items. The same run
       on the interface of 1.1.1 failed with 11 errors
   * - R-2
     - The two-cycle exception from ``settled`` also covered the register
       file's access term, which loads the acknowledge, the read data and
       the control registers at one edge. Its reason (each value held two
       cycles) was false where ``rst_n`` is asserted again about nine
       cycles after its release, and the assertion that was said to check
       it was off exactly then.
     - moderate
     - The register file takes ``regs_rst_n``, a copy loaded like
       ``settled`` that no exception names. The exception's reason is
       rewritten (specification, Core reset), and two assertions check it:
       ``settled`` stays low for eight cycles once it falls, and no LOAD,
       port handshake or slice output is high at the first edge after it
       rises.
     - the assertions, in every testbench run; sign-off's slack check on
       the paths from ``regs_rst_n``
     - passes: the bench of ongole_cle.9, the gate-level runs of
       cle_slice.12 (the top's RTL over the slices' netlists), and the slack
       of ongole_cle.9 and ongole_cle_b0.7 (commit 97e308b). Each assertion
       fired on a broken input (``settled`` low five cycles; an inverted
       condition)
   * - R-3
     - ``make signoff`` ran no targets check on B0, whose ECO adds hold
       buffers.
     - lesser
     - The tops lane runs ``check-targets`` on B0's routed slice and top.
     - ``make signoff``
     - passes: B0's slice (hold buffers 3.0%) and top (6.4%) on the layouts
       of commit 97e308b, by the same make targets run beside its ``make
       signoff`` (``runs/make_signoff.rst``)
   * - R-4
     - The flow dropped the two-cycle exception from ``settled`` at the scan
       swap, which replaces every flop by a new instance, so every top
       layout placed, repaired and built its tree with ``settled``'s
       fan-out timed at one cycle.
     - moderate
     - The scan swap reads the top's constraints again.
     - the flow's constraints after placement (``3_place.sdc``)
     - passes: the exception stands in the A0 top's ``3_place.sdc`` of
       commit 97e308b
   * - R-5
     - The grade's top, laid out again on the mended RTL, missed setup at
       sign-off by 36.6 ps on 97 ends. The capture fence put each column's
       ``capture_open`` register beside its clock gate, up to 650 um from
       ``feat_valid``'s pin, on a port path that has 0.833 ns less the
       410 ps budget and the tree's derate (-35.2 ps). The routed repair
       judged those ends out of reach and stopped, which left interpolator
       paths open too (-22.6 ps). A repair that went on used 26.5% SLVT.
     - serious
     - The grade's floorplan moves the eight enable registers into the
       tile control's fence, so that the distance lies on the path from
       each register to its gate. The grade's routed repair closes every
       end within reach, and ``grade/vt_share.tcl`` swaps the SLVT cells with
       the most setup slack to LVT until the top holds 24%. The closing ECO
       is left out of the build.
     - sign-off of the grade's top; ``make check-targets`` and
       ``make check-flat-timing`` of the grade in ``make signoff``
     - passes: ongole_cle_1200.6 of make signoff of 97a207e, SIGNOFF PASS
       (setup +10.8 ps, hold +0.2 ps); flat timing setup +14.1 ps at SS and
       hold +3.5 ps at FF; 24.0% SLVT, hold buffers 5.57%

Derivative in two rows of four
------------------------------

D-1 to D-4 were found by a review of the derivative's plan against its
budgets, before its layout; D-5 on were found by its runs. Their states come
from the runs recorded in ``runs/d2x4.rst``; the derivative is not signed
off.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D-1
     - The south row's query vector has no top register: the 256 bits run
       from the north edge, under the 360 ps port budget, over the north
       row to the south row's pins, about 250 um further than the north
       row's.
     - serious
     - Each bit gets its own route straight over the north row from a
       repeater under its port (D-7), and the south side's clock branches
       are balanced to the north side's (D-8). The RTL stays unchanged
       while a physical fix can close the group.
     - ``make d2x4-trips`` at each stage (setup at SS and hold at FF of
       each slice's ``qv_data`` group), sign-off's slack check
     - open: at the global route of route-2 the south row's vector met
       setup by 3 to 37 ps and missed hold by up to 10 ps, as the north
       row's met setup by -11 to 48 and hold by -30 to 19: the window is 9
       to 35 ps for every slice of both rows, so the fallback was not
       taken. In the flow's view of route-6 every slice meets setup by
       13.9 ps and hold by 10.1 at least; sign-off (ongole_cle_2x4.1, of
       route-6) misses setup by 25.1 ps, ``qry_data[257]`` to
       ``u_slice_4``, on 203 endpoints.
   * - D-2
     - Only one spare latency cycle if a register stage is added on the
       south row's vector.
     - moderate
     - No stage added: the RTL is the one-row top's.
     - The bench's latency figure on the derivative's configuration
     - no RTL change; the figures are the one-row top's
   * - D-3
     - The south row's outputs face the middle channel, and a route from
       there to the north strip is over 200 um long, more than the 10 fF
       that the slice was closed with.
     - serious
     - Each output drives a BUFx12f beside its pin in the middle channel,
       whose route runs to a second one in the north strip (D-7).
     - ``make d2x4-slice-loads`` on the routed derivative
     - open: of 808 output pins, three partial-sum outputs of the north
       row carry 10.23 to 12.39 fF (route-6); they drive their capture
       registers in the strip with no repeater. The south row's carry
       9.90 fF at most.
   * - D-4
     - About 305 nets cross a row in each column, and about 152 pass the
       middle channel's worst cut against about 290 tracks.
     - serious
     - The crossing nets do not use the channels: each runs straight over
       the other row on M7, and the channels between the columns have no
       rows (D-7).
     - The congestion report at global route, the detailed route's DRC
     - closed: global routing ends with 0 to 25 overflowed edges of 14.6
       million (grt-8, route-6), and the detailed route with no DRC
       violation
   * - D-5
     - The global placement starts from a spread that ignores the slices,
       and a cell that lands on the wrong side of a row stays there:
       registers and logic of one stage were split between the north
       strip, the middle channel and the south strip, and their paths ran
       up and down the channels (place-1 and place-2, -1.7 ns).
     - serious
     - Each unit is fenced into its strip with the logic that serves it
       alone: the broadcast and reduction of both rows in the lowest 15 um
       of the north strip, the tile control and the capture registers in
       the south strip.
     - The placement runs of ``runs/d2x4.rst``
     - closed: -65 ps at placement (2x4i) against -1.7 ns
   * - D-6
     - A fence keeps every other cell out of its box. The one-row top's
       fences for the register file and the output FIFO took a large share
       of a strip half as long, and pushed the interpolation apart.
     - moderate
     - No fence for the output FIFO; the register file's is 80 um wide
       and above the stage band.
     - place-5 to place-8d
     - closed: -14 ps without the fences against -164 to -743 with them
   * - D-7
     - Repeaters that repair put on the crossing nets stood in the column
       channels, and global routing overflowed there by up to a quarter
       (2x4i); without rows in the channels, chains of up to twelve
       repair buffers formed at each end (2x4k).
     - serious
     - ``derivative/cross_row.tcl`` gives each crossing net a route of its
       own between two repeaters, straight over the other row, held from
       later repairs; the channels have no rows.
     - The congestion report and ``make d2x4-trips`` at global route
     - closed at global route: no overflow, no crossing group short of
       setup but the query vector (D-1)
   * - D-8
     - The south row's clock pins and the south strip's registers hang
       from branches that cross the north row and came out 70 to 85 ps
       early against the north side, on global routes. Placement
       parasitics, which price clock wires as M5, showed 25 ps.
     - serious
     - ``derivative/clock_balance.tcl`` adds buffers where the south
       side's branches enter it, on global routes, before the flow's own
       global route.
     - The balance's report in the global route log
     - closed at global route: slices 4 to 7 within 20 ps of the latest
       north-row slice, the south strip's mean within 1 ps of the north
       strip's (grt-8)
   * - D-9
     - The slices' ``bc_origin`` pins allow 110 to 116 ps of transition.
       The 207 um route from a BUFx12f, extracted by sign-off at
       2.8 kOhm and 22 fF, reached 161 ps at SS on 47 of them (route-2).
       A rule of twice the minimum M7 width was written at the minimum
       width; the 0.16 um rule was routed, but sign-off's extraction gave
       a 214 um route of it 2.9 kOhm, as at the minimum width.
     - serious
     - A BUFx4f receiver beside each crossing input pin (route-3).
     - Sign-off's electrical check
     - open: 71 pins over 120 ps at SS in ongole_cle_2x4.1, all inputs of
       the receivers and far repeaters: 122 ps on straight routes of
       214 um, up to 220 ps where the legalizer put a repeater 25 um
       aside. Six rows for the repeaters and BUFx16f drivers left the
       whole top worse (route-5) and were taken back.
   * - D-10
     - The feature ports' registers in the south strip stand 52 and 55 ps
       before the mean clock arrival at TT and FF, over the 45 ps allowed,
       though balanced at SS: the delay that the balance adds to their
       branch is in cells, which speed up more from SS to FF than the
       north strip's long wires.
     - moderate
     - Not found yet. Setting the south strip 20 ps late at SS took their
       inputs' hold to -104 ps (route-4).
     - Sign-off's clock check (port skew)
     - open: ongole_cle_2x4.1, 23 of 695 port registers over at TT and FF
   * - D-11
     - ``qry_valid`` into the query intake's ready register misses hold by
       43 to 66 ps at every corner in sign-off: the intake is clocked late
       against the mean arrival from which the port's minimum delay of 0
       counts. The routed repair and the closing ECO, each on its own
       view, left it.
     - moderate
     - Not found yet.
     - Sign-off's slack check
     - open: ongole_cle_2x4.1, -66 ps at SS

Limits of the tests
-------------------

* DR-11. ``make check-reset`` watches the outputs, the register values read
  back over AHB, and the ``ps_valid``, ``fill_busy``, ``bc_entry`` and
  ``bc_origin`` pins of each slice, and it requires each of the 844 clock
  gates to pass an edge in the last 12 of the 24 reset cycles. It sees a gate
  whose reset term is missing, but not a gated register that loads an unknown
  value in reset, such as the fill unit's pair registers, which take pooled
  pixels from banks not yet written. Those are
  seen only where they reach the watched pins.
* DR-13. The access after the one-cycle fabric reset in fabric_reset reads
  BEATS, whose value differs from that of the abandoned read of ID, so an
  access completed on the stale acknowledge would return the wrong value. At
  the specified 1.1 GHz the core drops the acknowledge within the wait,
  so there a bus interface without the wait for the acknowledge to fall passes
  every run. The crossing is specified down to a 100 MHz core clock, and
  fabric_reset also runs at 10 ns with a second seed, and its last section
  sweeps both resets over a read's data phase; without the 16-cycle wait
  that run fails (R-1). The sign-off's
  limit of 12 testbench runs leaves no room for registers at 10 ns, which also
  caught the missing wait in a trial of 18 runs.
* DR-22. The abandoned write in fabric_reset writes 0 to CTRL. Landing in IRQ or
  in a read-only register it would change nothing, so the run shows only that
  CTRL keeps one of its two legal values. The crossing check of sign-off judges
  that the crossing registers load under a synchronized qualifier. It does not
  judge data stability or reset domains.
* The gaps runs do not check latency, because ``corr_ready`` stalls move the
  first beat. The fixed latency of DR-1 is checked in workload and in the other
  runs that keep ``corr_ready`` high. The lane cycles that the intake's copy
  of the schedule starts are checked against slice 0's returns in every cycle
  of every run by an assertion in ``ongole_cle.sv``, but the bench itself does
  not time ``qry_ready`` against the issue hold.
* fabric_reset runs with one seed at 0.909 ns and another at 10 ns, so each of
  its three fabric resets falls at two points of an access in all.

Survivors of the mutant check
-----------------------------

The make signoff run of 1.0 left seven mutants alive (cle_slice.7 and
ongole_cle.4). The table names each as its mutants file does, with the test
that now kills it and the run that shows it. The mutant check builds its
mutants from the RTL as Yosys reads it, which drops the RTL's assertions, and
at the top it mutates every module, so a mutant that only an assertion or
the four-state reset check sees stays a survivor in its figures. Each case
below therefore applies the mutant to a copy of the RTL with a sed script in
``tests/cases`` and expects the named test to fail on it. Three mutants sit in
one instance of a generate loop, and their case limits the change to that
instance; ``cle_bank_sched.sv:219`` was drawn in ``u_slice_4``, but the slice
is one module, so its case changes the gate in all eight slices and the check
must name ``u_slice_4``'s among them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Level, number
     - Place and change
     - Test that kills it
     - Run that shows it
   * - slice, 9
     - ``rtl/cle_fill.sv:197: u_fill.g_level[2].produced_odd inverted in
       'produced_odd | ~rst_n', in the logic of
       u_fill.g_level[2].g_pair[1].u_gate.enable``
     - None can: no input reaches it (the worked case below). The two
       assertions at the end of ``cle_fill.sv`` that the case rests on run in
       every bench run, and ``make prove-fill-pair`` proves them for any
       inputs
     - make signoff of 98ab6a5: ``prove-fill-pair`` proved both assertions in
       2 s, and ``case-fill-pair`` saw the proof fail at the first one. The
       bench runs of cle_slice.8 and ongole_cle.5 passed with them.
       cle_slice.8's mutant check still lists the mutant as survived
   * - slice, 102
     - ``rtl/cle_slice.sv:276: reset_n stuck at 1 in 'if (!reset_n) begin',
       in the logic of ps_valid``
     - The assertion ``g_reset_check`` in ``ongole_cle.sv`` on each slice's
       ``ps_valid`` and ``fill_busy``, two to four edges after its reset pin
       is low, in core_reset (seeds 1 and 2)
     - cle_slice.8's own mutant check catches it (core_reset, seed 2), since
       the top's RTL keeps its assertions there; ``case-ps-valid-reset`` in
       make signoff of 98ab6a5 fails both core_reset runs
   * - top, 5
     - ``rtl/cle_bank_sched.sv:219: '~rst_n' stuck at 0, in the logic of
       u_slice_4.u_bank_sched.g_origin[1].u_gate_fetch.enable``
     - ``make check-reset``: the gate passes no edge in reset
     - ``case-reset`` in make signoff of 98ab6a5 names ``u_slice_4``'s gate
       with the seven others that the case changes. The check without the
       gate watch passed on it
   * - top, 11
     - ``rtl/cle_broadcast.sv:91: '~rst_n' stuck at 0, in the logic of
       u_broadcast.g_slice[1].u_gate.enable``
     - ``make check-reset``: the gate passes no edge in reset, and
       ``u_slice_1``'s ``bc_entry`` and ``bc_origin`` are unknown after it
     - ``case-reset`` in make signoff of 98ab6a5. The check without the gate
       watch already failed on it
   * - top, 12
     - ``rtl/cle_lane_align.sv:24: u_slice_0.reset_n stuck at 1 in
       'write_valid <= 1'b0;', in the logic of u_slice_0.u_lane_align.write_valid``
     - The assertion in ``cle_slice.sv`` that ``write_valid`` is low in the
       cycle after a reset edge, in core_reset (seeds 1 and 2)
     - ``case-write-valid-reset`` in make signoff of 98ab6a5 fails both
       core_reset runs. ongole_cle.5's mutant check still lists it as
       survived
   * - top, 14
     - ``rtl/cle_query_intake.sv:54: 'pending_wait != 2'd0' stuck at 1 in
       'pending_wait - {1'b0, pending_wait != 2'd0}', in the logic of
       u_intake.pending_wait_next``
     - The assertion in ``ongole_cle.sv`` that slice 0 returns each lane
       cycle three edges after the intake's copy of the schedule starts it,
       in gaps (seeds 1 and 2)
     - ``case-pending-wait`` in make signoff of 98ab6a5 fails both gaps runs.
       ongole_cle.5's mutant check still lists it as survived
   * - top, 103
     - ``rtl/cle_interp.sv:275: u_broadcast.rst_n stuck at 1 in '~rst_n', in
       the logic of u_interp.g_slot[20].u_gate.enable``
     - ``make check-reset``: the gate passes no edge in reset
     - ``case-reset`` in make signoff of 98ab6a5. The check without the gate
       watch passed on it

Mutant 9, worked through
~~~~~~~~~~~~~~~~~~~~~~~~

The mutant is not a lost reset term. It inverts ``produced_odd``, the
functional term, in the enable of one of the four registers that hold level
2's pixel pair: quarter 1, bits 63 to 32, which takes the upper half of the
stored even pixel (``even[63:32]``). That register then loads at every edge
except the edge of the odd pixel, and at every edge in reset as before.

1. Let the even pixel of a pair be stored at edge p0, its odd pixel come at
   edge t1, and the next even pixel of level 2 at edge p. ``even[63:32]``
   holds the pair's value E from p0 + 1 to p.
2. The design loads E at t1. The mutant skips t1, but it loaded at t1 - 1,
   and its value there is E as long as p0 <= t1 - 2. The second assertion
   (no level 2 pixels in successive cycles) gives that.
3. From t1 + 1 on, the mutant keeps loading ``even[63:32]``, which stays E
   until edge p. It loads the next pixel's value at p + 1, so it holds E in
   every cycle up to p + 1.
4. The pair is read in one place only: ``grant_data``, which feeds the write
   data register and the pooling sums, takes ``pair_data[2]`` only in a cycle
   c in which ``grant[2]`` is high, and that cycle writes the pair to a bank.
   ``pair_valid[2]`` rises after t1 and stays high up to c. The first
   assertion (no even pixel of level 2 while ``pair_valid[2]`` is high) puts
   c before p.
5. So at c both hold E and write the same word. A fill start clears
   ``pair_valid``, so a pair cut off by it is never written, and after a start
   or reset the next pixel is even again. Both versions load at every edge in
   reset.

No bank write, output or other register differs, so no test can kill the
mutant. The two assertions are proved by ``make prove-fill-pair`` (an open
model checker, the property-directed reachability of ABC, on
``rtl/cle_fill.sv`` alone with free inputs, from any state once the reset has
held for eight edges, together with the unit's three other assertions), and
``make case-fill-pair`` shows the proof failing on a fill whose level 2
pairs also wait for a cycle without a beat, at the first assertion or at the
generate loop's pair assertion, which the same edit breaks (G-10).
``make case-fill-pair-level2`` shows that the first assertion alone catches
that edit. The
counterexample there is over 200 cycles long, because a level 2 pixel needs
four rows of level 0. Level 1 has no such margin: its pair can still wait
when the next even pixel comes, so the assertions hold for level 2 alone.

Mutant 14, worked through
~~~~~~~~~~~~~~~~~~~~~~~~~

The intake copies the slices' lane schedule to count the lane cycles that
accepted queries have not yet started, and ``qry_ready`` follows that count.
A command that reaches the copy sets ``pending_wait`` to 2, which counts down
to 0 and, in the design, stays there, so the copy's ``lane_ready`` is high
from then until the command starts. In the mutant the count runs on past 0 to
3, 2, 1, 0 while the command waits, so ``lane_ready`` is high in one cycle of
four only. The command waits like that whenever the hold or a running query
keeps it from starting when its wait has ended: the issue hold of the
gaps runs' ``corr_ready`` stalls stops the lanes after a query was admitted,
and the new command then reaches the copy while the running query still has
lane cycles to run. When the running query's lane cycle 51 passes, or the
hold falls, the slices start the command in the next cycle and the copy
starts it one to three cycles later. The assertion in ``ongole_cle.sv`` that
compares slice 0's ``ps_valid`` with the copy's ``lane_start`` three edges
earlier fails three edges later. At the ports the copy's count stays one to three
lane cycles high, so the next query's ``qry_ready`` rises that much later; the
correlations and their order do not change, which is why no check of the
bench's scoreboard sees it.
